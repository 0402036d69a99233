// IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. The MBIST start bit is written
// at Update-DR and synchronized into the core by the sequencer. Busy, done and refused come back
// through synchronizers in tck, and the result of a finished run is copied so that it stays readable
// after the core reset that the run requires. Each event that the TAP acts on is the edge of one
// synchronized level: the copy is taken on the rise of done and cleared on the rise of busy, which a
// whole run separates, so the two crossings' delays never decide the result.
module hjp_tap
  import hjp_pkg::*;
(
  input  logic               tck,
  input  logic               trst_n,
  input  logic               tms,
  input  logic               tdi,
  output logic               tdo,

  output logic               mbist_start,
  input  logic               mbist_busy,
  input  logic               mbist_done,
  input  logic               mbist_refused,
  input  logic [MACROS-1:0]  mbist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE = 32'h04A5_0001;
  localparam int STATUS_W = 4 + MACROS;

  logic [3:0]           state;
  logic [3:0]           state_next;
  logic [3:0]           instruction;
  logic [3:0]           instruction_shift;
  logic [31:0]          data_shift;
  logic [STATUS_W-1:0]  status;

  logic                 busy_seen;
  logic                 done_seen;
  logic                 refused_seen;
  logic                 done_before;
  logic                 busy_before;
  logic                 result_done;
  logic [MACROS-1:0]    result_fail;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (~trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (~trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Status from the core domain
  hjp_sync busy_sync (
    .clk(tck),
    .d(mbist_busy),
    .q(busy_seen)
  );

  hjp_sync done_sync (
    .clk(tck),
    .d(mbist_done),
    .q(done_seen)
  );

  hjp_sync refused_sync (
    .clk(tck),
    .d(mbist_refused),
    .q(refused_seen)
  );

  // The fail vector is stable while done is set and is taken on the synchronized rise of done. The
  // copy is cleared on the synchronized rise of busy, the start of the next run. A done or busy that is
  // already set when trst_n asserts is not taken again.
  always_ff @(posedge tck or negedge trst_n) begin
    if (~trst_n) begin
      done_before <= 1'b1;
      busy_before <= 1'b1;
      result_done <= 1'b0;
      result_fail <= '0;
    end else begin
      done_before <= done_seen;
      busy_before <= busy_seen;
      if (done_seen & ~done_before) begin
        result_done <= 1'b1;
        result_fail <= mbist_fail;
      end else if (busy_seen & ~busy_before) begin
        result_done <= 1'b0;
        result_fail <= '0;
      end
    end
  end

  // Busy, done and refused cross apart, so in the edge or two after a run ends or starts one crossing
  // may show its change before another. The status masks the older level: a copied done hides busy,
  // which fell in the same core edge that raised done, and busy hides refused, which fell in the same
  // core edge that raised busy. A capture therefore never shows busy with done or with refused.
  assign status = {result_fail, |result_fail, refused_seen & ~busy_seen, result_done,
                   busy_seen & ~result_done};

  // Data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= IDCODE;
        IR_MBIST_CTRL: data_shift <= {31'd0, mbist_start};
        IR_MBIST_STATUS: data_shift <= {{(32 - STATUS_W){1'b0}}, status};
        default: data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= {tdi, data_shift[31:1]};
        IR_MBIST_CTRL: data_shift[0] <= tdi;
        IR_MBIST_STATUS: data_shift[STATUS_W-1:0] <= {tdi, data_shift[STATUS_W-1:1]};
        default: data_shift[0] <= tdi;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (~trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if ((state == UPDATE_DR) & (instruction == IR_MBIST_CTRL)) begin
      mbist_start <= data_shift[0];
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (~trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
