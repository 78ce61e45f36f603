`timescale 1ns/1ps

// Self-checking testbench of mpls_bank at its own ports; +test=NAME selects the run.
// It follows the bank interface of the interface specification: every response four edges
// after its request, its fields by request kind, the clear after reset, and the response
// ports zero at a reset edge and in every cycle without a response. The table words and the
// SEC-DED code come from the reference model.
module mpls_bank_tb;
  import mpls_model_pkg::*;

  localparam bit [1:0] OP_LOOKUP = 2'd0;
  localparam bit [1:0] OP_READ = 2'd1;
  localparam bit [1:0] OP_WRITE = 2'd2;
  localparam bit [1:0] OP_COUNTERS = 2'd3;
  // A request sampled at edge t responds after edge t + 4, which the bench sees at edge t + 5
  localparam int RESPONSE_SEEN = 5;
  localparam int CLEAR_CYCLES = 256;
  localparam int TRAFFIC_AFTER_RELEASE = 264;
  localparam int SCAN_CHAINS = 5;
  localparam int ERROR_STOP_LIMIT = 50;

  // Ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   req_valid = 1'b0;
  logic [1:0]             req_op = '0;
  logic [7:0]             req_bucket = '0;
  logic [2:0]             req_way = '0;
  logic [35:0]            req_key = '0;
  logic [119:0]           req_wdata = '0;
  logic                   rsp_valid;
  logic                   rsp_hit;
  logic [2:0]             rsp_way;
  logic [2:0]             rsp_err;
  logic [119:0]           rsp_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mpls_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_bucket (req_bucket),
    .req_way    (req_way),
    .req_key    (req_key),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_hit    (rsp_hit),
    .rsp_way    (rsp_way),
    .rsp_err    (rsp_err),
    .rsp_data   (rsp_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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

  // Expected response, due at the edge at which the bench sees it
  typedef struct packed {
    int unsigned due;
    bit [1:0] op;
    bit hit;
    bit [2:0] way;
    bit [2:0] err;
    bit [2:0] err_mask;
    bit [119:0] data;
    bit [119:0] data_mask;
    bit count_range;
    bit [15:0] count_low;
    bit [15:0] count_high;
  } expected_t;

  string test_name = "responses";
  int unsigned edge_count = 0;
  int unsigned cycle_limit = 60000;
  int unsigned errors = 0;
  int unsigned debug_edges = 0;
  int unsigned responses_checked = 0;
  int unsigned hits_seen = 0;
  int unsigned flags_seen [3];
  int unsigned op_count [4];
  int unsigned resets_mid_traffic = 0;

  // Response rate, counted while the workload measures it
  bit measuring = 1'b0;
  int unsigned measured_responses = 0;
  int unsigned first_measured_edge = 0;
  int unsigned last_measured_edge = 0;

  // The bank's table as the specification describes it
  bit [127:0] words [256][8];
  // A word with a single-bit error that the scrubber may have repaired since it was written
  bit may_repair [256][8];
  // A word with a single-bit error, as stored
  bit single_error [256][8];
  bit errors_planted = 1'b0;
  // Counters that the scrub run knows exactly
  bit counters_known = 1'b0;
  bit [63:0] counters_value = '0;
  bit [63:0] counters_mask = '1;
  // Uncorrectable count between bounds, where the scrub passes are not counted exactly
  bit uncorrectable_range = 1'b0;
  bit [15:0] uncorrectable_low = '0;
  bit [15:0] uncorrectable_high = '0;

  expected_t expected [$];

  // Reset and clear, as the bench drives them
  bit in_reset = 1'b1;
  bit in_reset_seen = 1'b1;
  int unsigned release_edge = 0;
  bit released = 1'b0;
  // Idle cycles since the clear, from the cycle after the last edge that ignores requests. While
  // no stored word has an error, no write-back is due and each of them is one scrub read.
  int unsigned scrub_slots = 0;

  // Request policy, changed by the runs
  int request_percent = 70;
  int hit_percent = 60;
  int error_percent = 0;
  int key_pool_size = 12;
  bit [35:0] key_pool [$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= ERROR_STOP_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit accepting();
    return released && !in_reset && (edge_count >= release_edge + CLEAR_CYCLES);
  endfunction

  function automatic void table_reset();
    for (int bucket = 0; bucket < 256; bucket++) begin
      for (int w = 0; w < 8; w++) begin
        words[bucket][w] = '0;
        may_repair[bucket][w] = 1'b0;
        single_error[bucket][w] = 1'b0;
      end
    end
  endfunction

  // The response that a request sampled now gets, from the table before a write takes effect
  function automatic expected_t predict(bit [1:0] op, bit [7:0] bucket, bit [2:0] way,
                                        bit [35:0] key, bit [119:0] wdata);
    expected_t result;
    decoded_word_t decoded;
    int match_count;
    bit uncertain;
    result = '0;
    result.due = edge_count + RESPONSE_SEEN;
    result.op = op;
    result.err_mask = 3'b111;
    result.data_mask = '1;
    case (op)
      OP_LOOKUP: begin
        match_count = 0;
        uncertain = 1'b0;
        for (int w = 0; w < 8; w++) begin
          decoded = decode_word(words[bucket][w]);
          if (decoded.corrected) begin
            result.err[FLAG_CORRECTED] = 1'b1;
            uncertain |= may_repair[bucket][w];
          end
          if (decoded.uncorrectable) begin
            result.err[FLAG_UNCORRECTABLE] = 1'b1;
          end else if (decoded.payload[119] && decoded.payload[118:83] == key) begin
            match_count++;
            if (!result.hit) begin
              result.hit = 1'b1;
              result.way = 3'(w);
              result.data = decoded.payload;
            end
          end
        end
        result.err[FLAG_DUPLICATE] = (match_count > 1);
        if (uncertain) begin
          // Specification, where requests meet: only the corrected flag depends on the order
          result.err_mask[FLAG_CORRECTED] = 1'b0;
        end
      end
      OP_READ: begin
        decoded = decode_word(words[bucket][way]);
        result.data = decoded.payload;
        result.err[FLAG_CORRECTED] = decoded.corrected;
        result.err[FLAG_UNCORRECTABLE] = decoded.uncorrectable;
        if (decoded.corrected && may_repair[bucket][way]) begin
          result.err_mask[FLAG_CORRECTED] = 1'b0;
        end
      end
      OP_WRITE: begin
        result.data = '0;
      end
      OP_COUNTERS: begin
        // The counts depend on the scrubber's timing; with no error ever stored they are zero
        result.data = '0;
        if (counters_known) begin
          result.data[63:0] = counters_value & counters_mask;
          result.data_mask[63:0] = counters_mask;
          result.count_range = uncorrectable_range;
          result.count_low = uncorrectable_low;
          result.count_high = uncorrectable_high;
        end else if (errors_planted) begin
          result.data_mask = {56'hFF_FFFF_FFFF_FFFF, 64'h0};
        end
      end
    endcase
    return result;
  endfunction

  function automatic void check_response(expected_t want);
    string kind;
    kind = (want.op == OP_LOOKUP) ? "lookup" : (want.op == OP_READ) ? "read" :
           (want.op == OP_WRITE) ? "write" : "read counters";
    responses_checked++;
    if (rsp_valid !== 1'b1) begin
      fail($sformatf("%s response missing (rsp_valid %b)", kind, rsp_valid));
      return;
    end
    if (rsp_hit !== want.hit || rsp_way !== want.way) begin
      fail($sformatf("%s: rsp_hit %b rsp_way %0d, expected %b and %0d", kind, rsp_hit, rsp_way,
                     want.hit, want.way));
    end
    if ((rsp_err & want.err_mask) !== (want.err & want.err_mask)) begin
      fail($sformatf("%s: rsp_err %b, expected %b (mask %b)", kind, rsp_err, want.err,
                     want.err_mask));
    end
    if ((rsp_data & want.data_mask) !== (want.data & want.data_mask)) begin
      fail($sformatf("%s: rsp_data %h, expected %h", kind, rsp_data, want.data));
    end
    if (want.count_range && (rsp_data[31:16] < want.count_low || rsp_data[31:16] > want.count_high
        || rsp_data[16] !== 1'b0)) begin
      fail($sformatf("read counters: uncorrectable count %0d, expected an even count from %0d to %0d",
                     rsp_data[31:16], want.count_low, want.count_high));
    end
    if (rsp_hit === 1'b1) begin
      hits_seen++;
    end
    if (measuring) begin
      if (measured_responses == 0) begin
        first_measured_edge = edge_count;
      end
      last_measured_edge = edge_count;
      measured_responses++;
    end
    for (int f = 0; f < 3; f++) begin
      if (rsp_err[f] === 1'b1) begin
        flags_seen[f]++;
      end
    end
  endfunction

  // Without a response the response ports other than rsp_data are zero
  function automatic void check_idle(string why);
    if (rsp_valid !== 1'b0 || rsp_hit !== 1'b0 || rsp_way !== 3'd0 || rsp_err !== 3'd0) begin
      fail($sformatf("%s: rsp_valid %b rsp_hit %b rsp_way %0d rsp_err %b, expected all zero", why,
                     rsp_valid, rsp_hit, rsp_way, rsp_err));
    end
  endfunction

  // A word to write: valid, with a key from the pool, and with an error where the run plants one
  function automatic void choose_write(output bit [35:0] key, output bit [119:0] wdata);
    bit [119:0] payload;
    payload = {$urandom(), $urandom(), $urandom(), $urandom()};
    key = key_pool[$urandom_range(key_pool.size() - 1)];
    payload[119] = ($urandom_range(9) != 0);
    payload[118:83] = key;
    wdata = payload;
    key = '0;
    if ($urandom_range(99) < error_percent) begin
      // Raw write: the check bits with one or two bits flipped, or one payload bit flipped
      bit [7:0] check;
      check = check_bits(payload);
      case ($urandom_range(3))
        0: check ^= 8'(1) << $urandom_range(7);
        1: begin
          int a;
          int b;
          a = $urandom_range(7);
          b = (a + 1 + $urandom_range(6)) % 8;
          check ^= (8'(1) << a) ^ (8'(1) << b);
        end
        default: begin
          // One payload bit flipped after the check bits were computed
          wdata[$urandom_range(119)] ^= 1'b1;
          if ($urandom_range(1) == 1) begin
            int c;
            c = $urandom_range(119);
            wdata[c] ^= 1'b1;
          end
        end
      endcase
      key[8] = 1'b1;
      key[7:0] = check;
    end
  endfunction

  // Lookup or read key: half the time a key stored in the bucket, else one from the pool
  function automatic bit [35:0] choose_key(bit [7:0] bucket);
    if ($urandom_range(99) < hit_percent) begin
      int w;
      w = $urandom_range(7);
      return words[bucket][w][118:83];
    end
    return key_pool[$urandom_range(key_pool.size() - 1)];
  endfunction

  // Buckets drawn from a few, so that words meet
  function automatic bit [7:0] choose_bucket();
    return ($urandom_range(3) == 0) ? 8'($urandom()) : 8'($urandom_range(7));
  endfunction

  task automatic drive_idle();
    req_valid <= 1'b0;
    req_op <= 2'($urandom());
    req_bucket <= 8'($urandom());
    req_way <= 3'($urandom());
    req_key <= {$urandom(), 4'($urandom())};
    req_wdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  task automatic drive_request(bit [1:0] op);
    bit [7:0] bucket;
    bit [35:0] key;
    bit [119:0] wdata;
    bucket = choose_bucket();
    wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
    key = choose_key(bucket);
    if (op == OP_WRITE) begin
      choose_write(key, wdata);
    end else if (op == OP_COUNTERS) begin
      // Clear bit set now and then
      key[0] = ($urandom_range(3) == 0);
    end
    req_valid <= 1'b1;
    req_op <= op;
    req_bucket <= bucket;
    req_way <= 3'($urandom());
    req_key <= key;
    req_wdata <= wdata;
  endtask

  function automatic bit [1:0] choose_op();
    int draw;
    draw = $urandom_range(99);
    if (draw < 40) return OP_LOOKUP;
    if (draw < 65) return OP_READ;
    if (draw < 95) return OP_WRITE;
    return OP_COUNTERS;
  endfunction

  // Bench step at every rising edge: outputs are seen as they were before the edge, and the
  // inputs as the bank samples them
  bit traffic = 1'b0;

  always @(posedge clk) begin
    edge_count++;

    if (debug_edges > 0 && edge_count < debug_edges) begin
      $display("edge %0d rst_n %b req_valid %b op %0d | rsp_valid %b hit %b way %0d err %b", edge_count, rst_n,
               req_valid, req_op, rsp_valid, rsp_hit, rsp_way, rsp_err);
    end
    // Outputs after the previous edge
    if (edge_count > 1) begin
      if (expected.size() > 0 && expected[0].due == edge_count) begin
        check_response(expected.pop_front());
      end else if (in_reset_seen) begin
        check_idle("reset");
      end else begin
        check_idle("no response due");
      end
      if (expected.size() > 0 && expected[0].due < edge_count) begin
        fail("response schedule out of order");
        void'(expected.pop_front());
      end
    end

    // Inputs as sampled at this edge
    if (!rst_n) begin
      // Synchronous reset: nothing in flight responds, and the response ports are zero from
      // this edge on
      expected.delete();
      in_reset_seen = 1'b1;
      in_reset = 1'b1;
      released = 1'b0;
      table_reset();
      errors_planted = 1'b0;
      scrub_slots = 0;
    end else begin
      in_reset_seen = 1'b0;
      if (in_reset) begin
        in_reset = 1'b0;
        released = 1'b1;
        release_edge = edge_count;
      end
      if (req_valid && accepting()) begin
        expected_t want;
        want = predict(req_op, req_bucket, req_way, req_key, req_wdata);
        expected.push_back(want);
        op_count[req_op]++;
        if (req_op == OP_WRITE) begin
          bit [127:0] word;
          decoded_word_t stored;
          word = req_key[8] ? {req_key[7:0], req_wdata} : encode_word(req_wdata);
          words[req_bucket][req_way] = word;
          may_repair[req_bucket][req_way] = 1'b0;
          stored = decode_word(word);
          single_error[req_bucket][req_way] = stored.corrected;
          if (req_key[8]) begin
            errors_planted = 1'b1;
          end
        end
      end else if (accepting()) begin
        // An idle cycle is the scrubber's: any word with a single-bit error may be repaired
        for (int bucket = 0; bucket < 256; bucket++) begin
          for (int w = 0; w < 8; w++) begin
            if (single_error[bucket][w]) begin
              may_repair[bucket][w] = 1'b1;
            end
          end
        end
      end
      if (edge_count >= release_edge + CLEAR_CYCLES - 1 && !(req_valid && accepting())) begin
        scrub_slots++;
      end
    end

    if (edge_count >= cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d edges", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Inputs change at the falling edge, away from the gated clocks' rising edges
  task automatic next_edge();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic reset_bank(int edges);
    rst_n <= 1'b0;
    repeat (edges) begin
      // Requests during reset are ignored
      if ($urandom_range(1) == 1) begin
        drive_request(choose_op());
      end else begin
        drive_idle();
      end
      next_edge();
    end
    rst_n <= 1'b1;
  endtask

  // The clear: requests are ignored until it is over, then every word reads zero
  task automatic clear_phase(bit offer_requests);
    for (int i = 0; i < CLEAR_CYCLES - 6; i++) begin
      if (offer_requests && $urandom_range(1) == 1) begin
        drive_request(choose_op());
      end else begin
        drive_idle();
      end
      next_edge();
    end
    drive_idle();
    repeat (TRAFFIC_AFTER_RELEASE - CLEAR_CYCLES + 6) begin
      next_edge();
    end
  endtask

  task automatic traffic_phase(int edges);
    repeat (edges) begin
      if ($urandom_range(99) < request_percent) begin
        drive_request(choose_op());
      end else begin
        drive_idle();
      end
      next_edge();
    end
  endtask

  task automatic drain();
    drive_idle();
    repeat (RESPONSE_SEEN + 2) begin
      next_edge();
    end
  endtask

  // Workload: the traffic of bank 0 in the top's workload run, about 1,300 lookups and 24 writes
  // in 8,400 cycles. The top counts each bank at the power of this run, so its activity must
  // stand for a bank inside the top.
  localparam int WORKLOAD_WORDS = 24;
  localparam int STREAM_LOOKUPS = 64;
  localparam int BURST_LOOKUPS = 256;
  localparam int LOAD_CYCLES = 4100;
  // The bank's share of the top's random four-label stacks, about one lookup in four cycles
  localparam int LOAD_PERCENT = 24;

  bit [7:0] stored_bucket [$];
  bit [2:0] stored_way [$];

  // Request fields hold between requests and the write data between writes, as the spine's
  // request registers do
  task automatic drive_lookup();
    int pick;
    bit [7:0] bucket;
    bit [35:0] key;
    if ($urandom_range(99) < 85) begin
      pick = $urandom_range(stored_bucket.size() - 1);
      bucket = stored_bucket[pick];
      key = words[bucket][stored_way[pick]][118:83];
    end else begin
      bucket = 8'($urandom());
      key = {$urandom(), 4'($urandom())};
    end
    req_valid <= 1'b1;
    req_op <= OP_LOOKUP;
    req_bucket <= bucket;
    req_way <= 3'($urandom());
    req_key <= key;
  endtask

  task automatic hold_idle(int edges);
    req_valid <= 1'b0;
    repeat (edges) begin
      next_edge();
    end
  endtask

  task automatic run_workload();
    bit [119:0] payload;
    real lookups_per_cycle;

    // Table fill
    for (int i = 0; i < WORKLOAD_WORDS; i++) begin
      payload = {$urandom(), $urandom(), $urandom(), $urandom()};
      payload[119] = 1'b1;
      stored_bucket.push_back(8'($urandom()));
      stored_way.push_back(3'($urandom()));
      req_valid <= 1'b1;
      req_op <= OP_WRITE;
      req_bucket <= stored_bucket[i];
      req_way <= stored_way[i];
      req_key <= '0;
      req_wdata <= payload;
      next_edge();
    end
    hold_idle(1000);

    // A lookup every other cycle, then one in every cycle, the rate that the bank interface allows
    repeat (STREAM_LOOKUPS) begin
      drive_lookup();
      next_edge();
      req_valid <= 1'b0;
      next_edge();
    end
    hold_idle(RESPONSE_SEEN + 2);
    measuring = 1'b1;
    repeat (BURST_LOOKUPS) begin
      drive_lookup();
      next_edge();
    end
    hold_idle(RESPONSE_SEEN + 2);
    measuring = 1'b0;
    if (measured_responses != BURST_LOOKUPS || last_measured_edge == first_measured_edge) begin
      fail($sformatf("%0d responses to %0d back-to-back lookups", measured_responses, BURST_LOOKUPS));
      lookups_per_cycle = 0.0;
    end else begin
      lookups_per_cycle = real'(measured_responses - 1) / real'(last_measured_edge - first_measured_edge);
    end
    $display("workload: %0d back-to-back lookups answered at %0.3f a cycle", BURST_LOOKUPS, lookups_per_cycle);
    if (lookups_per_cycle < 1.0) begin
      fail($sformatf("back-to-back lookups answered at %0.3f a cycle, not one a cycle", lookups_per_cycle));
    end
    $display("FIGURE lookups_per_cycle %0.3f", lookups_per_cycle);
    hold_idle(2500);

    // Lookups at random, as the top's 2,000 random stacks bring them
    repeat (LOAD_CYCLES) begin
      if ($urandom_range(99) < LOAD_PERCENT) begin
        drive_lookup();
      end else begin
        req_valid <= 1'b0;
      end
      next_edge();
    end
    hold_idle(RESPONSE_SEEN + 2);
  endtask

  // Scrub run: a single-bit error at each of the 128 bit positions in every way, in buckets 0 to 127
  localparam int SCRUB_BUCKETS = 128;
  // Without traffic a pass takes 256 cycles, one more for each word written back and four more for each
  // write-back after the first in a bucket: 4,864 cycles with eight corrected ways in 128 buckets
  localparam int SCRUB_IDLE = 256 + 128 * 8 + 4 * 128 * 7 + 64;
  // Two uncorrectable ways in one bucket, counted at every pass and never repaired
  localparam bit [7:0] UNCORRECTABLE_BUCKET = 8'd200;
  localparam bit [2:0] UNCORRECTABLE_LOW_WAY = 3'd2;
  localparam bit [2:0] UNCORRECTABLE_HIGH_WAY = 3'd5;

  bit [119:0] sweep_payload [SCRUB_BUCKETS][8];

  task automatic drive(bit [1:0] op, bit [7:0] bucket, bit [2:0] way, bit [35:0] key,
                       bit [119:0] wdata);
    req_valid <= 1'b1;
    req_op <= op;
    req_bucket <= bucket;
    req_way <= way;
    req_key <= key;
    req_wdata <= wdata;
    next_edge();
  endtask

  task automatic read_sweep_words();
    for (int w = 0; w < 8; w++) begin
      for (int bucket = 0; bucket < SCRUB_BUCKETS; bucket++) begin
        drive(OP_READ, 8'(bucket), 3'(w), '0, '0);
        drive(OP_LOOKUP, 8'(bucket), 3'($urandom()), sweep_payload[bucket][w][118:83], '0);
      end
    end
  endtask

  function automatic void expect_counters_zero();
    counters_value = '0;
    counters_mask = '1;
    uncorrectable_range = 1'b0;
  endfunction

  task automatic run_scrub();
    bit [119:0] payload;
    bit [119:0] wdata;
    bit [7:0] check;

    // Raw writes, each read and looked up at once, back to back so that no scrub read comes between
    for (int w = 0; w < 8; w++) begin
      for (int position = 0; position < 128; position++) begin
        payload = {$urandom(), $urandom(), $urandom(), $urandom()};
        payload[119] = 1'b1;
        sweep_payload[position][w] = payload;
        check = check_bits(payload);
        wdata = payload;
        if (position < 120) begin
          wdata[position] ^= 1'b1;
        end else begin
          check ^= 8'(1) << (position - 120);
        end
        drive(OP_WRITE, 8'(position), 3'(w), {27'd0, 1'b1, check}, wdata);
        drive(OP_READ, 8'(position), 3'(w), '0, '0);
        drive(OP_LOOKUP, 8'(position), 3'($urandom()), payload[118:83], '0);
      end
    end
    for (int i = 0; i < 2; i++) begin
      bit [2:0] way;
      way = (i == 0) ? UNCORRECTABLE_LOW_WAY : UNCORRECTABLE_HIGH_WAY;
      payload = {$urandom(), $urandom(), $urandom(), $urandom()};
      check = check_bits(payload) ^ 8'b0000_0101;
      drive(OP_WRITE, UNCORRECTABLE_BUCKET, way, {27'd0, 1'b1, check}, payload);
      drive(OP_READ, UNCORRECTABLE_BUCKET, way, '0, '0);
    end
    drive(OP_COUNTERS, '0, '0, 36'd1, '0);

    // One scrub pass repairs every word and counts each once. The uncorrectable bucket is
    // counted at every pass, and a pass takes at least 256 cycles.
    hold_idle(SCRUB_IDLE);
    for (int bucket = 0; bucket < 256; bucket++) begin
      for (int w = 0; w < 8; w++) begin
        if (single_error[bucket][w]) begin
          words[bucket][w] = encode_word(decode_word(words[bucket][w]).payload);
          single_error[bucket][w] = 1'b0;
          may_repair[bucket][w] = 1'b0;
        end
      end
    end
    counters_known = 1'b1;
    counters_value = '0;
    counters_value[15:0] = 16'(SCRUB_BUCKETS * 8);
    counters_value[39:32] = UNCORRECTABLE_BUCKET;
    counters_value[42:40] = UNCORRECTABLE_HIGH_WAY;
    counters_value[43] = 1'b1;
    counters_mask = '1;
    counters_mask[31:16] = '0;
    uncorrectable_range = 1'b1;
    uncorrectable_low = 16'd2;
    uncorrectable_high = 16'(2 * (SCRUB_IDLE / 256 + 1));
    drive(OP_COUNTERS, '0, '0, '0, '0);
    read_sweep_words();

    // Requests alone leave the counts as they were, and a clearing read zeroes them
    drive(OP_COUNTERS, '0, '0, 36'd1, '0);
    expect_counters_zero();
    drive(OP_COUNTERS, '0, '0, '0, '0);
    hold_idle(RESPONSE_SEEN + 2);
    counters_known = 1'b0;
    uncorrectable_range = 1'b0;
  endtask

  // Write-back window run. A corrected word is planted where the next idle cycle scrubs, and
  // a write to its bucket and way comes in each of the two cycles before the write-back slot,
  // which then stays idle. The write must win, so a write-back that is not cancelled shows as
  // the old word on a later read.
  localparam int WINDOW_TRIALS = 64;
  localparam int WINDOW_SETTLE = 4;

  int unsigned window_trials = 0;

  function automatic bit [119:0] valid_payload();
    bit [119:0] payload;
    payload = {$urandom(), $urandom(), $urandom(), $urandom()};
    payload[119] = 1'b1;
    return payload;
  endfunction

  task automatic run_writeback_window();
    bit [7:0] bucket [2];
    bit [2:0] way [2];
    bit [119:0] old_payload [2];
    bit [119:0] new_payload [2];
    bit [119:0] wdata;
    bit [7:0] check;
    int position;

    for (int b = 0; b < 256; b++) begin
      for (int w = 0; w < 8; w++) begin
        if (decode_word(words[b][w]).corrected || decode_word(words[b][w]).uncorrectable) begin
          fail($sformatf("bucket %0d way %0d holds an error before the window run", b, w));
        end
      end
    end
    drive(OP_COUNTERS, '0, '0, 36'd1, '0);

    for (int trial = 0; trial < WINDOW_TRIALS; trial++) begin
      // The specification leaves open whether a request sampled at an edge takes the cycle
      // before or after it, which moves the first scrub read after the clear by one. The two
      // buckets cover both, and the one not scrubbed is overwritten before it is read.
      bucket[trial % 2] = 8'(scrub_slots);
      bucket[1 - trial % 2] = 8'(scrub_slots - 1);

      // Corrected words, planted back to back so that no scrub read comes first
      for (int i = 0; i < 2; i++) begin
        way[i] = 3'($urandom());
        old_payload[i] = valid_payload();
        new_payload[i] = valid_payload();
        check = check_bits(old_payload[i]);
        wdata = old_payload[i];
        position = $urandom_range(127);
        if (position < 120) begin
          wdata[position] ^= 1'b1;
        end else begin
          check ^= 8'(1) << (position - 120);
        end
        drive(OP_WRITE, bucket[i], way[i], {27'd0, 1'b1, check}, wdata);
      end

      // Scrub read, the two writes, then the write-back slot left idle
      hold_idle(1);
      for (int i = 0; i < 2; i++) begin
        drive(OP_WRITE, bucket[i], way[i], '0, new_payload[i]);
      end
      hold_idle(WINDOW_SETTLE);

      for (int i = 0; i < 2; i++) begin
        drive(OP_READ, bucket[i], way[i], '0, '0);
        drive(OP_LOOKUP, bucket[i], 3'($urandom()), new_payload[i][118:83], '0);
        drive(OP_LOOKUP, bucket[i], 3'($urandom()), old_payload[i][118:83], '0);
      end
      hold_idle($urandom_range(3));
      window_trials++;
    end

    // Exactly one scrub read in each trial found the planted word, so the count shows that
    // every trial met the window
    hold_idle(RESPONSE_SEEN + 2);
    counters_known = 1'b1;
    counters_value = '0;
    counters_value[15:0] = 16'(WINDOW_TRIALS);
    counters_mask = '1;
    uncorrectable_range = 1'b0;
    drive(OP_COUNTERS, '0, '0, '0, '0);
    hold_idle(RESPONSE_SEEN + 2);
    counters_known = 1'b0;
    repeated_read_count();
  endtask

  // A scrub read that finds ways 0, 3 and 7 corrected hands way 0 to the buffer and is repeated. Way 7
  // is written between the read and the repeat, so the first read counts ways 0 and 7 and the repeat
  // way 3: three in all. As in the trials, both candidate buckets are planted, and the other one has
  // its way 7 rewritten before it is read, so it counts two.
  localparam bit [2:0] REPEATED_WAYS [3] = '{3'd0, 3'd3, 3'd7};

  task automatic repeated_read_count();
    bit [7:0] bucket [2];
    bit [119:0] old_payload [2][3];
    bit [119:0] new_payload [2];

    bucket[0] = 8'(scrub_slots);
    bucket[1] = 8'(scrub_slots - 1);
    for (int i = 0; i < 2; i++) begin
      for (int n = 0; n < 3; n++) begin
        old_payload[i][n] = valid_payload();
        drive(OP_WRITE, bucket[i], REPEATED_WAYS[n], {27'd0, 1'b1, check_bits(old_payload[i][n]) ^ 8'h01},
              old_payload[i][n]);
      end
    end
    hold_idle(1);
    for (int i = 0; i < 2; i++) begin
      new_payload[i] = valid_payload();
      drive(OP_WRITE, bucket[i], 3'd7, '0, new_payload[i]);
    end
    hold_idle(1024);

    // Every way repaired, and five words counted
    for (int i = 0; i < 2; i++) begin
      for (int n = 0; n < 2; n++) begin
        words[bucket[i]][REPEATED_WAYS[n]] = encode_word(old_payload[i][n]);
        single_error[bucket[i]][REPEATED_WAYS[n]] = 1'b0;
        may_repair[bucket[i]][REPEATED_WAYS[n]] = 1'b0;
      end
      for (int n = 0; n < 3; n++) begin
        drive(OP_READ, bucket[i], REPEATED_WAYS[n], '0, '0);
      end
    end
    counters_known = 1'b1;
    counters_value = '0;
    counters_value[15:0] = 16'(WINDOW_TRIALS + 5);
    counters_mask = '1;
    drive(OP_COUNTERS, '0, '0, '0, '0);
    hold_idle(RESPONSE_SEEN + 2);
    counters_known = 1'b0;
    $display("repeated scrub read: ways 0, 3 and 7 corrected in buckets %0d and %0d, way 7 written after the read",
             bucket[0], bucket[1]);
  endtask

  // Saturation run: both error counts driven to 0xFFFF and held there. A repaired word is counted once,
  // so single-bit errors are written again in rounds, one way of every bucket at a time, each followed by
  // the 512 idle cycles in which a pass repairs one corrected way in every bucket (and a few more for the
  // read latency). Every round adds exactly 2,048 to the corrected count until it holds at 0xFFFF. Then
  // every way holds an uncorrectable word and the bank stays idle.
  localparam int SATURATION_ROUNDS = 33;
  localparam int WAY_PASS_CYCLES = 512 + 8;
  localparam int UNCORRECTABLE_IDLE = 9000;

  task automatic plant_everywhere(bit [7:0] flip);
    for (int w = 0; w < 8; w++) begin
      plant_way(3'(w), flip);
    end
  endtask

  task automatic plant_way(bit [2:0] way, bit [7:0] flip);
    bit [119:0] payload;
    for (int b = 0; b < 256; b++) begin
      payload = valid_payload();
      drive(OP_WRITE, 8'(b), way, {27'd0, 1'b1, check_bits(payload) ^ flip}, payload);
    end
  endtask

  task automatic run_saturation();
    cycle_limit = 260000;
    drive(OP_COUNTERS, '0, '0, 36'd1, '0);

    for (int round = 1; round <= SATURATION_ROUNDS; round++) begin
      for (int w = 0; w < 8; w++) begin
        plant_way(3'(w), 8'b0000_0001);
        hold_idle(WAY_PASS_CYCLES);
      end
      counters_known = 1'b1;
      counters_value = '0;
      counters_value[15:0] = (round * 2048 > 32'hFFFF) ? 16'hFFFF : 16'(round * 2048);
      counters_mask = '1;
      uncorrectable_range = 1'b0;
      drive(OP_COUNTERS, '0, '0, '0, '0);
      counters_known = 1'b0;
      begin
        bit [7:0] bucket;
        bucket = 8'($urandom());
        drive(OP_LOOKUP, bucket, '0, words[bucket][$urandom_range(7)][118:83], '0);
      end
    end
    hold_idle(RESPONSE_SEEN + 2);
    counters_known = 1'b1;

    plant_everywhere(8'b0000_0011);
    hold_idle(UNCORRECTABLE_IDLE);
    counters_value[31:16] = 16'hFFFF;
    counters_value[42:40] = 3'd7;
    counters_value[43] = 1'b1;
    // The last bucket read depends on where the pointer stopped
    counters_mask[39:32] = '0;
    drive(OP_COUNTERS, '0, '0, 36'd1, '0);
    expect_counters_zero();
    drive(OP_COUNTERS, '0, '0, '0, '0);
    hold_idle(RESPONSE_SEEN + 2);
    counters_known = 1'b0;
  endtask

  // Repair under a lookup in every second cycle: the scrubber has only the cycles between the lookups,
  // and must still repair a word with a single-bit error and count it once. A second word is read back
  // one idle cycle after the repair bound of 260 idle cycles.
  localparam int REPAIR_LOOKUPS_BEFORE = 100;
  localparam int REPAIR_LOOKUPS_AFTER = 5000;
  localparam int REPAIR_IDLE = 260;
  localparam bit [2:0] REPAIR_WAY = 3'd5;

  task automatic lookups_every_second_cycle(bit [7:0] bucket, bit [35:0] key, int count);
    repeat (count) begin
      drive(OP_LOOKUP, bucket, 3'($urandom()), key, '0);
      hold_idle(1);
    end
  endtask

  // A word with one bit inverted, then lookups of another bucket, then a read of the word, which must
  // be repaired, and of the counters, which must have counted it once
  task automatic repair_case(bit [7:0] bucket, bit [35:0] key, bit [7:0] planted_bucket, int lookups,
                             int count_expected);
    bit [119:0] planted;
    bit [119:0] wdata;
    bit [7:0] check;
    int position;

    planted = valid_payload();
    check = check_bits(planted);
    wdata = planted;
    position = $urandom_range(127);
    if (position < 120) begin
      wdata[position] ^= 1'b1;
    end else begin
      check ^= 8'(1) << (position - 120);
    end
    drive(OP_WRITE, planted_bucket, REPAIR_WAY, {27'd0, 1'b1, check}, wdata);
    lookups_every_second_cycle(bucket, key, lookups);

    words[planted_bucket][REPAIR_WAY] = encode_word(planted);
    single_error[planted_bucket][REPAIR_WAY] = 1'b0;
    may_repair[planted_bucket][REPAIR_WAY] = 1'b0;
    drive(OP_READ, planted_bucket, REPAIR_WAY, '0, '0);
    counters_known = 1'b1;
    counters_value = '0;
    counters_value[15:0] = 16'(count_expected);
    counters_mask = '1;
    drive(OP_COUNTERS, '0, '0, '0, '0);
    hold_idle(RESPONSE_SEEN + 2);
    counters_known = 1'b0;
    $display("repair: bit %0d of bucket %0d way %0d inverted, read back after %0d lookups of bucket %0d, one every second cycle",
             position, planted_bucket, REPAIR_WAY, lookups, bucket);
  endtask

  task automatic run_repair();
    bit [119:0] payload;
    bit [7:0] bucket;

    drive(OP_COUNTERS, '0, '0, 36'd1, '0);
    bucket = 8'($urandom());
    payload = valid_payload();
    drive(OP_WRITE, bucket, 3'd0, '0, payload);
    lookups_every_second_cycle(bucket, payload[118:83], REPAIR_LOOKUPS_BEFORE);
    repair_case(bucket, payload[118:83], bucket + 8'd128, REPAIR_LOOKUPS_AFTER, 1);
    lookups_every_second_cycle(bucket, payload[118:83], REPAIR_LOOKUPS_BEFORE);
    repair_case(bucket, payload[118:83], bucket + 8'd128, REPAIR_IDLE + 1, 2);
    drive(OP_COUNTERS, '0, '0, 36'd1, '0);
    hold_idle(RESPONSE_SEEN + 2);
  endtask

  task automatic read_all_zero();
    // A read of every way of a few buckets after the clear
    for (int i = 0; i < 64; i++) begin
      req_valid <= 1'b1;
      req_op <= OP_READ;
      req_bucket <= 8'($urandom());
      req_way <= 3'($urandom());
      req_key <= {$urandom(), 4'($urandom())};
      req_wdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
      next_edge();
    end
    drain();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("debug_edges=%d", debug_edges));
    for (int i = 0; i < key_pool_size; i++) begin
      key_pool.push_back({$urandom(), 4'($urandom())});
    end
    $display("test %s, clock period %0.3f ns", test_name, period_ns);

    drive_idle();
    reset_bank(4);
    clear_phase(1'b1);
    read_all_zero();

    case (test_name)
      "responses": begin
        // Every request kind, back to back and with gaps, no errors stored
        request_percent = 100;
        traffic_phase(3000);
        request_percent = 60;
        traffic_phase(3000);
        drain();
      end
      "errors": begin
        // Single and double-bit errors planted by raw writes; duplicates from the key pool
        error_percent = 30;
        request_percent = 100;
        traffic_phase(3000);
        request_percent = 70;
        traffic_phase(3000);
        drain();
      end
      "workload": begin
        run_workload();
      end
      "scrub": begin
        run_repair();
        run_scrub();
      end
      "writeback": begin
        run_writeback_window();
      end
      "saturation": begin
        run_saturation();
      end
      "repair": begin
        run_repair();
      end
      "reset": begin
        // Reset in the middle of traffic with error flags in flight, then the clear again
        error_percent = 30;
        key_pool_size = 4;
        for (int round = 0; round < 8; round++) begin
          request_percent = 100;
          traffic_phase(200 + $urandom_range(40));
          resets_mid_traffic++;
          reset_bank(1 + $urandom_range(3));
          clear_phase(round % 2 == 0);
          read_all_zero();
        end
        traffic_phase(500);
        drain();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (expected.size() != 0) begin
      fail($sformatf("%0d responses never came", expected.size()));
    end
    $display("responses %0d: lookups %0d, reads %0d, writes %0d, counter reads %0d; hits %0d; flags corrected %0d, uncorrectable %0d, duplicate %0d; resets in traffic %0d",
             responses_checked, op_count[OP_LOOKUP], op_count[OP_READ], op_count[OP_WRITE],
             op_count[OP_COUNTERS], hits_seen, flags_seen[FLAG_CORRECTED],
             flags_seen[FLAG_UNCORRECTABLE], flags_seen[FLAG_DUPLICATE], resets_mid_traffic);
    if ((test_name == "errors" || test_name == "reset") && (flags_seen[FLAG_CORRECTED] == 0
        || flags_seen[FLAG_UNCORRECTABLE] == 0 || flags_seen[FLAG_DUPLICATE] == 0)) begin
      fail("a run with planted errors saw some error flag never set");
    end
    if (test_name == "writeback") begin
      $display("write-back window trials %0d", window_trials);
    end
    if (hits_seen == 0) begin
      fail("no lookup hit");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
