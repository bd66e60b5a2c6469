// Coherence normalizer

module bf_normalize (
  input  logic        clk,
  input  logic        rst_n,

  // combined sums per band
  input  logic        in_valid,
  input  logic [20:0] fund_i,
  input  logic [20:0] fund_q,
  input  logic [19:0] fund_amp,
  input  logic [20:0] harm_i,
  input  logic [20:0] harm_q,
  input  logic [19:0] harm_amp,

  // {harm coherence, fund coherence}
  output logic        out_valid,
  output logic [31:0] out_pixel
);

  localparam int BANDS = 2;
  localparam int ROOT_STAGES = 10;
  localparam int DIVIDE_STAGES = 8;
  localparam int LATENCY = 2 + ROOT_STAGES + DIVIDE_STAGES;

  logic [20:0] coherent_i [BANDS];
  logic [20:0] coherent_q [BANDS];
  logic [19:0] amplitude [BANDS];
  logic [LATENCY-1:0] valid_pipe;

  assign coherent_i[0] = fund_i;
  assign coherent_q[0] = fund_q;
  assign amplitude[0]  = fund_amp;
  assign coherent_i[1] = harm_i;
  assign coherent_q[1] = harm_q;
  assign amplitude[1]  = harm_amp;

  // Square a 10-bit value from the folded partial-product array, which has
  // about half the rows of a general product.
  function automatic logic [19:0] square(input logic [9:0] value);
    logic [19:0] sum;
    sum = '0;
    for (int k = 0; k < 10; k++) begin
      sum = sum + (value[k] ? ((((20'(value) >> (k + 1)) << 2) | 20'd1) << (2 * k)) : 20'd0);
    end
    return sum;
  endfunction

  for (genvar band = 0; band < BANDS; band++) begin : g_band

    logic        sign_i;
    logic        sign_q;
    logic [19:0] folded_i;
    logic [19:0] folded_q;
    logic [19:0] high_square_i;
    logic [19:0] cross_i;
    logic [19:0] low_square_i;
    logic [20:0] correction_i;
    logic [19:0] high_square_q;
    logic [19:0] cross_q;
    logic [19:0] low_square_q;
    logic [20:0] correction_q;
    logic [19:0] amplitude_square;
    logic [22:0] low_sum;
    logic [21:0] high_sum;
    logic [19:0] amplitude_sum;
    logic [41:0] radicand;

    // Fold a negative value to its ones' complement a = |x| - 1, which needs no
    // carry. Its square is then a^2 + 2a + 1, with a^2 in three short products.
    assign sign_i   = coherent_i[band][20];
    assign sign_q   = coherent_q[band][20];
    assign folded_i = coherent_i[band][19:0] ^ {20{sign_i}};
    assign folded_q = coherent_q[band][19:0] ^ {20{sign_q}};

    always_ff @(posedge clk) begin
      high_square_i    <= square(folded_i[19:10]);
      cross_i          <= 20'(folded_i[19:10]) * 20'(folded_i[9:0]);
      low_square_i     <= square(folded_i[9:0]);
      correction_i     <= sign_i ? {folded_i, 1'b1} : 21'd0;
      high_square_q    <= square(folded_q[19:10]);
      cross_q          <= 20'(folded_q[19:10]) * 20'(folded_q[9:0]);
      low_square_q     <= square(folded_q[9:0]);
      correction_q     <= sign_q ? {folded_q, 1'b1} : 21'd0;
      amplitude_square <= amplitude[band];
    end

    // Add the products in two halves split at bit 20, so that no carry chain
    // spans the whole radicand in one cycle.
    always_ff @(posedge clk) begin
      low_sum  <= 23'(low_square_i) + 23'(low_square_q)
                + 23'(correction_i[19:0]) + 23'(correction_q[19:0])
                + 23'({cross_i[8:0], 11'd0}) + 23'({cross_q[8:0], 11'd0});
      high_sum <= 22'(high_square_i) + 22'(high_square_q)
                + 22'(cross_i[19:9]) + 22'(cross_q[19:9])
                + 22'(correction_i[20]) + 22'(correction_q[20]);
      amplitude_sum <= amplitude_square;
    end

    // join the halves into I^2 + Q^2, at most 2^41
    assign radicand = {high_sum + 22'(low_sum[22:20]), low_sum[19:0]};

    // Take two root bits per stage. The candidate remainder is compared with
    // the subtrahends of the digits 1, 2 and 3 in parallel, which keeps one
    // carry chain per stage.
    for (genvar s = 1; s < ROOT_STAGES; s++) begin : g_root
      localparam int BITS_IN = 2 * s - 1;
      localparam int BITS_OUT = 2 * s + 1;
      localparam int REST_IN_BITS = 42 - 2 * BITS_IN;
      localparam int REST_BITS = 42 - 2 * BITS_OUT;
      localparam int WIDE = BITS_IN + 6;

      logic [BITS_IN-1:0] root_in;
      logic [BITS_IN:0] remainder_in;
      logic [REST_IN_BITS-1:0] rest_in;
      logic [19:0] amplitude_in;
      logic [WIDE-1:0] candidate;
      logic [WIDE-1:0] difference_1;
      logic [WIDE-1:0] difference_2;
      logic [WIDE-1:0] difference_3;
      logic [1:0] digit;
      logic [BITS_OUT-1:0] root;
      logic [BITS_OUT:0] remainder;
      logic [REST_BITS-1:0] rest;
      logic [19:0] amplitude_root;

      // the first stage also takes the root bit of the top pair
      if (s == 1) begin : g_first
        assign root_in      = (radicand[41:40] != 2'd0);
        assign remainder_in = radicand[41:40] - {1'b0, root_in};
        assign rest_in      = radicand[39:0];
        assign amplitude_in = amplitude_sum;
      end else begin : g_next
        assign root_in      = g_root[s-1].root;
        assign remainder_in = g_root[s-1].remainder;
        assign rest_in      = g_root[s-1].rest;
        assign amplitude_in = g_root[s-1].amplitude_root;
      end

      // subtract 8q + 1, 16q + 4 and 24q + 9 from 16r + next four bits
      assign candidate    = WIDE'({remainder_in, rest_in[REST_IN_BITS-1 -: 4]});
      assign difference_1 = candidate - WIDE'({root_in, 3'b001});
      assign difference_2 = candidate - WIDE'({root_in, 4'b0100});
      assign difference_3 = candidate - WIDE'({root_in, 4'b1001}) - WIDE'({root_in, 3'b000});

      assign digit = !difference_3[WIDE-1] ? 2'd3
                : !difference_2[WIDE-1] ? 2'd2
                : !difference_1[WIDE-1] ? 2'd1
                : 2'd0;

      always_ff @(posedge clk) begin
        root <= {root_in, digit};
        case (digit)
          2'd3:    remainder <= difference_3[BITS_OUT:0];
          2'd2:    remainder <= difference_2[BITS_OUT:0];
          2'd1:    remainder <= difference_1[BITS_OUT:0];
          default: remainder <= candidate[BITS_OUT:0];
        endcase
        rest           <= rest_in[REST_BITS-1:0];
        amplitude_root <= amplitude_in;
      end
    end

    localparam int LAST_ROOT = ROOT_STAGES - 1;

    logic [24:0] last_candidate;
    logic [24:0] last_difference_1;
    logic [24:0] last_difference_2;
    logic [24:0] last_difference_3;
    logic [1:0]  last_digit;
    logic [20:0] magnitude;
    logic [19:0] divisor_root;

    // finish the root; only the signs are needed here
    assign last_candidate    = 25'({g_root[LAST_ROOT].remainder, g_root[LAST_ROOT].rest});
    assign last_difference_1 = last_candidate - 25'({g_root[LAST_ROOT].root, 3'b001});
    assign last_difference_2 = last_candidate - 25'({g_root[LAST_ROOT].root, 4'b0100});
    assign last_difference_3 = last_candidate - 25'({g_root[LAST_ROOT].root, 4'b1001})
                             - 25'({g_root[LAST_ROOT].root, 3'b000});

    assign last_digit = !last_difference_3[24] ? 2'd3
                   : !last_difference_2[24] ? 2'd2
                   : !last_difference_1[24] ? 2'd1
                   : 2'd0;

    always_ff @(posedge clk) begin
      magnitude    <= {g_root[LAST_ROOT].root, last_digit};
      divisor_root <= g_root[LAST_ROOT].amplitude_root;
    end

    // Divide two quotient bits per stage, comparing 4r with D, 2D and 3D in
    // parallel. The first stage also flags a magnitude that is not below the
    // divisor. Its quotient is then meaningless, and the output takes 0x8000.
    for (genvar s = 0; s < DIVIDE_STAGES - 1; s++) begin : g_divide
      localparam int BITS_OUT = 2 * s + 2;

      logic [19:0] remainder_in;
      logic [19:0] divisor_in;
      logic        saturate_in;
      logic [22:0] candidate;
      logic [22:0] difference_1;
      logic [22:0] difference_2;
      logic [22:0] difference_3;
      logic [1:0]  digit;
      logic [BITS_OUT-1:0] quotient;
      logic [19:0] remainder;
      logic [19:0] divisor;
      logic        saturate;

      if (s == 0) begin : g_first
        assign remainder_in = magnitude[19:0];
        assign divisor_in   = divisor_root;
        assign saturate_in  = (magnitude >= 21'(divisor_root));
      end else begin : g_next
        assign remainder_in = g_divide[s-1].remainder;
        assign divisor_in   = g_divide[s-1].divisor;
        assign saturate_in  = g_divide[s-1].saturate;
      end

      assign candidate    = {1'b0, remainder_in, 2'b00};
      assign difference_1 = candidate - 23'(divisor_in);
      assign difference_2 = candidate - 23'({divisor_in, 1'b0});
      assign difference_3 = candidate - 23'({divisor_in, 1'b0}) - 23'(divisor_in);

      assign digit = !difference_3[22] ? 2'd3
                : !difference_2[22] ? 2'd2
                : !difference_1[22] ? 2'd1
                : 2'd0;

      always_ff @(posedge clk) begin
        case (digit)
          2'd3:    remainder <= difference_3[19:0];
          2'd2:    remainder <= difference_2[19:0];
          2'd1:    remainder <= difference_1[19:0];
          default: remainder <= candidate[19:0];
        endcase
        divisor  <= divisor_in;
        saturate <= saturate_in;
      end

      if (s == 0) begin : g_first_quotient
        always_ff @(posedge clk) begin
          quotient <= digit;
        end
      end else begin : g_next_quotient
        always_ff @(posedge clk) begin
          quotient <= {g_divide[s-1].quotient, digit};
        end
      end
    end

    localparam int LAST_DIVIDE = DIVIDE_STAGES - 2;

    logic        last_bit;
    logic [15:0] coherence;

    // take the last quotient bit and pick the special cases
    assign last_bit = ({g_divide[LAST_DIVIDE].remainder, 1'b0} >= 21'(g_divide[LAST_DIVIDE].divisor));

    always_ff @(posedge clk) begin
      if (g_divide[LAST_DIVIDE].divisor == 20'd0) begin
        coherence <= 16'h0000;
      end else if (g_divide[LAST_DIVIDE].saturate) begin
        coherence <= 16'h8000;
      end else begin
        coherence <= {1'b0, g_divide[LAST_DIVIDE].quotient, last_bit};
      end
    end
  end

  assign out_pixel = {g_band[1].coherence, g_band[0].coherence};

  // follow each pixel through the fixed pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
