First synthesis and the partition outline
=========================================

The first synthesis of each level sets the outline. Both levels are
synthesized by OpenROAD-flow-scripts (Yosys with read_slang, ABC_AREA = 1,
mapped at the slow corner for 8.51 ns). The partition is hierarchical, and
the top keeps ``bf_part`` as a black box. The synthesis buffers that ABC
inserts are removed at the floorplan (the plan's REMOVE_ABC_BUFFERS), and
every flip-flop is then replaced by its scan twin.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells with buffers
     - ABC buffers
     - Cells without
     - Area without buffers
     - Area after scan
     - Scan flip-flops
   * - ``bf_part``, LANES = 2
     - 49,722
     - 3,604
     - 46,118
     - 604,172 um2
     - 669,228 um2
     - 4,482
   * - ``bf_part``, LANES = 1
     - 43,643
     - 3,182
     - 40,461
     - 536,801 um2
     - 597,561 um2
     - 4,186
   * - ``athwart_bf``, LANES = 1
     - 33,831
     - 2,501
     - 31,329
     - 522,894 um2
     - 608,636 um2
     - 5,907

Standard cells only; the four 512x64 SRAMs (600,410 um2) and, at the top,
the three SRAMs and the four partitions are not counted. The largest units
of the partition at LANES = 1 are the focus engine (120,600 um2 with 1,274
flip-flops), the two rotators (100,000 um2 each) and the compressor. At
the top, the normalizer alone is 316,800 um2 with 2,440 flip-flops.

Outline
-------

The plan's 53% is standard-cell area over the core less the SRAMs, held on
the final layout. Repair, the clock tree and hold buffers add about 20%
(placement alone added 11% on the first layout, below), so the core is

    1.2 x 597,561 / 0.53 + 600,410 = 1,953,400 um2

At 1:1.6 with the long side north to south that is 1,105 x 1,768 um,
rounded to 2,302 sites by 468 rows (1,104.96 x 1,769.04 um). The plan
assumed about 950 x 1,520 um. The partition is therefore 16% wider and
taller, and the top's die follows it: four partitions with 30.24 um
channels and 20 um margins make 4,589 um, and the fuse keep-out's 60 um
clearance above the partitions makes 2,487 um, against the plan's 3,970 x
2,210 um.

The first outline, 1,223 x 1,958 um, had been derived the same way from
the LANES = 2 netlist (669,228 um2); the revision above follows the change
to LANES = 1.

Units alone
-----------

Before the levels, each unit was synthesized alone with Yosys (read_slang,
synth -flatten, abc -D 8510 against the slow Liberty) to measure the
arithmetic that the design review's R2 questioned. Cells count every
mapped cell; each SRAM counts as one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - bf_compress, LANES = 1
     - 5,609
     - 514
   * - bf_compress, LANES = 2
     - 10,915
     - 876
   * - bf_compress, LANES = 4
     - 20,746
     - 1,446
   * - bf_rotate (one channel, direct four-product form)
     - 6,300
     - 346
   * - bf_frontend (one channel)
     - 2,035
     - 311
   * - bf_focus (segment queue of 16)
     - 7,761
     - 2,792
   * - bf_delay
     - 608
     - 103
   * - bf_psum
     - 713
     - 218
   * - bf_part, LANES = 1, 2, 4
     - 30,545 / 35,933 / 45,703
     -
   * - bf_normalize
     - 17,193
     - 2,440
   * - bf_combine
     - 1,796
     - 125
   * - bf_linebuf
     - 1,079
     - 344
   * - bf_apb, bf_tap, bf_mbist
     - 166, 245, 238
     - 131, 87, 68
   * - athwart_bf without the partitions
     - 26,203
     -

A compressor lane costs about 5,050 cells against the plan's 3,500, and a
rotator 6,300 against 3,500. The three-multiplier form of the rotation was
larger and slower than the direct form at 8.51 ns (8,346 cells, -1.92 ns),
so the direct form with Booth digits of the table constants is used. The
focus queue was then cut from 16 segments to 4 (3 or 4 are in use at
32-pixel lines), which saves about 2,200 cells per partition.

LANES is set to 1. Every setting is above the planned 84,000 placed cells
(about 4 x 48,700 + 39,200 at LANES = 1), and the smallest is nearest. The
design is neither padded nor cut; the specification's size table is
replaced by these counts.
