// MBIST access path and pattern check in front of one SRAM macro
module hjp_sram_port
  import hjp_pkg::*;
#(
  parameter int MACRO = 0,
  parameter int ADDR_W = 8,
  parameter int WIDTH = 64
) (
  input  logic                clk,
  input  logic                reset,

  // Functional access
  input  logic                ce,
  input  logic                we,
  input  logic [ADDR_W-1:0]   addr,
  input  logic [WIDTH-1:0]    wdata,

  // Only the address bits of this depth are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  mbist_bus_t          mbist,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                mbist_fail,

  // Macro pins
  output logic                memory_ce,
  output logic                memory_we,
  output logic [ADDR_W-1:0]   memory_addr,
  output logic [WIDTH-1:0]    memory_wdata,
  input  logic [WIDTH-1:0]    memory_rdata
);

  logic                test_active;
  logic                test_select;
  logic                test_clear;
  logic                test_write;
  logic [ADDR_W-1:0]   test_addr;
  logic                test_data;
  logic                check;
  logic                check_ones;

  // Local copy of the broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      test_active <= 1'b0;
      test_select <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_active <= mbist.active;
      test_select <= mbist.enable & (mbist.macro == 4'(MACRO));
      test_clear <= mbist.clear;
    end
  end

  always_ff @(posedge clk) begin
    test_write <= mbist.write;
    test_addr <= mbist.addr[ADDR_W-1:0];
    test_data <= mbist.data;
  end

  // Macro inputs
  assign memory_ce = test_active ? test_select : ce;
  assign memory_we = test_active ? test_write : we;
  assign memory_addr = test_active ? test_addr : addr;
  assign memory_wdata = test_active ? {WIDTH{test_data}} : wdata;

  // Pattern check one cycle after each test read
  always_ff @(posedge clk) begin
    check_ones <= test_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      check <= test_active & test_select & ~test_write;
      if (test_clear) begin
        mbist_fail <= 1'b0;
      end else if (check & (memory_rdata != {WIDTH{check_ones}})) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
