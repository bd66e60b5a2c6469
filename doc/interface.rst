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
     - APB clock, up to 50 MHz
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
     - test clock, up to 20 MHz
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
about one cycle in three, but smp_valid may be high in any cycle, back to
back included. smp_first marks the first sample of a shot and is
read only with smp_valid. A shot has 2,048 samples per channel. Samples that
follow a dropped smp_first, and samples beyond the 2,048th, are ignored.

Image output
~~~~~~~~~~~~

Pixels leave in line order, lines from the top of the image (line 0) down.
axis_tvalid stays high while pixels are in the ring; it never waits for a
whole line. The output holds its data while axis_tready is low, as AXI4-Stream
requires. With axis_tready high, a 512-pixel line takes 512 cycles and the
next line follows with no gap. With axis_tready high, the image's first
pixel is taken 167 clk cycles after the edge at which its compression sets
IRQ_STATUS.COMPRESSED.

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
An access to an unmapped address, a write to a read-only register and a
refused write complete with PSLVERR and change nothing. An access completes
at most 16 clk cycles plus 8 pclk cycles after its setup phase starts (a
replica read that follows another access at once; the others take 3 clk
cycles less). irq follows a change of IRQ_STATUS or IRQ_ENABLE within 1 clk
cycle plus 3 pclk cycles. The geometry
registers are the staging set (see the specification, section "Register
sets").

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
     - RW
     - 0
     - a write of bit 0 = 1 commits the staging set; reads STATUS.COMMITTED
       in bit 0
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

STATUS.RAW_FULL is set at the clk edge after the one that takes the shot's
2,048th valid sample at the ports. With the compressed buffer empty,
IRQ_STATUS.COMPRESSED is set 65,571 clk cycles after the edge that takes
that sample at LANES = 1. IRQ_STATUS.MBIST_DONE is set 1 clk cycle after MBIST_STATUS.DONE.

Signed fields read back sign-extended to 32 bits. A replica write is one
masked SRAM write of 32 bits, so the two halves of a word can be written in
either order.

TAP registers
-------------

The TAP is an IEEE 1149.1 controller on tck with a 4-bit instruction
register. The block has no pads and so no boundary-scan register, and EXTEST
and SAMPLE/PRELOAD select the bypass register. tap_tms and tap_tdi are
sampled on the rising edge of tck, tap_tdo changes on the falling edge, and
tap_tdo_en is high in Shift-IR and Shift-DR only. Every register shifts bit 0
out first. A new instruction, and the command written to MBIST_CTRL, take
effect on the rising edge of tck that leaves Update-IR or Update-DR.

trst_n resets the TAP directly, without a synchronizer, so the controller
moves on the first rising edge of tck after trst_n rises. Hold tap_tms high
while trst_n rises. Test-Logic-Reset reached through tap_tms has the same
effect on the instruction.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length (bits)
   * - 0x0
     - EXTEST
     - BYPASS
     - 1
   * - 0x1
     - SAMPLE/PRELOAD
     - BYPASS
     - 1
   * - 0x2
     - IDCODE, selected by trst_n and in Test-Logic-Reset
     - IDCODE
     - 32
   * - 0x8
     - MBIST_CTRL
     - MBIST_CTRL
     - 2
   * - 0x9
     - MBIST_STATUS
     - MBIST_STATUS
     - 23
   * - 0xF, and 0x3 to 0x7 and 0xA to 0xE
     - BYPASS
     - BYPASS
     - 1

The instruction register captures 0001 in Capture-IR. BYPASS captures 0.
The bits shifted into IDCODE and MBIST_STATUS are discarded.

.. list-table:: IDCODE, captured as 0x1A7BF001
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xA7BF
   * - 11:1
     - manufacturer
     - 0x000, replaced by the chip integrator
   * - 0
     - fixed
     - 1

.. list-table:: MBIST_CTRL, captured as 00
   :header-rows: 1

   * - Bit
     - Field
     - Function when written 1
   * - 0
     - START
     - Starts March C- on all 19 SRAMs if the sequencer is idle and no run
       is in progress, and clears DONE and the fail flags. Otherwise the
       start is refused and REFUSED is set.
   * - 1
     - CLEAR
     - Clears DONE, REFUSED and the fail flags. During a run it clears only
       REFUSED. Written with START, the clear acts first.

.. list-table:: MBIST_STATUS, captured in Capture-DR
   :header-rows: 1

   * - Bit
     - Field, or the SRAM whose fail flag it is
     - Meaning when 1
   * - 0
     - BUSY
     - A run is in progress.
   * - 1
     - DONE
     - The last run has ended. Sticky until CLEAR or an accepted START.
   * - 2
     - FAIL
     - At least one of bits 22:4 is set.
   * - 3
     - REFUSED
     - A START was refused. Sticky until CLEAR.
   * - 4 + 4p (p = 0 to 3)
     - u_part0/u_raw0 to u_part3/u_raw0
     - The raw SRAM of channel 2p failed.
   * - 5 + 4p
     - u_part0/u_raw1 to u_part3/u_raw1
     - The raw SRAM of channel 2p+1 failed.
   * - 6 + 4p
     - u_part0/u_comp0 to u_part3/u_comp0
     - The compressed SRAM of channel 2p failed.
   * - 7 + 4p
     - u_part0/u_comp1 to u_part3/u_comp1
     - The compressed SRAM of channel 2p+1 failed.
   * - 20
     - u_replica
     - The replica table failed.
   * - 21
     - u_linebuf/u_ring_even
     - The line buffer of even pixels failed.
   * - 22
     - u_linebuf/u_ring_odd
     - The line buffer of odd pixels failed.

The fail flags are the collars' sticky flags and are valid once DONE is set.
The status crosses from clk to tck as held data qualified by a synchronized
flag, so a capture shows the status as it stood at most 8 tck cycles plus
4 clk cycles before Capture-DR.

MBIST through the TAP
---------------------

A run tests all 19 SRAMs at once at the core clock: 4 idle cycles, 5,120
March C- operations, 4 idle cycles and 32 cycles for the fail flags to
return, 5,161 core cycles from the acceptance of START to DONE. START is
accepted or refused at most 5 clk cycles after the rising edge of tck that
leaves Update-DR. Before you
start it, clk must run, rst_n must have been released, scan_mode and scan_en
must be low, and the sequencer must be idle, that is no shot may be in any
phase and no image may wait for its last AXI beat. presetn and the APB play
no part. A run overwrites the replica table, leaving every word 0, and clears
CTRL.REPLICA_READY, so software must reload the replica and set REPLICA_READY before the next
shot.

The sequence below starts a run, polls for completion and reads the result.
TMS and TDI are listed in the order of the rising edges of tck that sample
them, and each scan starts and ends in Run-Test/Idle.

.. list-table::
   :header-rows: 1

   * - Step
     - tap_tms
     - tap_tdi in the shift cycles
     - tck cycles
   * - Reset the TAP: trst_n low with tap_tms high
     - 1
     -
     - 2 at least
   * - Go to Run-Test/Idle
     - 0
     -
     - 1
   * - Load MBIST_CTRL (0x8)
     - 1 1 0 0 0 0 0 1 1 0
     - 0 0 0 1 (cycles 5 to 8)
     - 10
   * - Write START
     - 1 0 0 0 1 1 0
     - 1 0 (cycles 4 and 5)
     - 7
   * - Load MBIST_STATUS (0x9)
     - 1 1 0 0 0 0 0 1 1 0
     - 1 0 0 1 (cycles 5 to 8)
     - 10
   * - Read MBIST_STATUS, repeated until DONE is 1
     - 1 0 0, then 22 times 0, then 1 1 0
     - any (cycles 4 to 26)
     - 28 per read
   * - Clear the result (optional): load MBIST_CTRL, then write CLEAR
     - as above
     - 0 0 0 1, then 0 1
     - 17

tap_tdo is valid at the same rising edges as the shifted tap_tdi: 1 0 0 0
while an instruction is loaded, 0 0 while MBIST_CTRL is written, and bits 0
to 22 of MBIST_STATUS in cycles 4 to 26 of a read. The result is read from
the first capture that shows DONE: BUSY, FAIL and REFUSED must be 0, and a
failing SRAM is named by its flag in bits 22:4.

The testbench runs exactly this sequence on the RTL and on the final
netlists of both levels, with clk at 8.51 ns and tck at 50 ns
(scripts/netsim/mbist_netlist.tcl). From the start of the MBIST_CTRL load to
the end of the read that first shows DONE it took 5,590 core cycles in run
08, against the specification's limit of 20,000. The RTL run (seed 1)
takes the same count, and the TAP's and bf_mbist's own signals break it
down as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Core cycles from the start
   * - START written, at the 18th rising edge of tck
     - 102
   * - START accepted in the clk domain
     - 105
   * - Run ends in the clk domain (5,161 cycles after acceptance)
     - 5,266
   * - Capture of the 33rd read, the first that shows DONE
     - 5,443
   * - End of that read
     - 5,590

The 32nd read captured 13 core cycles after the run had ended, before the
status reached tck. Each read takes 28 tck cycles (165 core cycles), so the
figure varies by up to one read with the phase of tck. The testbench allows
200 reads. At these clock periods a pattern of 40 reads covers the run with
seven to spare and ends within 6,745 core cycles.

Resets and requests during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event during a run
     - Outcome
   * - trst_n
     - The TAP returns to Test-Logic-Reset with IDCODE selected, and its
       copy of the status is cleared. The run continues. bf_mbist sends its
       status again after every acknowledge, so after trst_n you load
       MBIST_STATUS and poll as before.
   * - rst_n
     - The run stops at once: the controller returns to idle, the BIST
       ports are deselected with the guard cycles, and DONE, REFUSED and
       every fail flag are cleared. The SRAM contents are undefined. The
       TAP keeps its instruction. MBIST_STATUS reads 0 once the status
       after reset has reached tck, and can show the old status until
       then. A START whose Update-DR comes during rst_n or fewer than 5 clk
       cycles after rst_n rises may be lost; a later one runs. Read BUSY
       after a START that follows a reset.
   * - presetn
     - No effect on the run or the TAP.
   * - START
     - Refused: REFUSED is set and the run continues.
   * - CLEAR
     - Clears REFUSED only.
   * - A shot (smp_first)
     - Dropped and counted, as in the table below.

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
     - The transfer completes with PSLVERR and read data 0 within 3 pclk
       cycles of rst_n falling. Later accesses complete at once with PSLVERR
       until 3 clk cycles plus 4 pclk cycles after rst_n rises. A replica
       write met by the fall may or may not have landed.
   * - presetn during an APB transfer
     - The transfer is abandoned; a write may or may not have taken effect.
       apb_pready stays low until presetn's synchronizer releases.
   * - rst_n during a shot
     - The shot and the image in flight are lost; axis_tvalid falls at once.

Scan test
---------

Both levels are full scan. In shift the tester drives clk, pclk and tck from
one 25 MHz source, in phase, and every flip-flop takes its scan input. In
capture the clocks run at their own periods, asynchronous to each other.
rst_n and presetn reach the flip-flops straight through the scan bypass of
their reset synchronizers, so the tester controls them directly. They are
held high in capture, and a pattern changes them only while scan_en is
high, so that no reset edge is launched in a capture cycle. trst_n has no
synchronizer and clears the TAP's flip-flops in every mode, so it is held
high in both. While scan_mode is high every SRAM is held idle, and its read
data is unknown to a pattern.

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
   * - scan_mode
     - 1
     - 1
   * - scan_en
     - 1
     - 0
   * - clk, pclk, tck
     - 40 ns each, from one source, rising at 0 ns
     - 8.51, 20 and 50 ns
   * - rst_n, presetn
     - 1, changed only while shifting
     - 1
   * - trst_n
     - 1
     - 1

.. list-table:: Reset paths under scan_mode
   :header-rows: 1

   * - Reset port
     - Synchronizer bypassed
     - Domain
   * - rst_n
     - u_core_reset, u_part0/u_reset_sync to u_part3/u_reset_sync
     - clk
   * - rst_n, through u_core_reset
     - u_apb/u_core_reset
     - pclk
   * - presetn
     - u_apb/u_apb_reset
     - pclk
   * - trst_n
     - none, it reaches u_tap directly
     - tck

Chain i runs from scan_in[i] through a segment of the top, a lockup latch,
and segment i mod 4 of partition u_part(i div 4) to scan_out[i]. The top's
flip-flops are stitched in the order pclk, tck, clk, so chain 0 holds every
pclk and tck flip-flop, with a lockup latch on the launching tree at each
change of tree. It also holds the TAP's two flip-flops on the falling edge
of tck (tap_tdo and tap_tdo_en). The latch closes at the edge at which
the next register samples: sg13g2_dllrq_1, open while its clock is low,
before a rising-edge register, and sg13g2_dlhrq_1, open while its clock
is high, before a falling-edge one. A falling-edge flip-flop that follows
a rising-edge one, with or without a latch between them, shares its
shift cycle; a falling-edge flip-flop that follows another one takes a
cycle of its own. Layouts up to run record 13's build T7 have no latch
before u_tap/tap_tdo. The figures
below come from the final netlists of run 08.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Shift cycles
     - Flip-flops
     - Lockup latches
   * - bf_part
     - 4
     - 1,122 to 1,123
     - 4,490
     - 0
   * - athwart_bf
     - 16
     - 1,492 to 1,494
     - 23,889 (5,929 in the top, 4,490 in each partition)
     - 18 (16 top to partition, pclk to tck, tck to clk)

Scan chain file
~~~~~~~~~~~~~~~

``make handoff-chains`` writes one chain file per level to
build/handoff/chains/ (bf_part.chains and athwart_bf.chains) with
scripts/chains/write_chains.tcl, from the final netlists. The scan shift
simulation reads the file back and fails if the netlist does not shift as
it states, so the file given to the tester is the one that was simulated.

The file is plain text, one record per line, fields separated by spaces.
Lines that start with # are comments, and the first lines say that the file
is generated and by which script. Instance names are written as in their
block's netlist without the Verilog escape, so a partition's cells carry
their names in bf_part's netlist.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - design
     - LEVEL
     - bf_part or athwart_bf
   * - chains
     - COUNT
     - Number of chains
   * - source
     - PATH
     - A netlist or database that the file was written from
   * - pin
     - MODE PORT VALUE
     - A port held at 0 or 1 in shift or capture
   * - clock
     - MODE PORT PERIOD RISE FALL
     - A clock of the mode in ns, from the mode's constraints
   * - reset
     - PORT KIND INSTANCE CLOCK
     - bypass: the reset synchronizer INSTANCE passes PORT through under
       scan_mode; direct: PORT reaches INSTANCE without a synchronizer
   * - chain
     - CHAIN SCAN_IN SCAN_OUT LENGTH FLOPS LATCHES
     - One chain: its ports, its length in shift cycles and its counts
   * - segment
     - CHAIN BLOCK FROM TO FLOPS LATCHES
     - The part of a chain inside one block, between two pins
   * - cell
     - CHAIN POSITION CYCLE BLOCK KIND CLOCK EDGE INSTANCE
     - One element of a chain, in shift order

In a cell record, POSITION counts from 0 at scan_in. BLOCK is top or
u_part0 to u_part3 in the top's file and bf_part in the partition's. KIND is
flop or latch. CLOCK is the clock port that the element's clock pin traces
back to through buffers, inverters and clock gates, through the partition's
clk pin for a partition's cells. EDGE is rise or fall for a flip-flop and,
for a latch, the level of that clock at which it is transparent (low for
the lockup latches). CYCLE is the number of shift cycles that a bit on
scan_in takes to reach the element, 1 for the first flip-flop. After a load
of LENGTH cycles, an element holds the bit applied in cycle LENGTH - CYCLE +
1, counted from 1. A falling-edge flip-flop or a lockup latch that follows a
rising-edge flip-flop has that flip-flop's cycle and holds the same bit. An
excerpt from chain 0 of the top:

::

   chain 0 scan_in[0] scan_out[0] 1448 1450 3
   segment 0 top scan_in[0] u_part0/scan_in[0] 371 3
   segment 0 u_part0 u_part0/scan_in[0] u_part0/scan_out[0] 1079 0
   cell 0 0 1 top flop pclk rise u_apb/u_acknowledge_sync/stage1$_DFF_PN1_
   cell 0 44 45 top flop pclk rise u_apb/apb_prdata[27]$_DFF_PN0_
   cell 0 45 45 top latch pclk low scan_lockup_0_1
   cell 0 46 46 top flop tck rise u_tap/state[0]$_DFF_PN1_
   cell 0 75 75 top flop tck rise u_tap/data_shift[23]$_DFF_PN0_
   cell 0 76 75 top flop tck fall u_tap/tap_tdo$_DFF_NN0_
   cell 0 373 369 top latch clk low scan_lockup_0_3
   cell 0 374 370 u_part0 flop clk rise u_raw0/read_data[58]$_DFF_P_
