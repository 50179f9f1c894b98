// Output stage

module dft_output #(
  parameter int W = 16,
  parameter int FRAME_IDS = dft_pkg::F_MAX,
  parameter int SAT_SOURCES = dft_pkg::STAGES,
  localparam int ID_W = $clog2(FRAME_IDS)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               phase,
  input  logic                               slot_go,

  input  logic                               in_valid,
  input  logic                               in_first,
  input  logic signed [W-1:0]                in_re,
  input  logic signed [W-1:0]                in_im,

  input  logic                               desc_push,
  input  logic [9:0]                         desc_tag,
  input  logic [5:0]                         desc_exp,
  input  logic [11:0]                        desc_n,
  input  logic [ID_W-1:0]                    desc_id,

  input  logic [SAT_SOURCES-1:0]             sat_valid,
  input  logic [SAT_SOURCES-1:0][ID_W-1:0]   sat_id,

  output logic [31:0]                        m_axis_tdata,
  output logic [15:0]                        m_axis_tuser,
  output logic                               m_axis_tlast,
  output logic                               m_axis_tvalid,
  input  logic                               m_axis_tready,

  output logic                               slot_request,
  output logic                               beat_done,
  output logic                               beat_held,
  output logic                               frame_done,
  output logic                               sat_frame,
  output logic                               output_empty
);

  localparam int DEPTH = 16;
  localparam int ENTRY_W = 33;
  localparam int DESC_W = 28 + ID_W;
  localparam int LABEL_W = 16 + ID_W;

  // Frame labels held at once
  // A label is held from the capture of its frame's first sample until its
  // last sample loads the port register. Held labels belong to frames with
  // samples in the capture register or the storage, at most DEPTH + 1 of
  // them, or to one frame whose remaining samples are still to come. A frame
  // has at least N_MIN samples, so at most three labels are held.
  localparam int FRAMES = 4;

  // Slots from stage 7 to the port register. A sample reaches the port in the
  // first cycle after its own slot.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 0;
  /* verilator lint_on UNUSEDPARAM */

  // Stop requesting slots while fewer than two entries are free. The sample in
  // the capture register and the one of the slot already granted when the
  // request falls both still arrive.
  localparam int REQUEST_LIMIT = DEPTH - 2;

  // Frame descriptors
  logic [DESC_W-1:0] desc_head;
  logic              desc_empty;
  logic              desc_full;
  logic              desc_pop;
  logic [9:0]        head_tag;
  logic [5:0]        head_exp;
  logic [11:0]       head_n;
  logic [ID_W-1:0]   head_id;

  dft_plan_fifo #(
    .WIDTH(DESC_W),
    .DEPTH(FRAME_IDS)
  ) u_desc_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (desc_push),
    .push_data({desc_tag, desc_exp, desc_n, desc_id}),
    .pop      (desc_pop),
    .head     (desc_head),
    .empty    (desc_empty),
    .full     (desc_full)
  );

  assign {head_tag, head_exp, head_n, head_id} = desc_head;

  // Take the sample in the first cycle of a granted slot, one cycle before
  // slot_end, to save a cycle of latency. slot_go holds for the whole slot, so
  // every sample is still taken exactly once.
  logic capture;

  assign capture = slot_go & ~phase & in_valid;
  assign desc_pop = capture & in_first;

  // Round to 16 bits
  logic [15:0] round_re;
  logic [15:0] round_im;
  logic        round_clamped;

  if (W > 16) begin : g_round
    localparam int SHIFT = W - 16;
    localparam logic signed [W:0] HALF = (W + 1)'(1) <<< (SHIFT - 1);
    localparam logic signed [16:0] MAX16 = 17'sd32767;
    logic signed [W:0]  sum_re;
    logic signed [W:0]  sum_im;
    logic signed [16:0] short_re;
    logic signed [16:0] short_im;

    assign sum_re = {in_re[W-1], in_re} + HALF;
    assign sum_im = {in_im[W-1], in_im} + HALF;
    assign short_re = 17'(sum_re >>> SHIFT);
    assign short_im = 17'(sum_im >>> SHIFT);

    // Clamp the top only, since rounding can never go below -32768
    assign round_re = (short_re > MAX16) ? 16'h7fff : short_re[15:0];
    assign round_im = (short_im > MAX16) ? 16'h7fff : short_im[15:0];
    assign round_clamped = (short_re > MAX16) | (short_im > MAX16);
  end else begin : g_widen
    assign round_re = 16'(in_re) << (16 - W);
    assign round_im = 16'(in_im) << (16 - W);
    assign round_clamped = 1'b0;
  end

  // Track the current frame
  logic [ID_W-1:0] frame_id;
  logic [11:0]     beats_left;
  logic [11:0]     beats_now;
  logic [ID_W-1:0] beat_id;

  assign beats_now = in_first ? head_n : beats_left;
  assign beat_id = in_first ? head_id : frame_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_id <= '0;
      beats_left <= '0;
    end else if (capture) begin
      frame_id <= beat_id;
      beats_left <= beats_now - 12'd1;
    end
  end

  // Capture register
  logic               capture_valid;
  logic [ENTRY_W-1:0] capture_entry;
  logic               capture_clamped;
  logic [ID_W-1:0]    capture_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_entry <= '0;
      capture_clamped <= 1'b0;
      capture_id <= '0;
    end else begin
      capture_valid <= capture;
      if (capture) begin
        capture_entry <= {beats_now == 12'd1, round_im, round_re};
        capture_clamped <= round_clamped;
        capture_id <= beat_id;
      end
    end
  end

  // Frame labels
  // The tag, exponent and id of a frame are stored once, as its first sample
  // is captured, and read as each of its samples loads the port register.
  logic [LABEL_W-1:0]        labels [FRAMES];
  logic [$clog2(FRAMES)-1:0] label_write;
  logic [$clog2(FRAMES)-1:0] label_read;
  logic [$clog2(FRAMES):0]   label_count;
  logic                      label_push;
  logic                      label_pop;

  // Output register and handshake
  logic               out_valid;
  logic [ENTRY_W-1:0] out_entry;
  logic [15:0]        out_user;
  logic [ID_W-1:0]    out_id;
  logic               handshake;
  logic               load_out;
  logic               out_last;

  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tdata = out_entry[31:0];
  assign m_axis_tuser = out_user;
  assign m_axis_tlast = out_entry[32];
  assign out_last = out_entry[32];

  assign handshake = m_axis_tvalid & m_axis_tready;
  assign load_out = ~out_valid | handshake;

  // Sample storage
  // Every captured sample is written at the write pointer, which only moves
  // when the sample stays. A bypassed sample lands in a free entry, so
  // m_axis_tready never reaches the storage enables.
  logic [ENTRY_W-1:0] storage [DEPTH];
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [4:0]         count;
  logic               stored;
  logic               from_storage;
  logic               bypass;
  logic               write;

  assign stored = count != 5'd0;
  assign from_storage = load_out & stored;
  assign bypass = load_out & ~stored & capture_valid;
  assign write = capture_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      storage[write_pointer] <= capture_entry;
    end
  end

  // Count both outcomes of the port and let load_out pick one late
  logic [4:0] count_loaded;
  logic [4:0] count_held;

  assign count_loaded = count + {4'd0, capture_valid & stored} - {4'd0, stored};
  assign count_held = count + {4'd0, capture_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (from_storage) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= load_out ? count_loaded : count_held;
    end
  end

  // Load the port register
  // With nothing to load, the port register reloads the capture register,
  // which then holds the sample already shown, so the label stays too.
  logic [ENTRY_W-1:0] load_entry;

  assign load_entry = stored ? storage[read_pointer] : capture_entry;
  assign label_push = capture & in_first;
  assign label_pop = load_out & (stored | capture_valid) & load_entry[32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_entry <= '0;
      out_user <= '0;
      out_id <= '0;
    end else if (load_out) begin
      out_valid <= stored | capture_valid;
      out_entry <= load_entry;
      if (stored | capture_valid) begin
        out_user <= labels[label_read][15:0];
        out_id <= labels[label_read][LABEL_W-1 -: ID_W];
      end
    end
  end

  // Store one label per frame
  always_ff @(posedge clk) begin
    if (label_push) begin
      labels[label_write] <= {head_id, head_tag, head_exp};
    end
  end

  // Move the label pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_write <= '0;
      label_read <= '0;
      label_count <= '0;
    end else begin
      if (label_push) begin
        label_write <= label_write + 1'b1;
      end
      if (label_pop) begin
        label_read <= label_read + 1'b1;
      end
      label_count <= label_count + ($clog2(FRAMES) + 1)'(label_push) - ($clog2(FRAMES) + 1)'(label_pop);
    end
  end

  // Request slots from free space
  logic [4:0] held;

  assign held = count + {4'd0, capture_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_request <= 1'b0;
    end else begin
      slot_request <= (held <= 5'(REQUEST_LIMIT));
    end
  end

  // Collect saturation per frame id
  logic [FRAME_IDS-1:0] sat_flag;
  logic [FRAME_IDS-1:0] sat_set;
  logic [FRAME_IDS-1:0] sat_clear;
  logic                 last_taken;

  always_comb begin
    sat_set = '0;
    for (int source = 0; source < SAT_SOURCES; source++) begin
      if (sat_valid[source]) begin
        sat_set[sat_id[source]] = 1'b1;
      end
    end
    if (capture_valid & capture_clamped) begin
      sat_set[capture_id] = 1'b1;
    end
  end

  assign last_taken = handshake & out_last;
  assign sat_clear = last_taken ? (FRAME_IDS'(1) << out_id) : '0;

  // Let the clear win over a set in the same cycle, because that set can only
  // belong to the frame that is leaving.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_flag <= '0;
    end else begin
      sat_flag <= (sat_flag | sat_set) & ~sat_clear;
    end
  end

  // Flag a beat that the sink holds back
  assign beat_held = m_axis_tvalid & ~m_axis_tready;

  // Report beats and frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_done <= 1'b0;
      frame_done <= 1'b0;
      sat_frame <= 1'b0;
      output_empty <= 1'b1;
    end else begin
      beat_done <= handshake;
      frame_done <= last_taken;
      sat_frame <= last_taken & (sat_flag[out_id] | sat_set[out_id]);
      output_empty <= ~capture_valid & (count == 5'd0) & ~out_valid;
    end
  end

  // Check the storage and descriptor order
  assert property (@(posedge clk) disable iff (!rst_n) !(write && count == 5'(DEPTH)))
    else $error("output storage overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(desc_pop && desc_empty))
    else $error("frame start without a descriptor");
  assert property (@(posedge clk) disable iff (!rst_n) !(desc_push && desc_full && !desc_pop))
    else $error("descriptor queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(label_push && !label_pop && int'(label_count) == FRAMES))
    else $error("frame label overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(load_out && (stored || capture_valid) && label_count == '0))
    else $error("sample without a frame label");

endmodule
