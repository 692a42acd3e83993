// ============================================================================
// salerno_vse.sv : top level of the view synthesis engine
// ============================================================================

module salerno_vse
  import vse_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic [IN_W-1:0] in_data,
  input  logic            in_valid,
  input  logic            in_sof,
  input  logic            in_eol,
  input  logic            in_cfg,
  output logic            in_ready,

  input  logic            olink_clk,
  input  logic            olink_rst_n,
  output logic [23:0]     olink_pix0,
  output logic [23:0]     olink_pix1,
  output logic            olink_hsync,
  output logic            olink_vsync,
  output logic            olink_de,

  input  logic            scan_en,
  // The chains are inserted by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]      scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic              fmt_rst_n;
  logic              fmt_ready_rst_n;
  logic              cfg_rst_n;
  logic              split_rst_n;
  logic              bcast_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              ilv_core_rst_n;
  logic              cfg_olink_seen;
  logic              ilv_olink_seen;
  logic              ilv_olink_rst_n;
  logic              ilv_core_seen;

  reset_tree u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .olink_clk       (olink_clk),
    .olink_rst_n     (olink_rst_n),
    .fmt_rst_n       (fmt_rst_n),
    .fmt_ready_rst_n (fmt_ready_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .split_rst_n     (split_rst_n),
    .bcast_rst_n     (bcast_rst_n),
    .slice_rst_n     (slice_rst_n),
    .ilv_core_rst_n  (ilv_core_rst_n),
    .cfg_olink_seen  (cfg_olink_seen),
    .ilv_olink_seen  (ilv_olink_seen),
    .ilv_olink_rst_n (ilv_olink_rst_n),
    .ilv_core_seen   (ilv_core_seen)
  );

  // ==========================================================================
  // Input link and configuration
  // ==========================================================================
  logic              fmt_valid;
  logic              fmt_ready;
  logic [FMT_W-1:0]  fmt_data;
  logic              cfg_valid;
  logic [ADDR_W-1:0] cfg_addr;
  logic [31:0]       cfg_value;
  logic [191:0]      ocfg_set;
  logic              ocfg_req;
  logic              ocfg_ack;

  in_fmt u_fmt (
    .clk       (core_clk),
    .rst_n       (fmt_rst_n),
    .ready_rst_n (fmt_ready_rst_n),
    .scan_en     (scan_en),
    .in_data     (in_data),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .in_cfg    (in_cfg),
    .in_ready  (in_ready),
    .fmt_valid (fmt_valid),
    .fmt_ready (fmt_ready),
    .fmt_data  (fmt_data),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_value (cfg_value)
  );

  cfg_dec u_cfg (
    .clk              (core_clk),
    .rst_n            (cfg_rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_value        (cfg_value),
    .olink_reset_seen (cfg_olink_seen),
    .ocfg_set         (ocfg_set),
    .ocfg_req         (ocfg_req),
    .ocfg_ack         (ocfg_ack)
  );

  // ==========================================================================
  // Layer splitter and broadcast
  // ==========================================================================
  logic                   split_valid;
  logic                   split_ready;
  logic [BC_W-1:0]        split_data;
  logic [1:0]             pair_valid;
  logic [1:0][BC_W-1:0]   pair_data;
  logic [SLICES-1:0]      bc_credit;

  layer_split u_split (
    .clk         (core_clk),
    .rst_n       (split_rst_n),
    .scan_en     (scan_en),
    .fmt_valid   (fmt_valid),
    .fmt_ready   (fmt_ready),
    .fmt_data    (fmt_data),
    .split_valid (split_valid),
    .split_ready (split_ready),
    .split_data  (split_data)
  );

  bcast u_bcast (
    .clk         (core_clk),
    .rst_n       (bcast_rst_n),
    .scan_en     (scan_en),
    .split_valid (split_valid),
    .split_ready (split_ready),
    .split_data  (split_data),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .bc_credit   (bc_credit)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  // Every slice tags its drain alike, so the tags of slices 1 to 3 and the
  // slice scan outputs are left open.
  logic [SLICES-1:0]           dr_valid;
  logic [SLICES-1:0][DR_W-1:0] dr_data;
  logic [1:0]                  dr_tag;
  logic [SLICES-1:0]           dr_credit;

  /* verilator lint_off PINCONNECTEMPTY */
  slice u_slice0 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[0]),
    .slice_id  (2'd0),
    .bc_valid  (pair_valid[0]),
    .bc_data   (pair_data[0]),
    .bc_credit (bc_credit[0]),
    .dr_valid  (dr_valid[0]),
    .dr_data   (dr_data[0]),
    .dr_tag    (dr_tag),
    .dr_credit (dr_credit[0]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  slice u_slice1 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[1]),
    .slice_id  (2'd1),
    .bc_valid  (pair_valid[0]),
    .bc_data   (pair_data[0]),
    .bc_credit (bc_credit[1]),
    .dr_valid  (dr_valid[1]),
    .dr_data   (dr_data[1]),
    .dr_tag    (),
    .dr_credit (dr_credit[1]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  slice u_slice2 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[2]),
    .slice_id  (2'd2),
    .bc_valid  (pair_valid[1]),
    .bc_data   (pair_data[1]),
    .bc_credit (bc_credit[2]),
    .dr_valid  (dr_valid[2]),
    .dr_data   (dr_data[2]),
    .dr_tag    (),
    .dr_credit (dr_credit[2]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  slice u_slice3 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[3]),
    .slice_id  (2'd3),
    .bc_valid  (pair_valid[1]),
    .bc_data   (pair_data[1]),
    .bc_credit (bc_credit[3]),
    .dr_valid  (dr_valid[3]),
    .dr_data   (dr_data[3]),
    .dr_tag    (),
    .dr_credit (dr_credit[3]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // View interleaver and output link
  // ==========================================================================
  view_ilv u_ilv (
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (ilv_core_rst_n),
    .olink_seen  (ilv_olink_seen),
    .dr_valid    (dr_valid),
    .dr_data     (dr_data),
    .dr_tag      (dr_tag),
    .dr_credit   (dr_credit),
    .ocfg_set    (ocfg_set),
    .ocfg_req    (ocfg_req),
    .olink_clk   (olink_clk),
    .olink_rst_n (ilv_olink_rst_n),
    .core_seen   (ilv_core_seen),
    .ocfg_ack    (ocfg_ack),
    .olink_pix0  (olink_pix0),
    .olink_pix1  (olink_pix1),
    .olink_hsync (olink_hsync),
    .olink_vsync (olink_vsync),
    .olink_de    (olink_de)
  );

endmodule
