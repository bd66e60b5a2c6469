Eleventh pass: clock trees sized for power and idle register banks gated (run record 15)
======================================================================================

Release 1.1 meets every target of the specification, and its power at the
workload is 24.85 mW for the partition and 147.97 mW for the top, against
goals of at most 21.1 and 125.8 mW. Sign-off's instance table of release
1.1's partition puts 9.71 mW in the clock network: 1,709 cells for 4,415
register clock pins and the SRAMs' 8, of which 566 are sg13g2_buf_16 and
866 sg13g2_buf_8. A register that is clocked in every cycle draws about
5 uW, a gated one 0.3 to 0.7 uW. This pass sized both levels' trees for
power, gated the register banks that the workload leaves idle, rebuilt
the partition (build B1) and took the top through global route (build
T9). Thread counts are given with each build; every build ran in a build
folder of its own.

The partition's tree
--------------------

The tree builder uses its root buffer for every trunk level and for the
delay cells that balance the SRAM and clock gate branch against the
register branch, and picks the leaf buffer by its own characterization
(sg13g2_buf_8 here). Release 1.1's settings (buf_16 root, trunk buffers
100 um apart, dummy loads) therefore filled the tree with buf_16 and
buf_8. The builder was run by hand on release 1.1's placed partition
(rebuilt here byte for byte as build A3R, below) with each setting in
turn, 3 or 4 threads, and each result was timed with placement
parasitics before any repair. Clock power is OpenSTA's estimate at the
slow corner with its default activity, so it compares trees and is not a
workload figure; slew is the worst register clock pin at the typical
corner.

.. list-table::
   :header-rows: 1

   * - Setting
     - Tree cells (clkbuf and delay)
     - Dummy loads
     - Clock power
     - Slew (typical)
     - Setup, hold before repair
   * - Release 1.1: buf_16 root, buf_2/4/8, 100 um
     - 456 buf_16, 797 buf_8, 44 buf_16 delay
     - 239
     - 18.0 mW
     - 77 ps
     - -0.15, -0.46 ns
   * - buf_8 root, buf_4 leaves, no dummy loads, 100 um
     - 996 buf_8, 257 buf_4, 44 buf_8 delay
     - 0
     - 13.2 mW
     - 83 ps
     - -0.13, -0.53 ns
   * - the same, 300 um
     - 780 buf_8, 257 buf_4, 26 buf_8 delay
     - 0
     - 11.6 mW
     - 83 ps
     - -0.05, -0.39 ns
   * - buf_8 root, buf_list buf_2/4, 300 um
     - 632 buf_8, 405 buf_4, 35 buf_8 delay
     - 0
     - 11.3 mW
     - 102 ps
     - -0.04, -0.47 ns
   * - buf_4 root, buf_2 leaves, 300 um
     - 780 buf_4, 257 buf_2, 30 buf_4 delay
     - 0
     - 8.45 mW
     - 137 ps
     - -0.25, -0.72 ns
   * - buf_4 root, buf_4 leaves, 300 um
     - 1,037 buf_4, 26 buf_4 delay
     - 0
     - 8.78 mW
     - 109 ps
     - -0.42, -0.57 ns
   * - buf_4 root, buf_2 leaves, 200 um
     - 816 buf_4, 257 buf_2, 32 buf_4 delay
     - 0
     - 8.44 mW
     - 137 ps
     - -0.13, -0.56 ns
   * - buf_4 root, buf_4 leaves, 200 um, gates at their registers' centre (chosen)
     - 1,075 buf_4, 30 buf_4 delay
     - 0
     - 8.82 mW
     - 111 ps
     - -0.22, -0.32 ns

buf_2 leaves save little more and leave the worst clock pin at 137 ps,
too near the 150 ps that the specification allows once the wires are
routed. The chosen setting halves the tree's estimated power and keeps 39
ps of slew in hand. Moving each clock gate to the centre of its registers
(then legalizing) changed neither the timing nor the power of these
estimates noticeably; it stays because it keeps each gated branch short
and the gate's enable path in its own bank. Long tree wires are still
buffered at 300 um, now without buf_16. The tree builder's own
``-delay_buffer_derate 0`` left the 40 delay cells in place on the new
RTL's placement, so the latency balance between the SRAM and gate branch
and the register branch stays as the builder makes it, of buf_4 cells
instead of buf_16.

Registers clocked for nothing
-----------------------------

Sign-off's instance table of release 1.1 gives each register's power,
and the bench's workload gives each bank's activity. The compressor, the
front ends and the focus engine were already gated by stage, and
compression takes about 131,000 of the workload's 152,000 cycles, so their
registers are clocked for real work. The banks that were clocked while
their value did not change are gated now, each behind one bf_clock_gate
for 8 or more registers (commits 0551725 to e61de42):

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank (registers)
     - Enable
     - Assertion
   * - bf_sram, 4 in the partition and 3 at the top
     - read data (64, or 32 in the line buffer)
     - the macro was enabled on either port in the cycle before
     - read_data_follows_macro
   * - bf_sram_collar, 4 in the partition and 3 at the top
     - collar state (22, or 19 in the replica's)
     - the next state differs from the present one
     - collar_follows_bus
   * - bf_compress
     - round_start4 (38)
     - a word's first tap in stage 3
     - round_start_loaded
   * - bf_part (in build B1 only; back on the ungated tree since commit 2ab804a)
     - smp_data_q (24), cfg_addr_q and cfg_data_q (25), cmp_data_q (64), BIST port registers (20)
     - their strobes; the BIST ports when their next value differs
     - smp_data_loaded, cfg_data_loaded, cmp_data_loaded, bist_port_follows
   * - bf_normalize, 20 gates
     - each pipeline stage (2,428 in all)
     - the valid bit entering the stage
     - pixel_from_entry
   * - bf_combine
     - six sums (124)
     - psum_valid[0]
     - sum_loaded
   * - athwart_bf
     - sample_data_in (96); the MBIST pipeline (5 gates, 11 to 22 each)
     - smp_valid; the next value differs
     - sample_in_loaded, bist_pipeline_follows
   * - bf_seq, bf_linebuf
     - sample counters (12), beam counters (42), occupancy (11), write_count (11), flight_tag (8)
     - the events that change them
     - sample_bank_follows, beam_bank_follows, occupancy_follows, write_count_follows, flight_tag_loaded

The partition went from 55 to 68 clock gates and the top's own logic from
54 to 92; after build B1 the partition's four port register gates were
removed again (below), which leaves it 64. pixel_from_entry recomputes
every pixel that leaves the normalizer from the sums that entered it 20
cycles before, so a stage read stale fails it. The bench and its cases
are unchanged. On the RTL of commit 2ab804a bf_part passes 14 runs and
athwart_bf 16, lines and branches 100% at both levels, and mutants catch
26 of 30 drawn over all modules (the bar is 26) and 17 of 20 in control
logic (bar 14), as on the RTL before the port registers went back. Of
the 7 survivors, two touch the new logic: u_part0.bist_en_q without its
reset (the clock runs during reset, when the bus is 0, so no port can see
it) and u_replica.sram_men stuck at 1, which now also sets the read
register's new enable flop and costs only power. The others are
u_part3's accumulator write data bit 7, a rotator's sine digit stuck at
0, u_focus.line[3] stuck at 0, u_tap.u_status_sync.stage2 without its
reset and a front end's taking flag stuck at 1. The bench is locked in
this pass, and an RTL assertion cannot catch them, since the mutant runs
simulate a netlist without assertions; they stay listed. The mutant
verdict stands exactly at its bar, so another draw could fail. ``make gating-selftest`` ties each new gate's
enable low in a copy of the RTL and requires its assertion to fail: all
16 did (about 35 minutes with four threads; part of the project's
self-tests, not of CI). round_start_loaded compares values, so it sees a
stale start only where cmp_shift changed between load and use.

The strobe ports and the BIST ports' compare now drive clock-gate enables
within the 40% input budget, and the gated port registers stand behind
their gates' branches; build B1 below shows what that cost at the ports.

Build A3R: release 1.1's partition rebuilt
------------------------------------------

Release 1.1's partition was rebuilt on this machine from commit 4770396
(the release's flow and RTL with the new power goal in its limits), with
``make signoff-part`` at 8 layout threads and 4 sign-off jobs. Every
figure that sign-off records for build A3 reads the same (power_mw
24.851, setup +0.19351 ns, hold +0.03771 ns, 7.4229e+05 um2 of cells,
2.9227e+06 um of wire, 53,245 timed endpoints), and sign-off ends in
SIGNOFF OPEN with the power goal its only open item (28 checks passed).
Its power breakdown, by the project's own script, is in
runs/tables/bf_part_a3_power.rst; it puts 9.710 mW in the clock network
(1,255 tree buffers 5.994 mW, 96 buf_16 latency delay cells 2.122 mW,
62 clock net repair buffers 1.220 mW, 239 dummy loads 0.225 mW, 55 gates
0.125 mW), 3.977 mW in the 3,811 gated registers and 3.214 mW in the 604
always-clocked ones. Its clock report (the project's script, on the
final database with the flow's nominal extraction): 1,709 network cells,
insertion 2.293 to 3.530 ns (skew 1.237 ns) at the slow corner, 1.027
to 1.540 ns at the fast and 1.474 to 2.270 ns at the typical, with the
worst register clock pin at 67.3 ps at the typical corner.

Build B1: the partition with both changes
-----------------------------------------

Build B1 (8 threads, commit 7dc1813 to detailed routing, then the ECO
from commits 78e856d and 53c195d) ran the partition from synthesis with
the gated RTL and the new tree.

.. list-table::
   :header-rows: 1

   * - Stage, flow's own view
     - Setup
     - Hold
     - Other
   * - Clock tree, after repair
     - -1.670 ns
     - +0.024 ns
     - 68 gates moved to their registers' centre; 99 buf_4 latency delay cells; setup repair built a chain of 24 buf_1 rebuffers on u_focus's entry select
   * - Global route, after repair
     - -0.392 ns (TNS -5.06)
     - -0.355 ns
     - no overflow (build A3R: -0.176 ns, -0.266 ns)
   * - Detailed route, 3,083 s
     -
     -
     - no marker
   * - Timing ECO round 1, nominal extraction
     - -0.306 ns
     - -0.295 ns
     - 619 endpoints under the 0.1 ns hold margin, 574 hold buffers (A3R: 377)
   * - Legalization of the ECO's cells
     -
     -
     - 79 hold buffers and input buffers by the pin field found no site among locked cells (DPL-0036); freed, 13 port registers there found none; a second locked pass within 2,000 by 400 um placed them (commit 53c195d)
   * - ECO round 1, reroute of the edited nets
     -
     -
     - 5,019 router markers after 10 iterations (build A3R: 14 after 3); stopped here

The ECO could not route, and build B1 stopped. The cause is at the
partition's ports. The port budgets count from the registers' mean clock
arrival (the specification's 40% inside, with no minimum delay), and the
new gates of the data port registers (smp_data_q, cfg_addr_q and
cfg_data_q, cmp_data_q) put them on branches of their own, behind the
tree builder's latency delay cells and two levels of their gated trees.
On B1's routed layout, with the flow's nominal extraction, 109 input
paths miss hold at the fast corner, by up to 0.295 ns (64 at cmp_data_q,
20 at smp_data_q, 20 at cfg_data_q, 5 at cfg_addr_q). cmp_data_q[0]'s
clock reaches its pin at 1.41 ns, 0.23 ns after the reference register's
1.18 ns, and the input buffer gives 0.04 ns. The ungated control port
registers beside them (smp_valid_q, cfg_valid_q, cmp_valid_q and others)
reach their pins at 1.03 to 1.10 ns and meet hold by 0.19 to 0.39 ns.
The ECO's hold repair then put several delay cells on each of those
inputs, at the pin field, where the partition's pins and their
registers already leave little room. The data port registers are
therefore back on the ungated tree (commit 2ab804a), with the BIST port
registers, whose gate works the same way; the partition keeps 64 gates.
That gives up about 0.7 mW, the 133 registers at about 5 uW each.

Build B1's power, measured before its ECO
-----------------------------------------

Sign-off's power check was run on build B1's routed layout before the ECO
(the final stage's views written from its detailed route, ``signoff run
--only power``, 8 jobs). It lacks the ECO's hold buffers and sizing,
which in build A3R add 0.154 mW of hold buffers; the figure is an
estimate of the new design's power, not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Role (the project's power breakdown)
     - Build A3R (release 1.1)
     - Build B1 before its ECO
   * - Clock tree buffers
     - 1,255 cells, 5.994 mW
     - 1,175 cells, 2.347 mW
   * - Latency delay
     - 96 buf_16, 2.122 mW
     - 99 buf_4, 0.725 mW
   * - Clock net repair buffers
     - 62 cells, 1.220 mW
     - 57 cells, 0.781 mW
   * - Dummy loads
     - 239 cells, 0.225 mW
     - none
   * - Clock gates
     - 55, 0.125 mW
     - 68, 0.140 mW
   * - Clock network
     - 1,709 cells, 9.710 mW (39.1%)
     - 1,400 cells, 4.011 mW (23.3%)
   * - Registers behind a gate
     - 3,811, 3.977 mW
     - 4,288, 4.820 mW
   * - Always-clocked registers
     - 604, 3.214 mW
     - 131, 0.635 mW
   * - SRAMs
     - 3.055 mW
     - 3.053 mW
   * - Combinational logic, repair, port and hold buffers
     - 4.895 mW
     - 4.706 mW
   * - Total
     - 24.851 mW
     - 17.225 mW (-30.7%)

The power goal of at most 21.1 mW leaves room for the 0.7 mW that the
port registers give back. The full breakdown, by the project's script,
is in runs/tables/bf_part_b1_power.rst. The tree's masters in build B1: 1,277 buf_4, 48
buf_8 (clock net repair), 7 buf_2 and 68 gates, with no buf_16. Its clock
report on the routed layout (nominal extraction): insertion 2.604 to 3.876
ns at the slow corner (skew 1.272 ns), 1.119 to 1.651 ns at the fast
(0.532 ns) and 1.657 to 2.465 ns at the typical (0.808 ns), so the skew is
the release's. The worst register clock pin reads 148.4 ps at the typical
corner, at smp_data_q[18] behind its gate by the pin field, against the
150 ps that the specification allows and 111 ps on the placement
estimate: routing at the pin field added about a third. With the port
registers back on the ungated tree that leaf goes, but the next build
must show the margin.

Build T9: the top's tree, to global route
-----------------------------------------

Build T9 (4 threads, commit e97790f, its tree stage again at commit
18da145) took the top from synthesis, with the gated RTL and the new tree
settings, to global route on build A3R's partition views (release 1.1's
partition, since no new partition was routed yet). It decides settings,
not power: the partition's views are the old ones.

The tree stage moved 92 gates to their registers' centre. The tree builder
put the root buffer of u_linebuf/u_ring_even's gated read clock where no
site lay within the legalizer's reach (DPL-0036); the stage now retries
within four times the displacement (commit 18da145). The balancing gave
pclk 11 delay cells (its registers at 6.512/2.823 ns against clk's
6.028/2.805 ns, slow/fast), tck 12 (7.901/3.464 against 7.070/3.477) and
each partition's clock pin 3 or 4 sg13g2_dlygate4sd1_1, which leaves
every partition's registers within 0.07 ns of the top registers' mean at
both corners. An earlier trial with the long delay cell at the partition
pins had them 0.5 to 0.7 ns late at the slow corner, because the
balancing always places two cells to measure its step.

.. list-table::
   :header-rows: 1

   * - Clock network after the tree stage (placement estimate)
     - Release 1.1 (build T8)
     - Build T9
   * - clk
     - 1,868 cells: 933 buf_16, 625 buf_8, 251 inverters, 52 gates
     - 2,053 cells: 2 buf_16, 1,768 buf_8, 180 buf_4, 13 delay cells, 90 gates
   * - pclk
     - 21 buf_16 in its chain
     - 31 cells: 19 buf_8, 11 delay cells, 1 gate
   * - tck
     - 31 buf_16 in its chain
     - 45 cells: 30 buf_8, 12 delay cells, 1 inverter, 2 gates

Release 1.1's pclk and tck chains also hold 15 delay cells between them.

Build T9's clock report (typical corner, placement estimate): clk's
insertion 3.638 to 5.449 ns (skew 1.811 ns; 5.521 to 8.028 ns at the slow
corner), pclk's 4.252 to 4.428 ns, tck's 5.302 to 5.378 ns. The worst
register clock pin reads 169 ps at the typical corner, with 33 over the
150 ps that the specification allows, all at leaves of the normalizer's
new gated stages. The same tree stage with long tree wires buffered at
300 um instead of 600 um (trial T9b, tree stage alone) reads 117 ps with
none over, for 264 more buf_8.

Global route after repair reads setup -1.867 ns (TNS -12.2 ns) and hold
-4.849 ns. The hold miss is at u_regs/irq_core, the latest clk register
by 1.4 ns at the typical corner: the tree builder put 36 root buffers
(sg13g2_buf_8) in series in front of the register branch as latency delay
against the partitions' clock pins, about 2 ns at the slow corner, and
that register sits at the end of a branch beyond them. Build T9 stops
here; the top needs its latency delay made of delay cells, the 300 um
wire limit, and that branch understood before it is routed.

Trial T10 ran the tree stage alone on build T9's placement with the 300
um wire limit and a step that replaced each of the tree builder's latency
chains by delay cells (sg13g2_dlygate4sd3_1, then sg13g2_dlygate4sd1_1)
of the same delay at the fast corner, placed where the chain began: 242
buf_8 in 19 chains became 64 delay cells, the 36-buffer chain 10 of them.
The delay cells slow more than the buffers from the fast corner to the
slow, so the top registers' mean arrival moved from 5.895/2.784 ns to
7.148/3.188 ns (slow/fast), 11 of the stacked cells found no site within
the legalizer's first reach, and the stage's hold repair was still at
-2.607 ns (TNS -736 ns) after 230 iterations, where build T9's ended at
-0.296 ns. The trial was stopped and the step was not adopted: a chain
must be matched at both corners and its cells spread along its route.

.. figure:: bf_part_routed_15_b1.png

   Build B1's routed partition before its ECO (commit 7dc1813), cells
   coloured by unit: the pin field and port registers at the north-west
   corner, the compressed channel with the focus engine (red) and the
   rotators, the raw channel with the compressor and front ends at the
   south.

Findings of the review of release 1.1
-------------------------------------

Flat timing read 1,258 drivers without parasitics in release 1.1 and did
not examine them. The script now reads OpenSTA's list of unannotated and
partly annotated drivers, lists every one with its net and load count,
and fails where a driver with a load lacks parasitics; a driver with no
load is listed and passes, and a line it cannot parse, or a count that
the list does not match, fails the run (commits af14303 and 80fe09d). Its
self-test removes one loaded net from the partition's SPEF and requires
the run to fail and to name that net's driver in every copy. Run on
build A3R's partition netlist and SPEF, four times, under a top made for
the test (the release's top was not rebuilt), it lists 960 drivers
without a load and without parasitics and none with a load: in each copy
the 239 outputs of the tree builder's dummy loads (clkload*), which drive
nothing, and one unloaded logic output in u_focus; every boundary net is
annotated. With the top's 306 drivers without a load (the count that the
integration notes give), that makes about 1,266, so release 1.1's 1,258
were most likely such drivers; this is inferred and was not checked on
the release's own views. The trees of this pass have no dummy loads. A
full flat timing run needs a routed top and was not made.

The last-fix stage's two reports before its reroute now read the 2,000
pins nearest their limits, as the check after the reroute does, and stop
where a report is cut short; the partition now runs the long-net split
and the driver check after the reroute (commit f1260c2). The buffers
that the stage's repair adds are now sized to their load: each becomes
the smallest sg13g2_buf_* that keeps its net within 20% of its slew and
capacitance limits at the slow corner, with the wire of a net that has no
parasitics estimated from its global route, instead of at least buf_8.
Run whole on build A3R's ECO result (3 threads, 1,828 s), the stage
reads setup +0.19 ns and hold +0.037 ns with no slew or capacitance
miss, against release 1.1's stage on the same input at +0.19 and +0.038
ns; its repair added one buffer, u_compress/fanout14649 (the buffer of
run record 12), which it sized to buf_1 and setup repair then to buf_2,
where release 1.1 made it buf_8. So on this partition the sizing saves
almost nothing. Run in part on build A3R's global-routed database, that sized 34 added
buffers to buf_1 that release 1.1 would have made buf_8. On build A3R's
ECO result the stage with the top's fast-corner view at min RC inserted
41 hold buffers and left hold at +0.025 ns and setup at +0.11 ns, against
16 buffers, +0.038 ns and +0.20 ns with both corners at max RC (release
1.1's stage: 10 buffers, +0.038 and +0.19 ns), so the partition times
both corners at max RC as before (commit c9fd89d). The clock leaf and
fanout splits stay at the top.

Every hold repair of the flow times both repair corners and repairs the
worse of the two, which for hold is the fast corner. The placement stage
repairs on ideal clocks, before the tree exists; the tree and ECO stages
time the fast corner with nominal wire capacitance, not sign-off's min RC;
the last-fix stage uses min RC at the top and max RC in the partition. No
stage holds the hold buffers to 10% of the cell area; the project's final
check measures them afterwards. Build A3's hold buffers are 2.58% of
its cell area against the specification's 10% (run record 13); build
A3R's figures are build A3's. Build B1's first ECO round added 574 where
build A3R's added 377.

What failed or went unchecked
-----------------------------

- Neither level is signed off with the new design, and the power goals
  stay open in signoff/pending. Build B1's 17.225 mW is sign-off's power
  check on a layout before its ECO; build B2 (below) is the partition
  rebuilt with its port registers on the ungated tree.
- The top was not routed. Build T9 showed a register 1.4 ns after clk's
  mean behind the tree builder's latency chain and 33 clock pins over the
  slew limit at a 600 um wire limit. The top's settings now buffer tree
  wires at 300 um (trial T9b), which has run only in the tree stage. The
  latency chains are still the tree builder's: trial T10 (below) replaced
  them by delay cells and was not adopted.
- The partition's latency delay is still the tree builder's (92 to 99
  buf_4 in build B1 and B2, 0.725 mW in B1), not delay cells.
- Repair buffers are sized to their loads in the last-fix stage only. The
  reset trees are still sized up to buf_8 after placement (for the reason
  of run record 11), the partition's ECO still bars buf_1, and the top's
  ECO still makes clock inverters inv_4.
- In the partition the last-fix stage times the fast corner at max RC, so
  its long-net split saw an SRAM's A_DIN[35] at 0.449 ns against its 0.38
  ns fast-corner limit and added a buf_8 that sign-off at min RC (0.346
  ns) would not have asked for. Nets that the stage's repair splits keep
  their routed parasitics, without the new buffer's input. The 20% slew
  margin lets an added buf_1 reach up to 2 ns of transition, with only
  setup repair guarding its timing.
- Flat timing was not run on a routed top; the explanation of release
  1.1's 1,258 unannotated drivers is inferred.
- Seven mutant survivors stand, two of them in the new gating logic
  (above); the bench is locked.
- ``make gating-selftest`` (about 35 minutes) ran by hand on the RTL before
  the port registers went back, 16 of 16 assertions failing as required;
  it was not run again with the 12 that remain.

Build B2: the partition with its port registers on the ungated tree
-------------------------------------------------------------------

Build B2 (8 threads, commit 2ab804a to the timing ECO, the last-fix stage
from commit 664fe5d, whose only change to the flow is that stage's corner
view) ran the partition from synthesis with the port registers back on
the ungated tree.

.. list-table::
   :header-rows: 1

   * - Stage, flow's own view
     - Setup
     - Hold
     - Other
   * - Clock tree, after repair
     - 0.000 ns
     - +0.045 ns
     - 64 gates moved to their registers' centre; 92 buf_4 latency delay cells
   * - Global route, after repair
     - 0.000 ns
     - -0.256 ns
     - no overflow (build A3R: -0.176 and -0.266 ns)
   * - Detailed route, 2,702 s
     -
     -
     - no marker
   * - Timing ECO round 1, nominal extraction
     - -0.263 ns
     - -0.160 ns
     - 673 endpoints under the 0.1 ns hold margin, 648 hold buffers; 2 of them placed by the wider legalization pass; the reroute ended with no marker
   * - Timing ECO round 2
     - +0.119 ns
     - -0.066 ns
     - 20 more hold buffers; no slew or capacitance pin over its limit; ECO 2,172 s in all
   * - Last-fix stage, max RC at both corners, 478 s
     - met
     - repaired with 39 hold buffers
     - 2 pins within 2% of a limit before the reroute, their drivers sized up; no added buffer to size, no long net or clock leaf split; after the reroute no driver within 2%
   * - Final layout, nominal extraction
     - met (0.000 ns worst, no negative slack)
     - +0.101 ns
     -

On its ECO result, written out by the final stage (nominal extraction),
build B2 meets setup (0.000 ns worst, no negative slack) and hold (+0.099
ns). Sign-off's power check on that layout (``signoff run --only power``,
8 jobs) reads 17.738 mW, 28.6% under release 1.1's 24.851 mW and within
the goal of 21.1 mW; the last-fix stage and the full sign-off followed. The breakdown by the project's script is in
runs/tables/bf_part_b2_power.rst:

.. list-table::
   :header-rows: 1

   * - Role
     - Build A3R (release 1.1)
     - Build B2 after its ECO
   * - Clock network
     - 1,709 cells, 9.710 mW (39.1%)
     - 1,362 cells, 3.978 mW (22.4%): 1,238 buf_4, 49 buf_8 (clock net repair), 11 buf_2, 64 gates; 92 of the buf_4 are latency delay (0.737 mW)
   * - Registers behind a gate
     - 3,811, 3.977 mW
     - 4,155, 4.386 mW
   * - Always-clocked registers
     - 604, 3.214 mW
     - 264, 1.444 mW
   * - SRAMs
     - 3.055 mW
     - 3.054 mW
   * - Combinational logic and repair buffers
     - 4.703 mW
     - 4.545 mW
   * - Port and hold buffers
     - 263 and 1,172 cells, 0.192 mW
     - 264 and 1,529 cells, 0.330 mW
   * - Total
     - 24.851 mW
     - 17.738 mW (-28.6%)

Its clock report (the project's script, final stage's nominal
extraction): insertion 2.565 to 4.264 ns at the slow corner (skew 1.698
ns), 1.079 to 1.799 ns at the fast (0.720 ns) and 1.615 to 2.699 ns at the
typical (1.084 ns), against build A3R's 1.237, 0.513 and 0.796 ns; the
worst register clock pin reads 106.8 ps at the typical corner. The skew
has grown by about 0.45 ns at the slow corner with the smaller buffers,
and the timing stages closed around it with 357 more hold buffers than
build A3R.

.. figure:: bf_part_routed_15_b2.png

   Build B2's final partition (commit 2ab804a, last-fix stage of commit
   664fe5d), cells coloured by unit (the colours are assigned afresh for
   each picture).

Build B2's sign-off (``signoff run signoff/bf_part.toml -j 12`` in its
own worktree, where no lock is found, so the lock check reads N/A there)
passed design, size, structure, antenna, equivalence, grid, placement,
crossings, bench, macros, parasitics, electrical (46 items), slack (99
items: setup and hold in every mode at every corner), corners, coverage,
routing, exceptions, constrained, sdc, gatesim, power, IR, LVS, rtl,
mutants and DRC (1,834 s). Its figures: power_mw 17.75 (28.6% under
release 1.1's 24.851, within the goal of 21.1, so the goals check asks
for the power row of signoff/pending to be removed), setup +0.103 ns,
hold +0.071 ns, 7.1871e+05 um2 of cells (7.4229e+05 in release 1.1),
2.9245e+06 um of wire, 53,351 timed endpoints. The record check fails on
cell area and power, since runs/signoff.csv still holds release 1.1's
figures. SIGNOFF FAIL, 26 checks passed, failed: clocks, goals (the
pending row) and record. The one design failure:

.. code-block:: text

   FAIL  clocks       21 of 25 items passed, 385 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.69226 ns (at most 0.5), cmp_data_q[59]$_DFF_P_/CLK at 2.621, mean 3.313; 34 of 256 port registers over

The same item fails in capture, mbist and tap. The last-fix stage delays
a port register that stands more than 0.45 ns before a mean, but it took
the mean of the port registers alone (3.177 ns in its view) and delayed
2 of them; sign-off takes the mean of every clk register, and with most
registers behind gates the two means now differ. The stage now takes the
mean of every clk register with a 0.4 ns window (commit 311b831).

Build B3 reran build B2's last-fix stage with that change (8 threads, in
a build folder of its own, from B2's ECO result). The stage read a mean
of 3.478 ns over the 4,423 clk registers (port registers 3.177 ns) and
delayed 128 port registers, then inserted 116 hold buffers; the reroute of
the edited nets by the pin field went from 22,324 router markers to
5,900 in four iterations and still held 5,073 after seven, when this
pass ended it; build B3 has no result. 128 delay cells by the pin field are a poor way to meet
the port window: the port registers' branch of the tree should reach
them at the registers' mean instead.
