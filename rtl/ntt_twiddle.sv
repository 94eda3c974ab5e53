// Twiddle unit: two table reads, one multiply, and the broadcast register that feeds every lane.
// An exponent E reads the low table at E mod 1024 and the high table at E >> 10, and the
// product of the two entries is w^E. Table writes from ingress arrive only while no buffer
// computes, and a read would win if they ever met.
module ntt_twiddle #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         exponent_valid,
  input  logic [19:0]  exponent,
  input  logic         table_write_valid,
  input  logic         table_write_high,
  input  logic [7:0]   table_write_word,
  input  logic [127:0] table_write_entries,
  output logic [LANES-1:0][31:0] twiddle
);

  // Table write data
  logic         entries_clk;
  logic [127:0] write_entries;

  ntt_clock_gate u_entries_gate (
    .clk       (clk),
    .enable    (table_write_valid),
    .scan_en   (scan_en),
    .gated_clk (entries_clk)
  );

  always_ff @(posedge entries_clk)
    write_entries <= table_write_entries;

  // Tables
  logic [127:0] low_row;
  logic [127:0] high_row;

  ntt_table u_low (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read_valid    (exponent_valid),
    .read_word     (exponent[9:2]),
    .write_valid   (table_write_valid & ~table_write_high),
    .write_word    (table_write_word),
    .write_entries (write_entries),
    .read_data     (low_row)
  );

  ntt_table u_high (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read_valid    (exponent_valid),
    .read_word     (exponent[19:12]),
    .write_valid   (table_write_valid & table_write_high),
    .write_word    (table_write_word),
    .write_entries (write_entries),
    .read_data     (high_row)
  );

  // Entry select
  logic [1:0] read_due;
  logic [1:0] low_entry_early;
  logic [1:0] high_entry_early;
  logic [1:0] low_entry;
  logic [1:0] high_entry;

  always_ff @(posedge clk)
    if (!reset_n)
      read_due <= 2'b00;
    else
      read_due <= {read_due[0], exponent_valid};

  always_ff @(posedge clk) begin
    low_entry_early <= exponent[1:0];
    high_entry_early <= exponent[11:10];
    low_entry <= low_entry_early;
    high_entry <= high_entry_early;
  end

  // Table read registers
  logic        entry_clk;
  logic        multiply_valid;
  logic [31:0] low_value;
  logic [31:0] high_value;

  ntt_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (read_due[1]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    low_value <= low_row[32*low_entry +: 32];
    high_value <= high_row[32*high_entry +: 32];
  end

  always_ff @(posedge clk)
    if (!reset_n)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= read_due[1];

  // Combining multiply
  logic        product_valid;
  logic [31:0] product;

  ntt_mont_mul u_multiply (
    .clk          (clk),
    .in_valid     (multiply_valid),
    .multiplicand (low_value),
    .multiplier   (high_value),
    .out_valid    (product_valid),
    .product      (product)
  );

  // Broadcast registers
  // Every lane gets its own copy, because each twiddle bit fans out to a
  // column of partial products in every lane and the lanes span the band.
  logic broadcast_clk;

  ntt_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk)
    for (int lane = 0; lane < LANES; lane++)
      twiddle[lane] <= product;

endmodule
