// March C- on every macro of a netlist, started and read through the TAP
`timescale 1ns/1ps
module hjp_mbist_tap_tb;

  localparam int LIMIT_CYCLES = 50000;
  localparam int MACROS = 10;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE = 32'h04A5_0001;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #2 reg_clk = ~reg_clk;
  end

  initial begin
    #7.1;
    forever #20 tck = ~tck;
  end

  // Ports: no traffic, scan off as in the MBIST mode, chains tied low
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         req_valid;
  logic [63:0]  req_data;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  hjp dut (
    .clk(clk),
    .rst_n(rst_n),
    .rsp_valid(1'b0),
    .rsp_tag(13'd0),
    .rsp_data(512'd0),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tdata(256'd0),
    .s_axis_tkeep(32'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Core cycle count
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  task automatic error(input string message);
    errors++;
    $display("MBIST TAP ERROR %s", message);
  endtask

  // TAP controller: TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i]);
      captured[i] = tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // Capture and update cycles are taken at the tck edges that act in those states
  task automatic scan_dr(input int length, input logic [31:0] data, output logic [31:0] captured,
                         output longint capture_cycle, output longint update_cycle);
    captured = '0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i]);
      captured[i] = tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    update_cycle = cycle;
  endtask

  logic [3:0]  captured_ir;
  logic [31:0] captured;
  logic [13:0] status;
  longint      capture_cycle;
  longint      update_cycle;
  longint      started;
  longint      finished;

  initial begin
    // Resets held beyond their minimum lengths from an unknown start
    #50;
    trst_n = 1'b1;
    repeat (10) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // Test-Logic-Reset to Run-Test/Idle, IDCODE selected
    step(1'b0, 1'b0);
    scan_dr(32, 32'd0, captured, capture_cycle, update_cycle);
    if (captured !== IDCODE)
      error($sformatf("IDCODE %h, expected %h", captured, IDCODE));

    // Start: the bit must be seen low after the core reset before a rise counts
    scan_ir(IR_MBIST_CTRL, captured_ir);
    if (captured_ir !== 4'b0001)
      error($sformatf("instruction register captured %b", captured_ir));
    scan_dr(1, 32'd0, captured, capture_cycle, update_cycle);
    scan_dr(1, 32'd1, captured, capture_cycle, update_cycle);
    started = update_cycle;

    // Poll MBIST_STATUS until done, within the limit
    scan_ir(IR_MBIST_STATUS, captured_ir);
    status = '0;
    finished = -1;
    while (errors == 0 && finished < 0) begin
      scan_dr(14, 32'd0, captured, capture_cycle, update_cycle);
      status = captured[13:0];
      if ($isunknown(status)) begin
        error($sformatf("MBIST_STATUS %b has unknown bits", status));
      end else if (status[1]) begin
        finished = capture_cycle;
      end else if (status[2]) begin
        error($sformatf("MBIST_STATUS %b: start refused", status));
      end else if (capture_cycle - started > LIMIT_CYCLES) begin
        error($sformatf("MBIST_STATUS %b: not done %0d core cycles after the start", status,
                        capture_cycle - started));
      end
    end

    if (finished >= 0) begin
      $display("mbist cycles %0d", finished - started);
      $display("MBIST_STATUS %b: busy %b, done %b, refused %b, any fail %b", status, status[0], status[1],
               status[2], status[3]);
      for (int macro = 0; macro < MACROS; macro++) begin
        if (status[4 + macro])
          error($sformatf("macro %0d failed", macro));
      end
      if (status[0] || status[2] || status[3])
        error($sformatf("MBIST_STATUS %b after the run: busy, refused or fail set", status));
      if (finished - started > LIMIT_CYCLES)
        error($sformatf("done seen %0d core cycles after the start, over %0d", finished - started, LIMIT_CYCLES));
    end

    if (errors == 0)
      $display("MBIST TAP PASS");
    else
      $display("MBIST TAP FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("MBIST TAP FAIL: watchdog at %0d core cycles", cycle);
    $finish;
  end

endmodule
