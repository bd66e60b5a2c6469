Fifth pass: the release attempt and run record 09
=================================================

This pass made four changes against record 08's reports, judged each on
record 08's databases at the tree stage or global route, and then started
release 1.0: one ``make signoff`` from a fresh clone with an empty build
folder. The release was not made. Its first start (commit d5b850e) was
stopped in the partition's detailed routing to take in the balance of the
partitions' clock pins; its second (commit b912ebf) built and signed off
the partition and was stopped when the top's detailed routing did not
converge. Record 09 then finished the top from the release's placed
database with the cause of that failure removed.

Changes before the release
--------------------------

Focus engine's queue read (RTL, commit d5b850e). Record 08's partition
missed setup by 0.439 ns from u_focus/read_pointer into the delay
generators: the pointer's select fanned out to about 1,455 loads through
11 levels of buf_1 and buf_2, 7.2 ns of the 8.51 ns period. The queue head
is now read in 16-bit slices, four to each channel's 64-bit entry, each
slice by its own copy of the read pointer; the copies load and clear with
the pointer, and an assertion checks that they equal it. On the partition's
trial the tree stage's repair met setup (record 08: -0.232 ns) and global
route read -0.066 ns after repair (record 08: -0.233 ns), with 8,700 um2
less cell area. Bench, coverage and mutants passed; one new survivor was
drawn (a partition's registered BIST enable without its reset), which is
listed in the bench notes with why no port shows it.

Register arrays mapped in the synthesis hook (commit 89ad4a2). Record 08's
RTL comparison found 206 registers differing by name: opt_mem had dropped
the always-zero bit 0 of the one-word arrays part_real and part_imag and
renumbered the rest. The hook now runs memory_collect and memory_map after
proc. On the trial netlist 2 registers remained (acc_now[3][8] of each
front end), because synthesis replaced the RTL's acc_next[3][8], which holds
1 from the first shot start, by a constant; it is listed under [[retimed]]
in the partition's configuration (commit ebffa76), and ``signoff run --only
rtl`` on the trial passed, with 34 of 14,699 points on random runs.

pclk and tck balanced against clk (commit 0198255, moved in b912ebf). Shift
times the three clocks as one. Record 08's top missed shift hold by 3.695
ns (slow) and 1.740 ns (fast) on 43 endpoints, from the APB ports into
u_apb's clk-domain capture registers, because pclk's tree reached its
registers in 0.45 ns at the fast corner and clk's tree those capture
registers in 2.58 ns. The tree stage now puts a chain of root buffers
between each of pclk's and tck's ports and its tree, until the tree's mean
arrival at its registers reaches clk's mean arrival at the clk-domain
registers that take its data, at both repair corners. The buffers slow by
2.25 to 2.37 times from the fast corner to the slow (buf_1, buf_4, buf_16
and a delay cell were tried), clk's tree by 1.86, so the chain meets the
target at the fast corner and stands about 1 ns later at the slow. On
record 08's tree stage: pclk took 59 buffers and tck 71; shift hold,
timed with the shift mode's constraints on placement parasitics, went from
-3.552 ns to one endpoint at -0.584 ns (slow): scan_in[0], timed against
clk, into chain 0's first flip-flop, which is on pclk's tree.

Partitions' clock pins balanced (commit b912ebf). The tree builder balances
each partition's clock pin by the clock tree paths of its timing view,
whose longest (3.26 to 3.37 ns at the slow corner) runs about 0.8 ns beyond
the partition registers' mean latency (2.52 ns), and in record 08 the
partitions' registers stood up to 1.122 ns before the top registers' mean.
The abstract stage now writes the registers' mean latency for each corner
beside the timing view, and the tree stage puts a chain of root buffers in
front of each partition's clock pin, as many as bring the pin's arrival
plus that latency nearest to the top registers' mean at both corners. Both
balancing steps follow the tree's legalization, which had delayed the
top's registers by about 0.47 ns. On record 08's placed top the partitions
took 10, 10, 13 and 11 buffers and their registers came within 0.10 ns of
the top's mean; the stage's repair ended at setup -0.067 ns (record 08:
-0.271 ns) with 1,385 hold buffers (1,477).

``make signoff`` now overlaps its runs: the partition's sign-off (3 jobs)
runs beside the top's layout (12 threads), and the top's sign-off (8 jobs),
which reads the partition's verdict, beside the hand-off views (4
threads).

The release attempt
-------------------

Commit d5b850e held the first three changes, passed CI in a clean clone
(21 minutes), and started ``make signoff`` in a fresh clone at 03:21. It was
stopped at 04:03 in the partition's detailed routing, once the balance of
the partitions' clock pins had been tried on record 08's top, so that the
release would hold it. Commit b912ebf passed CI in a clean clone (21
minutes) and started ``make signoff`` in a fresh clone with an empty build
folder at 04:04.

The partition (``make signoff`` at b912ebf, 8 threads): synthesis, layout
and the timing views in 50 minutes. Global route read -0.066 ns after
repair, as in the trial; the routed and extracted partition read -0.307 ns
before the ECO (record 08: -0.359 ns). Its sign-off, 3 jobs beside the top's
layout, took 42 minutes and ended in SIGNOFF FAIL with 25 checks passing:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, max RC, unless given)
     - Record 08
     - Release run, b912ebf
   * - Setup, at-speed modes
     - -0.439 ns, 84 endpoints (u_focus read_pointer to the delay generators)
     - -0.579 ns, 68 endpoints, -10.73 ns in all (u_compress first4 to acc_real[0][36])
   * - Hold, fast corner
     - +0.061 ns
     - +0.030 ns
   * - Slew over the limit
     - 4 pins, worst 0.627 ns (limit 0.595) at u_comp1 A_DIN[44]
     - 19 pins, worst 0.896 ns at u_comp1 and u_comp0 A_DIN[51]
   * - Capacitance over the limit
     - 3 pins, worst 385.5 fF
     - 1 pin in shift, 351.8 fF at fanout12866/X
   * - Port register skew
     - 0.602 ns at smp_data_q[21]
     - 0.591 ns at pix_valid_q, 3 of 256 over 0.5 ns
   * - RTL comparison
     - 206 registers differ by name
     - 2 registers (acc_now[3][8]) and 4 outputs (psum_data bits 18, 37, 75, 94) differ: fails
   * - Record
     - passes
     - synth_cells 42,077 against 43,766 recorded: fails
   * - Static IR drop
     - 0.067%
     - 0.053%
   * - Placed cells, cell area
     - 52,154, 746,216 um2
     - 51,044, 737,777 um2
   * - Utilization (scripts/check_floorplan.tcl)
     - 55.1%, fails
     - 54.5%, passes
   * - Power
     - 24.8 mW
     - 24.8 mW

The focus engine's queue read is gone from the worst paths. The worst
path now starts at the compressor's first-beat select, first4, whose
fanout repair_design buffered as a daisy chain of buf_1 and buf_2 (4.4 ns
of the path), the same kind of tree as the read pointer's. The RTL
comparison's four outputs are the sign extensions of the signed fields of
the partial sums, each a register of its own in the RTL that always equals
the sign bit below it; synthesis merges them into the sign bits' registers
and drives both ports from there. With those four registers listed under
[[retimed]] (commit 67acdc6), ``signoff run --only rtl`` on the release's
final partition passed 7 of 7 items, with 34 of 14,699 points resting on
random runs. The record check fails because the synthesized cell count
moved with this pass's changes; no record run had been made, since
``signoff run --release`` refuses --record and the figures were only known
after the build.

The partition's sign-off failed, so ``make signoff`` did not run the top's:
signoff-top depended on signoff-part for order, and make -k skips a target
whose prerequisite failed. The target now lets the top's sign-off run
after a failed partition verdict and fails at the end (commit c6606f1).

The top (``make signoff`` at b912ebf, 12 threads): the tree stage put 60
root buffers on pclk's chain and 70 on tck's, and 8 or 9 on each
partition's clock pin, which left the partitions' registers within 0.05
ns of the top registers' mean at the slow corner and 0.11 ns at the fast.
The tree stage's repair met setup; at global route setup read -3.471 ns at
apb_prdata[3], whose register and output buffer drove 1.04 pF and 1.18 pF:
legalizing the 130 chain buffers in the strip had moved that port's
output buffer 309 um along the strip. Detailed routing then had 403 shorts
left after 20 iterations, all between x 2,200 and 2,400 um and y 0 and 100
um, where the strip meets the channel of the APB and TAP pins and the tck
chain stood (record 08 converged after 7 iterations). The run was stopped
at 06:07, before the top was routed. The chains are now of delay cells and
root buffers for the rest (commit c20dcd3): about 10 cells a clock.

Run record 09
-------------

Record 09 is the release's partition and a top finished from the release's
placed database. The top's stages from the tree on were run by their
scripts at commit c20dcd3 (12 threads) on the release's placed top and the
release's partition views, outside make: make would have rebuilt the
partition from its tree stage, whose inputs include the balancing script
that c20dcd3 changed for the top alone.

The partition was signed off again at commit c20dcd3 with ``signoff run
--record`` on the release's layout, with the two [[retimed]] entries and
the pending rows renewed to the release's figures: SIGNOFF OPEN, 26 checks
passing (rtl now among them), open: slack (-0.579 ns), clocks (port
register skew 0.591 ns) and electrical (19 slew pins, 1 capacitance pin),
each with its pending row. scripts/check_floorplan.tcl passes on it
(utilization 54.5%), and scripts/check_final.tcl measures 1,440 hold
buffers (3.19% of cell area) and a mean register latency of 2.705 ns at
the slow corner and 1.216 ns at the fast.

.. image:: bf_part_routed_09.png

The routed partition of the release run (make signoff at b912ebf): the
configuration registers in the west column, the front ends and compressor
in the raw channel, the focus engine, delay generators and rotators in the
compressed channel.

The top (record 09, from the tree stage at c20dcd3): pclk's chain took 11
cells (delay cells and root buffers), tck's 13, and the partitions' pins 8
or 9 root buffers each; the tree stage's repair met setup and hold, and
global route read -0.373 ns after repair (u_combine fund_q[19]) and -0.161
ns of hold, with no overflow. Detailed routing still had 87 markers after
12 iterations, all again between x 2,200 and 2,400 um in the strip, where
the APB and TAP pins enter and the tck chain's 11 delay cells stood, and
its iterations there ran on one thread, about 7 minutes each: 33 markers
after 19 iterations, 18 after 22, at 07:21, 69 minutes into the stage
(record 08's top converged after 7 iterations in 26 minutes). The stage
was still running when this record was written, with its antenna rounds,
the ECO (which routes every net again) and the top's sign-off still to
come, so the top has no routed layout and no sign-off from this pass, and
its figures in the README stay record 08's. The chains, and the tck chain
in particular, should stand away from the pins' channel in the next run.

CI passed in clean clones at d5b850e, b912ebf and a82b44f, about 21
minutes each.
