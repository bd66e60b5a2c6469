// Pulse compressor

module bf_compress #(
  parameter int LANES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4:0]       cmp_shift,

  // registered replica broadcast
  input  logic             cmp_start,
  input  logic             cmp_valid,
  input  logic [63:0]      cmp_data,

  // raw SRAM reads, data two cycles after the address
  output logic [1:0]       raw_read,
  output logic [8:0]       raw_addr,
  input  logic [1:0][63:0] raw_data,

  // compressed SRAM writes
  output logic [1:0]       comp_write,
  output logic [8:0]       comp_addr,
  output logic [1:0][63:0] comp_data
);

  // lanes side by side per band and per channel
  localparam int BAND_SLOTS = (LANES == 1) ? 1 : 2;
  localparam int CHANNEL_SLOTS = (LANES == 4) ? 2 : 1;
  localparam int BEAT_BITS = 16 - $clog2(LANES);
  localparam int OUTPUT_LSB = (LANES == 1) ? 6 : 5;

  localparam int ACC_BITS = 38;
  localparam int ROW_BITS = 33;
  localparam int PART_BITS = 34;
  localparam int DIGITS = 8;

  // Inverting the sign bit of each of the eight partial products adds 2^17 at
  // its weight, so the rows of a product exceed it by 2^17 * 21845. The
  // accumulator starts at the rounding bias less 64 such offsets (two products
  // per component over 32 taps), which cancels them.
  localparam logic [ACC_BITS-1:0] PRODUCT_OFFSET = ACC_BITS'(64'd131072 * 64'd21845);
  localparam logic [ACC_BITS-1:0] TOTAL_OFFSET = ACC_BITS'(64'd64 * 64'(PRODUCT_OFFSET));

  typedef logic [ROW_BITS-1:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } product_t;

  typedef struct packed {
    logic [PART_BITS-1:0] sum;
    logic [PART_BITS-1:0] carry;
  } part_t;

  generate
    if (LANES != 1 && LANES != 2 && LANES != 4) begin : g_lanes_check
      $error("bf_compress supports LANES of 1, 2 and 4 only");
    end
  endgenerate

  logic [BEAT_BITS-1:0]  beat;
  logic [4:0]            tap;
  logic [8:0]            output_index;
  logic                  beat_channel;
  logic                  beat_band;
  logic [9:0]            sample_index;
  logic                  in_range;

  logic                  valid1;
  logic                  valid2;
  logic                  valid3;
  logic                  valid4;
  logic                  valid5;
  logic                  first1;
  logic                  first2;
  logic                  first3;
  localparam int SELECT_SLICES = (ACC_BITS + 15) / 16;
  logic                  first4 [0:2*LANES*SELECT_SLICES-1];
  logic                  first4_copies_agree;
  logic                  last1;
  logic                  last2;
  logic                  last3;
  logic                  last4;
  logic                  last5;
  logic                  in_range1;
  logic                  channel1;
  logic                  channel2;
  logic                  band1;
  logic                  band2;
  logic                  band3;
  logic                  band4;
  logic                  band5;

  logic [31:0]           replica1 [BAND_SLOTS];
  logic [31:0]           replica2 [BAND_SLOTS];
  logic signed [15:0]    replica_i3 [BAND_SLOTS];
  logic signed [16:0]    replica_sum3 [BAND_SLOTS];
  logic signed [16:0]    replica_diff3 [BAND_SLOTS];
  logic signed [15:0]    sample_i3 [LANES];
  logic signed [15:0]    sample_q3 [LANES];
  logic signed [16:0]    sample_sum3 [LANES];

  part_t                 part_real [LANES];
  part_t                 part_imag [LANES];
  logic [ACC_BITS-1:0]   acc_real [LANES];
  logic [ACC_BITS-1:0]   acc_imag [LANES];
  logic [ACC_BITS-1:0]   round_start;
  logic [ACC_BITS-1:0]   round_start4;
  logic [ACC_BITS-1:0]   overflow_mask;

  logic                  done;
  logic                  write_pending;
  logic                  write_channel;
  logic [8:0]            write_index;

  logic                  gated_clk_stage1;
  logic                  gated_clk_stage2;
  logic                  gated_clk_stage3;
  logic                  gated_clk_stage4;
  logic                  gated_clk_stage5;

  // Return the radix-4 Booth digit i of a 16-bit multiplier as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [15:0] multiplier, input int i);
    logic [2:0] bits;

    bits = {multiplier[2 * i + 1], multiplier[2 * i], (i == 0) ? 1'b0 : multiplier[2 * i - 1]};
    return {bits[2], (bits == 3'b100) || (bits == 3'b011), bits[1] ^ bits[0]};
  endfunction

  // Add three rows without carry propagation
  function automatic product_t carry_save(input row_t a, input row_t b, input row_t c);
    product_t result;

    result.sum   = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Add two products in carry-save form into two rows
  function automatic part_t combine(input product_t a, input product_t b);
    logic [PART_BITS-1:0] rows [4];
    logic [PART_BITS-1:0] sum;
    logic [PART_BITS-1:0] carry;
    part_t                result;

    rows = '{PART_BITS'(a.sum), PART_BITS'(a.carry), PART_BITS'(b.sum), PART_BITS'(b.carry)};
    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    result.sum = sum ^ carry ^ rows[3];
    result.carry = ((sum & carry) | (sum & rows[3]) | (carry & rows[3])) << 1;
    return result;
  endfunction

  // Multiply into two rows that add up to the product plus PRODUCT_OFFSET
  function automatic product_t booth_product(
    input logic [15:0]        multiplier,
    input logic signed [16:0] multiplicand,
    input logic               negate
  );
    row_t       rows [9];
    row_t       level1 [6];
    row_t       level2 [4];
    product_t   part;
    product_t   level3;
    logic [2:0] digit;
    logic [17:0] selected;
    logic        negative [DIGITS];

    // form one partial product per digit with its sign bit inverted
    for (int i = 0; i < DIGITS; i++) begin
      digit = booth_digit(multiplier, i);
      negative[i] = digit[2] ^ negate;
      selected = digit[0] ? {multiplicand[16], multiplicand} : (digit[1] ? {multiplicand, 1'b0} : 18'd0);
      selected = selected ^ {18{negative[i]}};
      rows[i] = row_t'({~selected[17], selected[16:0]}) << (2 * i);
    end

    // place each negation bit in the free columns of the next row
    for (int i = 0; i < DIGITS - 1; i++) begin
      rows[i + 1][2 * i] = negative[i];
    end
    rows[8] = row_t'(negative[DIGITS - 1]) << (2 * DIGITS - 2);

    // reduce nine rows to two
    for (int j = 0; j < 3; j++) begin
      part = carry_save(rows[3 * j], rows[3 * j + 1], rows[3 * j + 2]);
      level1[2 * j] = part.sum;
      level1[2 * j + 1] = part.carry;
    end
    for (int j = 0; j < 2; j++) begin
      part = carry_save(level1[3 * j], level1[3 * j + 1], level1[3 * j + 2]);
      level2[2 * j] = part.sum;
      level2[2 * j + 1] = part.carry;
    end
    level3 = carry_save(level2[0], level2[1], level2[2]);
    return carry_save(level3.sum, level3.carry, level2[3]);
  endfunction

  // Round an accumulator by the preset shift and saturate it to 16 bits
  function automatic logic [15:0] scale(input logic [ACC_BITS-1:0] value);
    logic [15:0] shifted;

    shifted = 16'($signed(value) >>> cmp_shift);
    if ((overflow_mask & (value ^ {ACC_BITS{value[ACC_BITS-1]}})) != '0) begin
      return value[ACC_BITS-1] ? 16'h8000 : 16'h7fff;
    end
    return shifted;
  endfunction

  // Look up the accumulator start, the rounding bias less the offsets
  function automatic logic [ACC_BITS-1:0] start_value(input logic [4:0] shift);
    logic [ACC_BITS-1:0] value;

    value = '0;
    for (int s = 0; s < 32; s++) begin
      if (shift == 5'(s)) begin
        value = ((s == 0) ? '0 : ACC_BITS'(1) << (s - 1)) - TOTAL_OFFSET;
      end
    end
    return value;
  endfunction

  // count the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (cmp_start) begin
      beat <= '0;
    end else if (cmp_valid) begin
      beat <= beat + 1'b1;
    end
  end

  assign tap = beat[4:0];
  assign output_index = beat[OUTPUT_LSB +: 9];
  assign beat_channel = (LANES == 4) ? 1'b0 : beat[BEAT_BITS-1];
  assign beat_band = (LANES == 1) ? beat[5] : 1'b0;

  // read sample n + k, which lies past the record for large n
  assign sample_index = {1'b0, output_index} + {5'd0, tap};
  assign in_range = ~sample_index[9];
  assign raw_addr = sample_index[8:0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      raw_read[c] = cmp_valid & in_range & ((LANES == 4) || (beat_channel == 1'(c)));
    end
  end

  // carry the beat's flags to each stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= cmp_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  // stages 1 and 2: the replica waits for the raw read
  bf_clock_gate u_gate_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cmp_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_stage1)
  );

  always_ff @(posedge gated_clk_stage1) begin
    first1    <= (tap == 5'd0);
    last1     <= (tap == 5'd31);
    in_range1 <= in_range;
    channel1  <= beat_channel;
    band1     <= beat_band;
    for (int b = 0; b < BAND_SLOTS; b++) begin
      replica1[b] <= cmp_data[32 * ((LANES == 1) ? int'(beat_band) : b) +: 32];
    end
  end

  bf_clock_gate u_gate_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid1),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_stage2)
  );

  // A tap past the record gets a zero replica, which zeroes all three
  // products whatever the raw read register still holds.
  always_ff @(posedge gated_clk_stage2) begin
    first2   <= first1;
    last2    <= last1;
    channel2 <= channel1;
    band2    <= band1;
    for (int b = 0; b < BAND_SLOTS; b++) begin
      replica2[b] <= in_range1 ? replica1[b] : '0;
    end
  end

  // stage 3: select each lane's sample and form the operand sums
  bf_clock_gate u_gate_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid2),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_stage3)
  );

  always_ff @(posedge gated_clk_stage3) begin
    logic [63:0]        word;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;
    int                 band;

    first3 <= first2;
    last3  <= last2;
    band3  <= band2;
    for (int b = 0; b < BAND_SLOTS; b++) begin
      tap_i = replica2[b][15:0];
      tap_q = replica2[b][31:16];
      replica_i3[b]    <= tap_i;
      replica_sum3[b]  <= 17'(tap_i) + 17'(tap_q);
      replica_diff3[b] <= 17'(tap_q) - 17'(tap_i);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      band = (LANES == 1) ? int'(band2) : lane % 2;
      word = raw_data[(LANES == 4) ? lane / 2 : int'(channel2)];
      sample_i = word[32 * band +: 16];
      sample_q = word[32 * band + 16 +: 16];
      sample_i3[lane]   <= sample_i;
      sample_q3[lane]   <= sample_q;
      sample_sum3[lane] <= 17'(sample_i) + 17'(sample_q);
    end
  end

  // stage 4: real and imaginary parts of each lane in carry-save form, and
  // the accumulator start taken off the shift register's timing path
  assign round_start = start_value(cmp_shift);

  bf_clock_gate u_gate_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid3),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_stage4)
  );

  always_ff @(posedge gated_clk_stage4) begin
    product_t product_a;
    product_t product_b;
    product_t product_c;

    for (int copy = 0; copy < 2 * LANES * SELECT_SLICES; copy++) begin
      first4[copy] <= first3;
    end
    last4        <= last3;
    band4        <= band3;
    round_start4 <= round_start;
    for (int lane = 0; lane < LANES; lane++) begin
      product_a = booth_product(replica_i3[lane % BAND_SLOTS], sample_sum3[lane], 1'b0);
      product_b = booth_product(sample_i3[lane], replica_sum3[lane % BAND_SLOTS], 1'b1);
      product_c = booth_product(sample_q3[lane], replica_diff3[lane % BAND_SLOTS], 1'b0);
      part_real[lane] <= combine(product_a, product_c);
      part_imag[lane] <= combine(product_a, product_b);
    end
  end

  // stage 5: accumulate real and imaginary parts
  bf_clock_gate u_gate_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid4),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_stage5)
  );

  always_ff @(posedge gated_clk_stage5) begin
    logic [ACC_BITS-1:0] base_real;
    logic [ACC_BITS-1:0] base_imag;
    part_t               real_part;
    part_t               imag_part;

    last5 <= last4;
    band5 <= band4;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bit_index = 0; bit_index < ACC_BITS; bit_index++) begin
        base_real[bit_index] = first4[(2 * lane) * SELECT_SLICES + bit_index / 16]
                               ? round_start4[bit_index] : acc_real[lane][bit_index];
        base_imag[bit_index] = first4[(2 * lane + 1) * SELECT_SLICES + bit_index / 16]
                               ? round_start4[bit_index] : acc_imag[lane][bit_index];
      end
      real_part = part_real[lane];
      imag_part = part_imag[lane];
      acc_real[lane] <= base_real + ACC_BITS'(real_part.sum) + ACC_BITS'(real_part.carry);
      acc_imag[lane] <= base_imag + ACC_BITS'(imag_part.sum) + ACC_BITS'(imag_part.carry);
    end
  end

  // every copy of the first-beat select holds the same value, from the
  // first stage-4 load on
  always_comb begin
    first4_copies_agree = 1'b1;
    for (int copy = 1; copy < 2 * LANES * SELECT_SLICES; copy++) begin
      first4_copies_agree &= first4[copy] == first4[0];
    end
  end

  always @(posedge clk) begin
    if (rst_n && valid4) begin
      first4_copies_equal: assert (first4_copies_agree);
    end
  end

  // stage 6: round, saturate and collect the compressed words
  assign overflow_mask = ({ACC_BITS{1'b1}} << (6'd15 + 6'(cmp_shift))) & {1'b0, {(ACC_BITS-1){1'b1}}};
  assign done = valid5 & last5;

  generate
    for (genvar c = 0; c < CHANNEL_SLOTS; c++) begin : g_word
      logic [63:0] word;

      for (genvar b = 0; b < 2; b++) begin : g_half
        localparam int LANE = (LANES == 1) ? 0 : c * 2 + b;

        logic        gated_clk_half;
        logic [31:0] half;

        bf_clock_gate u_gate_half (
          .clk       (clk),
          .rst_n     (rst_n),
          .enable    (done & ((LANES != 1) || (band5 == 1'(b)))),
          .scan_en   (scan_en),
          .gated_clk (gated_clk_half)
        );

        always_ff @(posedge gated_clk_half) begin
          half <= {scale(acc_imag[LANE]), scale(acc_real[LANE])};
        end
      end

      assign word = {g_half[1].half, g_half[0].half};
    end

    for (genvar c = 0; c < 2; c++) begin : g_comp_data
      assign comp_data[c] = g_word[c % CHANNEL_SLOTS].word;
    end
  endgenerate

  // write each word once both bands are complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_channel <= 1'b0;
      write_index   <= '0;
    end else begin
      write_pending <= done & ((LANES != 1) || band5);
      if (cmp_start) begin
        write_channel <= 1'b0;
        write_index   <= '0;
      end else if (write_pending) begin
        {write_channel, write_index} <= {write_channel, write_index} + 1'b1;
      end
    end
  end

  assign comp_addr = write_index;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      comp_write[c] = write_pending & ((LANES == 4) || (write_channel == 1'(c)));
    end
  end

endmodule
