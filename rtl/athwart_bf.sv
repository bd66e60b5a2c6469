// Athwart-BF top

module athwart_bf #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // samples
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [95:0]  smp_data,

  // image out
  output logic [31:0]  axis_tdata,
  output logic         axis_tvalid,
  input  logic         axis_tready,
  output logic         axis_tlast,
  output logic         axis_tuser,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Register stages between the sequencer near the middle of the band and
  // the partitions' pins: two to partitions 0 and 3, one to 1 and 2. The
  // pixel path pads the near partitions by two, so that every pix-to-psum
  // loop has the same count at the combiner.
  localparam int BROADCAST_STAGES = 2;
  localparam int PIXEL_STAGES = 3;

  logic core_rst_n;

  // register access
  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_core;

  // replica
  logic        replica_access;
  logic        replica_write;
  logic [5:0]  replica_word;
  logic        replica_high;
  logic [31:0] replica_wdata;
  logic [63:0] replica_data;
  logic        seq_replica_read;
  logic [5:0]  seq_replica_word;

  // control and status
  logic        ctrl_enable;
  logic        ctrl_replica_ready;
  logic        status_armed;
  logic        status_acquiring;
  logic        status_raw_full;
  logic        status_compressing;
  logic        status_beamforming;
  logic        event_drop;
  logic        event_abandon;
  logic        event_compressed;
  logic        acquire_take;
  logic        working_take;

  // register sets
  logic [4:0]       acq_cmp_shift;
  logic [9:0]       acq_img_width;
  logic [10:0]      acq_img_height;
  logic [15:0]      acq_grid_x0;
  logic [15:0]      acq_grid_z0;
  logic [11:0]      acq_grid_dx;
  logic [11:0]      acq_grid_dz;
  logic [15:0]      acq_tx_pos;
  logic [7:0][15:0] acq_rx_pos;
  logic [7:0][19:0] acq_ch_offset;
  logic             work_replica_bank;
  logic [9:0]       work_img_width;
  logic [10:0]      work_img_height;

  // sequencer outputs
  logic             sample_take;
  logic             sample_shot_start;
  logic             seq_idle;
  logic             seq_cfg_valid;
  logic [4:0]       seq_cfg_addr;
  logic [3:0][19:0] seq_cfg_data;
  logic             seq_cmp_start;
  logic             seq_cmp_valid;
  logic             seq_pix_start;
  logic             seq_pix_valid;
  logic             frame_start;
  logic             frame_done;
  logic             pixel_read;

  // MBIST
  logic        mbist_active;
  logic        mbist_started;
  logic        mbist_done;
  logic        mbist_bist_en;
  logic        mbist_bist_men;
  logic        mbist_bist_wen;
  logic        mbist_bist_ren;
  logic [8:0]  mbist_bist_addr;
  logic        mbist_bist_data;
  logic        mbist_bist_cmp;
  logic        mbist_bist_clr;
  logic [18:0] mbist_bist_fail;
  logic        replica_bist_fail;
  logic [1:0]  linebuf_bist_fail;

  // TAP to MBIST
  logic        tap_mbist_request;
  logic        tap_mbist_start;
  logic        tap_mbist_clear;
  logic        tap_status_ack;
  logic [22:0] mbist_status;
  logic        mbist_status_toggle;

  // partition ports
  logic [3:0]        part_smp_valid;
  logic [3:0]        part_smp_first;
  logic [3:0][23:0]  part_smp_data;
  logic [3:0]        part_cfg_valid;
  logic [3:0][4:0]   part_cfg_addr;
  logic [3:0][19:0]  part_cfg_data;
  logic [3:0]        part_cmp_start;
  logic [3:0]        part_cmp_valid;
  logic [3:0][63:0]  part_cmp_data;
  logic [3:0]        part_pix_start;
  logic [3:0]        part_pix_valid;
  logic [3:0]        part_psum_valid;
  logic [3:0][113:0] part_psum_data;
  logic [3:0][3:0]   part_bist_fail;

  // bist bus after each stage
  typedef struct packed {
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] addr;
    logic       data;
    logic       cmp;
    logic       clr;
  } bist_bus_t;

  bist_bus_t bist_west;
  bist_bus_t bist_middle;
  bist_bus_t bist_east;

  // aligned partial sums and the output datapath
  logic [3:0]        combine_valid;
  logic [3:0][113:0] combine_data;
  logic              sum_valid;
  logic [20:0]       sum_fund_i;
  logic [20:0]       sum_fund_q;
  logic [19:0]       sum_fund_amp;
  logic [20:0]       sum_harm_i;
  logic [20:0]       sum_harm_q;
  logic [19:0]       sum_harm_amp;
  logic              pixel_valid;
  logic [31:0]       pixel_data;

  // core reset
  bf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // APB slave and registers
  bf_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .irq_core    (irq_core)
  );

  bf_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .irq_core           (irq_core),
    .replica_access     (replica_access),
    .replica_write      (replica_write),
    .replica_word       (replica_word),
    .replica_high       (replica_high),
    .replica_wdata      (replica_wdata),
    .replica_data       (replica_data),
    .ctrl_enable        (ctrl_enable),
    .ctrl_replica_ready (ctrl_replica_ready),
    .status_armed       (status_armed),
    .status_acquiring   (status_acquiring),
    .status_raw_full    (status_raw_full),
    .status_compressing (status_compressing),
    .status_beamforming (status_beamforming),
    .mbist_active       (mbist_active),
    .event_frame        (frame_done),
    .event_compressed   (event_compressed),
    .event_drop         (event_drop),
    .event_abandon      (event_abandon),
    .event_mbist_done   (mbist_done),
    .mbist_started      (mbist_started),
    .acquire_take       (acquire_take),
    .working_take       (working_take),
    .acq_cmp_shift      (acq_cmp_shift),
    .acq_img_width      (acq_img_width),
    .acq_img_height     (acq_img_height),
    .acq_grid_x0        (acq_grid_x0),
    .acq_grid_z0        (acq_grid_z0),
    .acq_grid_dx        (acq_grid_dx),
    .acq_grid_dz        (acq_grid_dz),
    .acq_tx_pos         (acq_tx_pos),
    .acq_rx_pos         (acq_rx_pos),
    .acq_ch_offset      (acq_ch_offset),
    .work_replica_bank  (work_replica_bank),
    .work_img_width     (work_img_width),
    .work_img_height    (work_img_height)
  );

  // sequencer
  logic        sample_valid_in;
  logic        sample_first_in;
  logic [95:0] sample_data_in;

  bf_seq #(
    .LANES            (LANES),
    .BROADCAST_STAGES (BROADCAST_STAGES),
    .PIXEL_STAGES     (PIXEL_STAGES)
  ) u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sample_valid       (sample_valid_in),
    .sample_first       (sample_first_in),
    .sample_take        (sample_take),
    .sample_shot_start  (sample_shot_start),
    .ctrl_enable        (ctrl_enable),
    .ctrl_replica_ready (ctrl_replica_ready),
    .mbist_active       (mbist_active),
    .seq_idle           (seq_idle),
    .acquire_take       (acquire_take),
    .working_take       (working_take),
    .acq_cmp_shift      (acq_cmp_shift),
    .acq_img_width      (acq_img_width),
    .acq_img_height     (acq_img_height),
    .acq_grid_x0        (acq_grid_x0),
    .acq_grid_z0        (acq_grid_z0),
    .acq_grid_dx        (acq_grid_dx),
    .acq_grid_dz        (acq_grid_dz),
    .acq_tx_pos         (acq_tx_pos),
    .acq_rx_pos         (acq_rx_pos),
    .acq_ch_offset      (acq_ch_offset),
    .work_replica_bank  (work_replica_bank),
    .work_img_width     (work_img_width),
    .work_img_height    (work_img_height),
    .status_armed       (status_armed),
    .status_acquiring   (status_acquiring),
    .status_raw_full    (status_raw_full),
    .status_compressing (status_compressing),
    .status_beamforming (status_beamforming),
    .event_drop         (event_drop),
    .event_abandon      (event_abandon),
    .event_compressed   (event_compressed),
    .cfg_valid          (seq_cfg_valid),
    .cfg_addr           (seq_cfg_addr),
    .cfg_data           (seq_cfg_data),
    .replica_read       (seq_replica_read),
    .replica_word       (seq_replica_word),
    .cmp_start          (seq_cmp_start),
    .cmp_valid          (seq_cmp_valid),
    .pix_start          (seq_pix_start),
    .pix_valid          (seq_pix_valid),
    .frame_start        (frame_start),
    .pixel_read         (pixel_read),
    .frame_done         (frame_done)
  );

  // replica table
  bf_replica u_replica (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .apb_access (replica_access),
    .apb_write  (replica_write),
    .apb_word   (replica_word),
    .apb_high   (replica_high),
    .apb_wdata  (replica_wdata),
    .seq_read   (seq_replica_read),
    .seq_word   (seq_replica_word),
    .read_data  (replica_data),
    .bist_en    (bist_middle.en),
    .bist_men   (bist_middle.men),
    .bist_wen   (bist_middle.wen),
    .bist_ren   (bist_middle.ren),
    .bist_addr  (bist_middle.addr),
    .bist_data  (bist_middle.data),
    .bist_cmp   (bist_middle.cmp),
    .bist_clr   (bist_middle.clr),
    .bist_fail  (replica_bist_fail)
  );

  // register the samples at the port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid_in <= 1'b0;
      sample_first_in <= 1'b0;
    end else begin
      sample_valid_in <= smp_valid;
      sample_first_in <= smp_first;
    end
  end

  always_ff @(posedge clk) begin
    sample_data_in <= smp_data;
  end

  // Carry the taken samples east, one stage per partition. Stage p drives
  // partition p and holds only the channels of partition p and those east
  // of it. Each stage reads the one before it through sample_stages, which
  // holds the stages one after another from stage 0 up, because Icarus
  // cannot resolve a reference into the previous generate iteration.
  logic [3:0]   sample_valid_stage;
  logic [3:0]   sample_first_stage;
  logic [3:0]   sample_stage_enable;
  logic [239:0] sample_stages;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid_stage <= 4'd0;
      sample_first_stage <= 4'd0;
    end else begin
      sample_valid_stage <= {sample_valid_stage[2:0], sample_take};
      sample_first_stage <= {sample_first_stage[2:0], sample_shot_start};
    end
  end

  assign sample_stage_enable = {sample_valid_stage[2:0], sample_take};

  for (genvar p = 0; p < 4; p++) begin : g_sample
    localparam int BITS = 24 * (4 - p);
    localparam int OFFSET = 24 * (4 * p - p * (p - 1) / 2);
    localparam int PREVIOUS = OFFSET - BITS - 24;

    logic            stage_clk;
    logic [BITS-1:0] stage_data;

    bf_clock_gate u_gate_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .enable    (sample_stage_enable[p]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (p == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        stage_data <= sample_data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        stage_data <= sample_stages[PREVIOUS + 24 +: BITS];
      end
    end

    assign sample_stages[OFFSET +: BITS] = stage_data;
    assign part_smp_data[p] = sample_stages[OFFSET +: 24];
  end

  assign part_smp_valid = sample_valid_stage;
  assign part_smp_first = sample_first_stage;

  // Broadcast the cfg bus and the replica words west and east of the
  // middle. The branch stages drive partitions 1 and 2, the end stages
  // partitions 0 and 3, so that cfg and cmp take the same path to each.
  typedef struct packed {
    logic       start;
    logic       valid;
  } cmp_flags_t;

  cmp_flags_t  west_cmp_flags;
  cmp_flags_t  east_cmp_flags;
  cmp_flags_t  part0_cmp_flags;
  cmp_flags_t  part3_cmp_flags;
  logic [63:0] west_cmp_data;
  logic [63:0] east_cmp_data;
  logic [63:0] part0_cmp_data;
  logic [63:0] part3_cmp_data;
  logic        west_cmp_clk;
  logic        east_cmp_clk;
  logic        part0_cmp_clk;
  logic        part3_cmp_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      west_cmp_flags  <= '0;
      east_cmp_flags  <= '0;
      part0_cmp_flags <= '0;
      part3_cmp_flags <= '0;
    end else begin
      west_cmp_flags  <= {seq_cmp_start, seq_cmp_valid};
      east_cmp_flags  <= {seq_cmp_start, seq_cmp_valid};
      part0_cmp_flags <= west_cmp_flags;
      part3_cmp_flags <= east_cmp_flags;
    end
  end

  bf_clock_gate u_gate_west_cmp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (seq_cmp_valid),
    .scan_en   (scan_en),
    .gated_clk (west_cmp_clk)
  );

  bf_clock_gate u_gate_east_cmp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (seq_cmp_valid),
    .scan_en   (scan_en),
    .gated_clk (east_cmp_clk)
  );

  bf_clock_gate u_gate_part0_cmp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (west_cmp_flags.valid),
    .scan_en   (scan_en),
    .gated_clk (part0_cmp_clk)
  );

  bf_clock_gate u_gate_part3_cmp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (east_cmp_flags.valid),
    .scan_en   (scan_en),
    .gated_clk (part3_cmp_clk)
  );

  always_ff @(posedge west_cmp_clk) begin
    west_cmp_data <= replica_data;
  end

  always_ff @(posedge east_cmp_clk) begin
    east_cmp_data <= replica_data;
  end

  always_ff @(posedge part0_cmp_clk) begin
    part0_cmp_data <= west_cmp_data;
  end

  always_ff @(posedge part3_cmp_clk) begin
    part3_cmp_data <= east_cmp_data;
  end

  assign part_cmp_start = {part3_cmp_flags.start, east_cmp_flags.start, west_cmp_flags.start, part0_cmp_flags.start};
  assign part_cmp_valid = {part3_cmp_flags.valid, east_cmp_flags.valid, west_cmp_flags.valid, part0_cmp_flags.valid};
  assign part_cmp_data  = {part3_cmp_data, east_cmp_data, west_cmp_data, part0_cmp_data};

  // cfg bus along the same branches
  logic             west_cfg_valid;
  logic             east_cfg_valid;
  logic             part0_cfg_valid;
  logic             part3_cfg_valid;
  logic [4:0]       west_cfg_addr;
  logic [4:0]       east_cfg_addr;
  logic [4:0]       part0_cfg_addr;
  logic [4:0]       part3_cfg_addr;
  logic [1:0][19:0] west_cfg_data;
  logic [1:0][19:0] east_cfg_data;
  logic [19:0]      part0_cfg_data;
  logic [19:0]      part3_cfg_data;
  logic             west_cfg_clk;
  logic             east_cfg_clk;
  logic             part0_cfg_clk;
  logic             part3_cfg_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      west_cfg_valid  <= 1'b0;
      east_cfg_valid  <= 1'b0;
      part0_cfg_valid <= 1'b0;
      part3_cfg_valid <= 1'b0;
    end else begin
      west_cfg_valid  <= seq_cfg_valid;
      east_cfg_valid  <= seq_cfg_valid;
      part0_cfg_valid <= west_cfg_valid;
      part3_cfg_valid <= east_cfg_valid;
    end
  end

  bf_clock_gate u_gate_west_cfg (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (seq_cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (west_cfg_clk)
  );

  bf_clock_gate u_gate_east_cfg (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (seq_cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (east_cfg_clk)
  );

  bf_clock_gate u_gate_part0_cfg (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (west_cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (part0_cfg_clk)
  );

  bf_clock_gate u_gate_part3_cfg (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (east_cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (part3_cfg_clk)
  );

  always_ff @(posedge west_cfg_clk) begin
    west_cfg_addr <= seq_cfg_addr;
    west_cfg_data <= seq_cfg_data[1:0];
  end

  always_ff @(posedge east_cfg_clk) begin
    east_cfg_addr <= seq_cfg_addr;
    east_cfg_data <= seq_cfg_data[3:2];
  end

  always_ff @(posedge part0_cfg_clk) begin
    part0_cfg_addr <= west_cfg_addr;
    part0_cfg_data <= west_cfg_data[0];
  end

  always_ff @(posedge part3_cfg_clk) begin
    part3_cfg_addr <= east_cfg_addr;
    part3_cfg_data <= east_cfg_data[1];
  end

  assign part_cfg_valid = {part3_cfg_valid, east_cfg_valid, west_cfg_valid, part0_cfg_valid};
  assign part_cfg_addr  = {part3_cfg_addr, east_cfg_addr, west_cfg_addr, part0_cfg_addr};
  assign part_cfg_data  = {part3_cfg_data, east_cfg_data[0], west_cfg_data[1], part0_cfg_data};

  // Pixel issue to each partition and partial sums back. Every loop is
  // PIXELS + 8 + SUMS = 12 stages long.
  for (genvar p = 0; p < 4; p++) begin : g_pixel
    localparam bit FAR = (p == 0) || (p == 3);
    localparam int PIXELS = FAR ? 2 : 3;
    localparam int SUMS = FAR ? 2 : 1;

    logic [PIXELS-1:0]       start_pipe;
    logic [PIXELS-1:0]       valid_pipe;
    logic [SUMS-1:0]         psum_valid_pipe;
    logic [SUMS-1:0]         psum_enable;
    logic [SUMS-1:0][113:0]  psum_data_pipe;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        start_pipe      <= '0;
        valid_pipe      <= '0;
        psum_valid_pipe <= '0;
      end else begin
        start_pipe      <= PIXELS'({start_pipe, seq_pix_start});
        valid_pipe      <= PIXELS'({valid_pipe, seq_pix_valid});
        psum_valid_pipe <= psum_enable;
      end
    end

    assign psum_enable = SUMS'({psum_valid_pipe, part_psum_valid[p]});

    for (genvar s = 0; s < SUMS; s++) begin : g_stage
      logic         stage_clk;
      logic [113:0] stage_data;

      bf_clock_gate u_gate_psum (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .enable    (psum_enable[s]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      if (s == 0) begin : g_capture
        always_ff @(posedge stage_clk) begin
          stage_data <= part_psum_data[p];
        end
      end else begin : g_carry
        always_ff @(posedge stage_clk) begin
          stage_data <= psum_data_pipe[s - 1];
        end
      end

      assign psum_data_pipe[s] = stage_data;
    end

    assign part_pix_start[p] = start_pipe[PIXELS-1];
    assign part_pix_valid[p] = valid_pipe[PIXELS-1];
    assign combine_valid[p]  = psum_valid_pipe[SUMS-1];
    assign combine_data[p]   = psum_data_pipe[SUMS-1];
  end

  // Carry the bist bus from the controller east past the partitions, the
  // replica and the line buffers, and the fail flags back.
  logic [5:0]  fail_east;
  logic [10:0] fail_middle;
  logic [18:0] fail_west;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_west   <= '0;
      bist_middle <= '0;
      bist_east   <= '0;
      fail_east   <= '0;
      fail_middle <= '0;
      fail_west   <= '0;
    end else begin
      bist_west   <= {mbist_bist_en, mbist_bist_men, mbist_bist_wen, mbist_bist_ren,
                      mbist_bist_addr, mbist_bist_data, mbist_bist_cmp, mbist_bist_clr};
      bist_middle <= bist_west;
      bist_east   <= bist_middle;
      fail_east   <= {linebuf_bist_fail, part_bist_fail[3]};
      fail_middle <= {fail_east[5:4], replica_bist_fail, fail_east[3:0], part_bist_fail[2]};
      fail_west   <= {fail_middle, part_bist_fail[1], part_bist_fail[0]};
    end
  end

  assign mbist_bist_fail = fail_west;

  // MBIST controller and TAP
  bf_mbist u_mbist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .mbist_request       (tap_mbist_request),
    .mbist_start         (tap_mbist_start),
    .mbist_clear         (tap_mbist_clear),
    .mbist_status        (mbist_status),
    .mbist_status_toggle (mbist_status_toggle),
    .mbist_status_ack    (tap_status_ack),
    .seq_idle            (seq_idle),
    .mbist_active        (mbist_active),
    .mbist_started       (mbist_started),
    .mbist_done          (mbist_done),
    .bist_en             (mbist_bist_en),
    .bist_men            (mbist_bist_men),
    .bist_wen            (mbist_bist_wen),
    .bist_ren            (mbist_bist_ren),
    .bist_addr           (mbist_bist_addr),
    .bist_data           (mbist_bist_data),
    .bist_cmp            (mbist_bist_cmp),
    .bist_clr            (mbist_bist_clr),
    .bist_fail           (mbist_bist_fail)
  );

  bf_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .scan_en             (scan_en),
    .tap_tms             (tap_tms),
    .tap_tdi             (tap_tdi),
    .tap_tdo             (tap_tdo),
    .tap_tdo_en          (tap_tdo_en),
    .mbist_request       (tap_mbist_request),
    .mbist_start         (tap_mbist_start),
    .mbist_clear         (tap_mbist_clear),
    .mbist_status        (mbist_status),
    .mbist_status_toggle (mbist_status_toggle),
    .mbist_status_ack    (tap_status_ack)
  );

  // partitions
  bf_part u_part0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (part_smp_valid[0]),
    .smp_first  (part_smp_first[0]),
    .smp_data   (part_smp_data[0]),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_addr   (part_cfg_addr[0]),
    .cfg_data   (part_cfg_data[0]),
    .cmp_start  (part_cmp_start[0]),
    .cmp_valid  (part_cmp_valid[0]),
    .cmp_data   (part_cmp_data[0]),
    .pix_start  (part_pix_start[0]),
    .pix_valid  (part_pix_valid[0]),
    .psum_valid (part_psum_valid[0]),
    .psum_data  (part_psum_data[0]),
    .bist_en    (bist_west.en),
    .bist_men   (bist_west.men),
    .bist_wen   (bist_west.wen),
    .bist_ren   (bist_west.ren),
    .bist_addr  (bist_west.addr),
    .bist_data  (bist_west.data),
    .bist_cmp   (bist_west.cmp),
    .bist_clr   (bist_west.clr),
    .bist_fail  (part_bist_fail[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  bf_part u_part1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (part_smp_valid[1]),
    .smp_first  (part_smp_first[1]),
    .smp_data   (part_smp_data[1]),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_addr   (part_cfg_addr[1]),
    .cfg_data   (part_cfg_data[1]),
    .cmp_start  (part_cmp_start[1]),
    .cmp_valid  (part_cmp_valid[1]),
    .cmp_data   (part_cmp_data[1]),
    .pix_start  (part_pix_start[1]),
    .pix_valid  (part_pix_valid[1]),
    .psum_valid (part_psum_valid[1]),
    .psum_data  (part_psum_data[1]),
    .bist_en    (bist_west.en),
    .bist_men   (bist_west.men),
    .bist_wen   (bist_west.wen),
    .bist_ren   (bist_west.ren),
    .bist_addr  (bist_west.addr),
    .bist_data  (bist_west.data),
    .bist_cmp   (bist_west.cmp),
    .bist_clr   (bist_west.clr),
    .bist_fail  (part_bist_fail[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  bf_part u_part2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (part_smp_valid[2]),
    .smp_first  (part_smp_first[2]),
    .smp_data   (part_smp_data[2]),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_addr   (part_cfg_addr[2]),
    .cfg_data   (part_cfg_data[2]),
    .cmp_start  (part_cmp_start[2]),
    .cmp_valid  (part_cmp_valid[2]),
    .cmp_data   (part_cmp_data[2]),
    .pix_start  (part_pix_start[2]),
    .pix_valid  (part_pix_valid[2]),
    .psum_valid (part_psum_valid[2]),
    .psum_data  (part_psum_data[2]),
    .bist_en    (bist_middle.en),
    .bist_men   (bist_middle.men),
    .bist_wen   (bist_middle.wen),
    .bist_ren   (bist_middle.ren),
    .bist_addr  (bist_middle.addr),
    .bist_data  (bist_middle.data),
    .bist_cmp   (bist_middle.cmp),
    .bist_clr   (bist_middle.clr),
    .bist_fail  (part_bist_fail[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  bf_part u_part3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (part_smp_valid[3]),
    .smp_first  (part_smp_first[3]),
    .smp_data   (part_smp_data[3]),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_addr   (part_cfg_addr[3]),
    .cfg_data   (part_cfg_data[3]),
    .cmp_start  (part_cmp_start[3]),
    .cmp_valid  (part_cmp_valid[3]),
    .cmp_data   (part_cmp_data[3]),
    .pix_start  (part_pix_start[3]),
    .pix_valid  (part_pix_valid[3]),
    .psum_valid (part_psum_valid[3]),
    .psum_data  (part_psum_data[3]),
    .bist_en    (bist_east.en),
    .bist_men   (bist_east.men),
    .bist_wen   (bist_east.wen),
    .bist_ren   (bist_east.ren),
    .bist_addr  (bist_east.addr),
    .bist_data  (bist_east.data),
    .bist_cmp   (bist_east.cmp),
    .bist_clr   (bist_east.clr),
    .bist_fail  (part_bist_fail[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // output datapath
  bf_combine u_combine (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .psum_valid (combine_valid),
    .psum_data0 (combine_data[0]),
    .psum_data1 (combine_data[1]),
    .psum_data2 (combine_data[2]),
    .psum_data3 (combine_data[3]),
    .sum_valid  (sum_valid),
    .fund_i     (sum_fund_i),
    .fund_q     (sum_fund_q),
    .fund_amp   (sum_fund_amp),
    .harm_i     (sum_harm_i),
    .harm_q     (sum_harm_q),
    .harm_amp   (sum_harm_amp)
  );

  bf_normalize u_normalize (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (sum_valid),
    .fund_i    (sum_fund_i),
    .fund_q    (sum_fund_q),
    .fund_amp  (sum_fund_amp),
    .harm_i    (sum_harm_i),
    .harm_q    (sum_harm_q),
    .harm_amp  (sum_harm_amp),
    .out_valid (pixel_valid),
    .out_pixel (pixel_data)
  );

  bf_linebuf u_linebuf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .in_valid    (pixel_valid),
    .in_pixel    (pixel_data),
    .frame_start (frame_start),
    .img_width   (work_img_width),
    .img_height  (work_img_height),
    .pixel_read  (pixel_read),
    .frame_done  (frame_done),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tlast  (axis_tlast),
    .axis_tuser  (axis_tuser),
    .bist_en     (bist_east.en),
    .bist_men    (bist_east.men),
    .bist_wen    (bist_east.wen),
    .bist_ren    (bist_east.ren),
    .bist_addr   (bist_east.addr),
    .bist_data   (bist_east.data),
    .bist_cmp    (bist_east.cmp),
    .bist_clr    (bist_east.clr),
    .bist_fail   (linebuf_bist_fail)
  );

endmodule
