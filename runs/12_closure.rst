Eighth pass: reset trees, repair buffers and the hand-off clock arcs (run record 12)
===================================================================================

This pass fixed the cause of the partition's last setup miss (run record
11, build P3), ran the partition through its whole flow with that fix
(build A), signed it off, and fixed the two causes that sign-off named:
build A2, which barred buf_1 from every repair, stopped in its tree stage,
and build A3, build A's ECO result through the changed last-fix stage,
passes sign-off. It also started the top on the new partition views
(build T6) and corrected the hand-off Liberty's clock tree paths. It is not a release: every build ran outside
one ``make signoff`` from a clean checkout, in a build folder of its own.
Thread counts are given with each.

Changes
-------

Reset trees of stronger buffers (commit 4c25d6b). Build P3's one setup
miss ran from u_reset_sync/stage2 through nine levels of buf_1 and buf_2
cells at 0.6 to 0.96 ns of slew, 6.5 ns in all, into the enable of a
clock gate. repair_design builds the reset synchronizer's fanout tree of
buf_1 cells: in the partition 87 of its 91 buffers, 7 levels deep to 542
reset pins, and behind the top's core reset 274 of 290, 11 levels deep to
1,670 pins (read on build P's and build T2's placed databases). The
placement repair stage now follows each reset synchronizer's outputs
through buffers and sizes every buffer of the tree up to buf_8 before
timing repair. In build A it sized 90 of 91 (6 levels, 542 pins); on
build T2's placed top, run by hand, 278 of 290 behind u_core_reset and 6
of 6 behind the APB reset.

Cloned cells' names (commit 1ac0570). Timing repair at the top cloned the
clock gate u_linebuf/u_position_gate/u_gate as
clone_1_u_linebuf/u_position_gate/u_gate, and OpenSTA's SPEF reader takes
the '/' in the clone's name and in its net's for a step down the
hierarchy: build T's ECO sessions and release 1.0's hand-off timing read
no parasitics for those two nets (68 warnings STA-1648 and STA-1650 in
build T's stage logs, 45 of them in its ECO's). Sign-off's own timing logged no such warning. Every
stage now renames such clones with '_' for '/' before it writes its
database.

Hand-off clock tree paths (commit 3c5da04). Release 1.0's slow Liberty
view of the top gives clk a latest rising-edge clock tree path of 2.58
ns. A session that loads release 1.0's routed top as the hand-off step
does, without derates, finds the earliest and latest arrival of each clock
edge at every register and macro clock pin: 15 of its 16 values equal the
view's to 0.01 ps, and the sixteenth, clk's latest rising edge, is 5.73
ns. write_timing_model had counted only the four partitions' clock pins
into that value; with derates the top's 5,813 register clock pins see
5.32 to 6.02 ns and its 7 macro clock pins 2.54 to 5.66 ns. The hand-off
step now times every clock tree path in its own session and writes that
value where the model's differs by more than 1 ps, and the Liberty check
compares the clock tree path arcs too. Run by hand on release 1.0's
routed top at the slow corner (the hand-off views themselves were not
rebuilt):

.. code-block:: text

   clock tree path clk max_clock_tree_path positive_unate rise: 2.57876 ns in the model, 5.73412 ns in this session, written
   compared 16 clock tree path values with this session's

   PASS liberty slow athwart_bf_slow.lib: 849 arc values within 0.020 ns, largest difference -0.0017 ns at axis_tdata[10] clk rising_edge rise
   FAIL clk max_clock_tree_path positive_unate, data rise: 2.5788 ns in the Liberty, 5.7341 ns in the block (-3.1554)
   FAIL liberty slow release_slow.lib: 1 failures, 849 arc values compared

   ok   clock_tree_path: FAIL with 'clk max_clock_tree_path positive_unate, data rise'
   liberty self-test: 8 passed, 0 failed

The first block is the rewritten view, the second release 1.0's own, the
third the self-test with its new broken copy.

Partition repairs without buf_1, and hold after the last fixes (commit
1f56fb8), from build A's sign-off below.

Build A: the partition with the reset trees
-------------------------------------------

Build A (8 threads, commit 4c25d6b, the main build folder) ran the
partition from its floorplan: detailed route 2,090 s, ECO 1,739 s in two
rounds, last-fix stage 857 s.

.. list-table::
   :header-rows: 1

   * - Stage, flow's own view
     - Setup
     - Hold
     - Slew and capacitance pins
   * - Global route after repair
     - -0.176 ns
     - -0.266 ns
     -
   * - ECO round 1, nominal extraction
     - -0.192 ns
     - -0.112 ns
     - 2 and 1
   * - ECO round 2, nominal extraction
     - +0.284 ns
     - +0.020 ns
     - 1 and 0
   * - Last-fix stage, max RC extraction
     - met
     - +0.085 ns
     - 2 and 1, three drivers sized up, cfg_data_q[7]'s clock delayed
   * - Final layout, nominal extraction
     - +0.28 ns
     - -0.05 ns at u_raw0's A_ADDR[1]
     -

The reset synchronizer's recovery paths, 0.86 ns of slack in build P3,
now have 5.32 ns, and the clock-gate enables behind them 5.38 ns.

Make's second step of the layout target (the partition's views) found
common.tcl changed by commit 1ac0570 and ran the partition again from
its floorplan; through global route its figures equalled build A's to the
picosecond (-0.176 ns, -0.668 ns in all, hold -0.266 ns), and it was
stopped in detailed routing. Build A's routed result stands: the renaming
finds no clone in the partition. Its views were written from it with
``make bf_part-abstract -o build/bf_part/6_final.odb``.

``signoff run --record`` on build A (3 jobs, 3,400 s) ended in SIGNOFF
FAIL with 28 checks passing and slack failing:

.. code-block:: text

   PASS  electrical   46 of 46 items passed, 2815 s
   FAIL  slack        89 of 99 items passed, 2817 s
         fail setup/func/slow_1p08V_125C: -0.11063 ns (at least 0), u_compress/sample_sum3[0][9]$_DFF_P_/Q to u_compress/part_imag[0][54]$_DFF_P_/D; 6 of 9488 endpoints miss, by 0.3464 ns in all
         fail hold/func/fast_1p32V_m40C: -0.079847 ns (at least 0), g_frontend[0].u_frontend/write_addr[1]$_DFF_P_/Q to u_raw0/g_512x64.u_sram/A_ADDR[1]; 1 of 9487 endpoints miss, by 0.07985 ns in all
   PASS  clocks       25 of 25 items passed, 3113 s
   SIGNOFF FAIL bf_part (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup fails alike in capture, mbist and tap, hold alike in mbist and tap
and at the typical corner (-0.030 ns). Electrical, clocks, DRC, LVS,
antenna, IR, equivalence, RTL comparison, bench, gate-level simulation
and mutants pass. runs/signoff.csv holds build A's figures.

The causes, read from sign-off's reports:

- Setup: u_compress/sample_sum3[0][9], a Booth select, drives its loads
  through five fanout buffers, fanout14219 and fanout14624 (buf_2),
  fanout14649, place6525 and place6524 (buf_1, 0.47 to 0.79 ns of slew),
  3.0 ns of the path. As with the reset tree, repair had built the
  fanout tree of the weakest buffer; the ECO, which already repairs
  without buf_1, kept it.
- Hold: the last-fix stage had sized u_raw0/place5943, the driver of
  u_raw0's A_ADDR[1], up from buf_2 to buf_4 for that pin's slew at the
  slow corner (0.602 ns against 0.595 in its max RC view), and nothing
  after it timed hold. Sign-off read A_ADDR[1] at -0.080 ns at the fast
  corner, behind the buf_4.

The flow's own extraction of build A's final layout at 1.12 times nominal
capacitance reads the setup path at -0.111 ns, as sign-off does, while
the last-fix stage's view of the ECO's result, before its edits, read the
same path at +0.474 ns, with four buffers behind the register. The fifth,
fanout14649, a buf_1, was the stage's own: its repair split a fanout
there, and its setup repair, which sees no wire on a new cell's nets
(EST-0027), found nothing to mend. The extra buffer cost the path 0.6 ns.

Build A2 (8 threads, commit 1f56fb8) barred buf_1 from every repair of
the partition and added the hold repair to the last-fix stage. Its tree
stage stopped: detailed placement could not legalize 7 port registers
beside the pin field (DPL-0036, smp_data_q[18] and six others), where the
larger repair buffers had filled the rows. The bar was taken back out of
placement and the tree (commit 4ab1d73); the ECO keeps its own bar on
buf_1. The last-fix stage now sizes every buffer that its repair adds up
to buf_8 (commit 73a133b), and repairs hold with a 0.1 ns margin after its
setup repair (commit 1f56fb8).

Build A3: the partition signed off
----------------------------------

Build A3 (8 threads, commit 73a133b, the main build folder) ran the
last-fix stage, the final views and the partition's Liberty and abstract
on build A's ECO result, with ``make build/bf_part/6_final.gds -o
build/bf_part/5_3_eco.odb`` and ``make bf_part-abstract -o
build/bf_part/6_final.odb``. Before the last-fix stage the committed flow
(commit 4ab1d73) differs from build A's only in comments, in the renaming
of clones, which finds none in the partition, and in the last-fix
stage's own script; the rerun of build A's inputs above matched build A
through global route. The stage (768 s) sized fanout14649 up from buf_1 to
buf_8, made the same three driver sizings and the same port register
delay as in build A, found 10 endpoints under its 0.1 ns hold margin and
inserted 11 hold buffers. The final layout's nominal view reads setup
+0.28 ns at u_comp0's read data and hold +0.094 ns.

``signoff run --record`` on build A3 (8 jobs, 1,800 s), with the
partition's pending slack row taken out beforehand:

.. code-block:: text

   PASS  electrical   46 of 46 items passed, 339 s
   PASS  slack        99 of 99 items passed, 340 s
   PASS  clocks       25 of 25 items passed, 677 s
   PASS  drc          3 of 3 items passed, 1791 s
   figures: ... cell_area_um2=7.4229e+05 wire_length_um=2.9227e+06 power_mw=24.851 period_ns=8.51 setup_slack_ns=0.19351 hold_slack_ns=0.03771 timed_endpoints=53245 ...
   SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition is signed off in all five modes at all three corners:
setup +0.194 ns, hold +0.038 ns, no slew, capacitance or fanout pin over
its limit, every port register within 0.5 ns of the mean, DRC, LVS and
antenna clean, IR, equivalence, RTL comparison, bench, gate-level
simulation and mutants passing. runs/signoff.csv holds these figures.

``signoff run --release`` on the same layout afterwards (8 jobs, its own
output folder), which applies the release bars and fails any open item,
gave the same figures:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. image:: bf_part_routed_12.png

The routed partition of build A3 (build A's layout but for the 13 cells
that the last-fix stage added and the 3 that it resized).

The partition's project checks that need no top, run by hand on build
A3's final netlist and database (the chain file written from that
netlist into the hand-off folder first):

.. code-block:: text

   WRITE CHAINS BF_PART PASS: build/handoff/chains/bf_part.chains: 4 chains, 4415 flip-flops and 0 lockup latches, from build/bf_part/6_final.v
   SCAN SHIFT BF_PART PASS: 4 chains of 1103 to 1104 cycles (spread 0.1%) as build/handoff/chains/bf_part.chains states, pattern unchanged at every scan_out and every cell in its stated place
   PARTITION LATENCY PASS: pixel issue to registered partial sums takes 8 cycles on the netlist, at most 8 allowed
   PASS hold_buffers: 1172 hold buffers (19138 um2) and 1 other delay cells (15 um2) are 2.58% of 742286 um2 of standard cells without fillers, limit 10%
   FINAL CHECKS PASSED
   FLOORPLAN CHECK PASSED
   SCAN PATHS PASSED: 8 items at bf_part
   SCAN SHIFT BF_PART SELF-TEST PASS: the cut netlist failed, the swapped cells were found by the order probe, the stated length disagreed with the flush

The final checks' IR item adds the partition's 0.078% to the top's
figure of release 1.0 (0.958%), which no new top has replaced.

The top
-------

No top was signed off in this pass. Build T3 (4 threads) ran the top's
ECO from build T2's routed top on build P's partition views, and build T4
(4 threads) the same on build A's views; both read the same first ECO
round (setup -0.966 ns, hold -0.201 ns, 18 slew and 6 capacitance pins)
and were stopped, T3 to give its cores to the partition and T4 when its
log's pipe was lost. Build T5 (4 threads, commit 1f56fb8) runs the ECO,
the last-fix stage and the final views from build T2's routed top on
build A's views; its first round read the same figures, and it had not
finished when this record was written.

Build T6 (8 threads, commit 0ecd7c5, the main build folder) runs the top
from its floorplan on build A3's views, the first top with the reset
trees sized up: behind u_core_reset the placement repair sized 277 of 290
buffers (12 levels, 1,670 pins) to buf_8. At global route, where the top
repairs nothing (its settings), it read:

.. list-table::
   :header-rows: 1

   * - Figure, flow's own view
     - Build T2 (build P's views)
     - Build T6 (build A3's views)
   * - Setup after the tree's repair
     - met
     - met
   * - Setup at global route
     - -0.257 ns
     - -0.397 ns (TNS -0.900 ns), g_pixel[1].g_stage[0].stage_data[79]
       into u_combine/harm_q[20]
   * - Hold at global route
     - -0.182 ns
     - -0.303 ns
   * - APB write path (20 ns bound)
     - +1.85 ns
     - -0.256 ns, apb_pwrite into u_apb/reg_write through a 0.96 pF
       wire from the strip to the band
   * - Global route wire overflow (CUGR)
     - 16,346
     - 16,135

Its detailed routing took 2,510 s and ended with no router marker (6 nets
over the antenna ratio, left to the ECO's antenna rounds). The ECO's first
round, on the flow's own nominal extraction of the routed top, read setup
-0.897 ns, hold -0.261 ns, 18 slew and 1 capacitance pin (build T2's
first round: -0.966 ns, -0.201 ns, 18 and 6). The ECO was still running
when this record was written. Build T5's second ECO round, on build A's
views, began at setup +0.425 ns, hold +0.032 ns, 25 slew and no
capacitance pins (build T's second round: +0.220 ns, -0.002 ns, 21 and 2);
T5 was then stopped in that round's reroute, since build T6 is the top
on the signed-off partition's views.

Not run, and open
-----------------

- No top built on build A3's views, and no top with the reset tree sized
  up, has finished its ECO or been signed off; the top's open items stand as run
  record 11 left them.
- The partition's sign-off is from a build outside one ``make signoff``,
  whose stages came from two commits (above); ``make signoff`` from a
  clean checkout has not run since release 1.0.
- Flat timing, the hand-off views and the project's checks of both levels
  were not run on build A3; the partition's own checks that need no top
  were run on it by hand (below).
- The clock tree path correction of the hand-off Liberty was run by hand
  on release 1.0's top only.
