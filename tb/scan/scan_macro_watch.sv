// Macro pin watch in shift

module scan_macro_watch #(
  parameter string KIND = "sram"
) (
  input logic enable,
  input logic write
);

  int unsigned enable_seen;
  int unsigned write_seen;

  initial begin
    enable_seen = 0;
    write_seen = 0;
    scan_flush_pkg::enrol(KIND);
  end

  // Check the pins once a shift cycle
  // A write strobe is harmless while the chip enable is low, so an SRAM's write enable is only counted, and
  // the chip enable alone must hold. The sensor's EN and START must both hold.
  always @(scan_flush_pkg::sample) begin
    if (enable !== 1'b0) begin
      enable_seen++;
      scan_flush_pkg::violation($sformatf("%m: %s enable is %b", KIND, enable), enable_seen);
    end
    if (KIND == "sram" && write !== 1'b0) begin
      scan_flush_pkg::write_cycles++;
    end
    if (KIND == "sensor" && write !== 1'b0) begin
      write_seen++;
      scan_flush_pkg::violation($sformatf("%m: sensor START is %b", write), write_seen);
    end
  end

endmodule
