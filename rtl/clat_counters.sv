module clat_counters (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [43:0] increment,
  input  logic [4:0]  counter_select,
  output logic [31:0] counter_value
);

  localparam int COUNTERS = 22;

  // 16-bit halves with a registered carry between them, the count is
  // {high + carry, low}
  logic [COUNTERS-1:0][15:0] low;
  logic [COUNTERS-1:0][15:0] high;
  logic [COUNTERS-1:0]       carry;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] low_sum;

    assign low_sum = {1'b0, low[i]} + {15'd0, increment[2*i +: 2]};

    always_ff @(posedge clk) begin
      if (core_reset) begin
        low[i] <= 16'd0;
        high[i] <= 16'd0;
        carry[i] <= 1'b0;
      end else begin
        low[i] <= low_sum[15:0];
        carry[i] <= low_sum[16];
        high[i] <= high[i] + {15'd0, carry[i]};
      end
    end
  end

  // read port
  // take the high half one cycle after the low half, when it holds the
  // pending carry. counter_select must stay for both cycles.
  logic [15:0] low_selected;

  always_ff @(posedge clk) begin
    low_selected <= low[counter_select];
    counter_value <= {high[counter_select], low_selected};
  end

endmodule
