module clat_wan_output #(
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic        beat_last,
  output logic        pop,
  output logic        ev_packet,

  output logic [63:0] wan_out_tdata,
  output logic [7:0]  wan_out_tkeep,
  output logic        wan_out_tlast,
  output logic        wan_out_tvalid,
  input  logic        wan_out_tready
);

  // The issue stage keeps at most OUTPUT_DEPTH beats between its read and
  // this output, so the skid entries behind the output register never
  // overflow while tready is low.
  localparam int SKID_DEPTH = OUTPUT_DEPTH - 1;
  localparam int SKID_BITS = $clog2(SKID_DEPTH);

  logic                 out_valid;
  logic [72:0]          skid [SKID_DEPTH];
  logic [SKID_BITS-1:0] skid_read;
  logic [SKID_BITS-1:0] skid_write;
  logic [SKID_BITS:0]   skid_count;
  logic                 load;
  logic                 from_skid;
  logic                 to_skid;

  function automatic logic [SKID_BITS-1:0] next_entry(input logic [SKID_BITS-1:0] entry);
    return entry == SKID_BITS'(SKID_DEPTH - 1) ? '0 : entry + 1'b1;
  endfunction

  assign wan_out_tvalid = out_valid && !core_reset;
  assign pop = wan_out_tvalid && wan_out_tready;
  assign load = !out_valid || wan_out_tready;
  assign from_skid = load && skid_count != '0;
  assign to_skid = beat_valid && !(load && skid_count == '0);

  // output register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_count != '0 || beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {wan_out_tdata, wan_out_tkeep} <= from_skid ? skid[skid_read][72:1]
                                                 : {beat_data, beat_keep};
    end
  end

  // tlast is reset and cleared with tvalid, so that no control output is
  // unknown after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wan_out_tlast <= 1'b0;
    end else if (load) begin
      wan_out_tlast <= (skid_count != '0 || beat_valid) && (from_skid ? skid[skid_read][0] : beat_last);
    end
  end

  // skid entries
  // Every incoming beat is written at skid_write, which is always free, and
  // the pointer only moves when the beat stays there. This keeps tready and
  // the output state out of the entry enables.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid[skid_write] <= {beat_data, beat_keep, beat_last};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_read <= '0;
      skid_write <= '0;
      skid_count <= '0;
    end else begin
      if (from_skid) begin
        skid_read <= next_entry(skid_read);
      end
      if (to_skid) begin
        skid_write <= next_entry(skid_write);
      end
      skid_count <= skid_count + (SKID_BITS + 1)'(to_skid) - (SKID_BITS + 1)'(from_skid);
    end
  end

  // skid entry free for every incoming beat
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(beat_valid && skid_count == (SKID_BITS + 1)'(SKID_DEPTH)));
    end
  end

  // packet count
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_packet <= 1'b0;
    end else begin
      ev_packet <= pop && wan_out_tlast;
    end
  end

endmodule
