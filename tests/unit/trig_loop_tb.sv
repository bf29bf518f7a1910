// Unit test of the claim loop: trig_hub and four trig_tile against a model of the decision
module trig_loop_tb;
  import trig_pkg::*;

  localparam int LATENCY = 7;
  localparam int HISTORY = 128;
  localparam int SLOTS = 16;
  localparam int WATCHDOG_CYCLES = 400000;

  logic core_clk;
  logic core_rst_n;

  initial core_clk = 1'b0;
  always #5 core_clk = ~core_clk;

  // hub inputs
  logic                          issue_valid;
  logic [TIME_WIDTH-1:0]         issue_time;
  logic [STRING_WIDTH-1:0]       issue_string;
  logic [FLOOR_WIDTH-1:0]        issue_floor;
  logic [ROW_WIDTH-1:0]          issue_row;
  logic                          window_clear;
  logic [MAJORITY_WIDTH-1:0]     majority;
  logic [VELOCITY_WIDTH-1:0]     velocity;
  logic [GAP_WIDTH-1:0]          gap;
  logic [WINDOW_WIDTH-1:0]       window_length;

  // hub to tiles
  logic                          broadcast_valid;
  logic [TIME_WIDTH-1:0]         broadcast_time;
  logic [STRING_WIDTH-1:0]       broadcast_string;
  logic [FLOOR_DELAY_WIDTH-1:0]  broadcast_floor_delay;
  logic [ROW_WIDTH-1:0]          broadcast_row;
  logic [1:0]                    broadcast_write_tile;
  logic [ENTRY_INDEX_WIDTH-1:0]  broadcast_write_entry;
  logic                          broadcast_window_clear;
  logic [GAP_WIDTH-1:0]          broadcast_gap;
  logic [WINDOW_WIDTH-1:0]       broadcast_window_length;
  logic                          broadcast_trigger;
  logic [NUM_TILES*COUNT_WIDTH-1:0] tile_count_a;
  logic [NUM_TILES*COUNT_WIDTH-1:0] tile_count_b;

  // hub outputs
  logic                          record_valid;
  logic [HIT_WIDTH-1:0]          record_data;
  logic                          busy;

  logic                          scan_en;
  logic                          test_mode;
  logic [NUM_TILES*TILE_SCAN_CHAINS-1:0] scan_in;
  logic [NUM_TILES*TILE_SCAN_CHAINS-1:0] scan_out;

  trig_hub u_hub (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .issue_valid             (issue_valid),
    .issue_time              (issue_time),
    .issue_string            (issue_string),
    .issue_floor             (issue_floor),
    .issue_row               (issue_row),
    .window_clear            (window_clear),
    .majority                (majority),
    .velocity                (velocity),
    .gap                     (gap),
    .window_length           (window_length),
    .broadcast_valid         (broadcast_valid),
    .broadcast_time          (broadcast_time),
    .broadcast_string        (broadcast_string),
    .broadcast_floor_delay   (broadcast_floor_delay),
    .broadcast_row           (broadcast_row),
    .broadcast_write_tile    (broadcast_write_tile),
    .broadcast_write_entry   (broadcast_write_entry),
    .broadcast_window_clear  (broadcast_window_clear),
    .broadcast_gap           (broadcast_gap),
    .broadcast_window_length (broadcast_window_length),
    .broadcast_trigger       (broadcast_trigger),
    .tile_count_a            (tile_count_a),
    .tile_count_b            (tile_count_b),
    .record_valid            (record_valid),
    .record_data             (record_data),
    .busy                    (busy)
  );

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    trig_tile u_tile (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .tile_index      (2'(tile)),
      .hit_valid       (broadcast_valid),
      .hit_time        (broadcast_time),
      .hit_string      (broadcast_string),
      .hit_floor_delay (broadcast_floor_delay),
      .hit_row         (broadcast_row),
      .write_tile      (broadcast_write_tile),
      .write_entry     (broadcast_write_entry),
      .window_clear    (broadcast_window_clear),
      .gap             (broadcast_gap),
      .window_length   (broadcast_window_length),
      .trigger         (broadcast_trigger),
      .count_a         (tile_count_a[COUNT_WIDTH*tile +: COUNT_WIDTH]),
      .count_b         (tile_count_b[COUNT_WIDTH*tile +: COUNT_WIDTH]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[TILE_SCAN_CHAINS*tile +: TILE_SCAN_CHAINS]),
      .scan_out        (scan_out[TILE_SCAN_CHAINS*tile +: TILE_SCAN_CHAINS])
    );
  end

  // model of the decision, on the hit order alone
  logic [DISTANCE_WIDTH-1:0] distance_table [NUM_STRINGS][NUM_STRINGS];
  logic [TIME_WIDTH-1:0]     model_time [HISTORY];
  logic [STRING_WIDTH-1:0]   model_string [HISTORY];
  logic [FLOOR_WIDTH-1:0]    model_floor [HISTORY];
  bit                        model_claimed [HISTORY];
  int                        model_hits;

  function automatic bit model_partner(input logic [TIME_WIDTH-1:0] time_new, input int string_new,
                                       input int floor_new, input int earlier);
    logic signed [TIME_WIDTH-1:0] difference;
    longint magnitude;
    longint floor_term;
    longint threshold;
    difference = time_new - model_time[earlier];
    magnitude = difference < 0 ? -longint'(difference) : longint'(difference);
    floor_term = (longint'(floor_new) - longint'(model_floor[earlier])) * longint'(velocity);
    if (floor_term < 0) begin
      floor_term = -floor_term;
    end
    threshold = 8 * longint'(distance_table[string_new][model_string[earlier]]) + floor_term + longint'(gap);
    return magnitude <= threshold && magnitude <= longint'(window_length);
  endfunction

  function automatic void model_decide(input logic [TIME_WIDTH-1:0] time_new, input int string_new,
                                       input int floor_new, output bit trigger,
                                       output logic [HIT_WIDTH-1:0] record);
    int first;
    int count;
    bit partner [HISTORY];
    first = model_hits > WINDOW_DEPTH ? model_hits - WINDOW_DEPTH : 0;
    count = 0;
    for (int earlier = first; earlier < model_hits; earlier++) begin
      partner[earlier % HISTORY] = model_partner(time_new, string_new, floor_new, earlier % HISTORY);
      if (partner[earlier % HISTORY] && !model_claimed[earlier % HISTORY]) begin
        count++;
      end
    end
    trigger = count >= majority;
    if (trigger) begin
      for (int earlier = first; earlier < model_hits; earlier++) begin
        if (partner[earlier % HISTORY]) begin
          model_claimed[earlier % HISTORY] = 1'b1;
        end
      end
    end
    model_time[model_hits % HISTORY] = time_new;
    model_string[model_hits % HISTORY] = STRING_WIDTH'(string_new);
    model_floor[model_hits % HISTORY] = FLOOR_WIDTH'(floor_new);
    model_claimed[model_hits % HISTORY] = trigger;
    model_hits++;
    record = {time_new, STRING_WIDTH'(string_new), FLOOR_WIDTH'(floor_new), MULT_WIDTH'(count + 1 > 63 ? 63 : count + 1)};
  endfunction

  // expected outputs, one slot per cycle
  bit                   expected_valid [SLOTS];
  logic [HIT_WIDTH-1:0] expected_data [SLOTS];
  int                   cycle;
  int                   errors;
  int                   hits_sent;
  int                   triggers_expected;
  int                   triggers_seen;
  bit                   last_trigger;
  logic [HIT_WIDTH-1:0] last_record;

  task automatic check_outputs();
    int slot;
    slot = cycle % SLOTS;
    if (record_valid !== expected_valid[slot] || (expected_valid[slot] && record_data !== expected_data[slot])) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH cycle %0d: record_valid %b data %h, expected %b %h",
                 cycle, record_valid, record_data, expected_valid[slot], expected_data[slot]);
      end
    end
    if (record_valid === 1'b1) begin
      triggers_seen++;
    end
    expected_valid[slot] = 1'b0;
  endtask

  // One cycle: check this cycle's outputs, then drive the inputs sampled at the next edge.
  task automatic step(input bit valid, input logic [TIME_WIDTH-1:0] time_new, input int string_new,
                      input int floor_new, input bit clear);
    @(negedge core_clk);
    check_outputs();
    issue_valid = valid;
    window_clear = clear;
    if (valid) begin
      issue_time = time_new;
      issue_string = STRING_WIDTH'(string_new);
      issue_floor = FLOOR_WIDTH'(floor_new);
      for (int target = 0; target < NUM_STRINGS; target++) begin
        issue_row[DISTANCE_WIDTH*target +: DISTANCE_WIDTH] = distance_table[string_new][target];
      end
      model_decide(time_new, string_new, floor_new, last_trigger, last_record);
      expected_valid[(cycle + LATENCY) % SLOTS] = last_trigger;
      expected_data[(cycle + LATENCY) % SLOTS] = last_record;
      hits_sent++;
      if (last_trigger) begin
        triggers_expected++;
      end
    end else begin
      issue_time = random_time();
      issue_string = STRING_WIDTH'($urandom);
      issue_floor = FLOOR_WIDTH'($urandom);
      for (int word = 0; word < ROW_WIDTH / 32; word++) begin
        issue_row[32*word +: 32] = $urandom;
      end
    end
    cycle++;
  endtask

  task automatic send(input logic [TIME_WIDTH-1:0] time_new, input int string_new, input int floor_new);
    step(1'b1, time_new, string_new, floor_new, 1'b0);
  endtask

  task automatic idle();
    step(1'b0, '0, 0, 0, 1'b0);
  endtask

  // Drain, load a configuration and clear the window, as an apply does.
  task automatic apply(input int new_majority, input int new_velocity, input int new_gap,
                       input int new_window_length);
    repeat (LATENCY + 2) begin
      idle();
    end
    if (busy !== 1'b0) begin
      errors++;
      $display("MISMATCH cycle %0d: busy %b after the drain", cycle, busy);
    end
    majority = MAJORITY_WIDTH'(new_majority);
    velocity = VELOCITY_WIDTH'(new_velocity);
    gap = GAP_WIDTH'(new_gap);
    window_length = WINDOW_WIDTH'(new_window_length);
    step(1'b0, '0, 0, 0, 1'b1);
    model_hits = 0;
  endtask

  task automatic fill_table(input int limit);
    for (int from = 0; from < NUM_STRINGS; from++) begin
      for (int to = 0; to < NUM_STRINGS; to++) begin
        distance_table[from][to] = DISTANCE_WIDTH'($urandom_range(limit));
      end
    end
  endtask

  function automatic logic [TIME_WIDTH-1:0] random_time();
    return {16'($urandom), 32'($urandom)};
  endfunction

  // A time at exactly the threshold or the window length of a hit in the window, or one past it
  function automatic logic [TIME_WIDTH-1:0] edge_time(input int string_new, input int floor_new);
    int back;
    int earlier;
    longint floor_term;
    longint limit;
    back = int'($urandom_range(WINDOW_DEPTH - 1));
    if (back >= model_hits) begin
      back = model_hits - 1;
    end
    earlier = (model_hits - 1 - back) % HISTORY;
    floor_term = (longint'(floor_new) - longint'(model_floor[earlier])) * longint'(velocity);
    if (floor_term < 0) begin
      floor_term = -floor_term;
    end
    limit = 8 * longint'(distance_table[string_new][model_string[earlier]]) + floor_term + longint'(gap);
    if (limit > longint'(window_length)) begin
      limit = longint'(window_length);
    end
    limit = limit + longint'($urandom_range(1));
    if ($urandom_range(1) != 0) begin
      return model_time[earlier] + TIME_WIDTH'(limit);
    end
    return model_time[earlier] - TIME_WIDTH'(limit);
  endfunction

  function automatic logic [TIME_WIDTH-1:0] next_time(input logic [TIME_WIDTH-1:0] previous,
                                                       input int step_limit, input int string_new,
                                                       input int floor_new);
    int pick;
    logic [TIME_WIDTH-1:0] offset;
    pick = $urandom_range(999);
    offset = TIME_WIDTH'($urandom_range(8)) - TIME_WIDTH'(4);
    if (pick < 600) begin
      return previous + TIME_WIDTH'($urandom_range(step_limit));
    end else if (pick < 750) begin
      return previous - TIME_WIDTH'($urandom_range(step_limit));
    end else if (pick < 800) begin
      return previous + TIME_WIDTH'(window_length) + offset;
    end else if (pick < 880 && model_hits > 0) begin
      return edge_time(string_new, floor_new);
    end else if (pick < 900) begin
      return {previous[TIME_WIDTH-1:DIFF_LOW_WIDTH] + 1'b1, DIFF_LOW_WIDTH'(0)} - TIME_WIDTH'($urandom_range(4 * step_limit));
    end else if (pick < 920) begin
      return previous + {27'd1, 21'd0} + offset;
    end else if (pick < 940) begin
      return previous + {27'h7FFFFFF, 21'd0} + offset;
    end else if (pick < 960) begin
      return previous + {TIME_WIDTH'($urandom) << DIFF_LOW_WIDTH} + offset;
    end else if (pick < 980) begin
      return previous + (TIME_WIDTH'(1) << (DIFF_LOW_WIDTH - 1)) + offset;
    end else begin
      return random_time();
    end
  endfunction

  task automatic run_random(input int hits, input int bubble_percent, input int step_limit,
                            input logic [TIME_WIDTH-1:0] start);
    logic [TIME_WIDTH-1:0] time_new;
    int string_new;
    int floor_new;
    time_new = start;
    for (int hit = 0; hit < hits; hit++) begin
      while ($urandom_range(99) < bubble_percent) begin
        idle();
      end
      string_new = $urandom_range(NUM_STRINGS - 1);
      floor_new = $urandom_range(31);
      time_new = next_time(time_new, step_limit, string_new, floor_new);
      send(time_new, string_new, floor_new);
    end
  endtask

  // R1 with W = WINDOW_DEPTH: hit W-1 triggers with hit 0, the oldest entry, as a partner and hit W
  // reuses that entry. In the first sequence hit W is far from the cluster, in the second it joins
  // the claimed partners. Hit W+2 must trigger with hits W and W+1 as its two partners in both.
  localparam int REUSE_HITS = WINDOW_DEPTH + 3;

  task automatic run_reuse(input bit overwritten_pair, input int prefix, input int bubble_at,
                           input int bubble_length);
    logic [TIME_WIDTH-1:0] base;
    logic [TIME_WIDTH-1:0] times [REUSE_HITS];
    int triggers_before;
    base = random_time();
    apply(2, 0, 20, 1000);
    fill_table(0);
    for (int hit = 0; hit < prefix; hit++) begin
      send(base - 48'd5000000 - TIME_WIDTH'(10000 * hit), $urandom_range(31), $urandom_range(31));
    end
    times[0] = base;
    for (int hit = 1; hit < WINDOW_DEPTH - 2; hit++) begin
      times[hit] = base + 48'd1000000 + TIME_WIDTH'(10000 * hit);
    end
    times[WINDOW_DEPTH - 2] = base + 48'd10;
    times[WINDOW_DEPTH - 1] = base + 48'd5;
    if (overwritten_pair) begin
      times[WINDOW_DEPTH] = base + 48'd15;
      times[WINDOW_DEPTH + 1] = base + 48'd12;
      times[WINDOW_DEPTH + 2] = base + 48'd14;
    end else begin
      times[WINDOW_DEPTH] = base + 48'd2000000;
      times[WINDOW_DEPTH + 1] = base + 48'd2000005;
      times[WINDOW_DEPTH + 2] = base + 48'd2000010;
    end
    triggers_before = triggers_expected;
    for (int hit = 0; hit < REUSE_HITS; hit++) begin
      if (hit == bubble_at) begin
        repeat (bubble_length) begin
          idle();
        end
      end
      send(times[hit], $urandom_range(31), $urandom_range(31));
      if ((hit == WINDOW_DEPTH - 1 || hit == WINDOW_DEPTH + 2)
          && (!last_trigger || last_record[MULT_WIDTH-1:0] != 3)) begin
        errors++;
        $display("TEST ERROR: the model does not trigger hit %0d of the reuse sequence", hit);
      end
    end
    if (triggers_expected - triggers_before != 2) begin
      errors++;
      $display("TEST ERROR: reuse sequence expects %0d triggers", triggers_expected - triggers_before);
    end
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge core_clk);
    end
    $fatal(1, "watchdog: the test did not finish");
  end

  int seed;
  int reuse_runs;
  int reuse_prefixes [5] = '{0, 1, 5, 17, 63};

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    core_rst_n = 1'b0;
    issue_valid = 1'b0;
    window_clear = 1'b0;
    issue_time = '0;
    issue_string = '0;
    issue_floor = '0;
    issue_row = '0;
    majority = 5'd3;
    velocity = 10'd160;
    gap = 16'd20;
    window_length = 20'd1000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    hits_sent = 0;
    triggers_expected = 0;
    triggers_seen = 0;
    model_hits = 0;
    reuse_runs = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      expected_valid[slot] = 1'b0;
    end
    fill_table(255);
    repeat (4) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;

    // R1 sequences, back to back and with bubbles, with the cluster in different entries
    foreach (reuse_prefixes[index]) begin
      for (int pair = 0; pair < 2; pair++) begin
        run_reuse(pair[0], reuse_prefixes[index], -1, 0);
        reuse_runs++;
        for (int at = WINDOW_DEPTH - 3; at <= WINDOW_DEPTH + 3; at++) begin
          for (int length = 1; length <= 2; length++) begin
            run_reuse(pair[0], reuse_prefixes[index], at, length);
            reuse_runs++;
          end
        end
      end
    end

    // random traffic
    fill_table(255);
    apply(3, 160, 20, 1000);
    run_random(3000, 0, 60, random_time());
    apply(2, 160, 20, 1000);
    run_random(3000, 10, 40, 48'hFFFF_FFFF_F000);
    fill_table(40);
    apply(2, 0, 0, 300);
    run_random(3000, 0, 8, random_time());
    apply(16, 1023, 65535, 1048575);
    run_random(3000, 5, 20000, random_time());
    apply(5, 30, 100, 600);
    run_random(3000, 30, 30, random_time());
    fill_table(255);
    apply(4, 512, 2000, 5000);
    run_random(3000, 2, 200, random_time());
    apply(8, 100, 500, 2000);
    run_random(3000, 0, 40, 48'h7FFF_FFFF_FFFF - 48'd50000);

    // core reset in mid-traffic, then traffic again from an empty window
    apply(3, 160, 20, 1000);
    run_random(200, 0, 30, random_time());
    idle();
    core_rst_n = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (expected_valid[slot]) begin
        triggers_expected--;
      end
      expected_valid[slot] = 1'b0;
    end
    model_hits = 0;
    repeat (3) begin
      idle();
    end
    core_rst_n = 1'b1;
    run_random(2000, 0, 30, random_time());

    repeat (LATENCY + 2) begin
      idle();
    end
    if (triggers_seen != triggers_expected) begin
      errors++;
      $display("MISMATCH: %0d triggers seen, %0d expected", triggers_seen, triggers_expected);
    end
    $display("trig_loop_tb: %0d hits, %0d triggers, %0d reuse runs, %0d errors",
             hits_sent, triggers_expected, reuse_runs, errors);
    if (errors != 0) begin
      $fatal(1, "trig_loop_tb FAIL");
    end
    $display("trig_loop_tb PASS");
    $finish;
  end

endmodule
