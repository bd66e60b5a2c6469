Sixth pass: release 1.0 and run record 10
=========================================

This pass removed the cause that had stopped the top's detailed routing in
run record 09, made three changes from record 09's reports, judged each on
a trial build, and then made release 1.0: one ``make signoff`` from a
fresh clone of commit b372d32 with an empty build folder, followed by
``signoff run --record`` and ``signoff run --release`` on both levels.
Every trial below ran outside make, by the stage scripts, in a build
folder of its own; the thread count is given with each.

Changes from record 09's reports
--------------------------------

Compressor's first-beat select (RTL, commit 0220bd9). Record 09's
partition missed setup by 0.579 ns on 68 endpoints from u_compress/first4
into the accumulators: the one select reached the 76 initial-value
multiplexers of the one-lane build through a daisy chain of buf_1 and
buf_2 that took 4.4 ns of the period. The select is now held in one copy
for each 16-bit slice of each accumulator (six copies), all loaded
together, and an assertion checks that they agree whenever the accumulate
stage runs. On a trial partition (8 threads) global route read -0.025 ns
after repair, -0.056 ns in all (record 09: -0.066 ns, -1.145 ns in all).
Bench, coverage and mutants passed with the six survivors that the bench
notes list.

ECO margins (commit d2b99e8). Record 09's partition ended with 17 SRAM
BIST data inputs 1 to 2% over the SRAM's 0.595 ns slew limit and two data
inputs 0.3 ns over, behind one buf_1 with six antenna diodes on its net.
Both levels' ECO design repairs now keep a 20% slew and capacitance
margin.

Chain sites (commit d2b99e8). The clock balance chains of pclk and tck
stand at sites of their own in the strip's free stretch west of the TAP,
not at their first loads. Trial A (record 09's placed top and partition
views, from the tree stage, 8 threads): tck's chain moved from x 2,310 to
2,360 um to x 1,750 um, and the strip's cell density between x 2,300 and
2,400 um fell from 67% to 58%. Global route read -0.536 ns. Detailed
routing went 30,481, 12,937, 10,444, 813, 284, 254, 189, 189, 179, 158,
65 and 62 markers over iterations 0 to 11, the last ones 15 minutes each
on one thread, and every marker of iteration 10 lay in the mouth of the
channel between u_part1 and u_part2 (x 2,289 to 2,302 um, y 49 to 76 um):
shorts between TAP, APB and normalizer nets, and against the supply vias
that the channel's two TopMetal1 straps drop to every row. The trial was
stopped after 50 minutes of detailed routing.

South pins and channel mouths (commit b372d32). In that channel's mouth
stood 43 pins and, legalized out of the full strip, 15 buf_1 output,
fanout and placement buffers, four leaf buffers of pclk's and tck's
trees, two wire buffers and TAP logic (trial A's tree stage). The core clock and reset, the APB read side and the TAP now stand
in the strip just east of that channel (x 2,314 to 2,354 um in trial
B), and a hard blockage keeps every cell out of the lowest 60.48 um
of each channel. Trial B (record 09's partition views, from the macro
stage, 6 threads) left the mouth empty; global route read -0.329 ns
(trial A: -0.536 ns) and detailed routing went 28,692, 12,091, 9,927, 317,
3, 2, 2 and 0 markers over iterations 0 to 7, and its antenna round ended
clean, 39 minutes in all.

Chain inputs' hold into pclk and tck (commit b372d32). The constraints of
the flow and of the at-speed modes dropped hold on every path from clk to
pclk and tck, the chain inputs' too, since they are timed against clk; a
chain that starts on a pclk register, as chain 0 does, then had its shift
hold unrepaired (-0.58 ns at the tree stage on record 08's placement).
The hold exception from clk now starts at clk's registers and at the
inputs timed against clk other than scan_in. As first written, with every
clk-timed input dropped from the exception, trial B's tree stage read
hold of -125 ns into tck registers (the scan enable's four-cycle
multicycle, counted in tck's period) and -35 ns of removal from rst_n
into pclk registers, so the exception names those inputs; trial B was
run again from the tree stage with the exception as committed, where the
stage's repair met setup and ended at -0.008 ns of hold.

Trial B's timing ECO read -0.745 ns of setup and -0.145 ns of hold on its
own extraction, inserted 20 buffers and 430 hold buffers, and routed every
net again: the reroute held one marker for 15 iterations, and the antenna
round's reroute still had 41 markers 40 minutes later, when the trial was
stopped to give its cores to the release.

Port registers of the partition (tried, not adopted). In record 09, 140 of
the partition's 257 port registers stood 0.4 to 0.6 ns before the mean of
all its registers at the slow corner, since the tree reaches the pin
corner first. A tree-stage step that put buffers between each early leaf's
driver and its loads (60 buffers on 21 of 38 leaves) brought every port
register within 0.364 ns of the mean on the stage's estimate, but the
stage's last legalization then failed (DPL-0036) on 14 port registers in
the pin corner, at a window of 0.2 ns and of 0.3 ns alike. The step is not
in the flow, and the port skew stays open.

Partition ECO without buf_1 (commit 8d80256, taken out at 218985e while
the release's runs read the clone, and put back at 48f24b3). The
release's partition (below) ended with 8 SRAM inputs over the slew limit,
each driven by a buf_1 wire buffer that the timing ECO had inserted, and
with setup 0.47 ns worse at sign-off than the ECO's own end: the ECO's
repairs warn that the nets they create or resize have no parasitics
(EST-0027), so they time those nets without wire. With buf_1 barred from
the ECO's repairs, the ECO on the release's routed partition (4 threads)
gave, in the flow's own extraction of the final layout at the slow
corner: setup -0.213 ns (-0.456 ns in all) and 5 slew pins, worst 0.69
ns, against -0.352 ns (-2.035 ns) and 7 pins, worst 0.90 ns, for the
release's final partition read the same way. Its sign-off was not run.
The change is not in release 1.0.

Release 1.0
-----------

``make signoff`` ran once in a fresh clone of commit b372d32 with an
empty build folder, from 09:33, with the Makefile's thread counts
(partition 8, top 12, partition sign-off 3 jobs, top sign-off 8). Trials
A and B and the partition's ECO trial shared the machine's 15 cores with
it for parts of the run. Its stages took, partition and top: global
placement 142 and 500 s, tree 86 and 303 s, global route 221 and 193 s,
detailed route 2,414 and 3,340 s, timing ECO 1,785 and 3,138 s.

The partition. Its routed database is byte for byte that of a trial
build of the same partition inputs with the same thread count, which was
signed off first. Global route read -0.025 ns after repair; the ECO read
-0.438 ns of setup and -0.115 ns of hold on its own extraction (record 09:
-0.307 and -0.176), inserted 81 buffers for slew and capacitance and 406
hold buffers, and resized 92 cells for setup. ``make signoff``'s sign-off
of it ended in SIGNOFF FAIL: slack, since hold now misses by 0.026 ns on
one endpoint, which record 09's pending row said passed, and record, since
the figures moved; 26 checks passed, and clocks and electrical were open.
The pending rows were renewed to its figures (commit b588779), and
``signoff run --record`` on the same layout ended in SIGNOFF OPEN with 26
checks passing (commit 3724c50 holds the figures):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Record 09
     - Release 1.0
   * - Setup, at-speed modes, slow corner
     - -0.579 ns, 68 endpoints, -10.73 ns in all
     - -0.822 ns, 45 endpoints, -12.65 ns in all
   * - Worst setup path
     - u_compress/first4 to acc_real[0][36]
     - u_compress/sample_i3[0][7] to part_imag[0][56]
   * - Hold, fast corner
     - +0.030 ns
     - -0.026 ns, 1 endpoint (a scan path)
   * - Slew pins (slow corner)
     - 19, worst 0.896 ns (limit 0.595)
     - 8, worst 0.9997 ns (limit 0.595)
   * - Capacitance pins
     - 1, 351.8 fF
     - 1, 327.9 fF
   * - Port registers over 0.5 ns from the mean
     - 3 of 256, 0.591 ns
     - 1 of 256, 0.618 ns
   * - Synthesized cells, cell area
     - 42,077, 737,777 um2
     - 42,875, 740,665 um2
   * - Power, workload
     - 24.811 mW
     - 24.829 mW

The select copies removed the first-beat select from the worst paths, and
the ECO margins took the slew misses from 19 pins to 8; setup got worse,
because the worst paths now run through the Booth rows' inputs, where a
sdfrbpq_1 and a buf_1 fanout tree drive 133 to 148 fF at 0.85 to 0.94 ns
of slew, and because the ECO's repair reads nets that it has resized
without their wires (its +0.277 ns became -0.352 ns in the flow's own
extraction of the final layout and -0.822 ns at sign-off).

.. image:: bf_part_routed_10.png

The routed partition of release 1.0.

The top. The tree stage gave pclk's chain 12 cells and tck's 11, and the
partitions' clock pins 5 or 6 root buffers, which left the partitions'
registers within 0.06 ns of the top registers' mean at both corners; its
repair met setup and ended at +0.016 ns of hold. Global route read -1.098
ns at u_apb/reg_write, within the APB address and write data's 20 ns
bound, and -0.220 ns of hold. The top's global router (CUGR) ends every
run with a wire overflow count, 15,629 here (16,417 in record 08, whose
record and record 09's read the placement's "overflowing cells: 0" as no
overflow), and detailed routing clears it. Detailed routing went
28,924, 11,918, 9,998, 343, 9, 6, 6, 2, 2, 2, 2 and 0 markers over
iterations 0 to 11 (the two of iterations 7 to 10 were normalizer nets
against the supply vias in the mouth of the channel between u_part1 and
u_part2, which they rise through), and its antenna round (273 nets) ended
clean. The ECO read -0.069 ns of setup and
-0.268 ns of hold on its own extraction, inserted 18 buffers and 454 hold
buffers, routed every net again (27,123 markers to 0 in 16 iterations)
and ended its antenna round clean; the GDS was written at 13:03.

.. image:: athwart_bf_routed_10.png

The routed top of release 1.0: the four partitions along the south edge,
the band with its logic and three SRAMs along the north edge, the fuse
keep-out at the north-east corner, the empty channel mouths and the TAP and
APB in the strip below the partitions.

While the release's make signoff ran, main took the ECO change of commit
8d80256 and the partition's recorded figures; the release's clone was
then brought to commit 218985e, whose files differ from b372d32 only in
signoff/pending and runs/signoff.csv, so that ``signoff run --release``
judges the release's layout by its own flow.

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff``'s own sign-off runs read commit b372d32's pending rows,
and ended:

- bf_part: SIGNOFF FAIL, 26 checks passing; failed: slack (the new hold
  miss) and record; open: clocks and electrical.
- athwart_bf: SIGNOFF FAIL, 25 checks passing; failed: antenna (one net,
  net13797 on Metal4 at place7547/A, ratio 656.13 against 200, which the
  ECO's own antenna check had not reported) and record; open: slack,
  clocks, electrical and levels.

After the partition's pending rows and figures were renewed, ``signoff run
--release`` ran on both levels at commit 218985e, each in an out folder of
its own (build/signoff/bf_part_release and build/signoff/athwart_bf_release),
the top's beside ``make signoff``'s sign-off of it:

- bf_part: SIGNOFF FAIL, 27 checks passing (record now among them);
  failed: slack, clocks and electrical, which the release bars do not let
  stand open.
- athwart_bf: SIGNOFF FAIL, 25 checks passing; failed: antenna, slack,
  clocks, electrical, levels and record (its record check compared the
  top with record 08's figures; the top was recorded again afterwards,
  below).

Release 1.0 is therefore not signed off. The top's figures against record
08's:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, top)
     - Record 08
     - Release 1.0
   * - Setup, at-speed modes, slow corner
     - -0.335 ns, 7 endpoints
     - -0.187 ns, 1 endpoint (rst_n into u_part0's rst_n pin)
   * - Hold, at-speed modes, fast corner
     - met
     - -0.041 ns, 1 endpoint (u_apb/reg_addr[3] into u_regs/tx_pos[6] SCD)
   * - Hold in shift, slow corner
     - -3.695 ns, 43 endpoints from the APB ports
     - -0.297 ns, 1 endpoint (lockup latch scan_lockup_0_1 into u_tap/tap_tdo)
   * - Slew and capacitance pins, slow corner
     - 31 and 8
     - 30 (worst 8.466 ns at u_tap/wire13509/A) and 3
   * - Port registers over 0.5 ns from the mean
     - 35 of 248
     - none (0.383 ns)
   * - Clock-pin slew, typical corner (at most 150 ps)
     - 282 ps, 6 pins
     - 210.55 ps, 15 pins (u_tap/tap_tdo)
   * - Partitions' registers from the top registers' mean (scripts/check_final.tcl)
     - 1.122 ns
     - 0.176 ns (passes)
   * - IR drop, both levels (scripts/check_final.tcl)
     - 1.022% of 1.6%
     - 1.032% of 1.6% (top 0.958%, partition 0.075%)
   * - Hold buffers (scripts/check_final.tcl)
     - 5.99%
     - 5.79% (partition 2.57%)
   * - Placed cells, cell area
     - 47,759
     - 47,772, 829,126 um2
   * - Power, workload
     - 146.6 mW
     - 147.6 mW

The project's own checks in ``make signoff``: scripts/check_final.tcl
passed at both levels, scripts/check_floorplan.tcl passed at both
(partition utilization 54.7% against the plan's 53%), and the scan-path
proof passed (8 items in the partition, 69 at the top). Flat timing
failed: setup -0.352 ns (-8.138 ns in all) at the slow corner in func,
capture, mbist and tap, at the partitions' own worst path; hold -0.020 ns
at the fast corner at the partitions' hold miss; shift hold -0.238 ns
(slow) and -0.162 ns (fast) into u_tap/tap_tdo. The scan shift simulation
flushed the partition's 4 chains on its placed and final netlists, and
flushed the top's 16 chains on its placed netlists (1,473 to 1,475 shift
cycles, 0 bits wrong) but failed the order check there: chain 0 measures
1,474 cycles where the chain definition states 1,475, and its cells read
wrong from position 46, u_tap/tap_tdo. That register changes on the
falling edge of tck and follows the lockup latch scan_lockup_0_1, which is
open while its clock is low, so in shift the latch and the register take
the same bit in one cycle and the chain loses one position: a fault of the
chain stitching, which puts a lockup latch before a falling-edge register
as before a rising-edge one, not of timing alone (sign-off's shift hold
miss of 0.297 ns is on the same path). Record 08's chains flushed with
the same check; why chain 0 now enters tck's tree at tap_tdo has not been
read. The failure stopped the netsim target
before the top's final netlists and before the four-state, MBIST and
latency simulations, which were then run by their scripts on the release's
netlists (below). The project's self-tests all caught their
broken inputs.

The hand-off views stopped at the check of the top's SDC: its self-test
lowers the setup uncertainty of a copy from 0.25 to 0.10 ns and expects
the check to fail, and the check, which compares each mode's worst slack
and failing endpoints with those of the mode's own files, passed the copy,
since release 1.0's worst setup path (rst_n into u_part0's rst_n pin) read
-0.187 ns in both. The abstract, Liberty and pin steps of the top's
hand-off were run after it by their make targets
(``make handoff-top-abstract handoff-top-timing handoff-top-pins``).

Run by their scripts on release 1.0's netlists after the netsim target
stopped: scripts/netsim/four_state.tcl passed (every control output known
from its reset on, 8,021 core cycles); scripts/netsim/mbist_netlist.tcl
passed on the final netlists of both levels (March C- on all 19 SRAMs in
5,590 core cycles, the TRST case and a planted SRAM fault); and
scripts/netsim/latency.tcl measured 8 cycles from pixel issue to
registered partial sums on the RTL and on the final partition netlist. The
top's scan shift on its final netlists was not run.

The top's figures were recorded again with ``signoff run --record`` on the
same layout at commit 218985e (out folder build/signoff/athwart_bf_record)
after the release runs: SIGNOFF FAIL with 25 checks passing (antenna
failed, since the antenna row was not yet among that commit's pending
rows; slack, clocks, electrical and levels open), and its 20 figures are
in runs/signoff.csv. The release run's own record check had compared the
top with record 08's figures.
