module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic [63:0] stuck_high;
  string       stuck_part;
  string       path;

  // Read bit 17 is stuck at 1 when +stuck_ram names part of this instance's
  // path, which the memory BIST test of a faulty bank uses.
  initial begin
    stuck_high = '0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_ram=%s", stuck_part))
      for (int i = 0; i + stuck_part.len() <= path.len(); i++)
        if (path.substr(i, i + stuck_part.len() - 1) == stuck_part)
          stuck_high = 64'h0000_0000_0002_0000;
  end

  // a write also returns the old word on rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | stuck_high;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
