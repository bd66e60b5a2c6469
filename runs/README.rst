Runs
====

Each row is one run of the flow to the stage given, with the figures that
the stage reports. Times are in ns at the slow corner for setup and the
fast corner for hold, with ideal clocks (no tree is built before global
route) and placement or global-route parasitics, except the rows of records
05 to 08 that reached sign-off, which give sign-off's figures (slow corner with max RC, fast with min
RC, propagated clocks) where a sign-off run finished. Area is standard-cell
area after placement repair, the SRAMs and partitions left out. The DRC
column counts the kit deck's markers. The records beside this file say what
each run decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Unfenced, LANES = 2
     - bf_part
     - global route
     - -1.856
     - -183.8
     - -0.051
     - 0
     -
     - 741,676
     - 01, 02
   * - Fenced over the whole core
     - bf_part
     - global placement (GPL-0301)
     -
     -
     -
     -
     -
     -
     - 02
   * - Fenced in bands with SRAMs inside
     - bf_part
     - detailed placement (DPL-0017)
     -
     -
     -
     -
     -
     -
     - 02
   * - Fenced channels, LANES = 1
     - bf_part
     - global route
     -
     -
     - +0.049
     - 1,676
     -
     - 662,500
     - 02
   * - Buffers moved off SRAMs, gap blocked
     - bf_part
     - global route
     - -0.718
     - -17.55
     - -0.334
     - 122
     -
     - 662,696
     - 02
   * - Layer adjustments 0.3
     - bf_part
     - global route
     - -0.811
     - -31.87
     - -0.350
     - 0
     -
     - 662,696
     - 02
   * - Setup repaired with 0.3 ns in hand
     - bf_part
     - global route
     - -0.470
     - -15.97
     - -0.350
     - 0
     -
     - 662,807
     - 02
   * - Only cells on an SRAM moved (final)
     - bf_part
     - global route
     - -0.534
     - -20.03
     - +0.002
     - 0
     -
     - 662,807
     - 02
   * - Top, registers moved out of channels
     - athwart_bf
     - global route
     - -3.129
     - -98.54
     - -0.087
     - 0
     -
     - 670,500
     - 03
   * - Top, APB, reset and scan bounds corrected
     - athwart_bf
     - global route
     - -1.049
     - -2.415
     - -0.017
     - 0
     -
     - 670,526
     - 03
   * - Top, TAP in a narrow strip, channel cells north
     - athwart_bf
     - global route
     - -15.855
     - -78.00
     - -0.070
     - 65
     -
     - 671,000
     - 04
   * - Top, TAP strip, 29.76 um channels (final)
     - athwart_bf
     - global route
     - 0.000
     - 0
     - -0.068
     - 0
     -
     - 671,074
     - 04
   * - Partition, RTL and flow of the first full pass
     - bf_part
     - GDS, sign-off OPEN
     - -0.674
     - -33.0
     - -0.045
     - 0
     - 0
     - 725,163
     - 05
   * - Top, stock router, repair at global route
     - athwart_bf
     - global route (GRT-0232)
     - -13.766
     -
     - -19.637
     - 4
     -
     -
     - 05
   * - Top, CUGR, no repair after the tree (final)
     - athwart_bf
     - GDS, sign-off run unfinished
     - -3.760
     -
     - -0.144
     - 0
     -
     -
     - 05
   * - Partition, ECO with hold margin 0.1 ns, cells free to move
     - bf_part
     - GDS, sign-off FAIL (stale pending rows)
     - -2.278
     - -119.4
     - +0.006
     - 0
     - 0
     - 733,130
     - 06
   * - Partition ECO trial, unchanged cells locked
     - bf_part
     - ECO, extracted in the flow
     - 0.000
     - 0
     - +0.060
     -
     -
     -
     - 06
   * - Top ECO trial on record 05's layout, every net rerouted
     - athwart_bf
     - ECO, router estimate
     - 0.000
     - 0
     - -0.986
     -
     -
     -
     - 06
   * - Top, 16 um TopMetal2 straps, first detailed route, no ECO
     - athwart_bf
     - GDS, sign-off FAIL (one stale crossing name)
     - -5.484
     - -94.63
     - -0.275
     - 0
     - 8
     - 782,591
     - 06
   * - Top trial, TAP gathered to 163 um, on record 06's global placement
     - athwart_bf
     - global route
     - -5.367
     - -80.17
     - -2.746
     - 0
     -
     -
     - 07
   * - Top trial, TAP gathered and spread to 800 um, same placement
     - athwart_bf
     - global route
     - -3.491
     - -7.550
     - -0.336
     - 0
     -
     -
     - 07
   * - Partition, make layout, ECO with unchanged cells locked
     - bf_part
     - GDS, sign-off OPEN
     - -0.431
     - -2.372
     - +0.032
     - 0
     - 0
     - 733,157
     - 07
   * - Top, make layout, every register kept, TAP by its connections, one antenna round, no ECO
     - athwart_bf
     - GDS, sign-off OPEN
     - -3.401
     - -43.35
     - -1.266
     - 0
     - 0
     - 793,582
     - 07
   * - Partition, comp1 against the north edge, focus engine in the compressed channel, every register kept, global route
     - bf_part
     - global route
     - -0.233
     - -2.704
     - -0.349
     - 0
     -
     -
     - 08
   * - Top trial, synchronizers in the band, on the partition views of record 07
     - athwart_bf
     - global route
     - -1.959
     - -9.365
     - -0.297
     - 0
     -
     -
     - 08
   * - Top trial, long nets buffered every 600 um, same placement
     - athwart_bf
     - global route
     - -0.821
     - -7.900
     - -0.322
     - 0
     -
     -
     - 08
   * - Top trial, and margins of 0.6 ns setup and 0.35 ns hold at the tree
     - athwart_bf
     - global route
     - -1.403
     - -60.92
     - -0.071
     - 0
     -
     -
     - 08
   * - Top trial, and 0.6 ns setup margin alone
     - athwart_bf
     - global route
     - -0.910
     - -7.967
     - -0.372
     - 0
     -
     -
     - 08
   * - Top trial, and hold repair on the global routes
     - athwart_bf
     - global route
     - -0.804
     - -7.265
     - -0.226
     - 0
     -
     -
     - 08
   * - Top, make layout on the partition of record 08, before its ECO
     - athwart_bf
     - global route
     - -1.386
     - -5.485
     - -0.327
     - 0
     -
     -
     - 08
   * - Partition, make layout, focus engine in the compressed channel, every register kept
     - bf_part
     - GDS, sign-off FAIL (clocks, record), then with --record
     - -0.439
     - -19.38
     - +0.061
     - 0
     - 0
     - 746,216
     - 08
   * - Top, make layout with long nets buffered, synchronizers in the band, ECO rerouting every net
     - athwart_bf
     - GDS, sign-off OPEN
     - -0.335
     - -1.218
     - -3.695 (shift; at-speed met)
     - 0
     - 0
     - 829,654
     - 08
   * - Partition trial, read pointer copies and arrays mapped in synthesis
     - bf_part
     - global route
     - -0.066
     - -1.145
     - -0.314
     - 0
     -
     -
     - 09
   * - Top trial on record 08's placement, pclk and tck balanced with 59 and 71 root buffers, partitions' clock pins balanced
     - athwart_bf
     - tree stage
     - -0.067
     - -0.082
     - +0.021
     -
     -
     -
     - 09
   * - Release, make signoff at b912ebf, partition
     - bf_part
     - GDS, sign-off FAIL (rtl, record), then OPEN with --record at c20dcd3
     - -0.579
     - -10.73
     - +0.030
     - 0
     - 0
     - 737,777
     - 09
   * - Release, make signoff at b912ebf, top with chains of 130 root buffers
     - athwart_bf
     - detailed route, 403 shorts after 20 iterations, stopped
     - -3.471 (global route, apb_prdata[3])
     - -7.124
     - -0.172
     - 0
     - 403
     -
     - 09
   * - Top from the release's placement at c20dcd3, chains of 24 cells
     - athwart_bf
     - detailed route, 18 markers after 22 iterations, unfinished
     - -0.373 (global route)
     - -1.962
     - -0.161
     - 0
     - 18
     -
     - 09
   * - Top trial A from record 09's placement, chain sites in the strip's free stretch
     - athwart_bf
     - detailed route, 62 markers after 12 iterations, stopped
     - -0.536 (global route)
     -
     - -0.123
     - 16,759 (CUGR wire overflow)
     - 62
     -
     - 10
   * - Top trial B from the macro stage, pins beside the channel, channel mouths empty
     - athwart_bf
     - timing ECO, 41 markers in its antenna round's reroute, stopped
     - -0.329 (global route)
     - -1.531
     - -0.273
     - 15,512 (CUGR wire overflow)
     - 0 (detailed route)
     -
     - 10
   * - Partition with the select copies (trial; the release's partition byte for byte)
     - bf_part
     - GDS, sign-off FAIL (slack, record)
     - -0.822
     - -12.65
     - -0.026
     - 0
     - 0
     - 740,665
     - 10
   * - Partition ECO without buf_1, on the release's routed partition
     - bf_part
     - final (flow's own extraction, no sign-off)
     - -0.213
     - -0.456
     - -0.019
     -
     -
     -
     - 10
   * - Release 1.0, make signoff at b372d32, partition; --record at b588779
     - bf_part
     - GDS, sign-off FAIL, then OPEN with --record
     - -0.822
     - -12.65
     - -0.026
     - 0
     - 0
     - 740,665
     - 10
   * - Release 1.0, make signoff at b372d32, top
     - athwart_bf
     - GDS, sign-off FAIL (antenna, record), open slack, clocks, electrical, levels
     - -0.187
     - -0.187
     - -0.041 (at speed), -0.297 (shift, slow)
     - 15,629 (CUGR wire overflow)
     - 0
     - 829,126
     - 10
   * - Build P: two-round ECO on release 1.0's routed partition
     - bf_part
     - GDS, sign-off FAIL (slack and record on stale rows), open clocks, electrical
     - +0.142
     - 0
     - +0.009
     - 0
     - 0
     - 741,191
     - 11
   * - Build P2: last-fix stage, first form
     - bf_part
     - GDS, sign-off FAIL (slack and clocks on stale rows), open electrical
     - +0.086
     - 0
     - +0.009
     - 0
     - 0
     -
     - 11
   * - Build P3: last-fix stage with driver sizing, --record
     - bf_part
     - GDS, sign-off FAIL (slack)
     - -0.065
     - -0.065
     - +0.027
     - 0
     - 0
     -
     - 11
   * - Build T: top with the new stitching and the two-round ECO, release 1.0's partition views
     - athwart_bf
     - ECO round 2 (flow's own extraction)
     - +0.220
     -
     - -0.002
     - 16,532 (CUGR wire overflow)
     -
     -
     - 11
   * - Build T2: top on build P's views, clock inverter and wire limit
     - athwart_bf
     - global route (stopped in the ECO's first round)
     - -0.257
     -
     - -0.182
     - 16,346 (CUGR wire overflow)
     -
     -
     - 11
   * - Build P5: a second last-fix pass on build P3's result
     - bf_part
     - GDS, sign-off of slack, electrical and clocks only (slack failed)
     - -0.095
     - -0.095
     -
     -
     -
     -
     - 11
   * - Build T, sign-off of slack, clocks, electrical and antenna only
     - athwart_bf
     - GDS (sign-off open on slack, clocks, electrical; antenna passed)
     - -0.061
     - -0.061
     - +0.001
     -
     -
     -
     - 11
   * - Build A: the partition from its floorplan with the reset trees sized up, --record
     - bf_part
     - GDS, sign-off FAIL (slack)
     - -0.111
     - -0.346
     - -0.080
     - 0
     - 0
     - 742,110
     - 12
   * - Build A3: build A's ECO result through the last-fix stage that sizes its buffers and repairs hold, --record
     - bf_part
     - GDS, SIGNOFF PASS (--record and --release)
     - +0.194
     - 0
     - +0.038
     - 0
     - 0
     - 742,286
     - 12
   * - Build T6: top on build A3's views from its floorplan, reset trees sized up
     - athwart_bf
     - ECO round 1 (flow's own extraction; the run went on)
     - -0.897
     -
     - -0.261
     - 16,135 (CUGR wire overflow)
     - 0 (router)
     -
     - 12
   * - Build T6 signed off: top on build A3's views, two-round ECO and last-fix stage, --record
     - athwart_bf
     - GDS, sign-off FAIL (levels; open on slack, clocks, electrical)
     - -0.031
     - -0.031
     - -0.039
     - 16,135 (CUGR wire overflow)
     - 0 (deck); 1 router marker against u_part1's obstruction
     - 839,490
     - 13
   * - make signoff from a fresh clone of 5f68a5b, partition (top stopped in its ECO)
     - bf_part
     - GDS, SIGNOFF PASS (inside make signoff; build A3's database byte for byte)
     - +0.194
     - 0
     - +0.038
     - 0
     - 0
     - 742,286
     - 13
   * - Build T7: top from its power grid with two-cut rail via stacks
     - athwart_bf
     - global route (the run went on)
     - -0.469
     - -0.693
     - -0.126
     - 15,897 (CUGR wire overflow)
     -
     -
     - 13
   * - Build T6b: build T6's ECO result through the last-fix stage with the fast corner's min RC and the splits (stopped)
     - athwart_bf
     - last-fix reroute, not converging (222 shorts, then more)
     - +0.150 (stage's max RC view, before the reroute)
     -
     - +0.100 (stage's min RC view, before the reroute)
     -
     - 222 to 1,043 (router)
     -
     - 13
   * - Build T7 signed off: top with two-cut rail via stacks, two-round ECO and the new last-fix stage, --record
     - athwart_bf
     - GDS, sign-off FAIL (IR 1.0198%; open on fanout of two clock wire buffers)
     - +0.209
     - 0
     - +0.073
     - 15,897 (CUGR wire overflow)
     - 0
     - 837,469
     - 13
   * - Build T7b: T7's ECO result through the last-fix stage with the clock fanout repair, --record
     - athwart_bf
     - GDS, sign-off FAIL (one capacitance pin, 300.3 fF; open on IR 1.0198%)
     - +0.223
     - 0
     - +0.039
     - 15,897 (CUGR wire overflow)
     - 0
     - 837,843
     - 13
   * - Build T8 at global route: four-cut rail via stacks, the stitching with a latch at every crossing
     - athwart_bf
     - global route
     - -0.115
     - -0.246
     - -0.266
     - 16,221 (CUGR wire overflow)
     - -
     - -
     - 14
   * - Build T8 signed off, --record, with build T7b's pending rows in place
     - athwart_bf
     - GDS, sign-off FAIL (only the IR and electrical pending rows, under which nothing fails)
     - 0.000 (a borrowing lockup latch; +0.075 edge-triggered)
     - 0
     - +0.062
     - 16,221 (CUGR wire overflow)
     - 0
     - 838,226
     - 14
   * - Build T8 signed off again, --record, those rows removed
     - athwart_bf
     - GDS, SIGNOFF PASS (30 checks)
     - 0.000 (a borrowing lockup latch; +0.075 edge-triggered)
     - 0
     - +0.062
     - 16,221 (CUGR wire overflow)
     - 0
     - 838,226
     - 14
   * - Release 1.1: make signoff from a fresh clone, then --release
     - bf_part
     - GDS, SIGNOFF PASS in make signoff (30 checks) and --release (30); build A3 byte for byte
     - +0.194
     - 0
     - +0.038
     - -
     - 0
     - -
     - 14
   * - Release 1.1: make signoff from a fresh clone, then --release
     - athwart_bf
     - GDS, SIGNOFF PASS in make signoff (31 checks) and --release (31); build T8 byte for byte
     - 0.000 (a borrowing lockup latch; +0.075 edge-triggered)
     - 0
     - +0.062
     - 16,221 (CUGR wire overflow)
     - 0
     - 838,226
     - 14
   * - Build A3R: release 1.1's partition rebuilt from commit 4770396, sign-off with the power goal
     - bf_part
     - GDS, SIGNOFF OPEN (28 checks passed; the power goal open at 24.851 mW); every figure build A3's
     - +0.194
     - 0
     - +0.038
     - -
     - 0
     - 742,290
     - 15
   * - Build B1: gated RTL and the tree sized for power
     - bf_part
     - timing ECO round 1: its reroute left 5,019 router markers after 10 iterations (stopped); power before the ECO 17.225 mW
     - -0.306
     - -3.531
     - -0.295
     - 0
     - -
     - -
     - 15
   * - Build T9: the top's tree sized for power, gated RTL, on build A3R's views
     - athwart_bf
     - global route
     - -1.867
     - -12.229
     - -4.849
     - 0
     - -
     - -
     - 15
   * - Build B2: the port registers back on the ungated tree
     - bf_part
     - GDS, SIGNOFF FAIL (26 checks passed; clocks: four port_skew items at 0.692 ns against 0.5; goals: the power row to remove, 17.75 mW; record: release 1.1's figures)
     - +0.103
     - 0
     - +0.071
     - 0
     - 0
     - 718,710
     - 15
   * - Build B3: build B2's last-fix stage with the port window against every register's mean
     - bf_part
     - last-fix stage: its reroute at 5,073 router markers after seven iterations when the pass ended it
     -
     -
     -
     - 0
     -
     -
     - 15
   * - Build C1: release 1.1 with the reset, read data and scan_en fixes
     - bf_part
     - GDS; sign-off stopped at 1,101 s with slack (-0.0185 ns, one SRAM read path) and clocks (port window, 139 of 256 registers up to 0.673 ns) failed; its last-fix stage rerunning
     - 0.000
     - 0
     - +0.098
     - 0
     - -
     - -
     - 16
   * - Build C1 trial: the top on the partition's tree-stage views
     - athwart_bf
     - global route
     - -1.423
     - -4.329
     - -0.340
     - 0
     - -
     - -
     - 16
   * - Build C1, the last-fix stage's fourth rerun
     - bf_part
     - GDS, SIGNOFF FAIL (26 checks passed; slack: hold -0.139 ns at smp_data[16], 13 to 22 inputs; clocks and the setup row: pending rows with nothing under them; record)
     - +0.033
     - 0
     - -0.139
     - 0
     - 0
     - 7.5031e+05 (as printed)
     - 17
   * - Build C2: build C1 with the last-fix stage's hold rounds
     - bf_part
     - GDS, SIGNOFF OPEN (28 checks passed; open: the power goal, 25.225 mW)
     - +0.034
     - 0
     - +0.063
     - 0
     - 0
     - 750,309
     - 17
   * - Build C2, top, on build C2's views
     - athwart_bf
     - timing ECO round 1 (figures of the routed layout before it; its setup repair stalled at 68 endpoints behind the borrowing lockup latch; reroute still running)
     - -1.175
     - -12.311
     - -0.243
     - 0
     - -
     - -
     - 17
   * - Build C2, partition, rebuilt from a clean build folder with the quiet case in the bench
     - bf_part
     - GDS, SIGNOFF OPEN (28 checks passed; open: the power goal, 25.225 mW; mutants 93.3%)
     - +0.034
     - 0
     - +0.063
     - 0
     - 0
     - 750,309
     - 18
   * - Build C2, top, rebuilt on the rebuilt partition's views
     - athwart_bf
     - timing ECO round 1 (figures of the routed layout before it; the repair reached 0.000 ns at the borrowing lockup latch in 20 iterations)
     - -1.175
     - -12.311
     - -0.243
     - 0
     - -
     - -
     - 18
   * - Build C2, top, ECO round 1 with every signal net rerouted
     - athwart_bf
     - timing ECO round 1, detailed reroute stopped at iteration 46 (figures of the routed layout before it)
     - -1.175
     - -12.311
     - -0.243
     - 0
     - 4 router markers
     - -
     - 19
   * - Build C2, top, ECO trial rerouting edited nets, diodes moved by legalization
     - athwart_bf
     - timing ECO round 1 (trial)
     - -1.175
     - -12.311
     - -0.243
     - 412 (incremental global route)
     - 6 router markers on net8004
     - -
     - 19
   * - Build C2, top, ECO rerouting edited nets with the other cells locked
     - athwart_bf
     - last-fix stage (ECO rounds routed and extracted: -1.175 and 0.000 ns, hold -0.243 and -0.126 ns)
     - -0.175
     - -0.175
     - -0.056
     - 0
     - no router marker after the ECO
     - -
     - 19
   * - Build C2, top, finished and signed off without a record
     - athwart_bf
     - sign-off (SIGNOFF FAIL: crossings, electrical, record; 151.37 mW)
     - 0.000
     - 0
     - +0.051
     - 0
     - 0
     - 847,670
     - 20
   * - Build C3, partition, delay buffers sized in the last-fix stage
     - bf_part
     - sign-off (SIGNOFF FAIL: one pin at 300.2 fF, record; 24.547 mW)
     - +0.018
     - 0
     - +0.040
     - 0
     - 0
     - 748,790
     - 20
   * - Build C4, partition, with driver checks in the last-fix stage
     - bf_part
     - sign-off with --record (SIGNOFF OPEN, only the power goal; 24.547 mW)
     - +0.018
     - 0
     - +0.040
     - 0
     - 0
     - 748,794
     - 20
   * - Build C3, top, on build C3's partition views
     - athwart_bf
     - detailed route (tree stage first stopped on DPL-0036)
     -
     -
     -
     -
     -
     -
     - 20
   * - Build C5, partition, rebuilt from an empty build folder (commit 16927a7)
     - bf_part
     - sign-off with --record (SIGNOFF OPEN, only the power goal; 24.547 mW)
     - +0.018
     - 0
     - +0.040
     - 0
     - 0
     - 748,794
     - 21
   * - Build C5, top, on build C5's partition views (commit ede1961, 12 threads)
     - athwart_bf
     - global route (detailed route running)
     - -0.351
     - -2.384
     - -0.382
     - 17,042 (CUGR wire overflow)
     -
     -
     - 21
