// ============================================================================
// reset_sync.sv : reset input synchronizer, low active
// ============================================================================

// The flops have no asynchronous clear, so assertion is seen two edges late.
// The clock runs during reset in every mode, so the delay is bounded.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage;

endmodule
