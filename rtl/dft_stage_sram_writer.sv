// SRAM stage write channel

module dft_stage_sram_writer #(
  parameter int WORD_SAMPLES = 4,
  parameter int ADDR_W = 8,
  parameter logic [WORD_SAMPLES-1:0] WRITE_SLOTS = '0,
  parameter bit DIRECT = 1'b0,
  localparam int LANE_W = 32,
  localparam int WORD_W = WORD_SAMPLES * LANE_W,
  localparam int LANE_INDEX_W = $clog2(WORD_SAMPLES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    slot_end,
  input  logic [LANE_INDEX_W-1:0] position,

  input  logic                    lane_valid,
  input  logic [LANE_W-1:0]       lane,
  input  logic                    lane_dirty,
  input  logic [ADDR_W-1:0]       lane_word,
  input  logic [LANE_INDEX_W-1:0] lane_index,

  output logic                    write_request,
  output logic [ADDR_W-1:0]       write_address,
  output logic [WORD_W-1:0]       write_data,
  output logic [WORD_SAMPLES-1:0] write_lanes,

  output logic [WORD_SAMPLES-2:0] gather_dirty,
  output logic [ADDR_W-1:0]       gather_word,
  output logic [LANE_INDEX_W-1:0] gather_lanes,
  output logic                    pending_valid,
  output logic [ADDR_W-1:0]       pending_word,
  output logic [WORD_SAMPLES-1:0] pending_lanes
);

  localparam logic [LANE_INDEX_W-1:0] LAST_LANE = LANE_INDEX_W'(WORD_SAMPLES - 1);
  localparam int POSITIONS = 1 << LANE_INDEX_W;
  localparam logic [POSITIONS-1:0] OWNED = POSITIONS'(WRITE_SLOTS);

  // Gather lanes in address order
  // Lanes arrive one a slot with rising addresses from lane 0 of a word on,
  // so a shift register holds lanes 0 to k-1 of the current word.
  logic [LANE_W-1:0]       gather [WORD_SAMPLES-1];
  logic [WORD_W-1:0]       complete_data;
  logic [WORD_SAMPLES-1:0] complete_lanes;
  logic                    completing;

  always_comb begin
    for (int lane_number = 0; lane_number < WORD_SAMPLES - 1; lane_number++) begin
      complete_data[LANE_W*lane_number +: LANE_W] = gather[lane_number];
    end
    complete_data[LANE_W*(WORD_SAMPLES-1) +: LANE_W] = lane;
    complete_lanes = {lane_dirty, gather_dirty};
  end

  assign completing = lane_valid & (lane_index == LAST_LANE);

  always_ff @(posedge clk) begin
    if (slot_end && lane_valid) begin
      for (int lane_number = 0; lane_number < WORD_SAMPLES - 2; lane_number++) begin
        gather[lane_number] <= gather[lane_number + 1];
      end
      gather[WORD_SAMPLES-2] <= lane;
      gather_word <= lane_word;
      gather_lanes <= lane_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_dirty <= '0;
    end else if (slot_end && lane_valid) begin
      gather_dirty <= {lane_dirty, gather_dirty[WORD_SAMPLES-2:1]};
    end
  end

  if (DIRECT) begin : g_direct
    // Write each word in the slot that completes it
    // The owner places its slot where its last lane always arrives.
    assign write_request = completing & (complete_lanes != '0) & OWNED[position];
    assign write_address = lane_word;
    assign write_data = complete_data;
    assign write_lanes = complete_lanes;
    assign pending_valid = 1'b0;
    assign pending_word = '0;
    assign pending_lanes = '0;
  end else begin : g_pending
    logic [WORD_W-1:0] pending_data;

    // Hold a complete word until the owned slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid <= 1'b0;
      end else if (slot_end) begin
        if (completing) begin
          pending_valid <= (complete_lanes != '0);
        end else if (write_request) begin
          pending_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (slot_end && completing) begin
        pending_data <= complete_data;
        pending_word <= lane_word;
        pending_lanes <= complete_lanes;
      end
    end

    assign write_request = pending_valid & OWNED[position];
    assign write_address = pending_word;
    assign write_data = pending_data;
    assign write_lanes = pending_lanes;
  end

  // No complete word lost
  always_ff @(posedge clk) begin
    if (rst_n && slot_end && completing && complete_lanes != '0) begin
      if (DIRECT) begin
        assert (OWNED[position]) else $error("word %0d completes outside its write slot", lane_word);
      end else begin
        assert (!pending_valid || write_request) else $error("word %0d overtakes an unwritten word", lane_word);
      end
    end
  end

endmodule
