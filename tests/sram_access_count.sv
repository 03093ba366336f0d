// Access counts of every SRAM wrapper, bound into sram_512x64 for the power breakdown
`timescale 1ns/1ps

module sram_access_count (
  input logic clk,
  input logic enable,
  input logic write
);

  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint idle_write_high = 0;
  longint idle_write_low = 0;
  longint unknown = 0;
  realtime first_edge = -1.0;
  realtime last_edge = -1.0;

  // The macro samples its controls at the rising clock edge, so they are taken there too
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (first_edge < 0.0) first_edge <= $realtime;
    last_edge <= $realtime;
    if ($isunknown({enable, write})) unknown <= unknown + 1;
    else if (enable && write) writes <= writes + 1;
    else if (enable) reads <= reads + 1;
    else if (write) idle_write_high <= idle_write_high + 1;
    else idle_write_low <= idle_write_low + 1;
  end

  final begin
    $display("SRAM_ACCESSES %m %0d %0d %0d %0d %0d %0d %.3f %.3f %.3f", cycles, reads, writes, idle_write_high,
             idle_write_low, unknown, first_edge, last_edge, $realtime);
  end

endmodule

bind sram_512x64 sram_access_count u_access_count (
  .clk(clk),
  .enable(enable),
  .write(write)
);
