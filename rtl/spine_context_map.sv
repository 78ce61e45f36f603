// Four copies of the context map, one per stack position, and their clear.
// A packet reads the copies of its present entries in the same cycle, each
// at its own index, and a map command reads or writes one copy. After reset the
// clear writes zero to all four copies, one index a cycle, and header
// acceptance waits on it.
module spine_context_map
  import mpls_pkg::*;
  import spine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Access from the header stage
  input  logic                        lookup,
  input  logic [ENTRIES-1:0]          present,
  input  logic [ENTRIES-1:0][7:0]     index,
  input  logic                        command,
  input  logic                        command_write,
  input  logic [1:0]                  command_copy,
  input  logic [7:0]                  command_index,
  input  logic [MAP_W-1:0]            command_data,

  // Read data, one cycle later
  output logic [ENTRIES-1:0][MAP_W-1:0] entry,

  output logic                        clearing
);

  logic [7:0] clear_index;

  // Reset clear
  always_ff @(posedge clk)
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF)
        clearing <= 1'b0;
    end

  // Copies
  for (genvar copy = 0; copy < ENTRIES; copy++) begin : g_copy
    logic             enable;
    logic             write;
    logic [7:0]       address;
    logic [MAP_W-1:0] write_data;
    logic             command_here;

    assign command_here = command & (command_copy == 2'(copy));

    assign enable = clearing | (lookup & present[copy]) | command_here;
    assign write = clearing | (command_here & command_write);
    assign address = clearing ? clear_index : (command ? command_index : index[copy]);
    assign write_data = clearing ? '0 : command_data;

    // The chip enable is held off during scan shift so that no entry changes.
    sram_256x32 u_sram (
      .clk   (clk),
      .ce    (enable & ~scan_en),
      .we    (write),
      .addr  (address),
      .wdata (write_data),
      .rdata (entry[copy])
    );
  end

endmodule
