module clat_beat_buffer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        write_clk;
  logic        read_clk;
  logic        bist_in_range;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        compare_pending;
  logic        compare_data;

  // bist multiplexers, upper half of the bist address space skipped
  assign bist_in_range = bist_access && !bist_address[7];
  assign macro_write_enable = bist_mode ? (bist_in_range && bist_write) : write_enable;
  assign macro_write_address = bist_mode ? bist_address[6:0] : write_address;
  assign macro_write_data = bist_mode ? {64{bist_data}} : write_data;
  assign macro_read_enable = bist_mode ? (bist_in_range && !bist_write) : read_enable;
  assign macro_read_address = bist_mode ? bist_address[6:0] : read_address;

  // port clocks only in a cycle with an access
  clat_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clat_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_regfile (
    .rdata_out (read_data),
    .raddr_in  (macro_read_address),
    .ren_in    (macro_read_enable),
    .rclk      (read_clk),
    .waddr_in  (macro_write_address),
    .wen_in    (macro_write_enable),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .wclk      (write_clk)
  );

  // bist compare
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= bist_mode && bist_in_range && !bist_write && bist_compare;
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_pending && (read_data != {64{compare_data}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
