// ============================================================================
// slice_in.sv : broadcast FIFO, credit return and register copies
// ============================================================================

module slice_in
  import vse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear_busy,

  input  logic              bc_valid,
  input  logic [BC_W-1:0]   bc_data,
  output logic              bc_credit,

  output logic              pos_valid,
  input  logic              pos_ready,
  output logic [X_W-1:0]    pos_x,
  output logic              pos_sof,
  output logic              pos_eol,
  output logic [31:0]       pos_fg_argb,
  output logic [15:0]       pos_fg_depth,
  output logic              pos_bg_valid,
  output logic [31:0]       pos_bg_argb,
  output logic [15:0]       pos_bg_depth,

  output logic [15:0]       reg_zplane,
  output logic signed [7:0] reg_gain,
  output logic [7:0]        reg_ca1,
  output logic [7:0]        reg_ca2,
  output logic [2:0]        reg_bf1_1,
  output logic [2:0]        reg_bf2_1,
  output logic [2:0]        reg_bf1_2,
  output logic [2:0]        reg_bf2_2,
  output logic [11:0]       reg_width,
  output logic [23:0]       reg_bccr,
  output logic [2:0]        reg_slant,
  output logic [2:0]        reg_offset
);

  localparam int DEPTH = BC_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic            in_valid;
  logic [BC_W-1:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= bc_valid;
    in_data  <= bc_data;
  end

  // --------------------------------------------------------------------------
  // Item FIFO
  // --------------------------------------------------------------------------
  logic [BC_W-1:0]  fifo_entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   fifo_count;
  logic             fifo_pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic            entry_clk;
    logic [BC_W-1:0] stored;

    clock_gate u_cg (
      .clk         (clk),
      .enable      (in_valid && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign fifo_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      fifo_count <= '0;
    end else begin
      write_ptr  <= write_ptr + PTR_W'(in_valid);
      read_ptr   <= read_ptr + PTR_W'(fifo_pop);
      fifo_count <= fifo_count + (PTR_W + 1)'(in_valid) - (PTR_W + 1)'(fifo_pop);
    end
  end

  // The credit goes back as the entry moves to the output stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_credit <= 1'b0;
    end else begin
      bc_credit <= fifo_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------
  // Configuration items are decoded here, so a register changes exactly
  // between the positions around it in the stream.
  logic            out_valid;
  logic [BC_W-1:0] out_item;
  logic            out_config;
  logic            out_leave;
  logic            reload_armed;
  logic            reload_wait;
  logic            out_clk;

  assign out_config  = out_item[BC_KIND];
  assign reload_wait = reload_armed && !out_config && out_item[BC_SOF];
  assign pos_valid   = out_valid && !out_config && !reload_wait;
  assign out_leave   = out_valid && (out_config || (pos_ready && !reload_wait));
  assign fifo_pop    = fifo_count != '0 && !clear_busy && (!out_valid || out_leave);

  clock_gate u_cg_out (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_item <= fifo_entry[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (fifo_pop) begin
      out_valid <= 1'b1;
    end else if (out_leave) begin
      out_valid <= 1'b0;
    end
  end

  assign pos_x        = out_item[BC_X_LSB +: X_W];
  assign pos_sof      = out_item[BC_SOF];
  assign pos_eol      = out_item[BC_EOL];
  assign pos_fg_argb  = out_item[BC_FG_ARGB_LSB +: 32];
  assign pos_fg_depth = out_item[BC_FG_DEPTH_LSB +: 16];
  assign pos_bg_valid = out_item[BC_BG_VALID];
  assign pos_bg_argb  = out_item[BC_BG_ARGB_LSB +: 32];
  assign pos_bg_depth = out_item[BC_BG_DEPTH_LSB +: 16];

  // --------------------------------------------------------------------------
  // Configuration decode
  // --------------------------------------------------------------------------
  logic [ADDR_W-1:0] config_addr;
  logic [27:0]       config_value;
  logic              config_item;
  logic              write_depth;
  logic              write_l1cacr;
  logic              write_l1bfcr;
  logic              write_l2cacr;
  logic              write_l2bfcr;
  logic              write_bccr;
  logic              write_size;
  logic              write_ilv;
  logic              marker;
  logic              reload;

  assign config_addr  = out_item[BC_ADDR_LSB +: ADDR_W];
  assign config_value = out_item[BC_VALUE_LSB +: 28];
  assign config_item  = out_valid && out_config;

  assign write_depth  = config_item && config_addr == ADDR_DEPTH;
  assign write_l1cacr = config_item && config_addr == ADDR_L1CACR;
  assign write_l1bfcr = config_item && config_addr == ADDR_L1BFCR;
  assign write_l2cacr = config_item && config_addr == ADDR_L2CACR;
  assign write_l2bfcr = config_item && config_addr == ADDR_L2BFCR;
  assign write_bccr   = config_item && config_addr == ADDR_BCCR;
  assign write_size   = config_item && config_addr == ADDR_SIZE;
  assign write_ilv    = config_item && config_addr == ADDR_ILV;
  assign marker       = config_item && config_addr == ADDR_SRCR;

  // IMR reloads at the marker and cancels an armed reload. VBR alone arms a
  // reload for the next frame-start position, which waits one cycle in the
  // output stage for it.
  assign reload = (marker && config_value[0]) || (out_valid && reload_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_armed <= 1'b0;
    end else if (marker && config_value[0]) begin
      reload_armed <= 1'b0;
    end else if (marker && config_value[1]) begin
      reload_armed <= 1'b1;
    end else if (out_valid && reload_wait) begin
      reload_armed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow copies
  // --------------------------------------------------------------------------
  logic [23:0] shadow_depth;
  logic [7:0]  shadow_l1cacr;
  logic [5:0]  shadow_l1bfcr;
  logic [7:0]  shadow_l2cacr;
  logic [5:0]  shadow_l2bfcr;
  logic [23:0] shadow_bccr;
  logic [11:0] shadow_size;
  logic [5:0]  shadow_ilv;

  logic        depth_clk;
  logic        l1cacr_clk;
  logic        l1bfcr_clk;
  logic        l2cacr_clk;
  logic        l2bfcr_clk;
  logic        bccr_clk;
  logic        size_clk;
  logic        ilv_clk;

  clock_gate u_cg_depth (
    .clk         (clk),
    .enable      (write_depth || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  clock_gate u_cg_l1cacr (
    .clk         (clk),
    .enable      (write_l1cacr || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (l1cacr_clk)
  );

  clock_gate u_cg_l1bfcr (
    .clk         (clk),
    .enable      (write_l1bfcr || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (l1bfcr_clk)
  );

  clock_gate u_cg_l2cacr (
    .clk         (clk),
    .enable      (write_l2cacr || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (l2cacr_clk)
  );

  clock_gate u_cg_l2bfcr (
    .clk         (clk),
    .enable      (write_l2bfcr || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (l2bfcr_clk)
  );

  clock_gate u_cg_bccr (
    .clk         (clk),
    .enable      (write_bccr || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bccr_clk)
  );

  clock_gate u_cg_size (
    .clk         (clk),
    .enable      (write_size || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  clock_gate u_cg_ilv (
    .clk         (clk),
    .enable      (write_ilv || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ilv_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (!rst_n) begin
      shadow_depth <= RESET_DEPTH[23:0];
    end else begin
      shadow_depth <= config_value[23:0];
    end
  end

  always_ff @(posedge l1cacr_clk) begin
    if (!rst_n) begin
      shadow_l1cacr <= RESET_CACR[7:0];
    end else begin
      shadow_l1cacr <= config_value[7:0];
    end
  end

  always_ff @(posedge l1bfcr_clk) begin
    if (!rst_n) begin
      shadow_l1bfcr <= {RESET_BFCR[10:8], RESET_BFCR[2:0]};
    end else begin
      shadow_l1bfcr <= {config_value[10:8], config_value[2:0]};
    end
  end

  always_ff @(posedge l2cacr_clk) begin
    if (!rst_n) begin
      shadow_l2cacr <= RESET_CACR[7:0];
    end else begin
      shadow_l2cacr <= config_value[7:0];
    end
  end

  always_ff @(posedge l2bfcr_clk) begin
    if (!rst_n) begin
      shadow_l2bfcr <= {RESET_BFCR[10:8], RESET_BFCR[2:0]};
    end else begin
      shadow_l2bfcr <= {config_value[10:8], config_value[2:0]};
    end
  end

  always_ff @(posedge bccr_clk) begin
    if (!rst_n) begin
      shadow_bccr <= RESET_BCCR[23:0];
    end else begin
      shadow_bccr <= config_value[23:0];
    end
  end

  always_ff @(posedge size_clk) begin
    if (!rst_n) begin
      shadow_size <= RESET_SIZE[27:16];
    end else begin
      shadow_size <= config_value[27:16];
    end
  end

  always_ff @(posedge ilv_clk) begin
    if (!rst_n) begin
      shadow_ilv <= {RESET_ILV[10:8], RESET_ILV[2:0]};
    end else begin
      shadow_ilv <= {config_value[10:8], config_value[2:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Active copies
  // --------------------------------------------------------------------------
  logic [23:0] active_depth;
  logic [7:0]  active_l1cacr;
  logic [5:0]  active_l1bfcr;
  logic [7:0]  active_l2cacr;
  logic [5:0]  active_l2bfcr;
  logic [23:0] active_bccr;
  logic [11:0] active_size;
  logic [5:0]  active_ilv;
  logic        active_clk;

  clock_gate u_cg_active (
    .clk         (clk),
    .enable      (reload || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_depth  <= RESET_DEPTH[23:0];
      active_l1cacr <= RESET_CACR[7:0];
      active_l1bfcr <= {RESET_BFCR[10:8], RESET_BFCR[2:0]};
      active_l2cacr <= RESET_CACR[7:0];
      active_l2bfcr <= {RESET_BFCR[10:8], RESET_BFCR[2:0]};
      active_bccr   <= RESET_BCCR[23:0];
      active_size   <= RESET_SIZE[27:16];
      active_ilv    <= {RESET_ILV[10:8], RESET_ILV[2:0]};
    end else begin
      active_depth  <= shadow_depth;
      active_l1cacr <= shadow_l1cacr;
      active_l1bfcr <= shadow_l1bfcr;
      active_l2cacr <= shadow_l2cacr;
      active_l2bfcr <= shadow_l2bfcr;
      active_bccr   <= shadow_bccr;
      active_size   <= shadow_size;
      active_ilv    <= shadow_ilv;
    end
  end

  assign reg_gain   = active_depth[23:16];
  assign reg_zplane = active_depth[15:0];
  assign reg_ca1    = active_l1cacr;
  assign reg_bf1_1  = active_l1bfcr[5:3];
  assign reg_bf2_1  = active_l1bfcr[2:0];
  assign reg_ca2    = active_l2cacr;
  assign reg_bf1_2  = active_l2bfcr[5:3];
  assign reg_bf2_2  = active_l2bfcr[2:0];
  assign reg_bccr   = active_bccr;
  assign reg_width  = active_size;
  assign reg_slant  = active_ilv[5:3];
  assign reg_offset = active_ilv[2:0];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_fifo_credit : assert property (@(posedge clk) disable iff (!rst_n)
    fifo_count <= (PTR_W + 1)'(DEPTH))
    else $error("slice_in: broadcast FIFO holds more items than credits");

  a_fifo_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && fifo_count == (PTR_W + 1)'(DEPTH)))
    else $error("slice_in: item arrived without a credit");

endmodule
