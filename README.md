# Athwart-BF

Athwart-BF is the harmonic phase-coherence beamformer of a weld-fatigue
scanner. Eight channels of 12-bit, 40 MSPS samples are mixed to 5 MHz and
10 MHz baseband, pulse-compressed against a 32-tap chirp replica, and
beamformed pixel by pixel; for each pixel the block reports, in both bands,
the magnitude of the phase-aligned sum of the eight echoes over the sum of
their magnitudes. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as the top
level `athwart_bf` with one hardened partition `bf_part` placed four times,
with 19 SRAM macros, full scan, clock gating, MBIST and an IEEE 1149.1 TAP.

![Routed top: four partitions along the south edge, the top's band along the north edge, the fuse keep-out at the north-east corner and the TAP in the strip below the partitions (run record 05, commit 51e00be)](runs/athwart_bf_routed.png)

## Targets and results

The partition's figures come from its sign-off run at commit bc7ff2a
(layout from the flow at commits ac86c3a and 0536cd3, runs/05); the top's
from the runs at commit 51e00be. Nothing is signed off: the partition's run
ends in SIGNOFF OPEN with the misses listed in signoff/pending.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner, max RC, 5% OCV, 250 ps uncertainty | 8.51 ns | bf_part: setup -0.674 ns (160 endpoints in the delay generator's update), hold -0.045 ns at the fast corner; athwart_bf: setup -3.76 ns (a clk to tck crossing bound), hold -0.14 ns, with no timing ECO | signoff runs, run 05 |
| Pixel throughput | at least 995 pixels per 1,000 cycles | 1,000 | bench `test=workload` |
| Compression | cycles x lanes at most 67,000 | 65,578 x 1 = 65,578 | bench `test=workload` |
| Partition latency, pixel issue to partial sums | at most 8 cycles | 8 on the RTL and on the final netlist | `scripts/netsim/latency.tcl` |
| MBIST through the TAP | within 20,000 core cycles on the final netlists | 5,590 on RTL and on the final netlists of both levels, with the TRST case and an SRAM fault | bench `test=mbist`, `scripts/netsim/mbist_netlist.tcl` |
| Size | about 84,000 placed cells | bf_part 51,079 placed cells; athwart_bf 45,843; 191,983 at both levels by signoff's count | signoff runs |
| Partition utilization (cells over core less SRAMs) | 53% on the final layout | 53.5% (67.8% by signoff's definition, which counts the SRAMs) | floorplan check on the final partition |
| Partition aspect | about 1.6:1 | core 1,104.96 x 1,769.04 um, 1.60 | run 01 |
| Channels between partitions | at most 30 um | 29.76 um | run 04 |
| Scan | 16 chains within 3%, lockup latch at every tree crossing | 16 chains of 1,447 to 1,449 shift cycles (0.1%) flushed on the final netlists of both levels | `scripts/netsim/scan_shift.tcl` |
| Static IR drop at the workload's power | 0.6% partition, 1.0% top | bf_part 0.109%; athwart_bf 2.44% on VDD and 2.08% on VSS, over its 1.0% | signoff runs |
| Hold buffers | under 10% of cell area | bf_part 1.76%, athwart_bf 5.59% | `scripts/check_final.tcl` |
| DRC, LVS | clean | bf_part: 0 DRC markers, LVS clean; athwart_bf: LVS clean, DRC not finished in the session | signoff runs |
| Antennas | clean | bf_part: 15 nets over the limit after the ECO; top: 5 nets | signoff runs |
| Bench | passes on RTL and netlists, mutants caught | 10 runs pass; gatesim passes on the partition's netlists; mutants 86.7% and 90%; lines 100%, branches 99.5% | signoff runs |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, test cases against their generator, `signoff run --only lock,design,bench,coverage` on both levels, mutants, the partition's flow through placement with its checks, the scan shift, four-state and latency simulations with their self-tests, the scan-path proof on the placed partition, `signoff run --early` on the top, and the floorplan check with its self-tests. CI runs it through `.ci/run`. |
| `make signoff` | Both levels from the RTL to GDS (`make layout`), the partition's hand-off views (`make handoff`), `signoff run` on the partition and then the top, and the project's own checks (`make project-checks`) with their self-tests. Every step runs; the target fails if any of them failed. |
| `make layout` | The partition to GDS, its abstract LEF and Liberty for each corner from the routed database, then the top to GDS. |
| `make project-checks` | The checks that `signoff` does not make: `final-checks` (layout targets), `scan-paths` (the proof behind the false path into the partitions' scan inputs), `flat-timing` (both levels as one netlist, every mode, slow and fast), `netsim` (scan flush through all chains, four-state reset, MBIST on the final netlists, partition latency) and `project-selftests`. |
| `make model-test` | The reference model's own tests. |
| `make cases` | Regenerates tests/cases from the model. |
| `make bench` | The bench on RTL at both levels. |
| `make bf_part-STAGE`, `make athwart_bf-STAGE` | One level's flow to a stage: synth, floorplan, macros, pins, scan, grid, gplace, chains, resize, place, cts, groute, droute, eco, final, gds. Results in build/LEVEL/. |

The project needs the machine's installed tools: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff run` on both levels
is signed off. `.ci/run` installs the Debian packages it uses (make,
python3-pytest, python3-numpy).

build/ holds every result and is never committed. Make it a link to a folder
of its own on a large disk before the first run if you like.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | The specification: data flow, number formats, datapath arithmetic, units, shot sequence, MBIST, TAP, clocks, resets, modes, scan. |
| doc/interface.rst | Ports, registers and the outcome wherever requests meet. |
| doc/design_review.rst | The design review's findings and the test or run that covers each. |
| doc/floorplan.rst | Floorplan and clocking, with the sizes and margins derived. |
| doc/integration.rst | Notes for chip integration: views, constraints, test. |
| runs/README.rst | The table of runs, with a record of each run that decided something. |
| signoff/pending | Every open sign-off item with its figure. |

## RTL freeze

The RTL is frozen at commit 51e00be. Later RTL changes need a reason from a
report, a review or a failing test. The outlines, for the limits:

| Level | Die (um) | Core (um) | Derivation |
|---|---|---|---|
| bf_part | 1,114.56 x 1,784.16 | 1,104.96 x 1,769.04 | 597,561 um2 of cells after scan replacement, plus 20% for repair, the tree and hold buffers, at 53% of the core less the four SRAMs (600,410 um2): 1.2 x 597,561 / 0.53 + 600,410 = 1,953,400 um2, at 1:1.6 with the long side north to south (2,302 sites by 468 rows), with margins of 4.8 and 7.56 um. The final layout measures 53.5%. |
| athwart_bf | 4,587.84 x 2,525.04 | 4,547.52 x 2,487.24 | Four partitions in a row with 29.76 um channels and 20.16 um margins give the width. A 30.24 um TAP strip below them puts their top at 1,833.30 um, and the fuse keep-out (a fifth of the width by a quarter of the height) must stand 60 um above them, so the height is at least 1,893.30 / 0.75 um. The north band of about 610 um holds the top's 39,000 cells and three SRAMs. |

The Athwart-BF floorplan and clocking document derives them in full, in its sections Partition bf_part and Top athwart_bf.

## What is closed and open

Closed: the specification, interface and design review documents; the
reference model; the RTL of both levels, frozen; the bench with mutants and
coverage in CI; constraints for the five modes at both levels; the flow of
both levels from RTL to GDS with clock trees, routing, a timing ECO stage,
extraction and streaming; `make signoff`; the partition's hand-off views;
the project's own checks (scan flush, four-state reset, MBIST on netlists,
partition latency, scan-path proof, layout targets, flat timing), each with
a self-test that must fail on a broken input; a whole `signoff run` of the
partition in every mode, which passes 23 checks, DRC and LVS among them.

Open, each listed in signoff/pending with its figure:

- The partition misses setup by 0.674 ns at the slow corner with max RC in
  the delay generator's one-cycle update, and hold by 0.045 ns at an SRAM
  address pin; 15 nets break the antenna rule after the ECO; slew,
  capacitance, fanout and clock-pin slew limits are broken at a few pins;
  208 registers' next states differ from the RTL in signoff's random
  cycles, not yet traced.
- The top reaches GDS with no timing ECO: setup misses up to 3.76 ns on
  crossing bounds into the TAP and 7.2 ns in shift, slew and capacitance
  misses on long south-strip nets, fanout 32 on eight clock-gate roots,
  117 crossings without a [[crossing]] entry, 5 antenna nets, static IR
  drop of 2.44% (limit 1.0%), and 92 registers whose next states differ
  from the RTL in signoff's random cycles. Its sign-off run at commit
  51e00be passed 10 checks, mutants, bench and SDC among them, and the other
  failures are pending rows that the run showed stale; its LVS passed and
  its DRC run did not finish in the session. Flat timing fails in every mode (func
  setup -2.825 ns, shift setup -6.387 ns).
- The mutant that holds the SRAMs' scan-mode gate open survives.
- The design is far above the planned 84,000 cells, at the smallest LANES
  setting.
- The `signoff` command is the project's sign-off and is not wrapped or
  copied; no item is pending against the tool itself.
