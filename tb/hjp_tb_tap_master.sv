// IEEE 1149.1 controller: drives TMS and TDI on the falling edge, samples TDO on the rising edge
module hjp_tb_tap_master
  import hjp_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  bit tap_armed;
  bit abort;
  longint capture_cycle;
  longint update_cycle;

  initial begin
    state = RESET;
    tap_armed = 1'b0;
    abort = 1'b0;
    capture_cycle = 0;
    update_cycle = 0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      RESET: return mode ? RESET : IDLE;
      IDLE: return mode ? SELECT_DR : IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : IDLE;
      SELECT_IR: return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  // State tracking and the TDO rules
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
      tap_armed <= 1'b1;
    end else begin
      if (tap_armed && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b outside Shift-DR and Shift-IR", tdo));
      if (state == CAPTURE_DR)
        capture_cycle <= cycle;
      if (next_state(state, tms) == UPDATE_DR)
        update_cycle <= cycle;
      state <= next_state(state, tms);
    end
  end

  always @(tdo) begin
    if (tap_armed && trst_n && tck)
      fail("tdo changed while tck was high");
  end

  always @(negedge tck) begin
    if (random_inputs) begin
      tms <= 1'(rand32());
      tdi <= 1'(rand32());
    end
  end

  task automatic step(input logic mode, input logic data);
    if (abort)
      return;
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
  endtask

  task automatic idle(input int count);
    repeat (count)
      step(1'b0, 1'b0);
  endtask

  task automatic reset_by_tms();
    repeat (5)
      step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    captured = '0;
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (abort)
        return;
      @(negedge tck);
      tms <= (i == 3);
      tdi <= code[i];
      @(posedge tck);
      captured[i] = tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    captured = '0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      if (abort)
        return;
      @(negedge tck);
      tms <= (i == length - 1);
      tdi <= data[i];
      @(posedge tck);
      captured[i] = tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // As scan_ir and scan_dr, but through Pause: before the first bit of a DR scan, and after the
  // second bit of an IR scan
  task automatic scan_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    captured = '0;
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (abort)
        return;
      @(negedge tck);
      tms <= (i == 1 || i == 3);
      tdi <= code[i];
      @(posedge tck);
      captured[i] = tdo;
      if (i == 1) begin
        step(1'b0, 1'b0);
        step(1'b0, 1'b0);
        step(1'b1, 1'b0);
        step(1'b0, 1'b0);
      end
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic scan_dr_paused(input int length, input logic [63:0] data, output logic [63:0] captured);
    captured = '0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      if (abort)
        return;
      @(negedge tck);
      tms <= (i == length - 1);
      tdi <= data[i];
      @(posedge tck);
      captured[i] = tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

endmodule
