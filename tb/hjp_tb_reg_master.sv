// Register-port initiator with the four-phase request/acknowledge
module hjp_tb_reg_master
  import hjp_tb_pkg::*;
(
  input  logic        reg_clk,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int LIMIT = 2000;

  longint start_cycle;
  longint ack_cycle;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    start_cycle = 0;
    ack_cycle = 0;
    was_random = 1'b0;
  end

  bit was_random;

  always @(posedge reg_clk) begin
    if (random_inputs) begin
      reg_req <= 1'(rand32());
      reg_we <= 1'(rand32());
      reg_addr <= 16'(rand32());
      reg_wdata <= rand32();
    end else if (was_random) begin
      reg_req <= 1'b0;
    end
    was_random = random_inputs;
  end

  // Raises reg_req at the current edge
  task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    start_cycle = cycle;
  endtask

  task automatic start(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    raise(write, address, data);
  endtask

  task automatic wait_ack(input int limit, output bit acked, output logic [31:0] data);
    int count;
    count = 0;
    acked = 1'b0;
    data = '0;
    while (count < limit) begin
      @(posedge reg_clk);
      count++;
      if (reg_ack) begin
        acked = 1'b1;
        data = reg_rdata;
        ack_cycle = cycle;
        break;
      end
    end
  endtask

  // Keeps reg_req high for a number of reg_clk cycles and counts the rises and falls of reg_ack
  task automatic hold(input int count, output int rises, output int falls, output logic [31:0] data);
    logic previous;
    previous = reg_ack;
    rises = 0;
    falls = 0;
    data = reg_rdata;
    repeat (count) begin
      @(posedge reg_clk);
      if (reg_ack && !previous) begin
        rises++;
        data = reg_rdata;
        ack_cycle = cycle;
      end
      if (!reg_ack && previous)
        falls++;
      previous = reg_ack;
    end
  endtask

  task automatic finish();
    int count;
    reg_req <= 1'b0;
    reg_we <= 1'(rand32());
    reg_addr <= 16'(rand32());
    reg_wdata <= rand32();
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack && count < LIMIT);
    if (reg_ack)
      fail("reg_ack stays high after reg_req fell");
  endtask

  // Drops the request without waiting, as an initiator does when its own reset asserts
  task automatic abandon();
    reg_req <= 1'b0;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
    bit acked;
    start(write, address, data);
    wait_ack(LIMIT, acked, value);
    if (!acked)
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
    finish();
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

endmodule
