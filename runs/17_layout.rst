Run record 17: build C2, the layout of the reset, read data and scan_en fixes
=============================================================================

This record continues run record 16. Its design, RTL and constraints are
those of run record 16 (commit 28d2e83 and the constraints of commit
8127579); only the last-fix stage, the partition's bench list and the
synthesis hashes change here.

Build C1's partition, signed off again
--------------------------------------

The fourth rerun of build C1's last-fix stage (run record 16: 24 delay
cells, 1 SRAM read register delayed, 64 hold buffers, no router marker)
was signed off with ``signoff run signoff/bf_part.toml -j 6`` (2,173 s,
every check run):

.. code-block:: text

   FAIL  slack   hold/func/slow_1p08V_125C: -0.13918 ns, smp_data[16] to smp_data_q[16]$_DFF_P_/D; 13 of 9487 endpoints miss
   FAIL  slack   hold/*/fast_1p32V_m40C: -0.069184 ns at the same input; 22 endpoints miss
   FAIL  clocks  pending/port_skew/*: nothing fails under the pending row: remove the row
   FAIL  record  hold_slack_ns -0.13918, recorded as 0.03771

Setup and the port window now pass (+0.0328 ns setup; the pending rows
for both had nothing left under them), DRC, LVS, mutants and every other
check passed, and the power goal stays open (25.237 mW).

The hold misses come from one delay cell. port_delay_1915047, a
dlygate4sd1_1 in front of clkbuf_leaf_34_clk_regs, was legalized 190 um
from that leaf buffer, in the only free sites below the pin field. Its
output then carried 81 fF: sign-off read its delay at 0.577 ns at 0.514
ns slew and the leaf's at 0.324 ns, so the eight input registers behind it
took their clock at 3.507 ns against the reference register's 3.056 ns.
The stage had timed the new cell without its wire (EST-0027) and read
2.999 ns there, and its hold repair had seen +0.1 ns.

The last-fix stage now times the layout again after its first reroute, at
both corners from new extractions, and chooses each port delay cell anew
on its routed wires: among the cells of the same or a narrower footprint
(buf_2, buf_4, dlygate4sd1_1 to sd3_1), the one that leaves the latest
register behind it earliest while the earliest stays within 0.42 ns of
the mean. It then repairs the hold that is left and routes the changed
nets again, for up to two rounds (commit d718e05). A first version
repaired the misses with hold buffers alone: 29 buffers for the pin
field, where 67 of the 80 cells to legalize found no site within the
first limit and went up to 256 um away, and the reroute stood at 3,103
router markers after three iterations, when it was stopped.

Build C2, partition (8 threads)
-------------------------------

Build C1's database to the timing ECO, with the new last-fix stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Other
   * - Last-fix stage, first pass
     - 0.000 ns
     - +0.100 ns in its own view
     - 24 delay cells, 1 SRAM read register delayed, 64 hold buffers; reroute of 163 nets to no marker
   * - Hold round 1, rerouted and extracted
     -
     - -0.145 ns, then +0.074 ns
     - 11 delay cells changed (five to buf_4, two to buf_2, four one step shorter), no hold buffer; reroute of 16 nets to no marker
   * - Hold round 2
     -
     - +0.073 ns
     - 1 delay cell changed; reroute to no marker
   * - Final (2,349 s for the stage)
     - 0.000 ns
     - +0.047 ns
     - slow latency 3.0847 ns (C1: 3.0898)

``signoff run signoff/bf_part.toml -j 6 --record`` on build C2 (2,245 s;
its figures are in runs/signoff.csv), with the two pending rows of build
C1's misses removed:

.. code-block:: text

   SIGNOFF OPEN bf_part (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   fail power_mw: 25.225 (at most 21.1) [open: the pending row]

- Setup +0.0340 ns at the slow corner, hold
  +0.0629 ns at the fast corner, in all five modes at three corners.
- Port window: 0.397 ns at the slow corner (at most 0.5), cfg_addr_q[2]
  at 2.814 ns against the mean of 3.211 ns; none of 256 over.
- Clock-pin slew 93.5 ps, static drop 0.068%, no capacitance, slew or
  fanout pin over its limit (the nearest, u_raw1's A_ADDR[4] at 0.581 ns
  against 0.595), DRC and LVS clean, no antenna miss.
- Bench 14 of 14, gatesim, coverage (lines and branches 100%), mutants
  90% (27 of 30) and 95% in control logic (19 of 20), crossings, equiv.
- Cell area 750,309 um2 (release 1.1: 742,286), power 25.225 mW at the
  workload (release 1.1: 24.851), of it 10.05 mW in the clock.

Apart from its power goal, the partition passes every check.

Four mutants of that draw survive; the bench has no test that shows
them, and this pass, held to the three faults, adds none:

- u_compress's half-word clock gate with rst_n stuck at 1 in its reset
  term (rtl/bf_clock_gate.sv line 16), so the gate does not run during
  reset;
- the compressor's ``shift == 5`` compare with bit 0 of CMP_SHIFT stuck
  at 0 (rtl/bf_compress.sv line 218);
- the focus engine's pipeline gate enable without pix_start
  (rtl/bf_focus.sv line 174);
- in control logic, the reset synchronizer's first stage stuck at 1
  (rtl/bf_reset_sync.sv line 14).

Whether a port can show each of them has not been worked out.

Bench
-----

The partition's bench list now runs mbist and trst as one run, as the
top's does, and adds +test=mbistreset, so that sign-off's bench and mutant
runs on the partition meet a core reset during March C-. Its bench check
passed with the new list (14 of 14 items). The synthesis stages hash the
design file without its bench, which synthesis does not read; both levels'
netlists came out byte for byte the same as before.

Build C2, top (8 threads)
-------------------------

The top was run from its floorplan on build C2's views (slow latency
3.0847 ns). A first start on build C1's views had reached its ECO when
the partition changed, and was stopped there: the views differ in the
partitions' input timing and in the LEF's antenna areas, which the top's
database would have kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Other
   * - Global route (193 s)
     - -0.938 ns (apb_pwrite into u_apb/reg_write, 0.89 pF on one wire)
     - -0.259 ns
     - no overflowing cell
   * - Detailed route (2,632 s)
     -
     -
     - no marker after the antenna rounds (357 nets in the first)
   * - Timing ECO round 1, routed and extracted
     - -1.175 ns, TNS -12.311 ns
     - -0.243 ns
     - 29 slew and 3 capacitance pins over; 22 buffers, 480 hold buffers

The ECO's setup repair in round 1 stopped with 68 of 201 endpoints still
missing (RSZ-0062). It reported the lockup latch scan_lockup_0_1 as its
worst endpoint at 0.000 ns, where the latch borrows, and made no progress
on the others for 280 iterations, while the total stayed at -48.8 ns in
its own view. The round's full reroute was still running when this
record was written, so the top of build C2 has no final layout, and
neither its sign-off, ``make scan-enable``, flat timing nor the netlist
simulations have run on it.

What failed or went unchecked
-----------------------------

- The top of build C2 is not laid out or signed off. The ECO's setup
  repair stalls behind the borrowing lockup latch; whether its second
  round and the last-fix stage close the rest is not known.
- The scan_en budget of 45% at the top is not yet shown met on a routed
  top.
- Four mutants of the partition's draw survive (above).
- A replica write met by rst_n can complete with PSLVERR and still land
  (run record 16).

