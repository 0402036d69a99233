// Four-phase bridge from the register port to the core. The register side captures the access and
// raises a request level, which the core side synchronizes, performs once and answers with an
// acknowledge level. The register side takes the synchronized answer as the access's completion: it
// raises reg_ack, which stays high until reg_req falls, and lowers the request, so the core never
// performs that access again; both levels return to zero before a new access starts. Address, data and
// read data sit in unreset registers that are stable while the levels cross, so only the levels are
// synchronized. The core side copies the held access into its own registers as it starts the access,
// so the crossing ends at those registers. The core performs nothing while its ports are closed, so an
// access that meets a core reset is held without reg_ack and performed after it. An answer that the
// register side sees before the core reset clears it acknowledges the access; one that the reset clears
// first leaves the request up, and the access is performed again after the reset, whose register values
// it then sees, with one reg_ack.
module hjp_reg_bridge (
  input  logic         reg_clk,
  input  logic         reg_reset,
  input  logic         reg_port_open,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk,
  input  logic         reset,
  input  logic         core_open,
  output logic         acc_valid,
  output logic         acc_we,
  output logic [15:0]  acc_addr,
  output logic [31:0]  acc_wdata,
  input  logic         acc_done,
  input  logic [31:0]  acc_rdata
);

  // Register side
  logic         request;
  logic         acknowledged;
  logic         answer_seen;
  logic         complete;
  logic         start;
  logic         held_we;
  logic [15:0]  held_addr;
  logic [31:0]  held_wdata;

  // Core side
  logic         request_seen;
  logic         answer;
  logic         busy;
  logic         perform;
  logic [31:0]  answer_data;

  hjp_sync request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  hjp_sync answer_sync (
    .clk(reg_clk),
    .d(answer),
    .q(answer_seen)
  );

  // A new access waits until the previous answer has cleared
  assign start = reg_req & ~request & ~acknowledged & ~answer_seen & reg_port_open;

  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // The answer to the request completes the access
  assign complete = request & answer_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      if (complete) begin
        acknowledged <= 1'b1;
      end else if (~reg_req) begin
        acknowledged <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (complete) begin
      reg_rdata <= answer_data;
    end
  end

  assign reg_ack = acknowledged & reg_port_open;

  // Core side
  assign perform = request_seen & ~answer & ~busy & core_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
      busy <= 1'b0;
      answer <= 1'b0;
    end else begin
      acc_valid <= perform;
      if (perform) begin
        busy <= 1'b1;
      end else if (acc_done) begin
        busy <= 1'b0;
      end
      if (acc_done) begin
        answer <= 1'b1;
      end else if (~request_seen) begin
        answer <= 1'b0;
      end
    end
  end

  // Held access into the core domain
  always_ff @(posedge clk) begin
    if (perform) begin
      acc_we <= held_we;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      answer_data <= acc_rdata;
    end
  end

endmodule
