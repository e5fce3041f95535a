module clat_dn_checksum (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [31:0] cfg_public_addr,
  input  logic [95:0] cfg_src_prefix,
  input  logic [95:0] cfg_dst_prefix,
  output logic [15:0] address_constant
);

  logic [15:0] words [14];
  logic [19:0] sum_bits;
  logic [19:0] carry_bits;
  logic [19:0] sum_q;
  logic [19:0] carry_q;
  logic [19:0] total_q;
  logic [16:0] partial;

  // both /96 prefixes and the public address, which every accepted packet drops from its pseudo-header
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      words[i] = cfg_src_prefix[16*i +: 16];
      words[6+i] = cfg_dst_prefix[16*i +: 16];
    end
    words[12] = cfg_public_addr[31:16];
    words[13] = cfg_public_addr[15:0];
  end

  // carry-save chain, no carry propagates in this cycle
  always_comb begin
    logic [19:0] term;
    logic [19:0] next_carry;
    sum_bits = 20'd0;
    carry_bits = 20'd0;
    for (int i = 0; i < 14; i++) begin
      term = {4'd0, words[i]};
      next_carry = ((sum_bits & carry_bits) | (sum_bits & term) | (carry_bits & term)) << 1;
      sum_bits = sum_bits ^ carry_bits ^ term;
      carry_bits = next_carry;
    end
  end

  assign partial = {1'b0, total_q[15:0]} + {13'd0, total_q[19:16]};

  // the configuration only changes while no packet is held, so three register stages cost nothing
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_q <= 20'd0;
      carry_q <= 20'd0;
      total_q <= 20'd0;
      address_constant <= 16'hFFFF;
    end else begin
      sum_q <= sum_bits;
      carry_q <= carry_bits;
      total_q <= sum_q + carry_q;
      address_constant <= ~(partial[15:0] + {15'd0, partial[16]});
    end
  end

endmodule
