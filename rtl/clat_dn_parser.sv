module clat_dn_parser #(
  parameter int DESCRIPTOR_DEPTH = 8
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_first,

  input  logic [15:0] cfg_port_base,
  input  logic [31:0] cfg_public_addr,
  input  logic [95:0] cfg_src_prefix,
  input  logic [95:0] cfg_dst_prefix,

  output logic        direct_request,
  output logic [9:0]  direct_index,
  output logic        credit_release,
  output logic        slot_release,

  output logic        write_valid,
  output logic        write_commit,
  output logic [63:0] write_data,
  output logic        write_last,
  output logic        write_error,

  output logic        packet_push,
  output logic        packet_fragment,

  input  logic        descriptor_pop,
  output logic        descriptor_valid,
  output logic        descriptor_fragment,
  output logic        descriptor_error,
  output logic [1:0]  descriptor_code,
  output logic [7:0]  descriptor_tc,
  output logic [7:0]  descriptor_hop,
  output logic [31:0] descriptor_source,
  output logic [15:0] descriptor_length,
  output logic [15:0] descriptor_port,
  output logic [15:0] descriptor_checksum,
  output logic        descriptor_reply,
  output logic [31:0] descriptor_ident,
  output logic [7:0]  descriptor_first_word,
  output logic [11:0] descriptor_end,
  output logic        descriptor_more,
  output logic        descriptor_oversize,
  output logic        descriptor_empty,
  output logic        push_waiting,

  output logic        ev_malformed,
  output logic        ev_address,
  output logic        ev_protocol,
  output logic        ev_port
);

  localparam logic [1:0] CodeIcmp = 2'd0;
  localparam logic [1:0] CodeTcp = 2'd1;
  localparam logic [1:0] CodeUdp = 2'd2;
  localparam int DescriptorWidth = 106;

  function automatic logic [63:0] network_order(input logic [63:0] data);
    for (int i = 0; i < 8; i++) begin
      network_order[63-8*i -: 8] = data[8*i +: 8];
    end
  endfunction

  function automatic logic [1:0] protocol_code(input logic [7:0] next_header);
    case (next_header)
      8'd6:    protocol_code = CodeTcp;
      8'd17:   protocol_code = CodeUdp;
      default: protocol_code = CodeIcmp;
    endcase
  endfunction

  function automatic logic [4:0] header_length(input logic [7:0] next_header);
    case (next_header)
      8'd6:    header_length = 5'd20;
      8'd17:   header_length = 5'd8;
      8'd58:   header_length = 5'd8;
      8'd44:   header_length = 5'd16;
      default: header_length = 5'd0;
    endcase
  endfunction

  logic [63:0] be;
  logic [13:0] index;
  logic [13:0] next_index;
  logic [13:0] last_index;
  logic        at_last_index;

  // header fields
  logic        version_ok;
  logic        length_ok;
  logic        next_ok;
  logic        fragment;
  logic [1:0]  code;
  logic [7:0]  traffic_class;
  logic [7:0]  hop_limit;
  logic [15:0] payload_length;
  logic [31:0] source;
  logic        address_ok;
  logic        address_ok_now;
  logic        header_ok;

  // transport or fragment header, beat 5
  logic        beat5;
  logic [15:0] port_now;
  logic [15:0] port_offset;
  logic        port_ok_now;
  logic        icmp_ok_now;
  logic        udp_zero_now;
  logic        inner_ok_now;
  logic        words_bad_now;
  logic [16:0] fragment_end_now;
  logic        fragment_alive_now;
  logic [15:0] port;
  logic [15:0] checksum;
  logic        reply;
  logic        port_ok;
  logic        icmp_ok;
  logic        udp_zero;
  logic        inner_ok;
  logic        words_bad;
  logic [31:0] ident;
  logic [7:0]  first_word;
  logic [16:0] fragment_end;
  logic        more;

  // packet state
  logic        alive;
  logic        resolved;
  logic        pushed;
  logic        credit_held;
  logic        credit_held_now;
  logic        resolving;
  logic        length_error;
  logic        pushing;
  logic        pushed_now;
  logic        protocol_ok;
  logic        malformed_header;
  logic        push_pending;
  logic        push_error;

  logic [DescriptorWidth-1:0] push_data;
  logic [DescriptorWidth-1:0] head_data;
  logic [$clog2(DESCRIPTOR_DEPTH+1)-1:0] descriptor_count;

  assign be = network_order(beat_data);
  assign index = beat_first ? 14'd0 : next_index;
  assign at_last_index = (index != 14'd0) && (index == last_index);
  assign beat5 = beat_valid && (index == 14'd5);
  assign header_ok = version_ok && length_ok && address_ok && next_ok;
  assign address_ok_now = address_ok && !(index == 14'd4 && be != {cfg_src_prefix[31:0], cfg_public_addr});

  // beat 5 checks
  assign port_now = (code == CodeIcmp) ? be[31:16] : be[47:32];
  assign port_offset = port_now - cfg_port_base;
  assign port_ok_now = port_offset[15:10] == 6'd0;
  assign icmp_ok_now = (code != CodeIcmp) || ((be[63:57] == 7'd64) && (be[55:48] == 8'd0));
  assign udp_zero_now = (code == CodeUdp) && (be[15:0] == 16'd0);
  assign inner_ok_now = (be[63:56] == 8'd6) || (be[63:56] == 8'd17) || (be[63:56] == 8'd58);
  assign words_bad_now = be[32] && (payload_length[2:0] != 3'd0);
  assign fragment_end_now = {1'b0, be[47:35], 3'b000} + {1'b0, payload_length} - 17'd8;

  assign direct_request = beat5 && !fragment && header_ok && icmp_ok_now && !udp_zero_now
                          && port_ok_now && !(beat_last && last_index != 14'd5);
  assign direct_index = port_offset[9:0];
  assign fragment_alive_now = fragment && header_ok && inner_ok_now && !words_bad_now && !beat_last;

  // beat 5 of a dropped packet is written but not committed
  assign write_data = beat_data;
  assign write_valid = beat_valid && ((index == 14'd5 && !fragment && header_ok)
                                      || (index > 14'd5 && alive && index <= last_index));
  assign write_commit = (index == 14'd5) ? direct_request : write_valid;
  assign write_last = beat_last || at_last_index;
  assign write_error = beat_last ^ at_last_index;

  // resolution at tlast or at the last beat that the length allows
  assign resolving = beat_valid && (beat_first || !resolved) && (beat_last || at_last_index);
  assign length_error = beat_last ^ at_last_index;
  assign pushing = write_commit && !(pushed && !beat_first) && ((index == 14'd7) || write_last);
  assign pushed_now = (pushed && !beat_first) || pushing;

  assign protocol_ok = next_ok && (fragment ? (beat5 ? inner_ok_now : inner_ok)
                                             : (beat5 ? icmp_ok_now : icmp_ok));
  assign malformed_header = !version_ok || !length_ok || (fragment && (beat5 ? words_bad_now : words_bad));

  always_comb begin
    ev_malformed = 1'b0;
    ev_address = 1'b0;
    ev_protocol = 1'b0;
    ev_port = 1'b0;
    if (resolving) begin
      if (length_error || (!pushed_now && (beat_first || malformed_header))) begin
        ev_malformed = 1'b1;
      end else if (!pushed_now) begin
        if (!address_ok_now) begin
          ev_address = 1'b1;
        end else if (!protocol_ok) begin
          ev_protocol = 1'b1;
        end else if (beat5 ? udp_zero_now : udp_zero) begin
          ev_malformed = 1'b1;
        end else if (!(beat5 ? port_ok_now : port_ok)) begin
          ev_port = 1'b1;
        end
      end
    end
  end

  // credit and slot held from the first beat
  assign credit_held_now = beat_first || credit_held;
  assign credit_release = beat_valid && credit_held_now && !direct_request && (beat5 || resolving);
  assign slot_release = resolving && !pushed_now;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_index <= 14'd0;
      resolved <= 1'b0;
      pushed <= 1'b0;
      alive <= 1'b0;
      credit_held <= 1'b0;
      push_pending <= 1'b0;
      push_error <= 1'b0;
    end else begin
      push_pending <= pushing;
      if (pushing) begin
        push_error <= write_error;
      end
      if (beat_valid) begin
        if (index != 14'h3FFF) begin
          next_index <= index + 14'd1;
        end
        resolved <= (resolved && !beat_first) || resolving;
        pushed <= pushed_now;
        credit_held <= credit_held_now && !(beat5 || resolving);
        if (beat_first) begin
          alive <= 1'b0;
        end else if (beat5) begin
          alive <= direct_request || fragment_alive_now;
        end
      end
    end
  end

  // field capture
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      case (index)
        14'd0: begin
          version_ok <= be[63:60] == 4'd6;
          traffic_class <= be[59:52];
          payload_length <= be[31:16];
          hop_limit <= be[7:0];
          last_index <= 14'((be[31:16] + 17'd39) >> 3);
          // the IPv4 total length P + 20 must fit in 16 bits
          length_ok <= (be[31:16] >= {11'd0, header_length(be[15:8])}) && (be[31:16] <= 16'd65515);
          next_ok <= (be[15:8] == 8'd6) || (be[15:8] == 8'd17) || (be[15:8] == 8'd58) || (be[15:8] == 8'd44);
          fragment <= be[15:8] == 8'd44;
          code <= protocol_code(be[15:8]);
          address_ok <= 1'b1;
          port_ok <= 1'b0;
          icmp_ok <= 1'b0;
          udp_zero <= 1'b0;
          inner_ok <= 1'b0;
          words_bad <= 1'b0;
        end
        14'd1: begin
          address_ok <= address_ok && (be == cfg_dst_prefix[95:32]);
        end
        14'd2: begin
          address_ok <= address_ok && (be[63:32] == cfg_dst_prefix[31:0]);
          source <= be[31:0];
        end
        14'd3: begin
          address_ok <= address_ok && (be == cfg_src_prefix[95:32]);
        end
        14'd4: begin
          address_ok <= address_ok && (be == {cfg_src_prefix[31:0], cfg_public_addr});
        end
        14'd5: begin
          port <= port_now;
          checksum <= (code == CodeIcmp) ? be[47:32] : be[15:0];
          reply <= be[56];
          port_ok <= port_ok_now;
          icmp_ok <= icmp_ok_now;
          udp_zero <= udp_zero_now;
          inner_ok <= inner_ok_now;
          words_bad <= words_bad_now;
          ident <= be[31:0];
          first_word <= be[42:35];
          more <= be[32];
          fragment_end <= fragment_end_now;
          if (fragment) begin
            code <= protocol_code(be[63:56]);
          end
        end
        14'd7: begin
          if (code == CodeTcp) begin
            checksum <= be[63:48];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // descriptor queue, pushed the cycle after its last field is captured
  assign packet_push = push_pending;
  assign packet_fragment = fragment;

  always_comb begin
    push_data = {fragment, push_error, code, traffic_class, hop_limit, source, 54'd0};
    if (fragment) begin
      push_data[53:0] = {fragment_end > 17'd2048, more, fragment_end[11:0], first_word, ident};
    end else begin
      push_data[53:0] = {5'd0, reply, checksum, port, payload_length};
    end
  end

  clat_dn_fifo #(
    .WIDTH (DescriptorWidth),
    .DEPTH (DESCRIPTOR_DEPTH)
  ) u_descriptors (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (push_pending),
    .push_data  (push_data),
    .pop        (descriptor_pop),
    .head_valid (descriptor_valid),
    .head_data  (head_data),
    .count      (descriptor_count)
  );

  assign descriptor_empty = descriptor_count == '0;
  assign push_waiting = push_pending;
  assign descriptor_fragment = head_data[105];
  assign descriptor_error = head_data[104];
  assign descriptor_code = head_data[103:102];
  assign descriptor_tc = head_data[101:94];
  assign descriptor_hop = head_data[93:86];
  assign descriptor_source = head_data[85:54];
  assign descriptor_length = head_data[15:0];
  assign descriptor_port = head_data[31:16];
  assign descriptor_checksum = head_data[47:32];
  assign descriptor_reply = head_data[48];
  assign descriptor_ident = head_data[31:0];
  assign descriptor_first_word = head_data[39:32];
  assign descriptor_end = head_data[51:40];
  assign descriptor_more = head_data[52];
  assign descriptor_oversize = head_data[53];

endmodule
