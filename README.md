# Athwart-BF

Athwart-BF is the harmonic phase-coherence beamformer of a weld-fatigue
scanner. Eight channels of 12-bit, 40 MSPS samples are mixed to 5 MHz and
10 MHz baseband, pulse-compressed against a 32-tap chirp replica, and
beamformed pixel by pixel; for each pixel the block reports, in both bands,
the magnitude of the phase-aligned sum of the eight echoes over the sum of
their magnitudes. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as the top
level `athwart_bf` with one hardened partition `bf_part` placed four times,
with 19 SRAM macros, full scan, clock gating, MBIST and an IEEE 1149.1 TAP.

![Routed top: four partitions along the south edge, the top's band along the north edge, the fuse keep-out at the north-east corner and the TAP in the strip below the partitions (run record 07, make layout at commit 6acd78f)](runs/athwart_bf_routed_07.png)

## Targets and results

The figures come from run record 07: both layouts built by `make layout`
with the flow of commit 6acd78f, the partition's sign-off run at commit
83b9d87's configuration and the top's at commit fb8b690, whose only
change to the build is a constraint of the top's shift mode, which sign-off
reads and the flow does not. Make still redoes the top's stages at that
commit, since each stage's digest covers every constraint file of its
level. Nothing is signed off: every miss stands in signoff/pending with its
figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner, max RC, 5% OCV, 250 ps uncertainty | 8.51 ns | bf_part: setup -0.431 ns on 19 endpoints (record 06: -2.278 ns), hold +0.032 ns; athwart_bf, with no timing ECO: setup -3.40 ns from the core reset into a clock gate's enable, recovery -2.06 ns into u_apb's registers in the south strip (record 06: -11.9 ns from trst_n), hold -0.329 ns at the slow corner and -0.148 ns at the fast in the at-speed modes, and in shift -2.74 ns from the APB input ports | signoff runs, run 07 |
| Pixel throughput | at least 995 pixels per 1,000 cycles | 1,000 | bench `test=workload` |
| Compression | cycles x lanes at most 67,000 | 65,578 x 1 = 65,578 | bench `test=workload` |
| Partition latency, pixel issue to partial sums | at most 8 cycles | 8 on the RTL and on the final netlist | `scripts/netsim/latency.tcl` |
| MBIST through the TAP | within 20,000 core cycles on the final netlists | 5,590 on RTL and on the final netlists of both levels, with the TRST case and an SRAM fault | bench `test=mbist`, `scripts/netsim/mbist_netlist.tcl` |
| Size | about 84,000 placed cells | bf_part 51,619 placed cells; athwart_bf 46,065 (signoff's figures) | signoff runs, run 07 |
| Partition utilization (cells over core less SRAMs) | 53% on the final layout | 54.1% (68.2% by signoff's definition, which counts the SRAMs) | floorplan check on the final partition, run 07 |
| Partition aspect | about 1.6:1 | core 1,104.96 x 1,769.04 um, 1.60 | run 01 |
| Channels between partitions | at most 30 um | 29.76 um | run 04 |
| Scan | 16 chains within 3%, lockup latch at every tree crossing | 16 chains of 1,448 to 1,450 shift cycles (0.1%) flushed on the final netlists of both levels, 18 lockup latches at 18 crossings | `scripts/netsim/scan_shift.tcl`, `scripts/check_final.tcl`, run 07 |
| Static IR drop at the workload's power | 0.6% partition, 1.0% top | bf_part 0.109% (VSS); athwart_bf 1.0235% on VDD, VSS within the limit (record 05: 2.44% with 4.8 um TopMetal2 straps); both levels add to 1.132% of 1.6% | signoff runs, `scripts/check_final.tcl`, run 07 |
| Hold buffers | under 10% of cell area | bf_part 2.69%, athwart_bf 5.48% | `scripts/check_final.tcl`, run 07 |
| DRC, LVS | clean | both levels: no DRC marker (the kit's extra rules left out at the top, as at a release of over 10,000 cells), LVS clean | signoff runs, run 07 |
| Antennas | clean | bf_part clean; athwart_bf: 11 nets over the limit after one antenna round (327 before it) | signoff runs, run 07 |
| Bench | passes on RTL and netlists, mutants caught | every run passes; gatesim passes on the final netlists of both levels; partition mutants 90% with the scan-mode gate mutant caught by the scanidle run; lines and branches 100% | signoff runs, run 07 |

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
extraction and streaming, which `make layout` ran end to end for both
levels (record 07); `make signoff`; the partition's hand-off views; the
project's own checks (scan flush, four-state reset, MBIST on netlists,
partition latency, scan-path proof, layout targets, flat timing), each with
a self-test that must fail on a broken input; a whole `signoff run` of each
level in every mode on the layouts that make built, the partition's ending
in SIGNOFF OPEN with 24 checks passing and the top's in SIGNOFF OPEN with 22, DRC
and LVS clean at both levels; the top's crossings, listed and passing.

Open, each listed in signoff/pending with its figure:

- The partition misses setup by 0.431 ns on 19 endpoints at the slow corner
  with max RC, after its timing ECO (hold +0.032 ns). Also open: slew at
  130 pins, an SRAM's data inputs behind hold buffers the worst,
  capacitance at 9, fanout 16 at one clock buffer, clock-pin slew of
  319 ps on 7 collar registers, and 208 registers whose next states differ
  from the RTL in signoff's random cycles; 4 registers of the RTL have no
  partner, which points to registers merged in synthesis, as the top's
  were until its synthesis kept every register. The partition's synthesis
  has not been rebuilt so.
- The top has no timing ECO, since a repair on its routed layout must route
  every net again (73 minutes in record 06's trial). Its sign-off run finds
  setup -3.40 ns and recovery -2.06 ns on the core reset's long nets into
  the south strip, which the router took round other channels, slew and
  capacitance misses on the same kind of nets (96 and 100 pins), output
  setup -3.35 ns at scan_out[0], hold -0.329 ns (in shift -2.74 ns from the
  APB input ports), 11 antenna nets, clock-pin
  slew of 398 ps on 3 pins, and static IR drop of 1.0235% on VDD (limit
  1.0%).
- Two items stand open against the tool: `signoff`'s list of inserted scan
  ports takes only the top's own ports, so its equivalence checks (equiv
  and rtl) compare the partitions' 16 scan_in pins, which stitching
  connects to the chains and the RTL ties low. The pending rows start with
  'tool:'; `scripts/check_scan_paths.tcl` (`make scan-paths`) stands in
  for them: each such pin is driven only by a chain end that loads nothing
  else, and inside the partition reaches only SCD pins of flip-flops whose
  SCE follows scan_en. The rtl check finds no other register that differs.
- Flat timing across both levels fails in every mode (func setup
  -3.183 ns, hold -0.365 ns), and the partitions' registers lie further
  from the top registers' mean clock arrival than the 0.5 ns allowed
  (0.5125 ns, from 0.667 ns in record 06).
- The design is far above the planned 84,000 cells, at the smallest LANES
  setting.
