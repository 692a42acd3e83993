// ============================================================================
// reset_tree.sv : reset synchronizers and registered distribution
// ============================================================================

module reset_tree
  import vse_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              olink_clk,
  input  logic              olink_rst_n,

  output logic              fmt_rst_n,
  output logic              fmt_ready_rst_n,
  output logic              cfg_rst_n,
  output logic              split_rst_n,
  output logic              bcast_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              ilv_core_rst_n,
  output logic              cfg_olink_seen,
  output logic              ilv_olink_seen,

  output logic              ilv_olink_rst_n,
  output logic              ilv_core_seen
);

  // ==========================================================================
  // Core reset
  // ==========================================================================
  logic core_sync_n;
  logic core_trunk_n;

  reset_sync u_core_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_sync_n)
  );

  // Trunk
  // Every captured reset is held on the trunk for at least eight cycles, so
  // that credit pulses and items in flight between the units are flushed
  // before any unit leaves reset.
  logic [2:0] width_count;

  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      width_count <= '0;
    end else if (width_count != 3'd7) begin
      width_count <= width_count + 3'd1;
    end
    core_trunk_n <= core_sync_n && width_count == 3'd7;
  end

  // Unit branches
  // Each top unit sits three register levels below the trunk, as the units
  // inside a slice do (one level here and two inside the slice), so both
  // ends of every credit interface enter and leave reset on the same edge.
  // Every branch is kept as its own registers, so that placement can put
  // them next to their unit and synthesis does not merge the copies.
  (* keep *) logic [1:0] fmt_chain_n;
  (* keep *) logic [1:0] cfg_chain_n;
  (* keep *) logic [1:0] split_chain_n;
  (* keep *) logic [1:0] bcast_chain_n;
  (* keep *) logic [1:0] ilv_chain_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    fmt_chain_n <= {fmt_chain_n[0], core_trunk_n};
    fmt_rst_n   <= fmt_chain_n[1];
  end

  assign fmt_ready_rst_n = fmt_chain_n[1];

  (* keep *)
  always_ff @(posedge core_clk) begin
    cfg_chain_n <= {cfg_chain_n[0], core_trunk_n};
    cfg_rst_n   <= cfg_chain_n[1];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    split_chain_n <= {split_chain_n[0], core_trunk_n};
    split_rst_n   <= split_chain_n[1];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    bcast_chain_n <= {bcast_chain_n[0], core_trunk_n};
    bcast_rst_n   <= bcast_chain_n[1];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    ilv_chain_n    <= {ilv_chain_n[0], core_trunk_n};
    ilv_core_rst_n <= ilv_chain_n[1];
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_rst_n[s] <= core_trunk_n;
    end
  end

  // Stretch for the output side
  // The trunk's eight cycles are only two olink_clk periods, so the reset is
  // held for eight more core cycles before it crosses.
  logic [2:0] stretch_count;
  logic       core_hold_n;

  always_ff @(posedge core_clk) begin
    if (!core_trunk_n) begin
      stretch_count <= '0;
    end else if (stretch_count != 3'd7) begin
      stretch_count <= stretch_count + 3'd1;
    end
    core_hold_n <= core_trunk_n && stretch_count == 3'd7;
  end

  // ==========================================================================
  // Output-link reset
  // ==========================================================================
  logic olink_sync_n;
  logic olink_trunk_n;
  logic olink_cross_n;

  reset_sync u_olink_sync (
    .clk         (olink_clk),
    .reset_in_n  (olink_rst_n),
    .reset_out_n (olink_sync_n)
  );

  // The crossing copy sits at the same level as the unit branch, so the core
  // side sees the output-link reset only while the output side is in it.
  always_ff @(posedge olink_clk) begin
    olink_trunk_n <= olink_sync_n;
  end

  (* keep *)
  always_ff @(posedge olink_clk) begin
    ilv_olink_rst_n <= olink_trunk_n;
  end

  (* keep *)
  always_ff @(posedge olink_clk) begin
    olink_cross_n <= olink_trunk_n;
  end

  // ==========================================================================
  // Output-link reset seen by the core
  // ==========================================================================
  logic olink_seen_sync_n;
  logic olink_seen_trunk_n;

  reset_sync u_olink_seen_sync (
    .clk         (core_clk),
    .reset_in_n  (olink_cross_n),
    .reset_out_n (olink_seen_sync_n)
  );

  always_ff @(posedge core_clk) begin
    olink_seen_trunk_n <= olink_seen_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    cfg_olink_seen <= !olink_seen_trunk_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    ilv_olink_seen <= !olink_seen_trunk_n;
  end

  // ==========================================================================
  // Core reset seen by the output side
  // ==========================================================================
  logic core_seen_sync_n;
  logic core_seen_trunk_n;

  reset_sync u_core_seen_sync (
    .clk         (olink_clk),
    .reset_in_n  (core_hold_n),
    .reset_out_n (core_seen_sync_n)
  );

  always_ff @(posedge olink_clk) begin
    core_seen_trunk_n <= core_seen_sync_n;
    ilv_core_seen     <= !core_seen_trunk_n;
  end

endmodule
