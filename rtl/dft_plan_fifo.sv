// Plan FIFO

module dft_plan_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int INDEX_W = (DEPTH > 2) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] DEPTH_COUNT = COUNT_W'(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;
  logic [COUNT_W-1:0] count;
  logic do_push;
  logic do_pop;

  // Qualify requests
  // A push into a full FIFO is taken only when the head leaves in the same cycle.
  assign do_pop = pop & ~empty;
  assign do_push = push & (~full | do_pop);

  assign empty = (count == '0);
  assign full = (count == DEPTH_COUNT);
  assign head = entries[read_index];

  // Store entries
  always_ff @(posedge clk) begin
    if (do_push) begin
      entries[write_index] <= push_data;
    end
  end

  // Move pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (do_pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Check for a lost entry
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop))
    else $error("push into a full FIFO of depth %0d", DEPTH);

endmodule
