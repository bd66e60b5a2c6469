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
