// Partial sums

module bf_psum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // rotated channels, same layout as rotate_data
  input  logic         rotate_valid,
  input  logic [101:0] channel0_data,
  input  logic [101:0] channel1_data,

  // partition port
  output logic         psum_valid,
  output logic [113:0] psum_data
);

  logic        sum_clk;
  logic        port_clk;
  logic        sum_valid;
  logic [17:0] sum [0:5];

  // clock the sums and the port only for pixels
  bf_clock_gate u_sum_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rotate_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  bf_clock_gate u_port_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      psum_valid <= 1'b0;
    end else begin
      sum_valid  <= rotate_valid;
      psum_valid <= sum_valid;
    end
  end

  // Add the channels field by field. Fields 2 and 5 are amplitudes and add
  // unsigned, the others are signed.
  for (genvar field = 0; field < 6; field++) begin : g_field
    logic [16:0] channel0_field;
    logic [16:0] channel1_field;
    logic        extend;

    assign channel0_field = channel0_data[17 * field +: 17];
    assign channel1_field = channel1_data[17 * field +: 17];
    assign extend         = (field % 3 != 2);

    always_ff @(posedge sum_clk) begin
      sum[field] <= {extend & channel0_field[16], channel0_field}
                  + {extend & channel1_field[16], channel1_field};
    end

    always_ff @(posedge port_clk) begin
      psum_data[19 * field +: 19] <= {extend & sum[field][17], sum[field]};
    end
  end

endmodule
