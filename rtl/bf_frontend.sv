// Channel front end

module bf_frontend (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // registered sample strobe of this channel
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic signed [11:0] sample,

  // raw SRAM write
  output logic               write_valid,
  output logic [8:0]         write_addr,
  output logic [63:0]        write_data
);

  localparam int SHOT_SAMPLES = 2048;
  localparam int ACC_BITS = 25;

  // Start every word at half an output step, so that the final shift by 9
  // rounds half up without an adder of its own.
  localparam logic signed [ACC_BITS-1:0] ROUND_BIAS = 25'sd256;

  // stream order in the raw word
  localparam int FUND_I = 0;
  localparam int FUND_Q = 1;
  localparam int HARM_I = 2;
  localparam int HARM_Q = 3;

  logic                       taking;
  logic                       accept;
  logic                       valid1;
  logic                       shot_start;
  logic [10:0]                index;
  logic signed [11:0]         sample1;
  logic signed [13:0]         times3;
  logic signed [19:0]         times181;
  logic signed [21:0]         times543;
  logic                       gated_clk_product;
  logic                       gated_clk_acc;
  logic                       gated_clk_word;
  logic                       word_done;
  logic signed [ACC_BITS-1:0] acc_now [4];
  logic signed [ACC_BITS-1:0] acc_next [4];
  logic signed [ACC_BITS-1:0] sum_now [4];
  logic signed [ACC_BITS-1:0] sum_next [4];

  // Return the fs/8 cosine table at phase t
  function automatic int fund_cos(input int t);
    case (t)
      0:       return 256;
      1:       return 181;
      2:       return 0;
      3:       return -181;
      4:       return -256;
      5:       return -181;
      6:       return 0;
      default: return 181;
    endcase
  endfunction

  // Return the fs/8 sine table at phase t
  function automatic int fund_sin(input int t);
    case (t)
      0:       return 0;
      1:       return 181;
      2:       return 256;
      3:       return 181;
      4:       return 0;
      5:       return -181;
      6:       return -256;
      default: return -181;
    endcase
  endfunction

  // Return the fs/4 cosine and sine tables at phase t
  function automatic int harm_cos(input int t);
    case (t % 4)
      0:       return 256;
      2:       return -256;
      default: return 0;
    endcase
  endfunction

  function automatic int harm_sin(input int t);
    case (t % 4)
      1:       return 256;
      3:       return -256;
      default: return 0;
    endcase
  endfunction

  // Return filter tap k of 1, 2, 3, 4, 4, 3, 2, 1
  function automatic int filter_tap(input int k);
    return (k < 4) ? k + 1 : 8 - k;
  endfunction

  // Return the mixing coefficient of a stream for sample phase t
  function automatic int mix_coefficient(input int stream, input int t);
    case (stream)
      FUND_I:  return fund_cos(t);
      FUND_Q:  return -fund_sin(t);
      HARM_I:  return harm_cos(t);
      default: return -harm_sin(t);
    endcase
  endfunction

  // Return the magnitude of coefficient * x from the registered multiples
  function automatic logic signed [ACC_BITS-1:0] multiple(input int coefficient);
    case (coefficient < 0 ? -coefficient : coefficient)
      181:     return ACC_BITS'(times181);
      362:     return ACC_BITS'(times181) <<< 1;
      543:     return ACC_BITS'(times543);
      724:     return ACC_BITS'(times181) <<< 2;
      256:     return ACC_BITS'(sample1) <<< 8;
      512:     return ACC_BITS'(sample1) <<< 9;
      768:     return ACC_BITS'(times3) <<< 8;
      1024:    return ACC_BITS'(sample1) <<< 10;
      default: return '0;
    endcase
  endfunction

  // Add coefficient * x to a base for the sample phase
  function automatic logic signed [ACC_BITS-1:0] accumulate(
    input logic signed [ACC_BITS-1:0] base,
    input logic [2:0]                 phase,
    input int                         stream,
    input bit                         next_word
  );
    logic signed [ACC_BITS-1:0] term;
    logic                       negative;
    int                         coefficient;

    term = '0;
    negative = 1'b0;
    for (int t = 0; t < 8; t++) begin
      coefficient = filter_tap((next_word ? 7 : 3) - t % 4) * mix_coefficient(stream, t);
      if (phase == 3'(t)) begin
        term = multiple(coefficient);
        negative = (coefficient < 0);
      end
    end
    return base + (term ^ {ACC_BITS{negative}}) + ACC_BITS'(negative);
  endfunction

  // count the samples of the shot
  assign shot_start = sample_valid & sample_first;
  assign accept = sample_valid & (sample_first | taking);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid1 <= accept;
      if (shot_start) begin
        taking <= 1'b1;
      end else if (accept && index == 11'(SHOT_SAMPLES - 2)) begin
        taking <= 1'b0;
      end
    end
  end

  // register the sample and its multiples
  bf_clock_gate u_gate_product (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_product)
  );

  always_ff @(posedge gated_clk_product or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= sample_first ? '0 : index + 11'd1;
    end
  end

  // 181 = 128 + 32 + 16 + 4 + 1 and 543 = 512 + 32 - 1
  always_ff @(posedge gated_clk_product) begin
    sample1  <= sample;
    times3   <= (14'(sample) <<< 1) + 14'(sample);
    times181 <= (20'(sample) <<< 7) + (20'(sample) <<< 5) + (20'(sample) <<< 4)
                + (20'(sample) <<< 2) + 20'(sample);
    times543 <= (22'(sample) <<< 9) + (22'(sample) <<< 5) - 22'(sample);
  end

  // form both words that the sample contributes to
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      sum_now[stream]  = accumulate(acc_now[stream], index[2:0], stream, 1'b0);
      sum_next[stream] = accumulate(acc_next[stream], index[2:0], stream, 1'b1);
    end
  end

  assign word_done = valid1 & (index[1:0] == 2'd3);

  // Clear the words as the first sample enters stage 1. A sample of an
  // abandoned shot may still be in stage 1 then, and its sums are dropped.
  bf_clock_gate u_gate_acc (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid1 | shot_start),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_acc)
  );

  always_ff @(posedge gated_clk_acc) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (shot_start) begin
        acc_now[stream]  <= ROUND_BIAS;
        acc_next[stream] <= ROUND_BIAS;
      end else if (word_done) begin
        acc_now[stream]  <= sum_next[stream];
        acc_next[stream] <= ROUND_BIAS;
      end else begin
        acc_now[stream]  <= sum_now[stream];
        acc_next[stream] <= sum_next[stream];
      end
    end
  end

  // The filter gain is 20, so a word never exceeds 20,480 in magnitude after
  // rounding, and saturation to 16 bits never acts.
  bf_clock_gate u_gate_word (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (word_done),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_word)
  );

  always_ff @(posedge gated_clk_word) begin
    write_addr <= index[10:2];
    write_data <= {sum_now[HARM_Q][24:9], sum_now[HARM_I][24:9],
                   sum_now[FUND_Q][24:9], sum_now[FUND_I][24:9]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_done;
    end
  end

endmodule
