Third pass: both levels through make
====================================

This pass builds both levels with ``make layout`` alone, from the flow of
record 06 and the changes below, each taken from a report of that record,
and runs ``signoff run --record`` on both levels, the top's DRC included.
Both layouts of record are what make builds at the commit of the run.

Changes
-------

Partition ECO. The ECO stage, unchanged since the trial of record 06, locks
every cell that repair left as it was while it legalizes. The partition was
rebuilt from its detailed route, since the antenna rounds now keep each
round's database.

Top synthesis keeps every register. Yosys had merged registers that always
hold the same value, among them the distribution branches' stages: one
register of each pixel start and valid stage served all four partitions,
and the west and east broadcast stages were one. Sign-off's comparison with
the RTL found 21 registers of the RTL without a partner. A synthesis hook
now marks every register to be kept after the processes are elaborated;
the top has 22 more flip-flops (5,907 to 5,929).

TAP placement. Global placement leaves the TAP's cells spread over the
whole south strip in a fixed pattern. In record 06 the buffer of trst_n
stood 780 um west of its port and of its loads, and trst_n missed recovery
into the TDO registers by 11.9 ns. The chains stage now moves each TAP cell
to the mean of its connections, then spreads them in that order at a
density of 0.3 about their middle (about 800 um). Gathered without the
spread (163 um), every TAP net rose through one channel, and at global
route the APB crossings detoured and missed by up to 4.29 ns. At global
route on the same placement, with each of the three:

.. list-table::
   :header-rows: 1

   * - TAP cells
     - WNS
     - TNS
     - Hold
     - trst_n recovery
   * - spread over 1,600 um (record 06)
     - -10.34
     - -24.81
     - -0.415
     - -10.33
   * - gathered, 163 um
     - -5.37
     - -80.17
     - -2.746
     - +1.76
   * - gathered and spread, 800 um
     - -3.49
     - -7.55
     - -0.336
     - met

Clock fanout. The tree builder gave the roots of twelve small gated trees
16 or 32 sinks, over Liberty's limit of 8. Before global route the top now
splits the sinks of any clock buffer over the limit into groups of up to 8
behind new buffers of the root's kind.

Antenna rounds. The top's second antenna round of record 06 stalled at 58
markers. The top now runs one round after detailed routing, and every
round writes its database.

Shift constraints. With scan_en held at 1 no scan flip-flop samples D. The
top's shift mode drops the hold checks onto the D pins of its scan
flip-flops, which the core tree's latency (6.6 ns against pclk's 1.2 ns)
had turned into misses of up to 4.68 ns. The scan-path proof now holds the
SCE pin of every one of the top's scan flip-flops to scan_en through
buffers, and its self-test has a case that moves one SCE to scan_mode.

Tried and left out
~~~~~~~~~~~~~~~~~~

Repair on a first global route, inside the top's global-route stage: a
second CUGR route in the same session read 79,879 of overflow against
22,264 and then stopped on a net without guides (GRT-0076).

Top routing over the partitions on TopMetal1: without the partition's
TopMetal1 obstruction in the trial database, global route read exactly the
same overflow and bottleneck, so the change was not taken into the
partition's views.

TopMetal1 straps of 9 um for the top's drop were not run: their via stacks
to the cell rails would have blocked 36% of the band's vertical Metal2 and
Metal4 columns, where Metal4 already carries 70% of its tracks.

Partition results
-----------------

``make layout`` rebuilt the partition from its detailed route. Its two
antenna rounds found 49 and 6 nets. Routed and extracted it read -1.269 ns
in the flow; the ECO locked 50,774 cells while it legalized, rerouted 1,415
nets, and its three antenna rounds found 48, 2 and 0 nets.

``signoff run signoff/bf_part.toml --record`` ended in SIGNOFF OPEN with 24
checks passing, DRC, LVS, antenna, IR, gate-level simulation and mutants
among them:

.. list-table::
   :header-rows: 1

   * - Item
     - Record 06
     - This pass
   * - Setup, slow corner, max RC
     - -2.278 ns, 136 endpoints
     - -0.431 ns, 19 endpoints
   * - Hold, every corner
     - +0.006 ns
     - +0.032 ns
   * - Recovery
     - -0.282 ns
     - met
   * - Antenna nets
     - 1
     - 0
   * - Slew, capacitance (pins over)
     - 197, 26
     - 130, 9
   * - Clock-pin slew, typical corner
     - 338 ps
     - 319 ps
   * - Power
     - 24.0 mW
     - 23.9 mW

The worst setup path runs from u_focus/read_pointer[1] into a delay line's
register. Still open: slew at an SRAM's data inputs behind hold buffers
(2.052 ns against 0.595), fanout 16 at clkbuf_0_u_psum/port_clk, and the
208 registers that differ from the RTL in random cycles, of which the 4
without a partner point to the same register merging that the top now
avoids; the partition's synthesis has not been rebuilt with the hook.

The scan flush (4 chains of 1,078 to 1,079 cycles) passes on the stitched
and the final netlists, and the partition latency is 8 cycles on the final
netlist.

.. image:: bf_part_routed_07.png

Top results
-----------

``make layout`` then rebuilt the top from synthesis against the partition's
new views. The chains stage placed the TAP's 299 cells between x = 1,861
and 2,665 um, and the groute stage split the sinks of 9 clock buffers. With
CUGR, global route ended with no overflow and read:

::

    == global route
    wns max -1.242
    tns max -8.732
    worst slack min -0.971

against -10.335, -24.806 and -0.415 in record 06. The crossing group met.
Detailed routing's first pass ended with no marker; its antenna round found
327 nets, added diodes and ended with no marker after 1 hour 42 minutes for
both, leaving 11 nets. The ECO stage (off for the top), final and streaming
stages followed in make.

The first ``signoff run signoff/athwart_bf.toml --record`` on this layout,
the DRC included, passed 20 checks, DRC (no marker) and LVS among them. It
failed two: DRC only on the pending row of record 06's off-grid markers,
which the snapped taps removed, and constrained, on a fault of this pass's
shift constraints:

::

    fail port_hold: 143 ports are timed against a clock for setup, with hold cut
      (give an asynchronous one a set_max_delay): apb_paddr[10], apb_paddr[11], ...

The hold exception onto the scan flip-flops' D pins had cut the APB ports'
hold checks too. It now starts from the registers' clock pins, so that
every clocked port keeps its hold check. Written with ``-from
[all_registers]`` it was read as matching no path in a second whole run
(that run failed exceptions only), and with ``-from [all_registers
-clock_pins]`` the checks constrained and exceptions passed (``--only``,
5 minutes). The pattern also names the synthesized netlist's flip-flops,
for CI's early run of the synthesized top, and covers the same pins on the
final netlist. The whole run was then repeated on the same layout at
commit fb8b690. It ended in SIGNOFF OPEN with 22 checks passing (DRC, LVS,
crossings, constrained, exceptions, gate-level simulation and mutants
among them) and every miss on the pending list, with these results
against record 06:

.. list-table::
   :header-rows: 1

   * - Item
     - Record 06
     - This pass
   * - Setup, func, slow corner
     - -5.48 ns (crossing bound into apb_prdata)
     - -3.40 ns (core reset into a clock gate's enable)
   * - Recovery, func, slow corner
     - -11.9 ns (trst_n into the TDO registers)
     - -2.06 ns (core reset into u_apb in the strip)
   * - Hold, slow and fast corners
     - -0.33, -0.275 ns
     - -0.329, -0.148 ns
   * - Hold, shift, slow and fast corners
     - -4.68 ns (D pins from registers)
     - -2.74, -1.27 ns (from the APB input ports, which keep their hold
       checks)
   * - Slew, capacitance (pins over, slow corner)
     - 241, 146
     - 96, 100
   * - Fanout over 8
     - 12 clock buffers
     - none
   * - Antenna nets
     - 350
     - 11
   * - DRC markers
     - 8
     - 0
   * - Clock-pin slew, typical corner
     - 390 ps, 9 pins
     - 398 ps, 3 pins
   * - Static IR drop, VDD
     - 1.033%
     - 1.0235%
   * - RTL comparison
     - 93 registers differ
     - none differs; only the partitions' scan_in pins
   * - Power
     - 145.8 mW
     - 145.7 mW

The remaining setup, recovery, slew and capacitance misses share one
cause: long nets between the band and the south strip, buffered for their
placed length, which the router took round other channels. The core reset
into u_apb's registers crosses a 1.36 pF net:

::

     1 1364.7633    0.0869    0.3619    6.9620 ^ rebuffer15675/X (sg13g2_buf_16)
     2   62.6025    0.2108    3.6815   10.6435 ^ place7599/X (sg13g2_buf_16)

A repair on the routed top needs every net routed again (record 06's
trial: 73 minutes), which this pass did not run.

The partitions' 16 scan_in pins differ from the RTL and from the
synthesized netlist in the equivalence checks. The checks' list of
inserted scan ports takes only the top's own ports (an entry for the
partition pins stops the run: "u_part*/scan_in* matches no port of the
final netlist"), so the item stays open against the tool, and the
scan-path proof stands in for it.

Project checks on the final netlists (``make project-checks``): the scan
flush of 16 chains (1,448 to 1,450 cycles) on the stitched and final
netlists, four-state, MBIST on the final netlists (5,590 cycles, with the
TRST and fault cases), the partition latency (8 cycles), the scan-path
proof at both levels (the top's SCE item covering 5,929 flip-flops), hold
buffers (2.69% and 5.48%), lockup latches (18 at 18 crossings), TM2.bR,
the IR-drop share (1.132% of 1.6%) and the floorplan checks of both final
layouts (partition utilization 54.1%, aspect 1.601) pass. The partitions'
registers lie up to 0.5125 ns from the top registers' mean clock arrival,
over the 0.5 ns allowed (0.667 ns in record 06). Flat timing fails in every mode at the slow corner, func setup
-3.183 ns (record 06: -10.48 ns) and hold -0.365 ns, fast hold -0.182 ns.

.. image:: athwart_bf_routed_07.png
