module clat_bist (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        run,
  output logic        busy,
  output logic        finished,

  output logic        bist_mode,
  output logic        bist_access,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_clear,
  input  logic [9:0]  macro_fail,

  output logic [9:0]  result_fail,
  output logic        result_done,
  output logic        any_fail,
  output logic        bist_done,
  output logic        bist_fail
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_FLUSH
  } state_t;

  // march c- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [2:0] element;
  logic       phase;
  logic       flush_count;

  logic       two_operations;
  logic       address_end;
  logic       march_end;
  logic [2:0] next_element;
  logic       next_phase;
  logic [7:0] next_address;

  function automatic logic descending(input logic [2:0] index);
    return (index == 3'd3) || (index == 3'd4);
  endfunction

  function automatic logic operation_write(input logic [2:0] index, input logic second);
    return (index == 3'd0) || second;
  endfunction

  function automatic logic operation_data(input logic [2:0] index, input logic second);
    logic value;
    case (index)
      3'd1, 3'd3: value = second;
      3'd2, 3'd4: value = !second;
      default: value = 1'b0;
    endcase
    return value;
  endfunction

  // next operation
  assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
  assign address_end = descending(element) ? (bist_address == 8'd0) : (bist_address == 8'd255);
  assign march_end = (element == LAST_ELEMENT) && address_end;

  always_comb begin
    next_element = element;
    next_phase = 1'b0;
    next_address = bist_address;
    if (two_operations && !phase) begin
      next_phase = 1'b1;
    end else if (!address_end) begin
      next_address = descending(element) ? bist_address - 8'd1 : bist_address + 8'd1;
    end else begin
      next_element = element + 3'd1;
      next_address = descending(element + 3'd1) ? 8'd255 : 8'd0;
    end
  end

  // sequencer and bus
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      flush_count <= 1'b0;
      finished <= 1'b0;
      bist_mode <= 1'b0;
      bist_access <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 8'd0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      finished <= 1'b0;
      bist_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (run) begin
            state <= STATE_CLEAR;
            bist_mode <= 1'b1;
            bist_clear <= 1'b1;
          end
        end
        STATE_CLEAR: begin
          state <= STATE_MARCH;
          element <= 3'd0;
          phase <= 1'b0;
          bist_access <= 1'b1;
          bist_write <= 1'b1;
          bist_address <= 8'd0;
          bist_data <= 1'b0;
          bist_compare <= 1'b0;
        end
        STATE_MARCH: begin
          if (march_end) begin
            state <= STATE_FLUSH;
            flush_count <= 1'b0;
            bist_access <= 1'b0;
            bist_compare <= 1'b0;
          end else begin
            element <= next_element;
            phase <= next_phase;
            bist_address <= next_address;
            bist_write <= operation_write(next_element, next_phase);
            bist_data <= operation_data(next_element, next_phase);
            bist_compare <= !operation_write(next_element, next_phase);
          end
        end
        default: begin
          flush_count <= 1'b1;
          if (flush_count) begin
            state <= STATE_IDLE;
            finished <= 1'b1;
            bist_mode <= 1'b0;
          end
        end
      endcase
    end
  end

  assign busy = bist_mode;

  // results, held until the next start
  // the last compare reaches the sticky flags two cycles after the last read, hence the flush
  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_fail <= 10'd0;
      result_done <= 1'b0;
      any_fail <= 1'b0;
    end else if (state == STATE_IDLE && run) begin
      result_fail <= 10'd0;
      result_done <= 1'b0;
      any_fail <= 1'b0;
    end else if (state == STATE_FLUSH && flush_count) begin
      result_fail <= macro_fail;
      result_done <= 1'b1;
      any_fail <= |macro_fail;
    end
  end

  assign bist_done = result_done;
  assign bist_fail = any_fail;

endmodule
