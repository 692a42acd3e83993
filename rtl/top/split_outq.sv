// ============================================================================
// split_outq.sv : splitter output queue and spine register
// ============================================================================

module split_outq
  import vse_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            item_valid,
  input  logic [BC_W-1:0] item_data,

  output logic            split_valid,
  input  logic            split_ready,
  output logic [BC_W-1:0] split_data,

  output logic            item_taken
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [BC_W-1:0]    entry [DEPTH];
  logic [PTR_W-1:0]   write_pointer;
  logic [PTR_W-1:0]   read_pointer;
  logic [COUNT_W-1:0] count;
  logic               spine_load;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic            entry_write;
    logic            entry_clk;
    logic [BC_W-1:0] entry_data;

    assign entry_write = item_valid & (write_pointer == i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= item_data;
    end

    assign entry[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (item_valid) begin
        write_pointer <= (write_pointer == PTR_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (spine_load) begin
        read_pointer <= (read_pointer == PTR_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      count <= count + COUNT_W'(item_valid) - COUNT_W'(spine_load);
    end
  end

  // ==========================================================================
  // Spine register
  // ==========================================================================

  logic spine_clk;

  assign spine_load = (count != '0) & (~split_valid | split_ready);
  assign item_taken = split_valid & split_ready;

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (spine_load),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  logic [BC_W-1:0] head;

  assign head = entry[read_pointer];

  // The background fields are cleared here, off the edge test path. They
  // are zero in a configuration item, whose bit 63 is low.
  always_ff @(posedge spine_clk) begin
    split_data <= {head[BC_W-1:BC_BG_ARGB_LSB] & {(BC_W - BC_BG_ARGB_LSB){head[BC_BG_VALID]}}, head[BC_BG_VALID:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (spine_load) begin
      split_valid <= 1'b1;
    end else if (split_ready) begin
      split_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(item_valid && (count == COUNT_W'(DEPTH)) && !spine_load));

endmodule
