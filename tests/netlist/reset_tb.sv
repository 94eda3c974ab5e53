// Reset of the netlist from an all-X start
`timescale 1ns/1ps

module reset_tb;

  localparam real PERIOD = 0.678;
  localparam int RESET_EDGES = 4;
  localparam int FIRST_LOW = 3;
  localparam int FIRST_HIGH = FIRST_LOW + RESET_EDGES;
  localparam int LAST_EDGE = FIRST_HIGH + 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  wire  in_ready, in_error, out_valid, out_dest, out_last;
  wire  [255:0] out_data;
  wire  [19:0] scan_out;
  wire  [17:0] enables;

  // Every input is known from the start and idle. Nothing downstream takes
  // a beat, so the egress tags are seen without any handshake.
  garcinia_ntt dut (
    .clk      (clk),
    .rst_n    (rst_n),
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
    .scan_en  (1'b0),
    .scan_in  (20'b0),
    .scan_out (scan_out)
  );

  // An unknown enable would let the SRAM models spoil the tables and banks,
  // which must keep their contents through reset.
  memory_enables #(.COUNT(18)) memory (.enables(enables));

  int failures = 0;
  int checks = 0;
  string failed [string];

  task automatic expect_value(string name, logic actual, logic expected, int edge_number);
    checks++;
    if (actual !== expected) begin
      failures++;
      if (!failed.exists(name)) begin
        failed[name] = "";
        $error("%s is %b after edge %0d, expected %b (L = %0d, H = %0d)",
               name, actual, edge_number, expected, FIRST_LOW, FIRST_HIGH);
      end
    end
  endtask

  task automatic expect_known(string name, bit unknown, string shown, int edge_number);
    checks++;
    if (unknown) begin
      failures++;
      if (!failed.exists(name)) begin
        failed[name] = "";
        $error("%s is %s after edge %0d (L = %0d, H = %0d)", name, shown, edge_number, FIRST_LOW, FIRST_HIGH);
      end
    end
  endtask

  // Edges
  // Edge L is the first to sample rst_n low and edge H the first to sample
  // it high again. rst_n changes and the outputs are read at mid-cycle, so
  // "after edge e" is the value seen between edges e and e+1.
  initial begin
    for (int edge_number = 1; edge_number <= LAST_EDGE; edge_number++) begin
      rst_n = !(edge_number >= FIRST_LOW && edge_number < FIRST_HIGH);
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;

      if (edge_number >= FIRST_LOW + 1) begin
        expect_value("out_valid", out_valid, 1'b0, edge_number);
        if (edge_number <= FIRST_HIGH + 1)
          expect_value("in_ready", in_ready, 1'b0, edge_number);
      end
      if (edge_number >= FIRST_LOW + 2) begin
        expect_value("in_error", in_error, 1'b0, edge_number);
        expect_known("memory enables", $isunknown(enables), $sformatf("%b", enables), edge_number);
      end
      if (edge_number >= FIRST_HIGH + 3) begin
        expect_value("in_ready", in_ready, 1'b1, edge_number);
        expect_known("out_last", $isunknown(out_last), $sformatf("%b", out_last), edge_number);
        expect_known("out_dest", $isunknown(out_dest), $sformatf("%b", out_dest), edge_number);
      end
    end

    $display("reset: %0d edges low from edge %0d, %0d checks to edge %0d, %0d failed",
             RESET_EDGES, FIRST_LOW, checks, LAST_EDGE, failures);
    if (failures == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
