// ============================================================================
// in_fmt.sv : input capture, skid buffer and format expansion
// ============================================================================

module in_fmt
  import vse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ready_rst_n,
  input  logic              scan_en,

  input  logic [IN_W-1:0]   in_data,
  input  logic              in_valid,
  input  logic              in_sof,
  input  logic              in_eol,
  input  logic              in_cfg,
  output logic              in_ready,

  output logic              fmt_valid,
  input  logic              fmt_ready,
  output logic [FMT_W-1:0]  fmt_data,

  output logic              cfg_valid,
  output logic [ADDR_W-1:0] cfg_addr,
  output logic [31:0]       cfg_value
);

  localparam int DEPTH   = 4;
  localparam int PTR_W   = 2;
  localparam int COUNT_W = 3;

  // ==========================================================================
  // Pin capture
  // ==========================================================================

  // Nothing sits between a pin and its capture flop, so the bank has no reset
  // and is held by its clock gate while in_ready is low. A captured word
  // counts only if in_ready was high with it.
  logic              ready_q;
  logic              capture_ready;
  logic              capture_clk;
  logic              capture_valid;
  logic [IN_W-1:0]   capture_data;
  logic              capture_sof;
  logic              capture_eol;
  logic              capture_cfg;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_valid <= in_valid;
    capture_data  <= in_data;
    capture_sof   <= in_sof;
    capture_eol   <= in_eol;
    capture_cfg   <= in_cfg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= ready_q;
    end
  end

  assign in_ready = ready_q;

  logic taken;

  assign taken = capture_valid & capture_ready;

  // ==========================================================================
  // Pixel format registers
  // ==========================================================================

  logic [ADDR_W-1:0] word_addr;
  logic              pfcr_write;
  logic              reload_now;
  logic              reload_arm;
  logic              frame_reload;
  logic [2:0]        format_shadow;
  logic [2:0]        format_active;
  logic              reload_armed;
  logic [2:0]        pixel_format;

  assign word_addr    = capture_data[32 +: ADDR_W];
  assign pfcr_write   = taken & capture_cfg & (word_addr == ADDR_L1PFCR);
  assign reload_now   = taken & capture_cfg & (word_addr == ADDR_SRCR) & capture_data[0];
  assign reload_arm   = taken & capture_cfg & (word_addr == ADDR_SRCR) & capture_data[1];
  assign frame_reload = taken & ~capture_cfg & capture_sof & reload_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_shadow <= RESET_PFCR[2:0];
      format_active <= RESET_PFCR[2:0];
      reload_armed  <= 1'b0;
    end else begin
      if (pfcr_write) begin
        format_shadow <= capture_data[2:0];
      end

      if (reload_now || frame_reload) begin
        format_active <= format_shadow;
      end

      if (frame_reload || reload_now) begin
        reload_armed <= 1'b0;
      end else if (reload_arm) begin
        reload_armed <= 1'b1;
      end
    end
  end

  assign pixel_format = frame_reload ? format_shadow : format_active;

  // ==========================================================================
  // Expansion to ARGB8888
  // ==========================================================================

  logic [31:0]      word;
  logic [31:0]      argb;
  logic [FMT_W-1:0] item;

  assign word = capture_data[31:0];

  always_comb begin
    case (pixel_format)
      3'd0:    argb = word;
      3'd1:    argb = {8'hFF, word[23:0]};
      3'd2:    argb = {8'hFF, word[15:11], word[15:13], word[10:5], word[10:9], word[4:0], word[4:2]};
      3'd3:    argb = {{8{word[15]}}, word[14:10], word[14:12], word[9:5], word[9:7], word[4:0], word[4:2]};
      3'd4:    argb = {{2{word[15:12]}}, {2{word[11:8]}}, {2{word[7:4]}}, {2{word[3:0]}}};
      3'd5:    argb = {8'hFF, {3{word[7:0]}}};
      3'd6:    argb = {{2{word[7:4]}}, {6{word[3:0]}}};
      default: argb = {word[15:8], {3{word[7:0]}}};
    endcase
  end

  always_comb begin
    if (capture_cfg) begin
      item = {1'b1, 6'd0, word_addr, word};
    end else begin
      item = {1'b0, capture_eol, capture_sof, capture_data[47:32], argb};
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [PTR_W-1:0]   write_pointer;
  logic [PTR_W-1:0]   read_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               pop;
  logic [FMT_W-1:0]   entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [FMT_W-1:0] entry_data;

    assign entry_write = taken & (write_pointer == i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= item;
    end

    assign entry[i] = entry_data;
  end

  assign fmt_valid  = (count != '0);
  assign fmt_data   = entry[read_pointer];
  assign pop        = fmt_valid & fmt_ready;
  assign count_next = count + COUNT_W'(taken) - COUNT_W'(pop);

  // The ready flop looks one word ahead, because a word accepted this cycle
  // reaches the buffer only after its cycle in the capture bank.
  logic ready_next;

  assign ready_next = (count_next + COUNT_W'(ready_q)) < COUNT_W'(DEPTH);

  // in_ready takes the reset one level earlier in the tree, so it is low
  // before the input logic enters reset and no word is taken then.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (taken) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      count <= count_next;
    end
  end

  // ==========================================================================
  // Configuration items leaving
  // ==========================================================================

  logic              config_pop;
  logic              config_clk;
  logic              config_valid_q;
  logic [ADDR_W-1:0] config_addr_q;
  logic [31:0]       config_value_q;

  assign config_pop = pop & fmt_data[FMT_KIND];

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_pop),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_addr_q  <= fmt_data[32 +: ADDR_W];
    config_value_q <= fmt_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid_q <= 1'b0;
    end else begin
      config_valid_q <= config_pop;
    end
  end

  assign cfg_valid = config_valid_q;
  assign cfg_addr  = config_addr_q;
  assign cfg_value = config_value_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(taken && (count == COUNT_W'(DEPTH)) && !pop));

endmodule
