module clat_downstream #(
  parameter int REASSEMBLY_CONTEXTS = 4
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [63:0] wan_in_tdata,
  input  logic [7:0]  wan_in_tkeep,
  input  logic        wan_in_tlast,
  input  logic        wan_in_tvalid,
  output logic        wan_in_tready,

  output logic [63:0] lan_out_tdata,
  output logic [7:0]  lan_out_tkeep,
  output logic        lan_out_tlast,
  output logic        lan_out_tvalid,
  input  logic        lan_out_tready,

  input  logic        accept,
  input  logic        flush_contexts,
  output logic        idle,

  input  logic [15:0] cfg_port_base,
  input  logic [31:0] cfg_public_addr,
  input  logic [95:0] cfg_src_prefix,
  input  logic [95:0] cfg_dst_prefix,
  input  logic [31:0] cfg_reasm_tick,
  input  logic [7:0]  cfg_reasm_limit,

  output logic        rev_valid,
  output logic [9:0]  rev_index,
  input  logic        rev_ready,
  input  logic        rev_result_valid,
  input  logic [50:0] rev_result_entry,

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

  output logic [1:0]  ev_packet,
  output logic [1:0]  ev_drop_malformed,
  output logic        ev_drop_address,
  output logic [1:0]  ev_drop_protocol,
  output logic [1:0]  ev_drop_port,
  output logic [1:0]  ev_drop_entry,
  output logic        ev_fragment,
  output logic        ev_reasm_done,
  output logic        ev_reasm_duplicate,
  output logic        ev_reasm_overlap,
  output logic        ev_reasm_no_context,
  output logic        ev_reasm_no_block,
  output logic        ev_reasm_oversize,
  output logic        ev_reasm_timeout,

  input  logic        bist_mode,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int DescriptorDepth = 10;
  localparam int ResultDepth = 10;
  localparam int SlotWidth = $clog2(DescriptorDepth + 1);
  localparam int CreditWidth = $clog2(ResultDepth + 1);

  // input register and parser
  logic        input_ready;
  logic        in_packet;
  logic        start_allowed;
  logic        space_available;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_first;

  logic        direct_request;
  logic [9:0]  direct_index;
  logic        credit_release;
  logic        slot_release;
  logic        write_valid;
  logic        write_commit;
  logic [63:0] write_data;
  logic        write_last;
  logic        write_error;
  logic        packet_push;
  logic        packet_fragment;
  logic        push_waiting;
  logic        parser_malformed;
  logic        parser_address;
  logic        parser_protocol;
  logic        parser_port;

  logic        descriptor_pop;
  logic        descriptor_valid;
  logic        descriptor_fragment;
  logic        descriptor_error;
  logic [1:0]  descriptor_code;
  logic [7:0]  descriptor_tc;
  logic [7:0]  descriptor_hop;
  logic [31:0] descriptor_source;
  logic [15:0] descriptor_length;
  logic [15:0] descriptor_port;
  logic [15:0] descriptor_checksum;
  logic        descriptor_reply;
  logic [31:0] descriptor_ident;
  logic [7:0]  descriptor_first_word;
  logic [11:0] descriptor_end;
  logic        descriptor_more;
  logic        descriptor_oversize;
  logic        descriptor_empty;
  logic        rebuild_descriptor_pop;
  logic        reasm_descriptor_pop;

  // beat buffer
  logic [7:0]  free_beats;
  logic        packet_done;
  logic        buffer_empty;
  logic        stream_valid;
  logic        stream_fragment;
  logic [63:0] stream_data;
  logic        stream_last;
  logic        stream_error;
  logic        stream_ready;
  logic        direct_ready;
  logic        fragment_ready;

  // packet slots and lookup credits
  logic [SlotWidth-1:0]   slots;
  logic [1:0]             claims;
  logic [CreditWidth-1:0] credits;
  logic                   direct_waiting;
  logic                   lookup_idle;
  logic                   readout_request;
  logic [9:0]             readout_index;
  logic                   readout_grant;
  logic                   order_valid;
  logic                   order_reassembled;
  logic                   order_pop;
  logic                   entry_valid;
  logic [50:0]            entry;
  logic                   entry_pop;

  // reassembly to rebuild
  logic        readout_valid;
  logic [1:0]  readout_code;
  logic [7:0]  readout_tc;
  logic [7:0]  readout_hop;
  logic [31:0] readout_source;
  logic [15:0] readout_length;
  logic [15:0] readout_port;
  logic [15:0] readout_checksum;
  logic        readout_reply;
  logic        readout_take;
  logic        readout_stream_valid;
  logic [63:0] readout_stream_data;
  logic        readout_stream_last;
  logic        readout_stream_ready;
  logic        reasm_idle;
  logic        reasm_fragment;
  logic        reasm_done;
  logic        reasm_duplicate;
  logic        reasm_overlap;
  logic        reasm_no_context;
  logic        reasm_no_block;
  logic        reasm_oversize;
  logic        reasm_timeout;
  logic        readout_malformed;
  logic        readout_protocol;
  logic        readout_port_drop;

  // rebuild to output
  logic [15:0] address_constant;
  logic        out_valid;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic        out_last;
  logic        out_ready;
  logic        rebuild_packet;
  logic        rebuild_drop_entry;
  logic        rebuild_idle;
  logic        output_empty;

  // the packet length comes from the IPv6 header
  logic unused_keep;
  assign unused_keep = ^wan_in_tkeep;

  // a packet starts only with a slot and a credit left after every claim already made
  assign claims = {1'b0, beat_valid && beat_first} + {1'b0, input_ready && !in_packet};
  assign start_allowed = accept && !direct_waiting
                         && ({1'b0, slots} > {1'b0, SlotWidth'(claims)})
                         && ({1'b0, credits} > ({1'b0, CreditWidth'(claims)} + {{CreditWidth{1'b0}}, readout_grant}));
  assign space_available = free_beats >= 8'd5;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slots <= SlotWidth'(DescriptorDepth);
    end else begin
      slots <= slots - SlotWidth'(beat_valid && beat_first) + SlotWidth'(slot_release) + SlotWidth'(packet_done);
    end
  end

  clat_wan_input u_input (
    .clk             (clk),
    .core_reset      (core_reset),
    .wan_in_tdata    (wan_in_tdata),
    .wan_in_tlast    (wan_in_tlast),
    .wan_in_tvalid   (wan_in_tvalid),
    .wan_in_tready   (wan_in_tready),
    .start_allowed   (start_allowed),
    .space_available (space_available),
    .ready           (input_ready),
    .in_packet       (in_packet),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_first      (beat_first)
  );

  clat_dn_parser #(
    .DESCRIPTOR_DEPTH (DescriptorDepth)
  ) u_parser (
    .clk                   (clk),
    .core_reset            (core_reset),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_last             (beat_last),
    .beat_first            (beat_first),
    .cfg_port_base         (cfg_port_base),
    .cfg_public_addr       (cfg_public_addr),
    .cfg_src_prefix        (cfg_src_prefix),
    .cfg_dst_prefix        (cfg_dst_prefix),
    .direct_request        (direct_request),
    .direct_index          (direct_index),
    .credit_release        (credit_release),
    .slot_release          (slot_release),
    .write_valid           (write_valid),
    .write_commit          (write_commit),
    .write_data            (write_data),
    .write_last            (write_last),
    .write_error           (write_error),
    .packet_push           (packet_push),
    .packet_fragment       (packet_fragment),
    .descriptor_pop        (descriptor_pop),
    .descriptor_valid      (descriptor_valid),
    .descriptor_fragment   (descriptor_fragment),
    .descriptor_error      (descriptor_error),
    .descriptor_code       (descriptor_code),
    .descriptor_tc         (descriptor_tc),
    .descriptor_hop        (descriptor_hop),
    .descriptor_source     (descriptor_source),
    .descriptor_length     (descriptor_length),
    .descriptor_port       (descriptor_port),
    .descriptor_checksum   (descriptor_checksum),
    .descriptor_reply      (descriptor_reply),
    .descriptor_ident      (descriptor_ident),
    .descriptor_first_word (descriptor_first_word),
    .descriptor_end        (descriptor_end),
    .descriptor_more       (descriptor_more),
    .descriptor_oversize   (descriptor_oversize),
    .descriptor_empty      (descriptor_empty),
    .push_waiting          (push_waiting),
    .ev_malformed          (parser_malformed),
    .ev_address            (parser_address),
    .ev_protocol           (parser_protocol),
    .ev_port               (parser_port)
  );

  assign descriptor_pop = rebuild_descriptor_pop || reasm_descriptor_pop;

  clat_dn_buffer #(
    .PACKET_DEPTH (DescriptorDepth)
  ) u_buffer (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_commit    (write_commit),
    .write_data      (write_data),
    .write_last      (write_last),
    .write_error     (write_error),
    .packet_push     (packet_push),
    .packet_fragment (packet_fragment),
    .free_beats      (free_beats),
    .packet_done     (packet_done),
    .empty           (buffer_empty),
    .stream_valid    (stream_valid),
    .stream_fragment (stream_fragment),
    .stream_data     (stream_data),
    .stream_last     (stream_last),
    .stream_error    (stream_error),
    .stream_ready    (stream_ready),
    .bist_mode       (bist_mode),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // fragment data goes to the reassembly writer, everything else to the rebuild
  assign stream_ready = stream_fragment ? fragment_ready : direct_ready;

  clat_dn_lookup #(
    .RESULT_DEPTH (ResultDepth)
  ) u_lookup (
    .clk               (clk),
    .core_reset        (core_reset),
    .direct_request    (direct_request),
    .direct_index      (direct_index),
    .readout_request   (readout_request),
    .readout_index     (readout_index),
    .readout_grant     (readout_grant),
    .rev_valid         (rev_valid),
    .rev_index         (rev_index),
    .rev_ready         (rev_ready),
    .rev_result_valid  (rev_result_valid),
    .rev_result_entry  (rev_result_entry),
    .order_valid       (order_valid),
    .order_reassembled (order_reassembled),
    .order_pop         (order_pop),
    .entry_valid       (entry_valid),
    .entry             (entry),
    .entry_pop         (entry_pop),
    .credit_reserve    (beat_valid && beat_first),
    .credit_release    (credit_release),
    .credit_claims     (claims),
    .credits           (credits),
    .direct_waiting    (direct_waiting),
    .idle              (lookup_idle)
  );

  clat_reasm #(
    .CONTEXTS (REASSEMBLY_CONTEXTS)
  ) u_reasm (
    .clk                  (clk),
    .core_reset           (core_reset),
    .cfg_port_base        (cfg_port_base),
    .cfg_reasm_tick       (cfg_reasm_tick),
    .cfg_reasm_limit      (cfg_reasm_limit),
    .flush_contexts       (flush_contexts),
    .desc_valid           (descriptor_valid),
    .desc_fragment        (descriptor_fragment),
    .desc_error           (descriptor_error),
    .desc_code            (descriptor_code),
    .desc_tc              (descriptor_tc),
    .desc_hop             (descriptor_hop),
    .desc_source          (descriptor_source),
    .desc_ident           (descriptor_ident),
    .desc_first_word      (descriptor_first_word),
    .desc_end             (descriptor_end),
    .desc_more            (descriptor_more),
    .desc_oversize        (descriptor_oversize),
    .desc_pop             (reasm_descriptor_pop),
    .stream_valid         (stream_valid && stream_fragment),
    .stream_data          (stream_data),
    .stream_last          (stream_last),
    .stream_error         (stream_error),
    .stream_ready         (fragment_ready),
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
    .lookup_request       (readout_request),
    .lookup_index         (readout_index),
    .lookup_grant         (readout_grant),
    .readout_valid        (readout_valid),
    .readout_code         (readout_code),
    .readout_tc           (readout_tc),
    .readout_hop          (readout_hop),
    .readout_source       (readout_source),
    .readout_length       (readout_length),
    .readout_port         (readout_port),
    .readout_checksum     (readout_checksum),
    .readout_reply        (readout_reply),
    .readout_take         (readout_take),
    .readout_stream_valid (readout_stream_valid),
    .readout_stream_data  (readout_stream_data),
    .readout_stream_last  (readout_stream_last),
    .readout_stream_ready (readout_stream_ready),
    .ev_fragment          (reasm_fragment),
    .ev_done              (reasm_done),
    .ev_duplicate         (reasm_duplicate),
    .ev_overlap           (reasm_overlap),
    .ev_no_context        (reasm_no_context),
    .ev_no_block          (reasm_no_block),
    .ev_oversize          (reasm_oversize),
    .ev_timeout           (reasm_timeout),
    .ev_malformed         (readout_malformed),
    .ev_protocol          (readout_protocol),
    .ev_port              (readout_port_drop),
    .idle                 (reasm_idle)
  );

  clat_dn_checksum u_checksum (
    .clk              (clk),
    .core_reset       (core_reset),
    .cfg_public_addr  (cfg_public_addr),
    .cfg_src_prefix   (cfg_src_prefix),
    .cfg_dst_prefix   (cfg_dst_prefix),
    .address_constant (address_constant)
  );

  clat_dn_rebuild u_rebuild (
    .clk               (clk),
    .core_reset        (core_reset),
    .address_constant  (address_constant),
    .order_valid       (order_valid),
    .order_reassembled (order_reassembled),
    .order_pop         (order_pop),
    .desc_valid        (descriptor_valid),
    .desc_fragment     (descriptor_fragment),
    .desc_error        (descriptor_error),
    .desc_code         (descriptor_code),
    .desc_tc           (descriptor_tc),
    .desc_hop          (descriptor_hop),
    .desc_source       (descriptor_source),
    .desc_length       (descriptor_length),
    .desc_port         (descriptor_port),
    .desc_checksum     (descriptor_checksum),
    .desc_reply        (descriptor_reply),
    .desc_pop          (rebuild_descriptor_pop),
    .readout_valid     (readout_valid),
    .readout_code      (readout_code),
    .readout_tc        (readout_tc),
    .readout_hop       (readout_hop),
    .readout_source    (readout_source),
    .readout_length    (readout_length),
    .readout_port      (readout_port),
    .readout_checksum  (readout_checksum),
    .readout_reply     (readout_reply),
    .readout_take      (readout_take),
    .entry_valid       (entry_valid),
    .entry             (entry),
    .entry_pop         (entry_pop),
    .direct_valid      (stream_valid && !stream_fragment),
    .direct_data       (stream_data),
    .direct_last       (stream_last),
    .direct_error      (stream_error),
    .direct_ready      (direct_ready),
    .reassembled_valid (readout_stream_valid),
    .reassembled_data  (readout_stream_data),
    .reassembled_last  (readout_stream_last),
    .reassembled_ready (readout_stream_ready),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_ready         (out_ready),
    .ev_packet         (rebuild_packet),
    .ev_drop_entry     (rebuild_drop_entry),
    .idle              (rebuild_idle)
  );

  clat_lan_output u_output (
    .clk            (clk),
    .core_reset     (core_reset),
    .beat_valid     (out_valid),
    .beat_data      (out_data),
    .beat_keep      (out_keep),
    .beat_last      (out_last),
    .beat_ready     (out_ready),
    .lan_out_tdata  (lan_out_tdata),
    .lan_out_tkeep  (lan_out_tkeep),
    .lan_out_tlast  (lan_out_tlast),
    .lan_out_tvalid (lan_out_tvalid),
    .lan_out_tready (lan_out_tready),
    .empty          (output_empty)
  );

  // events from the direct path and the read-out add up
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_packet <= 2'd0;
      ev_drop_malformed <= 2'd0;
      ev_drop_address <= 1'b0;
      ev_drop_protocol <= 2'd0;
      ev_drop_port <= 2'd0;
      ev_drop_entry <= 2'd0;
    end else begin
      ev_packet <= {1'b0, rebuild_packet};
      ev_drop_malformed <= {1'b0, parser_malformed} + {1'b0, readout_malformed};
      ev_drop_address <= parser_address;
      ev_drop_protocol <= {1'b0, parser_protocol} + {1'b0, readout_protocol};
      ev_drop_port <= {1'b0, parser_port} + {1'b0, readout_port_drop};
      ev_drop_entry <= {1'b0, rebuild_drop_entry};
    end
  end

  assign ev_fragment = reasm_fragment;
  assign ev_reasm_done = reasm_done;
  assign ev_reasm_duplicate = reasm_duplicate;
  assign ev_reasm_overlap = reasm_overlap;
  assign ev_reasm_no_context = reasm_no_context;
  assign ev_reasm_no_block = reasm_no_block;
  assign ev_reasm_oversize = reasm_oversize;
  assign ev_reasm_timeout = reasm_timeout;

  // incomplete contexts are not held packets
  assign idle = !in_packet && !beat_valid && !push_waiting && descriptor_empty && buffer_empty
                && (slots == SlotWidth'(DescriptorDepth)) && lookup_idle && rebuild_idle && reasm_idle
                && output_empty;

endmodule
