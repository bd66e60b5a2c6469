Fourth pass: closing by cause
=============================

This pass takes the misses of record 07 class by class, each to the cause
that its report shows, builds both levels again with ``make layout`` and
runs ``signoff run`` on both. Trials were judged at global route on the top
and at placement or global route on the partition before the full runs.

Partition changes
-----------------

Synthesis keeps every register. The partition's synthesis now runs the
same hook as the top's, which marks every register to be kept once the
processes are elaborated. Record 07's comparison with the RTL had found 4
RTL registers without a partner in the netlist.

Focus engine beside the delay generators. Record 07's worst setup path ran
from u_focus/read_pointer through the focus engine's queue read into
g_channel[1].u_delay, -0.431 ns. Its last gate drove 194 fF with a slew of
2.48 ns: the focus engine sat in the north strip beyond comp1, and the
delay generators in the compressed channel below it, so every queue read
crossed the SRAM. comp1 now stands against the north edge, the north strip
is gone, and the focus engine shares the compressed channel with the
delay generators and rotators (334,193 um2 of cells in 641,571 um2, 52%).
The configuration registers are free and settle in the west column by the
pins. At global route the worst path is inside the focus engine's square
root (-0.435 ns before repair, -0.233 ns after), and no focus-to-delay path
is among the worst.

Clock wires across SRAMs. The 319 ps clock-pin slew of record 07 was on 7
registers of the u_raw0 collar that hung directly on a branch net of the
register tree: the tree builder put level-5 branch points in the compressed
channel and drove leaves in the raw channel from them, across raw1 and
comp0, over wires of up to 1,070 um. After the tree is built, clock wires
longer than 300 um are now buffered (repair_clock_nets, 56 buffers on 33
nets in a trial on the placed partition).

Slew behind hold buffers. The 2.05 ns slew at u_comp1's A_DIN[34] came
after a chain of hold buffers on a net that ran up the west column; hold
repair does not keep slew limits. Slew is repaired again after hold, at the
tree and in the ECO. The same net now reaches comp1's pins from the
compressed channel, since comp1 faces it.

Clock fanout. The split of clock buffers over fanout 8, which the top has
run before global route since record 07, now runs at the partition too
(record 07 left clkbuf_0_u_psum/port_clk with 16 sinks).

Antenna values in the abstract. The partition's abstract LEF now carries
ANTENNAGATEAREA on each input pin (the sum of the gate areas that the pin's
net reaches inside the partition, with the partition's own diodes as
ANTENNADIFFAREA) and ANTENNADIFFAREA on each output pin, written by a
generator that fails on a pin it cannot account for. On record 07's top
wiring, OpenROAD's check_antennas then finds 18 nets over the limit instead
of 11: the same 11 and 7 partition inputs on Metal4 (worst 581.6 at
u_part2/smp_data[21]). The top's own antenna repair sees them from this
pass on. OpenROAD ignores ANTENNAPARTIALMETALAREA on a macro pin, so metal
inside the partition is not counted at the top.

Top changes
-----------

Core reset and APB request synchronizers in the band. In record 07 the core
reset synchronizer stood in the south strip by rst_n, and its stage2 drove
859 recovery endpoints over a 1.36 pF net that the router detoured round
the channels (recovery -2.06 ns, and setup -3.40 ns into a partial-sum
clock gate's enable). The APB request synchronizer's first stage stood in
the strip too, 2 mm from its second stage, with a clock slew of 398 ps.
Both now move after global placement into a 60 um box in the band above
the APB pins' channel. A placement region could not hold them: global
placement counts a region as taken for every other cell, and for a box
small enough to hold 9 cells it diverged (GPL-0304). The clk-domain
registers of u_apb (address, data and response registers) were already in
the band; only the pclk side stays in the strip.

Long nets buffered before routing. Placement repair now buffers nets every
600 um and keeps a fifth of each slew and capacitance limit in hand. At
global route on this pass's first placement, the core reset's root (a
nand2_2) drove 1.18 pF and u_apb's response data 0.98 pF, which placement's
Steiner estimates had kept under the limits. With the new repair the same
placement routed without overflow and the worst paths moved into the
band's combine logic:

.. list-table::
   :header-rows: 1

   * - Top trial at global route
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - synchronizers in the band, stock repair
     - -1.959
     - -9.37
     - -0.297
     - 0
   * - and long nets buffered every 600 um
     - -0.821
     - -7.90
     - -0.322
     - 0
   * - and margins of 0.6 ns setup, 0.35 ns hold at the tree
     - -1.403
     - -60.92
     - -0.071
     - 0
   * - and 0.6 ns setup margin alone
     - -0.910
     - -7.97
     - -0.372
     - 0
   * - and hold repair at global route
     - -0.804
     - -7.27
     - -0.226
     - 0

The hold margin put delay cells on the combine logic's setup paths, and
the setup margin gained nothing, so the top repairs without margins as
before. Hold repair on the global routes inserted 2 buffers and stopped
(RSZ-0064), and FastRoute in place of CUGR, which would allow an
incremental route after repair, was still in its congestion iterations
after 7 minutes and was stopped.

Timing ECO on the routed top. The top's ECO stage is on again. It repairs
slew, hold and setup on the extracted layout and routes every signal net
again, as in record 06's trial, with one antenna round.

Scan ports at the shift period. The project's port table held scan_in and
scan_out to 45% of the core period in the at-speed modes, where the
specification gives 45% of the 40 ns shift period. Record 07 missed by
3.35 ns at scan_out[0] and by 1.23 ns from scan_in[0]. The chain ports now
take 18 ns outside in every mode, and in the at-speed modes a multicycle
path of 4 core cycles (34.04 ns, within the shift period) for setup, with
the hold check left on the launching edge. scripts/check_scan_paths.tcl now
proves that each scan_in port reaches only SCD pins of flip-flops whose SCE
follows scan_en, and that each scan_out port is driven by a chain end that
loads nothing else; its self-test has six new broken cases. On record 07's
top it passes 69 items.

Loadless buffers on scan_in. Each scan_in port carried a buffer left over
from the connection that stitching replaced; the chains stage removes them
(15 in the trial).

Supply taps. The south taps moved from 17, 50 and 83% of the width to 50,
75 and 95%. Solved as sign-off solves it on record 07's layout, the drop
went from 1.02% to 0.94%; taps at 30, 60 and 90% gave 1.03%, at 60, 82 and
97% 1.01%, and at 45, 72 and 95% 0.98%. The worst drop lies halfway up the
partitions at every placing, so the taps alone leave little margin.

Equivalence with the partitions' scan inputs held. ``signoff help logic``
lets [[inserted]] hold INSTANCE/PIN. Holding u_part0/scan_in[0] to
u_part3/scan_in[3] at 0, as the RTL ties them, equiv passed 6 of 6 items and
rtl 7 of 7 on record 07's top (23 of 18,948 compare points rest on 20,000
random cycles), so both rows against the tool are closed.

Partition results
-----------------

``make layout`` built the partition at commit 7bae9cc (8 threads). Global
route had no overflow and read -0.233 ns after repair. Detailed route ended
with no marker after its antenna rounds, and the ECO, its extraction
reading -0.359 ns and -0.338 ns of hold, repaired and rerouted 758 nets.
``signoff run`` on that layout ended in SIGNOFF FAIL: 25 checks pass, clocks
fails on one port register and on the pending row of the clock slew that
no longer fails, record fails on figures that moved (power, timed endpoints,
wire length), and rtl, slack and electrical stay open. The run was repeated
with ``--record`` once the pending rows were renewed.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, max RC, unless given)
     - Record 07
     - Record 08
   * - Setup, at-speed modes
     - -0.431 ns, 19 endpoints
     - -0.439 ns, 84 endpoints, -19.38 ns in all
   * - Hold, fast corner
     - +0.032 ns
     - +0.061 ns
   * - Slew over the limit
     - 130 pins, worst 2.052 ns at u_comp1 A_DIN[34]
     - 4 pins, worst 0.627 ns at u_comp1 A_DIN[44] (limit 0.595)
   * - Capacitance over the limit
     - 9 pins, worst 430.5 fF
     - 3 pins, worst 385.5 fF
   * - Fanout over 8
     - 1 clock buffer (16)
     - none
   * - Clock-pin slew, typical
     - 319 ps on 7 pins
     - 84 ps, passes
   * - Port register skew
     - passes
     - 0.602 ns at smp_data_q[21] (limit 0.5)
   * - RTL comparison
     - 208 registers differ, 4 without a partner
     - 208 differ, 2 without a partner
   * - Static IR drop
     - 0.109%
     - 0.067%
   * - Placed cells, cell area
     - 51,619, 733,157 um2
     - 52,154, 746,216 um2
   * - Flip-flops
     - 4,315
     - 4,490
   * - Power at the workload
     - 23.9 mW
     - 24.8 mW
   * - Utilization (project's check)
     - 54.1%
     - 55.1%, over the plan's 53% and its 2-point allowance

The setup miss did not move, because distance was not its cause. The
worst path now reads::

  u_focus/read_pointer[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   2.7979
  u_focus/fanout12647/X (sg13g2_buf_1)    128.6 fF   0.5964    3.3943
  fanout14274/X (sg13g2_buf_1)             82.7 fF   0.5945    3.9888
  ...  8 more buf_1 and buf_2 stages, 0.65 to 0.85 ns each
  u_focus/place6515/X (sg13g2_buf_1)      120.0 fF   0.8459   10.0206
  u_focus/_09950_/Y (sg13g2_a22oi_1)       23.4 fF   0.3785   10.6313
  g_channel[0].u_delay/delay[10]$_DFF_P_/D                    10.9992
  slack (VIOLATED)                                            -0.4394

The last gate now drives 23 fF (194 fF in record 07), so the focus engine
sits beside the delay generator. 7.2 ns of the path is the tree that
repair built for the queue read's select, which fans out to about 1,455
loads (GRT-0281 names a net of u_focus with 1,455 terminals) through 11
levels of weak buffers. The fix is at that select: a register copy of the
read pointer for each reader, an RTL change that this report gives reason
for, or a tree of strong buffers built before placement. Neither was run in
this pass.

The utilization rose by a point: synthesis keeping every register added
175 flip-flops (the frontends' and compressor's registers that always held
equal values), and the tree's wire buffers and the slew repair after hold
added cells, in an outline that is fixed since RTL freeze. The project's
floorplan check fails at 55.1%.

The RTL comparison still finds 208 registers whose next states differ, in
u_compress (part_real, part_imag, acc_real and acc_imag, the carry-save
accumulator) and one in u_focus, now with every register kept, so register
merging is not their cause. Their cones had not been read to the end when
this record was written.

Top results
-----------

``make layout`` built the top on the partition's new views with 12
threads. At global route it read -1.386 ns with no overflow; detailed route
ended with no marker after one antenna round (63 nets), in 26 minutes. The
ECO stage read -1.180 ns of setup and -0.319 ns of hold in its own
extraction, inserted 10 buffers for slew and 314 hold buffers, and routed
every net again in 22 minutes. The scan_in bound changed while this build
ran, so the top was built again at commit 2e7bca0: every stage up to
detailed route gave the same database byte for byte, and the ECO and final
stages, whose digests already held the new constraint, stood.

``signoff run`` on that layout first ended in SIGNOFF FAIL, only because
the pending rows of the antenna and IR checks no longer failed ("nothing
fails under the pending row athwart_bf:ir: remove the row"). With those
rows removed, the run with ``--record`` ended in SIGNOFF OPEN with 26
checks passing; slack, clocks and electrical stay open, and levels with
them, since the partition is open.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Record 07
     - Record 08
   * - Setup, at-speed modes, slow corner
     - -3.40 ns, 44 endpoints
     - -0.335 ns, 7 endpoints, -1.218 ns in all
   * - Recovery
     - -2.06 ns
     - met
   * - Hold, at-speed modes
     - -0.329 ns slow, -0.148 ns fast
     - met
   * - Hold, shift
     - -2.74 ns slow
     - -3.695 ns slow, -1.740 ns fast, 43 endpoints
   * - Output setup at scan_out[0]
     - -3.35 ns
     - met
   * - Slew, capacitance over the limit
     - 96 and 100 pins
     - 31 and 8 pins
   * - Antenna nets
     - 11
     - none
   * - Static IR drop
     - 1.0235% (limit 1.0%)
     - 0.955%
   * - Clock-pin slew, typical
     - 398 ps on 3 pins
     - 282 ps on 6 pins
   * - Port registers over 0.5 ns from the mean
     - none
     - 35 of 248, worst 0.571 ns
   * - Partitions' registers from the top's mean (project's check)
     - 0.5125 ns
     - 1.122 ns
   * - Flat timing, func setup at the slow corner
     - -3.183 ns
     - -0.357 ns
   * - Placed cells, cell area
     - 46,065, 793,582 um2
     - 47,759, 829,654 um2
   * - Hold buffers
     - 5.48%
     - 5.99%
   * - Power at the workload
     - 145.7 mW
     - 146.6 mW
   * - DRC, LVS, equiv, rtl
     - clean, clean, tool rows
     - clean, clean, pass, pass

The worst setup path runs from a pixel stage into the combine logic
(g_pixel[1].g_stage[0].stage_data[59] to u_combine/harm_i[20]); at global
route an xnor2_1 there drove 153 fF over a band wire, which the ECO
buffered. The shift hold misses are the clock relation, not the data::

  apb_paddr[5] (in), input delay at pclk's mean     0.4533
  u_apb/reg_addr[5]$_DFF_PN0_/D                     0.7972  arrival
  clk at u_apb/reg_addr[5]/CLK                      2.5793
  slack (VIOLATED), fast corner                    -1.7399

Shift times pclk and clk as one clock, and pclk's tree in the strip has
0.45 ns of insertion against 2.58 ns at the capture registers in the band.
The flow repairs hold in the at-speed relation only, where these paths are
bounded crossings. Balancing pclk's and tck's insertion with clk's for the
shift relation is the fix, and it was not run. The top's skew grew in the ECO: the partitions' registers now lie
1.122 ns from the top registers' mean, and 35 port registers more than
0.5 ns from theirs. A trunk along the band that feeds each partition early
by its own insertion is the planned fix.

The sample input registers miss hold in flat timing (-0.361 ns at the fast
corner) but not in the top's sign-off: flat timing counts their port budget
from a mean clock arrival that includes the partitions' registers
(2.25 ns), while they are clocked at 2.97 ns.

What was not run
----------------

Release 1.0 (one ``make signoff`` from a fresh clone, then ``signoff run
--release``) was not run. The partition's utilization, setup, RTL
comparison and port-register skew need a partition build, and the top's
shift hold and clock tree a top build; neither fitted in this pass after
the runs above.
