// Reset synchronizer

module bf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan mode the tester drives the reset directly, so that the synchronizer
  // flops can sit in a chain without resetting the logic behind them.
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
