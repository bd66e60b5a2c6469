Run record 19: the top's timing ECO rerouting only what it edits
================================================================

This record continues the top of build C2 from run record 18 on the same
build folder. The design, RTL, constraints and flow are those of run
record 18 until the top's ECO changes below. Neither level was signed off
here, so neither changes its recorded figures.

The full reroute of the first ECO round
---------------------------------------

``make top-layout TOP_THREADS=8`` resumed at the timing ECO, since the
stages up to detailed routing were unchanged. Round 1 repeated run record
18's repair (setup -1.175 ns, hold -0.243 ns on the routed layout, 22
design buffers, 480 hold buffers, setup repair to 0.000 ns at the lockup
latch) and then destroyed every signal wire and routed the whole top
again from its guides. The router's markers by iteration:

.. code-block:: text

   iteration   0      1     3    6    10   15   18   20   21..26  27   29   30..46
   markers     32358  5409  932  530  282  178  337  89   48      11   6    4

The last four markers (shorts: two on Metal2, one on Metal3, one on
Metal5) stayed from iteration 30 to 46, while each of the router's
stubborn-tile iterations took 10 to 15 minutes on one or two cores. The
run was stopped at iteration 46, 3 h 3 min into the stage, because the
rest of round 1, round 2's full reroute (run record 14's build T8 needed
9,399 s for both rounds) and the last-fix stage could not end within the
time left for sign-off.

A second session with the same repair, stopped after six iterations,
read 530 markers at iteration 6, as the stage did, so the stage repeats
at eight threads.

Routing only the edited nets
----------------------------

A trial copy of the top's ECO script noted every cell before the repair,
legalized the new and resized cells with the flow's legalize_edited (as
the partition's ECO does), and rerouted only the nets on the cells that
moved or changed, 1,226 of them, instead of destroying every wire. It
ended 64 router iterations, after about 25 minutes, with six markers on
one net, net8004, from the placement buffer place8005 (a buf_1 at 1,225
by 1,841 um, above u_part1's north edge) to u_part1's pin cmp_data[31]
on that edge. Its route ran down the 30 um channel between u_part0 and
u_part1 and across the partition's corner, which the partition's
abstract blocks:

.. code-block:: text

   violation type: Short
       srcs: inst:u_part1 net:net8004
       bbox = (1164.8150, 1754.2400) - (1202.0200, 1754.4400) on Layer Metal3

The incremental global route before it ended with congestion (GRT-0115,
overflow 412), and all 314 of its congestion markers lay at the north end
of that channel and over u_part1's corner:

.. code-block:: text

   Layer      Resource  Demand  Usage  Max H / Max V / Total Overflow
   Metal2       372548   23489  6.30%    1 / 4 / 121
   Metal3       465081   34880  7.50%    4 / 1 / 183
   Total       1970544   74502  3.78%    8 / 9 / 412

The net's third pin explains it. The antenna diode partition_diode_337
stood in the channel at (1,148.2, 1,829.5) um on the routed layout and at
(1,161.6, 37.8) um after the trial's legalization. Before it locks the
unedited cells, legalize_edited clears the channels of every cell that is
not a buffer, and that moved 112 cells ("moved 112 cells off macros and
out of channels"): 68 partition diodes, 43 antenna repair diodes and one
nand2, all to the channels' south end. A keep-out of the channels' north
60 um during legalization, tried first, left the overflow at 370.

With every unedited cell locked before legalize_edited, the trial moved
no cell out of a channel and rerouted 1,127 nets clean:

.. list-table::
   :header-rows: 1

   * - Reroute
     - Nets routed again
     - Markers after iteration 0, 1, 2, 3, 5
     - End
   * - Every signal net (the stage)
     - 47,174
     - 32,358, 5,409, 4,145, 932, 690
     - 4 markers at iteration 46, 3 h after the repair (stopped)
   * - Edited nets, diodes moved (trial)
     - 1,226
     - 8,131, 863, 632, ...
     - 6 markers after 64 iterations, 12 to 18 after the marker round
   * - Edited nets, other cells locked (trial)
     - 1,127
     - 3,266, 402, 345, 6, 0
     - no marker; 569 s for the whole round

The top's ECO now does the last: it locks every unedited cell,
legalizes and reroutes the edited ones, and sets the antenna diodes FIRM
so that the last-fix stage's legalization, which shares legalize_edited,
leaves them in the channels too.

The top's ECO with the edited nets rerouted
-------------------------------------------

``make top-layout TOP_THREADS=8`` then redid the ECO with the committed
script, from the same detailed route, and the last-fix stage after it.

.. list-table::
   :header-rows: 1

   * - Stage, flow's own view
     - Setup
     - Hold
     - Other
   * - ECO round 1, routed and extracted
     - -1.175 ns
     - -0.243 ns
     - 22 design buffers, 480 hold buffers; 1,127 nets rerouted to no
       marker; antenna rounds of 19, 3 and 1 nets
   * - ECO round 2, routed and extracted
     - 0.000 ns (the borrowing lockup latch)
     - -0.126 ns
     - 13 slew pins over; 4 design buffers, 18 hold buffers; 51 nets
       rerouted to no marker; ECO 3,007 s in all
   * - Last-fix stage, max RC (slow) and min RC (fast)
     - -0.175 ns on one endpoint in the stage's first report, 0.000 ns
       at the lockup latch in its setup repair
     - -0.056 ns, repaired to +0.100 ns with 130 hold buffers
     - 12 long nets split (5.5 to 9.4 mm of route), 1 clock leaf split,
       no port register outside its window; 323 nets rerouted to no
       marker, antenna rounds of 9, 2 and 0 nets
   * - Last-fix stage, hold rounds on the rerouted layout
     -
     - +0.001 ns, then +0.051 ns
     - no port delay cell changed
   * - Last-fix stage, driver checks
     -
     -
     - 5 pins within 2% of a capacitance or slew limit in round 1, 2 in
       round 2 (still running)

The ECO took 50 minutes where the reroute of every net had not ended
round 1 in three hours. The -0.175 ns in the last-fix stage's first
report and the 0.000 ns of its repair were not reconciled.

Where the partition's power rose
--------------------------------

scripts/power_breakdown.py on build C2's sign-off tables (run record 18;
runs/tables/bf_part_c2_power.rst), against build A3's (run record 12),
with each cell traced to the stage database that first holds it:

.. list-table::
   :header-rows: 1

   * - Group
     - Build A3
     - Build C2
     - Change
     - Made by
   * - Port delay cells
     - 1 cell, 0.004 mW
     - 24 cells, 0.180 mW
     - +0.176 mW
     - last-fix stage
   * - Latency delay cells (buf_16)
     - 96, 2.122 mW
     - 101, 2.239 mW
     - +0.117 mW
     - clock tree stage
   * - Other cells on clock nets
     - 62, 1.220 mW
     - 78, 1.332 mW
     - +0.112 mW
     - clock tree stage (77), last-fix stage (1)
   * - Hold buffers
     - 1,172, 0.154 mW
     - 1,574, 0.254 mW
     - +0.100 mW
     - placement repair, tree, ECO and last-fix stages
   * - Clock tree buffers
     - 1,255, 5.994 mW
     - 1,275, 5.948 mW
     - -0.046 mW
     - clock tree stage
   * - Clock network
     - 9.710 mW
     - 10.054 mW
     - +0.344 mW
     -
   * - Partition
     - 24.851 mW
     - 25.225 mW
     - +0.374 mW
     -

A power estimate in OpenROAD with sign-off's activity, which reads
25.225 mW on build C2's final layout as sign-off does, reads 25.066 mW on
its ECO result, before the last-fix stage. So 0.158 mW of the rise comes
from the last-fix stage and 0.215 mW from earlier stages. The last-fix stage puts one delay cell
in front of each early port register's leaf buffer: 24 cells for 141
registers, because the registers lie on many leaves of one branch (the
north half of the ungated tree, 297 registers, 0.44 to 0.87 ns before
the mean). A trial of that stage that lifts the highest buffer whose
branch holds only port registers within 0.1 ns of each other needed 12
cells for the same 141 registers, but its hold repair then added 94 (build C2: 64)
hold buffers and its reroute had 190 markers after 40 iterations, so it
was stopped unmeasured and is not in the flow. Of the hold buffers, 128
(0.083 mW) lie on paths from the early port registers, which the later
lift makes unnecessary but which nothing removes. The timing ECO reads
its constraints before the routed parasitics, so its port budgets may
count from a register before the mean. That is not checked.

What failed or went unchecked
-----------------------------

- The top of build C2 has no sign-off and no run of ``make
  scan-enable``, flat timing or the netlist simulations. Its last-fix
  stage was in its second driver check when this record was written.
- The last-fix stage shares legalize_edited, which still clears the
  channels of unlocked cells other than buffers. At the top it now finds
  the diodes FIRM; it moved 2 cells in this run.
- No partition layout with less power was built or measured. Neither the
  last-fix stage alone (25.066 mW before it) nor any tried change
  reaches release 1.1's 24.851 mW.
- The partition's power goal and the top's, and the three surviving
  mutants of run record 18, stay open.
