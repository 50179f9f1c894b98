// Dauntless-DFT constants

package dft_pkg;

  // Frames and plan fields
  localparam int STAGES = 7;
  localparam int F_MAX = 16;
  localparam int ID_W = $clog2(F_MAX);
  localparam int RADIX_W = 3;
  localparam int P_W = 12;
  localparam int SHIFT_W = 2;
  // Exponents of 2, 3 and 5 in Q = P r, packed as {two, three, five}
  localparam int Q_EXP_W = 9;
  localparam int N_W = 12;
  localparam int N_MIN = 12;
  localparam int N_MAX = 3240;

  // Held samples accepted beyond 2 N_max
  // The 72 slots of the SRAM stages' minimum holds come on top of 160, because repeated short holds add
  // that many samples to a source that keeps to the rate.
  localparam int INPUT_LIMIT_EXTRA = 232;

  // Mantissa width range
  localparam int MANTISSA_W_DEFAULT = 14;
  localparam int MANTISSA_W_MIN = 14;
  localparam int MANTISSA_W_MAX = 18;

  // Stage limits, index is the stage number
  localparam int STAGE_MAX_RADIX [1:STAGES] = '{5, 5, 5, 3, 3, 3, 4};
  localparam int STAGE_CAPACITY [1:STAGES] = '{4, 20, 100, 512, 1024, 1024, 3072};
  localparam int STAGE_P_MIN [1:STAGES] = '{1, 1, 1, 24, 24, 24, 48};
  localparam int STAGE_MARGIN [1:STAGES] = '{0, 0, 0, 64, 64, 64, 96};
  localparam int STAGE_WORD_SAMPLES [1:STAGES] = '{1, 1, 1, 4, 4, 4, 12};
  localparam int STAGE_H_MIN [1:STAGES] = '{0, 0, 0, 12, 12, 12, 36};

  // Plan FIFO depth of each stage
  // A plan waits from its read start until the frame's first sample reaches
  // the stage. Read starts are at least N_MIN slots apart, and a first sample
  // reaches stages 1 to 3 at most 2, 8 and 31 slots after its first read, so
  // at most 1, 1 and 3 plans wait there. Up to F_MAX wait ahead of the later
  // stages. Each depth is that count plus one, rounded up to a power of two.
  localparam int STAGE_PLAN_DEPTH [1:STAGES] = '{2, 2, 4, 16, 16, 16, 16};

  // Output window FIFO depth of each flop stage
  // A frame waits from its arrival until its output starts, at most
  // CAPACITY + 2 slots in stage 1 and CAPACITY + 3 in stages 2 and 3.
  // Arrivals are at least N_MIN slots apart, so at most 1, 2 and 9 frames
  // wait. Each depth is that count plus one.
  localparam int STAGE_WINDOW_DEPTH [1:3] = '{2, 3, 10};

  // Unit latencies
  // The butterfly's is in clock cycles, the others are in slots.
  localparam int BUTTERFLY_LATENCY = 3;
  localparam int TWIDDLE_LATENCY = 1;
  localparam int FLOP_STAGE_LATENCY = 2;
  localparam int FLOP_STAGE_TWIDDLE_LATENCY = FLOP_STAGE_LATENCY + TWIDDLE_LATENCY;

  // Plan of one stage
  typedef struct packed {
    logic [RADIX_W-1:0] radix;
    logic [P_W-1:0] p;
    logic [SHIFT_W-1:0] shift;
    logic [Q_EXP_W-1:0] q_exp;
  } stage_plan_t;

  // Plan of one frame
  typedef struct packed {
    stage_plan_t [STAGES:1] stage;
    logic [N_W-1:0] n;
    logic [ID_W-1:0] id;
  } plan_t;

endpackage
