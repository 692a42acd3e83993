// ============================================================================
// tb_olink_check.sv : output link timing and pixel checker
// ============================================================================

module tb_olink_check (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [47:0] in_data,
    input  logic        in_valid,
    input  logic        in_cfg,
    input  logic        in_ready,
    input  logic        olink_clk,
    input  logic        olink_rst_n,
    input  logic [23:0] olink_pix0,
    input  logic [23:0] olink_pix1,
    input  logic        olink_hsync,
    input  logic        olink_vsync,
    input  logic        olink_de,
    output int          frames_checked,
    output longint      pixels_checked,
    output logic        expect_done,
    output longint      progress,
    output longint      blanking_clocks,
    output logic        failed
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int EXPECT_WORDS  = 32768;
    localparam int CASES         = 8;
    localparam int RESYNC_WINDOW = 4;
    localparam int SETS          = 1024;
    localparam int HYPOTHESES    = 8;
    localparam int SET_WINDOW    = 64;

    // Settling margins in output-link cycles. They cover the reset
    // synchronizers, the registered reset trees and the resent register set.
    localparam int  OLINK_SETTLE       = 32;
    localparam int  OLINK_RESET_SETTLE = 8;
    localparam real DISTURB_PERIODS    = 64.0;
    localparam real BACKGROUND_PERIODS = 16.0;
    localparam int  RESET_LOST_EDGES   = 6;

    localparam logic [31:0] RESET_SSCR = 32'h002B_0009;
    localparam logic [31:0] RESET_BPCR = 32'h00BF_0051;
    localparam logic [31:0] RESET_AWCR = 32'h083F_08C1;
    localparam logic [31:0] RESET_TWCR = 32'h0897_08C9;
    localparam logic [31:0] RESET_GCR  = 32'h2000_0000;
    localparam logic [31:0] RESET_BCCR = 32'h0000_0000;

    localparam logic [11:0] ADDR_SSCR = 12'h008;
    localparam logic [11:0] ADDR_BPCR = 12'h00C;
    localparam logic [11:0] ADDR_AWCR = 12'h010;
    localparam logic [11:0] ADDR_TWCR = 12'h014;
    localparam logic [11:0] ADDR_GCR  = 12'h018;
    localparam logic [11:0] ADDR_SRCR = 12'h024;
    localparam logic [11:0] ADDR_BCCR = 12'h02C;

    localparam logic [31:0] MASK_TIMING = 32'h0FFF_0FFF;
    localparam logic [31:0] MASK_GCR    = 32'hE000_0000;
    localparam logic [31:0] MASK_BCCR   = 32'h00FF_FFFF;

    // hypothesis states
    localparam int CHECKING   = 0;
    localparam int WAIT_VSYNC = 1;
    localparam int WAIT_COUNT = 2;
    localparam int WAIT_START = 3;

    // pixel comparison modes
    localparam int BETWEEN  = 0;
    localparam int COMPARE  = 1;
    localparam int SKIP     = 2;
    localparam int FINISHED = 3;

    // expected entry kinds
    localparam logic [3:0] KIND_PIXEL  = 4'h0;
    localparam logic [3:0] KIND_FRAME  = 4'h1;
    localparam logic [3:0] KIND_RESYNC = 4'h2;
    localparam logic [3:0] KIND_END    = 4'hF;

    // ========================================================================
    // Expected output
    // ========================================================================

    // A run may hold several cases, named in +test and separated by commas.
    // Their expected frames follow one another, and the first frame of each
    // later case is found by a resync, as after any reset.
    logic [31:0] expected    [EXPECT_WORDS];
    logic [31:0] part        [EXPECT_WORDS];
    string       case_names  [CASES];
    int          case_frames [CASES];
    int          case_count;
    logic        names_read;

    initial begin
        string cases;
        string test;
        int    first;
        int    fill;
        int    frames;
        bit    end_found;

        failed = 1'b0;
        cases  = "tests/cases";
        test   = "";
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("test=%s", test));

        // case names
        names_read = 1'b0;
        case_count = 0;
        first      = 0;
        for (int position = 0; test != "" && position <= test.len(); position++) begin
            if (position < test.len() && test[position] != ",")
                continue;
            if (position == first || case_count == CASES) begin
                bench_fail($sformatf("+test=%s is not a list of at most %0d case names", test, CASES));
                break;
            end
            case_names[case_count] = test.substr(first, position - 1);
            case_count++;
            first = position + 1;
        end
        names_read = 1'b1;

        // expected frames
        // An unknown kind marks words that the file did not fill.
        for (int index = 0; index < EXPECT_WORDS; index++)
            expected[index] = 32'hE000_0000;
        fill   = 0;
        frames = 0;
        for (int number = 0; number < case_count; number++) begin
            for (int index = 0; index < EXPECT_WORDS; index++)
                part[index] = 32'hE000_0000;
            $readmemh({cases, "/", case_names[number], "/expect.hex"}, part);

            if (number > 0) begin
                expected[fill] = {KIND_RESYNC, 12'd0, 16'(RESYNC_WINDOW)};
                fill++;
            end
            end_found = 1'b0;
            for (int index = 0; index < EXPECT_WORDS && !end_found && fill < EXPECT_WORDS; index++) begin
                if (part[index][31:28] == KIND_END) begin
                    end_found = 1'b1;
                end else begin
                    if (part[index][31:28] == KIND_FRAME)
                        frames++;
                    expected[fill] = part[index];
                    fill++;
                end
            end
            if (!end_found)
                bench_fail($sformatf("%s/%s/expect.hex is missing, has no end entry or does not fit",
                                     cases, case_names[number]));
            case_frames[number] = frames;
        end
        if (fill < EXPECT_WORDS)
            expected[fill] = {KIND_END, 28'd0};
        else if (case_count > 0)
            bench_fail($sformatf("the expected frames of +test=%s do not fit", test));
    end

    task automatic bench_fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s", message);
            $finish;
        end
    endtask

    // ========================================================================
    // Output-side register sets
    // ========================================================================

    // Every reload marker accepted at the input, and every end of an
    // output-link reset, records the shadow output-side set as a candidate.
    // The output side can apply a set only after its marker was accepted.

    logic [31:0] set_sscr [SETS];
    logic [31:0] set_bpcr [SETS];
    logic [31:0] set_awcr [SETS];
    logic [31:0] set_twcr [SETS];
    logic [31:0] set_gcr  [SETS];
    logic [31:0] set_bccr [SETS];
    int          set_count;

    logic [31:0] shadow_sscr;
    logic [31:0] shadow_bpcr;
    logic [31:0] shadow_awcr;
    logic [31:0] shadow_twcr;
    logic [31:0] shadow_gcr;
    logic [31:0] shadow_bccr;

    task automatic shadow_reset();
        shadow_sscr = RESET_SSCR;
        shadow_bpcr = RESET_BPCR;
        shadow_awcr = RESET_AWCR;
        shadow_twcr = RESET_TWCR;
        shadow_gcr  = RESET_GCR;
        shadow_bccr = RESET_BCCR;
    endtask

    task automatic record_set();
        if (set_count >= SETS) begin
            bench_fail($sformatf("more than %0d reload markers", SETS));
            return;
        end
        set_sscr[set_count] = shadow_sscr & MASK_TIMING;
        set_bpcr[set_count] = shadow_bpcr & MASK_TIMING;
        set_awcr[set_count] = shadow_awcr & MASK_TIMING;
        set_twcr[set_count] = shadow_twcr & MASK_TIMING;
        set_gcr[set_count]  = shadow_gcr  & MASK_GCR;
        set_bccr[set_count] = shadow_bccr & MASK_BCCR;
        set_count++;
    endtask

    initial begin
        set_count = 0;
        shadow_reset();
        record_set();
    end

    // BCCR is left out because it shows only during a core reset. Sets that
    // differ in it alone are followed as one, and the background check takes
    // the colour of any set applied since the last vertical blanking.
    function automatic bit same_set(input int first, input int second);
        return set_sscr[first] == set_sscr[second] && set_bpcr[first] == set_bpcr[second] &&
               set_awcr[first] == set_awcr[second] && set_twcr[first] == set_twcr[second] &&
               set_gcr[first]  == set_gcr[second];
    endfunction

    function automatic int hsw(input int set);    return int'(set_sscr[set][27:16]); endfunction
    function automatic int vsh(input int set);    return int'(set_sscr[set][11:0]);  endfunction
    function automatic int ahbp(input int set);   return int'(set_bpcr[set][27:16]); endfunction
    function automatic int avbp(input int set);   return int'(set_bpcr[set][11:0]);  endfunction
    function automatic int aaw(input int set);    return int'(set_awcr[set][27:16]); endfunction
    function automatic int aah(input int set);    return int'(set_awcr[set][11:0]);  endfunction
    function automatic int totalw(input int set); return int'(set_twcr[set][27:16]); endfunction
    function automatic int totalh(input int set); return int'(set_twcr[set][11:0]);  endfunction
    function automatic bit hspol(input int set);  return set_gcr[set][31];           endfunction
    function automatic bit vspol(input int set);  return set_gcr[set][30];           endfunction
    function automatic bit depol(input int set);  return set_gcr[set][29];           endfunction

    function automatic int active_clocks(input int set); return aaw(set) - ahbp(set); endfunction
    function automatic int active_lines(input int set);  return aah(set) - avbp(set); endfunction

    // ========================================================================
    // Configuration monitor
    // ========================================================================

    realtime core_fall_time;
    realtime core_rise_time;
    realtime olink_rise_time;

    initial begin
        core_fall_time  = 0.0;
        core_rise_time  = 0.0;
        olink_rise_time = 0.0;
    end

    always @(negedge core_rst_n) core_fall_time = $realtime;
    always @(posedge core_rst_n) core_rise_time = $realtime;
    always @(posedge olink_rst_n) olink_rise_time = $realtime;

    // A marker still in the core when a core reset starts is lost, so sets
    // recorded before it are never required to take effect.
    int core_reset_sets;
    int core_reset_edges;

    initial begin
        core_reset_sets  = 0;
        core_reset_edges = RESET_LOST_EDGES;
    end

    always @(negedge core_rst_n) core_reset_edges = 0;
    always @(posedge core_clk)
        if (core_reset_edges < RESET_LOST_EDGES)
            core_reset_edges++;

    // A word taken at the sixth rising edge after core_rst_n falls, or
    // before, is lost with the rest of the stream, so it is not decoded. The
    // sample at a falling edge shows the word taken at the next rising edge.
    always @(negedge core_clk) begin
        if (!core_rst_n || core_reset_edges < RESET_LOST_EDGES) begin
            shadow_reset();
            core_reset_sets = set_count;
        end else if (in_valid && in_ready && in_cfg) begin
            case (in_data[43:32])
                ADDR_SSCR: shadow_sscr = in_data[31:0];
                ADDR_BPCR: shadow_bpcr = in_data[31:0];
                ADDR_AWCR: shadow_awcr = in_data[31:0];
                ADDR_TWCR: shadow_twcr = in_data[31:0];
                ADDR_GCR:  shadow_gcr  = in_data[31:0];
                ADDR_BCCR: shadow_bccr = in_data[31:0];
                ADDR_SRCR: record_set();
                default: ;
            endcase
        end
    end

    // ========================================================================
    // Hypotheses
    // ========================================================================

    // Which set the output side uses, and from which clock, depends on the
    // handshake timing. Every plausible choice is followed as a hypothesis
    // with its own timing and pixel state. A hypothesis is dropped at its
    // first violation, and the bench fails when none is left.

    logic    hyp_live         [HYPOTHESES];
    int      hyp_set          [HYPOTHESES];
    int      hyp_bg_low       [HYPOTHESES];
    int      hyp_state        [HYPOTHESES];
    int      hyp_count        [HYPOTHESES];
    longint  hyp_born         [HYPOTHESES];
    int      hyp_due          [HYPOTHESES];
    int      hyp_porch_left   [HYPOTHESES];
    logic    hyp_start_open   [HYPOTHESES];
    int      hyp_start_next   [HYPOTHESES];

    // sync and enable runs
    logic    hyp_hs_prev      [HYPOTHESES];
    logic    hyp_vs_prev      [HYPOTHESES];
    logic    hyp_de_prev      [HYPOTHESES];
    int      hyp_hs_length    [HYPOTHESES];
    int      hyp_vs_length    [HYPOTHESES];
    int      hyp_de_length    [HYPOTHESES];
    int      hyp_back         [HYPOTHESES];
    int      hyp_front        [HYPOTHESES];
    logic    hyp_hs_valid     [HYPOTHESES];
    logic    hyp_vs_valid     [HYPOTHESES];
    logic    hyp_de_valid     [HYPOTHESES];
    logic    hyp_back_valid   [HYPOTHESES];
    logic    hyp_front_valid  [HYPOTHESES];

    // frame structure
    logic    hyp_frame_open   [HYPOTHESES];
    logic    hyp_lines_valid  [HYPOTHESES];
    int      hyp_lines        [HYPOTHESES];
    int      hyp_out_frames   [HYPOTHESES];
    realtime hyp_frame_time   [HYPOTHESES];

    // pixel comparison
    int      hyp_mode         [HYPOTHESES];
    int      hyp_position     [HYPOTHESES];
    int      hyp_entry        [HYPOTHESES];
    int      hyp_width        [HYPOTHESES];
    int      hyp_height       [HYPOTHESES];
    int      hyp_line         [HYPOTHESES];
    int      hyp_column       [HYPOTHESES];
    logic    hyp_searching    [HYPOTHESES];
    logic    hyp_via_resync   [HYPOTHESES];
    int      hyp_resync_left  [HYPOTHESES];
    int      hyp_frames       [HYPOTHESES];
    longint  hyp_pixels       [HYPOTHESES];

    // pixel state carried across an output-link reset
    int      kept_mode;
    int      kept_position;
    logic    kept_searching;
    int      kept_resync_left;
    int      kept_frames;
    longint  kept_pixels;
    int      kept_base_set;

    // last hypothesis to be dropped
    string   drop_message;
    int      drop_rank;

    int      blanking_lowest;
    int      blanking_count;

    longint  olink_cycle;
    realtime olink_edge_time;
    realtime olink_period;
    logic    olink_in_reset;
    int      olink_reset_cycles;

    initial begin
        for (int h = 0; h < HYPOTHESES; h++)
            hyp_live[h] = 1'b0;
        kept_mode          = BETWEEN;
        kept_position      = 0;
        kept_searching     = 1'b0;
        kept_resync_left   = 0;
        kept_frames        = 0;
        kept_pixels        = 0;
        kept_base_set      = 0;
        drop_message       = "";
        drop_rank          = -1;
        blanking_lowest    = -1;
        blanking_count     = -1;
        olink_cycle        = 0;
        olink_edge_time    = 0.0;
        olink_period       = 0.0;
        olink_in_reset     = 1'b1;
        olink_reset_cycles = 0;
        frames_checked     = 0;
        pixels_checked     = 0;
        expect_done        = 1'b0;
        progress           = 0;
        blanking_clocks    = 0;
    end

    task automatic copy_hypothesis(input int target, input int source);
        hyp_live[target]        = hyp_live[source];
        hyp_set[target]         = hyp_set[source];
        hyp_bg_low[target]      = hyp_bg_low[source];
        hyp_state[target]       = hyp_state[source];
        hyp_count[target]       = hyp_count[source];
        hyp_born[target]        = hyp_born[source];
        hyp_due[target]         = hyp_due[source];
        hyp_porch_left[target]  = hyp_porch_left[source];
        hyp_start_open[target]  = hyp_start_open[source];
        hyp_start_next[target]  = hyp_start_next[source];
        hyp_hs_prev[target]     = hyp_hs_prev[source];
        hyp_vs_prev[target]     = hyp_vs_prev[source];
        hyp_de_prev[target]     = hyp_de_prev[source];
        hyp_hs_length[target]   = hyp_hs_length[source];
        hyp_vs_length[target]   = hyp_vs_length[source];
        hyp_de_length[target]   = hyp_de_length[source];
        hyp_back[target]        = hyp_back[source];
        hyp_front[target]       = hyp_front[source];
        hyp_hs_valid[target]    = hyp_hs_valid[source];
        hyp_vs_valid[target]    = hyp_vs_valid[source];
        hyp_de_valid[target]    = hyp_de_valid[source];
        hyp_back_valid[target]  = hyp_back_valid[source];
        hyp_front_valid[target] = hyp_front_valid[source];
        hyp_frame_open[target]  = hyp_frame_open[source];
        hyp_lines_valid[target] = hyp_lines_valid[source];
        hyp_lines[target]       = hyp_lines[source];
        hyp_out_frames[target]  = hyp_out_frames[source];
        hyp_frame_time[target]  = hyp_frame_time[source];
        hyp_mode[target]        = hyp_mode[source];
        hyp_position[target]    = hyp_position[source];
        hyp_entry[target]       = hyp_entry[source];
        hyp_width[target]       = hyp_width[source];
        hyp_height[target]      = hyp_height[source];
        hyp_line[target]        = hyp_line[source];
        hyp_column[target]      = hyp_column[source];
        hyp_searching[target]   = hyp_searching[source];
        hyp_via_resync[target]  = hyp_via_resync[source];
        hyp_resync_left[target] = hyp_resync_left[source];
        hyp_frames[target]      = hyp_frames[source];
        hyp_pixels[target]      = hyp_pixels[source];
    endtask

    task automatic drop(input int h, input string message);
        int rank;

        if (!hyp_live[h])
            return;
        hyp_live[h] = 1'b0;
        rank = hyp_position[h];
        if (rank >= drop_rank) begin
            drop_rank    = rank;
            drop_message = $sformatf("%s (register set %0d)", message, hyp_set[h]);
        end
    endtask

    function automatic int free_slot();
        for (int h = 0; h < HYPOTHESES; h++)
            if (!hyp_live[h])
                return h;
        return -1;
    endfunction

    function automatic bit set_followed(input int set);
        for (int h = 0; h < HYPOTHESES; h++)
            if (hyp_live[h] && hyp_set[h] == set)
                return 1'b1;
        return 1'b0;
    endfunction

    // Polarity-free view of the outputs under one set
    function automatic bit hs_active(input int set); return olink_hsync == hspol(set); endfunction
    function automatic bit vs_active(input int set); return olink_vsync == vspol(set); endfunction
    function automatic bit de_active(input int set); return olink_de    == depol(set); endfunction

    function automatic bit background_shown(input int h);
        for (int set = hyp_bg_low[h]; set <= hyp_set[h]; set++)
            if (olink_pix0 == set_bccr[set][23:0] && olink_pix1 == set_bccr[set][23:0])
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic set_previous(input int h);
        hyp_hs_prev[h] = hs_active(hyp_set[h]);
        hyp_vs_prev[h] = vs_active(hyp_set[h]);
        hyp_de_prev[h] = de_active(hyp_set[h]);
    endtask

    // ========================================================================
    // Pixel comparison
    // ========================================================================

    function automatic logic [3:0] kind_at(input int position);
        if (position >= EXPECT_WORDS)
            return KIND_END;
        return expected[position][31:28];
    endfunction

    function automatic bit disturbed(input int h);
        realtime last_reset;

        if (!core_rst_n || !olink_rst_n)
            return 1'b1;
        last_reset = (core_rise_time > olink_rise_time) ? core_rise_time : olink_rise_time;
        return last_reset + DISTURB_PERIODS * olink_period >= hyp_frame_time[h];
    endfunction

    task automatic restart_search(input int h);
        hyp_position[h] = hyp_entry[h];
        hyp_mode[h]     = SKIP;
    endtask

    task automatic pixel_frame_start(input int h);
        int set;
        int width;
        int height;

        set = hyp_set[h];
        if (hyp_mode[h] == FINISHED)
            return;

        while (kind_at(hyp_position[h]) == KIND_RESYNC) begin
            hyp_searching[h]   = 1'b1;
            hyp_resync_left[h] = int'(expected[hyp_position[h]][15:0]);
            hyp_position[h]++;
        end

        case (kind_at(hyp_position[h]))
            KIND_END: begin
                hyp_mode[h] = FINISHED;
                return;
            end
            KIND_FRAME: ;
            default: begin
                bench_fail($sformatf("expect.hex entry %0d: frame header expected, found %08h",
                                     hyp_position[h], expected[hyp_position[h]]));
                return;
            end
        endcase

        width  = int'(expected[hyp_position[h]][11:0]);
        height = int'(expected[hyp_position[h]][23:12]);
        hyp_width[h]  = width;
        hyp_height[h] = height;
        hyp_entry[h]  = hyp_position[h];
        hyp_line[h]   = 0;
        hyp_column[h] = 0;

        if (hyp_searching[h]) begin
            if (hyp_resync_left[h] == 0) begin
                drop(h, $sformatf("no output frame among those allowed by the resync matched expected frame %0d",
                                  hyp_frames[h]));
                return;
            end
            hyp_resync_left[h]--;
            hyp_via_resync[h] = 1'b1;
            if (width != 2 * active_clocks(set) || height != active_lines(set)) begin
                hyp_mode[h] = SKIP;
                return;
            end
        end else begin
            hyp_via_resync[h] = 1'b0;
            if (width != 2 * active_clocks(set) || height != active_lines(set)) begin
                drop(h, $sformatf("expected frame %0d is %0d x %0d but the timing gives %0d x %0d",
                                  hyp_frames[h], width, height, 2 * active_clocks(set), active_lines(set)));
                return;
            end
        end

        hyp_position[h]++;
        hyp_mode[h] = COMPARE;
    endtask

    task automatic pixel_compare(input int h, input logic [23:0] seen);
        logic [31:0] entry;

        if (hyp_mode[h] != COMPARE || hyp_column[h] >= hyp_width[h])
            return;

        entry = expected[hyp_position[h]];
        if (entry[31:28] != KIND_PIXEL) begin
            bench_fail($sformatf("expect.hex entry %0d: pixel expected, found %08h", hyp_position[h], entry));
            return;
        end

        if (entry[23:0] != seen) begin
            if (hyp_via_resync[h] && (hyp_line[h] == 0 || disturbed(h))) begin
                restart_search(h);
                return;
            end
            drop(h, $sformatf("frame %0d line %0d pixel %0d: expected %06h, seen %06h",
                              hyp_frames[h], hyp_line[h], hyp_column[h], entry[23:0], seen));
            return;
        end

        hyp_position[h]++;
        hyp_column[h]++;
        hyp_pixels[h]++;
    endtask

    task automatic pixel_line_start(input int h);
        if (hyp_mode[h] == BETWEEN)
            drop(h, $sformatf("active line after the last line of frame %0d", hyp_frames[h] - 1));
    endtask

    task automatic pixel_line_end(input int h);
        if (hyp_mode[h] != COMPARE)
            return;

        if (hyp_column[h] != hyp_width[h]) begin
            drop(h, $sformatf("frame %0d line %0d: %0d pixels, expected %0d",
                              hyp_frames[h], hyp_line[h], hyp_column[h], hyp_width[h]));
            return;
        end

        hyp_line[h]++;
        hyp_column[h] = 0;
        if (hyp_line[h] == hyp_height[h]) begin
            hyp_frames[h]++;
            hyp_searching[h] = 1'b0;
            hyp_mode[h] = (kind_at(hyp_position[h]) == KIND_END) ? FINISHED : BETWEEN;
        end
    endtask

    task automatic pixel_frame_end(input int h);
        case (hyp_mode[h])
            COMPARE: begin
                if (hyp_via_resync[h] && disturbed(h)) begin
                    hyp_position[h] = hyp_entry[h];
                    hyp_mode[h]     = BETWEEN;
                end else begin
                    drop(h, $sformatf("frame %0d ended after %0d of %0d lines",
                                      hyp_frames[h], hyp_line[h], hyp_height[h]));
                end
            end
            SKIP:    hyp_mode[h] = BETWEEN;
            default: ;
        endcase
    endtask

    // ========================================================================
    // Timing checks
    // ========================================================================

    // Called when the last active line of a frame ends, front porch
    // included, where the output side switches sets. Each newer set that
    // differs is followed from the next vertical sync pulse.
    //
    // A set recorded before the previous such line end has had a whole frame
    // to cross, so from here on it or a newer set must be in use. The
    // hypothesis is dropped otherwise, and older sets are not followed.
    task automatic follow_newer_sets(input int h);
        int lowest;
        int newest_same;
        int required;
        int slot;
        bit seen_content;

        required   = hyp_due[h] - 1;
        hyp_due[h] = set_count;
        if (required < core_reset_sets || required <= hyp_set[h] || same_set(required, hyp_set[h]))
            required = -1;

        lowest = hyp_set[h] + 1;
        if (lowest < set_count - SET_WINDOW)
            lowest = set_count - SET_WINDOW;
        if (required > lowest)
            lowest = required;
        newest_same = hyp_set[h];

        for (int set = set_count - 1; set >= lowest; set--) begin
            if (same_set(set, hyp_set[h])) begin
                if (set > newest_same)
                    newest_same = set;
                continue;
            end

            seen_content = 1'b0;
            for (int later = set + 1; later < set_count; later++)
                if (same_set(set, later))
                    seen_content = 1'b1;
            if (seen_content || set_followed(set))
                continue;

            slot = free_slot();
            if (slot < 0) begin
                $display("NOTE register set %0d not followed, all hypotheses in use", set);
                continue;
            end
            copy_hypothesis(slot, h);
            hyp_set[slot]       = set;
            hyp_bg_low[slot]    = set;
            hyp_state[slot]     = WAIT_VSYNC;
            hyp_born[slot]      = olink_cycle;
            // A change of VSPOL moves the sync level at once, which would
            // look like the end of a pulse, so a whole pulse is awaited.
            hyp_count[slot]     = (vspol(set) == vspol(hyp_set[h])) ? 1 : 0;
            hyp_vs_length[slot] = 0;
            set_previous(slot);
        end

        if (required >= 0) begin
            drop(h, $sformatf("output frame %0d: register set %0d not in use one frame after its marker",
                              hyp_out_frames[h], required));
            return;
        end
        hyp_bg_low[h] = hyp_set[h];
        hyp_set[h]    = newest_same;
    endtask

    // Called at every clock from the end of a vertical sync pulse, or from
    // the end of an output-link reset, until the first active line. The
    // output side applies a set received since line AAH at the start hold
    // and loads its counters from it, so each newer set that differs is
    // followed from the first data enable under its own polarity.
    task automatic follow_start_sets(input int h);
        int  slot;
        bit  superseded;
        bit  waiting;

        if (hyp_start_next[h] <= hyp_set[h])
            hyp_start_next[h] = hyp_set[h] + 1;
        if (hyp_start_next[h] < set_count - SET_WINDOW)
            hyp_start_next[h] = set_count - SET_WINDOW;

        for (int set = hyp_start_next[h]; set < set_count; set++) begin
            if (same_set(set, hyp_set[h]))
                continue;

            superseded = 1'b0;
            for (int later = set + 1; later < set_count; later++)
                if (same_set(set, later))
                    superseded = 1'b1;
            waiting = 1'b0;
            for (int other = 0; other < HYPOTHESES; other++)
                if (hyp_live[other] && hyp_set[other] == set && hyp_state[other] == WAIT_START)
                    waiting = 1'b1;
            if (superseded || waiting)
                continue;

            slot = free_slot();
            if (slot < 0) begin
                $display("NOTE register set %0d not followed at the start hold, all hypotheses in use", set);
                continue;
            end
            copy_hypothesis(slot, h);
            hyp_set[slot]        = set;
            hyp_bg_low[slot]     = set;
            hyp_state[slot]      = WAIT_START;
            hyp_born[slot]       = olink_cycle;
            hyp_start_open[slot] = 1'b0;
            set_previous(slot);
        end
        hyp_start_next[h] = set_count;
    endtask

    task automatic frame_end(input int h);
        int set;

        set = hyp_set[h];
        if (!hyp_frame_open[h])
            return;
        if (hyp_lines_valid[h] && hyp_lines[h] != active_lines(set)) begin
            drop(h, $sformatf("output frame %0d: %0d active lines, expected %0d",
                              hyp_out_frames[h], hyp_lines[h], active_lines(set)));
            return;
        end
        pixel_frame_end(h);
        hyp_frame_open[h] = 1'b0;
    endtask

    task automatic start_checking(input int h, input bit before_start);
        hyp_state[h]       = CHECKING;
        hyp_start_open[h]  = before_start;
        hyp_start_next[h]  = hyp_set[h] + 1;
        hyp_hs_valid[h]    = 1'b0;
        hyp_vs_valid[h]    = 1'b0;
        hyp_de_valid[h]    = 1'b0;
        hyp_back_valid[h]  = 1'b0;
        hyp_front_valid[h] = 1'b0;
        hyp_frame_open[h]  = 1'b0;
        hyp_lines_valid[h] = 1'b1;
        hyp_lines[h]       = 0;
        pixel_frame_end(h);
    endtask

    task automatic check_sample(input int h);
        int set;
        bit hs;
        bit vs;
        bit de;

        // end of the last active line, counted so that a change of sync
        // polarity at this point does not move it
        if (hyp_porch_left[h] > 0) begin
            hyp_porch_left[h]--;
            if (hyp_porch_left[h] == 0) begin
                follow_newer_sets(h);
                if (!hyp_live[h])
                    return;
            end
        end

        set = hyp_set[h];
        hs  = hs_active(set);
        vs  = vs_active(set);
        de  = de_active(set);

        // vertical sync
        if (vs && !hyp_vs_prev[h]) begin
            frame_end(h);
            if (!hyp_live[h])
                return;
            hyp_out_frames[h]++;
            hyp_lines_valid[h] = 1'b1;
            hyp_vs_length[h]   = 0;
            hyp_vs_valid[h]    = 1'b1;
        end
        if (vs)
            hyp_vs_length[h]++;
        if (!vs && hyp_vs_prev[h] && hyp_vs_valid[h]) begin
            if (hyp_vs_length[h] != (vsh(set) + 1) * (totalw(set) + 1)) begin
                drop(h, $sformatf("output frame %0d: vsync %0d clocks, expected %0d",
                                  hyp_out_frames[h], hyp_vs_length[h], (vsh(set) + 1) * (totalw(set) + 1)));
                return;
            end
        end
        if (!vs && hyp_vs_prev[h]) begin
            hyp_start_open[h] = 1'b1;
            hyp_start_next[h] = hyp_set[h] + 1;
        end

        // sets taken at the start hold
        if (hyp_start_open[h] && !(de && !hyp_de_prev[h]))
            follow_start_sets(h);

        // horizontal sync
        if (hs && !hyp_hs_prev[h]) begin
            if (hyp_front_valid[h] && hyp_front[h] != totalw(set) - aaw(set)) begin
                drop(h, $sformatf("output frame %0d line %0d: front porch %0d clocks, expected %0d",
                                  hyp_out_frames[h], hyp_lines[h], hyp_front[h], totalw(set) - aaw(set)));
                return;
            end
            hyp_front_valid[h] = 1'b0;
            hyp_back_valid[h]  = 1'b0;
            hyp_hs_length[h]   = 0;
            hyp_hs_valid[h]    = 1'b1;
        end
        if (hs)
            hyp_hs_length[h]++;
        if (!hs && hyp_hs_prev[h] && hyp_hs_valid[h]) begin
            if (hyp_hs_length[h] != hsw(set) + 1) begin
                drop(h, $sformatf("output frame %0d line %0d: hsync %0d clocks, expected %0d",
                                  hyp_out_frames[h], hyp_lines[h], hyp_hs_length[h], hsw(set) + 1));
                return;
            end
            hyp_back[h]       = 0;
            hyp_back_valid[h] = 1'b1;
        end

        // data enable
        if (de && !hyp_de_prev[h]) begin
            if (hyp_back_valid[h] && hyp_back[h] < ahbp(set) - hsw(set)) begin
                drop(h, $sformatf("output frame %0d line %0d: back porch %0d clocks, expected at least %0d",
                                  hyp_out_frames[h], hyp_lines[h], hyp_back[h], ahbp(set) - hsw(set)));
                return;
            end
            hyp_back_valid[h]  = 1'b0;
            hyp_front_valid[h] = 1'b0;
            hyp_de_length[h]   = 0;
            hyp_de_valid[h]    = 1'b1;

            hyp_start_open[h] = 1'b0;
            if (!hyp_frame_open[h]) begin
                hyp_frame_open[h] = 1'b1;
                hyp_lines[h]      = 0;
                hyp_frame_time[h] = $realtime;
                pixel_frame_start(h);
                if (!hyp_live[h])
                    return;
            end else begin
                pixel_line_start(h);
                if (!hyp_live[h])
                    return;
            end
            hyp_lines[h]++;
            if (hyp_lines_valid[h] && hyp_lines[h] > active_lines(set)) begin
                drop(h, $sformatf("output frame %0d: more than %0d active lines",
                                  hyp_out_frames[h], active_lines(set)));
                return;
            end
        end

        if (de && hyp_de_valid[h]) begin
            hyp_de_length[h]++;
            if (!core_rst_n && $realtime - core_fall_time >= BACKGROUND_PERIODS * olink_period &&
                !background_shown(h)) begin
                drop(h, $sformatf("output frame %0d line %0d: pixels %06h %06h during a core reset, background is %06h",
                                  hyp_out_frames[h], hyp_lines[h], olink_pix0, olink_pix1, set_bccr[set][23:0]));
                return;
            end
            pixel_compare(h, olink_pix0);
            if (!hyp_live[h])
                return;
            pixel_compare(h, olink_pix1);
            if (!hyp_live[h])
                return;
        end

        if (!de && hyp_de_prev[h] && hyp_de_valid[h]) begin
            if (hyp_de_length[h] != active_clocks(set)) begin
                drop(h, $sformatf("output frame %0d line %0d: data enable %0d clocks, expected %0d",
                                  hyp_out_frames[h], hyp_lines[h], hyp_de_length[h], active_clocks(set)));
                return;
            end
            hyp_de_valid[h]    = 1'b0;
            hyp_front[h]       = 0;
            hyp_front_valid[h] = 1'b1;
            progress++;
            pixel_line_end(h);
            if (!hyp_live[h])
                return;
            if (hyp_lines_valid[h] && hyp_lines[h] == active_lines(set)) begin
                hyp_porch_left[h] = totalw(set) - aaw(set);
                if (hyp_porch_left[h] <= 0) begin
                    hyp_porch_left[h] = 0;
                    follow_newer_sets(h);
                    if (!hyp_live[h])
                        return;
                end
            end
        end

        // porch counts
        if (!hs && !de) begin
            if (hyp_back_valid[h])
                hyp_back[h]++;
            if (hyp_front_valid[h])
                hyp_front[h]++;
        end
    endtask

    task automatic step(input int h);
        int set;

        set = hyp_set[h];
        case (hyp_state[h])
            WAIT_VSYNC: begin
                if (!hyp_vs_prev[h] && vs_active(set)) begin
                    hyp_count[h]     = 1;
                    hyp_vs_length[h] = 0;
                end

                // A pulse under the set lasts at most VSH + 1 lines, so a
                // longer one shows that the set is not in use.
                if (vs_active(set)) begin
                    hyp_vs_length[h]++;
                    if (hyp_vs_length[h] > (vsh(set) + 2) * (totalw(set) + 1)) begin
                        drop(h, $sformatf("output frame %0d: vsync over %0d clocks before the set takes effect",
                                          hyp_out_frames[h], (vsh(set) + 2) * (totalw(set) + 1)));
                        return;
                    end
                end
                if (hyp_vs_prev[h] && !vs_active(set) && hyp_count[h] > 0) begin
                    start_checking(h, 1'b1);
                    if (hyp_live[h])
                        check_sample(h);
                end
            end
            WAIT_COUNT: begin
                if (hyp_count[h] > 0) begin
                    hyp_count[h]--;
                end else if (!de_active(set)) begin
                    start_checking(h, 1'b1);
                    if (hyp_live[h])
                        check_sample(h);
                end
            end
            WAIT_START: begin
                if (!hyp_de_prev[h] && de_active(set)) begin
                    start_checking(h, 1'b0);
                    if (hyp_live[h])
                        check_sample(h);
                end
            end
            default: check_sample(h);
        endcase
        set_previous(h);
    endtask

    // ========================================================================
    // Output-link reset
    // ========================================================================

    task automatic keep_state();
        int source;

        // carry the checking hypothesis that got furthest
        source = -1;
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (!hyp_live[h])
                continue;
            if (source < 0 ||
                (hyp_state[h] == CHECKING && hyp_state[source] != CHECKING) ||
                (hyp_state[h] == CHECKING && hyp_position[h] > hyp_position[source]))
                source = h;
        end
        if (source < 0)
            return;

        kept_base_set = hyp_set[source];
        for (int h = 0; h < HYPOTHESES; h++)
            if (hyp_live[h] && hyp_set[h] < kept_base_set)
                kept_base_set = hyp_set[h];

        if (hyp_mode[source] == COMPARE) begin
            if (hyp_via_resync[source]) begin
                hyp_position[source] = hyp_entry[source];
                hyp_mode[source]     = BETWEEN;
            end else begin
                bench_fail($sformatf("frame %0d cut by an output-link reset after %0d of %0d lines",
                                     hyp_frames[source], hyp_line[source], hyp_height[source]));
            end
        end
        if (hyp_mode[source] == SKIP)
            hyp_mode[source] = BETWEEN;

        kept_mode        = hyp_mode[source];
        kept_position    = hyp_position[source];
        kept_searching   = hyp_searching[source];
        kept_resync_left = hyp_resync_left[source];
        kept_frames      = hyp_frames[source];
        kept_pixels      = hyp_pixels[source];

        for (int h = 0; h < HYPOTHESES; h++)
            hyp_live[h] = 1'b0;
    endtask

    // After the reset the output side applies the set that the core side
    // resends, which is any set from the oldest one still followed onward.
    task automatic start_after_reset();
        int slot;
        bit newer_same;

        record_set();
        for (int set = set_count - 1; set >= kept_base_set && set >= set_count - SET_WINDOW; set--) begin
            newer_same = 1'b0;
            for (int later = set + 1; later < set_count; later++)
                if (same_set(set, later))
                    newer_same = 1'b1;
            if (newer_same)
                continue;

            slot = free_slot();
            if (slot < 0)
                break;
            hyp_live[slot]        = 1'b1;
            hyp_set[slot]         = set;
            hyp_bg_low[slot]      = kept_base_set;
            hyp_state[slot]       = WAIT_COUNT;
            hyp_count[slot]       = OLINK_SETTLE;
            hyp_born[slot]        = olink_cycle;
            hyp_due[slot]         = 0;
            hyp_porch_left[slot]  = 0;
            hyp_start_open[slot]  = 1'b0;
            hyp_start_next[slot]  = set + 1;
            hyp_frame_open[slot]  = 1'b0;
            hyp_lines_valid[slot] = 1'b0;
            hyp_lines[slot]       = 0;
            hyp_out_frames[slot]  = 0;
            hyp_frame_time[slot]  = $realtime;
            hyp_mode[slot]        = kept_mode;
            hyp_position[slot]    = kept_position;
            hyp_entry[slot]       = kept_position;
            hyp_searching[slot]   = kept_searching;
            hyp_via_resync[slot]  = 1'b0;
            hyp_resync_left[slot] = kept_resync_left;
            hyp_frames[slot]      = kept_frames;
            hyp_pixels[slot]      = kept_pixels;
            set_previous(slot);
        end
    endtask

    // ========================================================================
    // Output-link sampling
    // ========================================================================

    always @(negedge olink_clk) begin
        if (olink_edge_time > 0.0)
            olink_period = $realtime - olink_edge_time;
        olink_edge_time = $realtime;
        olink_cycle++;

        if (!olink_rst_n) begin
            if (!olink_in_reset) begin
                keep_state();
                olink_in_reset     = 1'b1;
                olink_reset_cycles = 0;
            end
            olink_reset_cycles++;
            if (olink_reset_cycles > OLINK_RESET_SETTLE &&
                (olink_hsync !== 1'b1 || olink_vsync !== 1'b1 || olink_de !== 1'b0 ||
                 olink_pix0 !== 24'h0 || olink_pix1 !== 24'h0))
                bench_fail($sformatf("output link not idle %0d cycles into its reset: hsync %b vsync %b de %b pixels %06h %06h",
                                     olink_reset_cycles, olink_hsync, olink_vsync, olink_de, olink_pix0, olink_pix1));
        end else begin
            if (olink_in_reset) begin
                olink_in_reset = 1'b0;
                start_after_reset();
            end

            drop_rank = -1;
            for (int h = 0; h < HYPOTHESES; h++)
                if (hyp_live[h] && hyp_born[h] != olink_cycle)
                    step(h);
            merge_duplicates();

            if (live_count() == 0)
                bench_fail(drop_message);
            publish();
        end
    end

    function automatic int live_count();
        int count;

        count = 0;
        for (int h = 0; h < HYPOTHESES; h++)
            if (hyp_live[h])
                count++;
        return count;
    endfunction

    // Two hypotheses on one set that check the same way are one.
    task automatic merge_duplicates();
        for (int first = 0; first < HYPOTHESES; first++)
            for (int second = first + 1; second < HYPOTHESES; second++)
                if (hyp_live[first] && hyp_live[second] && hyp_set[first] == hyp_set[second] &&
                    hyp_state[first] == hyp_state[second] && hyp_position[first] == hyp_position[second] &&
                    hyp_mode[first] == hyp_mode[second] && hyp_lines[first] == hyp_lines[second])
                    hyp_live[second] = 1'b0;
    endtask

    task automatic publish();
        int     lowest;
        longint clocks;

        lowest = set_count;
        for (int h = 0; h < HYPOTHESES; h++) begin
            if (!hyp_live[h])
                continue;
            if (hyp_frames[h] > frames_checked)
                frames_checked = hyp_frames[h];
            if (hyp_pixels[h] > pixels_checked)
                pixels_checked = hyp_pixels[h];
            if (hyp_mode[h] == FINISHED)
                expect_done = 1'b1;
            if (hyp_set[h] < lowest)
                lowest = hyp_set[h];
        end

        if (lowest == blanking_lowest && set_count == blanking_count)
            return;
        blanking_lowest = lowest;
        blanking_count  = set_count;
        clocks = 0;
        for (int set = lowest; set < set_count; set++) begin
            int lines;
            int width;

            lines = totalh(set) - active_lines(set) + 2;
            width = totalw(set) + 1;
            if (longint'(lines) * longint'(width) > clocks)
                clocks = longint'(lines) * longint'(width);
        end
        if (clocks > 0)
            blanking_clocks = clocks;
    endtask

endmodule
