module hjp
  import hjp_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Response from NIC
  input  logic         rsp_valid,
  input  logic [12:0]  rsp_tag,
  // Bits [511:440] of a line are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Read request to NIC
  output logic         req_valid,
  output logic [63:0]  req_data,
  input  logic         req_ready,

  // Key ingest
  input  logic         s_axis_tvalid,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Match out
  output logic         m_axis_tvalid,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Scan
  // Scan enable and chains are connected by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets and port gates
  logic                              reset;
  logic                              port_open;
  logic                              reg_reset;
  logic                              reg_port_open;

  // Registers
  logic                              acc_valid;
  logic                              acc_we;
  logic [15:0]                       acc_addr;
  logic [31:0]                       acc_wdata;
  logic                              acc_done;
  logic [31:0]                       acc_rdata;
  logic                              cfg_enable;
  logic [LINE_W-1:0]                 cfg_base;
  logic [31:0]                       cfg_mask;
  logic [5:0]                        cfg_shift;
  logic [63:0]                       cfg_mult;
  logic                              needs_reset;
  logic                              idle;

  // MBIST
  logic                              tap_start;
  logic                              running;
  logic                              set_needs_reset;
  logic                              mbist_busy;
  logic                              mbist_done;
  logic                              mbist_refused;
  logic [MACROS-1:0]                 mbist_result;
  mbist_bus_t                        mbist;
  logic [MACROS-1:0]                 macro_fail;

  // Ingest and lanes
  logic                              accept;
  logic                              batch_closed;
  logic [LANES-1:0]                  tuple_valid;
  logic [LANES-1:0]                  tuple_ready;
  logic [LANES-1:0]                  tuple_present;
  logic [LANES-1:0]                  tuple_last;
  logic [LANES-1:0]                  tuple_epoch;
  logic [LANES-1:0][KEY_W-1:0]       tuple_key;
  logic [LANES-1:0][ROW_W-1:0]       tuple_rowid;
  logic [LANES-1:0]                  token_valid;
  logic [LANES-1:0]                  token_ready;
  logic [LANES-1:0]                  token_present;
  logic [LANES-1:0]                  token_last;
  logic [LANES-1:0]                  token_epoch;
  logic [LANES-1:0][KEY_W-1:0]       token_key;
  logic [LANES-1:0][ROW_W-1:0]       token_rowid;
  logic [LANES-1:0][BUCKET_W-1:0]    token_bucket;
  logic [LANES-1:0][LINE_W-1:0]      token_line;
  logic [LANES-1:0]                  token_taken;
  logic [LANES-1:0]                  token_started;

  // Contexts
  logic [1:0]                        bank_busy;
  logic [1:0]                        free_valid;
  logic [1:0][CTX_W-2:0]             free_tag;
  logic [1:0]                        allocate;
  logic [1:0]                        allocate_epoch;
  logic [1:0][127:0]                 context_write;
  logic [95:0]                       response_word;
  logic [BUCKET_W-1:0]               refetch_bucket;
  logic                              read_waiting;
  logic [HOP_W-1:0]                  read_skip;
  logic                              read_epoch;
  logic                              read_reserved;
  logic                              update_valid;
  logic [CTX_W-1:0]                  update_context;
  logic                              update_hop;
  logic                              update_retire;
  logic                              update_park;
  logic                              update_drop;
  logic [HOP_W-1:0]                  update_skip;
  logic                              update_reserve;
  logic                              update_release;
  logic [CONTEXTS-1:0]               refetch_marks;
  logic [CONTEXTS-1:0]               refetch_long;
  logic                              reservation_open;
  logic                              reservation_open_next;
  logic [CONTEXTS-1:0]               context_epoch;
  logic                              refetch_book;
  logic [CTX_W-1:0]                  book_context;
  logic [3:0]                        reservations;
  logic                              pending_valid;
  logic [CTX_W-1:0]                  pending_context;
  logic                              all_free;

  // Requests
  logic [LANES-1:0]                  push_valid;
  logic [LANES-1:0]                  push_ready;
  logic [LANES-1:0][63:0]            push_data;
  logic [LANES-1:0]                  queue_valid;
  logic [LANES-1:0]                  queue_taken;
  logic [LANES-1:0][63:0]            queue_word;
  logic [LANES-1:0]                  queue_empty;
  logic                              issue_enable;
  logic                              request_valid;
  logic [2:0]                        hop_count;
  logic                              hop_push;
  logic [63:0]                       hop_word;
  logic                              refetch_read;
  logic [CTX_W-1:0]                  refetch_context;
  logic                              refetch_grant;
  logic                              refetch_valid;
  logic [63:0]                       refetch_request;
  logic                              refetch_taken;
  logic                              refetch_idle;
  logic                              arbiter_idle;

  // Responses
  logic                              window;
  logic [1:0]                        context_banks;
  logic [CTX_W-1:0]                  context_number;
  logic [63:0]                       context_outer;
  logic [7:0]                        context_middle;
  logic                              retire;
  logic                              retire_epoch;
  logic                              response_idle;

  // Parking
  logic [6:0]                        parked_count;
  logic                              park_write;
  logic [511:0]                      park_line;
  logic                              park_epoch;
  logic                              park_reserved;
  logic                              park_read_allow;
  logic                              parked_valid;
  logic [511:0]                      parked_line;
  logic                              parked_epoch;
  logic                              parked_reserved;
  logic                              park_release;

  // Packer, staging and batches
  logic                              out_epoch;
  logic [1:0][1:0]                   fill;
  logic [1:0]                        packer_pending;
  logic                              packer_idle;
  logic                              pack_valid;
  logic                              pack_epoch;
  logic [3:0]                        pack_mask;
  logic [3:0][ROW_W-1:0]             pack_build;
  logic [ROW_W-1:0]                  pack_probe;
  logic                              pack_direct;
  logic                              direct_possible;
  logic                              close;
  logic                              direct_valid;
  logic [255:0]                      direct_data;
  logic [3:0]                        direct_keep;
  logic                              direct_last;
  logic                              append_valid;
  logic                              append_epoch;
  logic [255:0]                      append_data;
  logic                              output_credit;
  logic                              stage_room;
  logic                              stage_has_next;
  logic                              stage_out_empty;
  logic [8:0]                        staged;
  logic                              match_valid;
  logic [3:0]                        match_keep;
  logic                              stage_idle;
  logic                              batch_idle;

  // Events
  logic [1:0]                        ev_tuples;
  logic                              ev_protocol;
  logic                              ev_lines;
  logic [2:0]                        ev_pairs;
  logic                              ev_hops;
  logic                              ev_refetches;
  logic                              ev_long_chains;
  logic                              ev_stale;
  logic                              ev_drops;

  // Resets
  hjp_reset_sync core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(reset),
    .port_open(port_open)
  );

  hjp_reset_sync register_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset),
    .port_open(reg_port_open)
  );

  // Register port
  hjp_reg_bridge bridge (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_port_open(reg_port_open),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .reset(reset),
    .core_open(port_open),
    .acc_valid(acc_valid),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata)
  );

  hjp_regs registers (
    .clk(clk),
    .reset(reset),
    .acc_valid(acc_valid),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .cfg_enable(cfg_enable),
    .cfg_base(cfg_base),
    .cfg_mask(cfg_mask),
    .cfg_shift(cfg_shift),
    .cfg_mult(cfg_mult),
    .status_idle(idle),
    .set_needs_reset(set_needs_reset),
    .needs_reset(needs_reset),
    .ev_tuples(ev_tuples),
    .ev_lines(ev_lines),
    .ev_pairs(ev_pairs),
    .ev_hops(ev_hops),
    .ev_refetches(ev_refetches),
    .ev_long_chains(ev_long_chains),
    .ev_stale(ev_stale),
    .ev_protocol(ev_protocol),
    .ev_drops(ev_drops)
  );

  // TAP and MBIST
  hjp_tap tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(tap_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_refused(mbist_refused),
    .mbist_fail(mbist_result)
  );

  hjp_mbist sequencer (
    .clk(clk),
    .reset(reset),
    .tap_start(tap_start),
    .cfg_enable(cfg_enable),
    .engine_idle(idle),
    .running(running),
    .set_needs_reset(set_needs_reset),
    .busy(mbist_busy),
    .done(mbist_done),
    .refused(mbist_refused),
    .fail(mbist_result),
    .mbist(mbist),
    .macro_fail(macro_fail)
  );

  // Ingest and hash lanes
  assign accept = cfg_enable & ~needs_reset & ~running & (parked_count <= 7'd48) & (staged < 9'd192);

  hjp_ingest ingest (
    .clk(clk),
    .reset(reset),
    .port_open(port_open),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .accept(accept),
    .batch_closed(batch_closed),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_present(tuple_present),
    .tuple_last(tuple_last),
    .tuple_epoch(tuple_epoch),
    .tuple_key(tuple_key),
    .tuple_rowid(tuple_rowid),
    .ev_tuples(ev_tuples),
    .ev_protocol(ev_protocol)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    hjp_hash_lane hash (
      .clk(clk),
      .reset(reset),
      .cfg_mult(cfg_mult),
      .cfg_mask(cfg_mask),
      .cfg_shift(cfg_shift),
      .cfg_base(cfg_base),
      .in_valid(tuple_valid[l]),
      .in_ready(tuple_ready[l]),
      .in_present(tuple_present[l]),
      .in_last(tuple_last[l]),
      .in_epoch(tuple_epoch[l]),
      .in_key(tuple_key[l]),
      .in_rowid(tuple_rowid[l]),
      .out_valid(token_valid[l]),
      .out_ready(token_ready[l]),
      .out_present(token_present[l]),
      .out_last(token_last[l]),
      .out_epoch(token_epoch[l]),
      .out_key(token_key[l]),
      .out_rowid(token_rowid[l]),
      .out_bucket(token_bucket[l]),
      .out_line(token_line[l])
    );
  end

  // Allocation and issue
  hjp_issue issue (
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_present(token_present),
    .token_key(token_key),
    .token_rowid(token_rowid),
    .token_bucket(token_bucket),
    .token_line(token_line),
    .token_epoch(token_epoch),
    .bank_busy(bank_busy),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .allocate(allocate),
    .allocate_epoch(allocate_epoch),
    .write_data(context_write),
    .push_valid(push_valid),
    .push_ready(push_ready),
    .push_data(push_data),
    .taken(token_taken),
    .started(token_started)
  );

  hjp_alloc contexts (
    .clk(clk),
    .reset(reset),
    .read_context(context_number),
    .read_outer(context_outer),
    .read_middle(context_middle),
    .read_waiting(read_waiting),
    .read_skip(read_skip),
    .read_epoch(read_epoch),
    .read_reserved(read_reserved),
    .update_valid(update_valid),
    .update_context(update_context),
    .update_hop(update_hop),
    .update_retire(update_retire),
    .update_park(update_park),
    .update_drop(update_drop),
    .update_skip(update_skip),
    .update_reserve(update_reserve),
    .update_release(update_release),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .allocate(allocate),
    .allocate_epoch(allocate_epoch),
    .refetch_marks(refetch_marks),
    .refetch_long(refetch_long),
    .context_epoch(context_epoch),
    .refetch_issue(refetch_taken),
    .refetch_context(refetch_context),
    .book(refetch_book),
    .book_context(book_context),
    .pending_valid(pending_valid),
    .pending_context(pending_context),
    .reservations(reservations),
    .ev_long_chains(ev_long_chains),
    .all_free(all_free)
  );

  hjp_ctx_store context_store (
    .clk(clk),
    .reset(reset),
    .response_banks(context_banks),
    .response_context(context_number),
    .bank_busy(bank_busy),
    .response_word(response_word),
    .write_valid(allocate),
    .write_address(free_tag),
    .write_data(context_write),
    .refetch_read(refetch_read),
    .refetch_context(refetch_context),
    .refetch_grant(refetch_grant),
    .refetch_bucket(refetch_bucket),
    .mbist(mbist),
    .mbist_fail(macro_fail[MACRO_C1:MACRO_C0])
  );

  // Request queues: one per lane, or one over both macros for a single lane
  if (LANES == 2) begin : two_queues
    for (genvar l = 0; l < 2; l++) begin : queue
      hjp_req_queue #(
        .BANKS(1),
        .FIRST_MACRO(MACRO_Q0 + l)
      ) requests (
        .clk(clk),
        .reset(reset),
        .push_valid(push_valid[l]),
        .push_ready(push_ready[l]),
        .push_data(push_data[l]),
        .pop_valid(queue_valid[l]),
        .pop_ready(queue_taken[l]),
        .pop_data(queue_word[l]),
        .empty(queue_empty[l]),
        .mbist(mbist),
        .mbist_fail(macro_fail[MACRO_Q0 + l])
      );
    end
  end else begin : one_queue
    hjp_req_queue #(
      .BANKS(2),
      .FIRST_MACRO(MACRO_Q0)
    ) requests (
      .clk(clk),
      .reset(reset),
      .push_valid(push_valid[0]),
      .push_ready(push_ready[0]),
      .push_data(push_data[0]),
      .pop_valid(queue_valid[0]),
      .pop_ready(queue_taken[0]),
      .pop_data(queue_word[0]),
      .empty(queue_empty[0]),
      .mbist(mbist),
      .mbist_fail(macro_fail[MACRO_Q1:MACRO_Q0])
    );
  end

  hjp_refetch refetch (
    .clk(clk),
    .reset(reset),
    .marks(refetch_marks),
    .long_marks(refetch_long),
    .epochs(context_epoch),
    .out_epoch(out_epoch),
    .enable(parked_count < 7'd16),
    .cfg_base(cfg_base),
    .reservation_open(reservation_open),
    .reservation_open_next(reservation_open_next),
    .read_valid(refetch_read),
    .read_context(refetch_context),
    .read_grant(refetch_grant),
    .read_bucket(refetch_bucket),
    .request_valid(refetch_valid),
    .request_word(refetch_request),
    .request_taken(refetch_taken),
    .book(refetch_book),
    .book_context(book_context),
    .idle(refetch_idle)
  );

  assign issue_enable = ~window & ~needs_reset & ~running;

  hjp_req_arb arbiter (
    .clk(clk),
    .reset(reset),
    .port_open(port_open),
    .issue_enable(issue_enable),
    .hop_push(hop_push),
    .hop_word(hop_word),
    .hop_count(hop_count),
    .refetch_valid(refetch_valid),
    .refetch_word(refetch_request),
    .refetch_taken(refetch_taken),
    .queue_valid(queue_valid),
    .queue_word(queue_word),
    .queue_taken(queue_taken),
    .req_valid(request_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .ev_hops(ev_hops),
    .ev_refetches(ev_refetches),
    .idle(arbiter_idle)
  );

  assign req_valid = request_valid & port_open;

  // Responses
  hjp_rsp_pipe responses (
    .clk(clk),
    .reset(reset),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data[439:0]),
    .running(running),
    .window(window),
    .context_banks(context_banks),
    .context_number(context_number),
    .context_outer(context_outer),
    .context_middle(context_middle),
    .context_word(response_word),
    .read_waiting(read_waiting),
    .read_skip(read_skip),
    .read_epoch(read_epoch),
    .read_reserved(read_reserved),
    .pending_valid(pending_valid),
    .pending_context(pending_context),
    .update_valid(update_valid),
    .update_context(update_context),
    .update_hop(update_hop),
    .update_retire(update_retire),
    .update_park(update_park),
    .update_drop(update_drop),
    .update_skip(update_skip),
    .update_reserve(update_reserve),
    .update_release(update_release),
    .reservations(reservations),
    .refetch_book(refetch_book),
    .reservation_open(reservation_open),
    .reservation_open_next(reservation_open_next),
    .retire(retire),
    .retire_epoch(retire_epoch),
    .hop_count(hop_count),
    .hop_push(hop_push),
    .hop_word(hop_word),
    .park_write(park_write),
    .park_line(park_line),
    .park_epoch(park_epoch),
    .park_reserved(park_reserved),
    .park_read_allow(park_read_allow),
    .parked_valid(parked_valid),
    .parked_line(parked_line),
    .parked_epoch(parked_epoch),
    .parked_reserved(parked_reserved),
    .park_release(park_release),
    .out_epoch(out_epoch),
    .fill(fill),
    .output_credit(output_credit),
    .stage_room(stage_room),
    .stage_has_next(stage_has_next),
    .pack_valid(pack_valid),
    .pack_epoch(pack_epoch),
    .pack_mask(pack_mask),
    .pack_build(pack_build),
    .pack_probe(pack_probe),
    .pack_direct(pack_direct),
    .direct_possible(direct_possible),
    .ev_lines(ev_lines),
    .ev_stale(ev_stale),
    .ev_drops(ev_drops),
    .idle(response_idle)
  );

  hjp_park parking (
    .clk(clk),
    .reset(reset),
    .write(park_write),
    .write_line(park_line),
    .write_epoch(park_epoch),
    .write_reserved(park_reserved),
    .read_allow(park_read_allow),
    .read_valid(parked_valid),
    .read_line(parked_line),
    .read_epoch(parked_epoch),
    .read_reserved(parked_reserved),
    .release_line(park_release),
    .count(parked_count),
    .mbist(mbist),
    .mbist_fail(macro_fail[MACRO_P1:MACRO_P0])
  );

  // Match output
  hjp_packer packer (
    .clk(clk),
    .reset(reset),
    .load(pack_valid),
    .load_epoch(pack_epoch),
    .load_mask(pack_mask),
    .load_build(pack_build),
    .load_probe(pack_probe),
    .load_direct(pack_direct),
    .close(close),
    .close_epoch(out_epoch),
    .fill(fill),
    .pending(packer_pending),
    .direct_valid(direct_valid),
    .direct_data(direct_data),
    .direct_keep(direct_keep),
    .direct_last(direct_last),
    .append_valid(append_valid),
    .append_epoch(append_epoch),
    .append_data(append_data),
    .idle(packer_idle)
  );

  hjp_stage staging (
    .clk(clk),
    .reset(reset),
    .port_open(port_open),
    .out_epoch(out_epoch),
    .direct_possible(direct_possible),
    .commit_close(close),
    .direct_valid(direct_valid),
    .direct_data(direct_data),
    .direct_keep(direct_keep),
    .direct_last(direct_last),
    .append_valid(append_valid),
    .append_epoch(append_epoch),
    .append_data(append_data),
    .output_credit(output_credit),
    .room(stage_room),
    .has_next(stage_has_next),
    .out_empty(stage_out_empty),
    .stored(staged),
    .m_valid(match_valid),
    .m_data(m_axis_tdata),
    .m_keep(match_keep),
    .m_last(m_axis_tlast),
    .m_ready(m_axis_tready),
    .ev_pairs(ev_pairs),
    .batch_closed(batch_closed),
    .idle(stage_idle),
    .mbist(mbist),
    .mbist_fail(macro_fail[MACRO_S3:MACRO_S0])
  );

  assign m_axis_tvalid = match_valid & port_open;

  for (genvar p = 0; p < 4; p++) begin : pair_keep
    assign m_axis_tkeep[8*p +: 8] = {8{match_keep[p]}};
  end

  hjp_batch batches (
    .clk(clk),
    .reset(reset),
    .ingest_take(s_axis_tvalid & s_axis_tready),
    .ingest_tuples(2'(s_axis_tkeep[0]) + 2'(s_axis_tkeep[16])),
    .ingest_last(s_axis_tlast),
    .token_taken(token_taken),
    .token_started(token_started),
    .token_last(token_last),
    .token_epoch(token_epoch),
    .retire(retire),
    .retire_epoch(retire_epoch),
    .packer_pending(packer_pending),
    .stage_out_empty(stage_out_empty),
    .output_credit(output_credit),
    .out_epoch(out_epoch),
    .close(close),
    .idle(batch_idle)
  );

  // Idle: no tuple, probe, request, line, pair or partial beat anywhere
  assign idle = batch_idle & all_free & (&queue_empty) & arbiter_idle & refetch_idle & response_idle
              & (parked_count == '0) & packer_idle & stage_idle;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
