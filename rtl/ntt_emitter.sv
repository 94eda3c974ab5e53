// Emitter: drains computed buffers block by block and sends each block's rows in bit-reversed order.
// Drain reads take bank cycles that compute leaves free. Each granted read spends one credit, and a
// credit comes back when a beat leaves the port, so every beat in flight has a place in the output
// register or its skid entries even while out_ready is low.
module ntt_emitter #(
  parameter int SKID = 3
) (
  input  logic                clk,
  input  logic                pin_reset_n,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic [15:0]         compute_read_rows,
  input  logic [15:0]         compute_write_rows,
  input  logic [1:0]          buffer_computed,
  input  logic [1:0][4:0]     buffer_blocks_m1,
  input  logic [1:0][4:0]     buffer_column_blocks_m1,
  input  logic [1:0]          buffer_final_pass,
  input  logic [15:0][255:0]  read_data,
  output logic                drain_valid,
  output logic [3:0]          drain_row,
  output logic [5:0]          drain_address,
  output logic                drain_done,
  output logic                drain_done_buffer,
  input  logic                out_ready,
  output logic                out_valid,
  output logic [255:0]        out_data,
  output logic                out_dest,
  output logic                out_last
);

  localparam int CREDITS = SKID + 1;
  localparam int POINTER_BITS = $clog2(SKID);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(SKID - 1);
  localparam logic [2:0] SKID_SLOTS = 3'(SKID);

  // Drain walk
  logic       draining;
  logic       drain_buffer;
  logic [4:0] block;
  logic [3:0] beat;
  logic [4:0] group_block;

  logic       block_last;
  logic       group_last;
  logic       walk_step;

  assign block_last = (block == buffer_blocks_m1[drain_buffer]);
  assign group_last = (group_block == buffer_column_blocks_m1[drain_buffer]);

  // Drain request
  logic       request_valid;
  logic       request_last;
  logic       request_dest;
  logic       request_final;
  logic [2:0] credit;
  logic       grant;

  assign drain_valid = request_valid & (credit != 3'd0);
  assign grant = drain_valid
               & ~compute_read_rows[drain_row]
               & ~compute_write_rows[drain_row];
  assign walk_step = draining & (~request_valid | grant);

  always_ff @(posedge clk)
    if (!reset_n) begin
      draining <= 1'b0;
      drain_buffer <= 1'b0;
    end
    else if (!draining && buffer_computed[drain_buffer])
      draining <= 1'b1;
    else if (walk_step && beat == 4'd15 && block_last) begin
      draining <= 1'b0;
      drain_buffer <= ~drain_buffer;
    end

  always_ff @(posedge clk)
    if (!draining) begin
      block <= 5'd0;
      beat <= 4'd0;
      group_block <= 5'd0;
    end
    else if (walk_step) begin
      beat <= beat + 4'd1;
      if (beat == 4'd15) begin
        block <= block + 5'd1;
        group_block <= group_last ? 5'd0 : group_block + 5'd1;
      end
    end

  always_ff @(posedge clk)
    if (!reset_n)
      request_valid <= 1'b0;
    else if (walk_step)
      request_valid <= 1'b1;
    else if (grant)
      request_valid <= 1'b0;

  always_ff @(posedge clk)
    if (walk_step) begin
      drain_row <= {beat[0], beat[1], beat[2], beat[3]};
      drain_address <= {drain_buffer, block};
      request_last <= (beat == 4'd15) & group_last;
      request_dest <= buffer_final_pass[drain_buffer];
      request_final <= (beat == 4'd15) & block_last;
    end

  always_ff @(posedge clk)
    if (!reset_n)
      drain_done <= 1'b0;
    else
      drain_done <= grant & request_final;

  always_ff @(posedge clk)
    drain_done_buffer <= drain_address[5];

  // Read tags up to the macro edge
  logic       bank_valid;
  logic [3:0] bank_row;
  logic       bank_last;
  logic       bank_dest;
  logic        mux_valid;
  logic [15:0] mux_select;
  logic        mux_last;
  logic        mux_dest;

  always_ff @(posedge clk)
    if (!reset_n) begin
      bank_valid <= 1'b0;
      mux_valid <= 1'b0;
    end
    else begin
      bank_valid <= grant;
      mux_valid <= bank_valid;
    end

  always_ff @(posedge clk) begin
    bank_row <= drain_row;
    bank_last <= request_last;
    bank_dest <= request_dest;
    mux_select <= 16'd1 << bank_row;
    mux_last <= bank_last;
    mux_dest <= bank_dest;
  end

  // Drain mux and the two stages toward the east edge
  logic         stage_one_clk;
  logic         stage_one_valid;
  logic         stage_one_last;
  logic         stage_one_dest;
  logic [255:0] stage_one_data;
  logic         stage_two_clk;
  logic         stage_two_valid;
  logic         stage_two_last;
  logic         stage_two_dest;
  logic [255:0] stage_two_data;

  ntt_clock_gate u_stage_one_gate (
    .clk       (clk),
    .enable    (mux_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_one_clk)
  );

  ntt_clock_gate u_stage_two_gate (
    .clk       (clk),
    .enable    (stage_one_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_two_clk)
  );

  always_ff @(posedge clk)
    if (!reset_n) begin
      stage_one_valid <= 1'b0;
      stage_two_valid <= 1'b0;
    end
    else begin
      stage_one_valid <= mux_valid;
      stage_two_valid <= stage_one_valid;
    end

  // The banks are reduced by side of the band first, as in the crossbar.
  logic [255:0] drain_word;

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

  assign drain_word = west_word | east_word;

  always_ff @(posedge stage_one_clk) begin
    stage_one_data <= drain_word;
    stage_one_last <= mux_last;
    stage_one_dest <= mux_dest;
  end

  always_ff @(posedge stage_two_clk) begin
    stage_two_data <= stage_one_data;
    stage_two_last <= stage_one_last;
    stage_two_dest <= stage_one_dest;
  end

  // Skid entries
  logic [255:0]            skid_data [SKID];
  logic                    skid_last [SKID];
  logic                    skid_dest [SKID];
  logic [POINTER_BITS-1:0] skid_write;
  logic [POINTER_BITS-1:0] skid_read;
  logic [2:0]              skid_count;
  logic                    skid_any;
  logic                    load;
  logic                    skid_pop;
  logic                    skid_push;

  // out_ready reaches the output register's gate and the skid control with no register between.
  assign load = out_ready | ~out_valid;
  assign skid_any = (skid_count != 3'd0);
  assign skid_pop = load & skid_any;
  assign skid_push = stage_two_valid & (~load | skid_any);

  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic         skid_clk;
    logic [255:0] stored_data;
    logic         stored_last;
    logic         stored_dest;

    ntt_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_push && skid_write == entry),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored_data <= stage_two_data;
      stored_last <= stage_two_last;
      stored_dest <= stage_two_dest;
    end

    assign skid_data[entry] = stored_data;
    assign skid_last[entry] = stored_last;
    assign skid_dest[entry] = stored_dest;
  end

  always_ff @(posedge clk)
    if (!reset_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= 3'd0;
    end
    else begin
      if (skid_push)
        skid_write <= (skid_write == LAST_ENTRY) ? '0 : skid_write + 1'b1;
      if (skid_pop)
        skid_read <= (skid_read == LAST_ENTRY) ? '0 : skid_read + 1'b1;
      skid_count <= skid_count + {2'b0, skid_push} - {2'b0, skid_pop};
    end

  // Output register
  logic output_clk;
  logic next_valid;

  logic [255:0] skid_head_data;
  logic         skid_head_last;
  logic         skid_head_dest;

  assign next_valid = skid_any | stage_two_valid;

  always_comb begin
    skid_head_data = '0;
    skid_head_last = 1'b0;
    skid_head_dest = 1'b0;
    for (int entry = 0; entry < SKID; entry++)
      if (skid_read == POINTER_BITS'(entry)) begin
        skid_head_data |= skid_data[entry];
        skid_head_last |= skid_last[entry];
        skid_head_dest |= skid_dest[entry];
      end
  end

  ntt_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk)
    out_data <= skid_any ? skid_head_data : stage_two_data;

  always_ff @(posedge clk)
    if (!pin_reset_n || !reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_dest <= 1'b0;
    end
    else if (load) begin
      out_valid <= next_valid;
      out_last <= next_valid & (skid_any ? skid_head_last : stage_two_last);
      out_dest <= next_valid & (skid_any ? skid_head_dest : stage_two_dest);
    end

  // Credits
  always_ff @(posedge clk)
    if (!reset_n)
      credit <= 3'(CREDITS);
    else
      credit <= credit - {2'b0, grant} + {2'b0, out_valid & out_ready};

  emitter_skid_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(skid_push && !skid_pop && skid_count == SKID_SLOTS));

endmodule
