// ============================================================================
// ilv_timing.sv : panel timing generator, holds and output registers
// ============================================================================

module ilv_timing
  import vse_pkg::*;
#(
  parameter int PIX_W   = 24,
  parameter int ENTRY_W = 2 * PIX_W + 2,
  parameter int LEVEL_W = 7
)
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_seen,

  input  logic [11:0]        hsw,
  input  logic [11:0]        vsh,
  input  logic [11:0]        ahbp,
  input  logic [11:0]        avbp,
  input  logic [11:0]        aaw,
  input  logic [11:0]        aah,
  input  logic [11:0]        totalw,
  input  logic [11:0]        totalh,
  input  logic               hspol,
  input  logic               vspol,
  input  logic               depol,
  input  logic [PIX_W-1:0]   background,
  output logic               apply_point,
  output logic               start_take,
  input  logic               set_pending,
  input  logic [11:0]        pending_ahbp,
  input  logic [11:0]        pending_avbp,

  input  logic [ENTRY_W-1:0] head,
  input  logic [LEVEL_W-1:0] level,
  output logic               read,

  output logic [PIX_W-1:0]   olink_pix0,
  output logic [PIX_W-1:0]   olink_pix1,
  output logic               olink_hsync,
  output logic               olink_vsync,
  output logic               olink_de
);

  // Start level in entries of two pixels
  localparam int START_ENTRIES = START_LEVEL / 2;

  // ==========================================================================
  // FIFO head
  // ==========================================================================
  logic               head_valid;
  logic               head_sof;
  logic               head_sol;
  logic [PIX_W-1:0]   head_pix0;
  logic [PIX_W-1:0]   head_pix1;
  logic [11:0]        line_width;
  logic [LEVEL_W-1:0] line_level;
  logic               start_ready;
  logic               line_ready;

  assign head_valid = level != '0;
  assign head_pix0  = head[2*PIX_W+1 -: PIX_W];
  assign head_pix1  = head[PIX_W+1 -: PIX_W];
  assign head_sof   = head[1];
  assign head_sol   = head[0];

  // A line shorter than the start level must be present in full. The start
  // hold takes the same bound, because a frame of fewer pixels than the start
  // level would otherwise wait for the next frame.
  assign line_width = aaw - ahbp;

  assign line_level = line_width >= 12'(START_ENTRIES) ? LEVEL_W'(START_ENTRIES)
                                                       : LEVEL_W'(line_width);

  assign start_ready = head_valid && head_sof && level >= line_level;
  assign line_ready  = head_valid && (head_sof || (head_sol && level >= line_level));

  // ==========================================================================
  // Position
  // ==========================================================================
  logic [11:0] h_count;
  logic [11:0] v_count;
  logic        h_last;
  logic        v_last;
  logic        active_line;
  logic        first_line;
  logic        at_start;
  logic        at_line;

  assign h_last      = h_count >= totalw;
  assign v_last      = v_count >= totalh;
  assign active_line = v_count > avbp && v_count <= aah;
  assign first_line  = v_count == avbp + 12'd1;
  assign at_line     = h_count == ahbp && active_line;
  assign at_start    = at_line && first_line;

  // ==========================================================================
  // Holds
  // ==========================================================================
  // No hold is made during a core reset, or in a frame that did not pass the
  // start hold, to avoid stopping the panel while the FIFO is being flushed.
  logic frame_locked;
  logic line_underrun;
  logic hold_start;
  logic hold_line;
  logic hold;
  logic discard;

  assign hold_start = at_start && !core_seen && !start_ready;
  assign hold_line  = at_line && !first_line && frame_locked && !core_seen && !line_ready;
  assign hold       = hold_start || hold_line;
  assign discard    = head_valid &&
                      ((hold_start && !head_sof) || (hold_line && !head_sol && !head_sof));

  // A set waiting at the start position is applied one clock later, with
  // the counters loaded from its start position on the same edge, so the
  // hold is judged on the new set. The counters stand still meanwhile, and
  // the outputs are inactive there. The register keeps the counter compares
  // out of the path to the active set's clock gate.
  logic start_point;

  assign start_point = at_start && !core_seen && set_pending && !start_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_take <= 1'b0;
    end else begin
      start_take <= start_point;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_seen) begin
      frame_locked <= 1'b0;
    end else if (at_start && !hold) begin
      frame_locked <= 1'b1;
    end
  end

  // A later line whose head is a frame start is sent as an underrun. So is
  // the rest of a frame cut by a core reset, because the pixels that follow
  // the reset belong to the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n || core_seen) begin
      line_underrun <= 1'b1;
    end else if (at_line && !hold) begin
      line_underrun <= !first_line && (!frame_locked || head_sof);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_count <= '0;
      v_count <= '0;
    end else if (start_take) begin
      h_count <= pending_ahbp;
      v_count <= pending_avbp + 12'd1;
    end else if (!hold && !start_point) begin
      if (h_last) begin
        h_count <= '0;
        v_count <= v_last ? '0 : v_count + 12'd1;
      end else begin
        h_count <= h_count + 12'd1;
      end
    end
  end

  assign apply_point = h_last && v_count == aah && !hold;

  // ==========================================================================
  // Output registers
  // ==========================================================================
  logic hsync_active;
  logic vsync_active;
  logic de_active;
  logic show_head;
  logic show_background;
  logic frame_first;

  // A frame-start entry is read only at the first clock of its frame.
  assign frame_first     = first_line && h_count == ahbp + 12'd1;
  assign hsync_active    = h_count <= hsw && !hold;
  assign vsync_active    = v_count <= vsh && !hold;
  assign de_active       = h_count > ahbp && h_count <= aaw && active_line && !hold;
  assign show_head       = de_active && !line_underrun && !core_seen && head_valid &&
                           !(head_sof && !frame_first);
  assign show_background = de_active && !show_head;
  assign read            = show_head || discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      olink_hsync <= !RESET_GCR[31];
      olink_vsync <= !RESET_GCR[30];
      olink_de    <= !RESET_GCR[29];
      olink_pix0  <= '0;
      olink_pix1  <= '0;
    end else begin
      olink_hsync <= hsync_active ~^ hspol;
      olink_vsync <= vsync_active ~^ vspol;
      olink_de    <= de_active ~^ depol;
      olink_pix0  <= ({PIX_W{show_head}} & head_pix0) | ({PIX_W{show_background}} & background);
      olink_pix1  <= ({PIX_W{show_head}} & head_pix1) | ({PIX_W{show_background}} & background);
    end
  end

endmodule
