Athwart-BF integration notes
============================

This note is for the chip team that places ``athwart_bf`` on a die. The
block's behaviour is in the Athwart-BF specification and its ports and
registers in the Athwart-BF interface.

Hand-off views
--------------

The block is handed over as GDS, netlist, SPEF and the SDC by mode for the
top, with the partition ``bf_part`` inside the top's GDS and netlist. The
partition's own views, which the top is built and timed with, are collected
by ``make handoff`` in build/handoff/bf_part/: GDS, abstract LEF, Liberty for
the slow, typical and fast corners (each written in a session of its own),
netlist, SPEF and its SDC files.

.. list-table::
   :header-rows: 1

   * - View
     - Path after ``make signoff``
   * - GDS
     - build/athwart_bf/6_final.gds, build/bf_part/6_final.gds
   * - LEF abstract of the partition
     - build/bf_part/abstract/bf_part.lef
   * - Liberty of the partition
     - build/bf_part/abstract/bf_part_{slow,typ,fast}.lib
   * - Netlist
     - build/athwart_bf/6_final.v, build/bf_part/6_final.v
   * - SPEF, nominal extraction
     - build/athwart_bf/6_final.spef, build/bf_part/6_final.spef
   * - SDC by mode
     - constraints/athwart_bf/ and constraints/bf_part/ (func, shift,
       capture, mbist, tap, as signoff/<level>.toml lists them)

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
lockup latches where a chain crosses clock trees. While scan_mode is high
every SRAM is held idle, so the memories are tested by MBIST alone and
their read data is unknown to a scan pattern. ``scripts/netsim/scan_shift.tcl``
flushes a pattern through every chain of a netlist and reports each chain's
length. The shift constraints drop the hold checks onto the D pins of the
top's scan flip-flops, which sample no D while scan_en is high;
``scripts/check_scan_paths.tcl`` holds the SCE pin of every one of them to
scan_en through buffers alone.

MBIST is run through the TAP: load MBIST_CTRL with START, wait about 5,300
core cycles, and read MBIST_STATUS until DONE. Software must reload the
replica and set CTRL.REPLICA_READY after a run.

Power
-----

The top's TopMetal2 straps are fed from five taps per rail on the south and
west edges, three south and two west. The static IR-drop limit of 2% at 1.25
times the workload power is shared as 1.0% for the top's grid and 0.6% inside
a partition.

Layout targets and flat timing
------------------------------

A few targets of the specification lie outside what ``signoff`` measures, so
``make signoff`` checks them on the final databases (``make final-checks``)
and times the top with its four partitions as one netlist (``make
flat-timing``). Each item prints a PASS or FAIL line, and a missing input is
a failure.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measurement
   * - hold_buffers
     - under 10% of the cell area
     - Cells that hold repair inserted (holdN) and any other delay cell,
       against every standard cell except fillers.
   * - lockup_latches
     - a lockup latch wherever a chain changes clock tree
     - Each chain is traced from scan_in. A flip-flop's tree is the clock
       port that its clock pin traces back to, and at the top each partition
       is a tree of its own.
   * - topmetal2_spacing
     - 5 um beside a line wider than 5 um that runs alongside for over 50 um
     - The TopMetal2 supply wires and pins, rings included.
   * - clock_slew
     - the SDC's ``set_max_transition -clock_path``
     - Measured at every clock-tree pin where a mode's SDC sets the limit;
       no mode sets it today, and the item says so.
   * - ir_drop
     - 1.6% for both levels together at the workload's power
     - The sum of the two sign-off runs' ir_drop_pct.
   * - clock_latency
     - 0.5 ns
     - The partition's mean register latency added to the top's arrival at
       each u_partN/clk, against the top registers' mean arrival.

``scripts/flat_timing.sh`` runs ``scripts/flat_timing.tcl`` in ``sta`` for
every mode of signoff/athwart_bf.toml at the slow and fast corners, one
session each, with both levels' final netlists and the partition's SPEF read
once for each copy at its own path. The false path into the partitions' scan
inputs is applied through the hierarchical pins there, and
``scripts/check_scan_paths.tcl`` proves on both levels' layouts that those
inputs reach only scan inputs of flip-flops whose scan enable follows scan_en.
