// ============================================================================
// vse_pkg.sv : shared sizes, item formats and register map
// ============================================================================

/* verilator lint_off UNUSEDPARAM */
package vse_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int VIEWS_PER_SLICE = 2;
  localparam int SLICES          = 4;
  localparam int VIEWS           = SLICES * VIEWS_PER_SLICE;
  localparam int X_W             = 12;
  localparam int Y_W             = 12;
  localparam int TILE_PIXELS     = 256;
  localparam int TILE_WORDS      = 128;
  localparam int DISP_MAX        = 511;
  localparam int START_LEVEL     = 64;

  // --------------------------------------------------------------------------
  // Input link word
  // --------------------------------------------------------------------------
  localparam int IN_W            = 48;
  localparam int ADDR_W          = 12;

  // --------------------------------------------------------------------------
  // Formatted item, in_fmt to layer_split
  //   pixel : [31:0] ARGB8888, [47:32] depth, [48] sof, [49] eol
  //   config: [31:0] value, [43:32] address
  //   [50] kind (0 pixel, 1 config)
  // --------------------------------------------------------------------------
  localparam int FMT_W           = 51;
  localparam int FMT_SOF         = 48;
  localparam int FMT_EOL         = 49;
  localparam int FMT_KIND        = 50;

  // --------------------------------------------------------------------------
  // Broadcast item, bcast to slice (bc_data)
  //   [0] kind (0 pixel, 1 config)
  //   pixel : [12:1] x, [13] sof, [14] eol, [46:15] fg ARGB, [62:47] fg depth,
  //           [63] bg valid, [95:64] bg ARGB, [111:96] bg depth
  //   config: [32:1] value, [44:33] address
  // --------------------------------------------------------------------------
  localparam int BC_W            = 112;
  localparam int BC_KIND         = 0;
  localparam int BC_X_LSB        = 1;
  localparam int BC_SOF          = 13;
  localparam int BC_EOL          = 14;
  localparam int BC_FG_ARGB_LSB  = 15;
  localparam int BC_FG_DEPTH_LSB = 47;
  localparam int BC_BG_VALID     = 63;
  localparam int BC_BG_ARGB_LSB  = 64;
  localparam int BC_BG_DEPTH_LSB = 96;
  localparam int BC_VALUE_LSB    = 1;
  localparam int BC_ADDR_LSB     = 33;


  // --------------------------------------------------------------------------
  // Drain item, slice to view_ilv
  //   dr_data[24*v +: 24] is local view v as {R, G, B}, masked by interleave
  //   dr_tag : [0] first pixel of a line, [1] first pixel of a frame
  // --------------------------------------------------------------------------
  localparam int DR_W            = 24 * VIEWS_PER_SLICE;
  localparam int DR_TAG_SOL      = 0;
  localparam int DR_TAG_SOF      = 1;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  localparam int BC_CREDITS      = 8;
  localparam int DR_CREDITS      = 8;

  // --------------------------------------------------------------------------
  // Tile word, 64 bits
  //   [31:0] premultiplied ARGB, [47:32] depth, [55:48] coverage, [63:56] zero
  // --------------------------------------------------------------------------
  localparam logic [63:0] TILE_CLEAR = 64'h0000_FFFF_0000_0000;

  // --------------------------------------------------------------------------
  // Register map (byte addresses of the configuration packet)
  // --------------------------------------------------------------------------
  localparam logic [ADDR_W-1:0] ADDR_SSCR   = 12'h008;
  localparam logic [ADDR_W-1:0] ADDR_BPCR   = 12'h00C;
  localparam logic [ADDR_W-1:0] ADDR_AWCR   = 12'h010;
  localparam logic [ADDR_W-1:0] ADDR_TWCR   = 12'h014;
  localparam logic [ADDR_W-1:0] ADDR_GCR    = 12'h018;
  localparam logic [ADDR_W-1:0] ADDR_SRCR   = 12'h024;
  localparam logic [ADDR_W-1:0] ADDR_BCCR   = 12'h02C;
  localparam logic [ADDR_W-1:0] ADDR_L1PFCR = 12'h094;
  localparam logic [ADDR_W-1:0] ADDR_L1CACR = 12'h098;
  localparam logic [ADDR_W-1:0] ADDR_L1BFCR = 12'h0A0;
  localparam logic [ADDR_W-1:0] ADDR_L2CACR = 12'h118;
  localparam logic [ADDR_W-1:0] ADDR_L2BFCR = 12'h120;
  localparam logic [ADDR_W-1:0] ADDR_SIZE   = 12'h0C0;
  localparam logic [ADDR_W-1:0] ADDR_DEPTH  = 12'h0C4;
  localparam logic [ADDR_W-1:0] ADDR_EDGE   = 12'h0C8;
  localparam logic [ADDR_W-1:0] ADDR_ILV    = 12'h0CC;

  localparam logic [31:0] RESET_SSCR   = {4'd0, 12'd43,   4'd0, 12'd9};
  localparam logic [31:0] RESET_BPCR   = {4'd0, 12'd191,  4'd0, 12'd81};
  localparam logic [31:0] RESET_AWCR   = {4'd0, 12'd2111, 4'd0, 12'd2241};
  localparam logic [31:0] RESET_TWCR   = {4'd0, 12'd2199, 4'd0, 12'd2249};
  localparam logic [31:0] RESET_GCR    = 32'h2000_0000;
  localparam logic [31:0] RESET_BCCR   = 32'h0000_0000;
  localparam logic [31:0] RESET_PFCR   = 32'h0000_0000;
  localparam logic [31:0] RESET_CACR   = 32'h0000_00FF;
  localparam logic [31:0] RESET_BFCR   = 32'h0000_0607;
  localparam logic [31:0] RESET_SIZE   = {4'd0, 12'd3840, 4'd0, 12'd2160};
  localparam logic [31:0] RESET_DEPTH  = 32'h0000_8000;
  localparam logic [31:0] RESET_EDGE   = 32'h0000_1000;
  localparam logic [31:0] RESET_ILV    = 32'h0000_0000;

endpackage
/* verilator lint_on UNUSEDPARAM */
