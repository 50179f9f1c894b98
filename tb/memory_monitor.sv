// SRAM macro use monitor
//
// Bound to every SRAM macro model of the top-level testbench, it checks two
// rules of the specification at the macro pins:
//
// * The macros that form one stage word are accessed as one word (Stages and
//   delay lines: four samples to a word in stage 4 over both 128x64 macros,
//   twelve in stage 7 over its three 256x128 macros). In every cycle they
//   share one chip enable and, while enabled, one write enable and address.
// * scan_mode holds every SRAM chip enable low (Clocks, resets and modes).
//
// It finds each macro by its instance path, which holds the same names in the
// RTL and in a flattened netlist, and fails if it does not find all twenty
// macros. It judges from the first core reset on, because the flip-flops
// before it hold random values.

package dft_memory_monitor_pkg;

  localparam int MACRO_COUNT = 20;

  // Pins of the word macros at the last falling clock edge: [group][macro],
  // group 0 is stage 4 with two macros, group 1 is stage 7 with three
  int unsigned bound = 0;
  bit          word_bound [2][3];
  logic        word_ce [2][3];
  logic        word_we [2][3];
  logic [7:0]  word_addr [2][3];

  function automatic bit holds(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

module dft_memory_monitor #(
  parameter int ADDR_W = 8
) (
  input logic              clk,
  input logic              ce,
  input logic              we,
  input logic [ADDR_W-1:0] addr
);

  import dft_memory_monitor_pkg::*;

  localparam int GROUP_MACROS [2] = '{2, 3};

  string path;
  int    group;
  int    macro;
  bit    judging = 1'b0;
  bit    counted = 1'b0;

  task automatic fail(input string message);
    $error("memory monitor: %s", message);
    $display("BENCH FAIL memory monitor: %s", message);
    $finish;
  endtask

  initial begin
    path = $sformatf("%m");
    group = holds(path, "u_stage4.u_memory.") ? 0 : holds(path, "u_stage7.u_memory.") ? 1 : -1;
    macro = -1;
    for (int index = 0; index < 3; index++) begin
      if (holds(path, $sformatf("g_macro[%0d]", index))) begin
        macro = index;
      end
    end
    bound++;
    if (group >= 0) begin
      if (macro < 0 || macro >= GROUP_MACROS[group]) begin
        fail($sformatf("no word macro number in %s", path));
      end
      word_bound[group][macro] = 1'b1;
    end
  end

  // Judge from the first core reset on
  always @(negedge dauntless_tb.rst_n) begin
    judging <= 1'b1;
  end

  always @(negedge clk) begin
    if (judging) begin
      if (!counted) begin
        counted = 1'b1;
        if (group == 0 && macro == 0) begin
          if (bound != MACRO_COUNT) begin
            fail($sformatf("bound to %0d SRAM macros, not %0d", bound, MACRO_COUNT));
          end
          for (int word_group = 0; word_group < 2; word_group++) begin
            for (int index = 0; index < GROUP_MACROS[word_group]; index++) begin
              if (!word_bound[word_group][index]) begin
                fail($sformatf("word macro %0d of stage %0d not found", index, word_group == 0 ? 4 : 7));
              end
            end
          end
        end
      end
      if (dauntless_tb.scan_mode === 1'b1 && ce !== 1'b0) begin
        fail($sformatf("chip enable %b with scan_mode high at %s", ce, path));
      end
      if (group >= 0) begin
        word_ce[group][macro] = ce;
        word_we[group][macro] = we;
        word_addr[group][macro] = 8'(addr);
      end
    end
  end

  // The first macro of each word compares the others with itself
  always @(posedge clk) begin
    if (judging && counted && group >= 0 && macro == 0) begin
      for (int index = 1; index < GROUP_MACROS[group]; index++) begin
        if (word_ce[group][index] !== word_ce[group][0]) begin
          fail($sformatf("stage %0d word macro %0d chip enable %b, macro 0 %b", group == 0 ? 4 : 7,
                         index, word_ce[group][index], word_ce[group][0]));
        end
        if (word_ce[group][0] === 1'b1 && (word_we[group][index] !== word_we[group][0]
                                           || word_addr[group][index] !== word_addr[group][0])) begin
          fail($sformatf("stage %0d word macro %0d write enable %b address %0d, macro 0 %b %0d",
                         group == 0 ? 4 : 7, index, word_we[group][index], word_addr[group][index],
                         word_we[group][0], word_addr[group][0]));
        end
      end
    end
  end

endmodule

bind fakeram7_128x64 dft_memory_monitor #(.ADDR_W(7)) u_memory_monitor (
  .clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in)
);

bind fakeram_256x128 dft_memory_monitor #(.ADDR_W(8)) u_memory_monitor (
  .clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in)
);

bind fakeram_256x64 dft_memory_monitor #(.ADDR_W(8)) u_memory_monitor (
  .clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in)
);
