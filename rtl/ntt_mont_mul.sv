// Pipelined Montgomery multiplier over the BabyBear field, six cycles from operands to product.
// The 62-bit product is summed from eight partial products, then reduced with the quotient
// m = product * p^-1 mod 2^32: the result is the high half of the product less the high half of m * p,
// with p added back when that goes negative. Because p = 2^31 - 2^27 + 1, both m and m * p take only
// shifts and short adds, so the only real multiplier is the 31x31 one at the front.
module ntt_mont_mul (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic        out_valid,
  output logic [31:0] product
);

  localparam logic [31:0] MODULUS = 32'h7800_0001;

  // Valid pipeline
  logic [6:1] stage_valid;

  always_ff @(posedge clk)
    stage_valid <= {stage_valid[5:1], in_valid};

  assign out_valid = stage_valid[6];

  // Stage 1: partial products
  // Operands are below p, so bit 31 is always clear and the product needs only 31x31 bits.
  // The multiplier is cut into four-bit slices to keep this stage short, because the multiplicand
  // fans out to every slice and each slice still ends in a carry chain.
  logic [31:0] multiplier_bits;
  logic [34:0] partial [8];

  assign multiplier_bits = {1'b0, multiplier[30:0]};

  always_ff @(posedge clk)
    if (in_valid)
      for (int slice = 0; slice < 8; slice++)
        partial[slice] <= multiplicand[30:0] * multiplier_bits[4 * slice +: 4];

  // Stage 2: group sums
  logic [46:0] group_low;
  logic [46:0] group_high;

  always_ff @(posedge clk)
    if (stage_valid[1]) begin
      group_low <= 47'(partial[0]) + (47'(partial[1]) << 4) + (47'(partial[2]) << 8) + (47'(partial[3]) << 12);
      group_high <= 47'(partial[4]) + (47'(partial[5]) << 4) + (47'(partial[6]) << 8) + (47'(partial[7]) << 12);
    end

  // Stage 3: full product
  logic [61:0] full_product;

  always_ff @(posedge clk)
    if (stage_valid[2])
      full_product <= 62'(group_low) + (62'(group_high) << 16);

  // Stage 4: quotient and high half of m * p
  // p^-1 mod 2^32 is 2^31 + 2^27 + 1, so m differs from the low product word only in its top five bits.
  // m * p = 15 * m * 2^27 + m, and the low 27 bits of m can't carry into bit 32, which gives
  // (m * p) >> 32 = (15 * m + m[31:27]) >> 5.
  logic [31:0] quotient;
  logic [35:0] quotient_scaled;
  logic [29:0] product_high;
  logic [30:0] reduction_high;

  assign quotient[26:0] = full_product[26:0];
  assign quotient[31:27] = full_product[31:27] + full_product[4:0] + {full_product[0], 4'd0};
  assign quotient_scaled = {quotient, 4'd0} - {4'd0, quotient} + {31'd0, quotient[31:27]};

  always_ff @(posedge clk)
    if (stage_valid[3]) begin
      product_high <= full_product[61:32];
      reduction_high <= quotient_scaled[35:5];
    end

  // Stage 5: subtract
  // Both halves are below p and the low halves cancel exactly, so the difference lies in (-p, p).
  logic [31:0] difference;

  always_ff @(posedge clk)
    if (stage_valid[4])
      difference <= {2'd0, product_high} - {1'b0, reduction_high};

  // Stage 6: final correction
  always_ff @(posedge clk)
    if (stage_valid[5])
      product <= difference[31] ? difference + MODULUS : difference;

endmodule
