module clat_dn_buffer #(
  parameter int PACKET_DEPTH = 8
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_commit,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic        write_error,

  input  logic        packet_push,
  input  logic        packet_fragment,

  output logic [7:0]  free_beats,
  output logic        packet_done,
  output logic        empty,

  output logic        stream_valid,
  output logic        stream_fragment,
  output logic [63:0] stream_data,
  output logic        stream_last,
  output logic        stream_error,
  input  logic        stream_ready,

  input  logic        bist_mode,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic [127:0] last_marker;
  logic [127:0] error_marker;

  logic        read_enable;
  logic        read_pending;
  logic        read_pending_last;
  logic        read_pending_error;
  logic [63:0] read_data;

  // three-entry queue behind the macro, entry 0 at the head
  logic [1:0]  queued;
  logic [63:0] queue_data [3];
  logic [2:0]  queue_last;
  logic [2:0]  queue_error;
  logic        queue_pop;
  logic [1:0]  fill_slot;

  logic        kind_valid;
  logic        kind_fragment;
  logic [$clog2(PACKET_DEPTH+1)-1:0] kind_count;

  assign free_beats = 8'd128 - stored;

  // the read-ahead ignores this cycle's pop, so the macro enable does not wait for the consumers
  assign read_enable = (stored != 8'd0) && ({1'b0, queued} + {2'b0, read_pending} <= 3'd2);
  assign queue_pop = stream_valid && stream_ready;
  assign fill_slot = queued - {1'b0, queue_pop};
  assign packet_done = queue_pop && queue_last[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      if (write_valid && write_commit) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored + {7'd0, write_valid && write_commit} - {7'd0, read_enable};
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      last_marker[write_pointer] <= write_last;
      error_marker[write_pointer] <= write_error;
    end
    if (read_enable) begin
      read_pending_last <= last_marker[read_pointer];
      read_pending_error <= error_marker[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queued <= 2'd0;
    end else begin
      queued <= queued + {1'b0, read_pending} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (read_pending && fill_slot == 2'(i)) begin
        queue_data[i] <= read_data;
        queue_last[i] <= read_pending_last;
        queue_error[i] <= read_pending_error;
      end else if (queue_pop && i < 2) begin
        queue_data[i] <= queue_data[i+1];
        queue_last[i] <= queue_last[i+1];
        queue_error[i] <= queue_error[i+1];
      end
    end
  end

  // a beat leaves only once its packet has a descriptor
  assign stream_valid = (queued != 2'd0) && kind_valid;
  assign stream_fragment = kind_fragment;
  assign stream_data = queue_data[0];
  assign stream_last = queue_last[0];
  assign stream_error = queue_error[0];

  clat_dn_fifo #(
    .WIDTH (1),
    .DEPTH (PACKET_DEPTH)
  ) u_kinds (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (packet_push),
    .push_data  (packet_fragment),
    .pop        (packet_done),
    .head_valid (kind_valid),
    .head_data  (kind_fragment),
    .count      (kind_count)
  );

  assign empty = (stored == 8'd0) && (queued == 2'd0) && !read_pending && (kind_count == '0);

  clat_beat_buffer u_beat_buffer (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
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

endmodule
