# Athwart-BF

Athwart-BF is the harmonic phase-coherence beamformer of a weld-fatigue
scanner. Eight channels of 12-bit, 40 MSPS samples are mixed to 5 MHz and
10 MHz baseband, pulse-compressed against a 32-tap chirp replica, and
beamformed pixel by pixel; for each pixel the block reports, in both bands,
the magnitude of the phase-aligned sum of the eight echoes over the sum of
their magnitudes. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as the top
level `athwart_bf` with one hardened partition `bf_part` placed four times,
with 19 SRAM macros, full scan, clock gating, MBIST and an IEEE 1149.1 TAP.

STATUS_PICTURE

## Targets and results

STATUS_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, test cases against their generator, `signoff run --only lock,design,bench` on both levels, mutants, the partition's flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check with its self test. CI runs it through `.ci/run`. |
| `make model-test` | The reference model's own tests. |
| `make cases` | Regenerates tests/cases from the model. |
| `make bench` | The bench on RTL at both levels. |
| `make bf_part-place`, `make bf_part-groute` | The partition's flow to placement or global route; results in build/bf_part/. |
| `make athwart_bf-place` | The top's flow to placement. |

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

STATUS_OPEN
