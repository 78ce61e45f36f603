// One table bank: 256 buckets of eight ways, one SRAM a way. Every request
// passes the same five registers (input, SRAM address, SRAM data, corrected
// words, response), so its response follows four edges after it is sampled.
// Idle cycles go to the scrubber, which reads one bucket at a time. A
// corrected way that a scrub read finds waits in a one-word write-back buffer
// for the next idle cycle. A read that finds more than the buffer can take
// sends the scrub pointer back to its bucket. After reset the bank writes
// zero words to every bucket before it takes requests.
module mpls_bank
  import mpls_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Request from the spine
  input  logic                        req_valid,
  input  logic [1:0]                  req_op,
  input  logic [7:0]                  req_bucket,
  input  logic [2:0]                  req_way,
  input  logic [KEY_W-1:0]            req_key,
  input  logic [PAYLOAD_W-1:0]        req_wdata,

  // Response to the spine
  output logic                        rsp_valid,
  output logic                        rsp_hit,
  output logic [2:0]                  rsp_way,
  output logic [2:0]                  rsp_err,
  output logic [PAYLOAD_W-1:0]        rsp_data,

  // Scan
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // Key field of a table word, just below the valid bit
  localparam int VALID_BIT = 119;
  localparam int KEY_LSB = VALID_BIT - KEY_W;

  logic                 clear_active;
  logic [7:0]           scrub_bucket;

  logic                 request_accept;
  logic                 request_clk;
  logic                 wdata_clk;
  logic                 request_valid;
  logic [1:0]           request_op;
  logic [7:0]           request_bucket;
  logic [2:0]           request_way;
  logic [KEY_W-1:0]     request_key;
  logic [PAYLOAD_W-1:0] request_wdata;
  logic                 request_lookup;
  logic                 request_read;
  logic                 request_write;

  logic [WAYS-1:0]      request_way_write;
  logic                 writeback_issue;
  logic                 scrub_issue;
  logic [7:0]           access_address;
  logic [WAYS-1:0]      way_read;
  logic [WAYS-1:0]      way_write;
  logic [PAYLOAD_W-1:0] write_payload;
  logic [CHECK_W-1:0]   encoded_check;
  logic [CHECK_W-1:0]   write_check;
  logic [WORD_W-1:0]    write_word;

  logic                 access_clk;
  logic                 access_request;
  logic                 access_scrub;
  logic [7:0]           access_scrub_bucket;
  logic [1:0]           access_op;
  logic [2:0]           access_way;
  logic [KEY_W-1:0]     access_key;

  logic                 data_tag_clk;
  logic                 data_request;
  logic                 data_scrub;
  logic [WAYS-1:0]      data_cancel;
  logic [7:0]           data_scrub_bucket;
  logic [1:0]           data_op;
  logic [2:0]           data_way;
  logic [KEY_W-1:0]     data_key;

  logic                 check_tag_clk;
  logic                 check_request;
  logic                 check_scrub;
  logic [WAYS-1:0]      check_cancel;
  logic [7:0]           check_scrub_bucket;
  logic [1:0]           check_op;
  logic [2:0]           check_way;
  logic [KEY_W-1:0]     check_key;

  logic [PAYLOAD_W-1:0] way_payload [WAYS];
  logic [WAYS-1:0]      way_corrected;
  logic [WAYS-1:0]      way_uncorrectable;

  logic [WAYS-1:0]      check_overwritten;
  logic [WAYS-1:0]      repair_needed;
  logic [WAYS-1:0]      repair_lowest;
  logic [2:0]           repair_way;
  logic                 repair_several;
  logic                 buffer_free;
  logic                 scrub_capture;
  logic                 scrub_rewind;
  logic                 buffer_clk;
  logic                 buffer_valid;
  logic                 buffer_cancel;
  logic [7:0]           buffer_bucket;
  logic [2:0]           buffer_way;
  logic [PAYLOAD_W-1:0] buffer_payload;
  logic [WAYS-1:0]      counted_ways;
  logic [WAYS-1:0]      counted_corrected;
  logic [WAYS-1:0]      counted_uncorrectable;

  logic [15:0]          corrected_count;
  logic [15:0]          uncorrectable_count;
  logic [7:0]           last_bucket;
  logic [2:0]           last_way;
  logic                 last_recorded;
  logic [16:0]          corrected_sum;
  logic [16:0]          uncorrectable_sum;
  logic [2:0]           uncorrectable_way;
  logic                 counter_clear;

  logic                 check_lookup;
  logic                 check_read;
  logic                 check_counters;
  logic [WAYS-1:0]      way_match;
  logic [WAYS-1:0]      lowest_match;
  logic [2:0]           match_way;
  logic [WAYS-1:0]      way_select;
  logic [WAYS-1:0]      payload_select;
  logic [PAYLOAD_W-1:0] selected_payload;
  logic [63:0]          counter_data;
  logic                 response_clk;

  // Clear after reset, walking the buckets with the scrub pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
    end else if (scrub_bucket == 8'hFF) begin
      clear_active <= 1'b0;
    end
  end

  // A scrub read that must be repeated takes the pointer back to its bucket
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_bucket <= '0;
    end else if (scrub_rewind) begin
      scrub_bucket <= check_scrub_bucket;
    end else if (clear_active | scrub_issue) begin
      scrub_bucket <= scrub_bucket + 8'd1;
    end
  end

  // Input register
  assign request_accept = req_valid & ~clear_active & ~scan_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_accept;
    end
  end

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_op <= req_op;
    request_bucket <= req_bucket;
    request_way <= req_way;
    request_key <= req_key;
  end

  clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (request_accept & (req_op == OP_WRITE)),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= req_wdata;
  end

  // Access arbitration: request, then write-back, then scrub read
  assign request_lookup = request_valid & (request_op == OP_LOOKUP);
  assign request_read = request_valid & (request_op == OP_READ);
  assign request_write = request_valid & (request_op == OP_WRITE);

  assign writeback_issue = buffer_valid & ~request_valid;
  assign scrub_issue = ~request_valid & ~buffer_valid & ~clear_active;

  always_comb begin
    if (request_valid) begin
      access_address = request_bucket;
    end else if (buffer_valid) begin
      access_address = buffer_bucket;
    end else begin
      access_address = scrub_bucket;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way_enable
    assign request_way_write[w] = request_write & (request_way == 3'(w));
    assign way_read[w] = ~scan_en
                       & (scrub_issue
                        | request_lookup
                        | (request_read & (request_way == 3'(w))));
    assign way_write[w] = ~scan_en
                        & (clear_active
                         | request_way_write[w]
                         | (writeback_issue & (buffer_way == 3'(w))));
  end

  // Write word, zero during the clear. A write-back takes the write path of
  // a request, so its check bits are encoded again.
  assign write_payload = writeback_issue ? buffer_payload : request_wdata;

  secded_encode u_encode (
    .payload (write_payload),
    .check   (encoded_check)
  );

  assign write_check = (request_key[8] & ~writeback_issue) ? request_key[7:0] : encoded_check;
  assign write_word = {write_check, write_payload} & {WORD_W{~clear_active}};

  // Ways
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    bank_way u_way (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .read              (way_read[w]),
      .write             (way_write[w]),
      .bucket            (access_address),
      .write_word        (write_word),
      .corrected_payload (way_payload[w]),
      .corrected         (way_corrected[w]),
      .uncorrectable     (way_uncorrectable[w])
    );
  end

  // Access stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      access_scrub <= 1'b0;
    end else begin
      access_request <= request_valid;
      access_scrub <= scrub_issue & ~scrub_rewind;
    end
  end

  always_ff @(posedge clk) begin
    access_scrub_bucket <= scrub_bucket;
  end

  clock_gate u_gate_access_tag (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_op <= request_op;
    access_way <= request_way;
    access_key <= request_key;
  end

  // SRAM data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_request <= 1'b0;
      data_scrub <= 1'b0;
    end else begin
      data_request <= access_request;
      data_scrub <= access_scrub & ~scrub_rewind;
    end
  end

  always_ff @(posedge clk) begin
    data_scrub_bucket <= access_scrub_bucket;
    data_cancel <= request_way_write & {WAYS{request_bucket == access_scrub_bucket}};
  end

  clock_gate u_gate_data_tag (
    .clk         (clk),
    .enable      (access_request),
    .test_enable (scan_en),
    .gated_clk   (data_tag_clk)
  );

  always_ff @(posedge data_tag_clk) begin
    data_op <= access_op;
    data_way <= access_way;
    data_key <= access_key;
  end

  // Corrected-word stage. The cancel masks track the ways that requests
  // write after the scrub read, whose corrected words are then old data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_request <= 1'b0;
      check_scrub <= 1'b0;
    end else begin
      check_request <= data_request;
      check_scrub <= data_scrub & ~scrub_rewind;
    end
  end

  always_ff @(posedge clk) begin
    check_scrub_bucket <= data_scrub_bucket;
    check_cancel <= data_cancel | (request_way_write & {WAYS{request_bucket == data_scrub_bucket}});
  end

  clock_gate u_gate_check_tag (
    .clk         (clk),
    .enable      (data_request),
    .test_enable (scan_en),
    .gated_clk   (check_tag_clk)
  );

  always_ff @(posedge check_tag_clk) begin
    check_op <= data_op;
    check_way <= data_way;
    check_key <= data_key;
  end

  // Scrub write-back decision
  assign check_overwritten = check_cancel | (request_way_write & {WAYS{request_bucket == check_scrub_bucket}});
  assign repair_needed = way_corrected & ~check_overwritten;

  always_comb begin
    repair_lowest = '0;
    repair_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (repair_needed[w]) begin
        repair_lowest = WAYS'(1) << w;
        repair_way = 3'(w);
      end
    end
  end

  assign repair_several = |(repair_needed & ~repair_lowest);

  // The buffer takes the lowest way that needs a write-back if it is empty or
  // writes in this cycle. A read with ways left behind is repeated, and the
  // younger scrub reads in flight are dropped so that the pointer stays in
  // order.
  assign buffer_free = ~buffer_valid | ~request_valid;
  assign scrub_capture = check_scrub & (|repair_needed) & buffer_free;
  assign scrub_rewind = check_scrub & (|repair_needed) & (~buffer_free | repair_several);

  // Write-back buffer. A request that writes its way first cancels it.
  assign buffer_cancel = request_write & (request_bucket == buffer_bucket) & (request_way == buffer_way);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (scrub_capture) begin
      buffer_valid <= 1'b1;
    end else if (writeback_issue | buffer_cancel) begin
      buffer_valid <= 1'b0;
    end
  end

  clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (scrub_capture),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_bucket <= check_scrub_bucket;
    buffer_way <= repair_way;
    buffer_payload <= selected_payload;
  end

  // Error counters, from scrub reads only. A read that is repeated counts
  // only the ways that the repeat will not see again, the one it captured
  // and those written since the read, so every error counts once a pass. Of
  // several uncorrectable ways in one read, the highest is recorded as the
  // last.
  assign counted_ways = scrub_rewind ? (check_overwritten | (repair_lowest & {WAYS{scrub_capture}})) : '1;
  assign counted_corrected = way_corrected & counted_ways;
  assign counted_uncorrectable = way_uncorrectable & counted_ways;

  always_comb begin
    corrected_sum = {1'b0, corrected_count};
    uncorrectable_sum = {1'b0, uncorrectable_count};
    uncorrectable_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      corrected_sum = corrected_sum + 17'(counted_corrected[w]);
      uncorrectable_sum = uncorrectable_sum + 17'(counted_uncorrectable[w]);
      if (counted_uncorrectable[w]) begin
        uncorrectable_way = 3'(w);
      end
    end
  end

  assign counter_clear = check_counters & check_key[0];

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      last_bucket <= '0;
      last_way <= '0;
      last_recorded <= 1'b0;
    end else if (check_scrub) begin
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
      if (|counted_uncorrectable) begin
        last_bucket <= check_scrub_bucket;
        last_way <= uncorrectable_way;
        last_recorded <= 1'b1;
      end
    end
  end

  // Compare and lowest-way select
  assign check_lookup = check_request & (check_op == OP_LOOKUP);
  assign check_read = check_request & (check_op == OP_READ);
  assign check_counters = check_request & (check_op == OP_COUNTERS);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_match[w] = way_payload[w][VALID_BIT]
                   & (way_payload[w][KEY_LSB +: KEY_W] == check_key)
                   & ~way_uncorrectable[w];
    end
  end

  always_comb begin
    lowest_match = '0;
    match_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        lowest_match = WAYS'(1) << w;
        match_way = 3'(w);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_select[w] = (check_lookup & lowest_match[w])
                    | (check_read & (check_way == 3'(w)));
    end
  end

  // The scrub write-back shares the payload select, since a cycle's corrected
  // words come from either a request or a scrub read
  assign payload_select = way_select | (repair_lowest & {WAYS{check_scrub}});

  always_comb begin
    selected_payload = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected_payload = selected_payload | (way_payload[w] & {PAYLOAD_W{payload_select[w]}});
    end
  end

  assign counter_data = {20'd0, last_recorded, last_way, last_bucket, uncorrectable_count, corrected_count};

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_way <= '0;
      rsp_err <= '0;
    end else begin
      rsp_valid <= check_request;
      rsp_hit <= check_lookup & (|way_match);
      rsp_way <= check_lookup ? match_way : 3'd0;
      if (check_lookup) begin
        rsp_err[ERR_CORRECTED] <= |way_corrected;
        rsp_err[ERR_UNCORRECTABLE] <= |way_uncorrectable;
        rsp_err[ERR_DUPLICATE] <= |(way_match & ~lowest_match);
      end else begin
        rsp_err[ERR_CORRECTED] <= |(way_corrected & way_select);
        rsp_err[ERR_UNCORRECTABLE] <= |(way_uncorrectable & way_select);
        rsp_err[ERR_DUPLICATE] <= 1'b0;
      end
    end
  end

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (check_request),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (check_counters) begin
      rsp_data <= {{(PAYLOAD_W - 64){1'b0}}, counter_data};
    end else begin
      rsp_data <= selected_payload;
    end
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
