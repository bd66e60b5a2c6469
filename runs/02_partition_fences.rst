Partition placement: units held to their channels
===================================================

The first placed partition met setup at placement and lost it at global
route: the worst slack fell from +0.078 ns to -1.856 ns (TNS -183.8 ns),
with zero overflow. The worst path ran from the compressor's lane select
through its multiplier:

::

     2    0.194    2.469    1.899    4.286 ^ u_compress/_20974_/Y (sg13g2_nor2_1)
     5    0.314    1.623    1.243    6.475 v u_compress/place8000/X (sg13g2_buf_1)
                                    -1.856   slack (VIOLATED)

A 0.2 to 0.3 pF net is a millimetre of wire. The placement picture
(``bf_part_unfenced.png``, 1,223 x 1,958 um outline) shows why: timing-driven
placement spread the rotators (blue) over the north strip, the compressed
channel and the east strip, and the compressor (brown) from the raw channel
up the east strip. The placer's Steiner estimate crosses the SRAM rows, but
the router can only go round them, through the west column or the east
strip, because the SRAMs block Metal1 to Metal4.

.. image:: bf_part_unfenced.png

Fix
---

Each unit is held by an inclusive region to the channel that it serves:
the front ends, the compressor and the raw SRAMs' collars to the raw
channel, the delay generators, rotators and compressed SRAMs' collars to
the compressed channel, and the focus engine and configuration registers
to the north strip. Four traps of the tools shaped the script:

- Regions that covered the whole core stopped global placement
  (``GPL-0301 Utilization inf %``), since it puts no free cell inside a
  region. The upper regions leave out the west column, which takes the port
  registers, the partial sums and repair buffers.
- Global placement takes a region as its bounding box and does not count
  an SRAM inside it as taken, so it put cells on the SRAMs. Each region is
  now the channel alone.
- The legalizer keeps every cell outside a group out of a region, so the
  1,590 buffers that repair added in the channels could not be placed
  (``DPL-0036``). The regions are released after global placement.
- Repair places buffers along a net's route, often over an SRAM, and the
  legalizer moved each to the nearer side, so that 44 nets crossed comp0 or
  raw1 where no track is free (1,676 overflow). The detailed-placement
  stage now moves such a cell to the halo edge that faces its connections,
  and a blockage covers the 22.68 um gap behind raw1 and comp0, which
  reaches either channel only across an SRAM.

The last 122 overflow lay at the pin field and at the north-east corner of
the compressed channel, with the stock layer adjustments of the detailed
routing note (0.65 on Metal2, 0.5 on Metal3). With 0.3 on both, as the
track-fix note gives, and the clock net (4,200 sinks, no tree yet) left to
the tree, global route has no overflow.

.. image:: bf_part_fenced.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Placement WNS / TNS
     - Global route WNS / TNS
     - Hold (ideal clock)
     - Overflow
   * - Unfenced, LANES = 2
     - 1,223 x 1,958
     - +0.078 / 0
     - -1.856 / -183.8
     - -0.051
     - 0
   * - Fenced, buffers left on SRAMs
     - 1,105 x 1,769
     - -0.080 / -0.316
     - not judged
     - +0.049
     - 1,676
   * - Buffers moved off SRAMs, gap blocked
     - 1,105 x 1,769
     - -0.156 / -1.862
     - -0.718 / -17.55
     - -0.334
     - 122
   * - Layer adjustments 0.3, clock left out
     - 1,105 x 1,769
     - -0.156 / -1.862
     - -0.811 / -31.87
     - -0.350
     - 0
   * - Setup repaired with 0.3 ns in hand
     - 1,105 x 1,769
     - met / 0
     - -0.470 / -15.97
     - -0.350
     - 0
   * - Only cells on an SRAM itself moved (final)
     - 1,105 x 1,769
     - met / 0
     - -0.534 / -20.03
     - +0.002
     - 0

Times are in ns at the slow corner with ideal clocks; the fenced runs are
at LANES = 1. Standard-cell area after placement repair is 662,696 um2,
48.9% of the core less the SRAMs by the plan's definition (53% is the
target for the final layout).

The west column, cut beside each SRAM, on the final run:

::

    == west column, x 4.8 to 155.04
      cut at 590.9 um, Metal2: 87 nets on 312 tracks, 28%
      cut at 590.9 um, Metal4: 119 nets on 312 tracks, 38%
      cut at 806.3 um, Metal2: 62 nets on 312 tracks, 20%
      cut at 806.3 um, Metal4: 113 nets on 312 tracks, 36%
      cut at 1430.0 um, Metal2: 137 nets on 312 tracks, 44%
      cut at 1430.0 um, Metal4: 182 nets on 312 tracks, 58%

Beside comp1 the column carries the focus engine's segment values to the
delay generators and the broadcast and samples to the raw channel, and
Metal4 there is just under the 60% budget (182 of 312 tracks). The east
strip carries at most 26% on any layer.

The placement lost 0.65 ns of setup on the way to global route, where
repair is slow, so the placement repair now keeps 0.3 ns in hand. That
took the worst slack at global route from -0.811 ns to -0.470 ns at the
same area. The final run moves only the cells that stand on an SRAM
itself, and leaves those in a halo to the legalizer, which keeps hold
buffers beside their flip-flops (hold +0.002 ns against -0.350 ns) at
-0.534 ns of setup.

Open
----

The worst paths at global route are inside the focus engine. On the
first fenced run, 33 cells ran from ``u_focus/element`` to
``u_focus/magnitude`` (-0.811 ns); on the final one, 39 cells run from
``u_focus/anchor_delay`` to ``u_focus/g_channel[1].step_stored`` (-0.534
ns), the forward-difference set-up computed from the anchors in one
cycle. Both are logic depth, not wire: no net on them is over 0.09 pF. A
register stage in those paths of ``bf_focus`` is the fix. Hold is read with
ideal clocks and is repaired again after the clock tree. Detailed routing
was not run.
