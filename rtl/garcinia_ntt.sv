// Garcinia-NTT top: instances and wiring
module garcinia_ntt #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_type,
  input  logic [255:0] in_data,
  output logic         in_error,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_dest,
  output logic         out_last,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // Reset pipeline
  localparam int INGRESS = 0;
  localparam int SEQUENCER = 1;
  localparam int CROSSBAR = 2;
  localparam int TWIDDLE = 3;
  localparam int BANKS = 4;
  localparam int EMITTER = 5;

  logic       pin_reset_n;
  logic [5:0] unit_reset_n;

  ntt_reset_sync #(
    .UNITS (6)
  ) u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pin_reset_n  (pin_reset_n),
    .unit_reset_n (unit_reset_n)
  );

  // Interconnect
  logic                   fill_valid;
  logic [3:0]             fill_row;
  logic [5:0]             fill_address;
  logic [255:0]           fill_data;
  logic                   drain_valid;
  logic [3:0]             drain_row;
  logic [5:0]             drain_address;
  logic                   drain_done;
  logic                   drain_done_buffer;
  logic                   close_valid;
  logic                   close_buffer;
  logic [2:0]             close_log16_length;
  logic                   close_inverse;
  logic [4:0]             close_column_blocks_m1;
  logic [2:0]             close_pass_index;
  logic [15:0]            close_first_group;
  logic [5:0]             close_blocks;
  logic [1:0]             buffer_empty;
  logic [1:0]             buffer_computed;
  logic                   compute_idle;
  logic [1:0][4:0]        buffer_blocks_m1;
  logic [1:0][4:0]        buffer_column_blocks_m1;
  logic [1:0]             buffer_final_pass;
  logic                   exponent_valid;
  logic [19:0]            exponent;
  logic                   read_valid;
  logic                   read_upper;
  logic [3:0]             read_row;
  logic [5:0]             read_address;
  logic                   read_inverse;
  logic [15:0]            read_rows;
  logic [15:0]            write_rows;
  logic [5:0]             write_address;
  logic                   table_write_valid;
  logic                   table_write_high;
  logic [7:0]             table_write_word;
  logic [127:0]           table_write_entries;
  logic [LANES-1:0][31:0] twiddle;
  logic [15:0][255:0]     bank_read_data;
  logic [255:0]           write_bus;
  logic                   lane_valid;
  logic                   lane_inverse;
  logic [LANES-1:0][31:0] lane_upper_in;
  logic [LANES-1:0][31:0] lane_lower_in;
  logic [LANES-1:0][31:0] lane_upper_out;
  logic [LANES-1:0][31:0] lane_lower_out;

  // Ingress
  ntt_ingress u_ingress (
    .clk                    (clk),
    .pin_reset_n            (pin_reset_n),
    .reset_n                (unit_reset_n[INGRESS]),
    .scan_en                (scan_en),
    .in_valid               (in_valid),
    .in_type                (in_type),
    .in_data                (in_data),
    .in_ready               (in_ready),
    .in_error               (in_error),
    .compute_read_rows      (read_rows),
    .compute_write_rows     (write_rows),
    .drain_valid            (drain_valid),
    .drain_row              (drain_row),
    .fill_valid             (fill_valid),
    .fill_row               (fill_row),
    .fill_address           (fill_address),
    .fill_data              (fill_data),
    .buffer_empty           (buffer_empty),
    .compute_idle           (compute_idle),
    .close_valid            (close_valid),
    .close_buffer           (close_buffer),
    .close_log16_length     (close_log16_length),
    .close_inverse          (close_inverse),
    .close_column_blocks_m1 (close_column_blocks_m1),
    .close_pass_index       (close_pass_index),
    .close_first_group      (close_first_group),
    .close_blocks           (close_blocks),
    .table_write_valid      (table_write_valid),
    .table_write_high       (table_write_high),
    .table_write_word       (table_write_word),
    .table_write_entries    (table_write_entries)
  );

  // Sequencer
  ntt_sequencer u_sequencer (
    .clk                     (clk),
    .reset_n                 (unit_reset_n[SEQUENCER]),
    .close_valid             (close_valid),
    .close_buffer            (close_buffer),
    .close_log16_length      (close_log16_length),
    .close_inverse           (close_inverse),
    .close_column_blocks_m1  (close_column_blocks_m1),
    .close_pass_index        (close_pass_index),
    .close_first_group       (close_first_group),
    .close_blocks            (close_blocks),
    .drain_done              (drain_done),
    .drain_done_buffer       (drain_done_buffer),
    .buffer_empty            (buffer_empty),
    .buffer_computed         (buffer_computed),
    .compute_idle            (compute_idle),
    .buffer_blocks_m1        (buffer_blocks_m1),
    .buffer_column_blocks_m1 (buffer_column_blocks_m1),
    .buffer_final_pass       (buffer_final_pass),
    .exponent_valid          (exponent_valid),
    .exponent                (exponent),
    .read_valid              (read_valid),
    .read_upper              (read_upper),
    .read_row                (read_row),
    .read_address            (read_address),
    .read_inverse            (read_inverse),
    .read_rows               (read_rows),
    .write_rows              (write_rows),
    .write_address           (write_address)
  );

  // Twiddle unit
  ntt_twiddle #(
    .LANES (LANES)
  ) u_twiddle (
    .clk                 (clk),
    .reset_n             (unit_reset_n[TWIDDLE]),
    .scan_en             (scan_en),
    .exponent_valid      (exponent_valid),
    .exponent            (exponent),
    .table_write_valid   (table_write_valid),
    .table_write_high    (table_write_high),
    .table_write_word    (table_write_word),
    .table_write_entries (table_write_entries),
    .twiddle             (twiddle)
  );

  // Row banks
  for (genvar row = 0; row < 16; row++) begin : g_bank
    ntt_bank #(
      .ROW (4'(row))
    ) u_bank (
      .clk                   (clk),
      .reset_n               (unit_reset_n[BANKS]),
      .scan_en               (scan_en),
      .compute_read_select   (read_rows[row]),
      .compute_read_upper    (read_upper),
      .compute_read_address  (read_address),
      .compute_write_select  (write_rows[row]),
      .compute_write_address (write_address),
      .drain_valid           (drain_valid),
      .drain_row             (drain_row),
      .drain_address         (drain_address),
      .fill_valid            (fill_valid),
      .fill_row              (fill_row),
      .fill_address          (fill_address),
      .write_bus             (write_bus),
      .fill_data             (fill_data),
      .read_data             (bank_read_data[row])
    );
  end

  // Crossbar
  ntt_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk            (clk),
    .reset_n        (unit_reset_n[CROSSBAR]),
    .scan_en        (scan_en),
    .issue_valid    (read_valid),
    .issue_upper    (read_upper),
    .issue_row      (read_row),
    .issue_inverse  (read_inverse),
    .read_data      (bank_read_data),
    .lane_valid     (lane_valid),
    .lane_inverse   (lane_inverse),
    .lane_upper_in  (lane_upper_in),
    .lane_lower_in  (lane_lower_in),
    .lane_upper_out (lane_upper_out),
    .lane_lower_out (lane_lower_out),
    .write_bus      (write_bus)
  );

  // Butterfly lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ntt_lane u_lane (
      .clk       (clk),
      .in_valid  (lane_valid),
      .inverse   (lane_inverse),
      .upper_in  (lane_upper_in[lane]),
      .lower_in  (lane_lower_in[lane]),
      .twiddle   (twiddle[lane]),
      .out_valid (),
      .upper_out (lane_upper_out[lane]),
      .lower_out (lane_lower_out[lane])
    );
  end

  // Emitter
  ntt_emitter u_emitter (
    .clk                     (clk),
    .pin_reset_n             (pin_reset_n),
    .reset_n                 (unit_reset_n[EMITTER]),
    .scan_en                 (scan_en),
    .compute_read_rows       (read_rows),
    .compute_write_rows      (write_rows),
    .buffer_computed         (buffer_computed),
    .buffer_blocks_m1        (buffer_blocks_m1),
    .buffer_column_blocks_m1 (buffer_column_blocks_m1),
    .buffer_final_pass       (buffer_final_pass),
    .read_data               (bank_read_data),
    .drain_valid             (drain_valid),
    .drain_row               (drain_row),
    .drain_address           (drain_address),
    .drain_done              (drain_done),
    .drain_done_buffer       (drain_done_buffer),
    .out_ready               (out_ready),
    .out_valid               (out_valid),
    .out_data                (out_data),
    .out_dest                (out_dest),
    .out_last                (out_last)
  );

endmodule
