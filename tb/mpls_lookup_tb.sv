`timescale 1ns/1ps

// Self-checking testbench of mpls_lookup; +test=NAME selects the run
module mpls_lookup_tb;
  import mpls_model_pkg::*;
  import mpls_bench_pkg::*;

  // Bank count of the design as built
  // A build with another count defines MPLS_NUM_BANKS for the design and the bench alike.
`ifdef MPLS_NUM_BANKS
  localparam int NUM_BANKS = `MPLS_NUM_BANKS;
`else
  localparam int NUM_BANKS = 8;
`endif

  localparam int SCAN_CHAINS = 16 + 5 * NUM_BANKS;
  localparam int LATENCY = 14;
  localparam int RESET_READY_LIMIT = 264;
  localparam int QUEUE_DEPTH = 16;
  localparam int SCRUB_PASS_CYCLES = 4096;
  localparam int STALL_LIMIT = 5000;
  localparam int ERROR_STOP_LIMIT = 200;

  // Ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   hdr_valid = 1'b0;
  logic                   hdr_ready;
  logic [175:0]           hdr_data = '0;
  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic [127:0]           res_data;
  logic                   stat_valid;
  logic                   stat_ready = 1'b0;
  logic [95:0]            stat_data;
  logic                   pkt_in_valid = 1'b0;
  logic [575:0]           pkt_in_data = '0;
  logic                   pkt_out_valid;
  logic [575:0]           pkt_out_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mpls_lookup dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .stat_valid    (stat_valid),
    .stat_ready    (stat_ready),
    .stat_data     (stat_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_data  (pkt_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock
  real period_ns = 0.741;
  real high_ns = 0.370;
  real low_ns = 0.371;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Bench state
  typedef struct packed {
    bit [127:0] data;
    bit [127:0] mask;
    int id;
    int unsigned accepted;
  } expected_result_t;

  typedef struct packed {
    bit [95:0] data;
    int id;
    int unsigned accepted;
  } expected_statistics_t;

  mpls_model model;
  mpls_bench bench;
  string test_name = "workload";
  int unsigned cycle = 0;
  int unsigned cycle_limit = 400000;

  int presented_id = 0;
  int unsigned headers_accepted = 0;
  int unsigned results_received = 0;
  int unsigned stats_received = 0;

  expected_result_t result_expected [$];
  expected_statistics_t stat_expected [$];
  bit result_waiting = 1'b0;
  int unsigned result_first_seen = 0;
  logic [127:0] result_held = '0;
  bit stat_waiting = 1'b0;
  int unsigned stat_first_seen = 0;
  logic [95:0] stat_held = '0;

  // Input policies, changed by the runs
  int header_gap_percent = 0;
  int header_spacing = 0;
  int spacing_wait = 0;
  int res_ready_percent = 100;
  int stat_ready_percent = 100;
  bit res_hold_low = 1'b0;
  bit stat_hold_low = 1'b0;
  int pkt_valid_percent = 50;
  bit bus_script [$];
  int reset_cycles_left = 8;

  // Reset tracking: the block resets one edge after rst_n is first sampled low (edge R)
  bit power_on = 1'b1;
  bit reset_pending = 1'b0;
  bit clearing = 1'b1;
  bit clear_done = 1'b0;
  bit clear_late_reported = 1'b0;
  int unsigned reset_edge = 0;
  int unsigned release_edges = 0;
  int unsigned clear_cycles = 0;
  bit ready_edge_taken = 1'b0;
  bit reset_edge_offered = 1'b0;
  int unsigned resets_seen = 0;

  // Through-bus history, newest first
  bit bus_valid_history [2] = '{1'b0, 1'b0};
  logic [575:0] bus_data_history [2];
  int unsigned bus_samples = 0;
  logic [575:0] bus_last_data = '0;
  bit bus_last_known = 1'b0;
  int unsigned bus_words_in = 0;
  int unsigned bus_words_out = 0;

  int unsigned stall_cycles = 0;
  bit transfer_seen = 1'b0;

  // Edges so far at which res_ready was low, for results that a stalled port held back
  int unsigned res_ready_low_edges = 0;

  // Reporting
  function automatic void fail(string message);
    bench.fail(message);
  endfunction

  function automatic void finish_bench();
    $display("test %s: %0d cycles, %0d headers, %0d results and replies, %0d statistics, %0d bus words, %0d resets",
             test_name, cycle, headers_accepted, results_received, stats_received, bus_words_out, resets_seen);
    if (bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", bench.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Monitor and drivers
  always @(posedge clk) begin
    bit header_taken;
    cycle++;
    bench.cycle = cycle;
    transfer_seen = 1'b0;
    header_taken = hdr_valid && (hdr_ready === 1'b1);
    check_through_bus();
    observe_edge(header_taken);
    drive_inputs(header_taken);
    watch_progress(header_taken);
    if (res_ready !== 1'b1) begin
      res_ready_low_edges++;
    end
  end

  function automatic void check_through_bus();
    if (bus_samples >= 2) begin
      if (pkt_out_valid !== bus_valid_history[1]) begin
        fail($sformatf("pkt_out_valid is %b after edge t + 1, pkt_in_valid was %b at edge t", pkt_out_valid,
                       bus_valid_history[1]));
      end
      if (bus_valid_history[1]) begin
        if (pkt_out_data !== bus_data_history[1]) begin
          fail($sformatf("pkt_out_data after edge t + 1 is not the word taken at edge t (%h, expected %h)",
                         pkt_out_data[63:0], bus_data_history[1][63:0]));
        end
        bus_last_data = bus_data_history[1];
        bus_last_known = 1'b1;
        bus_words_out++;
      end else if (bus_last_known && pkt_out_data !== bus_last_data) begin
        fail("pkt_out_data changed without a word");
      end
    end
    bus_valid_history[1] = bus_valid_history[0];
    bus_valid_history[0] = pkt_in_valid;
    bus_data_history[1] = bus_data_history[0];
    bus_data_history[0] = pkt_in_data;
    if (pkt_in_valid) begin
      bus_words_in++;
    end
    bus_samples++;
  endfunction

  function automatic void observe_edge(bit header_taken);
    bit reset_low;
    reset_low = (rst_n !== 1'b1);
    if (reset_low && hdr_ready !== 1'b0) begin
      fail($sformatf("hdr_ready is %b at an edge with rst_n low", hdr_ready));
    end

    // First edge of a reset
    if (reset_low && !reset_pending && !clearing) begin
      reset_pending = 1'b1;
      reset_edge = cycle + 1;
    end else if (reset_low && !reset_pending && power_on && reset_edge == 0) begin
      reset_pending = 1'b1;
      reset_edge = cycle + 1;
    end

    // Records may still leave up to edge R; the block resets at R
    if (reset_pending) begin
      if (header_taken) begin
        fail($sformatf("header taken at an edge at which the block %s", reset_low ? "has rst_n low" : "resets (edge R)"));
      end
      if (!power_on) begin
        observe_result(1'b1);
        observe_statistics(1'b1);
      end
      if (cycle == reset_edge) begin
        reset_edge_offered = hdr_valid;
        model.reset();
        result_expected.delete();
        stat_expected.delete();
        result_waiting = 1'b0;
        stat_waiting = 1'b0;
        resets_seen++;
        reset_pending = 1'b0;
        power_on = 1'b0;
        clearing = 1'b1;
        clear_done = 1'b0;
        clear_late_reported = 1'b0;
        release_edges = reset_low ? 0 : 1;
      end
      return;
    end

    // Reset and clear
    if (clearing) begin
      if (power_on) begin
        return;
      end
      if (res_valid !== 1'b0 || stat_valid !== 1'b0) begin
        fail($sformatf("res_valid %b, stat_valid %b after edge R, before new headers", res_valid, stat_valid));
      end
      if (reset_low) begin
        release_edges = 0;
        return;
      end
      if (hdr_ready === 1'b1) begin
        clearing = 1'b0;
        clear_done = 1'b1;
        clear_cycles = release_edges;
        ready_edge_taken = header_taken;
      end else begin
        if (hdr_ready !== 1'b0) begin
          fail("hdr_ready unknown after reset");
        end
        if (release_edges > RESET_READY_LIMIT && !clear_late_reported) begin
          fail($sformatf("hdr_ready still low %0d edges after rst_n rose, the limit is %0d", release_edges,
                         RESET_READY_LIMIT));
          clear_late_reported = 1'b1;
        end
        release_edges++;
        return;
      end
    end

    // Running
    if (hdr_ready !== 1'b0 && hdr_ready !== 1'b1) begin
      fail("hdr_ready unknown");
    end
    if (header_taken) begin
      accept_header(hdr_data);
    end
    observe_result(1'b0);
    observe_statistics(1'b0);
  endfunction

  function automatic void accept_header(bit [175:0] header);
    bit [127:0] result;
    bit [127:0] mask;
    bit [95:0] statistics;
    int id;
    id = presented_id;
    headers_accepted++;
    bench.accept_cycle[id] = cycle;
    bench.ready_low_at_accept[id] = res_ready_low_edges;
    transfer_seen = 1'b1;
    if (header[168]) begin
      model.accept_command(header, result, mask);
    end else begin
      model.accept_packet(header, result, mask, statistics);
      bench.extra_cycles[id] = model.last_extra_cycles;
      stat_expected.push_back('{data: statistics, id: id, accepted: cycle});
    end
    result_expected.push_back('{data: result, mask: mask, id: id, accepted: cycle});
  endfunction

  function automatic void observe_result(bit reset_window);
    expected_result_t expected;
    if (res_valid === 1'b1) begin
      if (result_expected.size() == 0) begin
        fail($sformatf("res_valid with nothing expected: %s", describe_result(res_data)));
        return;
      end
      if (!result_waiting) begin
        result_waiting = 1'b1;
        result_first_seen = cycle;
        result_held = res_data;
        if (!reset_window) begin
          bench.result_shown[result_expected[0].id] = cycle - 1;
          bench.result_held[result_expected[0].id] =
              res_ready_low_edges != bench.ready_low_at_accept[result_expected[0].id];
        end
      end else if (res_data !== result_held) begin
        fail("res_data changed while res_valid was high without a transfer");
      end
      if (res_ready === 1'b1) begin
        expected = result_expected.pop_front();
        result_waiting = 1'b0;
        results_received++;
        transfer_seen = 1'b1;
        bench.result_latency[expected.id] = int'(result_first_seen) - 1 - int'(expected.accepted);
        bench.replies[expected.id] = res_data;
        if (((res_data ^ expected.data) & expected.mask) !== '0) begin
          fail($sformatf("header %0d taken at cycle %0d:\n  expected %s\n  got      %s\n  differing bits %h",
                         expected.id, expected.accepted, describe_result(expected.data),
                         describe_result(res_data), (res_data ^ expected.data) & expected.mask));
        end
      end
    end else begin
      if (res_valid !== 1'b0) begin
        fail("res_valid unknown");
      end else if (result_waiting && !reset_window) begin
        fail("res_valid fell before the transfer");
      end
      result_waiting = 1'b0;
    end
  endfunction

  function automatic void observe_statistics(bit reset_window);
    expected_statistics_t expected;
    if (stat_valid === 1'b1) begin
      if (stat_expected.size() == 0) begin
        fail($sformatf("stat_valid with nothing expected: %s", describe_statistics(stat_data)));
        return;
      end
      if (!stat_waiting) begin
        stat_waiting = 1'b1;
        stat_first_seen = cycle;
        stat_held = stat_data;
      end else if (stat_data !== stat_held) begin
        fail("stat_data changed while stat_valid was high without a transfer");
      end
      if (stat_ready === 1'b1) begin
        expected = stat_expected.pop_front();
        stat_waiting = 1'b0;
        stats_received++;
        transfer_seen = 1'b1;
        bench.stat_latency[expected.id] = int'(stat_first_seen) - 1 - int'(expected.accepted);
        bench.statistics[expected.id] = stat_data;
        if (stat_data !== expected.data) begin
          fail($sformatf("statistics of header %0d taken at cycle %0d:\n  expected %s\n  got      %s",
                         expected.id, expected.accepted, describe_statistics(expected.data),
                         describe_statistics(stat_data)));
        end
      end
    end else begin
      if (stat_valid !== 1'b0) begin
        fail("stat_valid unknown");
      end else if (stat_waiting && !reset_window) begin
        fail("stat_valid fell before the transfer");
      end
      stat_waiting = 1'b0;
    end
  endfunction

  function automatic bit [575:0] random_bus_word();
    bit [575:0] word;
    for (int i = 0; i < 18; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic void drive_inputs(bit header_taken);
    queued_header_t next;
    bit bus_valid;
    if (header_taken && header_spacing > 1) begin
      spacing_wait = header_spacing - 1;
    end
    if (!hdr_valid || header_taken) begin
      if (spacing_wait > 0) begin
        spacing_wait--;
        hdr_valid <= 1'b0;
        hdr_data <= bench.random_header_bits();
      end else if (bench.header_queue.size() > 0 && $urandom_range(99) >= header_gap_percent) begin
        next = bench.header_queue.pop_front();
        presented_id = next.id;
        hdr_valid <= 1'b1;
        hdr_data <= next.header;
      end else begin
        hdr_valid <= 1'b0;
        hdr_data <= bench.random_header_bits();
      end
    end
    // rst_n is driven here with the other inputs: set from a run's own process,
    // it could change before this block samples it at the same edge.
    if (reset_cycles_left > 0) begin
      rst_n <= 1'b0;
      reset_cycles_left--;
    end else begin
      rst_n <= 1'b1;
    end
    res_ready <= !res_hold_low && ($urandom_range(99) < res_ready_percent);
    stat_ready <= !stat_hold_low && ($urandom_range(99) < stat_ready_percent);
    if (bus_script.size() > 0) begin
      bus_valid = bus_script.pop_front();
    end else begin
      bus_valid = $urandom_range(99) < pkt_valid_percent;
    end
    pkt_in_valid <= bus_valid;
    pkt_in_data <= random_bus_word();
  endfunction

  function automatic void watch_progress(bit header_taken);
    bit pending;
    pending = bench.header_queue.size() > 0 || hdr_valid || result_expected.size() > 0 || stat_expected.size() > 0;
    if (transfer_seen || header_taken || !pending || clearing || reset_pending) begin
      stall_cycles = 0;
    end else begin
      stall_cycles++;
    end
    if (stall_cycles > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d headers queued, %0d results and %0d statistics outstanding",
                     STALL_LIMIT, bench.header_queue.size(), result_expected.size(), stat_expected.size()));
      finish_bench();
    end
    if (bench.errors >= ERROR_STOP_LIMIT) begin
      $display("ERROR too many mismatches, run stopped");
      finish_bench();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_bench();
    end
  endfunction

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    @(posedge clk);
    while (bench.header_queue.size() > 0 || hdr_valid || result_expected.size() > 0 || stat_expected.size() > 0
           || !clear_done) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_reply(int id, output bit [127:0] reply);
    while (!bench.replies.exists(id)) begin
      @(posedge clk);
    end
    reply = bench.replies[id];
  endtask

  task automatic apply_reset(int low_cycles);
    reset_cycles_left = low_cycles;
    while (reset_cycles_left > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_clear();
    @(posedge clk);
    while (!clear_done || reset_pending) begin
      @(posedge clk);
    end
  endtask

  // Latency of one header on an empty pipeline
  task automatic measure_latency(bit [175:0] header, bit must_match, output int latency);
    int id;
    wait_idle();
    id = bench.push_header(header);
    while (!bench.result_latency.exists(id) || (!header[168] && !bench.stat_latency.exists(id))) begin
      @(posedge clk);
    end
    latency = bench.result_latency[id];
    if (must_match && latency != LATENCY + bench.extra_cycles[id]) begin
      fail($sformatf("header %0d alone: result %0d cycles after the header, expected %0d with %0d extra issue cycles",
                     id, latency, LATENCY + bench.extra_cycles[id], bench.extra_cycles[id]));
    end
    if (!header[168] && bench.stat_latency[id] != latency) begin
      fail($sformatf("header %0d: statistics record %0d cycles after the header, result %0d", id, bench.stat_latency[id],
                     latency));
    end
  endtask

  // Runs
  function automatic real edge_ns(int unsigned edge_number);
    return low_ns + real'(edge_number - 1) * period_ns;
  endfunction

  // Cycles a packet of a stream of packets with the given number of lookups, all on one bank.
  // The first packets are taken faster while the issue queue fills, so the rate is measured after them.
  task automatic bank_stream(bit [15:0] table_id, bit [7:0] interface_index, int bank, int lookups,
                             output real cycles_per_packet);
    localparam int STREAM_PACKETS = 64;
    localparam int SETTLE_PACKETS = 8;
    bit [3:0][19:0] labels;
    int ids [STREAM_PACKETS];
    real expected;
    labels = '0;
    for (int n = 0; n < STREAM_PACKETS; n++) begin
      for (int i = 0; i < lookups; i++) begin
        labels[i] = bench.pool_pick(table_id, bank).label;
      end
      ids[n] = bench.send_stack(labels, lookups - 1, interface_index);
    end
    wait_idle();
    cycles_per_packet = real'(bench.accept_cycle[ids[STREAM_PACKETS - 1]] - bench.accept_cycle[ids[SETTLE_PACKETS]])
                      / real'(STREAM_PACKETS - 1 - SETTLE_PACKETS);
    expected = (lookups > 2) ? real'(lookups) : 2.0;
    if (cycles_per_packet > expected + 0.01 || cycles_per_packet < expected - 0.01) begin
      fail($sformatf("bank %0d: packets of %0d lookups on it alone taken every %0.3f cycles, the issue rules give %0.1f",
                     bank, lookups, cycles_per_packet, expected));
    end
  endtask

  // Conflict-free packets offered at a given spacing, one lookup each, packet i on bank (first + i) mod
  // NUM_BANKS. A header taken behind others may wait in the issue queue, but every result must show within
  // the requirement's 16 cycles.
  localparam int LATENCY_LIMIT = 16;
  localparam int BURST_PACKETS = 40;

  int stream_worst [NUM_BANKS];

  // Headers offered in every cycle to an idle block are taken at edges 0, 1, 2, 5, 7, 9 and so on,
  // and their results show 14, 15, 16 and then 15 cycles after them
  function automatic int burst_edge(int n);
    return (n < 3) ? n : 5 + 2 * (n - 3);
  endfunction

  function automatic int burst_latency(int n);
    return (n < 3) ? LATENCY + n : LATENCY + 1;
  endfunction

  task automatic latency_stream(bit [15:0] table_id, bit [7:0] interface_index, int first_bank, int spacing,
                                int gap_percent, bit per_bank);
    bit [3:0][19:0] labels;
    int ids [BURST_PACKETS];
    int banks [BURST_PACKETS];
    int latency;
    int worst;
    string taken;
    string shown;
    int late;
    int pattern_misses;

    wait_idle();
    header_spacing = spacing;
    header_gap_percent = gap_percent;
    for (int i = 0; i < BURST_PACKETS; i++) begin
      banks[i] = (first_bank + i) % NUM_BANKS;
      labels = '0;
      labels[0] = bench.find_label(table_id, banks[i], -1);
      ids[i] = bench.send_stack(labels, 0, interface_index);
    end
    wait_idle();
    header_spacing = 0;
    header_gap_percent = 0;

    worst = 0;
    late = 0;
    pattern_misses = 0;
    taken = "";
    shown = "";
    for (int i = 0; i < BURST_PACKETS; i++) begin
      latency = bench.result_latency[ids[i]];
      if (i < 6) begin
        taken = {taken, $sformatf(" %0d", bench.accept_cycle[ids[i]] - bench.accept_cycle[ids[0]])};
        shown = {shown, $sformatf(" %0d", latency)};
      end
      if (bench.extra_cycles[ids[i]] != 0) begin
        fail($sformatf("stream packet %0d has %0d extra issue cycles in the model", i, bench.extra_cycles[ids[i]]));
      end
      if (spacing <= 1 && gap_percent == 0
          && (bench.accept_cycle[ids[i]] - bench.accept_cycle[ids[0]] != burst_edge(i) || latency != burst_latency(i))) begin
        if (pattern_misses == 0) begin
          fail($sformatf("stream from bank %0d offered in every cycle: packet %0d taken at edge %0d with its result after %0d cycles, the specification gives edge %0d and %0d cycles",
                         first_bank, i, bench.accept_cycle[ids[i]] - bench.accept_cycle[ids[0]], latency, burst_edge(i),
                         burst_latency(i)));
        end
        pattern_misses++;
      end
      if (latency < LATENCY || latency > LATENCY_LIMIT) begin
        if (late == 0) begin
          fail($sformatf("stream from bank %0d, spacing %0d: packet %0d on bank %0d, without a bank conflict, shows its result %0d cycles after its header, the limit is %0d to %0d",
                         first_bank, spacing, i, banks[i], latency, LATENCY, LATENCY_LIMIT));
        end
        late++;
      end
      if (bench.stat_latency[ids[i]] != latency) begin
        fail($sformatf("stream packet %0d: statistics record %0d cycles after the header, result %0d", i,
                       bench.stat_latency[ids[i]], latency));
      end
      worst = (latency > worst) ? latency : worst;
      if (per_bank && latency > stream_worst[banks[i]]) begin
        stream_worst[banks[i]] = latency;
      end
    end
    $display("stream from bank %0d, spacing %0d, gaps %0d%%: first headers taken at edges%s, results after%s cycles, worst %0d over %0d packets in %0d cycles, %0d out of limits",
             first_bank, spacing, gap_percent, taken, shown, worst, BURST_PACKETS,
             bench.accept_cycle[ids[BURST_PACKETS - 1]] - bench.accept_cycle[ids[0]], late);
  endtask

  // Back to back from every bank, so that each bank takes every place in a burst, then at wider and
  // random spacings
  task automatic latency_streams();
    void'(bench.map_write(0, 1, 32'h8000_0002));
    for (int b = 0; b < NUM_BANKS; b++) begin
      stream_worst[b] = 0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      latency_stream(16'h0002, 8'h01, b, 0, 0, 1'b1);
    end
    for (int spacing = 2; spacing <= 4; spacing++) begin
      latency_stream(16'h0002, 8'h01, $urandom_range(NUM_BANKS - 1), spacing, 0, 1'b0);
    end
    latency_stream(16'h0002, 8'h01, $urandom_range(NUM_BANKS - 1), 0, 40, 1'b0);
  endtask

  task automatic run_latency();
    int worst;
    latency_streams();
    latency_over_run(worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("a result without a bank conflict showed %0d cycles after its header, the limit is %0d", worst,
                     LATENCY_LIMIT));
    end
  endtask

  // Worst latency over every result of the run. Packets with a third or fourth issue cycle are left out,
  // and so are the two headers taken after each of them, which it can delay, and results that res_ready
  // low held back. Command replies count like packet results.
  task automatic latency_over_run(output int worst);
    int behind_conflict;
    int latency;
    int packets;
    int replies;
    int conflicting;
    int delayed;
    int held;
    int worst_packet;
    int worst_reply;

    behind_conflict = 0;
    packets = 0;
    replies = 0;
    conflicting = 0;
    delayed = 0;
    held = 0;
    worst_packet = 0;
    worst_reply = 0;
    for (int id = 0; id < bench.headers_pushed; id++) begin
      if (!bench.accept_cycle.exists(id)) begin
        continue;
      end
      if (!bench.result_shown.exists(id) || !bench.result_latency.exists(id)) begin
        fail($sformatf("header %0d was taken and its result never showed", id));
        continue;
      end
      if (bench.extra_cycles.exists(id) && bench.extra_cycles[id] > 0) begin
        conflicting++;
        behind_conflict = 2;
        continue;
      end
      if (behind_conflict > 0) begin
        behind_conflict--;
        delayed++;
        continue;
      end
      if (bench.result_held[id]) begin
        held++;
        continue;
      end
      latency = bench.result_latency[id];
      if (bench.extra_cycles.exists(id)) begin
        packets++;
        worst_packet = (latency > worst_packet) ? latency : worst_packet;
      end else begin
        replies++;
        worst_reply = (latency > worst_reply) ? latency : worst_reply;
      end
    end
    worst = (worst_packet > worst_reply) ? worst_packet : worst_reply;
    $display("latency_cycles is the worst of %0d packet results (worst %0d) and %0d command replies (worst %0d)",
             packets, worst_packet, replies, worst_reply);
    $display("latency_cycles leaves out %0d packets with a third or fourth issue cycle, the %0d headers taken in the two places behind them, and %0d results held by res_ready low",
             conflicting, delayed, held);
  endtask

  // Rate of random four-label stacks that the requirement sets: 2.1 cycles a packet with eight banks
  // and 2.25 with four. It names no figure between, so five to seven banks are held to the four-bank one.
  function automatic real rate_limit();
    return (NUM_BANKS == 8) ? 2.1 : 2.25;
  endfunction

  // Sustained workload, latency and rate of every bank
  task automatic run_workload();
    localparam int PACKETS = 2000;
    bit [15:0] tables [2];
    bit [7:0] interfaces [2];
    int bank_latency [NUM_BANKS];
    real single_rate [NUM_BANKS];
    real full_rate [NUM_BANKS];
    int order [NUM_BANKS];
    bit [3:0][19:0] labels;
    int latency;
    int first_id;
    int last_id;
    int id;
    int table_choice;
    int swap_with;
    int saved;
    int min_latency;
    int max_latency;
    int max_stream;
    int unsigned window;
    real cycles_per_packet;

    latency_streams();

    tables[0] = 16'h1000 + 16'($urandom_range(255));
    tables[1] = 16'h2000 + 16'($urandom_range(255));
    interfaces[0] = 8'h11;
    interfaces[1] = 8'h22;
    for (int t = 0; t < 2; t++) begin
      bench.map_interface(interfaces[t], tables[t]);
      for (int b = 0; b < NUM_BANKS; b++) begin
        repeat (12) void'(bench.load_key(tables[t], b, -1));
      end
    end
    wait_idle();

    // One lookup on each bank alone, then streams of one and of four lookups on it
    for (int b = 0; b < NUM_BANKS; b++) begin
      labels = '0;
      labels[0] = bench.pool_pick(tables[0], b).label;
      measure_latency(bench.stack_header(labels, 0, interfaces[0]), 1'b1, latency);
      bank_latency[b] = latency;
      bank_stream(tables[0], interfaces[0], b, 1, single_rate[b]);
      bank_stream(tables[0], interfaces[0], b, 4, full_rate[b]);
    end

    // Other stacks without a conflict
    for (int i = 0; i < NUM_BANKS; i++) begin
      order[i] = i;
    end
    for (int i = NUM_BANKS - 1; i > 0; i--) begin
      swap_with = $urandom_range(i);
      saved = order[i];
      order[i] = order[swap_with];
      order[swap_with] = saved;
    end
    for (int i = 0; i < 4; i++) begin
      labels[i] = bench.pool_pick(tables[0], order[i]).label;
    end
    measure_latency(bench.stack_header(labels, 3, interfaces[0]), 1'b1, latency);
    labels = bench.bank_labels(tables[0], order[0], order[1], 2);
    measure_latency(bench.stack_header(labels, 3, interfaces[0]), 1'b1, latency);
    labels = '0;
    labels[1] = 20'd2;
    measure_latency(bench.stack_header(labels, 1, interfaces[0]), 1'b1, latency);
    labels[0] = bench.find_label(tables[0], -1, -1);
    measure_latency(bench.stack_header(labels, 0, interfaces[0]), 1'b1, latency);

    // Sustained random four-label stacks
    model.clear_bank_lookups();
    first_id = -1;
    for (int n = 0; n < PACKETS; n++) begin
      table_choice = $urandom_range(1);
      for (int i = 0; i < 4; i++) begin
        if ($urandom_range(99) < 85) begin
          labels[i] = bench.pool_pick(tables[table_choice], -1).label;
        end else begin
          labels[i] = 20'($urandom_range(20'hFFFFF, 16));
        end
      end
      id = bench.send_stack(labels, 3, interfaces[table_choice]);
      if (first_id < 0) begin
        first_id = id;
      end
      last_id = id;
    end
    wait_idle();

    window = bench.accept_cycle[last_id] - bench.accept_cycle[first_id];
    cycles_per_packet = real'(window) / real'(PACKETS - 1);
    // Latency spread over the banks' worst in the back-to-back streams
    min_latency = stream_worst[0];
    max_stream = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      min_latency = (stream_worst[b] < min_latency) ? stream_worst[b] : min_latency;
      max_stream = (stream_worst[b] > max_stream) ? stream_worst[b] : max_stream;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      $display("BANK %0d latency_cycles=%0d alone_latency_cycles=%0d single_lookup_cycles_per_packet=%0.3f bank_lookups_per_cycle=%0.3f workload_lookups_per_cycle=%0.3f",
               b, stream_worst[b], bank_latency[b], single_rate[b], 4.0 / full_rate[b],
               real'(model.bank_lookups[b]) / real'(window));
    end
    if (max_stream != min_latency) begin
      fail($sformatf("the banks' worst latencies in the back-to-back streams range from %0d to %0d cycles",
                     min_latency, max_stream));
    end
    $display("workload: %0d packets in %0d cycles with %0d banks, %0.3f cycles a packet against %0.2f", PACKETS, window,
             NUM_BANKS, cycles_per_packet, rate_limit());
    if (cycles_per_packet > rate_limit()) begin
      fail($sformatf("random four-label stacks at %0.3f cycles a packet with %0d banks, the requirement is %0.2f",
                     cycles_per_packet, NUM_BANKS, rate_limit()));
    end
    $display("FIGURE cycles_per_packet %0.3f", cycles_per_packet);

    // Latency over every conflict-free result of the run
    latency_over_run(max_latency);
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("a result without a bank conflict showed %0d cycles after its header, the limit is %0d",
                     max_latency, LATENCY_LIMIT));
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("latency_spread_cycles is taken over each bank's worst result in the back-to-back streams");
    $display("FIGURE latency_spread_cycles %0d", max_stream - min_latency);
    $display("FIGURE workload_start_ns %0.3f", edge_ns(bench.accept_cycle[first_id]));
    $display("FIGURE workload_end_ns %0.3f", edge_ns(bench.accept_cycle[last_id]));
  endtask

  // A label on the bank in the first table and elsewhere in the second, or the other way round
  function automatic bit [19:0] label_between_tables(bit [15:0] table_id, bit [15:0] other_table, int bank,
                                                     bit in_first);
    bit [19:0] label;
    for (int tries = 0; tries < 10000; tries++) begin
      label = bench.find_label(in_first ? table_id : other_table, bank, -1);
      if (key_bank({in_first ? other_table : table_id, label}) != bank) begin
        return label;
      end
    end
    fail($sformatf("no label on bank %0d in only one of tables %h and %h", bank, table_id, other_table));
    return label;
  endfunction

  // Three and four lookups on one bank, back to back
  task automatic run_conflicts();
    bit [15:0] table_id;
    bit [15:0] table_context;
    bit [7:0] interface_index;
    bit [3:0][19:0] labels;
    table_key_t same_bucket [4];
    int latency;
    int other;
    int first;
    int second;

    // The hash is linear, so where the hash of the two tables' difference gives bank 0, most labels
    // fall on one bank in both tables. The second table is moved until it does not.
    table_id = 16'h3C3C;
    table_context = 16'h5A5A;
    while (key_bank({table_context ^ table_id, 20'h0}) == 0) begin
      table_context++;
    end
    interface_index = 8'h33;
    bench.map_interface(interface_index, table_id);
    for (int b = 0; b < NUM_BANKS; b++) begin
      repeat (8) void'(bench.load_key(table_id, b, -1));
    end
    same_bucket[0] = bench.load_key(table_id, 0, -1);
    for (int i = 1; i < 4; i++) begin
      same_bucket[i] = bench.load_key(table_id, 0, same_bucket[0].bucket);
    end
    wait_idle();

    // Alone on an empty pipeline: one issue cycle more for each lookup beyond two on a bank
    for (int count = 1; count <= 4; count++) begin
      labels = bench.bank_labels(table_id, 0, 1, count);
      measure_latency(bench.stack_header(labels, 3, interface_index), 1'b1, latency);
      $display("packet with %0d lookups on bank 0 and %0d on bank 1: result %0d cycles after the header", count,
               4 - count, latency);
    end

    // Entries below an ordinary one use the interface's table, which decides whether three meet on a bank.
    // Their labels fall on bank b in one table and not in the other, so taking the wrong table moves the conflict.
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1C0C));
    bench.map_interface(8'h5A, table_context);
    bench.avoid_prefix = 12'hC0C;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int same = 0; same < 2; same++) begin
        labels[0] = 20'hC0C5A;
        labels[1] = bench.find_label(table_context, b, -1);
        labels[2] = label_between_tables(table_id, table_context, b, same);
        labels[3] = label_between_tables(table_id, table_context, b, same);
        measure_latency(bench.stack_header(labels, 3, interface_index), 1'b1, latency);
      end
    end
    bench.avoid_prefix = -1;
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0));

    // Patterns on every bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      other = (b + 1 + $urandom_range(NUM_BANKS - 2)) % NUM_BANKS;
      void'(bench.send_stack(bench.bank_labels(table_id, b, other, 3), 3, interface_index));
      void'(bench.send_stack(bench.bank_labels(table_id, b, other, 4), 3, interface_index));
      labels = bench.bank_labels(table_id, b, other, 4);
      void'(bench.send_stack(labels, 0, interface_index));
      void'(bench.send_stack(bench.bank_labels(table_id, b, other, 2), 3, interface_index));
      void'(bench.send_stack(bench.bank_labels(table_id, b, other, 4), 3, interface_index));
      void'(bench.send_stack(bench.bank_labels(table_id, b, other, 3), 2, interface_index));
      labels = bench.bank_labels(table_id, b, other, 4);
      labels[$urandom_range(3)] = bench.find_label(table_id, b, -1);
      void'(bench.send_stack(labels, 3, interface_index));
      labels = bench.bank_labels(table_id, b, other, 4);
      labels[1] = labels[0];
      labels[2] = labels[0];
      labels[3] = labels[0];
      void'(bench.send_stack(labels, 3, interface_index));
      labels = bench.bank_labels(table_id, b, other, 4);
      labels[0] = 20'd0;
      void'(bench.send_stack(labels, 3, interface_index));
      void'(bench.send_stack(bench.bank_labels(table_id, b, other, 4), 3, interface_index));
      void'(bench.send_stack(bench.bank_labels(table_id, b, other, 1), 0, interface_index));
    end
    for (int i = 0; i < 4; i++) begin
      labels[i] = same_bucket[i].label;
    end
    void'(bench.send_stack(labels, 3, interface_index));
    void'(bench.send_stack(labels, 3, interface_index));
    void'(bench.send_stack(labels, 1, interface_index));
    wait_idle();

    // Stream on two banks at a time
    for (int phase = 0; phase < 2; phase++) begin
      res_ready_percent = (phase == 0) ? 100 : 70;
      stat_ready_percent = (phase == 0) ? 100 : 80;
      for (int n = 0; n < 300; n++) begin
        first = $urandom_range(NUM_BANKS - 1);
        second = (first + 1 + $urandom_range(NUM_BANKS - 2)) % NUM_BANKS;
        for (int i = 0; i < 4; i++) begin
          labels[i] = bench.pool_pick(table_id, $urandom_range(3) == 0 ? second : first).label;
        end
        void'(bench.send_stack(labels, $urandom_range(3), interface_index));
      end
      wait_idle();
    end
    res_ready_percent = 100;
    stat_ready_percent = 100;
  endtask

  // One output port held low from an empty pipeline: exactly one queue of headers is taken
  task automatic check_credits(bit stop_statistics, bit [7:0] interface_index, bit [15:0] table_id);
    bit [3:0][19:0] labels;
    int unsigned accepted_before;
    int unsigned results_before;
    int unsigned stats_before;
    int unsigned accepted;
    int unsigned delivered;
    wait_idle();
    if (stop_statistics) begin
      stat_hold_low = 1'b1;
    end else begin
      res_hold_low = 1'b1;
    end
    wait_cycles(2);
    accepted_before = headers_accepted;
    results_before = results_received;
    stats_before = stats_received;
    repeat (40) begin
      for (int i = 0; i < 4; i++) begin
        labels[i] = bench.pool_pick(table_id, -1).label;
      end
      void'(bench.send_stack(labels, $urandom_range(3), interface_index));
    end
    wait_cycles(300);
    accepted = headers_accepted - accepted_before;
    delivered = stop_statistics ? results_received - results_before : stats_received - stats_before;
    $display("%s held low: %0d headers taken, %0d records left on the other port",
             stop_statistics ? "stat_ready" : "res_ready", accepted, delivered);
    if (accepted != QUEUE_DEPTH) begin
      fail($sformatf("%s held low: %0d headers taken, the queues hold %0d",
                     stop_statistics ? "stat_ready" : "res_ready", accepted, QUEUE_DEPTH));
    end
    if (delivered != accepted) begin
      fail($sformatf("%s held low: %0d of %0d records left on the other port",
                     stop_statistics ? "stat_ready" : "res_ready", delivered, accepted));
    end
    stat_hold_low = 1'b0;
    res_hold_low = 1'b0;
    wait_idle();
  endtask

  // Random and long stalls of both outputs
  task automatic run_backpressure();
    bit [15:0] table_id;
    bit [7:0] interface_index;
    int length;

    table_id = 16'h4B4B;
    interface_index = 8'h44;
    bench.map_interface(interface_index, table_id);
    for (int b = 0; b < NUM_BANKS; b++) begin
      repeat (8) void'(bench.load_key(table_id, b, -1));
    end
    wait_idle();

    // Random ready on both ports
    res_ready_percent = 50;
    stat_ready_percent = 50;
    header_gap_percent = 20;
    repeat (400) void'(bench.send_random_item(interface_index, table_id, 10));
    wait_idle();
    res_ready_percent = 100;
    stat_ready_percent = 100;
    header_gap_percent = 0;

    // Room for exactly one queue of headers
    check_credits(1'b1, interface_index, table_id);
    check_credits(1'b0, interface_index, table_id);

    // Long stretches
    repeat (1200) void'(bench.send_random_item(interface_index, table_id, 10));
    for (int stretch = 0; stretch < 16; stretch++) begin
      length = $urandom_range(400, 50);
      case (stretch % 5)
        0: res_hold_low = 1'b1;
        1: stat_hold_low = 1'b1;
        2: begin
          res_hold_low = 1'b1;
          stat_hold_low = 1'b1;
        end
        3: begin
          res_ready_percent = 10;
          stat_ready_percent = 90;
        end
        default: begin
          res_ready_percent = 90;
          stat_ready_percent = 10;
        end
      endcase
      wait_cycles(length);
      res_hold_low = 1'b0;
      stat_hold_low = 1'b0;
      res_ready_percent = 100;
      stat_ready_percent = 100;
      wait_cycles($urandom_range(30, 3));
    end
    wait_idle();
  endtask

  // Word and counter commands to every bank number from NUM_BANKS up, with address bit 15 clear and set,
  // reply NO_BANK with zero data and flags. They aim at the way and bucket of a key in every bank that
  // exists, and every bank holds an uncorrectable word, so a write or a clear that reached a real bank
  // shows in the lookups, the reads and the counts read back afterwards.
  task automatic check_missing_banks();
    localparam bit [15:0] TABLE_ID = 16'h6767;
    localparam bit [7:0] INTERFACE_INDEX = 8'h67;
    table_key_t keys [NUM_BANKS];
    int first_read [NUM_BANKS];
    int second_read [NUM_BANKS];
    int replies [$];
    bit [127:0] reply;
    bit [127:0] word;
    bit [23:0] address;
    int planted_bucket [NUM_BANKS];
    int commands;

    bench.map_interface(INTERFACE_INDEX, TABLE_ID);
    for (int b = 0; b < NUM_BANKS; b++) begin
      keys[b] = bench.load_key(TABLE_ID, b, -1);
      planted_bucket[b] = (keys[b].bucket + 128) % BUCKETS;
      word = encode_word(bench.random_payload(TABLE_ID, 20'($urandom)));
      word[9] = ~word[9];
      word[70] = ~word[70];
      void'(bench.word_write_raw(b, keys[b].way, planted_bucket[b], word));
    end
    wait_idle();
    wait_cycles(SCRUB_PASS_CYCLES + 512);
    for (int b = 0; b < NUM_BANKS; b++) begin
      first_read[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();

    // Every command kind that names a bank
    for (int missing = NUM_BANKS; missing < MAX_BANKS; missing++) begin
      for (int high = 0; high < 2; high++) begin
        foreach (keys[b]) begin
          address = bench.word_address(-1, missing, keys[b].way, keys[b].bucket);
          address[15] = high[0];
          replies.push_back(bench.command(OPCODE_WORD_WRITE, address,
                                          {8'($urandom), bench.random_payload(TABLE_ID, keys[b].label)}));
          replies.push_back(bench.command(OPCODE_WORD_WRITE_RAW, address,
                                          encode_word(bench.random_payload(TABLE_ID, keys[b].label))));
          for (int half = 0; half < 2; half++) begin
            address[16] = half[0];
            replies.push_back(bench.command(OPCODE_WORD_READ, address, bench.random_data()));
          end
        end
        for (int clear = 0; clear < 2; clear++) begin
          address = 24'($urandom);
          address[16] = clear[0];
          address[15:12] = {high[0], 3'(missing)};
          replies.push_back(bench.command(OPCODE_COUNTER_READ, address, bench.random_data()));
        end
      end
    end
    commands = replies.size();
    wait_idle();
    foreach (replies[i]) begin
      reply = bench.replies[replies[i]];
      if (reply[REPLY_STATUS +: 2] != STATUS_NO_BANK || reply[REPLY_DATA +: 64] != 64'h0 || reply[REPLY_FLAGS +: 3] != 3'h0) begin
        fail($sformatf("missing banks: %s", describe_result(reply)));
      end
    end

    // Read back: keys, both halves of their words, and counts that were not cleared
    foreach (keys[b]) begin
      void'(bench.send_lookup(keys[b].label, INTERFACE_INDEX));
      void'(bench.word_read(0, b, keys[b].way, keys[b].bucket));
      void'(bench.word_read(1, b, keys[b].way, keys[b].bucket));
      second_read[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bench.uncorrectable_count(bench.replies[second_read[b]])
          < bench.uncorrectable_count(bench.replies[first_read[b]])) begin
        fail($sformatf("missing banks: bank %0d uncorrectable count fell from %0d to %0d after counter reads of missing banks",
                       b, bench.uncorrectable_count(bench.replies[first_read[b]]),
                       bench.uncorrectable_count(bench.replies[second_read[b]])));
      end
      if (bench.uncorrectable_count(bench.replies[first_read[b]]) == 0) begin
        fail($sformatf("missing banks: bank %0d counted no uncorrectable word after an idle scrub pass", b));
      end
    end
    $display("missing banks: %0d commands to banks %0d to %0d replied, keys and counts of banks 0 to %0d read back",
             commands, NUM_BANKS, MAX_BANKS - 1, NUM_BANKS - 1);

    // The planted words are overwritten, so that later counts start from clean banks
    for (int b = 0; b < NUM_BANKS; b++) begin
      void'(bench.word_write(b, keys[b].way, planted_bucket[b], 120'h0));
    end
    wait_idle();
  endtask

  // Commands, registers, reads, and commands between lookups
  task automatic run_config();
    bit [15:0] table_id;
    bit [15:0] table_other;
    bit [7:0] interface_index;
    bit [119:0] payload;
    bit [119:0] payload_first;
    bit [119:0] payload_second;
    bit [19:0] label_first;
    bit [19:0] label_second;
    bit [3:0][19:0] labels;
    table_key_t keys [NUM_BANKS];
    table_key_t k;
    int bank;
    int way;
    int bucket;
    int copy;
    int index;
    int id;
    int choice;
    int bad_indices [5] = '{2, 3, 16, 128, 255};

    table_id = 16'h6C6C;
    table_other = 16'h7D7D;
    interface_index = 8'h66;

    // Registers
    void'(bench.register_read(REGISTER_INFO));
    void'(bench.register_read(REGISTER_CONTEXT));
    repeat (4) begin
      void'(bench.register_write(REGISTER_CONTEXT, $urandom));
      void'(bench.register_read(REGISTER_CONTEXT));
    end
    void'(bench.register_write(REGISTER_INFO, $urandom));
    void'(bench.register_read(REGISTER_INFO));
    void'(bench.register_read(REGISTER_CONTEXT));
    foreach (bad_indices[i]) begin
      void'(bench.register_write(bad_indices[i], $urandom));
      void'(bench.register_read(bad_indices[i]));
    end
    void'(bench.register_read(REGISTER_CONTEXT));
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0));

    // Map entries cleared at power-on
    for (int c = 0; c < MAP_COPIES; c++) begin
      for (int n = 0; n < CORNER_ADDRESSES; n++) begin
        void'(bench.map_read(c, corner_address(n)));
      end
    end

    // Map indices one address bit apart, in every copy
    for (int c = 0; c < MAP_COPIES; c++) begin
      for (int n = 0; n < CORNER_ADDRESSES; n++) begin
        void'(bench.map_write(c, corner_address(n), {24'($urandom), corner_address(n)}));
      end
    end
    for (int c = 0; c < MAP_COPIES; c++) begin
      for (int n = 0; n < CORNER_ADDRESSES; n++) begin
        void'(bench.map_read(c, corner_address(n)));
      end
    end

    // Map entries
    repeat (64) begin
      copy = $urandom_range(3);
      index = $urandom_range(255);
      void'(bench.map_write(copy, index, $urandom));
      void'(bench.map_read(copy, index));
    end
    repeat (16) void'(bench.map_read($urandom_range(3), $urandom_range(255)));
    for (int c = 0; c < MAP_COPIES; c++) begin
      void'(bench.map_write(c, 8'hA5, $urandom));
    end
    for (int c = 0; c < MAP_COPIES; c++) begin
      void'(bench.map_read(c, 8'hA5));
    end

    // Words, both halves read back
    repeat (48) begin
      bank = $urandom_range(NUM_BANKS - 1);
      way = $urandom_range(WAYS - 1);
      bucket = $urandom_range(BUCKETS - 1);
      payload = {$urandom, $urandom, $urandom, $urandom};
      void'(bench.word_write(bank, way, bucket, payload));
      void'(bench.word_read(0, bank, way, bucket));
      void'(bench.word_read(1, bank, way, bucket));
    end
    repeat (16) begin
      bank = $urandom_range(NUM_BANKS - 1);
      way = $urandom_range(WAYS - 1);
      bucket = $urandom_range(BUCKETS - 1);
      payload = {$urandom, $urandom, $urandom, $urandom};
      void'(bench.word_write_raw(bank, way, bucket, encode_word(payload)));
      void'(bench.word_read(1, bank, way, bucket));
      void'(bench.word_read(0, bank, way, bucket));
    end
    wait_idle();

    // A word overwritten with one that clears bits, in way 3
    bench.map_interface(interface_index, table_id);
    label_first = bench.find_label(table_id, 3, -1);
    bucket = key_bucket({table_id, label_first});
    label_second = bench.find_label(table_id, 3, bucket);
    payload_first = table_payload(1'b1, table_id, label_first, ACTION_SWAP_PUSH2, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF,
                                  16'hFFFF, 3'b111);
    payload_second = table_payload(1'b1, table_id, label_second, ACTION_SWAP, 20'h00001, 20'h00000, 20'h00010,
                                   16'h0001, 3'b000);
    for (int w = 0; w < WAYS; w++) begin
      void'(bench.word_write(3, w, bucket, 120'h0));
    end
    void'(bench.word_write(3, 3, bucket, payload_first));
    labels = '0;
    labels[0] = label_first;
    bench.expect_fields(bench.send_stack(labels, 0, interface_index), ACTION_SWAP_PUSH2, 0, 1'b1);
    void'(bench.word_read(0, 3, 3, bucket));
    void'(bench.word_read(1, 3, 3, bucket));
    void'(bench.word_write(3, 3, bucket, payload_second));
    void'(bench.word_read(0, 3, 3, bucket));
    void'(bench.word_read(1, 3, 3, bucket));
    bench.expect_fields(bench.send_stack(labels, 0, interface_index), ACTION_DROP, 0, 1'b0);
    labels[0] = label_second;
    bench.expect_fields(bench.send_stack(labels, 0, interface_index), ACTION_SWAP, 0, 1'b1);
    void'(bench.word_write_raw(3, 3, bucket, encode_word(payload_first)));
    void'(bench.word_write_raw(3, 3, bucket, encode_word(payload_second & ~120'hFF)));
    void'(bench.word_read(0, 3, 3, bucket));
    void'(bench.word_read(1, 3, 3, bucket));
    wait_idle();

    // Opcodes 0 and 9 to 15 change nothing
    bank = existing_bank(5, 1);
    void'(bench.map_write(2, 8'h77, $urandom));
    void'(bench.map_write(0, 8'h00, $urandom));
    void'(bench.word_write(bank, 6, 8'h77, {$urandom, $urandom, $urandom, $urandom}));
    void'(bench.word_write(0, 0, 8'h00, {$urandom, $urandom, $urandom, $urandom}));
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 8) continue;
      void'(bench.command(4'(opcode), bench.word_address(-1, bank, 6, 8'h77), bench.random_data()));
      void'(bench.command(4'(opcode), 24'h0, bench.random_data()));
      void'(bench.command(4'(opcode), 24'h010000, bench.random_data()));
    end
    void'(bench.map_read(2, 8'h77));
    void'(bench.map_read(0, 8'h00));
    void'(bench.word_read(0, bank, 6, 8'h77));
    void'(bench.word_read(1, bank, 6, 8'h77));
    void'(bench.word_read(0, 0, 0, 8'h00));
    void'(bench.word_read(1, 0, 0, 8'h00));
    void'(bench.register_read(REGISTER_CONTEXT));
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0));

    // Commands to bank numbers that the design lacks
    if (NUM_BANKS < MAX_BANKS) begin
      check_missing_banks();
    end else begin
      $display("missing banks: not checked, since with %0d banks every bank number of a command names a bank",
               NUM_BANKS);
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      void'(bench.counter_read(b, 1'b0));
      void'(bench.counter_read(b, 1'b1));
      void'(bench.counter_read(b, 1'b0));
    end
    wait_idle();

    // Commands between lookups of the entries they change
    bench.loader_reset();
    for (int b = 0; b < NUM_BANKS; b++) begin
      keys[b] = bench.load_key(table_id, b, -1);
      void'(bench.load_payload(table_other, keys[b].label, bench.random_payload(table_other, keys[b].label)));
      for (int c = 0; c < MAP_COPIES; c++) begin
        if (keys[b].label[7:0] != interface_index) begin
          void'(bench.map_write(c, keys[b].label[7:0], {1'b1, 15'h0, table_other}));
        end
      end
    end
    bench.map_interface(interface_index, table_id);
    wait_idle();
    repeat (500) begin
      k = keys[$urandom_range(NUM_BANKS - 1)];
      choice = $urandom_range(99);
      if (choice < 35) begin
        for (int i = 0; i < 4; i++) begin
          labels[i] = keys[$urandom_range(NUM_BANKS - 1)].label;
        end
        if ($urandom_range(3) == 0) begin
          labels[0] = 20'd0;
        end
        void'(bench.send_stack(labels, $urandom_range(4) - 1, interface_index));
      end else if (choice < 48) begin
        payload = bench.random_payload(table_id, k.label);
        payload[119] = ($urandom_range(9) != 0);
        void'(bench.word_write(k.bank, k.way, k.bucket, payload));
      end else if (choice < 53) begin
        void'(bench.word_write(k.bank, $urandom_range(WAYS - 1), k.bucket, bench.random_payload(table_id, k.label)));
      end else if (choice < 66) begin
        case ($urandom_range(2))
          0: void'(bench.map_write($urandom_range(3), interface_index, {1'b1, 15'($urandom), table_id}));
          1: void'(bench.map_write($urandom_range(3), interface_index, {1'b1, 15'($urandom), table_other}));
          default: void'(bench.map_write($urandom_range(3), interface_index, {1'b0, 15'($urandom), table_id}));
        endcase
      end else if (choice < 76) begin
        void'(bench.register_write(REGISTER_CONTEXT, {19'($urandom), 1'($urandom), k.label[19:8]}));
      end else if (choice < 90) begin
        void'(bench.word_read($urandom_range(1), k.bank, k.way, k.bucket));
      end else if (choice < 95) begin
        void'(bench.map_read($urandom_range(3), interface_index));
      end else begin
        void'(bench.register_read(REGISTER_CONTEXT));
      end
    end
    wait_idle();
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0));
  endtask

  // Correctable errors in way 3 of every bucket of bank 2, then overwritten while the scrubber repairs them
  task automatic cancel_sweep(bit descending);
    int order [BUCKETS];
    int swap_with;
    int saved;
    int start;
    int bucket;
    bit [127:0] word;
    int flip;
    for (int i = 0; i < BUCKETS; i++) begin
      order[i] = i;
    end
    for (int i = BUCKETS - 1; i > 0; i--) begin
      swap_with = $urandom_range(i);
      saved = order[i];
      order[i] = order[swap_with];
      order[swap_with] = saved;
    end
    for (int i = 0; i < BUCKETS; i++) begin
      word = encode_word(bench.random_payload(16'hCA5E, 20'($urandom)));
      flip = $urandom_range(127);
      word[flip] = ~word[flip];
      void'(bench.word_write_raw(2, 3, order[i], word));
    end
    start = $urandom_range(BUCKETS - 1);
    for (int i = 0; i < BUCKETS; i++) begin
      bucket = descending ? (start - i) & 8'hFF : (start + i) & 8'hFF;
      void'(bench.word_write(2, 3, bucket, bench.random_payload(16'hBEEF, 20'($urandom))));
    end
    for (int i = 0; i < BUCKETS; i++) begin
      void'(bench.word_read(1, 2, 3, i));
    end
    wait_idle();
  endtask

  // A single-bit error on a bank that takes a lookup in every second cycle. One-entry packets on one
  // bank are offered in every cycle and taken every two, so the bank is idle in every other cycle. The
  // scrubber must still repair the word, and count it once, since a corrected word is written back
  // before the scrubber moves on. The repair bound is 260 idle cycles of the bank, about 520 cycles
  // here, so a second word is read back 262 packets after it was planted.
  localparam int SCRUB_LOOKUPS_BEFORE = 100;
  localparam int SCRUB_LOOKUPS_AFTER = 5000;
  localparam int SCRUB_REPAIR_IDLE = 260;
  localparam bit [2:0] SCRUB_WAY = 3'd5;

  function automatic void check_repaired(int bank, int bucket, int flip, bit [119:0] payload, int plant_id,
                                         int read_id, int count_id, int unsigned count_expected);
    bit [127:0] reply;
    int unsigned count;
    int unsigned cycles;
    reply = bench.replies[read_id];
    count = bench.corrected_count(bench.replies[count_id]);
    cycles = bench.accept_cycle[read_id] - bench.accept_cycle[plant_id];
    if (reply[REPLY_FLAGS + FLAG_CORRECTED] !== 1'b0 || reply[REPLY_DATA +: 64] != payload[63:0]) begin
      fail($sformatf("bank %0d bucket %0d way %0d, bit %0d inverted: %0d cycles later, with a lookup in every second one, the word reads flags %b data %h (written %h), so it was not repaired",
                     bank, bucket, SCRUB_WAY, flip, cycles, reply[REPLY_FLAGS +: 3], reply[REPLY_DATA +: 64],
                     payload[63:0]));
    end
    if (count != count_expected) begin
      fail($sformatf("bank %0d: corrected count %0d after %0d words with a single-bit error, each counted once", bank,
                     count, count_expected));
    end
    $display("bank %0d bucket %0d way %0d, bit %0d inverted under a lookup every second cycle: flags %b %0d cycles later, corrected count %0d",
             bank, bucket, SCRUB_WAY, flip, reply[REPLY_FLAGS +: 3], cycles, count);
  endfunction

  function automatic bit [127:0] flipped_word(bit [119:0] payload, output int flip);
    bit [127:0] word;
    word = encode_word(payload);
    flip = $urandom_range(127);
    word[flip] = ~word[flip];
    return word;
  endfunction

  task automatic scrub_under_lookups();
    localparam bit [15:0] TABLE_ID = 16'h00C0;
    localparam bit [7:0] INTERFACE_INDEX = 8'h19;
    bit [19:0] label;
    bit [119:0] payload;
    int bank;
    int bucket;
    int planted_bucket;
    int flip;
    int plant_id;
    int read_id;
    int count_id;

    bank = $urandom_range(NUM_BANKS - 1);
    label = bench.find_label(TABLE_ID, bank, -1);
    bucket = key_bucket({TABLE_ID, label});
    planted_bucket = (bucket + BUCKETS / 2) % BUCKETS;
    wait_idle();

    // The word read back after 5,000 lookups
    void'(bench.map_write(0, INTERFACE_INDEX, 32'h8000_00C0));
    void'(bench.word_write(bank, 0, bucket, bench.random_payload(TABLE_ID, label)));
    repeat (SCRUB_LOOKUPS_BEFORE) void'(bench.send_lookup(label, INTERFACE_INDEX));
    payload = bench.random_payload(TABLE_ID, 20'($urandom));
    plant_id = bench.word_write_raw(bank, SCRUB_WAY, planted_bucket, flipped_word(payload, flip));
    repeat (SCRUB_LOOKUPS_AFTER) void'(bench.send_lookup(label, INTERFACE_INDEX));
    read_id = bench.word_read(0, bank, SCRUB_WAY, planted_bucket);
    count_id = bench.counter_read(bank, 1'b0);
    repeat (8) void'(bench.send_lookup(label, INTERFACE_INDEX));
    wait_idle();
    check_repaired(bank, planted_bucket, flip, payload, plant_id, read_id, count_id, 1);

    // A second word read back just after the repair bound, in the same flow
    repeat (SCRUB_LOOKUPS_BEFORE) void'(bench.send_lookup(label, INTERFACE_INDEX));
    payload = bench.random_payload(TABLE_ID, 20'($urandom));
    plant_id = bench.word_write_raw(bank, SCRUB_WAY, planted_bucket, flipped_word(payload, flip));
    repeat (SCRUB_REPAIR_IDLE + 2) void'(bench.send_lookup(label, INTERFACE_INDEX));
    read_id = bench.word_read(0, bank, SCRUB_WAY, planted_bucket);
    count_id = bench.counter_read(bank, 1'b0);
    repeat (8) void'(bench.send_lookup(label, INTERFACE_INDEX));
    wait_idle();
    check_repaired(bank, planted_bucket, flip, payload, plant_id, read_id, count_id, 2);

    // Leave the bank clean for the cases that follow
    void'(bench.word_write(bank, SCRUB_WAY, planted_bucket, payload));
    wait_idle();
    void'(bench.counter_read(bank, 1'b1));
    wait_idle();
  endtask

  // Command writes against a waiting write-back, on every bank. The only word with an error in the bank
  // sits in one way of one bucket and is written again and again, each time with a new error, and read
  // back after each write. Packets with one to four lookups on the bank hold the write-back for up to
  // four cycles, so writes land before, while and after the scrubber holds the word. The write must win,
  // so a write-back that it failed to cancel shows on the read as the older word.
  localparam int BUFFER_ITEMS = 1200;

  task automatic writes_against_write_back(bit [15:0] table_id, bit [7:0] interface_index);
    bit [3:0][19:0] labels;
    int bucket;
    int way;
    int lookups;

    for (int b = 0; b < NUM_BANKS; b++) begin
      bucket = $urandom_range(BUCKETS - 1);
      way = $urandom_range(3);
      for (int n = 0; n < BUFFER_ITEMS; n++) begin
        case ($urandom_range(7))
          0, 1, 2: begin
            lookups = ($urandom_range(3) == 0) ? $urandom_range(3, 1) : 4;
            labels = '0;
            for (int i = 0; i < lookups; i++) begin
              labels[i] = bench.find_label(table_id, b, -1);
            end
            void'(bench.send_stack(labels, lookups - 1, interface_index));
          end
          3, 4, 5: begin
            void'(bench.word_write_raw(b, way, bucket, single_error_word(bench.random_payload(table_id, 20'($urandom)))));
            void'(bench.word_read($urandom_range(1), b, way, bucket));
          end
          6: void'(bench.word_write(b, way, $urandom_range(BUCKETS - 1), bench.random_payload(table_id, 20'($urandom))));
          default: void'(bench.word_write(b, way + 4, bucket, bench.random_payload(table_id, 20'($urandom))));
        endcase
      end
      void'(bench.word_write(b, way, bucket, bench.random_payload(table_id, 20'($urandom))));
    end
    wait_idle();
  endtask

  // Two corrected ways in one bucket of every bank, otherwise clean. The scrub read hands the lower way to
  // the buffer and must be repeated for the higher one, so both are repaired within the bound of 260 idle
  // cycles, and 5 for the other word, from the edge that stored the second error. Both are read back 10
  // cycles after that.
  localparam int TWO_WAY_READ_CYCLES = SCRUB_REPAIR_IDLE + 5 + 10;

  task automatic two_ways_in_one_bucket(bit [15:0] table_id);
    int bucket [NUM_BANKS];
    int plant_id [NUM_BANKS];
    int read_id [NUM_BANKS][2];
    bit [119:0] payload [NUM_BANKS][2];
    bit [127:0] reply;
    int flip;
    int unsigned cycles;

    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      bucket[b] = $urandom_range(BUCKETS - 1);
      for (int n = 0; n < 2; n++) begin
        payload[b][n] = bench.random_payload(table_id, 20'($urandom));
        plant_id[b] = bench.word_write_raw(b, 3 * n, bucket[b], flipped_word(payload[b][n], flip));
      end
    end
    wait_idle();
    wait_cycles(TWO_WAY_READ_CYCLES - (cycle - bench.accept_cycle[plant_id[0]]));
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int n = 0; n < 2; n++) begin
        read_id[b][n] = bench.word_read(0, b, 3 * n, bucket[b]);
      end
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int n = 0; n < 2; n++) begin
        reply = bench.replies[read_id[b][n]];
        cycles = bench.accept_cycle[read_id[b][n]] - bench.accept_cycle[plant_id[b]];
        if (reply[REPLY_FLAGS + FLAG_CORRECTED] !== 1'b0 || reply[REPLY_DATA +: 64] != payload[b][n][63:0]) begin
          fail($sformatf("bank %0d bucket %0d, ways 0 and 3 with one bit inverted: way %0d reads flags %b %0d idle cycles after the second error was stored, so it was not repaired within the bound",
                         b, bucket[b], 3 * n, reply[REPLY_FLAGS +: 3], cycles));
        end
      end
      void'(bench.word_write(b, 0, bucket[b], payload[b][0]));
      void'(bench.word_write(b, 3, bucket[b], payload[b][1]));
    end
    wait_idle();
  endtask

  // Corrected words in neighbouring buckets of bank 0 while packets of three lookups on the bank are taken
  // one every six cycles. Between packets the bank has three idle cycles, so the scrubber reads three
  // buckets in a row, and the next packet holds the first word in the write-back buffer when the second
  // read reaches its check. That read must be repeated after the write-back rather than replace the
  // waiting word. Two groups of four buckets, half the buckets apart, are planted so that the scrub
  // pointer can pass through at most one group while the errors are written. Every word must read back
  // repaired after the bound of 260 idle cycles and 5 for each other word, and the corrected count must be
  // exactly one a word, then and after a further idle pass.
  localparam int NEIGHBOUR_GROUPS = 2;
  localparam int NEIGHBOUR_BUCKETS = 4;
  localparam int NEIGHBOUR_WORDS = NEIGHBOUR_GROUPS * NEIGHBOUR_BUCKETS;
  localparam int NEIGHBOUR_BOUND_IDLE = SCRUB_REPAIR_IDLE + 5 * (NEIGHBOUR_WORDS - 1);
  localparam int NEIGHBOUR_SPACING = 6;
  localparam int NEIGHBOUR_LOOKUPS = 3;
  localparam int NEIGHBOUR_PACKETS = NEIGHBOUR_BOUND_IDLE / (NEIGHBOUR_SPACING - NEIGHBOUR_LOOKUPS) + 2;

  task automatic neighbour_buckets_under_bursts(bit [15:0] table_id, bit [7:0] interface_index);
    bit [3:0][19:0] labels;
    int bucket [NEIGHBOUR_WORDS];
    int way [NEIGHBOUR_WORDS];
    bit [119:0] payload [NEIGHBOUR_WORDS];
    int read_id [NEIGHBOUR_WORDS];
    int last_plant_id;
    int first_count_id;
    int second_count_id;
    int first_bucket;
    int flip;
    int unsigned cycles;
    int unsigned count;
    bit [127:0] reply;

    wait_idle();
    void'(bench.counter_read(0, 1'b1));
    wait_idle();

    // Errors in both groups
    first_bucket = $urandom_range(BUCKETS - 1);
    header_spacing = NEIGHBOUR_SPACING;
    for (int n = 0; n < NEIGHBOUR_WORDS; n++) begin
      bucket[n] = (first_bucket + (n / NEIGHBOUR_BUCKETS) * (BUCKETS / 2) + n % NEIGHBOUR_BUCKETS) % BUCKETS;
      way[n] = $urandom_range(WAYS - 1);
      payload[n] = bench.random_payload(table_id, 20'($urandom));
      last_plant_id = bench.word_write_raw(0, way[n], bucket[n], flipped_word(payload[n], flip));
    end

    // Bursts of three lookups, each followed by three idle cycles of the bank
    labels = '0;
    for (int n = 0; n < NEIGHBOUR_PACKETS; n++) begin
      for (int i = 0; i < NEIGHBOUR_LOOKUPS; i++) begin
        labels[i] = bench.find_label(table_id, 0, -1);
      end
      void'(bench.send_stack(labels, NEIGHBOUR_LOOKUPS - 1, interface_index));
    end

    // Read back past the bound
    for (int n = 0; n < NEIGHBOUR_WORDS; n++) begin
      read_id[n] = bench.word_read(0, 0, way[n], bucket[n]);
    end
    first_count_id = bench.counter_read(0, 1'b0);
    wait_idle();
    header_spacing = 0;
    wait_cycles(SCRUB_PASS_CYCLES);
    second_count_id = bench.counter_read(0, 1'b0);
    wait_idle();

    cycles = bench.accept_cycle[read_id[0]] - bench.accept_cycle[last_plant_id];
    if (cycles < 2 * NEIGHBOUR_BOUND_IDLE) begin
      fail($sformatf("bank 0: the words were read back %0d cycles after the last error was stored, before the repair bound of %0d idle cycles",
                     cycles, NEIGHBOUR_BOUND_IDLE));
    end
    for (int n = 0; n < NEIGHBOUR_WORDS; n++) begin
      reply = bench.replies[read_id[n]];
      if (reply[REPLY_FLAGS + FLAG_CORRECTED] !== 1'b0 || reply[REPLY_DATA +: 64] != payload[n][63:0]) begin
        fail($sformatf("bank 0 bucket %0d way %0d, one bit inverted beside corrected words in neighbouring buckets: reads flags %b data %h (written %h) %0d cycles after the last error was stored, with three lookups every six cycles, so it was not repaired within the bound",
                       bucket[n], way[n], reply[REPLY_FLAGS +: 3], reply[REPLY_DATA +: 64], payload[n][63:0],
                       bench.accept_cycle[read_id[n]] - bench.accept_cycle[last_plant_id]));
      end
    end
    for (int n = 0; n < 2; n++) begin
      count = bench.corrected_count(bench.replies[n == 0 ? first_count_id : second_count_id]);
      if (count != NEIGHBOUR_WORDS) begin
        fail($sformatf("bank 0: corrected count %0d %s, after %0d words with a single-bit error, each counted once",
                       count, n == 0 ? "past the repair bound" : "after a further idle pass", NEIGHBOUR_WORDS));
      end
    end
    $display("bank 0 buckets %0d to %0d and %0d to %0d, one bit inverted in each, under three lookups every six cycles: corrected count %0d past the bound and %0d a pass later",
             bucket[0], bucket[NEIGHBOUR_BUCKETS - 1], bucket[NEIGHBOUR_BUCKETS], bucket[NEIGHBOUR_WORDS - 1],
             bench.corrected_count(bench.replies[first_count_id]), bench.corrected_count(bench.replies[second_count_id]));

    // Leave the bank clean for the cases that follow
    for (int n = 0; n < NEIGHBOUR_WORDS; n++) begin
      void'(bench.word_write(0, way[n], bucket[n], payload[n]));
    end
    wait_idle();
  endtask

  // Planted errors, duplicates, scrubbing and the error counters
  task automatic run_errors();
    bit [15:0] table_id;
    bit [7:0] interface_index;
    table_key_t single [$];
    table_key_t double [$];
    table_key_t k;
    table_key_t record_key;
    bit [19:0] label;
    bit [19:0] label_other;
    bit [119:0] payload;
    bit [127:0] word;
    int bucket;
    int corrected_words [NUM_BANKS];
    int uncorrectable_words [NUM_BANKS];
    int first_read [NUM_BANKS];
    int second_read [NUM_BANKS];
    int id_clear;
    int id_after;
    int id_later;
    int id;
    bit [127:0] reply;
    bit [127:0] reply_after;
    int flip;
    int record_bank;
    int duplicate_bank;
    int two_way_bank;
    int three_way_bank;

    // With fewer banks, the cases below move from banks 4 to 7 to lower ones. The record bank must hold
    // its one uncorrectable word alone, and banks 0 and 1 hold two each, so it moves to bank 3.
    record_bank = existing_bank(6, 3);
    duplicate_bank = existing_bank(4, 3);
    two_way_bank = existing_bank(7, 0);
    three_way_bank = existing_bank(5, 1);
    table_id = 16'h5E5E;
    interface_index = 8'h55;
    for (int i = 0; i < BUCKETS; i++) begin
      bench.loader_ways[2][i][3] = 1'b1;
    end
    bench.map_interface(interface_index, table_id);
    wait_idle();

    scrub_under_lookups();
    writes_against_write_back(table_id, interface_index);
    two_ways_in_one_bucket(table_id);
    neighbour_buckets_under_bursts(table_id, interface_index);
    for (int b = 0; b < NUM_BANKS; b++) begin
      void'(bench.counter_read(b, 1'b1));
    end
    wait_idle();

    // Single-bit errors in matching words
    for (int n = 0; n < 16; n++) begin
      k = bench.plant_key(table_id, n % NUM_BANKS, 1);
      single.push_back(k);
      void'(bench.send_lookup(k.label, interface_index));
      void'(bench.word_read(0, k.bank, k.way, k.bucket));
      void'(bench.word_read(1, k.bank, k.way, k.bucket));
    end

    // Double-bit errors: one word in the record bank, two in banks 0 and 1
    record_key = bench.plant_key(table_id, record_bank, 2);
    double.push_back(record_key);
    for (int n = 0; n < 4; n++) begin
      double.push_back(bench.plant_key(table_id, n / 2, 2));
    end
    foreach (double[i]) begin
      void'(bench.send_lookup(double[i].label, interface_index));
      void'(bench.word_read(0, double[i].bank, double[i].way, double[i].bucket));
      void'(bench.word_read(1, double[i].bank, double[i].way, double[i].bucket));
    end

    // A double-bit error in way 2 and the same key intact in way 6, which drops
    label = bench.fresh_bucket_label(table_id, 0);
    bucket = key_bucket({table_id, label});
    bench.loader_ways[0][bucket] = 8'hFF;
    word = encode_word(bench.random_payload(table_id, label)) ^ (128'h3 << $urandom_range(100));
    void'(bench.word_write_raw(0, 2, bucket, word));
    payload = bench.random_payload(table_id, label);
    void'(bench.word_write(0, 6, bucket, payload));
    bench.expect_fields(bench.send_lookup(label, interface_index), ACTION_DROP, 0, 1'b0);

    // The same key in ways 2 and 5 and a single-bit error in way 6
    label = bench.fresh_bucket_label(table_id, duplicate_bank);
    bucket = key_bucket({table_id, label});
    bench.loader_ways[duplicate_bank][bucket] = 8'hFF;
    payload = bench.random_payload(table_id, label);
    void'(bench.word_write(duplicate_bank, 2, bucket, payload));
    void'(bench.word_write(duplicate_bank, 5, bucket, bench.random_payload(table_id, label)));
    label_other = bench.find_label(table_id, duplicate_bank, bucket);
    word = encode_word(bench.random_payload(table_id, label_other));
    flip = $urandom_range(127);
    word[flip] = ~word[flip];
    void'(bench.word_write_raw(duplicate_bank, 6, bucket, word));
    bench.expect_fields(bench.send_lookup(label, interface_index), payload[79:76], 0, 1'b1);
    void'(bench.send_lookup(label_other, interface_index));

    // Two uncorrectable ways in one bucket: the higher way is recorded
    label = bench.fresh_bucket_label(table_id, two_way_bank);
    bucket = key_bucket({table_id, label});
    bench.loader_ways[two_way_bank][bucket] = 8'hFF;
    for (int n = 0; n < 2; n++) begin
      word = encode_word(bench.random_payload(table_id, label));
      word[3 + 40 * n] = ~word[3 + 40 * n];
      word[100 - 20 * n] = ~word[100 - 20 * n];
      void'(bench.word_write_raw(two_way_bank, 1 + 4 * n, bucket, word));
    end
    void'(bench.send_lookup(label, interface_index));

    // The same key in ways 0, 1 and 4, with a double-bit error in way 0, which drops
    label = bench.fresh_bucket_label(table_id, three_way_bank);
    bucket = key_bucket({table_id, label});
    bench.loader_ways[three_way_bank][bucket] = 8'hFF;
    word = encode_word(bench.random_payload(table_id, label));
    word[5] = ~word[5];
    word[90] = ~word[90];
    void'(bench.word_write_raw(three_way_bank, 0, bucket, word));
    payload = bench.random_payload(table_id, label);
    void'(bench.word_write(three_way_bank, 1, bucket, payload));
    void'(bench.word_write(three_way_bank, 4, bucket, bench.random_payload(table_id, label)));
    bench.expect_fields(bench.send_lookup(label, interface_index), ACTION_DROP, 0, 1'b0);
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      corrected_words[b] = model.error_words(b, 1'b0);
      uncorrectable_words[b] = model.error_words(b, 1'b1);
    end

    // Idle: the scrubber repairs every single-bit error
    wait_cycles(2 * SCRUB_PASS_CYCLES + 512);
    model.assume_scrubbed();
    foreach (single[i]) begin
      void'(bench.send_lookup(single[i].label, interface_index));
      void'(bench.word_read(1, single[i].bank, single[i].way, single[i].bucket));
    end
    void'(bench.send_lookup(label_other, interface_index));
    wait_idle();

    // Counters, one idle pass apart
    for (int b = 0; b < NUM_BANKS; b++) begin
      first_read[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    wait_cycles(SCRUB_PASS_CYCLES + 512);
    for (int b = 0; b < NUM_BANKS; b++) begin
      second_read[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      bench.check_counter_growth(b, bench.replies[first_read[b]], bench.replies[second_read[b]],
                           bench.accept_cycle[second_read[b]] - bench.accept_cycle[first_read[b]], corrected_words[b],
                           uncorrectable_words[b]);
    end

    // Clear, then the one uncorrectable word of the record bank is found again
    id_clear = bench.counter_read(record_bank, 1'b1);
    id_after = bench.counter_read(record_bank, 1'b0);
    wait_idle();
    reply = bench.replies[id_clear];
    reply_after = bench.replies[id_after];
    if (bench.uncorrectable_count(reply) < bench.uncorrectable_count(bench.replies[second_read[record_bank]])) begin
      fail($sformatf("bank %0d: uncorrectable count fell from %0d to %0d without a clear", record_bank,
                     bench.uncorrectable_count(bench.replies[second_read[record_bank]]), bench.uncorrectable_count(reply)));
    end
    if (reply[REPLY_DATA + 32 +: 12] != {1'b1, record_key.way, record_key.bucket}) begin
      fail($sformatf("bank %0d: last uncorrectable word given as bucket %0d way %0d (recorded %b), planted in bucket %0d way %0d",
                     record_bank, reply[REPLY_DATA + 32 +: 8], reply[REPLY_DATA + 40 +: 3], reply[REPLY_DATA + 43],
                     record_key.bucket, record_key.way));
    end
    if (bench.uncorrectable_count(reply_after) > bench.accept_cycle[id_after] - bench.accept_cycle[id_clear] + 16) begin
      fail($sformatf("bank %0d: uncorrectable count %0d just after a clear", record_bank,
                     bench.uncorrectable_count(reply_after)));
    end
    if (bench.uncorrectable_count(reply_after) == 0 && reply_after[REPLY_DATA + 32 +: 12] != 12'h0) begin
      fail($sformatf("bank %0d: record %h left after a clear with no uncorrectable word found since", record_bank,
                     reply_after[REPLY_DATA + 32 +: 12]));
    end
    $display("bank %0d: uncorrectable count %0d at the clear, %0d just after it", record_bank,
             bench.uncorrectable_count(reply), bench.uncorrectable_count(reply_after));
    wait_cycles(SCRUB_PASS_CYCLES + 512);
    id_later = bench.counter_read(record_bank, 1'b0);
    id = bench.counter_read(record_bank, 1'b0);
    wait_idle();
    for (int n = 0; n < 2; n++) begin
      reply = bench.replies[n == 0 ? id_later : id];
      if (bench.uncorrectable_count(reply) < 1 || reply[REPLY_DATA + 32 +: 12] != {1'b1, record_key.way, record_key.bucket}) begin
        fail($sformatf("bank %0d: a pass after the clear, count %0d and record bucket %0d way %0d (recorded %b)",
                       record_bank, bench.uncorrectable_count(reply), reply[REPLY_DATA + 32 +: 8], reply[REPLY_DATA + 40 +: 3],
                       reply[REPLY_DATA + 43]));
      end
    end

    // A write lands between the scrub read of a bucket and its write-back
    for (int spacing = 3; spacing <= 4; spacing++) begin
      header_spacing = spacing;
      bucket = $urandom_range(BUCKETS - 1);
      repeat (500) begin
        word = encode_word(bench.random_payload(16'hCA5E, 20'($urandom)));
        flip = $urandom_range(127);
        word[flip] = ~word[flip];
        void'(bench.word_write_raw(2, 3, bucket, word));
        void'(bench.word_write(2, 3, bucket, bench.random_payload(16'hBEEF, 20'($urandom))));
        void'(bench.word_read(1, 2, 3, bucket));
      end
      wait_idle();
    end
    header_spacing = 0;

    // Command writes against scrub write-backs
    cancel_sweep(1'b0);
    cancel_sweep(1'b1);
    wait_cycles(SCRUB_PASS_CYCLES + 512);
    for (int i = 0; i < BUCKETS; i++) begin
      void'(bench.word_read(1, 2, 3, i));
    end
    wait_idle();

    // Resolution over uncorrectable words, after the counter checks
    run_uncorrectable();
  endtask

  function automatic bit [127:0] single_error_word(bit [119:0] payload);
    bit [127:0] word;
    int flip;
    word = encode_word(payload);
    flip = $urandom_range(127);
    word[flip] = ~word[flip];
    return word;
  endfunction

  function automatic bit [127:0] double_error_word(bit [119:0] payload);
    bit [127:0] word;
    int first_bit;
    int second_bit;
    word = encode_word(payload);
    first_bit = $urandom_range(127);
    second_bit = (first_bit + 1 + $urandom_range(126)) % 128;
    word[first_bit] = ~word[first_bit];
    word[second_bit] = ~word[second_bit];
    return word;
  endfunction

  // A payload that forwards, with every field nonzero
  function automatic bit [119:0] forward_payload(bit [15:0] table_id, bit [19:0] label);
    return table_payload(1'b1, table_id, label, 4'($urandom_range(12, 1)), 20'($urandom_range(20'hFFFFF, 1)),
                         20'($urandom_range(20'hFFFFF, 1)), 20'($urandom_range(20'hFFFFF, 1)),
                         16'($urandom_range(16'hFFFF, 1)), 3'($urandom));
  endfunction

  // The bucket of a key, taken whole for one case
  function automatic table_key_t claim_bucket(bit [15:0] table_id, bit [19:0] label);
    table_key_t k;
    k.table_id = table_id;
    k.label = label;
    k.bank = 3'(key_bank({table_id, label}));
    k.bucket = 8'(key_bucket({table_id, label}));
    k.way = '0;
    bench.loader_ways[k.bank][k.bucket] = 8'hFF;
    bench.loader_keys[{table_id, label}] = 1'b1;
    return k;
  endfunction

  // A key of the bank whose bucket no other key uses. Where every bucket holds some loaded word (bank 2
  // in the errors run), one is taken anyway, since every way of it is rewritten.
  function automatic table_key_t claim_key(bit [15:0] table_id, int bank);
    bit [19:0] label;
    label = bench.find_label(table_id, bank, -1);
    for (int tries = 0; tries < 200 && bench.loader_ways[bank][key_bucket({table_id, label})] != 8'h0; tries++) begin
      label = bench.find_label(table_id, bank, -1);
    end
    return claim_bucket(table_id, label);
  endfunction

  // Ways without an error: other keys and empty words
  function automatic void clean_ways(bit [15:0] table_id, bit [19:0] label, output bit [127:0] ways [WAYS]);
    bit [19:0] other;
    for (int w = 0; w < WAYS; w++) begin
      other = 20'($urandom);
      if (other == label) begin
        other = ~label;
      end
      ways[w] = $urandom_range(1) ? encode_word(bench.random_payload(table_id, other)) : '0;
    end
  endfunction

  function automatic bit [127:0] other_key_word(bit [15:0] table_id, bit [19:0] label, int flips);
    bit [119:0] payload;
    payload = bench.random_payload(table_id, label ^ 20'($urandom_range(20'hFFFFF, 1)));
    return flips == 2 ? double_error_word(payload) : flips == 1 ? single_error_word(payload) : encode_word(payload);
  endfunction

  // Ways with a single-bit error go last, just ahead of the lookup, so that no scrub read repairs them first
  function automatic void write_bucket(table_key_t k, bit [127:0] ways [WAYS]);
    decoded_word_t decoded;
    for (int pass = 0; pass < 2; pass++) begin
      for (int w = 0; w < WAYS; w++) begin
        decoded = decode_word(ways[w]);
        if (decoded.corrected == pass[0]) begin
          void'(bench.word_write_raw(k.bank, w, k.bucket, ways[w]));
        end
      end
    end
  endfunction

  // A stack of the key alone, after its bucket is written
  function automatic void lookup_case(table_key_t k, bit [127:0] ways [WAYS], bit [7:0] interface_index,
                                      bit [3:0] action, bit hit, bit [2:0] flags, bit [119:0] payload, bit lookup_hit,
                                      int lookup_way, string what);
    bit [3:0][19:0] labels;
    bit [3:0][15:0] entries;
    write_bucket(k, ways);
    labels = '0;
    labels[0] = k.label;
    entries = '0;
    entries[0] = bench.statistics_entry(k.table_id, k.label, lookup_hit, lookup_way);
    void'(bench.send_expected(bench.stack_header(labels, 0, interface_index), action, 0, hit, flags, payload, entries,
                              what));
  endfunction

  // Uncorrectable words and the resolution: only one in the terminating entry's bucket drops
  task automatic run_uncorrectable();
    bit [15:0] table_id;
    bit [7:0] interface_index;
    table_key_t k;
    table_key_t below;
    table_key_t null_key;
    table_key_t label_key;
    bit [127:0] ways [WAYS];
    bit [127:0] below_ways [WAYS];
    bit [119:0] payload;
    bit [119:0] copy;
    bit [119:0] below_payload;
    bit [3:0][19:0] labels;
    bit [3:0][15:0] entries;
    bit [175:0] header;
    bit [19:0] entropy_label;
    int match;
    int second;
    int error_way;
    int corrected_way;
    int turn;

    table_id = 16'hD0D5;
    interface_index = 8'hD5;
    bench.map_interface(interface_index, table_id);

    // The pop-only entries' buckets: explicit null, the entropy label indicator and its label
    null_key = claim_bucket(table_id, 20'd0);
    label_key = claim_bucket(table_id, 20'd7);
    clean_ways(table_id, 20'd0, ways);
    write_bucket(null_key, ways);
    clean_ways(table_id, 20'd7, ways);
    write_bucket(label_key, ways);
    wait_idle();

    turn = 0;
    for (int round = 0; round < 2; round++) begin
      // The only word of the key is uncorrectable: a miss
      k = claim_key(table_id, turn++ % NUM_BANKS);
      clean_ways(table_id, k.label, ways);
      ways[$urandom_range(7)] = double_error_word(forward_payload(table_id, k.label));
      lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b010, '0, 1'b0, 0, "the key's only word uncorrectable");

      // The key uncorrectable in one way and intact in a higher one
      k = claim_key(table_id, turn++ % NUM_BANKS);
      clean_ways(table_id, k.label, ways);
      error_way = $urandom_range(6);
      match = $urandom_range(7, error_way + 1);
      ways[error_way] = double_error_word(forward_payload(table_id, k.label));
      ways[match] = encode_word(forward_payload(table_id, k.label));
      lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b010, '0, 1'b1, match,
                  "the key uncorrectable in a lower way and intact in a higher one");

      // Another key's word uncorrectable below the matching way, then above it
      for (int above = 0; above < 2; above++) begin
        k = claim_key(table_id, turn++ % NUM_BANKS);
        clean_ways(table_id, k.label, ways);
        match = above ? $urandom_range(6) : $urandom_range(7, 1);
        error_way = above ? $urandom_range(7, match + 1) : $urandom_range(match - 1);
        payload = forward_payload(table_id, k.label);
        ways[match] = encode_word(payload);
        ways[error_way] = other_key_word(table_id, k.label, 2);
        lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b010, '0, 1'b1, match,
                    above ? "an uncorrectable way above the matching one" : "an uncorrectable way below the matching one");

        // The same bucket once the word is rewritten without the error
        ways[error_way] = other_key_word(table_id, k.label, 0);
        lookup_case(k, ways, interface_index, payload[79:76], 1'b1, 3'b000, payload, 1'b1, match,
                    "the uncorrectable way rewritten");
      end

      // A duplicate key and an uncorrectable way
      k = claim_key(table_id, turn++ % NUM_BANKS);
      clean_ways(table_id, k.label, ways);
      match = $urandom_range(5);
      second = $urandom_range(6, match + 1);
      error_way = $urandom_range(7);
      while (error_way == match || error_way == second) begin
        error_way = $urandom_range(7);
      end
      ways[match] = encode_word(forward_payload(table_id, k.label));
      ways[second] = encode_word(forward_payload(table_id, k.label));
      ways[error_way] = other_key_word(table_id, k.label, 2);
      lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b110, '0, 1'b1, match,
                  "a duplicate key and an uncorrectable way");

      // A corrected and an uncorrectable way
      k = claim_key(table_id, turn++ % NUM_BANKS);
      clean_ways(table_id, k.label, ways);
      match = $urandom_range(2, 5);
      error_way = $urandom_range(1) ? match - 1 : match + 1;
      corrected_way = (error_way < match) ? $urandom_range(7, match + 1) : $urandom_range(match - 1);
      ways[match] = encode_word(forward_payload(table_id, k.label));
      ways[error_way] = other_key_word(table_id, k.label, 2);
      ways[corrected_way] = other_key_word(table_id, k.label, 1);
      lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b011, '0, 1'b1, match,
                  "a corrected and an uncorrectable way");

      // A corrected error alone forwards, in another way and in the matching word itself
      for (int own = 0; own < 2; own++) begin
        k = claim_key(table_id, turn++ % NUM_BANKS);
        clean_ways(table_id, k.label, ways);
        match = $urandom_range(7);
        corrected_way = (match + 1 + $urandom_range(6)) % WAYS;
        payload = forward_payload(table_id, k.label);
        if (own) begin
          ways[match] = single_error_word(payload);
        end else begin
          ways[match] = encode_word(payload);
          ways[corrected_way] = other_key_word(table_id, k.label, 1);
        end
        lookup_case(k, ways, interface_index, payload[79:76], 1'b1, 3'b001, payload, 1'b1, match,
                    own ? "a corrected error in the matching word" : "a corrected error in another way");
      end

      // The terminating entry after an explicit null, and after an entropy label pair
      for (int depth = 1; depth <= 2; depth++) begin
        k = claim_key(table_id, turn++ % NUM_BANKS);
        clean_ways(table_id, k.label, ways);
        match = $urandom_range(7);
        error_way = (match + 1 + $urandom_range(6)) % WAYS;
        ways[match] = encode_word(forward_payload(table_id, k.label));
        ways[error_way] = other_key_word(table_id, k.label, 2);
        write_bucket(k, ways);
        entropy_label = 20'($urandom_range(20'hFFFFF, 16));
        labels = '0;
        entries = '0;
        if (depth == 1) begin
          labels[1] = k.label;
          entries[0] = bench.statistics_entry(table_id, 20'd0, 1'b0, 0);
        end else begin
          labels = {20'd0, k.label, entropy_label, 20'd7};
          entries[0] = bench.statistics_entry(table_id, 20'd7, 1'b0, 0);
          entries[1] = bench.statistics_entry(table_id, entropy_label, 1'b0, 0);
        end
        entries[depth] = bench.statistics_entry(table_id, k.label, 1'b1, match);
        void'(bench.send_expected(bench.stack_header(labels, depth, interface_index), ACTION_DROP, depth, 1'b0, 3'b010,
                                  '0, entries, depth == 1 ? "an uncorrectable way, terminating entry 1 after a null"
                                                          : "an uncorrectable way, terminating entry 2 after ELI and EL"));
      end

      // Uncorrectable words in the buckets of the null and of the entry below the terminating one. The
      // null's key is stored intact too, and the null is not looked up, so its entry shows no hit.
      clean_ways(table_id, 20'd0, ways);
      ways[$urandom_range(7)] = other_key_word(table_id, 20'd0, 2);
      ways[$urandom_range(7)] = double_error_word(forward_payload(table_id, 20'd0));
      ways[$urandom_range(7)] = encode_word(forward_payload(table_id, 20'd0));
      write_bucket(null_key, ways);
      below = claim_key(table_id, turn++ % NUM_BANKS);
      clean_ways(table_id, below.label, below_ways);
      match = $urandom_range(7);
      error_way = (match + 1 + $urandom_range(6)) % WAYS;
      below_payload = forward_payload(table_id, below.label);
      below_ways[match] = encode_word(below_payload);
      below_ways[error_way] = other_key_word(table_id, below.label, 2);
      write_bucket(below, below_ways);
      for (int shape = 0; shape < 3; shape++) begin
        k = claim_key(table_id, turn++ % NUM_BANKS);
        clean_ways(table_id, k.label, ways);
        match = $urandom_range(7);
        payload = forward_payload(table_id, k.label);
        ways[match] = encode_word(payload);
        write_bucket(k, ways);
        labels = '0;
        entries = '0;
        case (shape)
          0: begin
            labels[0] = k.label;
            labels[1] = below.label;
            entries[0] = bench.statistics_entry(table_id, k.label, 1'b1, match);
          end
          1: begin
            labels[1] = k.label;
            entries[0] = bench.statistics_entry(table_id, 20'd0, 1'b0, 0);
            entries[1] = bench.statistics_entry(table_id, k.label, 1'b1, match);
          end
          default: begin
            labels[1] = k.label;
            labels[2] = below.label;
            entries[0] = bench.statistics_entry(table_id, 20'd0, 1'b0, 0);
            entries[1] = bench.statistics_entry(table_id, k.label, 1'b1, match);
          end
        endcase
        void'(bench.send_expected(bench.stack_header(labels, shape == 2 ? 2 : 1, interface_index), payload[79:76], shape != 0,
                                  1'b1, 3'b000, payload, entries,
                                  shape == 0 ? "an uncorrectable way in the bucket of the entry below"
                                  : shape == 1 ? "an uncorrectable way in the bucket of the null above"
                                  : "uncorrectable ways in the buckets of the null above and the entry below"));
      end

      // TTL 0 and 1 over an uncorrectable way, as entry 0 and after a null
      for (int ttl = 0; ttl < 2; ttl++) begin
        k = claim_key(table_id, turn++ % NUM_BANKS);
        clean_ways(table_id, k.label, ways);
        match = $urandom_range(7);
        error_way = (match + 1 + $urandom_range(6)) % WAYS;
        ways[match] = encode_word(forward_payload(table_id, k.label));
        ways[error_way] = other_key_word(table_id, k.label, 2);
        write_bucket(k, ways);
        entries = '0;
        entries[0] = bench.statistics_entry(table_id, k.label, 1'b1, match);
        header = packet_header(bench.entry_with_ttl(k.label, 1'b1, 8'(ttl)), $urandom, $urandom, $urandom,
                               interface_index, 16'($urandom), bench.next_tag(), 7'($urandom));
        void'(bench.send_expected(header, ACTION_TTL_EXPIRED, 0, 1'b0, 3'b000, '0, entries,
                                  "TTL_EXPIRED over an uncorrectable way"));
        entries[0] = bench.statistics_entry(table_id, 20'd0, 1'b0, 0);
        entries[1] = bench.statistics_entry(table_id, k.label, 1'b1, match);
        header = packet_header(bench.entry_with_ttl(20'd0, 1'b0, 8'(ttl)), bench.entry(k.label, 1'b1), $urandom,
                               $urandom, interface_index, 16'($urandom), bench.next_tag(), 7'($urandom));
        void'(bench.send_expected(header, ACTION_TTL_EXPIRED, 1, 1'b0, 3'b000, '0, entries,
                                  "TTL_EXPIRED after a null over an uncorrectable way"));
      end

      // TTL 1 where the key's only word is uncorrectable
      k = claim_key(table_id, turn++ % NUM_BANKS);
      clean_ways(table_id, k.label, ways);
      ways[$urandom_range(7)] = double_error_word(forward_payload(table_id, k.label));
      write_bucket(k, ways);
      entries = '0;
      entries[0] = bench.statistics_entry(table_id, k.label, 1'b0, 0);
      header = packet_header(bench.entry_with_ttl(k.label, 1'b1, 8'd1), $urandom, $urandom, $urandom, interface_index,
                             16'($urandom), bench.next_tag(), 7'($urandom));
      void'(bench.send_expected(header, ACTION_TTL_EXPIRED, 0, 1'b0, 3'b000, '0, entries,
                                "TTL_EXPIRED over the key's only word, uncorrectable"));
      wait_idle();

      // The second round with random ready on both ports
      res_ready_percent = 50;
      stat_ready_percent = 50;
    end
    res_ready_percent = 100;
    stat_ready_percent = 100;
    wait_idle();
  endtask

  // A probe plants a correctable word, overwrites it three cycles later and reads the buckets
  // two above and itself, a command every third cycle. A write-back made in spite of the cancel
  // restores the old word, or lands two buckets above where the scrub pointer has moved on.
  task automatic push_probe(int bank, int way, int bucket, output int raw_id, output int counter_id, input bit count);
    raw_id = bench.word_write_raw(bank, way, bucket, single_error_word(bench.random_payload(16'hCA5E, 20'($urandom))));
    void'(bench.word_write(bank, way, bucket, bench.random_payload(16'hBEEF, 20'($urandom))));
    if (count) begin
      counter_id = bench.counter_read(bank, 1'b0);
    end else begin
      counter_id = -1;
      void'(bench.word_read($urandom_range(1), bank, way, (bucket + 2) & 8'hFF));
      void'(bench.word_read($urandom_range(1), bank, way, bucket));
    end
  endtask

  // With nothing else on a bank, the scrub pointer is the edge number plus a constant, less the
  // bank's requests. Probes stepping one bucket down on bank 0 meet it within 256 steps, where
  // the counter read first shows a corrected error, and that step gives the constant.
  task automatic cancel_calibrate(output int pointer_offset, output int walk_requests);
    int way;
    int start;
    int raw_id [BUCKETS];
    int counter_id [BUCKETS];
    int met;
    int checked;
    int unsigned raw_edge;
    way = $urandom_range(WAYS - 1);
    start = $urandom_range(BUCKETS - 1);
    wait_idle();
    header_spacing = 3;
    @(negedge clk);
    for (int i = 0; i < BUCKETS; i++) begin
      push_probe(0, way, (start - i) & 8'hFF, raw_id[i], counter_id[i], 1'b1);
    end
    met = -1;
    checked = 0;
    while (met < 0 && checked < BUCKETS) begin
      @(negedge clk);
      while (met < 0 && checked < BUCKETS && bench.replies.exists(counter_id[checked])) begin
        if (bench.corrected_count(bench.replies[counter_id[checked]]) != 0) begin
          met = checked;
        end
        checked++;
      end
    end
    bench.header_queue.delete();
    wait_idle();
    walk_requests = 0;
    for (int i = 0; i < BUCKETS; i++) begin
      for (int id = raw_id[i]; id <= counter_id[i]; id++) begin
        walk_requests += bench.accept_cycle.exists(id);
      end
    end
    if (met < 0) begin
      $display("cancel probes: no scrub read met the walk on bank 0, the probes are not aimed");
      pointer_offset = 0;
      return;
    end
    raw_edge = bench.accept_cycle[raw_id[met]];
    pointer_offset = ((start - met) & 8'hFF) - int'(raw_edge) - 1 + 3 * met + 1;
    $display("cancel probes: the walk on bank 0 met the scrub pointer at step %0d", met);
  endtask

  // Cancelled scrub write-backs on every way of every bank
  task automatic run_cancel_probes();
    int pointer_offset;
    int requests [NUM_BANKS];
    int unsigned next_edge;
    int pointer;
    int raw_id;
    int counter_id;
    int first_id;
    int moved;
    int count_id [NUM_BANKS];

    cancel_calibrate(pointer_offset, requests[0]);
    for (int b = 1; b < NUM_BANKS; b++) begin
      requests[b] = 0;
    end

    // Three probes a way, since the walk met the pointer in one of two cycles. Pushed between
    // edges, so that the driver cannot race them, the first is taken at the second edge after.
    wait_idle();
    @(negedge clk);
    next_edge = cycle + 2;
    first_id = bench.headers_pushed;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int shift = -1; shift <= 1; shift++) begin
          pointer = int'(next_edge) + 1 + pointer_offset - (requests[b] + 1);
          push_probe(b, w, (pointer + shift) & 8'hFF, raw_id, counter_id, 1'b0);
          requests[b] += 4;
          next_edge += 12;
        end
      end
    end
    wait_idle();
    header_spacing = 0;

    // The aim holds only if every probe command was taken on its edge
    moved = 0;
    next_edge = bench.accept_cycle[first_id];
    for (int id = first_id; id < bench.headers_pushed; id++) begin
      moved += (bench.accept_cycle[id] != next_edge);
      next_edge += 3;
    end
    $display("cancel probes: %0d of %0d commands off their edge", moved, bench.headers_pushed - first_id);
    for (int b = 0; b < NUM_BANKS; b++) begin
      count_id[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      $display("cancel probes: bank %0d corrected count %0d, of which 16 when every probe meets the scrub pointer",
               b, bench.corrected_count(bench.replies[count_id[b]]));
    end
  endtask

  // Cancel probes, then every payload and check bit in error once in every way of every bank
  task automatic run_sweep();
    localparam bit [15:0] TABLE_ID = 16'h5C5C;
    localparam bit [15:0] FILL_TABLE = 16'hF1F1;
    localparam bit [7:0] INTERFACE_INDEX = 8'h5C;
    localparam int SINGLE_WORDS = 128;
    bit [19:0] lookup_label [NUM_BANKS][WAYS];
    bit [7:0] lookup_bucket [NUM_BANKS][WAYS];
    bit [19:0] double_label [NUM_BANKS][WAYS];
    bit [7:0] double_bucket [NUM_BANKS][WAYS];
    bit in_error [BUCKETS];
    int buckets [$];
    int error_bit [SINGLE_WORDS];
    bit [7:0] planted_bucket [NUM_BANKS][WAYS][SINGLE_WORDS];
    bit [6:0] planted_bit [NUM_BANKS][WAYS][SINGLE_WORDS];
    bit [119:0] payload;
    bit [127:0] word;
    bit [19:0] label;
    int bucket;
    int first_bit;
    int second_bit;
    int swap_with;
    int saved;
    int corrected_words [NUM_BANKS];
    int uncorrectable_words [NUM_BANKS];
    int first_read [NUM_BANKS];
    int second_read [NUM_BANKS];
    int idle_cycles;
    int growth;

    run_cancel_probes();
    bench.map_interface(INTERFACE_INDEX, TABLE_ID);
    for (int b = 0; b < NUM_BANKS; b++) begin
      void'(bench.counter_read(b, 1'b1));
    end
    wait_idle();

    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        // Buckets: the key's, the address corners, then random ones
        label = bench.find_label(TABLE_ID, b, -1);
        bench.loader_keys[{TABLE_ID, label}] = 1'b1;
        lookup_label[b][w] = label;
        lookup_bucket[b][w] = 8'(key_bucket({TABLE_ID, label}));
        for (int i = 0; i < BUCKETS; i++) begin
          in_error[i] = 1'b0;
        end
        buckets.delete();
        buckets.push_back(lookup_bucket[b][w]);
        in_error[lookup_bucket[b][w]] = 1'b1;
        for (int n = 0; n < CORNER_ADDRESSES; n++) begin
          if (!in_error[corner_address(n)]) begin
            buckets.push_back(corner_address(n));
            in_error[corner_address(n)] = 1'b1;
          end
        end
        while (buckets.size() < SINGLE_WORDS) begin
          bucket = $urandom_range(BUCKETS - 1);
          if (!in_error[bucket]) begin
            buckets.push_back(bucket);
            in_error[bucket] = 1'b1;
          end
        end

        // Each of the 128 bits inverted in one word, in random order
        for (int j = 0; j < SINGLE_WORDS; j++) begin
          error_bit[j] = j;
        end
        for (int j = SINGLE_WORDS - 1; j > 0; j--) begin
          swap_with = $urandom_range(j);
          saved = error_bit[j];
          error_bit[j] = error_bit[swap_with];
          error_bit[swap_with] = saved;
        end
        foreach (buckets[i]) begin
          payload = (i == 0) ? bench.random_payload(TABLE_ID, label) : bench.random_payload(FILL_TABLE, 20'($urandom));
          word = encode_word(payload);
          word[error_bit[i]] = ~word[error_bit[i]];
          void'(bench.word_write_raw(b, w, buckets[i], word));
          planted_bucket[b][w][i] = 8'(buckets[i]);
          planted_bit[b][w][i] = 7'(error_bit[i]);
        end

        // Double-bit errors, one of them a key, where no single-bit error is
        label = bench.find_label(TABLE_ID, b, -1);
        while (in_error[key_bucket({TABLE_ID, label})]) begin
          label = bench.find_label(TABLE_ID, b, -1);
        end
        bench.loader_keys[{TABLE_ID, label}] = 1'b1;
        double_label[b][w] = label;
        double_bucket[b][w] = 8'(key_bucket({TABLE_ID, label}));
        in_error[double_bucket[b][w]] = 1'b1;
        bucket = $urandom_range(BUCKETS - 1);
        while (in_error[bucket]) begin
          bucket = $urandom_range(BUCKETS - 1);
        end
        for (int n = 0; n < 2; n++) begin
          payload = (n == 0) ? bench.random_payload(TABLE_ID, label) : bench.random_payload(FILL_TABLE, 20'($urandom));
          word = encode_word(payload);
          first_bit = $urandom_range(127);
          second_bit = (first_bit + 1 + $urandom_range(126)) % 128;
          word[first_bit] = ~word[first_bit];
          word[second_bit] = ~word[second_bit];
          void'(bench.word_write_raw(b, w, (n == 0) ? double_bucket[b][w] : bucket, word));
        end

        // The key while its error is fresh
        void'(bench.send_lookup(lookup_label[b][w], INTERFACE_INDEX));
        void'(bench.word_read(0, b, w, lookup_bucket[b][w]));
        void'(bench.word_read(1, b, w, lookup_bucket[b][w]));
      end
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      corrected_words[b] = model.error_words(b, 1'b0);
      uncorrectable_words[b] = model.error_words(b, 1'b1);
    end

    // Idle: the scrubber repairs every single-bit error. A pass takes 256 cycles, one more for each word
    // written back and four more for each further write-back in a bucket, so at most five a word here.
    wait_cycles(BUCKETS + 5 * SINGLE_WORDS * WAYS + 512);
    for (int b = 0; b < NUM_BANKS; b++) begin
      first_read[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    model.assume_scrubbed();

    // Repaired words at the address corners, and both keys of every way
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int n = 0; n < CORNER_ADDRESSES; n++) begin
          void'(bench.word_read($urandom_range(1), b, w, corner_address(n)));
        end
        void'(bench.send_lookup(lookup_label[b][w], INTERFACE_INDEX));
        void'(bench.send_lookup(double_label[b][w], INTERFACE_INDEX));
        void'(bench.word_read(0, b, w, lookup_bucket[b][w]));
        void'(bench.word_read(1, b, w, double_bucket[b][w]));
      end
    end
    wait_idle();

    // Every repaired word, in the half that held its inverted bit, so that each bit of each way's
    // correction is seen in the word that the scrubber wrote back
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int i = 0; i < SINGLE_WORDS; i++) begin
          void'(bench.word_read((planted_bit[b][w][i] < 64) ? 0 : (planted_bit[b][w][i] < 120) ? 1 : $urandom_range(1),
                                b, w, planted_bucket[b][w][i]));
        end
      end
    end
    wait_idle();

    // A word left unrepaired is counted again on every pass
    wait_cycles(SCRUB_PASS_CYCLES + 512);
    for (int b = 0; b < NUM_BANKS; b++) begin
      second_read[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      bench.check_counter_growth(b, bench.replies[first_read[b]], bench.replies[second_read[b]],
                                 bench.accept_cycle[second_read[b]] - bench.accept_cycle[first_read[b]],
                                 corrected_words[b], uncorrectable_words[b]);
    end

    // An uncorrectable way in every bucket: with nothing to write back, every idle cycle is a scrub read
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < BUCKETS; i++) begin
        word = encode_word(bench.random_payload(FILL_TABLE, 20'($urandom)));
        first_bit = $urandom_range(127);
        second_bit = (first_bit + 1 + $urandom_range(126)) % 128;
        word[first_bit] = ~word[first_bit];
        word[second_bit] = ~word[second_bit];
        void'(bench.word_write_raw(b, i % WAYS, i, word));
      end
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      first_read[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    wait_cycles(512);
    for (int b = 0; b < NUM_BANKS; b++) begin
      second_read[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      idle_cycles = bench.accept_cycle[second_read[b]] - bench.accept_cycle[first_read[b]] - 1;
      growth = bench.uncorrectable_count(bench.replies[second_read[b]]) - bench.uncorrectable_count(bench.replies[first_read[b]]);
      $display("bank %0d: uncorrectable count grew by %0d in %0d idle cycles", b, growth, idle_cycles);
      if (growth < idle_cycles || growth > WAYS * (idle_cycles + 16)) begin
        fail($sformatf("bank %0d: uncorrectable count grew by %0d in %0d idle cycles with an uncorrectable way in every bucket",
                       b, growth, idle_cycles));
      end
    end
  endtask

  // Uncorrectable count of a bank full of double-bit errors saturates
  task automatic run_saturation();
    bit [127:0] word;
    bit [127:0] reply;
    bit [127:0] reply_after;
    int unsigned previous;
    int unsigned previous_cycle;
    int unsigned count;
    int unsigned start;
    int saturated_reads;
    int id;
    int id_clear;
    int id_after;
    int first_bit;
    int bank;

    bank = existing_bank(4, NUM_BANKS - 1);
    cycle_limit = 1200000;
    bench.map_interface(8'h77, 16'h7777);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b != bank) begin
        repeat (4) void'(bench.load_key(16'h7777, b, -1));
      end
    end
    wait_idle();

    start = cycle;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int way = 0; way < WAYS; way++) begin
        word = encode_word(bench.random_payload(16'h7777, 20'($urandom)));
        first_bit = $urandom_range(126);
        word[first_bit] = ~word[first_bit];
        word[first_bit + 1] = ~word[first_bit + 1];
        void'(bench.word_write_raw(bank, way, bucket, word));
      end
    end
    repeat (8) void'(bench.send_lookup(bench.find_label(16'h7777, bank, -1), 8'h77));
    repeat (8) void'(bench.send_lookup(bench.pool_pick(16'h7777, -1).label, 8'h77));
    wait_idle();

    previous = 0;
    previous_cycle = start;
    saturated_reads = 0;
    while (saturated_reads < 3) begin
      id = bench.counter_read(bank, 1'b0);
      wait_reply(id, reply);
      count = bench.uncorrectable_count(reply);
      if (count < previous) begin
        fail($sformatf("uncorrectable count fell from %0d to %0d", previous, count));
      end
      if (count - previous > WAYS * (bench.accept_cycle[id] - previous_cycle + 16)) begin
        fail($sformatf("uncorrectable count grew from %0d to %0d in %0d cycles", previous, count,
                       bench.accept_cycle[id] - previous_cycle));
      end
      if (count > 0 && reply[REPLY_DATA + 40 +: 4] != 4'hF) begin
        fail($sformatf("uncorrectable count %0d with record %h; every way is uncorrectable, so way 7 is recorded",
                       count, reply[REPLY_DATA + 32 +: 12]));
      end
      if (count == 16'hFFFF) begin
        saturated_reads++;
      end
      if (cycle - start > 32 * SCRUB_PASS_CYCLES + 8192) begin
        fail($sformatf("uncorrectable count %0d, not saturated %0d cycles after 2048 such words were planted", count,
                       cycle - start));
        break;
      end
      previous = count;
      previous_cycle = bench.accept_cycle[id];
      wait_cycles(saturated_reads > 0 ? 256 : 1024);
    end
    $display("uncorrectable count of bank %0d read as 0xFFFF three times, %0d cycles after planting began", bank,
             cycle - start);

    id_clear = bench.counter_read(bank, 1'b1);
    id_after = bench.counter_read(bank, 1'b0);
    wait_idle();
    reply = bench.replies[id_clear];
    reply_after = bench.replies[id_after];
    if (bench.uncorrectable_count(reply) != 16'hFFFF) begin
      fail($sformatf("clearing read gave %0d, not the saturated count", bench.uncorrectable_count(reply)));
    end
    count = bench.uncorrectable_count(reply_after);
    if (count > WAYS * (bench.accept_cycle[id_after] - bench.accept_cycle[id_clear] + 16)) begin
      fail($sformatf("uncorrectable count %0d just after the clear", count));
    end
    if ((count == 0) != (reply_after[REPLY_DATA + 32 +: 12] == 12'h0) || (count > 0 && !reply_after[REPLY_DATA + 43])) begin
      fail($sformatf("after the clear, count %0d with record %h", count, reply_after[REPLY_DATA + 32 +: 12]));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      void'(bench.counter_read(b, 1'b0));
    end
    wait_idle();
  endtask

  // Uncorrectable count of a bank whose one such word sits in the given bucket and way
  function automatic void check_single_word_count(int bank, bit [127:0] reply, int unsigned cycles, int bucket,
                                                  int way, bit must_count, string what);
    int unsigned count;
    int unsigned limit;
    count = bench.uncorrectable_count(reply);
    limit = cycles / BUCKETS + 2;
    $display("bank %0d, %s: uncorrectable count %0d over %0d cycles", bank, what, count, cycles);
    if (count > limit) begin
      fail($sformatf("bank %0d, %s: uncorrectable count %0d over %0d cycles with one such word, whose bucket can have at most %0d scrub reads in that time",
                     bank, what, count, cycles, limit));
    end
    if (must_count && count == 0) begin
      fail($sformatf("bank %0d, %s: uncorrectable count 0 after an idle scrub pass over an uncorrectable word", bank,
                     what));
    end
    if (count > 0 && reply[REPLY_DATA + 32 +: 12] != {1'b1, 3'(way), 8'(bucket)}) begin
      fail($sformatf("bank %0d, %s: last uncorrectable word given as bucket %0d way %0d (recorded %b), planted in bucket %0d way %0d",
                     bank, what, reply[REPLY_DATA + 32 +: 8], reply[REPLY_DATA + 40 +: 3], reply[REPLY_DATA + 43],
                     bucket, way));
    end
    if (count == 0 && reply[REPLY_DATA + 32 +: 12] != 12'h0) begin
      fail($sformatf("bank %0d, %s: record %h with no uncorrectable word counted since the clear", bank, what,
                     reply[REPLY_DATA + 32 +: 12]));
    end
  endfunction

  // One corrected-count reply of the saturation stream against the one before it
  function automatic void check_corrected_step(int bank, int id, inout int unsigned previous,
                                               inout int unsigned previous_cycle, inout int saturated_reads);
    int unsigned count;
    int unsigned cycles;
    count = bench.corrected_count(bench.replies[id]);
    cycles = bench.accept_cycle[id] - previous_cycle;
    if (count < previous) begin
      fail($sformatf("bank %0d: corrected count fell from %0d to %0d without a clear", bank, previous, count));
    end else if (count - previous > WAYS * (cycles + 16)) begin
      fail($sformatf("bank %0d: corrected count grew from %0d to %0d in %0d cycles, more than one scrub read a cycle",
                     bank, previous, count, cycles));
    end
    if (count == 16'hFFFF) begin
      saturated_reads++;
    end
    previous = count;
    previous_cycle = bench.accept_cycle[id];
  endfunction

  // The corrected count past 0xFFFF, on two banks at once. A repaired word is counted once, so in each
  // round a single-bit error is written again into every word of both banks, way by way and the banks in
  // turn. The round ends when both counts have grown by one for each word, which an idle pass with every
  // word corrected brings within 9,472 cycles. Every count read then gives exactly 2,048 for each round
  // so far, until it holds at 0xFFFF. After a last round that waits for a full pass, every word is
  // repaired, so a clearing read leaves zero.
  localparam int SATURATION_ROUNDS = 33;
  localparam int SATURATION_POLL = 256;
  localparam int FULL_PASS_CYCLES = 9472;

  task automatic saturate_corrected(int first_bank, int second_bank, bit [15:0] fill_table);
    int banks [2];
    int unsigned previous [2];
    int unsigned previous_cycle [2];
    int saturated_reads [2];
    int ids [2];
    int id_clear [2];
    int id_after [2];
    int unsigned counts [2];
    int unsigned target;
    int unsigned start;
    int unsigned idle_start;
    bit done;
    bit late;

    banks[0] = first_bank;
    banks[1] = second_bank;
    wait_idle();
    for (int k = 0; k < 2; k++) begin
      id_clear[k] = bench.counter_read(banks[k], 1'b1);
    end
    wait_idle();
    for (int k = 0; k < 2; k++) begin
      previous[k] = 0;
      previous_cycle[k] = bench.accept_cycle[id_clear[k]];
      saturated_reads[k] = 0;
    end

    start = cycle;
    late = 1'b0;
    for (int round = 1; round <= SATURATION_ROUNDS && !late; round++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          for (int k = 0; k < 2; k++) begin
            void'(bench.word_write_raw(banks[k], way, bucket,
                                       single_error_word(bench.random_payload(fill_table, 20'($urandom)))));
          end
        end
      end
      target = (round * BUCKETS * WAYS > 32'hFFFF) ? 32'hFFFF : round * BUCKETS * WAYS;
      wait_idle();

      // Past 0xFFFF the counts can't tell when the round is scrubbed, so the last round waits for a full pass
      if (round == SATURATION_ROUNDS) begin
        wait_cycles(FULL_PASS_CYCLES);
      end

      // Counts read every few hundred idle cycles until both reach the round's total
      idle_start = cycle;
      done = 1'b0;
      while (!done) begin
        for (int k = 0; k < 2; k++) begin
          ids[k] = bench.counter_read(banks[k], 1'b0);
        end
        wait_idle();
        done = 1'b1;
        for (int k = 0; k < 2; k++) begin
          check_corrected_step(banks[k], ids[k], previous[k], previous_cycle[k], saturated_reads[k]);
          counts[k] = bench.corrected_count(bench.replies[ids[k]]);
          if (counts[k] > target) begin
            fail($sformatf("bank %0d: corrected count %0d after %0d rounds of 2048 words with a single-bit error, each counted once",
                           banks[k], counts[k], round));
          end
          done &= (counts[k] >= target);
        end
        if (!done && cycle - idle_start > FULL_PASS_CYCLES + SATURATION_POLL) begin
          fail($sformatf("round %0d: corrected counts %0d and %0d of banks %0d and %0d, not %0d, %0d idle cycles after the last word with a single-bit error was written",
                         round, counts[0], counts[1], banks[0], banks[1], target, cycle - idle_start));
          late = 1'b1;
          done = 1'b1;
        end
        if (!done) begin
          wait_cycles(SATURATION_POLL);
        end
      end
    end

    // Clear while the counts hold at 0xFFFF
    for (int k = 0; k < 2; k++) begin
      id_clear[k] = bench.counter_read(banks[k], 1'b1);
      id_after[k] = bench.counter_read(banks[k], 1'b0);
    end
    wait_idle();
    for (int k = 0; k < 2; k++) begin
      check_corrected_step(banks[k], id_clear[k], previous[k], previous_cycle[k], saturated_reads[k]);
      if (bench.corrected_count(bench.replies[id_clear[k]]) != 16'hFFFF || saturated_reads[k] < 2) begin
        fail($sformatf("bank %0d: clearing read gave corrected count %0d, with 0xFFFF read %0d times before", banks[k],
                       bench.corrected_count(bench.replies[id_clear[k]]), saturated_reads[k]));
      end
      if (bench.corrected_count(bench.replies[id_after[k]]) != 0) begin
        fail($sformatf("bank %0d: corrected count %0d just after the clear, with every word repaired", banks[k],
                       bench.corrected_count(bench.replies[id_after[k]])));
      end
      $display("bank %0d: corrected count read as 0xFFFF %0d times, %0d cycles after the first round of planted words began",
               banks[k], saturated_reads[k], cycle - start);
    end
  endtask

  // Counting after a clearing read, counts from scrub reads alone, and the corrected count's saturation
  task automatic run_counters();
    localparam bit [15:0] TABLE_ID = 16'h6E6E;
    localparam bit [15:0] FILL_TABLE = 16'hF2F2;
    localparam bit [7:0] INTERFACE_INDEX = 8'h6E;
    localparam int TOUCHES = 64;
    bit [19:0] label [NUM_BANKS];
    int bucket [NUM_BANKS];
    int way [NUM_BANKS];
    int clear_id [NUM_BANKS];
    int read_id [NUM_BANKS];
    bit [127:0] word;
    int first_bit;
    int second_bit;

    cycle_limit = 500000;
    bench.map_interface(INTERFACE_INDEX, TABLE_ID);

    // One uncorrectable word in each bank, in the bucket of a key of the table
    for (int b = 0; b < NUM_BANKS; b++) begin
      label[b] = bench.find_label(TABLE_ID, b, -1);
      bucket[b] = key_bucket({TABLE_ID, label[b]});
      way[b] = $urandom_range(WAYS - 1);
      word = encode_word(bench.random_payload(FILL_TABLE, 20'($urandom)));
      first_bit = $urandom_range(127);
      second_bit = (first_bit + 1 + $urandom_range(126)) % 128;
      word[first_bit] = ~word[first_bit];
      word[second_bit] = ~word[second_bit];
      void'(bench.word_write_raw(b, way[b], bucket[b], word));
    end
    wait_idle();
    wait_cycles(SCRUB_PASS_CYCLES + 512);

    // A clearing read as the last request of every bank, then an idle pass: the word is counted again
    for (int b = 0; b < NUM_BANKS; b++) begin
      clear_id[b] = bench.counter_read(b, 1'b1);
    end
    wait_idle();
    wait_cycles(SCRUB_PASS_CYCLES + 512);
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_id[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_single_word_count(b, bench.replies[clear_id[b]], bench.accept_cycle[clear_id[b]] - bench.accept_cycle[0],
                              bucket[b], way[b], 1'b1, "clearing read");
      check_single_word_count(b, bench.replies[read_id[b]], bench.accept_cycle[read_id[b]] - bench.accept_cycle[clear_id[b]],
                              bucket[b], way[b], 1'b1, "an idle pass after the clear");
    end

    // Lookups and reads of that bucket add nothing, since the counts come from scrub reads alone
    for (int b = 0; b < NUM_BANKS; b++) begin
      clear_id[b] = bench.counter_read(b, 1'b1);
    end
    for (int n = 0; n < TOUCHES; n++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        void'(bench.send_lookup(label[b], INTERFACE_INDEX));
        void'(bench.word_read($urandom_range(1), b, way[b], bucket[b]));
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_id[b] = bench.counter_read(b, 1'b0);
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_single_word_count(b, bench.replies[read_id[b]], bench.accept_cycle[read_id[b]] - bench.accept_cycle[clear_id[b]],
                              bucket[b], way[b], 1'b0, $sformatf("%0d lookups and %0d reads of the word's bucket", TOUCHES,
                                                                  TOUCHES));
    end

    // The corrected count past 0xFFFF, on the last bank and the first
    saturate_corrected(NUM_BANKS - 1, 0, FILL_TABLE);
  endtask

  task automatic run_classes();
    bit [15:0] table_interface;
    bit [15:0] table_context5;
    bit [15:0] table_context42;
    bit [7:0] interface_index;
    bit [7:0] interfaces [7];
    bit [3:0][19:0] labels;
    bit [31:0] entries [4];
    int latency;
    int id;
    int choice;

    table_interface = 16'h0101;
    table_context5 = 16'h0505;
    table_context42 = 16'h4242;
    interface_index = 8'h07;
    interfaces = '{8'h07, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h05, 8'h42};

    // Maps: the interface, contexts 0x05 and 0x42, and the platform space
    bench.map_interface(interface_index, table_interface);
    bench.map_interface(8'h05, table_context5);
    bench.map_interface(8'h42, table_context42);
    void'(bench.map_write(0, 8'h09, {1'b1, 15'($urandom), table_interface}));
    for (int c = 1; c < MAP_COPIES; c++) begin
      void'(bench.map_write(c, 8'h09, {1'b0, 15'($urandom), table_interface}));
    end
    bench.map_interface(8'h0A, 16'h0000);
    for (int c = 0; c < MAP_COPIES; c++) begin
      void'(bench.map_write(c, 8'h0C, {1'b0, 15'($urandom), 16'h0000}));
    end

    // Words
    void'(bench.load_payload(table_interface, 20'd3000, table_payload(1'b1, table_interface, 20'd3000, ACTION_SWAP,
                                                                20'd3001, 20'd0, 20'd0, 16'h0030, 3'd0)));
    void'(bench.load_payload(table_context5, 20'd3000, table_payload(1'b1, table_context5, 20'd3000, 4'd5, 20'd3005,
                                                               20'd0, 20'd0, 16'h0035, 3'd0)));
    void'(bench.load_payload(table_context42, 20'd5000, table_payload(1'b1, table_context42, 20'd5000, ACTION_SWAP_PUSH1,
                                                                20'd5042, 20'd5043, 20'd0, 16'h0542, 3'd0)));
    void'(bench.load_payload(table_interface, 20'd5000, table_payload(1'b1, table_interface, 20'd5000, ACTION_SWAP_PUSH2,
                                                                20'd5001, 20'd5002, 20'd5003, 16'h0050, 3'd0)));
    void'(bench.load_payload(table_interface, 20'd6000, table_payload(1'b1, table_interface, 20'd6000, ACTION_TTL_EXPIRED,
                                                                20'd6001, 20'd0, 20'd0, 16'h0060, 3'd0)));
    void'(bench.load_payload(table_interface, 20'd6001, table_payload(1'b1, table_interface, 20'd6001, ACTION_DROP,
                                                                20'd6002, 20'd0, 20'd0, 16'h0061, 3'd0)));
    void'(bench.load_payload(table_interface, 20'd6002, table_payload(1'b1, table_interface, 20'd6002,
                                                                ACTION_STACK_EXCEPTION, 20'd6003, 20'd0, 20'd0,
                                                                16'h0062, 3'd0)));
    void'(bench.load_payload(16'h0000, 20'd4000, table_payload(1'b1, 16'h0000, 20'd4000, ACTION_POP, 20'd0, 20'd0, 20'd0,
                                                         16'h0040, 3'd0)));
    for (int b = 0; b < NUM_BANKS; b++) begin
      repeat (4) void'(bench.load_key(table_interface, b, -1));
      repeat (2) void'(bench.load_key(table_context5, b, -1));
      repeat (2) void'(bench.load_key(table_context42, b, -1));
    end
    wait_idle();

    // The review's stacks
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
    id = bench.send_packet(bench.entry(20'd7, 1'b0), bench.entry(20'hABC05, 1'b0), bench.entry(20'd3000, 1'b1), $urandom, interface_index);
    bench.expect_fields(id, ACTION_SWAP, 2, 1'b1);
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_100F));
    id = bench.send_packet(bench.entry(20'h00F42, 1'b0), bench.entry(20'd7, 1'b0), bench.entry(20'h12345, 1'b0), bench.entry(20'd5000, 1'b1),
                     interface_index);
    bench.expect_fields(id, ACTION_SWAP_PUSH1, 3, 1'b1);

    // Entropy labels equal to context labels
    id = bench.send_packet(bench.entry(20'd7, 1'b0), bench.entry(20'h00F05, 1'b0), bench.entry(20'd5000, 1'b1), $urandom, interface_index);
    bench.expect_fields(id, ACTION_SWAP_PUSH2, 2, 1'b1);
    id = bench.send_packet(bench.entry(20'd7, 1'b0), bench.entry(20'h00F42, 1'b0), bench.entry(20'h00F05, 1'b0), bench.entry(20'd5000, 1'b1),
                     interface_index);
    bench.expect_fields(id, ACTION_DROP, 3, 1'b0);
    id = bench.send_packet(bench.entry(20'h00F42, 1'b0), bench.entry(20'd7, 1'b0), bench.entry(20'h00F05, 1'b0), bench.entry(20'd5000, 1'b1),
                     interface_index);
    bench.expect_fields(id, ACTION_SWAP_PUSH1, 3, 1'b1);

    // Context labels
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
    labels = '0;
    labels[0] = 20'hABC05;
    labels[1] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), 4'd5, 1, 1'b1);
    labels[1] = 20'hABC42;
    labels[2] = 20'd5000;
    bench.expect_fields(bench.send_stack(labels, 2, interface_index), ACTION_SWAP_PUSH1, 2, 1'b1);
    labels[0] = 20'hABC42;
    labels[1] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), ACTION_DROP, 1, 1'b0);
    labels[1] = 20'd5000;
    labels[2] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 2, interface_index), ACTION_SWAP_PUSH1, 1, 1'b1);
    labels = {20'h55555, 20'd7, 20'd0, 20'hABC05};
    bench.expect_fields(bench.send_stack(labels, -1, interface_index), ACTION_STACK_EXCEPTION, 4, 1'b0);
    labels = '0;
    labels[0] = 20'hABC99;
    labels[1] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), ACTION_DROP, 1, 1'b0);

    // CONTEXT written between packets that use it
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_0ABC));
    labels = '0;
    labels[0] = 20'hABC05;
    labels[1] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), ACTION_DROP, 0, 1'b0);
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), 4'd5, 1, 1'b1);
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1123));
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), ACTION_DROP, 0, 1'b0);
    void'(bench.register_write(REGISTER_CONTEXT, 32'hFFFF_FABC));
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), 4'd5, 1, 1'b1);

    // Prefix zero: labels below 256 other than 0, 2 and 7 are context labels
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1000));
    labels = '0;
    labels[0] = 20'd5;
    labels[1] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), 4'd5, 1, 1'b1);
    labels[0] = 20'd0;
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), ACTION_SWAP, 1, 1'b1);
    labels = '0;
    labels[0] = 20'd7;
    labels[1] = 20'd5;
    labels[2] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 2, interface_index), ACTION_SWAP, 2, 1'b1);
    labels[0] = 20'h42;
    labels[1] = 20'h05;
    bench.expect_fields(bench.send_stack(labels, 2, interface_index), 4'd5, 2, 1'b1);
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0));

    // Explicit null and entropy labels
    labels = '0;
    labels[1] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), ACTION_SWAP, 1, 1'b1);
    labels = {20'd3000, 20'd2, 20'd0, 20'd2};
    bench.expect_fields(bench.send_stack(labels, 3, interface_index), ACTION_SWAP, 3, 1'b1);
    labels = '0;
    bench.expect_fields(bench.send_stack(labels, 0, interface_index), ACTION_PAYLOAD, 1, 1'b0);
    labels = {20'd2, 20'd0, 20'd2, 20'd0};
    bench.expect_fields(bench.send_stack(labels, -1, interface_index), ACTION_STACK_EXCEPTION, 4, 1'b0);
    labels = {20'h44444, 20'd7, 20'h33333, 20'd7};
    bench.expect_fields(bench.send_stack(labels, -1, interface_index), ACTION_STACK_EXCEPTION, 4, 1'b0);
    labels = {20'd7, 20'd7, 20'd7, 20'd7};
    bench.expect_fields(bench.send_stack(labels, -1, interface_index), ACTION_STACK_EXCEPTION, 4, 1'b0);
    bench.expect_fields(bench.send_stack(labels, 0, interface_index), ACTION_PAYLOAD, 1, 1'b0);
    labels = {20'd0, 20'd0, 20'h33333, 20'd7};
    bench.expect_fields(bench.send_stack(labels, 1, interface_index), ACTION_PAYLOAD, 2, 1'b0);
    labels = {20'd0, 20'd3000, 20'd7, 20'd7};
    bench.expect_fields(bench.send_stack(labels, 2, interface_index), ACTION_PAYLOAD, 3, 1'b0);
    labels = {20'd7, 20'd0, 20'd7, 20'd3000};
    bench.expect_fields(bench.send_stack(labels, -1, interface_index), ACTION_SWAP, 0, 1'b1);
    labels = {20'd5000, 20'h12345, 20'd7, 20'd0};
    bench.expect_fields(bench.send_stack(labels, 3, interface_index), ACTION_SWAP_PUSH2, 3, 1'b1);

    // Actions 0 and 13 to 15 stored in the table are passed as stored
    labels = '0;
    labels[0] = 20'd6000;
    bench.expect_fields(bench.send_stack(labels, 0, interface_index), ACTION_TTL_EXPIRED, 0, 1'b1);
    labels[0] = 20'd6001;
    bench.expect_fields(bench.send_stack(labels, 0, interface_index), ACTION_DROP, 0, 1'b1);
    labels[0] = 20'd6002;
    bench.expect_fields(bench.send_stack(labels, 0, interface_index), ACTION_STACK_EXCEPTION, 0, 1'b1);

    // TTL of the top entry
    for (int ttl = 0; ttl < 4; ttl++) begin
      id = bench.send_packet(bench.entry_with_ttl(20'd3000, 1'b1, 8'(ttl)), $urandom, $urandom, $urandom, interface_index);
      bench.expect_fields(id, ttl < 2 ? ACTION_TTL_EXPIRED : ACTION_SWAP, 0, ttl >= 2);
      id = bench.send_packet(bench.entry_with_ttl(20'd0, 1'b0, 8'(ttl)), bench.entry(20'd3000, 1'b1), $urandom, $urandom,
                       interface_index);
      bench.expect_fields(id, ttl < 2 ? ACTION_TTL_EXPIRED : ACTION_SWAP, 1, ttl >= 2);
      id = bench.send_packet(bench.entry_with_ttl(20'd0, 1'b1, 8'(ttl)), $urandom, $urandom, $urandom, interface_index);
      bench.expect_fields(id, ttl < 2 ? ACTION_TTL_EXPIRED : ACTION_PAYLOAD, 1, 1'b0);
    end
    id = bench.send_packet(bench.entry_with_ttl(20'd3000, 1'b0, 8'd1), bench.entry(20'd0, 1'b0), bench.entry(20'd2, 1'b0),
                     bench.entry(20'd5000, 1'b1), interface_index);
    bench.expect_fields(id, ACTION_TTL_EXPIRED, 0, 1'b0);
    id = bench.send_packet(bench.entry_with_ttl(20'd3000, 1'b1, 8'd255), $urandom, $urandom, $urandom, interface_index);
    bench.expect_fields(id, ACTION_SWAP, 0, 1'b1);

    // Short stacks, with random entries below the bottom
    for (int bottom = 0; bottom < 4; bottom++) begin
      for (int i = 0; i < 4; i++) begin
        labels[i] = (i < bottom) ? 20'd0 : 20'd3000;
      end
      bench.expect_fields(bench.send_stack(labels, bottom, interface_index), ACTION_SWAP, bottom, 1'b1);
      for (int i = 0; i < 4; i++) begin
        labels[i] = (i < bottom) ? 20'd2 : 20'd7;
      end
      bench.expect_fields(bench.send_stack(labels, bottom, interface_index), ACTION_PAYLOAD, bottom + 1, 1'b0);
      for (int i = 0; i < 4; i++) begin
        labels[i] = bench.pool_pick(table_interface, -1).label;
      end
      void'(bench.send_stack(labels, bottom, interface_index));
    end

    // Invalid map entries and the platform space
    labels = '0;
    labels[1] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 1, 8'h09), ACTION_DROP, 1, 1'b0);
    labels[0] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 1, 8'h09), ACTION_SWAP, 0, 1'b1);
    labels = '0;
    labels[0] = 20'd4000;
    bench.expect_fields(bench.send_stack(labels, 0, 8'h0A), ACTION_POP, 0, 1'b1);
    bench.expect_fields(bench.send_stack(labels, 0, 8'h0B), ACTION_DROP, 0, 1'b0);
    bench.expect_fields(bench.send_stack(labels, 0, 8'h0C), ACTION_DROP, 0, 1'b0);
    labels[0] = 20'd3000;
    bench.expect_fields(bench.send_stack(labels, 0, 8'h0A), ACTION_DROP, 0, 1'b0);
    wait_idle();

    // Latency of headers without a lookup
    labels = '0;
    measure_latency(bench.stack_header(labels, 0, interface_index), 1'b1, latency);
    labels[0] = 20'd3000;
    measure_latency(bench.stack_header(labels, 0, 8'h0B), 1'b1, latency);
    measure_latency(packet_header(bench.entry_with_ttl(20'd3000, 1'b1, 8'd0), $urandom, $urandom, $urandom,
                                  interface_index, 16'($urandom), bench.next_tag(), 7'h0), 1'b1, latency);

    // Implicit null, directed
    run_implicit_null();

    // Random stacks of every class, with CONTEXT and map writes among them
    repeat (700) begin
      choice = $urandom_range(99);
      if (choice < 88) begin
        void'(bench.send_class_stack(interfaces[$urandom_range(6)], table_interface));
      end else if (choice < 93) begin
        case ($urandom_range(3))
          0: void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
          1: void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_100F));
          2: void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1000));
          default: void'(bench.register_write(REGISTER_CONTEXT, 32'($urandom) & ~32'h1000));
        endcase
      end else begin
        void'(bench.map_write($urandom_range(3), $urandom_range(1) ? 8'h05 : 8'($urandom),
                        {1'($urandom), 15'($urandom), $urandom_range(1) ? table_context5 : table_interface}));
      end
    end
    wait_idle();
  endtask

  // Table with the label's bucket free, mapped at the index
  function automatic bit [15:0] table_with_free_bucket(bit [15:0] first, bit [19:0] label, bit [7:0] index);
    bit [15:0] table_id;
    table_id = first;
    while (bench.loader_ways[key_bank({table_id, label})][key_bucket({table_id, label})] != 8'h0) begin
      table_id++;
    end
    bench.map_interface(index, table_id);
    return table_id;
  endfunction

  // Statistics records of a walk
  function automatic bit [3:0][15:0] popped_records(bit [3:0][19:0] labels, bit [3:0][15:0] tables, int count);
    bit [3:0][15:0] records;
    records = '0;
    for (int i = 0; i < count; i++) begin
      records[i] = bench.statistics_entry(tables[i], labels[i], 1'b0, 0);
    end
    return records;
  endfunction

  function automatic bit [3:0][15:0] walk_records(bit [3:0][19:0] labels, bit [3:0][15:0] tables, int k, bit hit,
                                                  int way);
    bit [3:0][15:0] records;
    records = popped_records(labels, tables, k);
    records[k] = bench.statistics_entry(tables[k], labels[k], hit, way);
    return records;
  endfunction

  // Stack with every entry given
  function automatic bit [175:0] full_stack(bit [3:0][19:0] labels, int bottom, bit [7:0] interface_index);
    bit [31:0] entries [4];
    for (int i = 0; i < 4; i++) begin
      entries[i] = bench.entry(labels[i], i == bottom);
    end
    return packet_header(entries[0], entries[1], entries[2], entries[3], interface_index, 16'($urandom),
                         bench.next_tag(), 7'($urandom));
  endfunction

  // Label 3 at the terminating entry and in the pop-only classes
  task automatic run_implicit_null();
    bit [15:0] table_interface;
    bit [15:0] table_context;
    bit [15:0] table_error;
    bit [7:0] interface_index;
    bit [7:0] error_interface;
    bit [19:0] ordinary_label;
    bit [19:0] entropy_label;
    bit [19:0] reserved [$];
    table_key_t null_key;
    table_key_t context_key;
    table_key_t ordinary_key;
    table_key_t context_ordinary_key;
    table_key_t reserved_key;
    table_key_t k;
    bit [119:0] ordinary_payload;
    bit [119:0] context_payload;
    bit [119:0] payload;
    bit [127:0] ways [WAYS];
    bit [3:0][19:0] labels;
    bit [3:0][15:0] tables;
    bit [3:0][15:0] records;
    bit [175:0] header;
    int position;
    int match;
    int second;
    int error_way;
    int id;
    int checked;

    // Tables, words and context prefix
    interface_index = 8'h33;
    table_interface = table_with_free_bucket(16'h3303, 20'd3, interface_index);
    table_context = table_with_free_bucket(16'h0333, 20'd3, 8'h03);
    ordinary_label = bench.find_label(table_interface, -1, -1);
    while (ordinary_label[19:8] == 12'hABC || ordinary_label[19:8] == 12'h000) begin
      ordinary_label = bench.find_label(table_interface, -1, -1);
    end
    null_key = bench.load_payload(table_interface, 20'd3, forward_payload(table_interface, 20'd3));
    context_key = bench.load_payload(table_context, 20'd3, forward_payload(table_context, 20'd3));
    ordinary_payload = forward_payload(table_interface, ordinary_label);
    ordinary_key = bench.load_payload(table_interface, ordinary_label, ordinary_payload);
    context_payload = forward_payload(table_context, ordinary_label);
    context_ordinary_key = bench.load_payload(table_context, ordinary_label, context_payload);
    for (int b = 0; b < NUM_BANKS; b++) begin
      repeat (2) void'(bench.load_key(table_interface, b, -1));
    end
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
    wait_idle();
    checked = bench.record_checks.size();

    // Terminating at each position
    for (int k_index = 0; k_index < 4; k_index++) begin
      for (int bottom_there = 0; bottom_there < 2; bottom_there++) begin
        entropy_label = 20'($urandom_range(20'hFFFFF, 16));
        case (k_index)
          0: labels = {ordinary_label, 20'd7, ordinary_label, 20'd3};
          1: labels = {20'd7, ordinary_label, 20'd3, 20'd0};
          2: labels = {ordinary_label, 20'd3, entropy_label, 20'd7};
          default: labels = {20'd3, 20'd2, 20'd0, 20'd2};
        endcase
        tables = {4{table_interface}};
        records = walk_records(labels, tables, k_index, 1'b1, null_key.way);
        void'(bench.send_expected(full_stack(labels, bottom_there ? k_index : (k_index == 3 ? -1 : 3), interface_index),
                                  ACTION_DROP, k_index, 1'b0, 3'b000, '0, records,
                                  $sformatf("implicit null terminating entry %0d", k_index)));
      end
    end

    // Under each pop-only class
    labels = {20'd0, 20'd0, 20'd3, 20'd2};
    records = walk_records(labels, {4{table_interface}}, 1, 1'b1, null_key.way);
    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_DROP, 1, 1'b0, 3'b000, '0, records,
                              "implicit null under null 2"));
    labels = {20'd0, 20'd3, 20'h00F03, 20'd7};
    records = walk_records(labels, {4{table_interface}}, 2, 1'b1, null_key.way);
    void'(bench.send_expected(full_stack(labels, 2, interface_index), ACTION_DROP, 2, 1'b0, 3'b000, '0, records,
                              "implicit null under ELI and an entropy label"));
    labels = {ordinary_label, ordinary_label, 20'd3, 20'hABC03};
    tables = {table_context, table_context, table_context, table_interface};
    records = walk_records(labels, tables, 1, 1'b1, context_key.way);
    void'(bench.send_expected(full_stack(labels, -1, interface_index), ACTION_DROP, 1, 1'b0, 3'b000, '0, records,
                              "implicit null under a context label"));
    labels = {ordinary_label, 20'd3, 20'd0, 20'hABC03};
    tables = {table_context, table_context, table_context, table_interface};
    records = walk_records(labels, tables, 2, 1'b1, context_key.way);
    void'(bench.send_expected(full_stack(labels, 2, interface_index), ACTION_DROP, 2, 1'b0, 3'b000, '0, records,
                              "implicit null under a context label and a null"));

    // Entropy label 3
    labels = {20'd3, ordinary_label, 20'd3, 20'd7};
    records = walk_records(labels, {4{table_interface}}, 2, 1'b1, ordinary_key.way);
    void'(bench.send_expected(full_stack(labels, 2, interface_index), ordinary_payload[79:76], 2, 1'b1, 3'b000,
                              ordinary_payload, records, "implicit null as the entropy label"));
    labels = {ordinary_label, 20'd3, 20'd3, 20'd7};
    records = popped_records(labels, {4{table_interface}}, 2);
    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_PAYLOAD, 2, 1'b0, 3'b000, '0, records,
                              "implicit null as the entropy label at the bottom"));
    records = walk_records(labels, {4{table_interface}}, 2, 1'b1, null_key.way);
    void'(bench.send_expected(full_stack(labels, 2, interface_index), ACTION_DROP, 2, 1'b0, 3'b000, '0, records,
                              "implicit null under the entropy label 3"));

    // Context label 3, prefix 0
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1000));
    labels = {20'd3, 20'd3, ordinary_label, 20'd3};
    tables = {table_context, table_context, table_context, table_interface};
    records = walk_records(labels, tables, 1, 1'b1, context_ordinary_key.way);
    void'(bench.send_expected(full_stack(labels, 1, interface_index), context_payload[79:76], 1, 1'b1, 3'b000,
                              context_payload, records, "implicit null as a context label of prefix 0"));
    labels = {ordinary_label, ordinary_label, 20'd3, 20'd0};
    tables = {table_context, table_context, table_interface, table_interface};
    records = walk_records(labels, tables, 2, 1'b1, context_ordinary_key.way);
    void'(bench.send_expected(full_stack(labels, 2, interface_index), context_payload[79:76], 2, 1'b1, 3'b000,
                              context_payload, records, "implicit null as a context label under a null"));
    labels = {ordinary_label, 20'd3, 20'd3, 20'd7};
    tables = {table_context, table_interface, table_interface, table_interface};
    records = walk_records(labels, tables, 3, 1'b1, context_ordinary_key.way);
    void'(bench.send_expected(full_stack(labels, 3, interface_index), context_payload[79:76], 3, 1'b1, 3'b000,
                              context_payload, records, "implicit null as the entropy label, then as a context label"));
    labels = {20'd3, 20'd3, 20'd3, 20'd0};
    records = popped_records(labels, {4{table_interface}}, 2);
    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_PAYLOAD, 2, 1'b0, 3'b000, '0, records,
                              "implicit null as a context label at the bottom"));
    labels = {20'd3, 20'd3, 20'd3, 20'd3};
    records = popped_records(labels, {table_context, table_context, table_context, table_interface}, 4);
    void'(bench.send_expected(full_stack(labels, -1, interface_index), ACTION_STACK_EXCEPTION, 4, 1'b0, 3'b000, '0,
                              records, "four context labels of 3"));
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_0000));
    labels = {20'd3, 20'd3, ordinary_label, 20'd3};
    records = walk_records(labels, {4{table_interface}}, 0, 1'b1, null_key.way);
    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_DROP, 0, 1'b0, 3'b000, '0, records,
                              "implicit null with context labels of prefix 0 disabled"));
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_DROP, 0, 1'b0, 3'b000, '0, records,
                              "implicit null with another context prefix"));

    // TTL 0 to 2
    for (int ttl = 0; ttl < 3; ttl++) begin
      records = walk_records({20'd0, 20'd0, 20'd0, 20'd3}, {4{table_interface}}, 0, 1'b1, null_key.way);
      header = packet_header(bench.entry_with_ttl(20'd3, 1'b1, 8'(ttl)), $urandom, $urandom, $urandom, interface_index,
                             16'($urandom), bench.next_tag(), 7'($urandom));
      void'(bench.send_expected(header, ttl < 2 ? ACTION_TTL_EXPIRED : ACTION_DROP, 0, 1'b0, 3'b000, '0, records,
                                $sformatf("implicit null at entry 0 with TTL %0d", ttl)));
      records = walk_records({20'd0, 20'd0, 20'd3, 20'd0}, {4{table_interface}}, 1, 1'b1, null_key.way);
      header = packet_header(bench.entry_with_ttl(20'd0, 1'b0, 8'(ttl)), bench.entry(20'd3, 1'b1), $urandom, $urandom,
                             interface_index, 16'($urandom), bench.next_tag(), 7'($urandom));
      void'(bench.send_expected(header, ttl < 2 ? ACTION_TTL_EXPIRED : ACTION_DROP, 1, 1'b0, 3'b000, '0, records,
                                $sformatf("implicit null under a null with TTL %0d", ttl)));
    end

    // Below the bottom
    labels = {20'd3, 20'd3, 20'd3, ordinary_label};
    records = walk_records(labels, {4{table_interface}}, 0, 1'b1, ordinary_key.way);
    void'(bench.send_expected(full_stack(labels, 0, interface_index), ordinary_payload[79:76], 0, 1'b1, 3'b000,
                              ordinary_payload, records, "implicit null below the bottom of the stack"));
    labels = {20'd3, 20'd3, 20'd3, 20'd0};
    records = popped_records(labels, {4{table_interface}}, 1);
    void'(bench.send_expected(full_stack(labels, 0, interface_index), ACTION_PAYLOAD, 1, 1'b0, 3'b000, '0, records,
                              "implicit null below a null at the bottom"));
    labels = {20'd3, 20'd3, 20'h54321, 20'd7};
    records = popped_records(labels, {4{table_interface}}, 2);
    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_PAYLOAD, 2, 1'b0, 3'b000, '0, records,
                              "implicit null below an entropy pair at the bottom"));
    labels = {20'd3, ordinary_label, 20'd0, 20'd2};
    records = walk_records(labels, {4{table_interface}}, 2, 1'b1, ordinary_key.way);
    for (int bottom = -1; bottom < 3; bottom += 3) begin
      void'(bench.send_expected(full_stack(labels, bottom, interface_index), ordinary_payload[79:76], 2, 1'b1, 3'b000,
                                ordinary_payload, records, bottom < 0 ? "implicit null under the terminating entry"
                                                                      : "implicit null below the bottom, under a pair of nulls"));
    end

    // Misses and error flags
    error_interface = 8'h36;
    void'(bench.map_write(0, 8'h37, {1'b0, 15'($urandom), table_interface}));
    records = walk_records({20'd0, 20'd0, 20'd0, 20'd3}, {4{table_interface}}, 0, 1'b0, 0);
    void'(bench.send_expected(full_stack({20'd0, 20'd0, 20'd0, 20'd3}, 0, 8'h37), ACTION_DROP, 0, 1'b0, 3'b000, '0,
                              records, "implicit null with its map entry invalid"));
    for (int error_case = 0; error_case < 4; error_case++) begin
      table_error = table_with_free_bucket(16'h3E00 + 16'(error_case << 8), 20'd3, error_interface);
      k = claim_bucket(table_error, 20'd3);
      clean_ways(table_error, 20'd3, ways);
      match = $urandom_range(5);
      error_way = $urandom_range(7, match + 1);
      payload = forward_payload(table_error, 20'd3);
      case (error_case)
        0: begin
          ways[match] = encode_word(payload);
          ways[error_way] = other_key_word(table_error, 20'd3, 2);
        end
        1: begin
          ways[match] = encode_word(payload);
          ways[error_way] = other_key_word(table_error, 20'd3, 1);
        end
        2: begin
          second = error_way;
          ways[match] = encode_word(payload);
          ways[second] = encode_word(forward_payload(table_error, 20'd3));
        end
        default: begin
          ways[match] = double_error_word(payload);
          match = -1;
        end
      endcase
      write_bucket(k, ways);
      records = walk_records({20'd0, 20'd0, 20'd0, 20'd3}, {4{table_error}}, 0, match >= 0, match >= 0 ? match : 0);
      void'(bench.send_expected(full_stack({20'd0, 20'd0, 20'd0, 20'd3}, 0, error_interface), ACTION_DROP, 0, 1'b0,
                                3'b000, '0, records,
                                error_case == 0 ? "implicit null with an uncorrectable way beside its word"
                                : error_case == 1 ? "implicit null with a corrected way beside its word"
                                : error_case == 2 ? "implicit null stored twice"
                                : "implicit null whose only word is uncorrectable"));
    end

    // Other reserved labels and near misses
    reserved = '{20'd1, 20'd4, 20'd5, 20'd6};
    for (int value = 8; value < 16; value++) begin
      reserved.push_back(20'(value));
    end
    for (int bit_index = 4; bit_index < 20; bit_index++) begin
      reserved.push_back(20'd3 ^ (20'd1 << bit_index));
    end
    foreach (reserved[i]) begin
      payload = forward_payload(table_interface, reserved[i]);
      reserved_key = bench.load_payload(table_interface, reserved[i], payload);
      position = $urandom_range(3);
      for (int j = 0; j < 4; j++) begin
        labels[j] = (j < position) ? ($urandom_range(1) ? 20'd0 : 20'd2) : (j == position ? reserved[i] : 20'd3);
      end
      records = walk_records(labels, {4{table_interface}}, position, 1'b1, reserved_key.way);
      void'(bench.send_expected(full_stack(labels, $urandom_range(1) ? position : -1, interface_index),
                                payload[79:76], position, 1'b1, 3'b000, payload, records,
                                $sformatf("reserved label %0d terminating entry %0d", reserved[i], position)));
    end
    wait_idle();

    // Back to back with other traffic, then with random ready
    for (int round = 0; round < 2; round++) begin
      repeat (60) begin
        case ($urandom_range(9))
          0, 1: begin
            position = $urandom_range(3);
            for (int j = 0; j < 4; j++) begin
              labels[j] = (j < position) ? ($urandom_range(1) ? 20'd0 : 20'd2) : (j == position ? 20'd3 : ordinary_label);
            end
            id = bench.send_stack(labels, $urandom_range(1) ? position : -1, interface_index);
            bench.expect_fields(id, ACTION_DROP, position, 1'b0);
          end
          2: begin
            id = bench.send_stack({20'd3, 20'd3, 20'd3, ordinary_label}, $urandom_range(3) - 1, interface_index);
            bench.expect_fields(id, ordinary_payload[79:76], 0, 1'b1);
          end
          3: begin
            id = bench.send_stack({ordinary_label, 20'd3, 20'd3, 20'd7}, 2, interface_index);
            bench.expect_fields(id, ACTION_DROP, 2, 1'b0);
          end
          4: begin
            header = packet_header(bench.entry_with_ttl(20'd3, 1'b0, 8'($urandom_range(1))), bench.entry(20'd3, 1'b1),
                                   $urandom, $urandom, interface_index, 16'($urandom), bench.next_tag(), 7'($urandom));
            bench.expect_fields(bench.push_header(header), ACTION_TTL_EXPIRED, 0, 1'b0);
          end
          5: begin
            id = bench.send_stack({20'd3, 20'd3, 20'd0, 20'd2}, 1, interface_index);
            bench.expect_fields(id, ACTION_PAYLOAD, 2, 1'b0);
          end
          6: void'(bench.send_class_stack(interface_index, table_interface));
          7: begin
            void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1000));
            id = bench.send_stack({ordinary_label, ordinary_label, ordinary_label, 20'd3}, 1, interface_index);
            bench.expect_fields(id, context_payload[79:76], 1, 1'b1);
            void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
            id = bench.send_stack({ordinary_label, ordinary_label, ordinary_label, 20'd3}, 1, interface_index);
            bench.expect_fields(id, ACTION_DROP, 0, 1'b0);
          end
          8: void'(bench.word_read($urandom_range(1), null_key.bank, null_key.way, null_key.bucket));
          default: void'(bench.send_random_command(interface_index, table_interface));
        endcase
      end
      wait_idle();
      res_ready_percent = 50;
      stat_ready_percent = 50;
    end
    res_ready_percent = 100;
    stat_ready_percent = 100;
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0));
    wait_idle();
    $display("implicit null: %0d cases given in full", bench.record_checks.size() - checked);
  endtask

  // Packet data bus with gaps, bursts and long idles
  task automatic run_throughbus();
    bit [15:0] table_id;
    bit [7:0] interface_index;
    int burst;

    table_id = 16'h0B0B;
    interface_index = 8'h0B;
    bench.map_interface(interface_index, table_id);
    for (int b = 0; b < NUM_BANKS; b++) begin
      repeat (4) void'(bench.load_key(table_id, b, -1));
    end
    wait_idle();

    for (int gap = 1; gap <= 8; gap++) begin
      repeat (4) begin
        bus_script.push_back(1'b1);
        repeat (gap) bus_script.push_back(1'b0);
      end
    end
    bus_script.push_back(1'b1);
    repeat (4) bus_script.push_back(1'b0);
    bus_script.push_back(1'b1);
    repeat (200) bus_script.push_back(1'b1);
    repeat (60) begin
      burst = $urandom_range(6, 1);
      repeat (burst) bus_script.push_back(1'b1);
      burst = $urandom_range(6, 1);
      repeat (burst) bus_script.push_back(1'b0);
    end
    repeat (120) bus_script.push_back(1'b0);
    bus_script.push_back(1'b1);
    bus_script.push_back(1'b0);
    bus_script.push_back(1'b0);
    bus_script.push_back(1'b1);
    repeat (30) bus_script.push_back(1'b0);

    header_gap_percent = 30;
    repeat (300) void'(bench.send_random_item(interface_index, table_id, 10));
    while (bus_script.size() > 0) begin
      @(posedge clk);
    end
    pkt_valid_percent = 30;
    wait_cycles(400);
    pkt_valid_percent = 85;
    wait_cycles(400);
    pkt_valid_percent = 50;
    header_gap_percent = 0;
    wait_idle();
    if (bus_words_in - bus_words_out > 3) begin
      fail($sformatf("through-bus: %0d words in, %0d out", bus_words_in, bus_words_out));
    end
    $display("through-bus: %0d words in, %0d out", bus_words_in, bus_words_out);
  endtask

  // Reset in mid-traffic, then a header in the first cycle of hdr_ready
  task automatic reset_setup(bit [7:0] interface_index, bit [15:0] table_id);
    bench.loader_reset();
    bench.map_interface(interface_index, table_id);
    for (int b = 0; b < NUM_BANKS; b++) begin
      repeat (6) void'(bench.load_key(table_id, b, -1));
    end
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
    void'(bench.plant_key(table_id, 1, 2));
    void'(bench.plant_key(table_id, 3, 1));

    // Map entries that the clear must reach
    for (int c = 0; c < MAP_COPIES; c++) begin
      for (int n = 0; n < CORNER_ADDRESSES; n++) begin
        if (corner_address(n) != interface_index) begin
          void'(bench.map_write(c, corner_address(n), {1'b1, 23'($urandom), corner_address(n)}));
        end
      end
    end
    wait_idle();
  endtask

  task automatic run_reset();
    bit [15:0] table_id;
    bit [7:0] interface_index;
    table_key_t k;
    int low_edges [5] = '{3, 1, 4, 20, 1};

    table_id = 16'h2E2E;
    interface_index = 8'h2E;
    pkt_valid_percent = 90;
    for (int round = 0; round < 5; round++) begin
      reset_setup(interface_index, table_id);

      // Traffic in flight
      res_ready_percent = 60;
      stat_ready_percent = 60;
      header_gap_percent = 10;
      res_hold_low = (round == 4);
      repeat (300) void'(bench.send_random_item(interface_index, table_id, 15));
      wait_cycles($urandom_range(90, 30));

      bench.header_queue.delete();
      apply_reset(low_edges[round]);
      if (round == 2) begin
        wait_cycles(100);
        apply_reset(2);
      end
      res_hold_low = 1'b0;
      res_ready_percent = 100;
      stat_ready_percent = 100;
      header_gap_percent = 0;

      // Offered during the clear
      k = bench.pool[0];
      void'(bench.register_read(REGISTER_CONTEXT));
      void'(bench.counter_read(1, 1'b0));
      void'(bench.counter_read(3, 1'b0));
      void'(bench.word_read(1, k.bank, k.way, k.bucket));
      void'(bench.map_read(0, interface_index));
      void'(bench.send_lookup(k.label, interface_index));
      wait_clear();
      $display("reset %0d: rst_n low for %0d edges, %0d header offered at edge R, hdr_ready rose %0d edges after rst_n",
               round, low_edges[round], reset_edge_offered, clear_cycles);
      if (!ready_edge_taken) begin
        fail("the header offered through the clear was not taken at the first edge of hdr_ready");
      end
      wait_idle();

      // Map entries cleared
      for (int c = 0; c < MAP_COPIES; c++) begin
        for (int n = 0; n < CORNER_ADDRESSES; n++) begin
          void'(bench.map_read(c, corner_address(n)));
        end
      end

      // Tables are clear: map the interface again, old keys miss
      bench.map_interface(interface_index, table_id);
      for (int i = 0; i < 16; i++) begin
        void'(bench.send_lookup(bench.pool[i].label, interface_index));
        void'(bench.word_read($urandom_range(1), bench.pool[i].bank, bench.pool[i].way, bench.pool[i].bucket));
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        void'(bench.counter_read(b, 1'b0));
      end
      wait_idle();
    end
    pkt_valid_percent = 50;
  endtask

  // Everything at once: packets of every class, commands, stalls and gaps
  task automatic run_mixed();
    bit [15:0] tables [2];
    bit [7:0] interfaces [2];
    table_key_t k;
    bit [127:0] word;
    int flip;
    int choice;

    tables[0] = 16'h3131;
    tables[1] = 16'h3232;
    interfaces[0] = 8'h31;
    interfaces[1] = 8'h32;
    bench.map_interface(interfaces[0], tables[0]);
    bench.map_interface(interfaces[1], tables[1]);
    bench.map_interface(8'h05, tables[1]);
    bench.map_interface(8'h42, tables[0]);
    for (int b = 0; b < NUM_BANKS; b++) begin
      repeat (6) void'(bench.load_key(tables[0], b, -1));
      repeat (6) void'(bench.load_key(tables[1], b, -1));
    end
    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
    wait_idle();

    repeat (1600) begin
      choice = $urandom_range(99);
      k = bench.pool[$urandom_range(bench.pool.size() - 1)];
      if (choice < 60) begin
        void'(bench.send_class_stack(interfaces[k.table_id == tables[1]], k.table_id));
      end else if (choice < 68) begin
        void'(bench.word_write(k.bank, k.way, k.bucket, bench.random_payload(k.table_id, k.label)));
      end else if (choice < 72) begin
        word = encode_word(bench.random_payload(k.table_id, k.label));
        flip = $urandom_range(127);
        word[flip] = ~word[flip];
        void'(bench.word_write_raw(k.bank, k.way, k.bucket, word));
      end else if (choice < 74) begin
        word = encode_word(bench.random_payload(k.table_id, k.label));
        word[7] = ~word[7];
        word[111] = ~word[111];
        void'(bench.word_write_raw(k.bank, k.way, k.bucket, word));
      end else if (choice < 80) begin
        void'(bench.map_write($urandom_range(3), $urandom_range(1) ? interfaces[$urandom_range(1)] : 8'h05,
                        {1'($urandom_range(7) != 0), 15'($urandom), tables[$urandom_range(1)]}));
      end else if (choice < 83) begin
        void'(bench.register_write($urandom_range(7) == 0 ? $urandom_range(255) : 0,
                             $urandom_range(1) ? 32'h0000_1ABC : 32'($urandom)));
      end else if (choice < 92) begin
        void'(bench.word_read($urandom_range(1), k.bank, k.way, k.bucket));
      end else if (choice < 95) begin
        void'(bench.counter_read($urandom_range(NUM_BANKS - 1), $urandom_range(3) == 0));
      end else if (choice < 98) begin
        void'(bench.map_read($urandom_range(3), $urandom_range(255)));
      end else begin
        void'(bench.command(bench.bad_opcode(), 24'($urandom), bench.random_data()));
      end
    end

    while (bench.header_queue.size() > 0) begin
      res_ready_percent = $urandom_range(100, 20);
      stat_ready_percent = $urandom_range(100, 20);
      header_gap_percent = $urandom_range(40);
      res_hold_low = ($urandom_range(5) == 0);
      stat_hold_low = ($urandom_range(5) == 0);
      pkt_valid_percent = $urandom_range(100);
      wait_cycles($urandom_range(200, 50));
    end
    res_hold_low = 1'b0;
    stat_hold_low = 1'b0;
    header_gap_percent = 0;
    wait_idle();
  endtask

  initial begin
    int seed;
    bank_count = NUM_BANKS;
    model = new();
    bench = new(model);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s, clock period %0.3f ns, %0d banks", test_name, period_ns, NUM_BANKS);

    wait_clear();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "conflicts": run_conflicts();
      "backpressure": run_backpressure();
      "config": run_config();
      "errors": run_errors();
      "saturation": run_saturation();
      "classes": run_classes();
      "throughbus": run_throughbus();
      "reset": run_reset();
      "mixed": run_mixed();
      "sweep": run_sweep();
      "counters": run_counters();
      "uncorrectable": run_uncorrectable();
      "scrub_lookups": scrub_under_lookups();
      "implicit_null": run_implicit_null();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    res_hold_low = 1'b0;
    stat_hold_low = 1'b0;
    res_ready_percent = 100;
    stat_ready_percent = 100;
    wait_idle();
    bench.check_fields();
    bench.check_records();
    finish_bench();
  end

endmodule
