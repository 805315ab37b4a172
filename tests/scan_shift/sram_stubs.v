// SRAM stubs for the scan shift simulation

`timescale 1ns/10ps

// The SRAMs are not scanned, so in shift their reads only reach flop D pins.
// Unknown outputs make any path from them into a chain show up as X.
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  assign rd_out = {128{1'bx}};
endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = {64{1'bx}};
endmodule
