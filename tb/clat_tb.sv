`timescale 1ns/1ps

module clat_tb;

  localparam int RECORDS = 1 << 18;
  localparam int PACKETS = 1 << 15;
  localparam int ITEMS = 1 << 16;
  localparam int SINK_BEATS = 1024;
  localparam int COUNTER_COUNT = 22;
  localparam int MAX_ERRORS = 8;
  localparam int AXI_TIMEOUT = 4000;
  localparam logic [31:0] MAGIC = 32'h434C_4154;

  // record types
  localparam logic [7:0] LAN_BEAT = 8'h01;
  localparam logic [7:0] WAN_BEAT = 8'h02;
  localparam logic [7:0] LAN_OUTCOME = 8'h10;
  localparam logic [7:0] LAN_OUTCOME_ALT = 8'h11;
  localparam logic [7:0] WAN_OUTCOME = 8'h12;
  localparam logic [7:0] WAN_OUTCOME_ALT = 8'h13;
  localparam logic [7:0] EXPECTED_BEAT = 8'h20;
  localparam logic [7:0] SCRIPT = 8'h30;
  localparam logic [7:0] CASE_NAME = 8'h31;
  localparam logic [7:0] HEADER = 8'hF0;
  localparam logic [7:0] END_RECORD = 8'hFF;

  // script operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_RELEASE = 8'h04;
  localparam logic [7:0] OP_SETTLE = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_SINK = 8'h07;
  localparam logic [7:0] OP_SOURCE = 8'h08;
  localparam logic [7:0] OP_ALT = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_CTL_RESET = 8'h0B;
  localparam logic [7:0] OP_BOTH_RESET = 8'h0C;
  localparam logic [7:0] OP_BIST_PIN = 8'h0D;
  localparam logic [7:0] OP_COUNTERS = 8'h0E;
  localparam logic [7:0] OP_COUNT = 8'h0F;
  localparam logic [7:0] OP_CLOSED = 8'h10;
  localparam logic [7:0] OP_MEASURE = 8'h11;
  localparam logic [7:0] OP_LATENCY = 8'h12;
  localparam logic [7:0] OP_READ_ASYNC = 8'h13;
  localparam logic [7:0] OP_WRITE_ASYNC = 8'h14;
  localparam logic [7:0] OP_AXI_SYNC = 8'h15;
  localparam logic [7:0] OP_PINS = 8'h16;
  localparam logic [7:0] OP_END = 8'h17;
  localparam logic [7:0] OP_TEST_MODE = 8'h18;
  localparam logic [7:0] OP_WAIT_PIN = 8'h19;

  // allowed responses
  localparam int ALLOW_OKAY = 1;
  localparam int ALLOW_SLVERR = 4;
  localparam int ALLOW_DECERR = 8;
  localparam int ALLOW_ABANDON = 16;
  localparam int DATA_ALWAYS = 32;

  localparam int SINK_READY = 0;
  localparam int SINK_STALLED = 1;

  typedef struct packed {
    logic [15:0] id;
    logic        optional;
    logic        loose;
    logic [31:0] in_cycle;
    logic [21:0] deliver;
    logic [21:0] skip;
  } pending_t;

  real period_ns;

  logic        clk;
  logic        rst_n;
  logic [63:0] lan_in_tdata;
  logic [7:0]  lan_in_tkeep;
  logic        lan_in_tlast;
  logic        lan_in_tvalid;
  logic        lan_in_tready;
  logic [63:0] lan_out_tdata;
  logic [7:0]  lan_out_tkeep;
  logic        lan_out_tlast;
  logic        lan_out_tvalid;
  logic        lan_out_tready;
  logic [63:0] wan_in_tdata;
  logic [7:0]  wan_in_tkeep;
  logic        wan_in_tlast;
  logic        wan_in_tvalid;
  logic        wan_in_tready;
  logic [63:0] wan_out_tdata;
  logic [7:0]  wan_out_tkeep;
  logic        wan_out_tlast;
  logic        wan_out_tvalid;
  logic        wan_out_tready;
  logic        ctl_clk;
  logic        ctl_rst_n;
  logic [11:0] ctl_awaddr;
  logic        ctl_awvalid;
  logic        ctl_awready;
  logic [31:0] ctl_wdata;
  logic [3:0]  ctl_wstrb;
  logic        ctl_wvalid;
  logic        ctl_wready;
  logic [1:0]  ctl_bresp;
  logic        ctl_bvalid;
  logic        ctl_bready;
  logic [11:0] ctl_araddr;
  logic        ctl_arvalid;
  logic        ctl_arready;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;
  logic        ctl_rvalid;
  logic        ctl_rready;
  logic        ctl_irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  clat dut (.*);

  // clocks
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // stimulus and expectations
  logic [127:0] records [RECORDS];
  string        test_name;
  longint       watchdog_cycles;
  int           script_records [$];
  int           packet_count [2];
  int           packet_first [2][PACKETS];
  int           packet_beats [2][PACKETS];
  int           packet_outcome [2][PACKETS];
  int           packet_alt [2][PACKETS];
  int           expected_count;
  int           expected_first [ITEMS];
  int           expected_beats [ITEMS];

  // expected outputs in flight, queued as indices into items, because an
  // array of queues indexed by a variable loses updates in Verilator 5.046
  pending_t     items [ITEMS];
  int           item_count;
  int           queue_wan [$];
  int           queue_lan [$];
  int           queue_reasm [$];
  longint       expect_count [COUNTER_COUNT];
  string        counter_names [COUNTER_COUNT];

  // stream state
  longint      cycle;
  bit          live;
  int          source_released [2];
  int          source_next [2];
  int          source_packet [2];
  int          source_beat [2];
  int          source_done [2];
  int          source_gap [2];
  int          source_rate [2];
  bit          source_busy [2];
  bit          source_on [2];
  bit          source_abandon [2];
  logic        source_valid [2];
  logic [63:0] source_data [2];
  logic        source_last [2];
  int          sink_mode [2];
  int          sink_rate [2];
  bit          sink_on [2];
  logic        sink_ready [2];
  logic [63:0] sink_data [2][SINK_BEATS];
  logic [7:0]  sink_keep [2][SINK_BEATS];
  int          sink_count [2];
  longint      sink_first_cycle [2];
  int          sink_packets [2];
  int          sink_reassembled;
  bit          sink_waiting [2];
  logic [72:0] sink_held [2];
  int          counter_checks;
  bit          closed;
  bit          alternative;
  int          core_low;
  int          core_high;
  bit          core_gated;
  int          ctl_low;
  int          ctl_high;
  bit          ctl_gated;

  // figures
  bit          measuring;
  longint      measure_left;
  longint      measure_cycles;
  longint      measure_up;
  longint      measure_down;
  bit          latency_on;
  longint      latency_worst [2];
  int          latency_count [2];
  int          access_probes = 0;
  longint      macro_accesses [10];
  longint      macro_seen [10];
  longint      window_accesses [10];
  longint      window_cycles;

  int          errors;
  string       first_error;
  string       current_step;
  int          axi_outstanding;

  assign lan_in_tvalid = source_valid[0];
  assign lan_in_tdata = source_data[0];
  assign lan_in_tlast = source_last[0];
  assign lan_in_tkeep = 8'hFF;
  assign wan_in_tvalid = source_valid[1];
  assign wan_in_tdata = source_data[1];
  assign wan_in_tlast = source_last[1];
  assign wan_in_tkeep = 8'hFF;
  assign wan_out_tready = sink_ready[0];
  assign lan_out_tready = sink_ready[1];

  // verdicts
  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic void error(string text);
    $display("ERROR at cycle %0d (%s): %s", cycle, current_step, text);
    if (errors == 0)
      first_error = text;
    errors++;
    if (errors >= MAX_ERRORS)
      fail($sformatf("%0d errors, the first: %s", errors, first_error));
  endfunction

  function automatic string stream_name(int sink, int stream);
    if (sink == 0)
      return "wan_out";
    return stream == 2 ? "lan_out (reassembled)" : "lan_out";
  endfunction

  function automatic int queue_size(int q);
    case (q)
      0: return queue_wan.size();
      1: return queue_lan.size();
      default: return queue_reasm.size();
    endcase
  endfunction

  function automatic int queue_item(int q, int i);
    case (q)
      0: return queue_wan[i];
      1: return queue_lan[i];
      default: return queue_reasm[i];
    endcase
  endfunction

  function automatic void queue_push(int q, int item);
    case (q)
      0: queue_wan.push_back(item);
      1: queue_lan.push_back(item);
      default: queue_reasm.push_back(item);
    endcase
  endfunction

  function automatic void queue_pop(int q);
    case (q)
      0: void'(queue_wan.pop_front());
      1: void'(queue_lan.pop_front());
      default: void'(queue_reasm.pop_front());
    endcase
  endfunction

  function automatic pending_t queue_head(int q, int i);
    return items[queue_item(q, i) % ITEMS];
  endfunction

  function automatic void add_counts(logic [21:0] mask);
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (mask[i])
        expect_count[i]++;
  endfunction

  // packet acceptance and comparison
  function automatic void accept_packet(int s, int packet);
    logic [127:0] outcome;
    pending_t     item;
    int           stream;

    outcome = records[alternative ? packet_alt[s][packet] : packet_outcome[s][packet]];
    stream = int'(outcome[9:8]);
    add_counts(outcome[53:32]);
    if (stream != 0) begin
      item.id = outcome[31:16];
      item.optional = outcome[10];
      item.loose = outcome[11];
      item.in_cycle = 32'(cycle);
      item.deliver = outcome[97:76];
      item.skip = outcome[75:54];
      items[item_count % ITEMS] = item;
      queue_push(stream - 1, item_count);
      item_count++;
    end
  endfunction

  // a loose item stands for a packet whose content is left open, and its id
  // holds the largest beat count allowed
  function automatic bit same_packet(int k, pending_t item);
    logic [127:0] word;
    int           id;
    id = int'(item.id);
    if (item.loose)
      return sink_count[k] >= 1 && sink_count[k] <= id;
    if (id >= expected_count || expected_beats[id] != sink_count[k])
      return 1'b0;
    for (int b = 0; b < expected_beats[id]; b++) begin
      word = records[expected_first[id] + b];
      if (sink_keep[k][b] != word[79:72])
        return 1'b0;
      for (int i = 0; i < 8; i++)
        if (word[72 + i] && sink_data[k][b][8 * i +: 8] != word[8 + 8 * i +: 8])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void show_difference(int k, int id);
    logic [127:0] word;
    int           beats;
    if (id < 0) begin
      $display("  beat  received (keep data)");
      for (int b = 0; b < sink_count[k]; b++)
        $display("  %4d  %02h %016h", b, sink_keep[k][b], sink_data[k][b]);
      return;
    end
    beats = sink_count[k] > expected_beats[id] ? sink_count[k] : expected_beats[id];
    $display("  beat  received (keep data)      expected (keep data)");
    for (int b = 0; b < beats; b++) begin
      word = b < expected_beats[id] ? records[expected_first[id] + b] : '0;
      if (b < sink_count[k])
        $display("  %4d  %02h %016h   %02h %016h%s", b, sink_keep[k][b], sink_data[k][b], word[79:72], word[71:8],
                 (b < expected_beats[id] && sink_keep[k][b] == word[79:72] && sink_data[k][b] == word[71:8]) ? "" : "  <");
      else
        $display("  %4d  -- ----------------   %02h %016h  <", b, word[79:72], word[71:8]);
    end
  endfunction

  function automatic void finish_packet(int k);
    int       first_queue;
    int       last_queue;
    bit       found;
    pending_t item;

    first_queue = k == 0 ? 0 : 1;
    last_queue = k == 0 ? 0 : 2;
    found = 1'b0;
    for (int q = first_queue; q <= last_queue && !found; q++) begin
      for (int i = 0; i < queue_size(q); i++) begin
        item = queue_head(q, i);
        if (same_packet(k, item)) begin
          for (int j = 0; j < i; j++)
            add_counts(queue_head(q, j).skip);
          add_counts(item.deliver);
          if (q == 2)
            sink_reassembled++;
          if (latency_on && q != 2) begin
            if (sink_first_cycle[k] - longint'(item.in_cycle) > latency_worst[k])
              latency_worst[k] = sink_first_cycle[k] - longint'(item.in_cycle);
            latency_count[k]++;
          end
          for (int j = 0; j <= i; j++)
            queue_pop(q);
          found = 1'b1;
          break;
        end
        if (!item.optional)
          break;
      end
    end

    if (!found) begin
      if (queue_size(first_queue) == 0 && (last_queue == first_queue || queue_size(last_queue) == 0)) begin
        error($sformatf("unexpected packet of %0d beats on %s", sink_count[k], stream_name(k, 0)));
        show_difference(k, -1);
      end else begin
        for (int q = first_queue; q <= last_queue; q++)
          if (queue_size(q) > 0) begin
            error($sformatf("mismatch on %s: packet %0d differs from expected packet %0d",
                            stream_name(k, q), sink_packets[k], queue_head(q, 0).id));
            show_difference(k, queue_head(q, 0).loose ? -1 : int'(queue_head(q, 0).id));
          end

        // the packet is taken as the expected head, so one bad packet does
        // not shift every later comparison
        if (queue_size(first_queue) > 0)
          queue_pop(first_queue);
        else
          queue_pop(last_queue);
      end
    end
    sink_packets[k]++;
    sink_count[k] = 0;
  endfunction

  function automatic void flush_core();
    queue_wan.delete();
    queue_lan.delete();
    queue_reasm.delete();
    sink_count[0] = 0;
    sink_count[1] = 0;
    for (int i = 0; i < COUNTER_COUNT; i++)
      expect_count[i] = 0;
    for (int s = 0; s < 2; s++) begin
      source_next[s] = source_released[s];
      source_done[s] = source_released[s];
      if (source_busy[s])
        source_abandon[s] = 1'b1;
    end
  endfunction

  // stream engine
  always @(posedge clk) begin
    bit    tready;
    bit    tvalid;
    bit    handshake;
    bit    saturated;
    logic [72:0]  held;
    logic [127:0] word;

    cycle++;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog expired at cycle %0d during %s", cycle, current_step));

    // core reset window
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      if (core_high > 2)
        core_low = 0;
    end
    if (core_low >= 4 && !core_gated) begin
      live = 1'b1;
      flush_core();
    end
    core_gated = core_low >= 4;

    // in test mode the pin is the internal reset, with no synchronizer delay
    if ((test_mode ? !rst_n : core_gated) && (lan_in_tready || wan_in_tready || lan_out_tvalid || wan_out_tvalid))
      error($sformatf("stream handshake signal high during core reset (tready lan %0b wan %0b, tvalid lan %0b wan %0b)",
                      lan_in_tready, wan_in_tready, lan_out_tvalid, wan_out_tvalid));

    saturated = 1'b1;

    // sources
    for (int s = 0; s < 2; s++) begin
      tready = s == 0 ? lan_in_tready : wan_in_tready;
      handshake = live && source_on[s] && tready;
      if (!source_on[s])
        saturated = 1'b0;
      if (measuring && s == 1 && handshake)
        measure_down++;

      if (handshake) begin
        if (closed)
          error($sformatf("%s accepted a beat while the inputs are closed", s == 0 ? "lan_in" : "wan_in"));
        if (source_beat[s] == 0 && !source_abandon[s])
          accept_packet(s, source_packet[s] % PACKETS);
        if (source_beat[s] == packet_beats[s][source_packet[s] % PACKETS] - 1) begin
          source_busy[s] = 1'b0;
          if (!source_abandon[s])
            source_done[s]++;
        end else begin
          source_beat[s]++;
        end
        source_on[s] = 1'b0;
      end

      if (source_abandon[s] && rst_n) begin
        source_abandon[s] = 1'b0;
        source_busy[s] = 1'b0;
        source_on[s] = 1'b0;
      end

      if (!source_on[s] && !source_abandon[s]) begin
        if (!source_busy[s] && source_next[s] < source_released[s]) begin
          if (source_next[s] >= packet_count[s])
            fail($sformatf("the script releases more %s packets than the case holds", s == 0 ? "lan_in" : "wan_in"));
          source_packet[s] = source_next[s];
          source_next[s]++;
          source_beat[s] = 0;
          source_busy[s] = 1'b1;
          word = records[packet_first[s][source_packet[s] % PACKETS]];
          source_gap[s] = int'(word[87:80]);
        end
        if (source_busy[s]) begin
          if (source_gap[s] > 0)
            source_gap[s]--;
          else if (source_rate[s] >= 256 || $urandom_range(255) < source_rate[s])
            source_on[s] = 1'b1;
        end
      end

      if (source_on[s]) begin
        word = records[packet_first[s][source_packet[s] % PACKETS] + source_beat[s]];
        source_data[s] <= word[71:8];
        source_last[s] <= word[72];
      end
      source_valid[s] <= source_on[s];
    end

    // sinks
    for (int k = 0; k < 2; k++) begin
      tvalid = k == 0 ? wan_out_tvalid : lan_out_tvalid;
      handshake = live && sink_on[k] && tvalid;
      held = k == 0 ? {wan_out_tlast, wan_out_tkeep, wan_out_tdata} : {lan_out_tlast, lan_out_tkeep, lan_out_tdata};
      if (live && rst_n && !core_gated && sink_waiting[k] && (!tvalid || held != sink_held[k]))
        error($sformatf("%s dropped or changed a beat before it was accepted", stream_name(k, 0)));
      sink_waiting[k] = live && tvalid && !sink_on[k];
      sink_held[k] = held;
      if (!sink_on[k])
        saturated = 1'b0;
      if (measuring && k == 0 && handshake)
        measure_up++;
      if (handshake) begin
        if (sink_count[k] == 0)
          sink_first_cycle[k] = cycle;
        if (sink_count[k] < SINK_BEATS) begin
          sink_data[k][sink_count[k]] = k == 0 ? wan_out_tdata : lan_out_tdata;
          sink_keep[k][sink_count[k]] = k == 0 ? wan_out_tkeep : lan_out_tkeep;
          sink_count[k]++;
        end else begin
          error($sformatf("a packet on %s is longer than %0d beats", stream_name(k, 0), SINK_BEATS));
        end
        if (k == 0 ? wan_out_tlast : lan_out_tlast)
          finish_packet(k);
      end
      case (sink_mode[k])
        SINK_READY: sink_on[k] = 1'b1;
        SINK_STALLED: sink_on[k] = 1'b0;
        default: sink_on[k] = $urandom_range(255) < sink_rate[k];
      endcase
      sink_ready[k] <= sink_on[k];
    end

    // throughput window
    if (measuring) begin
      if (!saturated)
        error("the measuring window is not saturated: a source stopped offering or a sink was not ready");
      measure_cycles++;
      measure_left--;
      if (measure_left <= 0)
        measuring = 1'b0;
    end
  end

  // macro accesses in the throughput window
  // The access probes, which only the activity build binds to the macros,
  // count on the macro clock edges, so the counts are taken at the falling
  // edge, when every access of the cycle has been counted.
  always @(negedge clk) begin
    if (measuring)
      window_cycles++;
    for (int n = 0; n < 10; n++) begin
      if (measuring)
        window_accesses[n] += macro_accesses[n] - macro_seen[n];
      macro_seen[n] = macro_accesses[n];
    end
  end

  // control reset window
  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctl_low++;
      ctl_high = 0;
    end else begin
      ctl_high++;
      if (ctl_high > 2)
        ctl_low = 0;
    end
    ctl_gated = ctl_low >= 4;
    if ((test_mode ? !ctl_rst_n : ctl_gated) && (ctl_awready || ctl_wready || ctl_bvalid || ctl_arready || ctl_rvalid))
      error($sformatf("AXI4-Lite handshake signal high during control reset (awready %0b wready %0b bvalid %0b arready %0b rvalid %0b)",
                      ctl_awready, ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid));
  end

  // AXI4-Lite manager; the tasks post requests and the handshakes are
  // sampled in an always block, since a task resumed by a clock edge sees
  // the values after that edge in Verilator
  int          write_requests;
  int          write_started;
  int          write_finished;
  bit          write_active;
  bit          write_address_done;
  bit          write_data_done;
  int          write_waited;
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic [1:0]  write_resp;
  bit          write_abandoned;
  int          read_requests;
  int          read_started;
  int          read_finished;
  bit          read_active;
  bit          read_address_done;
  int          read_waited;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [1:0]  read_resp;
  bit          read_abandoned;

  always @(posedge ctl_clk) begin
    // write channels
    if (write_active) begin
      write_waited++;
      if (!ctl_rst_n || write_waited > AXI_TIMEOUT) begin
        if (ctl_rst_n)
          error($sformatf("AXI4-Lite write to %03h got no response", write_address));
        ctl_awvalid <= 1'b0;
        ctl_wvalid <= 1'b0;
        ctl_bready <= 1'b0;
        write_abandoned = 1'b1;
        write_active = 1'b0;
        write_finished++;
      end else begin
        if (ctl_bvalid && ctl_bready) begin
          if (!(write_address_done && write_data_done))
            error($sformatf("bvalid before both write handshakes at address %03h", write_address));
          write_resp = ctl_bresp;
          ctl_bready <= 1'b0;
          write_active = 1'b0;
          write_finished++;
        end
        if (ctl_awvalid && ctl_awready) begin
          write_address_done = 1'b1;
          ctl_awvalid <= 1'b0;
        end
        if (ctl_wvalid && ctl_wready) begin
          write_data_done = 1'b1;
          ctl_wvalid <= 1'b0;
        end
      end
    end
    if (!write_active && write_started < write_requests && !ctl_rst_n) begin
      write_started++;
      write_abandoned = 1'b1;
      write_finished++;
    end else if (!write_active && write_started < write_requests) begin
      write_active = 1'b1;
      write_started++;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      write_abandoned = 1'b0;
      write_waited = 0;
      ctl_awaddr <= write_address;
      ctl_awvalid <= 1'b1;
      ctl_wdata <= write_value;
      ctl_wstrb <= write_strobe;
      ctl_wvalid <= 1'b1;
      ctl_bready <= 1'b1;
    end

    // read channels
    if (read_active) begin
      read_waited++;
      if (!ctl_rst_n || read_waited > AXI_TIMEOUT) begin
        if (ctl_rst_n)
          error($sformatf("AXI4-Lite read of %03h got no response", read_address));
        ctl_arvalid <= 1'b0;
        ctl_rready <= 1'b0;
        read_abandoned = 1'b1;
        read_active = 1'b0;
        read_finished++;
      end else begin
        if (ctl_rvalid && ctl_rready) begin
          if (!read_address_done)
            error($sformatf("rvalid before the read address handshake at address %03h", read_address));
          read_value = ctl_rdata;
          read_resp = ctl_rresp;
          ctl_rready <= 1'b0;
          read_active = 1'b0;
          read_finished++;
        end
        if (ctl_arvalid && ctl_arready) begin
          read_address_done = 1'b1;
          ctl_arvalid <= 1'b0;
        end
      end
    end
    if (!read_active && read_started < read_requests && !ctl_rst_n) begin
      read_started++;
      read_abandoned = 1'b1;
      read_finished++;
    end else if (!read_active && read_started < read_requests) begin
      read_active = 1'b1;
      read_started++;
      read_address_done = 1'b0;
      read_abandoned = 1'b0;
      read_waited = 0;
      ctl_araddr <= read_address;
      ctl_arvalid <= 1'b1;
      ctl_rready <= 1'b1;
    end
  end

  // a request posted while the control reset pin is low is abandoned, as
  // the manager is reset together with the block
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit abandoned);
    int ticket;
    if (!ctl_rst_n) begin
      resp = 2'b00;
      abandoned = 1'b1;
      return;
    end
    write_address = address;
    write_value = data;
    write_strobe = strb;
    ticket = write_requests;
    write_requests++;
    wait (write_finished > ticket);
    resp = write_resp;
    abandoned = write_abandoned;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit abandoned);
    int ticket;
    if (!ctl_rst_n) begin
      data = '0;
      resp = 2'b00;
      abandoned = 1'b1;
      return;
    end
    read_address = address;
    ticket = read_requests;
    read_requests++;
    wait (read_finished > ticket);
    data = read_value;
    resp = read_resp;
    abandoned = read_abandoned;
  endtask

  function automatic bit response_allowed(logic [1:0] resp, bit abandoned, int allowed);
    if (abandoned)
      return (allowed & ALLOW_ABANDON) != 0;
    case (resp)
      2'b00: return (allowed & ALLOW_OKAY) != 0;
      2'b10: return (allowed & ALLOW_SLVERR) != 0;
      2'b11: return (allowed & ALLOW_DECERR) != 0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic string response_name(logic [1:0] resp, bit abandoned);
    if (abandoned)
      return "no response (abandoned)";
    case (resp)
      2'b00: return "OKAY";
      2'b01: return "EXOKAY";
      2'b10: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  task automatic checked_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                               input int allowed);
    logic [1:0] resp;
    bit         abandoned;
    axi_write(address, data, strb, resp, abandoned);
    if (!response_allowed(resp, abandoned, allowed))
      error($sformatf("write of %08h to %03h answered %s", data, address, response_name(resp, abandoned)));
  endtask

  task automatic checked_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                              input int allowed);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          abandoned;
    axi_read(address, data, resp, abandoned);
    if (!response_allowed(resp, abandoned, allowed))
      error($sformatf("read of %03h answered %s", address, response_name(resp, abandoned)));
    else if (!abandoned && (resp == 2'b00 || (allowed & DATA_ALWAYS) != 0) && (data & mask) != (value & mask))
      error($sformatf("read of %03h gave %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  // script steps
  task automatic poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input int tries);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          abandoned;
    for (int i = 0; i < tries; i++) begin
      axi_read(address, data, resp, abandoned);
      if (!abandoned && resp == 2'b00 && (data & mask) == (value & mask))
        return;
    end
    fail($sformatf("timeout waiting for register %03h to read %08h under mask %08h, last %08h %s",
                   address, value, mask, data, response_name(resp, abandoned)));
  endtask

  function automatic bit direction_busy(int direction);
    if (source_done[direction] < source_released[direction] || source_busy[direction])
      return 1'b1;
    if (sink_count[direction] != 0)
      return 1'b1;
    for (int q = direction == 0 ? 0 : 1; q <= (direction == 0 ? 0 : 2); q++)
      for (int i = 0; i < queue_size(q); i++)
        if (!queue_head(q, i).optional)
          return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle(input int idle, input longint timeout, input int directions);
    longint waited;
    waited = 0;
    while ((directions[0] && direction_busy(0)) || (directions[1] && direction_busy(1))) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        for (int s = 0; s < 2; s++)
          $display("  %s: released %0d, sent %0d; outstanding wan_out %0d, lan_out %0d, reassembled %0d",
                   s == 0 ? "lan_in" : "wan_in", source_released[s], source_done[s],
                   queue_wan.size(), queue_lan.size(), queue_reasm.size());
        fail($sformatf("timeout after %0d cycles waiting for traffic to settle in %s", waited, current_step));
      end
    end
    repeat (idle) @(posedge clk);
    for (int q = 0; q < 3; q++) begin
      if (!directions[q == 0 ? 0 : 1])
        continue;
      while (queue_size(q) > 0 && queue_head(q, 0).optional) begin
        add_counts(queue_head(q, 0).skip);
        queue_pop(q);
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          abandoned;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      axi_read(12'(12'h100 + 4 * i), data, resp, abandoned);
      if (abandoned || resp != 2'b00)
        error($sformatf("counter %s answered %s", counter_names[i], response_name(resp, abandoned)));
      else if (data != expect_count[i][31:0])
        error($sformatf("counter %s reads %0d, expected %0d", counter_names[i], data, expect_count[i][31:0]));
    end
    counter_checks++;
  endtask

  task automatic core_reset_pin(input int delay, input int low, input int phase);
    repeat (delay) @(posedge clk);
    if (phase == 0)
      rst_n <= 1'b0;
    else
      #(period_ns * phase / 8.0) rst_n = 1'b0;
    repeat (low) @(posedge clk);
    if (phase == 0)
      rst_n <= 1'b1;
    else
      #(period_ns * phase / 8.0) rst_n = 1'b1;
    closed = 1'b1;
  endtask

  task automatic ctl_reset_pin(input int delay, input int low, input int phase);
    repeat (delay) @(posedge clk);
    if (phase == 0)
      ctl_rst_n <= 1'b0;
    else
      #(period_ns * phase / 8.0) ctl_rst_n = 1'b0;
    repeat (low) @(posedge ctl_clk);
    if (phase == 0)
      ctl_rst_n <= 1'b1;
    else
      #(period_ns * phase / 8.0) ctl_rst_n = 1'b1;
  endtask

  task automatic both_reset_pins(input int delay, input int low, input int phase);
    repeat (delay) @(posedge clk);
    if (phase == 0) begin
      rst_n <= 1'b0;
      ctl_rst_n <= 1'b0;
    end else begin
      #(period_ns * phase / 8.0);
      rst_n = 1'b0;
      ctl_rst_n = 1'b0;
    end
    repeat (low) @(posedge clk);
    if (phase == 0) begin
      rst_n <= 1'b1;
      ctl_rst_n <= 1'b1;
    end else begin
      #(period_ns * phase / 8.0);
      rst_n = 1'b1;
      ctl_rst_n = 1'b1;
    end
    closed = 1'b1;
  endtask

  task automatic reset_pins(input logic [7:0] opcode, input int delay, input int low, input int phase);
    case (opcode)
      OP_CORE_RESET: core_reset_pin(delay, low, phase);
      OP_CTL_RESET: ctl_reset_pin(delay, low, phase);
      default: both_reset_pins(delay, low, phase);
    endcase
  endtask

  task automatic reset_background(input logic [7:0] opcode, input int delay, input int low, input int phase);
    fork
      reset_pins(opcode, delay, low, phase);
    join_none
  endtask

  task automatic run_async(input logic [7:0] opcode, input logic [11:0] address, input logic [31:0] value,
                           input logic [31:0] mask, input int allowed);
    axi_outstanding++;
    fork
      begin
        if (opcode == OP_READ_ASYNC)
          checked_read(address, value, mask, allowed);
        else
          checked_write(address, value, mask[3:0], allowed);
        axi_outstanding--;
      end
    join_none
  endtask

  function automatic string per_cycle(longint count, longint cycles);
    return $sformatf("%0d.%04d", count / cycles, (count % cycles) * 10000 / cycles);
  endfunction

  function automatic string case_text(logic [119:0] text);
    string result;
    result = "";
    for (int i = 14; i >= 0; i--)
      if (text[8 * i +: 8] != 8'h00)
        result = $sformatf("%s%c", result, text[8 * i +: 8]);
    return result;
  endfunction

  task automatic run_script();
    logic [127:0] word;
    logic [7:0]   opcode;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [15:0]  d;
    longint       waited;

    foreach (script_records[n]) begin
      word = records[script_records[n]];
      if (word[7:0] == CASE_NAME) begin
        current_step = case_text(word[127:8]);
        $display("CASE %s", current_step);
        continue;
      end
      opcode = word[15:8];
      a = word[47:16];
      b = word[79:48];
      c = word[111:80];
      d = word[127:112];
      case (opcode)
        OP_WRITE: checked_write(a[11:0], b, c[3:0], int'(d));
        OP_READ: checked_read(a[11:0], b, c, int'(d));
        OP_POLL: poll(a[11:0], b, c, int'(d));
        OP_RELEASE: source_released[a] += int'(b);
        OP_SETTLE: settle(int'(a), longint'(b), int'(c));
        OP_WAIT: repeat (a) @(posedge clk);
        OP_SINK: begin
          sink_mode[a] = int'(b);
          sink_rate[a] = int'(c);
        end
        OP_SOURCE: source_rate[a] = int'(b);
        OP_ALT: alternative = a[0];
        OP_CORE_RESET, OP_CTL_RESET, OP_BOTH_RESET: begin
          if (d[0])
            reset_background(opcode, int'(a), int'(b), int'(c));
          else
            reset_pins(opcode, int'(a), int'(b), int'(c));
        end
        OP_BIST_PIN: begin
          @(posedge clk);
          bist_start <= 1'b1;
          repeat (a) @(posedge clk);
          bist_start <= 1'b0;
        end
        OP_COUNTERS: check_counters();
        OP_COUNT: expect_count[a] += longint'(b);
        OP_CLOSED: closed = a[0];
        OP_MEASURE: begin
          measure_cycles = 0;
          measure_up = 0;
          measure_down = 0;
          measure_left = longint'(a);
          window_cycles = 0;
          for (int n = 0; n < 10; n++)
            window_accesses[n] = 0;
          measuring = 1'b1;
          wait (!measuring);
          $display("FIGURE up_beats_per_cycle %0d.%04d", measure_up / measure_cycles,
                   (measure_up % measure_cycles) * 10000 / measure_cycles);
          $display("FIGURE down_beats_per_cycle %0d.%04d", measure_down / measure_cycles,
                   (measure_down % measure_cycles) * 10000 / measure_cycles);
          if (access_probes != 0) begin
            for (int n = 0; n < 8; n++)
              $display("FIGURE bank%0d_occupancy %s", n, per_cycle(window_accesses[n], window_cycles));
            $display("FIGURE up_buffer_accesses_per_cycle %s", per_cycle(window_accesses[8], window_cycles));
            $display("FIGURE down_buffer_accesses_per_cycle %s", per_cycle(window_accesses[9], window_cycles));
          end
        end
        OP_LATENCY: latency_on = a[0];
        OP_READ_ASYNC, OP_WRITE_ASYNC: run_async(opcode, a[11:0], b, c, int'(d));
        OP_AXI_SYNC: begin
          waited = 0;
          while (axi_outstanding > 0) begin
            @(posedge ctl_clk);
            waited++;
            if (waited > AXI_TIMEOUT)
              fail("a background register access did not finish");
          end
        end
        OP_PINS: begin
          if (d[0] && bist_done !== a[0])
            error($sformatf("bist_done is %b, expected %b", bist_done, a[0]));
          if (d[1] && bist_fail !== b[0])
            error($sformatf("bist_fail is %b, expected %b", bist_fail, b[0]));
          if (d[2] && ctl_irq !== c[0])
            error($sformatf("ctl_irq is %b, expected %b", ctl_irq, c[0]));
          if (d[3] && (lan_in_tready !== 1'b0 || wan_in_tready !== 1'b0 || lan_out_tvalid !== 1'b0 || wan_out_tvalid !== 1'b0))
            error("a stream tready or tvalid output is not low while the core reset pin is low in test mode");
          if (d[4] && (ctl_awready !== 1'b0 || ctl_wready !== 1'b0 || ctl_bvalid !== 1'b0 || ctl_arready !== 1'b0 || ctl_rvalid !== 1'b0))
            error("an AXI4-Lite ready or valid output is not low while the control reset pin is low in test mode");
        end
        OP_TEST_MODE: test_mode = a[0];
        OP_WAIT_PIN: begin
          waited = 0;
          while (bist_done !== a[0]) begin
            @(posedge clk);
            waited++;
            if (waited > longint'(b))
              fail($sformatf("timeout waiting for bist_done to be %b", a[0]));
          end
        end
        OP_END: return;
        default: fail($sformatf("unknown script operation %02h", opcode));
      endcase
    end
    fail("the script has no end");
  endtask

  // load
  task automatic load();
    string       path;
    logic [7:0]  kind;
    int          s;
    bit          new_packet [2];
    int          index;

    for (int i = 0; i < RECORDS; i++)
      records[i] = '0;
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, records);
    if (records[0][7:0] != HEADER || records[0][39:8] != MAGIC)
      fail($sformatf("cannot read %s", path));
    watchdog_cycles = longint'(records[0][71:40]);
    new_packet[0] = 1'b0;
    new_packet[1] = 1'b0;
    packet_count[0] = 0;
    packet_count[1] = 0;
    expected_count = 0;
    index = 1;
    forever begin
      if (index >= RECORDS)
        fail($sformatf("%s has no end record", path));
      kind = records[index][7:0];
      if (kind == END_RECORD)
        break;
      case (kind)
        SCRIPT, CASE_NAME: script_records.push_back(index);
        LAN_OUTCOME, WAN_OUTCOME: begin
          s = kind == LAN_OUTCOME ? 0 : 1;
          if (packet_count[s] >= PACKETS)
            fail($sformatf("%s holds more than %0d packets for one input", path, PACKETS));
          packet_outcome[s][packet_count[s]] = index;
          packet_alt[s][packet_count[s]] = index;
          packet_beats[s][packet_count[s]] = 0;
          packet_count[s]++;
          new_packet[s] = 1'b1;
        end
        LAN_OUTCOME_ALT, WAN_OUTCOME_ALT: begin
          s = kind == LAN_OUTCOME_ALT ? 0 : 1;
          packet_alt[s][packet_count[s] - 1] = index;
        end
        LAN_BEAT, WAN_BEAT: begin
          s = kind == LAN_BEAT ? 0 : 1;
          if (new_packet[s]) begin
            packet_first[s][packet_count[s] - 1] = index;
            new_packet[s] = 1'b0;
          end
          packet_beats[s][packet_count[s] - 1]++;
        end
        EXPECTED_BEAT: begin
          if (records[index][81]) begin
            if (expected_count >= ITEMS)
              fail($sformatf("%s holds more than %0d expected packets", path, ITEMS));
            expected_first[expected_count] = index;
            expected_beats[expected_count] = 0;
            expected_count++;
          end
          expected_beats[expected_count - 1]++;
        end
        default: fail($sformatf("%s: unknown record %02h at line %0d", path, kind, index));
      endcase
      index++;
    end
  endtask

  initial begin
    int seed;

    counter_names = '{"UP_PACKETS", "UP_DROP_MALFORMED", "UP_DROP_OPTIONS", "UP_DROP_FRAGMENT",
                      "UP_DROP_PROTOCOL", "UP_DROP_UDP_ZERO", "UP_INSERTS", "UP_EVICTIONS",
                      "DN_PACKETS", "DN_DROP_MALFORMED", "DN_DROP_ADDRESS", "DN_DROP_PROTOCOL",
                      "DN_DROP_PORT", "DN_DROP_ENTRY", "DN_FRAGMENTS", "DN_REASM_DONE",
                      "DN_REASM_DUPLICATE", "DN_REASM_OVERLAP", "DN_REASM_NO_CONTEXT",
                      "DN_REASM_NO_BLOCK", "DN_REASM_OVERSIZE", "DN_REASM_TIMEOUT"};

    // the dut assertions assume a reset has acted, which a random start
    // state does not give before the synchronizers assert
    $assertoff;

    // pins
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    ctl_awaddr = '0;
    ctl_awvalid = 1'b0;
    ctl_wdata = '0;
    ctl_wstrb = '0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_araddr = '0;
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b0;

    // bench state
    cycle = 0;
    live = 1'b0;
    closed = 1'b1;
    alternative = 1'b0;
    core_low = 0;
    core_high = 0;
    core_gated = 1'b0;
    ctl_low = 0;
    ctl_high = 0;
    ctl_gated = 1'b0;
    measuring = 1'b0;
    measure_left = 0;
    measure_cycles = 0;
    measure_up = 0;
    measure_down = 0;
    latency_on = 1'b0;
    window_cycles = 0;
    for (int n = 0; n < 10; n++) begin
      macro_accesses[n] = 0;
      macro_seen[n] = 0;
      window_accesses[n] = 0;
    end
    errors = 0;
    first_error = "";
    current_step = "start";
    axi_outstanding = 0;
    item_count = 0;
    write_requests = 0;
    write_started = 0;
    write_finished = 0;
    write_active = 1'b0;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_waited = 0;
    write_address = '0;
    write_value = '0;
    write_strobe = '0;
    write_resp = '0;
    write_abandoned = 1'b0;
    read_requests = 0;
    read_started = 0;
    read_finished = 0;
    read_active = 1'b0;
    read_address_done = 1'b0;
    read_waited = 0;
    read_address = '0;
    read_value = '0;
    read_resp = '0;
    read_abandoned = 1'b0;
    sink_reassembled = 0;
    counter_checks = 0;
    watchdog_cycles = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < COUNTER_COUNT; i++)
      expect_count[i] = 0;
    for (int s = 0; s < 2; s++) begin
      source_released[s] = 0;
      source_next[s] = 0;
      source_packet[s] = 0;
      source_beat[s] = 0;
      source_done[s] = 0;
      source_gap[s] = 0;
      source_rate[s] = 256;
      source_busy[s] = 1'b0;
      source_on[s] = 1'b0;
      source_abandon[s] = 1'b0;
      source_valid[s] = 1'b0;
      source_data[s] = '0;
      source_last[s] = 1'b0;
      sink_mode[s] = SINK_READY;
      sink_rate[s] = 256;
      sink_on[s] = 1'b1;
      sink_ready[s] = 1'b1;
      sink_first_cycle[s] = 0;
      sink_count[s] = 0;
      sink_waiting[s] = 1'b0;
      sink_held[s] = '0;
      sink_packets[s] = 0;
      latency_worst[s] = 0;
      latency_count[s] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=<name> given");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    load();

    // both resets at their minimum length from the start state
    repeat (8) @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $asserton;

    current_step = test_name;
    run_script();

    if (latency_on) begin
      if (latency_count[0] == 0 || latency_count[1] == 0)
        error("no packet was timed for the latency figures");
      $display("FIGURE up_latency_cycles %0d", latency_worst[0]);
      $display("FIGURE down_latency_cycles %0d", latency_worst[1]);
    end
    $display("checked %0d packets on wan_out and %0d on lan_out (%0d reassembled), counters %0d times, in %0d cycles",
             sink_packets[0], sink_packets[1], sink_reassembled, counter_checks, cycle);
    if (errors != 0)
      fail($sformatf("%0d errors, the first: %s", errors, first_error));
    $display("BENCH PASS");
    $finish;
  end

endmodule
