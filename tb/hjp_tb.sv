// Self-checking top-level testbench of hjp
module hjp_tb;

  import hjp_tb_pkg::*;

  // Clocks and resets
  real period_ns;
  realtime clk_high;
  realtime clk_low;
  logic clk;
  logic reg_clk;
  logic tck;
  logic rst_n;
  logic reg_rst_n;
  logic trst_n;

  // Ports
  logic         rsp_valid;
  logic [12:0]  rsp_tag;
  logic [511:0] rsp_data;
  logic         req_valid;
  logic [63:0]  req_data;
  logic         req_ready;
  logic         s_axis_tvalid;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic [15:0]  scan_out;
  logic         test_mode;

  string test_name;
  int seed;
  longint watchdog_cycles;
  logic [47:0] counter_offset[COUNTERS];
  logic [575:0] case_records[0:16383];

  hjp dut (
    .clk(clk),
    .rst_n(rst_n),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  hjp_tb_source u_source (
    .clk(clk),
    .tvalid(s_axis_tvalid),
    .tdata(s_axis_tdata),
    .tkeep(s_axis_tkeep),
    .tlast(s_axis_tlast),
    .tready(s_axis_tready)
  );

  hjp_tb_nic u_nic (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data)
  );

  hjp_tb_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .tvalid(m_axis_tvalid),
    .tdata(m_axis_tdata),
    .tkeep(m_axis_tkeep),
    .tlast(m_axis_tlast),
    .tready(m_axis_tready)
  );

  hjp_tb_reg_master u_reg (
    .reg_clk(reg_clk),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  hjp_tb_tap_master u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  hjp_tb_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .req_valid(req_valid),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack)
  );

  // Clock generators with odd phase offsets; the core period comes from +period_ns
  initial begin
    int period_ps;
    clk = 1'b0;
    #0.317;
    period_ps = int'(period_ns * 1000.0);
    clk_high = (period_ps / 2) / 1000.0;
    clk_low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.129;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  initial begin
    tck = 1'b0;
    #7.741;
    forever begin
      tck = 1'b1;
      #20.0;
      tck = 1'b0;
      #20.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Edge times for the bridge cases
  realtime clk_rise_time;
  realtime ack_rise_time;
  realtime core_release_time;
  int ack_rises;

  initial begin
    clk_rise_time = 0.0;
    ack_rise_time = 0.0;
    core_release_time = 0.0;
    ack_rises = 0;
  end

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
  end

  always @(posedge rst_n)
    core_release_time = $realtime;

  // Common steps
  task automatic cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_until(input longint edge_number);
    while (cycle < edge_number)
      @(posedge clk);
  endtask

  task automatic power_on();
    cycles(50);
    rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(negedge tck);
    trst_n <= 1'b1;
    cycles(8);
  endtask

  task automatic configure(input logic [63:0] mult, input logic [31:0] mask, input address_t base);
    u_reg.write(REG_MULT_LO, mult[31:0]);
    u_reg.write(REG_MULT_HI, mult[63:32]);
    u_reg.write(REG_MASK, mask);
    u_reg.write(REG_BASE_LO, base[31:0]);
    u_reg.write(REG_BASE_HI, 32'(base[50:32]));
    cfg_mult = mult | 64'd1;
    cfg_mask = mask;
    cfg_base = base;
  endtask

  task automatic set_enable(input bit on);
    if (on) begin
      ingest_allowed = 1'b1;
      u_reg.write(REG_CTRL, 32'd1);
    end else begin
      u_reg.write(REG_CTRL, 32'd0);
      cycles(2);
      ingest_allowed = 1'b0;
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    u_reg.read(REG_STATUS, value);
  endtask

  task automatic wait_idle(input int polls);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      read_status(status);
      if (status[ST_IDLE])
        return;
      cycles(50);
    end
    fail("STATUS.idle never set");
  endtask

  task automatic read_counter(input int index, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    u_reg.read(REG_COUNTERS + 16'(8 * index), low);
    u_reg.read(REG_COUNTERS + 16'(8 * index + 4), high);
    if (high[31:16] != '0)
      fail($sformatf("counter %0d high word %h has bits above 15", index, high));
    value = {high[15:0], low};
  endtask

  function automatic longint log_count(longint from_edge, longint to_edge);
    longint count;
    count = 0;
    foreach (line_log[i])
      if (line_log[i] >= from_edge && line_log[i] < to_edge)
        count++;
    return count;
  endfunction

  function automatic beat_t make_beat(logic [63:0] key0, logic [31:0] row0, logic [63:0] key1, logic [31:0] row1,
                                      logic [31:0] keep, logic last, int gap);
    beat_t beat;
    beat.data = {rand64(), rand64(), rand64(), rand64()};
    beat.data[63:0] = key0;
    beat.data[95:64] = row0;
    beat.data[191:128] = key1;
    beat.data[223:192] = row1;
    beat.keep = keep;
    beat.last = last;
    beat.gap = gap;
    return beat;
  endfunction

  // Queues probe keys two to a beat; the last beat carries tlast
  task automatic send_keys(input logic [63:0] keys[$], input bit low_half_only, input bit end_batch, input int gap_max);
    int i;
    i = 0;
    while (i < keys.size()) begin
      beat_t beat;
      bit last;
      if (low_half_only || i == keys.size() - 1) begin
        last = end_batch && (i == keys.size() - 1);
        beat = make_beat(keys[i], next_probe_row, rand64(), rand32(), KEEP_LOW, last, rand_range(0, gap_max));
        next_probe_row++;
        i++;
      end else begin
        last = end_batch && (i + 1 == keys.size() - 1);
        beat = make_beat(keys[i], next_probe_row, keys[i + 1], next_probe_row + 1, KEEP_ALL, last, rand_range(0, gap_max));
        next_probe_row += 2;
        i += 2;
      end
      source_queue.push_back(beat);
    end
  endtask

  task automatic end_batch_beat();
    source_queue.push_back(make_beat(rand64(), next_probe_row, rand64(), rand32(), KEEP_LOW, 1'b1, 0));
    next_probe_row++;
  endtask

  task automatic empty_end_beat();
    source_queue.push_back(make_beat(rand64(), rand32(), rand64(), rand32(), 32'h0, 1'b1, 0));
  endtask

  task automatic wait_drained(input longint limit);
    longint stop;
    stop = cycle + limit;
    while (cycle < stop && (source_queue.size() > 0 || u_source.loaded || out_batch < in_batch))
      @(posedge clk);
    if (source_queue.size() > 0 || u_source.loaded)
      fail($sformatf("ingest stopped taking beats (%0d beats queued)", source_queue.size()));
    else if (out_batch < in_batch)
      fail($sformatf("batch %0d never ended on m_axis (%0d pairs outstanding)", out_batch, pairs_outstanding(out_batch)));
  endtask

  task automatic wait_nic_empty(input longint limit);
    longint stop;
    stop = cycle + limit;
    while (cycle < stop && u_nic.outstanding > 0)
      @(posedge clk);
    if (u_nic.outstanding > 0)
      fail($sformatf("%0d read requests still outstanding at the NIC", u_nic.outstanding));
  endtask

  // Counters, STATUS and scoreboard once traffic has stopped
  task automatic check_end(input bit needs_reset_expected);
    logic [47:0] value[COUNTERS];
    logic [47:0] expected;
    logic [31:0] status;
    longint lines_low;
    longint lines_high;
    longint stale_low;
    longint stale_high;

    wait_nic_empty(20000);
    cycles(40);
    if (expected_count.size() != 0)
      fail($sformatf("%0d expected pairs never appeared", expected_count.size()));
    if (!needs_reset_expected)
      wait_idle(400);
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i, value[i]);

    lines_low = log_count(release_edge + 4, cycle);
    lines_high = log_count(release_edge + 1, cycle);
    stale_low = log_count(release_edge + 4, release_edge + longint'(STALE_CYCLES));
    stale_high = log_count(release_edge + 1, release_edge + longint'(STALE_CYCLES));

    expected = 48'(tuples_taken) + counter_offset[CNT_TUPLES];
    if (value[CNT_TUPLES] != expected)
      fail($sformatf("TUPLES counter %0d, bench counted %0d", value[CNT_TUPLES], expected));
    if (value[CNT_LINES] < 48'(lines_low) || value[CNT_LINES] > 48'(lines_high))
      fail($sformatf("LINES counter %0d, bench delivered %0d to %0d", value[CNT_LINES], lines_low, lines_high));
    if (value[CNT_PAIRS] != 48'(pairs_out))
      fail($sformatf("PAIRS counter %0d, bench received %0d", value[CNT_PAIRS], pairs_out));
    if (value[CNT_HOPS] != 48'(hop_requests))
      fail($sformatf("HOPS counter %0d, bench saw %0d hop requests", value[CNT_HOPS], hop_requests));
    if (value[CNT_REFETCHES] != 48'(head_requests - tuples_taken))
      fail($sformatf("REFETCHES counter %0d, bench saw %0d head requests for %0d tuples",
                     value[CNT_REFETCHES], head_requests, tuples_taken));
    if (value[CNT_DROPS] != value[CNT_REFETCHES])
      fail($sformatf("DROPS counter %0d differs from REFETCHES %0d after every probe retired",
                     value[CNT_DROPS], value[CNT_REFETCHES]));
    if (value[CNT_LONG_CHAINS] < 48'(probes_past_line_16) || value[CNT_LONG_CHAINS] > 48'(reach_line_15))
      fail($sformatf("LONG_CHAINS counter %0d, bench expected %0d to %0d",
                     value[CNT_LONG_CHAINS], probes_past_line_16, reach_line_15));
    if (value[CNT_STALE] < 48'(stale_low) || value[CNT_STALE] > 48'(stale_high))
      fail($sformatf("STALE counter %0d, bench expected %0d to %0d", value[CNT_STALE], stale_low, stale_high));
    if (value[CNT_PROTOCOL] != 48'(illegal_beats))
      fail($sformatf("PROTOCOL_ERRORS counter %0d, bench sent %0d illegal beats", value[CNT_PROTOCOL], illegal_beats));

    read_status(status);
    if (!needs_reset_expected && !status[ST_IDLE])
      fail($sformatf("STATUS %h: idle clear after traffic ended", status));
    if (status[ST_NEEDS_RESET] != needs_reset_expected)
      fail($sformatf("STATUS %h: needs_reset is %b", status, status[ST_NEEDS_RESET]));
    $display("counters: tuples %0d lines %0d pairs %0d hops %0d refetches %0d long_chains %0d stale %0d protocol %0d drops %0d",
             value[CNT_TUPLES], value[CNT_LINES], value[CNT_PAIRS], value[CNT_HOPS], value[CNT_REFETCHES],
             value[CNT_LONG_CHAINS], value[CNT_STALE], value[CNT_PROTOCOL], value[CNT_DROPS]);
  endtask

  // Table builders

  // Workload table: one to four lines per bucket, one or two rows per key
  task automatic build_workload_table(input int bits, input logic [63:0] mult, input address_t base, input int long_percent);
    int buckets;
    int rows;
    int draw;
    logic [63:0] key;
    buckets = 1 << bits;
    workload_bits = bits;
    workload_inverse = mult_inverse(mult | 64'd1);
    bucket_first = new[buckets];
    bucket_count = new[buckets];
    overflow_next = base + address_t'(buckets);
    for (int b = 0; b < buckets; b++) begin
      draw = rand_range(0, 99);
      if (draw < 100 - long_percent)
        rows = rand_range(1, 4);
      else if (draw < 100 - long_percent * 35 / 100)
        rows = rand_range(5, 8);
      else if (draw < 100 - long_percent * 10 / 100)
        rows = rand_range(9, 12);
      else
        rows = rand_range(13, 16);
      bucket_first[b] = bucket_keys.size();
      bucket_count[b] = 0;
      chain_clear();
      while (rows > 0) begin
        key = key_for_bucket(32'(b), bits, workload_inverse);
        bucket_keys.push_back(key);
        bucket_count[b]++;
        chain_add(key, next_build_row);
        next_build_row++;
        rows--;
        if (rows > 0 && chance(25)) begin
          chain_add(key, next_build_row);
          next_build_row++;
          rows--;
        end
      end
      void'(chain_store(base + address_t'(b)));
    end
  endtask

  // A chain of the given length in one bucket, with the key in the given number of slots per line
  task automatic build_key_chain(input logic [63:0] key, input int lines, input int matches_per_line);
    logic [63:0] other;
    other = key ^ 64'h0000_0001_0000_0000;
    chain_clear();
    for (int l = 0; l < lines; l++) begin
      for (int s = 0; s < 4; s++) begin
        chain_add(s < matches_per_line ? key : other, next_build_row);
        next_build_row++;
      end
    end
    void'(chain_store(head_of(key, cfg_mult, cfg_mask, cfg_base)));
  endtask

  // Distinct-bucket keys for the current configuration, avoiding buckets already in the table
  function automatic logic [63:0] fresh_key();
    logic [63:0] key;
    int k;
    k = $countones(cfg_mask);
    do
      key = key_for_bucket(rand32() & cfg_mask, k, mult_inverse(cfg_mult));
    while (table_lines.exists(head_of(key, cfg_mult, cfg_mask, cfg_base)));
    return key;
  endfunction

  // Workload traffic again from all contexts free, at another NIC round trip
  task automatic workload_envelope(input int low, input int high, input string figure);
    int batch_ends;
    longint window_start;
    longint window_middle;
    longint window_end;
    longint lines;
    real rate;
    real round_trip;

    rtt_min = low;
    rtt_max = high;
    auto_tuples = 0;
    first_request_edge = -1;
    auto_source = 1'b1;

    // The requests of 512 free contexts leave together and their returns spread out only over many
    // loops, so the window opens 25,000 cycles after the first request.
    while (first_request_edge < 0)
      @(posedge clk);
    window_start = first_request_edge + 25000;
    window_end = window_start + 12000;
    wait_until(window_end);
    window_middle = (window_start + window_end) / 2;
    auto_source = 1'b0;
    end_batch_beat();

    lines = log_count(window_start, window_end);
    rate = real'(lines) / real'(window_end - window_start);
    round_trip = u_nic.mean_round_trip(window_start, window_end);
    batch_ends = 0;
    foreach (batch_end_out_edge[b])
      if (batch_end_in_edge[b] >= window_start && batch_end_out_edge[b] < window_end)
        batch_ends++;
    if (batch_ends == 0)
      fail($sformatf("no batch end inside the window of %s", figure));
    $display("%s: round trips %0d to %0d cycles, mean %0.1f cycles (%0.1f ns) over the window",
             figure, low, high, round_trip, round_trip * period_ns);
    $display("%s: %0d lines over core edges %0d to %0d after the first request at %0d, with %0d batch ends",
             figure, lines, window_start, window_end, first_request_edge, batch_ends);
    $display("%s: halves %0.3f and %0.3f lines per cycle", figure,
             real'(log_count(window_start, window_middle)) / real'(window_middle - window_start),
             real'(log_count(window_middle, window_end)) / real'(window_end - window_middle));
    $display("FIGURE %s %0.4f", figure, rate);

    wait_drained(20000);
    check_end(1'b0);
  endtask

  // Test: sustained workload
  task automatic test_workload();
    logic [63:0] mult;
    address_t base;
    longint window_start;
    longint window_end;
    longint lines;
    real rate;

    watchdog_cycles = 200000;
    mult = 64'hC2B2_AE3D_27D4_EB4F;
    base = 51'h0_0123_4560_0000;
    build_workload_table(14, mult, base, 20);
    power_on();
    configure(mult, 32'h0000_3FFF, base);
    set_enable(1'b1);
    gap_percent = 3;
    auto_batch_tuples = 16384;
    auto_source = 1'b1;

    while (first_request_edge < 0)
      @(posedge clk);
    window_start = first_request_edge + 2000;
    while (cycle < window_start + 10000 || !batch_end_out_edge.exists(0) || cycle < batch_end_out_edge[0] + 2000)
      @(posedge clk);
    window_end = cycle;
    auto_source = 1'b0;
    end_batch_beat();

    lines = log_count(window_start, window_end);
    rate = real'(lines) / real'(window_end - window_start);
    if (batch_end_in_edge[0] < window_start || batch_end_out_edge[0] >= window_end)
      fail("the first batch end is outside the measured window");
    $display("workload: %0d lines over core edges %0d to %0d after the first request at %0d; batch end taken at %0d, last beat out at %0d",
             lines, window_start, window_end, first_request_edge, batch_end_in_edge[0], batch_end_out_edge[0]);
    $display("workload: window from %0.1f ns to %0.1f ns; %0.2f lines per probe in the table walks",
             0.317 + window_start * period_ns, 0.317 + window_end * period_ns, real'(chain_lines_expected) / real'(tuples_taken));
    $display("workload: round trips %0d to %0d cycles, mean %0.1f cycles over the window",
             rtt_min, rtt_max, u_nic.mean_round_trip(window_start, window_end));
    $display("FIGURE lines_per_cycle_557ns %0.3f", rate);

    wait_drained(20000);
    check_end(1'b0);

    // End of the part that power analysis reads
    $display("FIGURE power_end_ns %0.1f", $realtime);

    // The envelope runs one-line chains, the case its round trip is derived for. Their batch ends cost
    // nothing, whereas this table's chains of up to four lines hold ingest at each batch end.
    set_enable(1'b0);
    mult = 64'h9FB2_1C65_1E98_DF25;
    base = 51'h0_0456_7890_0000;
    build_workload_table(14, mult, base, 0);
    configure(mult, 32'h0000_3FFF, base);
    set_enable(1'b1);
    auto_batch_tuples = 4096;

    // Envelope: 625 cycles (590 ns), then 636 cycles (600 ns). The draws sit two cycles under those
    // means because lines that fall due together leave one per cycle, which adds about two cycles.
    workload_envelope(573, 673, "lines_per_cycle");
    workload_envelope(584, 684, "lines_per_cycle_600ns");
  endtask

  // Test: response-to-hop latency without contention
  task automatic test_latency();
    logic [63:0] keys[$];
    logic [63:0] probe[$];

    watchdog_cycles = 40000;
    power_on();
    configure(64'h9E37_79B9_7F4A_7C15, 32'h0000_03FF, 51'h0_0000_0040_0000);
    overflow_next = 51'h0_0000_0050_0000;
    for (int i = 0; i < 8; i++) begin
      keys.push_back(fresh_key());
      build_key_chain(keys[i], 8, 1 + i % 4);
    end
    set_enable(1'b1);

    // Four single probes on lane 0, then two beats with a probe on each lane
    for (int i = 0; i < 4; i++) begin
      probe.delete();
      probe.push_back(keys[i]);
      send_keys(probe, 1'b1, 1'b0, 0);
      cycles(149);
    end
    while (first_request_edge < 0 || u_nic.outstanding > 0)
      @(posedge clk);
    for (int i = 4; i < 8; i += 2) begin
      probe.delete();
      probe.push_back(keys[i]);
      probe.push_back(keys[i + 1]);
      send_keys(probe, 1'b0, i == 6, 0);
      cycles(157);
    end

    wait_drained(30000);
    $display("latency: %0d hops, %0d without contention; longest %0d cycles over all hops",
             u_nic.latency_hops, u_nic.latency_clean_hops, u_nic.latency_max_all);
    if (u_nic.latency_clean_hops < 20)
      fail($sformatf("only %0d hops without contention were measured", u_nic.latency_clean_hops));
    if (u_nic.latency_max_clean > 6)
      fail($sformatf("hop_cycles %0d is over the specification's limit of 6", u_nic.latency_max_clean));
    $display("FIGURE hop_cycles %0d", u_nic.latency_max_clean);
    check_end(1'b0);
  endtask

  // Test: output stalls with drops, refetches and long chains
  task automatic test_stall();
    logic [63:0] chain_keys_12[$];
    logic [63:0] single_keys[$];
    logic [63:0] probes[$];
    logic [63:0] long_key;
    longint stall_start;
    longint release_at;
    longint before_lines;
    longint after_lines;
    longint after_pairs;
    longint pairs_at_release;
    int stall_length;
    int batch_a;
    longint refetches_before;

    watchdog_cycles = 200000;
    power_on();
    // A 32-bit bucket and a base above bit 32, so refetched head addresses carry every bucket bit
    configure(64'hFF51_AFD7_ED55_8CCD, 32'hFFFF_FFFF, 51'h6_C3A0_9000_0000);
    overflow_next = 51'h0_0000_2000_0000;

    // 12-line chains with three matches a line, one 17-line chain of a single key
    for (int i = 0; i < 48; i++) begin
      chain_keys_12.push_back(fresh_key());
      build_key_chain(chain_keys_12[i], 12, 3);
    end
    long_key = fresh_key();
    chain_clear();
    for (int r = 0; r < 65; r++) begin
      chain_add(long_key, next_build_row);
      next_build_row++;
    end
    void'(chain_store(head_of(long_key, cfg_mult, cfg_mask, cfg_base)));
    for (int i = 0; i < 256; i++) begin
      single_keys.push_back(fresh_key());
      build_key_chain(single_keys[i], 1, 3);
    end
    set_enable(1'b1);

    // Every tuple in the low half, so every context is in bank 0
    for (int i = 0; i < 240; i++)
      probes.push_back(chain_keys_12[rand_range(0, chain_keys_12.size() - 1)]);
    send_keys(probes, 1'b1, 1'b1, 0);
    while (first_request_edge < 0)
      @(posedge clk);

    // An output stall around lines 8 to 11 drops most probes there
    ready_mode = 1;
    ready_percent = 95;
    ready_low_chance = 0;
    cycles(4800);
    sink_mode = 2;
    cycles(2600);
    sink_mode = 0;

    // When such a probe's refetch walk reaches line 3 or below, stall output and requests together
    for (int attempt = 0; attempt < 4 && wide_double_drops == 0 && out_batch < in_batch; attempt++) begin
      longint candidates;
      longint give_up;
      candidates = u_nic.early_hops_after_late_drop;
      give_up = cycle + 20000;
      while (u_nic.early_hops_after_late_drop == candidates && out_batch < in_batch && cycle < give_up)
        @(posedge clk);
      note($sformatf("output and request stall for a refetch walk; %0d drops so far, %0d of them second drops at a lower line",
                     drops_seen, double_drops));
      sink_mode = 2;
      ready_mode = 2;
      cycles(1200);
      sink_mode = 0;
      ready_mode = 1;
      cycles(600);
    end
    sink_mode = 1;
    sink_percent = 50;
    wait_drained(60000);
    sink_mode = 0;
    $display("stall: %0d drops, %0d second drops at a lower line, %0d of them from line 8 or later to line 4 or earlier",
             drops_seen, double_drops, wide_double_drops);
    if (wide_double_drops == 0)
      fail("no probe was dropped at line 8 or later and then at line 4 or earlier on its refetch walk");

    // Probes of a 17-line chain among 12-line chains, under long output stalls and request gaps
    probes.delete();
    for (int i = 0; i < 40; i++)
      probes.push_back(chain_keys_12[rand_range(0, chain_keys_12.size() - 1)]);
    for (int i = 0; i < 10; i++)
      probes.insert(rand_range(0, probes.size()), long_key);
    send_keys(probes, 1'b1, 1'b1, 0);
    ready_mode = 1;
    ready_percent = 90;
    ready_low_chance = 4;
    ready_low_min = 100;
    ready_low_max = 700;
    batch_a = in_batch;
    while (out_batch <= batch_a && cycle < first_request_edge + 150000) begin
      sink_mode = 2;
      cycles(rand_range(1500, 3500));
      sink_mode = 0;
      cycles(rand_range(300, 1200));
    end
    sink_mode = 0;
    ready_mode = 0;
    wait_drained(30000);
    $display("stall: %0d probes past line 16, %0d arrivals at line 15 with a next pointer", probes_past_line_16, reach_line_15);
    if (probes_past_line_16 < 10)
      fail($sformatf("only %0d of 10 probes of the 17-line chain walked past line 16", probes_past_line_16));

    // Stall and release on both lanes: recovery rate
    probes.delete();
    for (int i = 0; i < 8000; i++)
      probes.push_back(single_keys[rand_range(0, single_keys.size() - 1)]);
    send_keys(probes, 1'b0, 1'b1, 0);
    stall_start = cycle + 2500;
    wait_until(stall_start);
    before_lines = log_count(stall_start - 1500, stall_start);
    sink_mode = 2;
    stall_length = 2500;
    cycles(stall_length);
    sink_mode = 0;
    release_at = cycle;
    pairs_at_release = pairs_out;
    cycles(4000);
    after_lines = log_count(release_at + 1000, release_at + 4000);
    after_pairs = pairs_out - pairs_at_release;
    $display("stall recovery: %0.3f lines per cycle before a %0d-cycle stall, %0.3f from 1000 to 4000 cycles after release, %0.3f pairs per cycle out over the 4000 cycles",
             real'(before_lines) / 1500.0, stall_length, real'(after_lines) / 3000.0, real'(after_pairs) / 4000.0);
    begin
      string steps;
      steps = "";
      for (int step = 0; step < 8; step++)
        steps = {steps, $sformatf(" %0.3f", real'(log_count(release_at + 500 * step, release_at + 500 * step + 500)) / 500.0)};
      $display("stall recovery: lines per cycle in 500-cycle steps after release:%s", steps);
    end
    wait_drained(30000);

    // Every context of both banks in use, and an output stall that drops most probes at their last
    // line, after the pairs of the two lines before it have gone to staging
    probes.delete();
    for (int i = 0; i < 512; i++) begin
      logic [63:0] key;
      logic [63:0] other;
      key = fresh_key();
      other = key ^ 64'h0000_0001_0000_0000;
      chain_clear();
      for (int position = 0; position < 3; position++) begin
        for (int slot = 0; slot < 4; slot++) begin
          chain_add((slot == 0 || position == 2) ? key : other, next_build_row);
          next_build_row++;
        end
      end
      void'(chain_store(head_of(key, cfg_mult, cfg_mask, cfg_base)));
      probes.push_back(key);
    end
    refetches_before = head_requests - tuples_taken;
    sink_mode = 2;
    send_keys(probes, 1'b0, 1'b1, 0);
    cycles(3 * rtt_max + 1000);
    sink_mode = 0;
    wait_drained(30000);
    $display("stall: %0d refetches with every context in use", head_requests - tuples_taken - refetches_before);
    if (head_requests - tuples_taken - refetches_before < 100)
      fail($sformatf("only %0d refetches with every context in use", head_requests - tuples_taken - refetches_before));
    case_parked_partial_beat();
    check_end(1'b0);
  endtask

  // A parked line whose stored matches and the pairs already held make fewer than four needs no place
  // for a beat, so it completes while the output stalls and staging is full
  task automatic case_parked_partial_beat();
    logic [63:0] keys[$];
    logic [63:0] key;
    logic [63:0] watched;
    longint give_up;
    longint stall_end;

    rtt_min = 600;
    rtt_max = 600;
    ready_mode = 0;
    sink_mode = 2;

    // Four pairs a line: the output register and staging's 256 beats fill, and the rest park
    for (int i = 0; i < 300; i++) begin
      key = fresh_key();
      build_key_chain(key, 1, 4);
      keys.push_back(key);
    end

    // Two valid slots, both matching: no beat is possible, so the line completes and two pairs are held
    key = fresh_key();
    chain_clear();
    chain_add(key, next_build_row);
    chain_add(key, next_build_row + 1);
    next_build_row += 2;
    void'(chain_store(head_of(key, cfg_mult, cfg_mask, cfg_base)));
    keys.push_back(key);

    // Four valid slots, one match and a next line: the line parks, and when it is tried again its
    // one pair and the two held cannot fill a beat
    watched = fresh_key();
    build_key_chain(watched, 2, 1);
    keys.push_back(watched);
    u_nic.watch_head = head_of(watched, cfg_mult, cfg_mask, cfg_base);
    u_nic.watch_context = -1;
    u_nic.watch_line_edge = -1;
    u_nic.watch_hop_edge = -1;
    send_keys(keys, 1'b0, 1'b1, 0);

    // Every later cycle is free for parking's round robin over at most 64 lines
    give_up = cycle + 5000;
    while (u_nic.watch_line_edge < 0 && cycle < give_up)
      @(posedge clk);
    stall_end = u_nic.watch_line_edge + 400;
    wait_until(stall_end);
    if (u_nic.watch_line_edge < 0)
      fail("parked partial beat: the watched line never arrived");
    else if (u_nic.watch_hop_edge < 0)
      fail($sformatf("parked partial beat: no hop request within %0d cycles of a parked line with one match and two pairs held",
                     stall_end - u_nic.watch_line_edge));
    else if (u_nic.watch_hop_edge - u_nic.watch_line_edge <= 6)
      fail("parked partial beat: the watched line did not park, so the case tests nothing");
    else
      $display("stall: a parked line with one match and two pairs held hopped %0d cycles after it arrived, with the output stalled",
               u_nic.watch_hop_edge - u_nic.watch_line_edge);
    sink_mode = 0;
    wait_drained(30000);
    rtt_min = 540;
    rtt_max = 640;
  endtask

  // Test: req_ready toggling with full lane queues
  task automatic test_reqready();
    longint peak;
    longint stop;
    watchdog_cycles = 140000;
    build_workload_table(10, 64'h8CB9_2BA7_2F3D_8DD7, 51'h0_0000_0300_0000, 60);
    power_on();
    configure(64'h8CB9_2BA7_2F3D_8DD7, 32'h0000_03FF, 51'h0_0000_0300_0000);
    set_enable(1'b1);
    ready_mode = 1;
    ready_percent = 60;
    ready_low_chance = 15;
    ready_low_min = 200;
    ready_low_max = 1500;
    sink_mode = 1;
    sink_percent = 85;
    gap_percent = 5;
    auto_batch_tuples = 1200;
    auto_source = 1'b1;
    while (auto_tuples < 3600)
      @(posedge clk);
    auto_source = 1'b0;
    end_batch_beat();
    wait_drained(40000);
    ready_mode = 0;
    $display("reqready: %0d requests, %0d hops, %0d drops", requests, hop_requests, drops_seen);

    // Every context in use, freed by lines that return late and in scattered order
    rtt_min = 2500;
    rtt_max = 3900;
    traffic_batch(1500);
    peak = 0;
    stop = cycle + 60000;
    while (cycle < stop && (source_queue.size() > 0 || u_source.loaded || out_batch < in_batch)) begin
      if (u_nic.outstanding > peak)
        peak = u_nic.outstanding;
      @(posedge clk);
    end
    wait_drained(0);
    $display("reqready: %0d lines outstanding at most with a long round trip", peak);
    if (peak != 512)
      fail($sformatf("only %0d of 512 contexts in use at once with a long round trip", peak));
    check_end(1'b0);
  endtask

  // Reset helpers: every reset at its minimum length, asserted between clock edges
  task automatic pulse_core_reset();
    #0.29;
    rst_n = 1'b0;
    #(24 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset();
    #0.31;
    reg_rst_n = 1'b0;
    #16.0;
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset();
    #0.37;
    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
  endtask

  task automatic check_idcode();
    logic [63:0] captured;
    u_tap.scan_dr(32, 64'h0, captured);
    if (captured[31:0] != 32'h04A5_0001)
      fail($sformatf("IDCODE read %h", captured[31:0]));
  endtask

  // Stale lines from the NIC three edges after the next core reset ends
  task automatic spurious_after_next_release(input int lines);
    longint previous_release;
    previous_release = release_edge;
    while (release_edge == previous_release)
      @(posedge clk);
    while (cycle < release_edge + 3)
      @(posedge clk);
    u_nic.spurious_lines = lines;
  endtask

  task automatic check_stale_after_reset(input longint release_at);
    logic [47:0] stale;
    logic [47:0] lines;
    logic [31:0] status;
    longint low;
    longint high;
    wait_until(release_at + 1400);
    low = log_count(release_at + 4, release_at + longint'(STALE_CYCLES));
    high = log_count(release_at + 1, release_at + longint'(STALE_CYCLES));
    read_counter(CNT_STALE, stale);
    read_counter(CNT_LINES, lines);
    if (stale < 48'(low) || stale > 48'(high))
      fail($sformatf("STALE counter %0d after a core reset, bench delivered %0d to %0d old lines", stale, low, high));
    if (lines != stale)
      fail($sformatf("LINES counter %0d differs from STALE %0d inside the stale window", lines, stale));
    read_status(status);
    if (low > 0 && !status[ST_STALE])
      fail($sformatf("STATUS %h: stale_seen clear after stale lines", status));
    $display("resets: %0d old lines counted stale after the core reset released at edge %0d", stale, release_at);
  endtask

  task automatic restart_traffic(input logic [63:0] mult, input address_t base);
    configure(mult, 32'h0000_03FF, base);
    set_enable(1'b1);
    auto_source = 1'b1;
  endtask

  // Waits for a reg_clk edge that falls in one of several equal parts of the core period after a clk
  // edge. The periods differ by 0.228 ns modulo the core period, so a part of a quarter is reached within
  // five reg_clk cycles.
  task automatic wait_phase(input int part, input int parts);
    realtime phase;
    int found;
    for (int i = 0; i < 20; i++) begin
      @(posedge reg_clk);
      phase = $realtime - clk_rise_time;
      found = int'($floor(phase * parts / period_ns));
      if (found == part)
        return;
    end
    fail($sformatf("no reg_clk edge in part %0d of %0d of the core period", part, parts));
  endtask

  // A write held 30 reg_clk cycles with a core reset some core cycles after reg_req rose. An acknowledge
  // before the reset's release means that the reset cleared the write, one after it that the write was
  // held and performed after the reset.
  task automatic held_write_meets_reset(input int offset, input int phase, inout int early, inout int late);
    logic [31:0] seen;
    logic [31:0] value;
    logic [31:0] expected;
    int rises;
    int falls;
    string label;
    label = $sformatf("write held 30 cycles, core reset %0d core cycles after reg_req, phase %0d", offset, phase);
    wait_phase(phase, 4);
    fork
      begin
        u_reg.start(1'b1, REG_MASK, 32'h0000_00FF);
        u_reg.hold(30, rises, falls, seen);
        u_reg.finish();
      end
      begin
        @(posedge reg_req);
        cycles(offset);
        pulse_core_reset();
      end
    join
    if (rises != 1 || falls != 0) begin
      fail($sformatf("%s: reg_ack rose %0d times and fell %0d times under reg_req", label, rises, falls));
      return;
    end
    if (ack_rise_time < core_release_time) begin
      expected = 32'h0;
      early++;
    end else begin
      expected = 32'h0000_00FF;
      late++;
    end
    u_reg.read(REG_MASK, value);
    if (value != expected)
      fail($sformatf("%s: TABLE_MASK %h, expected %h from reg_ack at %0.3f ns and the reset's release at %0.3f ns",
                     label, value, expected, ack_rise_time, core_release_time));
  endtask

  // A write whose reg_req falls some reg_clk cycles after reg_ack, with a core reset some core cycles
  // after reg_ack rose. With next set, the next write starts as soon as reg_ack is low and meets the reset.
  task automatic acknowledged_write_meets_reset(input int offset, input int hold, input int phase, input bit next);
    logic [31:0] seen;
    logic [31:0] value;
    int rises;
    int falls;
    int rises_before;
    bit acked;
    string label;
    label = $sformatf("reg_req held %0d cycles after reg_ack, core reset %0d core cycles after reg_ack, phase %0d",
                      hold, offset, phase);
    if (next)
      label = {label, ", next write"};
    wait_phase(phase, 4);
    fork
      begin
        u_reg.start(1'b1, REG_MASK, 32'h0000_00FF);
        u_reg.wait_ack(2000, acked, seen);
        if (!acked)
          fail($sformatf("%s: no reg_ack", label));
        u_reg.hold(hold, rises, falls, seen);
        if (falls != 0)
          fail($sformatf("%s: reg_ack fell %0d times under reg_req", label, falls));
        u_reg.finish();
        rises_before = ack_rises;
        if (next) begin
          u_reg.raise(1'b1, REG_BASE_LO, 32'h5A00_000D);
          u_reg.wait_ack(2000, acked, seen);
          if (!acked)
            fail($sformatf("%s: no reg_ack for the next write", label));
          else if (ack_rise_time < core_release_time)
            fail($sformatf("%s: the next write was acknowledged before the core reset ended", label));
          u_reg.finish();
        end
      end
      begin
        @(posedge reg_ack);
        cycles(offset);
        pulse_core_reset();
      end
    join

    // reg_req stays low past the reset, where a repeated acknowledge would show
    repeat (12)
      @(posedge reg_clk);
    if (ack_rises - rises_before != int'(next))
      fail($sformatf("%s: %0d reg_ack rises after reg_req fell, %0d expected", label,
                     ack_rises - rises_before, int'(next)));
    u_reg.read(REG_MASK, value);
    if (value != 32'h0)
      fail($sformatf("%s: TABLE_MASK %h after the core reset, expected 0", label, value));
    if (next) begin
      u_reg.read(REG_BASE_LO, value);
      if (value != 32'h5A00_000D)
        fail($sformatf("%s: TABLE_BASE_LO %h, expected 5a00000d from the write held across the reset", label, value));
    end
  endtask

  // Test: resets alone and together, from a random start, and across bridge transfers
  task automatic test_resets();
    logic [63:0] mult;
    address_t base;
    logic [31:0] value;
    logic [47:0] tuples_before;
    logic [47:0] tuples_after;
    longint taken_before;
    bit acked;
    int resets_before;

    watchdog_cycles = 90000;
    mult = 64'hA076_1D64_78BD_642F;
    base = 51'h0_0000_0700_0000;
    build_workload_table(10, mult, base, 40);
    sink_mode = 1;
    sink_percent = 90;
    auto_batch_tuples = 600;

    // Random start, then all three resets together at their minimum lengths
    random_inputs = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    cycles(rand_range(20, 300));
    random_inputs = 1'b0;
    fork
      pulse_core_reset();
      pulse_register_reset();
      pulse_tap_reset();
    join
    fork
      begin
        logic [31:0] first;
        u_reg.read(REG_MULT_LO, first);
        if (first != 32'd1)
          fail($sformatf("MULT_LO read %h in the first access after reset", first));
      end
      begin
        u_tap.step(1'b0, 1'b0);
        check_idcode();
      end
      begin
        while (release_edge < 0 || cycle < release_edge + 3)
          @(posedge clk);
        u_nic.spurious_lines = 3;
        source_queue.push_back(make_beat(rand64(), rand32(), rand64(), rand32(), KEEP_ALL, 1'b0, 0));
      end
    join
    check_stale_after_reset(release_edge);
    u_reg.write(REG_STATUS, 32'h0000_000C);
    read_status(value);
    if (value[ST_STALE] || value[ST_PROTOCOL])
      fail($sformatf("STATUS %h: sticky bits survive a write of ones", value));

    // Traffic, then the core reset alone
    note("core reset alone in mid-traffic");
    restart_traffic(mult, base);
    while (first_request_edge < 0)
      @(posedge clk);
    cycles(1500);
    resets_before = core_resets;
    auto_source = 1'b0;
    fork
      pulse_core_reset();
      begin
        cycles(6);
        u_reg.start(1'b1, REG_MASK, 32'h0000_00FF);
        u_reg.wait_ack(2000, acked, value);
        if (!acked)
          fail("no reg_ack for a write held across a core reset");
        else if (u_reg.ack_cycle <= release_edge + 3)
          fail($sformatf("reg_ack at core edge %0d, before the core reset released at %0d ended", u_reg.ack_cycle, release_edge));
        u_reg.finish();
        u_reg.read(REG_MASK, value);
        if (value != 32'h0000_00FF)
          fail($sformatf("a write held across a core reset read back %h", value));
      end
      spurious_after_next_release(1);
    join
    check_stale_after_reset(release_edge);
    first_request_edge = -1;
    restart_traffic(mult, base);
    while (first_request_edge < 0)
      @(posedge clk);
    cycles(1000);

    // Register-port reset alone, in the middle of a read, and a read in its first cycle after
    note("register-port reset alone");
    taken_before = tuples_taken;
    resets_before = core_resets;
    u_reg.read(REG_COUNTERS + 16'(8 * CNT_TUPLES), value);
    tuples_before = {16'h0, value};
    u_reg.start(1'b0, REG_COUNTERS + 16'(8 * CNT_PAIRS), '0);
    @(posedge reg_clk);
    u_reg.abandon();
    pulse_register_reset();
    u_reg.read(REG_COUNTERS + 16'(8 * CNT_TUPLES), value);
    tuples_after = {16'h0, value};
    if (tuples_after < tuples_before || core_resets != resets_before)
      fail($sformatf("a register-port reset disturbed the core (TUPLES %0d then %0d)", tuples_before, tuples_after));
    if (48'(value) > 48'(tuples_taken) || 48'(value) + 2 < 48'(taken_before))
      fail($sformatf("TUPLES read %0d after a register-port reset, bench counted %0d to %0d", value, taken_before, tuples_taken));

    // TAP reset alone in the middle of a scan, and an IDCODE scan right after it
    note("TAP reset alone");
    fork
      begin
        logic [63:0] captured;
        u_tap.abort = 1'b0;
        u_tap.scan_dr(32, 64'h0, captured);
      end
      begin
        repeat (12)
          @(posedge tck);
        u_tap.abort = 1'b1;
        pulse_tap_reset();
      end
    join
    u_tap.abort = 1'b0;
    u_tap.step(1'b0, 1'b0);
    check_idcode();
    if (core_resets != resets_before)
      fail("a TAP reset disturbed the core");

    // Scans through Pause-IR and Pause-DR keep their bits
    begin
      logic [3:0] instruction;
      logic [63:0] captured;
      u_tap.scan_ir_paused(4'b1111, instruction);
      if (instruction != 4'b0001)
        fail($sformatf("instruction register captured %b in a scan through Pause-IR", instruction));
      u_tap.scan_dr_paused(2, 64'h3, captured);
      if (captured[1:0] != 2'b10)
        fail($sformatf("BYPASS shifted out %b through Pause-DR", captured[1:0]));
      u_tap.scan_ir_paused(4'b0001, instruction);
      u_tap.scan_dr_paused(32, 64'h0, captured);
      if (captured[31:0] != 32'h04A5_0001)
        fail($sformatf("IDCODE read %h through Pause-DR", captured[31:0]));
    end
    cycles(500);

    // All three together in mid-traffic, with an access on each port right after
    note("all resets together in mid-traffic");
    auto_source = 1'b0;
    fork
      pulse_core_reset();
      pulse_register_reset();
      pulse_tap_reset();
    join
    fork
      begin
        logic [31:0] first;
        u_reg.read(REG_MULT_LO, first);
        if (first != 32'd1)
          fail($sformatf("MULT_LO read %h in the first access after reset", first));
      end
      begin
        u_tap.step(1'b0, 1'b0);
        check_idcode();
      end
    join
    check_stale_after_reset(release_edge);
    first_request_edge = -1;
    restart_traffic(mult, base);
    while (first_request_edge < 0)
      @(posedge clk);
    cycles(800);
    auto_source = 1'b0;
    end_batch_beat();
    wait_drained(30000);
    set_enable(1'b0);
    wait_idle(400);

    // Core reset at every core cycle of a bridge transfer
    note("core reset at each cycle of a bridge transfer");
    for (int offset = 0; offset < 40; offset++) begin
      logic [31:0] prior;
      logic [31:0] written;
      logic [31:0] seen;
      prior = 32'h0000_0FFF >> (offset % 8);
      written = 32'h0003_FFFF >> (offset % 8);
      u_reg.write(REG_MASK, prior);
      fork
        begin
          u_reg.start(offset[0], REG_MASK, written);
          u_reg.wait_ack(2000, acked, seen);
          if (!acked)
            fail($sformatf("no reg_ack for an access with a core reset %0d cycles into it", offset));
          u_reg.finish();
        end
        begin
          @(posedge reg_clk);
          cycles(offset);
          pulse_core_reset();
        end
      join
      if (!offset[0] && !(seen == prior || seen == 32'h0))
        fail($sformatf("a read with a core reset %0d cycles into it returned %h", offset, seen));
      u_reg.read(REG_MASK, value);
      if (offset[0] && !(value == written || value == 32'h0))
        fail($sformatf("a write with a core reset %0d cycles into it left %h", offset, value));
      if (!offset[0] && value != 32'h0)
        fail($sformatf("TABLE_MASK %h after a core reset", value));
    end

    // Core reset at each core cycle of a register access whose reg_req stays high long after reg_ack, or
    // falls soon after it with or without a next write, at four phases of the clocks. The held write's
    // reset comes 26 down to 0 core cycles after reg_req.
    note("core reset under held and acknowledged register requests");
    begin
      int early;
      int late;
      early = 0;
      late = 0;
      for (int phase = 0; phase < 4; phase++) begin
        for (int offset = 0; offset <= 26; offset++) begin
          held_write_meets_reset(26 - offset, phase, early, late);
          if (offset <= 6) begin
            acknowledged_write_meets_reset(offset, 3, phase, 1'b0);
            acknowledged_write_meets_reset(offset, 4, phase, 1'b0);
            acknowledged_write_meets_reset(offset, 4, phase, 1'b1);
          end
        end
      end
      $display("resets: held write acknowledged before the core reset's release in %0d cases, after it in %0d", early, late);
    end

    // Register-port reset at every register cycle of a transfer
    note("register-port reset at each cycle of a bridge transfer");
    u_reg.write(REG_MULT_HI, 32'h5EED_0123);
    for (int offset = 1; offset <= 10; offset++) begin
      logic [31:0] prior;
      logic [31:0] written;
      prior = 32'h0000_00FF >> (offset % 4);
      written = 32'h000F_FFFF >> (offset % 4);
      u_reg.write(REG_MASK, prior);
      u_reg.start(offset[0], REG_MASK, written);
      repeat (offset)
        @(posedge reg_clk);
      u_reg.abandon();
      pulse_register_reset();
      u_reg.read(REG_MULT_HI, value);
      if (value != 32'h5EED_0123)
        fail($sformatf("first read after a register-port reset %0d cycles into a transfer returned %h", offset, value));
      u_reg.read(REG_MASK, value);
      if (!(value == prior || (offset[0] && value == written)))
        fail($sformatf("TABLE_MASK %h after a register-port reset %0d cycles into a transfer", value, offset));
    end

    // Core reset with test_mode high: the pin resets the logic directly, so the registers behind
    // s_axis_tready are reset at the first edge that sees rst_n low
    note("core reset with test_mode high");
    set_enable(1'b1);
    cycles(10);
    if (!s_axis_tready)
      fail("s_axis_tready low on an idle engine with CTRL.enable set");
    test_mode = 1'b1;
    cycles(4);
    fork
      pulse_core_reset();
      begin
        @(negedge rst_n);
        @(posedge clk);
        while (!rst_n) begin
          @(posedge clk);
          if (!rst_n && (s_axis_tready || req_valid || m_axis_tvalid))
            fail($sformatf("test_mode reset: s_axis_tready %b, req_valid %b, m_axis_tvalid %b after the first edge with rst_n low",
                           s_axis_tready, req_valid, m_axis_tvalid));
        end
      end
      spurious_after_next_release(2);
    join
    ingest_allowed = 1'b0;
    check_read(REG_CTRL, 32'h0, "CTRL after a test_mode reset");
    check_read(REG_MULT_LO, 32'h1, "MULT_LO after a test_mode reset");
    check_read(REG_MASK, 32'h0, "TABLE_MASK after a test_mode reset");
    read_status(value);
    if (!value[ST_IDLE] || value[ST_NEEDS_RESET] || value[ST_PROTOCOL])
      fail($sformatf("STATUS %h after a test_mode reset", value));
    check_read(REG_COUNTERS + 16'(8 * CNT_TUPLES), 32'h0, "TUPLES after a test_mode reset");
    check_stale_after_reset(release_edge);
    test_mode = 1'b0;
    cycles(10);

    // Traffic after the last core reset, checked to the end
    note("traffic after the last reset");
    first_request_edge = -1;
    restart_traffic(mult, base);
    while (first_request_edge < 0)
      @(posedge clk);
    cycles(1200);
    auto_source = 1'b0;
    end_batch_beat();
    wait_drained(30000);
    check_end(1'b0);
  endtask

  // Test: registers during traffic
  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    u_reg.read(address, value);
    if (value != expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  task automatic check_counter_live(input int index, input string name);
    logic [31:0] value;
    longint low;
    longint high;
    case (index)
      CNT_TUPLES: low = tuples_taken;
      CNT_LINES: low = lines_sampled;
      default: low = pairs_out;
    endcase
    u_reg.read(REG_COUNTERS + 16'(8 * index), value);
    case (index)
      CNT_TUPLES: high = tuples_taken;
      CNT_LINES: high = lines_sampled;
      default: high = pairs_out;
    endcase
    if (longint'(value) + 2 < low || longint'(value) > high)
      fail($sformatf("%s counter read %0d during traffic, bench counted %0d to %0d", name, value, low, high));
  endtask

  task automatic test_regs();
    logic [63:0] mult;
    address_t base;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] preset;
    logic [47:0] previous;
    logic [47:0] current;
    longint taken_at_preset;
    longint illegal_before;
    logic [31:0] lanes;
    logic [15:0] unmapped[12] = '{16'h0020, 16'h0024, 16'h0030, 16'h003C, 16'h0088, 16'h008C, 16'h00FC,
                                16'h0100, 16'h1000, 16'h4040, 16'h8000, 16'hFFFC};
    logic [15:0] alias_offsets[8] = '{16'h0000, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h0040, 16'h0084};

    watchdog_cycles = 60000;
    mult = 64'h94D0_49BB_1331_11EB;
    base = 51'h0_0000_0900_0000;
    build_workload_table(10, mult, base, 30);
    power_on();

    // Reset values and read-back
    check_read(REG_CTRL, 32'h0, "CTRL reset value");
    check_read(REG_STATUS, 32'h1, "STATUS reset value");
    check_read(REG_BASE_LO, 32'h0, "TABLE_BASE_LO reset value");
    check_read(REG_BASE_HI, 32'h0, "TABLE_BASE_HI reset value");
    check_read(REG_MASK, 32'h0, "TABLE_MASK reset value");
    check_read(REG_MULT_LO, 32'h1, "MULT_LO reset value");
    check_read(REG_MULT_HI, 32'h0, "MULT_HI reset value");
    u_reg.read(REG_PARAMS, lanes);
    if (lanes != 32'd1 && lanes != 32'd2)
      fail($sformatf("PARAMS reads %h; one or two hash lanes are accepted", lanes));
    for (int i = 0; i < COUNTERS; i++) begin
      check_read(REG_COUNTERS + 16'(8 * i), 32'h0, "counter reset value");
      check_read(REG_COUNTERS + 16'(8 * i + 4), 32'h0, "counter reset value");
    end
    u_reg.write(REG_BASE_LO, 32'hA5A5_5A5A);
    check_read(REG_BASE_LO, 32'hA5A5_5A5A, "TABLE_BASE_LO");
    u_reg.write(REG_BASE_HI, 32'hFFFF_FFFF);
    check_read(REG_BASE_HI, 32'h0007_FFFF, "TABLE_BASE_HI");
    u_reg.write(REG_MASK, 32'hFFFF_FFFF);
    check_read(REG_MASK, 32'hFFFF_FFFF, "TABLE_MASK");
    u_reg.write(REG_MULT_LO, 32'h1234_5678);
    check_read(REG_MULT_LO, 32'h1234_5679, "MULT_LO written even");
    u_reg.write(REG_MULT_HI, 32'h8765_4321);
    check_read(REG_MULT_HI, 32'h8765_4321, "MULT_HI");
    u_reg.write(REG_PARAMS, 32'hFFFF_FFFF);
    check_read(REG_PARAMS, lanes, "PARAMS after a write");
    u_reg.write(REG_STATUS, 32'hFFFF_FFFF);
    check_read(REG_STATUS, 32'h1, "STATUS after writing ones");
    foreach (unmapped[i]) begin
      u_reg.write(unmapped[i], 32'hFFFF_FFFF);
      check_read(unmapped[i], 32'h0, "unmapped address");
    end
    check_read(REG_CTRL, 32'h0, "CTRL after writes to unmapped addresses");
    check_read(REG_COUNTERS, 32'h0, "TUPLES after writes to unmapped addresses");
    check_read(REG_BASE_LO, 32'hA5A5_5A5A, "TABLE_BASE_LO after writes to unmapped addresses");

    // Aliasing: a mapped offset with one upper address bit set is unmapped
    for (int k = 7; k < 16; k++) begin
      foreach (alias_offsets[i]) begin
        logic [15:0] address;
        address = 16'(1 << k) | alias_offsets[i];
        if (address < 16'h0020 || (address >= REG_COUNTERS && address < REG_COUNTERS + 16'(8 * COUNTERS)))
          continue;
        u_reg.write(address, {~address, address} | 32'h1);
        check_read(address, 32'h0, "unmapped address above a mapped register");
      end
    end
    check_read(REG_CTRL, 32'h0, "CTRL after writes to its aliases");
    check_read(REG_BASE_LO, 32'hA5A5_5A5A, "TABLE_BASE_LO after writes to its aliases");
    check_read(REG_BASE_HI, 32'h0007_FFFF, "TABLE_BASE_HI after writes to its aliases");
    check_read(REG_MASK, 32'hFFFF_FFFF, "TABLE_MASK after writes to its aliases");
    check_read(REG_MULT_LO, 32'h1234_5679, "MULT_LO after writes to its aliases");
    check_read(REG_MULT_HI, 32'h8765_4321, "MULT_HI after writes to its aliases");
    for (int i = 0; i < COUNTERS; i++) begin
      check_read(REG_COUNTERS + 16'(8 * i), 32'h0, "counter after writes to its aliases");
      check_read(REG_COUNTERS + 16'(8 * i + 4), 32'h0, "counter after writes to its aliases");
    end

    // Traffic with accesses during it
    configure(mult, 32'h0000_03FF, base);
    set_enable(1'b1);
    sink_mode = 1;
    sink_percent = 80;
    gap_percent = 10;
    auto_batch_tuples = 1000;
    auto_source = 1'b1;
    while (first_request_edge < 0)
      @(posedge clk);
    cycles(800);
    for (int round = 0; round < 6; round++) begin
      check_read(REG_CTRL, 32'h1, "CTRL during traffic");
      check_read(REG_PARAMS, lanes, "PARAMS during traffic");
      if (u_nic.outstanding > 0) begin
        read_status(value);
        if (value[ST_IDLE] && u_nic.outstanding > 0)
          fail($sformatf("STATUS %h: idle set while probes are outstanding", value));
      end
      check_counter_live(CNT_TUPLES, "TUPLES");
      check_counter_live(CNT_LINES, "LINES");
      check_counter_live(CNT_PAIRS, "PAIRS");
      check_read(unmapped[round], 32'h0, "unmapped address during traffic");
      cycles(150);
    end

    // Sticky protocol error, cleared by writing one
    illegal_before = illegal_beats;
    source_queue.push_back(make_beat(workload_key(), next_probe_row, workload_key(), next_probe_row + 1, 32'h0001_0001, 1'b0, 0));
    next_probe_row += 2;
    while (illegal_beats == illegal_before)
      @(posedge clk);
    cycles(10);
    read_status(value);
    if (!value[ST_PROTOCOL])
      fail($sformatf("STATUS %h: protocol_error clear after an illegal keep", value));
    u_reg.write(REG_STATUS, 32'h0000_0000);
    read_status(value);
    if (!value[ST_PROTOCOL])
      fail($sformatf("STATUS %h: protocol_error cleared by writing zero", value));
    u_reg.write(REG_STATUS, 32'h0000_0004);
    read_status(value);
    if (value[ST_PROTOCOL])
      fail($sformatf("STATUS %h: protocol_error not cleared by writing one", value));

    // Clearing enable stops ingest and lets the probes already taken complete
    set_enable(1'b0);
    auto_source = 1'b0;
    cycles(2000);
    wait_nic_empty(5000);
    cycles(200);
    if (out_batch != in_batch)
      fail($sformatf("batch %0d did not end after ingest was disabled", out_batch));
    if (pairs_outstanding(in_batch) > 3)
      fail($sformatf("%0d pairs missing after ingest was disabled; at most a partial beat may wait for the batch end",
                     pairs_outstanding(in_batch)));

    // Counter preset near the low-word wrap, read across it
    source_flush = 1'b1;
    cycles(2);
    preset = 48'h0000_FFFF_FFF0;
    u_reg.write(REG_COUNTERS + 16'(8 * CNT_TUPLES + 4), 32'(preset[47:32]));
    u_reg.write(REG_COUNTERS + 16'(8 * CNT_TUPLES), preset[31:0]);
    taken_at_preset = tuples_taken;
    read_counter(CNT_TUPLES, current);
    if (current != preset)
      fail($sformatf("TUPLES counter preset to %h reads %h", preset, current));
    counter_offset[CNT_TUPLES] = preset - 48'(taken_at_preset);
    previous = current;
    for (int i = 0; i < 32; i++)
      source_queue.push_back(make_beat(workload_key(), next_probe_row + 32'(2 * i), workload_key(), next_probe_row + 32'(2 * i + 1),
                                       KEEP_ALL, 1'b0, 24));
    next_probe_row += 64;
    set_enable(1'b1);
    while (source_queue.size() > 0 || u_source.loaded) begin
      u_reg.read(REG_COUNTERS + 16'(8 * CNT_TUPLES), low);
      u_reg.read(REG_COUNTERS + 16'(8 * CNT_TUPLES + 4), high);
      current = {high[15:0], low};
      if (current < previous || current > preset + 48'(tuples_taken - taken_at_preset))
        fail($sformatf("TUPLES read %h after %h across the low-word wrap (preset %h, %0d tuples since)",
                       current, previous, preset, tuples_taken - taken_at_preset));
      previous = current;
    end
    cycles(20);
    read_counter(CNT_TUPLES, current);
    if (current != preset + 48'd64)
      fail($sformatf("TUPLES counter %h after 64 tuples from %h", current, preset));

    // Finish with a batch end and compare every counter
    auto_source = 1'b1;
    cycles(1500);
    auto_source = 1'b0;
    end_batch_beat();
    wait_drained(30000);
    check_end(1'b0);
  endtask

  // Test: TAP and MBIST
  task automatic tap_status(output logic [13:0] status);
    logic [3:0] captured;
    logic [63:0] data;
    u_tap.scan_ir(4'b0011, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
    u_tap.scan_dr(14, 64'h0, data);
    status = data[13:0];
  endtask

  task automatic tap_start(input bit value);
    logic [3:0] captured;
    logic [63:0] data;
    u_tap.scan_ir(4'b0010, captured);
    u_tap.scan_dr(1, 64'(value), data);
  endtask

  task automatic mbist_full_run(input logic [9:0] expected_fail);
    logic [13:0] status;
    longint started;
    bit seen_busy;
    bit done;
    tap_start(1'b0);
    tap_start(1'b1);
    started = u_tap.update_cycle;
    seen_busy = 1'b0;
    done = 1'b0;
    while (!done) begin
      tap_status(status);
      if (status[0])
        seen_busy = 1'b1;
      if (status[1]) begin
        done = 1'b1;
        if (u_tap.capture_cycle < started + 19200)
          fail($sformatf("MBIST done %0d cycles after start, before 19,200 accesses", u_tap.capture_cycle - started));
      end else if (u_tap.capture_cycle > started + 20000 + 150) begin
        fail($sformatf("MBIST not done %0d cycles after start", u_tap.capture_cycle - started));
        break;
      end
    end
    if (!seen_busy)
      fail("MBIST_STATUS never showed busy");
    if (status[0] || status[2])
      fail($sformatf("MBIST_STATUS %b after the run (busy or refused set)", status));
    if (status[3] != (expected_fail != '0) || status[13:4] != expected_fail)
      fail($sformatf("MBIST_STATUS %b after the run, expected macro fail bits %b", status, expected_fail));
    $display("mbist: done at a capture %0d core cycles after start", u_tap.capture_cycle - started);
  endtask

  task automatic traffic_batch(input int tuples);
    logic [63:0] keys[$];
    for (int i = 0; i < tuples; i++)
      keys.push_back(workload_key());
    send_keys(keys, 1'b0, 1'b1, 2);
  endtask

  // One word of every macro of the named type fails, in the memory models only
  task automatic test_mbist_fault(input string macro_type);
    logic [9:0] expected_fail;
    logic [31:0] value;
    case (macro_type)
      "fakeram7_128x64": expected_fail = 10'b00_0000_0011;
      "fakeram_256x128": expected_fail = 10'b00_0000_1100;
      "fakeram7_64x256": expected_fail = 10'b00_0011_0000;
      "fakeram_256x64": expected_fail = 10'b11_1100_0000;
      default: begin
        fail($sformatf("no macro type %s", macro_type));
        return;
      end
    endcase
    power_on();
    wait_idle(200);
    mbist_full_run(expected_fail);
    read_status(value);
    if (!value[ST_NEEDS_RESET])
      fail($sformatf("STATUS %h: needs_reset clear after an MBIST run", value));
  endtask

  task automatic test_mbist();
    string fault_macro;
    logic [63:0] mult;
    address_t base;
    logic [63:0] data;
    logic [3:0] captured;
    logic [13:0] status;
    logic [31:0] value;
    longint taken;

    watchdog_cycles = 90000;
    if ($value$plusargs("mbist_fault=%s", fault_macro)) begin
      test_mbist_fault(fault_macro);
      return;
    end
    mult = 64'hD6E8_FEB8_6659_FD93;
    base = 51'h0_0000_0B00_0000;
    build_workload_table(8, mult, base, 30);
    power_on();

    // IDCODE selected after trst_n, captured IR value, BYPASS
    u_tap.step(1'b0, 1'b0);
    check_idcode();
    u_tap.scan_ir(4'b1111, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
    u_tap.scan_dr(10, 64'h2D5, data);
    if (data[9:0] != {9'h0D5, 1'b0})
      fail($sformatf("BYPASS shifted %b for %b", data[9:0], 10'h2D5));
    u_tap.scan_ir(4'b0110, captured);
    u_tap.scan_dr(6, 64'h2B, data);
    if (data[5:0] != {5'h0B, 1'b0})
      fail($sformatf("unused instruction shifted %b for %b, not as BYPASS", data[5:0], 6'h2B));
    u_tap.scan_ir(4'b0001, captured);
    check_idcode();

    // Start refused while traffic runs
    configure(mult, 32'h0000_00FF, base);
    set_enable(1'b1);
    traffic_batch(1500);
    while (first_request_edge < 0)
      @(posedge clk);
    cycles(300);
    tap_start(1'b1);
    tap_status(status);
    if (!status[2] || status[0])
      fail($sformatf("MBIST_STATUS %b: a start during traffic was not refused", status));
    tap_start(1'b0);
    wait_drained(30000);

    // Full run on the idle engine
    set_enable(1'b0);
    wait_idle(200);
    mbist_full_run(10'b0);
    read_status(value);
    if (!value[ST_NEEDS_RESET])
      fail($sformatf("STATUS %h: needs_reset clear after an MBIST run", value));
    ingest_allowed = 1'b0;
    u_reg.write(REG_CTRL, 32'd1);
    traffic_batch(20);
    cycles(400);
    if (u_source.loaded == 1'b0 && source_queue.size() == 0)
      fail("ingest took beats while STATUS.needs_reset was set");

    // Core reset with the start bit still set: no new run
    pulse_core_reset();
    cycles(10);
    source_flush = 1'b1;
    cycles(3000);
    tap_status(status);
    if (status[0])
      fail($sformatf("MBIST_STATUS %b: a start bit left set restarted MBIST after the core reset", status));
    if (!status[1])
      fail($sformatf("MBIST_STATUS %b: result lost over a core reset", status));
    read_status(value);
    if (value[ST_NEEDS_RESET])
      fail($sformatf("STATUS %h: needs_reset still set after the core reset", value));

    // Traffic passes after the reset
    first_request_edge = -1;
    configure(mult, 32'h0000_00FF, base);
    set_enable(1'b1);
    traffic_batch(400);
    wait_drained(30000);
    taken = tuples_taken;
    if (taken != 400)
      fail($sformatf("%0d tuples taken after the MBIST reset, 400 sent", taken));

    // TRST during a run aborts it
    set_enable(1'b0);
    wait_idle(200);
    tap_start(1'b0);
    tap_start(1'b1);
    tap_status(status);
    if (!status[0])
      fail($sformatf("MBIST_STATUS %b: second run not busy", status));
    cycles(3000);
    pulse_tap_reset();
    u_tap.step(1'b0, 1'b0);
    tap_status(status);
    if (status[0])
      fail($sformatf("MBIST_STATUS %b: still busy after trst_n", status));
    read_status(value);
    if (!value[ST_NEEDS_RESET])
      fail($sformatf("STATUS %h: needs_reset clear after an aborted run", value));
    ingest_allowed = 1'b0;
    u_reg.write(REG_CTRL, 32'd1);
    traffic_batch(10);
    cycles(400);
    if (u_source.loaded == 1'b0 && source_queue.size() == 0)
      fail("ingest took beats after an aborted MBIST run");

    // Test-Logic-Reset through tms aborts a run too
    pulse_core_reset();
    cycles(10);
    source_flush = 1'b1;
    cycles(100);
    tap_start(1'b1);
    tap_status(status);
    if (!status[0])
      fail($sformatf("MBIST_STATUS %b: third run not busy", status));
    cycles(1000);
    u_tap.reset_by_tms();
    tap_status(status);
    if (status[0])
      fail($sformatf("MBIST_STATUS %b: still busy after Test-Logic-Reset through tms", status));
    read_status(value);
    if (!value[ST_NEEDS_RESET])
      fail($sformatf("STATUS %h: needs_reset clear after a run aborted through tms", value));

    // A core reset ends a run and returns the engine to service
    pulse_core_reset();
    cycles(100);
    tap_start(1'b1);
    tap_status(status);
    if (!status[0])
      fail($sformatf("MBIST_STATUS %b: fourth run not busy", status));
    cycles(1000);
    pulse_core_reset();
    cycles(200);
    tap_status(status);
    if (status[0])
      fail($sformatf("MBIST_STATUS %b: still busy after a core reset", status));
    read_status(value);
    if (value[ST_NEEDS_RESET])
      fail($sformatf("STATUS %h: needs_reset set after a core reset ended a run", value));
    configure(mult, 32'h0000_00FF, base);
    set_enable(1'b1);
    traffic_batch(300);
    wait_drained(30000);
    check_end(1'b0);
  endtask

  // Test: batches, empty batch ends, long chains and output stalls at a batch end, illegal keeps
  task automatic test_batches();
    logic [63:0] singles[$];
    logic [63:0] long_keys[$];
    logic [63:0] keys[$];
    logic [47:0] value;
    logic [47:0] errors_after;
    logic [31:0] status;
    logic [63:0] chain_17_keys[$];
    longint stall_start;
    longint past_16_before;
    longint drops_before;
    longint beats_seen;
    int quiet;
    bit ingest_held;
    logic [31:0] illegal[10] = '{32'h0001_0001, 32'hFFFF_0000, 32'h0000_FFFE, 32'h0000_0001, 32'h7FFF_FFFF,
                               32'h0001_FFFF, 32'hFFFF_FFFE, 32'h0001_0000, 32'h0000_0000, 32'h00FF_00FF};
    int batch_a;

    watchdog_cycles = 160000;
    power_on();
    configure(64'hBF58_476D_1CE4_E5B9, 32'h0000_03FF, 51'h0_0000_0D00_0000);
    overflow_next = 51'h0_0000_0E00_0000;
    for (int i = 0; i < 200; i++) begin
      singles.push_back(fresh_key());
      build_key_chain(singles[i], 1, 1 + i % 2);
    end
    for (int i = 0; i < 4; i++) begin
      long_keys.push_back(fresh_key());
      build_key_chain(long_keys[i], 8, 2);
    end
    for (int i = 0; i < 4; i++) begin
      chain_17_keys.push_back(fresh_key());
      build_key_chain(chain_17_keys[i], 17, 4);
    end
    set_enable(1'b1);
    sink_mode = 1;
    sink_percent = 70;

    // Small batches and empty batch ends
    for (int round = 0; round < 3; round++) begin
      for (int size = 1; size <= 5; size++) begin
        keys.delete();
        for (int i = 0; i < size; i++)
          keys.push_back(singles[rand_range(0, singles.size() - 1)]);
        send_keys(keys, 1'b0, size != 5, 1);
        if (size == 5)
          empty_end_beat();
      end
      empty_end_beat();
    end
    wait_drained(20000);

    // A long chain at a batch end while the next batch streams
    keys.delete();
    for (int i = 0; i < 59; i++)
      keys.push_back(singles[rand_range(0, singles.size() - 1)]);
    batch_a = in_batch;
    send_keys(keys, 1'b0, 1'b0, 0);
    keys.delete();
    keys.push_back(long_keys[0]);
    send_keys(keys, 1'b1, 1'b1, 0);
    keys.delete();
    for (int i = 0; i < 400; i++)
      keys.push_back(i % 50 == 0 ? long_keys[1 + i % 3] : singles[rand_range(0, singles.size() - 1)]);
    send_keys(keys, 1'b0, 1'b1, 0);
    sink_mode = 0;
    while (in_batch <= batch_a)
      @(posedge clk);
    begin
      longint beats_at_end;
      beats_at_end = beats_taken;
      while (out_batch <= batch_a && beats_taken == beats_at_end)
        @(posedge clk);
      if (out_batch > batch_a)
        fail("ingest waited for the earlier batch to drain before taking the next batch");
    end
    wait_drained(30000);

    // Output stall during the earlier batch's drain, with pairs of the next batch staged
    keys.delete();
    for (int i = 0; i < 31; i++)
      keys.push_back(singles[rand_range(0, singles.size() - 1)]);
    batch_a = in_batch;
    send_keys(keys, 1'b0, 1'b0, 0);
    keys.delete();
    keys.push_back(long_keys[2]);
    send_keys(keys, 1'b1, 1'b1, 0);
    keys.delete();
    for (int i = 0; i < 300; i++)
      keys.push_back(i % 60 == 0 ? long_keys[i / 60 % 4] : singles[rand_range(0, singles.size() - 1)]);
    send_keys(keys, 1'b0, 1'b1, 0);
    while (in_batch <= batch_a)
      @(posedge clk);
    cycles(1500);
    if (out_batch > batch_a)
      fail("the earlier batch ended before the output stall began");
    sink_mode = 2;
    cycles(3000);
    sink_mode = 0;
    wait_drained(60000);

    // A 17-line chain in the next batch while the earlier batch is open and staging fills
    keys.delete();
    for (int i = 0; i < 20; i++)
      keys.push_back(singles[rand_range(0, singles.size() - 1)]);
    batch_a = in_batch;
    send_keys(keys, 1'b0, 1'b0, 0);
    keys.delete();
    keys.push_back(long_keys[1]);
    send_keys(keys, 1'b1, 1'b1, 0);
    keys.delete();
    for (int i = 0; i < 14; i++)
      keys.push_back(chain_17_keys[i % 4]);
    send_keys(keys, 1'b0, 1'b0, 0);
    keys.delete();
    for (int i = 0; i < 400; i++)
      keys.push_back(singles[rand_range(0, singles.size() - 1)]);
    send_keys(keys, 1'b0, 1'b1, 60);
    past_16_before = probes_past_line_16;
    while (in_batch <= batch_a)
      @(posedge clk);
    sink_mode = 2;
    stall_start = cycle;
    drops_before = drops_seen;
    beats_seen = beats_taken;
    quiet = 0;
    ingest_held = 1'b0;
    while (cycle < stall_start + 14000) begin
      @(posedge clk);
      if (beats_taken != beats_seen) begin
        beats_seen = beats_taken;
        quiet = 0;
      end else if (source_queue.size() > 0 || u_source.loaded) begin
        quiet++;
      end
      if (quiet >= 500)
        ingest_held = 1'b1;
    end
    if (out_batch > batch_a)
      fail("the earlier batch ended during the output stall");
    if (drops_seen == drops_before)
      fail("no line of the next batch was dropped during a 14000-cycle output stall");
    $display("batches: %0d drops during the stall, ingest held for 500 cycles or more: %0b", drops_seen - drops_before, ingest_held);
    sink_mode = 0;
    wait_drained(80000);
    if (probes_past_line_16 - past_16_before < 14)
      fail($sformatf("only %0d of 14 probes of the 17-line chains in the next batch walked past line 16",
                     probes_past_line_16 - past_16_before));

    // Illegal keep patterns: counted, flagged, tuples taken by bits 0 and 16
    sink_mode = 1;
    foreach (illegal[i])
      source_queue.push_back(make_beat(singles[rand_range(0, 199)], next_probe_row + 32'(2 * i),
                                       singles[rand_range(0, 199)], next_probe_row + 32'(2 * i + 1), illegal[i], 1'b0, 1));
    next_probe_row += 32;
    keys.delete();
    for (int i = 0; i < 6; i++)
      keys.push_back(singles[rand_range(0, singles.size() - 1)]);
    send_keys(keys, 1'b0, 1'b1, 0);
    wait_drained(20000);
    read_counter(CNT_PROTOCOL, value);
    if (value != 48'(illegal_beats))
      fail($sformatf("PROTOCOL_ERRORS %0d after %0d illegal beats", value, illegal_beats));
    read_status(status);
    if (!status[ST_PROTOCOL])
      fail($sformatf("STATUS %h: protocol_error clear after illegal keeps", status));
    u_reg.write(REG_STATUS, 32'h0000_0004);
    read_status(status);
    if (status[ST_PROTOCOL])
      fail($sformatf("STATUS %h: protocol_error not cleared", status));
    read_counter(CNT_PROTOCOL, errors_after);
    if (errors_after != value)
      fail($sformatf("clearing STATUS.protocol_error changed PROTOCOL_ERRORS from %0d to %0d", value, errors_after));
    check_end(1'b0);
  endtask

  // Test: long chains of the next batch must leave the batch at the output a reservation to close
  task automatic test_reservations();
    logic [63:0] earlier_keys[$];
    logic [63:0] next_keys[$];
    logic [63:0] filler_keys[$];
    logic [63:0] keys[$];
    longint give_up;
    longint past_16_at_fill;
    int batch_a;

    watchdog_cycles = 120000;
    power_on();
    configure(64'hD6E8_FEB8_6659_FD93, 32'h0000_0FFF, 51'h0_0000_1500_0000);
    overflow_next = 51'h0_0000_1600_0000;
    for (int i = 0; i < 4; i++) begin
      earlier_keys.push_back(fresh_key());
      build_key_chain(earlier_keys[i], 22, 1);
    end
    for (int i = 0; i < 12; i++) begin
      next_keys.push_back(fresh_key());
      build_key_chain(next_keys[i], 30, 1);
    end
    for (int i = 0; i < 320; i++) begin
      filler_keys.push_back(fresh_key());
      build_key_chain(filler_keys[i], 1, 4);
    end
    rtt_min = 200;
    rtt_max = 300;
    set_enable(1'b1);

    // The earlier batch's lines park behind a stalled output while the next batch's long chains walk
    sink_mode = 2;
    batch_a = in_batch;
    send_keys(earlier_keys, 1'b0, 1'b1, 0);
    send_keys(next_keys, 1'b0, 1'b0, 0);
    give_up = cycle + 20000;
    while (probes_past_line_16 < 5 && cycle < give_up)
      @(posedge clk);
    note($sformatf("%0d probes of the next batch past line 16 while the earlier batch is open", probes_past_line_16));

    // Fill staging with the next batch's pairs, so its reserved lines park
    past_16_at_fill = probes_past_line_16;
    keys = filler_keys;
    send_keys(keys, 1'b0, 1'b1, 0);
    cycles(2500);
    if (out_batch > batch_a)
      fail("the earlier batch ended during the output stall");

    // The earlier batch's chains now reach line 15 with the next batch holding reservations
    sink_mode = 0;
    wait_drained(40000);
    $display("reservations: %0d probes past line 16 before the fill, %0d in all; %0d drops",
             past_16_at_fill, probes_past_line_16, drops_seen);
    if (probes_past_line_16 < 16)
      fail($sformatf("only %0d of 16 long-chain probes walked past line 16", probes_past_line_16));
    case_drop_below_limit();
    check_end(1'b0);
  endtask

  // Probes dropped at hop index 13, below the long-chain limit, are refetched without a reservation.
  // Every context walks a 15-line chain. Line 13 of each is held back and then returned in order of
  // context number while req_ready is low, so the hop queue and parking fill and the rest drop there.
  // One round in each order drops every context at hop index 13 at least once.
  task automatic case_drop_below_limit();
    logic [63:0] keys[$];
    logic [47:0] chains_before;
    logic [47:0] chains_after;
    longint give_up;
    int missed;

    for (int i = 0; i < 512; i++) begin
      keys.push_back(fresh_key());
      build_key_chain(keys[i], 15, 1);
    end
    rtt_min = 600;
    rtt_max = 600;
    ready_mode = 0;
    sink_mode = 0;
    for (int c = 0; c < 512; c++)
      u_nic.drop_positions[c] = '0;

    for (int round = 0; round < 2; round++) begin
      read_counter(CNT_LONG_CHAINS, chains_before);
      u_nic.hold_index = 13;
      send_keys(keys, 1'b0, 1'b1, 0);
      give_up = cycle + 15000;
      while (u_nic.held.size() < 512 && cycle < give_up)
        @(posedge clk);
      if (u_nic.held.size() < 512)
        fail($sformatf("drop below limit: only %0d of 512 probes reached line 13 at once", u_nic.held.size()));
      ready_mode = 2;
      cycles(20);
      u_nic.hold_index = -1;
      u_nic.release_held(round == 1);
      cycles(600);
      ready_mode = 0;
      wait_drained(40000);
      cycles(10);
      read_counter(CNT_LONG_CHAINS, chains_after);
      if (chains_after != chains_before)
        fail($sformatf("drop below limit: LONG_CHAINS rose by %0d, though no chain reaches line 15", chains_after - chains_before));
    end

    missed = 0;
    for (int c = 0; c < 512; c++)
      if (!u_nic.drop_positions[c][13])
        missed++;
    if (missed > 0)
      fail($sformatf("drop below limit: %0d contexts were never dropped at hop index 13", missed));
    $display("reservations: every context dropped at hop index 13 and refetched; %0d drops in all", drops_seen);
    rtt_min = 540;
    rtt_max = 640;
  endtask

  // Test: hash directed cases and the reference model's case file
  task automatic run_config(input logic [63:0] mult, input logic [31:0] mask, input address_t base, input logic [63:0] keys[$]);
    set_enable(1'b0);
    wait_idle(200);
    configure(mult, mask, base);
    set_enable(1'b1);
    send_keys(keys, 1'b0, 1'b1, 1);
    wait_drained(30000);
  endtask

  task automatic run_case_file(input string path);
    int file;
    logic [575:0] header;
    logic [575:0] record;
    int lines;
    int probes;
    int pair_count;
    int batches;
    int first_batch;
    int index;
    int expected_pairs[logic [95:0]];
    int walked_pairs[logic [95:0]];
    logic [63:0] keys[$];
    logic [31:0] rows[$];
    bit ends[$];
    logic [63:0] mult;
    logic [31:0] mask;
    address_t base;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("reference case file %s cannot be read", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 16384; i++)
      case_records[i] = '0;
    $readmemh(path, case_records);
    header = case_records[0];
    if (header[575:568] != 8'h01) begin
      fail($sformatf("case file %s does not start with a header record", path));
      return;
    end
    mult = header[63:0];
    mask = header[95:64];
    base = header[146:96];
    lines = int'(header[191:160]);
    probes = int'(header[223:192]);
    pair_count = int'(header[255:224]);
    batches = int'(header[287:256]);
    if (1 + lines + probes + pair_count > 16384) begin
      fail("case file is larger than the bench reads");
      return;
    end

    set_enable(1'b0);
    wait_idle(200);
    table_lines.delete();
    index = 1;
    for (int i = 0; i < lines; i++) begin
      record = case_records[index++];
      if (record[575:568] != 8'h02)
        fail($sformatf("case record %0d is not a table line", index - 1));
      table_lines[record[562:512]] = record[511:0];
    end
    for (int i = 0; i < probes; i++) begin
      record = case_records[index++];
      if (record[575:568] != 8'h03)
        fail($sformatf("case record %0d is not a probe", index - 1));
      keys.push_back(record[63:0]);
      rows.push_back(record[95:64]);
      ends.push_back(record[96]);
    end
    for (int i = 0; i < pair_count; i++) begin
      record = case_records[index++];
      if (record[575:568] != 8'h04)
        fail($sformatf("case record %0d is not a pair", index - 1));
      if (expected_pairs.exists(record[95:0]))
        expected_pairs[record[95:0]]++;
      else
        expected_pairs[record[95:0]] = 1;
    end

    // The bench's own walk must agree with the model before the engine is judged
    begin
      int batch;
      bit same;
      batch = 0;
      for (int i = 0; i < probes; i++) begin
        address_t address;
        line_t line;
        address = head_of(keys[i], mult, mask, base);
        do begin
          line = table_line(address);
          for (int s = 0; s < 4; s++)
            if (line[436+s] && line[96*s +: 64] == keys[i]) begin
              logic [95:0] pair;
              pair = {32'(batch), line[96*s+64 +: 32], rows[i]};
              if (walked_pairs.exists(pair))
                walked_pairs[pair]++;
              else
                walked_pairs[pair] = 1;
            end
          address = line[434:384];
        end while (line[435]);
        if (ends[i])
          batch++;
      end
      same = walked_pairs.size() == expected_pairs.size();
      foreach (expected_pairs[pair])
        if (!walked_pairs.exists(pair) || walked_pairs[pair] != expected_pairs[pair])
          same = 1'b0;
      if (!same)
        fail($sformatf("bench walk (%0d distinct pairs) and reference model (%0d) disagree on %s",
                       walked_pairs.size(), expected_pairs.size(), path));
    end

    configure(mult, mask, base);
    set_enable(1'b1);
    first_batch = in_batch;
    for (int i = 0; i < probes; i++) begin
      if (!ends[i] && i + 1 < probes) begin
        source_queue.push_back(make_beat(keys[i], rows[i], keys[i + 1], rows[i + 1], KEEP_ALL, ends[i + 1], 0));
        i++;
      end else begin
        source_queue.push_back(make_beat(keys[i], rows[i], rand64(), rand32(), KEEP_LOW, ends[i], 0));
      end
    end
    wait_drained(120000);
    if (in_batch - first_batch != batches)
      fail($sformatf("case file: %0d batches ended, header says %0d", in_batch - first_batch, batches));
    $display("hash: case file %s, %0d lines, %0d probes, %0d pairs in %0d batches", path, lines, probes, pair_count, batches);
  endtask

  task automatic test_hash();
    logic [63:0] keys[$];
    logic [63:0] mult;
    logic [63:0] key;
    logic [63:0] family;
    logic [31:0] value;
    address_t base;
    int heads_before;
    int distinct;
    bit seen[address_t];
    string case_path;

    watchdog_cycles = 160000;
    case_path = "tests/cases/hjp_probe_seed1.hex";
    void'($value$plusargs("case=%s", case_path));
    power_on();

    // k = 0: every key in bucket 0
    mult = 64'h2545_F491_4F6C_DD1D;
    base = 51'h0_0000_0000_1000;
    configure(mult, 32'h0, base);
    overflow_next = 51'h0_0000_0001_0000;
    chain_clear();
    for (int i = 0; i < 10; i++) begin
      keys.push_back(rand64());
      chain_add(keys[i], next_build_row);
      next_build_row++;
    end
    void'(chain_store(base));
    keys.push_back(rand64());
    keys.push_back(rand64());
    run_config(mult, 32'h0, base, keys);

    // k = 1
    keys.delete();
    table_lines.delete();
    mult = 64'h0000_0000_9E37_79B9;
    base = 51'h0_0000_0000_2000;
    configure(mult, 32'h1, base);
    overflow_next = 51'h0_0000_0002_0000;
    for (int b = 0; b < 2; b++) begin
      chain_clear();
      for (int i = 0; i < 6; i++) begin
        key = key_for_bucket(32'(b), 1, mult_inverse(mult));
        keys.push_back(key);
        chain_add(key, next_build_row);
        next_build_row++;
      end
      void'(chain_store(base + address_t'(b)));
    end
    run_config(mult, 32'h1, base, keys);

    // k = 20, base near the top of the line address space, keys differing only in their top 12 bits
    keys.delete();
    table_lines.delete();
    mult = 64'hC6A4_A793_5BD1_E995;
    base = 51'h7_FFFF_FFF8_0000;
    configure(mult, 32'h000F_FFFF, base);
    overflow_next = 51'h0_0000_0300_0000;
    family = rand64();
    for (int i = 0; i < 64; i++) begin
      key = {12'(i * 37 + 5), family[51:0]};
      keys.push_back(key);
      chain_clear();
      chain_add(key, next_build_row);
      next_build_row++;
      void'(chain_store(head_of(key, mult, 32'h000F_FFFF, base)));
    end
    heads_before = head_log.size();
    run_config(mult, 32'h000F_FFFF, base, keys);
    for (int i = heads_before; i < head_log.size(); i++)
      seen[head_log[i]] = 1'b1;
    distinct = seen.size();
    if (distinct != 64)
      fail($sformatf("64 keys differing only in their top 12 bits went to %0d head lines", distinct));
    distinct = 0;
    foreach (seen[address])
      if (address < base)
        distinct++;
    $display("hash: k = 20 spread 64 keys over %0d head lines, %0d of them wrapped past 2^51", seen.size(), distinct);
    if (distinct == 0)
      fail("no head line wrapped past the top of the line address space");

    // k = 32
    keys.delete();
    table_lines.delete();
    mult = 64'hFF51_AFD7_ED55_8CCD;
    base = 51'h0_0012_3400_0000;
    configure(mult, 32'hFFFF_FFFF, base);
    overflow_next = 51'h0_0000_0400_0000;
    for (int i = 0; i < 24; i++) begin
      key = rand64();
      keys.push_back(key);
      build_key_chain(key, 1 + i % 3, 1 + i % 4);
    end
    run_config(mult, 32'hFFFF_FFFF, base, keys);

    // MULT written even reads back and hashes odd
    keys.delete();
    table_lines.delete();
    mult = 64'h1234_5678_9ABC_DEF0;
    base = 51'h0_0000_0500_0000;
    set_enable(1'b0);
    wait_idle(200);
    configure(mult, 32'h0000_00FF, base);
    u_reg.read(REG_MULT_LO, value);
    if (value != 32'h9ABC_DEF1)
      fail($sformatf("MULT_LO written %h reads %h", 32'h9ABC_DEF0, value));
    overflow_next = 51'h0_0000_0600_0000;
    for (int i = 0; i < 32; i++) begin
      keys.push_back(fresh_key());
      build_key_chain(keys[i], 1 + i % 2, 1);
    end
    run_config(mult, 32'h0000_00FF, base, keys);

    // Reference model case
    run_case_file(case_path);
    check_end(1'b0);
  endtask

  // Watchdog, error stop and the verdict
  task automatic verdict();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL: %s", first_error);
    end
    $finish;
  endtask

  // Optional progress line every +progress=N core cycles
  initial begin
    int interval;
    interval = 0;
    void'($value$plusargs("progress=%d", interval));
    if (interval > 0) begin
      forever begin
        cycles(interval);
        $display("[%0d] tuples %0d, requests %0d (%0d hops, %0d heads, %0d outstanding), lines %0d, drops %0d, pairs %0d, batches in %0d out %0d",
                 cycle, tuples_taken, requests, hop_requests, head_requests, u_nic.outstanding, lines_sampled, drops_seen,
                 pairs_out, in_batch, out_batch);
      end
    end
  end

  initial begin
    watchdog_cycles = 100000;
    wait (cycle > 0);
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("state: tuples %0d, beats queued %0d, requests %0d (%0d outstanding), lines %0d, pairs %0d, batches in %0d out %0d, last line at %0d",
                 tuples_taken, source_queue.size(), requests, u_nic.outstanding, lines_sampled, pairs_out, in_batch, out_batch,
                 line_log.size() > 0 ? line_log[line_log.size() - 1] : -1);
        $display("state: s_axis_tvalid %b tready %b, req_valid %b ready %b, m_axis_tvalid %b tready %b",
                 s_axis_tvalid, s_axis_tready, req_valid, req_ready, m_axis_tvalid, m_axis_tready);
        $display("state: pairs outstanding %0d in batch %0d, %0d in batch %0d",
                 pairs_outstanding(out_batch), out_batch, pairs_outstanding(out_batch + 1), out_batch + 1);
        fail($sformatf("watchdog: %s did not finish within %0d core cycles", test_name, watchdog_cycles));
        verdict();
      end
      if (errors >= 20)
        verdict();
    end
  end

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    init(seed);
    for (int i = 0; i < COUNTERS; i++)
      counter_offset[i] = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    $display("hjp_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "stall": test_stall();
      "reqready": test_reqready();
      "resets": test_resets();
      "regs": test_regs();
      "mbist": test_mbist();
      "batches": test_batches();
      "hash": test_hash();
      "reservations": test_reservations();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
    verdict();
  end

endmodule
