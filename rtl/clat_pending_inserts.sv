module clat_pending_inserts #(
  parameter int SLOTS = 4
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [6:0]  lookup_set,
  input  logic [49:0] lookup_key,
  output logic [7:0]  way_override,
  output logic [7:0]  way_match,

  input  logic        allocate,
  input  logic [6:0]  allocate_set,
  input  logic [2:0]  allocate_way,
  input  logic [50:0] allocate_entry,

  input  logic [9:0]  rev_query_index,
  output logic        rev_query_hit,
  output logic [50:0] rev_query_entry,
  input  logic [9:0]  table_query_index,
  output logic        table_query_hit,
  output logic [50:0] table_query_entry,

  input  logic [7:0]  bank_blocked,
  output logic [7:0]  insert_command,
  output logic [6:0]  insert_set,
  output logic [50:0] insert_entry,

  output logic        empty
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // queue in order of the misses, head at slot 0
  logic [6:0]            slot_set [SLOTS];
  logic [2:0]            slot_way [SLOTS];
  logic [50:0]           slot_entry [SLOTS];
  logic [COUNT_BITS-1:0] count;
  logic                  head_sent;

  logic                  remove;
  logic [COUNT_BITS-1:0] push_slot;
  logic                  candidate_ready;
  logic [6:0]            candidate_set;
  logic [2:0]            candidate_way;
  logic [50:0]           candidate_entry;
  logic                  issue;
  logic                  issue_valid;
  logic                  written;

  // forward lookup view, the newest entry of a way taking precedence
  always_comb begin
    way_override = 8'd0;
    way_match = 8'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if ((COUNT_BITS'(i) < count) && (slot_set[i] == lookup_set)) begin
        way_override[slot_way[i]] = 1'b1;
        way_match[slot_way[i]] = (slot_entry[i][49:48] == lookup_key[49:48])
                              && (slot_entry[i][31:0] == lookup_key[47:16])
                              && (slot_entry[i][47:32] == lookup_key[15:0]);
      end
    end
  end

  // reverse lookup and table read view
  always_comb begin
    rev_query_hit = 1'b0;
    rev_query_entry = 51'd0;
    table_query_hit = 1'b0;
    table_query_entry = 51'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if ((COUNT_BITS'(i) < count) && ({slot_way[i], slot_set[i]} == rev_query_index)) begin
        rev_query_hit = 1'b1;
        rev_query_entry = slot_entry[i];
      end
      if ((COUNT_BITS'(i) < count) && ({slot_way[i], slot_set[i]} == table_query_index)) begin
        table_query_hit = 1'b1;
        table_query_entry = slot_entry[i];
      end
    end
  end

  // head write, sent only when its bank has no lookup in the next cycle
  // the head leaves one cycle after its write, and the next head may be sent in that cycle
  assign remove = written;
  assign candidate_ready = remove ? (count > COUNT_BITS'(1)) : ((count != '0) && !head_sent);
  assign candidate_set = remove ? slot_set[1] : slot_set[0];
  assign candidate_way = remove ? slot_way[1] : slot_way[0];
  assign candidate_entry = remove ? slot_entry[1] : slot_entry[0];
  assign issue = candidate_ready && !bank_blocked[candidate_way];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      insert_command <= 8'd0;
      issue_valid <= 1'b0;
      written <= 1'b0;
      head_sent <= 1'b0;
    end else begin
      insert_command <= issue ? (8'd1 << candidate_way) : 8'd0;
      issue_valid <= issue;
      written <= issue_valid;
      if (remove) begin
        head_sent <= issue;
      end else if (issue) begin
        head_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    insert_set <= candidate_set;
    insert_entry <= candidate_entry;
  end

  // shift on removal, push behind the last entry
  assign push_slot = count - COUNT_BITS'(remove);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(allocate) - COUNT_BITS'(remove);
    end
  end

  // The free slot behind the last entry takes the candidate in every cycle,
  // and allocate only moves count. That keeps the late miss decision off the
  // enables of the slot registers, which close the one-cycle lookup.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS - 1; i++) begin
      if (push_slot == COUNT_BITS'(i)) begin
        slot_set[i] <= allocate_set;
        slot_way[i] <= allocate_way;
        slot_entry[i] <= allocate_entry;
      end else if (remove) begin
        slot_set[i] <= slot_set[i + 1];
        slot_way[i] <= slot_way[i + 1];
        slot_entry[i] <= slot_entry[i + 1];
      end
    end
    if (push_slot == COUNT_BITS'(SLOTS - 1)) begin
      slot_set[SLOTS - 1] <= allocate_set;
      slot_way[SLOTS - 1] <= allocate_way;
      slot_entry[SLOTS - 1] <= allocate_entry;
    end
  end

  assign empty = (count == '0);

  // preconditions
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(allocate && !remove && (count == COUNT_BITS'(SLOTS))));
    end
  end

endmodule
