module clat_lan_output (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic        beat_last,
  output logic        beat_ready,

  output logic [63:0] lan_out_tdata,
  output logic [7:0]  lan_out_tkeep,
  output logic        lan_out_tlast,
  output logic        lan_out_tvalid,
  input  logic        lan_out_tready,

  output logic        empty
);

  logic        out_valid;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [7:0]  spare_keep;
  logic        spare_last;
  logic        taken;
  logic        load_out;

  // the spare register keeps lan_out_tready away from the rebuild
  assign lan_out_tvalid = out_valid & ~core_reset;
  assign taken = lan_out_tvalid & lan_out_tready;
  assign beat_ready = ~spare_valid;
  assign load_out = ~out_valid | taken;
  assign empty = ~out_valid & ~spare_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      lan_out_tkeep <= 8'd0;
      lan_out_tlast <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= spare_valid | beat_valid;
        if (spare_valid) begin
          lan_out_tkeep <= spare_keep;
          lan_out_tlast <= spare_last;
        end else if (beat_valid) begin
          lan_out_tkeep <= beat_keep;
          lan_out_tlast <= beat_last;
        end
      end
      spare_valid <= spare_valid ? ~load_out : (beat_valid & ~load_out);
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      lan_out_tdata <= spare_valid ? spare_data : beat_data;
    end
    if (beat_valid & ~spare_valid) begin
      spare_data <= beat_data;
      spare_keep <= beat_keep;
      spare_last <= beat_last;
    end
  end

endmodule
