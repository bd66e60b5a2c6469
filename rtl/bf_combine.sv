// Partition sum combiner

module bf_combine (
  input  logic         clk,
  input  logic         rst_n,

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

  assign partial[0] = psum_data0;
  assign partial[1] = psum_data1;
  assign partial[2] = psum_data2;
  assign partial[3] = psum_data3;

  // The alignment registers ahead of this unit delay each partition by its own
  // count, so the four partial sums of a pixel always arrive together.
  assert property (@(posedge clk) disable iff (!rst_n) (psum_valid == 4'b0000) || (psum_valid == 4'b1111));

  // Add the four partitions per field. A partial amplitude stays below 2^17,
  // so the 20-bit amplitude sum never wraps.
  always_ff @(posedge clk) begin
    fund_i   <= 21'(signed'(partial[0][18:0]))  + 21'(signed'(partial[1][18:0]))
              + 21'(signed'(partial[2][18:0]))  + 21'(signed'(partial[3][18:0]));
    fund_q   <= 21'(signed'(partial[0][37:19])) + 21'(signed'(partial[1][37:19]))
              + 21'(signed'(partial[2][37:19])) + 21'(signed'(partial[3][37:19]));
    fund_amp <= 20'(partial[0][56:38])  + 20'(partial[1][56:38])
              + 20'(partial[2][56:38])  + 20'(partial[3][56:38]);
    harm_i   <= 21'(signed'(partial[0][75:57]))  + 21'(signed'(partial[1][75:57]))
              + 21'(signed'(partial[2][75:57]))  + 21'(signed'(partial[3][75:57]));
    harm_q   <= 21'(signed'(partial[0][94:76]))  + 21'(signed'(partial[1][94:76]))
              + 21'(signed'(partial[2][94:76]))  + 21'(signed'(partial[3][94:76]));
    harm_amp <= 20'(partial[0][113:95]) + 20'(partial[1][113:95])
              + 20'(partial[2][113:95]) + 20'(partial[3][113:95]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= psum_valid[0];
    end
  end

endmodule
