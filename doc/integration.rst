Athwart-BF integration notes
============================

``athwart_bf`` is a hard block of 4,587.84 x 2,525.04 um in IHP SG13G2. It
contains the four copies of the partition ``bf_part`` along its south edge,
19 SRAM macros and its own power grid, and it is placed on the chip as one
macro. These notes give what you need to place, connect, time and test it.
What the block does is in the Athwart-BF specification, and its ports and
registers in the Athwart-BF interface.

Both levels are signed off on layouts of their own builds: the
partition's build A3 (run record 12) and the top's build T8 (run record
14), each SIGNOFF PASS; no release holds them yet. Figures that name run
record 14 come from build T8 with build A3, whose hand-off views were
built by ``make handoff-partition handoff-top`` and passed their checks
(run record 14). Figures that name release 1.0 (run record 10) come from
that release's layouts, whose open items stand in the Athwart-BF README;
build T8 keeps its floorplan, pins, supply taps and partition placement.

Hand-off views
--------------

``make handoff`` copies the partition's views to build/handoff/bf_part/
and writes the top's into build/handoff/athwart_bf/, where each view is
checked as it is made (see "How the views were checked"). To build the
views of another run, give its result folders, for example
``make handoff-top HANDOFF_TOP_SOURCE=RUN/athwart_bf
HANDOFF_PARTITION_SOURCE=RUN/bf_part HANDOFF=OUT``.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/handoff/athwart_bf/
     - Made from
   * - Layout
     - athwart_bf.gds
     - The top's GDS, with the partitions' and SRAMs' layouts inside
   * - Abstract
     - athwart_bf.lef
     - ``write_abstract_lef`` on the routed top, with the fuse keep-out
       added as an obstruction
   * - Timing model
     - athwart_bf_slow.lib, athwart_bf_typ.lib, athwart_bf_fast.lib
     - ``write_timing_model`` on the routed top, one corner per session,
       from the func mode's SDC less its input drivers
   * - Netlist
     - athwart_bf.v, bf_part.v
     - The final netlists of both levels; the top instantiates ``bf_part``
       four times
   * - Parasitics
     - athwart_bf_slow.spef, athwart_bf_typ.spef, athwart_bf_fast.spef
     - One extraction of the routed top with the platform's rules (nominal),
       its capacitance scaled by 1.12 for the slow corner and 0.88 for the
       fast one
   * - Constraints
     - constraints/athwart_bf_MODE.sdc for func, shift, capture, mbist and tap
     - Each mode's constraint files as sign-off reads them, written out by
       ``write_sdc`` with every variable and reference resolved
   * - Pin tables
     - athwart_bf_pins.rst, athwart_bf_pin_groups.rst
     - ``scripts/views/pin_table.tcl`` from the LEF

The partition's own views (GDS, LEF, Liberty of three corners, netlist,
nominal SPEF and its SDC files) are in build/handoff/bf_part/, and the scan
chain definitions of both levels in build/handoff/chains/. The corners are
the kit's: slow 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and
-40 C (the SRAMs' fast view is at -55 C).

Outline and pins
----------------

The block's origin is the south-west corner of its die. Every
signal pin is 0.2 um wide and 0.72 um deep, on the die edge. The table
below gathers the groups that ``scripts/views/pin_table.tcl`` writes from
the abstract into athwart_bf_pin_groups.rst, and athwart_bf_pins.rst lists
every pin with its position. Positions run along the edge, x on the south
edge and y on the west and east edges.

.. list-table:: Pin groups of athwart_bf (release 1.0, run record 10)
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layers
     - Span along the edge (um)
   * - ``smp_data[95:0]``, ``smp_valid``, ``smp_first``
     - input
     - west
     - Metal3, Metal5
     - 1935.78 to 2000.46
   * - ``axis_tdata[31:0]``, ``axis_tvalid``, ``axis_tlast``, ``axis_tuser``
     - output
     - east
     - Metal3
     - 1843.38 to 1872.78
   * - ``axis_tready``
     - input
     - east
     - Metal3
     - 1856.82
   * - ``pclk``, ``presetn``, ``apb_paddr[11:0]``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - input
     - south
     - Metal2, Metal4
     - 1136.16 to 1163.04
   * - ``clk``, ``rst_n``
     - input
     - south
     - Metal2
     - 2353.44, 2354.40
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - output
     - south
     - Metal2
     - 2314.08 to 2352.48
   * - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``
     - input
     - south
     - Metal2
     - 2319.84 to 2337.12
   * - ``tap_tdo``, ``tap_tdo_en``
     - output
     - south
     - Metal2
     - 2317.92, 2343.84
   * - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``
     - input
     - south
     - Metal2
     - 3424.80 to 3447.84
   * - ``scan_out[15:0]``
     - output
     - south
     - Metal2, Metal4
     - 3424.80 to 3451.68

The APB write side stands in the channel between u_part0 and u_part1 and
the scan ports in the one between u_part2 and u_part3; the clock, reset,
APB read side and TAP stand in the strip just east of the channel between
u_part1 and u_part2 (x 2,314 to 2,355 um), and the lowest 60.48 um of each
channel holds no cell. The samples enter the north band on the west edge,
and the image leaves on the east edge in the strip between the partitions
and the fuse keep-out.

Fuse keep-out
-------------

The chip's fuse bank takes the block's north-east corner, a fifth of the
width by a quarter of the height: x from 3,670.272 to 4,587.84 um and y from
1,893.78 to 2,525.04 um (917.57 x 631.26 um). The block has no cells and no
wires below TopMetal2 there; its TopMetal2 supply straps cross it. The LEF
obstructs Metal1 to TopMetal2 over the whole die, so no chip wire crosses
the block, and it repeats the keep-out as an obstruction of its own on
Metal1 to TopMetal1.

Power
-----

The block is fed through five taps per rail on TopMetal2, inside the die
margin, three on the south edge and two on the west. They are the LEF's
VDD and VSS pins. Connect every tap; the block's IR-drop figures assume
ideal supplies at all ten.

.. list-table:: Supply taps in release 1.0's abstract (run record 10)
   :header-rows: 1

   * - Rail
     - Edge
     - Centre (um)
     - Size (um)
   * - VDD
     - south
     - (2293.92, 6.70), (3438.10, 6.70), (4353.445, 6.70)
     - 40 x 4.8
   * - VSS
     - south
     - (2293.92, 13.50), (3434.70, 13.50), (4347.325, 13.50)
     - 40 x 4.8
   * - VDD
     - west
     - (25.56, 1329.30), (25.56, 1984.50)
     - 40 x 16
   * - VSS
     - west
     - (32.36, 1354.50), (32.36, 1959.30)
     - 40 x 16

The specification allows a static drop of 2% per rail at 1.25 times the
power of back-to-back compression and beamforming, which is 1.6% at that
power. It is shared as 1.0% for the top's grid and 0.6% inside a partition,
since the drops of the two levels add. The drop from the chip's pads to the
taps is outside this budget.

.. list-table:: Static IR drop at the workload's power (builds T8 and A3, run records 14 and 12, estimates)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - athwart_bf grid
     - 1.0%
     - 0.974% (11.7 mV)
     - 0.797% (9.6 mV)
   * - bf_part grid
     - 0.6%
     - 0.0785% (0.9 mV)
     - 0.066% (0.8 mV)
   * - Both levels
     - 1.6%
     - 1.053%
     - 0.863%

The figures are the worst drop per rail in the sign-off runs of build T8
and build A3, and the last row adds them. The top's worst point on both
rails lies over u_part3, near (4,000, 941) um. The workload draws 147.97
mW at the typical corner, 102.93 mW of it in macros: the four partitions,
each counted with the 24.85 mW of the partition's own sign-off run, and
the top's three SRAMs. The top's cell rails reach its TopMetal1 straps
through via stacks four cuts wide; with two cuts, build T7's channel rows
read 1.0198% (run record 14).

Routing layers
--------------

The top routes its signals on Metal2 to TopMetal1 and its grid on Metal5,
TopMetal1 and TopMetal2. Inside the partitions signals use Metal1 to
Metal5, and their grid Metal5 and TopMetal1. TopMetal2 carries power alone.
The table gives the centre-line length of every routed net of the top but
VDD and VSS, clock and scan nets included.

.. list-table:: The top's signal wiring, measured on build T8's routed top (run record 14)
   :header-rows: 1

   * - Layer
     - Wire length (mm)
   * - Metal1
     - 0
   * - Metal2
     - 501.9
   * - Metal3
     - 1,193.6
   * - Metal4
     - 1,037.5
   * - Metal5
     - 1,264.5
   * - TopMetal1
     - 8.3
   * - TopMetal2
     - 0 (supply straps only)
   * - Total
     - 4,005.8

Clocks
------

clk, pclk and tck are asynchronous to each other, and pclk and tck may run
at or below 50 MHz and 20 MHz. Every crossing inside the
block goes through a two-flop synchronizer or is held data qualified by
one. In scan shift the tester drives all three from one 25 MHz source, in
phase. The SDC sets 250 ps of setup and 50 ps of hold uncertainty and 5% OCV
derates in every mode, and propagates the clocks through the block's trees.

.. list-table:: Clocks and their insertion delay in build T8's Liberty views (run record 14)
   :header-rows: 1

   * - Clock
     - Period
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - clk
     - 8.51 ns, 40 ns in shift
     - 2.44 to 6.02
     - 1.57 to 3.96
     - 1.08 to 2.75
   * - pclk
     - 20 ns, 40 ns in shift
     - 5.75 to 6.22
     - 3.62 to 3.90
     - 2.48 to 2.62
   * - tck
     - 50 ns, 40 ns in shift
     - 6.08 to 6.26
     - 3.78 to 3.87
     - 2.50 to 2.58

Each range runs from the shortest to the longest path of the clock's tree,
from its port to a register or a partition's clock pin, over both edges,
as the minimum and maximum clock tree path arcs of the Liberty views give
it. The shortest clk paths end at the partitions' clock pins, behind which
the partition's own tree adds 2.11 to 3.29 ns at the slow corner (1.36 to
2.12 ns typical, 0.95 to 1.44 ns fast, from build A3's Liberty views).
The tree stage delays each partition's clock pin by a chain of root
buffers until the partition's registers meet the top registers' mean
arrival.

In build T8's views clk's latest rising-edge arc is 5.83 ns at the slow
corner, as the hand-off session times it. Note that for clk the latest rising-edge arc of release 1.0's views
(2.58 ns slow, 1.81 ns typical, 1.35 ns fast) is wrong: write_timing_model
counted only the partitions' clock pins into it, while the registers and
SRAMs of the top reach 5.73 ns at the slow corner without derates. The
table's upper ends for clk are the falling-edge arcs; use them for both
edges with release 1.0's views. The hand-off step that writes the Liberty
views now times every clock tree path in its own session, without
derates, and writes that value wherever the model's differs by more than
1 ps. On release 1.0's slow view, run again by hand, only this one value
of the 16 differed: it became 5.73 ns, and the other 15 matched to 0.01 ps
(run record 12). The Liberty check compares each clock tree path arc as
well (below).

The tree stage also delays pclk and tck at their roots, by chains of delay
cells and root buffers, until their registers' mean arrival meets clk's
mean arrival at the clk-domain registers that take their data, because
scan shift drives the three clocks in phase and times them as one. The
table includes these chains, so pclk's and tck's insertion delay is
about as long as clk's longest path (longer at the slow corner, within
0.2 ns of it at the others), and the chip's clock tree must allow for it
at the APB and TAP ports as it does for clk.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Note
   * - rst_n
     - clk
     - 16 clk cycles (136 ns) and 3 pclk cycles
     - Asserted asynchronously, released through a two-flop synchronizer in
       the top and one in each partition
   * - presetn
     - pclk
     - 4 pclk cycles (80 ns)
     - Asserted asynchronously, released through a two-flop synchronizer;
       apb_pready stays low until it releases
   * - trst_n
     - tck
     - 2 tck cycles (100 ns)
     - Resets the TAP directly; hold tap_tms high while trst_n rises

Port budgets
------------

Budgets are the time outside the block, from the launching clock edge,
and count from the clock pin of the block's register nearest the clock's
mean arrival, which each SDC names (``-reference_pin``). Minimum delays are
0 ns on every port. The SDC also puts a sg13g2_buf_4 driver on every input
and 10 fF on every output, which you replace by the chip's own.

.. list-table:: Maximum input and output delay by mode (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - func, mbist, tap
     - capture
     - shift
   * - ``smp_*`` (in)
     - clk
     - 3.4
     - 3.4
     - 3.4
   * - ``axis_tready`` (in), ``axis_t*`` (out)
     - clk
     - 4.3
     - 4.3
     - 4.3
   * - APB inputs, APB outputs and ``irq``
     - pclk
     - 9.0
     - 9.0
     - 18.0
   * - ``tap_tms``, ``tap_tdi``, ``trst_n`` (in), ``tap_tdo``, ``tap_tdo_en`` (out)
     - tck
     - 22.5
     - 22.5
     - 18.0
   * - ``scan_en``
     - clk
     - held at 0
     - held at 0
     - 18.0
   * - ``scan_mode``
     - clk
     - held at 0
     - held at 1
     - held at 1
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - clk
     - 18.0 over four core cycles
     - 18.0 over four core cycles
     - 18.0
   * - ``rst_n``
     - clk
     - 8.51 ns from the pin, no hold check
     - held at 1
     - 18.0
   * - ``presetn``
     - pclk
     - 20 ns from the pin, no hold check
     - held at 1
     - 18.0

In shift, scan_en reaches the TAP's falling-edge TDO registers within the
2 ns that remain of the half cycle.

APB address, write data and direction are taken by the clk side as held
data, bounded to 20 ns from the pins, and every other crossing to one core
period, each without a hold check.

Test
----

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
     - What runs
   * - func
     - 0
     - 0
     - clk 8.51 ns, pclk 20 ns, tck 50 ns
     - Normal operation, TAP instruction at IDCODE
   * - shift
     - 1
     - 1
     - all three at 40 ns, in phase
     - Every flip-flop shifts in its chain
   * - capture
     - 1
     - 0
     - as in func
     - Launch and capture at each clock's own period, resets held off
   * - mbist
     - 0
     - 0
     - as in func
     - March C- on all 19 SRAMs through their BIST ports
   * - tap
     - 0
     - 0
     - as in func
     - TAP data registers selected for shift

There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each a segment
of the top followed by a segment of one partition. A lockup latch on the
launching tree follows wherever a chain passes between the registers of
two clock trees: sg13g2_dllrq_1 (open while its clock is low) before a
rising-edge register, sg13g2_dlhrq_1 (open while high) before a
falling-edge one, the tck registers u_tap/tap_tdo and tap_tdo_en. Builds
up to run record 13's T7 were stitched without the latch before
u_tap/tap_tdo, which the final check fails; build T8 has it, and its 16
chains flush by their definitions on its final netlists (run record 14).
The chain
definitions are in build/handoff/chains/, in the format that the Athwart-BF
interface gives in its section "Scan chain file".

.. list-table:: Scan chains of release 1.0 (run record 10) and build T8 (run record 14), the same lengths and latches
   :header-rows: 1

   * - Level
     - Chains
     - Length (shift cycles)
     - Lockup latches
   * - athwart_bf
     - 16
     - 1,473 to 1,475
     - 18 at the top: 3 in chain 0, 1 before the partition port in each
       other chain
   * - bf_part
     - 4
     - 1,103 to 1,104
     - none

Release 1.0 was stitched before the same-edge rule and holds one latch
more than the rule gives, between a pclk register and the falling-edge
register u_tap/tap_tdo in chain 0. That chain therefore shifts in 1,474
cycles on release 1.0's placed netlists, where its definition states
1,475, and its cells read wrong from u_tap/tap_tdo (position 46) on.
``scripts/check_scan_paths.tcl`` proves that each top scan_in port reaches
only chain starts and each scan_out port is driven by a chain end that
loads nothing else, and it passed on release 1.0's final top (69 items)
and final partition (8 items). The at-speed modes rely on this when they
give the chain ports four core cycles (see "Port budgets"). While
scan_mode is high every SRAM is held idle, so the SRAMs are tested by
MBIST alone and their read data is unknown to a scan pattern. After any
shift, apply rst_n, presetn and trst_n at their minimum lengths before
functional use.

MBIST is run through the TAP. The Athwart-BF interface gives the TAP's
registers in its section "TAP registers", and the whole sequence of a run,
with tap_tms and tap_tdi for every tck cycle and the tap_tdo that comes
back, in its section "MBIST through the TAP". Load MBIST_CTRL (instruction
0x8) with START, then read MBIST_STATUS (0x9) until DONE. The whole
sequence, from the start of the load to the end of the read that first
shows DONE, took 5,590 core cycles on release 1.0's final netlists of both
levels (run record 10), and the same on build T8's with build A3's (run
record 14). The TAP's 87 registers are scan cells on tck, all
in chain 0 of release 1.0's definitions, so reset the TAP with trst_n
after a scan test and before a run. A run overwrites the replica table, so
software must reload it and set CTRL.REPLICA_READY before the next shot.
IDCODE reads 0x1A7BF001 with a manufacturer field of zero, which the chip
replaces.

The timing model
----------------

The Liberty views describe the block at its ports for the func mode, with
scan_mode and scan_en held at 0, so those two ports carry no arcs, nor do
apb_paddr[1:0] and apb_penable, which the block does not read. Use the
netlist, SPEF and each mode's SDC to time the test modes.

- Arcs are nominal at their corner. They hold no OCV derate and no clock
  uncertainty, which your own constraints add.
- Setup and hold values are single numbers at an ideal input slew.
  Clock-to-output tables are indexed by the total capacitance of the
  output net, and each output pin's capacitance is the block's own wire
  to that pin, which the tool adds to your load.
- There is one clock-to-output table per arc, the latest path. For hold
  on the block's outputs use the netlist and SPEF.
- The crossing bounds and the multicycle paths of the SDC are not in the
  model. The APB address, write data and direction carry arcs to clk,
  whose registers take them as held data; constrain them as the SDC does.
- rst_n and presetn carry only a setup arc, for their release, and trst_n
  arcs against both edges of tck, since the TDO registers change on its
  falling edge.
- Each clock has its insertion delay as minimum and maximum clock tree
  path arcs. VDD and VSS are supply pins.

Estimates
---------

These figures rest on abstract or typical-only models and are estimates:

- The top's Liberty views and every top-level timing figure rest on the
  partition's abstract Liberty, written from its routed database, in place
  of its netlist. Arcs whose paths run through a partition (the chain ends
  at scan_out, rst_n) are as good as that abstract. From run record 11 on
  the partition's Liberty is written with scan_mode at 0, so its rst_n arc
  reaches only the reset synchronizer. The path from rst_n through the
  synchronizers' scan bypass in shift is then timed by the flat timing of
  both netlists alone.
- Power and IR drop are at the typical corner alone, with the SRAMs'
  typical Liberty power and each partition counted with the power of its
  own sign-off run (24.83 mW in release 1.0, 24.85 mW in build A3).
- The slow and fast SPEF scale the nominal extraction's capacitance and
  keep its resistance, because the platform's rules are nominal only.
- The partition's SPEF in build/handoff/bf_part/ is nominal only.

The SRAMs' timing views are the kit's, at all three corners.

How the views were checked
--------------------------

Each check below runs as its view is made, and ``make handoff-top`` fails
if one fails. Each has a self-test that feeds it broken copies of its view
and must see every one fail. The results are those of release 1.0's views
(run record 10). Release 1.0's hand-off stopped at the self-test of the
SDC check (below), and the abstract, Liberty and pin views were then made
by their own make targets, each with its check and self-test. On build
T8's views with build A3's (run record 14, ``make handoff-partition
handoff-top``) every check and self-test passes: SPEF of three corners
(self-test 2 of 2), the SDC of all five modes timing as the modes' own
files (2 of 2), the LEF with 262 ports on their edges (9 of 9), and the
Liberty of three corners, 848 values within 20 ps, the largest
difference 1.9 ps, clock tree paths included (8 of 8).

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Release 1.0
     - Broken copies that fail
   * - LEF (``scripts/views/check_lef.tcl``)
     - Every port of the routed database is a LEF pin of the same direction
       and use, on the same layer and edge, with the same rectangle within
       0.005 um. The size equals the die, and the obstructions cover the
       fuse keep-out on Metal1 to TopMetal1.
     - Pass: 260 signal pins and 10 supply taps
     - A pin moved by 1 um, moved to another edge, on another layer or
       left out, a supply tap left out, the size 1 um short, the keep-out
       uncovered on Metal3, an unknown statement
   * - Liberty (``scripts/views/check_liberty.tcl``)
     - The routed top is timed in openroad at the view's corner with its
       SPEF and the func SDC, less port budgets, drivers, derates,
       uncertainty, path delay bounds and multicycle paths, one clock at a
       time. For every data input, the largest setup and hold value of
       each data edge and clock edge over its endpoints, and for every
       output the latest clock-to-output of each edge at 10 fF, must equal
       the Liberty's value within 20 ps (the table read at the pin's
       capacitance plus 10 fF). Each clock port's minimum and maximum clock
       tree path of each edge, positive and negative unate, must equal
       the earliest and latest arrival of its clock at the register and
       macro clock pins within 20 ps. An arc that either side lacks fails.
       Release 1.0's views were checked before the clock tree paths were
       compared; run by hand since, release 1.0's slow view fails on
       clk's latest rising-edge path (2.58 ns against 5.73 ns) and the
       rewritten one passes (run record 12).
     - Pass: 833 values at each corner, largest difference 1.7 ps (slow), 1.6 ps (typical), 1.6 ps (fast)
     - A setup value 0.1 ns high, a clock-to-output table 50 ps high, a
       hold arc left out, an output's capacitance zeroed, clk's latest
       rising-edge clock tree path 0.1 ns low (added since release 1.0;
       8 of 8 cases as expected on the rewritten slow view, run by hand,
       run record 12), an unknown statement, the typical view read at the
       slow corner
   * - SPEF (``scripts/views/check_spef.tcl``)
     - Each corner's file annotates the hand-off netlist in OpenSTA, every
       driver with a load, and its capacitance is 1.12 (slow) or 0.88 (fast)
       times the typical file's, net by net, within 0.2%.
     - Pass: 46,776 nets; the 306 drivers without parasitics drive nothing
     - A loaded net left out of the slow file, the typical file given as
       the slow one
   * - SDC (``scripts/views/check_sdc.tcl``)
     - Each mode is timed on the routed top at all three corners, once from
       its own constraint files and once from its hand-off SDC. The worst
       slack and total negative slack of setup and hold, and the slack at
       every endpoint within 0.3 ns of setup slack or 0.1 ns of hold
       slack, must agree within 1.1 ps.
     - Pass in every mode, for example 2 failing endpoints alike in func.
       Release 1.0's check compared failing endpoints only.
     - The sample input budget raised to 12 ns. The copy with clk's setup
       uncertainty lowered to 0.1 ns passed release 1.0's check, since the
       one failing setup path (rst_n into u_part0) is a maximum delay from
       a port, so that self-test failed. The check now compares the
       endpoints within the window for this reason.
   * - GDS, netlists
     - Byte for byte the same as the run's files.
     - equal
     -

Not checked: the GDS against the LEF (sign-off's DRC and LVS judge the
layout), the netlists against each other beyond sign-off's equivalence
checks, the Liberty's clock insertion delay and output slew tables, and
the partition's views, which its own flow writes.
