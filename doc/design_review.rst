Athwart-BF design review
========================

The plan was reviewed against the requirements before design work, by reading
and calculation, for ordinary operation, limits, errors and mode changes, and
the budgets. A second reading of the plan found the cases D1 to D6. Each row
gives the failing case, its severity, the fix now in the specification, and
the test or run that covers it. Bench runs are named by their plusargs; run
records are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Single-port ping-pong line buffers let line n+2 wait for line n to be
       read, giving 960 to 975 pixels per 1,000 cycles for 512-pixel lines.
     - high
     - Two 512x32 macros interleaved by pixel parity form a 1,024-pixel
       ring; a line is issued when the ring has room for it.
     - Bench ``test=lines`` (full and short lines at one pixel per cycle),
       ``test=backpressure`` (random axis_tready with a scoreboard) and the
       workload's ``beam_pixels_per_kcycle``.
   * - R2
     - With no full-adder cell a 16x16 multiplier costs 800 to 1,000 cells,
       so the arithmetic is about three times the first estimate.
     - high
     - Three-multiplier complex products, a table-based rotation, LANES set
       from the first synthesis, no padding or cutting.
     - Unit synthesis of bf_compress (LANES 1, 2, 4) and bf_rotate, first
       synthesis of both levels, recorded in runs/; signoff's size check.
   * - R3
     - Partition 3's pins and east column lie under the fuse keep-out.
     - high
     - Every partition in R0 with its pin field at the west end of its north
       edge; a narrow cfg bus; the keep-out's lower edge 60 um above the
       partitions.
     - The floorplan check (no partition pin under the keep-out) and the top
       global route near the keep-out.
   * - R4
     - A 90 um north-south column is 75% full before repeaters and the clock.
     - medium
     - A west column of about 150 um, compressed channel nearest the port
       strip.
     - bf_part global route with zero overflow in the column; the floorplan
       check of the column width.
   * - R5
     - The plan's 53% utilization and signoff's figure use different
       definitions.
     - medium
     - The specification names its definition; the floorplan check measures
       both; the limits carry no utilization bar.
     - The floorplan check on the placed partition.
   * - R6
     - 16-pixel segments miss the 1/32-sample delay accuracy within 6 to 7 mm
       of the surface.
     - medium
     - 8-pixel segments with anchors every 4 pixels; the excluded depth is
       stated.
     - The model's delay sweep over the full grid, and the bench's
       near-surface case in ``test=resets``.
   * - R7
     - A 512-address sweep wraps the 64-word replica, and MBIST started in
       beamforming raises A_BIST_EN under an active A_MEN.
     - high
     - Depth-aware collars, MBIST only while idle or refused, enables held
       low around every A_BIST_EN edge.
     - Bench ``test=mbist`` on RTL with all 19 macro models, the same bench
       on the netlists through ``scripts/netsim/mbist_netlist.tcl`` with the
       TRST case and an SRAM fault, the SRAM models' assertion on the
       enables, and MBIST requested during acquisition, compression and
       beamforming in ``test=backpressure``.
   * - R8
     - A synchronizer on trst_n makes the TAP miss its first two TCK edges.
     - high
     - trst_n resets the TAP directly; PREADY stays low until presetn's
       synchronizer releases.
     - Bench ``test=trst`` (TMS low on the first TCK edge, MBIST_CTRL,
       IDCODE and MBIST_STATUS).
   * - R9
     - Sample indices past the record wrap round onto the transmit
       feed-through.
     - medium
     - x[m] = 0 past 511, signed delays with 11 or more integer bits, zero
       contribution outside 0 to 511.
     - Model tests and the bench's record-edge case in ``test=edges``.
   * - R10
     - Shots and writes meet the single-port SRAMs while they are busy.
     - medium
     - Arming only with free raw SRAMs, dropped shots recorded, staged
       geometry, replica writes refused during compression.
     - Bench ``test=backpressure`` and ``test=apb``.
   * - R11
     - A lockup latch after a synchronizer's first stage fails the crossings
       check.
     - medium
     - Synchronizer stages stitched as one unit.
     - The CI scan check of the stitched placed design, the crossings
       check of the partition's sign-off run, and the crossings check of the
       routed top.
   * - R12
     - Registered scan enable and reset at the partition ports corrupt the
       chains in shift.
     - medium
     - clk, rst_n, scan_en, scan_mode and chain ports buffered; own reset
       synchronizer with scan bypass.
     - ``scripts/netsim/scan_shift.tcl`` through the 4 chains of the
       partition and the 16 chains of the top, on the stitched and the
       final netlists.
   * - D1
     - Two register sets cannot serve a shot that is acquired while the
       previous image is still being formed.
     - high
     - Staging, acquired and working sets.
     - Bench ``test=apb`` (geometry written during a shot leaves its image
       unchanged).
   * - D2
     - Partitions that see smp_first at different cycles can disagree on
       whether the shot was accepted.
     - high
     - One decision at the top's sample input register, carried with the
       samples; no acceptance in the first 16 cycles after reset.
     - Bench ``test=protocol`` and ``test=resets``.
   * - D3
     - A shot one sample short blocks acquisition until reset.
     - medium
     - smp_first during an incomplete acquisition abandons it and starts
       the new shot, counted in ABANDON_COUNT.
     - Bench ``test=protocol``.
   * - D4
     - A shot can take a half-written geometry set.
     - medium
     - GEOM_COMMIT; an uncommitted set is never taken.
     - Bench ``test=protocol``.
   * - D5
     - Shots and replica writes are accepted while MBIST owns the SRAMs.
     - high
     - Disarmed and replica writes refused during MBIST; REPLICA_READY
       cleared by the run.
     - Bench ``test=mbist``, ``test=backpressure`` and ``test=protocol``.
   * - D6
     - Lines narrower than 32 pixels need more roots than cycles, so the
       focus engine falls behind without an error.
     - medium
     - IMG_WIDTH of 32 to 512 only; a fixed focus lead of 128 cycles.
     - Bench ``test=apb`` (widths below 32 refused), ``test=lines`` at 32
       pixels, and the segment-queue assertion in bf_part.
