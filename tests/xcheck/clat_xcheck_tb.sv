`timescale 1ns / 1ps

module clat_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CTL_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;
  localparam int OUTPUTS = 15;

  logic        clk;
  logic        rst_n;
  logic        ctl_clk;
  logic        ctl_rst_n;

  logic [63:0] lan_in_tdata;
  logic [7:0]  lan_in_tkeep;
  logic        lan_in_tlast;
  logic        lan_in_tvalid;
  logic        lan_in_tready;
  logic [63:0] lan_out_tdata;
  logic [7:0]  lan_out_tkeep;
  logic        lan_out_tlast;
  logic        lan_out_tvalid;
  logic        lan_out_tready;
  logic [63:0] wan_in_tdata;
  logic [7:0]  wan_in_tkeep;
  logic        wan_in_tlast;
  logic        wan_in_tvalid;
  logic        wan_in_tready;
  logic [63:0] wan_out_tdata;
  logic [7:0]  wan_out_tkeep;
  logic        wan_out_tlast;
  logic        wan_out_tvalid;
  logic        wan_out_tready;

  logic [11:0] ctl_awaddr;
  logic        ctl_awvalid;
  logic        ctl_awready;
  logic [31:0] ctl_wdata;
  logic [3:0]  ctl_wstrb;
  logic        ctl_wvalid;
  logic        ctl_wready;
  logic [1:0]  ctl_bresp;
  logic        ctl_bvalid;
  logic        ctl_bready;
  logic [11:0] ctl_araddr;
  logic        ctl_arvalid;
  logic        ctl_arready;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;
  logic        ctl_rvalid;
  logic        ctl_rready;
  logic        ctl_irq;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  clat dut (.*);

  // clocks
  // Both clocks come from one process so that a ctl_clk edge and its clk edge
  // fall in the same active region and neither domain samples the other late.
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // idle inputs
  initial begin
    lan_in_tdata = '0;
    lan_in_tkeep = '0;
    lan_in_tlast = 1'b0;
    lan_in_tvalid = 1'b0;
    lan_out_tready = 1'b1;
    wan_in_tdata = '0;
    wan_in_tkeep = '0;
    wan_in_tlast = 1'b0;
    wan_in_tvalid = 1'b0;
    wan_out_tready = 1'b1;
    ctl_awaddr = '0;
    ctl_awvalid = 1'b0;
    ctl_wdata = '0;
    ctl_wstrb = '0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b1;
    ctl_araddr = '0;
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
  end

  // unknown tracking
  bit    reported [OUTPUTS];
  int    unknown_samples;
  int    unknown_outputs;
  string unknown_names;

  task automatic check_output(input int index, input string name, input logic [7:0] value);
    if (^value === 1'bx) begin
      unknown_samples++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        unknown_outputs++;
        unknown_names = {unknown_names, " ", name};
        $display("unknown %s = %b at %0t ps", name, value, $time);
      end
    end
  endtask

  task automatic check_outputs;
    check_output(0, "lan_in_tready", {7'd0, lan_in_tready});
    check_output(1, "wan_in_tready", {7'd0, wan_in_tready});
    check_output(2, "lan_out_tvalid", {7'd0, lan_out_tvalid});
    check_output(3, "lan_out_tlast", {7'd0, lan_out_tlast});
    check_output(4, "wan_out_tvalid", {7'd0, wan_out_tvalid});
    check_output(5, "wan_out_tlast", {7'd0, wan_out_tlast});
    check_output(6, "ctl_awready", {7'd0, ctl_awready});
    check_output(7, "ctl_wready", {7'd0, ctl_wready});
    check_output(8, "ctl_bvalid", {7'd0, ctl_bvalid});
    check_output(9, "ctl_arready", {7'd0, ctl_arready});
    check_output(10, "ctl_rvalid", {7'd0, ctl_rvalid});
    check_output(11, "ctl_irq", {7'd0, ctl_irq});
    check_output(12, "bist_done", {7'd0, bist_done});
    check_output(13, "bist_fail", {7'd0, bist_fail});
    check_output(14, "scan_out", scan_out);
  endtask

  // reset and check
  initial begin
    unknown_samples = 0;
    unknown_outputs = 0;
    unknown_names = "";
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CTL_RESET_CYCLES) @(posedge ctl_clk);
        @(negedge clk);
        ctl_rst_n = 1'b1;
      end
    join

    // three edges of synchronizer delay, then a few more
    repeat (3 + SETTLE_CYCLES) @(posedge clk);

    // outputs are sampled mid cycle, away from both clock edges
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end

    if (unknown_outputs == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL %0d outputs unknown in %0d samples:%s", unknown_outputs, unknown_samples, unknown_names);
    $fatal(1);
  end

endmodule
