// Input sample ring

module dft_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_hold,
  input  logic         phase,

  input  logic         write_request,
  input  logic [10:0]  write_word,
  input  logic [127:0] write_data,

  input  logic         fetch_request,
  input  logic [12:0]  fetch_slot,
  output logic         fetch_grant,

  input  logic         read_request,
  input  logic [12:0]  read_slot,

  output logic [31:0]  ring_data
);

  localparam int MACROS = 7;

  // Register the access commands
  // Every macro input comes straight from a register, because the macros sit
  // far from the logic that decides the access. A command taken in one cycle
  // runs in the next, so writes and fetches are taken in even cycles and run in
  // odd ones, and sample reads the other way round.
  logic              fetch_take;
  logic              access;
  logic [12:0]       access_slot;
  logic [MACROS-1:0] command_ce;
  logic              command_we;
  logic [7:0]        command_row;
  logic [2:0]        command_macro;
  logic [1:0]        command_lane;
  logic [2:0]        data_macro;
  logic [1:0]        data_lane;

  assign fetch_take = ~phase & fetch_request & ~write_request;
  assign fetch_grant = fetch_take;

  always_comb begin
    access = 1'b0;
    access_slot = read_slot;
    if (phase) begin
      access = read_request;
    end else if (write_request) begin
      access = 1'b1;
      access_slot = {write_word, 2'b00};
    end else if (fetch_request) begin
      access = 1'b1;
      access_slot = fetch_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ce <= '0;
      command_we <= 1'b0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        command_ce[macro] <= access & (access_slot[12:10] == 3'(macro));
      end
      command_we <= ~phase & write_request;
    end
  end

  always_ff @(posedge clk) begin
    command_row <= access_slot[9:2];
    command_macro <= access_slot[12:10];
    command_lane <= access_slot[1:0];
  end

  // Chain the seven macros into one ring of slots
  logic [127:0] macro_data [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    dft_sram_256x128 u_sram (
      .clk      (clk),
      .test_hold(test_hold),
      .ce       (command_ce[macro]),
      .we       (command_we),
      .addr     (command_row),
      .wdata    (write_data),
      .rdata    (macro_data[macro])
    );
  end

  // Select the sample of the last access
  always_ff @(posedge clk) begin
    data_macro <= command_macro;
    data_lane <= command_lane;
  end

  logic [127:0] data_word;

  always_comb begin
    data_word = macro_data[0];
    for (int macro = 1; macro < MACROS; macro++) begin
      if (data_macro == 3'(macro)) begin
        data_word = macro_data[macro];
      end
    end
  end

  assign ring_data = data_word[32*data_lane +: 32];

endmodule
