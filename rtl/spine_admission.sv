// Header acceptance from issue-queue room and output credits.
// The ready register is computed from the counts as they will stand after
// the current edge, so a header is taken only when the issue queue and both
// output queues have room for it and for every header still in flight.
// Freed credits come from the south queues and are registered here before
// they are counted.
module spine_admission
  import spine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,

  input  logic hdr_valid,
  input  logic hdr_command,
  output logic hdr_ready,
  output logic accept,

  input  logic clearing,
  input  logic issue_pop,
  input  logic result_credit_return,
  input  logic stat_credit_return
);

  localparam int PENDING_W = $clog2(ISSUE_DEPTH + 1);

  logic                 ready;
  logic                 result_credit_freed;
  logic                 stat_credit_freed;
  logic [PENDING_W-1:0] pending;
  logic [4:0]           result_credits;
  logic [4:0]           stat_credits;
  logic [PENDING_W-1:0] pending_held;
  logic [4:0]           result_credits_held;
  logic [4:0]           stat_credits_held;
  logic                 room_held;
  logic                 room_command;
  logic                 room_packet;

  // The pin stops headers from the first edge of a reset and the registered
  // reset at the second edge, where the pin of a one-edge reset is high
  // again but the logic behind the port is being reset.
  assign hdr_ready = ready & rst_n_pin & rst_n;
  assign accept = hdr_valid & hdr_ready;

  // Freed credits
  always_ff @(posedge clk)
    if (!rst_n) begin
      result_credit_freed <= 1'b0;
      stat_credit_freed <= 1'b0;
    end else begin
      result_credit_freed <= result_credit_return;
      stat_credit_freed <= stat_credit_return;
    end

  // Counts without this edge's header
  assign pending_held = pending - PENDING_W'(issue_pop);
  assign result_credits_held = result_credits + 5'(result_credit_freed);
  assign stat_credits_held = stat_credits + 5'(stat_credit_freed);

  // Room for one more header after this edge, for each thing this edge may take.
  // The header's valid and command bit arrive late, so they only select.
  assign room_held = (pending_held < PENDING_W'(ISSUE_DEPTH))
                   & (result_credits_held != 5'd0)
                   & (stat_credits_held != 5'd0);
  assign room_command = (pending_held < PENDING_W'(ISSUE_DEPTH - 1))
                      & (result_credits_held > 5'd1)
                      & (stat_credits_held != 5'd0);
  assign room_packet = (pending_held < PENDING_W'(ISSUE_DEPTH - 1))
                     & (result_credits_held > 5'd1)
                     & (stat_credits_held > 5'd1);

  always_ff @(posedge clk)
    if (!rst_n) begin
      pending <= '0;
      result_credits <= 5'(OUTPUT_DEPTH);
      stat_credits <= 5'(OUTPUT_DEPTH);
      ready <= 1'b0;
    end else begin
      if (accept) begin
        pending <= pending_held + PENDING_W'(1);
        result_credits <= result_credits_held - 5'd1;
        ready <= ~clearing & (hdr_command ? room_command : room_packet);
      end else begin
        pending <= pending_held;
        result_credits <= result_credits_held;
        ready <= ~clearing & room_held;
      end
      if (accept && !hdr_command)
        stat_credits <= stat_credits_held - 5'd1;
      else
        stat_credits <= stat_credits_held;
    end

endmodule
