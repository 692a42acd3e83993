// ============================================================================
// tb_input_check.sv : input link reset rules and accepted words
// ============================================================================

module tb_input_check (
    input  logic   core_clk,
    input  logic   core_rst_n,
    input  logic   in_valid,
    input  logic   in_ready,
    output longint accepted,
    output logic   failed
);

    // Core cycles into a reset by which in_ready must be low. The reset is
    // synchronized and passes a registered tree before it reaches in_ready.
    localparam int RESET_SETTLE = 8;

    int   reset_cycles;
    logic after_reset;

    initial begin
        failed       = 1'b0;
        accepted     = 0;
        reset_cycles = 0;
        after_reset  = 1'b0;
    end

    task automatic bench_fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s", message);
            $finish;
        end
    endtask

    // ========================================================================
    // Reset rules
    // ========================================================================

    // sampled before the rising edge that the values apply to
    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            reset_cycles++;
            after_reset = 1'b1;
            if (in_valid && in_ready)
                bench_fail($sformatf("word accepted in cycle %0d of a core reset", reset_cycles));
            else if (reset_cycles >= RESET_SETTLE && in_ready)
                bench_fail($sformatf("in_ready high in cycle %0d of a core reset", reset_cycles));
        end else begin
            // A reset shorter than the margin can end before in_ready falls,
            // so its cycles are counted on and in_ready is checked in cycle
            // RESET_SETTLE instead of the first cycle after it.
            if (after_reset) begin
                reset_cycles++;
                if (reset_cycles >= RESET_SETTLE) begin
                    if (in_ready)
                        bench_fail($sformatf("in_ready high in cycle %0d after a core reset started",
                                             reset_cycles));
                    after_reset = 1'b0;
                end
            end
            if (!after_reset)
                reset_cycles = 0;

            if (in_valid && in_ready)
                accepted++;
        end
    end

endmodule
