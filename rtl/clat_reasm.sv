module clat_reasm #(
  parameter int CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [15:0] cfg_port_base,
  input  logic [31:0] cfg_reasm_tick,
  input  logic [7:0]  cfg_reasm_limit,
  input  logic        flush_contexts,

  input  logic        desc_valid,
  input  logic        desc_fragment,
  input  logic        desc_error,
  input  logic [1:0]  desc_code,
  input  logic [7:0]  desc_tc,
  input  logic [7:0]  desc_hop,
  input  logic [31:0] desc_source,
  input  logic [31:0] desc_ident,
  input  logic [7:0]  desc_first_word,
  input  logic [11:0] desc_end,
  input  logic        desc_more,
  input  logic        desc_oversize,
  output logic        desc_pop,

  input  logic        stream_valid,
  input  logic [63:0] stream_data,
  input  logic        stream_last,
  input  logic        stream_error,
  output logic        stream_ready,

  output logic        frag_write_valid,
  output logic [5:0]  frag_write_block,
  output logic [3:0]  frag_write_word,
  output logic [63:0] frag_write_data,
  input  logic [7:0]  frag_write_ready,
  output logic        frag_read_valid,
  output logic [5:0]  frag_read_block,
  output logic [3:0]  frag_read_word,
  input  logic [7:0]  frag_read_ready,
  input  logic        frag_read_data_valid,
  input  logic [63:0] frag_read_data,

  output logic        lookup_request,
  output logic [9:0]  lookup_index,
  input  logic        lookup_grant,

  output logic        readout_valid,
  output logic [1:0]  readout_code,
  output logic [7:0]  readout_tc,
  output logic [7:0]  readout_hop,
  output logic [31:0] readout_source,
  output logic [15:0] readout_length,
  output logic [15:0] readout_port,
  output logic [15:0] readout_checksum,
  output logic        readout_reply,
  input  logic        readout_take,

  output logic        readout_stream_valid,
  output logic [63:0] readout_stream_data,
  output logic        readout_stream_last,
  input  logic        readout_stream_ready,

  output logic        ev_fragment,
  output logic        ev_done,
  output logic        ev_duplicate,
  output logic        ev_overlap,
  output logic        ev_no_context,
  output logic        ev_no_block,
  output logic        ev_oversize,
  output logic        ev_timeout,
  output logic        ev_malformed,
  output logic        ev_protocol,
  output logic        ev_port,
  output logic        idle
);

  localparam int ContextBits = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;
  localparam logic [1:0] CodeIcmp = 2'd0;
  localparam logic [1:0] CodeTcp = 2'd1;

  function automatic logic [ContextBits-1:0] encode(input logic [CONTEXTS-1:0] one_hot);
    encode = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      encode = encode | (one_hot[i] ? ContextBits'(i) : '0);
    end
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest(input logic [CONTEXTS-1:0] request);
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      lowest[i] = request[i] && !taken;
      taken = taken || request[i];
    end
  endfunction

  function automatic logic [63:0] network_order(input logic [63:0] data);
    for (int i = 0; i < 8; i++) begin
      network_order[63-8*i -: 8] = data[8*i +: 8];
    end
  endfunction

  // contexts
  logic [CONTEXTS-1:0] context_valid;
  logic [CONTEXTS-1:0] context_complete;
  logic [31:0]         context_source [CONTEXTS];
  logic [31:0]         context_ident [CONTEXTS];
  logic [1:0]          context_code [CONTEXTS];
  logic [CONTEXTS-1:0] context_end_known;
  logic [11:0]         context_end [CONTEXTS];
  logic [7:0]          context_top_word [CONTEXTS];
  logic [8:0]          context_count [CONTEXTS];
  logic [7:0]          context_age [CONTEXTS];
  logic [15:0]         context_port [CONTEXTS];
  logic [15:0]         context_checksum [CONTEXTS];
  logic [CONTEXTS-1:0] context_icmp_ok;
  logic [CONTEXTS-1:0] context_reply;
  logic [7:0]          context_tc [CONTEXTS];
  logic [7:0]          context_hop [CONTEXTS];

  // fragment being written
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    STREAM,
    FINISH
  } state_t;

  state_t                  state;
  logic                    fragment_error;
  logic [1:0]              fragment_code;
  logic [7:0]              fragment_tc;
  logic [7:0]              fragment_hop;
  logic [31:0]             fragment_source;
  logic [31:0]             fragment_ident;
  logic [7:0]              fragment_first;
  logic [7:0]              fragment_last;
  logic [11:0]             fragment_end;
  logic                    fragment_more;
  logic                    fragment_oversize;
  logic [CONTEXTS-1:0]     match;
  logic [CONTEXTS-1:0]     free_contexts;
  logic [ContextBits-1:0]  writer_context;
  logic                    taken;
  logic                    skip;
  logic                    no_context;
  logic                    end_violation;
  logic                    seen_received;
  logic                    seen_new;
  logic                    no_block;
  logic [8:0]              word;
  logic [3:0]              block_slot;
  logic                    block_ready;
  logic                    lookup_issue;
  logic [ContextBits-1:0]  lookup_context;
  logic [3:0]              lookup_slot;
  logic                    lookup_valid;
  logic                    duplicate;
  logic                    lookup_ok;
  logic [5:0]              lookup_block;
  logic [15:0]             lookup_mask;
  logic                    received;
  logic                    write_word;
  logic                    consume;
  logic [63:0]             word_bytes;
  logic [15:0]             first_port;
  logic [15:0]             first_checksum;
  logic                    first_icmp_ok;
  logic                    first_reply;
  logic [15:0]             tcp_checksum;

  logic                    select_hit;
  logic [ContextBits-1:0]  select_context;
  logic [CONTEXTS-1:0]     select_free;

  // word register in front of the banks
  logic                    write_pending;
  logic [5:0]              write_block;
  logic [3:0]              write_word_index;
  logic [63:0]             write_data;
  logic                    write_taken;
  logic                    write_room;

  // commit
  logic                    commit;
  logic                    commit_free;
  logic                    commit_accept;
  logic [8:0]              count_next;
  logic                    end_known_next;
  logic [11:0]             end_next;
  logic                    complete_next;

  // context release
  logic                    free_valid;
  logic [ContextBits-1:0]  free_context;
  logic                    readout_free_request;
  logic                    readout_free_grant;
  logic [ContextBits-1:0]  readout_context;
  logic [CONTEXTS-1:0]     expired;
  logic                    timeout_grant;
  logic [ContextBits-1:0]  timeout_context;
  logic [31:0]             tick_count;
  logic                    tick;

  logic                    done_push;
  logic                    done_valid;
  logic [ContextBits-1:0]  done_context;
  logic                    done_pop;
  logic [$clog2(CONTEXTS+1)-1:0] done_count;
  logic                    readout_idle;
  logic [3:0]              read_slot;
  logic                    read_found;
  logic [5:0]              read_block;

  // take a fragment descriptor and match it against the open contexts
  assign desc_pop = (state == IDLE) && desc_valid && desc_fragment;

  always_ff @(posedge clk) begin
    if (state == STREAM && consume && stream_error) begin
      fragment_error <= 1'b1;
    end
    if (desc_pop) begin
      fragment_error <= desc_error;
      fragment_code <= desc_code;
      fragment_tc <= desc_tc;
      fragment_hop <= desc_hop;
      fragment_source <= desc_source;
      fragment_ident <= desc_ident;
      fragment_first <= desc_first_word;
      fragment_last <= 8'((desc_end - 12'd1) >> 3);
      fragment_end <= desc_end;
      fragment_more <= desc_more;
      fragment_oversize <= desc_oversize;
      for (int i = 0; i < CONTEXTS; i++) begin
        match[i] <= context_valid[i] && !context_complete[i] && (context_source[i] == desc_source)
                    && (context_ident[i] == desc_ident) && (context_code[i] == desc_code);
      end
      free_contexts <= ~context_valid;
    end
  end

  assign select_hit = match != '0;
  assign select_free = lowest(free_contexts);
  assign select_context = select_hit ? encode(match) : encode(select_free);

  // words are checked against the masks as they stream, and marking stops at the first word already held
  assign block_ready = lookup_valid && (block_slot == word[7:4]);
  assign received = lookup_mask[word[3:0]];
  assign write_room = !write_pending || write_taken;
  assign write_word = !skip && block_ready && lookup_ok && !received && !seen_received;
  assign consume = stream_ready && stream_valid;

  // block of the current slot, looked up when the fragment starts and at each slot boundary
  assign lookup_issue = (state == SELECT) ? (!fragment_error && !fragment_oversize && (select_hit || select_free != '0))
                                          : (state == STREAM && !skip && !block_ready);
  assign lookup_context = (state == SELECT) ? select_context : writer_context;
  assign lookup_slot = (state == SELECT) ? fragment_first[7:4] : word[7:4];
  assign stream_ready = (state == STREAM) && (skip || (block_ready && (!write_word || write_room)));
  assign word_bytes = network_order(stream_data);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      lookup_valid <= 1'b0;
    end else begin
      if (state == SELECT || lookup_issue) begin
        lookup_valid <= lookup_issue;
      end
      case (state)
        IDLE: begin
          if (desc_pop) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= STREAM;
        end
        STREAM: begin
          if (consume && stream_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!write_pending) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      SELECT: begin
        writer_context <= select_context;
        taken <= !fragment_error && (select_hit || (!fragment_oversize && select_free != '0));
        skip <= fragment_error || fragment_oversize || (!select_hit && select_free == '0);
        no_context <= !select_hit && select_free == '0;
        end_violation <= select_hit && (
          (context_end_known[select_context] && fragment_end > context_end[select_context])
          || (context_end_known[select_context] && !fragment_more && fragment_end != context_end[select_context])
          || (!fragment_more && context_count[select_context] != 9'd0
              && fragment_last < context_top_word[select_context]));
        seen_received <= 1'b0;
        seen_new <= 1'b0;
        no_block <= 1'b0;
        word <= {1'b0, fragment_first};
        block_slot <= fragment_first[7:4];
      end
      STREAM: begin
        if (lookup_issue) begin
          block_slot <= word[7:4];
        end
        if (consume) begin
          word <= word + 9'd1;
          if (!skip) begin
            if (!lookup_ok) begin
              // a word that found no block was never received
              no_block <= 1'b1;
              seen_new <= 1'b1;
            end else begin
              seen_received <= seen_received || received;
              seen_new <= seen_new || !received;
            end
          end
          if (word == 9'd0) begin
            first_port <= (fragment_code == CodeIcmp) ? word_bytes[31:16] : word_bytes[47:32];
            first_checksum <= (fragment_code == CodeIcmp) ? word_bytes[47:32] : word_bytes[15:0];
            first_icmp_ok <= (word_bytes[63:57] == 7'd64) && (word_bytes[55:48] == 8'd0);
            first_reply <= word_bytes[56];
          end
          if (word == 9'd2) begin
            tcp_checksum <= word_bytes[63:48];
          end
        end
      end
      default: begin
      end
    endcase
  end

  // word register; a word waits for its bank queue
  assign write_taken = write_pending && frag_write_ready[write_word_index[2:0]];
  assign frag_write_valid = write_taken;
  assign frag_write_block = write_block;
  assign frag_write_word = write_word_index;
  assign frag_write_data = write_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pending <= 1'b0;
    end else if (consume && write_word) begin
      write_pending <= 1'b1;
    end else if (write_taken) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && write_word) begin
      write_block <= lookup_block;
      write_word_index <= word[3:0];
      write_data <= stream_data;
    end
  end

  // outcome once the last word is with the banks, in the order of the reassembly rules
  assign commit = (state == FINISH) && !write_pending;
  assign duplicate = seen_received && !seen_new;
  assign commit_free = commit && taken
                       && (fragment_error || (!duplicate && (fragment_oversize || seen_received || end_violation || no_block)));
  assign commit_accept = commit && taken && !commit_free && !duplicate;
  assign count_next = context_count[writer_context] + 9'(fragment_last - fragment_first) + 9'd1;
  assign end_known_next = context_end_known[writer_context] || !fragment_more;
  assign end_next = fragment_more ? context_end[writer_context] : fragment_end;
  assign complete_next = end_known_next && (count_next == 9'(({1'b0, end_next} + 13'd7) >> 3));
  assign done_push = commit_accept && complete_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_fragment <= 1'b0;
      ev_done <= 1'b0;
      ev_duplicate <= 1'b0;
      ev_overlap <= 1'b0;
      ev_no_context <= 1'b0;
      ev_no_block <= 1'b0;
      ev_oversize <= 1'b0;
    end else begin
      ev_fragment <= commit_accept;
      ev_done <= done_push;
      ev_duplicate <= 1'b0;
      ev_overlap <= 1'b0;
      ev_no_context <= 1'b0;
      ev_no_block <= 1'b0;
      ev_oversize <= 1'b0;
      if (commit && !fragment_error) begin
        if (fragment_oversize) begin
          ev_oversize <= 1'b1;
        end else if (no_context) begin
          ev_no_context <= 1'b1;
        end else if (duplicate) begin
          ev_duplicate <= 1'b1;
        end else if (seen_received || end_violation) begin
          ev_overlap <= 1'b1;
        end else if (no_block) begin
          ev_no_block <= 1'b1;
        end
      end
    end
  end

  // one context is released per cycle, the writer first
  assign readout_free_grant = readout_free_request && !commit_free;
  assign timeout_grant = (expired != '0) && !commit_free && !readout_free_request;
  assign timeout_context = encode(lowest(expired));
  assign free_valid = commit_free || readout_free_grant || timeout_grant;
  assign free_context = commit_free ? writer_context : (readout_free_grant ? readout_context : timeout_context);

  // the context being written never expires under the writer
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      expired[i] = context_valid[i] && !context_complete[i] && (context_age[i] >= cfg_reasm_limit)
                   && ((state == IDLE && !desc_pop) || (state != IDLE && state != SELECT && writer_context != ContextBits'(i)));
    end
  end

  assign tick = tick_count == cfg_reasm_tick;

  // restart the tick with every flush, because a new REASM_TICK is loaded
  // then and a count already past it would not match again until it wraps
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tick_count <= 32'd0;
      ev_timeout <= 1'b0;
    end else begin
      tick_count <= (tick || flush_contexts) ? 32'd0 : tick_count + 32'd1;
      ev_timeout <= timeout_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (core_reset) begin
        context_valid[i] <= 1'b0;
        context_complete[i] <= 1'b0;
      end else if (state == SELECT && !select_hit && select_free[i] && !fragment_error && !fragment_oversize) begin
        context_valid[i] <= 1'b1;
        context_complete[i] <= 1'b0;
      end else if ((free_valid && free_context == ContextBits'(i)) || (flush_contexts && !context_complete[i])) begin
        context_valid[i] <= 1'b0;
        context_complete[i] <= 1'b0;
      end else if (done_push && writer_context == ContextBits'(i)) begin
        context_complete[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (state == SELECT && !select_hit && select_free[i]) begin
        context_source[i] <= fragment_source;
        context_ident[i] <= fragment_ident;
        context_code[i] <= fragment_code;
        context_end_known[i] <= 1'b0;
        context_count[i] <= 9'd0;
        context_top_word[i] <= 8'd0;
        context_age[i] <= 8'd0;
      end else begin
        if (tick && context_age[i] != 8'hFF) begin
          context_age[i] <= context_age[i] + 8'd1;
        end
        if (commit_accept && writer_context == ContextBits'(i)) begin
          context_count[i] <= count_next;
          context_end_known[i] <= end_known_next;
          context_end[i] <= end_next;
          if (fragment_last > context_top_word[i]) begin
            context_top_word[i] <= fragment_last;
          end
          if (fragment_first == 8'd0) begin
            context_tc[i] <= fragment_tc;
            context_hop[i] <= fragment_hop;
            context_port[i] <= first_port;
            context_icmp_ok[i] <= first_icmp_ok;
            context_reply[i] <= first_reply;
            if (fragment_code != CodeTcp) begin
              context_checksum[i] <= first_checksum;
            end
          end
          if (fragment_code == CodeTcp && fragment_first <= 8'd2 && fragment_last >= 8'd2) begin
            context_checksum[i] <= tcp_checksum;
          end
        end
      end
    end
  end

  // completed datagrams leave in the order they completed
  clat_dn_fifo #(
    .WIDTH (ContextBits),
    .DEPTH (CONTEXTS)
  ) u_done (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (done_push),
    .push_data  (writer_context),
    .pop        (done_pop),
    .head_valid (done_valid),
    .head_data  (done_context),
    .count      (done_count)
  );

  clat_reasm_pool #(
    .CONTEXTS     (CONTEXTS),
    .CONTEXT_BITS (ContextBits)
  ) u_pool (
    .clk            (clk),
    .core_reset     (core_reset),
    .lookup_valid   (lookup_issue),
    .lookup_context (lookup_context),
    .lookup_slot    (lookup_slot),
    .lookup_ok      (lookup_ok),
    .lookup_block   (lookup_block),
    .lookup_mask    (lookup_mask),
    .mark_valid     (consume && write_word),
    .mark_block     (lookup_block),
    .mark_word      (word[3:0]),
    .read_context   (readout_context),
    .read_slot      (read_slot),
    .read_found     (read_found),
    .read_block     (read_block),
    .free_valid     (free_valid),
    .free_context   (free_context),
    .flush          (flush_contexts),
    .keep_context   (context_complete)
  );

  clat_reasm_readout #(
    .CONTEXT_BITS (ContextBits)
  ) u_readout (
    .clk                  (clk),
    .core_reset           (core_reset),
    .cfg_port_base        (cfg_port_base),
    .done_valid           (done_valid),
    .done_context         (done_context),
    .done_pop             (done_pop),
    .context_select       (readout_context),
    .context_code         (context_code[readout_context]),
    .context_end          (context_end[readout_context]),
    .context_port         (context_port[readout_context]),
    .context_checksum     (context_checksum[readout_context]),
    .context_icmp_ok      (context_icmp_ok[readout_context]),
    .context_reply        (context_reply[readout_context]),
    .context_tc           (context_tc[readout_context]),
    .context_hop          (context_hop[readout_context]),
    .context_source       (context_source[readout_context]),
    .free_request         (readout_free_request),
    .free_grant           (readout_free_grant),
    .lookup_request       (lookup_request),
    .lookup_index         (lookup_index),
    .lookup_grant         (lookup_grant),
    .desc_valid           (readout_valid),
    .desc_code            (readout_code),
    .desc_tc              (readout_tc),
    .desc_hop             (readout_hop),
    .desc_source          (readout_source),
    .desc_length          (readout_length),
    .desc_port            (readout_port),
    .desc_checksum        (readout_checksum),
    .desc_reply           (readout_reply),
    .desc_take            (readout_take),
    .read_slot            (read_slot),
    .read_found           (read_found),
    .read_block           (read_block),
    .frag_read_valid      (frag_read_valid),
    .frag_read_block      (frag_read_block),
    .frag_read_word       (frag_read_word),
    .frag_read_ready      (frag_read_ready),
    .frag_read_data_valid (frag_read_data_valid),
    .frag_read_data       (frag_read_data),
    .stream_valid         (readout_stream_valid),
    .stream_data          (readout_stream_data),
    .stream_last          (readout_stream_last),
    .stream_ready         (readout_stream_ready),
    .ev_malformed         (ev_malformed),
    .ev_protocol          (ev_protocol),
    .ev_port              (ev_port),
    .idle                 (readout_idle)
  );

  assign idle = (state == IDLE) && !write_pending && (done_count == '0) && readout_idle;

endmodule
