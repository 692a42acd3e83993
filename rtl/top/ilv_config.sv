// ============================================================================
// ilv_config.sv : output-side register set receiver and active copy
// ============================================================================

module ilv_config
  import vse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Reserved register bits are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [191:0] ocfg_set,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ocfg_req,
  output logic         ocfg_ack,
  input  logic         apply_point,
  input  logic         start_take,
  output logic         set_pending,
  output logic [11:0]  pending_ahbp,
  output logic [11:0]  pending_avbp,

  output logic [11:0]  hsw,
  output logic [11:0]  vsh,
  output logic [11:0]  ahbp,
  output logic [11:0]  avbp,
  output logic [11:0]  aaw,
  output logic [11:0]  aah,
  output logic [11:0]  totalw,
  output logic [11:0]  totalh,
  output logic         hspol,
  output logic         vspol,
  output logic         depol,
  output logic [23:0]  background
);

  typedef struct packed {
    logic [23:0] background;
    logic        hspol;
    logic        vspol;
    logic        depol;
    logic [11:0] hsw;
    logic [11:0] vsh;
    logic [11:0] ahbp;
    logic [11:0] avbp;
    logic [11:0] aaw;
    logic [11:0] aah;
    logic [11:0] totalw;
    logic [11:0] totalh;
  } panel_set_t;

  // Register positions in the offered set
  localparam int SSCR_LSB = 0;
  localparam int BPCR_LSB = 32;
  localparam int AWCR_LSB = 64;
  localparam int TWCR_LSB = 96;
  localparam int GCR_LSB  = 128;
  localparam int BCCR_LSB = 160;

  function automatic panel_set_t unpack_set(input logic [191:0] set);
    panel_set_t fields;
    fields.background = set[BCCR_LSB      +: 24];
    fields.hspol      = set[GCR_LSB  + 31];
    fields.vspol      = set[GCR_LSB  + 30];
    fields.depol      = set[GCR_LSB  + 29];
    fields.hsw        = set[SSCR_LSB + 16 +: 12];
    fields.vsh        = set[SSCR_LSB      +: 12];
    fields.ahbp       = set[BPCR_LSB + 16 +: 12];
    fields.avbp       = set[BPCR_LSB      +: 12];
    fields.aaw        = set[AWCR_LSB + 16 +: 12];
    fields.aah        = set[AWCR_LSB      +: 12];
    fields.totalw     = set[TWCR_LSB + 16 +: 12];
    fields.totalh     = set[TWCR_LSB      +: 12];
    return fields;
  endfunction

  localparam panel_set_t RESET_SET = unpack_set({RESET_BCCR, RESET_GCR, RESET_TWCR,
                                                 RESET_AWCR, RESET_BPCR, RESET_SSCR});

  // ==========================================================================
  // Receiver
  // ==========================================================================
  // The offered set is held stable by cfg_dec until the acknowledge toggles,
  // so it is captured straight from the core domain.
  logic       request;
  logic       capture;
  logic       pending_clk;
  logic       pending_valid;
  logic       apply_now;
  logic       apply;
  panel_set_t pending;

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (ocfg_req),
    .data_out (request)
  );

  assign capture = rst_n && request != ocfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ocfg_ack <= 1'b0;
    end else if (capture) begin
      ocfg_ack <= request;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= unpack_set(ocfg_set);
  end

  // ==========================================================================
  // Apply
  // ==========================================================================
  // The first set after an output-link reset is applied at once, every later
  // one at the end of line AAH or, if it came after that, at the start hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      apply_now     <= 1'b1;
    end else begin
      pending_valid <= capture || (pending_valid && !apply);
      apply_now     <= apply_now && !apply;
    end
  end

  assign apply        = pending_valid && (apply_now || apply_point || start_take);
  assign set_pending  = pending_valid;
  assign pending_ahbp = pending.ahbp;
  assign pending_avbp = pending.avbp;

  // ==========================================================================
  // Active copy
  // ==========================================================================
  logic       active_clk;
  panel_set_t active;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active <= RESET_SET;
    end else begin
      active <= pending;
    end
  end

  assign background = active.background;
  assign hspol      = active.hspol;
  assign vspol      = active.vspol;
  assign depol      = active.depol;
  assign hsw        = active.hsw;
  assign vsh        = active.vsh;
  assign ahbp       = active.ahbp;
  assign avbp       = active.avbp;
  assign aaw        = active.aaw;
  assign aah        = active.aah;
  assign totalw     = active.totalw;
  assign totalh     = active.totalh;

endmodule
