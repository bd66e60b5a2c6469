// APB register map

module bf_regs #(
  parameter int LANES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // register access from bf_apb
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:2]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_done,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,
  output logic             irq_core,

  // replica window
  output logic             replica_access,
  output logic             replica_write,
  output logic [5:0]       replica_word,
  output logic             replica_high,
  output logic [31:0]      replica_wdata,
  input  logic [63:0]      replica_data,

  // control
  output logic             ctrl_enable,
  output logic             ctrl_replica_ready,

  // status
  input  logic             status_armed,
  input  logic             status_acquiring,
  input  logic             status_raw_full,
  input  logic             status_compressing,
  input  logic             status_beamforming,
  input  logic             mbist_active,

  // interrupt events
  input  logic             event_frame,
  input  logic             event_compressed,
  input  logic             event_drop,
  input  logic             event_abandon,
  input  logic             event_mbist_done,
  input  logic             mbist_started,

  // set transfers
  input  logic             acquire_take,
  input  logic             working_take,

  // acquired set
  output logic [4:0]       acq_cmp_shift,
  output logic [9:0]       acq_img_width,
  output logic [10:0]      acq_img_height,
  output logic [15:0]      acq_grid_x0,
  output logic [15:0]      acq_grid_z0,
  output logic [11:0]      acq_grid_dx,
  output logic [11:0]      acq_grid_dz,
  output logic [15:0]      acq_tx_pos,
  output logic [7:0][15:0] acq_rx_pos,
  output logic [7:0][19:0] acq_ch_offset,

  // working set used by the top
  output logic             work_replica_bank,
  output logic [9:0]       work_img_width,
  output logic [10:0]      work_img_height
);

  localparam logic [31:0] BLOCK_ID = 32'h4154_4246;
  localparam logic [31:0] CAPABILITY = {20'd0, 4'd8, 4'd4, 1'b0, 3'(LANES)};

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY    = 12'h004;
  localparam logic [11:0] ADDR_CTRL          = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] ADDR_DROP_COUNT    = 12'h018;
  localparam logic [11:0] ADDR_ABANDON_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_GEOM_COMMIT   = 12'h020;
  localparam logic [11:0] ADDR_CMP_SHIFT     = 12'h024;
  localparam logic [11:0] ADDR_REPLICA_BANK  = 12'h028;
  localparam logic [11:0] ADDR_IMG_WIDTH     = 12'h030;
  localparam logic [11:0] ADDR_IMG_HEIGHT    = 12'h034;
  localparam logic [11:0] ADDR_GRID_X0       = 12'h038;
  localparam logic [11:0] ADDR_GRID_Z0       = 12'h03C;
  localparam logic [11:0] ADDR_GRID_DX       = 12'h040;
  localparam logic [11:0] ADDR_GRID_DZ       = 12'h044;
  localparam logic [11:0] ADDR_TX_POS        = 12'h048;

  localparam int SET_BITS = 5 + 1 + 10 + 11 + 16 + 16 + 12 + 12 + 16 + 8 * 16 + 8 * 20;

  logic [11:0]      address;
  logic             is_rx_pos;
  logic             is_ch_offset;
  logic             is_replica;
  logic [2:0]       channel;

  logic             mapped;
  logic             read_only;
  logic             value_ok;
  logic             staging;
  logic [31:0]      read_value;
  logic             error;
  logic             write_strobe;
  logic             replica_grant;

  logic [1:0]       replica_pending;
  logic             replica_read_pending;

  // staging set
  logic [4:0]       cmp_shift;
  logic             replica_bank;
  logic [9:0]       img_width;
  logic [10:0]      img_height;
  logic [15:0]      grid_x0;
  logic [15:0]      grid_z0;
  logic [11:0]      grid_dx;
  logic [11:0]      grid_dz;
  logic [15:0]      tx_pos;
  logic [7:0][15:0] rx_pos;
  logic [7:0][19:0] ch_offset;
  logic             committed;

  logic [SET_BITS-1:0] staging_set;
  logic [SET_BITS-1:0] acquired_set;
  logic             acq_replica_bank;

  // control, interrupts, counters
  logic [1:0]       ctrl;
  logic [4:0]       irq_status;
  logic [4:0]       irq_enable;
  logic [4:0]       irq_events;
  logic [4:0]       irq_clear;
  logic [15:0]      drop_count;
  logic [15:0]      abandon_count;
  logic [6:0]       status;

  assign address      = {reg_addr, 2'b00};
  // RX_POS and CH_OFFSET both start where address bits 4:2 are 4
  assign channel      = reg_addr[4:2] - 3'd4;
  assign is_rx_pos    = (address >= 12'h050) && (address <= 12'h06C);
  assign is_ch_offset = (address >= 12'h070) && (address <= 12'h08C);
  assign is_replica   = (address[11:9] == 3'b010);

  assign status = {committed, mbist_active, status_beamforming, status_compressing,
                   status_raw_full, status_acquiring, status_armed};

  // decode the access and select the read value
  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    value_ok   = 1'b1;
    staging    = 1'b0;
    read_value = 32'd0;
    if (is_rx_pos) begin
      staging    = 1'b1;
      read_value = 32'(signed'(rx_pos[channel]));
    end else if (is_ch_offset) begin
      staging    = 1'b1;
      read_value = 32'(signed'(ch_offset[channel]));
    end else if (is_replica) begin
      read_value = 32'd0;
    end else begin
      case (address)
        ADDR_ID: begin
          read_only  = 1'b1;
          read_value = BLOCK_ID;
        end
        ADDR_CAPABILITY: begin
          read_only  = 1'b1;
          read_value = CAPABILITY;
        end
        ADDR_CTRL: begin
          read_value = 32'(ctrl);
        end
        ADDR_STATUS: begin
          read_only  = 1'b1;
          read_value = 32'(status);
        end
        ADDR_IRQ_STATUS: begin
          read_value = 32'(irq_status);
        end
        ADDR_IRQ_ENABLE: begin
          read_value = 32'(irq_enable);
        end
        ADDR_DROP_COUNT: begin
          read_value = 32'(drop_count);
        end
        ADDR_ABANDON_COUNT: begin
          read_value = 32'(abandon_count);
        end
        ADDR_GEOM_COMMIT: begin
          read_value = 32'(committed);
        end
        ADDR_CMP_SHIFT: begin
          staging    = 1'b1;
          read_value = 32'(cmp_shift);
        end
        ADDR_REPLICA_BANK: begin
          staging    = 1'b1;
          read_value = 32'(replica_bank);
        end
        ADDR_IMG_WIDTH: begin
          staging    = 1'b1;
          value_ok   = (reg_wdata[9:0] >= 10'd32) && (reg_wdata[9:0] <= 10'd512);
          read_value = 32'(img_width);
        end
        ADDR_IMG_HEIGHT: begin
          staging    = 1'b1;
          value_ok   = (reg_wdata[10:0] >= 11'd1) && (reg_wdata[10:0] <= 11'd1024);
          read_value = 32'(img_height);
        end
        ADDR_GRID_X0: begin
          staging    = 1'b1;
          read_value = 32'(signed'(grid_x0));
        end
        ADDR_GRID_Z0: begin
          staging    = 1'b1;
          read_value = 32'(signed'(grid_z0));
        end
        ADDR_GRID_DX: begin
          staging    = 1'b1;
          read_value = 32'(grid_dx);
        end
        ADDR_GRID_DZ: begin
          staging    = 1'b1;
          read_value = 32'(grid_dz);
        end
        ADDR_TX_POS: begin
          staging    = 1'b1;
          read_value = 32'(signed'(tx_pos));
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  // A replica access is refused while the broadcast or an MBIST run owns the SRAM.
  assign error = !mapped
               || (reg_write && read_only)
               || (reg_write && !value_ok)
               || (is_replica && (status_compressing || mbist_active));

  assign write_strobe  = reg_req && reg_write && !error;
  assign replica_grant = reg_req && is_replica && !error;

  // access the replica in the cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_pending      <= 2'b00;
      replica_read_pending <= 1'b0;
    end else begin
      replica_pending      <= {replica_pending[0] && !replica_write, replica_grant};
      replica_read_pending <= replica_pending[1];
    end
  end

  // Address and data are held by bf_apb until reg_done, which follows the access.
  assign replica_access = replica_pending[0];
  assign replica_write  = reg_write;
  assign replica_word   = reg_addr[8:3];
  assign replica_high   = reg_addr[2];
  assign replica_wdata  = reg_wdata;

  // complete the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done  <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end else begin
      reg_done <= (reg_req && !(replica_grant && !reg_write)) || replica_read_pending;
      if (reg_req) begin
        reg_rdata <= (error || reg_write) ? 32'd0 : read_value;
        reg_error <= error;
      end else if (replica_read_pending) begin
        reg_rdata <= replica_high ? replica_data[63:32] : replica_data[31:0];
        reg_error <= 1'b0;
      end
    end
  end

  // control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 2'b00;
    end else begin
      if (write_strobe && address == ADDR_CTRL) begin
        ctrl <= reg_wdata[1:0];
      end
      if (mbist_started) begin
        ctrl[1] <= 1'b0;
      end
    end
  end

  assign ctrl_enable        = ctrl[0];
  assign ctrl_replica_ready = ctrl[1];

  // interrupt status, an event wins over a clear in the same cycle
  assign irq_events = {event_mbist_done, event_abandon, event_drop, event_compressed, event_frame};
  assign irq_clear  = (write_strobe && address == ADDR_IRQ_STATUS) ? reg_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      irq_core   <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_strobe && address == ADDR_IRQ_ENABLE) begin
        irq_enable <= reg_wdata[4:0];
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // saturating shot counters, an event in the clearing cycle counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count    <= 16'd0;
      abandon_count <= 16'd0;
    end else begin
      if (write_strobe && address == ADDR_DROP_COUNT) begin
        drop_count <= 16'(event_drop);
      end else if (event_drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (write_strobe && address == ADDR_ABANDON_COUNT) begin
        abandon_count <= 16'(event_abandon);
      end else if (event_abandon && abandon_count != 16'hFFFF) begin
        abandon_count <= abandon_count + 16'd1;
      end
    end
  end

  // commit flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 1'b0;
    end else if (write_strobe && staging) begin
      committed <= 1'b0;
    end else if (write_strobe && address == ADDR_GEOM_COMMIT && reg_wdata[0]) begin
      committed <= 1'b1;
    end
  end

  // narrow staging registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_shift    <= 5'd0;
      replica_bank <= 1'b0;
      img_width    <= 10'd512;
      img_height   <= 11'd1024;
      grid_dx      <= 12'd0;
      grid_dz      <= 12'd0;
    end else if (write_strobe) begin
      case (address)
        ADDR_CMP_SHIFT:    cmp_shift    <= reg_wdata[4:0];
        ADDR_REPLICA_BANK: replica_bank <= reg_wdata[0];
        ADDR_IMG_WIDTH:    img_width    <= reg_wdata[9:0];
        ADDR_IMG_HEIGHT:   img_height   <= reg_wdata[10:0];
        ADDR_GRID_DX:      grid_dx      <= reg_wdata[11:0];
        ADDR_GRID_DZ:      grid_dz      <= reg_wdata[11:0];
        default: ;
      endcase
    end
  end

  // wide staging registers behind clock gates
  logic grid_x0_clk;
  logic grid_z0_clk;
  logic tx_pos_clk;

  bf_clock_gate u_gate_grid_x0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_strobe && address == ADDR_GRID_X0),
    .scan_en   (scan_en),
    .gated_clk (grid_x0_clk)
  );

  bf_clock_gate u_gate_grid_z0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_strobe && address == ADDR_GRID_Z0),
    .scan_en   (scan_en),
    .gated_clk (grid_z0_clk)
  );

  bf_clock_gate u_gate_tx_pos (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_strobe && address == ADDR_TX_POS),
    .scan_en   (scan_en),
    .gated_clk (tx_pos_clk)
  );

  always_ff @(posedge grid_x0_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_x0 <= 16'd0;
    end else begin
      grid_x0 <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge grid_z0_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_z0 <= 16'd0;
    end else begin
      grid_z0 <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge tx_pos_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_pos <= 16'd0;
    end else begin
      tx_pos <= reg_wdata[15:0];
    end
  end

  // per-channel positions and offsets
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        rx_pos_clk;
    logic        ch_offset_clk;
    logic [15:0] rx_pos_value;
    logic [19:0] ch_offset_value;

    bf_clock_gate u_gate_rx_pos (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_strobe && is_rx_pos && channel == 3'(c)),
      .scan_en   (scan_en),
      .gated_clk (rx_pos_clk)
    );

    bf_clock_gate u_gate_ch_offset (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_strobe && is_ch_offset && channel == 3'(c)),
      .scan_en   (scan_en),
      .gated_clk (ch_offset_clk)
    );

    always_ff @(posedge rx_pos_clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_pos_value <= 16'd0;
      end else begin
        rx_pos_value <= reg_wdata[15:0];
      end
    end

    always_ff @(posedge ch_offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        ch_offset_value <= 20'd0;
      end else begin
        ch_offset_value <= reg_wdata[19:0];
      end
    end

    assign rx_pos[c]    = rx_pos_value;
    assign ch_offset[c] = ch_offset_value;
  end

  // acquired set, taken when a shot is accepted after a commit
  logic acquired_clk;

  assign staging_set = {cmp_shift, replica_bank, img_width, img_height, grid_x0, grid_z0,
                        grid_dx, grid_dz, tx_pos, rx_pos, ch_offset};

  bf_clock_gate u_gate_acquired (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (acquire_take && committed),
    .scan_en   (scan_en),
    .gated_clk (acquired_clk)
  );

  always_ff @(posedge acquired_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquired_set <= {5'd0, 1'b0, 10'd512, 11'd1024, (SET_BITS - 27)'(0)};
    end else begin
      acquired_set <= staging_set;
    end
  end

  assign {acq_cmp_shift, acq_replica_bank, acq_img_width, acq_img_height, acq_grid_x0,
          acq_grid_z0, acq_grid_dx, acq_grid_dz, acq_tx_pos, acq_rx_pos, acq_ch_offset} = acquired_set;

  // The working geometry lives in the partitions, which get it over the cfg bus
  // at compression start, so only what the top itself uses is kept here.
  logic working_clk;

  bf_clock_gate u_gate_working (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (working_take),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_replica_bank <= 1'b0;
      work_img_width    <= 10'd512;
      work_img_height   <= 11'd1024;
    end else begin
      work_replica_bank <= acq_replica_bank;
      work_img_width    <= acq_img_width;
      work_img_height   <= acq_img_height;
    end
  end

  // check the access handshake
  assert property (@(posedge clk) disable iff (!rst_n) !(reg_req && $past(reg_req)));

endmodule
