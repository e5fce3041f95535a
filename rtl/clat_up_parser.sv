module clat_up_parser #(
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic                 beat_valid,
  input  logic [63:0]          beat_data,
  input  logic                 beat_last,

  input  logic [31:0]          cfg_hash_seed,

  output logic                 fwd_valid,
  output logic [6:0]           fwd_set,
  output logic [49:0]          fwd_key,

  output logic                 ev_drop_malformed,
  output logic                 ev_drop_options,
  output logic                 ev_drop_fragment,
  output logic                 ev_drop_protocol,
  output logic                 ev_drop_udp_zero,
  output logic                 release_drop,

  output logic                 at_position_1,
  output logic                 at_position_2,
  output logic                 at_position_3,
  output logic                 translate_done,
  output logic                 tcp_checksum_seen,
  output logic [SLOT_BITS-1:0] packet_slot,
  output logic [15:0]          total_length,
  output logic                 protocol_udp,
  output logic                 protocol_icmp,

  input  logic [SLOT_BITS-1:0] push_slot,
  output logic                 push,
  output logic [7:0]           push_tos,
  output logic [15:0]          push_payload_length,
  output logic [13:0]          push_last_beat,
  output logic [2:0]           push_last_bytes,
  output logic [7:0]           push_hop_limit,
  output logic [1:0]           push_code,
  output logic                 push_echo_reply,
  output logic [31:0]          push_destination,

  input  logic                 buffer_not_full,
  output logic                 write_enable,
  output logic [6:0]           write_address,
  output logic [63:0]          write_data,
  output logic [7:0]           write_pointer,
  output logic                 pad_next,
  output logic                 pad_busy
);

  // beat position
  // position_flag is a one-hot copy of positions 0 to 4, so the header
  // registers are enabled without a 13-bit compare in front of them.
  logic [12:0] position;
  logic [4:0]  position_flag;
  logic        at_position_0;
  logic        at_position_4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      position <= '0;
      position_flag <= 5'd1;
    end else if (beat_valid) begin
      if (beat_last) begin
        position <= '0;
        position_flag <= 5'd1;
      end else begin
        if (position != '1) begin
          position <= position + 13'd1;
        end
        position_flag <= {position_flag[3:0], 1'b0};
      end
    end
  end

  assign at_position_0 = beat_valid && position_flag[0];
  assign at_position_1 = beat_valid && position_flag[1];
  assign at_position_2 = beat_valid && position_flag[2];
  assign at_position_3 = beat_valid && position_flag[3];
  assign at_position_4 = beat_valid && position_flag[4];

  // ipv4 header, beat 0
  logic [15:0] length_field;
  logic [16:0] length_plus_19;
  logic [12:0] last_position_next;
  logic        version_ok;
  logic        ihl_at_least_5;
  logic        ihl_is_5;
  logic        length_20;
  logic        length_28;
  logic        length_40;
  logic        fragment;
  logic [12:0] last_position;
  logic        protocol_tcp;
  logic        last_position_small;
  logic [7:0]  tos;
  logic [15:0] payload_length;
  logic [13:0] last_beat;
  logic [2:0]  last_bytes;

  assign length_field = {beat_data[23:16], beat_data[31:24]};
  assign length_plus_19 = {1'b0, length_field} + 17'd19;
  assign last_position_next = 13'((length_field - 16'd1) >> 3);

  always_ff @(posedge clk) begin
    if (at_position_0) begin
      version_ok <= beat_data[7:4] == 4'd4;
      ihl_at_least_5 <= beat_data[3:0] >= 4'd5;
      ihl_is_5 <= beat_data[3:0] == 4'd5;
      tos <= beat_data[15:8];
      total_length <= length_field;
      length_20 <= length_field >= 16'd20;
      length_28 <= length_field >= 16'd28;
      length_40 <= length_field >= 16'd40;
      fragment <= beat_data[53] || beat_data[52:48] != 5'd0 || beat_data[63:56] != 8'd0;
      last_position <= last_position_next;
      last_position_small <= last_position_next[12:2] == 11'd0;
      payload_length <= length_field - 16'd20;
      last_beat <= length_plus_19[16:3];
      last_bytes <= length_plus_19[2:0];
    end
  end

  // beat 1
  logic [7:0]  hop_limit;
  logic [31:0] source_address;

  always_ff @(posedge clk) begin
    if (at_position_1) begin
      hop_limit <= beat_data[7:0];
      protocol_tcp <= beat_data[15:8] == 8'd6;
      protocol_udp <= beat_data[15:8] == 8'd17;
      protocol_icmp <= beat_data[15:8] == 8'd1;
      source_address <= {beat_data[39:32], beat_data[47:40], beat_data[55:48], beat_data[63:56]};
    end
  end

  // beat 2
  logic [31:0] destination_address;
  logic [15:0] source_port;
  logic        echo_ok;
  logic        echo_reply;

  always_ff @(posedge clk) begin
    if (at_position_2) begin
      destination_address <= {beat_data[7:0], beat_data[15:8], beat_data[23:16], beat_data[31:24]};
      source_port <= {beat_data[39:32], beat_data[47:40]};
      echo_ok <= (beat_data[39:32] == 8'd8 || beat_data[39:32] == 8'd0) && beat_data[47:40] == 8'd0;
      echo_reply <= beat_data[39:32] == 8'd0;
    end
  end

  // drop checks
  // The decision is taken on beat 3, or on an earlier tlast. A tlast on beat
  // 0 or 1 is always malformed, because T of at least 20 needs three beats.
  logic decide;
  logic last_matches;
  logic tlast_wrong;
  logic malformed;
  logic drop_options;
  logic drop_fragment;
  logic drop_protocol;
  logic drop_udp_zero;
  logic translate;

  logic before_3;

  assign before_3 = position_flag[0] || position_flag[1] || position_flag[2];
  assign decide = beat_valid && (position_flag[3] || (beat_last && before_3));
  assign last_matches = last_position_small && last_position[1:0] == position[1:0];
  assign tlast_wrong = position_flag[0] || position_flag[1] || (beat_last ? !last_matches : last_position_small);

  assign malformed = !version_ok
                  || !ihl_at_least_5
                  || !length_20
                  || tlast_wrong
                  || (protocol_tcp && !length_40)
                  || ((protocol_udp || protocol_icmp) && !length_28);
  assign drop_options = !malformed && !ihl_is_5;
  assign drop_fragment = !malformed && ihl_is_5 && fragment;
  assign drop_protocol = !malformed && ihl_is_5 && !fragment
                      && !(protocol_tcp || protocol_udp || (protocol_icmp && echo_ok));
  assign drop_udp_zero = !malformed && ihl_is_5 && !fragment && protocol_udp
                      && beat_data[31:16] == 16'd0;
  assign translate = decide && !malformed && !drop_options && !drop_fragment
                  && !drop_protocol && !drop_udp_zero;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_drop_malformed <= 1'b0;
      ev_drop_options <= 1'b0;
      ev_drop_fragment <= 1'b0;
      ev_drop_protocol <= 1'b0;
      ev_drop_udp_zero <= 1'b0;
      release_drop <= 1'b0;
      translate_done <= 1'b0;
    end else begin
      ev_drop_malformed <= decide && malformed;
      ev_drop_options <= decide && drop_options;
      ev_drop_fragment <= decide && drop_fragment;
      ev_drop_protocol <= decide && drop_protocol;
      ev_drop_udp_zero <= decide && drop_udp_zero;
      release_drop <= decide && !translate;
      translate_done <= translate;
    end
  end

  // descriptor
  // The descriptor is written from the header registers in the cycle after
  // the decision. Beat 0 of the next packet can be in the input register
  // then, but its fields are only taken at the end of that cycle.
  assign push = translate_done;
  assign push_tos = tos;
  assign push_payload_length = payload_length;
  assign push_last_beat = last_beat;
  assign push_last_bytes = last_bytes;
  assign push_hop_limit = hop_limit;
  assign push_code = {protocol_udp, protocol_tcp};
  assign push_echo_reply = echo_reply;
  assign push_destination = destination_address;

  // nat key and lookup request
  // The key is taken on every beat 3, whatever the decision, and fwd_key is
  // read straight from it. It holds through the request cycle because the
  // next beat 3 is four beats later.
  logic [49:0] key;

  always_ff @(posedge clk) begin
    if (at_position_3) begin
      key <= {push_code,
              source_address,
              protocol_icmp ? {beat_data[7:0], beat_data[15:8]} : source_port};
    end
  end

  logic [6:0] set;

  clat_hash u_hash (
    .key  (key),
    .seed (cfg_hash_seed),
    .set  (set)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= translate_done;
    end
  end

  always_ff @(posedge clk) begin
    if (translate_done) begin
      fwd_set <= set;
    end
  end

  assign fwd_key = key;

  // packet state after the decision
  logic translating;
  logic past_last;
  logic at_last_position;

  assign at_last_position = position == last_position;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      translating <= 1'b0;
      past_last <= 1'b0;
    end else if (beat_valid && beat_last) begin
      translating <= 1'b0;
      past_last <= 1'b0;
    end else if (translate) begin
      translating <= 1'b1;
    end else if (beat_valid && translating && at_last_position) begin
      past_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (translate) begin
      packet_slot <= push_slot;
    end
  end

  assign tcp_checksum_seen = at_position_4 && translating && protocol_tcp;

  // buffer writes
  // Beats 2 and 3 are written before the decision and taken back when the
  // packet is dropped. A translated packet writes up to its last position
  // from the header, and a tlast found before it is made up with zero beats
  // while tready is held low, so every descriptor owns exactly its beats.
  logic [1:0]  rollback;
  logic        beat_write;
  logic        pad_start;
  logic        pad_write;
  logic [12:0] pad_count;

  assign beat_write = beat_valid
                   && (position_flag[2] || position_flag[3] || (translating && !past_last));
  assign pad_start = beat_valid && beat_last && translating && !past_last && !at_last_position;
  assign pad_write = pad_busy && buffer_not_full;
  assign pad_next = pad_start || (pad_busy && !(pad_write && pad_count == 13'd1));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pad_busy <= 1'b0;
    end else begin
      pad_busy <= pad_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pad_start) begin
      pad_count <= last_position - position;
    end else if (pad_write) begin
      pad_count <= pad_count - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rollback <= 2'd0;
    end else if (decide && !translate) begin
      rollback <= position_flag[3] ? 2'd2 : {1'b0, position_flag[2]};
    end else begin
      rollback <= 2'd0;
    end
  end

  assign write_enable = beat_write || pad_write;
  assign write_address = write_pointer[6:0];
  assign write_data = pad_busy ? 64'd0 : beat_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'(write_enable) - 8'(rollback);
    end
  end

  // padding and rollback never meet a beat write
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(pad_busy && beat_write));
      assert (!(rollback != 2'd0 && write_enable));
    end
  end

endmodule
