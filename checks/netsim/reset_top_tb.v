// ============================================================================
// reset_top_tb.v : four-state reset bench of the top netlist with its slices
// ============================================================================

`timescale 1ps/1ps

module reset_top_tb;

  // Timing
  // Both resets are held together for the power-up time of the interface
  // specification, 64 core cycles and 16 output-link cycles, and reach
  // their logic at the fourth edge of their clock. With one cycle each, as
  // allowed later in operation, the netlist's output side stays unknown
  // from an unknown start. The window counts core cycles from the later of
  // the two.
  localparam integer CORE_HALF     = 421;
  localparam integer OLINK_HALF    = 1684;
  localparam integer CORE_RESET    = 64;
  localparam integer OLINK_RESET   = 16;
  localparam integer CORE_LATENCY  = 4;
  localparam integer OLINK_LATENCY = 4;
  localparam integer WINDOW        = 300;

  reg          core_clk;
  reg          olink_clk;
  reg          core_rst_n;
  reg          olink_rst_n;
  wire         in_ready;
  wire [23:0]  olink_pix0;
  wire [23:0]  olink_pix1;
  wire         olink_hsync;
  wire         olink_vsync;
  wire         olink_de;
  wire [7:0]   scan_out;

  salerno_vse dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_data     (48'd0),
    .in_valid    (1'b0),
    .in_sof      (1'b0),
    .in_eol      (1'b0),
    .in_cfg      (1'b0),
    .in_ready    (in_ready),
    .olink_clk   (olink_clk),
    .olink_rst_n (olink_rst_n),
    .olink_pix0  (olink_pix0),
    .olink_pix1  (olink_pix1),
    .olink_hsync (olink_hsync),
    .olink_vsync (olink_vsync),
    .olink_de    (olink_de),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  `include "probes.vh"
  `include "probe_tasks.vh"

  // Clocks start after time 0, so that every cell sees its first edge.
  initial begin
    #1;
    core_clk = 1'b0;
    forever begin
      #CORE_HALF;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1;
    olink_clk = 1'b0;
    forever begin
      #OLINK_HALF;
      olink_clk = ~olink_clk;
    end
  end

  // Resets
  reg     checking;
  integer cycle;
  integer first;

  initial begin
    core_rst_n = 1'b0;
    #1;
    @(negedge core_clk);
    probe_start = probe_value;
    repeat (CORE_RESET - 1) @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    checking    = 1'b0;
    olink_rst_n = 1'b0;
    #1;
    repeat (OLINK_RESET) @(negedge olink_clk);
    olink_rst_n = 1'b1;
    repeat (OLINK_LATENCY) @(posedge olink_clk);
    checking = 1'b1;
  end

  // Check
  initial begin
    first = -1;
    #1;
    repeat (CORE_RESET) @(negedge core_clk);
    repeat (CORE_LATENCY) @(posedge core_clk);
    for (cycle = CORE_LATENCY; cycle < 2 * WINDOW && (first < 0 || cycle < first + WINDOW); cycle = cycle + 1) begin
      @(negedge core_clk);
      if (checking) begin
        if (first < 0) begin
          first = cycle;
        end
        sample_probes(cycle);
      end
    end
    if (first < 0) begin
      $display("the output-link reset never reached its logic");
      $finish;
    end
    report_probes(first, cycle - 1);
    $finish;
  end

endmodule
