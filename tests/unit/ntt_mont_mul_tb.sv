// Unit testbench of ntt_mont_mul against vectors from the reference model

module ntt_mont_mul_tb;

  localparam int LATENCY = 6;
  localparam int IDLE_CYCLES = 8;
  localparam int DEPTH = 8192;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] multiplicand = '0;
  logic [31:0] multiplier = '0;
  logic        out_valid;
  logic [31:0] product;

  ntt_mont_mul dut (
    .clk          (clk),
    .in_valid     (in_valid),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .out_valid    (out_valid),
    .product      (product)
  );

  always #5 clk = ~clk;

  // vector fields
  logic [99:0] vectors [DEPTH];
  string       path;
  int          count;

  function automatic logic present(int line);
    return line >= 0 && line < count && vectors[line][99];
  endfunction

  function automatic logic line_valid(int line);
    return present(line) && vectors[line][96];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/ntt_mont_mul.hex";
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][99] === 1'b1) count++;
    if (count == 0) begin
      $display("BENCH FAIL no vectors read from %s", path);
      $fatal(1);
    end
  end

  // Inputs change and outputs are checked on the falling edge, half a cycle
  // away from the edge that samples them.
  int cycle = 0;
  int errors = 0;
  int checked = 0;

  always @(negedge clk) begin
    int line;
    int issued;
    logic expect_valid;

    // check
    issued = cycle - LATENCY - IDLE_CYCLES;
    if (cycle >= LATENCY) begin
      expect_valid = line_valid(issued);
      if (out_valid !== expect_valid) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("cycle %0d: out_valid %b, expected %b (line %0d)", cycle, out_valid, expect_valid, issued);
      end else if (expect_valid) begin
        checked++;
        if (product !== vectors[issued][31:0]) begin
          errors++;
          if (errors <= REPORT_LIMIT)
            $display("cycle %0d: %h * %h gave %h, expected %h", cycle, vectors[issued][95:64],
                     vectors[issued][63:32], product, vectors[issued][31:0]);
        end
      end
    end

    // drive
    line = cycle - IDLE_CYCLES;
    if (present(line)) begin
      in_valid <= vectors[line][96];
      multiplicand <= vectors[line][95:64];
      multiplier <= vectors[line][63:32];
    end else begin
      in_valid <= 1'b0;
    end

    if (cycle == IDLE_CYCLES + count + LATENCY + 4) begin
      if (errors == 0 && checked > 0) begin
        $display("%0d products checked", checked);
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("%0d mismatches, %0d products checked", errors, checked);
        $display("BENCH FAIL");
        $fatal(1);
      end
    end
    cycle++;
  end

  // watchdog
  initial begin
    #(10 * (DEPTH + 100));
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
