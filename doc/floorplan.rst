Athwart-BF floorplan and clocking
=================================

The floorplan follows the data flow. Samples enter the top at its west edge
and run east to the four partitions, each partition's front ends fill its
raw SRAMs, the compressor fills the compressed SRAMs from the replica
broadcast, and the partial sums return north to the top's band, where the
combiner, normalizer and line buffers send the image out of the east edge.
The figures below come from the first synthesis at LANES = 1 and the placed
runs recorded in runs/.

Partition bf_part
-----------------

Outline
~~~~~~~

The specification holds standard-cell area at 53% of the core less the four
SRAMs on the final layout. The first synthesized netlist has 597,561 um2 of
standard cells after scan replacement (40,461 cells without the synthesis
buffers). Repair, the clock tree and hold buffers add about 20%, so the core
is

    1.2 x 597,561 / 0.53 + 4 x 150,103 = 1,953,400 um2

At 1:1.6, long side north to south, the core is 1,104.96 x 1,769.04 um
(2,302 sites by 468 rows) and the die 1,114.56 x 1,784.16 um. The outline is
revised once from the first routed layout.

SRAM stack
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From south
     - Content
     - Height (um)
   * - raw0
     - 512x64 SRAM, MX, pins facing north
     - 191.34
   * - raw channel
     - front ends, compressor, raw collars
     - 294.84
   * - raw1
     - 512x64 SRAM, R0, pins facing south
     - 191.34
   * - gap
     - placement blockage (reachable only across an SRAM)
     - 22.68
   * - comp0
     - 512x64 SRAM, MX, pins facing north
     - 191.34
   * - compressed channel
     - focus engine, delay generators, rotators, partial sums, compressed
       collars
     - 681.84
   * - comp1
     - 512x64 SRAM, R0, pins facing south, against the north edge
     - 191.34

The SRAMs are 784.48 um wide and stand against the east side of the core. A
west column of 150 um carries every north-south signal, because the SRAMs
block Metal1 to Metal4. Each unit is held by a placement region to the
channel that it serves during global placement, and released before
legalization. The configuration and port registers are free, and settle in
the west column below the pins. The pins lie in one field at the west end
of the north edge, within 150 um of the corner.

The plan put the focus engine and the configuration registers in a north
strip beyond comp1. The focus engine's queue is read by both delay
generators in the compressed channel, so those reads crossed comp1 and
missed setup by 0.43 ns in run record 07. comp1 therefore stands against
the north edge, and the focus engine shares the compressed channel with
the units that read it. The channel holds 334,193 um2 of cells in
641,571 um2 (52%) at placement.

Power
~~~~~

The partition's grid uses Metal5 horizontal straps, which also cross the
SRAMs' Metal4 supply pins, and TopMetal1 vertical straps, where its supply
pins are. Signals route on Metal1 to Metal5.

Top athwart_bf
--------------

Outline
~~~~~~~

Four partitions stand in a row on the south edge, all in R0, with 29.76 um
channels (62 sites, within the 30 um limit) and 20.16 um margins, so the die
is 4 x 1,114.56 + 3 x 29.76 + 2 x 20.16 = 4,587.84 um wide. A strip of
30.24 um (eight rows) below the partitions holds the TAP beside its pins,
because its TDO registers change on the falling edge of tck and leave only
2.5 ns to the pins. The partitions' top is then at 1,833.30 um. The fuse
keep-out is the north-east corner, a fifth of the width by a quarter of the
height, and its lower edge stands at least 60 um above the partitions. The
die must therefore be at least (1,833.30 + 60) / 0.75 = 2,524.4 um high;
658 rows and the margins give 2,525.04 um. This is larger than the planned
3.97 x 2.21 mm, because the measured partition is larger than the planned
one.

The band along the north edge, about 610 um high, holds the top's logic and
its three SRAMs. From west to east: the sample input registers and their
pipeline, APB, TAP and MBIST, the replica SRAM (x = 1,902 um) beside the
sequencer and combiner, the normalizer, and the line buffers (x = 2,815 and
3,247 um) with the AXI registers west of the keep-out.

Pins
~~~~

Samples enter on the west edge within the band, AXI4-Stream leaves on the
east edge between the partitions and the keep-out, and APB, TAP and scan
enter on the south edge and rise through the channels. The APB write side
stands in the channel between u_part0 and u_part1 and the scan ports in
the one between u_part2 and u_part3. The core clock and reset, the APB
read side and the TAP stand in the strip just east of the channel between
u_part1 and u_part2, within 130 um of it, and the lowest 60.48 um of each
channel, its mouth, holds no cell. With those 43 pins in that channel's
mouth, their buffers and the TAP's cells were legalized into the mouth,
where the channel's two TopMetal1 straps drop supply vias to every row
and the strip's wires turn up into the channel, and detailed routing
kept 17 to 65 shorts there after 10 to 30 iterations (run records 09 and
10). Registers that
global placement leaves in a channel move south into the strip, since a
scan flip-flop (16.8 um) is wider than a channel's rows. After global
placement the TAP's cells move along the strip to the mean of their
connections and are then spread in that order at a density of 0.3 about
their middle (about 800 um), which keeps its reset and status nets short
without sending every TAP net up one channel. The core reset synchronizer
and the APB request synchronizer go the other way: they move into the band
above the APB pins' channel (x = 2,264 to 2,324 um), beside the clk-domain
logic that they serve. In run record 07 the core reset synchronizer stood
in the strip by rst_n and drove its 859 recovery endpoints over a 1.36 pF
net that the router detoured round the channels. Placement repair then
builds each reset synchronizer's fanout tree and sizes every buffer of it
up to buf_8: repair alone had built the trees of buf_1 cells, 11 levels
deep to the top's 1,670 core reset pins, and in the partition a chain of
them at up to 0.96 ns of slew had missed setup into a clock gate's enable
(run record 11, build P3); with the trees sized up, the partition's
reset recovery paths have 5.3 ns of slack (run record 12, build A3). Only
the pclk side of the APB slave stays in the strip. No partition pin lies
under the keep-out's footprint, because every pin field is at its
partition's west end.

Power
~~~~~

TopMetal2 straps carry power over the whole die and join the partitions'
TopMetal1 pins by vias. They are fed from five taps per rail, three on the
south edge and two on the west edge, each 40 um long. The west taps feed
the west half, so the south taps stand at half, three quarters and 95% of
the width, towards the east partitions. On the layout of run record 07 the
drop was 1.02% with the south taps at 17, 50 and 83% of the width, 0.94% at
50, 75 and 95%, and 1.03% and 1.01% at two other placings, each solved as
sign-off solves it. TopMetal2 lines wider
than 5 um keep 5 um to a neighbour that runs beside them for more than
50 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch per rail
   * - TopMetal2
     - horizontal straps over the whole die
     - 16 um
     - 50.4 um
   * - TopMetal2, TopMetal1
     - ring in the die margin
     - 4.8 um
     -
   * - TopMetal1
     - vertical straps in the band and channels
     - 6 um
     - 50.4 um
   * - Metal5
     - straps over the top's SRAMs
     - 2 um
     - 12.6 um

The straps are wide because the static drop gathers where current leaves
the five taps: with 4.8 um straps the whole grid sat about 24 mV below the
taps. At 16 um the straps cover 63% of TopMetal2, under the layer's 70%
density limit, and stand 9.2 um apart.

The cell rails reach the TopMetal1 straps through via stacks on Metal2 to
Metal5 that are four cuts wide (1.5 um). Stacks as wide as the strap
(5.6 um) closed about 24 of the 62 upright tracks on Metal2 and Metal4 of
each channel between partitions (run record 13, build T6), and stacks of
two cuts put about 40 ohms under each channel row, which read 1.0198%
drop on VDD (run record 13, build T7). With four cuts the top reads
0.974% on VDD, its worst point over u_part3 (run record 14, build T8).

Clocking
--------

clk reaches every partition through its own port, and the top's tree allows
for the partitions' insertion delay. The tree builder takes that delay from
the clock tree paths of the partition's timing view, whose longest path ran
about 0.8 ns beyond the partition registers' mean latency, so in run record
08 the partitions' registers stood up to 1.122 ns before the top's
registers. The tree stage now puts a chain of root buffers in front of each
partition's clock pin, as many as bring the pin's arrival plus the
partition registers' mean latency (written with each corner's timing view)
nearest to the top registers' mean arrival at both repair corners: on
record 08's placed top, 10 to 13 buffers a partition, which left the
partitions' registers within 0.10 ns of the top's mean. The
partition ports are registered on both sides, with 40% of the period for
the partition and 60% for the top. Broadcasts and partial sums that cross
more than about 1 mm of the band get a register stage; the top gives every
partition the same number of stages, so the partial sums arrive together.

.. list-table::
   :header-rows: 1

   * - Path
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - samples (input register and stages)
     - 2
     - 3
     - 4
     - 5
   * - cfg and replica broadcast
     - 2
     - 1
     - 1
     - 2
   * - pixel issue
     - 2
     - 3
     - 3
     - 2
   * - partial sums back
     - 2
     - 1
     - 1
     - 2

pclk and tck have trees of their own in the south strip, by the APB slave's
pclk side and the TAP. In shift mode all three clocks come from one 25 MHz
source and are timed as one group, so the paths from the APB ports into
u_apb's capture registers in the band see clk's insertion against pclk's
(2.58 ns against 0.45 ns at the fast corner in run record 08), and missed
hold by 3.695 ns. The tree stage now delays pclk and tck at their roots by
chains of root buffers until their registers' mean arrival reaches clk's
mean arrival at the clk-domain registers that take their data, at both
repair corners. The buffers slow by about 2.3 times from the fast corner
to the slow, clk's tree by 1.9, so the chains meet the target at the fast
corner, where hold has least room, and stand about 1 ns later than clk at
the slow corner. The chains stand at sites of their own in the strip's
free stretch west of the TAP (x = 1,500 um for pclk and 1,750 um for tck):
placed at their first loads, tck's stood beside the channel of the APB and
TAP pins, where the strip was 67 to 80% full.
