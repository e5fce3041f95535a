module clat_lookup_core #(
  parameter int READ_DEPTH = 2,
  parameter int PENDING_SLOTS = 4
) (
  input  logic              clk,
  input  logic              core_reset,

  input  logic              fwd_valid,
  input  logic [6:0]        fwd_set,
  input  logic [49:0]       fwd_key,
  output logic              fwd_result_valid,
  output logic              fwd_result_hit,
  output logic              fwd_result_evict,
  output logic [9:0]        fwd_result_index,
  input  logic [7:0]        slice_match,
  input  logic [7:0]        slice_valid,

  input  logic              rev_valid,
  input  logic [9:0]        rev_index,
  output logic              rev_ready,
  output logic              rev_result_valid,
  output logic [50:0]       rev_result_entry,

  input  logic              table_read_valid,
  input  logic [9:0]        table_read_index,
  output logic              table_read_ready,
  output logic              table_read_done,
  output logic [50:0]       table_read_entry,

  input  logic              frag_write_valid,
  input  logic              frag_read_valid,
  input  logic [2:0]        frag_read_bank,
  output logic              frag_read_data_valid,
  output logic [63:0]       frag_read_data,

  input  logic              clear_start,
  output logic              clear_busy,
  output logic              idle,

  output logic [7:0]        rev_command,
  output logic [6:0]        rev_set,
  output logic [7:0]        insert_command,
  output logic [6:0]        insert_set,
  output logic [50:0]       insert_entry,
  output logic [7:0]        table_command,
  output logic [6:0]        table_set,
  input  logic [7:0]        slice_clear_active,
  input  logic [7:0]        slice_clear_last,
  input  logic [7:0][50:0]  slice_entry_data,
  input  logic [7:0][63:0]  slice_fragment_data,
  input  logic [7:0]        slice_read_entry_valid,
  input  logic [7:0]        slice_read_entry_table,
  input  logic [7:0]        slice_fragment_available,
  output logic [7:0]        fragment_pop,
  input  logic [7:0]        slice_queues_empty
);

  localparam int ORDER_DEPTH = 8 * READ_DEPTH;
  localparam int ORDER_POINTER = $clog2(ORDER_DEPTH);

  // forward pipeline
  logic                       lookup_valid;
  logic [6:0]                 lookup_set;
  logic [49:0]                lookup_key;
  logic [7:0]                 lookup_override;
  logic [7:0]                 lookup_override_match;
  logic [2:0]                 victim_pointer [128];

  logic                       compare_valid;
  logic [6:0]                 compare_set;
  logic [49:0]                compare_key;
  logic [7:0]                 override;
  logic [7:0]                 override_match;
  logic [2:0]                 pointer;

  logic [7:0]                 effective_match;
  logic [7:0]                 effective_valid;
  logic                       hit;
  logic                       full;
  logic [2:0]                 hit_way;
  logic [2:0]                 first_invalid;
  logic [2:0]                 victim;

  // reverse lookups
  logic                       rev_accept;
  logic                       rev_hold;
  logic [9:0]                 rev_hold_index;
  logic                       rev_issue;
  logic [9:0]                 rev_issue_index;
  logic                       rev_read_valid;
  logic [2:0]                 rev_read_way;
  logic                       rev_data_valid;
  logic [2:0]                 rev_data_way;
  logic                       rev_return_valid;
  logic [2:0]                 rev_return_way;
  logic                       rev_pending_hit;
  logic [50:0]                rev_pending_entry;
  logic                       rev_hold_hit;
  logic [50:0]                rev_hold_entry;
  logic                       rev_issue_hit;
  logic [50:0]                rev_issue_entry;
  logic                       rev_read_hit;
  logic [50:0]                rev_read_entry;
  logic                       rev_data_hit;
  logic [50:0]                rev_data_entry;
  logic                       rev_return_hit;
  logic [50:0]                rev_return_entry;

  // table reads
  logic                       table_accept;
  logic                       table_busy;
  logic [2:0]                 table_way;
  logic                       table_return;
  logic                       table_pending_hit;
  logic [50:0]                table_pending_entry;
  logic                       table_snapshot_hit;
  logic [50:0]                table_snapshot_entry;

  // fragment read order
  logic [2:0]                 order_queue [ORDER_DEPTH];
  logic [ORDER_POINTER-1:0]   order_head;
  logic [ORDER_POINTER-1:0]   order_tail;
  logic [ORDER_POINTER:0]     order_count;
  logic [2:0]                 order_bank;
  logic                       order_pop;
  logic [7:0]                 return_select;
  logic [63:0]                return_word;

  logic [6:0]                 clear_count;
  logic                       pending_empty;

  // request copy at the spine
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= fwd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_valid) begin
      lookup_set <= fwd_set;
      lookup_key <= fwd_key;
    end
  end

  clat_pending_inserts #(
    .SLOTS (PENDING_SLOTS)
  ) u_pending (
    .clk               (clk),
    .core_reset        (core_reset),
    .lookup_set        (lookup_set),
    .lookup_key        (lookup_key),
    .way_override      (lookup_override),
    .way_match         (lookup_override_match),
    .allocate          (compare_valid && !hit),
    .allocate_set      (compare_set),
    .allocate_way      (victim),
    .allocate_entry    ({1'b1, compare_key[49:48], compare_key[15:0], compare_key[47:16]}),
    .rev_query_index   (rev_index),
    .rev_query_hit     (rev_pending_hit),
    .rev_query_entry   (rev_pending_entry),
    .table_query_index (table_read_index),
    .table_query_hit   (table_pending_hit),
    .table_query_entry (table_pending_entry),
    .bank_blocked      ({8{fwd_valid}} | (rev_issue ? (8'd1 << rev_issue_index[9:7]) : 8'd0)),
    .insert_command    (insert_command),
    .insert_set        (insert_set),
    .insert_entry      (insert_entry),
    .empty             (pending_empty)
  );

  // pending view and victim pointer, one cycle ahead of the bank data
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_set <= lookup_set;
    compare_key <= lookup_key;
    override <= lookup_override;
    override_match <= lookup_override_match;
    pointer <= victim_pointer[lookup_set];
  end

  // way select and victim choice
  assign effective_match = (override & override_match) | (~override & slice_match);
  assign effective_valid = override | slice_valid;
  assign hit = |effective_match;
  assign full = &effective_valid;

  always_comb begin
    hit_way = 3'd0;
    first_invalid = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (effective_match[w]) begin
        hit_way = 3'(w);
      end
      if (!effective_valid[w]) begin
        first_invalid = 3'(w);
      end
    end
  end

  assign victim = full ? pointer : first_invalid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fwd_result_valid <= 1'b0;
    end else begin
      fwd_result_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    fwd_result_hit <= hit;
    fwd_result_evict <= !hit && full;
    fwd_result_index <= {hit ? hit_way : victim, compare_set};
  end

  // victim pointers advance one cycle after an eviction, ahead of the next lookup
  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (core_reset || clear_start) begin
        victim_pointer[s] <= 3'd0;
      end else if (fwd_result_valid && fwd_result_evict && (fwd_result_index[6:0] == 7'(s))) begin
        victim_pointer[s] <= fwd_result_index[9:7] + 3'd1;
      end
    end
  end

  // reverse lookups
  // one request is taken every other cycle, and a request that meets a forward lookup
  // waits one cycle, so results return in order
  // the pending entry is taken with the request, because a lookup made when the data
  // returns could miss an insert written and removed in between
  assign rev_accept = rev_valid && rev_ready;
  assign rev_issue = (rev_accept && !fwd_valid) || rev_hold;
  assign rev_issue_index = rev_hold ? rev_hold_index : rev_index;
  assign rev_issue_hit = rev_hold ? rev_hold_hit : rev_pending_hit;
  assign rev_issue_entry = rev_hold ? rev_hold_entry : rev_pending_entry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rev_ready <= 1'b0;
      rev_hold <= 1'b0;
      rev_command <= 8'd0;
      rev_read_valid <= 1'b0;
      rev_data_valid <= 1'b0;
      rev_return_valid <= 1'b0;
      rev_result_valid <= 1'b0;
    end else begin
      rev_ready <= !rev_accept;
      rev_hold <= rev_accept && fwd_valid;
      rev_command <= rev_issue ? (8'd1 << rev_issue_index[9:7]) : 8'd0;
      rev_read_valid <= rev_issue;
      rev_data_valid <= rev_read_valid;
      rev_return_valid <= rev_data_valid;
      rev_result_valid <= rev_return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rev_accept) begin
      rev_hold_index <= rev_index;
      rev_hold_hit <= rev_pending_hit;
      rev_hold_entry <= rev_pending_entry;
    end
    rev_set <= rev_issue_index[6:0];
    rev_read_way <= rev_issue_index[9:7];
    rev_read_hit <= rev_issue_hit;
    rev_read_entry <= rev_issue_entry;
    rev_data_way <= rev_read_way;
    rev_data_hit <= rev_read_hit;
    rev_data_entry <= rev_read_entry;
    rev_return_way <= rev_data_way;
    rev_return_hit <= rev_data_hit;
    rev_return_entry <= rev_data_entry;
    rev_result_entry <= rev_return_hit ? rev_return_entry : slice_entry_data[rev_return_way];
  end

  // table reads
  assign table_accept = table_read_valid && table_read_ready;
  assign table_return = table_busy && slice_read_entry_valid[table_way] && slice_read_entry_table[table_way];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_read_ready <= 1'b0;
      table_busy <= 1'b0;
      table_command <= 8'd0;
      table_read_done <= 1'b0;
    end else begin
      table_read_ready <= table_busy ? table_return : !table_accept;
      if (table_accept) begin
        table_busy <= 1'b1;
      end else if (table_return) begin
        table_busy <= 1'b0;
      end
      table_command <= table_accept ? (8'd1 << table_read_index[9:7]) : 8'd0;
      table_read_done <= table_return;
    end
  end

  always_ff @(posedge clk) begin
    if (table_accept) begin
      table_way <= table_read_index[9:7];
      table_set <= table_read_index[6:0];
      table_snapshot_hit <= table_pending_hit;
      table_snapshot_entry <= table_pending_entry;
    end
    if (table_return) begin
      table_read_entry <= table_snapshot_hit ? table_snapshot_entry : slice_entry_data[table_way];
    end
  end

  // fragment words return in request order
  assign order_bank = order_queue[order_head];
  assign order_pop = (order_count != 0) && slice_fragment_available[order_bank];
  assign fragment_pop = order_pop ? (8'd1 << order_bank) : 8'd0;

  always_ff @(posedge clk) begin
    if (frag_read_valid) begin
      order_queue[order_tail] <= frag_read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      return_select <= 8'd0;
      frag_read_data_valid <= 1'b0;
    end else begin
      if (frag_read_valid) begin
        order_tail <= order_tail + 1'b1;
      end
      if (order_pop) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + (ORDER_POINTER+1)'(frag_read_valid) - (ORDER_POINTER+1)'(order_pop);
      return_select <= fragment_pop;
      frag_read_data_valid <= (return_select != 8'd0);
    end
  end

  // the taken word arrives from its slice one cycle after the pop
  always_comb begin
    return_word = 64'd0;
    for (int b = 0; b < 8; b++) begin
      return_word = return_word | (slice_fragment_data[b] & {64{return_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (return_select != 8'd0) begin
      frag_read_data <= return_word;
    end
  end

  // table clear, every slice writing one address a cycle. clear_busy falls
  // after 128 cycles only if every slice that is still clearing writes its
  // last word in the 128th, and otherwise stays high until they do
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_busy <= 1'b0;
      clear_count <= 7'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_count <= 7'd0;
    end else if (clear_busy) begin
      if (clear_count != 7'd127) begin
        clear_count <= clear_count + 7'd1;
      end else if ((slice_clear_active & ~slice_clear_last) == 8'd0) begin
        clear_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle <= 1'b0;
    end else begin
      idle <= !fwd_valid && !lookup_valid && !compare_valid && pending_empty
           && !rev_accept && !rev_hold && (rev_command == 8'd0) && !rev_read_valid && !rev_data_valid && !rev_return_valid
           && !table_accept && !table_busy
           && !frag_write_valid && !frag_read_valid && (order_count == 0) && (return_select == 8'd0) && (slice_queues_empty == 8'hff)
           && !clear_start && (slice_clear_active == 8'd0);
    end
  end

  // preconditions
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(fwd_valid && (lookup_valid || compare_valid || fwd_result_valid)));
      assert (!(fwd_valid && (clear_busy || clear_start)));
      assert (!(clear_start && !pending_empty));
      assert (!(frag_read_valid && (order_count == (ORDER_POINTER+1)'(ORDER_DEPTH))));
      assert (!(rev_return_valid && !slice_read_entry_valid[rev_return_way]));
      assert (!((slice_clear_active != 8'd0) && !clear_busy));
    end
  end

endmodule
