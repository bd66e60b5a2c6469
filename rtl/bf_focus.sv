// Focus engine

module bf_focus (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // image start
  input  logic               pix_start,

  // working geometry
  input  logic signed [15:0] tx_pos,
  input  logic signed [15:0] rx_pos0,
  input  logic signed [15:0] rx_pos1,
  input  logic signed [19:0] ch_offset0,
  input  logic signed [19:0] ch_offset1,
  input  logic signed [15:0] grid_x0,
  input  logic signed [15:0] grid_z0,
  input  logic        [11:0] grid_dx,
  input  logic        [11:0] grid_dz,
  input  logic        [9:0]  img_width,
  input  logic        [10:0] img_height,

  // segment queue head, both channels
  input  logic               segment_pop,
  output logic signed [27:0] channel0_d,
  output logic signed [27:0] channel0_d1,
  output logic signed [27:0] channel0_d2,
  output logic signed [27:0] channel1_d,
  output logic signed [27:0] channel1_d1,
  output logic signed [27:0] channel1_d2,
  output logic               queue_underflow
);

  // Root pipeline: issue, magnitude, byte products, radicand, digit steps with
  // a register after each marked step, anchor sum, anchor multiples, queue
  // write
  localparam int ROOT_STEPS = 19;
  localparam logic [ROOT_STEPS-1:0] ROOT_STAGE_END = 19'b1011010101010100100;
  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // The queue head is read in slices of 16 bits, each slice by its own copy
  // of the read pointer. One pointer's select fanned out to about 1,455
  // loads through 11 levels of buffers, 7.2 ns of the 8.51 ns period, and
  // missed setup into the delay generators by 0.439 ns (run record 08).
  localparam int READ_SLICES = 4;

  // Anchor kinds: first of a line (A0), odd (A1), even after the first (A2)
  typedef enum logic [1:0] {
    ANCHOR_FIRST = 2'd0,
    ANCHOR_ODD   = 2'd1,
    ANCHOR_EVEN  = 2'd2
  } anchor_kind_t;

  // Elements in issue order
  typedef enum logic [1:0] {
    ELEMENT_TX  = 2'd0,
    ELEMENT_RX0 = 2'd1,
    ELEMENT_RX1 = 2'd2
  } element_t;

  typedef struct packed {
    logic         valid;
    element_t     element;
    anchor_kind_t kind;
  } root_tag_t;

  // Queue entry half, one channel: d = 32 A0, d1, d2 = 2 curve
  typedef struct packed {
    logic signed [19:0] curve;
    logic signed [21:0] step;
    logic signed [21:0] anchor;
  } segment_t;

  logic                     advance;
  logic                     busy;
  logic                     roots_in_flight;
  logic                     queue_full;
  logic                     pipe_clk;

  // issue state
  logic                     issue_clk;
  logic                     issuing;
  logic                     issue_fire;
  element_t                 element;
  logic               [7:0] anchor;
  logic               [7:0] last_anchor;
  logic              [10:0] line;
  logic signed       [22:0] x_pos;
  logic signed       [15:0] element_pos;
  logic signed       [23:0] lateral;
  logic signed       [23:0] lateral_negated;
  logic              [23:0] lateral_magnitude;

  // line depth square
  logic                     depth_clk;
  logic                     square_clk;
  logic                     line_clk;
  logic                     square_load;
  logic                     square_busy;
  logic                     square_valid;
  logic               [3:0] square_count;
  logic signed       [23:0] z_pos;
  logic              [23:0] depth_magnitude;
  logic              [15:0] depth;
  logic              [31:0] square;
  logic              [16:0] square_sum;
  logic              [31:0] line_square;
  logic                     line_consume;

  // radicand stages
  root_tag_t                magnitude_tag;
  logic              [15:0] magnitude;
  root_tag_t                product_tag;
  logic              [15:0] product_high;
  logic              [15:0] product_low;
  logic              [15:0] product_cross;
  root_tag_t                radicand_tag;
  logic              [32:0] radicand;

  // digit steps
  root_tag_t                root_tag;
  logic              [18:0] root_value;

  // anchor sums
  logic                     transmit_clk;
  logic              [18:0] transmit_root;
  logic                     anchor_valid;
  anchor_kind_t             anchor_kind;
  logic signed       [21:0] anchor_delay;
  logic                     anchor_channel;
  logic signed       [19:0] channel_offset;
  logic                     scaled_valid;
  anchor_kind_t             scaled_kind;
  logic                     scaled_channel;
  logic signed       [21:0] scaled_delay;
  logic signed       [23:0] scaled_triple;
  logic signed       [23:0] scaled_eleven;
  logic signed       [23:0] scaled_fourteen;
  logic signed       [21:0] first_anchor [0:1];
  logic signed       [23:0] first_eleven [0:1];
  logic signed       [23:0] partial_step [0:1];
  logic signed       [21:0] partial_curve [0:1];
  logic signed       [21:0] segment_first;
  logic signed       [23:0] middle_partial_step;
  logic signed       [21:0] middle_partial_curve;
  segment_t                 segment;

  // queue
  segment_t                 entry [0:2*QUEUE_DEPTH-1];
  logic                     half_write [0:1];
  logic                     push;
  logic                     pop;
  logic    [POINTER_BITS-1:0] write_pointer;
  logic    [POINTER_BITS-1:0] read_pointer;
  logic    [POINTER_BITS-1:0] read_select [0:2*READ_SLICES-1];
  logic                     read_copies_agree;
  logic [$bits(segment_t)-1:0] head [0:1];
  logic      [POINTER_BITS:0] queue_count;
  segment_t                 channel0_head;
  segment_t                 channel1_head;

  // run while roots are issued or in flight, hold while the queue is full
  assign queue_full = (queue_count == (POINTER_BITS + 1)'(QUEUE_DEPTH));
  assign busy       = issuing || magnitude_tag.valid || product_tag.valid
                   || radicand_tag.valid || roots_in_flight || anchor_valid
                   || scaled_valid;
  assign advance    = busy && !queue_full;

  bf_clock_gate u_pipe_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance || pix_start),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Issue one root per advance. A line waits for its depth square.
  assign last_anchor = {img_width[9:3] + 7'(img_width[2:0] != 3'd0), 1'b0};
  assign issue_fire  = advance && issuing
                    && (element != ELEMENT_TX || anchor != 8'd0 || square_valid);

  bf_clock_gate u_issue_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue_fire || pix_start),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= ELEMENT_TX;
      anchor  <= '0;
      line    <= '0;
    end else if (pix_start) begin
      issuing <= 1'b1;
      element <= ELEMENT_TX;
      anchor  <= '0;
      line    <= '0;
    end else if (element != ELEMENT_RX1) begin
      element <= element_t'(element + 2'd1);
    end else begin
      element <= ELEMENT_TX;
      if (anchor != last_anchor) begin
        anchor <= anchor + 8'd1;
      end else begin
        anchor <= '0;
        line   <= line + 11'd1;
        if (line == img_height - 11'd1) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // step the lateral position by four pixels per anchor
  always_ff @(posedge issue_clk) begin
    if (pix_start || (element == ELEMENT_RX1 && anchor == last_anchor)) begin
      x_pos <= 23'(grid_x0);
    end else if (element == ELEMENT_RX1) begin
      x_pos <= x_pos + 23'({grid_dx, 2'b00});
    end
  end

  // clamp the lateral distance to the element
  always_comb begin
    case (element)
      ELEMENT_TX:  element_pos = tx_pos;
      ELEMENT_RX0: element_pos = rx_pos0;
      default:     element_pos = rx_pos1;
    endcase
  end

  assign lateral           = 24'(x_pos) - 24'(element_pos);
  assign lateral_negated   = 24'(element_pos) - 24'(x_pos);
  assign lateral_magnitude = lateral[23] ? lateral_negated : lateral;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_tag <= '0;
    end else if (pix_start) begin
      magnitude_tag <= '0;
    end else begin
      magnitude_tag.valid   <= issue_fire;
      magnitude_tag.element <= element;
      if (anchor == 8'd0) begin
        magnitude_tag.kind <= ANCHOR_FIRST;
      end else if (anchor[0]) begin
        magnitude_tag.kind <= ANCHOR_ODD;
      end else begin
        magnitude_tag.kind <= ANCHOR_EVEN;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    magnitude <= (lateral_magnitude > 24'd65535) ? 16'hFFFF : lateral_magnitude[15:0];
  end

  // Square the line depth bit-serially, one line ahead. The square of the
  // next line is taken when the first root of that line leaves the magnitude
  // stage, and a line has at least 27 roots, so 18 cycles always suffice.
  assign line_consume = advance && magnitude_tag.valid
                     && magnitude_tag.element == ELEMENT_TX
                     && magnitude_tag.kind == ANCHOR_FIRST;

  bf_clock_gate u_depth_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pix_start || line_consume),
    .scan_en   (scan_en),
    .gated_clk (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (pix_start) begin
      z_pos <= 24'(grid_z0);
    end else begin
      z_pos <= z_pos + 24'(grid_dz);
    end
  end

  assign depth_magnitude = z_pos[23] ? -z_pos : z_pos;
  assign depth           = (depth_magnitude > 24'd65535) ? 16'hFFFF : depth_magnitude[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_load  <= 1'b0;
      square_busy  <= 1'b0;
      square_valid <= 1'b0;
      square_count <= '0;
    end else if (pix_start || line_consume) begin
      square_load  <= 1'b1;
      square_busy  <= 1'b0;
      square_valid <= 1'b0;
    end else if (square_load) begin
      square_load  <= 1'b0;
      square_busy  <= 1'b1;
      square_count <= '0;
    end else if (square_busy) begin
      square_count <= square_count + 4'd1;
      if (square_count == 4'd15) begin
        square_busy  <= 1'b0;
        square_valid <= 1'b1;
      end
    end
  end

  bf_clock_gate u_square_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (square_load || square_busy),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  // shift-add, multiplier in the low half
  assign square_sum = {1'b0, square[31:16]} + (square[0] ? {1'b0, depth} : 17'd0);

  always_ff @(posedge square_clk) begin
    if (square_load) begin
      square <= {16'd0, depth};
    end else begin
      square <= {square_sum, square[15:1]};
    end
  end

  bf_clock_gate u_line_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (line_consume),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_square <= square;
  end

  // split the lateral square into byte products
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_tag  <= '0;
      radicand_tag <= '0;
    end else if (pix_start) begin
      product_tag  <= '0;
      radicand_tag <= '0;
    end else begin
      product_tag  <= magnitude_tag;
      radicand_tag <= product_tag;
    end
  end

  always_ff @(posedge pipe_clk) begin
    product_high  <= magnitude[15:8] * magnitude[15:8];
    product_low   <= magnitude[7:0] * magnitude[7:0];
    product_cross <= magnitude[15:8] * magnitude[7:0];
  end

  // add the lateral and depth squares
  always_ff @(posedge pipe_clk) begin
    radicand <= {1'b0, product_high, product_low}
              + {8'd0, product_cross, 9'd0}
              + {1'b0, line_square};
  end

  // Restoring square root of radicand * 16, two bits per step. After step
  // n the root has n + 1 bits and the remainder at most n + 2. The remainder
  // is masked to those bits so that synthesis trims each step to its width.
  for (genvar step = 0; step < ROOT_STEPS; step++) begin : g_step
    localparam int PAIR = ROOT_STEPS - 1 - step;

    root_tag_t   tag_in;
    logic [32:0] radicand_in;
    logic [20:0] remainder_in;
    logic [18:0] root_in;
    logic        in_flight_in;
    logic [33:0] padded;
    logic [1:0]  pair;
    logic [22:0] shifted;
    logic [22:0] trial;
    logic [22:0] difference;
    logic        borrow;
    logic        fits;
    logic [20:0] remainder;
    logic [18:0] root;
    root_tag_t   tag_out;
    logic [32:0] radicand_out;
    logic [20:0] remainder_out;
    logic [18:0] root_out;
    logic        in_flight_out;

    if (step == 0) begin : g_head
      assign tag_in       = radicand_tag;
      assign radicand_in  = radicand;
      assign remainder_in = '0;
      assign root_in      = '0;
      assign in_flight_in = 1'b0;
    end else begin : g_chain
      assign tag_in       = g_step[step - 1].tag_out;
      assign radicand_in  = g_step[step - 1].radicand_out;
      assign remainder_in = g_step[step - 1].remainder_out;
      assign root_in      = g_step[step - 1].root_out;
      assign in_flight_in = g_step[step - 1].in_flight_out;
    end

    // radicand * 16 has two zero pairs at the bottom
    assign padded = {1'b0, radicand_in};

    if (PAIR >= 2) begin : g_pair
      assign pair = padded[2 * PAIR - 3 -: 2];
    end else begin : g_zero
      assign pair = 2'b00;
    end

    assign shifted    = {remainder_in, pair};
    assign trial      = {2'b00, root_in, 2'b01};
    assign {borrow, difference} = {1'b0, shifted} - {1'b0, trial};
    assign fits       = !borrow;
    assign remainder  = (fits ? difference[20:0] : shifted[20:0])
                      & 21'((22'd1 << (step + 2)) - 22'd1);
    assign root       = {root_in[17:0], fits};

    if (ROOT_STAGE_END[step]) begin : g_register
      always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
          tag_out <= '0;
        end else if (pix_start) begin
          tag_out <= '0;
        end else begin
          tag_out <= tag_in;
        end
      end

      always_ff @(posedge pipe_clk) begin
        radicand_out  <= radicand_in;
        remainder_out <= remainder;
        root_out      <= root;
      end

      assign in_flight_out = in_flight_in || tag_out.valid;
    end else begin : g_pass
      assign tag_out       = tag_in;
      assign radicand_out  = radicand_in;
      assign remainder_out = remainder;
      assign root_out      = root;
      assign in_flight_out = in_flight_in;
    end
  end

  assign root_tag        = g_step[ROOT_STEPS - 1].tag_out;
  assign root_value      = g_step[ROOT_STEPS - 1].root_out;
  assign roots_in_flight = g_step[ROOT_STEPS - 1].in_flight_out;

  // hold the transmit root of the anchor
  bf_clock_gate u_transmit_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance && root_tag.valid
                && root_tag.element == ELEMENT_TX),
    .scan_en   (scan_en),
    .gated_clk (transmit_clk)
  );

  always_ff @(posedge transmit_clk) begin
    transmit_root <= root_value;
  end

  // add the receive root and the channel offset
  assign channel_offset = (root_tag.element == ELEMENT_RX0) ? ch_offset0 : ch_offset1;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_valid <= 1'b0;
    end else if (pix_start) begin
      anchor_valid <= 1'b0;
    end else begin
      anchor_valid <= root_tag.valid
                   && root_tag.element != ELEMENT_TX;
    end
  end

  always_ff @(posedge pipe_clk) begin
    anchor_kind    <= root_tag.kind;
    anchor_channel <= (root_tag.element == ELEMENT_RX1);
    anchor_delay   <= 22'(transmit_root) + 22'(root_value) + 22'(channel_offset);
  end

  // Register the anchor's multiples, so that every queue write needs one
  // two-operand add: the single-cycle five-operand sum missed the clock
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (pix_start) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= anchor_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    scaled_kind     <= anchor_kind;
    scaled_channel  <= anchor_channel;
    scaled_delay    <= anchor_delay;
    scaled_triple   <= 24'(anchor_delay) + (24'(anchor_delay) <<< 1);
    scaled_eleven   <= 24'(anchor_delay) + (24'(anchor_delay) <<< 1) + (24'(anchor_delay) <<< 3);
    scaled_fourteen <= (24'(anchor_delay) <<< 4) - (24'(anchor_delay) <<< 1);
  end

  // Fold A0 and A1 into the differences at the middle anchor, so that the
  // last anchor needs only one short add per difference:
  // d1 = (14 A1 - 11 A0) - 3 A2 and d2 / 2 = (A0 - 2 A1) + A2
  assign segment_first        = first_anchor[scaled_channel];
  assign middle_partial_step  = scaled_fourteen - first_eleven[scaled_channel];
  assign middle_partial_curve = segment_first - (scaled_delay <<< 1);

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic               first_write;
    logic               middle_write;
    logic               first_clk;
    logic               middle_clk;
    logic signed [21:0] first_stored;
    logic signed [23:0] eleven_stored;
    logic signed [23:0] step_stored;
    logic signed [21:0] curve_stored;

    assign first_write  = advance && scaled_valid && scaled_channel == channel
                       && scaled_kind != ANCHOR_ODD;
    assign middle_write = advance && scaled_valid && scaled_channel == channel
                       && scaled_kind == ANCHOR_ODD;
    assign half_write[channel] = advance && scaled_valid && scaled_channel == channel
                              && scaled_kind == ANCHOR_EVEN;

    bf_clock_gate u_first_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (first_write),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    bf_clock_gate u_middle_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (middle_write),
      .scan_en   (scan_en),
      .gated_clk (middle_clk)
    );

    always_ff @(posedge first_clk) begin
      first_stored  <= scaled_delay;
      eleven_stored <= scaled_eleven;
    end

    always_ff @(posedge middle_clk) begin
      step_stored  <= middle_partial_step;
      curve_stored <= middle_partial_curve;
    end

    assign first_anchor[channel]  = first_stored;
    assign first_eleven[channel]  = eleven_stored;
    assign partial_step[channel]  = step_stored;
    assign partial_curve[channel] = curve_stored;
  end

  // Complete the segment at its last anchor. With A1 - A0 and A2 - A1
  // bounded by the anchor pitch, d1 fits 22 bits and d2 / 2 fits 20 bits.
  assign segment.anchor = segment_first;
  assign segment.step   = 22'(partial_step[scaled_channel] - scaled_triple);
  assign segment.curve  = 20'(partial_curve[scaled_channel] + scaled_delay);

  // write each channel's half of the entry, push after channel 1
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    for (genvar channel = 0; channel < 2; channel++) begin : g_half
      logic     entry_write;
      logic     entry_clk;
      segment_t stored;

      assign entry_write = half_write[channel] && write_pointer == slot;

      bf_clock_gate u_entry_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (entry_write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= segment;
      end

      assign entry[2 * slot + channel] = stored;
    end
  end

  assign push = half_write[1];
  assign pop  = segment_pop && queue_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      for (int copy = 0; copy < 2 * READ_SLICES; copy++) begin
        read_select[copy] <= '0;
      end
    end else if (pix_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      for (int copy = 0; copy < 2 * READ_SLICES; copy++) begin
        read_select[copy] <= '0;
      end
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      queue_count   <= queue_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      for (int copy = 0; copy < 2 * READ_SLICES; copy++) begin
        read_select[copy] <= read_select[copy] + POINTER_BITS'(pop);
      end
    end
  end

  // read each channel's head slice by slice, each with its own pointer copy
  for (genvar channel = 0; channel < 2; channel++) begin : g_head
    for (genvar slice = 0; slice < READ_SLICES; slice++) begin : g_slice
      localparam int WIDTH = $bits(segment_t) / READ_SLICES;
      logic [$bits(segment_t)-1:0] selected;

      assign selected = entry[{read_select[channel * READ_SLICES + slice], 1'(channel)}];
      assign head[channel][slice * WIDTH +: WIDTH] = selected[slice * WIDTH +: WIDTH];
    end
  end

  // every copy holds the read pointer
  always_comb begin
    read_copies_agree = 1'b1;
    for (int copy = 0; copy < 2 * READ_SLICES; copy++) begin
      read_copies_agree &= read_select[copy] == read_pointer;
    end
  end

  // expand the head into the engine's Q.13 format
  assign channel0_head = segment_t'(head[0]);
  assign channel1_head = segment_t'(head[1]);

  assign channel0_d  = 28'(channel0_head.anchor) <<< 5;
  assign channel0_d1 = 28'(channel0_head.step);
  assign channel0_d2 = {27'(channel0_head.curve), 1'b0};
  assign channel1_d  = 28'(channel1_head.anchor) <<< 5;
  assign channel1_d1 = 28'(channel1_head.step);
  assign channel1_d2 = {27'(channel1_head.curve), 1'b0};

  // a segment starts while the queue is empty
  assign queue_underflow = segment_pop && queue_count == '0;

  always @(posedge clk) begin
    if (rst_n) begin
      queue_never_empty: assert (!queue_underflow);
      read_copies_equal: assert (read_copies_agree);
    end
  end

endmodule
