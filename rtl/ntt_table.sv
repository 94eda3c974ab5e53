// Twiddle table macro with registered address and enables
module ntt_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [7:0]   read_word,
  input  logic         write_valid,
  input  logic [7:0]   write_word,
  input  logic [127:0] write_entries,
  output logic [127:0] read_data
);

  logic [7:0] address;
  logic       enable;
  logic       write;

  always_ff @(posedge clk)
    if (!reset_n) begin
      enable <= 1'b0;
      write <= 1'b0;
    end
    else begin
      enable <= read_valid | write_valid;
      write <= write_valid & ~read_valid;
    end

  always_ff @(posedge clk)
    if (read_valid | write_valid)
      address <= read_valid ? read_word : write_word;

  // The enable is forced off during scan shift so the chains never write the macro.
  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_entries),
    .clk     (clk),
    .ce_in   (enable & ~scan_en)
  );

  table_access_single: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(read_valid && write_valid));

endmodule
