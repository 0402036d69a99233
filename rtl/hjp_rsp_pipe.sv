// Response pipeline. A line is registered at the port (edge 1); its context word is read from the
// bank and its state from flops with the registered tag (edge 2); the probe key is compared with the
// four slots and the line's outcome is registered at edge 3: complete (pairs to the packer, hop to the
// hop queue or retire), park, drop for refetch, or stale. In cycles without an arriving line a parked
// line takes the same decision from its stored match mask, so it needs no context read.
module hjp_rsp_pipe
  import hjp_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // Port
  input  logic                          rsp_valid,
  input  logic [TAG_W-1:0]              rsp_tag,
  input  logic [439:0]                  rsp_data,

  input  logic                          running,
  output logic                          window,

  // Context read at edge 2
  output logic [1:0]                    context_banks,
  output logic [CTX_W-1:0]              context_number,
  output logic [63:0]                   context_outer,
  output logic [7:0]                    context_middle,
  input  logic [95:0]                   context_word,
  input  logic                          read_waiting,
  input  logic [HOP_W-1:0]              read_skip,
  input  logic                          read_epoch,
  input  logic                          read_reserved,
  input  logic                          pending_valid,
  input  logic [CTX_W-1:0]              pending_context,

  // Outcome
  output logic                          update_valid,
  output logic [CTX_W-1:0]              update_context,
  output logic                          update_hop,
  output logic                          update_retire,
  output logic                          update_park,
  output logic                          update_drop,
  output logic [HOP_W-1:0]              update_skip,
  output logic                          update_reserve,
  output logic                          update_release,

  input  logic [3:0]                    reservations,
  input  logic                          refetch_book,
  output logic                          reservation_open,
  output logic                          reservation_open_next,
  output logic                          retire,
  output logic                          retire_epoch,

  // Hop queue
  input  logic [2:0]                    hop_count,
  output logic                          hop_push,
  output logic [63:0]                   hop_word,

  // Parking
  output logic                          park_write,
  output logic [511:0]                  park_line,
  output logic                          park_epoch,
  output logic                          park_reserved,
  output logic                          park_read_allow,
  input  logic                          parked_valid,
  // Bits above the parked outcome are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]                  parked_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          parked_epoch,
  input  logic                          parked_reserved,
  output logic                          park_release,

  // Packer and staging
  input  logic                          out_epoch,
  input  logic [1:0][1:0]               fill,
  input  logic                          output_credit,
  input  logic                          stage_room,
  input  logic                          stage_has_next,
  output logic                          pack_valid,
  output logic                          pack_epoch,
  output logic [3:0]                    pack_mask,
  output logic [3:0][ROW_W-1:0]         pack_build,
  output logic [ROW_W-1:0]              pack_probe,
  output logic                          pack_direct,
  output logic                          direct_possible,

  output logic                          ev_lines,
  output logic                          ev_stale,
  output logic                          ev_drops,
  output logic                          idle
);

  // Parked line: the line's own bits, then its outcome in the ignored bits
  localparam int META_MASK = 440;
  localparam int META_PROBE = 444;
  localparam int META_TAG = 476;
  localparam int META_END = META_TAG + TAG_W;

  localparam logic [HOP_W-1:0] LAST_HOP = '1;

  // Edge 1
  logic                    arrive_valid;
  logic [TAG_W-1:0]        arrive_tag;
  logic [439:0]            arrive_data;
  logic [11:0]             window_count;

  // Edge 2
  logic                    fresh_valid;
  logic [TAG_W-1:0]        fresh_tag;
  logic [439:0]            fresh_data;
  logic                    fresh_late;
  logic                    fresh_stale;
  logic                    fresh_live;
  logic                    repeat_context;

  // Decision
  logic [3:0]              key_match;
  logic                    suppress;
  logic [3:0]              fresh_mask;
  logic [3:0][ROW_W-1:0]   fresh_build;
  logic [3:0][ROW_W-1:0]   parked_build;
  logic [LINE_W:0]         next;
  logic [TAG_W-1:0]        tag;
  logic [HOP_W-1:0]        hop;
  logic                    epoch;
  logic                    reserved_before;
  logic [ROW_W-1:0]        probe;
  logic [3:0]              mask;
  logic                    beat_possible;
  logic                    is_out;
  logic                    direct;
  logic                    hop_room;
  logic                    next_valid;
  logic                    fresh_out;
  logic [3:0]              fresh_open;
  logic                    fresh_beat;
  logic                    fresh_place;
  logic                    fresh_next;
  logic                    fresh_hop_ok;
  logic                    fresh_complete;
  logic                    parked_out;
  logic [3:0]              parked_mask;
  logic                    parked_beat;
  logic                    parked_place;
  logic                    parked_complete;
  logic [6:0]              park_budget;
  logic                    budget_down;
  logic                    budget_up;
  logic                    ordinary_room;
  logic                    reservations_full;
  logic                    long_line;
  logic                    take;
  logic                    long_drop;
  logic                    reserved_now;
  logic                    admissible;
  logic                    complete;
  logic                    park;
  logic                    drop;

  // Edge 1: port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= rsp_valid;
    end
  end

  // Bank of the arriving line, one flop per bank, so that the bank port and the allocation that
  // waits for it start from a register
  always_ff @(posedge clk) begin
    if (reset) begin
      context_banks <= 2'b00;
    end else begin
      context_banks <= {rsp_valid & rsp_tag[CTX_W-1], rsp_valid & ~rsp_tag[CTX_W-1]};
    end
  end

  // The context number is also registered decoded for the select over the 512 contexts' state: the
  // high and low octal digits together one-hot over 64, the middle digit one-hot over 8
  always_ff @(posedge clk) begin
    arrive_tag <= rsp_tag;
    arrive_data <= rsp_data;
    context_outer <= 64'd1 << {rsp_tag[8:6], rsp_tag[2:0]};
    context_middle <= 8'd1 << rsp_tag[5:3];
  end

  // Lines of requests issued before a core reset may still arrive after it
  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= '0;
      window <= 1'b1;
    end else if (window) begin
      window_count <= window_count + 1'b1;
      window <= window_count != 12'(STALE_WINDOW - 1);
    end
  end

  assign context_number = arrive_tag[CTX_W-1:0];

  // Edge 2. A second line for a context decided in this cycle or the one before would read its state
  // before the outcome is written, so it is stale by forwarding.
  assign fresh_stale = ~read_waiting | fresh_late;
  assign fresh_live = fresh_valid & ~fresh_stale;
  assign repeat_context = (fresh_live & (arrive_tag[CTX_W-1:0] == fresh_tag[CTX_W-1:0]))
                        | (pending_valid & (arrive_tag[CTX_W-1:0] == pending_context));

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    fresh_tag <= arrive_tag;
    fresh_data <= arrive_data;
    fresh_late <= window | running | repeat_context;
  end

  // Compare and suppression
  for (genvar s = 0; s < 4; s++) begin : slot
    assign key_match[s] = fresh_data[96*s +: KEY_W] == context_word[KEY_W-1:0];
    assign fresh_build[s] = fresh_data[96*s+KEY_W +: ROW_W];
    assign parked_build[s] = parked_line[96*s+KEY_W +: ROW_W];
  end

  assign suppress = fresh_tag[TAG_W-1:CTX_W] < read_skip;
  assign fresh_mask = fresh_data[439:436] & key_match & {4{~suppress}};

  // Arriving line, else parked line
  assign pack_build = fresh_valid ? fresh_build : parked_build;
  assign next = fresh_valid ? fresh_data[384 +: LINE_W+1] : parked_line[384 +: LINE_W+1];
  assign tag = fresh_valid ? fresh_tag : parked_line[META_TAG +: TAG_W];
  assign epoch = fresh_valid ? read_epoch : parked_epoch;
  assign reserved_before = fresh_valid ? read_reserved : parked_reserved;
  assign probe = fresh_valid ? context_word[KEY_W +: ROW_W] : parked_line[META_PROBE +: ROW_W];
  assign mask = fresh_valid ? fresh_mask : parked_mask;
  assign hop = tag[TAG_W-1:CTX_W];

  // Pairs. A full beat leaves when the epoch's held pairs and the line's reach four. The outcome is
  // decided on the valid slots that are not suppressed, before the compare ends: a line that might
  // fill a beat completes only if a beat would have a place. The match mask itself goes only to the
  // packer and into a parked line. An arriving line and a parked line are decided apart, so that
  // parking's read data never reaches the park and drop logic.
  assign is_out = epoch == out_epoch;
  assign direct = is_out & output_credit;
  assign hop_room = hop_count != 3'(HOP_QUEUE_DEPTH);

  // Arriving line
  assign fresh_out = read_epoch == out_epoch;
  assign fresh_open = fresh_data[439:436] & {4{~suppress}};
  assign fresh_beat = four_with(fresh_open, fill[read_epoch]);
  assign fresh_place = (fresh_out & output_credit) | (stage_room & ~(fresh_out & stage_has_next));
  assign fresh_next = fresh_data[435];
  assign fresh_hop_ok = ~fresh_next | hop_room;

  // Long chains: past hop index 15 a line must never be dropped. A line of the next batch leaves
  // three reservations to the batch at the output (see hjp_refetch).
  assign ordinary_room = park_budget != '0;
  assign long_line = fresh_live & (fresh_tag[TAG_W-1:CTX_W] == LAST_HOP) & fresh_next & ~read_reserved;
  assign take = long_line & ordinary_room
              & (fresh_out ? ~reservations_full : (reservations < 4'(RESERVATIONS - 3)));
  assign long_drop = long_line & ~take;
  assign reserved_now = read_reserved | take;

  assign fresh_complete = fresh_live & fresh_hop_ok & ~long_drop & (~fresh_beat | fresh_place);
  assign admissible = reserved_now | (fresh_out & ordinary_room);
  assign park = fresh_live & ~fresh_complete & ~long_drop & admissible;
  assign drop = fresh_live & ~fresh_complete & ~park;

  // Parked line
  assign parked_out = parked_epoch == out_epoch;
  assign parked_mask = parked_line[META_MASK +: 4];
  assign parked_beat = four_with(parked_mask, fill[parked_epoch]);
  assign parked_place = (parked_out & output_credit) | (stage_room & ~(parked_out & stage_has_next));
  assign parked_complete = parked_valid & (~parked_line[435] | hop_room) & (~parked_beat | parked_place);

  assign complete = fresh_complete | parked_complete;
  assign next_valid = next[LINE_W];
  assign beat_possible = fresh_valid ? fresh_beat : parked_beat;

  assign update_valid = complete | park | drop;
  assign update_context = tag[CTX_W-1:0];
  assign update_hop = complete & next_valid;
  assign update_retire = complete & ~next_valid;
  assign update_park = park;
  assign update_drop = drop;
  assign update_skip = (hop > read_skip) ? hop : read_skip;
  assign update_reserve = take;
  assign update_release = update_retire & reserved_before;

  assign retire = update_retire;
  assign retire_epoch = epoch;

  assign hop_push = update_hop;
  assign hop_word = {(hop == LAST_HOP) ? LAST_HOP : hop + 1'b1, tag[CTX_W-1:0], next[LINE_W-1:0]};

  assign pack_valid = complete & (mask != 4'd0);
  assign pack_epoch = epoch;
  assign pack_mask = mask;
  assign pack_probe = probe;
  assign pack_direct = direct;
  assign direct_possible = (fresh_live | parked_valid) & direct & beat_possible;

  // Parking
  assign park_write = park;
  assign park_line = {(512 - META_END)'(0), fresh_tag, probe, fresh_mask, fresh_data};
  assign park_epoch = epoch;
  assign park_reserved = reserved_now;
  assign park_read_allow = ~arrive_valid & ~park;
  assign park_release = parked_complete;

  assign reservations_full = reservations == 4'(RESERVATIONS);

  // Parking entries left for ordinary lines: 64 less the lines parked without a reservation and the
  // reservations taken. A decision moves it by at most one and a booking takes one more.
  assign budget_down = (park & ~reserved_now) | take;
  assign budget_up = update_release | (parked_complete & ~parked_reserved);

  always_ff @(posedge clk) begin
    if (reset) begin
      park_budget <= 7'(PARK_DEPTH);
    end else begin
      park_budget <= park_budget + 7'(budget_up) - 7'(budget_down) - 7'(refetch_book);
    end
  end

  // A refetch may book a reservation ahead of its walk. The permission is registered, so it keeps a
  // margin of three: a line decided in each of the next two cycles and the booking itself.
  always_ff @(posedge clk) begin
    if (reset) begin
      reservation_open <= 1'b0;
      reservation_open_next <= 1'b0;
    end else begin
      reservation_open <= (reservations < 4'(RESERVATIONS - 2)) & (park_budget > 7'd3);
      reservation_open_next <= (reservations < 4'(RESERVATIONS - 5)) & (park_budget > 7'd3);
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_lines <= 1'b0;
      ev_stale <= 1'b0;
      ev_drops <= 1'b0;
    end else begin
      ev_lines <= arrive_valid;
      ev_stale <= fresh_valid & fresh_stale;
      ev_drops <= drop;
    end
  end

  assign idle = ~arrive_valid & ~fresh_valid;

  // Four or more of the slots and the held pairs together
  function automatic logic four_with(logic [3:0] slots, logic [1:0] pairs_held);
    logic two;
    logic three;

    two = (slots[0] & slots[1]) | (slots[0] & slots[2]) | (slots[0] & slots[3])
        | (slots[1] & slots[2]) | (slots[1] & slots[3]) | (slots[2] & slots[3]);
    three = (slots[0] & slots[1] & slots[2]) | (slots[0] & slots[1] & slots[3])
          | (slots[0] & slots[2] & slots[3]) | (slots[1] & slots[2] & slots[3]);
    case (pairs_held)
      2'd0: return &slots;
      2'd1: return three;
      2'd2: return two;
      default: return |slots;
    endcase
  endfunction

endmodule
