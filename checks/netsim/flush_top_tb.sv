// ============================================================================
// flush_top_tb.sv : scan flush bench of the top netlist with its slices
// ============================================================================

// In shift mode the tester drives one scan clock on both clock ports.
module flush_top_tb;

  import scan_chains_pkg::*;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  salerno_vse dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .in_data     ('0),
    .in_valid    (1'b0),
    .in_sof      (1'b0),
    .in_eol      (1'b0),
    .in_cfg      (1'b0),
    .in_ready    (),
    .olink_clk   (clk),
    .olink_rst_n (1'b1),
    .olink_pix0  (),
    .olink_pix1  (),
    .olink_hsync (),
    .olink_vsync (),
    .olink_de    (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter shifter (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
