// MBIST status crossing of hjp_tap, read through real status scans
`timescale 1ns/1ps
module hjp_tap_status_tb;

  localparam realtime TCK_FIRST = 10.0;
  localparam realtime TCK_PERIOD = 40.0;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [9:0] MACRO_2 = 10'b00_0000_0100;

  // Capture edges swept around each change, relative to the first tck edge after it
  localparam int SWEEP_FIRST = -1;
  localparam int SWEEP_LAST = 5;

  // Input skew around a tck edge, so that two levels changed by one clk edge cross one tck edge apart
  localparam realtime SKEW = 0.1;

  typedef enum int {BUSY, DONE, REFUSED, FAIL} input_t;

  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_refused;
  logic [9:0]  mbist_fail;

  hjp_tap tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_refused(mbist_refused),
    .mbist_fail(mbist_fail)
  );

  initial begin
    tck = 1'b0;
    #(TCK_FIRST);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  function automatic realtime edge_time(input int number);
    return TCK_FIRST + TCK_PERIOD * number;
  endfunction

  // Latest rising edge of tck at or before now
  function automatic int last_edge();
    return int'($floor(($realtime - TCK_FIRST) / TCK_PERIOD + 0.001));
  endfunction

  // Results
  int cases;
  int failed_cases;
  int case_errors;
  string case_first_error;

  // Capture edge as named in the messages, relative to the edge E that the changes straddle
  function automatic string capture_name(input int offset);
    if (offset == 0)
      return "capture at E";
    return $sformatf("capture at E%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  function automatic string show(input logic [13:0] status);
    return $sformatf("busy %b done %b refused %b any fail %b fail %b", status[0], status[1], status[2], status[3],
                     status[13:4]);
  endfunction

  function automatic logic [13:0] status_of(input bit busy, input bit done, input bit refused, input logic [9:0] fail);
    return {fail, |fail, refused, done, busy};
  endfunction

  function automatic void error(input string text);
    case_errors++;
    if (case_errors == 1)
      case_first_error = text;
    if (case_errors <= 3)
      $display("  error: %s", text);
  endfunction

  function automatic void check_rules(input string where, input logic [13:0] status);
    if (status[0] && status[1])
      error($sformatf("%s: busy with done (%s)", where, show(status)));
    if (status[0] && status[2])
      error($sformatf("%s: busy with refused (%s)", where, show(status)));
    if (status[3] != |status[13:4])
      error($sformatf("%s: any fail differs from the fail bits (%s)", where, show(status)));
    if (!status[1] && status[13:4] != '0)
      error($sformatf("%s: fail bits without done (%s)", where, show(status)));
  endfunction

  function automatic void expect_status(input string where, input logic [13:0] status, input logic [13:0] expected);
    if (status !== expected)
      error($sformatf("%s: read %s, expected %s", where, show(status), show(expected)));
  endfunction

  task automatic begin_case();
    cases++;
    case_errors = 0;
    case_first_error = "";
  endtask

  task automatic end_case(input string name);
    if (case_errors == 0) begin
      $display("PASS %s", name);
    end else begin
      failed_cases++;
      $display("FAIL %s: %0d errors, first: %s", name, case_errors, case_first_error);
    end
  endtask

  // Controller: tms and tdi change on the falling edge
  task automatic step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  task automatic idle(input int count);
    repeat (count)
      step(1'b0, 1'b0);
  endtask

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

  // Status scan from Run-Test/Idle whose Capture-DR acts at the given tck edge
  task automatic scan_status(input int capture_edge, output logic [13:0] status);
    status = '0;
    if (last_edge() > capture_edge - 3)
      error($sformatf("status scan for edge %0d started at edge %0d", capture_edge, last_edge()));
    while (last_edge() < capture_edge - 3)
      idle(1);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 14; i++) begin
      step(i == 13, 1'b0);
      status[i] = tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic scan_status_now(output logic [13:0] status);
    scan_status(last_edge() + 3, status);
  endtask

  // trst_n for one tck cycle, released with tms high, then MBIST_STATUS selected
  task automatic tap_reset();
    logic [3:0] captured;
    @(negedge tck);
    tms = 1'b1;
    #5.0;
    trst_n = 1'b0;
    #(TCK_PERIOD);
    @(negedge tck);
    trst_n = 1'b1;
    step(1'b0, 1'b0);
    scan_ir(IR_MBIST_STATUS, captured);
    if (captured != 4'b0001)
      error($sformatf("instruction register captured %b", captured));
  endtask

  // Status inputs
  task automatic set_input(input input_t which, input logic [9:0] value);
    case (which)
      BUSY: mbist_busy = value[0];
      DONE: mbist_done = value[0];
      REFUSED: mbist_refused = value[0];
      default: mbist_fail = value;
    endcase
  endtask

  // One input changes at a delay from a tck edge, negative for before it
  task automatic change(input int number, input realtime delay, input input_t which, input logic [9:0] value);
    #(edge_time(number) + delay - $realtime);
    set_input(which, value);
  endtask

  // Inputs changed between tck edges, then held until every synchronizer has settled
  task automatic settle_inputs(input bit busy, input bit done, input bit refused, input logic [9:0] fail);
    @(negedge tck);
    #3.0;
    mbist_busy = busy;
    mbist_done = done;
    mbist_refused = refused;
    mbist_fail = fail;
    idle(5);
  endtask

  // A run that has started and ends with busy falling and done rising in one clk edge, the two
  // levels skewed around the tck edge of the change
  task automatic end_run(input int change_edge, input realtime done_delay, input realtime busy_delay,
                         input logic [9:0] fail);
    fork
      change(change_edge, busy_delay, BUSY, 10'd0);
      change(change_edge, done_delay, DONE, 10'd1);
      change(change_edge, done_delay, FAIL, fail);
    join
  endtask

  task automatic finished_run(input logic [9:0] fail);
    int change_edge;
    settle_inputs(1'b1, 1'b0, 1'b0, '0);
    change_edge = last_edge() + 2;
    end_run(change_edge, SKEW, -SKEW, fail);
    idle(10);
  endtask

  // Cases

  // End of a run, captured at each edge around the change and ten edges later
  task automatic case_run_end(input string order, input realtime done_delay, input realtime busy_delay,
                              input logic [9:0] fail);
    logic [13:0] status;
    int change_edge;
    int done_edge;
    string where;
    begin_case();
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      settle_inputs(1'b1, 1'b0, 1'b0, '0);
      change_edge = last_edge() + 8;
      done_edge = done_delay < 0.0 ? change_edge : change_edge + 1;
      fork
        end_run(change_edge, done_delay, busy_delay, fail);
        scan_status(change_edge + offset, status);
      join
      where = capture_name(offset);
      check_rules(where, status);
      if (offset <= 0)
        expect_status(where, status, status_of(1'b1, 1'b0, 1'b0, '0));
      if (change_edge + offset >= done_edge + 3)
        expect_status(where, status, status_of(1'b0, 1'b1, 1'b0, fail));
      scan_status_now(status);
      where = $sformatf("status scan after the %s", capture_name(offset));
      check_rules(where, status);
      expect_status(where, status, status_of(1'b0, 1'b1, 1'b0, fail));
    end
    end_case($sformatf("run end, %s, fail %b", order, fail));
  endtask

  // Done and the fail bits fall while busy stays low, as at the core reset after a run
  task automatic case_copy_kept();
    logic [13:0] status;
    int change_edge;
    string where;
    begin_case();
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      finished_run(MACRO_2);
      change_edge = last_edge() + 8;
      fork
        change(change_edge, -SKEW, DONE, 10'd0);
        change(change_edge, -SKEW, FAIL, 10'd0);
        scan_status(change_edge + offset, status);
      join
      where = capture_name(offset);
      check_rules(where, status);
      expect_status(where, status, status_of(1'b0, 1'b1, 1'b0, MACRO_2));
      scan_status_now(status);
      expect_status("after the sweep", status, status_of(1'b0, 1'b1, 1'b0, MACRO_2));
    end
    end_case("copy kept after done falls with busy low");
  endtask

  // The next run starts: busy rises, and done and the fail bits fall in the same clk edge unless a core
  // reset cleared them before
  task automatic case_next_run(input string order, input bit done_high, input realtime busy_delay,
                               input realtime done_delay);
    logic [13:0] status;
    int change_edge;
    int busy_edge;
    string where;
    begin_case();
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      finished_run(MACRO_2);
      if (!done_high)
        settle_inputs(1'b0, 1'b0, 1'b0, '0);
      change_edge = last_edge() + 8;
      busy_edge = busy_delay < 0.0 ? change_edge : change_edge + 1;
      fork
        change(change_edge, busy_delay, BUSY, 10'd1);
        change(change_edge, done_delay, DONE, 10'd0);
        change(change_edge, done_delay, FAIL, 10'd0);
        scan_status(change_edge + offset, status);
      join
      where = capture_name(offset);
      check_rules(where, status);
      if (offset <= 0)
        expect_status(where, status, status_of(1'b0, 1'b1, 1'b0, MACRO_2));
      if (change_edge + offset >= busy_edge + 3)
        expect_status(where, status, status_of(1'b1, 1'b0, 1'b0, '0));
      scan_status_now(status);
      expect_status("after the sweep", status, status_of(1'b1, 1'b0, 1'b0, '0));
    end
    end_case($sformatf("copy cleared by the next run's busy, %s", order));
  endtask

  // trst_n clears the copy, and a done that is still high is not taken again
  task automatic case_tap_reset(input bit done_high);
    logic [13:0] status;
    begin_case();
    finished_run(MACRO_2);
    if (!done_high)
      settle_inputs(1'b0, 1'b0, 1'b0, '0);
    tap_reset();
    scan_status_now(status);
    expect_status("after trst_n", status, status_of(1'b0, 1'b0, 1'b0, '0));
    idle(10);
    scan_status_now(status);
    expect_status("ten edges later", status, status_of(1'b0, 1'b0, 1'b0, '0));
    if (done_high)
      end_case("copy cleared by trst_n, done high");
    else
      end_case("copy cleared by trst_n, done low");
  endtask

  // A refused start followed by an accepted one: refused falls and busy rises in one clk edge
  task automatic case_refused_busy(input string order, input realtime busy_delay, input realtime refused_delay);
    logic [13:0] status;
    int change_edge;
    int last_change_edge;
    string where;
    begin_case();
    tap_reset();
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      settle_inputs(1'b0, 1'b0, 1'b1, '0);
      change_edge = last_edge() + 8;
      last_change_edge = (busy_delay > 0.0 || refused_delay > 0.0) ? change_edge + 1 : change_edge;
      fork
        change(change_edge, busy_delay, BUSY, 10'd1);
        change(change_edge, refused_delay, REFUSED, 10'd0);
        scan_status(change_edge + offset, status);
      join
      where = capture_name(offset);
      check_rules(where, status);
      if (offset <= 0)
        expect_status(where, status, status_of(1'b0, 1'b0, 1'b1, '0));
      if (change_edge + offset >= last_change_edge + 2)
        expect_status(where, status, status_of(1'b1, 1'b0, 1'b0, '0));
      scan_status_now(status);
      expect_status("after the sweep", status, status_of(1'b1, 1'b0, 1'b0, '0));
    end
    end_case($sformatf("refused falls as busy rises, %s", order));
  endtask

  initial begin
    #2ms;
    $display("TAP STATUS FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    cases = 0;
    failed_cases = 0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    mbist_busy = 1'b0;
    mbist_done = 1'b0;
    mbist_refused = 1'b0;
    mbist_fail = '0;
    #25.0;
    begin_case();
    tap_reset();
    end_case("MBIST_STATUS selected after trst_n");

    case_run_end("done seen one tck edge before busy's fall", -SKEW, SKEW, MACRO_2);
    case_run_end("done seen one tck edge before busy's fall", -SKEW, SKEW, '0);
    case_run_end("busy's fall seen one tck edge before done", SKEW, -SKEW, MACRO_2);
    case_run_end("busy's fall seen one tck edge before done", SKEW, -SKEW, '0);
    case_run_end("both seen at one tck edge", -SKEW, -SKEW, MACRO_2);
    case_run_end("both seen at one tck edge", -SKEW, -SKEW, '0);
    case_copy_kept();
    case_next_run("busy seen one tck edge before done's fall", 1'b1, -SKEW, SKEW);
    case_next_run("done's fall seen one tck edge before busy", 1'b1, SKEW, -SKEW);
    case_next_run("done already low", 1'b0, -SKEW, -SKEW);
    case_tap_reset(1'b1);
    case_tap_reset(1'b0);
    case_refused_busy("busy seen one tck edge before refused's fall", -SKEW, SKEW);
    case_refused_busy("refused's fall seen one tck edge before busy", SKEW, -SKEW);
    case_refused_busy("both seen at one tck edge", -SKEW, -SKEW);

    if (failed_cases == 0) begin
      $display("TAP STATUS PASS, %0d cases", cases);
      $finish;
    end else begin
      $display("TAP STATUS FAIL, %0d of %0d cases failed", failed_cases, cases);
      $fatal(1, "tap status cases failed");
    end
  end

endmodule
