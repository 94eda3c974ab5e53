// Reference arithmetic of the Garcinia-NTT testbench
package ntt_ref_pkg;

  localparam bit [31:0] MODULUS = 32'h7800_0001;
  localparam bit [31:0] MONT_NEG_INVERSE = 32'h77FF_FFFF;
  localparam bit [31:0] GENERATOR = 32'd31;
  localparam int ROOT_ORDER_LOG2 = 20;
  localparam int LANES = 4;
  localparam int TABLE_ENTRIES = 1024;

  typedef bit [15:0][31:0] column_t;
  typedef bit [31:0][31:0] twiddles_t;

  // Field operations on reduced elements

  function automatic bit [31:0] field_add(bit [31:0] a, bit [31:0] b);
    bit [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, MODULUS})
      sum = sum - {1'b0, MODULUS};
    return sum[31:0];
  endfunction

  function automatic bit [31:0] field_sub(bit [31:0] a, bit [31:0] b);
    if (a >= b)
      return a - b;
    return a + (MODULUS - b);
  endfunction

  function automatic bit [31:0] field_half(bit [31:0] a);
    bit [32:0] sum;
    sum = a[0] ? {1'b0, a} + {1'b0, MODULUS} : {1'b0, a};
    return sum[32:1];
  endfunction

  function automatic bit [31:0] mont_mul(bit [31:0] a, bit [31:0] b);
    bit [63:0] product;
    bit [31:0] quotient;
    bit [64:0] total;
    bit [32:0] reduced;
    product = 64'(a) * 64'(b);
    quotient = product[31:0] * MONT_NEG_INVERSE;
    total = 65'(product) + 65'(64'(quotient) * 64'(MODULUS));
    reduced = total[64:32];
    if (reduced >= 33'(MODULUS))
      reduced = reduced - 33'(MODULUS);
    return reduced[31:0];
  endfunction

  // Plain modular helpers

  function automatic bit [31:0] mul_mod(bit [31:0] a, bit [31:0] b);
    bit [63:0] product;
    product = (64'(a) * 64'(b)) % 64'(MODULUS);
    return product[31:0];
  endfunction

  function automatic bit [31:0] pow_mod(bit [31:0] base, bit [63:0] exponent);
    bit [31:0] result;
    bit [31:0] square;
    result = 32'd1;
    square = base % MODULUS;
    while (exponent != 0) begin
      if (exponent[0])
        result = mul_mod(result, square);
      square = mul_mod(square, square);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  function automatic bit [31:0] to_mont(bit [31:0] value);
    bit [63:0] shifted;
    shifted = (64'(value) << 32) % 64'(MODULUS);
    return shifted[31:0];
  endfunction

  function automatic bit [31:0] from_mont(bit [31:0] value);
    return mont_mul(value, 32'd1);
  endfunction

  function automatic bit [31:0] primitive_root();
    return pow_mod(GENERATOR, 64'((MODULUS - 1) >> ROOT_ORDER_LOG2));
  endfunction

  function automatic int unsigned bit_reverse(int unsigned value, int width);
    int unsigned result;
    result = 0;
    for (int b = 0; b < width; b++)
      if (value[b])
        result[width - 1 - b] = 1'b1;
    return result;
  endfunction

  // Pass geometry

  // N / 16^(s+1), the distance between rows of one group in element indices
  function automatic int unsigned row_stride(int log16_length, int pass_index);
    return 1 << (4 * (log16_length - pass_index - 1));
  endfunction

  function automatic int unsigned element_index(int log16_length, int pass_index, int unsigned group, int row);
    int unsigned stride;
    int unsigned block;
    int unsigned offset;
    stride = row_stride(log16_length, pass_index);
    block = group / stride;
    offset = group % stride;
    return block * (stride << 4) + offset + row * stride;
  endfunction

  function automatic int unsigned twiddle_exponent(int log16_length, int pass_index, bit inverse,
                                                   int unsigned group, int rank, int row);
    int unsigned stride;
    bit [63:0] position;
    bit [63:0] exponent;
    int shift;
    stride = row_stride(log16_length, pass_index);
    position = 64'(group % stride) + 64'(row % (8 >> rank)) * 64'(stride);
    shift = ROOT_ORDER_LOG2 - 4 * log16_length + 4 * pass_index + rank;
    exponent = (position << shift) & 64'hF_FFFF;
    if (inverse)
      exponent = (64'h10_0000 - exponent) & 64'hF_FFFF;
    return int'(exponent);
  endfunction

  // One radix-16 pass over one column, four radix-2 ranks in decimation in
  // frequency. twiddles[8 * rank + (row mod (8 >> rank))] holds the factor.
  function automatic column_t radix16_pass(column_t rows, twiddles_t twiddles, bit inverse);
    int distance;
    bit [31:0] upper;
    bit [31:0] lower;
    bit [31:0] sum;
    bit [31:0] product;
    for (int rank = 0; rank < 4; rank++) begin
      distance = 8 >> rank;
      for (int row = 0; row < 16; row++) begin
        if ((row & distance) == 0) begin
          upper = rows[row];
          lower = rows[row + distance];
          sum = field_add(upper, lower);
          product = mont_mul(field_sub(upper, lower), twiddles[8 * rank + row % distance]);
          if (inverse) begin
            sum = field_half(sum);
            product = field_half(product);
          end
          rows[row] = sum;
          rows[row + distance] = product;
        end
      end
    end
    return rows;
  endfunction

  // Beat builders

  function automatic bit [255:0] pass_setup_beat(bit [255:0] filler, int log16_length, bit inverse, int columns,
                                                 int pass_index, int unsigned first_group, int unsigned group_count);
    bit [255:0] beat;
    beat = filler;
    beat[3:0] = 4'd0;
    beat[7:4] = 4'(log16_length);
    beat[8] = inverse;
    beat[20:16] = 5'(columns / 8 - 1);
    beat[26:24] = 3'(pass_index);
    beat[47:32] = 16'(first_group);
    beat[80:64] = 17'(group_count);
    return beat;
  endfunction

  function automatic bit [255:0] table_write_beat(bit [255:0] filler, bit high_table, int word,
                                                  bit [3:0][31:0] entries);
    bit [255:0] beat;
    beat = filler;
    beat[3:0] = 4'd1;
    beat[4] = high_table;
    beat[15:8] = 8'(word);
    beat[255:128] = entries;
    return beat;
  endfunction

  function automatic bit setup_is_valid(bit [255:0] beat);
    int log16_length;
    int unsigned groups;
    log16_length = int'(beat[7:4]);
    if (log16_length < 2 || log16_length > 5)
      return 1'b0;
    if (int'(beat[26:24]) >= log16_length)
      return 1'b0;
    if (beat[80:64] == 0)
      return 1'b0;
    groups = 1 << (4 * log16_length - 4);
    return (int'(beat[47:32]) + int'(beat[80:64])) <= groups;
  endfunction

endpackage
