# Athwart-BF

Athwart-BF is the harmonic phase-coherence beamformer of a weld-fatigue
scanner. Eight channels of 12-bit, 40 MSPS samples are mixed to 5 MHz and
10 MHz baseband, pulse-compressed against a 32-tap chirp replica, and
beamformed pixel by pixel; for each pixel the block reports, in both bands,
the magnitude of the phase-aligned sum of the eight echoes over the sum of
their magnitudes. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as the top
level `athwart_bf` with one hardened partition `bf_part` placed four times,
with 19 SRAM macros, full scan, clock gating, MBIST and an IEEE 1149.1 TAP.

![Routed top of build T8 (run record 14): four partitions along the south edge, the top's band along the north edge with its three SRAMs, the fuse keep-out at the north-east corner, repeaters in the channels, whose lowest 60 um hold no cell, and the TAP and APB in the strip below the partitions (the flow of commit dcba798)](runs/athwart_bf_routed_14.png)

The design on main is release 1.1's with three fixes (run record 16):
the MBIST collars keep A_BIST_EN away from any access when rst_n falls
during a run, every APB access completed with PSLVERR returns read data
0, and the top's shift mode times scan_en. Where each level stands:

- bf_part: build C5 (run record 21), built from the RTL in an empty build
  folder by `make part-layout` at commit 16927a7 with 8 threads. Its
  last-fix stage and views repeat build C4's (run record 20) line for
  line, and `signoff run --record` gives SIGNOFF OPEN, 28 checks passing
  and only the power goal open: 24.547 mW at the workload (below release
  1.1's 24.851, above the goal of 21.1), setup +0.018 ns, hold +0.040 ns,
  every figure equal to build C4's. Its final utilization, 55.3% of the
  core less the SRAMs, fails the project's floorplan check (the plan's
  53% with 2 points allowed).
- athwart_bf: no top that carries the fixes is signed off, so none of the
  three is repaired in a top that would ship. The top on build C5's
  partition was started by `make top-layout` at commit ede1961 and had
  reached detailed routing when run record 21 was written; it has no final
  database. The last finished top, build C2's (run record
  20, its last stages by the flow of commit 0281563), carries the fixes
  and ended SIGNOFF FAIL on crossings, electrical and record (151.37 mW);
  the last signed-off top, release 1.1's (commit f34192d, run record 14),
  does not carry them.

Release 1.1 (run record 14) signed off both levels with SIGNOFF PASS
against the limits of its day. The limits now add power goals at the
bench's workload, at most 21.1 mW for bf_part and 125.8 mW for
athwart_bf, which release 1.1 misses at 24.851 and 147.97 mW; the power
recovery of run record 15 (17.75 mW in the partition's build B2) is set
aside at commit a8652d4 of main's history, because its top was never
routed. What stays open is below.

## Targets and results

Every figure comes from release 1.0 (run record 10) unless it names
another run. "Record 14, build T8" is byte for byte release 1.1's top,
and "record 12, build A3" its partition; "record 12, build A3" is the signed-off partition, its layout as
described above: both layouts built by one `make signoff` from a fresh clone
of commit b372d32, signed off there, the partition again with `signoff
run --record` at commit b588779 and both levels with `signoff run
--release` at commit 218985e (the same layouts; only the pending rows and
recorded figures differ). Figures of the project's own scripts name the
script. "Record 08" or "record 09" gives the figure that this pass
started from. "Record 14, build T8" is the signed-off top, built on
build A3's views by the flow of commit dcba798 (its floorplan to scan
stages from build T7, whose inputs are the same) and signed off with
`signoff run --record` at commit 008ab35. "Record 13, build T6" is the top built on build A3's
views, its layout made by the flow of commit 0ecd7c5 in two sittings
(to detailed routing, then the ECO to GDS), whose stage scripts commit
5f68a5b keeps unchanged, and signed off with `signoff run --record`
against the configuration of commit 5f68a5b.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner (max RC, 5% OCV, 250 ps uncertainty) | 8.51 ns in func, capture, mbist and tap | bf_part +0.194 ns, passes in every mode (record 12, build A3; release 1.0: -0.822 ns on 45 endpoints at the compressor's Booth inputs; record 11, build P3: -0.065 ns behind the reset synchronizer's buf_1 tree; record 12, build A: -0.111 ns behind a buf_1 that the last-fix stage added); athwart_bf passes in every mode: the worst edge-triggered endpoint +0.075 ns (axis_tready into a line-buffer clock gate), and the lockup latch scan_lockup_0_1 at 0.000 ns while it borrows 0.669 ns (record 14, build T8; record 13, build T7b: +0.223 ns; build T6: -0.031 ns on the APB read path; release 1.0: -0.187 ns on rst_n into u_part0's rst_n pin) | signoff runs, runs 10 to 14 |
| Hold at the fast corner (50 ps uncertainty), every mode | met | bf_part +0.038 ns, passes (record 12, build A3; release 1.0: -0.026 ns on one scan path; record 12, build A: -0.080 ns at an SRAM address behind a driver that the last-fix stage sized up); athwart_bf +0.062 ns, passes in every mode, shift +0.076 ns (record 14, build T8; record 13, build T7b: +0.039 ns; build T6: -0.039 ns on one scan path; release 1.0: -0.041 ns, and in shift -0.297 ns into u_tap/tap_tdo) | signoff runs, runs 10, 13 and 14 |
| Recovery and removal | met | both levels met (record 14, build T8; record 12, build A3) | signoff runs, runs 10, 12, 13 and 14 |
| Shift | 25 MHz (40 ns) | setup met at both levels (top: met, its worst endpoint the borrowing lockup latch, record 14, build T8; record 13, build T6: +0.384 ns); hold as above | signoff runs, runs 10, 13 and 14 |
| Sample inputs, AXI4-Stream | 3.4 ns input delay, 4.3 ns each way | timed in every mode; no miss on these ports | signoff runs, run 10 |
| APB, TAP and scan pins | 45% of their periods (APB 20 ns, TCK 50 ns, scan shift 40 ns) | APB and TAP met; scan_in and scan_out at 18 ns in every mode, over four core cycles in the at-speed modes | signoff runs, run 10 |
| Modes | func, shift, capture, mbist, tap | all five timed at three corners at both levels | signoff runs, run 10 |
| Flat timing across both levels | met in every mode | met in all five modes at both corners: setup at the borrowing lockup latch (0.000 ns), hold +0.080 ns at the fast corner, with the flow's nominal parasitics (record 14, builds A3 and T8, by hand and in release 1.1's make signoff; 1,258 drivers without parasitics, not examined); record 13, builds A3 and T6: hold -0.032 ns; release 1.0: setup -0.352 ns at the partitions' own worst path, shift hold -0.238 ns into u_tap/tap_tdo | `scripts/flat_timing.sh`, runs 10, 13 and 14 |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | bf_part every one within (record 12, build A3; release 1.0: 0.618 ns at 1 of 256); athwart_bf every one within, clk 0.223 ns, pclk 0.172 ns, tck 0.109 ns at the slow corner in func (record 14, build T8; record 13, build T6: clk 0.468 ns; release 1.0: 0.383 ns) | signoff runs, runs 10, 13 and 14 |
| Clock-pin slew at the typical corner | 150 ps | bf_part 68 ps; athwart_bf 96.2 ps, passes (record 14, build T8; record 13, build T7b: 118.6 ps; build T6: 185.12 ps on 3 pins of a gated pixel-stage leaf; release 1.0: 210.55 ps on 15) | signoff runs, runs 10, 13 and 14 |
| Partitions' registers within 0.5 ns of the top registers' mean | 0.5 ns | 0.0653 ns, passes (record 14, build T8; release 1.0: 0.176 ns; record 08: 1.122 ns) | `scripts/check_final.tcl`, runs 10 and 14 |
| Scan | 16 chains within 3%, lockup latch at every tree crossing | 16 chains of 1,473 to 1,475 shift cycles (0.1%) and 18 lockup latches at the top, the partition's 4 chains of 1,103 to 1,104; on build T8's final netlists the 16 top chains flush by their chain definitions with 18 lockup latches, one at every crossing of clock trees, and all 20 in release 1.1's make signoff (record 14); record 13, build T6: 17 latches, the pclk-to-tck crossing without one; release 1.0's chain 0 lost one position at u_tap/tap_tdo | `scripts/netsim/scan_shift.tcl`, `scripts/chains/write_chains.tcl`, `scripts/check_final.tcl`, runs 10, 13 and 14 |
| MBIST through the TAP | within 20,000 core cycles on the final netlists | 5,590 on the RTL, on release 1.0's final netlists and on build T6's and A3's (record 13) and on build T8's and A3's (record 14), by hand, with the TRST case and an SRAM fault | bench `test=mbist`, `scripts/netsim/mbist_netlist.tcl`, runs 10, 13 and 14 |
| Partition latency, pixel issue to partial sums | at most 8 cycles | 8 on the RTL and on release 1.0's final partition netlist | `scripts/netsim/latency.tcl`, run 10 |
| Pixel throughput | at least 995 pixels per 1,000 cycles | 1,000 | bench `test=workload` |
| Compression | cycles x lanes at most 67,000 | 65,578 x 1 = 65,578 | bench `test=workload` |
| Partition aspect | about 1.6:1 | core 1,104.96 x 1,769.04 um, 1.60 | floorplan check, run 10 |
| Partition utilization (cells over core less SRAMs) | 53% on the final layout | build C5 55.3%, over the check's allowance of 2 points, fails (record 21); release 1.0 54.7%, within it (record 09: 54.5%) | `scripts/check_floorplan.tcl`, runs 10 and 21 |
| Channels between partitions | at most 30 um | 29.76 um | floorplan check, run 10 |
| Routing layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | as specified; the partition's grid on Metal5 and TopMetal1 | signoff routing check, run 10 |
| Pin edges | partition pins within 150 um of its north-west corner; top per the interface | every pin on its edge; the top's clock, reset, APB read and TAP pins now in the strip beside the channel between u_part1 and u_part2 | floorplan check, run 10 |
| Fuse keep-out | north-east corner, a fifth by a quarter, 60 um above the partitions | obstructed on Metal1 to TopMetal1, no cell inside | floorplan check, run 10 |
| Static IR drop at the workload's power | 0.6% in the partition, 1.0% at the top | bf_part 0.075% (record 12, build A3: 0.0785%), athwart_bf 0.974% on VDD at u_part3 and 0.797% on VSS, with four-cut rail via stacks (record 14, build T8; record 13, builds T7 and T7b, two-cut stacks: 1.0198% at a repeater in the u_part1/u_part2 channel; build T6, fourteen cuts: 0.96%; release 1.0: 0.958%), both levels 1.053% of 1.6% (builds A3 and T8; A3 and T6: 1.038%) | signoff runs and `scripts/check_final.tcl`, runs 10, 12, 13 and 14 |
| Hold buffers | under 10% of cell area | bf_part 2.58% (record 13, build A3), athwart_bf 5.98% (record 14, build T8) | `scripts/check_final.tcl`, runs 10, 13 and 14 |
| DRC, LVS, antennas | clean | no DRC marker at either level (the kit's extra rules left out at the top, as at a release of over 10,000 cells); LVS clean at both; antennas clean in the partition, one net at the top (net13797, ratio 656 against 200); record 12, build A3: the partition DRC, LVS and antenna clean; record 13, builds T6 and T7b, and record 14, build T8: the top DRC (the kit deck, partitions as black boxes), LVS and antenna clean; T6 keeps one router marker against u_part1's obstruction, T7b and T8 none | signoff runs, runs 10, 12, 13 and 14 |
| Equivalence and RTL comparison | pass | both pass at both levels (the partition's: 34 of 14,714 RTL points on random runs, as the check notes) | signoff runs, run 10 |
| Bench | passes on RTL and netlists, mutants caught | every run passes, gatesim on the final netlists, mutants 93.3% in the partition (run record 18), lines and branches 100% | signoff runs, run 10 |
| Power at the workload (goal after release 1.1) | bf_part at most 21.1 mW, athwart_bf at most 125.8 mW | release 1.1's partition 24.851 mW, clock network 9.710 mW (39.1%) (record 15, build A3R, commit 4770396); athwart_bf 147.97 mW (record 14, build T8, commit f34192d); both miss. Build C4's partition 24.547 mW, clock network 9.382 mW (38.2%), latency delay buffers 1.596 mW (record 20); build C2's top 151.37 mW (record 20); the top on build C4's partition is not laid out. The set-aside power recovery reached 17.75 mW in the partition's build B2 (record 15, commit a8652d4) | sign-off power check; clock network share by `scripts/power_breakdown.py`; runs 14, 15 and 20 |
| Size | about 84,000 placed cells | bf_part 51,535 placed cells (record 12, build A3: 51,504), athwart_bf 48,065 (record 14, build T8; record 13, build T7b: 47,966); about 254,000 in all with four partitions | signoff runs, runs 10, 12, 13 and 14 |

The size of about 84,000 cells was the plan's estimate, and the design is
about three times larger. LANES = 1, the smallest setting, came nearest;
the focus engine, the two rotators and the compressor set the partition's
size, and the normalizer alone is over half of the top's cell area. The
estimate is off, and nothing was padded or cut to approach it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, test cases against their generator, the power breakdown's self-test, `signoff run --only lock,design,bench,coverage` on both levels, mutants, the partition's flow through placement with its checks, the chain definitions and the scan shift on the placed partition, the four-state and latency simulations with their self-tests, the scan-path proof on the placed partition, `signoff run --early` on the top, and the floorplan check with its self-tests. CI runs it through `.ci/run`. |
| `make signoff` | Both levels from the RTL to GDS, the partition's views between them, `signoff run` on the partition beside the top's layout, then `signoff run` on the top beside the hand-off views (`make handoff`), then the project's own checks (`make project-checks`) with their self-tests, then the power breakdown of both levels (`make power-breakdown`). Every step runs; a failed sign-off leaves a mark in build/ and the target fails at the end. About five hours on 15 cores (release 1.0); release 1.1 took six and a half, sharing the cores with another build. |
| `make layout` | The partition to GDS with 8 threads, its abstract LEF (with each pin's antenna areas) and Liberty for each corner from the routed database, then the top to GDS with 12 threads. |
| `make handoff` | The views for test engineering and chip integration in build/handoff/: the partition's views, the top's GDS, netlists, abstract LEF, Liberty and SPEF for three corners and one SDC per mode, each checked where it is made, and the chain definitions of both levels. |
| `make project-checks` | The checks that `signoff` does not make: `final-checks` (layout targets), `scan-paths` (the proof behind the false path into the partitions' scan inputs and the chain ports' bound), `scan-enable` (scan_en timed in the top's shift mode into every load, setup slow and hold fast), `flat-timing` (both levels as one netlist, every mode, slow and fast), `netsim` (scan flush of every chain by its chain definition, four-state reset, MBIST on the final netlists, partition latency) and `project-selftests`. |
| `make power-breakdown` | Each level's sign-off power by role (clock network, registers, SRAMs, partitions, logic, repair and hold buffers) and by unit, in build/power/LEVEL.rst, from sign-off's power table and the final netlist; it fails where the instances do not add up to sign-off's power_mw. Run it after `make signoff`. runs/tables/README.rst describes the tables. |
| `make clock-report` | Each clock's network cells by master, insertion delay, skew and register clock pin slew at the slow, fast and typical corners, on both final layouts, in build/clock_report/. Part of `make project-checks`. |
| `make gating-selftest` | Ties each clock gate's enable low in a copy of the RTL, gate by gate, and requires the gate's assertion to fail in the bench (about 35 minutes with four threads). Part of the project's self-tests, not of CI. |
| `make model-test` | The reference model's own tests. |
| `make cases` | Regenerates tests/cases from the model. |
| `make bench` | The bench on RTL at both levels. |
| `make bf_part-STAGE`, `make athwart_bf-STAGE` | One level's flow to a stage: synth, floorplan, macros, pins, scan, grid, gplace, chains, resize, place, cts, groute, droute, eco (two rounds), fix (the tree's latency delay buffers sized down for power, then the last slew, capacitance and port-register fixes, timed at max RC, and driver checks after the reroute), final, gds. Results in build/LEVEL/. |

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

Closed in run record 14, on build T8: the top's static drop (four-cut
rail via stacks; two-cut stacks had put about 40 ohms under each channel
row), its last capacitance pin (a driver check after the last-fix
reroute), and the lockup latch at the pclk-to-tck crossing on a laid-out
top (the final check's lockup item passes with 18 crossings). Closed
by release 1.1's `make signoff` (run record 14): flat timing, the scan
flush of all 20 chains by chain files written from the final netlists,
the hand-off SDC check's self-test and the Liberty's clock tree paths,
each passing inside one make run; their pending rows are removed. The
power goals added since then stand in signoff/pending.

Open against today's limits (signoff/pending):

- Both power goals. Build C4's partition reads 24.547 mW against 21.1,
  below release 1.1's 24.851 (run record 20, runs/tables/bf_part_c4_power.rst);
  the top's figure stands at release 1.1's 147.97 mW against 125.8, and
  build C2's top read 151.37 mW. The power recovery waits at commit
  a8652d4.
- The top on the fixed partition: not finished or signed off (run record
  21). Its flow sizes the top's latency delay buffers within 0.03 ns,
  splits clock nets one load over the fanout limit and splits long nets
  behind a buf_16 near their slew limit (run record 20), none of which
  has run in a finished top. Until such a top is signed off, the fixes of
  run record 16 stand at the top on the RTL, the bench and build C2's
  unrecorded sign-off, and flat timing, `make scan-enable` on a signed-off
  top and the netlist simulations (scan flush of every chain, four-state
  reset, MBIST on the final netlists, partition latency) have not run on
  a routed top since release 1.1.
- Build C2's top, as signed off, failed electrical on two pins and
  crossings on two stale names in the configuration (run record 20).
- The partition's final utilization: build C5 (and so build C4) has
  748,794 um2 of cells, 55.3% of the core less the SRAMs, against the
  plan's 53%; `scripts/check_floorplan.tcl` allows 2 points and fails it
  (run record 21). The table's 54.7% is release 1.0's.
- Layout time: on build C5's machine (15 cores at 2.00 GHz) the
  partition alone took 4 h 10 min from the RTL to its views, about 1.8
  times as long as the same stages in run record 18 (run record 21), so
  the `make signoff` times below, measured on earlier machines, are low
  for such a machine.
- Three mutants of the partition's draw survive (run record 18): the
  compressor's stage-3 clock gate without its reset term, the focus
  engine's pipeline gate enable without pix_start, and the partition reset
  synchronizer's first stage stuck at 1. Simulation beside the correct RTL
  found no stimulus at the top's ports that shows them, and the bench
  reaches a partition only through the top. The last two show at a
  partition's own ports, for inputs that the top never sends. The bench
  notes (Faults the ports cannot show) give the reasons.

Also open:

- Flat timing now fails on any loaded driver without parasitics and lists
  it; it has not run on a routed top since. The last-fix stage's reports
  of the pins nearest their limits before its reroute and its repair
  buffers sized to load are at commit a8652d4 with the power work,
  not on main (run record 15).
- Release 1.1's fresh clone was moved on four times during its make
  run, each time before the steps that read the change (run record 14):
  its final databases equal build A3's and build T8's, which ran on the
  inputs of commit 6fba5e1, but the run did not start at that commit.
- The top's worst setup in sign-off and in flat timing is the lockup
  latch scan_lockup_0_1 at 0.000 ns: open while pclk is high, it passes
  the data of u_apb/u_acknowledge_sync through in the same phase and
  borrows 0.669 ns of the 10.05 ns it may. That figure says nothing of
  the margin elsewhere; the worst edge-triggered endpoint reads +0.075 ns.
- The top routes in the 4.8 um margin between each partition's
  obstruction and its outline; build T6 kept one router marker there
  (u_tap/net13918 against u_part1's obstruction on Metal3), T7b and T8
  none. The partition has no shape in that margin, but sign-off's DRC
  checks the partition as a black box and no project check reads the
  merged layout there.
- Release 1.0's faults stay in its layout: scan chain 0 of its top loses
  one position at u_tap/tap_tdo, its flat timing fails, the self-test of
  its hand-off SDC check failed, and its hand-off Liberty gives clk a
  latest rising clock tree path of 2.58 ns where the top's registers
  reach 5.73 ns. The stitching, the checks and the hand-off step have
  since changed, and on build T8 each passes (above).
- The design is about three times the planned 84,000 cells.

## Release

Release 1.1 (commit f34192d) was signed off against the limits of its
day, before the power goals. To rebuild it, clone the repository, check
out f34192d, link build/ to an empty folder and run `make signoff`; its
layouts repeat byte for byte at the pinned thread counts (8 layout
threads per level), as build A3R did for the partition in run record 15.
Sign-off now holds every level to the limits with the power goals, which
release 1.1 misses, so its verdict is no longer SIGNOFF PASS.

Release 1.1 is the layout that one `make signoff` built from a fresh
clone with an empty build folder (run record 14), started at commit
de4475f and moved on to 6fba5e1 before the steps that read the later
commits. The design is signed off:

- bf_part: `make signoff`'s run SIGNOFF PASS (30 checks); `signoff run
  --release` SIGNOFF PASS (30 checks).
- athwart_bf: `make signoff`'s run SIGNOFF PASS (31 checks, the record
  check matching build T8's figures); `signoff run --release` SIGNOFF
  PASS (31 checks).
- The hand-off views were built and checked inside the make run, and
  the project's checks passed there. `make signoff` ended without an
  error: its log holds no make error line and no sign-off left a failure
  mark (its exit status itself was not captured).

Release 1.0 is the layout that one `make signoff` built from a fresh
clone of commit b372d32 with an empty build folder (run record 10). The
`make signoff` of run record 13, from a fresh clone of commit 5f68a5b,
built and signed off the partition (SIGNOFF PASS) and was stopped in the
top's ECO, so it made no release. Release 1.0's `signoff run --release`
runs read commit 218985e, which differs from b372d32 only in
signoff/pending and runs/signoff.csv. Release 1.0 is not signed off:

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

Release 1.0's `make signoff` itself failed: flat timing, the scan shift of chain 0 and the
hand-off SDC's self-test failed, and the top's abstract, Liberty and pin
views were then built by their make targets. The hand-off folder of the
release holds the views of both levels. Later commits change the flow
(the partition's ECO without buf_1, commit 48f24b3) and the documents, not
the release's layout.
