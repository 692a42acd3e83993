// ============================================================================
// cells_four_state.v : scan flop, clock gate and latch models for Icarus
// ============================================================================

// An edge from or to X keeps the state only where the new value equals it,
// as in the kit's flop table.
module netsim_scan_flop (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  reg  QN;
  reg  last_clk;
  wire next_qn = ~(SE ? SI : D);

  always @(CLK) begin
    if (last_clk === 1'b0 && CLK === 1'b1) begin
      QN <= next_qn;
    end else if (CLK === 1'bx || CLK === 1'bz || (last_clk !== 1'b1 && last_clk !== 1'b0 && CLK === 1'b1)) begin
      QN <= (QN === next_qn) ? QN : 1'bx;
    end
    last_clk = CLK;
  end

endmodule

// The kit's clock gate keeps its enable in a UDP latch, which Verilator does
// not read, so both runs use a model of their own. The latch is open while
// CLK is low, and an unknown CLK spoils it unless the enable equals what it
// holds.
module netsim_clock_gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  and (GCLK, CLK, enable_latch);

endmodule

module netsim_latch_low (Q, D, CLK);
  output Q;
  input  D, CLK;

  reg Q;

  always @(CLK or D) begin
    if (CLK === 1'b0) begin
      Q <= D;
    end else if (CLK !== 1'b1 && Q !== D) begin
      Q <= 1'bx;
    end
  end

endmodule

module netsim_latch_high (Q, D, CLK);
  output Q;
  input  D, CLK;

  reg Q;

  always @(CLK or D) begin
    if (CLK === 1'b1) begin
      Q <= D;
    end else if (CLK !== 1'b0 && Q !== D) begin
      Q <= 1'bx;
    end
  end

endmodule
