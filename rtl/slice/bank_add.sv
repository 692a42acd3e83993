// ============================================================================
// bank_add.sv : parallel-prefix adder
// ============================================================================

// Kogge-Stone carries keep the depth at log2(WIDTH) levels where a ripple
// chain would follow the bit count.
module bank_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count(input int width);
    int count;
    count = 0;
    while ((1 << count) < width) begin
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  logic [LEVELS:0][WIDTH-1:0]   generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0]             half_sum;
  logic [WIDTH-1:0]             carry;

  // Bit 0 takes the carry in as its generate.
  assign half_sum          = first ^ second;
  assign generate_bits[0]  = (first & second) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bits[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i]
                                         | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
      end else begin : g_keep
        assign generate_bits[level+1][i] = generate_bits[level][i];
      end

      if (level + 1 < LEVELS && i >= SPAN) begin : g_span
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else if (level + 1 < LEVELS) begin : g_hold
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign carry = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum   = half_sum ^ carry;

endmodule
