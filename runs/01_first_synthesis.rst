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
