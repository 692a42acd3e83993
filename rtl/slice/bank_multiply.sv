// ============================================================================
// bank_multiply.sv : unsigned product from carry-save rows
// ============================================================================

module bank_multiply #(
  parameter int WIDTH_A = 8,
  parameter int WIDTH_B = 8
) (
  input  logic [WIDTH_A-1:0]         multiplicand,
  input  logic [WIDTH_B-1:0]         multiplier,
  output logic [WIDTH_A+WIDTH_B-1:0] product
);

  localparam int WIDTH = WIDTH_A + WIDTH_B;

  logic [WIDTH_B-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]              sum;
  logic [WIDTH-1:0]              carry;

  for (genvar i = 0; i < WIDTH_B; i++) begin : g_row
    assign rows[i] = WIDTH'(multiplicand & {WIDTH_A{multiplier[i]}}) << i;
  end

  bank_csa #(
    .ROWS  (WIDTH_B),
    .WIDTH (WIDTH)
  ) u_csa (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  bank_add #(
    .WIDTH (WIDTH)
  ) u_add (
    .first    (sum),
    .second   (carry),
    .carry_in (1'b0),
    .sum      (product)
  );

endmodule
