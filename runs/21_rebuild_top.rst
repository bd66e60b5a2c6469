Run record 21: the partition rebuilt from an empty build folder, and the top on it started
==========================================================================================

This record rebuilds the partition from the RTL in an empty build folder,
signs it off with ``--record``, and starts the top on its views. The
design, RTL and constraints are those of run record 16: the MBIST
collars' A_BIST_EN guard on rst_n, read data 0 with every PSLVERR, and
scan_en timed in the top's shift mode. The machine was a new one of the
same kind (15 cores of an Intel Xeon at 2.00 GHz, 48 GB), with no build
folder from earlier runs, so both levels started from synthesis.

Build C5's partition
--------------------

``make part-layout PART_THREADS=8`` at commit 16927a7 in an empty build
folder. The stages took 4 h 10 min in all:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - What it printed
   * - synthesis to detailed placement
     - about 215
     -
   * - tree (cts)
     - 104
     -
   * - global route
     - 343
     -
   * - detailed route
     - 3,669
     - 0 markers
   * - timing ECO, two rounds
     - 4,564
     - round 1: setup -0.275 ns, hold -0.115 ns; round 2: setup +0.008
       ns, hold -0.076 ns (the flow's own margins and extraction)
   * - last fix
     - 5,952
     - 65 of 101 delay buffers sized down (61 to buf_8, 4 to buf_2)
       within 0.0199 ns; 61 hold buffers; hold rounds -0.172 to +0.051
       ns and +0.034 to +0.051 ns; driver check round 1 found one
       driver near a limit, round 2 none
   * - final
     - 60
     -

The last-fix stage printed build C4's lines of run record 20 (the same
delay buffers, hold buffers, port delay cells and hold rounds, and the
one driver fixed), and the views' mean register latencies are build
C4's, 3.0795 ns slow and 1.3665 ns fast. No digest of build C4's files
was kept, so the two builds are compared by these lines and by sign-off's
figures below, not byte for byte. The digests of build C5's outputs
(sha256, first 16 digits) are kept here for the next rebuild:

.. code-block:: text

   5dc881af9269a9b0  bf_part/6_final.odb
   128473a2d1962324  bf_part/6_final.v
   1ddc8d6d88efa18e  bf_part/abstract/bf_part.lef
   39c4ab28f2189c1c  bf_part/abstract/bf_part_fast.lib
   7f596a0623f9eab6  bf_part/abstract/bf_part_fast_latency.txt
   1f1cb1a46321f3ae  bf_part/abstract/bf_part_slow.lib
   c89112c8cab1a739  bf_part/abstract/bf_part_slow_latency.txt
   6e6894b52c8d6429  bf_part/abstract/bf_part_typ.lib
   b1a6b6c920c8a3f7  bf_part/abstract/bf_part_typ_latency.txt
   43c7bb3d5f49c27f  bf_part/6_final.gds

The stages ran about 1.7 to 1.9 times as long as the same stages in run
record 18's rebuild (detailed route 3,669 s against 2,183 s, the timing
ECO 4,564 s against 2,363 s); nothing else ran on the machine during
them but the top's synthesis in the first minutes.

``signoff run signoff/bf_part.toml -j 3 --record`` on build C5, beside
the top's layout, with the lock compared (its last check ended 6,989 s in):

.. code-block:: text

   SIGNOFF OPEN bf_part (not signed off): 28 passed; open: goals; not
   applicable: frozen, rebuilt, levels, faults, record

Power 24.547 mW at the workload (goal 21.1, listed in signoff/pending;
release 1.1 24.851), clock network 9.382 mW, setup +0.0177 ns, hold
+0.0400 ns, no DRC marker, every other check passed, mutants 93.3% with
run record 18's three survivors. The figures that ``--record`` wrote
to runs/signoff.csv equal build C4's to the digit, so the file did not
change. The equivalence check's note counts 35 of 14,714 compare points
resting on random cycles.

The project's checks of the partition alone, run by hand after its
sign-off with the same commands as ``make netsim``, ``make final-checks``
and ``make scan-paths``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - chain file from the final netlist
     - 4 chains, 4,415 flip-flops, no lockup latch
   * - scan shift, stitched and final netlists
     - pass: 4 chains of 1,103 to 1,104 cycles as the chain file states
   * - four-state reset on the RTL
     - pass, 8,021 core cycles
   * - partition latency, RTL and final netlist
     - pass: 8 cycles, at most 8
   * - scripts/check_final.tcl
     - hold buffers 3.46%, lockup latches, TopMetal2, clock slew, clock
       latency pass; ir_drop fails because it needs the top's sign-off
       report, which does not exist yet
   * - scripts/check_floorplan.tcl
     - **fails**: utilization 55.3% of the core less the SRAMs, over the
       plan's 53% and the check's allowance of 2 points; aspect 1.601
       and the other items pass
   * - scripts/check_scan_paths.tcl
     - pass: each scan_in reaches only its chain's first SCD, scan_en
       reaches each SCE non-inverted

The utilization miss was not seen before: the final-layout checks last
ran in release 1.1's make run, on build A3, and builds C2 to C4 were
signed off without them. 748,794 um2 of cells over 1,354,309 um2 of core
less the SRAMs is 55.3%; the cells that builds since release 1.1 added
(latency delay cells, hold buffers, port delay cells) were not traced
here.

The top on build C5's partition
-------------------------------

``make top-layout TOP_THREADS=12`` at commit ede1961, whose only change
is the top's thread count, started when the partition's views were
written, beside the partition's sign-off at 3 jobs.

The top passed synthesis, floorplan, scan, placement, the tree and
global route, and was still in detailed routing when this record was
last written; its detailed route had written no database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - What it printed
   * - global placement
     - 229
     -
   * - repair after placement (resize)
     - 143
     -
   * - tree (cts)
     - 308
     -
   * - global route
     - 238
     - after repair: setup -0.351 ns (TNS -2.384 ns), hold -0.382 ns,
       with global-route parasitics; no antenna violation
   * - detailed route
     - over 9,000 when last read, not ended
     - 3 markers after the main route's eighth iteration; antenna round
       1 found 361 nets, and its reroute went from 511 markers through
       495, 445 and 444 to 302 over about an hour

Build C2's top, on an earlier machine, took about three hours from
the floorplan to its GDS with 8 threads. At this machine's pace, about
1.8 times slower on the partition, that is an estimate of five hours,
and sign-off about one more.

What failed or went unchecked
-----------------------------

- The top on build C5's partition has no final database, so neither its
  sign-off, nor flat timing, ``make scan-enable`` or the netlist
  simulations ran on it. None of the three fixes of run record 16 is
  yet in a signed-off top.
- The partition's final utilization, 55.3% against the plan's 53%
  (the floorplan check allows 55%), fails the project's floorplan check.
- Both power goals stay open, and so do the three surviving mutants of
  run record 18.
