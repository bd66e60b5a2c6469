Tenth pass: the top's rail via stacks, the driver check after the last fixes, and a make signoff from a fresh clone (run record 14)
===================================================================================================================================

Build T7b of run record 13, the best top then, failed sign-off on two
items: static IR drop 1.0198% on VDD against 1%, in the channel between
u_part1 and u_part2, and one capacitance pin at 300.3 fF against 300.
This pass read both causes, changed the top's power grid and the
last-fix stage at them (commits de4475f and dcba798), built the top again
from its power grid with the stitching of commit d301b2c (build T8), and
ran one ``make signoff`` from a fresh clone of the same flow, which
became release 1.1. Thread counts are given with each build; every build ran
in a build folder of its own.

The IR miss: via resistance under the channel rows
--------------------------------------------------

Sign-off's drop map of build T7b (its ir/VDD.voltage.csv) puts the rows
of the u_part1/u_part2 channel at 1.1890 V, and four of them at 1.1878
to 1.1884 V, each about 1.2 mV below its neighbours. The worst, the rail
at y = 718.2 um, feeds wire17283 and wire14809, two wire buffers. Each
channel row reaches its TopMetal1 strap only through one via stack, and
with two cuts a level (commit 7c7138b) a stack is four levels of two
20-ohm cuts and a TopVia1: about 40 ohms. A row that draws 30 uA loses
1.2 mV in its stack alone, which is the step seen at those rows.

The grid's commands were run again, with ``pdngen -ripup``, on build
T7b's final layout at five stack widths, and each result was solved with
OpenROAD's ``analyze_power_grid`` from the same five supply taps and the
same cell powers as sign-off's IR session (by hand, one thread each):

.. list-table::
   :header-rows: 1

   * - Cuts a level (max_columns)
     - Stack width
     - Worst drop on VDD
   * - 2 (build T7)
     - 0.7 um
     - 1.02% (12.2 mV), the channel row; sign-off read 1.0198%
   * - 3
     - 1.1 um
     - 0.98% (11.8 mV)
   * - 4
     - 1.5 um
     - 0.98% (11.7 mV): u_part3 at 0.975%, the channel row 0.964%
   * - 6
     - 2.3 um
     - 0.97% (11.7 mV)
   * - 14 (up to build T6)
     - 5.6 um
     - 0.96% (11.5 mV)

With four cuts the channel row is no longer the worst point; the rest is
the grid's own drop from the taps, which wider stacks hardly change. The
top's grid now uses four (commit de4475f): about 1.5 um of Metal2 to
Metal5 at each row, against 0.7 um in T7 and 5.6 um in T6, whose
stacks closed about 24 of the 62 upright tracks of a channel.

The capacitance miss: a violators report that leaves out small misses
---------------------------------------------------------------------

The first version of the driver check after the last-fix reroute
(commit de4475f) read ``report_check_types -max_capacitance -max_slew
-violators``. Run by hand on build T7b's last-fix result, extracted at
max RC, it listed nothing, while ``report_check_types -max_capacitance``
in the same session showed east_cfg_data[14]'s output at 0.3003 pF
against 0.3000, as sign-off did: the flow's extraction of that net
matched sign-off's to the femtofarad (222.7 fF of wire), and OpenSTA's
violators report compares a miss of 0.3 fF as equal to the limit. The
check now reads the 2,000 pins nearest their limits and sizes up the
driver of each pin within 2% of its limit (commit dcba798). Run again by
hand on the same result, it found that one pin, sized the register from
sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 and rerouted its six nets.

The stage's two earlier reports of this kind, before its reroute (the
drivers sized up after repair_design, and the long-net split), still
read violators reports and share the blind spot; the check after the
reroute now covers both at the top. In the partition the check does not
run, so that the partition's layout repeats.

Build T8: the top from its power grid with both changes and the new stitching
-----------------------------------------------------------------------------

Build T8 (8 threads, commit dcba798 for the last-fix stage, the same
flow as de4475f before it) ran the top from its power grid on build A3's
partition views, in its own worktree and build folder, with ``make
build/athwart_bf/6_final.gds -o build/bf_part/abstract.hash``; the
floorplan to scan stages came from build T7, whose inputs are unchanged.
It shared the cores with release 1.1's make run (below) from its ECO
stage on, so its stage times are not comparable with build T7's.

.. list-table::
   :header-rows: 1

   * - Stage, flow's own view
     - Setup
     - Hold
     - Other
   * - Global route
     - -0.115 ns
     - -0.266 ns
     - no overflow (T7: -0.469 and -0.126 ns)
   * - Detailed route, 2,201 s
     -
     -
     - no marker
   * - ECO round 1, nominal extraction
     - -1.107 ns
     - -0.267 ns
     - 11 slew and 6 capacitance pins
   * - ECO round 2, nominal extraction
     - 0.000 ns
     - -0.179 ns
     - 19 slew and 2 capacitance pins; ECO 9,399 s in all
   * - Last-fix stage, max RC (slow) and min RC (fast), 2,141 s
     - met; 3 endpoints within its 0.15 ns margin, at scan_lockup_0_1/D
     - +0.052 ns, repaired to +0.100 ns with 140 hold buffers
     - 8 long nets split (5.8 to 8.8 mm of route), no clock leaf or fanout split
   * - Driver check after the reroute, round 1
     -
     -
     - 3 pins within 2%: g_pixel[1].g_stage[0].stage_data[83]'s output at 300.6 fF over its 300, two at 298.9 and 296.8 fF; the three registers sized to sg13g2_sdfrbpq_2, 18 nets rerouted to no marker
   * - Driver check, round 2
     -
     -
     - no pin within 2%
   * - Final layout, nominal extraction
     - met
     - +0.079 ns
     -

The new check found a pin over its limit that a violators report would
have left out, as on build T7b.

``signoff run --record`` on build T8 (7 jobs, from its worktree at
commit 89dc04b, whose pending rows still held the top's IR and
electrical rows of build T7b):

.. code-block:: text

   PASS  electrical (items) 46 of 47 items passed
         fail pending/*: nothing fails under the pending row athwart_bf:electrical:*: remove the row
   PASS  slack        105 of 105 items passed
   PASS  clocks       55 of 55 items passed
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row athwart_bf:ir:*: remove the row
   PASS  drc, lvs, antenna, equiv, crossings, bench, gatesim, mutants, levels
   SIGNOFF FAIL athwart_bf (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, rebuilt, faults, record

Both failures are the pending rows' own: every item under them passes.
The two rows were removed (commit 008ab35) and the run repeated on the
same layout. ``signoff run --record`` again on build T8 (7 jobs, from its
worktree at commit 008ab35; its last check, drc, ended at 1,699 s):

.. code-block:: text

   PASS  lock, design, size, structure, crossings, equiv, antenna, bench,
         placement, coverage, grid, parasitics, electrical, power, slack,
         corners, routing, gatesim, constrained, clocks, exceptions, sdc,
         macros, ir, rtl, lvs, drc, mutants, levels, goals
   SIGNOFF PASS athwart_bf: 30 passed; not applicable: frozen, rebuilt, faults, record

runs/signoff.csv holds its figures. Its figures, the same in both runs:

- VDD drop 0.9744% (11.7 mV) at u_part3 (4024.92, 941.22 um), VSS
  0.7974%; the channel rows are no longer the worst point, as the trial
  above foresaw.
- No capacitance, slew or fanout pin over its limit at any corner in any
  mode.
- Setup: the worst endpoint in every mode and corner is the new lockup
  latch scan_lockup_0_1 (sg13g2_dlhrq_1, open while pclk is high) behind
  u_apb/u_acknowledge_sync, a rising-edge pclk register: OpenSTA times
  it as a latch that borrows 0.669 ns of the 10.05 ns it may borrow, and
  reports its slack as 0.000 ns. The worst edge-triggered endpoint reads
  +0.075 ns at the slow corner (axis_tready into the clock gate
  u_linebuf/g_entry[3].u_gate).
- Hold +0.062 ns (fast corner, func, capture, mbist and tap), +0.076 ns
  in shift.
- Clock-pin slew 96.2 ps at the typical corner (at most 150); port
  registers within 0.223 ns (clk), 0.172 ns (pclk) and 0.109 ns (tck) of
  their means at the slow corner in func.
- DRC no marker (the kit deck, partitions as black boxes), LVS and
  antennas clean, mutants 90% (control 85%).
- 48,065 placed cells, 838,226 um2 of cells, 79.6% of the core with
  the partitions and SRAMs, 4.006 m of wire, 147.97 mW.

.. image:: athwart_bf_routed_14.png

The routed top of build T8 (its final database, drawn by the flow's
picture stage): the four partitions along the south edge, the top's band
along the north edge with its SRAMs, and repeaters in the channels.

The project's checks and hand-off views on build T8
---------------------------------------------------

Run by hand on build T8's final top with build A3's final partition
(the partition's databases copied from build A3; the partition's
stitched database from release 1.1's make run below, which repeats A3):

- Chain files written from the final netlists (``make handoff-chains``):
  16 top chains of 1,473 to 1,475 shift cycles, 23,589 flip-flops and 18
  lockup latches. ``scripts/netsim/scan_shift.tcl`` on the final
  netlists with them: all 16 chains flush as their chain file states
  (SCAN SHIFT ATHWART_BF PASS, spread 0.1%).
- ``scripts/netsim/mbist_netlist.tcl`` on the final netlists: MBIST
  5,590 cycles, the TRST case and an SRAM fault pass.
- ``scripts/check_final.tcl`` at the top: hold buffers 5.98% of cell
  area (limit 10%), lockup_latches PASS (18 crossings: 1 pclk to tck, 1
  tck to clk, 16 clk to the partitions, each behind a latch on the
  launching tree), TopMetal2 spacing, and the partitions' registers
  within 0.0653 ns of the top registers' mean. Its IR item reads
  sign-off's report, which was not yet written at the first run (FAIL:
  no report); run again after the sign-off above, FINAL CHECKS PASSED,
  the IR item adding build A3's 0.078% and T8's 0.974% to 1.053% (1.316%
  at 1.25 times the workload's power) against 1.6% and 2%.
- ``scripts/check_floorplan.tcl`` at the top first FAILED: its chain
  trace stopped at the pclk-to-tck crossing, since it followed only the
  sg13g2_dllrq_1 latch and not the sg13g2_dlhrq_1 that the stitching of
  commit d301b2c puts before a falling-edge register. The floorplan and
  scan-path checks now know both latches (commit 89dc04b); run again,
  the floorplan check passes at the top (16 chains of 370 to 371
  flip-flops in the top's segments, 18 latches) and in the partition.
- ``scripts/check_scan_paths.tcl``: 69 items pass at the top, 8 in the
  partition.
- ``scripts/flat_timing.sh`` (both final netlists, the flow's nominal
  parasitics, one thread): FLAT TIMING PASSED in all five modes at both
  corners. Setup reads 0.000 ns everywhere at the same borrowing lockup
  latch as sign-off; hold +0.080 ns at the fast corner and +0.185 ns at
  the slow one. The session found 1,258 drivers without parasitics, as
  in record 13, not examined.
- ``make handoff-partition handoff-top`` (2 threads): SPEF of three
  corners (self-test 2 of 2), SDC of all five modes timing as the modes'
  own files (setup 0.000 ns, hold +0.062 ns, shift +0.076 ns; self-test 2
  of 2), abstract LEF with 262 ports on their edges (9 of 9), Liberty of
  three corners within 0.020 ns over 848 arc values, clk's latest rising
  clock tree path written as 5.832 ns at the slow corner (self-test 8 of
  8).

These ran by their scripts and make targets outside one ``make
signoff``; release 1.1's make run (below) ran them all inside one, and
they passed there.

Release 1.1: make signoff from a fresh clone
--------------------------------------------

One ``make signoff`` began at 12:04 from a fresh clone of commit de4475f
with an empty build folder (8 threads a level, the Makefile's counts). Its
clone was moved on to commit dcba798 before either level's last-fix stage
ran, to 89dc04b before its project checks and to 6fba5e1 before the top's
sign-off; the later commits change no stage's input but the last-fix
stage's, whose partition steps are unchanged. It shared the cores with build T8 and
ran at a lower priority from 16:30 to 17:38.

- The partition: every database the same as build A3's, 6_final.odb
  byte for byte. Its sign-off inside the make run: SIGNOFF PASS, 30
  checks, the record check's 20 figures matching.
- The top: 5_4_fix.odb and 6_final.odb byte for byte build T8's; the GDS
  differs from T8's only in the time stamps of its library and 296
  structure headers (every other record equal). Its sign-off inside the
  make run: SIGNOFF PASS, 31 checks, the record check's 22 figures
  matching build T8's.
- The hand-off views, built inside the make run: chain files of both
  levels, SPEF (self-test 2 of 2), the SDC of all five modes (2 of 2),
  LEF (9 of 9) and Liberty of three corners (8 of 8), each passing its
  check.
- The project's checks inside the make run (``make project-checks``):
  final and floorplan checks at both levels, scan paths (8 and 69
  items), FLAT TIMING PASSED, the scan flush of every chain of both
  levels on the stitched and the final netlists by the chain files,
  four-state reset, MBIST on the final netlists, the partition latency,
  and the self-tests. ``make signoff`` ended without an error: its log
  holds no make error line and no sign-off left a failure mark (its exit
  status itself was not captured).

``signoff run --release`` then ran on both levels from the clone at
commit 6fba5e1, each with an --out folder of its own (4 and 6 jobs):

.. code-block:: text

   SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS athwart_bf: 31 passed; not applicable: frozen, rebuilt, faults

Not run, and open
-----------------

- Release 1.1's clone was moved on four times during its make run
  (above), each time before the steps that read the change; its final
  databases equal build A3's and build T8's, which ran on the inputs of
  commit 6fba5e1, but the run did not start at that commit.
- Sign-off and flat timing give the top's worst setup as 0.000 ns at
  the borrowing lockup latch scan_lockup_0_1, which hides the margin of
  every other path in that figure; the worst edge-triggered endpoint
  reads +0.075 ns.
- The last-fix stage's two reports before its reroute still read
  violators reports, which leave out misses as small as 0.3 fF; at the
  top the check after the reroute covers them, in the partition nothing
  does (its sign-off passes electrical).
- No project check reads the merged layout in the 4.8 um margins
  between the partitions' obstructions and outlines, where the top
  routes; build T8's router reports no marker there.
- The design is about three times the planned 84,000 cells.
