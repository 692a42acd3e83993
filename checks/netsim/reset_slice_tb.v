// ============================================================================
// reset_slice_tb.v : four-state reset bench of the slice netlist
// ============================================================================

`timescale 1ps/1ps

module reset_slice_tb;

  // Timing
  // The slice reset is one core cycle long, the shortest that a reset pin of
  // the top may be held, and reaches the slice logic two edges later.
  localparam integer CORE_HALF    = 421;
  localparam integer RESET_CYCLES = 1;
  localparam integer LATENCY      = 2;
  localparam integer WINDOW       = 300;

  reg          core_clk;
  reg          rst_n;
  wire         bc_credit;
  wire         dr_valid;
  wire [47:0]  dr_data;
  wire [1:0]   dr_tag;
  wire [1:0]   scan_out;

  slice dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .slice_id  (2'd0),
    .bc_valid  (1'b0),
    .bc_data   (112'd0),
    .bc_credit (bc_credit),
    .dr_valid  (dr_valid),
    .dr_data   (dr_data),
    .dr_tag    (dr_tag),
    .dr_credit (1'b0),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  `include "probes.vh"
  `include "probe_tasks.vh"

  // Clock starts after time 0, so that every cell sees its first edge.
  initial begin
    #1;
    core_clk = 1'b0;
    forever begin
      #CORE_HALF;
      core_clk = ~core_clk;
    end
  end

  integer cycle;

  initial begin
    rst_n = 1'b0;
    #1;
    @(negedge core_clk);
    probe_start = probe_value;
    repeat (RESET_CYCLES - 1) @(negedge core_clk);
    rst_n = 1'b1;
    for (cycle = 1; cycle <= LATENCY + WINDOW; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle >= LATENCY) begin
        sample_probes(cycle);
      end
    end
    report_probes(LATENCY, LATENCY + WINDOW);
    $finish;
  end

endmodule
