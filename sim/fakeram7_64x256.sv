// Simulation model of the 64x256 bank macro
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // An unknown enable, write or address can hit any word, so it spoils them all.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in} === 1'bx)) begin
      for (int word = 0; word < 64; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
