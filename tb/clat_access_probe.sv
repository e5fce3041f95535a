module clat_access_probe (
  input  logic clk,
  input  logic enable
);

  string path;
  int    index;

  // banks 0 to 7, then the upstream and downstream beat buffers
  initial begin
    path = $sformatf("%m");
    index = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (i + 9 <= path.len() && path.substr(i, i + 7) == "g_slice[")
        index = int'(path.getc(i + 8)) - int'("0");
      if (i + 10 <= path.len() && path.substr(i, i + 9) == "u_upstream")
        index = 8;
      if (i + 12 <= path.len() && path.substr(i, i + 11) == "u_downstream")
        index = 9;
    end
    if (index < 0 || index > 9)
      $fatal(1, "no macro index in %s", path);
    clat_tb.access_probes++;
  end

  always @(posedge clk) begin
    if (enable)
      clat_tb.macro_accesses[index]++;
  end

endmodule

// every macro port, found by its model's name so that netlists get the same probes
bind fakeram_256x64 clat_access_probe u_access_probe (.clk(clk), .enable(ce_in));
bind fakeregfile_128x64 clat_access_probe u_write_probe (.clk(wclk), .enable(wen_in));
bind fakeregfile_128x64 clat_access_probe u_read_probe (.clk(rclk), .enable(ren_in));
