// ============================================================================
// splat_tile.sv : tile window, buffer interlock and drain commands
// ============================================================================

module splat_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Position input
  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [11:0]  pos_x,
  input  logic         pos_sof,
  input  logic         pos_eol,
  input  logic [11:0]  reg_width,
  input  logic [23:0]  reg_bccr,
  input  logic [2:0]   reg_slant,
  input  logic [2:0]   reg_offset,
  output logic         accept,
  output logic [3:0]   pos_last_tile,

  // Position pipeline
  input  logic         front_valid,
  input  logic         order_valid,
  input  logic         order_eol,
  input  logic [3:0]   order_last_tile,
  input  logic [3:0]   order_high_tile,
  input  logic [11:0]  issue_x,
  input  logic         issue_eol,
  output logic         advance,
  output logic         issue_load,
  output logic         issue_first,
  output logic         issue_second,
  output logic         line_parity,

  // Drain
  output logic         drain_start,
  output logic         drain_busy,
  output logic         drain_buffer,
  output logic [7:0]   drain_last,
  output logic         drain_first_tile,
  output logic         drain_last_tile,
  output logic         drain_sof,
  output logic [11:0]  drain_line,
  output logic [11:0]  drain_x0,
  output logic [23:0]  drain_bccr,
  output logic [2:0]   drain_slant,
  output logic [2:0]   drain_offset,
  output logic         trail_ok,
  input  logic         drain_release,
  input  logic         clear_busy
);

  typedef struct packed {
    logic [11:0] line;
    logic        sof;
    logic [23:0] bccr;
    logic [2:0]  slant;
    logic [2:0]  offset;
    logic [3:0]  last_tile;
    logic [7:0]  last_pixel;
  } line_t;

  localparam int LINES = 3;

  // ==========================================================================
  // Line entry
  // ==========================================================================
  // Each line takes its BCCR, ILV and tile count from its first position. A
  // queue entry lives from that position's acceptance to the release of the
  // line's last tile.
  logic        line_start;
  logic [11:0] width_less_one;
  logic [11:0] line_count;
  logic [11:0] line_number;
  logic [3:0]  line_last_tile;
  logic        line_push;
  logic        line_pop;

  assign line_start     = pos_x == 12'd0;
  assign width_less_one = reg_width - 12'd1;
  assign line_number    = pos_sof ? 12'd0 : line_count;
  assign pos_last_tile  = line_start ? width_less_one[11:8] : line_last_tile;
  assign line_push      = accept & line_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_count     <= '0;
      line_last_tile <= '0;
    end else if (accept) begin
      if (pos_eol) begin
        line_count <= line_number + 12'd1;
      end else if (pos_sof) begin
        line_count <= '0;
      end
      line_last_tile <= pos_last_tile;
    end
  end

  line_t [LINES-1:0] queue;
  line_t             entry;
  line_t             head;
  logic  [1:0]       write_slot;
  logic  [1:0]       read_slot;
  logic  [1:0]       queue_count;

  assign entry.line       = line_number;
  assign entry.sof        = pos_sof;
  assign entry.bccr       = reg_bccr;
  assign entry.slant      = reg_slant;
  assign entry.offset     = reg_offset;
  assign entry.last_tile  = width_less_one[11:8];
  assign entry.last_pixel = width_less_one[7:0];

  for (genvar e = 0; e < LINES; e++) begin : g_entry
    logic  entry_clk;
    line_t held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_push & (write_slot == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= entry;
    end

    assign queue[e] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot  <= '0;
      read_slot   <= '0;
      queue_count <= '0;
    end else begin
      if (line_push) begin
        write_slot <= (write_slot == 2'(LINES - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (line_pop) begin
        read_slot <= (read_slot == 2'(LINES - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      queue_count <= queue_count + 2'(line_push) - 2'(line_pop);
    end
  end

  assign head = queue[read_slot];

  // ==========================================================================
  // Issue and buffer interlock
  // ==========================================================================
  // A position may write tile G only once tile G - 2 is released, so its
  // highest reachable tile may lead the released count by at most one.
  logic       busy_clearing;
  logic       issue_valid;
  logic       issue_phase;
  logic [3:0] issue_high;
  logic [3:0] line_base;
  logic [3:0] released;
  logic [3:0] lead;
  logic       stall;
  logic       hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_clearing <= 1'b1;
    end else begin
      busy_clearing <= clear_busy;
    end
  end

  assign lead         = issue_high - released;
  assign stall        = busy_clearing | (lead > 4'd1);
  assign hold         = issue_valid & ~issue_phase & stall;
  assign advance      = ~hold;
  assign issue_load   = advance & order_valid;
  assign issue_first  = issue_valid & ~issue_phase & ~stall;
  assign issue_second = issue_valid & issue_phase;
  assign line_parity  = line_base[0];
  assign pos_ready    = advance & ~front_valid & (queue_count != 2'(LINES));
  assign accept       = pos_valid & pos_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
      issue_high  <= '0;
      line_base   <= '0;
    end else begin
      if (issue_load) begin
        issue_valid <= 1'b1;
        issue_phase <= 1'b0;
        issue_high  <= line_base + order_high_tile;
        if (order_eol) begin
          line_base <= line_base + order_last_tile + 4'd1;
        end
      end else if (issue_second) begin
        issue_valid <= 1'b0;
      end else if (issue_first) begin
        issue_phase <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Write-back tracking
  // ==========================================================================
  // The last write of a position comes five cycles after its second issue
  // cycle, with the lead record. Drain commands and trail_ok are registered
  // from the end of this delay, so they follow that write.
  localparam int RETIRE = 5;

  logic [RETIRE-1:0]       retire_valid;
  logic [RETIRE-1:0][11:0] retire_x;
  logic [RETIRE-1:0]       retire_eol;
  logic                    done_valid;
  logic [11:0]             done_x;
  logic [1:0]              lines_ended;
  logic                    line_ended;

  // The position fields shift every cycle and count only with their valid.
  always_ff @(posedge clk) begin
    retire_x   <= {retire_x[RETIRE-2:0], issue_x};
    retire_eol <= {retire_eol[RETIRE-2:0], issue_eol};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= '0;
    end else begin
      retire_valid <= {retire_valid[RETIRE-2:0], issue_second};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid  <= 1'b0;
      done_x      <= '0;
      lines_ended <= '0;
    end else begin
      if (retire_valid[RETIRE-1]) begin
        done_valid <= ~retire_eol[RETIRE-1];
        done_x     <= retire_x[RETIRE-1];
      end
      lines_ended <= lines_ended + 2'(retire_valid[RETIRE-1] & retire_eol[RETIRE-1]) - 2'(line_pop);
    end
  end

  assign line_ended = lines_ended != 2'd0;

  // ==========================================================================
  // Drain commands
  // ==========================================================================
  // Tile n is complete once position 256(n + 1) + 31 is written back, and its
  // trailing run may go once position 256(n + 1) + 95 is, or the line ended.
  logic [3:0]  tile;
  logic [4:0]  tile_next;
  logic        tile_is_last;
  logic        complete;
  logic        trail_ready;
  logic        start_now;

  assign tile_next    = {1'b0, tile} + 5'd1;
  assign tile_is_last = tile == head.last_tile;
  assign complete     = (queue_count != 2'd0)
                      & (line_ended | (done_valid & ({1'b0, done_x} >= {tile_next, 8'd31})));
  assign trail_ready  = line_ended | (done_valid & ({1'b0, done_x} >= {tile_next, 8'd95}));
  assign start_now    = ~drain_busy & complete & ~busy_clearing;
  assign line_pop     = drain_release & tile_is_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      drain_busy  <= 1'b0;
      trail_ok    <= 1'b0;
      released    <= '0;
      tile        <= '0;
    end else begin
      drain_start <= start_now;
      if (start_now) begin
        drain_busy <= 1'b1;
      end else if (drain_release) begin
        drain_busy <= 1'b0;
      end
      if (drain_release) begin
        trail_ok <= 1'b0;
      end else if ((drain_busy | start_now) & trail_ready) begin
        trail_ok <= 1'b1;
      end
      if (drain_release) begin
        released <= released + 4'd1;
        tile     <= tile_is_last ? 4'd0 : tile_next[3:0];
      end
    end
  end

  assign drain_buffer     = released[0];
  assign drain_last       = tile_is_last ? head.last_pixel : 8'hFF;
  assign drain_first_tile = tile == 4'd0;
  assign drain_last_tile  = tile_is_last;
  assign drain_sof        = head.sof & (tile == 4'd0);
  assign drain_line       = head.line;
  assign drain_x0         = {tile, 8'h00};
  assign drain_bccr       = head.bccr;
  assign drain_slant      = head.slant;
  assign drain_offset     = head.offset;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_issue_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !issue_load || !issue_valid || issue_phase)
    else $error("splat_tile: position loaded over one still issuing");

  a_window : assert property (@(posedge clk) disable iff (!rst_n)
    !issue_valid || lead < 4'd8)
    else $error("splat_tile: position reaches a tile already released");

  a_release : assert property (@(posedge clk) disable iff (!rst_n)
    !drain_release || (drain_busy && !drain_start))
    else $error("splat_tile: release without a running drain");

  a_lines : assert property (@(posedge clk) disable iff (!rst_n)
    !(retire_valid[RETIRE-1] && retire_eol[RETIRE-1] && !line_pop && lines_ended == 2'd3))
    else $error("splat_tile: ended line count overflow");

endmodule
