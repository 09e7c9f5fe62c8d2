// Single-port SRAM, 64 words of 256 bits
// Its clock is gated by its own access enable: the macro draws its clock energy
// on every edge that reaches it, whatever ce_in says, and acts only on an edge
// with ce_in high, so an edge held back while ce is low changes nothing. The
// gate opens on scan_en as well, so that scan shift sees the clock as before.
// ce_in stays on ce, so the macro's own enable still qualifies every edge.
module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ram_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .clk_gated (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
