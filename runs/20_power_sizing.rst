Run record 20: the top of build C2 signed off, and the tree's delay buffers sized for power
==========================================================================================

This record finishes the top of build C2 from run record 19, signs it
off, and starts builds C3 and C4, whose last-fix stage sizes the clock
tree's latency delay buffers down for power. The design, RTL and
constraints are those of run record 16. All layouts ran with 8 threads.

The top of build C2
-------------------

``make top-layout TOP_THREADS=8`` resumed at the last-fix stage with the
flow of commit 0281563 and ended with the final stage and GDS. The
last-fix stage took 2,632 s: hold rounds on the rerouted layout of
+0.001 ns and +0.051 ns, then driver checks that found 5 and 2 pins
within 2% of a limit. The final stage's own extraction read setup 0.000
ns (the borrowing lockup latch) and hold +0.066 ns.

``signoff run signoff/athwart_bf.toml -j 4 --out
build/signoff/athwart_bf_c2`` (no record) on that layout:

.. code-block:: text

   SIGNOFF FAIL athwart_bf (not signed off): 26 passed; failed: crossings,
   electrical, record; open: levels, goals

Setup (0.000 ns at the latch) and hold (+0.051 ns) passed in every mode
and corner (slack, 105 of 105 items); DRC, LVS, antennas, IR, the bench
(17 of 17), coverage, equivalence, clocks and constraints passed. The
failures:

- crossings: the APB fix of run record 16 moved the response register
  to u_apb.read_data (apb_prdata now reads 0 with PSLVERR behind it), and
  in scan mode rst_n reaches u_apb.core_reset_seen through the pclk
  reset synchronizer's bypass. The top's sign-off configuration still
  named u_apb.apb_prdata and left core_reset_seen out, so 32 to 33
  crossings a mode were unlisted. Both entries now name them (commit
  8d6679a).
- electrical: wire17806, a buf_16 on the clock of g_pixel[3]'s stage 1
  that the timing ECO left, drove 9 leaf buffers against a fanout limit
  of 8, and u_apb/wire7015/A, behind the buf_16 wire16426 on 5,993 um of
  route, read a slew of 2.531 ns against 2.507 at the slow corner. The
  last-fix stage missed the first because the fanout report leaves the
  slack column empty for a net one load over, and it could not size the
  second's driver up. It now reads the fanout from its own column and
  splits the route of a buf_16 driver in front of a load near its slew
  limit (commit 79d32b1); on C2's last driver-check database that round
  split u_apb/net16423 and u_tap/route_split_net_1120047.
- record: the recorded figures are release 1.1's; the shift mode now
  times scan_en, so timed endpoints rose from 71,138 to 77,077, and power
  rose from 147.97 to 151.37 mW.
- levels is open because the partition's sign-off is open (its power
  goal), and goals because of the two power goals.

Power at the workload: 151.37 mW, of which the top's own cells are
50.47 mW and each partition 25.225 mW. In the top's power table the 372
latency delay buffers, every one a buf_16, take 7.81 mW and the 1,227
clock tree buffers 12.92 mW.

Latency delay buffers sized down
--------------------------------

The tree builder balances branches with delay buffers of its root
buffer, buf_16. In build C2's partition 101 of them took 2.239 mW of the
25.225 (run record 19). Trials on build C2's layouts, with sign-off's
activity, cell views and typical-corner parasitics read into OpenROAD
(which reproduce sign-off's 25.225 mW and the top's own 50.47 mW to the
last digit), measured the power after resizing, and the clock pins'
arrivals at both corners on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Change on build C2's layout
     - Delay buffers resized
     - Partition (mW)
     - Top's own cells (mW)
     - Clock pins' arrivals
   * - none
     - 0
     - 25.225
     - 50.47
     -
   * - every one to buf_8
     - 101
     - 24.225
     -
     - up to +0.156 ns (slow), -0.024 ns (fast)
   * - every one to buf_4
     - 101
     - 23.703
     -
     - up to +0.758 ns (slow), +0.224 ns (fast)
   * - smallest within 0.01 ns
     - 48
     - 24.742
     -
     - within 0.01 ns
   * - smallest within 0.02 ns
     - 65; 115 of 372 at the top
     - 24.552
     - 49.36
     - within 0.02 ns
   * - smallest within 0.03 ns
     - 75; 184 at the top
     - 24.439
     - 48.67
     - within 0.03 ns
   * - smallest within 0.05 ns
     - 209 at the top
     -
     - 48.38
     - within 0.05 ns

A buf_16 in a chain of buf_16 cells delays a little less than a smaller
buffer in a chain of its own size, so a chain sized down all at once
runs late. The step (flow/stages/delay_buffers.tcl, commit 5cdaeff)
takes each delay buffer, nearest the sinks first, and gives it the first
of buf_2, buf_4 and buf_8 that keeps every clock pin that its input net
reaches within 0.02 ns of its arrival before the step, at the latest
(slow) and earliest (fast) arrival, rising and falling. The last-fix
stage runs it first, inside its incremental routing, so its setup and
hold repair and its reroute follow. Most of the top's 372 delay buffers
stand in nine chains of 32 to 40 buf_16 cells, which delay the top's
registers to the partitions' insertion delay; within 0.02 ns only the
first stages of each chain are sized.

Build C3's partition
--------------------

Build C3 is build C2's partition from its timing ECO database with the
last-fix stage of commit 5cdaeff (``make part-layout PART_THREADS=8`` in
a build folder holding C2's stages up to the ECO). The stage sized 65
delay buffers (61 to buf_8, 4 to buf_2) within 0.0199 ns, then did as in
build C2: 24 port delay cells in front of 141 early port registers, one
SRAM read register delayed, 61 hold buffers (C2: 64), hold rounds of
-0.172 ns to +0.051 ns and +0.034 ns to +0.051 ns (C2: -0.145 to +0.074,
+0.073), 2,429 s. The final stage's extraction read hold +0.023 ns (C2:
+0.047). The views' mean register latency moved from 3.0847 to 3.0795 ns
at the slow corner and from 1.3713 to 1.3665 ns at the fast.

``signoff run signoff/bf_part.toml -j 3`` in that checkout, which has no
lock folder beside it, so the lock check did not compare:

.. code-block:: text

   SIGNOFF FAIL bf_part (not signed off): 26 passed; failed: electrical,
   record; open: goals; not applicable: lock, frozen, rebuilt, levels,
   faults

Power 24.547 mW, below release 1.1's 24.851 and above the goal of 21.1;
setup +0.0177 ns, hold +0.0400 ns; DRC, LVS, antennas, the bench,
gatesim, coverage, equivalence and mutants (2 of 2; the same three
survivors as run record 18) passed. Electrical failed on one pin:
output7934/X, an output port buffer, at 300.2 fF against 300 at the
slow corner, in all five modes. The partition's last-fix stage had no
driver check after its reroute (only the top's had), so nothing looked
at it. Record failed on the power figure alone (24.547 against the
recorded 25.225).

The partition now runs the driver checks too (commit ec45605), and
build C4 is build C3's partition with that stage.

Build C4's partition
--------------------

``make part-layout PART_THREADS=8`` from build C3's timing ECO database
with the flow of commit 7fdeca4 repeated build C3's last-fix stage line
for line (65 delay buffers sized, 24 port delay cells, one SRAM read
register delayed, 61 hold buffers, hold rounds -0.172 to +0.051 ns and
+0.034 to +0.051 ns), and then its driver checks: round 1 found one pin
within 2% of a limit and sized output7934 from buf_1 to buf_2, round 2
found none. The views' mean register latency is build C3's, 3.0795 ns
slow and 1.3665 ns fast.

The top's delay buffers and build C3's top
------------------------------------------

At the top the step sizes within 0.03 ns (commit 7fdeca4): the top's
setup repair works with 0.15 ns of margin and its hold rounds repair
after it, and on build C2 the 0.03 ns bound left the top's own cells at
48.67 mW rather than 49.36. The partition keeps 0.02 ns, since its
sign-off setup margin is a few tens of picoseconds (+0.018 ns on build
C3).

Build C3's top, on build C3's partition views, first stopped in its
tree stage on DPL-0036: the tree builder put u_linebuf/delaybuf_13_clk
at (3,303.1, 2,512.3) um, beyond the core's north edge above the
line-buffer SRAMs, which stand against that edge; the macro clearing
moved it to the SRAM's north side, still outside the core, and the
nearest free rows lay 210 um south, below the SRAMs' halo, beyond the
legalizer's 100 um. The top's legalization may now move a cell 220 um
vertically (commit 024569a), and the rerun passed the tree
stage.

scan_en on a routed top
-----------------------

``make scan-enable`` on build C2's routed top (final netlist and
extraction) first failed: 27 of 6,015 loads of scan_en had no timed
path, and all 27 were antenna diodes (ANTENNA_* and partition_diode_*),
which have no timing arc. The check now counts diodes apart (commit
f550785). It then passes: 5,988 endpoints timed in the shift mode,
setup +1.018 ns at the slow corner at u_tap/tap_tdo's SCE (the
half-cycle branch into the falling-edge TDO register), hold +0.453 ns at
the fast corner at u_tap/state[11]'s SCE; its self-test still fails with
scan_en held at 1. Sign-off's crossings check on the same layout with
the corrected configuration (``--only crossings``) passed.

Build C4's partition signed off
-------------------------------

``signoff run signoff/bf_part.toml -j 6 --record`` on build C4, with the
lock compared:

.. code-block:: text

   SIGNOFF OPEN bf_part (not signed off): 28 passed; open: goals; not
   applicable: frozen, rebuilt, levels, faults, record

Power 24.547 mW at the workload (goal 21.1, listed in signoff/pending;
release 1.1 24.851), setup +0.0177 ns, hold +0.0400 ns, and every other
check passed: electrical (output7934 now a buf_2), DRC, LVS, antennas,
the bench, gatesim, coverage, equivalence, crossings, clocks and
mutants, whose survivors are run record 18's three. runs/signoff.csv
holds its figures. scripts/power_breakdown.py wrote
runs/tables/bf_part_c4_power.rst from it: the latency delay buffers take
1.596 mW (build C2: 2.239), the clock network 9.382 mW (10.054), hold
buffers 1,571 at 0.249 mW (1,574 at 0.254), the total 24.547 mW against
C2's 25.225.

.. figure:: bf_part_routed_20.png

   Build C4's routed partition (run record 20, flow of commit 7fdeca4),
   cells coloured by unit, fillers left out: the four SRAMs in their
   stack, the compressed channel north and the raw channel south, the
   pin field at the north-west corner (``make bf_part-picture``).

What failed or went unchecked
-----------------------------

- The top on build C4's partition was not laid out: a top takes about
  two and a half hours to GDS and one more to sign off, more than was
  left after build C4. The top's new steps (delay buffers within 0.03
  ns, the fanout reading, the route split in the driver checks) have run
  only as trials on build C2's databases, not in a finished top.
- Build C3's top, on build C3's views, which differ from build C4's, was
  still routing when this record was written; it is not build C4's top
  and is not signed off.
- After build C4, the last-fix stage's two long-route splits became one
  procedure (commit 1aa811d). ``make part-layout PART_THREADS=8`` at
  that commit, in a build folder holding build C4's stages up to the ECO,
  redid the last-fix stage, final stage and views: 5_4_fix.odb,
  6_final.odb, 6_final.v, the abstract LEF, the three Liberty views and
  the latency files came out byte for byte build C4's. The GDS has the
  same size and differs in 1,242 bytes, the first at byte 18, in the
  library's date record; the other differing bytes were not traced.
- Build C3's partition sign-off ran in a checkout without the lock
  folder, so its lock check did not compare; build C4's did.
- Flat timing and the netlist simulations did not run on build C2's
  top. Its sign-off ran without --record, so runs/signoff.csv keeps
  release 1.1's top figures.
- Both power goals and the three surviving mutants stay open. Whether
  the top on build C4 stays at or below release 1.1's 147.97 mW is not
  known: on build C2's figures, four partitions at 24.547 mW and the top's
  own cells sized at 0.03 ns (48.67 mW in the trial) would give about
  146.9 mW, an estimate, not a measurement.
