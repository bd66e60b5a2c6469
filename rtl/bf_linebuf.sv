// Line buffer and AXI4-Stream master

module bf_linebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // pixels from the normalizer
  input  logic        in_valid,
  input  logic [31:0] in_pixel,

  // image control from the sequencer
  input  logic        frame_start,
  input  logic [9:0]  img_width,
  input  logic [10:0] img_height,
  output logic        pixel_read,
  output logic        frame_done,

  // AXI4-Stream master
  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  input  logic        axis_tready,
  output logic        axis_tlast,
  output logic        axis_tuser,

  // bist bus
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clr,
  output logic [1:0]  bist_fail
);

  // Room is counted without this cycle's transfer, which keeps axis_tready off
  // the SRAM enable path, so one read per cycle needs four entries. The fifth
  // absorbs a read that the writer defers after a stall, so the output keeps
  // pace with axis_tready.
  localparam int FIFO_DEPTH = 5;

  typedef struct packed {
    logic        image_end;
    logic        image_first;
    logic        line_end;
    logic [31:0] pixel;
  } beat_t;

  logic [10:0] write_count;
  logic [10:0] read_count;
  logic        write_even;
  logic        write_odd;
  logic        ring_holds;
  logic        conflict;
  logic        room;
  logic        read_issue;
  logic        read_even;
  logic        read_odd;
  logic [31:0] read_data_even;
  logic [31:0] read_data_odd;

  logic [8:0]  last_column;
  logic [9:0]  last_line;
  logic [8:0]  column;
  logic [9:0]  line;
  logic        image_first;
  logic        line_end;
  logic        image_end;
  logic        size_clk;
  logic        position_clk;

  logic [1:0]  flight_valid;
  logic [3:0]  flight_tag [2];
  logic        arrival;
  beat_t       arrival_beat;

  logic [FIFO_DEPTH-1:0] entry_valid;
  logic [FIFO_DEPTH:0]   following_valid;
  logic [FIFO_DEPTH-1:0] kept;
  logic [FIFO_DEPTH-1:0] take_new;
  logic [FIFO_DEPTH-1:0] load;
  logic [2:0]  reserved;
  logic        pop;

  // write the ring, pixel k to macro k mod 2 at address (k >> 1) mod 512
  assign write_even = in_valid & ~write_count[0];
  assign write_odd  = in_valid & write_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (in_valid) begin
      write_count <= write_count + 11'd1;
    end
  end

  // Read the oldest pixel when the output has room for it, counting reads in
  // flight, and when the writer is not on the same macro in this cycle.
  assign ring_holds = (write_count != read_count);
  assign conflict   = in_valid & (write_count[0] == read_count[0]);
  assign room       = (reserved != 3'(FIFO_DEPTH));
  assign read_issue = ring_holds & room & ~conflict;
  assign read_even  = read_issue & ~read_count[0];
  assign read_odd   = read_issue & read_count[0];

  bf_sram #(
    .WORDS (512),
    .WIDTH (32)
  ) u_ring_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .men       (write_even | read_even),
    .wen       (write_even),
    .ren       (read_even),
    .addr      (write_even ? write_count[9:1] : read_count[9:1]),
    .din       (in_pixel),
    .bm        ('1),
    .read_data (read_data_even),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[0])
  );

  bf_sram #(
    .WORDS (512),
    .WIDTH (32)
  ) u_ring_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .men       (write_odd | read_odd),
    .wen       (write_odd),
    .ren       (read_odd),
    .addr      (write_odd ? write_count[9:1] : read_count[9:1]),
    .din       (in_pixel),
    .bm        ('1),
    .read_data (read_data_odd),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[1])
  );

  // latch the image size at the start of an image
  bf_clock_gate u_size_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (frame_start),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= '0;
      last_line   <= '0;
    end else begin
      last_column <= 9'(img_width - 10'd1);
      last_line   <= 10'(img_height - 11'd1);
    end
  end

  // follow the position of the next pixel read
  assign line_end  = (column == last_column);
  assign image_end = line_end & (line == last_line);

  bf_clock_gate u_position_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (frame_start | read_issue),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count  <= '0;
      column      <= '0;
      line        <= '0;
      image_first <= 1'b0;
    end else if (frame_start) begin
      column      <= '0;
      line        <= '0;
      image_first <= 1'b1;
    end else begin
      read_count  <= read_count + 11'd1;
      column      <= line_end ? 9'd0 : column + 9'd1;
      line        <= line_end ? line + 10'd1 : line;
      image_first <= 1'b0;
    end
  end

  // track each read until its data leaves the macro's read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_tag[0] <= {read_count[0], image_end, image_first, line_end};
    flight_tag[1] <= flight_tag[0];
  end

  assign arrival      = flight_valid[1];
  assign arrival_beat = {flight_tag[1][2:0], flight_tag[1][3] ? read_data_odd : read_data_even};

  // Keep the beats in a shift queue whose entry 0 is the AXI output
  // register. An arrival goes to the lowest free entry after this cycle's
  // transfer, so the output never waits behind an empty entry.
  assign pop             = entry_valid[0] & axis_tready;
  assign following_valid = {1'b0, entry_valid};

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic  entry_clk;
    beat_t beat;

    assign kept[i] = pop ? following_valid[i+1] : following_valid[i];
    assign load[i] = take_new[i] | (pop & following_valid[i+1]);

    if (i == 0) begin : g_head
      assign take_new[i] = arrival & ~kept[i];
    end else begin : g_tail
      assign take_new[i] = arrival & ~kept[i] & kept[i-1];
    end

    bf_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i == FIFO_DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          beat <= '0;
        end else begin
          beat <= arrival_beat;
        end
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          beat <= '0;
        end else begin
          beat <= take_new[i] ? arrival_beat : g_entry[i+1].beat;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept | take_new;
    end
  end

  // count entries plus reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(read_issue) - 3'(pop);
    end
  end

  assign axis_tvalid = entry_valid[0];
  assign axis_tdata  = g_entry[0].beat.pixel;
  assign axis_tlast  = g_entry[0].beat.line_end;
  assign axis_tuser  = g_entry[0].beat.image_first;

  // report each transfer to the sequencer one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_read <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      pixel_read <= pop;
      frame_done <= pop & g_entry[0].beat.image_end;
    end
  end

  // The sequencer keeps at most 1,024 unread pixels in the ring and starts an
  // image only when the previous one has left.
  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || (11'(write_count - read_count) != 11'd1024));
  assert property (@(posedge clk) disable iff (!rst_n) !frame_start || (!ring_holds && (reserved == 3'd0)));
  assert property (@(posedge clk) disable iff (!rst_n) !arrival || !kept[FIFO_DEPTH-1]);

endmodule
