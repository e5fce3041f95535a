module clat_regfile (
  input  logic        ctl_clk,
  input  logic        ctl_reset,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ctl_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  output logic [1:0]  ctl_bresp,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ctl_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic        ctl_irq,

  input  logic        core_reset,

  output logic        reg_enable,
  output logic        reg_bist_toggle,
  output logic        reg_table_toggle,
  output logic [9:0]  reg_table_index,
  output logic [31:0] reg_hash_seed,
  output logic [15:0] reg_port_base,
  output logic [31:0] reg_public_addr,
  output logic [95:0] reg_src_prefix,
  output logic [95:0] reg_dst_prefix,
  output logic [31:0] reg_reasm_tick,
  output logic [7:0]  reg_reasm_limit,
  output logic [4:0]  counter_select,

  input  logic [31:0] counter_value,
  input  logic        table_ack_toggle,
  input  logic [50:0] table_entry,
  input  logic        status_running,
  input  logic        status_clearing,
  input  logic        status_draining,
  input  logic        status_bist_busy,
  input  logic        status_bist_done,
  input  logic        status_bist_fail,
  input  logic [9:0]  bist_result_fail,
  input  logic        bist_result_done,
  input  logic        irq_ready_toggle,
  input  logic        irq_bist_toggle,
  input  logic        irq_timeout_toggle
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONTROL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_BIST_RESULT   = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h005;
  localparam logic [9:0] ADDR_HASH_SEED     = 10'h008;
  localparam logic [9:0] ADDR_PORT_BASE     = 10'h009;
  localparam logic [9:0] ADDR_PUBLIC_ADDR   = 10'h00A;
  localparam logic [9:0] ADDR_SRC_PREFIX0   = 10'h00C;
  localparam logic [9:0] ADDR_SRC_PREFIX1   = 10'h00D;
  localparam logic [9:0] ADDR_SRC_PREFIX2   = 10'h00E;
  localparam logic [9:0] ADDR_DST_PREFIX0   = 10'h010;
  localparam logic [9:0] ADDR_DST_PREFIX1   = 10'h011;
  localparam logic [9:0] ADDR_DST_PREFIX2   = 10'h012;
  localparam logic [9:0] ADDR_REASM_TICK    = 10'h014;
  localparam logic [9:0] ADDR_REASM_LIMIT   = 10'h015;
  localparam logic [9:0] ADDR_TABLE_INDEX   = 10'h018;
  localparam logic [9:0] ADDR_TABLE_STATUS  = 10'h019;
  localparam logic [9:0] ADDR_TABLE_DATA_LO = 10'h01A;
  localparam logic [9:0] ADDR_TABLE_DATA_HI = 10'h01B;

  localparam logic [31:0] BLOCK_ID = 32'h434C_0100;
  localparam int          COUNTERS = 22;

  // address classes
  function automatic logic is_counter(input logic [9:0] address);
    return address[9:5] == 5'b00010 && address[4:0] < 5'(COUNTERS);
  endfunction

  function automatic logic is_config(input logic [9:0] address);
    return address == ADDR_HASH_SEED
        || address == ADDR_PORT_BASE
        || address == ADDR_PUBLIC_ADDR
        || address == ADDR_SRC_PREFIX0
        || address == ADDR_SRC_PREFIX1
        || address == ADDR_SRC_PREFIX2
        || address == ADDR_DST_PREFIX0
        || address == ADDR_DST_PREFIX1
        || address == ADDR_DST_PREFIX2
        || address == ADDR_REASM_TICK
        || address == ADDR_REASM_LIMIT;
  endfunction

  function automatic logic is_core(input logic [9:0] address);
    return address == ADDR_STATUS
        || address == ADDR_BIST_RESULT
        || address == ADDR_TABLE_INDEX
        || address == ADDR_TABLE_STATUS
        || address == ADDR_TABLE_DATA_LO
        || address == ADDR_TABLE_DATA_HI
        || is_counter(address);
  endfunction

  function automatic logic is_known(input logic [9:0] address);
    return address == ADDR_ID
        || address == ADDR_CONTROL
        || address == ADDR_IRQ_STATUS
        || address == ADDR_IRQ_ENABLE
        || is_config(address)
        || is_core(address);
  endfunction

  logic       table_busy;
  logic       config_locked;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;

  assign table_busy = reg_table_toggle ^ table_ack_toggle;
  assign config_locked = reg_enable | status_draining | status_clearing;

  // write channel
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        write_address_valid;
  logic        write_data_valid;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_mask;
  logic        write_stall;
  logic        write_perform;
  logic [1:0]  write_resp;
  logic        write_commit;

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // hold a TABLE_INDEX write until the previous read is acknowledged,
  // because two toggles before the core answers would cancel each other
  assign write_stall = write_address == ADDR_TABLE_INDEX && table_busy && !core_reset;
  assign write_perform = write_address_valid && write_data_valid && !bvalid_q && !write_stall && !ctl_reset;

  always_comb begin
    if (!is_known(write_address)) begin
      write_resp = RESP_DECERR;
    end else if (is_core(write_address) && core_reset) begin
      write_resp = RESP_SLVERR;
    end else if (is_config(write_address) && config_locked) begin
      write_resp = RESP_SLVERR;
    end else begin
      write_resp = RESP_OKAY;
    end
  end

  assign write_commit = write_perform && write_resp == RESP_OKAY;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      ctl_bresp <= RESP_OKAY;
    end else begin
      if (ctl_awvalid && awready_q) begin
        awready_q <= 1'b0;
        write_address_valid <= 1'b1;
      end

      if (ctl_wvalid && wready_q) begin
        wready_q <= 1'b0;
        write_data_valid <= 1'b1;
      end

      if (write_perform) begin
        bvalid_q <= 1'b1;
        ctl_bresp <= write_resp;
        write_address_valid <= 1'b0;
        write_data_valid <= 1'b0;
      end

      if (bvalid_q && ctl_bready) begin
        bvalid_q <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_awvalid && awready_q) begin
      write_address <= ctl_awaddr[11:2];
    end

    if (ctl_wvalid && wready_q) begin
      write_data <= ctl_wdata;
      write_strobe <= ctl_wstrb;
    end
  end

  assign ctl_awready = awready_q & ~ctl_reset;
  assign ctl_wready = wready_q & ~ctl_reset;
  assign ctl_bvalid = bvalid_q & ~ctl_reset;

  // control and interrupt registers
  logic       write_control;
  logic       write_irq_status;
  logic       write_table_index;
  logic       ready_seen;
  logic       bist_seen;
  logic       timeout_seen;
  logic [2:0] irq_event;
  logic [2:0] irq_clear;

  assign write_control = write_commit && write_address == ADDR_CONTROL && write_strobe[0];
  assign write_irq_status = write_commit && write_address == ADDR_IRQ_STATUS && write_strobe[0];
  assign write_table_index = write_commit && write_address == ADDR_TABLE_INDEX && write_strobe[1:0] != 2'b00;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset || core_reset) begin
      reg_enable <= 1'b0;
    end else if (write_control) begin
      reg_enable <= write_data[0];
    end
  end

  // the request toggles are cleared by core_reset only. clearing them on
  // ctl_reset would look like a request to the core and start a BIST.
  always_ff @(posedge ctl_clk) begin
    if (core_reset) begin
      reg_bist_toggle <= 1'b0;
      reg_table_toggle <= 1'b0;
    end else begin
      if (write_control && write_data[1]) begin
        reg_bist_toggle <= ~reg_bist_toggle;
      end

      if (write_table_index) begin
        reg_table_toggle <= ~reg_table_toggle;
      end
    end
  end

  // the copies need no reset, they follow the core toggles every cycle and
  // events are masked while core_reset is high
  always_ff @(posedge ctl_clk) begin
    ready_seen <= irq_ready_toggle;
    bist_seen <= irq_bist_toggle;
    timeout_seen <= irq_timeout_toggle;
  end

  assign irq_event[0] = irq_ready_toggle ^ ready_seen;
  assign irq_event[1] = irq_bist_toggle ^ bist_seen;
  assign irq_event[2] = irq_timeout_toggle ^ timeout_seen;
  assign irq_clear = write_irq_status ? write_data[2:0] : 3'b000;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      ctl_irq <= 1'b0;
    end else begin
      if (core_reset) begin
        irq_status <= irq_status & ~irq_clear;
      end else begin
        irq_status <= (irq_status & ~irq_clear) | irq_event;
      end

      if (write_commit && write_address == ADDR_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[2:0];
      end

      ctl_irq <= |(irq_status & irq_enable);
    end
  end

  // configuration
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      reg_table_index <= 10'd0;
      reg_hash_seed <= 32'd0;
      reg_port_base <= 16'd0;
      reg_public_addr <= 32'd0;
      reg_src_prefix <= 96'd0;
      reg_dst_prefix <= 96'd0;
      reg_reasm_tick <= 32'hFFFF_FFFF;
      reg_reasm_limit <= 8'h3C;
    end else if (write_commit) begin
      case (write_address)
        ADDR_TABLE_INDEX: begin
          reg_table_index <= (reg_table_index & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
        end
        ADDR_HASH_SEED: begin
          reg_hash_seed <= (reg_hash_seed & ~write_mask) | (write_data & write_mask);
        end
        ADDR_PORT_BASE: begin
          reg_port_base <= (reg_port_base & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
        end
        ADDR_PUBLIC_ADDR: begin
          reg_public_addr <= (reg_public_addr & ~write_mask) | (write_data & write_mask);
        end
        ADDR_SRC_PREFIX0: begin
          reg_src_prefix[95:64] <= (reg_src_prefix[95:64] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_SRC_PREFIX1: begin
          reg_src_prefix[63:32] <= (reg_src_prefix[63:32] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_SRC_PREFIX2: begin
          reg_src_prefix[31:0] <= (reg_src_prefix[31:0] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_DST_PREFIX0: begin
          reg_dst_prefix[95:64] <= (reg_dst_prefix[95:64] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_DST_PREFIX1: begin
          reg_dst_prefix[63:32] <= (reg_dst_prefix[63:32] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_DST_PREFIX2: begin
          reg_dst_prefix[31:0] <= (reg_dst_prefix[31:0] & ~write_mask) | (write_data & write_mask);
        end
        ADDR_REASM_TICK: begin
          reg_reasm_tick <= (reg_reasm_tick & ~write_mask) | (write_data & write_mask);
        end
        ADDR_REASM_LIMIT: begin
          reg_reasm_limit <= (reg_reasm_limit & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // read channel
  logic        arready_q;
  logic        rvalid_q;
  logic        read_pending;
  logic        read_delay;
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic [1:0]  read_resp;

  always_comb begin
    case (read_address)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_CONTROL:       read_value = {31'd0, reg_enable};
      ADDR_STATUS:        read_value = {25'd0, core_reset, {status_bist_fail, status_bist_done, status_bist_busy, status_draining, status_clearing, status_running} & {6{~core_reset}}};
      ADDR_BIST_RESULT:   read_value = {15'd0, bist_result_done && status_bist_done, 6'd0, status_bist_done ? bist_result_fail : 10'd0};
      ADDR_IRQ_STATUS:    read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:    read_value = {29'd0, irq_enable};
      ADDR_HASH_SEED:     read_value = reg_hash_seed;
      ADDR_PORT_BASE:     read_value = {16'd0, reg_port_base};
      ADDR_PUBLIC_ADDR:   read_value = reg_public_addr;
      ADDR_SRC_PREFIX0:   read_value = reg_src_prefix[95:64];
      ADDR_SRC_PREFIX1:   read_value = reg_src_prefix[63:32];
      ADDR_SRC_PREFIX2:   read_value = reg_src_prefix[31:0];
      ADDR_DST_PREFIX0:   read_value = reg_dst_prefix[95:64];
      ADDR_DST_PREFIX1:   read_value = reg_dst_prefix[63:32];
      ADDR_DST_PREFIX2:   read_value = reg_dst_prefix[31:0];
      ADDR_REASM_TICK:    read_value = reg_reasm_tick;
      ADDR_REASM_LIMIT:   read_value = {24'd0, reg_reasm_limit};
      ADDR_TABLE_INDEX:   read_value = {22'd0, reg_table_index};
      ADDR_TABLE_STATUS:  read_value = {31'd0, table_busy};
      ADDR_TABLE_DATA_LO: read_value = table_entry[31:0];
      ADDR_TABLE_DATA_HI: read_value = {13'd0, table_entry[50:32]};
      default:            read_value = is_counter(read_address) ? counter_value : 32'd0;
    endcase
  end

  always_comb begin
    if (!is_known(read_address)) begin
      read_resp = RESP_DECERR;
    end else if (is_core(read_address) && core_reset) begin
      read_resp = RESP_SLVERR;
    end else begin
      read_resp = RESP_OKAY;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_arvalid && arready_q) begin
      read_address <= ctl_araddr[11:2];
    end
  end

  // counter reads wait one more ctl_clk cycle, because counter_value
  // follows counter_select only after two core cycles
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
      read_pending <= 1'b0;
      read_delay <= 1'b0;
      counter_select <= 5'd0;
      ctl_rdata <= 32'd0;
      ctl_rresp <= RESP_OKAY;
    end else begin
      if (ctl_arvalid && arready_q) begin
        arready_q <= 1'b0;
        read_pending <= 1'b1;
        read_delay <= is_counter(ctl_araddr[11:2]);
        if (is_counter(ctl_araddr[11:2])) begin
          counter_select <= ctl_araddr[6:2];
        end
      end

      if (read_pending && read_delay) begin
        read_delay <= 1'b0;
      end

      if (read_pending && !read_delay) begin
        read_pending <= 1'b0;
        rvalid_q <= 1'b1;
        ctl_rresp <= read_resp;
        ctl_rdata <= read_value;
      end

      if (rvalid_q && ctl_rready) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end
    end
  end

  assign ctl_arready = arready_q & ~ctl_reset;
  assign ctl_rvalid = rvalid_q & ~ctl_reset;

endmodule
