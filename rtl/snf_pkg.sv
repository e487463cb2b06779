// ============================================================================
// snf_pkg.sv : SNF sizes, formats and register map
// ============================================================================

package snf_pkg;

  // ---------------------------------------------------------------- sizing
  // Transform length: 256 planned, 128 accepted. 128 is set because its
  // partition size lies nearer the planned 20,000 instances.
  localparam int FFT_LEN       = 128;
  localparam int FFT_STAGES    = $clog2(FFT_LEN);
  localparam int FFT_BINS      = FFT_LEN / 2 + 1;
  localparam int HOP           = FFT_LEN / 2;
  localparam int KEEP_FIRST    = FFT_LEN / 4;
  localparam int KEEP_LEN      = FFT_LEN / 2;

  localparam int WIRES         = 32;
  localparam int PARTS         = 4;
  localparam int PART_WIRES    = 8;
  localparam int TICK_CYCLES   = 58;
  localparam int SLOT_TICKS    = 16;
  localparam int PHASE_TICKS   = 4;
  localparam int BLOCK_SAMPLES = 128;
  localparam int BLOCK_BEATS   = 33;
  localparam int BEAT_CREDITS  = 4;

  // ---------------------------------------------------------------- formats
  localparam int ADC_W         = 12;
  localparam int SAMPLE_W      = 16;
  localparam int LOG_W         = 12;
  localparam int ACC_W         = 36;
  localparam int COEF_W        = 16;

  localparam logic [15:0] HEADER_MARKER = 16'h8000;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_THRESH    = 12'h008;
  localparam logic [11:0] REG_FE_CTRL   = 12'h00C;
  localparam logic [11:0] REG_TRACK     = 12'h010;
  localparam logic [11:0] REG_TICK_DROP = 12'h020;
  localparam logic [11:0] REG_BLK_DROP  = 12'h024;
  localparam logic [11:0] REG_BLOCKS    = 12'h028;
  localparam logic [11:0] REG_MEDIAN    = 12'h02C;
  localparam logic [11:0] REG_WIRE_BASE = 12'h100;

  localparam logic [31:0] ID_VALUE      = 32'h534E_4601;

endpackage
