// Throughput of Garcinia-NTT at reduced port rates
module throughput_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ntt_ref_pkg::*;

  localparam int BUFFER_COLUMNS = 256;
  localparam int FIRST_MEASURED = 3;
  localparam int LAST_MEASURED = 9;
  localparam int ERROR_LATENCY = 4;
  localparam int RESET_CYCLES = 8;
  localparam int READY_AFTER_RESET = 3;
  localparam int TABLE_SETTLE = 32;
  localparam int ERROR_SETTLE = 32;
  localparam int CLOSE_WAIT = 1000;
  localparam int IDLE_TAIL = 64;
  localparam int ERROR_LIMIT = 20;

  // Device ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_type = 1'b0;
  logic [255:0] in_data = '0;
  logic in_error;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic out_dest;
  logic out_last;
  logic [19:0] scan_out;

  garcinia_ntt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_type   (in_type),
    .in_data   (in_data),
    .in_error  (in_error),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_dest  (out_dest),
    .out_last  (out_last),
    .scan_en   (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  // Clock
  real period_ns = 0.678;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  int rising_edges = 0;

  always @(posedge clk)
    rising_edges++;

  // Stimulus and expectation
  typedef struct {
    bit kind;
    bit [255:0] data;
    bit paced;
    int pause;
    bit faulty;
    int buffer;
  } ingress_t;

  typedef struct {
    bit [255:0] data;
    bit dest;
    bit last;
    int serial;
    int unsigned group;
    int buffer;
    int block;
    int beat;
  } egress_t;

  ingress_t ingress_queue[$];
  egress_t expected_queue[$];

  // Run settings
  string case_name;
  string workload;
  int rate;
  int ready_phase;
  int max_cycles;
  int error_count;

  // Random numbers (xorshift64*)
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] random32();
    bit [63:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = random32();
    return value;
  endfunction

  function automatic bit [31:0] random_element();
    bit [31:0] pick;
    pick = random32();
    if (pick[5:0] == 0)
      return MODULUS - 1;
    if (pick[5:0] == 1)
      return 32'd0;
    return random32() % MODULUS;
  endfunction

  // Reporting

  function automatic void fail(string message);
    error_count++;
    $error("cycle %0d: %s", rising_edges, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "throughput bench failed");
    end
  endfunction

  // Host model of tables, setups and buffers
  bit [31:0] low_table[TABLE_ENTRIES];
  bit [31:0] high_table[TABLE_ENTRIES];
  int setup_log16;
  bit setup_inverse;
  int setup_columns;
  int setup_pass;
  int unsigned setup_next_group;
  int unsigned setup_groups_left;
  int buffer_index = 0;
  int buffer_groups = 0;
  int buffer_blocks[int];
  int group_serial = 0;

  function automatic void push_beat(bit kind, bit [255:0] data, bit paced, int pause, bit faulty, int buffer);
    ingress_t beat;
    beat.kind = kind;
    beat.data = data;
    beat.paced = paced;
    beat.pause = pause;
    beat.faulty = faulty;
    beat.buffer = buffer;
    ingress_queue.push_back(beat);
  endfunction

  function automatic void close_buffer();
    if (buffer_groups != 0) begin
      buffer_index++;
      buffer_groups = 0;
    end
  endfunction

  function automatic void load_tables();
    bit [31:0] root;
    bit [31:0] power;
    bit [31:0] high_step;
    bit [255:0] beat;
    root = primitive_root();
    high_step = pow_mod(root, 64'd1024);
    power = 32'd1;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      low_table[k] = to_mont(power);
      power = mul_mod(power, root);
    end
    power = 32'd1;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      high_table[k] = to_mont(power);
      power = mul_mod(power, high_step);
    end

    close_buffer();
    for (int high = 0; high < 2; high++)
      for (int word = 0; word < TABLE_ENTRIES / 4; word++) begin
        beat = random256();
        beat[3:0] = 4'd1;
        beat[4] = 1'(high);
        beat[15:8] = 8'(word);
        for (int entry = 0; entry < 4; entry++)
          beat[128 + 32 * entry +: 32] = high ? high_table[4 * word + entry] : low_table[4 * word + entry];
        push_beat(1'b1, beat, 1'b0, 0, 1'b0, -1);
      end
  endfunction

  // Fields that the interface does not list are random, since they are ignored
  function automatic bit [255:0] setup_beat(int log16_length, bit inverse, int columns, int pass_index,
                                            int unsigned first_group, int unsigned group_count);
    bit [255:0] beat;
    beat = random256();
    beat[3:0] = 4'd0;
    beat[7:4] = 4'(log16_length);
    beat[8] = inverse;
    beat[9] = 1'b0;
    beat[20:16] = 5'(columns / 8 - 1);
    beat[26:24] = 3'(pass_index);
    beat[47:32] = 16'(first_group);
    beat[80:64] = 17'(group_count);
    return beat;
  endfunction

  function automatic void pass_setup(int log16_length, bit inverse, int columns, int pass_index,
                                     int unsigned first_group, int unsigned group_count, int pause);
    close_buffer();
    setup_log16 = log16_length;
    setup_inverse = inverse;
    setup_columns = columns;
    setup_pass = pass_index;
    setup_next_group = first_group;
    setup_groups_left = group_count;
    push_beat(1'b1, setup_beat(log16_length, inverse, columns, pass_index, first_group, group_count),
              1'b1, pause, 1'b0, -1);
  endfunction

  // log16_length 6 is out of range, so the beat is dropped with in_error set
  function automatic void invalid_setup(int pause);
    push_beat(1'b1, setup_beat(6, 1'b0, 8, 0, 0, 1), 1'b1, pause, 1'b1, -1);
  endfunction

  function automatic void error_clear();
    bit [255:0] beat;
    beat = random256();
    beat[3:0] = 4'd2;
    push_beat(1'b1, beat, 1'b1, 0, 1'b0, -1);
  endfunction

  function automatic void send_group(int pause);
    column_t columns[BUFFER_COLUMNS];
    column_t results[BUFFER_COLUMNS];
    twiddles_t twiddles;
    bit [255:0] beat;
    egress_t expected;
    int unsigned exponent;
    int blocks;

    blocks = setup_columns / 8;
    for (int column = 0; column < setup_columns; column++)
      for (int row = 0; row < 16; row++)
        columns[column][row] = random_element();

    // Rows in order, each row as ascending column blocks
    for (int row = 0; row < 16; row++)
      for (int block = 0; block < blocks; block++) begin
        for (int column = 0; column < 8; column++)
          beat[32 * column +: 32] = columns[8 * block + column][row];
        push_beat(1'b0, beat, 1'b1, row == 0 && block == 0 ? pause : 0, 1'b0, buffer_index);
      end

    // Reference pass
    twiddles = '0;
    for (int rank = 0; rank < 4; rank++)
      for (int row = 0; row < (8 >> rank); row++) begin
        exponent = twiddle_exponent(setup_log16, setup_pass, setup_inverse, setup_next_group, rank, row);
        twiddles[8 * rank + row] = mont_mul(low_table[exponent % TABLE_ENTRIES], high_table[exponent / TABLE_ENTRIES]);
      end
    for (int column = 0; column < setup_columns; column++)
      results[column] = radix16_pass(columns[column], twiddles, setup_inverse);

    // Column blocks in order, rows bit-reversed
    for (int block = 0; block < blocks; block++)
      for (int m = 0; m < 16; m++) begin
        for (int column = 0; column < 8; column++)
          expected.data[32 * column +: 32] = results[8 * block + column][bit_reverse(m, 4)];
        expected.dest = setup_pass == setup_log16 - 1;
        expected.last = block == blocks - 1 && m == 15;
        expected.serial = group_serial;
        expected.group = setup_next_group;
        expected.buffer = buffer_index;
        expected.block = block;
        expected.beat = m;
        expected_queue.push_back(expected);
      end

    if (!buffer_blocks.exists(buffer_index))
      buffer_blocks[buffer_index] = 0;
    buffer_blocks[buffer_index] += blocks;
    group_serial++;
    setup_next_group++;
    setup_groups_left--;
    buffer_groups++;
    if (buffer_groups == BUFFER_COLUMNS / setup_columns || setup_groups_left == 0)
      close_buffer();
  endfunction

  // Workloads of the measurement
  function automatic void build_workload(string name, bit clears);
    case (name)
      "a": begin
        pass_setup(5, 1'b0, 256, 1, 0, 10, TABLE_SETTLE);
        repeat (10)
          send_group(0);
      end
      "b": begin
        pass_setup(4, 1'b0, 8, 3, 100, 320, TABLE_SETTLE);
        repeat (320) begin
          send_group(0);
          if (clears)
            error_clear();
        end
      end
      "c": begin
        for (int setup = 0; setup < 40; setup++) begin
          pass_setup(3, 1'b1, 8, 2, 3 * setup + 1, 1, setup == 0 ? TABLE_SETTLE : 0);
          send_group(0);
        end
      end
      default: fail($sformatf("unknown workload '%s'", name));
    endcase
  endfunction

  // Port activity
  bit running = 1'b0;
  bit offering = 1'b0;
  int offer_from = 0;
  int error_edge = -1;
  bit error_seen = 1'b0;
  bit egress_held = 1'b0;
  logic [255:0] held_data;
  logic held_dest;
  logic held_last;
  int first_valid_edge = -1;
  int beats_taken = 0;
  int beats_checked = 0;
  bit in_ready_at[int];
  int first_in[int];
  int last_in[int];
  int first_out[int];
  int last_out[int];

  function automatic void check_outputs();
    if ($isunknown({in_ready, out_valid, in_error}))
      fail($sformatf("unknown control output: in_ready %b out_valid %b in_error %b", in_ready, out_valid, in_error));
    if (out_valid === 1'b1 && $isunknown({out_dest, out_last}))
      fail($sformatf("unknown egress tag: out_dest %b out_last %b", out_dest, out_last));

    // A beat that was not taken stays as it was
    if (egress_held) begin
      if (out_valid !== 1'b1)
        fail("out_valid withdrawn before the beat was taken");
      else if (out_data !== held_data || out_dest !== held_dest || out_last !== held_last)
        fail("egress beat changed before it was taken");
    end
    if (out_valid === 1'b1 && expected_queue.size() == 0)
      fail("out_valid with no group outstanding");
    if (out_valid === 1'b1 && first_valid_edge < 0)
      first_valid_edge = rising_edges;

    // Sticky error flag
    if (error_edge < 0 || rising_edges <= error_edge) begin
      if (in_error !== 1'b0)
        fail("in_error set with no faulty beat taken");
    end else if (in_error === 1'b1) begin
      if (!error_seen)
        $display("bench: in_error rose %0d edges after the faulty beat", rising_edges - error_edge);
      error_seen = 1'b1;
    end else if (error_seen || rising_edges >= error_edge + ERROR_LATENCY) begin
      fail($sformatf("in_error is %b %0d edges after the faulty beat", in_error, rising_edges - error_edge));
    end
  endfunction

  function automatic void take_ingress(int edge_taken);
    ingress_t beat;
    beat = ingress_queue.pop_front();
    beats_taken++;
    if (!beat.kind) begin
      if (!first_in.exists(beat.buffer))
        first_in[beat.buffer] = edge_taken;
      last_in[beat.buffer] = edge_taken;
    end
    if (beat.faulty && error_edge < 0)
      error_edge = edge_taken;
    offering = 1'b0;
    if (ingress_queue.size() != 0)
      offer_from = edge_taken + 1 + ingress_queue[0].pause;
  endfunction

  function automatic void take_egress(int edge_taken);
    egress_t head;
    if (expected_queue.size() == 0)
      return;
    head = expected_queue.pop_front();
    beats_checked++;
    if (!first_out.exists(head.buffer))
      first_out[head.buffer] = edge_taken;
    last_out[head.buffer] = edge_taken;
    if (out_data !== head.data || out_dest !== head.dest || out_last !== head.last) begin
      fail($sformatf("egress mismatch in group %0d (index %0d), buffer %0d, block %0d, beat %0d (row %0d)",
                     head.serial, head.group, head.buffer, head.block, head.beat, bit_reverse(head.beat, 4)));
      if (out_dest !== head.dest || out_last !== head.last)
        $display("  out_dest %b out_last %b, expected %b %b", out_dest, out_last, head.dest, head.last);
      for (int column = 0; column < 8; column++)
        if (out_data[32 * column +: 32] !== head.data[32 * column +: 32])
          $display("  column %0d: seen %h expected %h", 8 * head.block + column,
                   out_data[32 * column +: 32], head.data[32 * column +: 32]);
    end
  endfunction

  // Outputs are sampled at the falling edge, where the inputs for the next
  // rising edge are also driven, so each transfer is known a half cycle early
  always @(negedge clk) begin
    int next_edge;
    if (running) begin
      next_edge = rising_edges + 1;
      check_outputs();
      in_ready_at[next_edge] = in_ready;

      // Ingress
      if (!offering && ingress_queue.size() != 0 && next_edge >= offer_from &&
          (!ingress_queue[0].paced || next_edge % rate == 0))
        offering = 1'b1;
      if (offering) begin
        in_valid = 1'b1;
        in_type = ingress_queue[0].kind;
        in_data = ingress_queue[0].data;
      end else begin
        in_valid = 1'b0;
        in_type = 1'(random32());
        in_data = random256();
      end

      // Egress
      out_ready = next_edge % rate == ready_phase;

      // Transfers at the next rising edge
      if (offering && in_ready === 1'b1)
        take_ingress(next_edge);
      egress_held = out_valid === 1'b1 && !out_ready;
      held_data = out_data;
      held_dest = out_dest;
      held_last = out_last;
      if (out_valid === 1'b1 && out_ready)
        take_egress(next_edge);

      if (rising_edges > max_cycles) begin
        fail($sformatf("watchdog: %0d ingress beats and %0d egress beats outstanding after %0d cycles",
                       ingress_queue.size(), expected_queue.size(), max_cycles));
        finish_run();
      end
    end
  end

  // Figures

  function automatic void report_rate();
    int blocks;
    int cycles;
    real per_block;
    for (int buffer = 0; buffer < buffer_index; buffer++)
      if (first_in.exists(buffer) && first_out.exists(buffer))
        $display("bench: buffer %0d, %0d blocks, first beat in at %0d, first beat out at %0d, last beat out at %0d",
                 buffer, buffer_blocks[buffer], first_in[buffer], first_out[buffer], last_out[buffer]);
    if (!first_out.exists(FIRST_MEASURED) || !first_out.exists(LAST_MEASURED)) begin
      fail("fewer buffers returned than the measurement needs");
      return;
    end
    blocks = 0;
    for (int buffer = FIRST_MEASURED; buffer < LAST_MEASURED; buffer++)
      blocks += buffer_blocks[buffer];
    cycles = first_out[LAST_MEASURED] - first_out[FIRST_MEASURED];
    per_block = real'(cycles) / real'(blocks);
    $display("figure measured_buffers %0d", LAST_MEASURED - FIRST_MEASURED);
    $display("figure measured_cycles %0d", cycles);
    $display("figure measured_blocks %0d", blocks);
    $display("figure cycles_per_block %0.2f", per_block);
  endfunction

  // Buffer j is refilled while buffer j-1 computes, once buffer j-2 has
  // drained. The window opens at the last egress beat of buffer j-2 and closes
  // at the last ingress beat of buffer j. Until in_ready first rises in it,
  // the queue is still full from waiting for the drain, so that leading run is
  // reported on its own and kept out of the count.
  function automatic void report_refill();
    int windows;
    int window_cycles;
    int low_cycles;
    int longest;
    int leading_longest;
    int run;
    int start;
    bit filling;
    windows = 0;
    window_cycles = 0;
    low_cycles = 0;
    longest = 0;
    leading_longest = 0;
    for (int buffer = 2; buffer < buffer_index; buffer++) begin
      if (!last_out.exists(buffer - 2) || !last_in.exists(buffer))
        continue;
      start = last_out[buffer - 2];
      filling = 1'b0;
      run = 0;
      for (int edge_number = start; edge_number <= last_in[buffer]; edge_number++) begin
        if (!filling) begin
          if (in_ready_at[edge_number]) begin
            filling = 1'b1;
            if (edge_number - start > leading_longest)
              leading_longest = edge_number - start;
            start = edge_number;
          end
          continue;
        end
        if (!in_ready_at[edge_number]) begin
          low_cycles++;
          run++;
          if (run > longest)
            longest = run;
        end else begin
          run = 0;
        end
      end
      $display("bench: refill of buffer %0d, edges %0d to %0d", buffer, start, last_in[buffer]);
      window_cycles += last_in[buffer] - start + 1;
      windows++;
    end
    if (windows == 0) begin
      fail("no refill was seen");
      return;
    end
    $display("figure refill_windows %0d", windows);
    $display("figure refill_cycles %0d", window_cycles);
    $display("figure refill_low_cycles %0d", low_cycles);
    $display("figure refill_longest_low %0d", longest);
    $display("figure refill_leading_wait %0d", leading_longest);
  endfunction

  // An open buffer is never drained, so the four groups share one buffer if
  // nothing leaves before the last beat of the fourth group has been taken
  function automatic void report_invalid();
    bit one_buffer;
    one_buffer = first_valid_edge > last_in[0];
    $display("bench: first ingress beat at %0d, last at %0d, out_valid first high after edge %0d",
             first_in[0], last_in[0], first_valid_edge);
    $display("figure in_error_set %s", error_seen ? "yes" : "no");
    $display("figure one_buffer %s", one_buffer ? "yes" : "no");
    if (!error_seen)
      fail("in_error not set by the invalid setup");
    if (!one_buffer)
      fail("the invalid setup closed the buffer being filled");
  endfunction

  // Scenario
  initial begin
    int start;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "rate";
    if (!$value$plusargs("workload=%s", workload))
      workload = "a";
    if (!$value$plusargs("rate=%d", rate))
      rate = 1;
    if (!$value$plusargs("ready_phase=%d", ready_phase))
      ready_phase = 0;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 200000;
    error_count = 0;

    load_tables();
    case (case_name)
      "rate":
        build_workload(workload, 1'b0);
      "clears": begin
        rate = 1;
        build_workload(workload, 1'b1);
      end
      "refill": begin
        rate = 1;
        build_workload(workload, 1'b0);
      end
      "invalid": begin
        rate = 1;
        pass_setup(2, 1'b0, 8, 0, 0, 4, TABLE_SETTLE);
        send_group(0);
        send_group(0);
        invalid_setup(ERROR_SETTLE);
        send_group(CLOSE_WAIT);
        send_group(0);
      end
      default:
        fail($sformatf("unknown case '%s'", case_name));
    endcase
    if (rate < 1 || ready_phase < 0 || ready_phase >= rate)
      fail($sformatf("rate %0d with out_ready phase %0d", rate, ready_phase));
    $display("bench: case %s, workload %s, one beat every %0d cycles, out_ready phase %0d, period %0.3f ns",
             case_name, workload, rate, ready_phase, period_ns);
    $display("bench: %0d ingress beats, %0d egress beats, %0d buffers", ingress_queue.size(),
             expected_queue.size(), buffer_index);

    // Reset
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    start = rising_edges;
    @(negedge clk);
    while (in_ready !== 1'b1) begin
      if (rising_edges - start > READY_AFTER_RESET)
        fail("in_ready not high by edge H+3 after reset");
      @(negedge clk);
    end

    // Traffic
    running = 1'b1;
    while (ingress_queue.size() != 0 || expected_queue.size() != 0)
      @(negedge clk);
    repeat (IDLE_TAIL)
      @(negedge clk);
    running = 1'b0;
    $display("bench: %0d cycles, %0d beats taken, %0d egress beats checked", rising_edges, beats_taken, beats_checked);

    case (case_name)
      "rate", "clears":
        report_rate();
      "refill":
        report_refill();
      "invalid":
        report_invalid();
      default: ;
    endcase
    finish_run();
  end

endmodule
