// SRAM wrapper

module bf_sram #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0] din,
  input  logic [WIDTH-1:0] bm,
  output logic [WIDTH-1:0] read_data,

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

  logic        men_guarded;
  logic        macro_men;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [ADDR_BITS-1:0] sram_bist_addr;
  logic [WIDTH-1:0] sram_bist_din;
  logic [WIDTH-1:0] sram_bist_bm;
  logic [WIDTH-1:0] sram_dout;

  bf_sram_collar #(
    .WIDTH     (WIDTH),
    .ADDR_BITS (ADDR_BITS),
    .DEPTH     (WORDS)
  ) u_collar (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_cmp         (bist_cmp),
    .bist_clr         (bist_clr),
    .func_men         (men),
    .func_men_guarded (men_guarded),
    .read_data        (read_data),
    .sram_bist_en     (sram_bist_en),
    .sram_bist_men    (sram_bist_men),
    .sram_bist_wen    (sram_bist_wen),
    .sram_bist_ren    (sram_bist_ren),
    .sram_bist_addr   (sram_bist_addr),
    .sram_bist_din    (sram_bist_din),
    .sram_bist_bm     (sram_bist_bm),
    .bist_fail        (bist_fail)
  );

  // Hold the macro idle in scan test. The collar's registers are on the
  // chains, and shifted data would otherwise switch A_BIST_EN next to an
  // access, which the macro does not allow.
  assign macro_men      = men_guarded && !scan_mode;
  assign macro_bist_en  = sram_bist_en && !scan_mode;
  assign macro_bist_men = sram_bist_men && !scan_mode;

  // A_DLY high and A_BIST_CLK on the functional clock, as the datasheet asks
  generate
    if (WORDS == 64 && WIDTH == 64) begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (sram_bist_wen),
        .A_BIST_REN  (sram_bist_ren),
        .A_BIST_ADDR (sram_bist_addr),
        .A_BIST_DIN  (sram_bist_din),
        .A_BIST_BM   (sram_bist_bm)
      );
    end else if (WORDS == 512 && WIDTH == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (sram_bist_wen),
        .A_BIST_REN  (sram_bist_ren),
        .A_BIST_ADDR (sram_bist_addr),
        .A_BIST_DIN  (sram_bist_din),
        .A_BIST_BM   (sram_bist_bm)
      );
    end else begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (sram_bist_wen),
        .A_BIST_REN  (sram_bist_ren),
        .A_BIST_ADDR (sram_bist_addr),
        .A_BIST_DIN  (sram_bist_din),
        .A_BIST_BM   (sram_bist_bm)
      );
    end
  endgenerate

  // The macro's clock-to-output is 6.4 to 6.6 ns at the slow corner, so its
  // data goes straight into these flops with no logic in between.
  always_ff @(posedge clk) begin
    read_data <= sram_dout;
  end

endmodule
