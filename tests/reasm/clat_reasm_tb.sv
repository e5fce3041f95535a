module clat_reasm_tb;

  localparam int REASSEMBLY_CONTEXTS = 16;
  localparam int BLOCKS = 64;
  localparam logic [15:0] PortBase = 16'hC000;
  localparam logic [1:0] CodeUdp = 2'd2;

  logic clk = 1'b0;
  logic core_reset = 1'b1;

  always #5 clk = ~clk;

  logic        desc_valid = 1'b0;
  logic [31:0] desc_source = '0;
  logic [31:0] desc_ident = '0;
  logic [7:0]  desc_first_word = '0;
  logic [11:0] desc_end = '0;
  logic        desc_more = 1'b0;
  logic        desc_oversize = 1'b0;
  logic        desc_pop;
  logic        stream_valid = 1'b0;
  logic [63:0] stream_data = '0;
  logic        stream_last = 1'b0;
  logic        stream_ready;
  logic        clear_start = 1'b0;
  logic        clear_busy;
  logic        table_idle;
  logic        reasm_idle;

  logic        frag_write_valid;
  logic [5:0]  frag_write_block;
  logic [3:0]  frag_write_word;
  logic [63:0] frag_write_data;
  logic [7:0]  frag_write_ready;
  logic        frag_read_valid;
  logic [5:0]  frag_read_block;
  logic [3:0]  frag_read_word;
  logic [7:0]  frag_read_ready;
  logic        frag_read_data_valid;
  logic [63:0] frag_read_data;

  logic        lookup_request;
  logic [9:0]  lookup_index;
  logic        readout_valid;
  logic [1:0]  readout_code;
  logic [7:0]  readout_tc;
  logic [7:0]  readout_hop;
  logic [31:0] readout_source;
  logic [15:0] readout_length;
  logic [15:0] readout_port;
  logic [15:0] readout_checksum;
  logic        readout_reply;
  logic        readout_stream_valid;
  logic [63:0] readout_stream_data;
  logic        readout_stream_last;

  logic        fwd_result_valid;
  logic        fwd_result_hit;
  logic        fwd_result_evict;
  logic [9:0]  fwd_result_index;
  logic        rev_ready;
  logic        rev_result_valid;
  logic [50:0] rev_result_entry;
  logic        table_read_ready;
  logic        table_read_done;
  logic [50:0] table_read_entry;
  logic [7:0]  bist_fail;

  typedef enum int {
    Fragment,
    Done,
    Duplicate,
    Overlap,
    NoContext,
    NoBlock,
    Oversize,
    Timeout,
    Malformed,
    Protocol,
    Port,
    EventKinds
  } event_t;

  logic [EventKinds-1:0] events;

  clat_reasm #(
    .CONTEXTS (REASSEMBLY_CONTEXTS)
  ) u_reasm (
    .clk                  (clk),
    .core_reset           (core_reset),
    .cfg_port_base        (PortBase),
    .cfg_reasm_tick       (32'hFFFF_FFFF),
    .cfg_reasm_limit      (8'hFF),
    .flush_contexts       (1'b0),
    .desc_valid           (desc_valid),
    .desc_fragment        (1'b1),
    .desc_error           (1'b0),
    .desc_code            (CodeUdp),
    .desc_tc              (8'h20),
    .desc_hop             (8'd61),
    .desc_source          (desc_source),
    .desc_ident           (desc_ident),
    .desc_first_word      (desc_first_word),
    .desc_end             (desc_end),
    .desc_more            (desc_more),
    .desc_oversize        (desc_oversize),
    .desc_pop             (desc_pop),
    .stream_valid         (stream_valid),
    .stream_data          (stream_data),
    .stream_last          (stream_last),
    .stream_error         (1'b0),
    .stream_ready         (stream_ready),
    .frag_write_valid     (frag_write_valid),
    .frag_write_block     (frag_write_block),
    .frag_write_word      (frag_write_word),
    .frag_write_data      (frag_write_data),
    .frag_write_ready     (frag_write_ready),
    .frag_read_valid      (frag_read_valid),
    .frag_read_block      (frag_read_block),
    .frag_read_word       (frag_read_word),
    .frag_read_ready      (frag_read_ready),
    .frag_read_data_valid (frag_read_data_valid),
    .frag_read_data       (frag_read_data),
    .lookup_request       (lookup_request),
    .lookup_index         (lookup_index),
    .lookup_grant         (lookup_request),
    .readout_valid        (readout_valid),
    .readout_code         (readout_code),
    .readout_tc           (readout_tc),
    .readout_hop          (readout_hop),
    .readout_source       (readout_source),
    .readout_length       (readout_length),
    .readout_port         (readout_port),
    .readout_checksum     (readout_checksum),
    .readout_reply        (readout_reply),
    .readout_take         (readout_valid),
    .readout_stream_valid (readout_stream_valid),
    .readout_stream_data  (readout_stream_data),
    .readout_stream_last  (readout_stream_last),
    .readout_stream_ready (1'b1),
    .ev_fragment          (events[Fragment]),
    .ev_done              (events[Done]),
    .ev_duplicate         (events[Duplicate]),
    .ev_overlap           (events[Overlap]),
    .ev_no_context        (events[NoContext]),
    .ev_no_block          (events[NoBlock]),
    .ev_oversize          (events[Oversize]),
    .ev_timeout           (events[Timeout]),
    .ev_malformed         (events[Malformed]),
    .ev_protocol          (events[Protocol]),
    .ev_port              (events[Port]),
    .idle                 (reasm_idle)
  );

  clat_nat_table u_table (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (1'b0),
    .fwd_valid            (1'b0),
    .fwd_set              (7'd0),
    .fwd_key              (50'd0),
    .fwd_result_valid     (fwd_result_valid),
    .fwd_result_hit       (fwd_result_hit),
    .fwd_result_evict     (fwd_result_evict),
    .fwd_result_index     (fwd_result_index),
    .rev_valid            (1'b0),
    .rev_index            (10'd0),
    .rev_ready            (rev_ready),
    .rev_result_valid     (rev_result_valid),
    .rev_result_entry     (rev_result_entry),
    .frag_write_valid     (frag_write_valid),
    .frag_write_block     (frag_write_block),
    .frag_write_word      (frag_write_word),
    .frag_write_data      (frag_write_data),
    .frag_write_ready     (frag_write_ready),
    .frag_read_valid      (frag_read_valid),
    .frag_read_block      (frag_read_block),
    .frag_read_word       (frag_read_word),
    .frag_read_ready      (frag_read_ready),
    .frag_read_data_valid (frag_read_data_valid),
    .frag_read_data       (frag_read_data),
    .table_read_valid     (1'b0),
    .table_read_index     (10'd0),
    .table_read_ready     (table_read_ready),
    .table_read_done      (table_read_done),
    .table_read_entry     (table_read_entry),
    .clear_start          (clear_start),
    .clear_busy           (clear_busy),
    .idle                 (table_idle),
    .bist_mode            (1'b0),
    .bist_access          (1'b0),
    .bist_write           (1'b0),
    .bist_address         (8'd0),
    .bist_data            (1'b0),
    .bist_compare         (1'b0),
    .bist_clear           (1'b0),
    .bist_fail            (bist_fail)
  );

  string  case_name = "reset";
  longint cycle = 0;
  string  event_names [EventKinds] = '{"fragment", "done", "duplicate", "overlap", "no_context", "no_block",
                                       "oversize", "timeout", "malformed", "protocol", "port"};
  int     event_count [EventKinds];
  int     count_before [EventKinds];

  typedef struct packed {
    logic [1:0]  code;
    logic [31:0] source;
    logic [15:0] length;
    logic [15:0] port;
  } readout_t;

  readout_t    readout_log [$];
  logic [63:0] readout_words [$];

  task automatic fail(string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", case_name, reason, cycle);
    $fatal(1);
  endtask

  // watchdog
  initial begin
    repeat (30000) @(posedge clk);
    fail("watchdog expired");
  end

  // events, one outcome for each fragment
  always begin
    @(posedge clk);
    #1;
    cycle++;
    if (!core_reset) begin
      for (int i = 0; i < EventKinds; i++) begin
        if (events[i]) event_count[i]++;
      end
      if ($countones(events[Oversize:Duplicate]) > 1 || (events[Fragment] && events[Oversize:Duplicate] != '0)) begin
        fail($sformatf("events %b in one cycle", events));
      end
    end
  end

  // read-out transfers, sampled after the drivers have settled
  always begin
    @(posedge clk);
    #3;
    if (!core_reset) begin
      if (readout_valid) readout_log.push_back({readout_code, readout_source, readout_length, readout_port});
      if (readout_stream_valid) begin
        readout_words.push_back(readout_stream_data);
        if (readout_stream_last != (readout_words.size() % 16 == 0)) fail("read-out tlast out of place");
      end
    end
  end

  task automatic tick();
    @(posedge clk);
    #2;
  endtask

  // byte 0 of a word is bits 7:0
  function automatic logic [63:0] wire_order(logic [63:0] bytes);
    for (int i = 0; i < 8; i++) begin
      wire_order[8*i +: 8] = bytes[63-8*i -: 8];
    end
  endfunction

  // word 0 is a udp header, and a version other than 0 marks a resent copy
  function automatic logic [63:0] word_of(int datagram, int index, int version);
    if (index == 0) begin
      return wire_order({16'h1000 + 16'(datagram), PortBase + 16'(datagram), 16'd128, 8'(version + 1), 8'(datagram)});
    end
    return {8'(version), 8'(datagram), 16'(index), 32'h5A00_0000 + 32'(datagram * 256 + index)};
  endfunction

  function automatic logic [31:0] source_of(int datagram);
    return 32'hC633_6400 + 32'(datagram);
  endfunction

  function automatic int free_blocks();
    return BLOCKS - $countones(u_reasm.u_pool.block_valid);
  endfunction

  function automatic int open_contexts();
    return $countones(u_reasm.context_valid);
  endfunction

  // descriptor and data words offered together, as the beat buffer does
  task automatic fragment(int datagram, int first, int words, bit more, int version);
    int  sent = 0;
    int  quiet = 0;
    int  end_byte = 8 * (first + words);
    bit  take_descriptor;
    bit  take_word;

    count_before = event_count;
    desc_valid = 1'b1;
    desc_source = source_of(datagram);
    desc_ident = 32'h0001_0000 + 32'(datagram);
    desc_first_word = 8'(first);
    desc_end = 12'(end_byte);
    desc_more = more;
    desc_oversize = end_byte > 2048;
    stream_valid = 1'b1;
    stream_data = word_of(datagram, first, version);
    stream_last = words == 1;

    for (int i = 0; desc_valid || stream_valid; i++) begin
      if (i == 1000) fail("fragment not taken");
      #1;
      take_descriptor = desc_valid && desc_pop;
      take_word = stream_valid && stream_ready;
      tick();
      if (take_descriptor) desc_valid = 1'b0;
      if (take_word) begin
        sent++;
        stream_valid = sent < words;
        stream_data = word_of(datagram, first + sent, version);
        stream_last = sent == words - 1;
      end
    end

    for (int i = 0; quiet < 4; i++) begin
      if (i == 2000) fail("reassembly did not settle");
      tick();
      quiet = (reasm_idle && table_idle) ? quiet + 1 : 0;
    end
  endtask

  task automatic expect_outcome(event_t outcome, bit done = 1'b0);
    string counts = "";
    string wanted = event_names[outcome];
    bit    wrong = 1'b0;

    if (done) wanted = {wanted, " and done"};

    for (int i = 0; i < EventKinds; i++) begin
      int delta = event_count[i] - count_before[i];
      int expected = (i == int'(outcome) || (i == int'(Done) && done)) ? 1 : 0;
      if (delta != expected) wrong = 1'b1;
      if (delta != 0) counts = {counts, $sformatf(" %s %0d", event_names[i], delta)};
    end
    if (wrong) fail($sformatf("expected %s, counted%s", wanted, counts));
  endtask

  task automatic expect_pool(int free, int contexts);
    if (free_blocks() != free || open_contexts() != contexts) begin
      fail($sformatf("%0d free blocks and %0d open contexts, expected %0d and %0d",
                     free_blocks(), open_contexts(), free, contexts));
    end
  endtask

  task automatic start_case(string name);
    case_name = name;
    $display("CASE %s", name);
  endtask

  // 12 datagrams of 4 blocks and 3 of 5 leave one block of the 64
  task automatic case_fill();
    int taken = 0;

    start_case("fill");
    for (int datagram = 0; datagram < 15; datagram++) begin
      int blocks = (datagram < 12) ? 4 : 5;
      fragment(datagram, 0, 16 * blocks, 1'b1, 0);
      expect_outcome(Fragment);
      taken += blocks;
      expect_pool(BLOCKS - taken, datagram + 1);
    end
    $display("  15 datagrams hold %0d blocks", taken);
  endtask

  // the last block goes to a new datagram, then a fragment over received words and words past that block
  task automatic case_overlap(string name, int datagram, int first, int words);
    start_case(name);
    fragment(datagram, 0, 16, 1'b1, 0);
    expect_outcome(Fragment);
    expect_pool(0, 16);

    fragment(datagram, first, words, 1'b1, 1);
    expect_outcome(Overlap);
    expect_pool(1, 15);
    if (u_reasm.context_valid[u_reasm.writer_context]) fail("context of the overlapping datagram still open");
  endtask

  task automatic case_duplicate_then_no_block();
    int datagram = 23;

    start_case("duplicate_full_pool");
    fragment(datagram, 0, 16, 1'b1, 0);
    expect_outcome(Fragment);
    expect_pool(0, 16);
    fragment(datagram, 0, 16, 1'b1, 1);
    expect_outcome(Duplicate);
    expect_pool(0, 16);

    // a second copy is still a duplicate, so the context and its mask were kept
    fragment(datagram, 0, 16, 1'b1, 2);
    expect_outcome(Duplicate);
    expect_pool(0, 16);

    start_case("no_block_full_pool");
    fragment(datagram, 16, 8, 1'b1, 0);
    expect_outcome(NoBlock);
    expect_pool(1, 15);
  endtask

  // a kept datagram completes with the words first written, not the duplicate's
  task automatic case_duplicate_then_complete();
    int       datagram = 24;
    readout_t expected;

    start_case("duplicate_then_complete");
    fragment(datagram, 0, 8, 1'b1, 0);
    expect_outcome(Fragment);
    expect_pool(0, 16);
    fragment(datagram, 0, 8, 1'b1, 1);
    expect_outcome(Duplicate);
    expect_pool(0, 16);
    fragment(datagram, 8, 8, 1'b0, 0);
    expect_outcome(Fragment, 1'b1);
    expect_pool(1, 15);

    expected = {CodeUdp, source_of(datagram), 16'd128, PortBase + 16'(datagram)};
    if (readout_log.size() != 1) fail($sformatf("%0d read-out descriptors", readout_log.size()));
    if (readout_log[0] !== expected) fail($sformatf("read-out descriptor %h, expected %h", readout_log[0], expected));
    if (readout_words.size() != 16) fail($sformatf("%0d words read out", readout_words.size()));
    for (int i = 0; i < 16; i++) begin
      if (readout_words[i] !== word_of(datagram, i, 0)) begin
        fail($sformatf("word %0d read out %h, written %h", i, readout_words[i], word_of(datagram, i, 0)));
      end
    end
  endtask

  initial begin
    repeat (4) tick();
    core_reset = 1'b0;
    repeat (2) tick();

    clear_start = 1'b1;
    tick();
    clear_start = 1'b0;
    while (clear_busy) tick();
    repeat (4) tick();

    case_fill();
    case_overlap("overlap_words_15_16", 20, 15, 2);
    case_overlap("overlap_words_0_16", 21, 0, 17);
    case_overlap("overlap_words_0_31", 22, 0, 32);
    case_duplicate_then_no_block();
    case_duplicate_then_complete();

    case_name = "end";
    if (readout_log.size() != 1) fail("read-out of a datagram that never completed");
    if (bist_fail !== 8'd0) fail("bist_fail set");
    $display("BENCH PASS");
    $finish;
  end

endmodule
