// ============================================================================
// bank_csa.sv : carry-save reduction of rows to two
// ============================================================================

// The carry out of the top bit is dropped, so sum + carry equals the total
// modulo 2^WIDTH. Two's complement rows therefore add correctly, and
// non-negative rows whose total fits WIDTH bits add exactly.
module bank_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  if (ROWS == 2) begin : g_done

    assign sum   = rows[0];
    assign carry = rows[1];

  end else begin : g_level

    localparam int ADDERS = ROWS / 3;
    localparam int PASSED = ROWS % 3;
    localparam int NEXT   = 2 * ADDERS + PASSED;

    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    // full adders, three rows to two
    for (genvar a = 0; a < ADDERS; a++) begin : g_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first               = rows[3*a];
      assign second              = rows[3*a+1];
      assign third               = rows[3*a+2];
      assign majority            = (first[WIDTH-2:0] & second[WIDTH-2:0])
                                 | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                 | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign next_rows[2*a]      = first ^ second ^ third;
      assign next_rows[2*a+1]    = {majority, 1'b0};
    end

    // rows left over at this level
    for (genvar r = 0; r < PASSED; r++) begin : g_pass
      assign next_rows[2*ADDERS+r] = rows[3*ADDERS+r];
    end

    bank_csa #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );

  end

endmodule
