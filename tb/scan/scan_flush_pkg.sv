// Scan flush bookkeeping

package scan_flush_pkg;

  // Guard sampling
  event sample;
  int unsigned samples;

  // Watched macros
  int unsigned srams;
  int unsigned sensors;

  // Guard violations
  int unsigned violations;
  int unsigned write_cycles;

  function automatic void enrol(string kind);
    if (kind == "sram") begin
      srams++;
    end else begin
      sensors++;
    end
  endfunction

  // Count a violation, and show the first few of each pin
  function automatic void violation(string text, int unsigned seen);
    violations++;
    if (seen <= 3) begin
      $display("scan_flush: guard violated at %0t: %s", $realtime, text);
    end
  endfunction

endpackage
