// Reset windows, closed ports, register handshake and batch order at the pins
module hjp_tb_monitor
  import hjp_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic s_axis_tlast,
  input logic req_valid,
  input logic m_axis_tvalid,
  input logic m_axis_tready,
  input logic m_axis_tlast,
  input logic reg_clk,
  input logic reg_rst_n,
  input logic reg_req,
  input logic reg_ack
);

  int low_run;
  int high_run;
  int last_low;
  bit core_closed;
  bit core_deep;
  realtime closed_at;
  int ends_in;
  int ends_out;

  int reg_low_run;
  int reg_high_run;
  int reg_last_low;
  bit reg_armed;
  bit reg_closed;
  logic previous_ack;
  logic previous_req;
  int reg_quiet;
  int reg_acks;

  initial begin
    low_run = 0;
    high_run = 0;
    last_low = 0;
    core_closed = 1'b0;
    core_deep = 1'b0;
    closed_at = 0.0;
    ends_in = 0;
    ends_out = 0;
    reg_low_run = 0;
    reg_high_run = 0;
    reg_last_low = 0;
    reg_armed = 1'b0;
    reg_closed = 1'b0;
    previous_ack = 1'b0;
    previous_req = 1'b0;
    reg_quiet = 0;
    reg_acks = 0;
  end

  // Core domain: closed for every edge from N+3 to R+3
  always @(posedge clk) begin
    bit ingest_beat;
    bit output_end;

    if (!rst_n) begin
      low_run++;
      high_run = 0;
    end else begin
      if (low_run > 0)
        last_low = low_run;
      low_run = 0;
      high_run++;
    end
    core_closed = (low_run >= 4) || (rst_n && high_run <= 4 && last_low >= 4);
    if (low_run == 4)
      closed_at = $realtime;

    // An access performed just before the reset may still see reg_ack for three reg_clk cycles
    core_deep = (low_run >= 5 && $realtime > closed_at + 12.0) || (rst_n && high_run <= 2 && last_low >= 4);

    if (low_run == 4) begin
      armed = 1'b1;
      core_resets++;
      forget_traffic();
      ingest_allowed = 1'b0;
      ends_in = 0;
      ends_out = 0;
    end
    if (rst_n && high_run == 1 && last_low >= 4) begin
      release_edge = cycle;
      stale_until = cycle + STALE_CYCLES;
    end

    if (armed && core_closed) begin
      if (s_axis_tready)
        fail("s_axis_tready is high while the core is in reset");
      if (req_valid)
        fail("req_valid is high while the core is in reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid is high while the core is in reset");
    end

    ingest_beat = s_axis_tvalid && s_axis_tready;
    output_end = m_axis_tvalid && m_axis_tready && m_axis_tlast;
    if (armed && !core_closed && ingest_beat) begin
      if (!ingest_allowed)
        fail("ingest took a beat while CTRL.enable was clear or STATUS.needs_reset was set");
      if (ends_in - ends_out - int'(output_end) >= 2)
        fail("ingest took a beat after a second tlast, before the first batch's last beat left");
    end
    if (ingest_beat && s_axis_tlast)
      ends_in++;
    if (output_end)
      ends_out++;
  end

  // Register domain
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_run++;
      reg_high_run = 0;
    end else begin
      if (reg_low_run > 0)
        reg_last_low = reg_low_run;
      reg_low_run = 0;
      reg_high_run++;
    end
    if (reg_low_run == 4)
      reg_armed = 1'b1;
    reg_closed = (reg_low_run >= 4) || (reg_rst_n && reg_high_run <= 4 && reg_last_low >= 4);

    // A register-port reset may withdraw an acknowledge, and it may rise for an access that the
    // initiator abandoned when its own reset asserted, before the port closes. A core reset does
    // neither.
    if (!reg_rst_n)
      reg_quiet = 8;
    else if (reg_quiet > 0)
      reg_quiet--;

    if (reg_armed && armed) begin
      if (reg_closed && reg_ack)
        fail("reg_ack is high while the register port is in reset");
      if (reg_ack && !previous_ack && core_deep)
        fail("reg_ack rose during a core reset");
      if (reg_ack && !previous_ack && !previous_req && reg_low_run == 0)
        fail("reg_ack rose without reg_req");
      if (!reg_ack && previous_ack && previous_req && reg_quiet == 0)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && !previous_ack && previous_req && reg_acks > 0 && reg_quiet == 0)
        fail("a second reg_ack for one request");
    end
    if (reg_req && !previous_req)
      reg_acks = 0;
    else if (reg_ack && !previous_ack)
      reg_acks++;
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

endmodule
