`timescale 1ns/1ps

// Four-state reset check of mpls_lookup: no unknown control output after reset, known results after the clear
module reset_xcheck_tb;

  localparam int CHAINS = mpls_pkg::TOP_SCAN_CHAINS + mpls_pkg::BUILT_BANKS * mpls_pkg::BANK_SCAN_CHAINS;
  localparam int RESET_EDGES = 4;
  localparam int READY_LIMIT = 264;
  localparam int DRAIN_LIMIT = 400;
  localparam int OFFER_LIMIT = 64;
  localparam logic [7:0] INTERFACE = 8'h2A;
  localparam logic [15:0] TABLE_ID = 16'h0001;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               hdr_valid = 1'b0;
  logic               hdr_ready;
  logic [175:0]       hdr_data = '0;
  logic               res_valid;
  logic               res_ready = 1'b1;
  logic [127:0]       res_data;
  logic               stat_valid;
  logic               stat_ready = 1'b1;
  logic [95:0]        stat_data;
  logic               pkt_in_valid = 1'b0;
  logic [575:0]       pkt_in_data = '0;
  logic               pkt_out_valid;
  logic [575:0]       pkt_out_data;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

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

  always #0.37 clk = ~clk;

  // Edge counts
  // Reset takes effect at the second edge at which rst_n is low, so outputs are checked from the
  // edge after it. The through-bus is not reset: its valid is known two edges after its input is.
  int edges = 0;
  int low_edges = 0;
  int checked_edges = 0;
  bit accepted = 1'b0;
  int errors = 0;

  function automatic void fail(string message);
    if (errors < 20)
      $display("FAIL at edge %0d: %s", edges, message);
    errors++;
  endfunction

  always @(posedge clk) begin
    edges <= edges + 1;
    if (!rst_n)
      low_edges <= low_edges + 1;
  end

  // Control outputs at every edge
  always @(posedge clk) begin
    if (low_edges >= 2) begin
      checked_edges++;
      if ($isunknown(hdr_ready))
        fail($sformatf("hdr_ready is %b", hdr_ready));
      if ($isunknown(res_valid))
        fail($sformatf("res_valid is %b", res_valid));
      if ($isunknown(stat_valid))
        fail($sformatf("stat_valid is %b", stat_valid));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("res_data is %h", res_data));
      if (stat_valid === 1'b1 && $isunknown(stat_data))
        fail($sformatf("stat_data is %h", stat_data));
      if (!accepted && (res_valid !== 1'b0 || stat_valid !== 1'b0))
        fail($sformatf("res_valid %b, stat_valid %b before any header", res_valid, stat_valid));
    end
    if (!rst_n && hdr_ready !== 1'b0)
      fail($sformatf("hdr_ready is %b with rst_n low", hdr_ready));
    if (hdr_valid && hdr_ready === 1'b1)
      accepted <= 1'b1;
    if (edges >= 2) begin
      if ($isunknown(pkt_out_valid))
        fail($sformatf("pkt_out_valid is %b", pkt_out_valid));
      if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data))
        fail("pkt_out_data is unknown with pkt_out_valid high");
    end
  end

  // Through-bus beats, one in three cycles
  always @(negedge clk) begin
    pkt_in_valid <= (edges % 3) == 0;
    pkt_in_data <= {18{32'(edges)}};
  end

  // Headers
  function automatic logic [31:0] label_entry(logic [19:0] label, logic bottom);
    return {label, 3'd0, bottom, 8'd64};
  endfunction

  function automatic logic [175:0] packet(logic [15:0] tag, logic [19:0] label0, logic [19:0] label1,
                                          logic [19:0] label2, logic [19:0] label3);
    return {4'd0, 3'd0, 1'b0, tag, 16'd100, INTERFACE,
            label_entry(label3, 1'b1), label_entry(label2, 1'b0), label_entry(label1, 1'b0),
            label_entry(label0, 1'b0)};
  endfunction

  function automatic logic [175:0] command(logic [15:0] tag, logic [3:0] opcode, logic [23:0] address,
                                           logic [127:0] data);
    return {opcode, 3'd0, 1'b1, tag, address, data};
  endfunction

  // Expected results and statistics records, in order
  typedef struct {
    logic [15:0] tag;
    bit          reply;
    logic [3:0]  opcode;
  } expected_t;

  expected_t expected [$];
  logic [15:0] expected_stats [$];
  int results = 0;
  int stats = 0;

  task automatic offer(logic [175:0] header);
    int waited = 0;
    hdr_data <= header;
    hdr_valid <= 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (hdr_ready !== 1'b1 && waited < OFFER_LIMIT);
    if (hdr_ready !== 1'b1)
      fail($sformatf("header %h not taken in %0d cycles", header, OFFER_LIMIT));
    @(negedge clk);
    hdr_valid <= 1'b0;
    hdr_data <= '0;
  endtask

  // Result and statistics checks
  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      results++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected result %h", res_data));
      end else begin
        automatic expected_t want = expected.pop_front();
        if (res_data[15:0] !== want.tag)
          fail($sformatf("result tag %h, expected %h", res_data[15:0], want.tag));
        else if (want.reply) begin
          if (res_data[127:126] !== 2'd1 || res_data[125:122] !== want.opcode || res_data[121:120] !== 2'd0)
            fail($sformatf("reply %h to opcode %0d is not an OK reply", res_data, want.opcode));
          if (res_data[119:16] !== '0)
            fail($sformatf("reply %h to opcode %0d carries nonzero data after the clear", res_data, want.opcode));
        end else begin
          if (res_data[127:126] !== 2'd0 || res_data[125:122] !== 4'd0 || res_data[118] !== 1'b0)
            fail($sformatf("result %h is not a DROP miss", res_data));
        end
      end
    end
    if (stat_valid === 1'b1 && stat_ready) begin
      stats++;
      if (expected_stats.size() == 0)
        fail($sformatf("unexpected statistics record %h", stat_data));
      else begin
        automatic logic [15:0] tag = expected_stats.pop_front();
        if (stat_data[95:80] !== tag)
          fail($sformatf("statistics tag %h, expected %h", stat_data[95:80], tag));
        for (int entry = 0; entry < 4; entry++)
          if (stat_data[16 * entry + 14] !== 1'b0)
            fail($sformatf("statistics record %h shows a hit after the clear", stat_data));
      end
    end
  end

  task automatic send_packet(logic [15:0] tag, logic [19:0] label0, logic [19:0] label1,
                             logic [19:0] label2, logic [19:0] label3);
    expected.push_back('{tag, 1'b0, 4'd0});
    expected_stats.push_back(tag);
    offer(packet(tag, label0, label1, label2, label3));
  endtask

  task automatic send_command(logic [15:0] tag, logic [3:0] opcode, logic [23:0] address, logic [127:0] data);
    expected.push_back('{tag, 1'b1, opcode});
    offer(command(tag, opcode, address, data));
  endtask

  initial begin
    int ready_wait;
    int drain_wait;
    logic [15:0] tag;

    $display("%0d banks, %0d scan chains", mpls_pkg::BUILT_BANKS, CHAINS);

    // Reset with every input known
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;

    // Clear
    ready_wait = 0;
    while (hdr_ready !== 1'b1 && ready_wait <= READY_LIMIT + 8) begin
      @(negedge clk);
      ready_wait++;
    end
    if (hdr_ready !== 1'b1)
      fail($sformatf("hdr_ready still %b %0d cycles after reset", hdr_ready, ready_wait));
    else if (ready_wait > READY_LIMIT)
      fail($sformatf("hdr_ready rose %0d cycles after reset, limit %0d", ready_wait, READY_LIMIT));
    $display("hdr_ready high %0d cycles after rst_n rose", ready_wait);

    // A lookup in the first cycle of ready, through the cleared, invalid map entries
    tag = 16'h0100;
    send_packet(tag++, 20'd1000, 20'd2000, 20'd3000, 20'd4000);

    // Map the interface to a table in every copy, then look up in the cleared banks
    for (int copy = 0; copy < 4; copy++)
      send_command(tag++, 4'd1, 24'(copy * 256 + INTERFACE), {96'd0, 1'b1, 15'd0, TABLE_ID});
    send_packet(tag++, 20'd1000, 20'd2000, 20'd3000, 20'd4000);
    send_packet(tag++, 20'h12345, 20'h54321, 20'h0ABCD, 20'hFEDCB);

    // Words, counters, an unwritten map entry and CONTEXT
    for (int bank = 0; bank < mpls_pkg::BUILT_BANKS; bank++) begin
      send_command(tag++, 4'd5, 24'(bank * 4096 + bank * 256 + bank * 31), '0);
      send_command(tag++, 4'd5, 24'(65536 + bank * 4096 + ((bank + 3) % 8) * 256 + 255 - bank), '0);
      send_command(tag++, 4'd8, 24'(bank * 4096), '0);
    end
    send_command(tag++, 4'd2, 24'(2 * 256 + 8'h77), '0);
    send_command(tag++, 4'd7, 24'd0, '0);

    // Drain
    drain_wait = 0;
    while ((expected.size() != 0 || expected_stats.size() != 0) && drain_wait < DRAIN_LIMIT) begin
      @(negedge clk);
      drain_wait++;
    end
    if (expected.size() != 0 || expected_stats.size() != 0)
      fail($sformatf("%0d results and %0d statistics records missing", expected.size(), expected_stats.size()));
    repeat (16) @(negedge clk);

    $display("%0d edges checked, %0d results, %0d statistics records", checked_edges, results, stats);
    if (errors != 0) begin
      $error("%0d failures", errors);
      $display("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
