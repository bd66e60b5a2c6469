Seventh pass: ECO rounds, last fixes and chain stitching (run record 11)
=======================================================================

This pass took the causes that release 1.0's sign-off had named (run
record 10) one by one, changed the flow or the views at each cause, and
measured the change on builds that restart from release 1.0's databases.
It is not a release: the builds below ran outside one ``make signoff``
from a clean checkout, each in a build folder of its own, and say which
stages they reran. Thread counts are given with each.

Changes
-------

Timing ECO in two rounds (commits ccfc7ca, cc2fb42, b67694b). The ECO's
repairs warn that nets they create or resize have no parasitics
(EST-0027), and release 1.0's partition ECO read +0.277 ns of setup on its
own view while the flow's extraction of its result read -0.352 ns and
sign-off -0.822 ns, with buf_1 wire buffers driving 0.9 to 1.0 ns into
SRAM inputs. The stage now runs as two rounds, each a session of its own
that extracts the routed result of the round before, so the second round
sees the wires of the first one's repairs. A round runs while setup or
hold misses the level's margin or a pin breaks its slew or capacitance
limit. (The fanout count of OpenSTA crashed on the routed partition with
signal 11 in sta::CheckFanouts::check, so the test leaves fanout out.)

Last-fix stage (commits da6dc5a, b35d601). A new stage between the ECO
and the final views extracts the routed layout with wire capacitance at
1.12 times nominal, as sign-off's max RC corner scales the kit's rules,
repairs slew and capacitance with a 5% margin, sizes up every driver that
repair left over its own or its loads' limit, and delays the clock of each
clk port register that stands more than 0.45 ns before the port
registers' mean arrival at the slow corner, with the shortest of buf_2
and three delay cells that brings it within 0.3 ns. The legalization of
new and resized cells around locked neighbours and the reroute of their
nets are procedures that the ECO and this stage share; both now reroute
the nets of cells resized in place too.

Partition views with scan off (commit 7d390f5). Release 1.0's top missed
setup by -0.187 ns from rst_n into u_part0's rst_n pin, whose Liberty setup
was 4.655 ns at the slow corner: the view had been written with scan_mode
free, so rst_n reached every register through the reset synchronizer's
scan bypass. That path does not exist in func, mbist and tap, where
scan_mode is 0 and rst_n is timed. The views are now written with
scan_mode at 0, and rst_n's setup in the view of release 1.0's partition
falls to -1.927 ns. The top's shift mode then sees rst_n reach only the
synchronizer, and the bypass path in shift rests on flat timing.

Chain stitching (commit ad9959e). The top's stitching put a lockup
latch, open while pclk is low, in front of u_tap/tap_tdo, a register on
tck's falling edge. The latch opened at the very edge at which that
register samples: shift hold failed by -0.297 ns, and chain 0 lost a
position in the netlist simulation. A latch now stands only between two
clock trees' registers of the same edge; between a rising and a falling
edge the half period is the lockup. The shift simulation's file check asks
for a latch on the same terms.

Top ECO antenna rounds (commit c40cc6b). Release 1.0's top ECO ran one
antenna round, whose reroute left net13797 (Metal4 ratio 656) in the
stage's own report; sign-off failed it. The top's ECO now runs up to three
rounds, as the partition's does.

Clock inverter and long clock wires at the top (commits 8f54c31,
6a9e0ce). tck reached tap_tdo and tap_tdo_en through an inv_1 placed 264
um away (210.55 ps of clock-pin slew at the typical corner, limit 150).
The top's ECO now sizes such an inverter up to inv_4 and moves it beside
its registers. The gated branches of the pixel stages ended in leaf nets
about 840 um long (13 clock pins at 150 to 173 ps), and the top's tree
stage now buffers tree wires over 600 um, as the partition's does at 300
um.

Hand-off SDC check (commit d3b2b2b). The check compared each mode's worst
slack, total negative slack and failing endpoints only, and its self-test
passed a copy with clk's setup uncertainty lowered from 0.25 to 0.10 ns,
since release 1.0's one failing setup path is a maximum delay from a port.
It now compares every endpoint within 0.3 ns of setup or 0.1 ns of hold
slack. Run by hand on release 1.0's hand-off views, the check passed the
func mode's own SDC and its self-test failed both broken copies as it
must (2 of 2).

The partition
-------------

Build P (4 threads) restarted from release 1.0's routed partition, its
inputs otherwise unchanged, and ran the two-round ECO (2,999 s), the
final views and the partition's Liberty and abstract:

.. list-table::
   :header-rows: 1

   * - ECO round, flow's own extraction
     - Setup
     - Hold
     - Slew and capacitance pins
     - Repairs
   * - Round 1, release 1.0's routed partition
     - -0.438 ns
     - -0.115 ns
     - 14 and 3
     - 81 buffers, 406 hold buffers, cells resized for setup
   * - Round 2, round 1's routed result
     - +0.276 ns
     - -0.013 ns
     - 1 and 0
     - 7 buffers, 15 hold buffers; setup stopped at the SRAM read
       paths (u_comp0/read_data), short of the 0.65 ns margin
   * - Final layout
     - +0.28 ns
     - +0.061 ns
     -
     -

``signoff run`` on build P (3 jobs) ended in SIGNOFF FAIL with 26 checks
passing: slack failed only because its pending row had nothing left to
cover, and record because the figures moved. Setup passed in every mode
at +0.142 ns (release 1.0: -0.822 ns) and hold at +0.009 ns (-0.026 ns).
No pin broke its slew limit (release 1.0: 8; the closest, u_raw1's A_MEN,
stood at 0.5854 ns against 0.5952). Two items stayed open: place7669, a
buf_1 that drives 700 um of wire to two collars' BIST address registers,
at 327.1 fF against 300 at the slow corner (293 fF at the typical), and
cfg_data_q[7], clocked 0.618 ns before the port registers' mean of 2.845
ns. Neither had moved from release 1.0: the ECO's nominal view put the net
at 293 fF, under the limit, and no stage delays port registers.

Build P2 (4 threads, commit da6dc5a, from build P's ECO result) ran the
first form of the last-fix stage. It delayed cfg_data_q[7] by a
dlygate4sd1_1 (2.338 ns to 2.552 ns on the stage's view, against a mean of
2.845 ns over 249 port registers), repaired 6 other nets with 3 buffers,
and rerouted 8 nets clean. Sign-off: the port skew passed at 0.478 ns
(cmp_data_q[36]) and setup at +0.086 ns, but place7669 still drove 327.1
fF: repair_design had found the violation at max RC and judged the net
without its route. The stage now sizes such drivers up (commit b35d601).

Build P3 (4 threads, commit b35d601, from build P's ECO result) ran the
stage again: it made place7669 a buf_2 and otherwise did as in P2, and
the final layout, extracted again at 1.12 times nominal capacitance,
showed no slew or capacitance pin over its limit.

``signoff run --record`` on build P3 ended in SIGNOFF FAIL with 28 checks
passing, with the partition's three pending rows (setup, electrical, port
skew) taken out beforehand: electrical and clocks passed (no slew or
capacitance pin over its limit, every port register within 0.5 ns), and
hold passed at +0.027 ns, but setup missed by -0.065 ns on one endpoint in
func, mbist and tap: u_reset_sync/stage2 into the enable of
u_compress/u_gate_stage4, through the reset synchronizer's fanout chain of
buf_1 cells at 0.8 to 0.96 ns of slew. One net of that chain carried
150.3 fF against P2's 133.4 fF after the stage's reroute, with the same
three antenna diodes, and the path, +0.086 ns in P2, lost 0.15 ns. The
stage's own max RC view read the same path at -0.070 ns, within 5 ps of
sign-off, so the stage now also repairs setup on that view with a 0.05 ns
margin (commit 404c17c).

Build P4 (commit 404c17c) ran that stage from build P's ECO result: its
setup repair, before the stage's reroute, found no violation (RSZ-0098),
and its edits were P3's. Its sign-off was stopped, since it could only
repeat P3's. The stage was then made to run in two passes, each a session
that extracts the routed result of the pass before (commit 1ae623d). The
second pass, run alone on build P3's result (build P5, 4 threads), read
setup at -0.065 ns on its max RC view, as sign-off had, resized one cell
for it, inserted two buffers for three pins within 5% of their slew limit,
and rerouted six nets. ``signoff run --only slack,electrical,clocks`` on
its final layout passed electrical and clocks, but setup on the same
endpoint read -0.095 ns, worse than P3's, so the stage is back to one pass
(commit eedae37). The path's cause is the reset synchronizer's fanout
tree of buf_1 cells at 0.8 to 0.96 ns of slew, which placement built and
which every later reroute moves by tens of picoseconds; it wants a reset
tree of stronger cells built before routing, not another repair pass.

.. image:: bf_part_routed_11.png

The routed partition of build P (its placement is release 1.0's; builds
P2 to P4 differ from it by a few cells).

The top
-------

Build T (4 threads) restarted release 1.0's top from its global placement,
with release 1.0's partition views and the flow of commit c40cc6b (the new
stitching, the two-round ECO and the ECO's antenna rounds; not the clock
inverter step, the long clock wire limit, the last-fix stage or the
partition views written with scan off). The chain stage placed 17 lockup
latches (release 1.0: 18); the latch between the last pclk register and
u_tap/tap_tdo is gone. Global route read -3.866 ns after repair (release
1.0: -1.098 ns), at u_apb/reg_wdata[25] and reg_write within the APB
write path's 20 ns bound, which met by 1.14 ns after the tree stage.
Detailed routing took 3,850 s.

.. list-table::
   :header-rows: 1

   * - ECO round, flow's own extraction
     - Setup
     - Hold
     - Slew and capacitance pins
     - Repairs
   * - Round 1, build T's routed top
     - -1.614 ns
     - -0.295 ns
     - 25 and 3
     - 18 buffers in 63 nets, 481 hold buffers; antenna rounds 43, 1, 0
       nets
   * - Round 2, round 1's routed result
     - +0.220 ns
     - -0.002 ns
     - 21 and 2
     - 7 buffers in 43 nets, 60 hold buffers; antenna round 1 found 34
       nets

The second round did not clear the slew pins: its repair again buffers
long nets without their routes, and round 1's 25 pins became 21.

``signoff run --only slack,clocks,electrical,antenna`` on build T's final
layout (6 jobs) gave:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Build T
   * - Setup, slow corner
     - -0.187 ns, rst_n into u_part0's rst_n pin
     - -0.061 ns, the same path (release 1.0's partition views)
   * - Hold, every mode including shift
     - -0.041 ns (at speed), -0.297 ns (shift, into u_tap/tap_tdo)
     - +0.001 ns, passes
   * - Slew pins, slow corner
     - 30, worst 8.466 ns (u_tap/wire13509/A)
     - 17, worst 6.348 ns (u_apb/wire13430/A)
   * - Capacitance pins
     - 3, worst 358.3 fF
     - 3, worst 325.9 fF (east_cmp_data[51])
   * - Clock-pin slew, typical corner
     - 210.55 ps on 15 pins
     - 269.01 ps on 10 pins (g_pixel[0].g_stage[1].stage_data[15])
   * - Port registers within 0.5 ns
     - every one, 0.383 ns
     - every one
   * - Antenna
     - 1 net (ratio 656)
     - none

Build T has neither the clock inverter step nor the 600 um clock wire
limit, whose causes are the tck inverter and the 840 um leaf nets of the
gated pixel-stage branches; its remaining clock-pin slews are those
leaves.

Build T2 (8 threads) ran the top from its floorplan in the main build
folder on build P's partition views (written with scan off), with the
clock inverter step and the 600 um clock wire limit (commit 6a9e0ce). Its
tree stage buffered 23 clock nets with 31 buffers, global route read
-0.257 ns of setup and -0.182 ns of hold (build T: -3.866 and -0.328 ns;
the worst paths now u_normalize's cross_q registers, with the APB write
path at +1.85 ns), the ECO's first round read -0.966 ns, -0.201 ns, 18
slew and 6 capacitance pins, and the ECO sized u_tap/_367_, tck's
inverter to the falling-edge TDO registers, to inv_4 beside them. T2 was
stopped in its first ECO round's reroute to give its cores to the
partition's builds: it could not have been signed off in this pass.

The chain stitching was checked on T2's placed netlists: the chain file
written from T2's placed top and build P's placed partition gives chain 0
1,474 shift cycles for 1,475 flip-flops, with u_tap/tap_tdo sharing the
cycle of the pclk register before it, and ``scripts/netsim/scan_shift.tcl``
flushed all 16 chains by that file on the stitched netlists of both
levels (SCAN SHIFT ATHWART_BF PASS, 1,473 to 1,475 cycles). Release 1.0's
chain 0 had read wrong from position 46 on the same check.

Results
-------

.. list-table:: bf_part at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Build P
     - Build P2
     - Build P3
   * - Setup, slow corner, at-speed modes
     - -0.822 ns, 45 endpoints
     - +0.142 ns
     - +0.086 ns
     - -0.065 ns, 1 endpoint
   * - Hold, fast corner
     - -0.026 ns
     - +0.009 ns
     - +0.009 ns
     - +0.027 ns
   * - Slew pins
     - 8, worst 0.9997 ns (limit 0.595)
     - 0
     - 0
     - 0
   * - Capacitance pins
     - 1, 327.9 fF
     - 1, 327.1 fF
     - 1, 327.1 fF
     - 0
   * - Port registers over 0.5 ns from the mean
     - 1, 0.618 ns
     - 1, 0.618 ns
     - 0, 0.478 ns
     - 0
   * - Verdict
     - SIGNOFF FAIL (--release), 27 passing
     - SIGNOFF FAIL, 26 passing
     - SIGNOFF FAIL, 26 passing
     - SIGNOFF FAIL (--record), 28 passing

Builds P and P2 failed slack only on pending rows that had nothing left to
cover, and P2 its clocks check likewise; their verdicts are counted as the
command gave them.

Not run, and open
-----------------

- No top built with all of this pass's changes was signed off. Build T
  was signed off for slack, clocks, electrical and antenna only; build T2
  was stopped in its first ECO round.
- The last-fix stage has not run at the top.
- Flat timing, the netlist simulations on final netlists, the hand-off
  views and the project's checks were not run on any build of this pass;
  the shift simulation ran on T2's placed netlists only.
- The top's two-round ECO leaves slew pins that its repair, blind to the
  wires of the nets it buffers, does not clear (25 pins after round 1, 21
  after round 2 in build T).
- The hand-off Liberty's rising-edge clock tree path for clk (2.58 ns
  against 6.02 ns in its own session at the slow corner, release 1.0) is
  listed in signoff/pending; its cause has not been read.
- Every build of this pass ran outside one ``make signoff`` from a clean
  checkout, and its partition views (build P) differ from those that the
  committed flow would write after the two-pass last-fix stage.

.. image:: athwart_bf_routed_11.png

The routed top of build T: the partitions along the south edge, the band
with its logic and three SRAMs along the north edge, the fuse keep-out at
the north-east corner.
