// Delay generator

module bf_delay (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // pixel issue
  input  logic               pix_start,
  input  logic               pix_valid,
  input  logic        [9:0]  img_width,

  // segment queue head
  input  logic signed [27:0] segment_d,
  input  logic signed [27:0] segment_d1,
  input  logic signed [27:0] segment_d2,
  output logic               segment_pop,

  // compressed SRAM read request
  output logic               read_en,
  output logic        [8:0]  read_addr,

  // sample attributes, registered with the SRAM access
  output logic               sample_valid,
  output logic               sample_in_range,
  output logic        [5:0]  sample_phase
);

  logic        [9:0]  pixel;
  logic               line_end;
  logic               step_clk;
  logic               load_clk;
  logic signed [27:0] delay;
  logic signed [27:0] delay_step;
  logic signed [27:0] delay_curve;
  logic               delay_valid;
  logic signed [28:0] nearest;
  logic signed [27:0] rounded;
  logic               in_range;

  // pixel within the line
  assign line_end = (pixel == img_width - 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
    end else if (pix_start) begin
      pixel <= '0;
    end else if (pix_valid) begin
      pixel <= line_end ? '0 : pixel + 10'd1;
    end
  end

  // start a segment every 8 pixels
  assign segment_pop = pix_valid && (pixel[2:0] == 3'd0);

  // forward-difference registers
  bf_clock_gate u_step_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pix_valid),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  bf_clock_gate u_load_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (segment_pop),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge step_clk) begin
    if (segment_pop) begin
      delay      <= segment_d;
      delay_step <= segment_d1;
    end else begin
      delay      <= delay + delay_step;
      delay_step <= delay_step + delay_curve;
    end
  end

  always_ff @(posedge load_clk) begin
    delay_curve <= segment_d2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= pix_valid;
    end
  end

  // Round to the sample grid. The nearest sample ((dq + 16) >> 5 with
  // dq = (d + 128) >> 8) is folded into one add of 4224 and a shift by 13.
  assign nearest  = 29'(delay) + 29'sd4224;
  assign rounded  = delay + 28'sd128;
  assign in_range = (nearest[28:22] == 7'd0);

  // read request for the SRAM edge that ends this cycle
  assign read_en   = delay_valid && in_range;
  assign read_addr = nearest[21:13];

  // pass the attributes on as the SRAM samples the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_in_range <= in_range;
    sample_phase    <= rounded[13:8];
  end

endmodule
