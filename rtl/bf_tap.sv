// JTAG TAP controller

module bf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  // command to bf_mbist, held with its toggle
  output logic        mbist_request,
  output logic        mbist_start,
  output logic        mbist_clear,

  // status from bf_mbist, held with its toggle
  input  logic [22:0] mbist_status,
  input  logic        mbist_status_toggle,
  output logic        mbist_status_ack
);

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0]  IDCODE       = 4'h2;
  localparam logic [3:0]  MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [31:0] ID_VALUE     = 32'h1A7BF001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic        select_bypass;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic        data_enable;
  logic        data_clk;
  logic        status_synced;
  logic        status_capture;
  logic        status_clk;
  logic [22:0] status;

  // follow TMS through the controller states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts on every TAP flop directly, with no synchronizer, so that the
  // first rising edge of tck after its release already moves the controller.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Update the instruction and the MBIST command on the rising edge that
  // leaves Update-IR or Update-DR rather than on the falling edge inside it.
  // No pin can tell the two apart, and only TDO then needs the falling edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
      instruction       <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tap_tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // decode the data register
  assign select_idcode  = instruction == IDCODE;
  assign select_control = instruction == MBIST_CTRL;
  assign select_status  = instruction == MBIST_STATUS;
  assign select_bypass  = !select_idcode && !select_control && !select_status;

  // Share one shift register between the data registers. TDI enters at the
  // selected register's top bit, so the bits above it carry no meaning.
  always_comb begin
    data_capture = 32'd0;
    if (select_idcode) begin
      data_capture = ID_VALUE;
    end else if (select_status) begin
      data_capture = {9'd0, status};
    end
  end

  assign data_enable = state == CAPTURE_DR || state == SHIFT_DR;

  bf_clock_gate u_data_gate (
    .clk       (tck),
    .rst_n     (trst_n),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else begin
      data_shift[31]    <= tap_tdi;
      data_shift[30:23] <= data_shift[31:24];
      data_shift[22]    <= select_status ? tap_tdi : data_shift[23];
      data_shift[21:2]  <= data_shift[22:3];
      data_shift[1]     <= select_control ? tap_tdi : data_shift[2];
      data_shift[0]     <= select_bypass ? tap_tdi : data_shift[1];
    end
  end

  // Update the MBIST command and toggle the request with it. bf_mbist takes
  // the held bits when it sees the toggle.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
      mbist_start   <= 1'b0;
      mbist_clear   <= 1'b0;
    end else if (state == UPDATE_DR && select_control) begin
      mbist_request <= !mbist_request;
      mbist_start   <= data_shift[0];
      mbist_clear   <= data_shift[1];
    end
  end

  // take the MBIST status on its toggle and acknowledge it
  bf_sync u_status_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (mbist_status_toggle),
    .data_out (status_synced)
  );

  assign status_capture = status_synced != mbist_status_ack;

  bf_clock_gate u_status_gate (
    .clk       (tck),
    .rst_n     (trst_n),
    .enable    (status_capture),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge trst_n) begin
    if (!trst_n) begin
      status           <= 23'd0;
      mbist_status_ack <= 1'b0;
    end else begin
      status           <= mbist_status;
      mbist_status_ack <= status_synced;
    end
  end

  // drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo    <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      tap_tdo    <= state == SHIFT_IR ? instruction_shift[0] : data_shift[0];
      tap_tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
