Athwart-BF specification
========================

Athwart-BF forms the fundamental and second-harmonic phase-coherence images of
a weld-fatigue scanner. One probe element fires a chirp and eight elements
listen. For every pixel the block reports, in each band, how coherently the
eight echoes add: the magnitude of their phase-aligned sum over the sum of
their magnitudes. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as the top
level ``athwart_bf`` and one hardened partition ``bf_part``, placed four times
as ``u_part0`` to ``u_part3``. Partition p serves channels 2p and 2p+1.

This document is the reference for the RTL, the reference model and the
testbench. What is seen at the ports and registers is given in the interface
specification (doc/interface.rst), and the design review's findings with
their tests in the design review table (doc/design_review.rst).

Data flow
---------

A shot has three phases, run by the sequencer ``bf_seq`` in the top.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Length in core cycles
   * - Acquire
     - Each front end mixes and decimates its channel and writes 512 raw
       words into its raw SRAM.
     - 2,048 valid samples, about 6,020 cycles at 40 MSPS
   * - Compress
     - Each partition correlates both bands of both channels with the
       replica and writes its compressed SRAMs. All partitions run in
       lockstep on the replica broadcast.
     - 65,536 / LANES, plus at most 64 cycles of set-up and drain
   * - Beamform
     - For each pixel each channel reads one compressed word at its delay,
       rotates it, and the sums flow to the normalizer and line buffers.
     - one pixel per cycle, plus a focus lead of 128 cycles per image

Acquisition of the next shot can overlap beamforming, because the raw SRAMs
are idle then. Compression of the next shot starts only after the last pixel
of the current image has been issued and has left the compressed SRAMs,
because they are single-port. Back-to-back compression and beamforming is the
steady state of continuous operation and the workload for power and IR drop.

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` is the number of complex MAC lanes in ``bf_compress``. It is a
parameter of ``bf_part`` and ``athwart_bf`` with the same default, is never
overridden at instantiation, and is reported in the capability register. The
supported values are 1, 2 and 4, and the default is set from the first
synthesis to bring the design nearest 84,000 placed cells. A value of 3 is
rejected at elaboration, because 65,536 compress steps do not divide into
three equal lanes.

Number formats
--------------

All values are two's complement unless marked unsigned. Qm.n is a fixed-point
number with n fraction bits. Rounding "half up" means add 2^(s-1) and then
shift arithmetically right by s. "Floor" is an arithmetic right shift.
Saturation clamps to the range of the stated width.

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - Input sample
     - 12 bits
   * - Baseband sample (I or Q, one band)
     - 16 bits
   * - Raw and compressed word
     - {harm_q, harm_i, fund_q, fund_i}, 4 x 16 bits, fund_i in bits 15:0
   * - Replica word
     - tap k of both bands, same layout as a raw word; words 0 to 31 are
       bank 0 and 32 to 63 bank 1
   * - Position and grid origin
     - 16 bits, Q9.6, in sample lengths (one sample length is the path
       that sound travels in one baseband sample period)
   * - Grid pitch
     - 12 bits unsigned, Q6.6, in sample lengths
   * - Channel delay offset
     - 20 bits, Q11.8, in baseband samples
   * - Path length at an anchor
     - 19 bits unsigned, Q11.8
   * - Anchor delay A
     - 22 bits, Q13.8
   * - Delay inside the engine
     - 28 bits, Q14.13, in baseband samples
   * - Delay on the 1/32-sample grid
     - 20 bits, Q14.5
   * - Rotated sample (I or Q, one band)
     - 17 bits
   * - Magnitude estimate, one channel and band
     - 17 bits unsigned
   * - Partial sum of a partition, per band
     - coherent I, coherent Q and amplitude sum, 19 bits each
   * - Combined sum, per band
     - coherent I and Q, 21 bits each; amplitude sum 20 bits unsigned
   * - Pixel out
     - axis_tdata = {harm coherence, fund coherence}, 16 bits each,
       unsigned, 1.0 = 0x8000

Datapath arithmetic
-------------------

The reference model implements this section bit for bit, and the RTL must
match the model exactly on every pixel.

Front end
~~~~~~~~~

Let x[n] be the n-th valid sample of one channel in a shot, n = 0 for the
sample that carries smp_first. Each band is mixed to baseband with a
constant table indexed by n:

- fundamental (fs/8): cf[n mod 8] = {256, 181, 0, -181, -256, -181, 0, 181},
  sf[n mod 8] = {0, 181, 256, 181, 0, -181, -256, -181}
- harmonic (fs/4): ch[n mod 4] = {256, 0, -256, 0},
  sh[n mod 4] = {0, 256, 0, -256}

The mixed streams are mi = x[n] * c[n] and mq = -x[n] * s[n] (21 bits). Each
stream is filtered by the 8-tap low-pass h = {1, 2, 3, 4, 4, 3, 2, 1} and
decimated by 4. Raw word w (0 to 511) holds, for each stream,

    y[w] = sum over k = 0..7 of h[k] * m[4w + 3 - k],   m[j] = 0 for j < 0

rounded half up by 9 bits and saturated to 16 bits. Word w is written once
sample 4w + 3 has arrived.

Compressor
~~~~~~~~~~

For each channel and band, with x the raw samples and h the 32 replica taps
of the selected bank,

    acc[n] = sum over k = 0..31 of x[n + k] * conj(h[k]),   n = 0..511,
    x[m] = 0 for m > 511

computed exactly (the real part is sum(xi*hi + xq*hq) and the imaginary part
sum(xq*hi - xi*hq), 38 bits). The compressed value is acc rounded half up by
CMP_SHIFT bits (0 to 31; a shift of 0 adds no rounding term) and saturated to
16 bits, per component. The
products may use the three-multiplier form because the result is exact.

Focus engine
~~~~~~~~~~~~

The image has IMG_HEIGHT lines of IMG_WIDTH pixels. Line l lies at depth
z(l) = GRID_Z0 + l * GRID_DZ and pixel i of a line at lateral position
x(i) = GRID_X0 + i * GRID_DX, both computed exactly in Q.6. The elements lie
on the surface (z = 0) at TX_POS and RX_POS[c].

The path length from element position e to a point (x, z) is

    r = isqrt(((sat(x - e))^2 + (sat(z))^2) << 4)

where sat clamps to -(2^16 - 1) .. 2^16 - 1 in Q.6 units and isqrt is the
integer floor square root, so r is in Q.8 (19 bits unsigned). Anchor pixels
are i = 0, 4, 8, ... up to 8 * ceil(IMG_WIDTH / 8). At each anchor the engine
computes r for the transmit element and for both receive elements of the
partition, and the anchor delay of channel c is

    A = r_tx + r_rx[c] + CH_OFFSET[c]       (Q.8)

The engine computes these anchors in line order ahead of the pixel stream,
one root per cycle. A line needs 3 * (2 * ceil(W / 8) + 1) roots for W
pixels, which is at most W for every W from 32 to 512, so the engine keeps
pace with one pixel per cycle once it has its lead. Narrower images are
refused by the image-size register.

Delay generator
~~~~~~~~~~~~~~~

A line is cut into segments of 8 pixels starting at pixel 0; the last
segment may be short. Segment s uses the quadratic through its anchors at
pixels 8s, 8s+4 and 8s+8 (A0, A1, A2). In Q.13 units (A times 32) the
engine loads, at the segment's first pixel,

    d  = 32 * A0
    d1 = -11 * A0 + 14 * A1 - 3 * A2
    d2 = 2 * (A0 - 2 * A1 + A2)

and for each following pixel of the segment sets d = d + d1 and d1 = d1 + d2
in one cycle. This evaluates the quadratic exactly, so no error builds up
between segments. The delay of the pixel is d rounded half up by 8 bits to
the 1/32-sample grid, dq (Q.5). The sample index is s = (dq + 16) >> 5, the
nearest sample. A channel whose s lies outside 0 to 511 adds zero to both
its coherent and its amplitude sums for that pixel.

Accuracy. The engine's delay d, before rounding, differs from the exact delay
(with real square roots) by at most 1/32 sample at every pixel deeper than the
excluded depth, which grows with the pixel pitch. The rounding to dq adds at
most 1/64 sample more. The figures come from the model's delay engine with a
transmit element that also receives, the worst case, because both paths then
err the same way. That element was placed at every Q.6 position against the
8-pixel segments, and every Q.6 depth down to 24 sample lengths was evaluated.
Each excluded depth is rounded up from the deepest depth that errs by more
than 1/32 sample.

.. list-table::
   :header-rows: 1

   * - GRID_DX (sample lengths)
     - 0.25
     - 0.344
     - 0.5
     - 0.75
     - 1.0
   * - Excluded depth (sample lengths)
     - 2.04
     - 3.32
     - 5.91
     - 11.05
     - 16.99
   * - Excluded depth (mm at 5,900 m/s, 10 MSPS)
     - 1.20
     - 1.96
     - 3.49
     - 6.52
     - 10.03

The image region of the specification is therefore a pitch of at most 22/64
sample length (0.2 mm) and depths from 2 mm. Coarser grids keep the accuracy
below the depths in the table. Below the excluded depth the error grows
towards the surface, to 0.75 sample at GRID_DX 0.25 and 3 samples at 1.0.

Rotation and magnitude
~~~~~~~~~~~~~~~~~~~~~~

The phase of a band is taken from dq: the fundamental index is
pf = dq mod 64 and the harmonic index is ph = (2 * dq) mod 64, both the
non-negative remainder (the low six bits in two's complement). A dq from -16
to -1 gives sample 0, which is in range, so such a pixel is rotated. The table is

    C[k] = round(511 * cos(2 pi k / 64)),  S[k] = round(511 * sin(2 pi k / 64))

(10 bits, round half away from zero). A compressed value (a + jb) of a band
is rotated by e^(+j 2 pi k / 64):

    I = (a * C - b * S) rounded half up by 9 bits
    Q = (a * S + b * C) rounded half up by 9 bits

giving 17-bit values. The magnitude estimate of the unrotated value is

    M = max(|a|, |b|) + (min(|a|, |b|) >> 2) + (min(|a|, |b|) >> 3)

(17 bits unsigned). |-32768| is 32768.

Sums and normalization
~~~~~~~~~~~~~~~~~~~~~~

Each partition adds its two channels per band (coherent I, coherent Q,
amplitude) into 19-bit partial sums. The top adds the four partitions into
21-bit coherent sums and a 20-bit amplitude sum D. For each band the
coherent magnitude is N = isqrt(I^2 + Q^2), and the coherence is

    0                          if D = 0
    0x8000                     if N >= D
    floor(N * 2^15 / D)        otherwise

The fundamental coherence goes to axis_tdata[15:0] and the harmonic to
axis_tdata[31:16].

Partition bf_part
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - bf_frontend
     - one per channel
     - Mixing, filter and decimation, raw SRAM writes.
   * - bf_compress
     - one
     - Correlation with the replica broadcast, compressed SRAM writes.
   * - bf_focus
     - one
     - Anchor roots and the per-segment d, d1 and d2 of both channels, kept
       in a segment queue ahead of the pixel stream.
   * - bf_delay
     - one per channel
     - Forward-difference engine and compressed SRAM read address.
   * - bf_rotate
     - one per channel
     - Phase table lookup, rotation of both bands in two stages, magnitudes.
   * - bf_psum
     - one
     - Channel sums and the partial-sum port register.
   * - bf_part_regs
     - one
     - Working configuration, written over the cfg bus.
   * - bf_sram
     - four
     - SRAM wrapper (512x64 here; also 64x64 and 512x32 at the top), with
       the MBIST collar bf_sram_collar and the read register at the macro's
       pins, shared by the function and the collar's compare.

Partition timing
~~~~~~~~~~~~~~~~

A pix_valid at the partition's port gives psum_valid at its port exactly 8
cycles later: port register, delay update, SRAM access, read register, two
rotation stages, channel sum, port register. An assertion in ``bf_part``
checks this count. The compressed SRAM's clock-to-output is 6.4 to 6.6 ns at
the slow corner, so the read data goes straight into the read register of
``bf_sram`` with no logic between. A channel out of range is not read, and
``bf_rotate`` gives it zero. The rotate and partial-sum registers keep their
last value between pixels.

Every data and control port of the partition is registered next to its pin.
clk, rst_n, scan_en, scan_mode and the scan chain ports are buffered, not
registered, because a register there would load chain data into the
partition's own scan enable and reset during shift.

Segment queue
~~~~~~~~~~~~~

bf_focus starts on pix_start, works through the image in line and segment
order, and stalls while its queue of 4 segments is full. A pix_start in mid
image drops the roots in flight, empties the queue and restarts. The first
segment is ready 40 cycles after pix_start, and with back-to-back lines of 32
or 33 pixels the queue holds 3 or 4 segments at every segment start, so 4 are
enough. The top sends the
first pix_valid no earlier than 128 cycles after pix_start, which covers the
root pipeline and the nine roots of the first line's first segment. Because
the engine's rate is at least the pixel rate for IMG_WIDTH of 32 or more,
the queue is never empty when a segment starts; an assertion checks this.

The queue's head is read in 16-bit slices, four to each channel's 64-bit
entry, and each slice has its own copy of the read pointer, which loads and
clears with it; an assertion checks that every copy equals the pointer. The
one pointer's select reached about 1,455 loads through 11 levels of
buffers, 7.2 ns of the 8.51 ns period, and missed setup into the delay
generators by 0.439 ns in run record 08.

The compressor's first-beat select, which starts each accumulator at the
rounding value in place of its last sum, is held in one copy for each
16-bit slice of each lane's real and imaginary accumulators (three slices
of the 38 bits, six copies at one lane), all loaded together; an assertion
checks that the copies agree whenever the accumulate stage runs. The one
select reached the 76 initial-value multiplexers of the one-lane build
through a daisy chain of buffers that took 4.4 ns of the period, and
missed setup by 0.579 ns in run record 09.

Top athwart_bf
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - bf_apb
     - APB3 slave in the pclk domain; each access crosses to clk by a
       four-phase request and acknowledge handshake.
   * - bf_regs
     - Control, status, interrupts, the staging, acquired and working
       register sets, the capability register and the replica window.
   * - bf_seq
     - Shot acceptance, the phase sequence, cfg bursts, replica read and
       broadcast, pixel issue and line-buffer room.
   * - bf_replica
     - The 64x64 replica table (a bf_sram) and its access from APB and
       from the compression broadcast.
   * - bf_combine
     - Adds the four partial-sum streams, which the top's pipelines align by
       giving every partition the same number of stages, and checks that
       they arrive together.
   * - bf_normalize
     - Coherent magnitude and divide per band, one pixel per cycle.
   * - bf_linebuf
     - Two 512x32 SRAM wrappers forming a 1,024-pixel ring, and the
       AXI4-Stream master.
   * - bf_mbist
     - March C- controller for all 19 SRAMs.
   * - bf_tap
     - IEEE 1149.1 TAP controller and its data registers.
   * - bf_sync, bf_reset_sync, bf_clock_gate
     - Two-flop synchronizer, reset synchronizer with scan bypass, and the
       sg13g2_slgcp_1 clock gate.

Shot sequence
-------------

Shot acceptance
~~~~~~~~~~~~~~~

The decision to take or drop a shot is made once, in the top, at the sample
input register. A sample with smp_valid and smp_first is accepted when the
block is armed:

- CTRL.ENABLE and CTRL.REPLICA_READY are 1,
- the raw SRAMs are free (empty, or holding an incomplete shot),
- no compression is running, and no MBIST run is active, and
- at least 16 cycles have passed since the core reset synchronizer released,
  so that every partition's own reset synchronizer has released too.

An accepted smp_first travels with the samples through the sample pipeline to
every partition, and the front ends obey only that flag, so all eight
channels take the same shot even though u_part3 sees it three cycles after
u_part0. A smp_first that is not accepted is dropped whole: its samples are
ignored until the next accepted smp_first, IRQ_STATUS.DROP is set, and
DROP_COUNT increments (saturating at 65,535). A smp_first in the 16 cycles
after reset counts as dropped. A shot dropped during an incomplete
acquisition leaves that acquisition as it is. Only accepted samples are
forwarded to the partitions. CTRL.ENABLE and CTRL.REPLICA_READY gate only the
acceptance, so a shot already accepted runs through to its image.

Acquisition ends when 2,048 valid samples of the accepted shot have been
taken; the raw SRAMs then hold a complete shot. An accepted smp_first that
arrives while an acquisition is still incomplete abandons that shot: the new
shot starts at word 0 with its own register set, IRQ_STATUS.ABANDON is set and
ABANDON_COUNT increments. An incomplete acquisition stays, with
STATUS.ACQUIRING set and MBIST refused, until the next accepted smp_first or
rst_n.

Register sets
~~~~~~~~~~~~~

The geometry and image registers (GRID_*, IMG_*, TX_POS, RX_POS, CH_OFFSET,
CMP_SHIFT, REPLICA_BANK) exist in three sets.

- Staging: written by APB at any time. A write to any staging register
  clears the commit flag.
- Acquired: a copy of the staging set, taken when a shot is accepted, if the
  commit flag is set. Otherwise the acquired set keeps the last set taken.
- Working: a copy of the acquired set, taken when that shot's compression
  starts, and sent to every partition over the cfg bus before its first
  compress step.

After rst_n the acquired and working sets hold the staging registers' reset
values.

Software writes the set and then GEOM_COMMIT. The commit flag stays set when a
shot takes the set, so later shots take the same set until the next staging
write. A refused staging write changes nothing, the commit flag included. A
staging write in the cycle in which a shot is accepted is not part of that
shot's set. A shot therefore always uses
one whole set, and a set written while an image is formed changes only later
shots. The commit flag is read back in STATUS.

Phases
~~~~~~

The raw buffer is EMPTY, ACQUIRING or FULL; the compressed buffer is EMPTY,
FULL or BEAMFORMING. Compression starts when the raw buffer is FULL and the
compressed buffer is EMPTY. It sets the raw buffer to EMPTY at its end and
the compressed buffer to FULL. Beamforming starts when the compressed buffer
is FULL and ends when the image's last pixel has left the last compressed
SRAM read; the compressed buffer is then EMPTY. IRQ_STATUS.COMPRESSED is set
at the end of each compression and IRQ_STATUS.FRAME at the last AXI beat of
each image.

The highest shot rate for an image of W x H pixels is one shot per
65,536 / LANES + W * H + 300 core cycles, with the acquisition of 2,048
samples (about 6,020 cycles) hidden under beamforming when W * H exceeds it.
At LANES = 2 a 512 x 1,024 image allows 210 shots per second and a
128 x 128 image 2,376.

Line issue
~~~~~~~~~~

Beamforming of an image starts only after the previous image's last AXI beat,
so the line buffer holds pixels of one image at a time and takes the image's
size when its beamforming starts. This costs no throughput, because the
compression of the next shot lies between two images.

bf_seq issues pixels line by line. A line is issued only when the ring has
room for the whole line beyond the pixels already in flight, so the pipeline
never stalls inside a line and the top aligns the partitions by a fixed
count. Lines follow each other with no gap while axis_tready is high.

Line buffer
~~~~~~~~~~~

The two 512x32 macros hold pixels of even and odd sequence number, forming a
ring of 1,024 pixels. The normalizer writes one pixel per cycle, and the AXI
side reads from the other macro in the same cycle; a read that would meet the
write on one macro waits a cycle. axis_tlast marks each line's last pixel and
axis_tuser the first pixel of an image; both come from read-side counters
that restart when an image's beamforming starts. The ring pointers run
freely across images. In reset every AXI output is low, and the SRAM
wrappers block their functional ports for two cycles after reset, which the
16-cycle shot lockout covers. The amplitude sum D is taken modulo 2^20, which
never wraps, because a partition's amplitude sum is at most 90,112.

Configuration bus
-----------------

Each partition has its own cfg bus, driven by the top: cfg_valid, a 5-bit
address and 20-bit data, written on the cycle of cfg_valid. The top writes
the whole working set before every compression. Data are right-aligned and
sign-extended to 20 bits.

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - Register
     - Width
   * - 0
     - TX_POS
     - 16
   * - 1
     - RX_POS of channel 2p
     - 16
   * - 2
     - RX_POS of channel 2p+1
     - 16
   * - 3
     - CH_OFFSET of channel 2p
     - 20
   * - 4
     - CH_OFFSET of channel 2p+1
     - 20
   * - 5
     - GRID_X0
     - 16
   * - 6
     - GRID_Z0
     - 16
   * - 7
     - GRID_DX
     - 12
   * - 8
     - GRID_DZ
     - 12
   * - 9
     - IMG_WIDTH
     - 10
   * - 10
     - IMG_HEIGHT
     - 11
   * - 11
     - CMP_SHIFT
     - 5

Compression broadcast
---------------------

cmp_start is a one-cycle pulse that starts a compression. It is followed by
exactly 65,536 / LANES cycles with cmp_valid, not necessarily back to back.
The word on cmp_data in the j-th cycle with cmp_valid (j from 0) is replica
word 32 * REPLICA_BANK + (j mod 32). The partition counts the beats itself, in
this order:

- LANES = 1: channel, output n, band, tap k
- LANES = 2: channel, output n, tap k (one lane per band)
- LANES = 4: output n, tap k (one lane per band and channel)

The partition writes its last compressed word at most 16 cycles after the
last cmp_valid at its port.

MBIST
-----

bf_mbist runs March C- on all 19 SRAMs at once through their BIST ports:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0), a
sweep of 512 addresses per element, 10 x 512 operations in all. The
background is all zeros or all ones across the word. Each collar acts only on
addresses below its own depth, so the 64-word replica sees a proper march of
its own 64 addresses. Collars compare read data in a register stage and keep
a sticky fail flag. A run takes about 5,200 core cycles.

The bist bus from bf_mbist to every collar carries bist_en (BIST ports
selected), bist_men, bist_wen, bist_ren, bist_addr[8:0], bist_data (the
background bit), bist_cmp (compare the read data of this operation) and
bist_clr (clear the fail flags). Each partition returns bist_fail[3:0]:
raw SRAM of channel 2p, raw of 2p+1, compressed of 2p, compressed of 2p+1.

The SRAM datasheet forbids a read or write in the cycle before and after
A_BIST_EN changes. Each collar therefore holds A_MEN and A_BIST_MEN low for
one cycle on each side of every A_BIST_EN edge, and bf_mbist leaves four
idle cycles after raising and before lowering bist_en. A reset drops both
enables at once and A_BIST_EN only at the next clk edge, which has no access
on either side.
A_BIST_CLK is on the same net as A_CLK and A_DLY is tied high.

MBIST starts only while the sequencer is idle (raw and compressed buffers
empty, nothing running, and no image waiting for its last AXI beat); otherwise the request is refused, MBIST_STATUS.REFUSED is set,
and nothing else changes. From acceptance to the end of the run the front
ends are disarmed and arriving shots are dropped and counted, and replica
writes complete with PSLVERR. A run overwrites the replica, so its acceptance clears
CTRL.REPLICA_READY (in the cycle of a CTRL write an MBIST start clears
REPLICA_READY, and the write's ENABLE still lands), and no shot is accepted
until software reloads the replica and sets it again. A run leaves every
replica word 0.

TAP
---

bf_tap is an IEEE 1149.1 TAP with a 4-bit instruction register. trst_n
resets it directly, with no synchronizer, so that it acts on the first
rising edge of tck after release. The tester holds tap_tms high while trst_n
rises. tap_tdo changes on the falling edge of tck, and tap_tdo_en is high in
Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x0
     - EXTEST
     - bypass (the block has no pads, so no boundary-scan register)
   * - 0x1
     - SAMPLE/PRELOAD
     - bypass
   * - 0x2
     - IDCODE (reset instruction)
     - 32-bit ID, 0x1A7BF001
   * - 0x8
     - MBIST_CTRL
     - 2 bits: bit 0 START, bit 1 CLEAR, acted on at Update-DR
   * - 0x9
     - MBIST_STATUS
     - 23 bits, captured at Capture-DR
   * - 0xF
     - BYPASS
     - bypass
   * - others
     - BYPASS
     - bypass

MBIST_CTRL captures 00. The instruction and MBIST_CTRL update on the rising
edge of tck that leaves Update-IR or Update-DR. With START and CLEAR written
together, the clear acts first. CLEAR during a run clears only REFUSED. An
accepted START clears DONE and the collars' flags but not REFUSED, and START
during a run is refused. FAIL and the flags are the collars' sticky flags and
are valid once DONE is set. A run is 4 idle cycles, 5,120 operations, 4 idle
cycles and 32 settle cycles for the flags to return. A START whose
Update-DR comes during rst_n or fewer than 5 clk cycles after rst_n rises may
be lost; a later one runs.

The IDCODE manufacturer field is zero and is replaced by the chip
integrator. MBIST_STATUS holds bit 0 BUSY, bit 1 DONE, bit 2 FAIL (any flag),
bit 3 REFUSED and bits 22:4 the fail flags (bits 4 to 19 the partitions'
flags, partition p in bits 4p+7 to 4p+4, bit 20 the replica, bits 21 and 22
the even and odd line buffer). The status crosses from clk to tck as held
data qualified by a synchronized flag, so a capture shows the status as it
stood at most 8 tck cycles plus 4 clk cycles before; software polls until
DONE.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk
     - 8.51 ns
     - core, both levels
   * - pclk
     - 20 ns or longer
     - APB slave side
   * - tck
     - 50 ns or longer
     - TAP and its data registers

pclk and tck may run at or below 50 MHz and 20 MHz, asynchronous to clk and
to each other.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - rst_n
     - The whole clk domain of both levels: sequencer, registers (all three
       sets, counters, status), pipelines, line buffer pointers, MBIST
       controller, collars. SRAM contents are kept. AXI outputs go low.
     - 16 clk cycles (136 ns) and 3 pclk cycles
   * - presetn
     - The APB slave's pclk side and the irq output register.
     - 4 pclk cycles (80 ns)
   * - trst_n
     - The TAP controller, instruction register (IDCODE) and MBIST_CTRL.
     - 2 tck cycles (100 ns)

rst_n and presetn are asserted asynchronously and released synchronously by
a two-flop reset synchronizer in their own domain, and each partition has its
own synchronizer for the rst_n that it receives. In scan mode the
synchronizers are bypassed so that the tester controls reset.

The minimum lengths follow from what each reset must clear. For rst_n, the
pclk side of bf_apb sees the core in reset through a synchronizer that
asserts at once and one sampling flop, so it drops a pending request at its
second pclk edge after the fall. The core side, which starts an access only
if the request is still high three clk cycles after it was seen, must not
see that request again after its own release, or a write met by the fall
completes with PSLVERR and still lands. 3 pclk cycles of rst_n cover the two
edges at any phase of pclk. The 16 clk cycles cover the core side and the
partitions' and pipelines' synchronizers.
presetn needs only to reach every pclk flop, because the pclk side waits after
release until the core side's acknowledge is low before it raises a new
request; 4 pclk cycles give margin. trst_n is asynchronous and needs one tck
cycle of recovery for every TAP flop, so 2 tck cycles are required.

APB transfers across the clocks follow these rules. The core side captures
address, data and direction when it sees the request and starts the access
three clk cycles later only if the request is still high, so a write
abandoned by presetn may still land, but never with changed address or data.
A response already registered when rst_n falls may complete without error on
the first pclk edge after the fall; every other access in flight completes
with PSLVERR and read data 0. An access whose setup phase starts at least
3 clk cycles plus 4 pclk cycles after rst_n rises completes normally; an
earlier one may complete at once with PSLVERR. The slave follows the APB phases from
apb_psel, so apb_penable and apb_paddr[1:0] are not read.

No port accepts a transfer while the logic behind it is in reset. While
presetn's synchronizer has not released, apb_pready stays low. While the core
is in reset, an APB access completes at once with PSLVERR and writes nothing.
While rst_n is low or has released for fewer than 16 cycles, shots are not
accepted and axis_tvalid is low. A TAP access during trst_n does nothing.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Setting
     - clk, pclk, tck
   * - func
     - 0
     - 0
     - BIST ports off, TAP instruction at IDCODE
     - 8.51, 20, 50 ns
   * - shift
     - 1
     - 1
     - every flip-flop in a chain
     - 40 ns on all three, in phase
   * - capture
     - 1
     - 0
     - launch and capture at each clock's own period
     - 8.51, 20, 50 ns
   * - mbist
     - 0
     - 0
     - BIST ports selected, March C- at speed
     - 8.51, 20, 50 ns
   * - tap
     - 0
     - 0
     - TAP data registers selected for shift
     - 8.51, 20, 50 ns

In the partition only clk exists, and its tap mode has func's settings.
Uncertainty is 250 ps for setup and 50 ps for hold in every mode, with 5%
OCV.

Shift times the three clocks as one, so hold between them rests on their
trees. The top's clk tree carries the partitions' own insertion delay, and
pclk's and tck's trees, which serve a few hundred registers in the strip
and the band, would otherwise reach their registers about 2 ns (fast
corner) to 4.4 ns (slow corner) earlier. The top's clock tree stage
therefore delays pclk and tck at their roots by chains of root buffers
until their registers' mean arrival reaches clk's mean arrival at the
clk-domain registers that take their data, at both repair corners; the
chain is sized at the fast corner, where hold has least room, and the
stage's log gives both arrivals. In the at-speed modes the clocks are
asynchronous and their crossings are timed without clock latency, so the
added insertion costs no budget there; the APB and TAP port budgets count
from the delayed trees' mean arrival as every port budget does. The
chains' inputs are timed against clk's mean arrival and keep their hold
check into pclk and tck registers in every mode, since a chain may start
on one; with pclk's tree about 1 ns later than clk's at the slow corner,
the flow repairs that hold at the chain's first register.

Scan
----

Every flip-flop is a scan flip-flop and every clock gate is sg13g2_slgcp_1
with its test enable on scan_en. There are 16 chains, scan_in[15:0] to
scan_out[15:0]. Chain i is segment i of the top followed by segment (i mod 4)
of partition (i div 4). Each partition has four equal segments on
scan_in[3:0] and scan_out[3:0], and the top sixteen equal segments. Chains
are stitched in placement order after global placement, and a lockup latch
on the launching register's tree follows wherever a chain passes from one
clock tree to another. The latch closes at the edge at which the next
register samples: sg13g2_dllrq_1, open while its clock is low, before a
rising-edge register, and sg13g2_dlhrq_1, open while its clock is high,
before a falling-edge one. Each register then takes the same bit as it
would with no latch, so a latch adds no shift cycle; a low-open latch
before a falling-edge register would open at the very edge at which that
register samples. The stages of each synchronizer are stitched as one unit, and a
lockup latch, partition port or chain end follows only its last stage. The
scan ports exist in the RTL of both levels, with scan_out driven low until
stitching.

While scan_mode is high, every SRAM is held idle: A_MEN, A_BIST_EN and
A_BIST_MEN are forced low at the macro. The collars' registers are on the
chains, and shifted data would otherwise switch A_BIST_EN next to an access.
The SRAMs are tested by MBIST, not by scan, and their read data is unknown
to a scan pattern.

With scan_mode high and scan_en low, the logic runs at its functional clocks
as in func mode, except that the reset synchronizers pass the reset ports
straight through and every SRAM stays idle. A write that reaches an SRAM in
that state, such as an APB replica write in idle, completes as in func mode
(no PSLVERR) and leaves the SRAM unchanged, and a read returns unknown data.
SRAM contents written before scan_mode rose are kept. Once scan_en has been
high, the logic state is undefined, so rst_n, presetn and trst_n must be
applied at their minimum lengths before functional use. Raw word w of every shot is stored at
address w of the raw SRAMs.
