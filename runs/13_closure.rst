Ninth pass: the top on the signed-off partition, its channels and its last fixes (run record 13)
================================================================================================

This pass finished build T6, the top built on the signed-off partition's
views (run record 12), and signed it off: SIGNOFF FAIL on three open
classes with one endpoint or a few pins each, everything else passing.
It read the causes from sign-off's reports and the routed layout, changed
the top's power grid and the last-fix stage at those causes, and ran
builds with the changes: build T6b, T6's ECO result through the new
last-fix stage (stopped), build T7, the top from its power grid, which
closed timing and slew and missed IR, and build T7b, T7's ECO result
through the last-fix stage with a clock fanout repair. It also began
a ``make signoff`` from a fresh clone, whose partition repeated build A3
and passed sign-off, and stopped its top to give the cores to T6b and T7.
Thread counts are given with each build; every build ran in a build
folder of its own.

Build T6: the top on the signed-off partition
---------------------------------------------

Build T6 (8 threads, commit 0ecd7c5; the flow at commit 5f68a5b is the
same) ran the top from its floorplan on build A3's views. Its stages
after detailed routing (2,510 s):

.. list-table::
   :header-rows: 1

   * - Stage, flow's own view
     - Setup
     - Hold
     - Slew and capacitance pins
   * - ECO round 1, nominal extraction
     - -0.897 ns
     - -0.261 ns
     - 18 and 1
   * - ECO round 2, nominal extraction
     - +0.175 ns
     - -0.239 ns (one endpoint, part0_cmp_data[10])
     - 14 and 0
   * - Last-fix stage, max RC extraction
     - -0.265 ns, repaired to +0.054 ns
     - +0.051 ns, 125 hold buffers for its 0.1 ns margin
     - 9 slew and 6 capacitance pins, drivers sized up
   * - Final layout, nominal extraction
     - met
     - -0.016 ns
     -

The ECO took 5,720 s in two rounds and the last-fix stage 4,578 s, most
of it in 64 iterations of detailed routing that did not clear one short
(below). ``signoff run --record`` on build T6 (7 jobs, 2,440 s):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 2359 s
   PASS  ir           2 of 2 items passed, 1586 s
   OPEN  electrical   31 of 46 items passed, 1139 s
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_apb/wire13496/A 3.649 ns (at most 2.507), u_tap/wire13922/A 3.187 ns (at most 2.507)
   OPEN  slack        91 of 105 items passed, 1149 s
         fail setup/func/slow_1p08V_125C: -0.031275 ns (at least 0), u_apb/reg_addr[3]$_DFF_PN0_/Q to u_regs/reg_rdata[13]$_DFFE_PN0P_/D; 1 of 12881 endpoints miss, by 0.03127 ns in all
         fail hold/func/fast_1p32V_m40C: -0.039203 ns (at least 0), g_pixel[0].g_stage[0].stage_data[2]$_DFF_P_/Q to part0_cmp_data[43]$_DFF_P_/SCD; 1 of 12744 endpoints miss, by 0.0392 ns in all
   OPEN  clocks       50 of 55 items passed, 1473 s
         fail slew/func/typ_1p20V_25C: 185.12 ps (at most 150), g_pixel[2].g_stage[0].stage_data[3]$_DFF_P_/CLK; 3 of 5946 pins over
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/*: nothing fails under the pending row athwart_bf:levels: remove the row
   SIGNOFF FAIL athwart_bf (not signed off): 26 passed; failed: levels; open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

The same misses repeat in the other modes: setup in func, capture, mbist
and tap (shift meets it), hold in all five modes (-0.019 ns at the typical
corner), slew at all three corners (2 pins typical, 1 fast), clock-pin
slew in all five. DRC, LVS, antennas, IR (VDD 0.96%, VSS 0.797%, at most
1%, worst at u_part3), equivalence, crossings, the bench, gate-level
simulation, mutants and every port register's window (clk 0.468 ns of
0.5 at the slow corner) pass. The levels check failed only because the
pending row that said no top on the signed-off partition had been signed
off no longer held: the top now reads build A3's views and its verdict.
The row is removed. runs/signoff.csv holds T6's figures (setup -0.031 ns,
hold -0.039 ns, 148.1 mW).

.. image:: athwart_bf_routed_13.png

The routed top of build T6: the band along the north edge, the four
partitions along the south, and the three channels between them.

The project's checks on build T6
--------------------------------

Run by hand on build A3's and build T6's final netlists, outside make,
with the chain files written from those netlists into a folder of their
own:

.. code-block:: text

   WRITE CHAINS ATHWART_BF PASS: build/handoff_t6/chains/athwart_bf.chains: 16 chains, 23589 flip-flops and 17 lockup latches, from build/athwart_bf/6_final.v, build/bf_part/6_final.v
   SCAN SHIFT BF_PART PASS: 4 chains of 1103 to 1104 cycles (spread 0.1%) as build/handoff_t6/chains/bf_part.chains states, pattern unchanged at every scan_out and every cell in its stated place
   SCAN SHIFT ATHWART_BF PASS: 16 chains of 1473 to 1475 cycles (spread 0.1%) as build/handoff_t6/chains/athwart_bf.chains states, pattern unchanged at every scan_out and every cell in its stated place
   MBIST NETLIST PASS: mbist BENCH PASS, 23342 cycles in 1.911 s, mbist_cycles 5590; trst BENCH PASS, 7042 cycles in 0.832 s; fault BENCH PASS, 6442 cycles in 0.937 s
   PARTITION LATENCY PASS: pixel issue to registered partial sums takes 8 cycles on the netlist, at most 8 allowed

Chain 0 of the top, which lost a position at u_tap/tap_tdo in release
1.0, now flushes on a final netlist.

The final, floorplan and scan-path checks on the same databases
(scripts/check_final.tcl, check_floorplan.tcl and check_scan_paths.tcl,
by hand): the floorplan checks pass at both levels, the scan-path proofs
pass (8 items in the partition, 69 at the top), and the partition's
final checks pass. The top's final checks fail on one item:

.. code-block:: text

   PASS hold_buffers: 3166 hold buffers (51690 um2) and 15 other delay cells (245 um2) are 6.19% of 839494 um2 of standard cells without fillers, limit 10%
   FAIL lockup_latches: chain from scan_in[0] passes from u_apb/u_acknowledge_sync/data_out$_DFF_PN1_ (pclk tree) to u_tap/tap_tdo$_DFF_NN0_ (tck tree) with no lockup latch
   PASS ir_drop: bf_part 0.078% and athwart_bf 0.960% add to 1.038% at the workload's power, 1.298% at 1.25 times it, limit 1.6% and 2%
   PASS clock_latency: partitions' registers, counted through, lie at most 0.1465 ns from the top's registers' mean, limit 0.500 ns
   FINAL CHECKS FAILED: lockup_latches

The requirements ask for a lockup latch wherever a chain crosses clock
trees. Run record 11 changed the stitching to leave out the latch between
registers of different edges, since release 1.0's latch before
u_tap/tap_tdo, an sg13g2_dllrq_1 open while the launching clock is low,
opened at the very edge at which that falling-edge register samples, so
that chain 0 lost a position and shift hold missed. That change broke the
requirement at this one crossing, and no check ran on a final top between
record 11 and this one. A latch that closes at the capturing register's
edge keeps the chain's length and meets it: before a falling-edge
register behind a rising-edge launcher, an sg13g2_dlhrq_1 (open while the
launching clock is high) on the launching tree.

Stitching (commit d301b2c). A lockup latch now follows every crossing
between trees, on the launching tree: sg13g2_dllrq_1 before a rising-edge
register, sg13g2_dlhrq_1 before a falling-edge one, so that each register
takes the same bit as with no latch. The final check knows the second
cell. Run on build T7's placed top (its global placement) in a folder of
its own, the chain stage made 18 latches (17 before), and on that
stitched top:

.. code-block:: text

   PASS lockup_latches: 16 chains, 5929 flip-flops and 18 lockup latches on the trees of pclk, tck, clk, u_partN, 18 crossings (1 pclk to tck, 1 tck to clk, 16 clk to u_partN), each behind a lockup latch on the launching tree
   WRITE CHAINS ATHWART_BF PASS: /tmp/gt/athwart_bf_stitched.chains: 16 chains, 23589 flip-flops and 18 lockup latches, from /tmp/gt/3_2_chains.odb, build/bf_part/3_2_chains.odb
   SCAN SHIFT ATHWART_BF PASS: 16 chains of 1473 to 1475 cycles (spread 0.1%) as /tmp/gt/athwart_bf_stitched.chains states, pattern unchanged at every scan_out and every cell in its stated place

Chain 0 keeps 1,474 shift cycles with its third latch. No top has been
laid out with the new stitching; builds T6b and T7 were stitched before
it. MBIST takes 5,590 core cycles on the
final netlists of both levels, of the 20,000 allowed.

Flat timing (scripts/flat_timing.sh, both final netlists, the flow's
nominal parasitics for each level, each mode at the slow and fast
corners, one thread, about 3 minutes a run): setup passes everywhere
(+0.276 ns in the at-speed modes at the slow corner, +0.466 ns in shift),
and hold fails in every mode on one endpoint, -0.001 ns at the slow corner
and -0.032 ns at the fast, at part0_cmp_data[43] SCD, the top's own
sign-off hold miss. The session reported 1,244 drivers without
parasitics; which they are was not read at the time of writing.

Hand-off views of builds A3 and T6
----------------------------------

``make handoff-partition handoff-top handoff-chains HANDOFF_THREADS=4``
built the hand-off folder from build A3 and build T6, each view checked
where it is made:

.. code-block:: text

   PASS spef: build/handoff/athwart_bf/athwart_bf_slow.spef, build/handoff/athwart_bf/athwart_bf_typ.spef, build/handoff/athwart_bf/athwart_bf_fast.spef
   spef self-test: 2 passed, 0 failed
   PASS sdc func build/handoff/athwart_bf/constraints/athwart_bf_func.sdc: setup -0.031 ns (TNS -0.031), hold -0.039 ns (TNS -0.039) and 2 failing endpoints as from the mode's files
   sdc self-test: 2 passed, 0 failed
   PASS lef build/handoff/athwart_bf/athwart_bf.lef: 262 ports on their edges and layers within 0.005 um, size 4587.840 x 2525.040, keep-out obstructed on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   lef self-test: 9 passed, 0 failed
   clock tree path clk max_clock_tree_path positive_unate rise: 2.61787 ns in the model, 5.83382 ns in this session, written
   PASS liberty slow build/handoff/athwart_bf/athwart_bf_slow.lib: 848 arc values within 0.020 ns, largest difference -0.0016 ns at axis_tdata[9] clk rising_edge rise
   PASS liberty fast build/handoff/athwart_bf/athwart_bf_fast.lib: 848 arc values within 0.020 ns, largest difference -0.0015 ns at axis_tdata[6] clk rising_edge rise
   liberty self-test: 8 passed, 0 failed
   WRITE CHAINS ATHWART_BF PASS: build/handoff/chains/athwart_bf.chains: 16 chains, 23589 flip-flops and 17 lockup latches, from build/athwart_bf/6_final.v, build/bf_part/6_final.v

The SDC check and its self-test, which failed in release 1.0's hand-off,
and the clock tree path correction of run record 12 now pass on a built
top; the SDC of every mode times the block as sign-off did (the other
four modes' lines are alike). These views carry T6's open sign-off items.

Causes read from sign-off and the layout
----------------------------------------

Slew and the one short: a full channel. The three slew pins are inputs of
wire buffers on strip-to-band nets of the APB slave and the TAP, whose
drivers the last-fix stage had already sized to buf_16. Their nets are
routed 5,837 to 7,579 um for 600 to 1,100 um between their pins: one from
the channel between u_part1 and u_part2 west round u_part1 (x 1,136 to
2,294 um), one east to the die's edge (x 4,564 um). On T6's final layout
84 nets cross the line y = 1,656 um in that channel, 37 on Metal2 and 42
on Metal4. The channel is 29.76 um wide (x 2,279.04 to 2,308.80 um), 62
upright tracks a layer, and two TopMetal1 straps of the core grid stand in
it, VDD at x 2,287.6 to 2,293.6 um and VSS at 2,297.8 to 2,303.8 um, each
dropping a via stack to the cell rails at every row: 5.6 um of Metal2 to
Metal5 every 3.78 um, which closes about 12 upright tracks a strap on each
layer, some 24 of 62. The router's global view showed the same place as
its bottleneck (gcell 317, 230).

One router marker stands in the final layout. The last-fix stage's
reroute ended with one short between u_tap/net13918 and u_part1 on Metal3
(marker box x 1,164.8 to 2,274.2 um, y 1,026.4 to 1,026.6 um), which 64
iterations did not clear, and its antenna round's reroute reported it
again. That net runs upright from y 1,027 to 1,799 um in the 4.8 um
between u_part1's obstruction, which ends at x 2,274.24 um, and its
outline at x 2,279.04 um: the partition's abstract obstructs Metal1 to
TopMetal1 only over its core, so the top routes inside the partition's
outline there. The partition's final database has no wire, supply shape
or pin on Metal1 to Metal5 east of its core's edge (read with a script
on build A3's 6_final.odb), and the net keeps at least 0.38 um from that
edge, so the marker stands against the abstract's obstruction, not
against a shape of the partition; which edge of the marker's box the
router measured was not resolved. Sign-off's DRC passed, but it checks
the partition as a black box (its note: "black boxes, not checked inside:
bf_part"), so the merged layout in such margins is checked by neither
sign-off nor a project script. Both are listed as open below.

Clock-pin slew: a gated leaf that reaches too far. The leaf buffer
clkbuf_5_10__f_g_pixel[2].g_stage[0].stage_clk (buf_16) drives four
registers from x 1,522 to 2,057 um over 1,319 um of route; the three far
ones read 185 ps at the typical corner and 234 ps at the slow one. Seven
register clock pins, all on four such gated pixel-stage leaves, exceed
0.15 ns at the slow corner.

Hold at the fast corner: the last-fix stage read the max RC extraction
for both of its corners, so its fast corner saw more wire delay than
sign-off's min RC, and its 0.1 ns margin did not cover the scan path
into part0_cmp_data[43].

Setup: the stage repaired the APB read path to +0.054 ns at max RC before
its reroute; sign-off read -0.031 ns after it.

Changes
-------

Top grid (commit 7c7138b). The cell rails' via stacks up to TopMetal1 are
now two cuts wide (``add_pdn_connect -max_columns 2``): 0.7 um of Metal2
to Metal4 a stack in place of 5.6 um, which frees about 20 upright tracks
on each of Metal2 and Metal4 in each channel. Checked on build T6's
macro-stage database with the grid stage alone before the run.

Reroute of marked nets (commit 7c7138b). After the reroute that follows
an edit, every net that the router's report still names is routed again
from global routing, up to two rounds. The partition's ECO and last-fix
reroutes of build A and A3 ended with no marker, so this step does
nothing there.

Last-fix stage (commits 0924bd9 and e9b44dd), at the top only, so that
the signed-off partition repeats:

- It extracts at 0.88 times nominal capacitance for the fast corner and
  1.12 times for the slow one, read per corner, so that hold repair sees
  sign-off's min RC.
- It splits each net that still misses slew after its drivers are sized
  up and has over 1 mm of route, by a buf_8 at half its routed length.
  Run alone on T6's final layout with sign-off's parasitics, it split
  exactly sign-off's three pins.
- It splits each clock leaf net whose register clock pins read over 0.15
  ns at the slow corner (about 0.12 ns typical), by a buf_8 halfway to
  the farther half of its sinks. Run alone on T6's final layout with
  sign-off's parasitics, it split four leaves and left their seven pins
  at 27 to 33 ps.
- It repairs setup with 0.15 ns of margin (0.05 ns before; the partition
  keeps 0.05 ns).

Make's top thread count (commit 5f68a5b): 8, the count of builds A3 and
T6, so that one ``make signoff`` repeats them.

``make signoff`` from a fresh clone
-----------------------------------

One ``make signoff`` began at 04:05 from a fresh clone of commit 5f68a5b
with an empty build folder. Its partition's layout repeated build A3:
the same detailed routing markers in every iteration, the same final
database (6_final.odb byte for byte) and the same abstract and Liberty
views. Its partition sign-off, inside the make run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3696 s
   PASS  mutants      2 of 2 items passed, 4371 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

So the signed-off partition is now built by ``make`` from a clean
checkout. The make run was stopped at 07:15 in its top's ECO, which at
the same commit and thread count repeats build T6, to free its cores for
builds T6b and T7; it made no release, and ``signoff run --release`` was
not run on it.

Builds T6b and T7
-----------------

Build T6b (8 threads, commit e9b44dd) runs the new last-fix stage, the
final views and the GDS on build T6's ECO result, with ``make
build/athwart_bf/6_final.gds -o build/athwart_bf/5_3_eco.odb -o
build/bf_part/abstract.hash``. On T6's ECO result the stage split 9
strip-to-band nets of 5,840 to 8,891 um of route and 4 clock leaves,
repaired setup at max RC from -0.265 to +0.150 ns (its margin) and hold at
the fast corner's min RC from +0.026 to +0.100 ns with 175 hold buffers
(T6: 125), legalized with up to 87.1 um of displacement (T6: 47.3 um) and
rerouted 441 nets (T6: 324). The reroute did not converge: 2,383 markers,
then 431, 407, 238 and down to 222 shorts (Metal2 92, Metal3 90, Metal4
2, Metal5 38), where it stayed for nine iterations, then rose to 832 and
1,043 as the router widened its search. T6b was stopped there, after 40
minutes of detailed routing, before its report of markers was written;
where the shorts lay was therefore not read. T6's own last-fix reroute
on the same layout, with fewer edits, had gone from 1,697 markers to one.
The top's channels and strip, as T6 has them, leave too little room for
the edits that its last misses call for.

Build T7 (8 threads, commit 7c7138b, then e9b44dd from its ECO on) runs
the top from its power grid with the narrow via stacks. Its global route
read setup -0.469 ns and hold -0.126 ns (T6: -0.397 and -0.303 ns), and
the global router's overflow figure 15,897 (T6: 16,135), its bottleneck
now at the strip (gcell 318, 14) rather than in the channel. Its
detailed routing took 1,836 s (T6: 2,510 s) and ended with no marker. The
ECO's first round, on the flow's nominal extraction, read setup -2.089 ns
at u_regs/reg_rdata[13], the same APB read path as T6's sign-off miss
(T6's first round: -0.897 ns), hold -0.121 ns (T6: -0.261 ns) and 15
slew pins (T6: 18); the round's setup repair brought the worst path to
+0.390 ns, short of its 0.5 ns margin on 19 endpoints, by resizing 68
cells, and its hold repair added 489 buffers.

Build T7: the top with narrow rail via stacks, signed off
---------------------------------------------------------

Build T7 ran the ECO (4,992 s; second round from setup -0.048 ns, hold
-0.099 ns, 12 slew and 1 capacitance pins, rerouted to no marker) and the
new last-fix stage (884 s, the flow of commit e9b44dd). At max RC the
stage read setup -0.077 ns and hold +0.038 ns; it split 6 strip-to-band
nets of 5,752 to 8,840 um of route and 4 clock leaves, repaired setup to
+0.067 ns (one endpoint short of its 0.15 ns margin) and hold to +0.100
ns with 140 buffers, legalized with up to 875.3 um of displacement, and
its reroute of 338 nets ended with no marker, as did its antenna round.
The final layout's nominal view reads hold +0.066 ns.

``signoff run --record`` on build T7 (8 jobs, 2,046 s; its worktree's
configuration, at commit 6f2a264):

.. code-block:: text

   OPEN  electrical   31 of 46 items passed, 472 s
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst wire17303/X 15 (at most 8), wire17304/X 13 (at most 8)
   FAIL  slack        105 of 106 items passed, 483 s
         fail pending/*: nothing fails under the pending row athwart_bf:slack:*: remove the row
   FAIL  clocks       55 of 56 items passed, 1037 s
         fail pending/*: nothing fails under the pending row athwart_bf:clocks:*: remove the row
   FAIL  ir           1 of 2 items passed, 1510 s
         fail drop/VDD: 1.0198 % (at most 1), 12.2 mV at wire17283 (2292.72, 718.707)
   PASS  lvs          12 of 12 items passed, 1758 s
   PASS  drc          3 of 3 items passed, 1971 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL athwart_bf (not signed off): 25 passed; failed: ir, slack, clocks; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

Setup (+0.209 ns), hold (+0.073 ns), every slew and capacitance pin and
the clock-pin slew (143.5 ps at the typical corner, at most 150) pass in
all five modes at three corners; slack and clocks failed only on their
pending rows, which T6's misses had left and which are now removed. The
lock was not compared, as the worktree had no lock beside it. Two misses
remain:

- Fanout: the tree stage had put two wire buffers, wire17303 and
  wire17304 (buf_16), on the root net of the gated clock
  g_pixel[0].g_stage[1].stage_clk, driving 15 and 13 of its 32 leaf
  buffers, over the limit of 8 that holds on clocks too; repair_design
  leaves clock nets alone. The last-fix stage now splits such a net
  behind buf_16 cells of at most 8 loads (commit 7d4c82b); run alone on
  T7's final layout, it put the two nets behind four cells.
- IR: VDD drops 1.0198% (12.2 mV) at wire17283, a repeater in the
  channel between u_part1 and u_part2, whose rows take their supply only
  through the via stacks of the channel's two TopMetal1 straps, now two
  cuts wide (T6, with 14 cuts: 0.96% at u_part3). The narrow stacks freed
  the channel's tracks (T7 routed in 1,836 s against 2,510 s and closed
  timing) and cost the channel rows their supply. A grid that keeps the
  tracks and feeds those rows, such as wider stacks in the channels only
  or a few more cuts, is not built.

The top's final check on T7 fails lockup_latches as T6's does: T7 was
stitched before commit d301b2c.

.. image:: athwart_bf_routed_13_t7.png

The routed top of build T7.

Build T7b: T7's ECO result with the clock fanout repair
-------------------------------------------------------

Build T7b (8 threads, commit 7d4c82b) ran the last-fix stage with the
clock fanout repair, the final views and the GDS on build T7's ECO
result, with ``make build/athwart_bf/6_final.gds -o
build/athwart_bf/5_3_eco.odb -o build/bf_part/abstract.hash`` (fix stage
1,074 s). It made T7's splits, put net17301's 15 and net17302's 13 loads
behind two buf_16 cells each, repaired setup to +0.155 ns and hold to
+0.100 ns (154 buffers) at its own views, and rerouted 378 nets to no
marker. ``signoff run --record`` on it (12 jobs, from its worktree at
commit 6ded58c, whose pending rows hold only the IR row for the top):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   41 of 46 items passed, 554 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst east_cfg_data[14]$_DFF_P_/Q 300.3 fF (at most 300)
   PASS  slack        105 of 105 items passed, 560 s
   PASS  clocks       55 of 55 items passed, 1170 s
   OPEN  ir           1 of 2 items passed, 1424 s
         fail drop/VDD: 1.0198 % (at most 1), 12.2 mV at wire17283 (2292.72, 718.707)
   PASS  lvs          12 of 12 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 2119 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL athwart_bf (not signed off): 28 passed; failed: electrical; open: ir; not applicable: frozen, rebuilt, faults, record

Setup +0.223 ns and hold +0.039 ns in all five modes at three corners,
clock-pin slew 118.6 ps at the typical corner, DRC, LVS, antennas,
equivalence, crossings, the bench, gate-level simulation, mutants and the
levels check (the partition's verdict) pass; 47,966 placed cells, 148.2
mW. runs/signoff.csv holds T7b's figures.

The fanout pins pass. One capacitance pin, the port register
east_cfg_data[14]'s output, reads 300.3 fF against 300 at the slow corner
in all five modes: the stage sizes up drivers over their limit before its
reroute, and nothing checks them after it, so a rerouted net can end a
few femtofarads over. IR is as in T7.

Not run, and open
-----------------

- No top is signed off. Build T7b, the best top, fails on one
  capacitance pin (300.3 fF against 300) and misses IR (1.0198% on VDD
  in a channel); both rows stand in signoff/pending. The next top needs a
  grid that feeds the channel rows and keeps their tracks, and a check of
  drivers after the last-fix stage's reroute.
- Build T6b was stopped: its reroute after the new last fixes did not
  converge on T6's layout (222 shorts and more); on T7's the same stage
  converged.
- Build T6's final layout keeps the router's one marker, a short of
  u_tap/net13918 against u_part1's obstruction on Metal3, and the top
  routes in the 4.8 um margin between each partition's obstruction and
  its outline. The partition has no shape there, but no check of the
  merged layout looks at those margins, since sign-off's DRC treats the
  partition as a black box. The last-fix stage now reroutes nets that
  the router's report names.
- ``make signoff`` from a clean checkout has not run to its end since
  release 1.0; there is no new release.
- The top's final check fails on build T6 on the missing lockup latch at
  the pclk-to-tck crossing before u_tap/tap_tdo (above); builds T6b and
  T7 have the same stitching. The new stitching passes that check on a
  placed top; no top has been laid out with it.
- The project's checks on build T6 were run by hand (above), and its
  hand-off views by their make targets (above), not inside one ``make
  signoff``.
