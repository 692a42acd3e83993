// ============================================================================
// cfg_dec.sv : output-side register set and its handshake
// ============================================================================

module cfg_dec
  import vse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_valid,
  input  logic [ADDR_W-1:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       cfg_value,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              olink_reset_seen,
  output logic [191:0]      ocfg_set,
  output logic              ocfg_req,
  input  logic              ocfg_ack
);

  // ==========================================================================
  // Field layout
  // ==========================================================================

  // Only the listed fields are held. The set is 123 bits: four timing
  // registers of two 12-bit fields, GCR polarities and the BCCR colour.
  localparam int SET_W     = 123;
  localparam int SSCR_LSB  = 0;
  localparam int BPCR_LSB  = 24;
  localparam int AWCR_LSB  = 48;
  localparam int TWCR_LSB  = 72;
  localparam int GCR_LSB   = 96;
  localparam int BCCR_LSB  = 99;

  function automatic logic [31:0] timing_register(input logic [23:0] fields);
    return {4'd0, fields[23:12], 4'd0, fields[11:0]};
  endfunction

  localparam logic [SET_W-1:0] RESET_SET = {
    RESET_BCCR[23:0],
    RESET_GCR[31:29],
    RESET_TWCR[27:16], RESET_TWCR[11:0],
    RESET_AWCR[27:16], RESET_AWCR[11:0],
    RESET_BPCR[27:16], RESET_BPCR[11:0],
    RESET_SSCR[27:16], RESET_SSCR[11:0]
  };

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  logic [23:0]      timing_shadow [4];
  logic [2:0]       polarity_shadow;
  logic [23:0]      colour_shadow;
  logic [SET_W-1:0] shadow;
  logic             marker;

  // Timing registers SSCR, BPCR, AWCR and TWCR lie 4 bytes apart.
  for (genvar r = 0; r < 4; r++) begin : g_timing
    localparam logic [ADDR_W-1:0] ADDRESS      = ADDR_SSCR + ADDR_W'(4 * r);
    localparam logic [SET_W-1:0]  RESET_FIELDS = RESET_SET >> (24 * r);

    logic        timing_load;
    logic        timing_clk;
    logic [23:0] fields;

    assign timing_load = (cfg_valid & (cfg_addr == ADDRESS)) | ~rst_n;

    clock_gate u_timing_gate (
      .clk         (clk),
      .enable      (timing_load),
      .test_enable (scan_en),
      .gated_clk   (timing_clk)
    );

    always_ff @(posedge timing_clk) begin
      if (!rst_n) begin
        fields <= RESET_FIELDS[23:0];
      end else begin
        fields <= {cfg_value[27:16], cfg_value[11:0]};
      end
    end

    assign timing_shadow[r] = fields;
  end

  logic polarity_load;
  logic colour_load;
  logic polarity_clk;
  logic colour_clk;

  assign polarity_load = (cfg_valid & (cfg_addr == ADDR_GCR)) | ~rst_n;
  assign colour_load   = (cfg_valid & (cfg_addr == ADDR_BCCR)) | ~rst_n;

  clock_gate u_polarity_gate (
    .clk         (clk),
    .enable      (polarity_load),
    .test_enable (scan_en),
    .gated_clk   (polarity_clk)
  );

  clock_gate u_colour_gate (
    .clk         (clk),
    .enable      (colour_load),
    .test_enable (scan_en),
    .gated_clk   (colour_clk)
  );

  always_ff @(posedge polarity_clk) begin
    if (!rst_n) begin
      polarity_shadow <= RESET_GCR[31:29];
    end else begin
      polarity_shadow <= cfg_value[31:29];
    end
  end

  always_ff @(posedge colour_clk) begin
    if (!rst_n) begin
      colour_shadow <= RESET_BCCR[23:0];
    end else begin
      colour_shadow <= cfg_value[23:0];
    end
  end

  assign shadow = {colour_shadow, polarity_shadow, timing_shadow[3], timing_shadow[2], timing_shadow[1], timing_shadow[0]};
  assign marker = cfg_valid & (cfg_addr == ADDR_SRCR) & (cfg_value[1:0] != 2'b00);

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic             ack_sync;
  logic             request_q;
  logic             request_open;
  logic             link_idle;
  logic             reset_seen_q;
  logic             resend_q;
  logic             pending_q;
  logic             reset_offer_q;
  logic             send_resend;
  logic             send_pending;
  logic             send_marker;
  logic             offer_load;
  logic             reset_load;
  logic             pending_load;
  logic [SET_W-1:0] offer;
  logic [SET_W-1:0] pending;

  sync_bit u_ack_sync (
    .clk      (clk),
    .data_in  (ocfg_ack),
    .data_out (ack_sync)
  );

  assign request_open = request_q ^ ack_sync;
  assign link_idle    = rst_n & ~request_open & ~olink_reset_seen;
  assign send_resend  = link_idle & resend_q;
  assign send_pending = link_idle & ~resend_q & pending_q;
  assign send_marker  = link_idle & ~resend_q & ~pending_q & marker;
  assign offer_load   = send_pending | send_marker;
  assign reset_load   = (~rst_n | reset_offer_q) & ~request_open & ~offer_load;
  assign pending_load = rst_n & marker & ~send_marker;

  // A core reset leaves the request flop and an open request's set alone
  // until the acknowledge returns, so the output side never captures a set
  // that changes under it. The request flop is cleared only while an
  // output-link reset is seen, because the acknowledge flop returns to 0 in
  // that reset, and is toggled again afterwards.
  always_ff @(posedge clk) begin
    if (olink_reset_seen) begin
      request_q <= 1'b0;
    end else if (send_resend || offer_load) begin
      request_q <= ~request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q  <= 1'b0;
      resend_q      <= 1'b0;
      pending_q     <= 1'b0;
      reset_offer_q <= 1'b1;
    end else begin
      reset_seen_q <= olink_reset_seen;

      if (reset_seen_q && !olink_reset_seen) begin
        resend_q <= 1'b1;
      end else if (send_resend) begin
        resend_q <= 1'b0;
      end

      if (pending_load) begin
        pending_q <= 1'b1;
      end else if (send_pending) begin
        pending_q <= 1'b0;
      end

      if (reset_load || offer_load) begin
        reset_offer_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Offered and pending sets
  // ==========================================================================

  // The offer returns to the reset values after a core reset, once no
  // request is open.
  logic offer_clk;
  logic pending_clk;

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_load || reset_load),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (reset_load) begin
      offer <= RESET_SET;
    end else if (send_pending) begin
      offer <= pending;
    end else begin
      offer <= shadow;
    end
  end

  always_ff @(posedge pending_clk) begin
    pending <= shadow;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign ocfg_req = request_q;

  assign ocfg_set = {
    {8'd0, offer[BCCR_LSB +: 24]},
    {offer[GCR_LSB +: 3], 29'd0},
    timing_register(offer[TWCR_LSB +: 24]),
    timing_register(offer[AWCR_LSB +: 24]),
    timing_register(offer[BPCR_LSB +: 24]),
    timing_register(offer[SSCR_LSB +: 24])
  };

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_set_stable : assert property (@(posedge clk) disable iff (olink_reset_seen)
    !(request_open && (offer_load || reset_load)));

endmodule
