module clat_control (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        reg_enable,
  input  logic        reg_bist_toggle,
  input  logic        reg_table_toggle,
  input  logic [9:0]  reg_table_index,
  input  logic        bist_start,

  input  logic [31:0] reg_hash_seed,
  input  logic [15:0] reg_port_base,
  input  logic [31:0] reg_public_addr,
  input  logic [95:0] reg_src_prefix,
  input  logic [95:0] reg_dst_prefix,
  input  logic [31:0] reg_reasm_tick,
  input  logic [7:0]  reg_reasm_limit,

  output logic [31:0] cfg_hash_seed,
  output logic [15:0] cfg_port_base,
  output logic [31:0] cfg_public_addr,
  output logic [95:0] cfg_src_prefix,
  output logic [95:0] cfg_dst_prefix,
  output logic [31:0] cfg_reasm_tick,
  output logic [7:0]  cfg_reasm_limit,

  input  logic        up_idle,
  input  logic        down_idle,
  input  logic        table_idle,
  output logic        accept_up,
  output logic        accept_down,
  output logic        flush_contexts,
  output logic        clear_start,
  input  logic        clear_busy,

  output logic        bist_run,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        bist_busy,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        bist_finished,
  input  logic        bist_any_fail,

  output logic        table_read_valid,
  output logic [9:0]  table_read_index,
  input  logic        table_read_ready,
  input  logic        table_read_done,
  input  logic [50:0] table_read_entry,
  output logic        table_ack_toggle,
  output logic [50:0] table_entry,

  input  logic        reasm_timeout,

  output logic        status_running,
  output logic        status_clearing,
  output logic        status_draining,
  output logic        status_bist_busy,
  output logic        status_bist_done,
  output logic        status_bist_fail,
  output logic        irq_ready_toggle,
  output logic        irq_bist_toggle,
  output logic        irq_timeout_toggle
);

  typedef enum logic [2:0] {
    DISABLED,
    DRAINING,
    CLEARING,
    RUNNING,
    BIST_CLOSE,
    BIST_FLUSH,
    BIST_TEST,
    BIST_CLEAR
  } state_t;

  state_t state;
  state_t state_next;

  // requests
  logic bist_toggle_seen;
  logic table_toggle_seen;
  logic bist_pin;
  logic bist_pin_last;
  logic bist_request;
  logic bist_pending;
  logic table_request;

  always_ff @(posedge clk) begin
    bist_toggle_seen <= reg_bist_toggle;
    table_toggle_seen <= reg_table_toggle;
  end

  // reset the pin copies to zero so that a bist_start held high through
  // the core reset starts one test when the reset ends
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_pin <= 1'b0;
      bist_pin_last <= 1'b0;
    end else begin
      bist_pin <= bist_start;
      bist_pin_last <= bist_pin;
    end
  end

  assign bist_request = ((reg_bist_toggle ^ bist_toggle_seen) | (bist_pin & ~bist_pin_last)) & ~core_reset;
  assign table_request = (reg_table_toggle ^ table_toggle_seen) & ~core_reset;

  // quiet core
  logic       accept;
  logic [1:0] settle;
  logic       quiet;
  logic       clear_done;
  logic       bist_done_now;
  logic       resume;

  always_ff @(posedge clk) begin
    if (core_reset || accept) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // idle is trusted only after accept has been low for three cycles, so that
  // a beat taken under the last registered tready has reached its unit.
  // quiet is registered to keep the idle wires from the spine off the
  // configuration load enable.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      quiet <= 1'b0;
    end else begin
      quiet <= settle == 2'd3 && !accept && up_idle && down_idle && table_idle;
    end
  end

  // skip the cycle after each start strobe, the answer is not back yet
  assign clear_done = !clear_busy && !clear_start;
  assign bist_done_now = bist_finished && !bist_run;

  // sequencer
  always_comb begin
    state_next = state;
    case (state)
      DISABLED: begin
        if (bist_pending) begin
          state_next = BIST_CLOSE;
        end else if (reg_enable && quiet) begin
          state_next = CLEARING;
        end
      end
      DRAINING: begin
        if (quiet) begin
          state_next = DISABLED;
        end
      end
      CLEARING: begin
        if (clear_done && reg_enable) begin
          state_next = RUNNING;
        end else if (clear_done) begin
          state_next = DISABLED;
        end
      end
      RUNNING: begin
        if (bist_pending) begin
          state_next = BIST_CLOSE;
        end else if (!reg_enable) begin
          state_next = DRAINING;
        end
      end
      BIST_CLOSE: begin
        if (quiet) begin
          state_next = BIST_FLUSH;
        end
      end
      BIST_FLUSH: begin
        state_next = BIST_TEST;
      end
      BIST_TEST: begin
        if (bist_done_now) begin
          state_next = BIST_CLEAR;
        end
      end
      BIST_CLEAR: begin
        if (clear_done && resume) begin
          state_next = RUNNING;
        end else if (clear_done) begin
          state_next = DISABLED;
        end
      end
      default: begin
        state_next = DISABLED;
      end
    endcase
  end

  logic entering_clearing;
  logic entering_bist;
  logic leaving_bist;
  logic in_bist_next;

  assign entering_clearing = state_next == CLEARING && state != CLEARING;
  assign entering_bist = state_next == BIST_CLOSE && state != BIST_CLOSE;
  assign leaving_bist = state == BIST_CLEAR && state_next != BIST_CLEAR;
  assign in_bist_next = state_next == BIST_CLOSE || state_next == BIST_FLUSH || state_next == BIST_TEST || state_next == BIST_CLEAR;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= DISABLED;
      accept <= 1'b0;
      flush_contexts <= 1'b0;
      clear_start <= 1'b0;
      bist_run <= 1'b0;
      bist_pending <= 1'b0;
      resume <= 1'b0;
    end else begin
      state <= state_next;
      accept <= state_next == RUNNING;
      flush_contexts <= entering_clearing || (state_next == BIST_FLUSH);
      clear_start <= entering_clearing || (state == BIST_TEST && state_next == BIST_CLEAR);
      bist_run <= state == BIST_FLUSH;

      if (entering_bist) begin
        bist_pending <= 1'b0;
      end else if (bist_request && !status_bist_busy) begin
        bist_pending <= 1'b1;
      end

      // reopen after the test only if enable stayed set, otherwise the path
      // through DISABLED loads the configuration again
      if (entering_bist) begin
        resume <= state == RUNNING && reg_enable;
      end else if (!reg_enable) begin
        resume <= 1'b0;
      end
    end
  end

  assign accept_up = accept;
  assign accept_down = accept;

  // status
  logic ready_event;

  assign ready_event = state == CLEARING && state_next == RUNNING;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_running <= 1'b0;
      status_clearing <= 1'b0;
      status_draining <= 1'b0;
      status_bist_busy <= 1'b0;
      status_bist_done <= 1'b0;
      status_bist_fail <= 1'b0;
      irq_ready_toggle <= 1'b0;
      irq_bist_toggle <= 1'b0;
    end else begin
      status_running <= state_next == RUNNING || state_next == DRAINING;
      status_clearing <= state_next == CLEARING || state_next == BIST_CLEAR;
      status_draining <= state_next == DRAINING;
      status_bist_busy <= in_bist_next || bist_pending || (bist_request && !status_bist_busy);

      if (entering_bist) begin
        status_bist_done <= 1'b0;
        status_bist_fail <= 1'b0;
      end else if (leaving_bist) begin
        status_bist_done <= 1'b1;
        status_bist_fail <= bist_any_fail;
      end

      if (ready_event) begin
        irq_ready_toggle <= ~irq_ready_toggle;
      end

      if (leaving_bist) begin
        irq_bist_toggle <= ~irq_bist_toggle;
      end
    end
  end

  // timeout interrupt
  // merge timeouts so that the toggle changes at most every other cycle,
  // otherwise two changes could fall between ctl_clk edges and cancel
  logic timeout_pending;
  logic timeout_recent;
  logic timeout_fire;

  assign timeout_fire = (reasm_timeout || timeout_pending) && !timeout_recent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      timeout_pending <= 1'b0;
      timeout_recent <= 1'b0;
      irq_timeout_toggle <= 1'b0;
    end else begin
      timeout_pending <= (reasm_timeout || timeout_pending) && !timeout_fire;
      timeout_recent <= timeout_fire;
      if (timeout_fire) begin
        irq_timeout_toggle <= ~irq_timeout_toggle;
      end
    end
  end

  // active configuration
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_hash_seed <= 32'd0;
      cfg_port_base <= 16'd0;
      cfg_public_addr <= 32'd0;
      cfg_src_prefix <= 96'd0;
      cfg_dst_prefix <= 96'd0;
      cfg_reasm_tick <= 32'hFFFF_FFFF;
      cfg_reasm_limit <= 8'h3C;
    end else if (entering_clearing) begin
      cfg_hash_seed <= reg_hash_seed;
      cfg_port_base <= reg_port_base;
      cfg_public_addr <= reg_public_addr;
      cfg_src_prefix <= reg_src_prefix;
      cfg_dst_prefix <= reg_dst_prefix;
      cfg_reasm_tick <= reg_reasm_tick;
      cfg_reasm_limit <= reg_reasm_limit;
    end
  end

  // table reads
  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_read_valid <= 1'b0;
      table_read_index <= 10'd0;
      table_ack_toggle <= 1'b0;
      table_entry <= 51'd0;
    end else begin
      if (table_request) begin
        table_read_valid <= 1'b1;
        table_read_index <= reg_table_index;
      end else if (table_read_ready) begin
        table_read_valid <= 1'b0;
      end

      if (table_read_done) begin
        table_entry <= table_read_entry;
        table_ack_toggle <= ~table_ack_toggle;
      end
    end
  end

endmodule
