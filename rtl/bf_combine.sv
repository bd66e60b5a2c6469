// Partition sum combiner

module bf_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // aligned partial sums of the four partitions
  input  logic [3:0]   psum_valid,
  input  logic [113:0] psum_data0,
  input  logic [113:0] psum_data1,
  input  logic [113:0] psum_data2,
  input  logic [113:0] psum_data3,

  // combined sums per band
  output logic         sum_valid,
  output logic [20:0]  fund_i,
  output logic [20:0]  fund_q,
  output logic [19:0]  fund_amp,
  output logic [20:0]  harm_i,
  output logic [20:0]  harm_q,
  output logic [19:0]  harm_amp
);

  logic [113:0] partial [4];
  logic         sum_clk;
  logic [20:0]  next_fund_i;
  logic [20:0]  next_fund_q;
  logic [19:0]  next_fund_amp;
  logic [20:0]  next_harm_i;
  logic [20:0]  next_harm_q;
  logic [19:0]  next_harm_amp;

  assign partial[0] = psum_data0;
  assign partial[1] = psum_data1;
  assign partial[2] = psum_data2;
  assign partial[3] = psum_data3;

  // The alignment registers ahead of this unit delay each partition by its own
  // count, so the four partial sums of a pixel always arrive together.
  assert property (@(posedge clk) disable iff (!rst_n) (psum_valid == 4'b0000) || (psum_valid == 4'b1111));

  // Add the four partitions per field. A partial amplitude stays below 2^17,
  // so the 20-bit amplitude sum never wraps.
  always_comb begin
    next_fund_i   = 21'(signed'(partial[0][18:0]))  + 21'(signed'(partial[1][18:0]))
                  + 21'(signed'(partial[2][18:0]))  + 21'(signed'(partial[3][18:0]));
    next_fund_q   = 21'(signed'(partial[0][37:19])) + 21'(signed'(partial[1][37:19]))
                  + 21'(signed'(partial[2][37:19])) + 21'(signed'(partial[3][37:19]));
    next_fund_amp = 20'(partial[0][56:38])  + 20'(partial[1][56:38])
                  + 20'(partial[2][56:38])  + 20'(partial[3][56:38]);
    next_harm_i   = 21'(signed'(partial[0][75:57]))  + 21'(signed'(partial[1][75:57]))
                  + 21'(signed'(partial[2][75:57]))  + 21'(signed'(partial[3][75:57]));
    next_harm_q   = 21'(signed'(partial[0][94:76]))  + 21'(signed'(partial[1][94:76]))
                  + 21'(signed'(partial[2][94:76]))  + 21'(signed'(partial[3][94:76]));
    next_harm_amp = 20'(partial[0][113:95]) + 20'(partial[1][113:95])
                  + 20'(partial[2][113:95]) + 20'(partial[3][113:95]);
  end

  // clock the sums only with a pixel
  bf_clock_gate u_sum_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (psum_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    fund_i   <= next_fund_i;
    fund_q   <= next_fund_q;
    fund_amp <= next_fund_amp;
    harm_i   <= next_harm_i;
    harm_q   <= next_harm_q;
    harm_amp <= next_harm_amp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= psum_valid[0];
    end
  end

  // a valid sum is always that of the partial sums one cycle before
  sum_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    !sum_valid || ({fund_i, fund_q, fund_amp, harm_i, harm_q, harm_amp}
                  == $past({next_fund_i, next_fund_q, next_fund_amp, next_harm_i, next_harm_q, next_harm_amp})));

endmodule
