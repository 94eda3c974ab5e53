// Unit testbench of ntt_lane against vectors from the reference model

module ntt_lane_tb;

  localparam int LATENCY = 7;
  localparam int IDLE_CYCLES = 8;
  localparam int DEPTH = 8192;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic        inverse = 1'b0;
  logic [31:0] upper_in = '0;
  logic [31:0] lower_in = '0;
  logic [31:0] twiddle = '0;
  logic        out_valid;
  logic [31:0] upper_out;
  logic [31:0] lower_out;

  ntt_lane dut (
    .clk       (clk),
    .in_valid  (in_valid),
    .inverse   (inverse),
    .upper_in  (upper_in),
    .lower_in  (lower_in),
    .twiddle   (twiddle),
    .out_valid (out_valid),
    .upper_out (upper_out),
    .lower_out (lower_out)
  );

  always #5 clk = ~clk;

  // vector fields
  logic [163:0] vectors [DEPTH];
  string        path;
  int           count;

  function automatic logic present(int line);
    return line >= 0 && line < count && vectors[line][163];
  endfunction

  function automatic logic line_valid(int line);
    return present(line) && vectors[line][160];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/ntt_lane.hex";
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][163] === 1'b1) count++;
    if (count == 0) begin
      $display("BENCH FAIL no vectors read from %s", path);
      $fatal(1);
    end
  end

  // Inputs change and outputs are checked on the falling edge. The twiddle of
  // line n is driven in the cycle after its operands, as the crossbar does.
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
        if (upper_out !== vectors[issued][63:32] || lower_out !== vectors[issued][31:0]) begin
          errors++;
          if (errors <= REPORT_LIMIT)
            $display("cycle %0d: %s a %h b %h w %h gave %h %h, expected %h %h", cycle,
                     vectors[issued][161] ? "inverse" : "forward", vectors[issued][159:128],
                     vectors[issued][127:96], vectors[issued][95:64], upper_out, lower_out,
                     vectors[issued][63:32], vectors[issued][31:0]);
        end
      end
    end

    // drive
    line = cycle - IDLE_CYCLES;
    if (present(line)) begin
      in_valid <= vectors[line][160];
      inverse <= vectors[line][161];
      upper_in <= vectors[line][159:128];
      lower_in <= vectors[line][127:96];
    end else begin
      in_valid <= 1'b0;
    end
    if (present(line - 1)) twiddle <= vectors[line - 1][95:64];

    if (cycle == IDLE_CYCLES + count + LATENCY + 4) begin
      if (errors == 0 && checked > 0) begin
        $display("%0d butterflies checked", checked);
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("%0d mismatches, %0d butterflies checked", errors, checked);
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
