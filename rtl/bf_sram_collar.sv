// SRAM MBIST collar

module bf_sram_collar #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9,
  parameter int DEPTH = 512
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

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

  // Registers of the collar, all clocked only when one of them changes
  typedef struct packed {
    logic                 en_next;
    logic                 bist_en;
    logic                 en_late1;
    logic                 en_late2;
    logic                 men;
    logic                 wen;
    logic                 ren;
    logic [ADDR_BITS-1:0] addr;
    logic                 background;
    logic                 compare_access;
    logic                 compare_read;
    logic                 compare_now;
    logic                 expect_read;
    logic                 expect_now;
  } collar_t;

  collar_t current;
  collar_t following;
  logic    collar_clk;
  logic    guard;
  logic    in_range;
  logic    mismatch;

  // hold both enables low around every A_BIST_EN edge
  assign guard = (current.en_next ^ current.bist_en) | (current.bist_en ^ current.en_late1)
               | (current.en_late1 ^ current.en_late2);

  assign func_men_guarded = func_men & ~guard;

  // ignore addresses beyond this macro's depth
  assign in_range = ({23'd0, bist_addr} < DEPTH);

  always_comb begin
    // select the BIST port one cycle after the request, and keep its history
    following.en_next  = bist_en;
    following.bist_en  = current.en_next;
    following.en_late1 = current.bist_en;
    following.en_late2 = current.en_late1;

    // register the BIST controls at the macro pins
    following.men            = bist_men & in_range;
    following.wen            = bist_wen;
    following.ren            = bist_ren;
    following.addr           = bist_addr[ADDR_BITS-1:0];
    following.background     = bist_data;
    following.compare_access = bist_cmp & bist_men & bist_ren & in_range;

    // follow each compared read to its registered data
    following.compare_read = current.compare_access & ~guard;
    following.compare_now  = current.compare_read;
    following.expect_read  = current.background;
    following.expect_now   = current.expect_read;
  end

  // The bus is idle outside an MBIST run, so the collar's clock stops
  // whenever its next state equals its present one.
  bf_clock_gate u_collar_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (following != current),
    .scan_en   (scan_en),
    .gated_clk (collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      // The late copies of A_BIST_EN reset to 1, so that the guard also
      // covers the two cycles after a reset, which may have dropped
      // A_BIST_EN asynchronously.
      current          <= '0;
      current.en_late1 <= 1'b1;
      current.en_late2 <= 1'b1;
    end else begin
      current <= following;
    end
  end

  assign sram_bist_en   = current.bist_en;
  assign sram_bist_men  = current.men & ~guard;
  assign sram_bist_wen  = current.wen;
  assign sram_bist_ren  = current.ren;
  assign sram_bist_addr = current.addr;
  assign sram_bist_din  = {WIDTH{current.background}};
  assign sram_bist_bm   = {WIDTH{1'b1}};

  assign mismatch = (read_data != {WIDTH{current.expect_now}});

  // keep a sticky fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clr) begin
      bist_fail <= 1'b0;
    end else if (current.compare_now && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // the gated collar holds exactly what a free-running one would
  collar_follows_bus: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (current == $past(following)));

endmodule
