// Replica table

module bf_replica (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // APB window, one 32-bit half per access
  input  logic        apb_access,
  input  logic        apb_write,
  input  logic [5:0]  apb_word,
  input  logic        apb_high,
  input  logic [31:0] apb_wdata,

  // broadcast read from the sequencer
  input  logic        seq_read,
  input  logic [5:0]  seq_word,

  // registered read data, two cycles after the access
  output logic [63:0] read_data,

  // bist bus
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clr,
  output logic        bist_fail
);

  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [5:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_bm;

  // Give the broadcast the port. bf_regs refuses replica accesses while a
  // compression runs, so the two never meet.
  assign sram_men  = seq_read | apb_access;
  assign sram_wen  = ~seq_read & apb_access & apb_write;
  assign sram_ren  = seq_read | (apb_access & ~apb_write);
  assign sram_addr = seq_read ? seq_word : apb_word;

  // write one half through the bit mask
  assign sram_din = {apb_wdata, apb_wdata};
  assign sram_bm  = apb_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  bf_sram #(
    .WORDS (64),
    .WIDTH (64)
  ) u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .bm        (sram_bm),
    .read_data (read_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail)
  );

  // check that APB never meets the broadcast
  assert property (@(posedge clk) disable iff (!rst_n) !(seq_read && apb_access));

endmodule
