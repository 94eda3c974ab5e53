// Radix-2 butterfly lane, seven cycles from operands to results.
// Stage 1 forms a + b and a - b mod p and, for the inverse transform, halves both. The difference then
// goes through the Montgomery multiplier with the twiddle, which arrives one cycle after the operands,
// while the sum waits in a delay line of the same length.
module ntt_lane (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        inverse,
  input  logic [31:0] upper_in,
  input  logic [31:0] lower_in,
  input  logic [31:0] twiddle,
  output logic        out_valid,
  output logic [31:0] upper_out,
  output logic [31:0] lower_out
);

  localparam logic [31:0] MODULUS = 32'h7800_0001;
  localparam logic [31:0] HALF_MODULUS_UP = 32'h3C00_0001;

  // (x + p) / 2 for odd x, written as x >> 1 plus (p + 1) / 2 so the sum stays within 32 bits.
  function automatic logic [31:0] halve(input logic [31:0] value);
    return value[0] ? (value >> 1) + HALF_MODULUS_UP : value >> 1;
  endfunction

  // Stage 1: sum, difference and halving
  logic [32:0] sum;
  logic [32:0] sum_less_modulus;
  logic [31:0] sum_reduced;
  logic [32:0] difference;
  logic [31:0] difference_plus_modulus;
  logic [31:0] difference_reduced;

  assign sum = {1'b0, upper_in} + {1'b0, lower_in};
  assign sum_less_modulus = sum - {1'b0, MODULUS};
  assign sum_reduced = sum_less_modulus[32] ? sum[31:0] : sum_less_modulus[31:0];

  assign difference = {1'b0, upper_in} - {1'b0, lower_in};
  assign difference_plus_modulus = difference[31:0] + MODULUS;
  assign difference_reduced = difference[32] ? difference_plus_modulus : difference[31:0];

  logic [31:0] upper_stage;
  logic [31:0] lower_stage;
  logic        stage_valid;

  always_ff @(posedge clk)
    stage_valid <= in_valid;

  always_ff @(posedge clk)
    if (in_valid) begin
      upper_stage <= inverse ? halve(sum_reduced) : sum_reduced;
      lower_stage <= inverse ? halve(difference_reduced) : difference_reduced;
    end

  // Stages 2 to 7: multiply by the twiddle
  ntt_mont_mul multiply (
    .clk          (clk),
    .in_valid     (stage_valid),
    .multiplicand (lower_stage),
    .multiplier   (twiddle),
    .out_valid    (out_valid),
    .product      (lower_out)
  );

  // Sum delay line
  logic [31:0] upper_delay [2:7];
  logic [6:2]  delay_valid;

  always_ff @(posedge clk)
    delay_valid <= {delay_valid[5:2], stage_valid};

  always_ff @(posedge clk)
    if (stage_valid)
      upper_delay[2] <= upper_stage;

  for (genvar stage = 3; stage <= 7; stage++) begin : delay
    always_ff @(posedge clk)
      if (delay_valid[stage - 1])
        upper_delay[stage] <= upper_delay[stage - 1];
  end

  assign upper_out = upper_delay[7];

endmodule
