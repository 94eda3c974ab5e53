// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chain_map::*;

  localparam real PERIOD = 5.0;
  localparam int WALK = 32;
  localparam int STREAM = 2 * WALK + LONGEST;
  localparam int CYCLES = STREAM + LONGEST;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [17:0] enables;
  wire  in_ready, in_error, out_valid, out_dest, out_last;
  wire  [255:0] out_data;

  garcinia_ntt dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .in_valid (1'b0),
    .in_ready (in_ready),
    .in_type  (1'b0),
    .in_data  (256'b0),
    .in_error (in_error),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data (out_data),
    .out_dest (out_dest),
    .out_last (out_last),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  memory_enables #(.COUNT(18)) memory (.enables(enables));

  // Stream of each chain: a walking one, a walking zero, then random bits.
  // The marker sits at a different cycle in every chain, so crossed chains
  // of equal length still show up.
  bit stream [CHAINS][STREAM];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int emerged [CHAINS];
  int memory_faults = 0;
  int first_memory_fault = -1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < STREAM; cycle++) begin
        if (cycle < WALK)
          stream[chain][cycle] = (cycle == 1 + chain);
        else if (cycle < 2 * WALK)
          stream[chain][cycle] = (cycle != WALK + 1 + chain);
        else
          stream[chain][cycle] = 1'($urandom);
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      emerged[chain] = -1;
    end
  end

  // Shift
  // Inputs change and outputs are sampled at mid-cycle, with the clock low.
  // After `cycle` rising edges, chain n shows the bit it took LENGTH[n]
  // edges earlier.
  initial begin
    #(PERIOD / 2);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (enables !== '0) begin
        memory_faults++;
        if (first_memory_fault < 0)
          first_memory_fault = cycle;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (emerged[chain] < 0 && cycle < 1 + chain + LONGEST + 8 && scan_out[chain] === (1'b1 ^ INVERTED[chain]))
          emerged[chain] = cycle - (1 + chain);
        if (cycle >= LENGTH[chain]) begin
          automatic int sent = cycle - LENGTH[chain];
          automatic logic expected = (sent < STREAM ? stream[chain][sent] : 1'b0) ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < STREAM ? stream[chain][cycle] : 1'b0;
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    report();
    $finish;
  end

  task automatic report();
    int failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed_chains++;
        if (emerged[chain] < 0)
          $error("chain %0d: %0d mismatches from cycle %0d, expected length %0d, marker never seen",
                 chain, mismatches[chain], first_mismatch[chain], LENGTH[chain]);
        else
          $error("chain %0d: %0d mismatches from cycle %0d, expected length %0d, marker seen after %0d",
                 chain, mismatches[chain], first_mismatch[chain], LENGTH[chain], emerged[chain]);
      end
    end
    if (memory_faults != 0)
      $error("memory enable not low in %0d shift cycles, first at cycle %0d", memory_faults, first_memory_fault);
    $display("scan shift: %0d chains, %0d cycles at %.1f ns, %0d chains with mismatches, %0d cycles with a memory enable not low",
             CHAINS, CYCLES, PERIOD, failed_chains, memory_faults);
    if (failed_chains == 0 && memory_faults == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
  endtask

endmodule
