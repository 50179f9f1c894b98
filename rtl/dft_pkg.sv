// Dauntless-DFT constants

package dft_pkg;

  // Frames and plan fields
  localparam int STAGES = 7;
  localparam int F_MAX = 16;
  localparam int ID_W = $clog2(F_MAX);
  localparam int RADIX_W = 3;
  localparam int P_W = 12;
  localparam int SHIFT_W = 2;
  localparam int INV_Q_W = 32;
  localparam int N_W = 12;
  localparam int N_MIN = 12;
  localparam int N_MAX = 3240;

  // Held samples accepted beyond 2 N_max
  localparam int INPUT_LIMIT_EXTRA = 160;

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
  // At most 2, 4 and 13 frames are inside or ahead of stages 1 to 3, with a
  // frame of 1,500 followed by frames of 12 as the worst case, and up to
  // F_MAX ahead of the later stages. Each depth is that count plus one,
  // rounded up to a power of two and capped at F_MAX.
  localparam int STAGE_PLAN_DEPTH [1:STAGES] = '{4, 8, 16, 16, 16, 16, 16};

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
    logic [INV_Q_W-1:0] inv_q;
  } stage_plan_t;

  // Plan of one frame
  typedef struct packed {
    stage_plan_t [STAGES:1] stage;
    logic [N_W-1:0] n;
    logic [ID_W-1:0] id;
  } plan_t;

endpackage
