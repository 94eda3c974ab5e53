// One-hot read mux over the banks on one side of the band.
// Synthesis keeps it whole, so the placer keeps its gates beside the banks it
// reads and only its one word travels on. The select has at most one bit set,
// and an empty select gives zero.
module ntt_row_mux #(
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0]        select,
  input  logic [ROWS-1:0][255:0] data,
  output logic [255:0]           word
);

  always_comb begin
    word = '0;
    for (int row = 0; row < ROWS; row++)
      if (select[row])
        word |= data[row];
  end

endmodule
