// ============================================================================
// slice_out.sv : view merge, interleave mask and drain credits
// ============================================================================

module slice_out
  import vse_pkg::*;
#(
  parameter int ITEM_DEPTH = 6
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [1:0]                            slice_id,

  input  logic [VIEWS_PER_SLICE-1:0]            item_valid,
  input  logic [VIEWS_PER_SLICE-1:0][23:0]      item_colour,
  input  logic [VIEWS_PER_SLICE-1:0][2:0]       item_phase,
  input  logic [VIEWS_PER_SLICE-1:0]            item_sol,
  input  logic [VIEWS_PER_SLICE-1:0]            item_sof,
  output logic                                  item_taken,

  output logic                                  dr_valid,
  output logic [DR_W-1:0]                       dr_data,
  output logic [1:0]                            dr_tag,
  input  logic                                  dr_credit
);

  localparam int PTR_W    = $clog2(ITEM_DEPTH);
  localparam int COUNT_W  = $clog2(ITEM_DEPTH + 1);
  localparam int CREDIT_W = $clog2(DR_CREDITS + 1);

  typedef struct packed {
    logic        sof;
    logic        sol;
    logic [2:0]  phase;
    logic [23:0] colour;
  } item_t;

  // --------------------------------------------------------------------------
  // Credit pin register
  // --------------------------------------------------------------------------
  logic credit_return;

  always_ff @(posedge clk) begin
    credit_return <= dr_credit;
  end

  // --------------------------------------------------------------------------
  // Item FIFO of each view
  // --------------------------------------------------------------------------
  item_t [VIEWS_PER_SLICE-1:0] head;
  logic  [VIEWS_PER_SLICE-1:0] head_valid;

  for (genvar v = 0; v < VIEWS_PER_SLICE; v++) begin : g_view
    item_t              entry [ITEM_DEPTH];
    item_t              incoming;
    logic [PTR_W-1:0]   write_ptr;
    logic [PTR_W-1:0]   read_ptr;
    logic [COUNT_W-1:0] count;

    assign incoming.sof    = item_sof[v];
    assign incoming.sol    = item_sol[v];
    assign incoming.phase  = item_phase[v];
    assign incoming.colour = item_colour[v];

    for (genvar i = 0; i < ITEM_DEPTH; i++) begin : g_entry
      logic  entry_clk;
      item_t stored;

      clock_gate u_cg (
        .clk         (clk),
        .enable      (item_valid[v] && write_ptr == PTR_W'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        if (item_valid[v]) begin
          write_ptr <= (write_ptr == PTR_W'(ITEM_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (item_taken) begin
          read_ptr <= (read_ptr == PTR_W'(ITEM_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        end
        count <= count + COUNT_W'(item_valid[v]) - COUNT_W'(item_taken);
      end
    end

    assign head[v]       = entry[read_ptr];
    assign head_valid[v] = count != '0;

    a_item_overrun : assert property (@(posedge clk) disable iff (!rst_n)
      !(item_valid[v] && count == COUNT_W'(ITEM_DEPTH)))
      else $error("slice_out: item FIFO overrun");
  end

  // --------------------------------------------------------------------------
  // Merge and drain credits
  // --------------------------------------------------------------------------
  logic [CREDIT_W-1:0] credits;

  assign item_taken = &head_valid && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(DR_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(item_taken) + CREDIT_W'(credit_return);
    end
  end

  // --------------------------------------------------------------------------
  // Interleave mask and output registers
  // --------------------------------------------------------------------------
  // Subpixel c of local view v is kept when phase + c is the global view.
  logic [DR_W-1:0] masked;

  for (genvar v = 0; v < VIEWS_PER_SLICE; v++) begin : g_mask
    for (genvar c = 0; c < 3; c++) begin : g_channel
      logic [2:0] view;

      assign view = head[v].phase + 3'(c);
      assign masked[24*v + 16 - 8*c +: 8] = (view == {slice_id, 1'(v)}) ? head[v].colour[16 - 8*c +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= item_taken;
    end
    dr_data <= masked;
    dr_tag  <= {head[0].sof, head[0].sol};
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_drain_credit : assert property (@(posedge clk) disable iff (!rst_n)
    credits <= CREDIT_W'(DR_CREDITS) && !(credit_return && credits == CREDIT_W'(DR_CREDITS)))
    else $error("slice_out: drain credits above their limit");

  for (genvar v = 1; v < VIEWS_PER_SLICE; v++) begin : g_lockstep
    a_lockstep : assert property (@(posedge clk) disable iff (!rst_n)
      !item_taken || (head[v].phase == head[0].phase && head[v].sol == head[0].sol
                      && head[v].sof == head[0].sof))
      else $error("slice_out: views merged at different positions");
  end

endmodule
