Top level to global route
=========================

The top follows the partition's derived outline. Four partitions of
1,114.56 x 1,784.16 um stand on the south edge in R0 with 30.24 um
channels, the die is 4,589.28 x 2,487.24 um, and the fuse keep-out covers
(3,671, 1,865) to (4,589, 2,487), 62 um above the partitions. u_part3's
pins end at x 3,600, 71 um west of the keep-out. The band holds the
replica SRAM at x 1,902 and the two line buffers west of the keep-out.
The partition's views come from its placed database (abstract LEF and a
slow, typical and fast timing model, one corner per session).

The first synthesis has 33,831 cells with 2,501 synthesis buffers, 31,329
without (522,894 um2), and 608,636 um2 with 5,907 scan flip-flops. The
normalizer alone is 316,800 um2. The chains stage stitches sixteen top
segments of 369 or 370 flip-flops, each ending in a lockup latch before
its partition segment, with two more latches where a segment passes from
pclk to tck and from tck to clk (18 in all).

.. image:: athwart_bf_placed.png

Power
-----

TopMetal1 and TopMetal2 form a ring in the 20 um margin, TopMetal1 straps
run up the band and channels, and TopMetal2 straps cross the whole die
and meet the partitions' TopMetal1 supply pins by vias. Lines on
TopMetal2 are 4.8 um wide, so TM2.bR does not apply to them. Each rail has
five taps on TopMetal2: VDD at (784, 7), (2,295, 7), (3,805, 7), (8,
1,329) and (8, 1,934), and VSS at (788, 14), (2,295, 14), (3,801, 14),
(15, 1,304) and (15, 1,959). The first grid left the replica's
``VDDARRAY!`` pins unconnected (``PSM-0069``), because they are 19 um tall
and a Metal5 stripe pitch of 25.2 um missed them; the SRAMs' stripes are
now 12.6 um apart, and both supplies pass ``check_power_grid``.

Placement
---------

The first legalization failed on 77 APB and TAP registers
(``DPL-0036``). Global placement had left them in the channels, and on
partitions, where their pins enter from the south edge. The rows in a
channel are 14.88 um wide between the halos, and a scan flip-flop is 16.8
um, so no register fits there. Three fixes were tried:

- A region holding the top's units in the band stopped global placement
  (``GPL-0305``, NaN step): it counts every fixed instance in the die as
  taken inside the region, here 8.85 mm2 against a region of 1.64 mm2.
- A 2.4 um halo round the partitions widened the channel rows to 25 um,
  but the grid's channel repair then failed (``PDN-0179``).
- Soft blockages keep global placement out of the channels, and the
  detailed-placement stage moves registers left in a channel or on a
  partition north, into the strip below the band. This is the flow now.

Constraints
-----------

The top's early sign-off found the registers that take ``psum_data[56]``
and ``psum_data[113]`` unconstrained: each partition ties the top bit of its
19-bit amplitude sums, which never rises, so its timing view has no arc
there. The top holds those pins at 0 by case analysis with that reason.
Global route then showed three over-tight bounds of the flow's own
constraints, each corrected with a reason in the SDC:

::

    u_apb/reg_addr[8]$_DFF_PN0_/D         8.16   10.91   -2.75 (VIOLATED)   APB pins, 9 ns outside, bounded by one core period
    u_apb/apb_prdata[26]$_DFF_PN0_/RESET_B 7.17   10.31   -3.13 (VIOLATED)   presetn through the scan bypass
    u_apb/apb_prdata[9]$_DFF_PN0_/SCE      7.78   10.88   -3.10 (VIOLATED)   scan_en into pclk registers

The APB address and write data, which the clk side samples straight from
the pins after the synchronized request, are now bounded to one pclk
period; presetn is bounded to one pclk period; and in the flow's own SDC
the scan controls and both raw resets, which reach registers through the
scan bypasses only under the tester, have four core periods. In capture
the resets are held off by case analysis.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS / TNS
     - Global route WNS / TNS
     - Hold (ideal clock)
     - Overflow
   * - Registers moved out of channels
     - -3.831 / -114.9
     - -3.129 / -98.54
     - -0.087
     - 0
   * - APB, reset and scan bounds corrected
     - -0.958 / -2.883
     - -1.049 / -2.415
     - -0.017
     - 0

Standard-cell area after placement repair is 670,526 um2, 22.5% of the
core less the macros (79.3% with them). Global route has no overflow; the
strip below the keep-out carries 33 nets on 148 Metal3 tracks (22%), and
the band just west of the keep-out at most 31% (Metal4).

Open
----

The remaining misses are all at the TAP pins, whose registers now stand
1.8 mm north of the pins at (2,297, 0):

::

    u_tap/tap_tdo$_DFF_NN0_/RESET_B     23.50   24.55   -1.05 (VIOLATED)   trst_n at 45% of tck, against the falling edge
    tap_tdo (output)                    27.25   27.40   -0.15 (VIOLATED)
    tap_tdo_en (output)                 27.25   27.36   -0.11 (VIOLATED)

The TDO registers change on the falling edge of tck, so trst_n, timed at
45% of the tck period, leaves them 2.5 ns, and TDO's output budget leaves
2.5 ns from that edge too. Either the TAP registers stand by their pins,
which needs channel rows that take a scan flip-flop and a grid that
passes channel repair with them, or the TAP pins move up to the band. The
normalizer misses by 0.05 ns on two paths. Hold is read with ideal clocks,
and no clock tree or detailed route was run at this level.
