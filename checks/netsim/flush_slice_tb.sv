// ============================================================================
// flush_slice_tb.sv : scan flush bench of the slice netlist
// ============================================================================

module flush_slice_tb;

  import scan_chains_pkg::*;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  slice dut (
    .core_clk  (clk),
    .rst_n     (1'b1),
    .slice_id  (2'd0),
    .bc_valid  (1'b0),
    .bc_data   ('0),
    .bc_credit (),
    .dr_valid  (),
    .dr_data   (),
    .dr_tag    (),
    .dr_credit (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shifter shifter (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
