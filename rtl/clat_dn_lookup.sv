module clat_dn_lookup #(
  parameter int RESULT_DEPTH = 4
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        direct_request,
  input  logic [9:0]  direct_index,
  input  logic        readout_request,
  input  logic [9:0]  readout_index,
  output logic        readout_grant,

  output logic        rev_valid,
  output logic [9:0]  rev_index,
  input  logic        rev_ready,
  input  logic        rev_result_valid,
  input  logic [50:0] rev_result_entry,

  output logic        order_valid,
  output logic        order_reassembled,
  input  logic        order_pop,

  output logic        entry_valid,
  output logic [50:0] entry,
  input  logic        entry_pop,

  input  logic        credit_reserve,
  input  logic        credit_release,
  input  logic [1:0]  credit_claims,
  output logic [$clog2(RESULT_DEPTH+1)-1:0] credits,
  output logic        direct_waiting,
  output logic        idle
);

  localparam int CountWidth = $clog2(RESULT_DEPTH + 1);

  logic        can_load;
  logic        pending_valid;
  logic [9:0]  pending_index;
  logic        load_direct;
  logic        load_readout;
  logic [9:0]  load_index;

  logic        result_push;
  logic        result_stored;
  logic [50:0] result_head;
  logic [CountWidth-1:0] result_count;
  logic [CountWidth-1:0] order_count;

  // a direct request that finds the request register busy waits in pending
  assign can_load = !rev_valid || rev_ready;
  assign load_direct = can_load && (pending_valid || direct_request);
  // the input may still claim a credit for a first beat held or being accepted
  assign readout_grant = can_load && !pending_valid && !direct_request && readout_request
                         && (credits > CountWidth'(credit_claims));
  assign load_readout = readout_grant;
  assign load_index = pending_valid ? pending_index : (direct_request ? direct_index : readout_index);
  assign direct_waiting = pending_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rev_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (load_direct || load_readout) begin
        rev_valid <= 1'b1;
      end else if (rev_ready) begin
        rev_valid <= 1'b0;
      end
      pending_valid <= direct_request && !(can_load && !pending_valid)
                       || pending_valid && !can_load;
    end
  end

  always_ff @(posedge clk) begin
    if (load_direct || load_readout) begin
      rev_index <= load_index;
    end
    if (direct_request && !(can_load && !pending_valid)) begin
      pending_index <= direct_index;
    end
  end

  // order of the requests, so the rebuild knows which source owns each result
  clat_dn_fifo #(
    .WIDTH (1),
    .DEPTH (RESULT_DEPTH)
  ) u_order (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (load_direct || load_readout),
    .push_data  (load_readout),
    .pop        (order_pop),
    .head_valid (order_valid),
    .head_data  (order_reassembled),
    .count      (order_count)
  );

  // results in request order, and an empty queue passes the table register through
  assign entry_valid = result_stored || rev_result_valid;
  assign entry = result_stored ? result_head : rev_result_entry;
  assign result_push = rev_result_valid && (result_stored || !entry_pop);

  // credits keep a result from arriving while the queue is full
  clat_dn_fifo #(
    .WIDTH      (51),
    .DEPTH      (RESULT_DEPTH),
    .FREE_WRITE (1'b1)
  ) u_results (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (result_push),
    .push_data  (rev_result_entry),
    .pop        (entry_pop && result_stored),
    .head_valid (result_stored),
    .head_data  (result_head),
    .count      (result_count)
  );

  // every packet holds a credit from its first beat until its result is used or it needs none
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= CountWidth'(RESULT_DEPTH);
    end else begin
      credits <= credits - CountWidth'(credit_reserve) - CountWidth'(load_readout)
                 + CountWidth'(credit_release) + CountWidth'(entry_pop);
    end
  end

  assign idle = (credits == CountWidth'(RESULT_DEPTH)) && !rev_valid && !pending_valid
                && (order_count == '0) && (result_count == '0);

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(direct_request && pending_valid));
      assert (credits <= CountWidth'(RESULT_DEPTH));
    end
  end

endmodule
