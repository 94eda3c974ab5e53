// Bank crossbar: the read mux into the lane operands and the write-back assembly.
// The upper word of a pair arrives one cycle before the lower word, and the four lanes take columns
// 0 to 3 of both, then columns 4 to 7, so the split assumes LANES = 4. Results come back in the same
// two halves and are assembled into whole words, because the banks have no write mask.
module ntt_crossbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   issue_valid,
  input  logic                   issue_upper,
  input  logic [3:0]             issue_row,
  input  logic                   issue_inverse,
  input  logic [15:0][255:0]     read_data,
  output logic                   lane_valid,
  output logic                   lane_inverse,
  output logic [LANES-1:0][31:0] lane_upper_in,
  output logic [LANES-1:0][31:0] lane_lower_in,
  input  logic [LANES-1:0][31:0] lane_upper_out,
  input  logic [LANES-1:0][31:0] lane_lower_out,
  output logic [255:0]           write_bus
);

  localparam int LANE_LATENCY = 7;

  // Issue to macro edge
  logic       bank_valid;
  logic       bank_upper;
  logic [3:0] bank_row;
  logic       bank_inverse;
  logic        mux_valid;
  logic        mux_upper;
  logic [15:0] mux_select;
  logic        mux_inverse;

  always_ff @(posedge clk)
    if (!reset_n) begin
      bank_valid <= 1'b0;
      mux_valid <= 1'b0;
    end
    else begin
      bank_valid <= issue_valid;
      mux_valid <= bank_valid;
    end

  always_ff @(posedge clk) begin
    bank_upper <= issue_upper;
    bank_row <= issue_row;
    bank_inverse <= issue_inverse;
    mux_upper <= bank_upper;
    mux_select <= 16'd1 << bank_row;
    mux_inverse <= bank_inverse;
  end

  // Read mux
  // The banks west of the band's centre (north and south rows 0 to 2 and 8 to
  // 10, band pair 6 and 7) and those east of it are reduced apart, so one word
  // from each side crosses the twiddle tables instead of one for every bank.
  logic [255:0] read_word;

  logic [7:0]        west_select;
  logic [7:0]        east_select;
  logic [7:0][255:0] west_data;
  logic [7:0][255:0] east_data;
  logic [255:0]      west_word;
  logic [255:0]      east_word;

  assign west_select = {mux_select[10:8], mux_select[7:6], mux_select[2:0]};
  assign east_select = {mux_select[15:11], mux_select[5:3]};
  assign west_data = {read_data[10:8], read_data[7:6], read_data[2:0]};
  assign east_data = {read_data[15:11], read_data[5:3]};

  ntt_row_mux #(
    .ROWS (8)
  ) u_west_mux (
    .select (west_select),
    .data   (west_data),
    .word   (west_word)
  );

  ntt_row_mux #(
    .ROWS (8)
  ) u_east_mux (
    .select (east_select),
    .data   (east_data),
    .word   (east_word)
  );

  assign read_word = west_word | east_word;

  // Operand registers
  // The lanes read registers only. Each half of a word goes to them in its own cycle, and the
  // upper word is still held when its high half is taken, one edge before it is replaced.
  logic         load_upper;
  logic         load_lower;
  logic         first_half;
  logic         second_half;
  logic         upper_clk;
  logic         lower_clk;
  logic         lane_clk;
  logic [255:0] upper_word;
  logic [127:0] lower_high;
  logic [127:0] lane_upper;
  logic [127:0] lane_lower;

  assign load_upper = mux_valid & mux_upper;
  assign load_lower = mux_valid & ~mux_upper;

  ntt_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (load_upper),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  ntt_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (load_lower),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  ntt_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (load_lower | first_half),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge upper_clk)
    upper_word <= read_word;

  always_ff @(posedge lower_clk) begin
    lower_high <= read_word[255:128];
    lane_inverse <= mux_inverse;
  end

  always_ff @(posedge lane_clk) begin
    lane_upper <= first_half ? upper_word[255:128] : upper_word[127:0];
    lane_lower <= first_half ? lower_high : read_word[127:0];
  end

  // Lane inputs
  always_ff @(posedge clk)
    if (!reset_n) begin
      first_half <= 1'b0;
      second_half <= 1'b0;
    end
    else begin
      first_half <= load_lower;
      second_half <= first_half;
    end

  assign lane_valid = first_half | second_half;
  assign lane_upper_in = lane_upper;
  assign lane_lower_in = lane_lower;

  // Result halves
  logic [LANE_LATENCY-1:0] first_due;
  logic                    result_first;
  logic                    result_second;

  always_ff @(posedge clk)
    if (!reset_n) begin
      first_due <= '0;
      result_second <= 1'b0;
    end
    else begin
      first_due <= {first_due[LANE_LATENCY-2:0], first_half};
      result_second <= result_first;
    end

  assign result_first = first_due[LANE_LATENCY-1];

  // Assembly registers
  logic         assembly_clk;
  logic         hold_clk;
  logic         high_clk;
  logic [127:0] lower_hold;
  logic [127:0] assembly_low;
  logic [127:0] assembly_high;

  ntt_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (result_first | result_second),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  ntt_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (result_first),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  ntt_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (result_second),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge assembly_clk)
    assembly_low <= result_first ? lane_upper_out : lower_hold;

  always_ff @(posedge hold_clk)
    lower_hold <= lane_lower_out;

  always_ff @(posedge high_clk)
    assembly_high <= lane_lower_out;

  // Write bus
  // The upper word's high half is written straight from the lane output registers,
  // because it is finished only one cycle before its write edge.
  assign write_bus[127:0] = assembly_low;
  assign write_bus[255:128] = result_second ? lane_upper_out : assembly_high;

endmodule
