// Compute sequencer: buffer states, the rank, block and pair walk, bank addresses and twiddle exponents.
// Within a rank we walk the column blocks and, for each block, the eight row pairs, reading the
// upper word in one cycle and the lower word in the next. Exponents leave two cycles after the walk,
// ahead of the twiddle unit's latency, and the bank reads follow seven cycles after the walk.
// Write-backs are the reads delayed by the fixed loop of eleven cycles.
module ntt_sequencer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            close_valid,
  input  logic            close_buffer,
  input  logic [2:0]      close_log16_length,
  input  logic            close_inverse,
  input  logic [4:0]      close_column_blocks_m1,
  input  logic [2:0]      close_pass_index,
  input  logic [15:0]     close_first_group,
  input  logic [5:0]      close_blocks,
  input  logic            drain_done,
  input  logic            drain_done_buffer,
  output logic [1:0]      buffer_empty,
  output logic [1:0]      buffer_computed,
  output logic            compute_idle,
  output logic [1:0][4:0] buffer_blocks_m1,
  output logic [1:0][4:0] buffer_column_blocks_m1,
  output logic [1:0]      buffer_final_pass,
  output logic            exponent_valid,
  output logic [19:0]     exponent,
  output logic            read_valid,
  output logic            read_upper,
  output logic [3:0]      read_row,
  output logic [5:0]      read_address,
  output logic            read_inverse,
  output logic [15:0]     read_rows,
  output logic [15:0]     write_rows,
  output logic [5:0]      write_address
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] CLOSED = 2'd1;
  localparam logic [1:0] COMPUTE = 2'd2;
  localparam logic [1:0] COMPUTED = 2'd3;

  // Twiddle look-ahead over the bank issue, and the read to write-back loop
  localparam int READ_DELAY = 7;
  localparam int LOOP = 11;
  localparam int PIPE = READ_DELAY + LOOP;

  // A buffer that was not ready at the last read of the one before starts 12 idle cycles later, past
  // that buffer's last write-back. Gaps of 1 and 2 cycles would put rank-0 reads on banks that rank 3
  // is still writing. A single-block buffer idles 3 cycles at each rank boundary, or the next rank
  // would read rows before their write-back.
  localparam logic [3:0] WRITE_BACK_WAIT = 4'd11;
  localparam logic [1:0] SINGLE_BLOCK_GAP = 2'd3;

  // Buffer setups
  // The stride N/16^(s+1) is kept as its log16, the one form the exponent needs.
  logic [1:0][2:0]  stride_log16;
  logic [1:0]       inverse;
  logic [1:0][15:0] first_group;
  logic [1:0][1:0]  state;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    always_ff @(posedge clk)
      if (close_valid && close_buffer == buffer) begin
        stride_log16[buffer] <= close_log16_length - close_pass_index - 3'd1;
        inverse[buffer] <= close_inverse;
        buffer_column_blocks_m1[buffer] <= close_column_blocks_m1;
        first_group[buffer] <= close_first_group;
        buffer_blocks_m1[buffer] <= 5'(close_blocks - 6'd1);
        buffer_final_pass[buffer] <= (close_pass_index == close_log16_length - 3'd1);
      end

    assign buffer_empty[buffer] = (state[buffer] == EMPTY);
    assign buffer_computed[buffer] = (state[buffer] == COMPUTED);
  end

  assign compute_idle = (state[0] != CLOSED) && (state[0] != COMPUTE)
                     && (state[1] != CLOSED) && (state[1] != COMPUTE);

  // Walk counters
  // The setup of the buffer in compute is copied at its start, so the walk reads no buffer index.
  logic        active;
  logic        buffer;
  logic [4:0]  active_blocks_m1;
  logic [4:0]  active_column_blocks_m1;
  logic [15:0] active_first_group;
  logic [2:0]  active_stride_log16;
  logic        active_inverse;
  logic        next_buffer;
  logic [1:0]  rank;
  logic [4:0]  block;
  logic [2:0]  pair;
  logic        lower;
  logic [15:0] group;
  logic [4:0]  group_block;
  logic [1:0]  rank_gap;
  logic [3:0]  wait_count;

  logic issue;
  logic block_end;
  logic rank_end;
  logic buffer_end;
  logic start;

  assign issue = active & (rank_gap == 2'd0);
  assign block_end = lower & (pair == 3'd7);
  assign rank_end = block_end & (block == active_blocks_m1);
  assign buffer_end = rank_end & (rank == 2'd3);
  assign start = (state[next_buffer] == CLOSED) & ((~active & (wait_count == 4'd0)) | (issue & buffer_end));

  always_ff @(posedge clk)
    if (!reset_n) begin
      active <= 1'b0;
      next_buffer <= 1'b0;
      rank_gap <= 2'd0;
      wait_count <= 4'd0;
    end
    else if (start) begin
      active <= 1'b1;
      next_buffer <= ~next_buffer;
      rank_gap <= 2'd0;
    end
    else if (issue && buffer_end) begin
      active <= 1'b0;
      wait_count <= WRITE_BACK_WAIT;
    end
    else if (issue && rank_end && active_blocks_m1 == 5'd0)
      rank_gap <= SINGLE_BLOCK_GAP;
    else if (active && !issue)
      rank_gap <= rank_gap - 2'd1;
    else if (!active && wait_count != 4'd0)
      wait_count <= wait_count - 4'd1;

  always_ff @(posedge clk)
    if (start) begin
      buffer <= next_buffer;
      rank <= 2'd0;
      block <= 5'd0;
      pair <= 3'd0;
      lower <= 1'b0;
      group <= first_group[next_buffer];
      group_block <= 5'd0;
      active_blocks_m1 <= buffer_blocks_m1[next_buffer];
      active_column_blocks_m1 <= buffer_column_blocks_m1[next_buffer];
      active_first_group <= first_group[next_buffer];
      active_stride_log16 <= stride_log16[next_buffer];
      active_inverse <= inverse[next_buffer];
    end
    else if (issue) begin
      lower <= ~lower;
      if (lower)
        pair <= pair + 3'd1;
      if (rank_end) begin
        rank <= rank + 2'd1;
        block <= 5'd0;
        group <= active_first_group;
        group_block <= 5'd0;
      end
      else if (block_end) begin
        block <= block + 5'd1;
        if (group_block == active_column_blocks_m1) begin
          group_block <= 5'd0;
          group <= group + 16'd1;
        end
        else
          group_block <= group_block + 5'd1;
      end
    end

  // Buffer states
  logic write_last;

  for (genvar index = 0; index < 2; index++) begin : g_state
    always_ff @(posedge clk)
      if (!reset_n)
        state[index] <= EMPTY;
      else if (close_valid && close_buffer == index)
        state[index] <= CLOSED;
      else if (start && next_buffer == index)
        state[index] <= COMPUTE;
      else if (write_last && write_address[5] == index)
        state[index] <= COMPUTED;
      else if (drain_done && drain_done_buffer == index)
        state[index] <= EMPTY;
  end

  // Pair rows
  // Rank 0 takes pairs 2 and 3 swapped, so the next buffer's first reads miss the last write-backs.
  logic [3:0] upper_row;
  logic [3:0] row;

  always_comb
    case (rank)
      2'd0: upper_row = {1'b0, pair[2:1], pair[0] ^ (pair[1] & ~pair[2])};
      2'd1: upper_row = {pair[2], 1'b0, pair[1:0]};
      2'd2: upper_row = {pair[2:1], 1'b0, pair[0]};
      default: upper_row = {pair, 1'b0};
    endcase

  assign row = lower ? (upper_row | (4'd8 >> rank)) : upper_row;

  // Twiddle exponent
  // The shifted exponent stays below 2^19, so it needs no reduction before negation.
  logic [15:0] group_part;
  logic [2:0]  row_part;
  logic [19:0] exponent_raw;

  assign row_part = upper_row[2:0] & (3'b111 >> rank);

  always_comb
    case (active_stride_log16)
      3'd0: group_part = 16'd0;
      3'd1: group_part = {group[3:0], 12'd0};
      3'd2: group_part = {group[7:0], 8'd0};
      3'd3: group_part = {group[11:0], 4'd0};
      default: group_part = group;
    endcase

  assign exponent_raw = {1'b0, row_part, group_part} << rank;

  logic        exponent_early;
  logic        exponent_negate;
  logic [19:0] exponent_positive;

  always_ff @(posedge clk)
    if (!reset_n) begin
      exponent_early <= 1'b0;
      exponent_valid <= 1'b0;
    end
    else begin
      exponent_early <= issue & ~lower;
      exponent_valid <= exponent_early;
    end

  always_ff @(posedge clk) begin
    exponent_positive <= exponent_raw;
    exponent_negate <= active_inverse;
    exponent <= exponent_negate ? 20'd0 - exponent_positive : exponent_positive;
  end

  // Bank issue pipeline
  logic [PIPE-1:0]      pipe_valid;
  logic [PIPE-1:0]      pipe_upper;
  logic [PIPE-1:0][3:0] pipe_row;
  logic [PIPE-1:0][5:0] pipe_address;
  logic [PIPE-1:0]      pipe_inverse;
  logic [PIPE-1:0]      pipe_last;

  always_ff @(posedge clk)
    if (!reset_n)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[PIPE-2:0], issue};

  always_ff @(posedge clk) begin
    pipe_upper <= {pipe_upper[PIPE-2:0], ~lower};
    pipe_row <= {pipe_row[PIPE-2:0], row};
    pipe_address <= {pipe_address[PIPE-2:0], {buffer, block}};
    pipe_inverse <= {pipe_inverse[PIPE-2:0], active_inverse};
    pipe_last <= {pipe_last[PIPE-2:0], buffer_end};
  end

  // Banks and the drain and fill requesters see the issued rows one-hot.
  always_ff @(posedge clk)
    if (!reset_n) begin
      read_rows <= 16'd0;
      write_rows <= 16'd0;
    end
    else begin
      read_rows <= pipe_valid[READ_DELAY-2] ? 16'd1 << pipe_row[READ_DELAY-2] : 16'd0;
      write_rows <= pipe_valid[PIPE-2] ? 16'd1 << pipe_row[PIPE-2] : 16'd0;
    end

  assign read_valid = pipe_valid[READ_DELAY-1];
  assign read_upper = pipe_upper[READ_DELAY-1];
  assign read_row = pipe_row[READ_DELAY-1];
  assign read_address = pipe_address[READ_DELAY-1];
  assign read_inverse = pipe_inverse[READ_DELAY-1];

  assign write_address = pipe_address[PIPE-1];
  assign write_last = pipe_valid[PIPE-1] & pipe_last[PIPE-1];

endmodule
