Run record 18: build C2 rebuilt from the repository, and the quiet case
======================================================================

This record continues run record 17 on a new machine whose build folder
started empty. The design, RTL, constraints and flow are those of run
record 17; only the bench, its test cases and the documents change here.

The partition rebuilt from a clean build folder
-----------------------------------------------

``make part-layout PART_THREADS=8`` rebuilt the partition from its RTL to
GDS and its views in 2 h 5 min (detailed route 2,183 s, timing ECO 2,363
s, last-fix stage 1,921 s). Every figure that the stages print equals
build C2's:

.. code-block:: text

   hold round 1: worst hold -0.145 ns on the rerouted layout, 11 port delay cells to change
   hold round 1: worst hold 0.074 ns with the port delay cells changed
   hold round 2: worst hold 0.073 ns on the rerouted layout, 1 port delay cells to change
   final: wns max 0.000, worst slack min 0.047; slow latency 3.0847 ns

``signoff run signoff/bf_part.toml -j 3`` on the rebuilt layout, with the
bench of run record 17 (3,986 s, every check run):

.. code-block:: text

   PASS  record       20 of 20 items passed
   figures: ... cell_area_um2=7.5031e+05 power_mw=25.225 setup_slack_ns=0.033979 hold_slack_ns=0.062941 ...
   SIGNOFF OPEN bf_part (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The record check, which holds the main figures within 2% of those that
build C2's sign-off recorded, passes, and setup and hold read the same to
the picosecond. Build C2's partition is therefore reproduced by ``make``
from the committed files.

A test for the CMP_SHIFT mutant
-------------------------------

Of the four mutants that survived build C2's sign-off, the compressor's
is in Yosys's compare for a shift of 7 (sign-off prints the compare as
``shift == 5'(s)``, a 5-bit cast, which run record 17 misread as a
compare with 5). Every test case had CMP_SHIFT 15 or 16, so that compare
was never true. A new generated case, quiet, has two weak reflectors over
noise of one count in a 32 x 16 image, for which the generator picks
CMP_SHIFT 7, and the edges run now compresses and beamforms it as a
second shot (155,000 core cycles, from 79,000). A mutated copy of the RTL
fails at the quiet case's first pixel, and the clean RTL passes:

.. code-block:: text

   BENCH FAIL edges: quiet pixel 0 (line 0, column 0): got 0x1e451e55, expected 0x4eb23138

``signoff run signoff/bf_part.toml -j 6 --record`` on the rebuilt layout
with the new bench (every check run, the last ending at 2,167 s) wrote the same figures to
runs/signoff.csv:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  mutants      2 of 2 items passed
         all: 93.333 % (at least 85), 28 of 30 caught
         control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)
   OPEN  goals        fail power_mw: 25.225 (at most 21.1) [open: the pending row]
   SIGNOFF OPEN bf_part (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The other three survivors were simulated beside the correct RTL in every
bench run and under random traffic at a partition's own ports. None shows
at the top's ports. The focus pipeline gate without pix_start and the
reset synchronizer's stage1 stuck at 1 show at a partition's ports, but
only for inputs that the top never sends (a pix_start while the engine
waits on a full queue, a pix_valid in the first cycle after rst_n). The
stage-3 gate's reset term shows at no port. The bench notes list all
three with these reasons.

The top rebuilt to its timing ECO
---------------------------------

``make top-layout TOP_THREADS=8`` ran the top from synthesis on the
rebuilt views. Global route read -0.938 ns and hold -0.259 ns with no
overflow, and the ECO's first round read -1.175 ns and hold -0.243 ns
on the routed layout, as in run record 17.

Run record 17 described this round's setup repair as stalled. Its log
shows otherwise:

.. code-block:: text

   Iter | ... |    WNS   |  StTNS  | EnTNS | Viol | Worst
     0* | ... |   -1.175 |  -52.0  | -11.7 |  201 | u_regs/reg_rdata[18]$_DFFE_PN0P_/D
    10* | ... |   -0.172 |  -49.2  |  -0.4 |  201 | u_apb/reg_wdata[23]$_DFF_PN0_/D
    20* | ... |    0.000 |  -48.8  |   0.0 |  201 | scan_lockup_0_1/D

After 20 iterations no endpoint misses in the stage's view, and the worst
is the lockup latch, whose slack is 0 whenever it borrows. The 201
endpoints and the total of -48.8 ns count against the stage's margin of
0.5 ns, not against zero. A latch that opens on the same pclk edge that
launches its data borrows in every run, so its slack never reaches the
margin.

What failed or went unchecked
-----------------------------

- The top of build C2 is not laid out or signed off in this record.
- Three mutants of the partition's draw survive (above).
- A replica write met by rst_n can complete with PSLVERR and still land
  (run record 16).
