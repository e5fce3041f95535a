module clat_lan_input #(
  parameter int DESCRIPTORS = 3
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [63:0] lan_in_tdata,
  input  logic        lan_in_tlast,
  input  logic        lan_in_tvalid,
  output logic        lan_in_tready,

  input  logic        accept,
  input  logic        buffer_room,
  input  logic        pad_next,
  input  logic        release_drop,
  input  logic        release_done,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        packet_open,
  output logic        credits_free
);

  localparam int CREDIT_BITS = $clog2(DESCRIPTORS + 1);

  logic                   ready;
  logic                   accepted;
  logic                   open_next;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  assign lan_in_tready = ready && !core_reset;
  assign accepted = lan_in_tvalid && ready;

  // input register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accepted;
    end
  end

  // The data register loads on every edge, because beat_valid qualifies
  // every use of it. An enable here would put lan_in_tvalid in front of 65
  // flops.
  always_ff @(posedge clk) begin
    beat_data <= lan_in_tdata;
    beat_last <= lan_in_tlast;
  end

  // packet boundary
  assign open_next = accepted ? !lan_in_tlast : packet_open;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= open_next;
    end
  end

  // descriptor credits
  // A credit is taken with the first beat and returned when the packet is
  // dropped or its last IPv6 beat is issued. The undecided packet holds one
  // too, so its descriptor always finds a free slot.
  assign credits_next = credits
                      + CREDIT_BITS'(accepted && !packet_open)
                      - CREDIT_BITS'(release_drop)
                      - CREDIT_BITS'(release_done);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= '0;
    end else begin
      credits <= credits_next;
    end
  end

  assign credits_free = credits == '0;

  // ready
  // tready only falls inside a packet for buffer room or padding, while
  // accept and the credits are looked at before a first beat.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= buffer_room
            && !pad_next
            && (open_next || (accept && credits_next < CREDIT_BITS'(DESCRIPTORS)));
    end
  end

endmodule
