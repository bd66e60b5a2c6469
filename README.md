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

The design is not signed off. Release 1.0 was built by one `make
signoff` from a fresh clone of commit b372d32 with an empty build folder
(run record 10): both levels reached GDS. The partition's sign-off on
record, `signoff run --record` on the release's layout, ends in SIGNOFF
OPEN with 26 checks passing; the top's sign-off and the `signoff run
--release` runs of both levels were running when this was written. Every
miss stands in signoff/pending with its figure and cause, and below.

## Targets and results

Partition figures come from run record 10: release 1.0's partition, built
by `make signoff` in a fresh clone of commit b372d32 and signed off with
`signoff run --record` at commit b588779 (the same layout, with the
pending rows renewed). Top figures and figures across
both levels come from run record 08: both layouts built by `make layout`
at commit 2e7bca0 (the partition's stages at 7bae9cc) and `signoff run
--record` on both. Figures of the project's own scripts name the script
and the run. "Record 07" or "record 08" gives the figure that a pass
started from.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner (max RC, 5% OCV, 250 ps uncertainty) | 8.51 ns in func, capture, mbist and tap | bf_part -0.822 ns on 45 endpoints at the compressor's Booth inputs (record 09: -0.579 ns at its first-beat select, now copied per slice and gone from the worst paths); athwart_bf -0.335 ns on 7 endpoints (run 08; record 07: -3.40 ns) | signoff runs, runs 10 and 08 |
| Hold at the fast corner (50 ps uncertainty), every mode | met | bf_part -0.026 ns on one scan path (record 09: +0.030 ns); athwart_bf met in the at-speed modes, in shift -1.740 ns from the APB ports into u_apb's capture registers (run 08; the clock balance of this pass removed it at the tree stage of record 08's top, not yet on a routed top) | signoff runs, runs 09 and 08 |
| Recovery and removal | met | both levels met (athwart_bf record 07: recovery -2.06 ns) | signoff runs, run 08 |
| Shift | 25 MHz (40 ns) | setup met at both levels; hold as above | signoff runs, run 08 |
| Sample inputs, AXI4-Stream | 3.4 ns input delay, 4.3 ns each way | timed in every mode; no miss on these ports | signoff runs, run 08 |
| APB, TAP and scan pins | 45% of their periods (APB 20 ns, TCK 50 ns, scan shift 40 ns) | APB and TAP met; scan_in and scan_out at 18 ns in every mode, over four core cycles in the at-speed modes (record 07: scan_out[0] -3.35 ns at 45% of the core period) | signoff runs, run 08 |
| Modes | func, shift, capture, mbist, tap | all five timed at three corners at both levels | signoff runs, run 08 |
| Flat timing across both levels | met in every mode | func setup -0.357 ns (record 07: -3.183 ns); hold -0.580 ns at the slow corner and -0.361 ns at the fast, at the sample input registers against a reference that counts the partitions' registers; shift hold -3.594 ns | `scripts/flat_timing.sh`, run 08 |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | bf_part 0.618 ns at 1 of 256 (record 09: 0.591 ns at 3); athwart_bf 0.571 ns at 35 of 248 (run 08) | signoff runs, runs 09 and 08 |
| Clock-pin slew at the typical corner | 150 ps | bf_part 68 ps (run 10); athwart_bf 282 ps on 6 pins (run 08) | signoff runs, runs 10 and 08 |
| Partitions' registers within 0.5 ns of the top registers' mean | 0.5 ns | 1.122 ns on record 08's final top, fails; the tree stage now delays each partition's clock pin, which put them within 0.05 ns (slow) and 0.11 ns (fast) at the tree stage of the release's top, not yet on a routed top | `scripts/check_final.tcl`, run 08; tree stage log, run 09 |
| Scan | 16 chains within 3%, lockup latch at every tree crossing | 16 chains of 1,492 to 1,494 shift cycles (0.1%) and 18 lockup latches at the top (run 08); the partition's 4 chains of 1,102 to 1,103 (run 09); every chain flushed on the final netlists by its chain definition | `scripts/netsim/scan_shift.tcl`, `scripts/chains/write_chains.tcl`, runs 09 and 08 |
| MBIST through the TAP | within 20,000 core cycles on the final netlists | 5,590 on the RTL and on the final netlists of both levels, with the TRST case and an SRAM fault | bench `test=mbist`, `scripts/netsim/mbist_netlist.tcl`, run 08 |
| Partition latency, pixel issue to partial sums | at most 8 cycles | 8 on the RTL and on the final netlists of runs 08 and 09 | `scripts/netsim/latency.tcl`, runs 09 and 08 |
| Pixel throughput | at least 995 pixels per 1,000 cycles | 1,000 | bench `test=workload` |
| Compression | cycles x lanes at most 67,000 | 65,578 x 1 = 65,578 | bench `test=workload` |
| Partition aspect | about 1.6:1 | core 1,104.96 x 1,769.04 um, 1.60 | floorplan check, run 08 |
| Partition utilization (cells over core less SRAMs) | 53% on the final layout | 54.5%, within the check's allowance of 2 points (record 08: 55.1%) | `scripts/check_floorplan.tcl`, run 09 |
| Channels between partitions | at most 30 um | 29.76 um | floorplan check, run 08 |
| Routing layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | as specified; the partition's grid on Metal5 and TopMetal1 | signoff routing check, run 08 |
| Pin edges | partition pins within 150 um of its north-west corner; top per the interface | every pin on its edge | floorplan check, `scripts/views/check_lef.tcl`, run 08 |
| Fuse keep-out | north-east corner, a fifth by a quarter, 60 um above the partitions | obstructed on Metal1 to TopMetal1, no cell inside | floorplan check, run 08 |
| Static IR drop at the workload's power | 0.6% in the partition, 1.0% at the top | bf_part 0.075% (run 10); athwart_bf 0.955% (VDD, run 08), both levels 1.022% of 1.6% (run 08) | signoff runs, runs 10 and 08 |
| Hold buffers | under 10% of cell area | bf_part 3.19% (run 09); athwart_bf 5.99% (run 08) | `scripts/check_final.tcl`, runs 09 and 08 |
| DRC, LVS, antennas | clean | no DRC marker at either level (the kit's extra rules left out at the top, as at a release of over 10,000 cells); bf_part DRC, LVS and antennas clean (run 10); athwart_bf LVS and antennas clean (run 08) | signoff runs, runs 10 and 08 |
| Equivalence and RTL comparison | pass | both pass at both levels: bf_part in run 10 (34 of 14,714 RTL points on random runs, as the check notes), athwart_bf in run 08 | signoff runs, runs 10 and 08 |
| Bench | passes on RTL and netlists, mutants caught | every run passes, gatesim on the final netlists, mutants 90% in the partition (run 10), lines and branches 100% | signoff runs, runs 09 and 08 |
| Size | about 84,000 placed cells | bf_part 51,535 placed cells (run 10); athwart_bf 47,759 (run 08); about 252,000 in all with four partitions | signoff runs, runs 10 and 08 |

The size of about 84,000 cells was the plan's estimate, and the design is
about three times larger. LANES = 1, the smallest setting, came nearest;
the focus engine, the two rotators and the compressor set the partition's
size, and the normalizer alone is over half of the top's cell area. The
estimate is off, and nothing was padded or cut to approach it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, test cases against their generator, `signoff run --only lock,design,bench,coverage` on both levels, mutants, the partition's flow through placement with its checks, the chain definitions and the scan shift on the placed partition, the four-state and latency simulations with their self-tests, the scan-path proof on the placed partition, `signoff run --early` on the top, and the floorplan check with its self-tests. CI runs it through `.ci/run`. |
| `make signoff` | Both levels from the RTL to GDS, the partition's views between them, `signoff run` on the partition beside the top's layout, then `signoff run` on the top beside the hand-off views (`make handoff`), then the project's own checks (`make project-checks`) with their self-tests. Every step runs; a failed sign-off leaves a mark in build/ and the target fails at the end. About three hours on 15 cores. |
| `make layout` | The partition to GDS with 8 threads, its abstract LEF (with each pin's antenna areas) and Liberty for each corner from the routed database, then the top to GDS with 12 threads. |
| `make handoff` | The views for test engineering and chip integration in build/handoff/: the partition's views, the top's GDS, netlists, abstract LEF, Liberty and SPEF for three corners and one SDC per mode, each checked where it is made, and the chain definitions of both levels. |
| `make project-checks` | The checks that `signoff` does not make: `final-checks` (layout targets), `scan-paths` (the proof behind the false path into the partitions' scan inputs and the chain ports' bound), `flat-timing` (both levels as one netlist, every mode, slow and fast), `netsim` (scan flush of every chain by its chain definition, four-state reset, MBIST on the final netlists, partition latency) and `project-selftests`. |
| `make model-test` | The reference model's own tests. |
| `make cases` | Regenerates tests/cases from the model. |
| `make bench` | The bench on RTL at both levels. |
| `make bf_part-STAGE`, `make athwart_bf-STAGE` | One level's flow to a stage: synth, floorplan, macros, pins, scan, grid, gplace, chains, resize, place, cts, groute, droute, eco, final, gds. Results in build/LEVEL/. |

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
both levels from RTL to GDS; the hand-off views of both levels with their
checks, and the chain definitions that the scan simulation reads; the TAP
and MBIST register map; the project's own checks, each with a self-test
that must fail on a broken input. Closed in run record 09: the
partition's RTL comparison (the register arrays are mapped where the
synthesis hook keeps every register, and two kinds of register that
synthesis merges are listed as retimed), its utilization (54.5%), and the
focus engine's queue read as its worst setup path (the read pointer is
copied per 16-bit slice, an RTL change on record 08's report).

Open, each listed in signoff/pending with its figure and cause:

- Partition setup -0.822 ns on 45 endpoints and hold -0.026 ns on one
  scan path (run record 10): the worst paths run from the compressor's
  stage-3 sample registers into the Booth rows, where a sdfrbpq_1 and a
  buf_1 fanout tree drive 133 to 148 fF at about 0.9 ns of slew, and the
  timing ECO repairs nets that it has resized or buffered without their
  wires (EST-0027), so its own +0.277 ns became -0.352 ns in the flow's
  extraction of the final layout. The first-beat select of record 09 is
  copied per slice and gone from the worst paths.
- Partition slew on 8 SRAM control and address inputs (worst 0.9997 ns
  against 0.595 ns), each behind a buf_1 wire buffer of the ECO, one
  capacitance pin, and one port register 0.618 ns early against the 0.5
  ns bar. The ECO now repairs without buf_1 (commit 48f24b3, after
  the release): on the release's routed partition that gave -0.213 ns and
  5 slew pins, worst 0.69 ns, in the flow's own extraction, not yet signed
  off.
- The top's figures below the partition's are record 08's until the
  release's top sign-off is read: setup -0.335 ns on 7 endpoints, shift
  hold -3.695 ns from the APB ports, 31 slew and 8 capacitance pins, 35
  port registers over 0.5 ns, clock-pin slew 282 ps on 6 pins, and the
  partitions' registers 1.122 ns from the top's mean. The release's top
  was routed clean (run record 10), after the pins of the channel between
  u_part1 and u_part2 moved into the strip beside it and the channels'
  mouths were cleared of cells.
- Flat timing fails in func, capture, mbist and shift (record 08).
- The hand-off views and the integration notes' figures are record 08's;
  `make handoff` was not run on a layout of this pass.
- The design is about three times the planned 84,000 cells.

## Release

Release 1.0 is the layout that one `make signoff` built from a fresh
clone of commit b372d32 with an empty build folder (run record 10). Its
sign-off runs read commit 218985e, which differs from b372d32 only in
signoff/pending and runs/signoff.csv. The design is not signed off. The
partition's `signoff run --record` ended in SIGNOFF OPEN with 26 checks
passing; the top's sign-off and `signoff run --release` on both levels
were running when this was written, and run record 10 will hold their
verdicts. Later commits change the flow (the partition's ECO without
buf_1, commit 48f24b3) and the documents, not the release's layout.
