// NIC model: read requests in, bucket lines back out of order after a round trip
module hjp_tb_nic
  import hjp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [63:0]  req_data,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [12:0]  rsp_tag,
  output logic [511:0] rsp_data
);

  typedef struct {
    logic [12:0] tag;
    address_t address;
    bit spurious;
    longint requested;
  } request_t;

  request_t due[longint][$];
  request_t backlog[$];
  request_t arriving[$];
  request_t held[$];
  longint request_log[$];

  // Round trip of the line sampled at each edge
  int round_trip_at[longint];

  bit busy[512];
  bit live[512];
  bit next_valid[512];
  address_t next_address[512];
  int hop[512];
  int position[512];
  int last_drop[512];
  longint sampled_at[512];

  bit waiting;
  logic [63:0] waiting_data;
  int low_left;

  // Hop latency: all hops, and hops with no other line or request near them
  int latency_max_all;
  int latency_max_clean;
  int latency_clean_hops;
  int latency_hops;
  int spurious_lines;
  longint outstanding;
  longint early_hops_after_late_drop;

  // Lines of one hop index kept back for a directed case, drops by chain position, one watched probe
  int hold_index;
  bit [15:0] drop_positions[512];
  address_t watch_head;
  int watch_context;
  longint watch_line_edge;
  longint watch_hop_edge;

  initial begin
    for (int c = 0; c < 512; c++) begin
      busy[c] = 1'b0;
      live[c] = 1'b0;
      next_valid[c] = 1'b0;
      next_address[c] = '0;
      hop[c] = 0;
      position[c] = 0;
      last_drop[c] = -1;
      sampled_at[c] = 0;
      drop_positions[c] = '0;
    end
    hold_index = -1;
    watch_head = '0;
    watch_context = -1;
    watch_line_edge = -1;
    watch_hop_edge = -1;
    waiting = 1'b0;
    waiting_data = '0;
    low_left = 0;
    latency_max_all = 0;
    latency_max_clean = 0;
    latency_clean_hops = 0;
    latency_hops = 0;
    spurious_lines = 0;
    outstanding = 0;
    early_hops_after_late_drop = 0;
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_data = '0;
  end

  function automatic bit contended(longint response_edge, longint request_edge);
    for (int i = line_log.size() - 1; i >= 0; i--) begin
      if (line_log[i] < response_edge - 8)
        break;
      if (line_log[i] != response_edge && line_log[i] <= request_edge)
        return 1'b1;
    end
    for (int i = request_log.size() - 1; i >= 0; i--) begin
      if (request_log[i] < response_edge)
        break;
      if (request_log[i] < request_edge)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void accept(logic [63:0] word);
    int context_number;
    int index;
    int latency;
    address_t address;
    request_t entry;

    context_number = int'(word[59:51]);
    index = int'(word[63:60]);
    address = word[50:0];
    requests++;
    if (first_request_edge < 0)
      first_request_edge = cycle;
    if (cycle < stale_until)
      fail($sformatf("read request %h at edge %0d, inside the stale window that ends at %0d", word, cycle, stale_until));
    if (busy[context_number])
      fail($sformatf("request %h for context %0d while its line is still outstanding", word, context_number));

    if (index != 0) begin
      hop_requests++;
      if (!live[context_number] || !next_valid[context_number])
        fail($sformatf("hop request %h for context %0d, whose last line has no next pointer", word, context_number));
      else if (address != next_address[context_number])
        fail($sformatf("hop request %h for context %0d, expected line %h", word, context_number, next_address[context_number]));
      if (index != ((hop[context_number] >= 15) ? 15 : hop[context_number] + 1))
        fail($sformatf("hop request %h for context %0d after a line of hop index %0d", word, context_number, hop[context_number]));
      position[context_number]++;
      if (context_number == watch_context && watch_hop_edge < 0)
        watch_hop_edge = cycle;
      if (position[context_number] == 16)
        probes_past_line_16++;
      if (position[context_number] <= 3 && last_drop[context_number] >= 8)
        early_hops_after_late_drop++;
      latency = int'(cycle - sampled_at[context_number]);
      latency_hops++;
      if (latency > latency_max_all)
        latency_max_all = latency;
      if (!contended(sampled_at[context_number], cycle)) begin
        latency_clean_hops++;
        if (latency > latency_max_clean)
          latency_max_clean = latency;
      end
    end else begin
      head_requests++;
      head_log.push_back(address);
      if (address == watch_head && watch_context < 0)
        watch_context = context_number;
      if (!heads_expected.exists(address))
        fail($sformatf("head request %h to line %h, which is no probe's head line", word, address));

      // A head request after a line with a next pointer means that line was dropped
      if (live[context_number] && next_valid[context_number]) begin
        drops_seen++;
        if (position[context_number] >= 16)
          fail($sformatf("context %0d dropped the line at chain position %0d, past hop index 15", context_number, position[context_number]));
        if (last_drop[context_number] >= 0 && position[context_number] < last_drop[context_number])
          double_drops++;
        if (last_drop[context_number] >= 8 && position[context_number] <= 4)
          wide_double_drops++;
        last_drop[context_number] = position[context_number];
        drop_positions[context_number][position[context_number]] = 1'b1;
      end else begin
        last_drop[context_number] = -1;
      end
      position[context_number] = 0;
    end

    busy[context_number] = 1'b1;
    live[context_number] = 1'b0;
    entry.tag = word[63:51];
    entry.address = address;
    entry.spurious = 1'b0;
    entry.requested = cycle;
    if (index == hold_index)
      held.push_back(entry);
    else
      due[cycle + longint'(rand_range(rtt_min, rtt_max))].push_back(entry);
    outstanding++;
    request_log.push_back(cycle);
    if (request_log.size() > 64)
      void'(request_log.pop_front());
  endfunction

  function automatic void deliver(request_t entry);
    int context_number;
    line_t line;
    context_number = int'(entry.tag[8:0]);
    line = entry.spurious ? line_t'({rand64(), rand64(), rand64(), rand64(), rand64(), rand64(), rand64(), rand64()})
                          : table_line(entry.address);
    rsp_valid <= 1'b1;
    rsp_tag <= entry.tag;
    rsp_data <= line;
    lines_sampled++;
    line_log.push_back(cycle + 1);
    if (entry.spurious)
      return;
    round_trip_at[cycle + 1] = int'(cycle + 1 - entry.requested);
    outstanding--;
    busy[context_number] = 1'b0;
    if (armed && rst_n && cycle + 1 >= stale_until) begin
      live[context_number] = 1'b1;
      next_valid[context_number] = line[435];
      next_address[context_number] = line[434:384];
      hop[context_number] = int'(entry.tag[12:9]);
      sampled_at[context_number] = cycle + 1;
      if (position[context_number] == 15 && line[435])
        reach_line_15++;
      if (context_number == watch_context && watch_line_edge < 0)
        watch_line_edge = cycle + 1;
    end
  endfunction

  function automatic real mean_round_trip(longint from_edge, longint to_edge);
    longint total;
    longint lines;
    total = 0;
    lines = 0;
    foreach (round_trip_at[sampled]) begin
      if (sampled >= from_edge && sampled < to_edge) begin
        total += longint'(round_trip_at[sampled]);
        lines++;
      end
    end
    return (lines > 0) ? real'(total) / real'(lines) : 0.0;
  endfunction

  // Held lines go back in order of context number, one per cycle
  function automatic void release_held(bit descending);
    held.sort() with (item.tag[8:0]);
    if (descending)
      held.reverse();
    foreach (held[i])
      backlog.push_back(held[i]);
    held.delete();
  endfunction

  always @(posedge clk) begin
    if (random_inputs) begin
      req_ready <= 1'(rand32());
      rsp_valid <= 1'(rand32());
      rsp_tag <= 13'(rand32());
      rsp_data <= {rand64(), rand64(), rand64(), rand64(), rand64(), rand64(), rand64(), rand64()};
      waiting = 1'b0;
    end else begin

      // Request handshake
      if (req_valid && req_ready && armed)
        accept(req_data);
      if (armed && waiting && rst_n && !(req_valid && req_data == waiting_data))
        fail($sformatf("req_valid or req_data changed before req_ready (held %h)", waiting_data));
      waiting = req_valid && !req_ready && rst_n;
      waiting_data = req_data;

      // Lines due at the next edge join the backlog, and one leaves per cycle
      if (due.exists(cycle + 1)) begin
        arriving = due[cycle + 1];
        foreach (arriving[i])
          backlog.push_back(arriving[i]);
        due.delete(cycle + 1);
      end
      while (spurious_lines > 0) begin
        request_t entry;
        entry.tag = 13'(rand32());
        entry.address = '0;
        entry.spurious = 1'b1;
        entry.requested = cycle;
        backlog.push_back(entry);
        spurious_lines--;
      end
      if (backlog.size() > 0) begin
        deliver(backlog.pop_front());
      end else begin
        rsp_valid <= 1'b0;
        rsp_tag <= 13'(rand32());
        rsp_data[63:0] <= rand64();
      end

      // Request ready for the next edge
      case (ready_mode)
        0: req_ready <= 1'b1;
        1: begin
          if (low_left > 0) begin
            low_left--;
            req_ready <= 1'b0;
          end else if (rand_range(0, 9999) < ready_low_chance) begin
            low_left = rand_range(ready_low_min, ready_low_max);
            req_ready <= 1'b0;
          end else begin
            req_ready <= chance(ready_percent);
          end
        end
        default: req_ready <= 1'b0;
      endcase
    end
  end

endmodule
