// Shot sequencer

module bf_seq #(
  parameter int LANES = 1,
  parameter int BROADCAST_STAGES = 2,
  parameter int PIXEL_STAGES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // sample input register
  input  logic             sample_valid,
  input  logic             sample_first,
  output logic             sample_take,
  output logic             sample_shot_start,

  // control
  input  logic             ctrl_enable,
  input  logic             ctrl_replica_ready,
  input  logic             mbist_active,
  output logic             seq_idle,

  // register sets
  output logic             acquire_take,
  output logic             working_take,
  input  logic [4:0]       acq_cmp_shift,
  input  logic [9:0]       acq_img_width,
  input  logic [10:0]      acq_img_height,
  input  logic [15:0]      acq_grid_x0,
  input  logic [15:0]      acq_grid_z0,
  input  logic [11:0]      acq_grid_dx,
  input  logic [11:0]      acq_grid_dz,
  input  logic [15:0]      acq_tx_pos,
  input  logic [7:0][15:0] acq_rx_pos,
  input  logic [7:0][19:0] acq_ch_offset,
  input  logic             work_replica_bank,
  input  logic [9:0]       work_img_width,
  input  logic [10:0]      work_img_height,

  // status and interrupt events
  output logic             status_armed,
  output logic             status_acquiring,
  output logic             status_raw_full,
  output logic             status_compressing,
  output logic             status_beamforming,
  output logic             event_drop,
  output logic             event_abandon,
  output logic             event_compressed,

  // cfg bus, one data word per partition
  output logic             cfg_valid,
  output logic [4:0]       cfg_addr,
  output logic [3:0][19:0] cfg_data,

  // replica broadcast, cmp_* aligned with the replica read data
  output logic             replica_read,
  output logic [5:0]       replica_word,
  output logic             cmp_start,
  output logic             cmp_valid,

  // pixel issue
  output logic             pix_start,
  output logic             pix_valid,

  // line buffer
  output logic             frame_start,
  input  logic             pixel_read,
  input  logic             frame_done
);

  localparam int SHOT_SAMPLES = 2048;
  localparam int CONFIG_WORDS = 12;
  localparam int BEATS = 65536 / LANES;
  localparam int RING_PIXELS = 1024;
  localparam int FOCUS_LEAD = 128;

  // The last replica word reaches the farthest partition 3 + BROADCAST_STAGES
  // cycles after its read is issued, and the partition writes its last word
  // at most 16 cycles after that.
  localparam int COMPRESS_DRAIN = 3 + BROADCAST_STAGES + 16;

  // The last pixel's psum leaves the farthest partition 8 cycles after its port.
  localparam int PIXEL_DRAIN = PIXEL_STAGES + 8;

  typedef enum logic [1:0] {
    RAW_EMPTY,
    RAW_ACQUIRING,
    RAW_FULL
  } raw_state_t;

  typedef enum logic [1:0] {
    COMP_EMPTY,
    COMP_FULL,
    COMP_BEAMFORMING
  } comp_state_t;

  typedef enum logic [1:0] {
    CMP_IDLE,
    CMP_CONFIG,
    CMP_BROADCAST,
    CMP_DRAIN
  } cmp_phase_t;

  typedef enum logic [2:0] {
    BEAM_IDLE,
    BEAM_LEAD,
    BEAM_WAIT,
    BEAM_LINE,
    BEAM_DRAIN
  } beam_phase_t;

  raw_state_t  raw_state;
  comp_state_t comp_state;
  cmp_phase_t  cmp_phase;
  beam_phase_t beam_phase;

  logic [4:0]  reset_count;
  logic        reset_ready;
  logic        shot_arrives;
  logic        armed;
  logic        accept;
  logic        continue_shot;
  logic        ignoring;
  logic [10:0] sample_count;
  logic        acquisition_done;

  logic        compress_go;
  logic        compress_end;
  logic [15:0] cmp_step;
  logic        start_issue;
  logic [1:0]  start_delay;
  logic [1:0]  valid_delay;
  logic        config_clk;
  logic [3:0][19:0] config_word;

  logic        beam_go;
  logic        beam_end;
  logic        image_open;
  logic [6:0]  beam_step;
  logic [9:0]  pixel_count;
  logic [10:0] line_count;
  logic [10:0] ring_limit;
  logic [10:0] occupancy;
  logic        issue;
  logic        line_last_pixel;
  logic        image_last_pixel;
  logic        room_after_line;
  logic        room_now;

  // wait for every partition's reset synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_count <= 5'd0;
    end else if (!reset_ready) begin
      reset_count <= reset_count + 5'd1;
    end
  end

  assign reset_ready = reset_count[4];

  // decide on each shot at the sample input register
  assign shot_arrives  = sample_valid && sample_first;
  assign armed         = ctrl_enable && ctrl_replica_ready && raw_state != RAW_FULL
                      && cmp_phase == CMP_IDLE && !mbist_active && reset_ready;
  assign accept        = shot_arrives && armed;
  assign continue_shot = sample_valid && !sample_first && raw_state == RAW_ACQUIRING && !ignoring;

  assign sample_take       = accept || continue_shot;
  assign sample_shot_start = accept;
  assign acquire_take      = accept;
  assign event_drop        = shot_arrives && !armed;
  assign event_abandon     = accept && raw_state == RAW_ACQUIRING;

  assign acquisition_done = continue_shot && sample_count == 11'(SHOT_SAMPLES - 1);

  // Samples after a dropped smp_first belong to that shot, so they are ignored
  // until the next accepted one; an incomplete shot then stays incomplete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignoring     <= 1'b0;
      sample_count <= 11'd0;
    end else begin
      if (accept) begin
        ignoring <= 1'b0;
      end else if (event_drop) begin
        ignoring <= 1'b1;
      end
      if (accept) begin
        sample_count <= 11'd1;
      end else if (continue_shot) begin
        sample_count <= sample_count + 11'd1;
      end
    end
  end

  // raw buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_state <= RAW_EMPTY;
    end else if (accept) begin
      raw_state <= RAW_ACQUIRING;
    end else if (acquisition_done) begin
      raw_state <= RAW_FULL;
    end else if (compress_end) begin
      raw_state <= RAW_EMPTY;
    end
  end

  // Compression may start as soon as the last sample has passed the input
  // register. The cfg burst and the broadcast pipeline keep the first raw
  // read 20 cycles behind that sample, and the farthest front end writes its
  // last word 7 cycles after it.
  assign compress_go  = cmp_phase == CMP_IDLE && raw_state == RAW_FULL && comp_state == COMP_EMPTY;
  assign compress_end = cmp_phase == CMP_DRAIN && cmp_step == 16'(COMPRESS_DRAIN - 1);
  assign working_take = compress_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_phase <= CMP_IDLE;
      cmp_step  <= 16'd0;
    end else begin
      case (cmp_phase)
        CMP_IDLE: begin
          if (compress_go) begin
            cmp_phase <= CMP_CONFIG;
          end
        end
        CMP_CONFIG: begin
          if (cmp_step == 16'(CONFIG_WORDS - 1)) begin
            cmp_phase <= CMP_BROADCAST;
            cmp_step  <= 16'd0;
          end else begin
            cmp_step <= cmp_step + 16'd1;
          end
        end
        CMP_BROADCAST: begin
          if (cmp_step == 16'(BEATS - 1)) begin
            cmp_phase <= CMP_DRAIN;
            cmp_step  <= 16'd0;
          end else begin
            cmp_step <= cmp_step + 16'd1;
          end
        end
        default: begin
          if (compress_end) begin
            cmp_phase <= CMP_IDLE;
            cmp_step  <= 16'd0;
          end else begin
            cmp_step <= cmp_step + 16'd1;
          end
        end
      endcase
    end
  end

  // select each partition's word of the working set
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (cmp_step[3:0])
        4'd0:    config_word[p] = 20'(signed'(acq_tx_pos));
        4'd1:    config_word[p] = 20'(signed'(acq_rx_pos[2 * p]));
        4'd2:    config_word[p] = 20'(signed'(acq_rx_pos[2 * p + 1]));
        4'd3:    config_word[p] = acq_ch_offset[2 * p];
        4'd4:    config_word[p] = acq_ch_offset[2 * p + 1];
        4'd5:    config_word[p] = 20'(signed'(acq_grid_x0));
        4'd6:    config_word[p] = 20'(signed'(acq_grid_z0));
        4'd7:    config_word[p] = 20'(acq_grid_dx);
        4'd8:    config_word[p] = 20'(acq_grid_dz);
        4'd9:    config_word[p] = 20'(acq_img_width);
        4'd10:   config_word[p] = 20'(acq_img_height);
        default: config_word[p] = 20'(acq_cmp_shift);
      endcase
    end
  end

  // register the cfg bus
  bf_clock_gate u_gate_config (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cmp_phase == CMP_CONFIG),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_addr <= cmp_step[4:0];
    cfg_data <= config_word;
  end

  // issue the replica reads, and align start and valid with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid    <= 1'b0;
      start_issue  <= 1'b0;
      replica_read <= 1'b0;
      replica_word <= 6'd0;
      start_delay  <= 2'b00;
      valid_delay  <= 2'b00;
    end else begin
      cfg_valid    <= cmp_phase == CMP_CONFIG;
      start_issue  <= cmp_phase == CMP_CONFIG && cmp_step == 16'(CONFIG_WORDS - 1);
      replica_read <= cmp_phase == CMP_BROADCAST;
      replica_word <= {work_replica_bank, cmp_step[4:0]};
      start_delay  <= {start_delay[0], start_issue};
      valid_delay  <= {valid_delay[0], replica_read};
    end
  end

  assign cmp_start = start_delay[1];
  assign cmp_valid = valid_delay[1];

  // compressed buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_state <= COMP_EMPTY;
    end else if (compress_end) begin
      comp_state <= COMP_FULL;
    end else if (beam_go) begin
      comp_state <= COMP_BEAMFORMING;
    end else if (beam_end) begin
      comp_state <= COMP_EMPTY;
    end
  end

  // beamforming: focus lead, then whole lines while the ring has room
  assign beam_go          = beam_phase == BEAM_IDLE && comp_state == COMP_FULL && !image_open;
  assign beam_end         = beam_phase == BEAM_DRAIN && beam_step == 7'(PIXEL_DRAIN - 1);
  assign issue            = beam_phase == BEAM_LINE;
  assign line_last_pixel  = pixel_count == work_img_width - 10'd1;
  assign image_last_pixel = line_last_pixel && line_count == work_img_height - 11'd1;

  // The count includes this cycle's pixel but not this cycle's read, which
  // only errs towards waiting.
  assign room_after_line = occupancy < ring_limit;
  assign room_now        = occupancy <= ring_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_phase  <= BEAM_IDLE;
      beam_step   <= 7'd0;
      pixel_count <= 10'd0;
      line_count  <= 11'd0;
      ring_limit  <= 11'd0;
    end else begin
      case (beam_phase)
        BEAM_IDLE: begin
          if (beam_go) begin
            beam_phase  <= BEAM_LEAD;
            beam_step   <= 7'd0;
            pixel_count <= 10'd0;
            line_count  <= 11'd0;
            ring_limit  <= 11'(RING_PIXELS) - 11'(work_img_width);
          end
        end
        BEAM_LEAD: begin
          // The first pixel leaves exactly FOCUS_LEAD cycles after pix_start.
          if (beam_step == 7'(FOCUS_LEAD - 3)) begin
            beam_phase <= BEAM_WAIT;
          end
          beam_step <= beam_step + 7'd1;
        end
        BEAM_WAIT: begin
          if (room_now) begin
            beam_phase <= BEAM_LINE;
          end
        end
        BEAM_LINE: begin
          if (line_last_pixel) begin
            pixel_count <= 10'd0;
            line_count  <= line_count + 11'd1;
            if (image_last_pixel) begin
              beam_phase <= BEAM_DRAIN;
              beam_step  <= 7'd0;
            end else if (!room_after_line) begin
              beam_phase <= BEAM_WAIT;
            end
          end else begin
            pixel_count <= pixel_count + 10'd1;
          end
        end
        default: begin
          if (beam_end) begin
            beam_phase <= BEAM_IDLE;
          end
          beam_step <= beam_step + 7'd1;
        end
      endcase
    end
  end

  // ring occupancy, pixels issued and not yet read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 11'd0;
    end else begin
      occupancy <= occupancy + 11'(issue) - 11'(pixel_read);
    end
  end

  // an image stays open until its last AXI beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_open <= 1'b0;
    end else if (beam_go) begin
      image_open <= 1'b1;
    end else if (frame_done) begin
      image_open <= 1'b0;
    end
  end

  // register the pixel issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_start   <= 1'b0;
      pix_valid   <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      pix_start   <= beam_go;
      pix_valid   <= issue;
      frame_start <= beam_go;
    end
  end

  // status and events
  assign status_armed       = armed;
  assign status_acquiring   = raw_state == RAW_ACQUIRING;
  assign status_raw_full    = raw_state == RAW_FULL;
  assign status_compressing = cmp_phase != CMP_IDLE;
  assign status_beamforming = comp_state == COMP_BEAMFORMING;
  assign event_compressed   = compress_end;

  // MBIST may start only with nothing running or pending. bf_mbist raises
  // mbist_active in the cycle it accepts, which disarms in that same cycle.
  assign seq_idle = raw_state == RAW_EMPTY && comp_state == COMP_EMPTY && cmp_phase == CMP_IDLE
                 && beam_phase == BEAM_IDLE && !image_open;

  // check the ring and the line buffer handshake
  assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 11'(RING_PIXELS));
  assert property (@(posedge clk) disable iff (!rst_n) !(pixel_read && occupancy == 11'd0 && !issue));
  assert property (@(posedge clk) disable iff (!rst_n) !(frame_done && !image_open));

endmodule
