// Context state in flops. Each of the 512 contexts is free, waiting for its line, holding a parked
// line, or marked for refetch, and keeps a skip count and its batch epoch. The response pipeline reads
// a context with the registered tag and writes the outcome of the line two cycles later. One free tag
// per bank is found ahead of use. The eight long-chain reservations are a table of context numbers.
module hjp_alloc
  import hjp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // Response read, registered at the pipeline's second edge; the number also decoded, the high and
  // low octal digits together one-hot over 64 and the middle digit one-hot over 8
  input  logic [CTX_W-1:0]           read_context,
  input  logic [63:0]                read_outer,
  input  logic [7:0]                 read_middle,
  output logic                       read_waiting,
  output logic [HOP_W-1:0]           read_skip,
  output logic                       read_epoch,
  output logic                       read_reserved,

  // Outcome of a line
  input  logic                       update_valid,
  input  logic [CTX_W-1:0]           update_context,
  input  logic                       update_hop,
  input  logic                       update_retire,
  input  logic                       update_park,
  input  logic                       update_drop,
  input  logic [HOP_W-1:0]           update_skip,
  input  logic                       update_reserve,
  input  logic                       update_release,

  // Allocation, one per bank
  output logic [1:0]                 free_valid,
  output logic [1:0][CTX_W-2:0]      free_tag,
  input  logic [1:0]                 allocate,
  input  logic [1:0]                 allocate_epoch,

  // Refetch
  output logic [CONTEXTS-1:0]        refetch_marks,
  output logic [CONTEXTS-1:0]        refetch_long,
  output logic [CONTEXTS-1:0]        context_epoch,
  input  logic                       refetch_issue,
  input  logic [CTX_W-1:0]           refetch_context,
  input  logic                       book,
  input  logic [CTX_W-1:0]           book_context,

  // Outcome waiting to be written
  output logic                       pending_valid,
  output logic [CTX_W-1:0]           pending_context,

  output logic [3:0]                 reservations,
  output logic                       ev_long_chains,
  output logic                       all_free
);

  localparam int BANK_SIZE = CONTEXTS / 2;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] PARKED = 2'd2;
  localparam logic [1:0] REFETCH = 2'd3;

  logic [CONTEXTS-1:0][1:0]        state;
  logic [CONTEXTS-1:0][HOP_W-1:0]  skip;
  logic [CONTEXTS-1:0]             epoch;

  logic [CONTEXTS-1:0]             free;
  logic [CONTEXTS-1:0]             free_next;
  logic [63:0]                     octet_free;
  logic [CONTEXTS-1:0]             waiting;
  logic [1:0]                      update_code;
  logic [1:0]                      pending_code;
  logic                            pending_drop;
  logic [HOP_W-1:0]                pending_skip;

  // Context numbers split in three octal digits, each decoded once
  logic [7:0]                      pending_high;
  logic [7:0]                      pending_middle;
  logic [7:0]                      pending_low;
  logic [7:0]                      refetch_high;
  logic [7:0]                      refetch_middle;
  logic [7:0]                      refetch_low;
  logic [1:0][7:0]                 allocate_high;
  logic [1:0][7:0]                 allocate_middle;
  logic [1:0][7:0]                 allocate_low;
  logic [1:0][3:0]                 held_high;
  logic [CONTEXTS-1:0]             held_tag;
  logic [CONTEXTS-1:0][HOP_W+1:0]  entry_value;
  logic [63:0][HOP_W+1:0]          octet_value;
  logic [HOP_W+1:0]                read_value;

  // Reservations
  logic [RESERVATIONS-1:0]              holder_valid;
  logic [RESERVATIONS-1:0][CTX_W-1:0]   holder;
  logic [RESERVATIONS-1:0]              take_slot;
  logic [RESERVATIONS-1:0]              book_slot;
  logic [RESERVATIONS-1:0]              read_match;
  logic [RESERVATIONS-1:0]              release_match;
  logic                                 take;
  logic                                 long_chain_owed;

  function automatic logic [7:0] digit(logic [2:0] value, logic enable);
    return {7'd0, enable} << value;
  endfunction

  // Outcome encoding
  always_comb begin
    update_code = REFETCH;
    if (update_hop) begin
      update_code = WAITING;
    end else if (update_retire) begin
      update_code = FREE;
    end else if (update_park) begin
      update_code = PARKED;
    end
  end

  // The outcome reaches the 512 contexts one cycle after the decision, off the decision's path. The
  // response pipeline treats a line for the pending context as stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_context <= update_context;
    pending_code <= update_code;
    pending_drop <= update_drop;
    pending_skip <= update_skip;
  end

  // Decoders
  assign pending_high = digit(pending_context[8:6], pending_valid);
  assign pending_middle = digit(pending_context[5:3], 1'b1);
  assign pending_low = digit(pending_context[2:0], 1'b1);
  assign refetch_high = digit(refetch_context[8:6], refetch_issue);
  assign refetch_middle = digit(refetch_context[5:3], 1'b1);
  assign refetch_low = digit(refetch_context[2:0], 1'b1);

  for (genvar b = 0; b < 2; b++) begin : allocate_decode
    assign allocate_high[b] = digit({1'(b), free_tag[b][7:6]}, allocate[b]);
    assign allocate_middle[b] = digit(free_tag[b][5:3], 1'b1);
    assign allocate_low[b] = digit(free_tag[b][2:0], 1'b1);
    assign held_high[b] = 4'(digit({1'b0, free_tag[b][7:6]}, free_valid[b]));
  end

  // Per-context state. Skip count and epoch are written at allocation, so only the state is reset.
  for (genvar c = 0; c < CONTEXTS; c++) begin : entry
    localparam int BANK = c / BANK_SIZE;

    logic       update_hit;
    logic       allocate_hit;
    logic       refetch_hit;
    logic [1:0] state_next;

    assign update_hit = pending_high[c/64] & pending_middle[(c/8)%8] & pending_low[c%8];
    assign allocate_hit = allocate_high[BANK][c/64] & allocate_middle[BANK][(c/8)%8] & allocate_low[BANK][c%8];
    assign entry_value[c] = {waiting[c], epoch[c], skip[c]};
    assign held_tag[c] = held_high[BANK][(c/64)%4] & allocate_middle[BANK][(c/8)%8] & allocate_low[BANK][c%8];
    assign refetch_hit = refetch_high[c/64] & refetch_middle[(c/8)%8] & refetch_low[c%8];

    always_comb begin
      state_next = state[c];
      if (update_hit) begin
        state_next = pending_code;
      end else if (allocate_hit | refetch_hit) begin
        state_next = WAITING;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state[c] <= FREE;
      end else begin
        state[c] <= state_next;
      end
    end

    always_ff @(posedge clk) begin
      if (update_hit & pending_drop) begin
        skip[c] <= pending_skip;
      end else if (allocate_hit) begin
        skip[c] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_hit) begin
        epoch[c] <= allocate_epoch[BANK];
      end
    end

    assign free[c] = state[c] == FREE;
    assign free_next[c] = update_hit ? (pending_code == FREE) : (free[c] & ~allocate_hit);
    assign waiting[c] = state[c] == WAITING;
    assign refetch_long[c] = (state[c] == REFETCH) & (skip[c] == '1);
    assign refetch_marks[c] = state[c] == REFETCH;
  end

  // Response read, an AND-OR tree. Octet g = 8h + m of context 64h + 8m + l is selected by the outer
  // bit 8h + l and the middle bit m. Each select bit then drives 48 gate inputs, where the low digit
  // alone drove 384.

  always_comb begin
    octet_value = '0;
    read_value = '0;
    for (int h = 0; h < 8; h++) begin
      for (int m = 0; m < 8; m++) begin
        for (int l = 0; l < 8; l++) begin
          octet_value[8*h+m] = octet_value[8*h+m] | ({(HOP_W+2){read_outer[8*h+l]}} & entry_value[64*h+8*m+l]);
        end
      end
    end
    for (int g = 0; g < 64; g++) begin
      read_value = read_value | ({(HOP_W+2){read_middle[g%8]}} & octet_value[g]);
    end
  end

  always_ff @(posedge clk) begin
    {read_waiting, read_epoch, read_skip} <= read_value;
    read_reserved <= |read_match;
  end

  // Reservation table. A take fills the lowest free slot and a booking the highest, so both fit in
  // one cycle; a booking is allowed only while three slots are free.
  for (genvar h = 0; h < RESERVATIONS; h++) begin : holder_match
    assign read_match[h] = holder_valid[h] & (holder[h] == read_context);
    assign release_match[h] = holder_valid[h] & (holder[h] == update_context);
  end

  assign take = update_valid & update_reserve;

  always_comb begin
    take_slot = '0;
    book_slot = '0;
    for (int h = RESERVATIONS - 1; h >= 0; h--) begin
      if (~holder_valid[h]) begin
        take_slot = RESERVATIONS'(1) << h;
      end
    end
    for (int h = 0; h < RESERVATIONS; h++) begin
      if (~holder_valid[h]) begin
        book_slot = RESERVATIONS'(1) << h;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holder_valid <= '0;
    end else begin
      for (int h = 0; h < RESERVATIONS; h++) begin
        if ((take & take_slot[h]) | (book & book_slot[h])) begin
          holder_valid[h] <= 1'b1;
        end else if (update_release & release_match[h]) begin
          holder_valid[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < RESERVATIONS; h++) begin
      if (take & take_slot[h]) begin
        holder[h] <= update_context;
      end else if (book & book_slot[h]) begin
        holder[h] <= book_context;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reservations <= '0;
    end else begin
      reservations <= reservations + 4'(take) + 4'(book) - 4'(update_release);
    end
  end

  // A take and a booking in one cycle count over two cycles. A booking is at least five cycles from
  // the next, so one owed count is enough.
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_long_chains <= 1'b0;
      long_chain_owed <= 1'b0;
    end else begin
      ev_long_chains <= take | book | long_chain_owed;
      long_chain_owed <= (take & book) | (long_chain_owed & (take | book));
    end
  end

  // Prefetched free tag per bank. The held tag is masked from the search, so the tag found next is
  // never the one being allocated at this edge.
  for (genvar b = 0; b < 2; b++) begin : bank
    logic [BANK_SIZE-1:0]  candidates;
    logic                  found;
    logic [CTX_W-2:0]      index;

    assign candidates = free[b*BANK_SIZE +: BANK_SIZE] & ~held_tag[b*BANK_SIZE +: BANK_SIZE];

    hjp_find_first #(
      .WIDTH(BANK_SIZE)
    ) search (
      .bits(candidates),
      .found(found),
      .index(index)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        free_valid[b] <= 1'b0;
      end else if (allocate[b] | ~free_valid[b]) begin
        free_valid[b] <= found;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        free_tag[b] <= '0;
      end else if (allocate[b] | ~free_valid[b]) begin
        free_tag[b] <= index;
      end
    end
  end

  // Free octets, registered from the next state. all_free then ANDs 64 flags rather than 512 and
  // still follows the state exactly. The refetch issue, which comes late from the arbiter, is left
  // out, because it only ever reaches a context marked for refetch and never changes a free bit.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 64; g++) begin
      if (reset) begin
        octet_free[g] <= 1'b1;
      end else begin
        octet_free[g] <= &free_next[8*g +: 8];
      end
    end
  end

  assign context_epoch = epoch;
  assign all_free = &octet_free;

endmodule
