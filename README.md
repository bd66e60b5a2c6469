# Athwart-BF

Athwart-BF is the harmonic phase-coherence beamformer of a weld-fatigue
scanner. Eight channels of 12-bit, 40 MSPS samples are mixed to 5 MHz and
10 MHz baseband, pulse-compressed against a 32-tap chirp replica, and
beamformed pixel by pixel; for each pixel the block reports, in both bands,
the magnitude of the phase-aligned sum of the eight echoes over the sum of
their magnitudes. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as the top
level `athwart_bf` with one hardened partition `bf_part` placed four times,
with 19 SRAM macros, full scan, clock gating, MBIST and an IEEE 1149.1 TAP.

![Routed top of release 1.0 (run record 10): four partitions along the south edge, the top's band along the north edge with its three SRAMs, the fuse keep-out at the north-east corner, repeaters in the channels, whose lowest 60 um hold no cell, and the TAP and APB in the strip below the partitions (make signoff at commit b372d32)](runs/athwart_bf_routed_10.png)

The partition is signed off and the top is not. Run record 12's build A3
of `bf_part` ends in SIGNOFF PASS with 29 checks passing (setup +0.194
ns, hold +0.038 ns, all five modes at three corners), from `signoff run
--record`, and `signoff run --release` on it passes too (30 checks). In
run record 13 one `make signoff` from a fresh clone of commit 5f68a5b
built that partition again, byte for byte the same database, and its
sign-off inside the make run passed (29 checks); that run was stopped in
the top's ECO, so it made no release. The best top on the signed-off
partition's views (run record 13, build T7b) ends in SIGNOFF FAIL with 28
checks passing: setup +0.223 ns and hold +0.039 ns in all five modes at
three corners, clock-pin slew 118.6 ps, DRC, LVS, antennas, equivalence,
the bench, gate-level simulation and mutants pass, while one port
register's output carries 300.3 fF against 300 and the static drop on VDD
is 1.0198% against 1% in the channel between u_part1 and u_part2. Release 1.0 was built by one `make signoff` from a fresh
clone of commit b372d32 with an empty build folder (run record 10);
`signoff run --release` ends in SIGNOFF FAIL on both of its levels. Every
miss stands in signoff/pending with its figure and cause, and below.

## Targets and results

Every figure comes from release 1.0 (run record 10) unless it names
another run; "record 12, build A3" is the signed-off partition, its layout as
described above: both layouts built by one `make signoff` from a fresh clone
of commit b372d32, signed off there, the partition again with `signoff
run --record` at commit b588779 and both levels with `signoff run
--release` at commit 218985e (the same layouts; only the pending rows and
recorded figures differ). Figures of the project's own scripts name the
script. "Record 08" or "record 09" gives the figure that this pass
started from. "Record 13, build T6" is the top built on build A3's
views, its layout made by the flow of commit 0ecd7c5 in two sittings
(to detailed routing, then the ECO to GDS), whose stage scripts commit
5f68a5b keeps unchanged, and signed off with `signoff run --record`
against the configuration of commit 5f68a5b.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner (max RC, 5% OCV, 250 ps uncertainty) | 8.51 ns in func, capture, mbist and tap | bf_part +0.194 ns, passes in every mode (record 12, build A3; release 1.0: -0.822 ns on 45 endpoints at the compressor's Booth inputs; record 11, build P3: -0.065 ns behind the reset synchronizer's buf_1 tree; record 12, build A: -0.111 ns behind a buf_1 that the last-fix stage added); athwart_bf +0.223 ns, passes in every mode (record 13, build T7b; build T6: -0.031 ns on the APB read path; release 1.0: -0.187 ns on rst_n into u_part0's rst_n pin) | signoff runs, runs 10, 11, 12 and 13 |
| Hold at the fast corner (50 ps uncertainty), every mode | met | bf_part +0.038 ns, passes (record 12, build A3; release 1.0: -0.026 ns on one scan path; record 12, build A: -0.080 ns at an SRAM address behind a driver that the last-fix stage sized up); athwart_bf +0.039 ns, passes in every mode, shift included (record 13, build T7b; build T6: -0.039 ns on one scan path; release 1.0: -0.041 ns, and in shift -0.297 ns into u_tap/tap_tdo) | signoff runs, runs 10 and 13 |
| Recovery and removal | met | both levels met (record 13, build T6 and build A3) | signoff runs, runs 10, 12 and 13 |
| Shift | 25 MHz (40 ns) | setup met at both levels (top +0.384 ns, record 13, build T6); hold as above | signoff runs, runs 10 and 13 |
| Sample inputs, AXI4-Stream | 3.4 ns input delay, 4.3 ns each way | timed in every mode; no miss on these ports | signoff runs, run 10 |
| APB, TAP and scan pins | 45% of their periods (APB 20 ns, TCK 50 ns, scan shift 40 ns) | APB and TAP met; scan_in and scan_out at 18 ns in every mode, over four core cycles in the at-speed modes | signoff runs, run 10 |
| Modes | func, shift, capture, mbist, tap | all five timed at three corners at both levels | signoff runs, run 10 |
| Flat timing across both levels | met in every mode | setup met in every mode (+0.276 ns at the slow corner), hold -0.032 ns at the fast corner on one endpoint, the top's own hold miss, with the flow's nominal parasitics (record 13, builds A3 and T6, by hand); release 1.0: setup -0.352 ns at the partitions' own worst path, shift hold -0.238 ns into u_tap/tap_tdo | `scripts/flat_timing.sh`, runs 10 and 13 |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | bf_part every one within (record 12, build A3; release 1.0: 0.618 ns at 1 of 256); athwart_bf every one within, clk 0.468 ns, pclk 0.193 ns, tck 0.183 ns at the slow corner (record 13, build T6; release 1.0: 0.383 ns) | signoff runs, runs 10 and 13 |
| Clock-pin slew at the typical corner | 150 ps | bf_part 68 ps; athwart_bf 118.6 ps, passes (record 13, build T7b; build T6: 185.12 ps on 3 pins of a gated pixel-stage leaf; release 1.0: 210.55 ps on 15) | signoff runs, runs 10 and 13 |
| Partitions' registers within 0.5 ns of the top registers' mean | 0.5 ns | 0.176 ns, passes (record 08: 1.122 ns) | `scripts/check_final.tcl`, run 10 |
| Scan | 16 chains within 3%, lockup latch at every tree crossing | 16 chains of 1,473 to 1,475 shift cycles (0.1%) and 18 lockup latches at the top, the partition's 4 chains of 1,103 to 1,104; on build T6's and A3's final netlists all 20 chains flush by their chain definitions, with 17 lockup latches at the top (record 13, by hand); release 1.0's chain 0 lost one position at u_tap/tap_tdo | `scripts/netsim/scan_shift.tcl`, `scripts/chains/write_chains.tcl`, runs 10 and 13 |
| MBIST through the TAP | within 20,000 core cycles on the final netlists | 5,590 on the RTL, on release 1.0's final netlists and on build T6's and A3's (record 13, by hand), with the TRST case and an SRAM fault | bench `test=mbist`, `scripts/netsim/mbist_netlist.tcl`, runs 10 and 13 |
| Partition latency, pixel issue to partial sums | at most 8 cycles | 8 on the RTL and on release 1.0's final partition netlist | `scripts/netsim/latency.tcl`, run 10 |
| Pixel throughput | at least 995 pixels per 1,000 cycles | 1,000 | bench `test=workload` |
| Compression | cycles x lanes at most 67,000 | 65,578 x 1 = 65,578 | bench `test=workload` |
| Partition aspect | about 1.6:1 | core 1,104.96 x 1,769.04 um, 1.60 | floorplan check, run 10 |
| Partition utilization (cells over core less SRAMs) | 53% on the final layout | 54.7%, within the check's allowance of 2 points (record 09: 54.5%) | `scripts/check_floorplan.tcl`, run 10 |
| Channels between partitions | at most 30 um | 29.76 um | floorplan check, run 10 |
| Routing layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | as specified; the partition's grid on Metal5 and TopMetal1 | signoff routing check, run 10 |
| Pin edges | partition pins within 150 um of its north-west corner; top per the interface | every pin on its edge; the top's clock, reset, APB read and TAP pins now in the strip beside the channel between u_part1 and u_part2 | floorplan check, run 10 |
| Fuse keep-out | north-east corner, a fifth by a quarter, 60 um above the partitions | obstructed on Metal1 to TopMetal1, no cell inside | floorplan check, run 10 |
| Static IR drop at the workload's power | 0.6% in the partition, 1.0% at the top | bf_part 0.075% (record 12, build A3: 0.0785%), athwart_bf 1.0198% on VDD, over the 1%, at a repeater in the u_part1/u_part2 channel (record 13, builds T7 and T7b, with two-cut rail via stacks; build T6: 0.96%; release 1.0: 0.958%), both levels 1.038% of 1.6% (builds A3 and T6) | signoff runs and `scripts/check_final.tcl`, runs 10, 12 and 13 |
| Hold buffers | under 10% of cell area | bf_part 2.57%, athwart_bf 5.79% | `scripts/check_final.tcl`, run 10 |
| DRC, LVS, antennas | clean | no DRC marker at either level (the kit's extra rules left out at the top, as at a release of over 10,000 cells); LVS clean at both; antennas clean in the partition, one net at the top (net13797, ratio 656 against 200); record 12, build A3: the partition DRC, LVS and antenna clean; record 13, builds T6 and T7b: the top DRC (the kit deck, partitions as black boxes), LVS and antenna clean; T6 keeps one router marker against u_part1's obstruction, T7b none | signoff runs, runs 10, 12 and 13 |
| Equivalence and RTL comparison | pass | both pass at both levels (the partition's: 34 of 14,714 RTL points on random runs, as the check notes) | signoff runs, run 10 |
| Bench | passes on RTL and netlists, mutants caught | every run passes, gatesim on the final netlists, mutants 90% in the partition, lines and branches 100% | signoff runs, run 10 |
| Size | about 84,000 placed cells | bf_part 51,535 placed cells (record 12, build A3: 51,504), athwart_bf 47,772 (record 13, build T7b: 47,966); about 254,000 in all with four partitions | signoff runs, runs 10, 12 and 13 |

The size of about 84,000 cells was the plan's estimate, and the design is
about three times larger. LANES = 1, the smallest setting, came nearest;
the focus engine, the two rotators and the compressor set the partition's
size, and the normalizer alone is over half of the top's cell area. The
estimate is off, and nothing was padded or cut to approach it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, test cases against their generator, `signoff run --only lock,design,bench,coverage` on both levels, mutants, the partition's flow through placement with its checks, the chain definitions and the scan shift on the placed partition, the four-state and latency simulations with their self-tests, the scan-path proof on the placed partition, `signoff run --early` on the top, and the floorplan check with its self-tests. CI runs it through `.ci/run`. |
| `make signoff` | Both levels from the RTL to GDS, the partition's views between them, `signoff run` on the partition beside the top's layout, then `signoff run` on the top beside the hand-off views (`make handoff`), then the project's own checks (`make project-checks`) with their self-tests. Every step runs; a failed sign-off leaves a mark in build/ and the target fails at the end. About five hours on 15 cores (release 1.0). |
| `make layout` | The partition to GDS with 8 threads, its abstract LEF (with each pin's antenna areas) and Liberty for each corner from the routed database, then the top to GDS with 8 threads (the count of builds A3 and T6). |
| `make handoff` | The views for test engineering and chip integration in build/handoff/: the partition's views, the top's GDS, netlists, abstract LEF, Liberty and SPEF for three corners and one SDC per mode, each checked where it is made, and the chain definitions of both levels. |
| `make project-checks` | The checks that `signoff` does not make: `final-checks` (layout targets), `scan-paths` (the proof behind the false path into the partitions' scan inputs and the chain ports' bound), `flat-timing` (both levels as one netlist, every mode, slow and fast), `netsim` (scan flush of every chain by its chain definition, four-state reset, MBIST on the final netlists, partition latency) and `project-selftests`. |
| `make model-test` | The reference model's own tests. |
| `make cases` | Regenerates tests/cases from the model. |
| `make bench` | The bench on RTL at both levels. |
| `make bf_part-STAGE`, `make athwart_bf-STAGE` | One level's flow to a stage: synth, floorplan, macros, pins, scan, grid, gplace, chains, resize, place, cts, groute, droute, eco (two rounds), fix (the last slew, capacitance and port-register fixes, timed at max RC), final, gds. Results in build/LEVEL/. |

The project needs the machine's installed tools: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff run` on both levels
is signed off. No item stands open against the command itself. `.ci/run`
installs the Debian packages it uses (make, python3-pytest, python3-numpy).

build/ holds every result and is never committed. Make it a link to a folder
of its own on a large disk before the first run if you like.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | The specification: data flow, number formats, datapath arithmetic, units, shot sequence, MBIST, TAP, clocks, resets, modes, scan. |
| doc/interface.rst | Ports, registers, the TAP and MBIST register map with the March C- sequence, and the format of the scan chain definitions. |
| doc/design_review.rst | The design review's findings and the test or run that covers each. |
| doc/floorplan.rst | Floorplan and clocking, with the sizes and margins derived. |
| doc/integration.rst | Notes for chip integration: outline, pins, keep-out, supply, clocks, resets, port budgets, test modes, and how each hand-off view was checked. |
| runs/README.rst | The table of runs, with a record of each run that decided something. |
| signoff/pending | Every open sign-off item with its figure. |

## RTL freeze

The RTL is frozen at commit 51e00be. Later RTL changes need a reason from a
report, a review or a failing test. The outlines, for the limits:

| Level | Die (um) | Core (um) | Derivation |
|---|---|---|---|
| bf_part | 1,114.56 x 1,784.16 | 1,104.96 x 1,769.04 | 597,561 um2 of cells after scan replacement, plus 20% for repair, the tree and hold buffers, at 53% of the core less the four SRAMs (600,410 um2): 1.2 x 597,561 / 0.53 + 600,410 = 1,953,400 um2, at 1:1.6 with the long side north to south (2,302 sites by 468 rows), with margins of 4.8 and 7.56 um. The final layout of run record 09 measures 54.5% (record 08: 55.1%). |
| athwart_bf | 4,587.84 x 2,525.04 | 4,547.52 x 2,487.24 | Four partitions in a row with 29.76 um channels and 20.16 um margins give the width. A 30.24 um TAP strip below them puts their top at 1,833.30 um, and the fuse keep-out (a fifth of the width by a quarter of the height) must stand 60 um above them, so the height is at least 1,893.30 / 0.75 um. The north band of about 610 um holds the top's cells (47,759 placed in record 08) and three SRAMs. |

The Athwart-BF floorplan and clocking document derives them in full, in its sections Partition bf_part and Top athwart_bf.

## What is closed and open

Closed: the specification, interface and design review documents; the
reference model; the RTL of both levels, frozen; the bench with mutants and
coverage in CI; constraints for the five modes at both levels; the flow of
both levels from RTL to GDS, routed clean; the hand-off views of both
levels with their checks, and the chain definitions that the scan
simulation reads; the TAP and MBIST register map; the project's own
checks, each with a self-test that must fail on a broken input. Closed in
run record 10: the top's detailed routing in the strip (the pins of the
channel between u_part1 and u_part2 stand beside it and the channels'
mouths hold no cell), the partitions' registers against the top's mean
(0.176 ns), the top's port registers (0.383 ns), the shift hold from the
APB ports (the clock balance of pclk and tck), and the compressor's
first-beat select as the partition's worst path.

Open, each listed in signoff/pending with its figure and cause:

- The partition is signed off (run record 12, build A3; no pending row,
  since its run passes), and one `make signoff` from a fresh clone of
  commit 5f68a5b built the same database and passed its sign-off (run
  record 13); that run was stopped in the top's ECO, so there is no
  release with it. Release 1.0's partition missed setup by -0.822 ns and
  hold by -0.026 ns; the causes were the ECO's repairs without wires
  (record 11), the reset synchronizer's buf_1 tree (record 11) and the
  last-fix stage's own buffer and driver sizing (record 12).
- The top on the signed-off partition's views: build T7b (run record 13)
  fails on one capacitance pin, east_cfg_data[14]'s output at 300.3 fF
  against 300, because the last-fix stage sizes drivers before its
  reroute and nothing checks them after it; and its VDD drop is 1.0198%
  against 1% at a repeater in the u_part1/u_part2 channel. The channel
  rows take their supply only through the via stacks of two TopMetal1
  straps, which build T7 narrowed from 14 cuts to 2 to free upright
  tracks: T6, with wide stacks, passed IR (0.96%) but its strip-to-band
  nets detoured up to 7.6 mm round the full channel, and it missed setup
  (-0.031 ns), hold (-0.039 ns), slew (3 pins) and clock-pin slew (3
  pins). T7 and T7b close all four. T6b, T6's ECO result through the new
  last-fix stage, did not converge in its reroute and was stopped. The
  project's checks, flat timing and the hand-off views were run on T6,
  not on T7b.
- The top routes in the 4.8 um margin between each partition's
  obstruction and its outline, and build T6 keeps one router marker
  there (u_tap/net13918 against u_part1's obstruction on Metal3). The
  partition has no shape in that margin, but sign-off's DRC checks the
  partition as a black box and no project check reads the merged layout
  there.
- Scan chain 0 of the top loses one position at u_tap/tap_tdo in release
  1.0: the chain stitching put a lockup latch before that falling-edge
  register as before a rising-edge one. Run record 11's stitching left
  latches out between registers of different edges, and on build T6's
  final netlist all 16 chains flush by their chain definitions (run
  record 13, by hand, not yet in a `make signoff`); the stitching has
  since changed again (the lockup item below).
- Flat timing on build A3's and build T6's final netlists (run record 13,
  by hand) passes setup in every mode and fails hold on one endpoint,
  -0.032 ns at the fast corner, the top's own hold miss; release 1.0 also
  failed setup at the partitions' own misses.
- The self-test of the top's hand-off SDC check failed in release 1.0:
  the check compared worst slack and failing endpoints only. It now
  compares every endpoint within 0.3 ns of setup and 0.1 ns of hold
  slack, and its self-test passes both cases on release 1.0's views (run
  record 11, run by hand).
- The hand-off views of build A3 and build T6 were built and checked by
  `make handoff-partition handoff-top handoff-chains` (run record 13):
  SPEF, SDC of the five modes, abstract LEF and Liberty of three corners
  pass their checks and self-tests, with clk's clock tree path written as
  the session times it (5.834 ns). They carry T6's open sign-off items.
- The top's hand-off Liberty of release 1.0 gives clk a latest
  rising-edge clock tree path of 2.58 ns at the slow corner, where the
  top's registers reach 5.73 ns without derates: write_timing_model
  counted only the partitions' clock pins into it. The hand-off step now
  writes each clock tree path as its own session times it, and the
  Liberty check compares them; run by hand on release 1.0's top (run
  record 12), not yet in a `make signoff`.
- The top's final check fails on build T6 (run record 13, by hand): the
  chain from scan_in[0] crosses from the pclk tree to the tck tree before
  u_tap/tap_tdo, a falling-edge register, with no lockup latch, where the
  requirements ask for one at every crossing. Run record 11's stitching
  left it out because release 1.0's latch there opened at the edge at
  which that register samples. The stitching now puts a latch that
  closes at that edge (sg13g2_dlhrq_1 on the launching tree) there, which
  passes the check and the scan flush on a placed top (run record 13);
  no top has been laid out with it. The other final, floorplan and
  scan-path checks pass at both levels.
- The design is about three times the planned 84,000 cells.

## Release

Release 1.0 is the layout that one `make signoff` built from a fresh
clone of commit b372d32 with an empty build folder (run record 10). No
later release exists: the `make signoff` of run record 13, from a fresh
clone of commit 5f68a5b, built and signed off the partition (SIGNOFF
PASS) and was stopped in the top's ECO. Its
`signoff run --release` runs read commit 218985e, which differs from
b372d32 only in signoff/pending and runs/signoff.csv. The design is not
signed off:

- bf_part: `make signoff`'s run SIGNOFF FAIL (26 checks passing; slack
  and record failed); `signoff run --record` SIGNOFF OPEN (26 passing);
  `signoff run --release` SIGNOFF FAIL, 27 passing, failed: slack,
  clocks, electrical.
- athwart_bf: `make signoff`'s run SIGNOFF FAIL (25 checks passing;
  antenna and record failed); `signoff run --release` SIGNOFF FAIL, 25
  passing, failed: antenna, slack, clocks, electrical, levels, record
  (against record 08's figures); `signoff run --record` afterwards, on the
  same layout, SIGNOFF FAIL (25 passing; antenna failed, whose pending row
  came later), and runs/signoff.csv holds its figures.

Each open item above stands with its best figure and cause. `make
signoff` itself failed: flat timing, the scan shift of chain 0 and the
hand-off SDC's self-test failed, and the top's abstract, Liberty and pin
views were then built by their make targets. The hand-off folder of the
release holds the views of both levels. Later commits change the flow
(the partition's ECO without buf_1, commit 48f24b3) and the documents, not
the release's layout.
