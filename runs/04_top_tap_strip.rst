Top level: TAP strip and 29.76 um channels
==========================================

The run of record 03 left the top 0.958 ns short at placement and
1.049 ns at global route, all at the TAP pins on the south edge. The TDO
registers change on the falling edge of tck, so trst_n, timed at 45% of the
tck period, and the TDO output budget each leave 2.5 ns from that edge,
while the registers stood 1.8 mm north of their pins:

::

    u_tap/tap_tdo$_DFF_NN0_/RESET_B     23.50   24.55   -1.05 (VIOLATED)
    tap_tdo (output)                    27.25   27.40   -0.15 (VIOLATED)

The same run had channels of 30.24 um between the partitions, over the
30 um limit; the floorplan check let 0.5 um pass, which it no longer does.

Fix
---

The partitions move up by a strip of 30.24 um (eight rows) along the south
edge, and the channels shrink to 29.76 um (62 sites). Global placement
runs as before, and its last step moves the TAP's cells into the strip
between x = 1,500 and 3,100 um, under the channel that holds the TAP pins,
so that resizing buffers their links to the band. The die becomes
4,587.84 x 2,525.04 um (the keep-out's lower edge must stay 60 um above the
partitions' top, now at 1,833.30 um).

A first try put the TAP into 430 um of the strip beside the channel and
sent registers left in channels north: the channel's mouth overflowed
(65 cells) and the APB read-data nets, which rise through the same
channel, detoured to 1.5 pF:

::

    apb_prdata[1] (output)                 10.75   26.60  -15.85 (VIOLATED)

Spreading the TAP over 1,600 um of the strip, and sending registers left
in a channel south into the strip beside their pins, cleared both.

.. image:: athwart_bf_placed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS / TNS
     - Global route WNS / TNS
     - Hold (ideal clock)
     - Overflow
   * - Record 03 (no strip, 30.24 um channels)
     - -0.958 / -2.883
     - -1.049 / -2.415
     - -0.017
     - 0
   * - TAP in 430 um of the strip, channel cells north
     - 0.000 / 0
     - -15.855 / -78.00
     - -0.070
     - 65
   * - TAP over 1,600 um, channel cells south, 29.76 um channels
     - 0.000 / 0
     - 0.000 / 0
     - -0.068
     - 0

The last run (10 threads) has 39,191 placed cells and 671,074 um2 of
standard cells, with tap_tdo at +1.60 ns and the worst core path at
+0.48 ns (line buffer output queue). Below the keep-out the strip carries
37 nets on 144 Metal3 tracks (26%), and the band west of it at most 25% of
its Metal2 tracks. The floorplan check passes on the placed top. No clock
tree, detailed route or IR analysis has been run; hold is with ideal
clocks.
