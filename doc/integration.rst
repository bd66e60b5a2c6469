Athwart-BF integration notes
============================

This note is for the chip team that places ``athwart_bf`` on a die. The
block's behaviour is in the Athwart-BF specification and its ports and
registers in the Athwart-BF interface.

Hand-off views
--------------

The block is handed over as GDS, LEF, netlist, SPEF and the SDC by mode for
the top, with the partition ``bf_part`` inside the top's GDS and netlist and
its own LEF, Liberty (one file per corner) and SPEF for hierarchical timing.
The flow reaches global route at both levels today; the paths below are
where the views will be written once routing and ``make signoff`` exist.
The partition's abstract LEF and timing views are already written, from its
placed database, for the top's placement (``make bf_part-abstract``).

.. list-table::
   :header-rows: 1

   * - View
     - Path after ``make signoff``
   * - GDS
     - build/athwart_bf/6_final.gds, build/bf_part/6_final.gds
   * - LEF abstract
     - build/athwart_bf/abstract/athwart_bf.lef, build/bf_part/abstract/bf_part.lef
   * - Liberty, slow and fast
     - build/bf_part/abstract/bf_part_slow.lib, build/bf_part/abstract/bf_part_fast.lib
   * - Netlist
     - build/athwart_bf/6_final.v, build/bf_part/6_final.v
   * - SDC by mode
     - constraints/athwart_bf/ (func, shift, capture, mbist, tap)

The run records in runs/ say which of these the current commit has built.

Clocks and resets
-----------------

clk (117.5 MHz), pclk (50 MHz) and tck (20 MHz) are asynchronous to each
other. Every crossing inside the block goes through a two-flop synchronizer
or is held data qualified by one, and the SDC bounds each crossing with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. rst_n and
presetn may be asserted at any time and must be held for at least 16 clk and
4 pclk cycles. trst_n resets the TAP directly and must be held for two tck
cycles, with tap_tms high while it rises.

Test
----

In shift mode the tester drives clk, pclk and tck from one 25 MHz source with
scan_mode and scan_en high. scan_in[15:0] and scan_out[15:0] are 16 chains
through the top and the four partitions. The RTL ties scan_out low; the
flow stitches the chains in placement order after global placement, with
lockup latches where a chain crosses clock trees. The chain definitions are
read from the placed database; no shift simulation has been run yet.

MBIST is run through the TAP: load MBIST_CTRL with START, wait about 5,300
core cycles, and read MBIST_STATUS until DONE. Software must reload the
replica and set CTRL.REPLICA_READY after a run.

Power
-----

The top's TopMetal2 straps are fed from five taps per rail on the south and
west edges, three south and two west. The static IR-drop limit of 2% at 1.25
times the workload power is shared as 1.0% for the top's grid and 0.6% inside
a partition.
