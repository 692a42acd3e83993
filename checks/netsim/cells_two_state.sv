// ============================================================================
// cells_two_state.sv : scan flop, clock gate and latch models for Verilator
// ============================================================================

module netsim_scan_flop (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module netsim_clock_gate (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule

module netsim_latch_low (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (!CLK) begin
      Q <= D;
    end
  end

endmodule

module netsim_latch_high (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (CLK) begin
      Q <= D;
    end
  end

endmodule
