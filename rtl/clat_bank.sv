module clat_bank (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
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

  logic        macro_clk;
  logic        macro_access;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic        compare_pending;
  logic        compare_data;

  // bist multiplexers
  assign macro_access = bist_mode ? bist_access : access;
  assign macro_write = bist_mode ? bist_write : write;
  assign macro_address = bist_mode ? bist_address : address;
  assign macro_write_data = bist_mode ? {64{bist_data}} : write_data;

  // macro clock only in a cycle with an access
  clat_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (macro_clk),
    .ce_in   (macro_access)
  );

  // bist compare
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= bist_mode && bist_access && !bist_write && bist_compare;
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
