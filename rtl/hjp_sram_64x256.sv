// One fakeram7_64x256 behind its MBIST access path
module hjp_sram_64x256
  import hjp_pkg::*;
#(
  parameter int MACRO = 0
) (
  input  logic          clk,
  input  logic          reset,

  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata,

  input  mbist_bus_t    mbist,
  output logic          mbist_fail
);

  logic              memory_ce;
  logic              memory_we;
  logic [5:0]        memory_addr;
  logic [255:0]      memory_wdata;

  hjp_sram_port #(
    .MACRO(MACRO),
    .ADDR_W(6),
    .WIDTH(256)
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

  fakeram7_64x256 memory (
    .clk(clk),
    .ce_in(memory_ce),
    .we_in(memory_we),
    .addr_in(memory_addr),
    .wd_in(memory_wdata),
    .rd_out(rdata)
  );

endmodule
