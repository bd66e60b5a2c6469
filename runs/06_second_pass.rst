Second pass: ECO repair, top grid and top crossings
===================================================

This pass rebuilds both levels with the flow of record 05 and five changes,
each taken from a report of that record's sign-off runs, and runs
``signoff run --record`` on both levels, the top's DRC included.

Changes
-------

Top crossings. The top's 117 unlisted crossings fall into ten entries:
six single-bit synchronized levels, three reset synchronizers (rst_n,
presetn, and the core reset into the APB slave's pclk side), held data
from the MBIST status into the TAP and from the TAP's command bits into
the MBIST controller, held response data into the APB slave's pclk side,
the partitions' raw resets, which each partition synchronizes itself, and,
in the test modes, rst_n reaching the pclk side through the synchronizers'
scan bypass. The APB inputs captured by the core side are listed as other,
since the check wants a qualifying synchronizer out of the data's own
domain and the ports have none. ``signoff run --only crossings`` on the
routed top of record 05 then passed.

Top power grid. The static drop of record 05 was 2.44% on VDD with the
whole grid about 24 mV below the taps, so most of it lay between each tap
and the first few straps. The solver of sign-off's IR check, run on that
layout with its grid rebuilt by pdngen and the same instance power, read:

.. list-table::
   :header-rows: 1

   * - TopMetal2 straps
     - TopMetal1 straps
     - Taps
     - VDD drop
   * - 4.8 um at 50.4 um (record 05)
     - 3 um
     - 4.8 um
     - 3.21%
   * - 4.8 um
     - 3 um
     - 50 um
     - 2.26%
   * - 20 um
     - 3 um
     - 4.8 um
     - 1.13%
   * - 16 um
     - 3 um
     - 40 um
     - 1.14%
   * - 16 um
     - 6 um
     - 40 um
     - 1.02% (VSS 0.74%)

The rebuilt grid read higher than sign-off did on the same layout (3.21%
against 2.44%), for a reason not traced; on this pass's layout sign-off read
1.033%, close to the trial's last row. The top now has 16 um TopMetal2
straps (63% of the layer, 9.2 um apart), 6 um TopMetal1 straps and 40 um
taps. The TM2.bR check passed on the trial grid.

Shift mode at the top. Record 05's shift setup misses (-7.22 ns) were the
half-cycle capture of the TAP's falling-edge TDO registers from scan_en,
which never changes while shifting. The top's shift mode now holds scan_en
at 1, as the specification's mode table gives it. Its shift hold misses
(-3.31 ns) on the scan flip-flops' functional data pins stay timed with
scan_en at 1, since the cells' hold arcs on D do not depend on it.

ECO stage. Sign-off found slew and capacitance misses on routed nets at
both levels, so the ECO now runs repair_design before hold and setup
repair, with margins per level for sign-off's RC scaling (partition: setup
0.65 ns, hold 0.1 ns). Its antenna rounds accept the incremental route's
congestion, since the partition's ECO stopped with DRT-0352 without that.
The top keeps its ECO off in this pass: a trial on record 05's layout
repaired the flow's -2.575 ns, but the touched nets alone did not route
around the routed rest (6,846 markers after five iterations), and routing
every net again with three antenna rounds took 73 minutes.

Bench. The scanidle run raises scan_mode with the block idle and during an
acquisition, and checks that no SRAM took a write. It kills the mutant that
holds bf_sram's scan-mode gate open on the replica and raw SRAMs.

Partition results
-----------------

The partition was rebuilt from its detailed route, whose two antenna rounds
(49 and 6 nets) now ran, and through the new ECO stage. Routed and
extracted, it read -1.269 ns in the flow. The ECO inserted 52 buffers for
slew and fanout and 617 hold buffers, and repair reached +0.338 ns on its
estimates, but after legalization and the reroute of 6,152 nets the
extraction read -1.459 ns. Legalization had moved unchanged cells to make
room for the hold buffers, and their wires grew:

::

    8    0.287    1.483    1.291   10.849 v g_frontend[1].u_frontend/place5569/X (sg13g2_buf_1)
    g_frontend[1].u_frontend/net5569: 0.122 pF before the ECO, 0.265 pF after

The ECO stage now locks every cell that repair left unchanged while it
legalizes. A trial of that stage on the same routed partition, at four
threads, rerouted 1,415 nets and needed no third antenna round:

.. list-table::
   :header-rows: 1

   * - Partition ECO
     - Nets rerouted
     - Antenna nets left
     - Extracted WNS (flow)
     - Hold (flow)
     - Sign-off setup
   * - Record 05 (hold margin 0.05 ns, no antenna rounds)
     - 3,272
     - 15
     -
     -
     - -0.674
   * - This pass, cells free to move
     - 6,152
     - 1
     - -1.459
     - +0.039
     - -2.278
   * - Trial, unchanged cells locked
     - 1,415
     - 0
     - 0.000
     - +0.060
     - not run

The run of record is the one with cells free to move, since the locked
stage has not run through make. ``signoff run signoff/bf_part.toml --record``
on it passed 23 checks: DRC, LVS, routing, grid, IR (0.109%), power
(24.0 mW), equivalence, crossings, gate-level simulation, bench, coverage
(lines and branches 100%) and mutants (90%, the scan-mode gate mutant now
caught). Hold passes at every corner (+0.006 ns at the fast corner). Open:
setup -2.278 ns in the front end's accumulators, recovery -0.282 ns on the
reset fanout to one collar, one antenna net (ratio 312), slew on 197 pins
(the SRAMs' 0.595 ns limit behind moved hold buffers), capacitance on 26,
fanout 16 at one clock buffer, clock-pin slew 338 ps on 7 collar registers,
and the 208 registers that differ from the RTL in random cycles. The
verdict was FAIL only because the pending rows still held record 05's
figures; with the rows renewed, ``--only slack,antenna,electrical,clocks``
ends in SIGNOFF PARTIAL with every miss pending. It has 51,614 placed
cells and 733,130 um2 of cells.

Top results
-----------

The top was rebuilt from its floorplan against the partition's new views,
with the new grid and constraints. Global route with CUGR, as in record
05, ended with no overflow and read -10.33 ns on the trst_n recovery check into the TAP's
falling-edge TDO registers, and -1.58 ns on a crossing bound into the APB
slave:

::

    u_tap/tap_tdo$_DFF_NN0_/RESET_B (sg13g2_sdfrbpq_1)   20.74   31.07  -10.33 (VIOLATED)
    u_apb/apb_prdata[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.63    9.21   -1.58 (VIOLATED)

Detailed routing ended its first pass with no marker, and its first antenna
round (350 nets) with none. The second round (17 nets) was left with 58
shorts and spacing markers, and its eleventh iteration made no progress in
28 minutes, so the run was stopped. The top's ECO, final and streaming
stages then ran by hand, in make's order and with the stage scripts of
commit 743ff64, on the first detailed route (``5_2_route_first.odb``), which
carries no antenna repair. The record's top layout is therefore not what
make builds, and make would also rebuild the partition's ECO, whose script
changed after the partition ran.

``signoff run signoff/athwart_bf.toml --record`` on that layout, the top's
DRC included, passed 20 checks: lock, design, size, structure, bench,
coverage, mutants, gate-level simulation, placement, grid, macros, routing,
power (145.8 mW), corners, parasitics, constrained, exceptions, SDC, goals
and LVS. Its crossings failed on one name of the scan-bypass entry that no
mode reaches now that shift holds scan_en, and passed with that name taken
out (``--only crossings``, commit 5184d61). The DRC deck, without the kit's
extra rules, found 8 markers of one rule, topmetal2_pin_Offgrid, at the
south taps, whose edges were rounded to 1 nm; the grid stage now snaps them
to the 5 nm grid. Open, each with its figure in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Item
     - Record 05
     - This pass
   * - Static IR drop, VDD (limit 1.0%)
     - 2.44%
     - 1.033%
   * - Setup, func, slow corner
     - -3.76 ns
     - -5.48 ns (crossing bound into apb_prdata)
   * - Recovery, trst_n into the TDO registers
     - +0.10 ns in shift
     - -11.9 ns in func, -12.4 ns in shift
   * - Setup, shift
     - -7.22 ns
     - -1.42 ns (trst_n to the TAP's status clock gate)
   * - Hold, func, slow and fast corners
     - -0.14 ns
     - -0.33 ns
   * - Hold, shift
     - -3.31 ns
     - -4.68 ns (APB request into its synchronizer's first stage)
   * - Antenna nets
     - 5
     - 350 (first detailed route)
   * - Unlisted crossings
     - 117
     - 0

The static drop fell as the trial predicted, and the drop of both levels
adds to 1.142% (limit 1.6%). The timing misses sit on the south strip's long
nets (trst_n reaches 1.8 pF), which this top, like record 05's, left
unrepaired, and which the top's ECO trial repaired. The project's checks on
the final netlists: scan flush of 16 chains (1,447 to 1,449 cycles) and of
the partition's 4, four-state reset, MBIST (5,590 cycles, TRST and fault
cases), partition latency 8 cycles, the scan-path proof, hold buffers 5.22%
and 2.69%, 18 lockup latches, TopMetal2 spacing and the IR share pass; the
partitions' registers lie 0.667 ns from the top's mean arrival (limit
0.5 ns), and flat timing fails in every mode (func setup -10.48 ns).

.. image:: bf_part_routed_06.png

.. image:: athwart_bf_routed_06.png
