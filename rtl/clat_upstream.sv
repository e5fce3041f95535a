module clat_upstream (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [63:0] lan_in_tdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  lan_in_tkeep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        lan_in_tlast,
  input  logic        lan_in_tvalid,
  output logic        lan_in_tready,

  output logic [63:0] wan_out_tdata,
  output logic [7:0]  wan_out_tkeep,
  output logic        wan_out_tlast,
  output logic        wan_out_tvalid,
  input  logic        wan_out_tready,

  input  logic        accept,
  output logic        idle,

  input  logic [31:0] cfg_hash_seed,
  input  logic [15:0] cfg_port_base,
  input  logic [31:0] cfg_public_addr,
  input  logic [95:0] cfg_src_prefix,
  input  logic [95:0] cfg_dst_prefix,

  output logic        fwd_valid,
  output logic [6:0]  fwd_set,
  output logic [49:0] fwd_key,
  input  logic        fwd_result_valid,
  input  logic        fwd_result_hit,
  input  logic        fwd_result_evict,
  input  logic [9:0]  fwd_result_index,

  output logic        ev_packet,
  output logic        ev_drop_malformed,
  output logic        ev_drop_options,
  output logic        ev_drop_fragment,
  output logic        ev_drop_protocol,
  output logic        ev_drop_udp_zero,
  output logic        ev_insert,
  output logic        ev_evict,

  input  logic        bist_mode,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // Two descriptors keep wan_out busy with back-to-back 28-byte packets, and
  // the third covers a one-cycle gap at the LAN source. Four beats in flight
  // cover the read, assembly and output registers.
  localparam int DESCRIPTORS = 3;
  localparam int SLOT_BITS = 2;
  localparam int OUTPUT_DEPTH = 4;

  // lan input register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        packet_open;
  logic        credits_free;
  logic        buffer_room;
  logic        buffer_not_full;
  logic        pad_next;
  logic        pad_busy;
  logic        release_drop;
  logic        release_done;

  clat_lan_input #(
    .DESCRIPTORS (DESCRIPTORS)
  ) u_lan_input (
    .clk           (clk),
    .core_reset    (core_reset),
    .lan_in_tdata  (lan_in_tdata),
    .lan_in_tlast  (lan_in_tlast),
    .lan_in_tvalid (lan_in_tvalid),
    .lan_in_tready (lan_in_tready),
    .accept        (accept),
    .buffer_room   (buffer_room),
    .pad_next      (pad_next),
    .release_drop  (release_drop),
    .release_done  (release_done),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .packet_open   (packet_open),
    .credits_free  (credits_free)
  );

  // parser, drop checks and lookup request
  logic                 at_position_1;
  logic                 at_position_2;
  logic                 at_position_3;
  logic                 translate_done;
  logic                 tcp_checksum_seen;
  logic [SLOT_BITS-1:0] packet_slot;
  logic [15:0]          total_length;
  logic                 protocol_udp;
  logic                 protocol_icmp;
  logic [SLOT_BITS-1:0] push_slot;
  logic                 push;
  logic [7:0]           push_tos;
  logic [15:0]          push_payload_length;
  logic [13:0]          push_last_beat;
  logic [2:0]           push_last_bytes;
  logic [7:0]           push_hop_limit;
  logic [1:0]           push_code;
  logic                 push_echo_reply;
  logic [31:0]          push_destination;
  logic                 write_enable;
  logic [6:0]           write_address;
  logic [63:0]          write_data;
  logic [7:0]           write_pointer;
  logic [7:0]           read_pointer;
  logic [7:0]           occupancy;

  clat_up_parser #(
    .SLOT_BITS (SLOT_BITS)
  ) u_parser (
    .clk                 (clk),
    .core_reset          (core_reset),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .cfg_hash_seed       (cfg_hash_seed),
    .fwd_valid           (fwd_valid),
    .fwd_set             (fwd_set),
    .fwd_key             (fwd_key),
    .ev_drop_malformed   (ev_drop_malformed),
    .ev_drop_options     (ev_drop_options),
    .ev_drop_fragment    (ev_drop_fragment),
    .ev_drop_protocol    (ev_drop_protocol),
    .ev_drop_udp_zero    (ev_drop_udp_zero),
    .release_drop        (release_drop),
    .at_position_1       (at_position_1),
    .at_position_2       (at_position_2),
    .at_position_3       (at_position_3),
    .translate_done      (translate_done),
    .tcp_checksum_seen   (tcp_checksum_seen),
    .packet_slot         (packet_slot),
    .total_length        (total_length),
    .protocol_udp        (protocol_udp),
    .protocol_icmp       (protocol_icmp),
    .push_slot           (push_slot),
    .push                (push),
    .push_tos            (push_tos),
    .push_payload_length (push_payload_length),
    .push_last_beat      (push_last_beat),
    .push_last_bytes     (push_last_bytes),
    .push_hop_limit      (push_hop_limit),
    .push_code           (push_code),
    .push_echo_reply     (push_echo_reply),
    .push_destination    (push_destination),
    .buffer_not_full     (buffer_not_full),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_pointer       (write_pointer),
    .pad_next            (pad_next),
    .pad_busy            (pad_busy)
  );

  // buffer room from registered pointers
  // Three entries cover the beat being written, the beat in the input
  // register and the beat that the registered tready may still take.
  assign occupancy = write_pointer - read_pointer;
  assign buffer_room = occupancy <= 8'd125;
  assign buffer_not_full = occupancy < 8'd128;

  // beat buffer
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  clat_beat_buffer u_beat_buffer (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .bist_mode     (bist_mode),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // checksum adjustment and public port
  logic                 head_advance;
  logic [1:0]           head_code;
  logic [15:0]          out_port;
  logic [15:0]          out_checksum;

  clat_up_checksum #(
    .DESCRIPTORS (DESCRIPTORS),
    .SLOT_BITS   (SLOT_BITS)
  ) u_checksum (
    .clk               (clk),
    .core_reset        (core_reset),
    .cfg_port_base     (cfg_port_base),
    .cfg_public_addr   (cfg_public_addr),
    .cfg_src_prefix    (cfg_src_prefix),
    .cfg_dst_prefix    (cfg_dst_prefix),
    .beat_data         (beat_data),
    .at_position_1     (at_position_1),
    .at_position_2     (at_position_2),
    .at_position_3     (at_position_3),
    .translate_done    (translate_done),
    .tcp_checksum_seen (tcp_checksum_seen),
    .packet_slot       (packet_slot),
    .total_length      (total_length),
    .protocol_udp      (protocol_udp),
    .protocol_icmp     (protocol_icmp),
    .fwd_result_valid  (fwd_result_valid),
    .fwd_result_index  (fwd_result_index),
    .head_advance      (head_advance),
    .head_code         (head_code),
    .out_port          (out_port),
    .out_checksum      (out_checksum)
  );

  // descriptors, ipv6 header and realigner
  logic        translate_busy;
  logic        pop;
  logic        assembled_valid;
  logic [63:0] assembled_data;
  logic [7:0]  assembled_keep;
  logic        assembled_last;

  clat_up_translate #(
    .DESCRIPTORS  (DESCRIPTORS),
    .SLOT_BITS    (SLOT_BITS),
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_translate (
    .clk                 (clk),
    .core_reset          (core_reset),
    .cfg_public_addr     (cfg_public_addr),
    .cfg_src_prefix      (cfg_src_prefix),
    .cfg_dst_prefix      (cfg_dst_prefix),
    .push                (push),
    .push_tos            (push_tos),
    .push_payload_length (push_payload_length),
    .push_last_beat      (push_last_beat),
    .push_last_bytes     (push_last_bytes),
    .push_hop_limit      (push_hop_limit),
    .push_code           (push_code),
    .push_echo_reply     (push_echo_reply),
    .push_destination    (push_destination),
    .push_slot           (push_slot),
    .write_pointer       (write_pointer),
    .read_pointer        (read_pointer),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .head_advance        (head_advance),
    .head_code           (head_code),
    .out_port            (out_port),
    .out_checksum        (out_checksum),
    .release_done        (release_done),
    .busy                (translate_busy),
    .pop                 (pop),
    .beat_valid          (assembled_valid),
    .beat_data           (assembled_data),
    .beat_keep           (assembled_keep),
    .beat_last           (assembled_last)
  );

  // wan output register
  clat_wan_output #(
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_wan_output (
    .clk            (clk),
    .core_reset     (core_reset),
    .beat_valid     (assembled_valid),
    .beat_data      (assembled_data),
    .beat_keep      (assembled_keep),
    .beat_last      (assembled_last),
    .pop            (pop),
    .ev_packet      (ev_packet),
    .wan_out_tdata  (wan_out_tdata),
    .wan_out_tkeep  (wan_out_tkeep),
    .wan_out_tlast  (wan_out_tlast),
    .wan_out_tvalid (wan_out_tvalid),
    .wan_out_tready (wan_out_tready)
  );

  // table events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_insert <= 1'b0;
      ev_evict <= 1'b0;
    end else begin
      ev_insert <= fwd_result_valid && !fwd_result_hit;
      ev_evict <= fwd_result_valid && !fwd_result_hit && fwd_result_evict;
    end
  end

  assign idle = !beat_valid
             && !packet_open
             && !pad_busy
             && credits_free
             && !translate_busy;

endmodule
