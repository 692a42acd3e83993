// ============================================================================
// slice.sv : hardened slice, splat and drain of two views
// ============================================================================

module slice
  import vse_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [1:0]        slice_id,

  input  logic              bc_valid,
  input  logic [BC_W-1:0]   bc_data,
  output logic              bc_credit,

  output logic              dr_valid,
  output logic [DR_W-1:0]   dr_data,
  output logic [1:0]        dr_tag,
  input  logic              dr_credit,

  input  logic              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]        scan_out
);

  localparam int ITEM_DEPTH = 6;

  // The chains are stitched by the flow.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset tree
  // --------------------------------------------------------------------------
  logic reset_root_n;
  logic reset_in_n;
  logic reset_splat_n;
  logic reset_drain_n;
  logic reset_out_n;

  always_ff @(posedge core_clk) begin
    reset_root_n  <= rst_n;
    reset_in_n    <= reset_root_n;
    reset_splat_n <= reset_root_n;
    reset_drain_n <= reset_root_n;
    reset_out_n   <= reset_root_n;
  end

  // --------------------------------------------------------------------------
  // Input FIFO and register copies
  // --------------------------------------------------------------------------
  logic              pos_valid;
  logic              pos_ready;
  logic [X_W-1:0]    pos_x;
  logic              pos_sof;
  logic              pos_eol;
  logic [31:0]       pos_fg_argb;
  logic [15:0]       pos_fg_depth;
  logic              pos_bg_valid;
  logic [31:0]       pos_bg_argb;
  logic [15:0]       pos_bg_depth;
  logic [15:0]       reg_zplane;
  logic signed [7:0] reg_gain;
  logic [7:0]        reg_ca1;
  logic [7:0]        reg_ca2;
  logic [2:0]        reg_bf1_1;
  logic [2:0]        reg_bf2_1;
  logic [2:0]        reg_bf1_2;
  logic [2:0]        reg_bf2_2;
  logic [11:0]       reg_width;
  logic [23:0]       reg_bccr;
  logic [2:0]        reg_slant;
  logic [2:0]        reg_offset;
  logic              clear_busy;

  slice_in u_in (
    .clk          (core_clk),
    .rst_n        (reset_in_n),
    .scan_en      (scan_en),
    .clear_busy   (clear_busy),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_credit    (bc_credit),
    .pos_valid    (pos_valid),
    .pos_ready    (pos_ready),
    .pos_x        (pos_x),
    .pos_sof      (pos_sof),
    .pos_eol      (pos_eol),
    .pos_fg_argb  (pos_fg_argb),
    .pos_fg_depth (pos_fg_depth),
    .pos_bg_valid (pos_bg_valid),
    .pos_bg_argb  (pos_bg_argb),
    .pos_bg_depth (pos_bg_depth),
    .reg_zplane   (reg_zplane),
    .reg_gain     (reg_gain),
    .reg_ca1      (reg_ca1),
    .reg_ca2      (reg_ca2),
    .reg_bf1_1    (reg_bf1_1),
    .reg_bf2_1    (reg_bf2_1),
    .reg_bf1_2    (reg_bf1_2),
    .reg_bf2_2    (reg_bf2_2),
    .reg_width    (reg_width),
    .reg_bccr     (reg_bccr),
    .reg_slant    (reg_slant),
    .reg_offset   (reg_offset)
  );

  // --------------------------------------------------------------------------
  // Splat path
  // --------------------------------------------------------------------------
  logic                                  drain_start;
  logic                                  drain_buffer;
  logic [7:0]                            drain_last;
  logic                                  drain_first_tile;
  logic                                  drain_last_tile;
  logic                                  drain_sof;
  // verilator lint_off UNUSEDSIGNAL
  logic [Y_W-1:0]                        drain_line;
  // verilator lint_on UNUSEDSIGNAL
  logic [X_W-1:0]                        drain_x0;
  logic [23:0]                           drain_bccr;
  logic [2:0]                            drain_slant;
  logic [2:0]                            drain_offset;
  logic                                  trail_ok;
  logic [VIEWS_PER_SLICE-1:0]                      lead_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [VIEWS_PER_SLICE-1:0][5:0]                 lead_offset;
  // verilator lint_on UNUSEDSIGNAL
  logic [VIEWS_PER_SLICE-1:0][31:0]                lead_argb;
  logic [VIEWS_PER_SLICE-1:0][15:0]                lead_depth;
  logic                                  drain_release;
  logic [VIEWS_PER_SLICE-1:0][1:0][1:0]            ram_rd_en;
  logic [VIEWS_PER_SLICE-1:0][1:0][6:0]            ram_rd_addr;
  logic [VIEWS_PER_SLICE-1:0][1:0][1:0][63:0]      ram_rd_data;
  logic [VIEWS_PER_SLICE-1:0][1:0][1:0]            ram_wr_en;
  logic [VIEWS_PER_SLICE-1:0][1:0][6:0]            ram_wr_addr;
  logic [VIEWS_PER_SLICE-1:0][1:0][63:0]           ram_wr_data;

  splat_path u_splat (
    .clk              (core_clk),
    .rst_n            (reset_splat_n),
    .scan_en          (scan_en),
    .pos_valid        (pos_valid),
    .pos_ready        (pos_ready),
    .pos_x            (pos_x),
    .pos_sof          (pos_sof),
    .pos_eol          (pos_eol),
    .pos_fg_argb      (pos_fg_argb),
    .pos_fg_depth     (pos_fg_depth),
    .pos_bg_valid     (pos_bg_valid),
    .pos_bg_argb      (pos_bg_argb),
    .pos_bg_depth     (pos_bg_depth),
    .reg_zplane       (reg_zplane),
    .reg_gain         (reg_gain),
    .reg_ca1          (reg_ca1),
    .reg_ca2          (reg_ca2),
    .reg_bf1_1        (reg_bf1_1),
    .reg_bf2_1        (reg_bf2_1),
    .reg_bf1_2        (reg_bf1_2),
    .reg_bf2_2        (reg_bf2_2),
    .reg_width        (reg_width),
    .reg_bccr         (reg_bccr),
    .reg_slant        (reg_slant),
    .reg_offset       (reg_offset),
    .slice_id         (slice_id),
    .drain_start      (drain_start),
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
    .lead_valid       (lead_valid),
    .lead_offset      (lead_offset),
    .lead_argb        (lead_argb),
    .lead_depth       (lead_depth),
    .drain_release    (drain_release),
    .clear_busy       (clear_busy),
    .ram_rd_en        (ram_rd_en),
    .ram_rd_addr      (ram_rd_addr),
    .ram_rd_data      (ram_rd_data),
    .ram_wr_en        (ram_wr_en),
    .ram_wr_addr      (ram_wr_addr),
    .ram_wr_data      (ram_wr_data)
  );

  // --------------------------------------------------------------------------
  // Drain control
  // --------------------------------------------------------------------------
  logic [1:0]       drain_owns;
  logic [6:0]       clear_addr;
  logic             tile_start;
  logic             tile_buffer;
  logic [7:0]       tile_last;
  logic             tile_first;
  logic             tile_final;
  logic             tile_sol;
  logic             tile_sof;
  logic [2:0]       tile_phase;
  logic [23:0]      tile_background;
  logic [VIEWS_PER_SLICE-1:0] view_busy;

  drain_ctrl u_drain_ctrl (
    .clk              (core_clk),
    .rst_n            (reset_drain_n),
    .scan_en          (scan_en),
    .drain_start      (drain_start),
    .drain_buffer     (drain_buffer),
    .drain_last       (drain_last),
    .drain_first_tile (drain_first_tile),
    .drain_last_tile  (drain_last_tile),
    .drain_sof        (drain_sof),
    .drain_line       (drain_line[2:0]),
    .drain_x0         (drain_x0),
    .drain_bccr       (drain_bccr),
    .drain_slant      (drain_slant),
    .drain_offset     (drain_offset),
    .drain_release    (drain_release),
    .clear_busy       (clear_busy),
    .drain_owns       (drain_owns),
    .clear_addr       (clear_addr),
    .tile_start       (tile_start),
    .tile_buffer      (tile_buffer),
    .tile_last        (tile_last),
    .tile_first       (tile_first),
    .tile_final       (tile_final),
    .tile_sol         (tile_sol),
    .tile_sof         (tile_sof),
    .tile_phase       (tile_phase),
    .tile_background  (tile_background),
    .view_busy        (view_busy)
  );

  // --------------------------------------------------------------------------
  // View drains
  // --------------------------------------------------------------------------
  logic [VIEWS_PER_SLICE-1:0]                 drain_rd_en;
  logic [VIEWS_PER_SLICE-1:0]                 drain_wr_en;
  logic [VIEWS_PER_SLICE-1:0][6:0]            drain_addr;
  logic [VIEWS_PER_SLICE-1:0][1:0][1:0][63:0] macro_rd_data;
  logic [VIEWS_PER_SLICE-1:0]                 item_valid;
  logic [VIEWS_PER_SLICE-1:0][23:0]           item_colour;
  logic [VIEWS_PER_SLICE-1:0][2:0]            item_phase;
  logic [VIEWS_PER_SLICE-1:0]                 item_sol;
  logic [VIEWS_PER_SLICE-1:0]                 item_sof;
  logic                             item_taken;

  for (genvar v = 0; v < VIEWS_PER_SLICE; v++) begin : g_drain
    tile_drain #(
      .ITEM_DEPTH (ITEM_DEPTH)
    ) u_drain (
      .clk             (core_clk),
      .rst_n           (reset_drain_n),
      .scan_en         (scan_en),
      .clear_busy      (clear_busy),
      .clear_addr      (clear_addr),
      .tile_start      (tile_start),
      .tile_buffer     (tile_buffer),
      .tile_last       (tile_last),
      .tile_first      (tile_first),
      .tile_final      (tile_final),
      .tile_sol        (tile_sol),
      .tile_sof        (tile_sof),
      .tile_phase      (tile_phase),
      .tile_background (tile_background),
      .busy            (view_busy[v]),
      .trail_ok        (trail_ok),
      .lead_valid      (lead_valid[v]),
      .lead_argb       (lead_argb[v]),
      .lead_depth      (lead_depth[v]),
      .mem_rd_en       (drain_rd_en[v]),
      .mem_wr_en       (drain_wr_en[v]),
      .mem_addr        (drain_addr[v]),
      .mem_rd_data     (macro_rd_data[v]),
      .item_valid      (item_valid[v]),
      .item_colour     (item_colour[v]),
      .item_phase      (item_phase[v]),
      .item_sol        (item_sol[v]),
      .item_sof        (item_sof[v]),
      .item_taken      (item_taken)
    );
  end

  // --------------------------------------------------------------------------
  // Output merge and mask
  // --------------------------------------------------------------------------
  slice_out #(
    .ITEM_DEPTH (ITEM_DEPTH)
  ) u_out (
    .clk         (core_clk),
    .rst_n       (reset_out_n),
    .scan_en     (scan_en),
    .slice_id    (slice_id),
    .item_valid  (item_valid),
    .item_colour (item_colour),
    .item_phase  (item_phase),
    .item_sol    (item_sol),
    .item_sof    (item_sof),
    .item_taken  (item_taken),
    .dr_valid    (dr_valid),
    .dr_data     (dr_data),
    .dr_tag      (dr_tag),
    .dr_credit   (dr_credit)
  );

  // --------------------------------------------------------------------------
  // Tile macro ports
  // --------------------------------------------------------------------------
  // The drain owns buffer u of every view and bank from drain start to
  // release, and both buffers during the post-reset clear.
  logic [VIEWS_PER_SLICE-1:0][1:0][1:0]       macro_rd_en;
  logic [VIEWS_PER_SLICE-1:0][1:0][1:0][6:0]  macro_rd_addr;
  logic [VIEWS_PER_SLICE-1:0][1:0][1:0]       macro_wr_en;
  logic [VIEWS_PER_SLICE-1:0][1:0][1:0][6:0]  macro_wr_addr;
  logic [VIEWS_PER_SLICE-1:0][1:0][1:0][63:0] macro_wr_data;

  for (genvar v = 0; v < VIEWS_PER_SLICE; v++) begin : g_port_view
    for (genvar k = 0; k < 2; k++) begin : g_port_bank
      for (genvar u = 0; u < 2; u++) begin : g_port_buffer
        assign macro_rd_en[v][k][u]   = drain_owns[u] ? drain_rd_en[v] : ram_rd_en[v][k][u];
        assign macro_rd_addr[v][k][u] = drain_owns[u] ? drain_addr[v] : ram_rd_addr[v][k];
        assign macro_wr_en[v][k][u]   = drain_owns[u] ? drain_wr_en[v] : ram_wr_en[v][k][u];
        assign macro_wr_addr[v][k][u] = drain_owns[u] ? drain_addr[v] : ram_wr_addr[v][k];
        assign macro_wr_data[v][k][u] = drain_owns[u] ? TILE_CLEAR : ram_wr_data[v][k];

        a_drain_owner : assert property (@(posedge core_clk) disable iff (!reset_splat_n)
          !(drain_owns[u] && (ram_rd_en[v][k][u] || ram_wr_en[v][k][u])))
          else $error("slice: splat access to a buffer that the drain owns");
      end
    end
  end

  assign ram_rd_data = macro_rd_data;

  tile_ram u_tile_v0_b0_a (
    .clk     (core_clk),
    .rd_en   (macro_rd_en[0][0][0]),
    .rd_addr (macro_rd_addr[0][0][0]),
    .rd_data (macro_rd_data[0][0][0]),
    .wr_en   (macro_wr_en[0][0][0]),
    .wr_addr (macro_wr_addr[0][0][0]),
    .wr_data (macro_wr_data[0][0][0])
  );

  tile_ram u_tile_v0_b0_b (
    .clk     (core_clk),
    .rd_en   (macro_rd_en[0][0][1]),
    .rd_addr (macro_rd_addr[0][0][1]),
    .rd_data (macro_rd_data[0][0][1]),
    .wr_en   (macro_wr_en[0][0][1]),
    .wr_addr (macro_wr_addr[0][0][1]),
    .wr_data (macro_wr_data[0][0][1])
  );

  tile_ram u_tile_v0_b1_a (
    .clk     (core_clk),
    .rd_en   (macro_rd_en[0][1][0]),
    .rd_addr (macro_rd_addr[0][1][0]),
    .rd_data (macro_rd_data[0][1][0]),
    .wr_en   (macro_wr_en[0][1][0]),
    .wr_addr (macro_wr_addr[0][1][0]),
    .wr_data (macro_wr_data[0][1][0])
  );

  tile_ram u_tile_v0_b1_b (
    .clk     (core_clk),
    .rd_en   (macro_rd_en[0][1][1]),
    .rd_addr (macro_rd_addr[0][1][1]),
    .rd_data (macro_rd_data[0][1][1]),
    .wr_en   (macro_wr_en[0][1][1]),
    .wr_addr (macro_wr_addr[0][1][1]),
    .wr_data (macro_wr_data[0][1][1])
  );

  tile_ram u_tile_v1_b0_a (
    .clk     (core_clk),
    .rd_en   (macro_rd_en[1][0][0]),
    .rd_addr (macro_rd_addr[1][0][0]),
    .rd_data (macro_rd_data[1][0][0]),
    .wr_en   (macro_wr_en[1][0][0]),
    .wr_addr (macro_wr_addr[1][0][0]),
    .wr_data (macro_wr_data[1][0][0])
  );

  tile_ram u_tile_v1_b0_b (
    .clk     (core_clk),
    .rd_en   (macro_rd_en[1][0][1]),
    .rd_addr (macro_rd_addr[1][0][1]),
    .rd_data (macro_rd_data[1][0][1]),
    .wr_en   (macro_wr_en[1][0][1]),
    .wr_addr (macro_wr_addr[1][0][1]),
    .wr_data (macro_wr_data[1][0][1])
  );

  tile_ram u_tile_v1_b1_a (
    .clk     (core_clk),
    .rd_en   (macro_rd_en[1][1][0]),
    .rd_addr (macro_rd_addr[1][1][0]),
    .rd_data (macro_rd_data[1][1][0]),
    .wr_en   (macro_wr_en[1][1][0]),
    .wr_addr (macro_wr_addr[1][1][0]),
    .wr_data (macro_wr_data[1][1][0])
  );

  tile_ram u_tile_v1_b1_b (
    .clk     (core_clk),
    .rd_en   (macro_rd_en[1][1][1]),
    .rd_addr (macro_rd_addr[1][1][1]),
    .rd_data (macro_rd_data[1][1][1]),
    .wr_en   (macro_wr_en[1][1][1]),
    .wr_addr (macro_wr_addr[1][1][1]),
    .wr_data (macro_wr_data[1][1][1])
  );

endmodule
