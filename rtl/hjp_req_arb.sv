// Read-request arbiter. Chain hops wait in a four-entry queue that the response pipeline writes at
// its decision edge; the arbiter takes a hop first, then a refetch, then the lane queues in round
// robin. Requests leave through an output register with two skid entries behind it. req_ready
// arrives late in the cycle, so the arbiter admits a request whenever one of the three places is
// free by the registered count and req_ready only steers the shift of those places.
module hjp_req_arb
  import hjp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       port_open,
  input  logic                       issue_enable,

  // Hops from the response pipeline
  input  logic                       hop_push,
  input  logic [63:0]                hop_word,
  output logic [2:0]                 hop_count,

  // Refetch
  input  logic                       refetch_valid,
  input  logic [63:0]                refetch_word,
  output logic                       refetch_taken,

  // Lane queues
  input  logic [LANES-1:0]           queue_valid,
  input  logic [LANES-1:0][63:0]     queue_word,
  output logic [LANES-1:0]           queue_taken,

  // Port
  output logic                       req_valid,
  output logic [63:0]                req_data,
  input  logic                       req_ready,

  output logic                       ev_hops,
  output logic                       ev_refetches,
  output logic                       idle
);

  localparam int PLACES = 3;

  localparam logic [1:0] KIND_PROBE = 2'd0;
  localparam logic [1:0] KIND_HOP = 2'd1;
  localparam logic [1:0] KIND_REFETCH = 2'd2;

  // Hop queue
  logic [HOP_QUEUE_DEPTH-1:0][63:0]  hop_entry;
  logic [1:0]                        hop_write;
  logic [1:0]                        hop_read;
  logic                              hop_taken;

  // Selection
  logic                              admit;
  logic                              take;
  logic [63:0]                       take_word;
  logic [1:0]                        take_kind;
  logic                              lane_valid;
  logic [63:0]                       lane_word;
  logic                              lane_taken;

  // Output register and skid, place 0 drives the port
  logic [PLACES-1:0][63:0]           place_word;
  logic [PLACES-1:0][1:0]            place_kind;
  logic [1:0]                        used;
  logic                              fire;
  logic [1:0]                        kept;

  // Hop queue. The free entry at the write pointer takes the word in every cycle and only the
  // pointer waits for the late push.
  always_ff @(posedge clk) begin
    if (hop_count != 3'(HOP_QUEUE_DEPTH)) begin
      hop_entry[hop_write] <= hop_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hop_write <= 2'd0;
      hop_read <= 2'd0;
      hop_count <= 3'd0;
    end else begin
      hop_write <= hop_write + 2'(hop_push);
      hop_read <= hop_read + 2'(hop_taken);
      hop_count <= hop_count + 3'(hop_push) - 3'(hop_taken);
    end
  end

  // Priority: hop, refetch, lanes
  assign admit = issue_enable & (used != 2'(PLACES));
  assign hop_taken = admit & (hop_count != 3'd0);
  assign refetch_taken = admit & (hop_count == 3'd0) & refetch_valid;

  always_comb begin
    take = hop_taken | refetch_taken;
    take_word = hop_entry[hop_read];
    take_kind = KIND_HOP;
    if (refetch_taken) begin
      take_word = refetch_word;
      take_kind = KIND_REFETCH;
    end else if (~hop_taken) begin
      take = admit & lane_valid;
      take_word = lane_word;
      take_kind = KIND_PROBE;
    end
  end

  assign lane_taken = admit & (hop_count == 3'd0) & ~refetch_valid & lane_valid;

  // Lane round robin
  if (LANES == 2) begin : two_lanes
    logic select;
    logic turn;

    assign select = turn ? queue_valid[1] : ~queue_valid[0];
    assign lane_valid = |queue_valid;
    assign lane_word = queue_word[select];
    assign queue_taken[0] = lane_taken & ~select;
    assign queue_taken[1] = lane_taken & select;

    always_ff @(posedge clk) begin
      if (reset) begin
        turn <= 1'b0;
      end else if (lane_taken) begin
        turn <= ~select;
      end
    end
  end else begin : one_lane
    assign lane_valid = queue_valid[0];
    assign lane_word = queue_word[0];
    assign queue_taken[0] = lane_taken;
  end

  // Output places
  assign fire = (used != 2'd0) & port_open & req_ready;
  assign kept = used - 2'(fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= 2'd0;
    end else begin
      used <= kept + 2'(take);
    end
  end

  // The first free place takes the chosen word in every cycle, whether or not it is admitted, so the
  // admission reaches only the count and the pops
  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      if (kept == 2'(p)) begin
        place_word[p] <= take_word;
        place_kind[p] <= take_kind;
      end else if (fire & (p < PLACES - 1)) begin
        place_word[p] <= place_word[(p + 1) % PLACES];
        place_kind[p] <= place_kind[(p + 1) % PLACES];
      end
    end
  end

  assign req_valid = used != 2'd0;
  assign req_data = place_word[0];

  // Events at the port handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_hops <= 1'b0;
      ev_refetches <= 1'b0;
    end else begin
      ev_hops <= fire & (place_kind[0] == KIND_HOP);
      ev_refetches <= fire & (place_kind[0] == KIND_REFETCH);
    end
  end

  assign idle = (used == 2'd0) & (hop_count == 3'd0);

endmodule
