// =============================================================================
// vbc_pkg.sv : shared constants of the VBC codec
// =============================================================================

// Not every constant is used by every unit.
/* verilator lint_off UNUSEDPARAM */
package vbc_pkg;

  // ---------------------------------------------------------------------------
  // Sample and block geometry
  // ---------------------------------------------------------------------------

  localparam int SAMPLE_W        = 64;
  localparam int ROW_SAMPLES     = 4;
  localparam int BLOCK_ROWS      = 4;
  localparam int BLOCK_SAMPLES   = ROW_SAMPLES * BLOCK_ROWS;
  localparam int ROW_W           = SAMPLE_W * ROW_SAMPLES;
  localparam int BEAT_W          = 256;
  localparam int LANES           = 12;

  // Field widths and positions inside a sample
  localparam int TRI_W           = 24;
  localparam int INST_W          = 16;
  localparam int DEPTH_W         = 24;
  localparam int TRI_LSB         = 40;
  localparam int INST_LSB        = 24;
  localparam int DEPTH_LSB       = 0;

  // ---------------------------------------------------------------------------
  // Format codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] FMT_END   = 2'd0;
  localparam logic [1:0] FMT_BASE  = 2'd1;
  localparam logic [1:0] FMT_PLANE = 2'd2;
  localparam logic [1:0] FMT_RAW   = 2'd3;

  // ---------------------------------------------------------------------------
  // Header layout
  // ---------------------------------------------------------------------------

  localparam int FMT_W           = 2;
  localparam int WCODE_W         = 5;
  localparam int GRAD_W          = 25;

  localparam int HDR_FMT_LSB     = 0;
  localparam int HDR_WT_LSB      = 2;
  localparam int HDR_WI_LSB      = 7;
  localparam int HDR_WD_LSB      = 12;
  localparam int HDR_TRI_LSB     = 17;
  localparam int HDR_INST_LSB    = 41;
  localparam int HDR_DEPTH_LSB   = 57;
  localparam int HDR_GX_LSB      = 81;
  localparam int HDR_GY_LSB      = 106;

  localparam int HLEN_BASE       = 81;
  localparam int HLEN_PLANE      = 131;
  localparam int HLEN_RAW        = 2;
  localparam int HLEN_MAX        = HLEN_PLANE;

  // Raw block size, also the threshold for the raw fallback
  localparam int RAW_RECORD_W    = TRI_W + INST_W + DEPTH_W;
  localparam int RAW_BLOCK_LEN   = HLEN_RAW + BLOCK_SAMPLES * RAW_RECORD_W;

  // Longest chunk the packer places in one cycle (header and one raw row)
  localparam int CHUNK_MAX       = HLEN_MAX + ROW_SAMPLES * RAW_RECORD_W;

  // Unsigned width u(v), 0 for v = 0
  function automatic logic [WCODE_W-1:0] field_width(input logic [DEPTH_W:0] value);
    logic [WCODE_W-1:0] width;
    width = '0;
    for (int i = 0; i <= DEPTH_W; i++) begin
      if (value[i]) begin
        width = WCODE_W'(i + 1);
      end
    end
    return width;
  endfunction

  // ---------------------------------------------------------------------------
  // Plane fit
  // ---------------------------------------------------------------------------

  localparam int PLANE_SHIFT     = 8;
  localparam int PLANE_COEF_W    = 9;

  function automatic logic [PLANE_COEF_W-1:0] plane_coef(input int index);
    case (index)
      0:       plane_coef = 9'd0;
      1:       plane_coef = 9'd85;
      2:       plane_coef = 9'd171;
      default: plane_coef = 9'd256;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Links and credits
  // ---------------------------------------------------------------------------

  localparam int ENC_CREDITS     = 4;
  localparam int CREDIT_DELAY    = 16;
  localparam int ENC_CREDIT_W    = $clog2(2 * ENC_CREDITS);

  // The decoder's read window is the extraction store. The skid FIFO in front
  // of it covers the rest of the read credit loop, and every entry of both
  // holds one read credit: 12 credits cover the 10-cycle loop and two beats
  // of look-ahead in the window, so that a tile can take one beat per cycle.
  localparam int DEC_FIFO_DEPTH  = 4;
  localparam int DEC_SKID_DEPTH  = 8;
  localparam int DEC_CREDITS     = DEC_FIFO_DEPTH + DEC_SKID_DEPTH;
  localparam int DEC_CREDIT_W    = $clog2(DEC_CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Encoder output queue
  // ---------------------------------------------------------------------------

  // Beats one block can complete, including its flush, from any start offset
  localparam int BLOCK_BEATS_MAX = (2 * (BEAT_W - 1) + RAW_BLOCK_LEN) / BEAT_W;
  // Launch reserves the block's own bound, and the previous block still holds
  // its bound at that time. Two raw blocks of 6 beats then fit back to back,
  // so one tile alone streams a beat every cycle.
  localparam int ENC_QUEUE_DEPTH = 12;

endpackage
/* verilator lint_on UNUSEDPARAM */
