// Hsiao (128,120) code tables
package secded_pkg;

  import mpls_pkg::PAYLOAD_W;
  import mpls_pkg::CHECK_W;
  import mpls_pkg::WORD_W;

  typedef logic [WORD_W-1:0][CHECK_W-1:0] column_table_t;
  typedef logic [CHECK_W-1:0][PAYLOAD_W-1:0] row_table_t;

  // Column of every word bit: weight-3, weight-5 and weight-7 values in
  // increasing order for the payload, then weight 1 for the check bits
  function automatic column_table_t word_columns();
    column_table_t columns;
    int position;
    int ones;
    columns = '0;
    position = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 2 ** CHECK_W; value++) begin
        ones = 0;
        for (int k = 0; k < CHECK_W; k++) begin
          ones += (value >> k) & 1;
        end
        if (ones == weight) begin
          columns[position] = CHECK_W'(value);
          position++;
        end
      end
    end
    for (int k = 0; k < CHECK_W; k++) begin
      columns[PAYLOAD_W + k] = CHECK_W'(1 << k);
    end
    return columns;
  endfunction

  localparam column_table_t COLUMNS = word_columns();

  // Payload bits covered by each check bit
  function automatic row_table_t check_rows();
    row_table_t rows;
    for (int k = 0; k < CHECK_W; k++) begin
      for (int j = 0; j < PAYLOAD_W; j++) begin
        rows[k][j] = COLUMNS[j][k];
      end
    end
    return rows;
  endfunction

  localparam row_table_t ROWS = check_rows();

endpackage
