// Twiddle generator and complex multiplier

module dft_twiddle #(
  parameter int W = 16,
  parameter bit REQUANT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase,
  input  logic                slot_end,
  input  logic                test_hold,
  input  logic                frame_first,
  input  logic                in_valid,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [2:0]          plan_radix,
  input  logic [11:0]         plan_p,
  input  logic [31:0]         plan_inv_q,
  input  logic                tw_we,
  input  logic [7:0]          tw_addr,
  input  logic [63:0]         tw_wdata,
  output logic                out_valid,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic                sat
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = dft_pkg::TWIDDLE_LATENCY;
  /* verilator lint_on UNUSEDPARAM */

  localparam logic signed [15:0] DIAGONAL = 16'sd11585;
  localparam int PRODUCT_W = W + 17;

  // The table value of the next sample is read one slot ahead, so that the
  // multiplier has both cycles of the slot. The phase of sample t + 1 is
  // known before sample t leaves, except at a frame start, where samples 0
  // to 2 all have phase 0.

  // Hold the plan of the current frame
  logic [11:0] last_element;
  logic [2:0]  last_block;
  logic [31:0] inv_q;

  always_ff @(posedge clk) begin
    if (slot_end && in_valid && frame_first) begin
      last_element <= plan_p - 12'd1;
      last_block <= plan_radix - 3'd1;
      inv_q <= plan_inv_q;
    end
  end

  // Place sample t + 2 while sample t is at the input
  // The registers describe the sample after the one at the input. At a frame
  // start they jump to sample 2, which has phase 0 for every plan.
  logic [11:0] element;
  logic [2:0]  block;
  logic [31:0] step;
  logic [31:0] accumulator;
  logic [11:0] next_phase;

  always_ff @(posedge clk) begin
    logic [11:0] new_element;
    logic [2:0]  new_block;
    logic [31:0] new_step;
    logic [31:0] new_accumulator;

    if (frame_first) begin
      if (plan_p >= 12'd3) begin
        new_element = 12'd2;
        new_block = 3'd0;
      end else if (plan_p == 12'd2) begin
        new_element = 12'd0;
        new_block = (plan_radix >= 3'd2) ? 3'd1 : 3'd0;
      end else begin
        new_element = 12'd0;
        new_block = (plan_radix >= 3'd3) ? 3'd2 : 3'd0;
      end
      new_step = (new_block == 3'd2) ? plan_inv_q << 1 : (new_block == 3'd1) ? plan_inv_q : '0;
      new_accumulator = '0;
    end else if (element == last_element) begin
      new_element = '0;
      new_accumulator = '0;
      if (block == last_block) begin
        new_block = '0;
        new_step = '0;
      end else begin
        new_block = block + 3'd1;
        new_step = step + inv_q;
      end
    end else begin
      new_element = element + 12'd1;
      new_block = block;
      new_step = step;
      new_accumulator = accumulator + step;
    end

    if (slot_end && in_valid) begin
      element <= new_element;
      block <= new_block;
      step <= new_step;
      accumulator <= new_accumulator;
      next_phase <= 12'((new_accumulator + 32'h0008_0000) >> 20);
    end
  end

  // Fold the phase into the eighth wave
  // At a frame start the next sample is sample 1, whose phase is 0.
  logic [11:0] read_phase;
  logic [2:0]  octant;
  logic [9:0]  alpha;

  assign read_phase = frame_first ? 12'd0 : next_phase;
  assign octant = read_phase[11:9];
  assign alpha = octant[0] ? 10'd512 - 10'(read_phase[8:0]) : 10'(read_phase[8:0]);

  // Read the table in the first cycle of a slot
  logic        read_enable;
  logic        ram_ce;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;

  assign read_enable = ~phase & in_valid;
  assign ram_ce = tw_we | read_enable;
  assign ram_addr = tw_we ? tw_addr : alpha[8:1];

  dft_sram_256x64 table_ram (
    .clk(clk),
    .test_hold(test_hold),
    .ce(ram_ce),
    .we(tw_we),
    .addr(ram_addr),
    .wdata(tw_wdata),
    .rdata(ram_rdata)
  );

  // Keep pair 0 for the first sample of a frame
  // Its read would have been due before the frame start was known.
  logic signed [15:0] first_cosine;
  logic signed [15:0] first_sine;

  always_ff @(posedge clk) begin
    if (tw_we && tw_addr == 8'd0) begin
      first_cosine <= tw_wdata[15:0];
      first_sine <= tw_wdata[31:16];
    end
  end

  // Fold the pair into its octant
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  logic signed [15:0] fold_cosine;
  logic signed [15:0] fold_sine;

  always_comb begin
    if (alpha[9]) begin
      table_cosine = DIAGONAL;
      table_sine = DIAGONAL;
    end else if (alpha[0]) begin
      table_cosine = ram_rdata[47:32];
      table_sine = ram_rdata[63:48];
    end else begin
      table_cosine = ram_rdata[15:0];
      table_sine = ram_rdata[31:16];
    end

    case (octant)
      3'd0: begin
        fold_cosine = table_cosine;
        fold_sine = table_sine;
      end
      3'd1: begin
        fold_cosine = table_sine;
        fold_sine = table_cosine;
      end
      3'd2: begin
        fold_cosine = -table_sine;
        fold_sine = table_cosine;
      end
      3'd3: begin
        fold_cosine = -table_cosine;
        fold_sine = table_sine;
      end
      3'd4: begin
        fold_cosine = -table_cosine;
        fold_sine = -table_sine;
      end
      3'd5: begin
        fold_cosine = -table_sine;
        fold_sine = -table_cosine;
      end
      3'd6: begin
        fold_cosine = table_sine;
        fold_sine = -table_cosine;
      end
      default: begin
        fold_cosine = table_cosine;
        fold_sine = -table_sine;
      end
    endcase
  end

  // Capture the folded pair for the next slot
  // The read data is taken in the cycle right after every read, and the
  // slot that uses it never comes without that read.
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_ff @(posedge clk) begin
    if (slot_end) begin
      cosine <= fold_cosine;
      sine <= fold_sine;
    end
  end

  // Multiply by halves of the twiddle in the first cycle
  logic signed [15:0] use_cosine;
  logic signed [15:0] use_sine;
  logic signed [PRODUCT_W-1:0] real_high;
  logic signed [PRODUCT_W-1:0] real_low;
  logic signed [PRODUCT_W-1:0] imag_high;
  logic signed [PRODUCT_W-1:0] imag_low;

  assign use_cosine = frame_first ? first_cosine : cosine;
  assign use_sine = frame_first ? first_sine : sine;

  logic signed [PRODUCT_W-1:0] a;
  logic signed [PRODUCT_W-1:0] b;
  logic signed [PRODUCT_W-1:0] cosine_high;
  logic signed [PRODUCT_W-1:0] cosine_low;
  logic signed [PRODUCT_W-1:0] sine_high;
  logic signed [PRODUCT_W-1:0] sine_low;

  assign a = PRODUCT_W'(in_re);
  assign b = PRODUCT_W'(in_im);
  assign cosine_high = PRODUCT_W'(signed'(use_cosine[15:8]));
  assign cosine_low = PRODUCT_W'({1'b0, use_cosine[7:0]});
  assign sine_high = PRODUCT_W'(signed'(use_sine[15:8]));
  assign sine_low = PRODUCT_W'({1'b0, use_sine[7:0]});

  always_ff @(posedge clk) begin
    if (!phase) begin
      real_high <= a * cosine_high - b * sine_high;
      real_low <= a * cosine_low - b * sine_low;
      imag_high <= a * sine_high + b * cosine_high;
      imag_low <= a * sine_low + b * cosine_low;
    end
  end

  // Sum, round and saturate in the second cycle
  localparam logic signed [W:0] MAX_VALUE = (W + 1)'((1 << (W - 1)) - 1);
  localparam logic signed [W:0] MIN_VALUE = -(W + 1)'(1 << (W - 1));

  logic signed [W:0] round_re;
  logic signed [W:0] round_im;
  logic              clamped;

  always_comb begin
    logic signed [PRODUCT_W-1:0] full_re;
    logic signed [PRODUCT_W-1:0] full_im;

    full_re = (real_high <<< 8) + real_low + PRODUCT_W'(1 << 13);
    full_im = (imag_high <<< 8) + imag_low + PRODUCT_W'(1 << 13);
    round_re = (W + 1)'(full_re >>> 14);
    round_im = (W + 1)'(full_im >>> 14);
    clamped = 1'b0;
    if (round_re > MAX_VALUE) begin
      round_re = MAX_VALUE;
      clamped = 1'b1;
    end else if (round_re < MIN_VALUE) begin
      round_re = MIN_VALUE;
      clamped = 1'b1;
    end
    if (round_im > MAX_VALUE) begin
      round_im = MAX_VALUE;
      clamped = 1'b1;
    end else if (round_im < MIN_VALUE) begin
      round_im = MIN_VALUE;
      clamped = 1'b1;
    end
  end

  // Round to 16 bits ahead of an SRAM line
  logic signed [W-1:0] next_re;
  logic signed [W-1:0] next_im;
  logic                next_clamped;

  if (REQUANT && W > 16) begin : requantize
    localparam int DROP = W - 16;
    localparam logic signed [W:0] HALF = (W + 1)'(1 << (DROP - 1));
    localparam logic signed [W:0] MAX_FIELD = (W + 1)'(32767);
    localparam logic signed [W:0] MIN_FIELD = -(W + 1)'(32768);

    logic signed [W:0] field_re;
    logic signed [W:0] field_im;
    logic              field_clamped;

    always_comb begin
      field_re = (round_re + HALF) >>> DROP;
      field_im = (round_im + HALF) >>> DROP;
      field_clamped = 1'b0;
      if (field_re > MAX_FIELD) begin
        field_re = MAX_FIELD;
        field_clamped = 1'b1;
      end else if (field_re < MIN_FIELD) begin
        field_re = MIN_FIELD;
        field_clamped = 1'b1;
      end
      if (field_im > MAX_FIELD) begin
        field_im = MAX_FIELD;
        field_clamped = 1'b1;
      end else if (field_im < MIN_FIELD) begin
        field_im = MIN_FIELD;
        field_clamped = 1'b1;
      end
    end

    assign next_re = W'(field_re <<< DROP);
    assign next_im = W'(field_im <<< DROP);
    assign next_clamped = clamped | field_clamped;
  end else begin : plain
    assign next_re = round_re[W-1:0];
    assign next_im = round_im[W-1:0];
    assign next_clamped = clamped;
  end

  // Register the output at the end of the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      sat <= 1'b0;
    end else if (slot_end) begin
      out_valid <= in_valid;
      sat <= in_valid & next_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && in_valid) begin
      out_re <= next_re;
      out_im <= next_im;
    end
  end

endmodule
