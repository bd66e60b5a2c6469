First full pass: clock trees, routing and GDS
=============================================

This pass takes both levels from the placed netlist through clock tree
synthesis, global and detailed routing, a timing ECO and extraction to GDS,
and runs ``signoff run`` on each. Its runs found five faults in the RTL,
the constraints and the flow, each fixed before the runs of record.

Focus engine anchor arithmetic
------------------------------

The partition's global route of record 02 missed setup by 0.534 ns on a
39-cell path from the anchor delay register into the stored step, a
five-operand sum (14 A1 - 11 A0) in one cycle:

::

    u_focus/g_channel[1].step_stored[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.87    8.41   -0.53 (VIOLATED)
    u_focus/entry[363]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.92    8.40   -0.49 (VIOLATED)

bf_focus now registers 3 A, 11 A and 14 A one stage after the anchor sum,
and stores 11 A0 beside A0, so that every queue write is a two-operand add.
The first segment is ready one cycle later (40 cycles after pix_start); the
bench passes unchanged at both levels.

SRAMs in scan shift
-------------------

The scan shift simulation with the full SRAM models stopped on the models'
check of an access next to an A_BIST_EN change: the collars' registers are
on the chains, and shifted data switched the macros' enables. bf_sram now
forces A_MEN, A_BIST_EN and A_BIST_MEN low while scan_mode is high, and the
specification says so.

Port budgets after the tree
---------------------------

The first partition global route after the tree read a hold miss of 2.5 ns
at every input register and a setup miss at the scan outputs. The stage
read the constraints before propagating the clocks, so the port budgets
counted from the ideal clock edge while the registers' clocks arrived
2.75 ns later. Every stage after the tree now sets ``::clock_tree_built``
before it reads the constraints, and the budgets count from the registers'
mean arrival.

Clock buffers beyond the macros
-------------------------------

At the top, legalization after the tree failed (DPL-0036) on 17 leaf
buffers that the tree builder had put on the die's north edge, beyond the
line buffer SRAMs. A second fault made the top's clock 10 ns late: trunk
buffers that stood in a channel but overlapped a partition were moved to
the partitions' escape side, 1.8 mm north, and back:

::

    clkbuf_1_0_2_clk_regs    sg13g2_buf_8    (2100, 1841)    between (2295, 1278) and (2295, 1274)

Cells outside the core are now brought to the middle of their connections,
and buffers and inverters on a macro go to its nearest side, whatever the
settings name for logic. Trunk buffers at the top stand up to 500 um apart:
at 100 um the tree was 20 levels deep and hold repair took 1,802 buffers,
against 1,320 at 500 um.

Overflow after repair
---------------------

The partition's incremental global route after repair left 1 or 2
overflowing cells by the pin field, and detailed routing refused the
guides (DRT-0352). A full global route after repair, with the stock 50
congestion iterations, still left 26 cells over one clock trunk across an
SRAM; 150 iterations cleared it. Hold repair at global route took minutes
per buffer and left the SRAM data-input misses, so hold is now repaired
after the tree and, with extracted parasitics, in the ECO stage.

Antenna repair after detailed routing
-------------------------------------

The first detailed route of the partition ended with no violations, and the
antenna check found 49 nets. Repair could not place its diodes in rows
full of fillers (DPL-0036), and the stage stopped. The fillers are now
removed for the repair and placed again before the router's next pass.

Partition results
-----------------

The partition ran from synthesis to GDS at commit ac86c3a, with the ECO
and GDS stages of commit 0536cd3, and ``signoff run signoff/bf_part.toml
--record`` at commit bc7ff2a ended in SIGNOFF OPEN: 23 checks pass,
including DRC, LVS, routing, grid, IR drop, power, equivalence, crossings,
gatesim, bench, coverage and mutants, and five are open.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - Router markers
   * - Placement (ideal clock)
     - 0.000 / 0
     - +0.055
     -
     -
   * - Clock tree, after repair
     - 0.000 / 0
     - +0.041
     -
     -
   * - Global route, after setup repair
     - -0.290 / -3.23
     - -0.371
     - 0
     -
   * - Detailed route, extracted (ECO input)
     - -1.269 / -34.6
     - -0.203
     -
     - 0
   * - Final, extracted in the flow
     - -0.047 / -0.05
     - -0.029
     -
     - 0
   * - Sign-off, slow max RC / fast min RC
     - -0.674 / -33.0
     - -0.045
     -
     - 0

The ECO inserted 96 hold buffers and 30 resized cells and rerouted 3,272
nets. Sign-off's slow corner reads 0.63 ns worse than the flow's nominal
extraction, since it scales wire capacitance by 1.12: its 160 failing
endpoints lie in the delay generator's one-cycle update from the segment
queue head (u_focus/read_pointer to g_channel[1].u_delay/delay). The ECO's
reroute left 15 nets over the antenna limit, worst 741.8 on a hold buffer's
input, because the ECO stage checked antennas without repairing them; it now
repairs them, and has not run again on the partition.

Other sign-off figures: 51,079 placed cells, 725,163 um2 of cells (53.5%
of the core less the SRAMs by the plan's definition, 67.8% by signoff's),
4,315 registers, 779 hold buffers (1.8% of cell area), 2.99 m of wire,
23.8 mW on the workload, static IR drop 0.109% (limit 0.6%), clock latency
2.44 ns and skew 0.56 ns at the slow corner. Clock-pin slew reaches 321 ps on
7 pins of the u_raw0 collar (limit 150 ps), 116 pins exceed the library slew
limit, and one clock buffer drives 16 loads (limit 8). The RTL check finds
208 registers whose next state differs from the RTL's in random cycles;
four frontend accumulator bits of the RTL have no partner in the netlist,
which points to a constant register that synthesis removed, and the
mismatch is not traced yet. The bench passes on the final netlist.

.. image:: bf_part_routed.png

The project's checks on the final partition: the scan shift simulation
flushes the 4 chains (1,078 to 1,079 cycles), the latency simulation
measures 8 cycles on the final netlist, the scan-path proof holds, hold
buffers are 1.76% of cell area, and the floorplan check passes.

Top results
-----------

The top was built against the routed partition's views, written one corner
a session (clock tree paths of 1.82 to 2.44 ns at the slow corner and 0.84
to 1.22 ns at the fast one). Its first global route with the stock router
had no overflow only after sending the south strip's nets round the
partitions, and the repair's incremental route then stopped (GRT-0232):

::

    3    1.684    5.608    2.449   26.248 ^ u_tap/fanout1829/X (sg13g2_buf_1)
    u_tap/tap_tdo_en$_DFF_NN0_/RESET_B (sg13g2_sdfrbpq_1)   25.68   39.44  -13.77 (VIOLATED)

Routed with CUGR, the same placement gave no overflow and -0.854 ns, and
the top now skips repair and diodes at global route (its antennas are
repaired after detailed routing) and the timing ECO's repair, since the
ECO would reroute through the same incremental global route, which was
not tried there. The stages from global route to the
final views ran with the stage scripts of commit 51e00be and the ECO's
early exit of the commit after it, called by hand in make's order, because
make would have rebuilt the partition's ECO first.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - Router markers
   * - Clock tree, after repair (1,410 hold buffers)
     - 0.000 / 0
     - +0.022
     -
     -
   * - Global route, CUGR
     - -0.854 / -2.37
     - -0.111
     - 0
     -
   * - Detailed route, two antenna rounds (372 and 17 nets)
     -
     -
     -
     - 0
   * - Final, extracted in the flow
     - -2.575 / -3.47
     - -0.206
     -
     - 0

The worst path is the bound on a crossing from clk into the TAP's status
register (u_tap/status[22], 2.58 ns over its 8.51 ns bound); in clk the
worst is -0.23 ns at u_regs/reg_rdata. The top holds 8,952,668 um2 of
cells and macros over its core (79%, partitions included).

.. image:: athwart_bf_routed.png

``signoff run signoff/athwart_bf.toml --record`` at commit 51e00be, with
drc and lvs split into a run of their own, passed 10 checks (lock, design,
size, bench, coverage, mutants, constrained, exceptions, sdc, goals). Every
check that failed did so only on a pending row that the run showed stale,
except these, now pending with their figures: setup -3.76 ns at the slow
corner in func (a clk to tck crossing bound into u_tap/status) and -7.22 ns
in shift (scan_en to the TDO registers), hold -3.31 ns in shift and
-0.14 ns in func, static IR drop 2.44% on VDD (limit 1.0%) at 145 mW,
slew on 125 pins and capacitance on 84, fanout 32 at eight clock-gate tree
roots, clock-pin slew up to 1,278 ps, 5 antenna nets, 117 crossings
without an entry, and 92 registers whose next states differ from the RTL in
random cycles. The top has 45,843 placed cells, 2,696 hold buffers (5.6% of
cell area) and 3.88 m of wire; its clock latency is 4.66 ns and skew 1.15 ns.
In the decks' run LVS passed (partitions and SRAMs as black boxes); DRC had
not finished after 42 minutes when this record was written.

The project's checks on the final netlists: the 16 chains flush in 1,447 to
1,449 shift cycles, MBIST through the TAP passes in 5,590 core cycles with
the TRST case and an SRAM fault, the scan-path proof holds at both levels,
18 lockup latches stand at the 18 tree crossings, and TopMetal2 keeps the
TM2.bR spacing. Flat timing fails in every mode (func setup -2.825 ns and
hold -0.193 ns at the slow corner), the levels' IR drops add to 2.55%
(limit 1.6%), and the partitions' registers lie up to 0.598 ns from the
top's mean arrival (limit 0.5 ns).
