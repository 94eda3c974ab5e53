// Self-checking top-level testbench of Garcinia-NTT
module garcinia_ntt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ntt_ref_pkg::*;

  localparam int ERROR_LATENCY = 4;
  localparam int IDLE_READY_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;

  // Device ports
  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic in_type;
  logic [255:0] in_data;
  logic in_error;
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic out_dest;
  logic out_last;
  logic scan_en;
  logic [19:0] scan_in;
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clock
  real clock_period_ns;

  initial begin
    clock_period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    clk = 1'b0;
    forever begin
      #(clock_period_ns / 2.0) clk = 1'b1;
      #(clock_period_ns / 2.0) clk = 1'b0;
    end
  end

  // Stimulus and expectation records
  typedef struct {
    bit kind;
    bit [255:0] data;
    int gap;
    bit exact;
  } beat_t;

  typedef struct {
    bit [255:0] data;
    bit dest;
    bit last;
    int serial;
    int unsigned group;
    int unsigned element;
    int block;
    int beat;
    bit first;
    bit [255:0] setup;
  } egress_t;

  beat_t ingress_queue[$];
  egress_t expected_queue[$];

  // Run state
  string test_name;
  int seed;
  int cycle;
  int max_cycles;
  int error_count;
  bit [63:0] random_state;

  // Reset tracking, edges numbered by the falling-edge count that follows them
  bit rst_n_next;
  bit in_reset;
  int reset_low_edge;
  int reset_high_edge;
  bit outputs_judged;

  // Previous falling-edge samples
  logic last_in_ready;
  logic last_out_valid;
  logic [255:0] last_out_data;
  logic last_out_dest;
  logic last_out_last;

  // Driver state
  bit offering;
  int gap_left;
  int out_hold_left;
  int in_gap_percent;
  int in_gap_max;
  int out_stall_percent;
  int out_stall_max;

  // Activity bookkeeping
  int last_ingress_cycle;
  int last_busy_cycle;
  bit egress_forbidden;
  int beats_checked;
  int beats_accepted;
  int error_seen_latency;

  // Stream model
  bit setup_active;
  int setup_log16;
  bit setup_inverse;
  int setup_columns;
  int setup_pass;
  bit [255:0] setup_beat;
  int unsigned next_group;
  int unsigned groups_left;
  int beats_in_group;
  int group_serial;
  int error_edge;
  column_t group_columns[256];
  bit [31:0] low_table[TABLE_ENTRIES];
  bit [31:0] high_table[TABLE_ENTRIES];

  // Host side: table contents for the chosen root, and the fabric's memory
  bit [31:0] root;
  bit [31:0] host_low[TABLE_ENTRIES];
  bit [31:0] host_high[TABLE_ENTRIES];
  bit capture_enabled;
  int fabric_columns;
  bit [31:0] fabric[];
  bit [31:0] transform_input[];
  int group_start_cycle[int];

  // Random numbers (xorshift64*), independent of the simulator's own generator

  function automatic bit [31:0] random32();
    bit [63:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = random32();
    return value;
  endfunction

  function automatic bit [31:0] random_element();
    int pick;
    pick = random_below(64);
    if (pick == 0)
      return MODULUS - 1;
    if (pick == 1)
      return 32'd0;
    return random32() % MODULUS;
  endfunction

  // Reporting

  function automatic void finish_run();
    $display("bench: %s seed %0d, %0d cycles, %0d beats accepted, %0d egress beats checked",
             test_name, seed, cycle, beats_accepted, beats_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endfunction

  // Twiddle tables

  function automatic void build_host_tables(bit [31:0] table_root);
    bit [31:0] power;
    bit [31:0] stride_power;
    root = table_root;
    power = 32'd1;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      host_low[k] = to_mont(power);
      power = mul_mod(power, table_root);
    end
    stride_power = pow_mod(table_root, 64'd1024);
    power = 32'd1;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      host_high[k] = to_mont(power);
      power = mul_mod(power, stride_power);
    end
  endfunction

  function automatic twiddles_t group_twiddles(int log16_length, int pass_index, bit inverse, int unsigned group);
    twiddles_t twiddles;
    int unsigned exponent;
    twiddles = '0;
    for (int rank = 0; rank < 4; rank++)
      for (int row = 0; row < (8 >> rank); row++) begin
        exponent = twiddle_exponent(log16_length, pass_index, inverse, group, rank, row);
        twiddles[8 * rank + row] = mont_mul(low_table[exponent % 1024], high_table[exponent / 1024]);
      end
    return twiddles;
  endfunction

  // Stream model: what the device must do with each accepted beat

  function automatic void reset_stream_model();
    setup_active = 1'b0;
    groups_left = 0;
    beats_in_group = 0;
    error_edge = -1;
    error_seen_latency = -1;
    expected_queue.delete();
  endfunction

  function automatic void flag_error();
    if (error_edge < 0)
      error_edge = cycle;
  endfunction

  function automatic void finish_group();
    twiddles_t twiddles;
    column_t results[256];
    egress_t beat;
    int row;
    twiddles = group_twiddles(setup_log16, setup_pass, setup_inverse, next_group);
    for (int column = 0; column < setup_columns; column++)
      results[column] = radix16_pass(group_columns[column], twiddles, setup_inverse);
    for (int block = 0; block < setup_columns / 8; block++)
      for (int m = 0; m < 16; m++) begin
        row = bit_reverse(m, 4);
        for (int column = 0; column < 8; column++)
          beat.data[32 * column +: 32] = results[8 * block + column][row];
        beat.dest = setup_pass == setup_log16 - 1;
        beat.last = block == setup_columns / 8 - 1 && m == 15;
        beat.serial = group_serial;
        beat.group = next_group;
        beat.element = element_index(setup_log16, setup_pass, next_group, row);
        beat.block = block;
        beat.beat = m;
        beat.first = block == 0 && m == 0;
        beat.setup = setup_beat;
        expected_queue.push_back(beat);
      end
    group_serial++;
    next_group++;
    groups_left--;
    beats_in_group = 0;
  endfunction

  function automatic void accept_beat(bit kind, bit [255:0] data);
    int blocks;
    int row;
    int block;
    int word;
    beats_accepted++;
    if (kind) begin
      if (beats_in_group != 0) begin
        flag_error();
        return;
      end
      case (data[3:0])
        4'd0: begin
          if (!setup_is_valid(data)) begin
            flag_error();
            return;
          end
          setup_active = 1'b1;
          setup_beat = data;
          setup_log16 = int'(data[7:4]);
          setup_inverse = data[8];
          setup_columns = 8 * (int'(data[20:16]) + 1);
          setup_pass = int'(data[26:24]);
          next_group = int'(data[47:32]);
          groups_left = int'(data[80:64]);
        end
        4'd1: begin
          word = int'(data[15:8]);
          for (int entry = 0; entry < 4; entry++)
            if (data[4])
              high_table[4 * word + entry] = data[128 + 32 * entry +: 32];
            else
              low_table[4 * word + entry] = data[128 + 32 * entry +: 32];
        end
        default: flag_error();
      endcase
      return;
    end
    if (!setup_active || (beats_in_group == 0 && groups_left == 0)) begin
      flag_error();
      return;
    end
    blocks = setup_columns / 8;
    row = beats_in_group / blocks;
    block = beats_in_group % blocks;
    for (int column = 0; column < 8; column++)
      group_columns[8 * block + column][row] = data[32 * column +: 32];
    beats_in_group++;
    if (beats_in_group == 16 * blocks)
      finish_group();
  endfunction

  // Egress check

  function automatic void check_egress(logic [255:0] data, logic dest, logic last);
    egress_t head;
    if (expected_queue.size() == 0) begin
      fail($sformatf("egress beat with no group outstanding: data %h dest %b last %b", data, dest, last));
      return;
    end
    head = expected_queue.pop_front();
    beats_checked++;
    if (head.first)
      group_start_cycle[head.serial] = cycle;
    if (data !== head.data || dest !== head.dest || last !== head.last) begin
      fail($sformatf("egress mismatch in group %0d (index %0d), block %0d, beat %0d (row %0d)",
                     head.serial, head.group, head.block, head.beat, bit_reverse(head.beat, 4)));
      $display("  setup: log16_length %0d inverse %0d columns %0d pass_index %0d first_group %0d group_count %0d",
                 head.setup[7:4], head.setup[8], 8 * (head.setup[20:16] + 1), head.setup[26:24],
                 head.setup[47:32], head.setup[80:64]);
      if (dest !== head.dest || last !== head.last)
        $display("  out_dest %b out_last %b, expected %b %b", dest, last, head.dest, head.last);
      for (int column = 0; column < 8; column++)
        if (data[32 * column +: 32] !== head.data[32 * column +: 32])
          $display("  column %0d: seen %h expected %h", 8 * head.block + column,
                   data[32 * column +: 32], head.data[32 * column +: 32]);
    end
    if (capture_enabled)
      for (int column = 0; column < 8; column++)
        fabric[head.element * fabric_columns + 8 * head.block + column] = data[32 * column +: 32];
  endfunction

  // Account the rising edge just passed and check the outputs

  function automatic void observe();
    bit ingress_taken;
    bit egress_taken;
    bit reset_window;

    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", max_cycles));
      finish_run();
    end

    // Reset edges
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_low_edge = cycle;
      reset_high_edge = -1;
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
      reset_high_edge = cycle;
    end
    reset_window = reset_low_edge > 0 && cycle >= reset_low_edge &&
                   (reset_high_edge < 0 || cycle <= reset_high_edge + 2);

    // Transfers at the rising edge
    ingress_taken = in_valid === 1'b1 && last_in_ready === 1'b1 && outputs_judged;
    egress_taken = last_out_valid === 1'b1 && out_ready === 1'b1 && outputs_judged;

    if (ingress_taken) begin
      last_ingress_cycle = cycle;
      if (!reset_window)
        accept_beat(in_type, in_data);
      void'(ingress_queue.pop_front());
      offering = 1'b0;
    end

    if (egress_taken) begin
      if (reset_window && cycle >= reset_low_edge + 2)
        fail("egress beat taken during reset");
      else
        check_egress(last_out_data, last_out_dest, last_out_last);
    end

    // In-flight groups are lost once reset has reached the control logic
    if (in_reset && cycle == reset_low_edge + 1) begin
      reset_stream_model();
      outputs_judged = 1'b1;
    end

    if (outputs_judged) begin
      // Reset sequence
      if (reset_window && cycle >= reset_low_edge + 1 && (reset_high_edge < 0 || cycle <= reset_high_edge + 1)) begin
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready is %b during reset (edge L+%0d)", in_ready, cycle - reset_low_edge));
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid is %b during reset (edge L+%0d)", out_valid, cycle - reset_low_edge));
      end
      if (reset_high_edge > 0 && cycle == reset_high_edge + 3 && in_ready !== 1'b1)
        fail("in_ready not high by edge H+3 after reset");

      // Control outputs are known
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("unknown control output: in_ready %b out_valid %b", in_ready, out_valid));
      if (out_valid === 1'b1 && $isunknown({out_dest, out_last}))
        fail($sformatf("unknown egress tag: out_dest %b out_last %b", out_dest, out_last));

      // Sticky error flag
      if (!(in_reset && cycle <= reset_low_edge + 1)) begin
        if (error_edge < 0 || cycle <= error_edge) begin
          if (in_error !== 1'b0)
            fail($sformatf("in_error is %b with no faulty beat taken", in_error));
        end else if (in_error === 1'b1) begin
          if (error_seen_latency < 0) begin
            error_seen_latency = cycle - error_edge;
            $display("bench: in_error rose %0d cycles after the faulty beat", error_seen_latency);
          end
        end else if (cycle >= error_edge + ERROR_LATENCY) begin
          fail($sformatf("in_error is %b %0d cycles after a faulty beat", in_error, cycle - error_edge));
        end
      end

      if (!reset_window) begin
        // Egress beat held until taken
        if (last_out_valid === 1'b1 && out_ready !== 1'b1) begin
          if (out_valid !== 1'b1)
            fail("out_valid withdrawn before the beat was taken");
          else if (out_data !== last_out_data || out_dest !== last_out_dest || out_last !== last_out_last)
            fail("egress beat changed before it was taken");
        end

        if (out_valid === 1'b1 && expected_queue.size() == 0)
          fail("out_valid with no group outstanding");
        if (out_valid === 1'b1 && egress_forbidden)
          fail("out_valid while the only buffer is still open");

        // An idle engine has both buffers free
        if (expected_queue.size() != 0 || beats_in_group != 0)
          last_busy_cycle = cycle;
        if (expected_queue.size() == 0 && cycle - last_busy_cycle >= IDLE_READY_CYCLES &&
            cycle - last_ingress_cycle >= IDLE_READY_CYCLES && in_ready !== 1'b1)
          fail("in_ready low while the engine is idle");
      end else begin
        last_busy_cycle = cycle;
      end
    end

    last_in_ready = in_ready;
    last_out_valid = out_valid;
    last_out_data = out_data;
    last_out_dest = out_dest;
    last_out_last = out_last;
  endfunction

  // Drive the inputs for the next rising edge

  function automatic void drive();
    rst_n = rst_n_next;

    if (!offering && ingress_queue.size() != 0) begin
      if (gap_left < 0) begin
        gap_left = ingress_queue[0].gap;
        if (!ingress_queue[0].exact && chance(in_gap_percent))
          gap_left += random_range(1, in_gap_max);
      end
      if (gap_left == 0) begin
        offering = 1'b1;
        gap_left = -1;
      end else begin
        gap_left--;
      end
    end

    if (offering) begin
      in_valid = 1'b1;
      in_type = ingress_queue[0].kind;
      in_data = ingress_queue[0].data;
    end else begin
      in_valid = 1'b0;
      in_type = 1'(random32());
      in_data = random256();
    end

    if (out_hold_left > 0) begin
      out_hold_left--;
      out_ready = 1'b0;
    end else if (chance(out_stall_percent)) begin
      out_hold_left = random_below(out_stall_max);
      out_ready = 1'b0;
    end else begin
      out_ready = 1'b1;
    end
  endfunction

  // Port timing: outputs are sampled at the falling edge and inputs change a quarter period later
  event observed;

  always begin
    @(negedge clk);
    observe();
    -> observed;
    #(clock_period_ns / 4.0);
    drive();
  end

  // Scenario primitives

  task automatic step();
    @(observed);
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      step();
  endtask

  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    while (ingress_queue.size() != 0 || offering || expected_queue.size() != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("time-out: %0d ingress beats waiting, %0d egress beats outstanding after %0d cycles",
                       ingress_queue.size(), expected_queue.size(), limit));
        finish_run();
      end
      step();
    end
  endtask

  function automatic void push_beat(bit kind, bit [255:0] data, int gap = 0, bit exact = 1'b0);
    beat_t beat;
    beat.kind = kind;
    beat.data = data;
    beat.gap = gap;
    beat.exact = exact;
    ingress_queue.push_back(beat);
  endfunction

  function automatic void push_setup(int log16_length, bit inverse, int columns, int pass_index,
                                     int unsigned first_group, int unsigned group_count);
    push_beat(1'b1, pass_setup_beat(random256(), log16_length, inverse, columns, pass_index,
                                    first_group, group_count));
  endfunction

  function automatic void push_table_word(bit high_table, int word, bit [3:0][31:0] entries);
    push_beat(1'b1, table_write_beat(random256(), high_table, word, entries));
  endfunction

  function automatic void push_tables();
    bit [3:0][31:0] entries;
    int start;
    start = random_below(256);
    for (int count = 0; count < 512; count++) begin
      int word;
      bit high;
      word = (start + count / 2) % 256;
      high = count % 2;
      for (int entry = 0; entry < 4; entry++)
        entries[entry] = high ? host_high[4 * word + entry] : host_low[4 * word + entry];
      push_table_word(high, word, entries);
    end
  endfunction

  // Short loops in the one scenario process are unrolled by Verilator, and
  // with these helpers inlined at every call the C++ grew past 100 MB, so the
  // loops that multiply are kept rolled.
  function automatic bit [255:0] random_row_beat();
    bit [255:0] data;
    /*verilator unroll_disable*/
    for (int column = 0; column < 8; column++)
      data[32 * column +: 32] = random_element();
    return data;
  endfunction

  function automatic void push_random_group(int columns);
    /*verilator unroll_disable*/
    for (int count = 0; count < 2 * columns; count++)
      push_beat(1'b0, random_row_beat());
  endfunction

  // A random valid setup of at most `limit` groups; returns the count chosen
  function automatic int push_random_setup(int columns, int limit);
    int log16_length;
    int pass_index;
    int unsigned groups;
    int unsigned count;
    int unsigned first;
    log16_length = random_range(2, 5);
    pass_index = random_below(log16_length);
    groups = 1 << (4 * log16_length - 4);
    count = random_range(1, limit);
    if (count > groups)
      count = groups;
    first = random32() % (groups - count + 1);
    push_setup(log16_length, random32() % 2, columns, pass_index, first, count);
    return count;
  endfunction

  task automatic apply_reset(int length, bit kind, bit [255:0] offered);
    $display("bench: reset at cycle %0d with %0d ingress beats queued and %0d egress beats outstanding",
             cycle + 1, ingress_queue.size(), expected_queue.size());
    rst_n_next = 1'b0;
    run_cycles(2);
    ingress_queue.delete();
    offering = 1'b0;
    gap_left = -1;
    run_cycles(length - 2);
    rst_n_next = 1'b1;
    push_beat(kind, offered, 0, 1'b1);
  endtask

  task automatic set_traffic(int gap_percent, int gap_max, int stall_percent, int stall_max);
    in_gap_percent = gap_percent;
    in_gap_max = gap_max;
    out_stall_percent = stall_percent;
    out_stall_max = stall_max;
  endtask

  // A taken table write is in force at most 8 cycles later when no buffer is busy.
  task automatic load_tables();
    push_tables();
    wait_drained(4000);
    run_cycles(10);
  endtask

  // Sustained workload: full buffers at 256 and at 8 columns, measured in steady state

  task automatic run_workload();
    real interval_wide;
    real interval_narrow;
    real worst;
    int base;

    set_traffic(0, 1, 0, 1);
    load_tables();

    base = group_serial;
    push_setup(2, 1'b0, 256, 1, 0, 4);
    for (int group = 0; group < 4; group++)
      push_random_group(256);
    push_setup(3, 1'b1, 8, 0, random_below(129), 128);
    for (int group = 0; group < 128; group++)
      push_random_group(8);
    wait_drained(30000);

    interval_wide = real'(group_start_cycle[base + 3] - group_start_cycle[base + 1]) / 64.0;
    interval_narrow = real'(group_start_cycle[base + 100] - group_start_cycle[base + 4]) / 96.0;
    worst = interval_wide > interval_narrow ? interval_wide : interval_narrow;
    $display("bench: steady state %0.2f cycles per block at 256 columns, %0.2f at 8 columns",
             interval_wide, interval_narrow);
    $display("FIGURE cycles_per_block %0.2f", worst);
    $display("FIGURE lanes %0d", LANES);
    if (worst > 256.0 / LANES)
      fail($sformatf("throughput %0.2f cycles per block, above %0d", worst, 256 / LANES));
  endtask

  // Multi-pass transforms with the bench as the fabric

  function automatic void push_pass(int log16_length, int pass_index, bit inverse, int unsigned first_group,
                                    int unsigned group_count);
    bit [255:0] data;
    int unsigned element;
    push_setup(log16_length, inverse, fabric_columns, pass_index, first_group, group_count);
    for (int unsigned group = first_group; group < first_group + group_count; group++)
      for (int row = 0; row < 16; row++) begin
        element = element_index(log16_length, pass_index, group, row);
        for (int block = 0; block < fabric_columns / 8; block++) begin
          for (int column = 0; column < 8; column++)
            data[32 * column +: 32] = fabric[element * fabric_columns + 8 * block + column];
          push_beat(1'b0, data);
        end
      end
  endfunction

  // Direct transform into bit-reversed places, from transform_input in natural order
  function automatic int check_against_direct(int log16_length, bit inverse, int unsigned first_element,
                                             int unsigned elements, int columns);
    bit [31:0] powers[];
    bit [31:0] expected;
    bit [31:0] root_of_length;
    bit [31:0] length_inverse;
    int unsigned length;
    int log2_length;
    int unsigned position;
    int unsigned exponent;
    int mismatches;
    length = 1 << (4 * log16_length);
    log2_length = 4 * log16_length;
    root_of_length = pow_mod(root, 64'(1 << (ROOT_ORDER_LOG2 - log2_length)));
    length_inverse = to_mont(pow_mod(length, 64'(MODULUS - 2)));
    powers = new[length];
    powers[0] = to_mont(32'd1);
    for (int k = 1; k < length; k++)
      powers[k] = mont_mul(powers[k - 1], to_mont(root_of_length));
    mismatches = 0;
    for (int unsigned element = first_element; element < first_element + elements; element++)
      for (int column = 0; column < columns; column++) begin
        position = bit_reverse(element, log2_length);
        expected = 32'd0;
        for (int unsigned index = 0; index < length; index++) begin
          exponent = (index * position) % length;
          if (inverse)
            exponent = (length - exponent) % length;
          expected = field_add(expected, mont_mul(transform_input[index * fabric_columns + column], powers[exponent]));
        end
        if (inverse)
          expected = mont_mul(expected, length_inverse);
        if (fabric[element * fabric_columns + column] !== expected) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("transform of length %0d: index %0d column %0d holds %h, direct result %h",
                           length, element, column, fabric[element * fabric_columns + column], expected));
        end
      end
    return mismatches;
  endfunction

  task automatic run_multipass();
    int length_plusarg;
    int inverse_plusarg;
    int log16_length;
    int length;
    bit inverse;
    int unsigned subset;
    int mismatches;
    int pass_limit;

    length_plusarg = 256;
    void'($value$plusargs("length=%d", length_plusarg));
    inverse_plusarg = 0;
    void'($value$plusargs("inverse=%d", inverse_plusarg));
    inverse = inverse_plusarg != 0;
    log16_length = length_plusarg == 4096 ? 3 : 2;
    length = 1 << (4 * log16_length);
    fabric_columns = log16_length == 2 ? 16 : 8;
    capture_enabled = 1'b1;
    if (log16_length == 2)
      set_traffic(15, 4, 15, 6);
    else
      set_traffic(0, 1, 0, 1);
    load_tables();

    fabric = new[length * fabric_columns];
    transform_input = new[length * fabric_columns];
    for (int index = 0; index < length * fabric_columns; index++) begin
      fabric[index] = random_element();
      transform_input[index] = fabric[index];
    end

    if (log16_length == 2) begin
      // Forward over all groups, then the inverse of the result in natural order
      pass_limit = 16 * 2 * 128 + 2000;
      push_pass(2, 0, 1'b0, 0, 16);
      wait_drained(pass_limit);
      push_pass(2, 1, 1'b0, 0, 16);
      wait_drained(pass_limit);
      mismatches = check_against_direct(2, 1'b0, 0, length, fabric_columns);
      for (int index = 0; index < length; index++)
        for (int column = 0; column < fabric_columns; column++)
          transform_input[index * fabric_columns + column] = fabric[bit_reverse(index, 8) * fabric_columns + column];
      fabric = transform_input;
      push_pass(2, 0, 1'b1, 0, 16);
      wait_drained(pass_limit);
      push_pass(2, 1, 1'b1, 0, 16);
      wait_drained(pass_limit);
      mismatches += check_against_direct(2, 1'b1, 0, length, fabric_columns);
      $display("bench: length 256 forward and back, %0d mismatches against the direct transform", mismatches);
    end else begin
      // After pass 0 only the groups behind one 256-element slice of the result are sent
      subset = random_below(16);
      push_pass(3, 0, inverse, 0, 128);
      push_pass(3, 0, inverse, 128, 128);
      wait_drained(256 * 128 + 2000);
      push_pass(3, 1, inverse, 16 * subset, 16);
      wait_drained(16 * 128 + 2000);
      push_pass(3, 2, inverse, 16 * subset, 16);
      wait_drained(16 * 128 + 2000);
      mismatches = check_against_direct(3, inverse, 256 * subset, 256, 2);
      $display("bench: length 4096 %s, final groups %0d to %0d, %0d mismatches against the direct transform",
               inverse ? "inverse" : "forward", 16 * subset, 16 * subset + 15, mismatches);
    end
  endtask

  // Column counts, one run of setups with packing at each

  task automatic run_columns();
    int columns_list[6] = '{256, 136, 88, 24, 16, 8};
    int count_list[6] = '{1, 2, 3, 11, 17, 8};
    int count;
    set_traffic(3, 3, 3, 3);
    load_tables();
    for (int index = 0; index < 6; index++) begin
      count = count_list[index];
      push_setup(random_range(3, 5), random32() % 2, columns_list[index], random_below(3), random_below(200), count);
      for (int group = 0; group < count; group++)
        push_random_group(columns_list[index]);
    end
    wait_drained(20000);
  endtask

  // Small buffers back to back: one-group setups, then random mixes of small batches

  task automatic run_single();
    int columns;
    int count;
    set_traffic(0, 1, 0, 1);
    load_tables();
    /*verilator unroll_disable*/
    for (int setup = 0; setup < 24; setup++) begin
      void'(push_random_setup(8, 1));
      push_random_group(8);
    end
    /*verilator unroll_disable*/
    for (int setup = 0; setup < 30; setup++) begin
      case (random_below(6))
        0: begin columns = 8; count = 2; end
        1: begin columns = 8; count = 3; end
        2: begin columns = 16; count = 1; end
        3: begin columns = 24; count = 1; end
        4: begin columns = 8; count = 1; end
        default: begin columns = 32; count = 1; end
      endcase
      count = push_random_setup(columns, count);
      for (int group = 0; group < count; group++)
        push_random_group(columns);
    end
    wait_drained(20000);
  endtask

  // Random traffic with ingress gaps and egress back-pressure

  task automatic push_random_traffic(int setups, int block_budget);
    int columns;
    int count;
    int sent;
    for (int setup = 0; setup < setups; setup++) begin
      columns = 8 * (random_below(4) == 0 ? random_range(1, 32) : random_range(1, 4));
      count = push_random_setup(columns, 1 + block_budget / (columns / 8));
      sent = count;
      // Sometimes the next setup replaces this one before its groups have all arrived
      if (count > 1 && setup < setups - 1 && chance(25))
        sent = random_range(1, count - 1);
      for (int group = 0; group < sent; group++)
        push_random_group(columns);
    end
  endtask

  task automatic run_stalls();
    if (seed % 2 == 1)
      set_traffic(30, 8, 30, 8);
    else
      set_traffic(10, 3, 10, 40);
    load_tables();
    push_random_traffic(14, 12);
    wait_drained(60000);
  endtask

  // Faulty beats, each after a reset so that the sticky flag starts clear

  task automatic error_case(int kind);
    bit [255:0] beat;
    bit [3:0][31:0] entries;
    int log16_length;
    int groups;

    // Each case runs under a setup of two groups, with the faulty beat between them
    log16_length = random_range(2, 5);
    groups = 1 << (4 * log16_length - 4);
    beat = pass_setup_beat(random256(), log16_length, random32() % 2, 8, random_below(log16_length),
                           random_below(groups - 1), 2);

    if (kind == 0) begin
      // Data before any setup, offered as reset ends
      apply_reset(4, 1'b0, random_row_beat());
      push_beat(1'b0, random_row_beat());
      push_beat(1'b1, beat);
      push_random_group(8);
      push_random_group(8);
      wait_drained(3000);
      run_cycles(ERROR_LATENCY + 2);
      return;
    end

    apply_reset(4, 1'b1, beat);
    push_random_group(8);
    case (kind)
      1: push_setup(1, 1'b0, 8, 0, 0, 1);
      2: push_setup(random_range(6, 15), 1'b0, 8, 0, 0, 1);
      3: push_setup(0, 1'b0, 8, 0, 0, 1);
      4: push_setup(log16_length, 1'b0, 8, log16_length, 0, 1);
      5: push_setup(5, 1'b1, 8, 7, 0, 1);
      6: push_setup(log16_length, 1'b0, 8, 0, 0, 0);
      7: push_setup(log16_length, 1'b0, 8, 0, groups - 1, 2);
      8: push_setup(5, 1'b0, 8, 0, 16'hFFFF, 17'h1FFFF);
      9: begin
        beat = random256();
        beat[3:0] = 4'(random_range(2, 15));
        push_beat(1'b1, beat);
      end
      10: push_setup(1, 1'b0, 8, 3, 0, 0);
      11: begin
        // Setup inside a group: dropped, and the group completes under the old setup
        for (int count = 0; count < 7; count++)
          push_beat(1'b0, random_row_beat());
        push_setup(2, 1'b1, 16, 1, 0, 1);
        for (int count = 7; count < 16; count++)
          push_beat(1'b0, random_row_beat());
      end
      12: begin
        // Table write inside a group: dropped, so the group keeps the old twiddles
        for (int count = 0; count < 9; count++)
          push_beat(1'b0, random_row_beat());
        for (int entry = 0; entry < 4; entry++)
          entries[entry] = random_element();
        push_table_word(1'b0, 0, entries);
        for (int count = 9; count < 16; count++)
          push_beat(1'b0, random_row_beat());
      end
      13: begin
        // A third group is beyond the count, then a new setup is obeyed
        push_random_group(8);
        push_random_group(8);
        push_setup(2, 1'b0, 8, 1, 15, 1);
      end
      default: begin
        // Setups at the field limits are valid
        push_random_group(8);
        push_setup(5, 1'b0, 8, 4, 16'hFFFF, 1);
        push_random_group(8);
        push_setup(2, 1'b1, 8, 1, 0, 16);
        push_random_group(8);
        push_setup(4, 1'b0, 8, 3, 4095, 1);
      end
    endcase
    if (kind != 11 && kind != 12)
      push_random_group(8);
    wait_drained(3000);
    run_cycles(ERROR_LATENCY + 2);
    if (kind <= 13 && error_edge < 0)
      fail($sformatf("error case %0d: the bench sent no faulty beat", kind));
    if (kind > 13 && error_edge >= 0)
      fail("error case at the field limits: the bench flagged a valid setup");
  endtask

  task automatic run_errors();
    set_traffic(5, 3, 5, 3);
    load_tables();
    /*verilator unroll_disable*/
    for (int kind = 0; kind <= 14; kind++)
      error_case(kind);
  endtask

  // Table writes between groups, and setups and table writes that close an open buffer

  function automatic void push_table_change(int words);
    bit [3:0][31:0] entries;
    for (int count = 0; count < words; count++) begin
      for (int entry = 0; entry < 4; entry++)
        entries[entry] = random_element();
      push_table_word(count == 0 ? 1'b0 : random32() % 2, count == 0 ? 0 : random_below(256), entries);
    end
  endfunction

  task automatic run_tables();
    int log16_length;
    set_traffic(5, 3, 5, 3);
    load_tables();

    // A full buffer computing while the write waits
    log16_length = random_range(2, 5);
    push_setup(log16_length, 1'b0, 32, log16_length - 1, 0, 8);
    for (int group = 0; group < 8; group++)
      push_random_group(32);
    push_table_change(3);
    push_setup(log16_length, 1'b1, 32, log16_length - 1, 0, 2);
    push_random_group(32);
    push_random_group(32);
    wait_drained(8000);

    // An open buffer stays open until a table write closes it
    push_setup(3, 1'b0, 8, 2, 32, 10);
    for (int group = 0; group < 4; group++)
      push_random_group(8);
    wait_drained_ingress(2000);
    egress_forbidden = 1'b1;
    run_cycles(300);
    egress_forbidden = 1'b0;
    push_table_change(2);
    for (int group = 0; group < 6; group++)
      push_random_group(8);
    wait_drained(8000);

    // An open buffer closed by a pass setup
    push_setup(4, 1'b1, 16, 1, 100, 12);
    for (int group = 0; group < 5; group++)
      push_random_group(16);
    wait_drained_ingress(2000);
    egress_forbidden = 1'b1;
    run_cycles(300);
    egress_forbidden = 1'b0;
    push_setup(4, 1'b0, 16, 3, 7, 2);
    push_random_group(16);
    push_random_group(16);
    wait_drained(8000);

    // Whole tables replaced during traffic, by another root and back
    push_setup(3, 1'b0, 64, 0, 5, 6);
    for (int group = 0; group < 6; group++)
      push_random_group(64);
    build_host_tables(pow_mod(primitive_root(), 64'd3));
    push_tables();
    push_setup(3, 1'b1, 64, 1, 9, 4);
    for (int group = 0; group < 4; group++)
      push_random_group(64);
    build_host_tables(primitive_root());
    push_tables();
    push_setup(5, 1'b0, 8, 2, 999, 3);
    for (int group = 0; group < 3; group++)
      push_random_group(8);
    wait_drained(20000);
  endtask

  task automatic wait_drained_ingress(int limit);
    int start;
    start = cycle;
    while (ingress_queue.size() != 0 || offering) begin
      if (cycle - start > limit) begin
        fail("time-out: ingress beats not taken");
        finish_run();
      end
      step();
    end
  endtask

  // Resets of minimum length in mid-traffic, with a setup offered as reset ends

  task automatic run_reset();
    int columns;
    int count;
    set_traffic(20, 4, 25, 6);
    load_tables();
    push_random_traffic(4, 8);
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      run_cycles(random_range(40, 700));
      columns = 8 * random_range(1, 4);
      count = random_range(2, 8);
      apply_reset(4, 1'b1, pass_setup_beat(random256(), 4, random32() % 2, columns, random_below(4),
                                           random_below(1000), count));
      for (int group = 0; group < count; group++)
        push_random_group(columns);
      push_random_traffic(3, 8);
    end
    wait_drained(30000);
  endtask

  // Run selection

  initial begin
    cycle = 0;
    error_count = 0;
    beats_checked = 0;
    beats_accepted = 0;
    group_serial = 0;
    error_seen_latency = -1;
    in_reset = 1'b0;
    reset_low_edge = -1;
    reset_high_edge = -1;
    outputs_judged = 1'b0;
    offering = 1'b0;
    gap_left = -1;
    out_hold_left = 0;
    last_ingress_cycle = 0;
    last_busy_cycle = 0;
    egress_forbidden = 1'b0;
    capture_enabled = 1'b0;
    fabric_columns = 8;
    last_in_ready = 1'b0;
    last_out_valid = 1'b0;
    last_out_data = '0;
    last_out_dest = 1'b0;
    last_out_last = 1'b0;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      low_table[k] = '0;
      high_table[k] = '0;
    end
    reset_stream_model();
    set_traffic(0, 1, 0, 1);

    rst_n_next = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_type = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    max_cycles = 200000;

    // Reference sanity: the root has order exactly 2^20
    build_host_tables(primitive_root());
    if (pow_mod(root, 64'd1 << 19) != MODULUS - 1 || from_mont(mont_mul(to_mont(32'd5), to_mont(32'd7))) != 32'd35)
      fail("reference arithmetic self-test");

    rst_n_next = 1'b0;
    run_cycles(4);
    rst_n_next = 1'b1;
    run_cycles(4);

    if (test_name == "workload")
      run_workload();
    else if (test_name == "multipass")
      run_multipass();
    else if (test_name == "columns")
      run_columns();
    else if (test_name == "single")
      run_single();
    else if (test_name == "stalls")
      run_stalls();
    else if (test_name == "errors")
      run_errors();
    else if (test_name == "tables")
      run_tables();
    else if (test_name == "reset")
      run_reset();
    else
      fail($sformatf("unknown test %s", test_name));

    run_cycles(ERROR_LATENCY + 2);
    finish_run();
  end

endmodule
