// ============================================================================
// drain_ctrl.sv : drain sequencing, buffer ownership and tile clear
// ============================================================================

module drain_ctrl
  import vse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       drain_start,
  input  logic                       drain_buffer,
  input  logic [7:0]                 drain_last,
  input  logic                       drain_first_tile,
  input  logic                       drain_last_tile,
  input  logic                       drain_sof,
  input  logic [2:0]                 drain_line,
  input  logic [X_W-1:0]             drain_x0,
  input  logic [23:0]                drain_bccr,
  input  logic [2:0]                 drain_slant,
  input  logic [2:0]                 drain_offset,
  output logic                       drain_release,
  output logic                       clear_busy,

  output logic [1:0]                 drain_owns,
  output logic [6:0]                 clear_addr,

  output logic                       tile_start,
  output logic                       tile_buffer,
  output logic [7:0]                 tile_last,
  output logic                       tile_first,
  output logic                       tile_final,
  output logic                       tile_sol,
  output logic                       tile_sof,
  output logic [2:0]                 tile_phase,
  output logic [23:0]                tile_background,
  input  logic [VIEWS_PER_SLICE-1:0] view_busy
);

  // --------------------------------------------------------------------------
  // Tile parameters
  // --------------------------------------------------------------------------
  // Panel pixel x of tile pixel i has mask phase tile_phase + 3i.
  logic [2:0] start_phase;
  logic       tile_clk;

  assign start_phase = 3'(3 * drain_x0[2:0]) + drain_offset + 3'(drain_line * drain_slant);

  clock_gate u_cg_tile (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_buffer     <= drain_buffer;
    tile_last       <= drain_last;
    tile_first      <= drain_first_tile;
    tile_final      <= drain_last_tile;
    tile_sol        <= drain_x0 == '0;
    tile_sof        <= drain_sof;
    tile_phase      <= start_phase;
    tile_background <= drain_bccr;
  end

  // --------------------------------------------------------------------------
  // Drain state
  // --------------------------------------------------------------------------
  logic active;
  logic release_now;
  logic active_next;
  logic buffer_next;

  assign release_now = active && !tile_start && view_busy == '0;
  assign active_next = drain_start || (active && !release_now);
  assign buffer_next = drain_start ? drain_buffer : tile_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      tile_start    <= 1'b0;
      drain_release <= 1'b0;
    end else begin
      active        <= active_next;
      tile_start    <= drain_start;
      drain_release <= release_now;
    end
  end

  // --------------------------------------------------------------------------
  // Post-reset clear
  // --------------------------------------------------------------------------
  logic clear_next;

  assign clear_next = clear_busy && clear_addr != 7'(TILE_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else begin
      clear_busy <= clear_next;
      clear_addr <= clear_addr + 7'(clear_busy);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer ownership
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_owns <= 2'b11;
    end else begin
      drain_owns[0] <= clear_next || (active_next && !buffer_next);
      drain_owns[1] <= clear_next || (active_next && buffer_next);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_one_drain : assert property (@(posedge clk) disable iff (!rst_n)
    !drain_start || (!active && !clear_busy))
    else $error("drain_ctrl: drain start while a drain or the clear runs");

endmodule
