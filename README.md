# Athwart-BF

Athwart-BF is the harmonic phase-coherence beamformer of a weld-fatigue
scanner. Eight channels of 12-bit, 40 MSPS samples are mixed to 5 MHz and
10 MHz baseband, pulse-compressed against a 32-tap chirp replica, and
beamformed pixel by pixel; for each pixel the block reports, in both bands,
the magnitude of the phase-aligned sum of the eight echoes over the sum of
their magnitudes. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as the top
level `athwart_bf` with one hardened partition `bf_part` placed four times,
with 19 SRAM macros, full scan, clock gating, MBIST and an IEEE 1149.1 TAP.

![Routed top of run record 08: four partitions along the south edge, the top's band along the north edge with its three SRAMs, the fuse keep-out at the north-east corner, repeaters in the channels and the TAP in the strip below the partitions (make layout at commit 2e7bca0)](runs/athwart_bf_routed_08.png)

The design is not signed off. Both levels have a routed layout and a whole
`signoff run` on record (run record 08): the partition ends in SIGNOFF OPEN
with 25 checks passing, the top in SIGNOFF OPEN with 26. Every miss
stands in signoff/pending with its figure and cause, and below.

## Targets and results

The figures come from run record 08: both layouts built by `make layout`
at commit 2e7bca0 (the partition's stages at commit 7bae9cc, whose flow
scripts differ from 2e7bca0's only in lines that the partition does not
use), and `signoff run --record` on both, the partition's at commit
ced5a57's pending rows and the top's at commit 97de0c2's. Figures of the
project's own scripts name the script. "Record 07" gives the figure that
this pass started from.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner (max RC, 5% OCV, 250 ps uncertainty) | 8.51 ns in func, capture, mbist and tap | bf_part -0.439 ns on 84 endpoints (record 07: -0.431 ns); athwart_bf -0.335 ns on 7 endpoints (record 07: -3.40 ns) | signoff runs, run 08 |
| Hold at the fast corner (50 ps uncertainty), every mode | met | bf_part +0.061 ns; athwart_bf met in the at-speed modes (record 07: -0.148 ns), in shift -1.740 ns from the APB ports into u_apb's capture registers | signoff runs, run 08 |
| Recovery and removal | met | both levels met (athwart_bf record 07: recovery -2.06 ns) | signoff runs, run 08 |
| Shift | 25 MHz (40 ns) | setup met at both levels; hold as above | signoff runs, run 08 |
| Sample inputs, AXI4-Stream | 3.4 ns input delay, 4.3 ns each way | timed in every mode; no miss on these ports | signoff runs, run 08 |
| APB, TAP and scan pins | 45% of their periods (APB 20 ns, TCK 50 ns, scan shift 40 ns) | APB and TAP met; scan_in and scan_out at 18 ns in every mode, over four core cycles in the at-speed modes (record 07: scan_out[0] -3.35 ns at 45% of the core period) | signoff runs, run 08 |
| Modes | func, shift, capture, mbist, tap | all five timed at three corners at both levels | signoff runs, run 08 |
| Flat timing across both levels | met in every mode | func setup -0.357 ns (record 07: -3.183 ns); hold -0.580 ns at the slow corner and -0.361 ns at the fast, at the sample input registers against a reference that counts the partitions' registers; shift hold -3.594 ns | `scripts/flat_timing.sh`, run 08 |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | bf_part 0.602 ns at one register; athwart_bf 0.571 ns at 35 of 248 | signoff runs, run 08 |
| Clock-pin slew at the typical corner | 150 ps | bf_part 84 ps (record 07: 319 ps); athwart_bf 282 ps on 6 pins (record 07: 398 ps on 3) | signoff runs, run 08 |
| Partitions' registers within 0.5 ns of the top registers' mean | 0.5 ns | 1.122 ns, fails (record 07: 0.5125 ns) | `scripts/check_final.tcl`, run 08 |
| Scan | 16 chains within 3%, lockup latch at every tree crossing | 16 chains of 1,492 to 1,494 shift cycles (0.1%), 4 partition chains of 1,122 to 1,123, flushed on the final netlists by the chain definitions; 18 lockup latches | `scripts/netsim/scan_shift.tcl`, `scripts/chains/write_chains.tcl`, run 08 |
| MBIST through the TAP | within 20,000 core cycles on the final netlists | 5,590 on the RTL and on the final netlists of both levels, with the TRST case and an SRAM fault | bench `test=mbist`, `scripts/netsim/mbist_netlist.tcl`, run 08 |
| Partition latency, pixel issue to partial sums | at most 8 cycles | 8 on the RTL and on the final netlist | `scripts/netsim/latency.tcl`, run 08 |
| Pixel throughput | at least 995 pixels per 1,000 cycles | 1,000 | bench `test=workload` |
| Compression | cycles x lanes at most 67,000 | 65,578 x 1 = 65,578 | bench `test=workload` |
| Partition aspect | about 1.6:1 | core 1,104.96 x 1,769.04 um, 1.60 | floorplan check, run 08 |
| Partition utilization (cells over core less SRAMs) | 53% on the final layout | 55.1%, over the check's allowance of 2 points (record 07: 54.1%) | `scripts/check_floorplan.tcl`, run 08 |
| Channels between partitions | at most 30 um | 29.76 um | floorplan check, run 08 |
| Routing layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | as specified; the partition's grid on Metal5 and TopMetal1 | signoff routing check, run 08 |
| Pin edges | partition pins within 150 um of its north-west corner; top per the interface | every pin on its edge | floorplan check, `scripts/views/check_lef.tcl`, run 08 |
| Fuse keep-out | north-east corner, a fifth by a quarter, 60 um above the partitions | obstructed on Metal1 to TopMetal1, no cell inside | floorplan check, run 08 |
| Static IR drop at the workload's power | 0.6% in the partition, 1.0% at the top | bf_part 0.067%; athwart_bf 0.955% (VDD), and both levels add to 1.022% of 1.6% (record 07: 1.0235%) | signoff runs, run 08 |
| Hold buffers | under 10% of cell area | bf_part 2.24%; athwart_bf 5.99% | `scripts/check_final.tcl`, run 08 |
| DRC, LVS, antennas | clean | no DRC marker at either level (the kit's extra rules left out at the top, as at a release of over 10,000 cells); bf_part DRC, LVS and antennas clean; athwart_bf LVS and antennas clean (record 07: 11 antenna nets) | signoff runs, run 08 |
| Equivalence and RTL comparison | pass | both pass at the top; in the partition 206 registers differ by name only (below) | signoff runs, run 08 |
| Bench | passes on RTL and netlists, mutants caught | every run passes, gatesim on the final netlists of both levels, mutants 90% in the partition, lines and branches 100% | signoff runs, run 08 |
| Size | about 84,000 placed cells | bf_part 52,154 placed cells; athwart_bf 47,759; 256,375 in all with four partitions | signoff runs, run 08 |

The size of about 84,000 cells was the plan's estimate, and the design is
about three times larger. LANES = 1, the smallest setting, came nearest;
the focus engine, the two rotators and the compressor set the partition's
size, and the normalizer alone is over half of the top's cell area. The
estimate is off, and nothing was padded or cut to approach it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, test cases against their generator, `signoff run --only lock,design,bench,coverage` on both levels, mutants, the partition's flow through placement with its checks, the chain definitions and the scan shift on the placed partition, the four-state and latency simulations with their self-tests, the scan-path proof on the placed partition, `signoff run --early` on the top, and the floorplan check with its self-tests. CI runs it through `.ci/run`. |
| `make signoff` | Both levels from the RTL to GDS (`make layout`), the hand-off views of both levels (`make handoff`), `signoff run` on the partition and then the top, and the project's own checks (`make project-checks`) with their self-tests. Every step runs; the target fails if any of them failed. It takes about three hours. |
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
| bf_part | 1,114.56 x 1,784.16 | 1,104.96 x 1,769.04 | 597,561 um2 of cells after scan replacement, plus 20% for repair, the tree and hold buffers, at 53% of the core less the four SRAMs (600,410 um2): 1.2 x 597,561 / 0.53 + 600,410 = 1,953,400 um2, at 1:1.6 with the long side north to south (2,302 sites by 468 rows), with margins of 4.8 and 7.56 um. The final layout of record 08 measures 55.1%. |
| athwart_bf | 4,587.84 x 2,525.04 | 4,547.52 x 2,487.24 | Four partitions in a row with 29.76 um channels and 20.16 um margins give the width. A 30.24 um TAP strip below them puts their top at 1,833.30 um, and the fuse keep-out (a fifth of the width by a quarter of the height) must stand 60 um above them, so the height is at least 1,893.30 / 0.75 um. The north band of about 610 um holds the top's cells (47,759 placed in record 08) and three SRAMs. |

The Athwart-BF floorplan and clocking document derives them in full, in its sections Partition bf_part and Top athwart_bf.

## What is closed and open

Closed: the specification, interface and design review documents; the
reference model; the RTL of both levels, frozen; the bench with mutants and
coverage in CI; constraints for the five modes at both levels; the flow of
both levels from RTL to GDS, which `make layout` ran end to end (record
08); the hand-off views of both levels with their checks, and the chain
definitions that the scan simulation reads; the TAP and MBIST register map;
the project's own checks, each with a self-test that must fail on a broken
input; a whole `signoff run` of each level in every mode on those layouts.
Closed in record 08: the top's antennas (11 nets in record 07) and static
IR drop (0.955%, limit 1.0%), its recovery and at-speed hold, the scan port
budgets, the partition's clock-pin slew and fanout, and both rows that
stood against the tool, since the partitions' scan inputs can be held at 0
in the equivalence checks.

Open, each listed in signoff/pending with its figure and cause:

- Partition setup -0.439 ns on 84 endpoints: the focus engine's queue read
  selects through a tree of 11 weak buffers to about 1,455 loads. The fix
  is a register copy of the read pointer for each reader (an RTL change) or
  a strong tree built before placement.
- Partition RTL comparison: 206 registers differ by name only, because
  synthesis renumbered the bits of two one-word arrays after removing
  their constant bit 0. The fix is to map the arrays in the synthesis hook
  and rebuild both levels.
- Partition utilization 55.1% against 53%, and one port register 0.602 ns
  early. A few slew and capacitance misses remain at both levels (4 and 3
  pins in the partition, 31 and 8 at the top).
- Top setup -0.335 ns on 7 endpoints in the combine logic, and shift hold
  -3.695 ns from the APB ports into u_apb's capture registers. Shift times
  pclk and clk as one clock, and pclk's tree is 2 ns shorter at those
  registers. The fix is to balance pclk's and tck's insertion with clk's.
- The top's tree has 1.03 ns of skew, 35 port registers over 0.5 ns from
  the mean, clock-pin slew of 282 ps on 6 pins, and the partitions'
  registers 1.122 ns from the top registers' mean clock arrival. A trunk
  along the band that feeds each partition early by its own insertion is
  not built yet.
- Flat timing fails in func, capture, mbist and shift.
- The design is about three times the planned 84,000 cells.

## Release

Release 1.0 has not been made. It needs one `make signoff` from a fresh
clone with an empty build folder and then `signoff run --release` on both
levels, which this pass did not run. The layouts of record 08 were built
by `make layout` in a working build folder. The design is not signed off,
and every item above stays open for the release.
