// Core clock control

module dft_core_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // APB domain side
  input  logic        ctrl_enable,
  input  logic        twiddle_request,
  input  logic [7:0]  twiddle_request_addr,
  input  logic [63:0] twiddle_request_data,
  output logic        twiddle_ack,
  input  logic        snapshot_request,
  output logic        snapshot_ack,
  output logic [15:0] snapshot_sat_count,
  output logic [15:0] snapshot_len_errors,
  output logic [15:0] snapshot_size_errors,
  output logic [31:0] snapshot_frame_count,
  output logic        snapshot_idle,
  output logic        snapshot_sat_event,
  output logic        snapshot_len_event,
  output logic        snapshot_size_event,
  output logic        stop_ack,
  output logic        reset_report,
  input  logic        reset_ack,

  // Input unit and output stage
  output logic        input_enable,
  input  logic        input_stopped,
  input  logic        no_samples_held,
  input  logic        output_empty,
  input  logic        sat_frame,
  input  logic        len_err,
  input  logic        size_err,
  input  logic        frame_done,

  // Twiddle tables of all six stages
  output logic        tw_we,
  output logic [7:0]  tw_addr,
  output logic [63:0] tw_wdata
);

  logic enable_seen;
  logic twiddle_request_seen;
  logic snapshot_request_seen;
  logic reset_ack_seen;

  logic [15:0] sat_count;
  logic [15:0] len_errors;
  logic [15:0] size_errors;
  logic [31:0] frame_count;
  logic        sat_event;
  logic        len_event;
  logic        size_event;

  logic twiddle_start;
  logic snapshot_start;

  // Synchronise the APB domain levels
  dft_sync enable_sync (
    .clk(clk),
    .d(ctrl_enable),
    .q(enable_seen)
  );

  dft_sync twiddle_request_sync (
    .clk(clk),
    .d(twiddle_request),
    .q(twiddle_request_seen)
  );

  dft_sync snapshot_request_sync (
    .clk(clk),
    .d(snapshot_request),
    .q(snapshot_request_seen)
  );

  dft_sync reset_ack_sync (
    .clk(clk),
    .d(reset_ack),
    .q(reset_ack_seen)
  );

  // Report the reset until the APB domain has seen it
  // A short rst_n pulse could fall between two pclk edges, so the report is
  // held after release until the APB domain answers. Input stays off until
  // then, because the size table is being restored to its defaults.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_report <= 1'b1;
    end else if (reset_ack_seen) begin
      reset_report <= 1'b0;
    end
  end

  // Enable the input unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_enable <= 1'b0;
    end else begin
      input_enable <= enable_seen & ~reset_report;
    end
  end

  // Acknowledge a stopped and empty engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_ack <= 1'b0;
    end else begin
      stop_ack <= ~enable_seen & ~reset_report & input_stopped & no_samples_held & output_empty;
    end
  end

  // Execute a twiddle write
  assign twiddle_start = twiddle_request_seen & ~twiddle_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_ack <= 1'b0;
      tw_we <= 1'b0;
    end else begin
      tw_we <= twiddle_start;
      if (twiddle_start) begin
        twiddle_ack <= 1'b1;
      end else if (!twiddle_request_seen) begin
        twiddle_ack <= 1'b0;
      end
    end
  end

  // Take the held word with the request
  always_ff @(posedge clk) begin
    if (twiddle_start) begin
      tw_addr <= twiddle_request_addr;
      tw_wdata <= twiddle_request_data;
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_count <= 16'd0;
      len_errors <= 16'd0;
      size_errors <= 16'd0;
      frame_count <= 32'd0;
    end else begin
      if (sat_frame && sat_count != 16'hffff) begin
        sat_count <= sat_count + 16'd1;
      end
      if (len_err && len_errors != 16'hffff) begin
        len_errors <= len_errors + 16'd1;
      end
      if (size_err && size_errors != 16'hffff) begin
        size_errors <= size_errors + 16'd1;
      end
      if (frame_done && frame_count != 32'hffff_ffff) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // Flag events for the next snapshot
  // The flags, not the counters, drive the sticky bits, because a saturated
  // counter no longer changes and rst_n changes it with no event. An event in
  // the cycle of a snapshot is not in its counts, so its flag waits for the
  // next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_event <= 1'b0;
      len_event <= 1'b0;
      size_event <= 1'b0;
    end else if (snapshot_start) begin
      sat_event <= sat_frame;
      len_event <= len_err;
      size_event <= size_err;
    end else begin
      sat_event <= sat_event | sat_frame;
      len_event <= len_event | len_err;
      size_event <= size_event | size_err;
    end
  end

  // Answer a snapshot request
  // No request is answered before the APB domain has seen a core reset. Its
  // acknowledge synchroniser still holds the level from before the reset
  // until then, and new data must not meet that old level.
  assign snapshot_start = snapshot_request_seen & ~snapshot_ack & ~reset_report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_seen) begin
      snapshot_ack <= 1'b0;
    end
  end

  // Hold the snapshot for the APB domain
  // These registers keep their value through rst_n, so a copy that the APB
  // domain is taking while the core resets never changes under it.
  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_sat_count <= sat_count;
      snapshot_len_errors <= len_errors;
      snapshot_size_errors <= size_errors;
      snapshot_frame_count <= frame_count;
      snapshot_idle <= no_samples_held & output_empty;
      snapshot_sat_event <= sat_event;
      snapshot_len_event <= len_event;
      snapshot_size_event <= size_event;
    end
  end

endmodule
