// Phase step lookup

module dft_step_lookup #(
  parameter int PORTS = 1,
  localparam int Q_EXP_W = dft_pkg::Q_EXP_W,
  localparam int PORT_W = (PORTS > 1) ? $clog2(PORTS) : 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [PORTS-1:0][Q_EXP_W-1:0]  head_q_exp,
  input  logic [PORTS-1:0][2:0]          head_radix,
  input  logic [PORTS-1:0]               head_take,
  output logic [PORTS-1:0][31:0]         head_inv_q,
  output logic [PORTS-1:0][11:0]         head_p
);

  // Round the 2^42 / (3^b 5^c) constant to 2^32 / Q
  // Legal plans never reach the last row, which only keeps every index inside
  // the table.
  function automatic logic [31:0] step_of(input logic [Q_EXP_W-1:0] exponents);
    logic [3:0]  exp_two;
    logic [2:0]  exp_three;
    logic [1:0]  exp_five;
    logic [42:0] base;
    logic [33:0] shifted;

    {exp_two, exp_three, exp_five} = exponents;
    base = dft_plan_pkg::INV_Q_BASE[(exp_three < 3'd7) ? exp_three : 3'd6][exp_five];
    shifted = 34'(base >> (5'(exp_two) + 5'd9));
    return 32'((shifted + 34'd1) >> 1);
  endfunction

  // Odd parts 3^b 5^c of the block sizes
  // Entries above 4,095 are cut to 12 bits, because no legal plan reaches
  // them.
  localparam logic [11:0] ODD_PART [0:6][0:3] = '{
    '{12'd1, 12'd5, 12'd25, 12'd125},
    '{12'd3, 12'd15, 12'd75, 12'd375},
    '{12'd9, 12'd45, 12'd225, 12'd1125},
    '{12'd27, 12'd135, 12'd675, 12'd3375},
    '{12'd81, 12'd405, 12'd2025, 12'd1933},
    '{12'd243, 12'd1215, 12'd1979, 12'd1703},
    '{12'd729, 12'd3645, 12'd1841, 12'd1013}
  };

  // Divide Q by the radix in the exponents
  function automatic logic [11:0] block_of(input logic [Q_EXP_W-1:0] exponents, input logic [2:0] radix);
    logic [3:0] exp_two;
    logic [2:0] exp_three;
    logic [1:0] exp_five;

    {exp_two, exp_three, exp_five} = exponents;
    case (radix)
      3'd2: exp_two = exp_two - 4'd1;
      3'd3: exp_three = exp_three - 3'd1;
      3'd4: exp_two = exp_two - 4'd2;
      3'd5: exp_five = exp_five - 2'd1;
      default: ;
    endcase
    return 12'(ODD_PART[(exp_three < 3'd7) ? exp_three : 3'd6][exp_five] << exp_two);
  endfunction

  // Look up from a copy of the exponents
  // The lookup takes a whole cycle, so it starts from a register and ends in
  // one. A shared lookup visits the ports in turn and spends one more cycle
  // to reach the stages, so its results are ready PORTS + 2 cycles after
  // their plan reaches the FIFO head, and those of an own lookup in two
  // cycles. A stage takes a plan at least that long after the plan reaches
  // its head, and an SRAM stage one cycle longer for its block size.
  logic [Q_EXP_W-1:0] held_exp;
  logic [2:0]         held_radix;

  if (PORTS > 1) begin : g_shared
    logic [PORT_W-1:0] turn;
    logic [PORT_W-1:0] held_port;
    logic [31:0]       looked_step;
    logic [11:0]       looked_block;
    logic [PORT_W-1:0] looked_port;

    always_ff @(posedge clk) begin
      if (!rst_n || int'(turn) == PORTS - 1) begin
        turn <= '0;
      end else begin
        turn <= turn + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      held_exp <= head_q_exp[turn];
      held_radix <= head_radix[turn];
      held_port <= turn;
      looked_step <= step_of(held_exp);
      looked_block <= block_of(held_exp, held_radix);
      looked_port <= held_port;
      head_inv_q[looked_port] <= looked_step;
      head_p[looked_port] <= looked_block;
    end
  end else begin : g_own
    always_ff @(posedge clk) begin
      held_exp <= head_q_exp[0];
      held_radix <= head_radix[0];
      head_inv_q[0] <= step_of(held_exp);
      head_p[0] <= block_of(held_exp, held_radix);
    end
  end

  // Check the step and block size of every head that a stage takes
  for (genvar port = 0; port < PORTS; port++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(head_take[port] && (head_inv_q[port] != step_of(head_q_exp[port])
                                           || head_p[port] != block_of(head_q_exp[port], head_radix[port]))))
      else $error("port %0d takes the plan of exponents %0h before its lookup", port, head_q_exp[port]);
  end

endmodule
