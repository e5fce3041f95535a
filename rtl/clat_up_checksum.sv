module clat_up_checksum #(
  parameter int DESCRIPTORS = 3,
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic [15:0]          cfg_port_base,
  input  logic [31:0]          cfg_public_addr,
  input  logic [95:0]          cfg_src_prefix,
  input  logic [95:0]          cfg_dst_prefix,

  input  logic [63:0]          beat_data,
  input  logic                 at_position_1,
  input  logic                 at_position_2,
  input  logic                 at_position_3,
  input  logic                 translate_done,
  input  logic                 tcp_checksum_seen,
  input  logic [SLOT_BITS-1:0] packet_slot,
  input  logic [15:0]          total_length,
  input  logic                 protocol_udp,
  input  logic                 protocol_icmp,

  input  logic                 fwd_result_valid,
  input  logic [9:0]           fwd_result_index,

  input  logic                 head_advance,
  input  logic [1:0]           head_code,
  output logic [15:0]          out_port,
  output logic [15:0]          out_checksum
);

  // ones' complement sum, carry select so the end-around carry is one mux
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, a} + {1'b0, b};
    plus_one = a + b + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  function automatic logic [15:0] word_at(input logic [63:0] data, input int byte_index);
    return {data[8 * byte_index +: 8], data[8 * byte_index + 8 +: 8]};
  endfunction

  // configuration words
  // The 14 prefix and address words are summed one a cycle, over and over,
  // into a 20-bit binary sum that is folded to 16 bits in two further
  // cycles. The active configuration only changes while the core is empty
  // and is followed by the 128-cycle table clear, so the sum has long
  // settled when the first packet arrives.
  logic [13:0]  word_select;
  logic [223:0] config_words;
  logic [15:0]  config_word_next;
  logic [15:0]  config_word;
  logic         config_first;
  logic         config_last;
  logic [19:0]  config_running;
  logic [19:0]  config_total;
  logic [16:0]  config_folded;
  logic [15:0]  config_sum;

  assign config_words = {cfg_src_prefix, cfg_public_addr, cfg_dst_prefix};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_select <= 14'd1;
    end else begin
      word_select <= {word_select[12:0], word_select[13]};
    end
  end

  always_comb begin
    config_word_next = '0;
    for (int i = 0; i < 14; i++) begin
      config_word_next |= word_select[i] ? config_words[16 * (13 - i) +: 16] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    config_word <= config_word_next;
    config_first <= word_select[0];
    config_last <= word_select[13];
  end

  // fold
  always_ff @(posedge clk) begin
    config_running <= config_first ? {4'd0, config_word} : config_running + {4'd0, config_word};
    if (config_last) begin
      config_total <= config_running + {4'd0, config_word};
    end
    config_folded <= {1'b0, config_total[15:0]} + {13'd0, config_total[19:16]};
    config_sum <= config_folded[15:0] + {15'd0, config_folded[16]};
  end

  // header terms, beat 1
  logic [15:0] source_pair;
  logic [15:0] length_term;

  always_ff @(posedge clk) begin
    if (at_position_1) begin
      source_pair <= ones_add(~word_at(beat_data, 4), ~word_at(beat_data, 6));
      length_term <= ones_add(total_length, config_sum);
    end
  end

  // beat 2
  // ICMP for IPv4 has no pseudo-header, so its source address is not taken
  // out. The ICMP constant takes the pseudo-header length T - 20 down by 20,
  // adds next header 58 and changes the type word (0x0800 to 0x8000, or
  // 0x0000 to 0x8100).
  localparam logic [15:0] ICMP_REQUEST_TERM = 16'h7826;
  localparam logic [15:0] ICMP_REPLY_TERM = 16'h8126;

  logic [15:0] first_sum;
  logic [15:0] middle_term;
  logic [15:0] echo_term;
  logic [15:0] echo_constant;

  assign echo_constant = beat_data[39:32] == 8'd0 ? ICMP_REPLY_TERM : ICMP_REQUEST_TERM;

  always_ff @(posedge clk) begin
    if (at_position_2) begin
      first_sum <= protocol_icmp ? length_term : ones_add(source_pair, config_sum);
      middle_term <= protocol_icmp ? ones_add(word_at(beat_data, 0), word_at(beat_data, 2))
                                   : ~word_at(beat_data, 4);
      echo_term <= protocol_icmp ? ones_add(~word_at(beat_data, 6), echo_constant) : 16'd0;
    end
  end

  // beat 3
  logic [15:0] left_sum;
  logic [15:0] right_sum;
  logic [15:0] last_term;

  always_comb begin
    if (protocol_icmp) begin
      last_term = ~word_at(beat_data, 0);
    end else if (protocol_udp) begin
      last_term = ~word_at(beat_data, 2);
    end else begin
      last_term = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (at_position_3) begin
      left_sum <= ones_add(first_sum, middle_term);
      right_sum <= ones_add(echo_term, last_term);
    end
  end

  // per-descriptor sums
  logic [15:0]          slot_sum [DESCRIPTORS];
  logic [15:0]          slot_port [DESCRIPTORS];
  logic [15:0]          slot_tcp [DESCRIPTORS];
  logic [SLOT_BITS-1:0] result_slot;
  logic [SLOT_BITS-1:0] port_slot;
  logic                 port_added;
  logic [15:0]          public_port;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_slot <= '0;
      port_added <= 1'b0;
    end else begin
      port_added <= fwd_result_valid;
      if (fwd_result_valid) begin
        result_slot <= result_slot == SLOT_BITS'(DESCRIPTORS - 1) ? '0 : result_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_result_valid) begin
      public_port <= cfg_port_base + {6'd0, fwd_result_index};
      port_slot <= result_slot;
    end
  end

  for (genvar slot = 0; slot < DESCRIPTORS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (translate_done && packet_slot == SLOT_BITS'(slot)) begin
        slot_sum[slot] <= ones_add(left_sum, right_sum);
      end else if (port_added && port_slot == SLOT_BITS'(slot)) begin
        slot_sum[slot] <= ones_add(slot_sum[slot], public_port);
      end
      if (port_added && port_slot == SLOT_BITS'(slot)) begin
        slot_port[slot] <= public_port;
      end
      if (tcp_checksum_seen && packet_slot == SLOT_BITS'(slot)) begin
        slot_tcp[slot] <= ~word_at(beat_data, 4);
      end
    end
  end

  // head descriptor
  // head_select is a one-hot copy of the translator's head slot, kept here
  // so that the slot reads below do not load the translator's own pointer.
  logic [DESCRIPTORS-1:0] head_select;
  logic [15:0]            head_sum;
  logic [15:0]            head_tcp;
  logic [15:0]            head_port;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_select <= DESCRIPTORS'(1);
    end else if (head_advance) begin
      head_select <= {head_select[DESCRIPTORS-2:0], head_select[DESCRIPTORS-1]};
    end
  end

  always_comb begin
    head_sum = '0;
    head_tcp = '0;
    head_port = '0;
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      head_sum |= head_select[slot] ? slot_sum[slot] : 16'd0;
      head_tcp |= head_select[slot] ? slot_tcp[slot] : 16'd0;
      head_port |= head_select[slot] ? slot_port[slot] : 16'd0;
    end
  end

  // tcp checksum, one cycle ahead of its issue
  logic [15:0] tcp_sum;

  always_ff @(posedge clk) begin
    tcp_sum <= ones_add(head_sum, head_tcp);
  end

  // outgoing fields
  // Both are registered from the head descriptor in every cycle and used in
  // the assembly cycle of a beat issued in the cycle before. The port is
  // added to the sum five cycles after the request is issued, which is
  // before beat 5 of the packet can be issued.
  logic [15:0] final_sum;
  logic [15:0] checksum;

  assign final_sum = head_code == 2'd1 ? tcp_sum : head_sum;
  assign checksum = ~final_sum;

  always_ff @(posedge clk) begin
    out_checksum <= head_code == 2'd2 && checksum == 16'd0 ? 16'hFFFF : checksum;
    out_port <= head_port;
  end

endmodule
