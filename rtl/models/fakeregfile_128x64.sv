module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [128];
  logic [63:0] stuck_low;
  string       stuck_part;
  string       path;

  // Read bit 40 is stuck at 0 when +stuck_regfile names part of this
  // instance's path, which the memory BIST test of a faulty beat buffer uses.
  initial begin
    stuck_low = '0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_regfile=%s", stuck_part))
      for (int i = 0; i + stuck_part.len() <= path.len(); i++)
        if (path.substr(i, i + stuck_part.len() - 1) == stuck_part)
          stuck_low = 64'h0000_0100_0000_0000;
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] & ~stuck_low;
    end
  end

endmodule
