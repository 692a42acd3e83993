// ============================================================================
// view_ilv.sv : drain gather, output FIFO and panel timing
// ============================================================================

module view_ilv
  import vse_pkg::*;
(
  input  logic                        scan_en,

  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        olink_seen,
  input  logic [SLICES-1:0]           dr_valid,
  input  logic [SLICES-1:0][DR_W-1:0] dr_data,
  input  logic [1:0]                  dr_tag,
  output logic [SLICES-1:0]           dr_credit,
  input  logic [191:0]                ocfg_set,
  input  logic                        ocfg_req,

  input  logic                        olink_clk,
  input  logic                        olink_rst_n,
  input  logic                        core_seen,
  output logic                        ocfg_ack,
  output logic [23:0]                 olink_pix0,
  output logic [23:0]                 olink_pix1,
  output logic                        olink_hsync,
  output logic                        olink_vsync,
  output logic                        olink_de
);

  localparam int PIX_W   = 24;
  localparam int ENTRY_W = 2 * PIX_W + 2;
  localparam int DEPTH   = 64;
  localparam int PTR_W   = $clog2(DEPTH);

  // ==========================================================================
  // Core side
  // ==========================================================================
  logic               fifo_write;
  logic [ENTRY_W-1:0] fifo_data;
  logic               fifo_ready;

  ilv_gather #(
    .PIX_W   (PIX_W),
    .ENTRY_W (ENTRY_W)
  ) u_gather (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .olink_seen (olink_seen),
    .dr_valid   (dr_valid),
    .dr_data    (dr_data),
    .dr_tag     (dr_tag),
    .dr_credit  (dr_credit),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .fifo_ready (fifo_ready)
  );

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  logic               fifo_read;
  logic [ENTRY_W-1:0] fifo_head;
  logic [PTR_W:0]     fifo_level;

  ilv_fifo #(
    .ENTRY_W (ENTRY_W),
    .DEPTH   (DEPTH)
  ) u_fifo (
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .olink_seen  (olink_seen),
    .write       (fifo_write),
    .write_data  (fifo_data),
    .write_ready (fifo_ready),
    .olink_clk   (olink_clk),
    .olink_rst_n (olink_rst_n),
    .read        (fifo_read),
    .head        (fifo_head),
    .level       (fifo_level)
  );

  // ==========================================================================
  // Output side
  // ==========================================================================
  logic        apply_point;
  logic        start_take;
  logic        set_pending;
  logic [11:0] pending_ahbp;
  logic [11:0] pending_avbp;
  logic [11:0] hsw;
  logic [11:0] vsh;
  logic [11:0] ahbp;
  logic [11:0] avbp;
  logic [11:0] aaw;
  logic [11:0] aah;
  logic [11:0] totalw;
  logic [11:0] totalh;
  logic        hspol;
  logic        vspol;
  logic        depol;
  logic [23:0] background;

  ilv_config u_config (
    .clk          (olink_clk),
    .rst_n        (olink_rst_n),
    .scan_en      (scan_en),
    .ocfg_set     (ocfg_set),
    .ocfg_req     (ocfg_req),
    .ocfg_ack     (ocfg_ack),
    .apply_point  (apply_point),
    .start_take   (start_take),
    .set_pending  (set_pending),
    .pending_ahbp (pending_ahbp),
    .pending_avbp (pending_avbp),
    .hsw          (hsw),
    .vsh          (vsh),
    .ahbp         (ahbp),
    .avbp         (avbp),
    .aaw          (aaw),
    .aah          (aah),
    .totalw       (totalw),
    .totalh       (totalh),
    .hspol        (hspol),
    .vspol        (vspol),
    .depol        (depol),
    .background   (background)
  );

  ilv_timing #(
    .PIX_W        (PIX_W),
    .ENTRY_W      (ENTRY_W),
    .LEVEL_W      (PTR_W + 1)
  ) u_timing (
    .clk          (olink_clk),
    .rst_n        (olink_rst_n),
    .core_seen    (core_seen),
    .hsw          (hsw),
    .vsh          (vsh),
    .ahbp         (ahbp),
    .avbp         (avbp),
    .aaw          (aaw),
    .aah          (aah),
    .totalw       (totalw),
    .totalh       (totalh),
    .hspol        (hspol),
    .vspol        (vspol),
    .depol        (depol),
    .background   (background),
    .apply_point  (apply_point),
    .start_take   (start_take),
    .set_pending  (set_pending),
    .pending_ahbp (pending_ahbp),
    .pending_avbp (pending_avbp),
    .head         (fifo_head),
    .level        (fifo_level),
    .read         (fifo_read),
    .olink_pix0   (olink_pix0),
    .olink_pix1   (olink_pix1),
    .olink_hsync  (olink_hsync),
    .olink_vsync  (olink_vsync),
    .olink_de     (olink_de)
  );

endmodule
