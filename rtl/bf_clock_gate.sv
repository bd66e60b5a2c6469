// Clock gate

module bf_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic run;

  // Run the clock during reset, so that the flops behind the gate also see
  // their reset on a clock edge. Simulators apply an asynchronous reset only
  // on its edge, which a synchronizer that starts low never gives.
  assign run = enable | ~rst_n;

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (run),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
