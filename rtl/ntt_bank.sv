// Row bank: one 64x256 macro and the port select between compute, drain and fill
module ntt_bank #(
  parameter logic [3:0] ROW = 4'd0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         compute_read_select,
  input  logic         compute_read_upper,
  input  logic [5:0]   compute_read_address,
  input  logic         compute_write_select,
  input  logic [5:0]   compute_write_address,
  input  logic         drain_valid,
  input  logic [3:0]   drain_row,
  input  logic [5:0]   drain_address,
  input  logic         fill_valid,
  input  logic [3:0]   fill_row,
  input  logic [5:0]   fill_address,
  input  logic [255:0] write_bus,
  input  logic [255:0] fill_data,
  output logic [255:0] read_data
);

  // Requests for this row
  logic compute_read_hit;
  logic compute_write_hit;
  logic drain_hit;
  logic fill_hit;
  logic drain_take;
  logic fill_take;

  assign compute_read_hit = compute_read_select;
  assign compute_write_hit = compute_write_select;
  assign drain_hit = drain_valid & (drain_row == ROW);
  assign fill_hit = fill_valid & (fill_row == ROW);
  assign drain_take = drain_hit & ~compute_read_hit & ~compute_write_hit;
  assign fill_take = fill_hit & ~compute_read_hit & ~compute_write_hit & ~drain_hit;

  // Port registers
  logic       enable;
  logic       write;
  logic       fill_select;
  logic [5:0] address;

  always_ff @(posedge clk)
    if (!reset_n) begin
      enable <= 1'b0;
      write <= 1'b0;
    end
    else begin
      enable <= compute_read_hit | compute_write_hit | drain_take | fill_take;
      write <= compute_write_hit | fill_take;
    end

  always_ff @(posedge clk)
    if (compute_read_hit)
      address <= compute_read_address;
    else if (compute_write_hit)
      address <= compute_write_address;
    else if (drain_take)
      address <= drain_address;
    else if (fill_take)
      address <= fill_address;

  always_ff @(posedge clk)
    fill_select <= fill_take;

  // The enable is forced off during scan shift so the chains never write the macro.
  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (fill_select ? fill_data : write_bus),
    .clk     (clk),
    .ce_in   (enable & ~scan_en)
  );

  // Checks at the macro pins
  // These registers feed only the assertions, so synthesis drops them.
  logic        compute_read;
  logic        upper_read;
  logic [10:0] upper_due;
  logic [63:0] write_back_due;

  always_ff @(posedge clk)
    if (!reset_n) begin
      compute_read <= 1'b0;
      upper_read <= 1'b0;
    end
    else begin
      compute_read <= compute_read_hit;
      upper_read <= compute_read_hit & compute_read_upper;
    end

  always_ff @(posedge clk)
    if (!reset_n)
      upper_due <= '0;
    else
      upper_due <= {upper_due[9:0], upper_read};

  always_ff @(posedge clk)
    if (!reset_n)
      write_back_due <= '0;
    else if (compute_read)
      write_back_due[address] <= 1'b1;
    else if (enable && write && !fill_select)
      write_back_due[address] <= 1'b0;

  // From a random start the trackers hold noise until the first reset, so the
  // checks wait for it. The flag has a start value, which only simulation uses.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!reset_n)
      reset_seen <= 1'b1;

  bank_single_access: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    $onehot0({compute_read_hit, compute_write_hit, drain_take, fill_take}));

  bank_loop_length: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    upper_due[10] |-> enable && write && !fill_select && address == $past(address, 11));

  bank_read_after_write_back: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    enable && !write |-> !write_back_due[address]);

endmodule
