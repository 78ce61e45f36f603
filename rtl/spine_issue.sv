// Issue queue and scheduler.
// Packets enter the queue at edge 2 in acceptance order, and the oldest
// one issues its lookups while the next ones wait. A packet written into an
// empty queue issues its first cycle at once. A lookup issues in the cycle
// equal to the number of earlier lookups of its packet on the same bank, so
// no bank gets two requests in one cycle and a packet takes the fewest
// cycles, at least two. Each cycle loads one request register per bank and
// a descriptor that tells the gather stage which response to keep.
module spine_issue
  import mpls_pkg::*;
  import spine_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // From the hash stage
  input  logic                          push,
  input  issue_entry_t                  entry,

  // The oldest packet leaves at this edge
  output logic                          pop,

  // Issue registers
  output logic [NUM_BANKS-1:0]          request_valid,
  output request_t [NUM_BANKS-1:0]      request,
  output logic [PAYLOAD_W-1:0]          write_data,
  output descriptor_t                   descriptor
);

  localparam int POINTER_W = $clog2(ISSUE_DEPTH);
  localparam int COUNT_W = $clog2(ISSUE_DEPTH + 1);

  issue_entry_t                         queue [ISSUE_DEPTH];
  logic [ENTRIES-1:0][1:0]              queue_cycle [ISSUE_DEPTH];
  logic [1:0]                           queue_last_cycle [ISSUE_DEPTH];
  logic [POINTER_W-1:0]                 write_pointer;
  logic [ISSUE_DEPTH-1:0]               read_select;
  logic [COUNT_W-1:0]                   count;
  logic [1:0]                           issue_cycle;

  issue_entry_t                         head;
  logic                                 head_valid;
  logic [ENTRIES-1:0][1:0]              cycle;
  logic [1:0]                           last_cycle;
  logic [ENTRIES-1:0]                   fire;
  logic [ENTRIES-1:0][KEY_W-1:0]        key;
  logic [NUM_BANKS-1:0]                 request_valid_next;
  request_t [NUM_BANKS-1:0]             request_next;
  logic                                 write_load;
  logic                                 write_clock;

  // Queue entries, each with its issue plan
  for (genvar j = 0; j < ISSUE_DEPTH; j++) begin : g_entry
    logic         entry_clock;
    issue_entry_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_W'(j))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      value <= entry;

    assign queue[j] = value;

    always_comb begin
      queue_last_cycle[j] = 2'd1;
      for (int i = 0; i < ENTRIES; i++) begin
        queue_cycle[j][i] = 2'd0;
        for (int k = 0; k < i; k++)
          queue_cycle[j][i] = queue_cycle[j][i] + 2'(value.request[k] && value.bank[k] == value.bank[i]);
        if (value.request[i] && queue_cycle[j][i] > queue_last_cycle[j])
          queue_last_cycle[j] = queue_cycle[j][i];
      end
    end
  end

  // Oldest packet
  always_comb begin
    head = '0;
    cycle = '0;
    last_cycle = '0;
    for (int j = 0; j < ISSUE_DEPTH; j++)
      if (read_select[j]) begin
        head = head | queue[j];
        cycle = cycle | queue_cycle[j];
        last_cycle = last_cycle | queue_last_cycle[j];
      end
  end

  assign head_valid = count != '0;
  assign pop = head_valid & (issue_cycle == last_cycle);

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= ISSUE_DEPTH'(1);
      count <= '0;
      issue_cycle <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_W'(ISSUE_DEPTH - 1)) ? '0 : write_pointer + POINTER_W'(1);
      if (pop)
        read_select <= {read_select[ISSUE_DEPTH-2:0], read_select[ISSUE_DEPTH-1]};
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      if (pop || !head_valid)
        issue_cycle <= '0;
      else
        issue_cycle <= issue_cycle + 2'd1;
    end

  // Lookups of this cycle
  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      fire[i] = head_valid & head.request[i] & (cycle[i] == issue_cycle);
      if (i == 0 && head.command)
        key[i] = {{(KEY_W-9){1'b0}}, head.command_key};
      else
        key[i] = {head.table_id[i], head.data[32*i+12 +: LABEL_W]};
    end

  // One request per bank
  always_comb
    for (int b = 0; b < NUM_BANKS; b++) begin
      request_valid_next[b] = 1'b0;
      request_next[b] = '0;
      for (int i = 0; i < ENTRIES; i++)
        if (fire[i] && head.bank[i] == BANK_W'(b)) begin
          request_valid_next[b] = 1'b1;
          request_next[b].bucket = request_next[b].bucket | head.bucket[i];
          request_next[b].key = request_next[b].key | key[i];
        end
      request_next[b].op = head.op;
      request_next[b].way = head.way;
      request_next[b].read_upper = head.read_upper;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      request_valid <= '0;
    else
      request_valid <= request_valid_next;

  // Issue registers
  // They load every edge. Their valid bits say when a request stands, and
  // everything beyond reads a request only with its valid bit. A clock
  // gate here would time the whole scheduling decision against the gate's
  // early clock: sign-off read that path short at SS.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_request
    request_t value;

    always_ff @(posedge clk)
      value <= request_next[b];

    assign request[b] = value;
  end

  // Write data for all banks
  // It is loaded with the issue register and holds for two edges, since
  // the next command issues no earlier than that. The write data register
  // beside the target bank takes it one edge later, with the request.
  assign write_load = head.command & (head.op == OP_WRITE) & fire[0];

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock)
    write_data <= head.data[PAYLOAD_W-1:0];

  // Gather descriptor
  always_ff @(posedge clk)
    if (!rst_n)
      descriptor <= '0;
    else begin
      descriptor.capture <= head_valid & head.capture & (cycle[head.capture_slot] == issue_cycle);
      descriptor.bank <= head.bank[head.capture_slot];
      descriptor.last <= pop;
    end

endmodule
