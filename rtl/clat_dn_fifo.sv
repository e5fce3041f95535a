module clat_dn_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit FREE_WRITE = 1'b0
) (
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PointerWidth = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CountWidth = $clog2(DEPTH + 1);
  localparam logic [PointerWidth-1:0] LastSlot = PointerWidth'(DEPTH - 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;

  assign head_valid = count != '0;
  assign head_data = storage[read_pointer];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LastSlot) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LastSlot) ? '0 : read_pointer + 1'b1;
      end
      count <= count + CountWidth'(push) - CountWidth'(pop);
    end
  end

  // with FREE_WRITE the free slot takes the data in every cycle and push only moves the pointer,
  // which keeps a late push off the storage enables. such a queue must never be pushed when full.
  always_ff @(posedge clk) begin
    if (FREE_WRITE ? (count != CountWidth'(DEPTH)) : push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // push only with room, pop only with data
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(push && count == CountWidth'(DEPTH) && (FREE_WRITE || !pop)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
