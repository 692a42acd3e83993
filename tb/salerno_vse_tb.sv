// ============================================================================
// salerno_vse_tb.sv : self-checking top-level testbench
// ============================================================================

module salerno_vse_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int STIM_WORDS = 32768;

    localparam int POWER_ON_CORE_CYCLES  = 64;
    localparam int POWER_ON_OLINK_CYCLES = 16;
    localparam int RESET_SETTLE_CYCLES   = 32;

    // Must match the settle time of the input check. A word is offered from
    // this cycle of a core reset on, so that accepting it would be caught.
    localparam int RESET_SETTLE = 8;

    localparam int WATCHDOG_BASE = 20000;

    localparam logic [3:0] OP_WORD   = 4'h0;
    localparam logic [3:0] OP_LINE   = 4'h1;
    localparam logic [3:0] OP_IDLE   = 4'h2;
    localparam logic [3:0] OP_CORE   = 4'h3;
    localparam logic [3:0] OP_OLINK  = 4'h4;
    localparam logic [3:0] OP_PERIOD = 4'h5;
    localparam logic [3:0] OP_WAIT   = 4'h6;
    localparam logic [3:0] OP_SLOT   = 4'h7;
    localparam logic [3:0] OP_END    = 4'hF;

    localparam logic [63:0] UNFILLED = 64'hE000_0000_0000_0000;

    // ========================================================================
    // Clocks
    // ========================================================================

    real  core_period_ns;
    real  olink_period_ns;
    logic core_clk;
    logic olink_clk;

    // The output-link clock starts a third of a core period late so that,
    // at the default periods, its edges never meet the core edges.
    initial begin
        core_period_ns = 0.874;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        olink_period_ns = 4.0 * core_period_ns;
        core_clk  = 1'b0;
        olink_clk = 1'b0;

        fork
            forever begin
                #(core_period_ns / 2.0);
                core_clk = ~core_clk;
            end
            begin
                #(core_period_ns / 3.0);
                forever begin
                    olink_clk = ~olink_clk;
                    #(olink_period_ns / 2.0);
                end
            end
        join_none
    end

    // ========================================================================
    // Design
    // ========================================================================

    logic        core_rst_n;
    logic [47:0] in_data;
    logic        in_valid;
    logic        in_sof;
    logic        in_eol;
    logic        in_cfg;
    logic        in_ready;
    logic        olink_rst_n;
    logic [23:0] olink_pix0;
    logic [23:0] olink_pix1;
    logic        olink_hsync;
    logic        olink_vsync;
    logic        olink_de;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    salerno_vse dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .in_data     (in_data),
        .in_valid    (in_valid),
        .in_sof      (in_sof),
        .in_eol      (in_eol),
        .in_cfg      (in_cfg),
        .in_ready    (in_ready),
        .olink_clk   (olink_clk),
        .olink_rst_n (olink_rst_n),
        .olink_pix0  (olink_pix0),
        .olink_pix1  (olink_pix1),
        .olink_hsync (olink_hsync),
        .olink_vsync (olink_vsync),
        .olink_de    (olink_de),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Checkers
    // ========================================================================

    longint accepted;
    logic   input_failed;
    int     frames_checked;
    longint pixels_checked;
    logic   expect_done;
    longint output_progress;
    longint blanking_clocks;
    logic   output_failed;

    tb_input_check u_input_check (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .accepted     (accepted),
        .failed       (input_failed)
    );

    tb_olink_check u_olink_check (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .in_data         (in_data),
        .in_valid        (in_valid),
        .in_cfg          (in_cfg),
        .in_ready        (in_ready),
        .olink_clk       (olink_clk),
        .olink_rst_n     (olink_rst_n),
        .olink_pix0      (olink_pix0),
        .olink_pix1      (olink_pix1),
        .olink_hsync     (olink_hsync),
        .olink_vsync     (olink_vsync),
        .olink_de        (olink_de),
        .frames_checked  (frames_checked),
        .pixels_checked  (pixels_checked),
        .expect_done     (expect_done),
        .progress        (output_progress),
        .blanking_clocks (blanking_clocks),
        .failed          (output_failed)
    );

    logic bench_failed;

    task automatic bench_fail(input string message);
        if (!bench_failed) begin
            bench_failed = 1'b1;
            $display("BENCH FAIL %s", message);
            $finish;
        end
    endtask

    // ========================================================================
    // Output-link reset
    // ========================================================================

    int olink_reset_request;

    initial begin
        olink_rst_n         = 1'b0;
        olink_reset_request = POWER_ON_OLINK_CYCLES;
        forever begin
            @(negedge olink_clk);
            if (olink_reset_request > 0) begin
                olink_rst_n = 1'b0;
                repeat (olink_reset_request) @(negedge olink_clk);
                olink_rst_n = 1'b1;
                olink_reset_request = 0;
            end
        end
    end

    // ========================================================================
    // Assertion control
    // ========================================================================

    // The design's assertions are meaningful only once both power-on resets
    // have reached the units. A netlist run starts from random state, in
    // which a unit's own reset can read inactive before the pins' reset has
    // passed the reset tree.
    initial begin
        $assertoff;
        wait (core_rst_n && olink_rst_n);
        repeat (RESET_SETTLE_CYCLES) @(negedge core_clk);
        $asserton;
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Inputs are driven and outputs sampled at falling edges, where every
    // registered output is stable, so that no result depends on the order of
    // events at a rising edge.

    logic [63:0] stimulus [STIM_WORDS];
    longint      cycle;
    logic        waiting;

    initial begin
        cycle   = 0;
        waiting = 1'b0;
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Input rate
    // ========================================================================

    // A measured line counts from the start of its slot, not from its first
    // pixel, so that a line held back behind the one before counts against
    // the rate.
    longint slot_start;
    logic   slot_started;
    logic   slot_free;
    logic   line_open;
    longint line_pixels;
    longint worst_cycles;
    longint worst_pixels;
    int     rate_frame;
    longint frame_width;
    longint frame_cycles;
    longint frame_pixels;

    initial begin
        slot_start   = 0;
        slot_started = 1'b0;
        slot_free    = 1'b0;
        line_open    = 1'b0;
        line_pixels  = 0;
        worst_cycles = 0;
        worst_pixels = 0;
        rate_frame   = -1;
        frame_width  = 0;
        frame_cycles = 0;
        frame_pixels = 0;
    end

    function automatic logic slower(longint cycles, longint pixels, longint than_cycles, longint than_pixels);
        return than_pixels == 0 || cycles * than_pixels > than_cycles * pixels;
    endfunction

    task automatic close_rate_frame();
        if (rate_frame >= 0)
            $display("RATE frame %0d, %0d pixels a line: worst line %0d cycles from its slot, %0.2f cycles per pixel",
                     rate_frame, frame_width, frame_cycles, real'(frame_cycles) / real'(frame_pixels));
    endtask

    // Called in the cycle after a pixel word is taken
    task automatic count_pixel(input logic [63:0] word);
        longint cycles;

        if (!slot_started)
            return;
        if (!line_open) begin
            if (!slot_free) begin
                bench_fail("a measured line has no slot operation of its own");
                return;
            end
            if (word[48]) begin
                close_rate_frame();
                rate_frame++;
                frame_width  = 0;
                frame_cycles = 0;
                frame_pixels = 0;
            end
            line_open   = 1'b1;
            slot_free   = 1'b0;
            line_pixels = 0;
        end
        line_pixels++;

        if (word[49]) begin
            line_open = 1'b0;
            cycles    = cycle - slot_start;
            if (frame_width == 0)
                frame_width = line_pixels;
            if (slower(cycles, line_pixels, frame_cycles, frame_pixels)) begin
                frame_cycles = cycles;
                frame_pixels = line_pixels;
            end
            if (slower(cycles, line_pixels, worst_cycles, worst_pixels)) begin
                worst_cycles = cycles;
                worst_pixels = line_pixels;
            end
        end
    endtask

    task automatic drive_word(input logic [63:0] word);
        in_data  = word[47:0];
        in_sof   = word[48];
        in_eol   = word[49];
        in_cfg   = word[50];
        in_valid = 1'b1;
    endtask

    // Each case of a run starts from the power-on resets and the default
    // output-link period.
    task automatic start_case(input string cases, input string test, input bit first);
        core_rst_n = 1'b0;
        if (!first) begin
            olink_period_ns     = 4.0 * core_period_ns;
            olink_reset_request = POWER_ON_OLINK_CYCLES;
        end
        slot_started = 1'b0;
        slot_free    = 1'b0;
        line_open    = 1'b0;

        // An unknown operation marks words that the file did not fill.
        for (int index = 0; index < STIM_WORDS; index++)
            stimulus[index] = UNFILLED;
        $readmemh({cases, "/", test, "/stim.hex"}, stimulus);
        if (stimulus[0] == UNFILLED)
            bench_fail($sformatf("%s/%s/stim.hex is missing or empty", cases, test));

        repeat (POWER_ON_CORE_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    initial begin
        string  cases;
        string  test;
        int     index;
        logic   [63:0] word;
        longint operand;
        longint line_mark;
        logic   line_started;
        logic   taken;
        int     number;
        longint frame_base;

        bench_failed = 1'b0;
        core_rst_n   = 1'b0;
        in_data      = '0;
        in_valid     = 1'b0;
        in_sof       = 1'b0;
        in_eol       = 1'b0;
        in_cfg       = 1'b0;
        scan_en      = 1'b0;
        scan_in      = '0;

        cases = "tests/cases";
        test  = "";
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("test=%s", test));
        if (test == "")
            bench_fail("no +test=<case> given");
        else if (core_period_ns <= 0.0)
            bench_fail($sformatf("core period of %f ns", core_period_ns));

        wait (u_olink_check.names_read);
        number = 0;
        test   = u_olink_check.case_names[0];
        start_case(cases, test, 1'b1);

        index        = 0;
        line_mark    = 0;
        line_started = 1'b0;
        frame_base   = 0;

        while (!bench_failed) begin
            if (index >= STIM_WORDS || stimulus[index] == UNFILLED) begin
                bench_fail($sformatf("%s/stim.hex has no end operation", test));
                break;
            end
            word    = stimulus[index];
            operand = longint'(word[31:0]);
            index++;

            if (word[63:60] != OP_WORD) begin
                in_valid = 1'b0;
                in_sof   = 1'b0;
                in_eol   = 1'b0;
                in_cfg   = 1'b0;
            end

            case (word[63:60])
                OP_WORD: begin
                    drive_word(word);
                    waiting = 1'b1;
                    do begin
                        taken = in_ready;
                        @(negedge core_clk);
                    end while (!taken);
                    waiting = 1'b0;
                    if (!word[50])
                        count_pixel(word);
                end

                OP_LINE: begin
                    if (line_started) begin
                        while (cycle - line_mark < operand)
                            @(negedge core_clk);
                    end
                    line_started = 1'b1;
                    line_mark    = cycle;
                end

                OP_SLOT: begin
                    if (slot_started && operand != 0) begin
                        slot_start += operand;
                        while (cycle < slot_start)
                            @(negedge core_clk);
                    end else begin
                        slot_start   = cycle;
                        slot_started = 1'b1;
                    end
                    slot_free = 1'b1;
                end

                OP_IDLE: for (longint step = 0; step < operand; step++) @(negedge core_clk);

                OP_CORE: begin
                    core_rst_n = 1'b0;
                    for (longint step = 1; step <= operand; step++) begin
                        @(negedge core_clk);
                        if (step == longint'(RESET_SETTLE) && index < STIM_WORDS && stimulus[index][63:60] == OP_WORD)
                            drive_word(stimulus[index]);
                    end
                    core_rst_n = 1'b1;
                end

                OP_OLINK:  olink_reset_request = int'(word[31:0]);

                OP_PERIOD: olink_period_ns = real'(operand) / 1000.0;

                OP_WAIT: begin
                    waiting = 1'b1;
                    while (longint'(frames_checked) < frame_base + operand)
                        @(negedge core_clk);
                    waiting = 1'b0;
                end

                OP_END: begin
                    waiting = 1'b1;
                    if (number + 1 == u_olink_check.case_count) begin
                        while (!expect_done)
                            @(negedge core_clk);
                        finish_run();
                        break;
                    end

                    // next case of the run
                    frame_base = longint'(u_olink_check.case_frames[number]);
                    while (longint'(frames_checked) < frame_base)
                        @(negedge core_clk);
                    waiting = 1'b0;
                    number++;
                    test = u_olink_check.case_names[number];
                    start_case(cases, test, 1'b0);
                    index        = 0;
                    line_started = 1'b0;
                end

                default: bench_fail($sformatf("%s/stim.hex line %0d: unknown operation %h", test, index, word[63:60]));
            endcase
        end
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    // The limit covers three vertical blanking periods of the slowest set
    // that the output side may still use.
    longint progress_seen;
    longint idle_cycles;
    longint watchdog_limit;

    initial begin
        progress_seen = 0;
        idle_cycles   = 0;
    end

    always @(negedge core_clk) begin
        watchdog_limit = longint'(WATCHDOG_BASE) +
                         longint'(3.0 * real'(blanking_clocks) * olink_period_ns / core_period_ns);
        if (accepted + output_progress + longint'(frames_checked) != progress_seen) begin
            progress_seen = accepted + output_progress + longint'(frames_checked);
            idle_cycles   = 0;
        end else if (waiting) begin
            idle_cycles++;
            if (idle_cycles > watchdog_limit)
                bench_fail($sformatf("no progress for %0d core cycles (%0d frames checked, %0d words accepted)",
                                     idle_cycles, frames_checked, accepted));
        end
    end

    // ========================================================================
    // Result
    // ========================================================================

    task automatic finish_run();
        repeat (4) @(negedge core_clk);
        if (bench_failed || input_failed || output_failed)
            return;
        close_rate_frame();
        if (worst_pixels > 0)
            $display("FIGURE cycles_per_pixel %0.2f", real'(worst_cycles) / real'(worst_pixels));
        $display("FIGURE frames_checked %0d", frames_checked);
        $display("FIGURE pixels_checked %0d", pixels_checked);
        $display("BENCH PASS");
        $finish;
    endtask

endmodule
