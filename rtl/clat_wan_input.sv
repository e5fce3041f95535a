module clat_wan_input (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [63:0] wan_in_tdata,
  input  logic        wan_in_tlast,
  input  logic        wan_in_tvalid,
  output logic        wan_in_tready,

  input  logic        start_allowed,
  input  logic        space_available,
  output logic        ready,
  output logic        in_packet,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        beat_first
);

  logic accepted;
  logic in_packet_next;

  assign wan_in_tready = ready & ~core_reset;
  assign accepted = wan_in_tvalid & wan_in_tready;
  assign in_packet_next = accepted ? ~wan_in_tlast : in_packet;

  // tready only drops before a first beat, except when the buffer runs short
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
      in_packet <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      ready <= space_available & (in_packet_next | start_allowed);
      in_packet <= in_packet_next;
      beat_valid <= accepted;
      if (accepted) begin
        beat_last <= wan_in_tlast;
        beat_first <= ~in_packet;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      beat_data <= wan_in_tdata;
    end
  end

endmodule
