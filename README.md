# Athwart-BF

Athwart-BF is the harmonic phase-coherence beamformer of a weld-fatigue
scanner. Eight channels of 12-bit, 40 MSPS samples are mixed to 5 MHz and
10 MHz baseband, pulse-compressed against a 32-tap chirp replica, and
beamformed pixel by pixel; for each pixel the block reports, in both bands,
the magnitude of the phase-aligned sum of the eight echoes over the sum of
their magnitudes. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as the top
level `athwart_bf` with one hardened partition `bf_part` placed four times,
with 19 SRAM macros, full scan, clock gating, MBIST and an IEEE 1149.1 TAP.

![Placed top: four partitions along the south edge, the top's band along the north edge, the fuse keep-out at the north-east corner and the TAP in the strip below the partitions (run record 04)](runs/athwart_bf_placed.png)

## Targets and results

The figures come from commit 13db787 (the runs in runs/ and
the bench through `signoff run --only lock,design,bench,coverage,mutants`).
No level is routed yet, so nothing is signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.51 ns, placed WNS no worse than -0.43 ns | bf_part: placement WNS 0.000 ns, global route -0.534 ns; athwart_bf: placement and global route WNS 0.000 ns (ideal clocks) | runs 02, 04 |
| Pixel throughput | at least 995 pixels per 1,000 cycles | 1,000 | bench `test=workload` |
| Compression | cycles x lanes at most 67,000 | 65,578 x 1 = 65,578 | bench `test=workload` |
| MBIST through the TAP | within 20,000 core cycles on the final netlists | 5,590 on RTL; netlists not run | bench `test=mbist` |
| Size | about 84,000 placed cells | 4 x 48,747 + 39,191 = 234,179 placed cells (LANES = 1, the smallest setting) | runs 01 to 04 |
| Partition utilization (cells over core less SRAMs) | 53% on the final layout | 48.9% placed (64.6% by signoff's definition, which counts the SRAMs) | run 02 |
| Partition aspect | about 1.6:1 | core 1,104.96 x 1,769.04 um, 1.60 | run 01 |
| Channels between partitions | at most 30 um | 29.76 um | run 04 |
| Global route overflow | zero in the column and near the keep-out | 0 at both levels; west column at most 58% of Metal4 tracks | runs 02, 04 |
| Scan | 16 chains within 3%, lockup latch at every tree crossing | top segments 369 to 370 flops, 18 lockup latches; flush not simulated | run 03, floorplan check |
| Bench | passes on RTL, mutants caught | 10 runs pass; mutants 27 of 30 and 17 of 20; lines 100%, branches 99.8% | CI |
| Static IR drop | 1.0% top, 0.6% partition | not run | |
| DRC, LVS, antennas | clean | not run: no routed layout | |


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

## What is closed and open

Closed: the specification, interface and design review documents; the
reference model with its delay sweep; the whole RTL of both levels; the
self-checking bench with mutants and coverage in CI; constraints for the
five modes at both levels; the flow of both levels through global route with
zero overflow, meeting setup at placement with ideal clocks; scan
replacement and stitching in placement order; the floorplan check and
`signoff run --early` at both levels in CI.

Open, each listed in signoff/pending with its figure:

- Clock trees, detailed routing, GDS, the hand-off views and a whole
  `signoff run` have not been run at either level, so every layout, timing
  and deck check is open. `make signoff` does not exist yet.
- The partition's global route misses setup by 0.534 ns in the focus
  engine's anchor arithmetic (u_focus/anchor_delay to step_stored, 39 cells
  deep); an RTL register stage is the planned fix.
- The design is 234,179 placed cells against the planned 84,000, at the
  smallest LANES setting. The normalizer (316,800 um2) and the focus engine
  (120,600 um2 per partition) are the largest units.
- The scan shift simulation, the four-state Icarus simulation (the RTL does
  not elaborate in Icarus 13 yet), flat timing and MBIST on the final
  netlists have not run.
- The `signoff` command is the project's sign-off and is not wrapped or
  copied; no item is pending against the tool itself.

