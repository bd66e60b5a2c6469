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
the top's layout, had passed 14 checks after 77 minutes (lock, design,
size, structure, antenna, placement, equivalence, grid, LVS, crossings,
power, routing, IR) and was still running when this record was first
written; its power table sums to 24.5467 mW, build C4's figure.

The top on build C5's partition
-------------------------------

``make top-layout TOP_THREADS=12`` at commit ede1961, whose only change
is the top's thread count, started when the partition's views were
written, beside the partition's sign-off at 3 jobs.

By the time this record was first written the top had passed
synthesis, floorplan, scan, placement, the tree and global route and
was in detailed routing:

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
     - running
     - 3 markers after its eighth iteration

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
- Both power goals stay open, and so do the three surviving mutants of
  run record 18.
