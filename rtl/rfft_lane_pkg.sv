package rfft_lane_pkg;

  // general twiddle multipliers in the fft: 1 (radix-2^4), 2 (radix-2^3) or 3 (radix-2^2)
  localparam int FFT_MULTIPLIERS = 1;
  localparam int FFT_RADIX_EXPONENT = 5 - FFT_MULTIPLIERS;

  localparam int FFT_POINTS = 256;
  localparam int FFT_STAGES = 8;
  localparam int SAMPLE_WIDTH = 16;
  localparam int STAGE_WIDTH = 17;
  localparam int KEPT_BINS = 128;

  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int BANK_WIDTH = 128;

  localparam logic [31:0] LANE_VERSION = 32'd1;

  // frame description, carried beside the sample stream and valid with its first sample; skipped counts the
  // periods, saturating, that ended with no chirp between the previous chirp's period and this one
  typedef struct packed {
    logic [15:0] skipped;
    logic       flush;
    logic [1:0] chan;
    logic [2:0] slot;
    logic [7:0] period;
    logic       close;
    logic       bad;
  } frame_meta_t;

endpackage
