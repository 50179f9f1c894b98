// SRAM macro use monitor
//
// Each SRAM macro model of the top-level testbench (tb/models/fakeram*.v)
// instantiates this monitor when the bench defines MACRO_CHECKS, as design.json
// does for the top-level bench. It checks two rules of the specification at the
// macro pins:
//
// * The macros that form one stage word are accessed as one word (Stages and
//   delay lines: four samples to a word in stage 4 over both 128x64 macros,
//   twelve in stage 7 over its three 256x128 macros). In every cycle they
//   share one chip enable and, while enabled, one write enable and address.
// * scan_mode holds every SRAM chip enable low (Clocks, resets and modes).
// * An idle engine reads no SRAM (Stages and delay lines): once it has held no
//   transform for a while, a chip enable is high only for a write, which is a
//   twiddle write from APB.
//
// It finds each macro by its instance path, which holds the same names in the
// RTL and in a flattened netlist, and fails if it does not find all twenty
// macros. The testbench tells it, through the package below, when the core
// reset was first applied and what scan_mode is, so that no part of it reaches
// into the design from outside. It judges from the second rising clock edge
// after the first core reset, because until the first edge in reset clears
// them the flip-flops before it hold random values.
//
// It samples the pins at rising edges only, where they hold what the macro
// takes, since a falling-edge process in every macro made the runs a fifth
// slower. The macros of a word share one clock, so each keeps its pins of the
// last two edges in two slots by edge parity, and the first macro compares the
// slot of the previous edge, which no macro is writing in the current one.
//
// The sign-off configuration lists this file with each SRAM macro model as
// well, so a guard keeps a second reading of it empty.

`ifndef DFT_MEMORY_MONITOR_SV
`define DFT_MEMORY_MONITOR_SV

package dft_memory_monitor_pkg;

  localparam int MACRO_COUNT = 20;

  // Set by the testbench: the core reset has been applied, its scan_mode drive,
  // and whether the engine is idle: no beat to offer, offered, held or owed for
  // the settling time of the bench
  bit          core_reset_seen = 1'b0;
  logic        scan_mode = 1'b0;
  bit          engine_idle = 1'b0;

  // Pins of the word macros at the last two rising edges: [group][macro][parity],
  // group 0 is stage 4 with two macros, group 1 is stage 7 with three
  int unsigned bound = 0;
  bit          word_bound [2][3];
  logic        word_ce [2][3][2];
  logic        word_we [2][3][2];
  logic [7:0]  word_addr [2][3][2];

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

  string       path;
  int          group;
  int          macro;
  bit          armed = 1'b0;
  bit          judging = 1'b0;
  int unsigned edges = 0;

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

  always @(posedge clk) begin
    if (judging) begin
      if (edges == 0 && group == 0 && macro == 0) begin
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
      if (scan_mode === 1'b1 && ce !== 1'b0) begin
        fail($sformatf("chip enable %b with scan_mode high at %s", ce, path));
      end
      if (engine_idle && ce !== 1'b0 && we !== 1'b1) begin
        fail($sformatf("read (chip enable %b, write enable %b) with the engine idle at %s", ce, we, path));
      end
      if (group >= 0) begin
        word_ce[group][macro][edges % 2] = ce;
        word_we[group][macro][edges % 2] = we;
        word_addr[group][macro][edges % 2] = 8'(addr);
        // The first macro of each word compares the others with itself at the previous edge
        if (macro == 0 && edges > 0) begin
          compare(1 - edges % 2);
        end
      end
      edges++;
    end
    // Judge from the second edge after the first core reset
    if (armed) begin
      judging = 1'b1;
    end
    if (core_reset_seen) begin
      armed = 1'b1;
    end
  end

  task automatic compare(input int slot);
    for (int index = 1; index < GROUP_MACROS[group]; index++) begin
      if (word_ce[group][index][slot] !== word_ce[group][0][slot]) begin
        fail($sformatf("stage %0d word macro %0d chip enable %b, macro 0 %b", group == 0 ? 4 : 7,
                       index, word_ce[group][index][slot], word_ce[group][0][slot]));
      end
      if (word_ce[group][0][slot] === 1'b1 && (word_we[group][index][slot] !== word_we[group][0][slot]
                                               || word_addr[group][index][slot] !== word_addr[group][0][slot])) begin
        fail($sformatf("stage %0d word macro %0d write enable %b address %0d, macro 0 %b %0d",
                       group == 0 ? 4 : 7, index, word_we[group][index][slot], word_addr[group][index][slot],
                       word_we[group][0][slot], word_addr[group][0][slot]));
      end
    end
  endtask

endmodule

`endif
