// Ingress: port registers, a small input FIFO, beat decode, pass setup, fill addressing and table writes.
// Beats are decoded in order at the FIFO head. A data beat moves into the request stage with its bank
// and word address and waits there for a bank cycle that compute and drain leave free. Configuration
// beats are decoded only as that stage empties, so a buffer never closes before its last fill write,
// and a table write then waits in the stage until no buffer computes.
module ntt_ingress (
  input  logic         clk,
  input  logic         pin_reset_n,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_type,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         in_error,
  input  logic [15:0]  compute_read_rows,
  input  logic [15:0]  compute_write_rows,
  input  logic         drain_valid,
  input  logic [3:0]   drain_row,
  output logic         fill_valid,
  output logic [3:0]   fill_row,
  output logic [5:0]   fill_address,
  output logic [255:0] fill_data,
  input  logic [1:0]   buffer_empty,
  input  logic         compute_idle,
  output logic         close_valid,
  output logic         close_buffer,
  output logic [2:0]   close_log16_length,
  output logic         close_inverse,
  output logic [4:0]   close_column_blocks_m1,
  output logic [2:0]   close_pass_index,
  output logic [15:0]  close_first_group,
  output logic [5:0]   close_blocks,
  output logic         table_write_valid,
  output logic         table_write_high,
  output logic [7:0]   table_write_word,
  output logic [127:0] table_write_entries
);

  localparam int DEPTH = 3;
  localparam logic [2:0] SLOTS = 3'(DEPTH);

  // Port registers
  logic         port_valid;
  logic         port_type;
  logic [255:0] port_data;
  logic         ready_seen;

  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_type <= in_type;
    port_data <= in_data;
    ready_seen <= in_ready;
  end

  // Beats taken during the first two reset edges are dropped here.
  logic push;

  assign push = port_valid & ready_seen & pin_reset_n;

  // Beat check
  // Configuration beats are classified on their way into the FIFO, which keeps the setup check
  // off the decode path at the head. The group limit N/16 is 2^(4*log16_length - 4).
  logic [3:0]  port_operation;
  logic [3:0]  port_log16_length;
  logic [2:0]  port_pass_index;
  logic [15:0] port_first_group;
  logic [16:0] port_group_count;
  logic [17:0] port_group_end;
  logic [17:0] port_group_limit;
  logic        port_setup;
  logic        port_table;
  logic        port_bad;

  assign port_operation = port_data[3:0];
  assign port_log16_length = port_data[7:4];
  assign port_pass_index = port_data[26:24];
  assign port_first_group = port_data[47:32];
  assign port_group_count = port_data[80:64];
  assign port_group_end = {2'b0, port_first_group} + {1'b0, port_group_count};
  assign port_group_limit = 18'd1 << {port_log16_length[2:0] - 3'd1, 2'b00};
  assign port_setup = (port_operation == 4'd0)
                    && (port_log16_length >= 4'd2) && (port_log16_length <= 4'd5)
                    && ({1'b0, port_pass_index} < port_log16_length)
                    && (port_group_count != 17'd0)
                    && (port_group_end <= port_group_limit);
  assign port_table = (port_operation == 4'd1);
  assign port_bad = ~port_setup & ~port_table;

  // Input FIFO
  logic             entry_type [DEPTH];
  logic [2:0]       entry_class [DEPTH];
  logic [255:0]     entry_data [DEPTH];
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [1:0]       count;
  logic             pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic         stored_type;
    logic [2:0]   stored_class;
    logic [255:0] stored_data;

    ntt_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & write_slot[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_type <= port_type;
      stored_class <= {port_bad, port_table, port_setup};
      stored_data <= port_data;
    end

    assign entry_type[entry] = stored_type;
    assign entry_class[entry] = stored_class;
    assign entry_data[entry] = stored_data;
  end

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= 2'd0;
    end
    else begin
      if (push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (pop)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      count <= count + {1'b0, push} - {1'b0, pop};
    end

  // Raise in_ready only while the FIFO has room for the beat in the pin register, a beat taken at the
  // coming edge and one taken at the edge after, since pops can't be counted on.
  always_ff @(posedge clk)
    in_ready <= pin_reset_n & reset_n & ({1'b0, count} + {2'b0, push} + {2'b0, in_ready} + 3'd1 <= SLOTS + {2'b0, pop});

  // Head fields
  logic         head_valid;
  logic         head_type;
  logic [2:0]   head_class;
  logic [255:0] head_data;
  logic         head_setup;
  logic         head_table;
  logic         head_bad;

  assign head_valid = (count != 2'd0);

  always_comb begin
    head_type = 1'b0;
    head_class = 3'd0;
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      if (read_slot[entry]) begin
        head_type |= entry_type[entry];
        head_class |= entry_class[entry];
        head_data |= entry_data[entry];
      end
  end

  assign head_setup = head_class[0];
  assign head_table = head_class[1];
  assign head_bad = head_class[2];

  // Pass setup and fill state
  logic [2:0]  log16_length;
  logic        inverse;
  logic [4:0]  column_blocks_m1;
  logic [2:0]  pass_index;
  logic [15:0] next_group;
  logic [16:0] groups_left;
  logic        fill_buffer;
  logic [3:0]  row;
  logic [4:0]  beat;
  logic [5:0]  base;
  logic [15:0] buffer_first;

  logic [5:0] base_next;
  logic       group_end_beat;
  logic       buffer_full;

  assign base_next = base + {1'b0, column_blocks_m1} + 6'd1;
  assign group_end_beat = (row == 4'd15) && (beat == column_blocks_m1);
  assign buffer_full = ({1'b0, base_next} + {2'b0, column_blocks_m1} + 7'd1 > 7'd32);

  // Request stage
  logic         request_valid;
  logic         request_table;
  logic [3:0]   request_row;
  logic [5:0]   request_address;
  logic [255:0] request_data;
  logic         request_close;
  logic         request_close_buffer;
  logic [5:0]   request_close_blocks;
  logic [15:0]  request_close_first;

  logic fill_grant;
  logic table_issue;
  logic request_free;

  assign fill_valid = request_valid & ~request_table;
  assign fill_row = request_row;
  assign fill_address = request_address;
  assign fill_grant = fill_valid
                    & ~compute_read_rows[request_row]
                    & ~compute_write_rows[request_row]
                    & ~(drain_valid & (drain_row == request_row));
  assign table_issue = request_valid & request_table & compute_idle;
  assign request_free = ~request_valid | fill_grant | table_issue;

  assign table_write_valid = table_issue;
  assign table_write_high = request_data[4];
  assign table_write_word = request_data[15:8];
  assign table_write_entries = request_data[255:128];

  // Decode
  logic inside_group;
  logic data_drop;
  logic data_take;
  logic config_turn;
  logic config_close;
  logic setup_take;
  logic table_take;
  logic config_drop;
  logic load_request;

  assign inside_group = (row != 4'd0) || (beat != 5'd0);
  assign data_drop = head_valid & ~head_type & (groups_left == 17'd0);
  assign data_take = head_valid & ~head_type & (groups_left != 17'd0) & buffer_empty[fill_buffer] & request_free;
  // Hold configuration beats while a close is on its way, so a waiting table write sees the closed buffer.
  assign config_turn = head_valid & head_type & request_free & ~close_valid & ~(fill_grant & request_close);
  assign config_close = config_turn & ~inside_group & (base != 6'd0) & (head_setup | head_table);
  assign setup_take = config_turn & ~inside_group & head_setup;
  assign table_take = config_turn & ~inside_group & head_table & (base == 6'd0);
  assign config_drop = config_turn & (inside_group | head_bad);
  assign load_request = data_take | table_take;
  assign pop = data_drop | data_take | setup_take | table_take | config_drop;

  // Setup registers
  always_ff @(posedge clk)
    if (!reset_n)
      groups_left <= 17'd0;
    else if (setup_take)
      groups_left <= head_data[80:64];
    else if (data_take && group_end_beat)
      groups_left <= groups_left - 17'd1;

  always_ff @(posedge clk)
    if (setup_take) begin
      log16_length <= head_data[6:4];
      inverse <= head_data[8];
      column_blocks_m1 <= head_data[20:16];
      pass_index <= head_data[26:24];
      next_group <= head_data[47:32];
    end
    else if (data_take && group_end_beat)
      next_group <= next_group + 16'd1;

  // Fill position
  logic close_at_grant;

  assign close_at_grant = group_end_beat & ((groups_left == 17'd1) | buffer_full);

  always_ff @(posedge clk)
    if (!reset_n) begin
      fill_buffer <= 1'b0;
      row <= 4'd0;
      beat <= 5'd0;
      base <= 6'd0;
    end
    else if (config_close) begin
      fill_buffer <= ~fill_buffer;
      base <= 6'd0;
    end
    else if (data_take) begin
      if (beat == column_blocks_m1) begin
        beat <= 5'd0;
        row <= row + 4'd1;
      end
      else
        beat <= beat + 5'd1;
      if (close_at_grant) begin
        fill_buffer <= ~fill_buffer;
        base <= 6'd0;
      end
      else if (group_end_beat)
        base <= base_next;
    end

  always_ff @(posedge clk)
    if (data_take && base == 6'd0 && !inside_group)
      buffer_first <= next_group;

  // Request stage registers
  logic request_clk;

  ntt_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (load_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk)
    request_data <= head_data;

  always_ff @(posedge clk)
    if (!reset_n)
      request_valid <= 1'b0;
    else if (load_request)
      request_valid <= 1'b1;
    else if (fill_grant || table_issue)
      request_valid <= 1'b0;

  always_ff @(posedge clk)
    if (load_request) begin
      request_table <= head_type;
      request_row <= row;
      request_address <= {fill_buffer, base[4:0] + beat};
      request_close <= data_take & close_at_grant;
      request_close_buffer <= fill_buffer;
      request_close_blocks <= base_next;
      request_close_first <= buffer_first;
    end

  // Fill data register
  logic fill_clk;

  ntt_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_grant),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk)
    fill_data <= request_data;

  // Buffer close
  always_ff @(posedge clk)
    if (!reset_n)
      close_valid <= 1'b0;
    else
      close_valid <= config_close | (fill_grant & request_close);

  always_ff @(posedge clk)
    if (config_close) begin
      close_buffer <= fill_buffer;
      close_log16_length <= log16_length;
      close_inverse <= inverse;
      close_column_blocks_m1 <= column_blocks_m1;
      close_pass_index <= pass_index;
      close_first_group <= buffer_first;
      close_blocks <= base;
    end
    else if (fill_grant && request_close) begin
      close_buffer <= request_close_buffer;
      close_log16_length <= log16_length;
      close_inverse <= inverse;
      close_column_blocks_m1 <= column_blocks_m1;
      close_pass_index <= pass_index;
      close_first_group <= request_close_first;
      close_blocks <= request_close_blocks;
    end

  // Error flag
  always_ff @(posedge clk)
    if (!reset_n)
      in_error <= 1'b0;
    else if (data_drop || config_drop)
      in_error <= 1'b1;

  ingress_fifo_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(push && !pop && {1'b0, count} == SLOTS));

endmodule
