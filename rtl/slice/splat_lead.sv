// ============================================================================
// splat_lead.sv : lowest covered pixel of each buffer's first 64
// ============================================================================

module splat_lead (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0][1:0]       wr_en,
  input  logic [1:0][6:0]       wr_addr,
  input  logic [1:0][63:0]      wr_data,

  input  logic                  drain_buffer,
  input  logic                  drain_release,
  input  logic                  trail_ok,

  output logic                  lead_valid,
  output logic [5:0]            lead_offset,
  output logic [31:0]           lead_argb,
  output logic [15:0]           lead_depth
);

  // Every write-back leaves its pixel covered, so a write to the first 32
  // words of a bank is a candidate. A write to the recorded pixel refreshes
  // its colour and depth.
  logic [1:0]       record_valid;
  logic [1:0][5:0]  record_offset;
  logic [1:0][31:0] record_argb;
  logic [1:0][15:0] record_depth;

  for (genvar u = 0; u < 2; u++) begin : g_buffer
    logic [1:0]  candidate;
    logic        pick;
    logic [5:0]  pick_offset;
    logic [47:0] pick_data;
    logic [1:0]  below;
    logic        update;
    logic        record_clk;
    logic        held_valid;
    logic [5:0]  held_offset;
    logic [31:0] held_argb;
    logic [15:0] held_depth;

    assign candidate[0] = wr_en[0][u] & (wr_addr[0][6:5] == 2'b00);
    assign candidate[1] = wr_en[1][u] & (wr_addr[1][6:5] == 2'b00);
    assign pick         = ~candidate[0] | (candidate[1] & (wr_addr[1][4:0] < wr_addr[0][4:0]));
    assign pick_offset  = pick ? {wr_addr[1][4:0], 1'b1} : {wr_addr[0][4:0], 1'b0};
    assign pick_data    = pick ? wr_data[1][47:0] : wr_data[0][47:0];

    // Both offsets are compared with the record ahead of the pick, so that
    // the clock gate's enable is not two comparators deep.
    assign below[0]     = {wr_addr[0][4:0], 1'b0} <= held_offset;
    assign below[1]     = {wr_addr[1][4:0], 1'b1} <= held_offset;
    assign update       = (|candidate) & (~held_valid | (pick ? below[1] : below[0]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else if (drain_release && drain_buffer == 1'(u)) begin
        held_valid <= 1'b0;
      end else if (update) begin
        held_valid <= 1'b1;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      held_offset <= pick_offset;
      held_argb   <= pick_data[31:0];
      held_depth  <= pick_data[47:32];
    end

    assign record_valid[u]  = held_valid;
    assign record_offset[u] = held_offset;
    assign record_argb[u]   = held_argb;
    assign record_depth[u]  = held_depth;
  end

  // The draining tile's successor is in the other buffer.
  assign lead_valid  = trail_ok & record_valid[~drain_buffer];
  assign lead_offset = record_offset[~drain_buffer];
  assign lead_argb   = record_argb[~drain_buffer];
  assign lead_depth  = record_depth[~drain_buffer];

endmodule
