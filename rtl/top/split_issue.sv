// ============================================================================
// split_issue.sv : splitter slot sequence and line buffer requests
// ============================================================================

module split_issue
  import vse_pkg::*;
#(
  parameter int CAPACITY = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fmt_valid,
  output logic                  fmt_ready,
  input  logic [FMT_W-1:0]      fmt_data,

  input  logic                  item_taken,

  output logic                  slot_valid,
  output logic                  slot_column,
  output logic                  slot_pad,
  output logic                  slot_config,
  output logic                  slot_emit,
  output logic                  slot_first,
  output logic                  slot_restart,
  output logic                  slot_top,
  output logic                  slot_flush,
  output logic                  slot_mid_line,
  output logic                  slot_read_depth,
  output logic                  slot_read_colour,
  output logic                  slot_reload,
  output logic [X_W-1:0]        slot_x,
  output logic [31:0]           slot_payload,

  output logic [7:0]            depth_address,
  output logic [127:0]          depth_write_data,
  output logic [1:0][1:0]       depth_enable,
  output logic [1:0][1:0]       depth_write,
  output logic [7:0]            colour_address,
  output logic [127:0]          colour_write_data,
  output logic [3:0]            colour_enable,
  output logic [3:0]            colour_write
);

  localparam int RESERVE_W = $clog2(CAPACITY + 1);

  typedef enum logic [1:0] {
    RUN       = 2'd0,
    PAD       = 2'd1,
    FLUSH     = 2'd2,
    FLUSH_PAD = 2'd3
  } mode_t;

  // ==========================================================================
  // Input skid
  // ==========================================================================

  logic [FMT_W-1:0] skid_head;
  logic [FMT_W-1:0] skid_second;
  logic [1:0]       skid_count;
  logic [1:0]       skid_left;
  logic             skid_push;
  logic             consume;
  logic             head_load;
  logic             head_from_input;
  logic             second_load;
  logic             head_clk;
  logic             second_clk;

  assign skid_push       = fmt_valid & fmt_ready;
  assign skid_left       = skid_count - 2'(consume);
  assign head_from_input = (skid_left == 2'd0);
  assign head_load       = (skid_push & head_from_input) | (consume & (skid_count == 2'd2));
  assign second_load     = skid_push & (skid_left == 2'd1);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    skid_head <= head_from_input ? fmt_data : skid_second;
  end

  always_ff @(posedge second_clk) begin
    skid_second <= fmt_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      fmt_ready  <= 1'b0;
    end else begin
      skid_count <= skid_left + 2'(skid_push);
      fmt_ready  <= (skid_left + 2'(skid_push)) != 2'd2;
    end
  end

  // ==========================================================================
  // Head item
  // ==========================================================================

  logic              head_valid;
  logic              head_config;
  logic              head_sof;
  logic              head_eol;
  logic [15:0]       head_depth;
  logic [31:0]       head_argb;
  logic [ADDR_W-1:0] head_addr;

  assign head_valid  = (skid_count != 2'd0);
  assign head_config = skid_head[FMT_KIND];
  assign head_sof    = skid_head[FMT_SOF];
  assign head_eol    = skid_head[FMT_EOL];
  assign head_depth  = skid_head[47:32];
  assign head_argb   = skid_head[31:0];
  assign head_addr   = skid_head[32 +: ADDR_W];

  // ==========================================================================
  // Frame state
  // ==========================================================================

  mode_t          mode;
  logic           active;
  logic           flush_after_pad;
  logic [X_W-1:0] x;
  logic [Y_W-1:0] line;
  logic           write_line;
  logic [X_W-1:0] last_x_shadow;
  logic [Y_W-1:0] last_y_shadow;
  logic [X_W-1:0] last_x;
  logic [Y_W-1:0] last_y;
  logic           reload_armed;

  // The pipeline behind the slot choice never stalls, so an emitting slot
  // takes a place in the output queue at issue and frees it when its item
  // leaves the spine register.
  logic [RESERVE_W-1:0] reserved;
  logic                 room;

  assign room = (reserved != RESERVE_W'(CAPACITY));

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  logic line_started;
  logic line_is_one;
  logic line_past_one;
  logic column_emits;
  logic at_last_line;
  logic at_last_column;

  assign line_started   = (line != '0);
  assign line_is_one    = (line == Y_W'(1));
  assign line_past_one  = (line[Y_W-1:1] != '0);
  assign column_emits   = line_started & (x != '0);
  assign at_last_line   = (line == last_y);
  assign at_last_column = (x == last_x);

  logic issue_pixel;
  logic issue_flush;
  logic issue_pad;
  logic issue_config;
  logic start_flush;
  logic abandon;

  always_comb begin
    issue_pixel  = 1'b0;
    issue_flush  = 1'b0;
    issue_pad    = 1'b0;
    issue_config = 1'b0;
    start_flush  = 1'b0;
    abandon      = 1'b0;
    consume      = 1'b0;

    case (mode)
      RUN: begin
        if (head_valid) begin
          if (head_config) begin
            issue_config = room;
            consume      = room;
          end else if (head_sof && active && line_started) begin
            start_flush = 1'b1;
          end else if (head_sof && active) begin
            abandon = 1'b1;
          end else if (head_sof || active) begin
            issue_pixel = room | ~column_emits;
            consume     = room | ~column_emits;
          end else begin
            consume = 1'b1;
          end
        end
      end

      PAD: begin
        issue_pad = room;
      end

      FLUSH: begin
        issue_flush = room | ~column_emits;
      end

      default: begin
        issue_pad = room;
      end
    endcase
  end

  logic issue_column;
  logic issue_emit;
  logic issue_first;
  logic frame_reload;
  logic size_reload;
  logic config_reload;
  logic config_arm;

  // A reload in blanking is taken by the slot that emits the first position
  // of the frame, which is the column slot at x = 1 of line 1.
  assign issue_column  = issue_pixel | issue_flush;
  assign issue_emit    = (issue_column & column_emits) | issue_pad | issue_config;
  assign issue_first   = issue_column & line_is_one & (x == X_W'(1));
  assign frame_reload  = issue_first & reload_armed;
  assign config_reload = issue_config & (head_addr == ADDR_SRCR) & head_argb[0];
  assign config_arm    = issue_config & (head_addr == ADDR_SRCR) & head_argb[1];
  assign size_reload   = frame_reload | config_reload;

  // ==========================================================================
  // State update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode             <= RUN;
      active           <= 1'b0;
      flush_after_pad  <= 1'b0;
      x                <= '0;
      line             <= '0;
      write_line       <= 1'b0;
      last_x_shadow    <= RESET_SIZE[27:16] - 1'b1;
      last_y_shadow    <= RESET_SIZE[11:0] - 1'b1;
      last_x           <= RESET_SIZE[27:16] - 1'b1;
      last_y           <= RESET_SIZE[11:0] - 1'b1;
      reload_armed     <= 1'b0;
      reserved         <= '0;
    end else begin
      reserved <= reserved + RESERVE_W'(issue_emit) - RESERVE_W'(item_taken);

      if (issue_config && (head_addr == ADDR_SIZE)) begin
        last_x_shadow <= head_argb[27:16] - 1'b1;
        last_y_shadow <= head_argb[11:0] - 1'b1;
      end

      if (size_reload) begin
        last_x <= last_x_shadow;
        last_y <= last_y_shadow;
      end

      if (size_reload) begin
        reload_armed <= 1'b0;
      end else if (config_arm) begin
        reload_armed <= 1'b1;
      end

      if (start_flush) begin
        mode <= FLUSH;
        x    <= '0;
      end

      if (abandon) begin
        active <= 1'b0;
        x      <= '0;
      end

      // The line roles swap at every line end, so a flush reads the last line
      // as the middle line, exactly like the next line would.
      if (issue_pixel) begin
        active <= 1'b1;
        if (head_eol) begin
          line       <= line + 1'b1;
          write_line <= ~write_line;
          if (line_started) begin
            mode            <= PAD;
            flush_after_pad <= at_last_line;
          end else begin
            x <= '0;
            if (at_last_line) begin
              mode <= FLUSH;
            end
          end
        end else begin
          x <= x + 1'b1;
        end
      end

      if (issue_flush) begin
        if (at_last_column) begin
          mode <= FLUSH_PAD;
        end else begin
          x <= x + 1'b1;
        end
      end

      if (issue_pad) begin
        x <= '0;
        if (mode == FLUSH_PAD) begin
          mode   <= RUN;
          active <= 1'b0;
          line   <= '0;
        end else if (flush_after_pad) begin
          mode <= FLUSH;
        end else begin
          mode <= RUN;
        end
      end
    end
  end

  // ==========================================================================
  // Line buffer requests
  // ==========================================================================

  logic             mid_line;
  logic             depth_word_end;
  logic             colour_word_end;
  logic [1:0][1:0]  depth_read_request;
  logic [1:0][1:0]  depth_write_request;
  logic [3:0]       colour_read_request;
  logic [3:0]       colour_write_request;
  logic             read_depth;
  logic             read_colour;

  assign mid_line        = ~write_line;
  assign read_depth      = issue_column & line_started & (x[2:0] == 3'd0);
  assign read_colour     = issue_column & line_started & (x[1:0] == 2'd0);
  assign depth_word_end  = issue_pixel & ((x[2:0] == 3'd7) | head_eol);
  assign colour_word_end = issue_pixel & ((x[1:0] == 2'd3) | head_eol);

  for (genvar l = 0; l < 2; l++) begin : g_depth_line
    for (genvar m = 0; m < 2; m++) begin : g_depth_macro
      assign depth_read_request[l][m]  = read_depth & (x[11] == m) & ((mid_line == l) | line_past_one);
      assign depth_write_request[l][m] = depth_word_end & (x[11] == m) & (write_line == l);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_colour_macro
    assign colour_read_request[c]  = read_colour & (x[11:10] == c);
    assign colour_write_request[c] = colour_word_end & (x[11:10] == c);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_enable  <= '0;
      depth_write   <= '0;
      colour_enable <= '0;
      colour_write  <= '0;
    end else begin
      depth_enable  <= depth_read_request | depth_write_request;
      depth_write   <= depth_write_request;
      colour_enable <= colour_read_request | colour_write_request;
      colour_write  <= colour_write_request;
    end
  end

  logic depth_address_clk;
  logic colour_address_clk;

  clock_gate u_depth_address_gate (
    .clk         (clk),
    .enable      (read_depth || depth_word_end),
    .test_enable (scan_en),
    .gated_clk   (depth_address_clk)
  );

  clock_gate u_colour_address_gate (
    .clk         (clk),
    .enable      (read_colour || colour_word_end),
    .test_enable (scan_en),
    .gated_clk   (colour_address_clk)
  );

  always_ff @(posedge depth_address_clk) begin
    depth_address <= x[10:3];
  end

  always_ff @(posedge colour_address_clk) begin
    colour_address <= x[9:2];
  end

  // Each lane takes its pixel at issue, and the word goes to the macro on
  // the slot of its last pixel.
  for (genvar lane = 0; lane < 8; lane++) begin : g_depth_lane
    logic        lane_write;
    logic        lane_clk;
    logic [15:0] lane_data;

    assign lane_write = issue_pixel & (x[2:0] == lane);

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_write),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= head_depth;
    end

    assign depth_write_data[16*lane +: 16] = lane_data;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_colour_lane
    logic        lane_write;
    logic        lane_clk;
    logic [31:0] lane_data;

    assign lane_write = issue_pixel & (x[1:0] == lane);

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_write),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= head_argb;
    end

    assign colour_write_data[32*lane +: 32] = lane_data;
  end

  // ==========================================================================
  // Slot register
  // ==========================================================================

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (issue_column || issue_pad || issue_config),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid       <= 1'b0;
      slot_column      <= 1'b0;
      slot_pad         <= 1'b0;
      slot_config      <= 1'b0;
      slot_emit        <= 1'b0;
      slot_read_depth  <= 1'b0;
      slot_read_colour <= 1'b0;
      slot_reload      <= 1'b0;
    end else begin
      slot_valid       <= issue_column | issue_pad | issue_config;
      slot_column      <= issue_column;
      slot_pad         <= issue_pad;
      slot_config      <= issue_config;
      slot_emit        <= issue_emit;
      slot_read_depth  <= read_depth;
      slot_read_colour <= read_colour;
      slot_reload      <= frame_reload | config_reload;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_first    <= issue_first;
    slot_restart  <= (x == '0);
    slot_top      <= line_is_one;
    slot_flush    <= issue_flush;
    slot_mid_line <= mid_line;
    slot_x        <= issue_config ? head_addr : x;
    slot_payload  <= issue_config ? head_argb : {16'd0, head_depth};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_reserve_range : assert property (@(posedge clk) disable iff (!rst_n)
    reserved <= RESERVE_W'(CAPACITY));

  a_depth_one_access : assert property (@(posedge clk) disable iff (!rst_n)
    (depth_read_request & depth_write_request) == '0);

  a_colour_one_access : assert property (@(posedge clk) disable iff (!rst_n)
    (colour_read_request & colour_write_request) == '0);

endmodule
