// Beamformer partition

module bf_part #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // samples of channels 2p and 2p+1
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [23:0]  smp_data,

  // configuration bus
  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [19:0]  cfg_data,

  // compression control and replica broadcast
  input  logic         cmp_start,
  input  logic         cmp_valid,
  input  logic [63:0]  cmp_data,

  // pixel issue
  input  logic         pix_start,
  input  logic         pix_valid,

  // partial sums
  output logic         psum_valid,
  output logic [113:0] psum_data,

  // bist bus
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_clr,
  output logic [3:0]   bist_fail,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int PIXEL_LATENCY = 8;

  logic                part_rst_n;

  // port registers
  logic                smp_valid_q;
  logic                smp_first_q;
  logic [23:0]         smp_data_q;
  logic                cfg_valid_q;
  logic [4:0]          cfg_addr_q;
  logic [19:0]         cfg_data_q;
  logic                cmp_start_q;
  logic                cmp_valid_q;
  logic [63:0]         cmp_data_q;
  logic                pix_start_q;
  logic                pix_valid_q;
  logic                bist_en_q;
  logic                bist_men_q;
  logic                bist_wen_q;
  logic                bist_ren_q;
  logic [8:0]          bist_addr_q;
  logic                bist_data_q;
  logic                bist_cmp_q;
  logic                bist_clr_q;
  logic [3:0]          sram_fail;

  // working configuration
  logic signed [15:0]  tx_pos;
  logic signed [15:0]  rx_pos0;
  logic signed [15:0]  rx_pos1;
  logic signed [19:0]  ch_offset0;
  logic signed [19:0]  ch_offset1;
  logic signed [15:0]  grid_x0;
  logic signed [15:0]  grid_z0;
  logic        [11:0]  grid_dx;
  logic        [11:0]  grid_dz;
  logic        [9:0]   img_width;
  logic        [10:0]  img_height;
  logic        [4:0]   cmp_shift;

  // raw SRAM ports
  logic [1:0]          raw_write;
  logic [1:0][8:0]     raw_write_addr;
  logic [1:0][63:0]    raw_write_data;
  logic [1:0]          raw_read;
  logic [8:0]          raw_read_addr;
  logic [1:0][63:0]    raw_read_data;

  // compressed SRAM ports
  logic [1:0]          comp_write;
  logic [8:0]          comp_write_addr;
  logic [1:0][63:0]    comp_write_data;
  logic [1:0]          comp_read;
  logic [1:0][8:0]     comp_read_addr;
  logic [1:0][63:0]    comp_read_data;

  // beam path
  logic signed [27:0]  segment_d [2];
  logic signed [27:0]  segment_d1 [2];
  logic signed [27:0]  segment_d2 [2];
  logic [1:0]          segment_pop;
  logic                queue_underflow;
  logic [1:0]          sample_valid;
  logic [1:0]          sample_in_range;
  logic [1:0][5:0]     sample_phase;
  logic [1:0]          rotate_valid;
  logic [1:0][101:0]   rotate_data;

  // The tester drives the reset directly in scan mode
  bf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (part_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // register the control inputs at the pins
  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      smp_valid_q <= 1'b0;
      smp_first_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cmp_start_q <= 1'b0;
      cmp_valid_q <= 1'b0;
      pix_start_q <= 1'b0;
      pix_valid_q <= 1'b0;
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_cmp_q  <= 1'b0;
      bist_clr_q  <= 1'b0;
      bist_fail   <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_first_q <= smp_first;
      cfg_valid_q <= cfg_valid;
      cmp_start_q <= cmp_start;
      cmp_valid_q <= cmp_valid;
      pix_start_q <= pix_start;
      pix_valid_q <= pix_valid;
      bist_en_q   <= bist_en;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_cmp_q  <= bist_cmp;
      bist_clr_q  <= bist_clr;
      bist_fail   <= sram_fail;
    end
  end

  // register the data inputs at the pins
  always_ff @(posedge clk) begin
    smp_data_q  <= smp_data;
    cfg_addr_q  <= cfg_addr;
    cfg_data_q  <= cfg_data;
    cmp_data_q  <= cmp_data;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // working configuration
  bf_part_regs u_regs (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .scan_en    (scan_en),
    .cfg_valid  (cfg_valid_q),
    .cfg_addr   (cfg_addr_q),
    .cfg_data   (cfg_data_q),
    .tx_pos     (tx_pos),
    .rx_pos0    (rx_pos0),
    .rx_pos1    (rx_pos1),
    .ch_offset0 (ch_offset0),
    .ch_offset1 (ch_offset1),
    .grid_x0    (grid_x0),
    .grid_z0    (grid_z0),
    .grid_dx    (grid_dx),
    .grid_dz    (grid_dz),
    .img_width  (img_width),
    .img_height (img_height),
    .cmp_shift  (cmp_shift)
  );

  // front ends
  for (genvar c = 0; c < 2; c++) begin : g_frontend
    bf_frontend u_frontend (
      .clk          (clk),
      .rst_n        (part_rst_n),
      .scan_en      (scan_en),
      .sample_valid (smp_valid_q),
      .sample_first (smp_first_q),
      .sample       (smp_data_q[12 * c +: 12]),
      .write_valid  (raw_write[c]),
      .write_addr   (raw_write_addr[c]),
      .write_data   (raw_write_data[c])
    );
  end

  // compressor
  bf_compress #(
    .LANES (LANES)
  ) u_compress (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .scan_en    (scan_en),
    .cmp_shift  (cmp_shift),
    .cmp_start  (cmp_start_q),
    .cmp_valid  (cmp_valid_q),
    .cmp_data   (cmp_data_q),
    .raw_read   (raw_read),
    .raw_addr   (raw_read_addr),
    .raw_data   (raw_read_data),
    .comp_write (comp_write),
    .comp_addr  (comp_write_addr),
    .comp_data  (comp_write_data)
  );

  // focus engine
  bf_focus u_focus (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .pix_start       (pix_start_q),
    .tx_pos          (tx_pos),
    .rx_pos0         (rx_pos0),
    .rx_pos1         (rx_pos1),
    .ch_offset0      (ch_offset0),
    .ch_offset1      (ch_offset1),
    .grid_x0         (grid_x0),
    .grid_z0         (grid_z0),
    .grid_dx         (grid_dx),
    .grid_dz         (grid_dz),
    .img_width       (img_width),
    .img_height      (img_height),
    .segment_pop     (segment_pop[0]),
    .channel0_d      (segment_d[0]),
    .channel0_d1     (segment_d1[0]),
    .channel0_d2     (segment_d2[0]),
    .channel1_d      (segment_d[1]),
    .channel1_d1     (segment_d1[1]),
    .channel1_d2     (segment_d2[1]),
    .queue_underflow (queue_underflow)
  );

  // delay generators and rotators
  for (genvar c = 0; c < 2; c++) begin : g_channel
    bf_delay u_delay (
      .clk             (clk),
      .rst_n           (part_rst_n),
      .scan_en         (scan_en),
      .pix_start       (pix_start_q),
      .pix_valid       (pix_valid_q),
      .img_width       (img_width),
      .segment_d       (segment_d[c]),
      .segment_d1      (segment_d1[c]),
      .segment_d2      (segment_d2[c]),
      .segment_pop     (segment_pop[c]),
      .read_en         (comp_read[c]),
      .read_addr       (comp_read_addr[c]),
      .sample_valid    (sample_valid[c]),
      .sample_in_range (sample_in_range[c]),
      .sample_phase    (sample_phase[c])
    );

    bf_rotate u_rotate (
      .clk             (clk),
      .rst_n           (part_rst_n),
      .scan_en         (scan_en),
      .sample_valid    (sample_valid[c]),
      .sample_in_range (sample_in_range[c]),
      .sample_phase    (sample_phase[c]),
      .read_data       (comp_read_data[c]),
      .rotate_valid    (rotate_valid[c]),
      .rotate_data     (rotate_data[c])
    );
  end

  // channel sums and the partial-sum port register
  bf_psum u_psum (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .rotate_valid  (rotate_valid[0]),
    .channel0_data (rotate_data[0]),
    .channel1_data (rotate_data[1]),
    .psum_valid    (psum_valid),
    .psum_data     (psum_data)
  );

  // raw SRAMs: front end writes in acquisition, compressor reads in compression
  bf_sram #(
    .WORDS (512),
    .WIDTH (64)
  ) u_raw0 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .scan_mode (scan_mode),
    .men       (raw_write[0] | raw_read[0]),
    .wen       (raw_write[0]),
    .ren       (raw_read[0]),
    .addr      (raw_write[0] ? raw_write_addr[0] : raw_read_addr),
    .din       (raw_write_data[0]),
    .bm        ({64{1'b1}}),
    .read_data (raw_read_data[0]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_cmp  (bist_cmp_q),
    .bist_clr  (bist_clr_q),
    .bist_fail (sram_fail[0])
  );

  bf_sram #(
    .WORDS (512),
    .WIDTH (64)
  ) u_raw1 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .scan_mode (scan_mode),
    .men       (raw_write[1] | raw_read[1]),
    .wen       (raw_write[1]),
    .ren       (raw_read[1]),
    .addr      (raw_write[1] ? raw_write_addr[1] : raw_read_addr),
    .din       (raw_write_data[1]),
    .bm        ({64{1'b1}}),
    .read_data (raw_read_data[1]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_cmp  (bist_cmp_q),
    .bist_clr  (bist_clr_q),
    .bist_fail (sram_fail[1])
  );

  // compressed SRAMs: compressor writes, then delay generators read
  bf_sram #(
    .WORDS (512),
    .WIDTH (64)
  ) u_comp0 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .scan_mode (scan_mode),
    .men       (comp_write[0] | comp_read[0]),
    .wen       (comp_write[0]),
    .ren       (comp_read[0]),
    .addr      (comp_write[0] ? comp_write_addr : comp_read_addr[0]),
    .din       (comp_write_data[0]),
    .bm        ({64{1'b1}}),
    .read_data (comp_read_data[0]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_cmp  (bist_cmp_q),
    .bist_clr  (bist_clr_q),
    .bist_fail (sram_fail[2])
  );

  bf_sram #(
    .WORDS (512),
    .WIDTH (64)
  ) u_comp1 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .scan_mode (scan_mode),
    .men       (comp_write[1] | comp_read[1]),
    .wen       (comp_write[1]),
    .ren       (comp_read[1]),
    .addr      (comp_write[1] ? comp_write_addr : comp_read_addr[1]),
    .din       (comp_write_data[1]),
    .bm        ({64{1'b1}}),
    .read_data (comp_read_data[1]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_cmp  (bist_cmp_q),
    .bist_clr  (bist_clr_q),
    .bist_fail (sram_fail[3])
  );

  // pixel issue to partial sums at the port, in both directions
  pixel_latency: assert property (@(posedge clk) disable iff (!part_rst_n)
    psum_valid == $past(pix_valid, PIXEL_LATENCY));

  // segment queue, and both channels in step with the shared segment start
  segment_queue_never_empty: assert property (@(posedge clk) disable iff (!part_rst_n)
    !queue_underflow);

  channels_aligned: assert property (@(posedge clk) disable iff (!part_rst_n)
    segment_pop[0] == segment_pop[1] && rotate_valid[0] == rotate_valid[1]);

  // compress steps only after their start pulse
  cmp_start_alone: assert property (@(posedge clk) disable iff (!part_rst_n)
    !(cmp_start && cmp_valid));

  // SRAM phases never overlap
  raw_access_exclusive: assert property (@(posedge clk) disable iff (!part_rst_n)
    (raw_write & raw_read) == 2'b00);

  comp_access_exclusive: assert property (@(posedge clk) disable iff (!part_rst_n)
    (comp_write & comp_read) == 2'b00);

endmodule
