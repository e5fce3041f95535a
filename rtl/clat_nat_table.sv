module clat_nat_table (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        fwd_valid,
  input  logic [6:0]  fwd_set,
  input  logic [49:0] fwd_key,
  output logic        fwd_result_valid,
  output logic        fwd_result_hit,
  output logic        fwd_result_evict,
  output logic [9:0]  fwd_result_index,

  input  logic        rev_valid,
  input  logic [9:0]  rev_index,
  output logic        rev_ready,
  output logic        rev_result_valid,
  output logic [50:0] rev_result_entry,

  input  logic        frag_write_valid,
  input  logic [5:0]  frag_write_block,
  input  logic [3:0]  frag_write_word,
  input  logic [63:0] frag_write_data,
  output logic [7:0]  frag_write_ready,

  input  logic        frag_read_valid,
  input  logic [5:0]  frag_read_block,
  input  logic [3:0]  frag_read_word,
  output logic [7:0]  frag_read_ready,
  output logic        frag_read_data_valid,
  output logic [63:0] frag_read_data,

  input  logic        table_read_valid,
  input  logic [9:0]  table_read_index,
  output logic        table_read_ready,
  output logic        table_read_done,
  output logic [50:0] table_read_entry,

  input  logic        clear_start,
  output logic        clear_busy,
  output logic        idle,

  input  logic        bist_mode,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  localparam int WRITE_DEPTH = 2;
  localparam int READ_DEPTH = 2;
  localparam int PENDING_SLOTS = 4;

  logic [7:0]       slice_match;
  logic [7:0]       slice_valid;
  logic [7:0]       rev_command;
  logic [6:0]       rev_set;
  logic [7:0]       insert_command;
  logic [6:0]       insert_set;
  logic [50:0]      insert_entry;
  logic [7:0]       table_command;
  logic [6:0]       table_set;
  logic [7:0]       slice_clear_active;
  logic [7:0]       slice_clear_last;
  logic [7:0][50:0] slice_entry_data;
  logic [7:0][63:0] slice_fragment_data;
  logic [7:0]       slice_read_entry_valid;
  logic [7:0]       slice_read_entry_table;
  logic [7:0]       slice_fragment_available;
  logic [7:0]       fragment_pop;
  logic [7:0]       slice_queues_empty;

  // lookup core at the spine
  clat_lookup_core #(
    .READ_DEPTH    (READ_DEPTH),
    .PENDING_SLOTS (PENDING_SLOTS)
  ) u_core (
    .clk                      (clk),
    .core_reset               (core_reset),
    .fwd_valid                (fwd_valid),
    .fwd_set                  (fwd_set),
    .fwd_key                  (fwd_key),
    .fwd_result_valid         (fwd_result_valid),
    .fwd_result_hit           (fwd_result_hit),
    .fwd_result_evict         (fwd_result_evict),
    .fwd_result_index         (fwd_result_index),
    .slice_match              (slice_match),
    .slice_valid              (slice_valid),
    .rev_valid                (rev_valid),
    .rev_index                (rev_index),
    .rev_ready                (rev_ready),
    .rev_result_valid         (rev_result_valid),
    .rev_result_entry         (rev_result_entry),
    .table_read_valid         (table_read_valid),
    .table_read_index         (table_read_index),
    .table_read_ready         (table_read_ready),
    .table_read_done          (table_read_done),
    .table_read_entry         (table_read_entry),
    .frag_write_valid         (frag_write_valid),
    .frag_read_valid          (frag_read_valid),
    .frag_read_bank           (frag_read_word[2:0]),
    .frag_read_data_valid     (frag_read_data_valid),
    .frag_read_data           (frag_read_data),
    .clear_start              (clear_start),
    .clear_busy               (clear_busy),
    .idle                     (idle),
    .rev_command              (rev_command),
    .rev_set                  (rev_set),
    .insert_command           (insert_command),
    .insert_set               (insert_set),
    .insert_entry             (insert_entry),
    .table_command            (table_command),
    .table_set                (table_set),
    .slice_clear_active       (slice_clear_active),
    .slice_clear_last         (slice_clear_last),
    .slice_entry_data         (slice_entry_data),
    .slice_fragment_data      (slice_fragment_data),
    .slice_read_entry_valid   (slice_read_entry_valid),
    .slice_read_entry_table   (slice_read_entry_table),
    .slice_fragment_available (slice_fragment_available),
    .fragment_pop             (fragment_pop),
    .slice_queues_empty       (slice_queues_empty)
  );

  // one slice beside each bank
  for (genvar b = 0; b < 8; b++) begin : g_slice
    clat_bank_slice #(
      .BANK        (b),
      .WRITE_DEPTH (WRITE_DEPTH),
      .READ_DEPTH  (READ_DEPTH)
    ) u_slice (
      .clk                (clk),
      .core_reset         (core_reset),
      .scan_en            (scan_en),
      .fwd_valid          (fwd_valid),
      .fwd_set            (fwd_set),
      .fwd_key            (fwd_key),
      .match              (slice_match[b]),
      .valid              (slice_valid[b]),
      .rev_command        (rev_command[b]),
      .rev_set            (rev_set),
      .insert_command     (insert_command[b]),
      .insert_set         (insert_set),
      .insert_entry       (insert_entry),
      .table_command      (table_command[b]),
      .table_set          (table_set),
      .clear_start        (clear_start),
      .clear_active       (slice_clear_active[b]),
      .clear_last         (slice_clear_last[b]),
      .frag_write_valid   (frag_write_valid),
      .frag_write_block   (frag_write_block),
      .frag_write_word    (frag_write_word),
      .frag_write_data    (frag_write_data),
      .frag_write_ready   (frag_write_ready[b]),
      .frag_read_valid    (frag_read_valid),
      .frag_read_block    (frag_read_block),
      .frag_read_word     (frag_read_word),
      .frag_read_ready    (frag_read_ready[b]),
      .entry_data         (slice_entry_data[b]),
      .read_entry_valid   (slice_read_entry_valid[b]),
      .read_entry_table   (slice_read_entry_table[b]),
      .fragment_data      (slice_fragment_data[b]),
      .fragment_available (slice_fragment_available[b]),
      .fragment_pop       (fragment_pop[b]),
      .queues_empty       (slice_queues_empty[b]),
      .bist_mode          (bist_mode),
      .bist_access        (bist_access),
      .bist_write         (bist_write),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .bist_compare       (bist_compare),
      .bist_clear         (bist_clear),
      .bist_fail          (bist_fail[b])
    );
  end

endmodule
