// One fakeram_256x128 behind its MBIST access path
module hjp_sram_256x128
  import hjp_pkg::*;
#(
  parameter int MACRO = 0
) (
  input  logic          clk,
  input  logic          reset,

  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata,

  input  mbist_bus_t    mbist,
  output logic          mbist_fail
);

  logic              memory_ce;
  logic              memory_we;
  logic [7:0]        memory_addr;
  logic [127:0]      memory_wdata;

  hjp_sram_port #(
    .MACRO(MACRO),
    .ADDR_W(8),
    .WIDTH(128)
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

  fakeram_256x128 memory (
    .clk(clk),
    .ce_in(memory_ce),
    .we_in(memory_we),
    .addr_in(memory_addr),
    .wd_in(memory_wdata),
    .rd_out(rdata)
  );

endmodule
