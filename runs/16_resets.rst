Run record 16: core reset during MBIST, read data with PSLVERR, scan_en at the top
==================================================================================

This record covers three faults of release 1.1 and build C1, the layout
that carries their fixes at both levels. The power recovery of run record
15 is set aside on branch power-recovery (commit a8652d4), and the design
and flow returned to release 1.1 (commit 69ea068) before the fixes.

Faults and fixes
----------------

A core reset during an MBIST run dropped A_BIST_EN at every SRAM in the
same cycle as A_MEN and A_BIST_MEN, next to the access of the edge before,
which the macro forbids. The collar's bist_en register no longer resets:
rst_n clears the register in front of it and the enables at once, and
A_BIST_EN follows at the next clk edge, which has no access on either side
(commit 28d2e83). The other path that switches A_BIST_EN asynchronously
is scan_mode, which drops the two enables with it through the same gates
and must not change during a run (interface, MBIST through the TAP).

An APB access completed with PSLVERR because of a core reset returned the
previous read's data. apb_prdata is now 0 whenever apb_pslverr is high.

The top's shift mode held scan_en at 1 by case analysis, so scan_en was
timed in no mode. The shift mode now leaves it free, as the partition
does. The flow bounds scan_en's branch into the TAP's falling-edge TDO
registers to the half cycle less 0.5 ns (5.33 ns over its 3.83 ns input
delay), checks its hold into the pclk and tck registers at the launching
edge, and drops only the zero-cycle hold check into the TDO registers that
the flow's unequal periods made. On build C1's first global route (on the
partition's views from its tree stage) the branch read +0.448 ns in the
flow and +1.82 ns in the shift mode's setup at the slow corner, and the
shift mode's hold found -0.58 ns into u_apb's read data and -0.31 ns into
u_tap's status, which the flow did not see before the crossing change.

Tests
-----

The bench gains +test=mbistreset (six MBIST runs stopped by rst_n 29 to
5,076 cycles after START) and +test=apbreset (rst_n swept over reads and
writes). On the RTL of commit 69ea068 both fail, the first with the SRAM
model's "memory enabled in the cycle before or after A_BIST_EN changed to
0" at u_part0/u_raw0, the second with "read of IRQ_ENABLE met by rst_n
(offset 0) ended with PSLVERR and apb_prdata 0x41544246"; on commit
28d2e83 the bench passes 17 of 17 at the top and 14 of 14 in the
partition, lines and branches 100%. The mbist and trst runs share one
entry (+test=mbist+trst), since sign-off allows 12 runs.

`make scan-enable` (scripts/check_scan_enable.tcl) requires the top's
shift mode to time scan_en into every load. On the placed top's netlist
without parasitics, release 1.1's shift constraints fail it with 5,987 of
5,987 loads untimed, and its self-test fails it with scan_en held. It has
not run on a routed top.

Build C1, partition (8 threads)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Other
   * - Global route
     - -0.184 ns
     - -0.193 ns
     - no overflowing cell
   * - Detailed route, 2,314 s
     -
     -
     - no marker
   * - Timing ECO, 2,081 s
     - routed -0.275, then 0.000 ns
     - -0.115, then -0.076 ns
     - 371 hold buffers; the first try stopped on 5 hold buffers without a site (DPL-0036), mended by the power recovery's legalization retry
   * - Last-fix stage, 669 s, final layout
     - 0.000 ns
     - +0.098 ns
     - no marker

Sign-off of that layout (-j 6) was stopped after 1,101 s, its DRC and
LVS not run. It failed two checks:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.018538 ns, u_comp1/g_512x64.u_sram/A_DOUT[35] to u_comp1/read_data[35]
   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk: 0.67269 ns (at most 0.5), cmp_data_q[4] at 2.527, mean 3.199; 139 of 256 port registers over

Every other check run passed (lock, design, size, structure, equiv,
antenna, crossings, placement, coverage, grid, parasitics, electrical,
corners, macros, power, constrained, exceptions, sdc, ir, gatesim).

The tree put the partition's port registers on 25 leaves by the pin
corner, 0.54 to 0.71 ns before the mean of all 4,419 registers; the
last-fix stage measured them against their own mean and delayed 2. The
SRAM read register's clock stood 1.2 ns before its SRAM's. The stage now
puts one delay cell in front of each early leaf buffer, against the mean
of every register, and delays the clock of an SRAM read register where
setup has no cell to repair. Four reruns of the stage followed:

- Lifted to 0.3 ns of the mean: 153 hold buffers at the inputs, and the
  pin field's reroute stalled at 4,690 router markers. Stopped.
- Lifted just inside 0.42 ns: 114 hold buffers, reroute stalled at 5,448.
  Stopped. The constraints had chosen their reference register before
  the parasitics were read, 0.49 ns before the mean, and a delay cell went
  both above and below one leaf (+0.96 ns at cfg_valid_q).
- Constraints read again after the parasitics, groups nearest the root
  first: 24 cells, 23 hold buffers, reroute to no marker. Timed as sign-off
  does, its inputs missed hold by 0.13 ns at the fast corner (smp_data_q),
  which the stage had timed at max RC.
- The stage now times the fast corner at min RC, as at the top. That run
  was still going when this record was written.

Build C1, top
-------------

A trial top reached global route on the partition's views from its tree
stage (setup -1.423 ns at the APB write data, hold -0.340 ns). The
partition's final latency (3.07 ns slow) came out 0.7 ns later than that
estimate, so the top is run again from its floorplan on the final views.
No top of build C1 has been routed or signed off.

What failed or went unchecked
-----------------------------

- Neither level of build C1 is signed off; the top is not laid out.
- The scan_en check, flat timing and the project's netlist simulations
  have not run on a routed layout of build C1.
- The bench's new runs are not in the partition's own bench list.
- The bench found that a replica write met by rst_n can complete with
  PSLVERR and still land (50 of 192 over four seeds); the interface says
  so for presetn only.
