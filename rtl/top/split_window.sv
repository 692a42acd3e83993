// ============================================================================
// split_window.sv : depth window, edge test and item assembly
// ============================================================================

module split_window
  import vse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   slot_valid,
  input  logic                   slot_column,
  input  logic                   slot_pad,
  input  logic                   slot_config,
  input  logic                   slot_emit,
  input  logic                   slot_first,
  input  logic                   slot_restart,
  input  logic                   slot_top,
  input  logic                   slot_flush,
  input  logic                   slot_mid_line,
  input  logic                   slot_read_depth,
  input  logic                   slot_read_colour,
  input  logic                   slot_reload,
  input  logic [X_W-1:0]         slot_x,
  input  logic [31:0]            slot_payload,

  input  logic [1:0][1:0][127:0] depth_read_data,
  input  logic [3:0][127:0]      colour_read_data,

  output logic                   item_valid,
  output logic [BC_W-1:0]        item_data
);

  // ==========================================================================
  // Read data stage
  // ==========================================================================

  logic           read_valid;
  logic           read_column;
  logic           read_pad;
  logic           read_config;
  logic           read_emit;
  logic           read_reload;
  logic           read_depth;
  logic           read_colour;
  logic           read_first;
  logic           read_restart;
  logic           read_top;
  logic           read_flush;
  logic           read_mid_line;
  logic [X_W-1:0] read_x;
  logic [31:0]    read_payload;
  logic           read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_column <= 1'b0;
      read_pad    <= 1'b0;
      read_config <= 1'b0;
      read_emit   <= 1'b0;
      read_reload <= 1'b0;
      read_depth  <= 1'b0;
      read_colour <= 1'b0;
    end else begin
      read_valid  <= slot_valid;
      read_column <= slot_column;
      read_pad    <= slot_pad;
      read_config <= slot_config;
      read_emit   <= slot_emit;
      read_reload <= slot_reload;
      read_depth  <= slot_read_depth;
      read_colour <= slot_read_colour;
    end
  end

  always_ff @(posedge read_clk) begin
    read_first    <= slot_first;
    read_restart  <= slot_restart;
    read_top      <= slot_top;
    read_flush    <= slot_flush;
    read_mid_line <= slot_mid_line;
    read_x        <= slot_x;
    read_payload  <= slot_payload;
  end

  // ==========================================================================
  // Word registers
  // ==========================================================================

  // The macros are read once per word, so the words are held here for the
  // pixels that follow. Each depth line keeps its own word.
  logic [127:0] depth_word [2];
  logic [127:0] colour_word;
  logic         depth_word_clk;
  logic         colour_word_clk;

  clock_gate u_depth_word_gate (
    .clk         (clk),
    .enable      (read_depth),
    .test_enable (scan_en),
    .gated_clk   (depth_word_clk)
  );

  clock_gate u_colour_word_gate (
    .clk         (clk),
    .enable      (read_colour),
    .test_enable (scan_en),
    .gated_clk   (colour_word_clk)
  );

  always_ff @(posedge depth_word_clk) begin
    depth_word[0] <= read_x[11] ? depth_read_data[0][1] : depth_read_data[0][0];
    depth_word[1] <= read_x[11] ? depth_read_data[1][1] : depth_read_data[1][0];
  end

  always_ff @(posedge colour_word_clk) begin
    colour_word <= colour_read_data[read_x[11:10]];
  end

  // ==========================================================================
  // Column stage
  // ==========================================================================

  logic           column_valid;
  logic           column_column;
  logic           column_pad;
  logic           column_config;
  logic           column_emit;
  logic           column_reload;
  logic           column_first;
  logic           column_restart;
  logic           column_top;
  logic           column_flush;
  logic           column_mid_line;
  logic [X_W-1:0] column_x;
  logic [31:0]    column_payload;
  logic           column_clk;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid  <= 1'b0;
      column_column <= 1'b0;
      column_pad    <= 1'b0;
      column_config <= 1'b0;
      column_emit   <= 1'b0;
      column_reload <= 1'b0;
    end else begin
      column_valid  <= read_valid;
      column_column <= read_column;
      column_pad    <= read_pad;
      column_config <= read_config;
      column_emit   <= read_emit;
      column_reload <= read_reload;
    end
  end

  always_ff @(posedge column_clk) begin
    column_first    <= read_first;
    column_restart  <= read_restart;
    column_top      <= read_top;
    column_flush    <= read_flush;
    column_mid_line <= read_mid_line;
    column_x        <= read_x;
    column_payload  <= read_payload;
  end

  // Lane select and replication
  logic [15:0] lane_depth [2];
  logic [15:0] mid_depth;
  logic [15:0] above_depth;
  logic [15:0] top_depth;
  logic [15:0] bottom_depth;
  logic [31:0] lane_colour;

  assign lane_depth[0] = depth_word[0][16*column_x[2:0] +: 16];
  assign lane_depth[1] = depth_word[1][16*column_x[2:0] +: 16];
  assign lane_colour   = colour_word[32*column_x[1:0] +: 32];
  assign mid_depth     = column_mid_line ? lane_depth[1] : lane_depth[0];
  assign above_depth   = column_mid_line ? lane_depth[0] : lane_depth[1];
  assign top_depth     = column_top ? mid_depth : above_depth;
  assign bottom_depth  = column_flush ? mid_depth : column_payload[15:0];

  // ==========================================================================
  // Window stage
  // ==========================================================================

  logic           shift_column;
  logic           shift_pad;
  logic           shift_config;
  logic           shift_emit;
  logic           shift_reload;
  logic           shift_first;
  logic           shift_restart;
  logic [X_W-1:0] shift_x;
  logic [15:0]    shift_mid;
  logic [15:0]    shift_top;
  logic [15:0]    shift_bottom;
  logic [31:0]    shift_colour;
  logic           shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_column <= 1'b0;
      shift_pad    <= 1'b0;
      shift_config <= 1'b0;
      shift_emit   <= 1'b0;
      shift_reload <= 1'b0;
    end else begin
      shift_column <= column_column;
      shift_pad    <= column_pad;
      shift_config <= column_config;
      shift_emit   <= column_emit;
      shift_reload <= column_reload;
    end
  end

  // A configuration item rides in the column fields.
  always_ff @(posedge shift_clk) begin
    shift_first   <= column_first;
    shift_restart <= column_restart;
    shift_x       <= column_x;
    shift_bottom  <= bottom_depth;
    shift_colour  <= lane_colour;
    if (column_config) begin
      shift_mid <= column_payload[15:0];
      shift_top <= column_payload[31:16];
    end else begin
      shift_mid <= mid_depth;
      shift_top <= top_depth;
    end
  end

  // Column maximum
  logic        top_over_mid;
  logic        top_over_bottom;
  logic        mid_over_bottom;
  logic [15:0] column_max;

  assign top_over_mid    = (shift_top >= shift_mid);
  assign top_over_bottom = (shift_top >= shift_bottom);
  assign mid_over_bottom = (shift_mid >= shift_bottom);

  always_comb begin
    if (top_over_mid && top_over_bottom) begin
      column_max = shift_top;
    end else if (mid_over_bottom) begin
      column_max = shift_mid;
    end else begin
      column_max = shift_bottom;
    end
  end

  // Window columns
  logic [15:0] right_depth;
  logic [15:0] right_max;
  logic [31:0] right_colour;
  logic [15:0] centre_depth;
  logic [15:0] centre_max;
  logic [31:0] centre_colour;
  logic [15:0] left_depth;
  logic [15:0] left_max;
  logic [31:0] left_colour;
  logic        new_line;
  logic        right_clk;
  logic        centre_clk;
  logic        left_clk;

  assign new_line = shift_column & shift_restart;

  clock_gate u_right_gate (
    .clk         (clk),
    .enable      (shift_column),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (shift_column || shift_pad),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      ((shift_column && !shift_restart) || shift_pad),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge right_clk) begin
    right_depth  <= shift_mid;
    right_max    <= column_max;
    right_colour <= shift_colour;
  end

  // The first column of a line also stands in for the column to its left.
  always_ff @(posedge centre_clk) begin
    if (new_line) begin
      centre_depth  <= shift_mid;
      centre_max    <= column_max;
      centre_colour <= shift_colour;
    end else begin
      centre_depth  <= right_depth;
      centre_max    <= right_max;
      centre_colour <= right_colour;
    end
  end

  always_ff @(posedge left_clk) begin
    left_depth  <= centre_depth;
    left_max    <= centre_max;
    left_colour <= centre_colour;
  end

  // Position carried beside the window
  logic           edge_emit;
  logic           edge_reload;
  logic           edge_config;
  logic           edge_first;
  logic           edge_last;
  logic [X_W-1:0] edge_x;
  logic [31:0]    edge_value;
  logic           edge_clk;

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (shift_emit),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_emit   <= 1'b0;
      edge_reload <= 1'b0;
    end else begin
      edge_emit   <= shift_emit;
      edge_reload <= shift_reload;
    end
  end

  // A configuration item keeps its address in the position field.
  always_ff @(posedge edge_clk) begin
    edge_config <= shift_config;
    edge_first  <= shift_first;
    edge_last   <= shift_pad;
    edge_x      <= (shift_pad || shift_config) ? shift_x : shift_x - 1'b1;
    edge_value  <= {shift_top, shift_mid};
  end

  // ==========================================================================
  // Edge threshold registers
  // ==========================================================================

  logic [15:0] thresh_shadow;
  logic [15:0] thresh_active;
  logic [15:0] thresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thresh_shadow <= RESET_EDGE[15:0];
      thresh_active <= RESET_EDGE[15:0];
    end else begin
      if (edge_emit && edge_config && (edge_x == ADDR_EDGE)) begin
        thresh_shadow <= edge_value[15:0];
      end

      if (edge_reload) begin
        thresh_active <= thresh_shadow;
      end
    end
  end

  // The first position of a frame carries its own reload and already uses
  // the new value.
  assign thresh = edge_reload ? thresh_shadow : thresh_active;

  // ==========================================================================
  // Edge test and item
  // ==========================================================================

  // Each side is tested as side - centre - THRESH - 1 >= 0 in 18 bits, one
  // three-input sum, so the test never overflows.
  logic [17:0] left_margin;
  logic [17:0] right_margin;
  logic        far_left;
  logic        background;

  assign left_margin  = {2'b00, left_depth} + {2'b11, ~centre_depth} + {2'b11, ~thresh} + 18'd1;
  assign right_margin = {2'b00, right_depth} + {2'b11, ~centre_depth} + {2'b11, ~thresh} + 18'd1;
  assign far_left     = (left_depth >= right_depth);
  assign background   = far_left ? ($signed(left_margin) >= 0) : ($signed(right_margin) >= 0);
  assign item_valid   = edge_emit;

  // The background fields leave here unmasked, and the output queue clears
  // them when the background bit is low.
  always_comb begin
    if (edge_config) begin
      item_data = {67'd0, edge_x, edge_value, 1'b1};
    end else begin
      item_data = {
        far_left ? left_max : right_max,
        far_left ? left_colour : right_colour,
        background,
        centre_depth,
        centre_colour,
        edge_last,
        edge_first,
        edge_x,
        1'b0
      };
    end
  end

endmodule
