// APB slave

module bf_apb (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // register bus in the core clock
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        irq_core
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CHECK1,
    CORE_CHECK2,
    CORE_CHECK3,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  logic        apb_rst_n;
  logic        core_ready;
  logic        core_reset_seen;
  logic        acknowledge_synced;
  logic        pending;
  logic        request;
  logic        ready;
  logic        error;
  logic        abort;
  logic        read_enable;
  logic        read_clk;
  logic [31:0] read_data;

  core_state_t core_state;
  logic        request_synced;
  logic        acknowledge;
  logic        capture_enable;
  logic        capture_clk;
  logic        response_enable;
  logic        response_clk;
  logic [31:0] response_data;
  logic        response_error;

  // pclk reset
  bf_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // The core reset reaches pclk at once through a reset synchronizer, so
  // that even a short pulse is seen. Its asynchronous fall is then sampled
  // by core_reset_seen alone, and only that flop's output steers the slave.
  bf_reset_sync u_core_reset (
    .clk       (pclk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_ready)
  );

  // start as if in reset, so that no request rises before the core is seen
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= !core_ready;
    end
  end

  // The acknowledge synchronizer resets high, so that after presetn no
  // request rises before the core side's acknowledge has been seen low.
  bf_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // An access waiting on the core completes with PSLVERR as soon as the core
  // is seen in reset, and one that starts in reset completes at once.
  assign abort       = pending && core_reset_seen;
  assign apb_pready  = ready || abort;
  assign apb_pslverr = error || abort;

  // run the request handshake
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      ready   <= 1'b0;
      error   <= 1'b0;
    end else begin
      if (apb_pready) begin
        pending <= 1'b0;
      end else if (apb_psel) begin
        pending <= 1'b1;
      end
      if (request) begin
        request <= !acknowledge_synced && !core_reset_seen;
      end else begin
        request <= apb_psel && !apb_pready && !acknowledge_synced && !core_reset_seen;
      end
      ready <= request && acknowledge_synced && !core_reset_seen;
      error <= request && acknowledge_synced && !core_reset_seen && response_error;
    end
  end

  // take the read data when the acknowledge arrives
  assign read_enable = request && acknowledge_synced && !apb_pwrite;

  bf_clock_gate u_read_gate (
    .clk       (pclk),
    .rst_n     (apb_rst_n),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= response_data;
    end
  end

  // Read data is 0 whenever PSLVERR is high: an access completed by abort
  // never passed through the core's response, and read_data still holds
  // the read before it
  assign apb_prdata = apb_pslverr ? 32'd0 : read_data;

  // interrupt to pclk
  bf_sync u_irq_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (irq_core),
    .data_out (irq)
  );

  // request to the core clock
  bf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Take the address and data with the request, but start the access only if
  // the request was still high one cycle after they were taken, which the
  // synchronizer shows three cycles later. A request that fell in between was
  // cut by presetn, and the APB master may have changed them as they were
  // sampled.
  assign capture_enable = core_state == CORE_IDLE && request_synced;

  bf_clock_gate u_capture_gate (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_write <= 1'b0;
      reg_addr  <= 10'd0;
      reg_wdata <= 32'd0;
    end else begin
      reg_write <= apb_pwrite;
      reg_addr  <= apb_paddr[11:2];
      reg_wdata <= apb_pwdata;
    end
  end

  // serve the request in the core clock
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state  <= CORE_IDLE;
      reg_req     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            core_state <= CORE_CHECK1;
          end
        end
        CORE_CHECK1: begin
          if (request_synced) begin
            core_state <= CORE_CHECK2;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_CHECK2: begin
          if (request_synced) begin
            core_state <= CORE_CHECK3;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_CHECK3: begin
          if (request_synced) begin
            core_state <= CORE_BUSY;
            reg_req    <= 1'b1;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        // Raise the acknowledge early for an access whose request fell, and
        // hold it until bf_regs has answered, so that no new request can
        // start under the old one after presetn.
        CORE_BUSY: begin
          if (reg_done) begin
            core_state  <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else if (!request_synced) begin
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_synced) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // hold the response until the handshake completes
  assign response_enable = core_state == CORE_BUSY && reg_done;

  bf_clock_gate u_response_gate (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (response_enable),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_data  <= 32'd0;
      response_error <= 1'b0;
    end else begin
      response_data  <= reg_rdata;
      response_error <= reg_error;
    end
  end

  // check the register bus handshake
  assert property (@(posedge clk) disable iff (!core_rst_n) !(reg_done && core_state != CORE_BUSY));
  assert property (@(posedge clk) disable iff (!core_rst_n) !(reg_done && reg_req));

endmodule
