module clat_up_translate #(
  parameter int DESCRIPTORS = 3,
  parameter int SLOT_BITS = 2,
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic [31:0]          cfg_public_addr,
  input  logic [95:0]          cfg_src_prefix,
  input  logic [95:0]          cfg_dst_prefix,

  input  logic                 push,
  input  logic [7:0]           push_tos,
  input  logic [15:0]          push_payload_length,
  input  logic [13:0]          push_last_beat,
  input  logic [2:0]           push_last_bytes,
  input  logic [7:0]           push_hop_limit,
  input  logic [1:0]           push_code,
  input  logic                 push_echo_reply,
  input  logic [31:0]          push_destination,
  output logic [SLOT_BITS-1:0] push_slot,

  input  logic [7:0]           write_pointer,
  output logic [7:0]           read_pointer,
  output logic                 read_enable,
  output logic [6:0]           read_address,
  input  logic [63:0]          read_data,

  output logic                 head_advance,
  output logic [1:0]           head_code,
  input  logic [15:0]          out_port,
  input  logic [15:0]          out_checksum,

  output logic                 release_done,
  output logic                 busy,

  input  logic                 pop,
  output logic                 beat_valid,
  output logic [63:0]          beat_data,
  output logic [7:0]           beat_keep,
  output logic                 beat_last
);

  localparam int COUNT_BITS = $clog2(DESCRIPTORS + 1);
  localparam int OUTSTANDING_BITS = $clog2(OUTPUT_DEPTH + 1);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return slot == SLOT_BITS'(DESCRIPTORS - 1) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [63:0] to_wire(input logic [63:0] network_order);
    logic [63:0] wire_order;
    for (int i = 0; i < 8; i++) begin
      wire_order[8 * i +: 8] = network_order[56 - 8 * i +: 8];
    end
    return wire_order;
  endfunction

  // descriptor queue
  logic [7:0]  desc_tos [DESCRIPTORS];
  logic [15:0] desc_payload_length [DESCRIPTORS];
  logic [13:0] desc_last_beat [DESCRIPTORS];
  logic [2:0]  desc_last_bytes [DESCRIPTORS];
  logic [7:0]  desc_hop_limit [DESCRIPTORS];
  logic [1:0]  desc_code [DESCRIPTORS];
  logic        desc_echo_reply [DESCRIPTORS];
  logic [31:0] desc_destination [DESCRIPTORS];

  logic [SLOT_BITS-1:0]  head_slot;
  logic [COUNT_BITS-1:0] count;
  logic                  issue;
  logic                  finish;

  // write_select is a one-hot copy of push_slot for the descriptor enables
  logic [DESCRIPTORS-1:0] write_select;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_select <= DESCRIPTORS'(1);
    end else if (push) begin
      write_select <= {write_select[DESCRIPTORS-2:0], write_select[DESCRIPTORS-1]};
    end
  end

  for (genvar slot = 0; slot < DESCRIPTORS; slot++) begin : g_descriptor
    always_ff @(posedge clk) begin
      if (push && write_select[slot]) begin
        desc_tos[slot] <= push_tos;
        desc_payload_length[slot] <= push_payload_length;
        desc_last_beat[slot] <= push_last_beat;
        desc_last_bytes[slot] <= push_last_bytes;
        desc_hop_limit[slot] <= push_hop_limit;
        desc_code[slot] <= push_code;
        desc_echo_reply[slot] <= push_echo_reply;
        desc_destination[slot] <= push_destination;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      push_slot <= '0;
      head_slot <= '0;
      count <= '0;
    end else begin
      if (push) begin
        push_slot <= next_slot(push_slot);
      end
      if (finish) begin
        head_slot <= next_slot(head_slot);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(finish);
    end
  end

  // issue
  // IPv6 beat m reads IPv4 beat m - 2 from the buffer, beat 4 only to keep
  // the upper half of IPv4 beat 2. The last beat reads nothing when its
  // bytes all come from the held upper half.
  logic [13:0]                 beat_index;
  logic                        at_last;
  logic                        needs_read;
  logic                        buffer_ready;
  logic [OUTSTANDING_BITS-1:0] outstanding;

  assign at_last = beat_index == desc_last_beat[head_slot];
  assign needs_read = beat_index >= 14'd4 && !(at_last && !desc_last_bytes[head_slot][2]);
  assign buffer_ready = write_pointer != read_pointer;
  assign issue = count != '0
              && outstanding < OUTSTANDING_BITS'(OUTPUT_DEPTH)
              && (!needs_read || buffer_ready);
  assign finish = issue && at_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_index <= '0;
      read_pointer <= '0;
      outstanding <= '0;
      release_done <= 1'b0;
    end else begin
      if (issue) begin
        beat_index <= at_last ? 14'd0 : beat_index + 14'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
      end
      outstanding <= outstanding + OUTSTANDING_BITS'(issue) - OUTSTANDING_BITS'(pop);
      release_done <= finish;
    end
  end

  assign read_enable = issue && needs_read;
  assign read_address = read_pointer[6:0];
  assign busy = outstanding != '0;

  assign head_advance = finish;

  // head descriptor fields
  // header_select is a one-hot copy of head_slot for the wide header fields,
  // and header_step marks IPv6 beats 0 to 4 of the head packet. Both keep
  // the wide selects off the binary pointers.
  logic [DESCRIPTORS-1:0] header_select;
  logic [4:0]             header_step;
  logic [7:0]             head_tos;
  logic [15:0]            head_payload_length;
  logic [7:0]             head_hop_limit;
  logic                   head_echo_reply;
  logic [31:0]            head_destination;
  logic [7:0]             next_header;
  logic [63:0]            header;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      header_select <= DESCRIPTORS'(1);
      header_step <= 5'd1;
    end else if (issue) begin
      if (at_last) begin
        header_select <= {header_select[DESCRIPTORS-2:0], header_select[DESCRIPTORS-1]};
        header_step <= 5'd1;
      end else begin
        header_step <= {header_step[3:0], 1'b0};
      end
    end
  end

  always_comb begin
    head_tos = '0;
    head_payload_length = '0;
    head_hop_limit = '0;
    head_code = '0;
    head_echo_reply = 1'b0;
    head_destination = '0;
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      head_tos |= header_select[slot] ? desc_tos[slot] : 8'd0;
      head_payload_length |= header_select[slot] ? desc_payload_length[slot] : 16'd0;
      head_hop_limit |= header_select[slot] ? desc_hop_limit[slot] : 8'd0;
      head_code |= header_select[slot] ? desc_code[slot] : 2'd0;
      head_echo_reply |= header_select[slot] && desc_echo_reply[slot];
      head_destination |= header_select[slot] ? desc_destination[slot] : 32'd0;
    end
  end

  always_comb begin
    case (head_code)
      2'd1:    next_header = 8'd6;
      2'd2:    next_header = 8'd17;
      default: next_header = 8'd58;
    endcase
  end

  always_comb begin
    header = '0;
    header |= header_step[0] ? {4'd6, head_tos, 20'd0, head_payload_length, next_header, head_hop_limit} : 64'd0;
    header |= header_step[1] ? cfg_src_prefix[95:32] : 64'd0;
    header |= header_step[2] ? {cfg_src_prefix[31:0], cfg_public_addr} : 64'd0;
    header |= header_step[3] ? cfg_dst_prefix[95:32] : 64'd0;
    header |= header_step[4] ? {cfg_dst_prefix[31:0], head_destination} : 64'd0;
  end

  // read stage
  // These registers load on every edge and are only used after an issue,
  // so the issue decision drives none of their enables.
  logic        data_valid;
  logic        data_header;
  logic        data_port_beat;
  logic        data_tcp_beat;
  logic        data_read;
  logic        data_last;
  logic [7:0]  data_keep;
  logic [1:0]  data_code;
  logic        data_echo_reply;
  logic [63:0] data_header_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    data_header <= header_step != 5'd0;
    data_port_beat <= beat_index == 14'd5;
    data_tcp_beat <= beat_index == 14'd7 && head_code == 2'd1;
    data_read <= needs_read;
    data_last <= at_last;
    data_keep <= at_last ? 8'hFF >> (3'd7 - desc_last_bytes[head_slot]) : 8'hFF;
    data_code <= head_code;
    data_echo_reply <= head_echo_reply;
    data_header_word <= to_wire(header);
  end

  // realign
  logic [31:0] held_upper;
  logic [63:0] payload;

  always_ff @(posedge clk) begin
    if (data_valid && data_read) begin
      held_upper <= read_data[63:32];
    end
  end

  // port, ICMP type and checksum fields
  always_comb begin
    payload = {read_data[31:0], held_upper};
    if (data_port_beat) begin
      if (data_code == 2'd0) begin
        payload[7:0] = data_echo_reply ? 8'd129 : 8'd128;
        payload[31:16] = {out_checksum[7:0], out_checksum[15:8]};
        payload[47:32] = {out_port[7:0], out_port[15:8]};
      end else begin
        payload[15:0] = {out_port[7:0], out_port[15:8]};
        if (data_code == 2'd2) begin
          payload[63:48] = {out_checksum[7:0], out_checksum[15:8]};
        end
      end
    end else if (data_tcp_beat) begin
      payload[15:0] = {out_checksum[7:0], out_checksum[15:8]};
    end
  end

  // assembled beat
  // The beat registers load on every edge, because beat_valid qualifies them.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= data_header ? data_header_word : payload;
    beat_keep <= data_keep;
    beat_last <= data_last;
  end

endmodule
