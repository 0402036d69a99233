// One fakeram7_128x64 behind its MBIST access path
module hjp_sram_128x64
  import hjp_pkg::*;
#(
  parameter int MACRO = 0
) (
  input  logic          clk,
  input  logic          reset,

  input  logic          ce,
  input  logic          we,
  input  logic [6:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata,

  input  mbist_bus_t    mbist,
  output logic          mbist_fail
);

  logic              memory_ce;
  logic              memory_we;
  logic [6:0]        memory_addr;
  logic [63:0]       memory_wdata;

  hjp_sram_port #(
    .MACRO(MACRO),
    .ADDR_W(7),
    .WIDTH(64)
  ) access (
    .clk(clk),
    .reset(reset),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .mbist(mbist),
    .mbist_fail(mbist_fail),
    .memory_ce(memory_ce),
    .memory_we(memory_we),
    .memory_addr(memory_addr),
    .memory_wdata(memory_wdata),
    .memory_rdata(rdata)
  );

  fakeram7_128x64 memory (
    .clk(clk),
    .ce_in(memory_ce),
    .we_in(memory_we),
    .addr_in(memory_addr),
    .wd_in(memory_wdata),
    .rd_out(rdata)
  );

endmodule
