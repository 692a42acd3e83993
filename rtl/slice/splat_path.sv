// ============================================================================
// splat_path.sv : disparity, splat issue and tile pipelines of a slice
// ============================================================================

module splat_path
  import vse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Positions from slice_in
  input  logic                        pos_valid,
  output logic                        pos_ready,
  input  logic [11:0]                 pos_x,
  input  logic                        pos_sof,
  input  logic                        pos_eol,
  input  logic [31:0]                 pos_fg_argb,
  input  logic [15:0]                 pos_fg_depth,
  input  logic                        pos_bg_valid,
  input  logic [31:0]                 pos_bg_argb,
  input  logic [15:0]                 pos_bg_depth,
  input  logic [15:0]                 reg_zplane,
  input  logic signed [7:0]           reg_gain,
  input  logic [7:0]                  reg_ca1,
  input  logic [7:0]                  reg_ca2,
  input  logic [2:0]                  reg_bf1_1,
  input  logic [2:0]                  reg_bf2_1,
  input  logic [2:0]                  reg_bf1_2,
  input  logic [2:0]                  reg_bf2_2,
  input  logic [11:0]                 reg_width,
  input  logic [23:0]                 reg_bccr,
  input  logic [2:0]                  reg_slant,
  input  logic [2:0]                  reg_offset,
  input  logic [1:0]                  slice_id,

  // Drain commands to tile_drain
  output logic                        drain_start,
  output logic                        drain_buffer,
  output logic [7:0]                  drain_last,
  output logic                        drain_first_tile,
  output logic                        drain_last_tile,
  output logic                        drain_sof,
  output logic [11:0]                 drain_line,
  output logic [11:0]                 drain_x0,
  output logic [23:0]                 drain_bccr,
  output logic [2:0]                  drain_slant,
  output logic [2:0]                  drain_offset,
  output logic                        trail_ok,
  output logic [1:0]                  lead_valid,
  output logic [1:0][5:0]             lead_offset,
  output logic [1:0][31:0]            lead_argb,
  output logic [1:0][15:0]            lead_depth,
  input  logic                        drain_release,
  input  logic                        clear_busy,

  // Tile macros [view][bank][buffer]
  output logic [1:0][1:0][1:0]        ram_rd_en,
  output logic [1:0][1:0][6:0]        ram_rd_addr,
  input  logic [1:0][1:0][1:0][63:0]  ram_rd_data,
  output logic [1:0][1:0][1:0]        ram_wr_en,
  output logic [1:0][1:0][6:0]        ram_wr_addr,
  output logic [1:0][1:0][63:0]       ram_wr_data
);

  // ==========================================================================
  // Tile window and flow control
  // ==========================================================================
  logic             accept;
  logic             advance;
  logic             issue_load;
  logic             issue_first;
  logic             issue_second;
  logic             line_parity;
  logic             drain_busy;
  logic [3:0]       pos_last_tile;
  logic             front_valid;
  logic             order_valid;
  logic [2:0]       disparity_load;

  logic [1:0][24:0] f2_offset;
  logic [11:0]      d0_x;
  logic [11:0]      d1_width;
  logic [3:0]       d1_last_tile;
  logic             d1_bg_valid;
  logic [1:0][7:0]  d0_alpha1;
  logic [1:0][7:0]  d0_alpha2;
  logic [1:0][7:0]  d2_alpha1;
  logic [1:0][7:0]  d2_alpha2;
  logic             d2_eol;
  logic [3:0]       d2_last_tile;
  logic [3:0]       d2_high_tile;
  logic [11:0]      issue_x;
  logic             issue_eol;
  logic [1:0][31:0] issue_argb;
  logic [1:0][15:0] issue_depth;

  splat_tile u_tile (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pos_valid        (pos_valid),
    .pos_ready        (pos_ready),
    .pos_x            (pos_x),
    .pos_sof          (pos_sof),
    .pos_eol          (pos_eol),
    .reg_width        (reg_width),
    .reg_bccr         (reg_bccr),
    .reg_slant        (reg_slant),
    .reg_offset       (reg_offset),
    .accept           (accept),
    .pos_last_tile    (pos_last_tile),
    .front_valid      (front_valid),
    .order_valid      (order_valid),
    .order_eol        (d2_eol),
    .order_last_tile  (d2_last_tile),
    .order_high_tile  (d2_high_tile),
    .issue_x          (issue_x),
    .issue_eol        (issue_eol),
    .advance          (advance),
    .issue_load       (issue_load),
    .issue_first      (issue_first),
    .issue_second     (issue_second),
    .line_parity      (line_parity),
    .drain_start      (drain_start),
    .drain_busy       (drain_busy),
    .drain_buffer     (drain_buffer),
    .drain_last       (drain_last),
    .drain_first_tile (drain_first_tile),
    .drain_last_tile  (drain_last_tile),
    .drain_sof        (drain_sof),
    .drain_line       (drain_line),
    .drain_x0         (drain_x0),
    .drain_bccr       (drain_bccr),
    .drain_slant      (drain_slant),
    .drain_offset     (drain_offset),
    .trail_ok         (trail_ok),
    .drain_release    (drain_release),
    .clear_busy       (clear_busy)
  );

  // ==========================================================================
  // Shared position pipeline
  // ==========================================================================
  splat_front u_front (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .advance       (advance),
    .issue_load    (issue_load),
    .front_valid    (front_valid),
    .order_valid    (order_valid),
    .disparity_load (disparity_load),
    .pos_x         (pos_x),
    .pos_eol       (pos_eol),
    .pos_fg_argb   (pos_fg_argb),
    .pos_fg_depth  (pos_fg_depth),
    .pos_bg_valid  (pos_bg_valid),
    .pos_bg_argb   (pos_bg_argb),
    .pos_bg_depth  (pos_bg_depth),
    .pos_last_tile (pos_last_tile),
    .reg_zplane    (reg_zplane),
    .reg_gain      (reg_gain),
    .reg_ca1       (reg_ca1),
    .reg_ca2       (reg_ca2),
    .reg_bf1_1     (reg_bf1_1),
    .reg_bf2_1     (reg_bf2_1),
    .reg_bf1_2     (reg_bf1_2),
    .reg_bf2_2     (reg_bf2_2),
    .reg_width     (reg_width),
    .f2_offset     (f2_offset),
    .d0_x          (d0_x),
    .d1_width      (d1_width),
    .d1_last_tile  (d1_last_tile),
    .d1_bg_valid   (d1_bg_valid),
    .d0_alpha1     (d0_alpha1),
    .d0_alpha2     (d0_alpha2),
    .d2_alpha1     (d2_alpha1),
    .d2_alpha2     (d2_alpha2),
    .d2_eol        (d2_eol),
    .d2_last_tile  (d2_last_tile),
    .d2_high_tile  (d2_high_tile),
    .issue_x       (issue_x),
    .issue_eol     (issue_eol),
    .issue_argb    (issue_argb),
    .issue_depth   (issue_depth)
  );

  // ==========================================================================
  // Views
  // ==========================================================================
  // The slice number is static. It is registered so that the disparity
  // stage sees it from a flop and the port needs no timing exception.
  logic [1:0] slice_number;

  always_ff @(posedge clk) begin
    slice_number <= slice_id;
  end

  for (genvar v = 0; v < VIEWS_PER_SLICE; v++) begin : g_view
    logic [1:0][1:0]      op_valid;
    logic [1:0][1:0][7:0] op_pixel;
    logic [1:0][1:0]      op_second;
    logic [1:0][3:0]      fraction;
    logic [1:0][7:0]      share1;
    logic [1:0][7:0]      share2;

    logic [1:0]           bank_valid;
    logic [1:0]           bank_buffer;
    logic [1:0][6:0]      bank_word;
    logic [1:0][15:0]     bank_depth;
    logic [1:0][7:0]      bank_cover;
    logic [1:0][7:0]      bank_factor1;
    logic [1:0][7:0]      bank_factor2;
    logic [1:0][31:0]     bank_argb;

    disparity #(
      .VIEW (v)
    ) u_disparity (
      .clk         (clk),
      .scan_en     (scan_en),
      .slice_id    (slice_number),
      .load        (disparity_load),
      .offset      (f2_offset),
      .x           (d0_x),
      .width       (d1_width),
      .last_tile   (d1_last_tile),
      .bg_valid    (d1_bg_valid),
      .alpha1      (d0_alpha1),
      .alpha2      (d0_alpha2),
      .op_valid    (op_valid),
      .op_pixel    (op_pixel),
      .op_second   (op_second),
      .fraction    (fraction),
      .share1      (share1),
      .share2      (share2)
    );

    splat_issue u_issue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue_load   (issue_load),
      .issue_first  (issue_first),
      .issue_second (issue_second),
      .line_parity  (line_parity),
      .op_valid     (op_valid),
      .op_pixel     (op_pixel),
      .op_second    (op_second),
      .fraction     (fraction),
      .share1       (share1),
      .share2       (share2),
      .alpha1       (d2_alpha1),
      .alpha2       (d2_alpha2),
      .argb         (issue_argb),
      .depth        (issue_depth),
      .bank_valid   (bank_valid),
      .bank_buffer  (bank_buffer),
      .bank_word    (bank_word),
      .bank_depth   (bank_depth),
      .bank_cover   (bank_cover),
      .bank_factor1 (bank_factor1),
      .bank_factor2 (bank_factor2),
      .bank_argb    (bank_argb)
    );

    for (genvar k = 0; k < 2; k++) begin : g_bank
      bank_pipe u_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .op_valid    (bank_valid[k]),
        .op_buffer   (bank_buffer[k]),
        .op_word     (bank_word[k]),
        .op_depth    (bank_depth[k]),
        .op_cover    (bank_cover[k]),
        .op_factor1  (bank_factor1[k]),
        .op_factor2  (bank_factor2[k]),
        .op_argb     (bank_argb[k]),
        .ram_rd_en   (ram_rd_en[v][k]),
        .ram_rd_addr (ram_rd_addr[v][k]),
        .ram_rd_data (ram_rd_data[v][k]),
        .ram_wr_en   (ram_wr_en[v][k]),
        .ram_wr_addr (ram_wr_addr[v][k]),
        .ram_wr_data (ram_wr_data[v][k])
      );
    end

    splat_lead u_lead (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .wr_en         (ram_wr_en[v]),
      .wr_addr       (ram_wr_addr[v]),
      .wr_data       (ram_wr_data[v]),
      .drain_buffer  (drain_buffer),
      .drain_release (drain_release),
      .trail_ok      (trail_ok),
      .lead_valid    (lead_valid[v]),
      .lead_offset   (lead_offset[v]),
      .lead_argb     (lead_argb[v]),
      .lead_depth    (lead_depth[v])
    );
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A buffer belongs to the drain from drain_start to drain_release, and every
  // buffer to the clear while clear_busy is high.
  logic [1:0] drain_owns;

  assign drain_owns = {drain_busy & drain_buffer, drain_busy & ~drain_buffer};

  for (genvar v = 0; v < VIEWS_PER_SLICE; v++) begin : g_check_view
    for (genvar k = 0; k < 2; k++) begin : g_check_bank
      a_owner : assert property (@(posedge clk) disable iff (!rst_n)
        !(|((ram_rd_en[v][k] | ram_wr_en[v][k]) & (drain_owns | {2{clear_busy}}))))
        else $error("splat_path: access to a buffer owned by the drain or the clear");
    end
  end

endmodule
