// ============================================================================
// ilv_gather.sv : drain gather buffers, view merge and pixel pairing
// ============================================================================

module ilv_gather
  import vse_pkg::*;
#(
  parameter int PIX_W   = 24,
  parameter int ENTRY_W = 2 * PIX_W + 2
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        olink_seen,

  input  logic [SLICES-1:0]           dr_valid,
  input  logic [SLICES-1:0][DR_W-1:0] dr_data,
  input  logic [1:0]                  dr_tag,
  output logic [SLICES-1:0]           dr_credit,

  output logic                        fifo_write,
  output logic [ENTRY_W-1:0]          fifo_data,
  input  logic                        fifo_ready
);

  localparam int DEPTH = DR_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  // ==========================================================================
  // Gather buffers
  // ==========================================================================
  // Each slice has its own write pointer. All four are read together, so
  // they share one read pointer. The views of a slice are merged on entry.
  logic [PTR_W:0]                    read_ptr;
  logic [SLICES-1:0][PTR_W:0]        write_ptr;
  logic [SLICES-1:0]                 slice_ready;
  logic [SLICES-1:0][PIX_W-1:0]      head_pix;
  logic [DEPTH-1:0][1:0]             tag_word;
  logic [1:0]                        head_tag;
  logic                              pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [PIX_W-1:0]            view_pix;
    logic [DEPTH-1:0][PIX_W-1:0] word;

    always_comb begin
      view_pix = '0;
      for (int v = 0; v < VIEWS_PER_SLICE; v++) begin
        view_pix = view_pix | dr_data[s][PIX_W*v +: PIX_W];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[s] <= '0;
      end else if (dr_valid[s]) begin
        write_ptr[s] <= write_ptr[s] + 1'b1;
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             entry_write;
      logic             entry_clk;
      logic [PIX_W-1:0] entry_pix;

      assign entry_write = dr_valid[s] && write_ptr[s][PTR_W-1:0] == e;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_pix <= view_pix;
      end

      assign word[e] = entry_pix;

      // Tags from slice 0 only, since every slice tags its drain alike
      if (s == 0) begin : g_tag
        logic [1:0] entry_tag;

        always_ff @(posedge entry_clk) begin
          entry_tag <= dr_tag;
        end

        assign tag_word[e] = entry_tag;
      end
    end

    assign slice_ready[s] = write_ptr[s] != read_ptr;
    assign head_pix[s]    = word[read_ptr[PTR_W-1:0]];

    // Credit return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dr_credit[s] <= 1'b0;
      end else begin
        dr_credit[s] <= pop;
      end
    end

    // A slice never sends beyond its credits
    a_credit : assert property (@(posedge clk) disable iff (!rst_n)
      !dr_valid[s] || write_ptr[s] != {~read_ptr[PTR_W], read_ptr[PTR_W-1:0]});
  end

  assign head_tag = tag_word[read_ptr[PTR_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (pop) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  // ==========================================================================
  // View merge
  // ==========================================================================
  logic [PIX_W-1:0] merge_pix;
  logic             merge_clk;
  logic             merged_valid;
  logic [PIX_W-1:0] merged_pix;
  logic             merged_sof;
  logic             merged_sol;

  always_comb begin
    merge_pix = '0;
    for (int s = 0; s < SLICES; s++) begin
      merge_pix = merge_pix | head_pix[s];
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged_pix <= merge_pix;
    merged_sof <= head_tag[DR_TAG_SOF];
    merged_sol <= head_tag[DR_TAG_SOL];
  end

  // ==========================================================================
  // Discard and pairing
  // ==========================================================================
  // After an output-link reset every pixel is dropped until one carries the
  // frame-start tag. A line-start pixel always opens a new pair.
  logic             discard;
  logic             pair_full;
  logic             pair_clk;
  logic [PIX_W-1:0] pair_pix;
  logic             pair_sof;
  logic             pair_sol;
  logic             drop;
  logic             take_even;
  logic             take_odd;
  logic             consume;

  assign drop      = merged_valid && (olink_seen || (discard && !merged_sof));
  assign take_even = merged_valid && !drop && (merged_sol || !pair_full);
  assign take_odd  = merged_valid && !drop && !merged_sol && pair_full;
  assign consume   = drop || take_even || (take_odd && fifo_ready);
  assign pop       = (&slice_ready) && (!merged_valid || consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else if (pop) begin
      merged_valid <= 1'b1;
    end else if (consume) begin
      merged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
    end else if (olink_seen) begin
      discard <= 1'b1;
    end else if (take_even && merged_sof) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || olink_seen) begin
      pair_full <= 1'b0;
    end else if (take_even) begin
      pair_full <= 1'b1;
    end else if (fifo_write) begin
      pair_full <= 1'b0;
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (take_even),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_pix <= merged_pix;
    pair_sof <= merged_sof;
    pair_sol <= merged_sol;
  end

  // ==========================================================================
  // FIFO write
  // ==========================================================================
  assign fifo_write = take_odd && fifo_ready;
  assign fifo_data  = {pair_pix, merged_pix, pair_sof, pair_sol};

endmodule
