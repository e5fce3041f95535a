module clat_reasm_readout #(
  parameter int CONTEXT_BITS = 3,
  parameter int READ_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic [15:0]             cfg_port_base,

  input  logic                    done_valid,
  input  logic [CONTEXT_BITS-1:0] done_context,
  output logic                    done_pop,

  output logic [CONTEXT_BITS-1:0] context_select,
  input  logic [1:0]              context_code,
  input  logic [11:0]             context_end,
  input  logic [15:0]             context_port,
  input  logic [15:0]             context_checksum,
  input  logic                    context_icmp_ok,
  input  logic                    context_reply,
  input  logic [7:0]              context_tc,
  input  logic [7:0]              context_hop,
  input  logic [31:0]             context_source,

  output logic                    free_request,
  input  logic                    free_grant,

  output logic                    lookup_request,
  output logic [9:0]              lookup_index,
  input  logic                    lookup_grant,

  output logic                    desc_valid,
  output logic [1:0]              desc_code,
  output logic [7:0]              desc_tc,
  output logic [7:0]              desc_hop,
  output logic [31:0]             desc_source,
  output logic [15:0]             desc_length,
  output logic [15:0]             desc_port,
  output logic [15:0]             desc_checksum,
  output logic                    desc_reply,
  input  logic                    desc_take,

  output logic [3:0]              read_slot,
  input  logic                    read_found,
  input  logic [5:0]              read_block,

  output logic                    frag_read_valid,
  output logic [5:0]              frag_read_block,
  output logic [3:0]              frag_read_word,
  input  logic [7:0]              frag_read_ready,
  input  logic                    frag_read_data_valid,
  input  logic [63:0]             frag_read_data,

  output logic                    stream_valid,
  output logic [63:0]             stream_data,
  output logic                    stream_last,
  input  logic                    stream_ready,

  output logic                    ev_malformed,
  output logic                    ev_protocol,
  output logic                    ev_port,
  output logic                    idle
);

  localparam logic [1:0] CodeIcmp = 2'd0;
  localparam logic [1:0] CodeTcp = 2'd1;
  localparam logic [1:0] CodeUdp = 2'd2;
  localparam int QueueCountWidth = $clog2(READ_DEPTH + 1);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    DECIDE,
    REQUEST,
    READ,
    FREE
  } state_t;

  state_t      state;
  logic [15:0] port_offset;
  logic [8:0]  words;
  logic [8:0]  issued;
  logic [8:0]  returned;
  logic        block_valid;
  logic [3:0]  block_slot;
  logic [5:0]  block;
  logic [QueueCountWidth-1:0] queued;
  logic [9:0]  in_flight;
  logic        room;
  logic        issue;
  logic        queue_push;

  assign port_offset = desc_port - cfg_port_base;
  assign done_pop = (state == IDLE) && done_valid;
  assign read_slot = issued[7:4];
  assign lookup_request = state == REQUEST;
  assign lookup_index = port_offset[9:0];
  assign free_request = state == FREE;

  // reads stay within what the queue can hold, because returned data cannot be refused
  assign in_flight = {1'b0, issued} - {1'b0, returned} + 10'(queued);
  assign room = in_flight < 10'(READ_DEPTH);
  assign issue = (state == READ) && (issued != words) && block_valid && (block_slot == issued[7:4])
                 && room && frag_read_ready[issued[2:0]];
  assign frag_read_valid = issue;
  assign frag_read_block = block;
  assign frag_read_word = issued[3:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      desc_valid <= 1'b0;
      issued <= 9'd0;
      returned <= 9'd0;
      block_valid <= 1'b0;
      ev_malformed <= 1'b0;
      ev_protocol <= 1'b0;
      ev_port <= 1'b0;
    end else begin
      ev_malformed <= 1'b0;
      ev_protocol <= 1'b0;
      ev_port <= 1'b0;
      if (desc_take) begin
        desc_valid <= 1'b0;
      end
      if (issue) begin
        issued <= issued + 9'd1;
      end
      if (frag_read_data_valid) begin
        returned <= returned + 9'd1;
      end

      // block of the next word, one cycle per slot
      if (state == READ && !(block_valid && block_slot == issued[7:4])) begin
        block_valid <= read_found;
        block_slot <= issued[7:4];
        block <= read_block;
      end

      case (state)
        IDLE: begin
          if (done_valid) begin
            context_select <= done_context;
            state <= FETCH;
          end
        end
        FETCH: begin
          desc_code <= context_code;
          desc_tc <= context_tc;
          desc_hop <= context_hop;
          desc_source <= context_source;
          desc_length <= {4'd0, context_end};
          desc_port <= context_port;
          desc_checksum <= context_checksum;
          desc_reply <= context_reply;
          words <= 9'(({1'b0, context_end} + 13'd7) >> 3);
          issued <= 9'd0;
          returned <= 9'd0;
          block_valid <= 1'b0;
          state <= DECIDE;
        end
        DECIDE: begin
          if (desc_code == CodeTcp && desc_length < 16'd20) begin
            ev_malformed <= 1'b1;
            state <= FREE;
          end else if (desc_code == CodeIcmp && !context_icmp_ok) begin
            ev_protocol <= 1'b1;
            state <= FREE;
          end else if (desc_code == CodeUdp && desc_checksum == 16'd0) begin
            ev_malformed <= 1'b1;
            state <= FREE;
          end else if (port_offset[15:10] != 6'd0) begin
            ev_port <= 1'b1;
            state <= FREE;
          end else begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (lookup_grant) begin
            desc_valid <= 1'b1;
            state <= READ;
          end
        end
        READ: begin
          if (issued == words && returned == words && !desc_valid) begin
            state <= FREE;
          end
        end
        FREE: begin
          if (free_grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // returned words in order, marked at the end of the datagram
  assign queue_push = frag_read_data_valid;

  clat_dn_fifo #(
    .WIDTH (65),
    .DEPTH (READ_DEPTH)
  ) u_words (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (queue_push),
    .push_data  ({returned == words - 9'd1, frag_read_data}),
    .pop        (stream_valid && stream_ready),
    .head_valid (stream_valid),
    .head_data  ({stream_last, stream_data}),
    .count      (queued)
  );

  assign idle = (state == IDLE) && (queued == '0);

endmodule
