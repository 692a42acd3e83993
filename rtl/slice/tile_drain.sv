// ============================================================================
// tile_drain.sv : tile drain with hole fill and background composite
// ============================================================================

module tile_drain #(
  parameter int ITEM_DEPTH = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    clear_busy,
  input  logic [6:0]              clear_addr,

  input  logic                    tile_start,
  input  logic                    tile_buffer,
  input  logic [7:0]              tile_last,
  input  logic                    tile_first,
  input  logic                    tile_final,
  input  logic                    tile_sol,
  input  logic                    tile_sof,
  input  logic [2:0]              tile_phase,
  input  logic [23:0]             tile_background,
  output logic                    busy,

  input  logic                    trail_ok,
  input  logic                    lead_valid,
  input  logic [31:0]             lead_argb,
  input  logic [15:0]             lead_depth,

  output logic                    mem_rd_en,
  output logic                    mem_wr_en,
  output logic [6:0]              mem_addr,
  input  logic [1:0][1:0][63:0]   mem_rd_data,

  output logic                    item_valid,
  output logic [23:0]             item_colour,
  output logic [2:0]              item_phase,
  output logic                    item_sol,
  output logic                    item_sof,
  input  logic                    item_taken
);

  localparam int QUEUE_DEPTH = 6;
  localparam int CREDIT_W    = $clog2(ITEM_DEPTH + 1);

  typedef struct packed {
    logic [8:0]  index;
    logic [15:0] depth;
    logic [31:0] colour;
  } entry_t;

  // Colour plus the 1/255 scaling of a rounded product (product + 128),
  // clamped. With rounded = 256 high + low, the scaling is high plus the
  // carry of low + high.
  function automatic logic [7:0] scale_add(input logic [7:0] colour, input logic [15:0] rounded);
    logic       carry;
    logic [8:0] sum;
    carry = ({1'b0, rounded[7:0]} + {1'b0, rounded[15:8]}) > 9'd255;
    sum   = {1'b0, colour} + {1'b0, rounded[15:8]} + {8'd0, carry};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------
  // Each read takes one word of both banks, so holes are scanned at two
  // pixels a cycle. The word is cleared through the write port on the same
  // edge, and the macro returns the old word. The read data is registered
  // before the queue, and a read is issued only when the queue can take
  // everything in flight.
  logic [2:0]  count;
  logic [3:0]  committed;
  logic        reading;
  logic        pending;
  logic        fetched;
  logic [6:0]  read_word;
  logic [6:0]  pending_word;
  logic [6:0]  fetched_word;
  logic [55:0] fetched_even;
  logic [55:0] fetched_odd;
  logic        fetch_clk;
  logic        read_issue;
  logic        reader_idle;
  logic        cover_even;
  logic        cover_odd;
  logic        out_active;

  assign cover_even  = fetched && fetched_even[55:48] != '0;
  assign cover_odd   = fetched && fetched_odd[55:48] != '0;
  assign committed   = 4'(count) + 4'(cover_even) + 4'(cover_odd) + (pending ? 4'd2 : 4'd0);
  assign read_issue  = reading && committed <= 4'(QUEUE_DEPTH - 2);
  assign reader_idle = !reading && !pending && !fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pending <= 1'b0;
      fetched <= 1'b0;
    end else begin
      if (tile_start) begin
        reading <= 1'b1;
      end else if (read_issue && read_word == tile_last[7:1]) begin
        reading <= 1'b0;
      end
      pending <= read_issue;
      fetched <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      read_word <= '0;
    end else if (read_issue) begin
      read_word <= read_word + 7'd1;
    end
    pending_word <= read_word;
  end

  clock_gate u_cg_fetch (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetched_word <= pending_word;
    fetched_even <= tile_buffer ? mem_rd_data[0][1][55:0] : mem_rd_data[0][0][55:0];
    fetched_odd  <= tile_buffer ? mem_rd_data[1][1][55:0] : mem_rd_data[1][0][55:0];
  end

  assign mem_rd_en = read_issue && !clear_busy;
  assign mem_wr_en = read_issue || clear_busy;
  assign mem_addr  = clear_busy ? clear_addr : read_word;

  // --------------------------------------------------------------------------
  // Covered pixel queue
  // --------------------------------------------------------------------------
  // Entry 0 is the head. An end entry at index 256 closes the tile and
  // carries the lead record as R of the trailing run, or a clear colour at
  // depth 0 when R is absent.
  entry_t      even_entry;
  entry_t      odd_entry;
  entry_t      end_entry;
  entry_t      first_entry;
  entry_t      queue [QUEUE_DEPTH];
  entry_t      head;
  logic        head_valid;
  logic        end_pushed;
  logic        end_push;
  logic        push_first;
  logic        push_second;
  logic        pop;
  logic        finishing;

  assign even_entry.index  = {1'b0, fetched_word, 1'b0};
  assign even_entry.depth  = fetched_even[47:32];
  assign even_entry.colour = fetched_even[31:0];
  assign odd_entry.index   = {1'b0, fetched_word, 1'b1};
  assign odd_entry.depth   = fetched_odd[47:32];
  assign odd_entry.colour  = fetched_odd[31:0];

  assign end_push   = out_active && reader_idle && !end_pushed
                      && count != 3'(QUEUE_DEPTH) && (tile_final || trail_ok);
  assign end_entry.index  = 9'h100;
  assign end_entry.depth  = (lead_valid && !tile_final) ? lead_depth : 16'd0;
  assign end_entry.colour = (lead_valid && !tile_final) ? lead_argb : 32'd0;

  assign push_first  = cover_even || cover_odd || end_push;
  assign push_second = cover_even && cover_odd;
  assign first_entry = !fetched ? end_entry : (cover_even ? even_entry : odd_entry);
  assign head        = queue[0];
  assign head_valid  = count != '0;

  // A pop moves the free slot down by one, so it only switches between two
  // slot compares that are ready early.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic   load_first;
    logic   load_second;
    logic   entry_clk;
    entry_t shifted;
    entry_t stored;

    assign load_first  = push_first && (pop ? count == 3'(i + 1) : count == 3'(i));
    assign load_second = push_second && (pop ? count == 3'(i) : count == 3'(i - 1));

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign shifted = queue[i + 1];
    end else begin : g_last
      assign shifted = queue[i];
    end

    clock_gate u_cg (
      .clk         (clk),
      .enable      (pop || load_first || load_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load_first) begin
        stored <= first_entry;
      end else if (load_second) begin
        stored <= odd_entry;
      end else begin
        stored <= shifted;
      end
    end

    assign queue[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      end_pushed <= 1'b0;
    end else begin
      if (finishing) begin
        count <= '0;
      end else begin
        count <= count - 3'(pop) + 3'(push_first) + 3'(push_second);
      end
      if (tile_start) begin
        end_pushed <= 1'b0;
      end else if (end_push) begin
        end_pushed <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output position and hole fill
  // --------------------------------------------------------------------------
  logic [7:0]          out_index;
  logic [2:0]          out_phase;
  logic                out_first;
  logic [CREDIT_W-1:0] credit;
  logic                issue;
  logic                at_head;
  logic                take_right;
  logic                left_valid;
  logic [15:0]         left_depth;
  logic [31:0]         left_colour;
  logic                left_clk;

  assign at_head    = head.index == {1'b0, out_index};
  assign take_right = !left_valid || head.depth > left_depth;
  assign issue      = out_active && head_valid && credit != '0;
  assign pop        = issue && at_head;
  assign finishing  = issue && out_index == tile_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      left_valid <= 1'b0;
      credit     <= CREDIT_W'(ITEM_DEPTH);
    end else begin
      if (tile_start) begin
        out_active <= 1'b1;
      end else if (finishing) begin
        out_active <= 1'b0;
      end
      if (tile_start && tile_first) begin
        left_valid <= 1'b0;
      end else if (pop) begin
        left_valid <= 1'b1;
      end
      credit <= credit - CREDIT_W'(issue) + CREDIT_W'(item_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      out_index <= '0;
      out_phase <= tile_phase;
      out_first <= 1'b1;
    end else if (issue) begin
      out_index <= out_index + 8'd1;
      out_phase <= out_phase + 3'd3;
      out_first <= 1'b0;
    end
  end

  clock_gate u_cg_left (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_depth  <= head.depth;
    left_colour <= head.colour;
  end

  assign busy = out_active || !reader_idle;

  // --------------------------------------------------------------------------
  // Composite over the background
  // --------------------------------------------------------------------------
  // The last item of a tile reads tile_background one cycle after its issue,
  // at least two cycles before the next drain start can change it.
  logic        select_valid;
  logic [31:0] select_colour;
  logic [2:0]  select_phase;
  logic        select_sol;
  logic        select_sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue;
    end
    select_colour <= (at_head || take_right) ? head.colour : left_colour;
    select_phase  <= out_phase;
    select_sol    <= tile_sol && out_first;
    select_sof    <= tile_sof && out_first;
  end

  // Rounded background products
  logic [7:0]       transparency;
  logic             product_valid;
  logic [2:0][15:0] product;
  logic [23:0]      product_colour;
  logic [2:0]       product_phase;
  logic             product_sol;
  logic             product_sof;

  assign transparency = ~select_colour[31:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
    for (int c = 0; c < 3; c++) begin
      product[c] <= tile_background[8*c +: 8] * transparency + 16'd128;
    end
    product_colour <= select_colour[23:0];
    product_phase  <= select_phase;
    product_sol    <= select_sol;
    product_sof    <= select_sof;
  end

  // Scaling, sum and clamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= product_valid;
    end
    for (int c = 0; c < 3; c++) begin
      item_colour[8*c +: 8] <= scale_add(product_colour[8*c +: 8], product[c]);
    end
    item_phase <= product_phase;
    item_sol   <= product_sol;
    item_sof   <= product_sof;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_item_credit : assert property (@(posedge clk) disable iff (!rst_n)
    credit <= CREDIT_W'(ITEM_DEPTH))
    else $error("tile_drain: item credits above the slice_out FIFO depth");

  a_queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    count <= 3'(QUEUE_DEPTH))
    else $error("tile_drain: covered pixel queue overflow");

  a_head_order : assert property (@(posedge clk) disable iff (!rst_n)
    !(out_active && head_valid) || head.index >= {1'b0, out_index})
    else $error("tile_drain: queue head behind the output position");

endmodule
