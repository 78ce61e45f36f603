// Result or reply, and statistics record, of each completed packet.
// The classes already fixed the pop count and any result that needs no
// lookup, so the walk here only decides between the terminating entry's hit
// and a drop. The side queue holds each packet's own fields in acceptance
// order from edge 2 until the packet completes.
module spine_resolver
  import mpls_pkg::*;
  import spine_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // From the hash stage
  input  logic                push,
  input  side_entry_t         side_in,

  // From the gather stage
  input  logic                complete,
  input  response_t           gathered,

  // Resolved records
  output logic                result_valid,
  output logic [RES_W-1:0]    result_data,
  output logic                stat_valid,
  output logic [STAT_W-1:0]   stat_data
);

  side_entry_t          side_queue [SIDE_DEPTH];
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  side_entry_t          side;

  logic                 hit;
  logic                 forward;
  logic                 table_result;
  logic [3:0]           action;
  logic [RES_W-1:0]     result_next;
  logic [RES_W-1:0]     reply_next;
  logic [STAT_W-1:0]    stat_next;
  logic [63:0]          reply_word;
  logic [2:0]           reply_flags;
  logic                 result_clock;
  logic                 stat_clock;

  // Side queue
  for (genvar j = 0; j < SIDE_DEPTH; j++) begin : g_side
    logic        side_clock;
    side_entry_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(j))),
      .test_enable (scan_en),
      .gated_clk   (side_clock)
    );

    always_ff @(posedge side_clock)
      value <= side_in;

    assign side_queue[j] = value;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(complete);
    end

  assign side = side_queue[read_pointer];

  // Packet result
  // An uncorrectable word anywhere in the terminating entry's bucket drops the packet, since the
  // matching way may be the damaged one or hide a lower-numbered match. The statistics record
  // still reports the lookup's hit and way.
  assign hit = side.captured & gathered.hit;
  assign forward = hit & ~gathered.err[1];
  assign table_result = ~side.early & forward;

  always_comb begin
    if (side.early)
      action = side.early_action;
    else if (forward)
      action = gathered.data[79:76];
    else
      action = ACTION_DROP;
  end

  always_comb begin
    result_next = '0;
    result_next[127:126] = KIND_RESULT;
    result_next[125:122] = action;
    result_next[121:119] = side.pop_count;
    result_next[118] = table_result;
    result_next[117:115] = (~side.early & side.captured) ? gathered.err : 3'd0;
    result_next[54:47] = side.ttl;
    result_next[46:44] = side.tc;
    if (table_result) begin
      result_next[114:95] = gathered.data[75:56];
      result_next[94:75] = gathered.data[55:36];
      result_next[74:55] = gathered.data[35:16];
      result_next[43:28] = gathered.data[15:0];
    end
    result_next[15:0] = side.tag;
  end

  // Command reply
  always_comb begin
    if (side.bank_reply)
      reply_word = gathered.data[63:0];
    else
      reply_word = {32'd0, side.read_word};
    reply_flags = side.word_read ? {1'b0, gathered.err[1:0]} : 3'd0;
  end

  always_comb begin
    reply_next = '0;
    reply_next[127:126] = KIND_REPLY;
    reply_next[125:122] = side.opcode;
    reply_next[121:120] = side.status;
    reply_next[119:117] = reply_flags;
    reply_next[79:16] = reply_word;
    reply_next[15:0] = side.tag;
  end

  // Statistics record
  always_comb begin
    stat_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic entry_hit;
      entry_hit = hit & (side.pop_count == 3'(i));
      if (side.consumed[i]) begin
        stat_next[16*i+15] = 1'b1;
        stat_next[16*i+14] = entry_hit;
        stat_next[16*i+11 +: BANK_W] = side.bank[i];
        stat_next[16*i+3 +: 8] = side.bucket[i];
        stat_next[16*i +: 3] = entry_hit ? gathered.way : 3'd0;
      end
    end
    stat_next[79:64] = side.length;
    stat_next[95:80] = side.tag;
  end

  // Resolved registers
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock)
    result_data <= side.command ? reply_next : result_next;

  clock_gate u_stat_gate (
    .clk         (clk),
    .enable      (complete & ~side.command),
    .test_enable (scan_en),
    .gated_clk   (stat_clock)
  );

  always_ff @(posedge stat_clock)
    stat_data <= stat_next;

  always_ff @(posedge clk)
    if (!rst_n) begin
      result_valid <= 1'b0;
      stat_valid <= 1'b0;
    end else begin
      result_valid <= complete;
      stat_valid <= complete & ~side.command;
    end

endmodule
