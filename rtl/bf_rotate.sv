// Rotation and magnitude

module bf_rotate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sample attributes one cycle ahead of the registered read data
  input  logic         sample_valid,
  input  logic         sample_in_range,
  input  logic [5:0]   sample_phase,
  input  logic [63:0]  read_data,

  // {harm amp, harm Q, harm I, fund amp, fund Q, fund I}, 17 bits each
  output logic         rotate_valid,
  output logic [101:0] rotate_data
);

  typedef logic [64*10-1:0] table_t;

  // 511 cos(2 pi k / 64), k = 0..16, rounded half away from zero
  function automatic logic signed [9:0] quarter_wave(input int index);
    case (index)
      0:       return 10'sd511;
      1:       return 10'sd509;
      2:       return 10'sd501;
      3:       return 10'sd489;
      4:       return 10'sd472;
      5:       return 10'sd451;
      6:       return 10'sd425;
      7:       return 10'sd395;
      8:       return 10'sd361;
      9:       return 10'sd324;
      10:      return 10'sd284;
      11:      return 10'sd241;
      12:      return 10'sd196;
      13:      return 10'sd148;
      14:      return 10'sd100;
      15:      return 10'sd50;
      default: return 10'sd0;
    endcase
  endfunction

  // unfold the quarter wave into a full cosine period
  function automatic table_t cosine_table();
    table_t result;
    for (int k = 0; k < 64; k++) begin
      case (k / 16)
        0:       result[10 * k +: 10] = quarter_wave(k % 16);
        1:       result[10 * k +: 10] = -quarter_wave(16 - k % 16);
        2:       result[10 * k +: 10] = -quarter_wave(k % 16);
        default: result[10 * k +: 10] = quarter_wave(16 - k % 16);
      endcase
    end
    return result;
  endfunction

  localparam table_t COSINE = cosine_table();

  // Radix-4 Booth digits of a coefficient, 3 bits each: {negative, one, two}
  localparam int ROW = 26;

  typedef logic [14:0]      digits_t;
  typedef logic [ROW-1:0]   row_t;
  typedef logic [2*ROW-1:0] pair_t;
  typedef logic [13*ROW-1:0] rows_t;

  // Sign offset of the ten partial products and the rounding half
  localparam row_t ROUNDING = 26'(26'd256 - 26'd2 * 26'h155_0000);

  function automatic digits_t booth_digits(input logic signed [9:0] coefficient);
    logic [10:0] bits;
    logic [2:0]  window;
    bits = {coefficient, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      window = bits[2 * digit +: 3];
      booth_digits[3 * digit + 2] = window[2] && !(window[1] && window[0]);
      booth_digits[3 * digit + 1] = window[1] ^ window[0];
      booth_digits[3 * digit]     = (window == 3'b100) || (window == 3'b011);
    end
  endfunction

  function automatic digits_t negate_digits(input digits_t digits);
    negate_digits = digits;
    for (int digit = 0; digit < 5; digit++) begin
      negate_digits[3 * digit + 2] = !digits[3 * digit + 2]
                                  && (digits[3 * digit + 1] || digits[3 * digit]);
    end
  endfunction

  // Partial products of two Booth products, each with an inverted sign bit;
  // ROUNDING removes the sign offsets and adds the rounding half
  function automatic rows_t product_rows(input logic signed [15:0] first,
                                         input digits_t first_digits,
                                         input logic signed [15:0] second,
                                         input digits_t second_digits);
    logic signed [15:0] operand;
    digits_t            digits;
    logic        [16:0] multiple;
    int                 row;
    product_rows = '0;
    for (int product = 0; product < 2; product++) begin
      operand = (product == 0) ? first : second;
      digits  = (product == 0) ? first_digits : second_digits;
      for (int digit = 0; digit < 5; digit++) begin
        if (digits[3 * digit + 1]) begin
          multiple = 17'(operand);
        end else if (digits[3 * digit]) begin
          multiple = {operand, 1'b0};
        end else begin
          multiple = '0;
        end
        multiple = multiple ^ {17{digits[3 * digit + 2]}};
        row = 5 * product + digit;
        product_rows[ROW * row +: ROW] = product_rows[ROW * row +: ROW]
                                       | (row_t'({!multiple[16], multiple[15:0]}) << (2 * digit));
        // the +1 of a negative digit goes into a free column of the next row
        if (digit < 4) begin
          product_rows[ROW * (row + 1) + 2 * digit] = digits[3 * digit + 2];
        end else begin
          product_rows[ROW * (10 + product) + 8] = digits[3 * digit + 2];
        end
      end
    end
    product_rows[ROW * 12 +: ROW] = ROUNDING;
  endfunction

  function automatic pair_t carry_save(input row_t a, input row_t b, input row_t c);
    row_t carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, a ^ b ^ c};
  endfunction

  // Reduce 13 rows to a sum and carry row in five carry-save levels
  function automatic pair_t reduce_rows(input rows_t rows);
    logic [9*ROW-1:0] level1;
    logic [6*ROW-1:0] level2;
    logic [4*ROW-1:0] level3;
    logic [3*ROW-1:0] level4;
    for (int group = 0; group < 4; group++) begin
      level1[2 * ROW * group +: 2 * ROW] = carry_save(rows[ROW * (3 * group) +: ROW],
                                                     rows[ROW * (3 * group + 1) +: ROW],
                                                     rows[ROW * (3 * group + 2) +: ROW]);
    end
    level1[ROW * 8 +: ROW] = rows[ROW * 12 +: ROW];
    for (int group = 0; group < 3; group++) begin
      level2[2 * ROW * group +: 2 * ROW] = carry_save(level1[ROW * (3 * group) +: ROW],
                                                     level1[ROW * (3 * group + 1) +: ROW],
                                                     level1[ROW * (3 * group + 2) +: ROW]);
    end
    for (int group = 0; group < 2; group++) begin
      level3[2 * ROW * group +: 2 * ROW] = carry_save(level2[ROW * (3 * group) +: ROW],
                                                     level2[ROW * (3 * group + 1) +: ROW],
                                                     level2[ROW * (3 * group + 2) +: ROW]);
    end
    level4[0 +: 2 * ROW]   = carry_save(level3[0 +: ROW], level3[ROW +: ROW], level3[2 * ROW +: ROW]);
    level4[2 * ROW +: ROW] = level3[3 * ROW +: ROW];
    return carry_save(level4[0 +: ROW], level4[ROW +: ROW], level4[2 * ROW +: ROW]);
  endfunction

  logic lookup_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic lookup_valid;
  logic lookup_in_range;
  logic stage1_valid;

  // The table lookup is registered beside the SRAM read register, so the
  // Booth selects start from flops
  bf_clock_gate u_lookup_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  bf_clock_gate u_stage1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  bf_clock_gate u_stage2_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      stage1_valid <= 1'b0;
      rotate_valid <= 1'b0;
    end else begin
      lookup_valid <= sample_valid;
      stage1_valid <= lookup_valid;
      rotate_valid <= stage1_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_in_range <= sample_in_range;
  end

  // Band 0 is the fundamental at phase dq, band 1 the harmonic at 2 dq
  for (genvar band = 0; band < 2; band++) begin : g_band
    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;
    logic        [5:0]  phase;
    logic        [5:0]  sine_index;
    logic signed [9:0]  cosine;
    logic signed [9:0]  sine;
    digits_t            cosine_digits;
    digits_t            sine_digits;
    logic        [16:0] real_magnitude;
    logic        [16:0] imag_magnitude;
    pair_t              real_rows;
    pair_t              imag_rows;
    logic        [9:0]  real_low;
    logic        [9:0]  imag_low;
    logic        [16:0] real_upper_sum;
    logic        [16:0] real_upper_carry;
    logic               real_low_carry;
    logic        [16:0] imag_upper_sum;
    logic        [16:0] imag_upper_carry;
    logic               imag_low_carry;
    logic        [16:0] larger;
    logic        [16:0] smaller;
    logic signed [16:0] sum_real;
    logic signed [16:0] sum_imag;
    logic        [16:0] amplitude;

    // Look up the rotation, zero for a channel outside the record. The sine
    // is the cosine a quarter period earlier.
    assign phase      = (band == 0) ? sample_phase : {sample_phase[4:0], 1'b0};
    assign sine_index = phase - 6'd16;

    always_ff @(posedge lookup_clk) begin
      cosine <= sample_in_range ? COSINE[10 * phase +: 10] : '0;
      sine   <= sample_in_range ? COSINE[10 * sine_index +: 10] : '0;
    end

    assign cosine_digits = booth_digits(cosine);
    assign sine_digits   = booth_digits(sine);
    assign real_part     = read_data[32 * band +: 16];
    assign imag_part     = read_data[32 * band + 16 +: 16];

    assign real_magnitude = real_part[15] ? 17'(-18'(real_part)) : 17'(real_part);
    assign imag_magnitude = imag_part[15] ? 17'(-18'(imag_part)) : 17'(imag_part);

    // reduce a C - b S and a S + b C to carry-save form, order the magnitudes
    assign real_rows = reduce_rows(product_rows(real_part, cosine_digits, imag_part, negate_digits(sine_digits)));
    assign imag_rows = reduce_rows(product_rows(real_part, sine_digits, imag_part, cosine_digits));

    // keep the rounded bits and the carry out of the dropped ones
    assign real_low = 10'(real_rows[8:0]) + 10'(real_rows[ROW +: 9]);
    assign imag_low = 10'(imag_rows[8:0]) + 10'(imag_rows[ROW +: 9]);

    always_ff @(posedge stage1_clk) begin
      real_upper_sum   <= real_rows[9 +: 17];
      real_upper_carry <= real_rows[ROW + 9 +: 17];
      real_low_carry   <= real_low[9];
      imag_upper_sum   <= imag_rows[9 +: 17];
      imag_upper_carry <= imag_rows[ROW + 9 +: 17];
      imag_low_carry   <= imag_low[9];
      if (!lookup_in_range) begin
        larger  <= '0;
        smaller <= '0;
      end else if (real_magnitude >= imag_magnitude) begin
        larger  <= real_magnitude;
        smaller <= imag_magnitude;
      end else begin
        larger  <= imag_magnitude;
        smaller <= real_magnitude;
      end
    end

    // add the carry-save rows and estimate the magnitude
    always_ff @(posedge stage2_clk) begin
      sum_real  <= real_upper_sum + real_upper_carry + 17'(real_low_carry);
      sum_imag  <= imag_upper_sum + imag_upper_carry + 17'(imag_low_carry);
      amplitude <= larger + (smaller >> 2) + (smaller >> 3);
    end

    assign rotate_data[51 * band +: 51] = {amplitude, sum_imag, sum_real};
  end

endmodule
