module clat_reasm_pool #(
  parameter int CONTEXTS = 8,
  parameter int CONTEXT_BITS = 3
) (
  input  logic                    clk,
  input  logic                    core_reset,

  input  logic                    lookup_valid,
  input  logic [CONTEXT_BITS-1:0] lookup_context,
  input  logic [3:0]              lookup_slot,
  output logic                    lookup_ok,
  output logic [5:0]              lookup_block,
  output logic [15:0]             lookup_mask,

  input  logic                    mark_valid,
  input  logic [5:0]              mark_block,
  input  logic [3:0]              mark_word,

  input  logic [CONTEXT_BITS-1:0] read_context,
  input  logic [3:0]              read_slot,
  output logic                    read_found,
  output logic [5:0]              read_block,

  input  logic                    free_valid,
  input  logic [CONTEXT_BITS-1:0] free_context,
  input  logic                    flush,
  input  logic [CONTEXTS-1:0]     keep_context
);

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    encode = 6'd0;
    for (int i = 0; i < 64; i++) begin
      encode = encode | (one_hot[i] ? 6'(i) : 6'd0);
    end
  endfunction

  logic [63:0]             block_valid;
  logic [CONTEXT_BITS-1:0] owner [64];
  logic [3:0]              slot [64];
  logic [15:0]             mask [64];

  logic [63:0] lookup_match;
  logic [63:0] read_match;
  logic [63:0] free_match;
  logic [63:0] first_free;
  logic        found;
  logic        any_free;
  logic [15:0] found_mask;
  logic        allocate;

  always_comb begin
    found_mask = 16'd0;
    for (int i = 0; i < 64; i++) begin
      lookup_match[i] = block_valid[i] && (owner[i] == lookup_context) && (slot[i] == lookup_slot);
      read_match[i] = block_valid[i] && (owner[i] == read_context) && (slot[i] == read_slot);
      free_match[i] = block_valid[i] && (owner[i] == free_context);
      found_mask = found_mask | (lookup_match[i] ? mask[i] : 16'd0);
    end
  end

  // lowest free block
  // The lowest set bit is isolated with an increment, which synthesis maps to
  // a parallel prefix adder. A loop over the blocks was mapped as a 64-stage
  // ripple and set the worst path into the mask registers.
  logic [63:0] free_blocks;

  assign free_blocks = ~block_valid;
  assign first_free = free_blocks & (~free_blocks + 64'd1);

  assign found = lookup_match != 64'd0;
  assign any_free = first_free != 64'd0;
  assign allocate = lookup_valid && !found && any_free;
  assign read_found = read_match != 64'd0;
  assign read_block = encode(read_match);

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_ok <= found || any_free;
      lookup_block <= found ? encode(lookup_match) : encode(first_free);
      lookup_mask <= found ? found_mask : 16'd0;
    end
  end

  // a freed block keeps its stale mask until it is allocated again
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (core_reset) begin
        block_valid[i] <= 1'b0;
      end else if (allocate && first_free[i]) begin
        block_valid[i] <= 1'b1;
      end else if ((free_valid && free_match[i]) || (flush && !keep_context[owner[i]])) begin
        block_valid[i] <= 1'b0;
      end
    end
  end

  // every lookup writes the lowest free block, which stays invalid unless it is allocated.
  // this keeps the wide block match off the enables of the 1,472 owner, slot and mask flops.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (lookup_valid && first_free[i]) begin
        owner[i] <= lookup_context;
        slot[i] <= lookup_slot;
        mask[i] <= 16'd0;
      end else if (mark_valid && mark_block == 6'(i)) begin
        mask[i][mark_word] <= 1'b1;
      end
    end
  end

endmodule
