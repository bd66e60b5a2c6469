// SRAM MBIST collar

module bf_sram_collar #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9,
  parameter int DEPTH = 512
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // bist bus from the controller
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_cmp,
  input  logic                 bist_clr,

  // functional enable and the guarded copy for the macro
  input  logic                 func_men,
  output logic                 func_men_guarded,

  // registered read data of the macro
  input  logic [WIDTH-1:0]     read_data,

  // macro BIST pins
  output logic                 sram_bist_en,
  output logic                 sram_bist_men,
  output logic                 sram_bist_wen,
  output logic                 sram_bist_ren,
  output logic [ADDR_BITS-1:0] sram_bist_addr,
  output logic [WIDTH-1:0]     sram_bist_din,
  output logic [WIDTH-1:0]     sram_bist_bm,

  output logic                 bist_fail
);

  logic            en_next;
  logic            en_late1;
  logic            en_late2;
  logic            guard;
  logic            in_range;
  logic            men_reg;
  logic            background;
  logic            compare_access;
  logic            compare_read;
  logic            compare_now;
  logic            expect_read;
  logic            expect_now;
  logic            mismatch;

  // Select the BIST port one cycle after the request. A reset clears
  // en_next at once, together with the macro enables, but A_BIST_EN
  // follows it only at the next clk edge, which then has no access on
  // either side: the enables are already low at that edge and stay low
  // through the 16 cycles of rst_n. clk runs in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_next <= 1'b0;
    end else begin
      en_next <= bist_en;
    end
  end

  always_ff @(posedge clk) begin
    sram_bist_en <= en_next;
  end

  // Keep the history of A_BIST_EN for the guard. The late copies reset to
  // 1, so that the guard also holds both enables low for two cycles after
  // the release of a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_late1 <= 1'b1;
      en_late2 <= 1'b1;
    end else begin
      en_late1 <= sram_bist_en;
      en_late2 <= en_late1;
    end
  end

  // hold both enables low around every A_BIST_EN edge
  assign guard = (en_next ^ sram_bist_en) | (sram_bist_en ^ en_late1) | (en_late1 ^ en_late2);

  assign func_men_guarded = func_men & ~guard;

  // ignore addresses beyond this macro's depth
  assign in_range = ({23'd0, bist_addr} < DEPTH);

  // register the BIST controls at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_reg        <= 1'b0;
      sram_bist_wen  <= 1'b0;
      sram_bist_ren  <= 1'b0;
      sram_bist_addr <= '0;
      background     <= 1'b0;
      compare_access <= 1'b0;
    end else begin
      men_reg        <= bist_men & in_range;
      sram_bist_wen  <= bist_wen;
      sram_bist_ren  <= bist_ren;
      sram_bist_addr <= bist_addr[ADDR_BITS-1:0];
      background     <= bist_data;
      compare_access <= bist_cmp & bist_men & bist_ren & in_range;
    end
  end

  assign sram_bist_men = men_reg & ~guard;
  assign sram_bist_din = {WIDTH{background}};
  assign sram_bist_bm  = {WIDTH{1'b1}};

  // follow each compared read to its registered data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read <= 1'b0;
      compare_now  <= 1'b0;
      expect_read  <= 1'b0;
      expect_now   <= 1'b0;
    end else begin
      compare_read <= compare_access & ~guard;
      compare_now  <= compare_read;
      expect_read  <= background;
      expect_now   <= expect_read;
    end
  end

  assign mismatch = (read_data != {WIDTH{expect_now}});

  // keep a sticky fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clr) begin
      bist_fail <= 1'b0;
    end else if (compare_now && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
