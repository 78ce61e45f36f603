// Output queue with the port register as its first entry.
// Records wait in DEPTH-1 stored entries behind the port register, which
// takes a record straight from the input when nothing is stored, so an
// empty queue adds one cycle. The ready input only enables the port
// register and moves the read index. Each record that leaves returns a
// credit, registered here and again at the header port before it counts.
module spine_output_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             credit_return
);

  localparam int STORED = DEPTH - 1;

  logic [WIDTH-1:0] storage [STORED];
  logic [3:0]       count;
  logic [3:0]       write_index;
  logic [3:0]       read_index;
  logic [3:0]       write_index_next;
  logic [3:0]       read_index_next;
  logic             stored_any;
  logic             store_held;
  logic             store_free;
  logic             store_input;
  logic             out_free;
  logic             out_load;
  logic             out_clock;
  logic [WIDTH-1:0] out_next;

  // The ready input arrives late, so it only selects between settled choices.
  assign stored_any = count != 4'd0;
  assign out_free = ~out_valid | out_ready;
  assign store_held = in_valid;
  assign store_free = in_valid & stored_any;
  assign store_input = out_free ? store_free : store_held;
  assign out_load = out_free & (stored_any | in_valid);

  assign write_index_next = (write_index == 4'(STORED - 1)) ? 4'd0 : write_index + 4'd1;
  assign read_index_next = (read_index == 4'(STORED - 1)) ? 4'd0 : read_index + 4'd1;

  // Stored entries
  // An entry's clock gate opens for every record that arrives while the
  // write index points at it, whether the record is kept there or goes
  // straight on to the port register. The entry under the write index is
  // free, so writing it without keeping it changes nothing, and the gates'
  // enables do not wait for the ready input, which arrives late and meets
  // the gates' early clock.
  for (genvar j = 0; j < STORED; j++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (write_index == 4'(j))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      value <= in_data;

    assign storage[j] = value;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (!out_free)
        count <= count + 4'(store_held);
      else if (stored_any)
        count <= count + 4'(store_free) - 4'd1;
      if (store_input)
        write_index <= write_index_next;
      if (out_free && stored_any)
        read_index <= read_index_next;
    end

  // Port register
  always_comb begin
    out_next = in_data;
    for (int j = 0; j < STORED; j++)
      if (stored_any && read_index == 4'(j))
        out_next = storage[j];
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock)
    out_data <= out_next;

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~out_ready);
      credit_return <= out_valid & out_ready;
    end

endmodule
