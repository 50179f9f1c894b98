// SRAM delay-line stage

module dft_stage_sram #(
  parameter int W = 16,
  parameter int STAGE = 5,
  parameter int WORD_SAMPLES = dft_pkg::STAGE_WORD_SAMPLES[STAGE],
  parameter int DEPTH = dft_pkg::STAGE_CAPACITY[STAGE] / WORD_SAMPLES,
  parameter int MACRO_WIDTH = (DEPTH == 128) ? 64 : 128,
  parameter int MACROS = WORD_SAMPLES * 32 / MACRO_WIDTH,
  parameter int MAX_RADIX = dft_pkg::STAGE_MAX_RADIX[STAGE],
  parameter int P_MIN = dft_pkg::STAGE_P_MIN[STAGE],
  parameter int H_MIN = dft_pkg::STAGE_H_MIN[STAGE],
  parameter int CAPACITY = WORD_SAMPLES * DEPTH,
  parameter int PLAN_DEPTH = dft_pkg::STAGE_PLAN_DEPTH[STAGE],
  localparam int ID_W = dft_pkg::ID_W,
  localparam int Q_EXP_W = dft_pkg::Q_EXP_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase,
  input  logic                slot_end,
  /* verilator lint_off UNUSEDSIGNAL */
  // The stage has no clock gate
  input  logic                scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                test_hold,

  input  logic                plan_push,
  input  logic [2:0]          plan_radix,
  input  logic [1:0]          plan_shift,
  input  logic [Q_EXP_W-1:0]  plan_q_exp,
  input  logic [11:0]         plan_n,
  input  logic [ID_W-1:0]     plan_id,
  output logic [Q_EXP_W-1:0]  head_q_exp,
  output logic [2:0]          head_radix,
  output logic                head_take,
  input  logic [31:0]         head_inv_q,
  input  logic [11:0]         head_p,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,

  input  logic                tw_we,
  input  logic [7:0]          tw_addr,
  input  logic [63:0]         tw_wdata,
  output logic                sat_valid,
  output logic [ID_W-1:0]     sat_id
);

  localparam int WS = WORD_SAMPLES;
  localparam int LANE_W = 32;
  localparam int WORD_W = WS * LANE_W;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int LANE_INDEX_W = $clog2(WS);
  localparam int STREAMS = MAX_RADIX - 1;
  localparam int TIME_W = 14;
  localparam int TWIDDLE_SLOTS = dft_pkg::TWIDDLE_LATENCY;
  localparam int RESULT_SLOTS = dft_pkg::BUTTERFLY_LATENCY / 2 + 1;
  localparam int PIPE = TWIDDLE_SLOTS + RESULT_SLOTS;
  localparam int LATENCY = PIPE + 1;

  // Stream q of a frame reads d_q + TWIDDLE_SLOTS - 1 slots behind the input
  // and starts one word and the first sample's lane early. Its countdown of
  // d_q - STREAM_LEAD - lane slots begins three slots after the first sample.
  localparam int STREAM_LEAD = 5 + WS - TWIDDLE_SLOTS;

  // Access schedule
  // A word period is WS slots. Reads take the first cycle of a slot and
  // writes the second, and every slot position of the period has at most one
  // read owner and one write owner, so the memory never sees two requests in
  // a cycle. Stage 7 reads its output words every third slot, so that an
  // output channel primes quickly between frames of 12 samples.
  localparam int OUT_STRIDE = (WS % 3 == 0) ? 3 : WS;
  localparam int IN_SLOT = (WS + PIPE) % WS;

  function automatic logic [WS-1:0] output_read_slots(input int channel);
    logic [WS-1:0] slots;
    slots = '0;
    for (int position = 0; position < WS; position++) begin
      if (position % OUT_STRIDE == channel) begin
        slots[position] = 1'b1;
      end
    end
    return slots;
  endfunction

  function automatic logic [WS-1:0] stream_read_slots(input int stream);
    logic [WS-1:0] slots;
    int count;
    slots = '0;
    count = 0;
    for (int position = 0; position < WS; position++) begin
      if (position % OUT_STRIDE >= 2) begin
        if (count == stream) begin
          slots[position] = 1'b1;
        end
        count++;
      end
    end
    return slots;
  endfunction

  function automatic logic [WS-1:0] stream_write_slots(input int stream);
    logic [WS-1:0] slots;
    slots = '0;
    slots[(IN_SLOT + (stream + 1) * (WS / MAX_RADIX)) % WS] = 1'b1;
    return slots;
  endfunction

  function automatic bit schedule_is_legal();
    logic [WS-1:0] reads;
    logic [WS-1:0] writes;
    reads = output_read_slots(0);
    if ((reads & output_read_slots(1)) != '0) begin
      return 1'b0;
    end
    reads |= output_read_slots(1);
    writes = WS'(1) << IN_SLOT;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_read_slots(stream) == '0 || (reads & stream_read_slots(stream)) != '0) begin
        return 1'b0;
      end
      if ((writes & stream_write_slots(stream)) != '0) begin
        return 1'b0;
      end
      reads |= stream_read_slots(stream);
      writes |= stream_write_slots(stream);
    end
    return 1'b1;
  endfunction

  if (!schedule_is_legal()) begin : g_bad_schedule
    $error("no access schedule for WORD_SAMPLES %0d and MAX_RADIX %0d", WS, MAX_RADIX);
  end
  if (CAPACITY != WS * DEPTH || DEPTH != (1 << ADDR_W) || MACROS * MACRO_WIDTH != WORD_W) begin : g_bad_shape
    $error("the memory shape does not match WORD_SAMPLES and DEPTH");
  end

  // Output modes
  localparam logic [1:0] MODE_DIRECT_ALL = 2'd0;
  localparam logic [1:0] MODE_DIRECT_FIRST = 2'd1;
  localparam logic [1:0] MODE_MEMORY = 2'd2;

  // Field conversion
  // Memory fields are 16 bits. Below 17 bits a field holds the value sign
  // extended, and above 16 bits the value is requantized first, so its low
  // W - 16 bits are zero and the field keeps the upper 16.
  function automatic logic [15:0] to_field(input logic signed [W-1:0] value);
    if (W > 16) begin
      return 16'(value >>> (W > 16 ? W - 16 : 0));
    end
    return 16'(value);
  endfunction

  function automatic logic signed [W-1:0] from_field(input logic [15:0] field);
    if (W > 16) begin
      return W'({field, {(W > 16 ? W - 16 : 1){1'b0}}});
    end
    return W'(field);
  endfunction

  function automatic logic [W:0] requantize(input logic signed [W-1:0] value);
    logic signed [W:0]  rounded;
    logic signed [W:0]  limit_high;
    logic signed [W:0]  limit_low;
    logic signed [W-1:0] result;
    logic                clamped;
    if (W <= 16) begin
      return {1'b0, value};
    end
    rounded = ((W + 1)'(value) + ((W + 1)'(1) <<< (W > 16 ? W - 17 : 0))) >>> (W > 16 ? W - 16 : 0);
    limit_high = (W + 1)'(32767);
    limit_low = -(W + 1)'(32768);
    clamped = (rounded > limit_high) || (rounded < limit_low);
    if (rounded > limit_high) begin
      rounded = limit_high;
    end else if (rounded < limit_low) begin
      rounded = limit_low;
    end
    result = W'(rounded <<< (W > 16 ? W - 16 : 0));
    return {clamped, result};
  endfunction

  // Plan FIFO
  // The block size is looked up from the exponents and the radix at the head
  localparam int PLAN_W = 3 + 2 + Q_EXP_W + 12 + ID_W;

  logic [PLAN_W-1:0]  plan_head;
  logic               plan_empty;
  logic               plan_full;
  logic [1:0]         head_shift;
  logic [11:0]        head_n;
  logic [ID_W-1:0]    head_id;
  logic               take;

  assign take = slot_end & in_valid & in_first;
  assign head_take = take;

  dft_plan_fifo #(
    .WIDTH(PLAN_W),
    .DEPTH(PLAN_DEPTH)
  ) u_plan_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (plan_push),
    .push_data({plan_radix, plan_shift, plan_q_exp, plan_n, plan_id}),
    .pop      (take),
    .head     (plan_head),
    .empty    (plan_empty),
    .full     (plan_full)
  );

  assign {head_radix, head_shift, head_q_exp, head_n, head_id} = plan_head;

  // Slot time and ring position
  // The ring address of a slot is its slot count modulo the capacity, and the
  // lane of the input slot is also the slot position in the word period.
  logic [TIME_W-1:0]       now;
  logic [ADDR_W-1:0]       in_word;
  logic [LANE_INDEX_W-1:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      in_word <= '0;
      position <= '0;
    end else if (slot_end) begin
      now <= now + 1'b1;
      if (position == LANE_INDEX_W'(WS - 1)) begin
        position <= '0;
        in_word <= in_word + 1'b1;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  // Track the input frame
  logic [2:0]      frame_radix;
  logic [11:0]     frame_p;
  logic [1:0]      frame_shift;
  logic [11:0]     frame_n;
  logic [ID_W-1:0] frame_id;
  logic [11:0]     frame_last_element;
  logic [2:0]      frame_last_block;
  logic [11:0]     element;
  logic [2:0]      block;
  logic            element_wrap;
  logic [2:0]      sample_radix;
  logic [11:0]     sample_p;
  logic [1:0]      sample_shift;
  logic [ID_W-1:0] sample_id;
  logic [11:0]     sample_element;
  logic [2:0]      sample_block;
  logic            sample_sweep;

  assign sample_radix = in_first ? head_radix : frame_radix;
  assign sample_p = in_first ? head_p : frame_p;
  assign sample_shift = in_first ? head_shift : frame_shift;
  assign sample_id = in_first ? head_id : frame_id;
  assign sample_element = in_first ? '0 : element;
  assign sample_block = in_first ? '0 : block;

  // Take the head sums in the first cycle of the slot
  logic [11:0]       head_last_element;
  logic [TIME_W-1:0] head_span;

  always_ff @(posedge clk) begin
    head_last_element <= head_p - 12'd1;
    head_span <= TIME_W'(head_n) + TIME_W'(position) + TIME_W'(2 * WS);
  end

  // Compare against the last element and block kept from the first sample,
  // to keep the plan FIFO head off the subtractors.
  assign element_wrap = in_first ? (head_p == 12'd1) : (element == frame_last_element);
  assign sample_sweep = in_valid & (in_first ? (head_radix == 3'd1) : (block == frame_last_block));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_radix <= 3'd1;
      frame_p <= 12'd1;
      frame_shift <= '0;
      frame_n <= '0;
      frame_id <= '0;
      frame_last_element <= '0;
      frame_last_block <= '0;
      element <= '0;
      block <= '0;
    end else if (slot_end && in_valid) begin
      if (in_first) begin
        frame_radix <= head_radix;
        frame_p <= head_p;
        frame_shift <= head_shift;
        frame_n <= head_n;
        frame_id <= head_id;
        frame_last_element <= head_last_element;
        frame_last_block <= head_radix - 3'd1;
      end
      if (element_wrap) begin
        element <= '0;
        block <= sample_sweep ? 3'd0 : sample_block + 3'd1;
      end else begin
        element <= sample_element + 12'd1;
        block <= sample_block;
      end
    end
  end

  // Twiddle
  logic                twiddle_valid;
  logic signed [W-1:0] twiddle_re;
  logic signed [W-1:0] twiddle_im;
  logic                twiddle_sat;

  dft_twiddle #(
    .W      (W),
    .REQUANT(W > 16)
  ) u_twiddle (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (phase),
    .slot_end   (slot_end),
    .test_hold  (test_hold),
    .frame_first(in_valid & in_first),
    .in_valid   (in_valid),
    .in_re      (in_re),
    .in_im      (in_im),
    .plan_radix (head_radix),
    .plan_p     (head_p),
    .plan_inv_q (head_inv_q),
    .tw_we      (tw_we),
    .tw_addr    (tw_addr),
    .tw_wdata   (tw_wdata),
    .out_valid  (twiddle_valid),
    .out_re     (twiddle_re),
    .out_im     (twiddle_im),
    .sat        (twiddle_sat)
  );

  // Carry each sample's control to the butterfly and past it
  // Index TWIDDLE_SLOTS lines up with the twiddle output and index PIPE with
  // the butterfly output.
  logic                    pipe_valid [1:PIPE];
  logic                    pipe_sweep [1:PIPE];
  logic [MAX_RADIX-1:0]    pipe_tail [1:PIPE];
  logic [2:0]              pipe_radix [1:PIPE];
  logic [1:0]              pipe_shift [1:PIPE];
  logic [ID_W-1:0]         pipe_id [1:PIPE];
  logic [ADDR_W-1:0]       pipe_word [1:PIPE];
  logic [LANE_INDEX_W-1:0] pipe_lane [1:PIPE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 1; index <= PIPE; index++) begin
        pipe_valid[index] <= 1'b0;
        pipe_sweep[index] <= 1'b0;
        pipe_radix[index] <= 3'd1;
        pipe_word[index] <= '0;
        pipe_lane[index] <= '0;
      end
    end else if (slot_end) begin
      pipe_valid[1] <= in_valid;
      pipe_sweep[1] <= sample_sweep;
      pipe_radix[1] <= sample_radix;
      pipe_word[1] <= in_word;
      pipe_lane[1] <= position;
      for (int index = 2; index <= PIPE; index++) begin
        pipe_valid[index] <= pipe_valid[index-1];
        pipe_sweep[index] <= pipe_sweep[index-1];
        pipe_radix[index] <= pipe_radix[index-1];
        pipe_word[index] <= pipe_word[index-1];
        pipe_lane[index] <= pipe_lane[index-1];
      end
    end
  end

  // Decode the butterfly input of the incoming sample ahead of time
  always_ff @(posedge clk) begin
    if (slot_end) begin
      pipe_shift[1] <= sample_shift;
      pipe_id[1] <= sample_id;
      for (int index = 0; index < MAX_RADIX; index++) begin
        pipe_tail[1][index] <= (3'(index) == sample_radix - 3'd1);
      end
      for (int index = 2; index <= PIPE; index++) begin
        pipe_shift[index] <= pipe_shift[index-1];
        pipe_id[index] <= pipe_id[index-1];
        pipe_tail[index] <= pipe_tail[index-1];
      end
    end
  end

  // Schedule a frame on arrival
  // The frame is scheduled over the two slots after its first sample, while
  // its plan sits in the frame registers. Frames are at least 12 slots apart,
  // so the two steps never overlap.
  logic                    arrival_first;
  logic                    arrival;
  logic [ADDR_W-1:0]       arrival_word;
  logic [LANE_INDEX_W-1:0] arrival_lane;
  logic [TIME_W-1:0]       arrival_time;
  logic [TIME_W:0]         arrival_need;
  logic [TIME_W-1:0]       arrival_triple;
  logic [TIME_W-1:0]       arrival_span;
  logic [TIME_W-1:0]       arrival_lead;
  logic [TIME_W-1:0]       tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_first <= 1'b0;
      arrival <= 1'b0;
    end else if (slot_end) begin
      arrival_first <= take;
      arrival <= arrival_first;
    end
  end

  // Take the sums that do not depend on the hold with the first sample
  // The previous frame wants this one to wait for tail - LATENCY + 1 slots.
  always_ff @(posedge clk) begin
    if (take) begin
      arrival_word <= in_word;
      arrival_lane <= position;
      arrival_time <= now + TIME_W'(LATENCY);
      arrival_need <= {1'b0, tail} - (TIME_W + 1)'(LATENCY - 1);
      arrival_triple <= (TIME_W'(head_p) << 1) + TIME_W'(head_p);
      arrival_span <= head_span;
      arrival_lead <= TIME_W'(position) + TIME_W'(STREAM_LEAD);
    end
  end

  // Pick the block delays
  logic [TIME_W-1:0] block_delay [4];
  logic [TIME_W-1:0] own_delay;
  logic [TIME_W:0]   raised_delay;
  logic [TIME_W-1:0] stream_delay [STREAMS];

  always_comb begin
    block_delay[0] = '0;
    block_delay[1] = TIME_W'(frame_p);
    block_delay[2] = TIME_W'(frame_p) << 1;
    block_delay[3] = arrival_triple;
  end

  always_ff @(posedge clk) begin
    if (slot_end && arrival_first) begin
      own_delay <= block_delay[2'(frame_radix - 3'd1)];
      raised_delay <= (TIME_W + 1)'(block_delay[2'(frame_radix - 3'd1)]) + (TIME_W + 1)'(H_MIN);
      for (int stream = 0; stream < STREAMS; stream++) begin
        stream_delay[stream] <= block_delay[2'(frame_radix - 3'd1 - 3'(stream))];
      end
    end
  end

  // Decide the hold
  logic              held;
  logic [TIME_W-1:0] effective_delay;
  logic [TIME_W-1:0] out_start;
  logic [1:0]        arrival_mode;

  always_comb begin
    held = $signed(arrival_need) > $signed({1'b0, own_delay});
    if (!held) begin
      effective_delay = own_delay;
    end else if ($signed(arrival_need) > $signed(raised_delay)) begin
      effective_delay = TIME_W'(arrival_need);
    end else begin
      effective_delay = TIME_W'(raised_delay);
    end
    out_start = arrival_time + effective_delay;
    if (held) begin
      arrival_mode = MODE_MEMORY;
    end else if (frame_radix == 3'd1) begin
      arrival_mode = MODE_DIRECT_ALL;
    end else begin
      arrival_mode = MODE_DIRECT_FIRST;
    end
  end

  // Register the decision in every cycle
  // Its inputs change only on slot_end edges, so the copy taken at the end of
  // the first cycle of a slot is exact when the slot ends.
  logic [TIME_W-1:0] decided_start;
  logic [1:0]        decided_mode;
  logic [TIME_W-1:0] decided_tail;

  always_ff @(posedge clk) begin
    decided_start <= out_start;
    decided_mode <= arrival_mode;
    decided_tail <= effective_delay + TIME_W'(LATENCY - 4) + TIME_W'(frame_n);
  end

  // Count down to the last scheduled output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (slot_end) begin
      if (arrival) begin
        tail <= decided_tail;
      end else if (tail != '0) begin
        tail <= tail - 1'b1;
      end
    end
  end

  // Memory port signals
  logic [WORD_W-1:0]       read_data;
  logic                    write_strobe;
  logic [ADDR_W-1:0]       write_address;
  logic [WORD_W-1:0]       write_data;
  logic [WS-1:0]           write_lanes;

  // Butterfly streams
  // Stream q reads block q of each group ahead of the sweep and writes y_q back
  // in place. Its channel starts one word before the frame, so that the write
  // channel sees every lane of each word it writes.
  logic                    stream_configure [STREAMS];
  logic                    stream_pending [STREAMS];
  logic [TIME_W-1:0]       stream_wait [STREAMS];
  logic [TIME_W-1:0]       stream_length [STREAMS];
  logic                    stream_request [STREAMS];
  logic [ADDR_W-1:0]       stream_address [STREAMS];
  logic                    stream_busy [STREAMS];
  logic                    stream_lane_valid [STREAMS];
  logic [LANE_W-1:0]       stream_lane [STREAMS];
  logic [ADDR_W-1:0]       stream_lane_word [STREAMS];
  logic [LANE_INDEX_W-1:0] stream_lane_index [STREAMS];
  logic                    stream_lane_loaded [STREAMS];
  logic [ADDR_W-1:0]       stream_first_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        stream_pending[stream] <= 1'b0;
        stream_wait[stream] <= '0;
      end
    end else if (slot_end) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (arrival && 3'(stream) < frame_radix - 3'd1) begin
          stream_pending[stream] <= 1'b1;
          stream_wait[stream] <= stream_delay[stream] - arrival_lead;
        end else if (stream_configure[stream]) begin
          stream_pending[stream] <= 1'b0;
        end else if (stream_pending[stream]) begin
          stream_wait[stream] <= stream_wait[stream] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && arrival) begin
      stream_first_word <= arrival_word;
      for (int stream = 0; stream < STREAMS; stream++) begin
        stream_length[stream] <= arrival_span - stream_delay[stream];
      end
    end
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream_read
    assign stream_configure[stream] = stream_pending[stream] & (stream_wait[stream] == '0);

    dft_stage_sram_reader #(
      .WORD_SAMPLES(WS),
      .ADDR_W      (ADDR_W),
      .COUNT_W     (TIME_W),
      .READ_SLOTS  (stream_read_slots(stream)),
      .SNOOP       (1'b0)
    ) u_reader (
      .clk          (clk),
      .rst_n        (rst_n),
      .slot_end     (slot_end),
      .position     (position),
      .configure    (stream_configure[stream]),
      .first_word   (stream_first_word),
      .first_lane   ('0),
      .prime        (1'b0),
      .length       (stream_length[stream]),
      .start        (1'b0),
      .read_request (stream_request[stream]),
      .read_address (stream_address[stream]),
      .read_data    (read_data),
      .write_strobe (write_strobe),
      .write_address(write_address),
      .write_data   (write_data),
      .write_lanes  (write_lanes),
      .busy         (stream_busy[stream]),
      .lane_valid   (stream_lane_valid[stream]),
      .lane         (stream_lane[stream]),
      .lane_word    (stream_lane_word[stream]),
      .lane_index   (stream_lane_index[stream]),
      .lane_loaded  (stream_lane_loaded[stream]),
      /* verilator lint_off PINCONNECTEMPTY */
      .consuming    (),
      .consume_word (),
      .consume_lane ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // Butterfly
  logic signed [W-1:0] butterfly_z_re [0:4];
  logic signed [W-1:0] butterfly_z_im [0:4];
  logic signed [W-1:0] butterfly_y_re [0:4];
  logic signed [W-1:0] butterfly_y_im [0:4];
  logic                butterfly_out_valid;
  logic                butterfly_sat;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      butterfly_z_re[index] = '0;
      butterfly_z_im[index] = '0;
    end
    for (int index = 0; index < STREAMS; index++) begin
      butterfly_z_re[index] = from_field(stream_lane[index][15:0]);
      butterfly_z_im[index] = from_field(stream_lane[index][31:16]);
    end
    for (int index = 0; index < MAX_RADIX; index++) begin
      if (pipe_tail[TWIDDLE_SLOTS][index]) begin
        butterfly_z_re[index] = twiddle_re;
        butterfly_z_im[index] = twiddle_im;
      end
    end
  end

  // Start the butterfly in the last cycle of a slot, which only a slot that
  // advances has, so a stalled slot never starts it twice.
  dft_butterfly #(
    .W        (W),
    .MAX_RADIX(MAX_RADIX)
  ) u_butterfly (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (slot_end & pipe_sweep[TWIDDLE_SLOTS]),
    .radix    (pipe_radix[TWIDDLE_SLOTS]),
    .shift    (pipe_shift[TWIDDLE_SLOTS]),
    .z_re     (butterfly_z_re),
    .z_im     (butterfly_z_im),
    .out_valid(butterfly_out_valid),
    .y_re     (butterfly_y_re),
    .y_im     (butterfly_y_im),
    .sat      (butterfly_sat)
  );

  // Keep the results in order of the sweeps
  // A result lands a fixed number of cycles after its start, while the slots
  // that read it may be stretched by stalls. Each result gets its own entry
  // and is read RESULT_SLOTS slots after the start, before the start that
  // reuses the entry can land.
  localparam int RESULT_INDEX_W = (RESULT_SLOTS > 1) ? $clog2(RESULT_SLOTS) : 1;

  logic signed [W-1:0]       result_re [RESULT_SLOTS][MAX_RADIX];
  logic signed [W-1:0]       result_im [RESULT_SLOTS][MAX_RADIX];
  logic                      result_sat [RESULT_SLOTS];
  logic [RESULT_INDEX_W-1:0] result_write;
  logic [RESULT_INDEX_W-1:0] result_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= '0;
      result_read <= '0;
    end else begin
      if (butterfly_out_valid) begin
        result_write <= (int'(result_write) == RESULT_SLOTS - 1) ? '0 : result_write + 1'b1;
      end
      if (slot_end && pipe_sweep[PIPE]) begin
        result_read <= (int'(result_read) == RESULT_SLOTS - 1) ? '0 : result_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (butterfly_out_valid) begin
      for (int index = 0; index < MAX_RADIX; index++) begin
        result_re[result_write][index] <= butterfly_y_re[index];
        result_im[result_write][index] <= butterfly_y_im[index];
      end
      result_sat[result_write] <= butterfly_sat;
    end
  end

  // Requantize the butterfly outputs
  logic signed [W-1:0]  y_re [MAX_RADIX];
  logic signed [W-1:0]  y_im [MAX_RADIX];
  logic [MAX_RADIX-1:0] y_clamped;

  always_comb begin
    for (int index = 0; index < MAX_RADIX; index++) begin
      logic [W:0] requantized_re;
      logic [W:0] requantized_im;
      requantized_re = requantize(result_re[result_read][index]);
      requantized_im = requantize(result_im[result_read][index]);
      y_re[index] = requantized_re[W-1:0];
      y_im[index] = requantized_im[W-1:0];
      y_clamped[index] = (3'(index) < pipe_radix[PIPE]) && (requantized_re[W] || requantized_im[W]);
    end
  end

  // Delay the twiddle output and the stream lanes alongside the butterfly
  logic signed [W-1:0]     delay_re [1:RESULT_SLOTS];
  logic signed [W-1:0]     delay_im [1:RESULT_SLOTS];
  logic                    delay_sat [1:RESULT_SLOTS];
  logic                    delay_valid [STREAMS][1:RESULT_SLOTS];
  logic [LANE_W-1:0]       delay_lane [STREAMS][1:RESULT_SLOTS];
  logic [ADDR_W-1:0]       delay_word [STREAMS][1:RESULT_SLOTS];
  logic [LANE_INDEX_W-1:0] delay_index [STREAMS][1:RESULT_SLOTS];
  logic                    pass_valid [STREAMS];
  logic [LANE_W-1:0]       pass_lane [STREAMS];
  logic [ADDR_W-1:0]       pass_word [STREAMS];
  logic [LANE_INDEX_W-1:0] pass_index [STREAMS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 1; index <= RESULT_SLOTS; index++) begin
        delay_sat[index] <= 1'b0;
        for (int stream = 0; stream < STREAMS; stream++) begin
          delay_valid[stream][index] <= 1'b0;
        end
      end
    end else if (slot_end) begin
      delay_sat[1] <= twiddle_valid & twiddle_sat;
      for (int stream = 0; stream < STREAMS; stream++) begin
        delay_valid[stream][1] <= stream_lane_valid[stream];
      end
      for (int index = 2; index <= RESULT_SLOTS; index++) begin
        delay_sat[index] <= delay_sat[index-1];
        for (int stream = 0; stream < STREAMS; stream++) begin
          delay_valid[stream][index] <= delay_valid[stream][index-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      delay_re[1] <= twiddle_re;
      delay_im[1] <= twiddle_im;
      for (int stream = 0; stream < STREAMS; stream++) begin
        delay_lane[stream][1] <= stream_lane[stream];
        delay_word[stream][1] <= stream_lane_word[stream];
        delay_index[stream][1] <= stream_lane_index[stream];
      end
      for (int index = 2; index <= RESULT_SLOTS; index++) begin
        delay_re[index] <= delay_re[index-1];
        delay_im[index] <= delay_im[index-1];
        for (int stream = 0; stream < STREAMS; stream++) begin
          delay_lane[stream][index] <= delay_lane[stream][index-1];
          delay_word[stream][index] <= delay_word[stream][index-1];
          delay_index[stream][index] <= delay_index[stream][index-1];
        end
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      pass_valid[stream] = delay_valid[stream][RESULT_SLOTS];
      pass_lane[stream] = delay_lane[stream][RESULT_SLOTS];
      pass_word[stream] = delay_word[stream][RESULT_SLOTS];
      pass_index[stream] = delay_index[stream][RESULT_SLOTS];
    end
  end

  // Report saturation per frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_valid <= 1'b0;
      sat_id <= '0;
    end else begin
      sat_valid <= slot_end & pipe_valid[PIPE] & (delay_sat[RESULT_SLOTS]
                   | (pipe_sweep[PIPE] & (result_sat[result_read] | (y_clamped != '0))));
      if (slot_end) begin
        sat_id <= pipe_id[PIPE];
      end
    end
  end

  // Input write channel
  // Lanes reach it PIPE + 1 slots after the input, so every word completes in
  // the same slot position and is written in that slot without waiting. The
  // lane is registered first, so that the write data comes from flops.
  logic [LANE_W-1:0]       in_lane;
  logic                    in_lane_dirty;
  logic [ADDR_W-1:0]       in_lane_word;
  logic [LANE_INDEX_W-1:0] in_lane_index;
  logic                    in_request;
  logic [ADDR_W-1:0]       in_address;
  logic [WORD_W-1:0]       in_data;
  logic [WS-1:0]           in_lanes;
  logic [WS-2:0]           in_gather_dirty;
  logic [ADDR_W-1:0]       in_gather_word;
  logic [LANE_INDEX_W-1:0] in_gather_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_lane_dirty <= 1'b0;
      in_lane_word <= '0;
      in_lane_index <= '0;
    end else if (slot_end) begin
      in_lane_dirty <= pipe_valid[PIPE];
      in_lane_word <= pipe_word[PIPE];
      in_lane_index <= pipe_lane[PIPE];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      logic signed [W-1:0] value_re;
      logic signed [W-1:0] value_im;
      value_re = delay_re[RESULT_SLOTS];
      value_im = delay_im[RESULT_SLOTS];
      if (pipe_sweep[PIPE]) begin
        value_re = y_re[0];
        value_im = y_im[0];
        for (int index = 1; index < MAX_RADIX; index++) begin
          if (3'(index) == pipe_radix[PIPE] - 3'd1) begin
            value_re = y_re[index];
            value_im = y_im[index];
          end
        end
      end
      in_lane <= {to_field(value_im), to_field(value_re)};
    end
  end

  dft_stage_sram_writer #(
    .WORD_SAMPLES(WS),
    .ADDR_W      (ADDR_W),
    .WRITE_SLOTS (WS'(1) << IN_SLOT),
    .DIRECT      (1'b1)
  ) u_in_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_end     (slot_end),
    .position     (position),
    .lane_valid   (1'b1),
    .lane         (in_lane),
    .lane_dirty   (in_lane_dirty),
    .lane_word    (in_lane_word),
    .lane_index   (in_lane_index),
    .write_request(in_request),
    .write_address(in_address),
    .write_data   (in_data),
    .write_lanes  (in_lanes),
    .gather_dirty (in_gather_dirty),
    .gather_word  (in_gather_word),
    .gather_lanes (in_gather_lanes),
    /* verilator lint_off PINCONNECTEMPTY */
    .pending_valid(),
    .pending_word (),
    .pending_lanes()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Butterfly write channels
  logic                    stream_write_request [STREAMS];
  logic [ADDR_W-1:0]       stream_write_address [STREAMS];
  logic [WORD_W-1:0]       stream_write_data [STREAMS];
  logic [WS-1:0]           stream_write_lanes [STREAMS];
  logic                    stream_dirty [STREAMS];
  logic [WS-2:0]           stream_gather_dirty [STREAMS];
  logic [ADDR_W-1:0]       stream_gather_word [STREAMS];
  logic [LANE_INDEX_W-1:0] stream_gather_lanes [STREAMS];
  logic                    stream_pending_valid [STREAMS];
  logic [ADDR_W-1:0]       stream_pending_word [STREAMS];
  logic [WS-1:0]           stream_pending_lanes [STREAMS];

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream_write
    logic [LANE_W-1:0] lane;

    assign stream_dirty[stream] = pipe_sweep[PIPE] & (3'(stream) < pipe_radix[PIPE] - 3'd1);
    assign lane = stream_dirty[stream] ? {to_field(y_im[stream]), to_field(y_re[stream])}
                                       : pass_lane[stream];

    dft_stage_sram_writer #(
      .WORD_SAMPLES(WS),
      .ADDR_W      (ADDR_W),
      .WRITE_SLOTS (stream_write_slots(stream)),
      .DIRECT      (1'b0)
    ) u_writer (
      .clk          (clk),
      .rst_n        (rst_n),
      .slot_end     (slot_end),
      .position     (position),
      .lane_valid   (pass_valid[stream]),
      .lane         (lane),
      .lane_dirty   (stream_dirty[stream]),
      .lane_word    (pass_word[stream]),
      .lane_index   (pass_index[stream]),
      .write_request(stream_write_request[stream]),
      .write_address(stream_write_address[stream]),
      .write_data   (stream_write_data[stream]),
      .write_lanes  (stream_write_lanes[stream]),
      .gather_dirty (stream_gather_dirty[stream]),
      .gather_word  (stream_gather_word[stream]),
      .gather_lanes (stream_gather_lanes[stream]),
      .pending_valid(stream_pending_valid[stream]),
      .pending_word (stream_pending_word[stream]),
      .pending_lanes(stream_pending_lanes[stream])
    );
  end

  // Output records
  // Every frame leaves a record of its window. A frame that reads memory gets
  // one of two output channels, taken in turn, so that a channel can prime
  // its first words while the other still drains the frame before. The
  // records are read at two places: where channels are set up, in arrival
  // order, and where the output starts each frame.
  localparam int RECORDS = PLAN_DEPTH;
  localparam int RECORD_INDEX_W = $clog2(RECORDS);

  if (RECORDS != (1 << RECORD_INDEX_W)) begin : g_bad_records
    $error("PLAN_DEPTH %0d is not a power of two", RECORDS);
  end

  typedef struct packed {
    logic [TIME_W-1:0]       start;
    logic [11:0]             n;
    logic [1:0]              mode;
    logic [ID_W-1:0]         id;
    logic                    channel;
    logic [ADDR_W-1:0]       word;
    logic [LANE_INDEX_W-1:0] lane;
  } record_t;

  record_t                   records [RECORDS];
  logic [RECORD_INDEX_W-1:0] record_write;
  logic [RECORD_INDEX_W-1:0] record_setup;
  logic [RECORD_INDEX_W-1:0] record_emit;
  logic [RECORD_INDEX_W:0]   records_stored;
  logic [RECORD_INDEX_W:0]   records_waiting;
  /* verilator lint_off UNUSEDSIGNAL */
  // Channel setup needs no frame id
  record_t                   setup_record;
  /* verilator lint_on UNUSEDSIGNAL */
  record_t                   emit_record;
  logic                      next_channel;
  logic                      memory_frame;
  logic                      setup_ready;
  logic                      setup_skip;
  logic                      setup_take;
  logic                      begin_frame;

  assign memory_frame = (decided_mode != MODE_DIRECT_ALL);
  assign emit_record = records[record_emit];

  // Copy the setup record in every cycle, valid when the slot ends
  always_ff @(posedge clk) begin
    setup_record <= records[record_setup];
  end

  assign setup_ready = (records_waiting != '0);
  assign setup_skip = setup_ready & (setup_record.mode == MODE_DIRECT_ALL);

  always_ff @(posedge clk) begin
    if (slot_end && arrival) begin
      records[record_write] <= '{
        start: decided_start,
        n: frame_n,
        mode: decided_mode,
        id: frame_id,
        channel: next_channel,
        word: arrival_word,
        lane: arrival_lane
      };
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_setup <= '0;
      record_emit <= '0;
      records_stored <= '0;
      records_waiting <= '0;
      next_channel <= 1'b0;
    end else if (slot_end) begin
      if (arrival) begin
        record_write <= record_write + 1'b1;
      end
      if (setup_skip || setup_take) begin
        record_setup <= record_setup + 1'b1;
      end
      if (begin_frame) begin
        record_emit <= record_emit + 1'b1;
      end
      records_stored <= records_stored + (RECORD_INDEX_W + 1)'(arrival) - (RECORD_INDEX_W + 1)'(begin_frame);
      records_waiting <= records_waiting + (RECORD_INDEX_W + 1)'(arrival)
                         - (RECORD_INDEX_W + 1)'(setup_skip || setup_take);
      if (arrival && memory_frame) begin
        next_channel <= ~next_channel;
      end
    end
  end

  // Output channels
  logic                    channel_configure [2];
  logic [TIME_W-1:0]       channel_start [2];
  logic                    channel_request [2];
  logic [ADDR_W-1:0]       channel_address [2];
  logic                    channel_busy [2];
  logic                    channel_lane_valid [2];
  logic [LANE_W-1:0]       channel_lane [2];
  logic [ADDR_W-1:0]       channel_lane_word [2];
  logic [LANE_INDEX_W-1:0] channel_lane_index [2];
  logic                    channel_lane_loaded [2];
  logic                    channel_consuming [2];
  logic [ADDR_W-1:0]       channel_consume_word [2];
  logic [LANE_INDEX_W-1:0] channel_consume_lane [2];

  assign setup_take = channel_configure[0] | channel_configure[1];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    assign channel_configure[channel] = setup_ready & ~setup_skip & (setup_record.channel == 1'(channel))
                                        & ~channel_busy[channel];

    // The consumer runs two slots ahead of the output register
    always_ff @(posedge clk) begin
      if (slot_end && channel_configure[channel]) begin
        channel_start[channel] <= setup_record.start - TIME_W'(2);
      end
    end

    dft_stage_sram_reader #(
      .WORD_SAMPLES(WS),
      .ADDR_W      (ADDR_W),
      .COUNT_W     (TIME_W),
      .READ_SLOTS  (output_read_slots(channel)),
      .SNOOP       (1'b1)
    ) u_reader (
      .clk          (clk),
      .rst_n        (rst_n),
      .slot_end     (slot_end),
      .position     (position),
      .configure    (channel_configure[channel]),
      .first_word   (setup_record.word),
      .first_lane   (setup_record.lane),
      .prime        (1'b1),
      .length       (TIME_W'(setup_record.n)),
      .start        (channel_busy[channel] & (now == channel_start[channel] - TIME_W'(1))),
      .read_request (channel_request[channel]),
      .read_address (channel_address[channel]),
      .read_data    (read_data),
      .write_strobe (write_strobe),
      .write_address(write_address),
      .write_data   (write_data),
      .write_lanes  (write_lanes),
      .busy         (channel_busy[channel]),
      .lane_valid   (channel_lane_valid[channel]),
      .lane         (channel_lane[channel]),
      .lane_word    (channel_lane_word[channel]),
      .lane_index   (channel_lane_index[channel]),
      .lane_loaded  (channel_lane_loaded[channel]),
      .consuming    (channel_consuming[channel]),
      .consume_word (channel_consume_word[channel]),
      .consume_lane (channel_consume_lane[channel])
    );
  end

  // Emit the output windows
  // In a frame that is not held, block 0 leaves in the slot after its sweep
  // leaves the butterfly, so a sweep of the same frame at the butterfly
  // output marks the samples that bypass memory.
  logic [11:0]     emit_left;
  logic [1:0]      emit_mode;
  logic [ID_W-1:0] emit_id;
  logic            emit_channel;
  logic [1:0]      next_mode;
  logic [ID_W-1:0] next_id;
  logic            next_direct;
  logic            next_channel_select;

  // Look up the head record in the first cycle of the slot
  logic            begin_ready;
  logic [1:0]      head_mode;
  logic [ID_W-1:0] head_record_id;
  logic            head_channel;
  logic [11:0]     head_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_ready <= 1'b0;
    end else begin
      begin_ready <= (emit_left == '0) & (records_stored != '0) & (emit_record.start == now + TIME_W'(1));
    end
  end

  always_ff @(posedge clk) begin
    head_mode <= emit_record.mode;
    head_record_id <= emit_record.id;
    head_channel <= emit_record.channel;
    head_left <= emit_record.n - 12'd1;
  end

  assign begin_frame = begin_ready;
  assign next_mode = begin_frame ? head_mode : emit_mode;
  assign next_id = begin_frame ? head_record_id : emit_id;
  assign next_channel_select = begin_frame ? head_channel : emit_channel;
  assign next_direct = (next_mode == MODE_DIRECT_ALL)
                       || (next_mode == MODE_DIRECT_FIRST && pipe_sweep[PIPE] && pipe_id[PIPE] == next_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_left <= '0;
      emit_mode <= MODE_DIRECT_ALL;
      emit_id <= '0;
      emit_channel <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (slot_end) begin
      if (begin_frame) begin
        emit_left <= head_left;
        emit_mode <= head_mode;
        emit_id <= head_record_id;
        emit_channel <= head_channel;
        out_valid <= 1'b1;
        out_first <= 1'b1;
      end else if (emit_left != '0) begin
        emit_left <= emit_left - 12'd1;
        out_valid <= 1'b1;
        out_first <= 1'b0;
      end else begin
        out_valid <= 1'b0;
        out_first <= 1'b0;
      end
    end
  end

  // Take y_0 straight from the butterfly unless the frame is held
  always_ff @(posedge clk) begin
    if (slot_end) begin
      if (next_direct) begin
        out_re <= y_re[0];
        out_im <= y_im[0];
      end else begin
        out_re <= from_field(channel_lane[next_channel_select][15:0]);
        out_im <= from_field(channel_lane[next_channel_select][31:16]);
      end
    end
  end

  // Memory port
  // Reads are issued in the first cycle of every slot, stalled or not, and
  // are harmless when repeated. Writes wait for slot_end, so a stalled slot
  // never writes.
  logic                reading;
  logic [ADDR_W-1:0]   read_address;
  logic                writing;
  logic                memory_ce;
  logic                memory_we;
  logic [ADDR_W-1:0]   memory_addr;

  always_comb begin
    reading = 1'b0;
    read_address = '0;
    for (int channel = 0; channel < 2; channel++) begin
      reading |= channel_request[channel];
      read_address |= channel_request[channel] ? channel_address[channel] : '0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      reading |= stream_request[stream];
      read_address |= stream_request[stream] ? stream_address[stream] : '0;
    end

    writing = in_request;
    write_address = in_request ? in_address : '0;
    write_data = in_request ? in_data : '0;
    write_lanes = in_request ? in_lanes : '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      writing |= stream_write_request[stream];
      write_address |= stream_write_request[stream] ? stream_write_address[stream] : '0;
      write_data |= stream_write_request[stream] ? stream_write_data[stream] : '0;
      write_lanes |= stream_write_request[stream] ? stream_write_lanes[stream] : '0;
    end
  end

  assign write_strobe = slot_end & writing;
  assign memory_ce = phase ? write_strobe : reading;
  assign memory_we = write_strobe;
  assign memory_addr = phase ? write_address : read_address;

  dft_stage_sram_memory #(
    .MACROS     (MACROS),
    .MACRO_WIDTH(MACRO_WIDTH)
  ) u_memory (
    .clk      (clk),
    .test_hold(test_hold),
    .ce       (memory_ce),
    .we       (memory_we),
    .addr     (memory_addr),
    .wdata    (write_data),
    .rdata    (read_data)
  );

  // Checks of the schedule
  // Synthesis passes over the assertions and drops the registers that only
  // they read. A lane counts as pending while a write channel holds it in its
  // gather, its input or its pending word.
  function automatic int linear(input logic [ADDR_W-1:0] word, input logic [LANE_INDEX_W-1:0] lane);
    return int'(word) * WS + int'(lane);
  endfunction

  function automatic bit gathered(input logic [ADDR_W-1:0] word, input logic [LANE_INDEX_W-1:0] lane,
                                  input logic [ADDR_W-1:0] gather_word, input logic [LANE_INDEX_W-1:0] last,
                                  input logic [WS-2:0] dirty);
    if (int'(last) >= WS - 1 || gather_word != word || lane > last) begin
      return 1'b0;
    end
    return dirty[WS - 2 - int'(last) + int'(lane)];
  endfunction

  function automatic bit pending_lane(input logic [ADDR_W-1:0] word, input logic [LANE_INDEX_W-1:0] lane);
    bit pending;
    pending = gathered(word, lane, in_gather_word, in_gather_lanes, in_gather_dirty);
    pending |= pipe_valid[PIPE] && pipe_word[PIPE] == word && pipe_lane[PIPE] == lane;
    pending |= in_lane_dirty && in_lane_word == word && in_lane_index == lane;
    for (int stream = 0; stream < STREAMS; stream++) begin
      pending |= gathered(word, lane, stream_gather_word[stream], stream_gather_lanes[stream],
                          stream_gather_dirty[stream]);
      pending |= pass_valid[stream] && stream_dirty[stream] && pass_word[stream] == word
                 && pass_index[stream] == lane;
      pending |= stream_pending_valid[stream] && stream_pending_word[stream] == word
                 && stream_pending_lanes[stream][lane];
    end
    return pending;
  endfunction

  // Carry the block size along for the address check
  logic [11:0] pipe_block_size [1:PIPE];

  always_ff @(posedge clk) begin
    if (slot_end) begin
      pipe_block_size[1] <= sample_p;
      for (int index = 2; index <= PIPE; index++) begin
        pipe_block_size[index] <= pipe_block_size[index-1];
      end
    end
  end

  // Never two accesses in one cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      int reads;
      int writes;
      reads = int'(channel_request[0]) + int'(channel_request[1]);
      writes = int'(in_request);
      for (int stream = 0; stream < STREAMS; stream++) begin
        reads += int'(stream_request[stream]);
        writes += int'(stream_write_request[stream]);
      end
      assert (reads <= 1 && writes <= 1)
        else $error("stage %0d: %0d reads and %0d writes in one slot", STAGE, reads, writes);
    end
  end

  // Plans within the stage's limits
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (!plan_empty) else $error("stage %0d: frame without a plan", STAGE);
      assert (head_radix >= 3'd1 && int'(head_radix) <= MAX_RADIX)
        else $error("stage %0d: radix %0d", STAGE, head_radix);
      assert (head_radix == 3'd1 || int'(head_p) >= P_MIN)
        else $error("stage %0d: block size %0d below P_MIN %0d", STAGE, head_p, P_MIN);
    end
    if (rst_n && plan_push) begin
      assert (!plan_full) else $error("stage %0d: plan FIFO overflow", STAGE);
    end
  end

  // Occupancy within capacity, and streams that start after the frame
  always_ff @(posedge clk) begin
    if (rst_n && slot_end && arrival) begin
      assert (int'(effective_delay) + LATENCY + WS <= CAPACITY)
        else $error("stage %0d: delay %0d overflows the ring of %0d", STAGE, effective_delay, CAPACITY);
      assert (int'(records_stored) < RECORDS) else $error("stage %0d: output record overflow", STAGE);
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (3'(stream) < frame_radix - 3'd1) begin
          assert (int'(stream_delay[stream]) >= int'(arrival_lane) + STREAM_LEAD)
            else $error("stage %0d: stream %0d would start before its frame", STAGE, stream);
        end
      end
    end
  end

  // Channels configured only when idle and in time
  always_ff @(posedge clk) begin
    if (rst_n && slot_end) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        assert (!(stream_configure[stream] && stream_busy[stream]))
          else $error("stage %0d: stream %0d restarted while busy", STAGE, stream);
      end
      for (int channel = 0; channel < 2; channel++) begin
        if (channel_configure[channel]) begin
          assert (setup_record.start - now >= TIME_W'(2 * OUT_STRIDE + 3)
                  && setup_record.start - now < TIME_W'(CAPACITY + 64))
            else $error("stage %0d: output channel %0d configured too late", STAGE, channel);
        end
      end
      // A frame that bypasses memory altogether may leave in the slot that
      // skips its setup, since it needs no channel.
      if (begin_frame && emit_record.mode != MODE_DIRECT_ALL) begin
        assert (records_waiting < records_stored)
          else $error("stage %0d: frame leaves before its channel is set up", STAGE);
      end
    end
  end

  // No word read by a butterfly stream before its last pending write
  always_ff @(posedge clk) begin
    if (rst_n && slot_end) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (stream_request[stream]) begin
          for (int lane = 0; lane < WS; lane++) begin
            assert (!pending_lane(stream_address[stream], LANE_INDEX_W'(lane)))
              else $error("stage %0d: stream %0d reads word %0d before its lane %0d is written",
                          STAGE, stream, stream_address[stream], lane);
          end
        end
      end
    end
  end

  // Butterfly inputs from the right addresses
  always_ff @(posedge clk) begin
    if (rst_n && slot_end && pipe_sweep[TWIDDLE_SLOTS]) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (3'(stream) < pipe_radix[TWIDDLE_SLOTS] - 3'd1) begin
          int distance;
          int expected;
          distance = (int'(pipe_radix[TWIDDLE_SLOTS]) - 1 - stream) * int'(pipe_block_size[TWIDDLE_SLOTS]);
          expected = (linear(pipe_word[TWIDDLE_SLOTS], pipe_lane[TWIDDLE_SLOTS]) - distance + CAPACITY) % CAPACITY;
          assert (stream_lane_valid[stream] && stream_lane_loaded[stream]
                  && linear(stream_lane_word[stream], stream_lane_index[stream]) == expected)
            else $error("stage %0d: stream %0d gave address %0d instead of %0d", STAGE, stream,
                        linear(stream_lane_word[stream], stream_lane_index[stream]), expected);
        end
      end
    end
  end

  // Registered decisions equal to the direct ones
  always_ff @(posedge clk) begin
    if (rst_n && slot_end) begin
      assert (setup_record === records[record_setup]) else $error("stage %0d: stale setup record", STAGE);
      if (take) begin
        assert (head_last_element == head_p - 12'd1 && head_span == TIME_W'(head_n) + TIME_W'(position) + TIME_W'(2 * WS))
          else $error("stage %0d: plan changed in the slot of its first sample", STAGE);
      end
      if (arrival) begin
        assert (decided_start == out_start && decided_mode == arrival_mode)
          else $error("stage %0d: stale output decision", STAGE);
      end
      assert (begin_ready == ((emit_left == '0) && (records_stored != '0) && (emit_record.start == now + TIME_W'(1))))
        else $error("stage %0d: stale output start", STAGE);
    end
  end

  // Windows that never overlap
  always_ff @(posedge clk) begin
    if (rst_n && slot_end && records_stored != '0 && emit_record.start == now + TIME_W'(1)) begin
      assert (emit_left == '0) else $error("stage %0d: output window starts inside the one before", STAGE);
    end
  end

  // No output lane used before its pending write, and from the right address
  // The record of a frame holds the ring position of its first sample.
  logic channel_hazard [2];
  int   emit_address;

  always_ff @(posedge clk) begin
    if (slot_end) begin
      for (int channel = 0; channel < 2; channel++) begin
        channel_hazard[channel] <= channel_consuming[channel]
                                   && pending_lane(channel_consume_word[channel], channel_consume_lane[channel]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && slot_end) begin
      int address;
      address = emit_address;
      if (begin_frame) begin
        address = linear(emit_record.word, emit_record.lane);
        emit_address <= address;
      end else if (emit_left != '0) begin
        address = (emit_address + 1) % CAPACITY;
        emit_address <= address;
      end
      if ((begin_frame || emit_left != '0) && !next_direct) begin
        assert (channel_lane_valid[next_channel_select] && channel_lane_loaded[next_channel_select]
                && !channel_hazard[next_channel_select]
                && linear(channel_lane_word[next_channel_select], channel_lane_index[next_channel_select]) == address)
          else $error("stage %0d: output lane %0d of channel %0d is not ready (loaded %0d, pending %0d)",
                      STAGE, address, next_channel_select, channel_lane_loaded[next_channel_select],
                      channel_hazard[next_channel_select]);
      end
    end
  end

endmodule
