// MBIST controller

module bf_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command from bf_tap, held with its toggle
  input  logic        mbist_request,
  input  logic        mbist_start,
  input  logic        mbist_clear,

  // status to bf_tap, held with its toggle
  output logic [22:0] mbist_status,
  output logic        mbist_status_toggle,
  input  logic        mbist_status_ack,

  // sequencer and registers
  input  logic        seq_idle,
  output logic        mbist_active,
  output logic        mbist_started,
  output logic        mbist_done,

  // bist bus to the collars
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_clr,
  input  logic [18:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE,
    SETTLE
  } state_t;

  // Leave four idle cycles on each side of a bist_en edge, and wait 32 cycles
  // after the run for the fail flags, which cross up to eight pipeline stages
  // each way and the collars' compare stages.
  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [8:0] EDGE_IDLE    = 9'd3;
  localparam logic [8:0] SETTLE_LAST  = 9'd31;

  logic [1:0]  settle_count;
  logic        settled;
  logic        request_synced;
  logic        request_seen;
  logic        command_valid;
  logic        command_start;
  logic        command_clear;
  logic        start_now;
  logic        clear_now;
  logic        accept;
  logic        refuse;
  logic        running;
  logic        done;
  logic        refused;
  logic        run_end;
  logic        ack_synced;
  logic        status_reload;
  logic        engine_enable;
  logic        engine_clk;
  logic        status_clk;

  state_t      state;
  logic [8:0]  count;
  logic [2:0]  element;
  logic        second;
  logic        count_last;
  logic        descending;
  logic        two_operations;
  logic        operation_read;
  logic        operation_value;

  // Hold back every decision on a crossing for three cycles after reset,
  // because the synchronizers start from their reset value, not from the
  // toggles' real state, and would show a false edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;

  // detect a command from the TAP
  bf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mbist_request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  // capture the held command bits with its toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_start <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      command_valid <= settled && (request_synced != request_seen);
      if (settled && (request_synced != request_seen)) begin
        command_start <= mbist_start;
        command_clear <= mbist_clear;
      end
    end
  end

  // accept or refuse a start
  assign running   = state != IDLE;
  assign start_now = command_valid && command_start;
  assign clear_now = command_valid && command_clear;
  assign accept    = start_now && seq_idle && !running;
  assign refuse    = start_now && !accept;
  assign run_end   = state == SETTLE && count == SETTLE_LAST;

  // The sequencer must see the run in the cycle of acceptance, so that it
  // cannot accept a shot in the same cycle.
  assign mbist_active  = running || accept;
  assign mbist_started = accept;

  // Keep the result flags. A clear during a run clears only REFUSED and
  // leaves the collars' flags to the run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done       <= 1'b0;
      refused    <= 1'b0;
      mbist_done <= 1'b0;
      bist_clr   <= 1'b0;
    end else begin
      mbist_done <= run_end;
      bist_clr   <= accept || (clear_now && !running);
      if (run_end) begin
        done <= 1'b1;
      end else if (accept || clear_now) begin
        done <= 1'b0;
      end
      if (refuse) begin
        refused <= 1'b1;
      end else if (clear_now) begin
        refused <= 1'b0;
      end
    end
  end

  // run the march engine only around a run
  assign engine_enable = running || accept;

  bf_clock_gate u_engine_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // decode the March C- element
  assign descending     = element >= 3'd3;
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign operation_read = element != 3'd0 && !second;
  assign count_last     = descending ? count == 9'd0 : count == LAST_ADDRESS;

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write
  // 0, element 0 writes 0 and element 5 reads 0.
  always_comb begin
    case (element)
      3'd1, 3'd3: operation_value = second;
      3'd2, 3'd4: operation_value = !second;
      default:    operation_value = 1'b0;
    endcase
  end

  // step through enter, march, leave and settle
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      count   <= 9'd0;
      element <= 3'd0;
      second  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state   <= ENTER;
          count   <= 9'd0;
          element <= 3'd0;
          second  <= 1'b0;
        end
        ENTER: begin
          if (count == EDGE_IDLE) begin
            state <= MARCH;
            count <= 9'd0;
          end else begin
            count <= count + 9'd1;
          end
        end
        MARCH: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else if (!count_last) begin
            second <= 1'b0;
            count  <= descending ? count - 9'd1 : count + 9'd1;
          end else if (element == 3'd5) begin
            state <= LEAVE;
            count <= 9'd0;
          end else begin
            second  <= 1'b0;
            element <= element + 3'd1;
            count   <= element >= 3'd2 ? LAST_ADDRESS : 9'd0;
          end
        end
        LEAVE: begin
          if (count == EDGE_IDLE) begin
            state <= SETTLE;
            count <= 9'd0;
          end else begin
            count <= count + 9'd1;
          end
        end
        default: begin
          if (count == SETTLE_LAST) begin
            state <= IDLE;
          end else begin
            count <= count + 9'd1;
          end
        end
      endcase
    end
  end

  // drive the bist bus one cycle behind the engine
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_cmp  <= 1'b0;
    end else begin
      bist_en   <= state == ENTER || state == MARCH || state == LEAVE;
      bist_men  <= state == MARCH;
      bist_wen  <= state == MARCH && !operation_read;
      bist_ren  <= state == MARCH && operation_read;
      bist_addr <= count;
      bist_data <= operation_value;
      bist_cmp  <= state == MARCH && operation_read;
    end
  end

  // The collars' flags are sticky and the bus is idle after a run, so the
  // status carries them live rather than keeping a copy here.
  bf_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mbist_status_ack),
    .data_out (ack_synced)
  );

  // Resend the status after every acknowledge, whether or not it changed, so
  // that the TAP gets it again after trst_n.
  assign status_reload = settled && (ack_synced == mbist_status_toggle);

  bf_clock_gate u_status_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (status_reload),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_status        <= 23'd0;
      mbist_status_toggle <= 1'b0;
    end else begin
      mbist_status        <= {bist_fail, refused, |bist_fail, done, running};
      mbist_status_toggle <= !mbist_status_toggle;
    end
  end

  // check the idle cycles around every bist_en edge
  assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_men && (bist_en != $past(bist_en, 1) || bist_en != $past(bist_en, 2)
                || bist_en != $past(bist_en, 3) || bist_en != $past(bist_en, 4))));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_en != $past(bist_en, 1) && (bist_men || $past(bist_men, 1) || $past(bist_men, 2)
                                    || $past(bist_men, 3) || $past(bist_men, 4))));

  // check that a run starts only with the sequencer idle
  assert property (@(posedge clk) disable iff (!rst_n) !(mbist_started && !seq_idle));

endmodule
