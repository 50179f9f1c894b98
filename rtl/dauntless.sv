// Dauntless-DFT top level

module dauntless
  import dft_pkg::*;
#(
  parameter int MANTISSA_W = MANTISSA_W_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        sensor_alarm,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int W = MANTISSA_W;

  if (W < MANTISSA_W_MIN || W > MANTISSA_W_MAX) begin : g_bad_width
    $error("MANTISSA_W %0d is outside %0d to %0d", W, MANTISSA_W_MIN, MANTISSA_W_MAX);
  end

  // Reset synchronizers
  logic rst_n_sync;
  logic presetn_sync;

  dft_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_sync(rst_n_sync)
  );

  dft_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .rst_n_sync(presetn_sync)
  );

  // Pipe slot control
  logic phase;
  logic slot_go;
  logic slot_end;
  logic slot_request;

  dft_pipe_ctrl u_pipe_ctrl (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .slot_request(slot_request),
    .phase       (phase),
    .slot_go     (slot_go),
    .slot_end    (slot_end)
  );

  // APB register file
  logic        ctrl_enable;
  logic        twiddle_request;
  logic [7:0]  twiddle_request_addr;
  logic [63:0] twiddle_request_data;
  logic        twiddle_ack;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [15:0] snapshot_sat_count;
  logic [15:0] snapshot_len_errors;
  logic [15:0] snapshot_size_errors;
  logic [31:0] snapshot_frame_count;
  logic        snapshot_idle;
  logic        snapshot_sat_event;
  logic        snapshot_len_event;
  logic        snapshot_size_event;
  logic        stop_ack;
  logic        reset_report;
  logic        reset_ack;
  logic        sensor_enable;
  logic        sensor_start;
  logic        droop_alarm_enable;
  logic        temp_alarm_enable;
  logic [9:0]  temp_limit;
  logic [9:0]  temp_code;
  logic        temp_valid;
  logic        droop_flag;
  logic        alarm_flag;
  logic [5:0]  size_idx_a;
  logic [11:0] size_n_a;
  logic [5:0]  size_idx_b;
  logic [11:0] entry_n_b;
  logic [2:0]  entry_k_b;
  logic [20:0] entry_radix_b;
  logic [13:0] entry_shift_b;
  logic [15:0] entry_gain_b;

  dft_apb_regs u_apb_regs (
    .pclk                (pclk),
    .presetn_sync        (presetn_sync),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .ctrl_enable         (ctrl_enable),
    .twiddle_request     (twiddle_request),
    .twiddle_request_addr(twiddle_request_addr),
    .twiddle_request_data(twiddle_request_data),
    .twiddle_ack         (twiddle_ack),
    .snapshot_request    (snapshot_request),
    .snapshot_ack        (snapshot_ack),
    .snapshot_sat_count  (snapshot_sat_count),
    .snapshot_len_errors (snapshot_len_errors),
    .snapshot_size_errors(snapshot_size_errors),
    .snapshot_frame_count(snapshot_frame_count),
    .snapshot_idle       (snapshot_idle),
    .snapshot_sat_event  (snapshot_sat_event),
    .snapshot_len_event  (snapshot_len_event),
    .snapshot_size_event (snapshot_size_event),
    .stop_ack            (stop_ack),
    .reset_report        (reset_report),
    .reset_ack           (reset_ack),
    .sensor_enable       (sensor_enable),
    .sensor_start        (sensor_start),
    .droop_alarm_enable  (droop_alarm_enable),
    .temp_alarm_enable   (temp_alarm_enable),
    .temp_limit          (temp_limit),
    .temp_code           (temp_code),
    .temp_valid          (temp_valid),
    .droop_flag          (droop_flag),
    .alarm_flag          (alarm_flag),
    .size_idx_a          (size_idx_a),
    .size_n_a            (size_n_a),
    .size_idx_b          (size_idx_b),
    .entry_n_b           (entry_n_b),
    .entry_k_b           (entry_k_b),
    .entry_radix_b       (entry_radix_b),
    .entry_shift_b       (entry_shift_b),
    .entry_gain_b        (entry_gain_b)
  );

  // Core clock control
  logic        input_enable;
  logic        input_stopped;
  logic        no_samples_held;
  logic        output_empty;
  logic        sat_frame;
  logic        len_err;
  logic        size_err;
  logic        beat_done;
  logic        beat_held;
  logic        frame_done;
  logic        tw_we;
  logic [7:0]  tw_addr;
  logic [63:0] tw_wdata;

  dft_core_ctrl u_core_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .ctrl_enable         (ctrl_enable),
    .twiddle_request     (twiddle_request),
    .twiddle_request_addr(twiddle_request_addr),
    .twiddle_request_data(twiddle_request_data),
    .twiddle_ack         (twiddle_ack),
    .snapshot_request    (snapshot_request),
    .snapshot_ack        (snapshot_ack),
    .snapshot_sat_count  (snapshot_sat_count),
    .snapshot_len_errors (snapshot_len_errors),
    .snapshot_size_errors(snapshot_size_errors),
    .snapshot_frame_count(snapshot_frame_count),
    .snapshot_idle       (snapshot_idle),
    .snapshot_sat_event  (snapshot_sat_event),
    .snapshot_len_event  (snapshot_len_event),
    .snapshot_size_event (snapshot_size_event),
    .stop_ack            (stop_ack),
    .reset_report        (reset_report),
    .reset_ack           (reset_ack),
    .input_enable        (input_enable),
    .input_stopped       (input_stopped),
    .no_samples_held     (no_samples_held),
    .output_empty        (output_empty),
    .sat_frame           (sat_frame),
    .len_err             (len_err),
    .size_err            (size_err),
    .frame_done          (frame_done),
    .tw_we               (tw_we),
    .tw_addr             (tw_addr),
    .tw_wdata            (tw_wdata)
  );

  // Sensor interface and macro
  logic       macro_en;
  logic       macro_start;
  logic [9:0] macro_temp;
  logic       macro_valid;
  logic       macro_droop;

  dft_sensor_if u_sensor_if (
    .pclk              (pclk),
    .presetn_sync      (presetn_sync),
    .presetn           (presetn),
    .scan_mode         (scan_mode),
    .sensor_enable     (sensor_enable),
    .sensor_start      (sensor_start),
    .droop_alarm_enable(droop_alarm_enable),
    .temp_alarm_enable (temp_alarm_enable),
    .temp_limit        (temp_limit),
    .temp_code         (temp_code),
    .temp_valid        (temp_valid),
    .droop_flag        (droop_flag),
    .alarm_flag        (alarm_flag),
    .macro_en          (macro_en),
    .macro_start       (macro_start),
    .macro_temp        (macro_temp),
    .macro_valid       (macro_valid),
    .macro_droop       (macro_droop),
    .sensor_alarm      (sensor_alarm)
  );

  thermal_droop_sensor u_sensor (
    .CLK  (pclk),
    .EN   (macro_en),
    .START(macro_start),
    .TEMP (macro_temp),
    .VALID(macro_valid),
    .DROOP(macro_droop)
  );

  // Input unit
  logic         write_request;
  logic [10:0]  write_word;
  logic [127:0] write_data;
  logic [12:0]  release_slot;
  logic         head_valid;
  logic [12:0]  head_start;
  logic [5:0]   head_size;
  logic [9:0]   head_tag;
  logic         head_dropped;
  logic         frame_stored;
  logic [3:0]   stored_s_norm;

  dft_input u_input (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .phase          (phase),
    .input_enable   (input_enable),
    .input_stopped  (input_stopped),
    .no_samples_held(no_samples_held),
    .len_err        (len_err),
    .size_err       (size_err),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .size_idx_a     (size_idx_a),
    .size_n_a       (size_n_a),
    .beat_done      (beat_done),
    .beat_held      (beat_held),
    .write_request  (write_request),
    .write_word     (write_word),
    .write_data     (write_data),
    .release_slot   (release_slot),
    .head_valid     (head_valid),
    .head_start     (head_start),
    .head_size      (head_size),
    .head_tag       (head_tag),
    .head_dropped   (head_dropped),
    .frame_stored   (frame_stored),
    .stored_s_norm  (stored_s_norm)
  );

  // Sample ring
  logic        fetch_request;
  logic [12:0] fetch_slot;
  logic        fetch_grant;
  logic        read_request;
  logic [12:0] read_slot;
  logic [31:0] ring_data;

  dft_ring u_ring (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .test_hold    (scan_mode),
    .phase        (phase),
    .write_request(write_request),
    .write_word   (write_word),
    .write_data   (write_data),
    .fetch_request(fetch_request),
    .fetch_slot   (fetch_slot),
    .fetch_grant  (fetch_grant),
    .read_request (read_request),
    .read_slot    (read_slot),
    .ring_data    (ring_data)
  );

  // Job sequencer
  logic            desc_push;
  logic [9:0]      desc_tag;
  logic [5:0]      desc_exp;
  logic [11:0]     desc_n;
  logic [ID_W-1:0] desc_id;
  logic            plan_push;
  plan_t           plan;

  logic                stream_valid [0:STAGES];
  logic                stream_first [0:STAGES];
  logic signed [W-1:0] stream_re [0:STAGES];
  logic signed [W-1:0] stream_im [0:STAGES];

  logic                stream_sat;

  dft_sequencer #(
    .W(W)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .phase        (phase),
    .slot_go      (slot_go),
    .slot_end     (slot_end),
    .size_idx_b   (size_idx_b),
    .entry_n_b    (entry_n_b),
    .entry_k_b    (entry_k_b),
    .entry_radix_b(entry_radix_b),
    .entry_shift_b(entry_shift_b),
    .entry_gain_b (entry_gain_b),
    .head_valid   (head_valid),
    .head_start   (head_start),
    .head_size    (head_size),
    .head_tag     (head_tag),
    .head_dropped (head_dropped),
    .frame_stored (frame_stored),
    .stored_s_norm(stored_s_norm),
    .release_slot (release_slot),
    .fetch_request(fetch_request),
    .fetch_slot   (fetch_slot),
    .fetch_grant  (fetch_grant),
    .read_request (read_request),
    .read_slot    (read_slot),
    .ring_data    (ring_data),
    .frame_done   (frame_done),
    .desc_push    (desc_push),
    .desc_tag     (desc_tag),
    .desc_exp     (desc_exp),
    .desc_n       (desc_n),
    .desc_id      (desc_id),
    .plan_push    (plan_push),
    .plan         (plan),
    .out_valid    (stream_valid[0]),
    .out_first    (stream_first[0]),
    .out_re       (stream_re[0]),
    .out_im       (stream_im[0]),
    .out_sat      (stream_sat)
  );

  // Stage saturation reports
  logic [STAGES-1:0]      stage_sat_valid;
  logic [STAGES-1:0][ID_W-1:0] stage_sat_id;

  // Phase steps and block sizes of the plans at the stage FIFO heads
  // Stage 2 has a lookup of its own, because its first sample follows its
  // plan by only a few cycles. Stages 3 to 7 take their first samples late
  // enough to share one. Only the SRAM stages take the block size.
  logic [STAGES:2][Q_EXP_W-1:0] head_q_exp;
  logic [STAGES:2][2:0]         head_radix;
  logic [STAGES:2]              head_take;
  logic [STAGES:2][31:0]        head_inv_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES:2][11:0]        head_p;
  /* verilator lint_on UNUSEDSIGNAL */

  dft_step_lookup #(
    .PORTS(1)
  ) u_stage2_step (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .head_q_exp(head_q_exp[2:2]),
    .head_radix(head_radix[2:2]),
    .head_take (head_take[2:2]),
    .head_inv_q(head_inv_q[2:2]),
    .head_p    (head_p[2:2])
  );

  dft_step_lookup #(
    .PORTS(STAGES - 2)
  ) u_shared_step (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .head_q_exp(head_q_exp[STAGES:3]),
    .head_radix(head_radix[STAGES:3]),
    .head_take (head_take[STAGES:3]),
    .head_inv_q(head_inv_q[STAGES:3]),
    .head_p    (head_p[STAGES:3])
  );

  // Stage 1 without twiddle
  dft_stage_flop #(
    .W          (W),
    .STAGE      (1),
    .CAPACITY   (STAGE_CAPACITY[1]),
    .MAX_RADIX  (STAGE_MAX_RADIX[1]),
    .HAS_TWIDDLE(1'b0)
  ) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .phase     (phase),
    .slot_end  (slot_end),
    .scan_en   (scan_en),
    .test_hold (scan_mode),
    .plan_push (plan_push),
    .plan_radix(plan.stage[1].radix),
    .plan_p    (plan.stage[1].p),
    .plan_shift(plan.stage[1].shift),
    .plan_q_exp(plan.stage[1].q_exp),
    .plan_n    (plan.n),
    .plan_id   (plan.id),
    /* verilator lint_off PINCONNECTEMPTY */
    .head_q_exp(),
    .head_radix(),
    .head_take (),
    /* verilator lint_on PINCONNECTEMPTY */
    .head_inv_q(32'd0),
    .in_valid  (stream_valid[0]),
    .in_first  (stream_first[0]),
    .in_re     (stream_re[0]),
    .in_im     (stream_im[0]),
    .in_sat    (stream_sat),
    .out_valid (stream_valid[1]),
    .out_first (stream_first[1]),
    .out_re    (stream_re[1]),
    .out_im    (stream_im[1]),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .sat_valid (stage_sat_valid[0]),
    .sat_id    (stage_sat_id[0])
  );

  // Stage 2 in flops
  dft_stage_flop #(
    .W          (W),
    .STAGE      (2),
    .CAPACITY   (STAGE_CAPACITY[2]),
    .MAX_RADIX  (STAGE_MAX_RADIX[2]),
    .HAS_TWIDDLE(1'b1)
  ) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .phase     (phase),
    .slot_end  (slot_end),
    .scan_en   (scan_en),
    .test_hold (scan_mode),
    .plan_push (plan_push),
    .plan_radix(plan.stage[2].radix),
    .plan_p    (plan.stage[2].p),
    .plan_shift(plan.stage[2].shift),
    .plan_q_exp(plan.stage[2].q_exp),
    .plan_n    (plan.n),
    .plan_id   (plan.id),
    .head_q_exp(head_q_exp[2]),
    .head_radix(head_radix[2]),
    .head_take (head_take[2]),
    .head_inv_q(head_inv_q[2]),
    .in_valid  (stream_valid[1]),
    .in_first  (stream_first[1]),
    .in_re     (stream_re[1]),
    .in_im     (stream_im[1]),
    .in_sat    (1'b0),
    .out_valid (stream_valid[2]),
    .out_first (stream_first[2]),
    .out_re    (stream_re[2]),
    .out_im    (stream_im[2]),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .sat_valid (stage_sat_valid[1]),
    .sat_id    (stage_sat_id[1])
  );

  // Stage 3 in flops
  dft_stage_flop #(
    .W          (W),
    .STAGE      (3),
    .CAPACITY   (STAGE_CAPACITY[3]),
    .MAX_RADIX  (STAGE_MAX_RADIX[3]),
    .HAS_TWIDDLE(1'b1)
  ) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .phase     (phase),
    .slot_end  (slot_end),
    .scan_en   (scan_en),
    .test_hold (scan_mode),
    .plan_push (plan_push),
    .plan_radix(plan.stage[3].radix),
    .plan_p    (plan.stage[3].p),
    .plan_shift(plan.stage[3].shift),
    .plan_q_exp(plan.stage[3].q_exp),
    .plan_n    (plan.n),
    .plan_id   (plan.id),
    .head_q_exp(head_q_exp[3]),
    .head_radix(head_radix[3]),
    .head_take (head_take[3]),
    .head_inv_q(head_inv_q[3]),
    .in_valid  (stream_valid[2]),
    .in_first  (stream_first[2]),
    .in_re     (stream_re[2]),
    .in_im     (stream_im[2]),
    .in_sat    (1'b0),
    .out_valid (stream_valid[3]),
    .out_first (stream_first[3]),
    .out_re    (stream_re[3]),
    .out_im    (stream_im[3]),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .sat_valid (stage_sat_valid[2]),
    .sat_id    (stage_sat_id[2])
  );

  // Stage 4 on two 128x64
  dft_stage_sram #(
    .W           (W),
    .STAGE       (4),
    .WORD_SAMPLES(STAGE_WORD_SAMPLES[4]),
    .DEPTH       (STAGE_CAPACITY[4] / STAGE_WORD_SAMPLES[4])
  ) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .phase     (phase),
    .slot_end  (slot_end),
    .scan_en   (scan_en),
    .test_hold (scan_mode),
    .plan_push (plan_push),
    .plan_radix(plan.stage[4].radix),
    .plan_shift(plan.stage[4].shift),
    .plan_q_exp(plan.stage[4].q_exp),
    .plan_n    (plan.n),
    .plan_id   (plan.id),
    .head_q_exp(head_q_exp[4]),
    .head_radix(head_radix[4]),
    .head_take (head_take[4]),
    .head_inv_q(head_inv_q[4]),
    .head_p    (head_p[4]),
    .in_valid  (stream_valid[3]),
    .in_first  (stream_first[3]),
    .in_re     (stream_re[3]),
    .in_im     (stream_im[3]),
    .out_valid (stream_valid[4]),
    .out_first (stream_first[4]),
    .out_re    (stream_re[4]),
    .out_im    (stream_im[4]),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .sat_valid (stage_sat_valid[3]),
    .sat_id    (stage_sat_id[3])
  );

  // Stage 5 on one 256x128
  dft_stage_sram #(
    .W           (W),
    .STAGE       (5),
    .WORD_SAMPLES(STAGE_WORD_SAMPLES[5]),
    .DEPTH       (STAGE_CAPACITY[5] / STAGE_WORD_SAMPLES[5])
  ) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .phase     (phase),
    .slot_end  (slot_end),
    .scan_en   (scan_en),
    .test_hold (scan_mode),
    .plan_push (plan_push),
    .plan_radix(plan.stage[5].radix),
    .plan_shift(plan.stage[5].shift),
    .plan_q_exp(plan.stage[5].q_exp),
    .plan_n    (plan.n),
    .plan_id   (plan.id),
    .head_q_exp(head_q_exp[5]),
    .head_radix(head_radix[5]),
    .head_take (head_take[5]),
    .head_inv_q(head_inv_q[5]),
    .head_p    (head_p[5]),
    .in_valid  (stream_valid[4]),
    .in_first  (stream_first[4]),
    .in_re     (stream_re[4]),
    .in_im     (stream_im[4]),
    .out_valid (stream_valid[5]),
    .out_first (stream_first[5]),
    .out_re    (stream_re[5]),
    .out_im    (stream_im[5]),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .sat_valid (stage_sat_valid[4]),
    .sat_id    (stage_sat_id[4])
  );

  // Stage 6 on one 256x128
  dft_stage_sram #(
    .W           (W),
    .STAGE       (6),
    .WORD_SAMPLES(STAGE_WORD_SAMPLES[6]),
    .DEPTH       (STAGE_CAPACITY[6] / STAGE_WORD_SAMPLES[6])
  ) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .phase     (phase),
    .slot_end  (slot_end),
    .scan_en   (scan_en),
    .test_hold (scan_mode),
    .plan_push (plan_push),
    .plan_radix(plan.stage[6].radix),
    .plan_shift(plan.stage[6].shift),
    .plan_q_exp(plan.stage[6].q_exp),
    .plan_n    (plan.n),
    .plan_id   (plan.id),
    .head_q_exp(head_q_exp[6]),
    .head_radix(head_radix[6]),
    .head_take (head_take[6]),
    .head_inv_q(head_inv_q[6]),
    .head_p    (head_p[6]),
    .in_valid  (stream_valid[5]),
    .in_first  (stream_first[5]),
    .in_re     (stream_re[5]),
    .in_im     (stream_im[5]),
    .out_valid (stream_valid[6]),
    .out_first (stream_first[6]),
    .out_re    (stream_re[6]),
    .out_im    (stream_im[6]),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .sat_valid (stage_sat_valid[5]),
    .sat_id    (stage_sat_id[5])
  );

  // Stage 7 on three 256x128
  dft_stage_sram #(
    .W           (W),
    .STAGE       (7),
    .WORD_SAMPLES(STAGE_WORD_SAMPLES[7]),
    .DEPTH       (STAGE_CAPACITY[7] / STAGE_WORD_SAMPLES[7])
  ) u_stage7 (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .phase     (phase),
    .slot_end  (slot_end),
    .scan_en   (scan_en),
    .test_hold (scan_mode),
    .plan_push (plan_push),
    .plan_radix(plan.stage[7].radix),
    .plan_shift(plan.stage[7].shift),
    .plan_q_exp(plan.stage[7].q_exp),
    .plan_n    (plan.n),
    .plan_id   (plan.id),
    .head_q_exp(head_q_exp[7]),
    .head_radix(head_radix[7]),
    .head_take (head_take[7]),
    .head_inv_q(head_inv_q[7]),
    .head_p    (head_p[7]),
    .in_valid  (stream_valid[6]),
    .in_first  (stream_first[6]),
    .in_re     (stream_re[6]),
    .in_im     (stream_im[6]),
    .out_valid (stream_valid[7]),
    .out_first (stream_first[7]),
    .out_re    (stream_re[7]),
    .out_im    (stream_im[7]),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .sat_valid (stage_sat_valid[6]),
    .sat_id    (stage_sat_id[6])
  );

  // Output stage
  dft_output #(
    .W          (W),
    .FRAME_IDS  (F_MAX),
    .SAT_SOURCES(STAGES)
  ) u_output (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .phase        (phase),
    .slot_go      (slot_go),
    .in_valid     (stream_valid[STAGES]),
    .in_first     (stream_first[STAGES]),
    .in_re        (stream_re[STAGES]),
    .in_im        (stream_im[STAGES]),
    .desc_push    (desc_push),
    .desc_tag     (desc_tag),
    .desc_exp     (desc_exp),
    .desc_n       (desc_n),
    .desc_id      (desc_id),
    .sat_valid    (stage_sat_valid),
    .sat_id       (stage_sat_id),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .slot_request (slot_request),
    .beat_done    (beat_done),
    .beat_held    (beat_held),
    .frame_done   (frame_done),
    .sat_frame    (sat_frame),
    .output_empty (output_empty)
  );

  // Scan outputs
  // The chains are stitched in layout, which connects scan_in and drives
  // scan_out. The RTL ties scan_out low until then.
  assign scan_out = '0;

endmodule
