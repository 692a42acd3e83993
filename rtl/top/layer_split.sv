// ============================================================================
// layer_split.sv : line buffers, depth window and background layer
// ============================================================================

module layer_split
  import vse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fmt_valid,
  output logic             fmt_ready,
  input  logic [FMT_W-1:0] fmt_data,

  output logic             split_valid,
  input  logic             split_ready,
  output logic [BC_W-1:0]  split_data
);

  // Five items can be in flight between the slot choice and the spine
  // register, which covers the eight-cycle loop of the reservation count at
  // more than one item every two cycles.
  localparam int CAPACITY = 5;

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  logic                   item_taken;
  logic                   slot_valid;
  logic                   slot_column;
  logic                   slot_pad;
  logic                   slot_config;
  logic                   slot_emit;
  logic                   slot_first;
  logic                   slot_restart;
  logic                   slot_top;
  logic                   slot_flush;
  logic                   slot_mid_line;
  logic                   slot_read_depth;
  logic                   slot_read_colour;
  logic                   slot_reload;
  logic [X_W-1:0]         slot_x;
  logic [31:0]            slot_payload;
  logic [7:0]             depth_address;
  logic [127:0]           depth_write_data;
  logic [1:0][1:0]        depth_enable;
  logic [1:0][1:0]        depth_write;
  logic [1:0][1:0][127:0] depth_read_data;
  logic [7:0]             colour_address;
  logic [127:0]           colour_write_data;
  logic [3:0]             colour_enable;
  logic [3:0]             colour_write;
  logic [3:0][127:0]      colour_read_data;

  split_issue #(
    .CAPACITY (CAPACITY)
  ) u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fmt_valid         (fmt_valid),
    .fmt_ready         (fmt_ready),
    .fmt_data          (fmt_data),
    .item_taken        (item_taken),
    .slot_valid        (slot_valid),
    .slot_column       (slot_column),
    .slot_pad          (slot_pad),
    .slot_config       (slot_config),
    .slot_emit         (slot_emit),
    .slot_first        (slot_first),
    .slot_restart      (slot_restart),
    .slot_top          (slot_top),
    .slot_flush        (slot_flush),
    .slot_mid_line     (slot_mid_line),
    .slot_read_depth   (slot_read_depth),
    .slot_read_colour  (slot_read_colour),
    .slot_reload       (slot_reload),
    .slot_x            (slot_x),
    .slot_payload      (slot_payload),
    .depth_address     (depth_address),
    .depth_write_data  (depth_write_data),
    .depth_enable      (depth_enable),
    .depth_write       (depth_write),
    .colour_address    (colour_address),
    .colour_write_data (colour_write_data),
    .colour_enable     (colour_enable),
    .colour_write      (colour_write)
  );

  // ==========================================================================
  // Depth line buffers
  // ==========================================================================

  line_ram u_depth_line0_0 (
    .clk        (clk),
    .enable     (depth_enable[0][0]),
    .write      (depth_write[0][0]),
    .address    (depth_address),
    .write_data (depth_write_data),
    .read_data  (depth_read_data[0][0])
  );

  line_ram u_depth_line0_1 (
    .clk        (clk),
    .enable     (depth_enable[0][1]),
    .write      (depth_write[0][1]),
    .address    (depth_address),
    .write_data (depth_write_data),
    .read_data  (depth_read_data[0][1])
  );

  line_ram u_depth_line1_0 (
    .clk        (clk),
    .enable     (depth_enable[1][0]),
    .write      (depth_write[1][0]),
    .address    (depth_address),
    .write_data (depth_write_data),
    .read_data  (depth_read_data[1][0])
  );

  line_ram u_depth_line1_1 (
    .clk        (clk),
    .enable     (depth_enable[1][1]),
    .write      (depth_write[1][1]),
    .address    (depth_address),
    .write_data (depth_write_data),
    .read_data  (depth_read_data[1][1])
  );

  // ==========================================================================
  // Colour line buffer
  // ==========================================================================

  line_ram u_colour_0 (
    .clk        (clk),
    .enable     (colour_enable[0]),
    .write      (colour_write[0]),
    .address    (colour_address),
    .write_data (colour_write_data),
    .read_data  (colour_read_data[0])
  );

  line_ram u_colour_1 (
    .clk        (clk),
    .enable     (colour_enable[1]),
    .write      (colour_write[1]),
    .address    (colour_address),
    .write_data (colour_write_data),
    .read_data  (colour_read_data[1])
  );

  line_ram u_colour_2 (
    .clk        (clk),
    .enable     (colour_enable[2]),
    .write      (colour_write[2]),
    .address    (colour_address),
    .write_data (colour_write_data),
    .read_data  (colour_read_data[2])
  );

  line_ram u_colour_3 (
    .clk        (clk),
    .enable     (colour_enable[3]),
    .write      (colour_write[3]),
    .address    (colour_address),
    .write_data (colour_write_data),
    .read_data  (colour_read_data[3])
  );

  // ==========================================================================
  // Window and background layer
  // ==========================================================================

  logic            item_valid;
  logic [BC_W-1:0] item_data;

  split_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot_valid       (slot_valid),
    .slot_column      (slot_column),
    .slot_pad         (slot_pad),
    .slot_config      (slot_config),
    .slot_emit        (slot_emit),
    .slot_first       (slot_first),
    .slot_restart     (slot_restart),
    .slot_top         (slot_top),
    .slot_flush       (slot_flush),
    .slot_mid_line    (slot_mid_line),
    .slot_read_depth  (slot_read_depth),
    .slot_read_colour (slot_read_colour),
    .slot_reload      (slot_reload),
    .slot_x           (slot_x),
    .slot_payload     (slot_payload),
    .depth_read_data  (depth_read_data),
    .colour_read_data (colour_read_data),
    .item_valid       (item_valid),
    .item_data        (item_data)
  );

  // ==========================================================================
  // Output queue
  // ==========================================================================

  split_outq #(
    .DEPTH (CAPACITY - 1)
  ) u_outq (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .item_valid  (item_valid),
    .item_data   (item_data),
    .split_valid (split_valid),
    .split_ready (split_ready),
    .split_data  (split_data),
    .item_taken  (item_taken)
  );

endmodule
