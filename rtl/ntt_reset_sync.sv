// Reset pipeline: one flop at the pin, then one register per unit
module ntt_reset_sync #(
  parameter int UNITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             pin_reset_n,
  output logic [UNITS-1:0] unit_reset_n
);

  always_ff @(posedge clk)
    pin_reset_n <= rst_n;

  always_ff @(posedge clk)
    unit_reset_n <= {UNITS{pin_reset_n}};

endmodule
