Athwart-BF interface
====================

This is what you see at the ports and registers of ``athwart_bf`` and
``bf_part``. The arithmetic behind the pixel values is in the Athwart-BF
specification, section "Datapath arithmetic".

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - smp_valid
     - in
     - 1
     - clk
     - smp_data holds one sample of every channel
   * - smp_first
     - in
     - 1
     - clk
     - with smp_valid: first sample of a shot
   * - smp_data
     - in
     - 96
     - clk
     - channel c in bits 12c+11 to 12c, 12-bit two's complement
   * - axis_tdata
     - out
     - 32
     - clk
     - {harm coherence, fund coherence}
   * - axis_tvalid
     - out
     - 1
     - clk
     -
   * - axis_tready
     - in
     - 1
     - clk
     -
   * - axis_tlast
     - out
     - 1
     - clk
     - last pixel of a line
   * - axis_tuser
     - out
     - 1
     - clk
     - first pixel of an image
   * - pclk
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB3
   * - apb_pwdata
     - in
     - 32
     - pclk
     -
   * - apb_prdata
     - out
     - 32
     - pclk
     - valid with apb_pready on a read
   * - apb_pready, apb_pslverr
     - out
     - 1
     - pclk
     -
   * - irq
     - out
     - 1
     - pclk
     - high while any enabled IRQ_STATUS bit is set
   * - tck
     - in
     - 1
     -
     - test clock, 20 MHz
   * - trst_n
     - in
     - 1
     - async
     - TAP reset, active low
   * - tap_tms, tap_tdi
     - in
     - 1
     - tck
     - sampled on the rising edge
   * - tap_tdo, tap_tdo_en
     - out
     - 1
     - tck
     - change on the falling edge
   * - scan_mode, scan_en
     - in
     - 1
     -
     - test mode and shift enable
   * - scan_in, scan_out
     - in, out
     - 16
     - clk in shift
     - scan chains

Sample input
~~~~~~~~~~~~

Samples arrive valid-qualified at 40 MSPS on clk, so smp_valid is high in
about one cycle in three. smp_first marks the first sample of a shot and is
read only with smp_valid. A shot has 2,048 samples per channel. Samples that
follow a dropped smp_first, and samples beyond the 2,048th, are ignored.

Image output
~~~~~~~~~~~~

Pixels leave in line order, lines from the top of the image (line 0) down.
axis_tvalid stays high while pixels are in the ring; it never waits for a
whole line. The output holds its data while axis_tready is low, as AXI4-Stream
requires. With axis_tready high, a 512-pixel line takes 512 cycles and the
next line follows with no gap.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - clock and raw core reset (synchronized inside)
   * - smp_valid, smp_first
     - in
     - 1
     - sample strobe and accepted shot start
   * - smp_data
     - in
     - 24
     - channel 2p in bits 11:0, channel 2p+1 in bits 23:12
   * - cfg_valid
     - in
     - 1
     - write strobe of the configuration bus
   * - cfg_addr
     - in
     - 5
     - register address
   * - cfg_data
     - in
     - 20
     - register data
   * - cmp_start
     - in
     - 1
     - compression start pulse
   * - cmp_valid
     - in
     - 1
     - one compress step
   * - cmp_data
     - in
     - 64
     - replica word for the step
   * - pix_start
     - in
     - 1
     - image start pulse; restarts the focus engine
   * - pix_valid
     - in
     - 1
     - one pixel issued
   * - psum_valid
     - out
     - 1
     - partial sums valid, 8 cycles after pix_valid
   * - psum_data
     - out
     - 114
     - {harm amp, harm Q, harm I, fund amp, fund Q, fund I}, 19 bits each,
       fund I in bits 18:0
   * - bist_en, bist_men, bist_wen, bist_ren
     - in
     - 1
     - BIST port select and controls
   * - bist_addr
     - in
     - 9
     - BIST address
   * - bist_data, bist_cmp, bist_clr
     - in
     - 1
     - background bit, compare enable, clear fail flags
   * - bist_fail
     - out
     - 4
     - sticky fail flags: raw 2p, raw 2p+1, comp 2p, comp 2p+1
   * - scan_mode, scan_en
     - in
     - 1
     - test mode and shift enable (buffered)
   * - scan_in, scan_out
     - in, out
     - 4
     - chain segments

APB registers
-------------

Every register is 32 bits wide at a word address. Reserved bits read 0 and
ignore writes; range checks look only at a field's own bits. Read data is 0 on
an error. An interrupt event wins over a write-1-to-clear in the same cycle,
and a count event in the cycle of a clearing write leaves the counter at 1.
IR capture is 0001 and MBIST_CTRL captures 00. MBIST_STATUS.DONE and REFUSED
are sticky until a CLEAR, and an accepted START clears DONE and the flags. An access to an unmapped address, a write to a read-only
register and a refused write complete with PSLVERR and change nothing. The
geometry registers are the staging set (see the specification, section
"Register sets").

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x41544246
     - fixed block identifier
   * - 0x004
     - CAPABILITY
     - RO
     - LANES
     - 2:0 LANES, 7:4 partitions (4), 11:8 channels (8)
   * - 0x008
     - CTRL
     - RW
     - 0
     - 0 ENABLE, 1 REPLICA_READY (cleared by an MBIST run)
   * - 0x00C
     - STATUS
     - RO
     - 0
     - 0 ARMED, 1 ACQUIRING, 2 RAW_FULL, 3 COMPRESSING, 4 BEAMFORMING,
       5 MBIST_ACTIVE, 6 COMMITTED; ARMED is 1 in acquisition and
       beamforming when the other conditions hold, and 0 in compression
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0
     - 0 FRAME, 1 COMPRESSED, 2 DROP, 3 ABANDON, 4 MBIST_DONE
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x018
     - DROP_COUNT
     - RO, write clears
     - 0
     - 15:0 dropped shots, saturating
   * - 0x01C
     - ABANDON_COUNT
     - RO, write clears
     - 0
     - 15:0 abandoned shots, saturating
   * - 0x020
     - GEOM_COMMIT
     - W
     - 0
     - a write of bit 0 = 1 commits the staging set; reads STATUS.COMMITTED
   * - 0x024
     - CMP_SHIFT
     - RW
     - 0
     - 4:0 compression shift
   * - 0x028
     - REPLICA_BANK
     - RW
     - 0
     - 0 bank
   * - 0x030
     - IMG_WIDTH
     - RW
     - 512
     - 9:0 pixels per line, 32 to 512; other values PSLVERR
   * - 0x034
     - IMG_HEIGHT
     - RW
     - 1024
     - 10:0 lines, 1 to 1,024; other values PSLVERR
   * - 0x038
     - GRID_X0
     - RW
     - 0
     - 15:0 Q9.6
   * - 0x03C
     - GRID_Z0
     - RW
     - 0
     - 15:0 Q9.6
   * - 0x040
     - GRID_DX
     - RW
     - 0
     - 11:0 Q6.6 unsigned
   * - 0x044
     - GRID_DZ
     - RW
     - 0
     - 11:0 Q6.6 unsigned
   * - 0x048
     - TX_POS
     - RW
     - 0
     - 15:0 Q9.6
   * - 0x050 + 4c
     - RX_POS[c], c = 0..7
     - RW
     - 0
     - 15:0 Q9.6
   * - 0x070 + 4c
     - CH_OFFSET[c], c = 0..7
     - RW
     - 0
     - 19:0 Q11.8
   * - 0x400 + 8w
     - REPLICA[w] low, w = 0..63
     - RW
     -
     - {fund_q, fund_i} of replica word w
   * - 0x404 + 8w
     - REPLICA[w] high
     - RW
     -
     - {harm_q, harm_i} of replica word w

Signed fields read back sign-extended to 32 bits. A replica write is one
masked SRAM write of 32 bits, so the two halves of a word can be written in
either order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB read or write of any control, status or staging register in any
       shot phase
     - Completes normally. Staging writes do not affect a shot that has
       been accepted.
   * - Staging write between shot acceptance and GEOM_COMMIT
     - The next accepted shot reuses the last acquired set, because the
       write cleared the commit flag.
   * - Replica write or read while a compression runs or an MBIST run is
       active
     - PSLVERR, nothing changes.
   * - Replica write in acquisition, beamforming or idle
     - Written; it is used from the next compression on.
   * - smp_first with the block not armed
     - The shot is dropped whole: DROP set, DROP_COUNT + 1, no sample
       stored, the shot in progress continues unchanged.
   * - smp_first during an incomplete acquisition (armed)
     - The old shot is abandoned: ABANDON set, ABANDON_COUNT + 1, the new
       shot starts at word 0 with the current staging set if committed.
   * - axis_tready low at a line boundary
     - The output holds; the ring fills, and line issue stops while the ring
       lacks room for a whole line. No pixel is lost or repeated.
   * - axis_tready low for several shot periods
     - The raw SRAMs fill with the next shot; later shots are dropped and
       counted until compression can run again. Every image that leaves is
       complete and correct.
   * - MBIST requested while a shot is in any phase
     - Refused: MBIST_STATUS.REFUSED set, nothing else changes.
   * - Shot arriving during an MBIST run
     - Dropped and counted.
   * - Core reset during an APB transfer
     - The transfer completes with PSLVERR within 3 pclk cycles of rst_n
       falling; later accesses complete at once with PSLVERR until the core
       leaves reset.
   * - presetn during an APB transfer
     - The transfer is abandoned; a write may or may not have taken effect.
       apb_pready stays low until presetn's synchronizer releases.
   * - rst_n during a shot
     - The shot and the image in flight are lost; axis_tvalid falls at once.
   * - trst_n during an MBIST run
     - The run continues; its status is read after trst_n releases.
