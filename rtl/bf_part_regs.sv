// Partition configuration registers

module bf_part_regs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // registered configuration bus
  input  logic               cfg_valid,
  input  logic        [4:0]  cfg_addr,
  input  logic        [19:0] cfg_data,

  // working configuration
  output logic signed [15:0] tx_pos,
  output logic signed [15:0] rx_pos0,
  output logic signed [15:0] rx_pos1,
  output logic signed [19:0] ch_offset0,
  output logic signed [19:0] ch_offset1,
  output logic signed [15:0] grid_x0,
  output logic signed [15:0] grid_z0,
  output logic        [11:0] grid_dx,
  output logic        [11:0] grid_dz,
  output logic        [9:0]  img_width,
  output logic        [10:0] img_height,
  output logic        [4:0]  cmp_shift
);

  localparam int REGISTERS = 12;

  localparam int ADDR_TX_POS = 0;
  localparam int ADDR_RX_POS0 = 1;
  localparam int ADDR_RX_POS1 = 2;
  localparam int ADDR_CH_OFFSET0 = 3;
  localparam int ADDR_CH_OFFSET1 = 4;
  localparam int ADDR_GRID_X0 = 5;
  localparam int ADDR_GRID_Z0 = 6;
  localparam int ADDR_GRID_DX = 7;
  localparam int ADDR_GRID_DZ = 8;
  localparam int ADDR_IMG_WIDTH = 9;
  localparam int ADDR_IMG_HEIGHT = 10;
  localparam int ADDR_CMP_SHIFT = 11;

  logic [REGISTERS-1:0] gated_clk;

  // Clock each register only on a write to its own address
  for (genvar index = 0; index < REGISTERS; index++) begin : g_gate
    bf_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (cfg_valid && cfg_addr == 5'(index)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[index])
    );
  end

  always_ff @(posedge gated_clk[ADDR_TX_POS] or negedge rst_n) begin
    if (!rst_n) begin
      tx_pos <= '0;
    end else begin
      tx_pos <= cfg_data[15:0];
    end
  end

  always_ff @(posedge gated_clk[ADDR_RX_POS0] or negedge rst_n) begin
    if (!rst_n) begin
      rx_pos0 <= '0;
    end else begin
      rx_pos0 <= cfg_data[15:0];
    end
  end

  always_ff @(posedge gated_clk[ADDR_RX_POS1] or negedge rst_n) begin
    if (!rst_n) begin
      rx_pos1 <= '0;
    end else begin
      rx_pos1 <= cfg_data[15:0];
    end
  end

  always_ff @(posedge gated_clk[ADDR_CH_OFFSET0] or negedge rst_n) begin
    if (!rst_n) begin
      ch_offset0 <= '0;
    end else begin
      ch_offset0 <= cfg_data;
    end
  end

  always_ff @(posedge gated_clk[ADDR_CH_OFFSET1] or negedge rst_n) begin
    if (!rst_n) begin
      ch_offset1 <= '0;
    end else begin
      ch_offset1 <= cfg_data;
    end
  end

  always_ff @(posedge gated_clk[ADDR_GRID_X0] or negedge rst_n) begin
    if (!rst_n) begin
      grid_x0 <= '0;
    end else begin
      grid_x0 <= cfg_data[15:0];
    end
  end

  always_ff @(posedge gated_clk[ADDR_GRID_Z0] or negedge rst_n) begin
    if (!rst_n) begin
      grid_z0 <= '0;
    end else begin
      grid_z0 <= cfg_data[15:0];
    end
  end

  always_ff @(posedge gated_clk[ADDR_GRID_DX] or negedge rst_n) begin
    if (!rst_n) begin
      grid_dx <= '0;
    end else begin
      grid_dx <= cfg_data[11:0];
    end
  end

  always_ff @(posedge gated_clk[ADDR_GRID_DZ] or negedge rst_n) begin
    if (!rst_n) begin
      grid_dz <= '0;
    end else begin
      grid_dz <= cfg_data[11:0];
    end
  end

  always_ff @(posedge gated_clk[ADDR_IMG_WIDTH] or negedge rst_n) begin
    if (!rst_n) begin
      img_width <= 10'd512;
    end else begin
      img_width <= cfg_data[9:0];
    end
  end

  always_ff @(posedge gated_clk[ADDR_IMG_HEIGHT] or negedge rst_n) begin
    if (!rst_n) begin
      img_height <= 11'd1024;
    end else begin
      img_height <= cfg_data[10:0];
    end
  end

  always_ff @(posedge gated_clk[ADDR_CMP_SHIFT] or negedge rst_n) begin
    if (!rst_n) begin
      cmp_shift <= '0;
    end else begin
      cmp_shift <= cfg_data[4:0];
    end
  end

endmodule
