// Entry classes of a header and the context-map index of each entry.
// Each present entry takes the first matching class of ELI, EL, NULL,
// CONTEXT and ORDINARY, and the walk result that needs no lookup (TTL
// expiry, payload, stack exception) is settled here, so later stages carry
// only the few bits that the resolver needs.
module spine_classify
  import spine_pkg::*;
(
  input  logic [127:0]               entries,
  input  logic [7:0]                 ingress,
  input  logic [CONTEXT_W-1:0]       context_register,

  output logic [ENTRIES-1:0]         present,
  output logic [ENTRIES-1:0]         ordinary,
  output logic [ENTRIES-1:0]         consumed,
  output logic [2:0]                 pop_count,
  output logic                       early,
  output logic [3:0]                 early_action,
  output logic [2:0]                 tc,
  output logic [7:0]                 ttl,
  output logic [ENTRIES-1:0][7:0]    map_index
);

  logic [ENTRIES-1:0][LABEL_W-1:0] label;
  logic [ENTRIES-1:0]              bottom;
  logic [ENTRIES-1:0]              entropy_indicator;
  logic [ENTRIES-1:0]              entropy;
  logic [ENTRIES-1:0]              explicit_null;
  logic [ENTRIES-1:0]              context_label;
  logic [ENTRIES-1:0]              pop_only;
  logic [11:0]                     prefix;
  logic                            contexts_enabled;
  logic [7:0]                      ttl_in;

  assign prefix = context_register[11:0];
  assign contexts_enabled = context_register[12];

  // Fields and stack depth
  always_comb begin
    logic bottom_above;
    bottom_above = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      label[i] = entries[32*i+12 +: LABEL_W];
      bottom[i] = entries[32*i+8];
      present[i] = ~bottom_above;
      bottom_above = bottom_above | bottom[i];
    end
  end

  // Classes, first matching rule wins
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entropy_indicator[i] = present[i] & (label[i] == LABEL_ENTROPY_INDICATOR);
      if (i == 0)
        entropy[i] = 1'b0;
      else
        entropy[i] = present[i] & ~entropy_indicator[i] & entropy_indicator[i-1];
      explicit_null[i] = present[i] & ~entropy_indicator[i] & ~entropy[i]
                       & ((label[i] == LABEL_IPV4_NULL) | (label[i] == LABEL_IPV6_NULL));
      context_label[i] = present[i] & ~entropy_indicator[i] & ~entropy[i] & ~explicit_null[i]
                       & contexts_enabled & (label[i][19:8] == prefix);
      pop_only[i] = entropy_indicator[i] | entropy[i] | explicit_null[i] | context_label[i];
      ordinary[i] = present[i] & ~pop_only[i];
    end
  end

  // Leading pop-only entries and the consumed ones
  always_comb begin
    if (!pop_only[0])
      pop_count = 3'd0;
    else if (!pop_only[1])
      pop_count = 3'd1;
    else if (!pop_only[2])
      pop_count = 3'd2;
    else if (!pop_only[3])
      pop_count = 3'd3;
    else
      pop_count = 3'd4;
    for (int i = 0; i < ENTRIES; i++)
      consumed[i] = present[i] & (3'(i) <= pop_count);
  end

  // Results that need no lookup
  assign ttl_in = entries[7:0];
  assign tc = entries[11:9];
  assign ttl = (ttl_in == 8'd0) ? 8'd0 : ttl_in - 8'd1;

  always_comb begin
    early = 1'b1;
    if (ttl_in <= 8'd1)
      early_action = ACTION_TTL_EXPIRED;
    else if (pop_count[2] & ~bottom[3])
      early_action = ACTION_STACK_EXCEPTION;
    else if (pop_count[2] | ~present[pop_count[1:0]])
      early_action = ACTION_PAYLOAD;
    else begin
      early = 1'b0;
      early_action = ACTION_DROP;
    end
  end

  // Map index: the nearest context label above with only pop-only entries between
  always_comb begin
    logic [7:0] chain;
    chain = ingress;
    for (int i = 0; i < ENTRIES; i++) begin
      map_index[i] = chain;
      if (context_label[i])
        chain = label[i][7:0];
      else if (!pop_only[i])
        chain = ingress;
    end
  end

endmodule
