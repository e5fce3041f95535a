module clat_dn_rebuild (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [15:0] address_constant,

  input  logic        order_valid,
  input  logic        order_reassembled,
  output logic        order_pop,

  input  logic        desc_valid,
  input  logic        desc_fragment,
  input  logic        desc_error,
  input  logic [1:0]  desc_code,
  input  logic [7:0]  desc_tc,
  input  logic [7:0]  desc_hop,
  input  logic [31:0] desc_source,
  input  logic [15:0] desc_length,
  input  logic [15:0] desc_port,
  input  logic [15:0] desc_checksum,
  input  logic        desc_reply,
  output logic        desc_pop,

  input  logic        readout_valid,
  input  logic [1:0]  readout_code,
  input  logic [7:0]  readout_tc,
  input  logic [7:0]  readout_hop,
  input  logic [31:0] readout_source,
  input  logic [15:0] readout_length,
  input  logic [15:0] readout_port,
  input  logic [15:0] readout_checksum,
  input  logic        readout_reply,
  output logic        readout_take,

  input  logic        entry_valid,
  input  logic [50:0] entry,
  output logic        entry_pop,

  input  logic        direct_valid,
  input  logic [63:0] direct_data,
  input  logic        direct_last,
  input  logic        direct_error,
  output logic        direct_ready,

  input  logic        reassembled_valid,
  input  logic [63:0] reassembled_data,
  input  logic        reassembled_last,
  output logic        reassembled_ready,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  input  logic        out_ready,

  output logic        ev_packet,
  output logic        ev_drop_entry,
  output logic        idle
);

  localparam logic [1:0] CodeIcmp = 2'd0;
  localparam logic [1:0] CodeTcp = 2'd1;
  localparam logic [1:0] CodeUdp = 2'd2;

  function automatic logic [15:0] fold(input logic [20:0] value);
    logic [16:0] partial;
    partial = {1'b0, value[15:0]} + {12'd0, value[20:16]};
    return partial[15:0] + {15'd0, partial[16]};
  endfunction

  function automatic logic [7:0] protocol(input logic [1:0] code);
    case (code)
      CodeTcp: return 8'd6;
      CodeUdp: return 8'd17;
      default: return 8'd1;
    endcase
  endfunction

  function automatic logic [31:0] wire_order(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // carry-save sum of up to eight terms, as a sum and a carry word
  function automatic logic [41:0] compress(input logic [7:0][20:0] terms);
    logic [20:0] sum_bits;
    logic [20:0] carry_bits;
    logic [20:0] term;
    logic [20:0] next_carry;
    sum_bits = 21'd0;
    carry_bits = 21'd0;
    for (int i = 0; i < 8; i++) begin
      term = terms[i];
      next_carry = ((sum_bits & carry_bits) | (sum_bits & term) | (carry_bits & term)) << 1;
      sum_bits = sum_bits ^ carry_bits ^ term;
      carry_bits = next_carry;
    end
    return {carry_bits, sum_bits};
  endfunction

  function automatic logic [20:0] total(input logic [7:0][20:0] terms);
    logic [41:0] pair;
    pair = compress(terms);
    return pair[41:21] + pair[20:0];
  endfunction

  // next packet, prepared while the previous one is sent
  logic        take;
  logic        take_error;
  logic [1:0]  take_code;
  logic [7:0]  take_tc;
  logic [7:0]  take_hop;
  logic [31:0] take_source;
  logic [15:0] take_length;
  logic        take_reply;
  logic [7:0]  take_protocol;
  logic [41:0] desc_header_sum;
  logic [41:0] readout_header_sum;
  logic [41:0] desc_transport_sum;
  logic [41:0] readout_transport_sum;
  logic [7:0][20:0] header_entry_terms;
  logic [7:0][20:0] transport_entry_terms;

  logic        prepared;
  logic        prepared_reassembled;
  logic        prepared_error;
  logic [1:0]  prepared_code;
  logic        prepared_reply;
  logic [7:0]  prepared_tc;
  logic [7:0]  prepared_hop;
  logic [7:0]  prepared_protocol;
  logic [31:0] prepared_source;
  logic [15:0] prepared_total_length;
  logic [13:0] prepared_last_beat;
  logic [13:0] prepared_words;
  logic [7:0]  prepared_keep;
  logic [41:0] prepared_header_sum;
  logic [41:0] prepared_transport_sum;

  // packet being sent
  logic        move;
  logic        drop_now;
  logic        active;
  logic        active_reassembled;
  logic        active_drop;
  logic        active_error;
  logic [1:0]  active_code;
  logic        active_reply;
  logic [7:0]  active_hop;
  logic [7:0]  active_protocol;
  logic [31:0] active_source;
  logic [31:0] active_address;
  logic [15:0] active_port;
  logic [13:0] active_beat;
  logic [13:0] active_last_beat;
  logic [13:0] words_left;
  logic [7:0]  active_keep;
  logic [31:0] held;
  logic [20:0] header_sum;
  logic [20:0] transport_sum;
  logic [15:0] transport_fold;
  logic [15:0] header_checksum;
  logic [15:0] transport_checksum;

  logic        stream_valid;
  logic [63:0] stream_data;
  logic        stream_last;
  logic        stream_error;
  logic        need_word;
  logic        consume_ready;
  logic        consume;
  logic        emit;
  logic        early_end;
  logic        final_beat;
  logic        finish;
  logic        error_seen;
  logic [63:0] beat_bytes;
  logic [63:0] first_beat;

  // prepare
  // take only into an empty stage to keep the entry check off the load enables. no cycle is lost,
  // because a packet that starts holds the active stage for at least one more cycle
  assign take = !prepared && order_valid
                && (order_reassembled ? readout_valid : (desc_valid && !desc_fragment));
  assign order_pop = take;
  assign desc_pop = take && !order_reassembled;
  assign readout_take = take && order_reassembled;

  assign take_error = order_reassembled ? 1'b0 : desc_error;
  assign take_code = order_reassembled ? readout_code : desc_code;
  assign take_tc = order_reassembled ? readout_tc : desc_tc;
  assign take_hop = order_reassembled ? readout_hop : desc_hop;
  assign take_source = order_reassembled ? readout_source : desc_source;
  assign take_length = order_reassembled ? readout_length : desc_length;
  assign take_reply = order_reassembled ? readout_reply : desc_reply;

  assign take_protocol = protocol(take_code);

  // IPv4 header words known before the entry, summed for each source before the select
  function automatic logic [41:0] header_base(input logic [1:0] code, input logic [7:0] tc, input logic [15:0] length,
                                              input logic [7:0] hop, input logic [31:0] source);
    logic [7:0][20:0] terms;
    terms[0] = 21'h8514;
    terms[1] = {13'd0, tc};
    terms[2] = {5'd0, length};
    terms[3] = {5'd0, hop, protocol(code)};
    terms[4] = {5'd0, source[31:16]};
    terms[5] = {5'd0, source[15:0]};
    terms[6] = 21'd0;
    terms[7] = 21'd0;
    return compress(terms);
  endfunction

  // transport checksum less the old port and the prefixes, and for ICMP the rest of the pseudo-header.
  // The last ICMP term joins next header 58 with the change of echo type.
  function automatic logic [41:0] transport_base(input logic [1:0] code, input logic [15:0] checksum,
                                                 input logic [15:0] port, input logic [31:0] source,
                                                 input logic [15:0] length, input logic reply,
                                                 input logic [15:0] constant);
    logic [7:0][20:0] terms;
    terms[0] = {5'd0, ~checksum};
    terms[1] = {5'd0, constant};
    terms[2] = {5'd0, ~port};
    terms[3] = (code == CodeIcmp) ? {5'd0, ~source[31:16]} : 21'd0;
    terms[4] = (code == CodeIcmp) ? {5'd0, ~source[15:0]} : 21'd0;
    terms[5] = (code == CodeIcmp) ? {5'd0, ~length} : 21'd0;
    terms[6] = (code == CodeIcmp) ? (reply ? 21'h7EC5 : 21'h87C5) : 21'd0;
    terms[7] = 21'd0;
    return compress(terms);
  endfunction

  assign desc_header_sum = header_base(desc_code, desc_tc, desc_length, desc_hop, desc_source);
  assign readout_header_sum = header_base(readout_code, readout_tc, readout_length, readout_hop, readout_source);
  assign desc_transport_sum = transport_base(desc_code, desc_checksum, desc_port, desc_source, desc_length,
                                             desc_reply, address_constant);
  assign readout_transport_sum = transport_base(readout_code, readout_checksum, readout_port, readout_source,
                                                readout_length, readout_reply, address_constant);

  // the entry adds the private address and port
  assign header_entry_terms[0] = prepared_header_sum[20:0];
  assign header_entry_terms[1] = prepared_header_sum[41:21];
  assign header_entry_terms[2] = {5'd0, entry[31:16]};
  assign header_entry_terms[3] = {5'd0, entry[15:0]};
  assign transport_entry_terms[0] = prepared_transport_sum[20:0];
  assign transport_entry_terms[1] = prepared_transport_sum[41:21];
  assign transport_entry_terms[2] = {5'd0, entry[47:32]};
  assign transport_entry_terms[3] = (prepared_code == CodeIcmp) ? 21'd0 : {5'd0, entry[31:16]};
  assign transport_entry_terms[4] = (prepared_code == CodeIcmp) ? 21'd0 : {5'd0, entry[15:0]};
  for (genvar i = 4; i < 8; i++) begin : g_header_unused
    assign header_entry_terms[i] = 21'd0;
  end
  for (genvar i = 5; i < 8; i++) begin : g_transport_unused
    assign transport_entry_terms[i] = 21'd0;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prepared <= 1'b0;
    end else if (take) begin
      prepared <= 1'b1;
    end else if (move) begin
      prepared <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      prepared_reassembled <= order_reassembled;
      prepared_error <= take_error;
      prepared_code <= take_code;
      prepared_reply <= take_reply;
      prepared_tc <= take_tc;
      prepared_hop <= take_hop;
      prepared_protocol <= take_protocol;
      prepared_source <= take_source;
      prepared_total_length <= take_length + 16'd20;
      prepared_last_beat <= 14'(({1'b0, take_length} + 17'd19) >> 3);
      prepared_words <= 14'(({1'b0, take_length} + 17'd7) >> 3);
      prepared_keep <= (take_length[2:0] == 3'd4) ? 8'hFF : 8'((9'd1 << {take_length[2:0] + 3'd4}) - 9'd1);
      prepared_header_sum <= order_reassembled ? readout_header_sum : desc_header_sum;
      prepared_transport_sum <= order_reassembled ? readout_transport_sum : desc_transport_sum;
    end
  end

  // start a packet when its entry is in and beat 0 can leave, or drop it
  assign drop_now = prepared_error || !entry[50] || (entry[49:48] != prepared_code);
  assign move = prepared && !active && entry_valid && (drop_now || out_ready);
  assign entry_pop = move;

  assign stream_valid = active_reassembled ? reassembled_valid : direct_valid;
  assign stream_data = active_reassembled ? reassembled_data : direct_data;
  assign stream_last = active_reassembled ? reassembled_last : direct_last;
  assign stream_error = !active_reassembled && direct_error;

  // beat m takes stream word m - 2 while any is left
  assign need_word = (active_beat >= 14'd2) && (words_left != 14'd0);
  assign consume_ready = active && (active_drop || (out_ready && need_word));
  assign consume = consume_ready && stream_valid;
  assign direct_ready = consume_ready && !active_reassembled;
  assign reassembled_ready = consume_ready && active_reassembled;
  assign emit = active && !active_drop && out_ready && (!need_word || stream_valid);
  assign early_end = consume && stream_last && (words_left != 14'd1);
  assign final_beat = (active_beat == active_last_beat) || early_end;
  assign finish = active_drop ? (consume && stream_last) : (emit && final_beat);
  assign error_seen = active_error || (consume && stream_error);

  assign header_checksum = ~fold(header_sum);
  assign transport_checksum = (active_code == CodeUdp && transport_fold == 16'hFFFF) ? 16'hFFFF : ~transport_fold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= 1'b0;
    end else if (move) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      active_reassembled <= prepared_reassembled;
      active_drop <= drop_now;
      active_error <= prepared_error;
      active_code <= prepared_code;
      active_reply <= prepared_reply;
      active_hop <= prepared_hop;
      active_protocol <= prepared_protocol;
      active_source <= prepared_source;
      active_address <= entry[31:0];
      active_port <= entry[47:32];
      active_beat <= 14'd1;
      active_last_beat <= prepared_last_beat;
      words_left <= prepared_words;
      active_keep <= prepared_keep;
      header_sum <= total(header_entry_terms);
      transport_sum <= total(transport_entry_terms);
    end else begin
      if (emit) begin
        active_beat <= active_beat + 14'd1;
      end
      if (consume) begin
        words_left <= words_left - 14'd1;
        held <= stream_data[63:32];
      end
      if (consume && stream_error) begin
        active_error <= 1'b1;
      end
    end
    transport_fold <= fold(transport_sum);
  end

  // beat 0 leaves in the cycle the packet starts
  assign first_beat = {8'h00, 8'h40, 8'h00, 8'h00, prepared_total_length[7:0], prepared_total_length[15:8],
                       prepared_tc, 8'h45};

  always_comb begin
    beat_bytes = {stream_data[31:0], held};
    case (active_beat)
      14'd1: begin
        beat_bytes = {wire_order(active_source), header_checksum[7:0], header_checksum[15:8],
                      active_protocol, active_hop};
      end
      14'd2: begin
        beat_bytes = {stream_data[31:0], wire_order(active_address)};
        if (active_code == CodeIcmp) begin
          beat_bytes[39:32] = active_reply ? 8'd0 : 8'd8;
          beat_bytes[63:48] = {transport_checksum[7:0], transport_checksum[15:8]};
        end else begin
          beat_bytes[63:48] = {active_port[7:0], active_port[15:8]};
        end
      end
      14'd3: begin
        if (active_code == CodeUdp) begin
          beat_bytes[31:16] = {transport_checksum[7:0], transport_checksum[15:8]};
        end else if (active_code == CodeIcmp) begin
          beat_bytes[15:0] = {active_port[7:0], active_port[15:8]};
        end
      end
      14'd4: begin
        if (active_code == CodeTcp) begin
          beat_bytes[47:32] = {transport_checksum[7:0], transport_checksum[15:8]};
        end
      end
      default: begin
      end
    endcase
  end

  assign out_valid = (move && !drop_now) || emit;
  assign out_data = move ? first_beat : beat_bytes;
  assign out_last = !move && final_beat;
  assign out_keep = (!move && final_beat && !early_end) ? active_keep : 8'hFF;

  assign ev_packet = finish && !active_drop && !error_seen;
  assign ev_drop_entry = finish && active_drop && !error_seen;
  assign idle = !prepared && !active;

endmodule
