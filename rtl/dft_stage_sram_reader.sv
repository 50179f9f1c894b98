// SRAM stage read channel

module dft_stage_sram_reader #(
  parameter int WORD_SAMPLES = 4,
  parameter int ADDR_W = 8,
  parameter int COUNT_W = 14,
  parameter logic [WORD_SAMPLES-1:0] READ_SLOTS = '0,
  parameter bit SNOOP = 1'b0,
  localparam int LANE_W = 32,
  localparam int WORD_W = WORD_SAMPLES * LANE_W,
  localparam int LANE_INDEX_W = $clog2(WORD_SAMPLES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    slot_end,
  input  logic [LANE_INDEX_W-1:0] position,

  input  logic                    configure,
  input  logic [ADDR_W-1:0]       first_word,
  input  logic [LANE_INDEX_W-1:0] first_lane,
  input  logic                    prime,
  input  logic [COUNT_W-1:0]      length,
  input  logic                    start,

  output logic                    read_request,
  output logic [ADDR_W-1:0]       read_address,
  input  logic [WORD_W-1:0]       read_data,

  input  logic                    write_strobe,
  input  logic [ADDR_W-1:0]       write_address,
  input  logic [WORD_W-1:0]       write_data,
  input  logic [WORD_SAMPLES-1:0] write_lanes,

  output logic                    busy,
  output logic                    lane_valid,
  output logic [LANE_W-1:0]       lane,
  output logic [ADDR_W-1:0]       lane_word,
  output logic [LANE_INDEX_W-1:0] lane_index,
  output logic                    lane_loaded,
  output logic                    consuming,
  output logic [ADDR_W-1:0]       consume_word,
  output logic [LANE_INDEX_W-1:0] consume_lane
);

  localparam logic [LANE_INDEX_W-1:0] LAST_LANE = LANE_INDEX_W'(WORD_SAMPLES - 1);
  localparam int POSITIONS = 1 << LANE_INDEX_W;
  localparam logic [POSITIONS-1:0] OWNED = POSITIONS'(READ_SLOTS);

  // Channel state
  logic                    active;
  logic                    running;
  logic [COUNT_W-1:0]      remaining;
  logic [ADDR_W-1:0]       next_word;
  logic                    load_slot;
  logic                    consume_slot;
  logic [1:0]              lead;

  // Two words in flight
  // Word k of the channel lives in slot k mod 2. A word is loaded once the
  // consumer has entered the word before it, so the slot it replaces is free.
  logic [LANE_W-1:0]       ring [2][WORD_SAMPLES];
  logic [ADDR_W-1:0]       ring_word [2];
  logic [1:0]              ring_valid;

  assign busy = active;
  assign consuming = running;
  assign read_request = active & OWNED[position] & (lead < 2'd2);
  assign read_address = next_word;

  // Count consumer and loads
  logic loading;
  logic leaving_word;
  logic finishing;

  assign loading = slot_end & read_request;
  assign leaving_word = slot_end & running & (consume_lane == LAST_LANE);
  assign finishing = slot_end & running & (remaining == COUNT_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      running <= 1'b0;
      remaining <= '0;
      next_word <= '0;
      load_slot <= 1'b0;
      consume_slot <= 1'b0;
      consume_word <= '0;
      consume_lane <= '0;
      lead <= '0;
      ring_valid <= '0;
    end else if (slot_end && configure) begin
      // A primed channel loads its first two words and waits for start. An
      // unprimed one starts at lane 0 of the word before its first word, so
      // that it passes every lane of that word to its write channel.
      active <= 1'b1;
      running <= ~prime;
      remaining <= length;
      next_word <= first_word;
      load_slot <= 1'b0;
      ring_valid <= '0;
      if (prime) begin
        consume_slot <= 1'b0;
        consume_word <= first_word;
        consume_lane <= first_lane;
        lead <= 2'd0;
      end else begin
        consume_slot <= 1'b1;
        consume_word <= first_word - 1'b1;
        consume_lane <= '0;
        lead <= 2'd1;
      end
    end else if (slot_end) begin
      if (start) begin
        running <= 1'b1;
      end
      if (loading) begin
        next_word <= next_word + 1'b1;
        load_slot <= ~load_slot;
        ring_valid[load_slot] <= 1'b1;
      end
      lead <= lead + 2'(loading) - 2'(leaving_word);
      if (running) begin
        remaining <= remaining - 1'b1;
        if (leaving_word) begin
          consume_lane <= '0;
          consume_slot <= ~consume_slot;
          consume_word <= consume_word + 1'b1;
        end else begin
          consume_lane <= consume_lane + 1'b1;
        end
      end
      if (finishing) begin
        active <= 1'b0;
        running <= 1'b0;
      end
    end
  end

  // Load words and merge writes
  // With SNOOP set, a write to a word held here replaces its written lanes,
  // so a word may be read before its last write as long as that write lands
  // before the lane is consumed.
  always_ff @(posedge clk) begin
    if (slot_end) begin
      for (int index = 0; index < 2; index++) begin
        logic                    load_here;
        logic [ADDR_W-1:0]       word_here;
        logic                    hit;

        load_here = read_request && (load_slot == 1'(index));
        word_here = load_here ? next_word : ring_word[index];
        hit = SNOOP && write_strobe && (word_here == write_address);
        if (load_here) begin
          ring_word[index] <= next_word;
        end
        for (int lane_number = 0; lane_number < WORD_SAMPLES; lane_number++) begin
          if (hit && write_lanes[lane_number]) begin
            ring[index][lane_number] <= write_data[LANE_W*lane_number +: LANE_W];
          end else if (load_here) begin
            ring[index][lane_number] <= read_data[LANE_W*lane_number +: LANE_W];
          end
        end
      end
    end
  end

  // Hand one lane a slot to the consumer
  // The lanes are padded to a power of two, so that no lane index can read
  // past the word.
  logic [LANE_W-1:0] consume_lanes [POSITIONS];

  always_comb begin
    for (int lane_number = 0; lane_number < POSITIONS; lane_number++) begin
      consume_lanes[lane_number] = (lane_number < WORD_SAMPLES) ? ring[consume_slot][lane_number] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else if (slot_end) begin
      lane_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && running) begin
      lane <= consume_lanes[consume_lane];
      lane_word <= consume_word;
      lane_index <= consume_lane;
      lane_loaded <= ring_valid[consume_slot] && (ring_word[consume_slot] == consume_word);
    end
  end

endmodule
