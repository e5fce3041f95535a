module clat_nat_table_tb;

  logic clk = 1'b0;
  logic core_reset = 1'b1;

  always #5 clk = ~clk;

  logic        fwd_valid = 1'b0;
  logic [6:0]  fwd_set = '0;
  logic [49:0] fwd_key = '0;
  logic        fwd_result_valid;
  logic        fwd_result_hit;
  logic        fwd_result_evict;
  logic [9:0]  fwd_result_index;
  logic        rev_valid = 1'b0;
  logic [9:0]  rev_index = '0;
  logic        rev_ready;
  logic        rev_result_valid;
  logic [50:0] rev_result_entry;
  logic        frag_write_valid = 1'b0;
  logic [5:0]  frag_write_block = '0;
  logic [3:0]  frag_write_word = '0;
  logic [63:0] frag_write_data = '0;
  logic [7:0]  frag_write_ready;
  logic        frag_read_valid = 1'b0;
  logic [5:0]  frag_read_block = '0;
  logic [3:0]  frag_read_word = '0;
  logic [7:0]  frag_read_ready;
  logic        frag_read_data_valid;
  logic [63:0] frag_read_data;
  logic        table_read_ready;
  logic        table_read_done;
  logic [50:0] table_read_entry;
  logic        clear_start = 1'b0;
  logic        clear_busy;
  logic        idle;
  logic [7:0]  bist_fail;

  clat_nat_table dut (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (1'b0),
    .fwd_valid            (fwd_valid),
    .fwd_set              (fwd_set),
    .fwd_key              (fwd_key),
    .fwd_result_valid     (fwd_result_valid),
    .fwd_result_hit       (fwd_result_hit),
    .fwd_result_evict     (fwd_result_evict),
    .fwd_result_index     (fwd_result_index),
    .rev_valid            (rev_valid),
    .rev_index            (rev_index),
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
    .idle                 (idle),
    .bist_mode            (1'b0),
    .bist_access          (1'b0),
    .bist_write           (1'b0),
    .bist_address         (8'd0),
    .bist_data            (1'b0),
    .bist_compare         (1'b0),
    .bist_clear           (1'b0),
    .bist_fail            (bist_fail)
  );

  typedef struct packed {
    logic       hit;
    logic       evict;
    logic [9:0] index;
  } forward_result_t;

  string  case_name = "reset";
  longint cycle = 0;

  task automatic fail(string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", case_name, reason, cycle);
    $fatal(1);
  endtask

  // watchdog
  initial begin
    repeat (20000) @(posedge clk);
    fail("watchdog expired");
  end

  // reference table and fragment memory
  logic [50:0] model_table [1024];
  logic [2:0]  model_pointer [128];
  logic [63:0] model_fragment [8][128];

  logic [6:0]      forward_set_queue [$];
  logic [49:0]     forward_key_queue [$];
  longint          forward_cycle_queue [$];
  logic [50:0]     reverse_expected [$];
  longint          reverse_cycle_queue [$];
  logic [63:0]     fragment_expected [$];
  forward_result_t forward_log [$];
  logic [50:0]     reverse_log [$];
  logic [63:0]     fragment_log [$];

  function automatic logic [49:0] flow(int n);
    return {2'(n % 3), 32'hC0A8_0000 + 32'(n * 7919), 16'(2000 + n)};
  endfunction

  function automatic logic [50:0] entry_of(logic [49:0] key);
    return {1'b1, key[49:48], key[15:0], key[47:16]};
  endfunction

  // results, checked against the reference as they arrive
  task automatic check_forward();
    logic [6:0]      set;
    logic [49:0]     key;
    longint          request_cycle;
    forward_result_t expected;
    logic            full;
    logic [2:0]      victim;

    set = forward_set_queue.pop_front();
    key = forward_key_queue.pop_front();
    request_cycle = forward_cycle_queue.pop_front();
    if (cycle - request_cycle != 3) begin
      fail($sformatf("forward result %0d cycles after its request", cycle - request_cycle));
    end

    expected = '0;
    full = 1'b1;
    victim = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (model_table[{3'(w), set}] == entry_of(key)) begin
        expected.hit = 1'b1;
        expected.index = {3'(w), set};
      end
      if (!model_table[{3'(w), set}][50]) begin
        full = 1'b0;
        victim = 3'(w);
      end
    end
    if (!expected.hit) begin
      if (full) begin
        victim = model_pointer[set];
        model_pointer[set] = victim + 3'd1;
      end
      expected.evict = full;
      expected.index = {victim, set};
      model_table[expected.index] = entry_of(key);
    end

    if ({fwd_result_hit, fwd_result_evict, fwd_result_index} !== expected) begin
      fail($sformatf("forward set %0d: hit %b evict %b index %0d, reference hit %b evict %b index %0d",
                     set, fwd_result_hit, fwd_result_evict, fwd_result_index,
                     expected.hit, expected.evict, expected.index));
    end
    forward_log.push_back({fwd_result_hit, fwd_result_evict, fwd_result_index});
  endtask

  always begin
    @(posedge clk);
    #1;
    cycle++;
    if (!core_reset) begin
      if (fwd_result_valid) begin
        if (forward_set_queue.size() == 0) fail("forward result without a request");
        check_forward();
      end

      if (rev_result_valid) begin
        longint latency;
        logic [50:0] expected;
        if (reverse_expected.size() == 0) fail("reverse result without a request");
        expected = reverse_expected.pop_front();
        latency = cycle - reverse_cycle_queue.pop_front();
        if (latency < 4 || latency > 8) fail($sformatf("reverse result %0d cycles after its request", latency));
        if (rev_result_entry !== expected) begin
          fail($sformatf("reverse entry %h, reference %h", rev_result_entry, expected));
        end
        reverse_log.push_back(rev_result_entry);
      end

      if (frag_read_data_valid) begin
        logic [63:0] expected;
        if (fragment_expected.size() == 0) fail("fragment data without a request");
        expected = fragment_expected.pop_front();
        if (frag_read_data !== expected) fail($sformatf("fragment data %h, last write %h", frag_read_data, expected));
        fragment_log.push_back(frag_read_data);
      end
    end
  end

  // requests taken, sampled after the drivers have settled
  always begin
    @(posedge clk);
    #3;
    if (!core_reset) begin
      if (fwd_valid) begin
        forward_set_queue.push_back(fwd_set);
        forward_key_queue.push_back(fwd_key);
        forward_cycle_queue.push_back(cycle);
      end

      if (rev_valid && rev_ready) begin
        reverse_expected.push_back(model_table[rev_index]);
        reverse_cycle_queue.push_back(cycle);
      end

      if (frag_write_valid) begin
        if (!frag_write_ready[frag_write_word[2:0]]) fail("fragment write while its ready bit is low");
        model_fragment[frag_write_word[2:0]][{frag_write_block, frag_write_word[3]}] = frag_write_data;
      end

      if (frag_read_valid) begin
        if (!frag_read_ready[frag_read_word[2:0]]) fail("fragment read while its ready bit is low");
        fragment_expected.push_back(model_fragment[frag_read_word[2:0]][{frag_read_block, frag_read_word[3]}]);
      end
    end
  end

  // drivers
  task automatic tick();
    @(posedge clk);
    #2;
    fwd_valid = 1'b0;
    rev_valid = 1'b0;
    frag_write_valid = 1'b0;
    frag_read_valid = 1'b0;
    clear_start = 1'b0;
  endtask

  task automatic at(longint target);
    if (cycle > target) fail($sformatf("cycle %0d already passed", target));
    while (cycle < target) tick();
  endtask

  task automatic forward(logic [6:0] set, logic [49:0] key);
    fwd_valid = 1'b1;
    fwd_set = set;
    fwd_key = key;
  endtask

  task automatic reverse(logic [9:0] index);
    if (!rev_ready) fail($sformatf("rev_ready low for a reverse lookup of %0d", index));
    rev_valid = 1'b1;
    rev_index = index;
  endtask

  task automatic write_word(logic [5:0] block, logic [3:0] word, logic [63:0] data);
    frag_write_valid = 1'b1;
    frag_write_block = block;
    frag_write_word = word;
    frag_write_data = data;
  endtask

  task automatic read_word(logic [5:0] block, logic [3:0] word);
    frag_read_valid = 1'b1;
    frag_read_block = block;
    frag_read_word = word;
  endtask

  task automatic drain();
    int quiet = 0;
    for (int i = 0; (i < 300) && (quiet < 3); i++) begin
      tick();
      if (idle && (forward_set_queue.size() == 0) && (reverse_expected.size() == 0) && (fragment_expected.size() == 0)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 3) fail("table did not drain");
  endtask

  task automatic start_case(string name);
    case_name = name;
    $display("CASE %s", name);
    forward_log.delete();
    reverse_log.delete();
    fragment_log.delete();
  endtask

  task automatic expect_forward(logic hit, logic evict, logic [9:0] index);
    forward_result_t result;
    if (forward_log.size() == 0) fail("forward result missing");
    result = forward_log.pop_front();
    if (result !== {hit, evict, index}) begin
      fail($sformatf("forward hit %b evict %b index %0d, expected hit %b evict %b index %0d",
                     result.hit, result.evict, result.index, hit, evict, index));
    end
  endtask

  task automatic expect_reverse(logic [50:0] entry);
    logic [50:0] result;
    if (reverse_log.size() == 0) fail("reverse result missing");
    result = reverse_log.pop_front();
    if (result !== entry) fail($sformatf("reverse entry %h, expected %h", result, entry));
  endtask

  task automatic clear_table();
    int busy_cycles = 0;
    clear_start = 1'b1;
    for (int s = 0; s < 128; s++) model_pointer[s] = 3'd0;
    for (int i = 0; i < 1024; i++) model_table[i] = '0;
    tick();
    while (clear_busy) begin
      busy_cycles++;
      tick();
    end
    if (busy_cycles != 128) fail($sformatf("clear busy for %0d cycles", busy_cycles));
    drain();
  endtask

  task automatic case_pending_two();
    logic [6:0]  set = 7'd5;
    logic [49:0] key_a = flow(1);
    logic [49:0] key_b = flow(2);
    logic [9:0]  index_a = {3'd0, set};
    logic [9:0]  index_b = {3'd1, set};
    longint      start;

    start_case("pending_two");

    // cycle t is A's fwd_valid, and every offset fits the rtl as it stands
    start = cycle;
    forward(set, key_a);
    at(start + 3);
    reverse(index_a);
    at(start + 4);
    forward(set, key_b);
    at(start + 8);
    forward(set, key_a);
    at(start + 12);
    forward(set, key_b);
    at(start + 16);
    reverse(index_a);
    at(start + 18);
    reverse(index_b);
    drain();

    expect_forward(1'b0, 1'b0, index_a);
    expect_forward(1'b0, 1'b0, index_b);
    expect_forward(1'b1, 1'b0, index_a);
    expect_forward(1'b1, 1'b0, index_b);
    expect_reverse(entry_of(key_a));
    expect_reverse(entry_of(key_a));
    expect_reverse(entry_of(key_b));
  endtask

  // the separate runs of each offset share one simulation, each on a set of its own,
  // so no run sees the state of another and no reset is needed between them
  task automatic case_reverse_at_insert();
    start_case("reverse_at_insert");
    for (int evict = 0; evict < 2; evict++) begin
      for (int offset = 1; offset <= 4; offset++) begin
        logic [6:0]  set = 7'(16 + 8 * evict + offset);
        int          base = 100 + 20 * (4 * evict + offset);
        int          fill = (evict != 0) ? 9 : 2;
        logic [2:0]  way = (evict != 0) ? 3'd1 : 3'd2;
        logic [50:0] previous = (evict != 0) ? entry_of(flow(base + 1)) : '0;
        logic [49:0] key_a = flow(base + 10);
        longint      start;

        // ways 0 and 1 valid, or a full set whose victim pointer stands at way 1
        for (int n = 0; n < fill; n++) begin
          forward(set, flow(base + n));
          repeat (4) tick();
        end
        drain();
        forward_log.delete();

        start = cycle;
        forward(set, key_a);
        at(start + longint'(offset));
        reverse({way, set});
        drain();

        expect_forward(1'b0, evict != 0, {way, set});
        expect_reverse((offset <= 2) ? previous : entry_of(key_a));
      end
    end
  endtask

  task automatic case_write_ready_credit();
    logic [63:0] written [128];
    int          words = 0;
    int          full_cycles = 0;

    start_case("write_ready_credit");

    // lookups and inserts on bank 0 with every fourth cycle left for fragment writes
    for (int period = 0; full_cycles < 24; period++) begin
      if (period == 40) fail("write queue of bank 0 never full");
      for (int phase = 0; phase < 4; phase++) begin
        if (phase == 0) forward(7'(64 + period), flow(1000 + period));
        if ((phase == 1) && (period > 0)) reverse({3'd0, 7'(64 + period - 1)});
        if (frag_write_ready[0]) begin
          written[words] = {32'hA5A5_0000 + 32'(words), ~32'(words)};
          write_word(6'(words / 2), {1'(words % 2), 3'd0}, written[words]);
          words++;
        end else begin
          full_cycles++;
        end
        tick();
      end
    end
    drain();

    for (int i = 0; i < words; ) begin
      if (frag_read_ready[0]) begin
        read_word(6'(i / 2), {1'(i % 2), 3'd0});
        i++;
      end
      tick();
    end
    drain();

    if (fragment_log.size() != words) fail($sformatf("%0d of %0d words read back", fragment_log.size(), words));
    for (int i = 0; i < words; i++) begin
      if (fragment_log[i] !== written[i]) fail($sformatf("word %0d read back %h, written %h", i, fragment_log[i], written[i]));
    end
    $display("  %0d words, ready low in %0d cycles", words, full_cycles);
  endtask

  task automatic case_free_after_read_data();
    int          free_blocks [$];
    int          block_a;
    int          block_b;
    int          word_count = 9;
    logic [63:0] words_a [9];
    logic [63:0] words_b [9];
    int          filler = 0;
    int          reads_a = 0;
    int          writes_b = 0;
    int          reads_b = 0;
    bit          owner_b = 1'b0;
    longint      read_start;
    longint      last_data_a = -1;
    longint      first_write_b = -1;

    start_case("free_after_read_data");

    // one free block, every other one belongs to other datagrams
    free_blocks = '{50};
    block_a = free_blocks.pop_front();
    for (int i = 0; i < word_count; i++) begin
      words_a[i] = {32'hAAAA_0000 + 32'(i), 32'h0A0A_0000 + 32'(i)};
      words_b[i] = {32'hBBBB_0000 + 32'(i), 32'h0B0B_0000 + 32'(i)};
    end

    // datagram A written and complete
    for (int i = 0; i < word_count; ) begin
      if (frag_write_ready[i % 8]) begin
        write_word(6'(block_a), 4'(i), words_a[i]);
        i++;
      end
      tick();
    end
    drain();

    // datagram A is nine words, so its last read (word 8 in bank 0) is requested at
    // once and waits with word 0 behind the bank 0 writes of other datagrams
    // the pool frees A's block in the cycle of its last read data and B takes it one
    // cycle later, as a registered free list would
    read_start = cycle;
    for (int step = 0; reads_b < word_count; step++) begin
      if (step == 400) fail("datagram B did not complete");

      if (frag_read_data_valid && (fragment_log.size() == word_count) && (last_data_a < 0)) begin
        last_data_a = cycle;
        free_blocks.push_back(block_a);
      end else if (!owner_b && (free_blocks.size() != 0)) begin
        block_b = free_blocks.pop_front();
        owner_b = 1'b1;
      end

      if ((cycle < read_start + 30) && frag_write_ready[0]) begin
        write_word(6'(filler % 8), {1'(filler / 8), 3'd0}, {32'hF111_0000 + 32'(filler), 32'(cycle)});
        filler++;
      end else if (owner_b && (writes_b < word_count) && frag_write_ready[writes_b % 8]) begin
        if (first_write_b < 0) first_write_b = cycle;
        write_word(6'(block_b), 4'(writes_b), words_b[writes_b]);
        writes_b++;
      end

      if ((reads_a < word_count) && frag_read_ready[reads_a % 8]) begin
        read_word(6'(block_a), 4'(reads_a));
        reads_a++;
      end else if ((writes_b == word_count) && (cycle > first_write_b) && frag_read_ready[reads_b % 8]) begin
        read_word(6'(block_b), 4'(reads_b));
        reads_b++;
      end

      tick();
    end
    drain();

    if (last_data_a < 0) fail("last read data of A not seen");
    if (block_b != block_a) fail("B did not take the block of A");
    if (first_write_b <= last_data_a) fail($sformatf("B wrote in cycle %0d, A's last read data came in %0d", first_write_b, last_data_a));
    if (fragment_log.size() != 2 * word_count) fail($sformatf("%0d fragment words returned", fragment_log.size()));
    for (int i = 0; i < word_count; i++) begin
      if (fragment_log[i] !== words_a[i]) fail($sformatf("A word %0d read %h, written %h", i, fragment_log[i], words_a[i]));
      if (fragment_log[word_count + i] !== words_b[i]) fail($sformatf("B word %0d read %h, written %h", i, fragment_log[word_count + i], words_b[i]));
    end
    if (last_data_a - read_start < 30) fail($sformatf("A read out in %0d cycles, so its reads did not wait", last_data_a - read_start));
    $display("  A read out in %0d cycles, %0d writes of other datagrams, B first written %0d cycles after A's last data",
             last_data_a - read_start, filler, first_write_b - last_data_a);
  endtask

  initial begin
    repeat (4) tick();
    core_reset = 1'b0;
    repeat (2) tick();
    clear_table();

    case_pending_two();
    case_reverse_at_insert();
    case_write_ready_credit();
    case_free_after_read_data();

    case_name = "end";
    if (bist_fail !== 8'd0) fail("bist_fail set");
    $display("BENCH PASS");
    $finish;
  end

endmodule
