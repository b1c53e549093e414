// Line pool memory, 256 x 128
module bagan_pool_ram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;

  // Clock the memory only in cycles that access it while its region's clock runs. Its clock pin takes the same
  // energy on every edge, with or without chip enable, and a pool is read or written in about a quarter of the
  // cycles. The one gate takes both enables, so that the memory is clocked one gate behind the free clock, as
  // early as the registers that write it.
  bagan_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce & clock_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
