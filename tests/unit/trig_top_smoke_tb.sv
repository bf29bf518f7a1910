// Smoke test of trig_top: configuration and table over AHB, short traffic, sustained throughput
`timescale 1ns/1ps

module trig_top_smoke_tb;

  import trig_pkg::*;

  localparam real CORE_PERIOD = 6.206;
  localparam real FABRIC_PERIOD = 20.0;

  // register offsets
  localparam logic [11:0] APPLY = 12'h008;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MAJORITY = 12'h010;
  localparam logic [11:0] VELOCITY = 12'h014;
  localparam logic [11:0] GAP = 12'h018;
  localparam logic [11:0] WINDOW = 12'h01C;
  localparam logic [11:0] MERGE = 12'h020;
  localparam logic [11:0] TABLE_ADDR = 12'h030;
  localparam logic [11:0] TABLE_DATA = 12'h034;
  localparam logic [11:0] HIT_COUNT = 12'h040;
  localparam logic [11:0] TRIGGER_COUNT = 12'h044;

  // traffic
  localparam int GROUPS = 16;
  localparam logic [47:0] GROUP_BASE = 48'd100_000;
  localparam logic [47:0] GROUP_SPACING = 48'd10_000;
  localparam logic [47:0] GROUP_STEP = 48'd100;
  localparam int STREAM_HITS = 800;
  localparam logic [47:0] STREAM_BASE = 48'hFFFF_FFFF_FE00;
  localparam int WINDOW_START = 600;
  localparam int WINDOW_CYCLES = 1000;
  localparam int PIPELINE_STAGES = 12;
  localparam int SINGLE_HITS = 400;
  localparam int PARKED_HITS = 300;
  localparam logic [47:0] SINGLE_BASE = 48'd5_000_000;

  // The near strings see each other 30 x 8 ns = 240 ns apart, the far strings not at all.
  localparam logic [7:0] NEAR_DISTANCE = 8'd30;
  localparam int NEAR_STRINGS = 16;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #4.1;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // pins
  logic [NUM_STREAMS-1:0] hit_valid = '0;
  logic [NUM_STREAMS-1:0] hit_ready;
  logic [HIT_WIDTH-1:0]   hit_data [NUM_STREAMS];
  logic                   trig_valid;
  logic                   trig_ready = 1'b1;
  logic [HIT_WIDTH-1:0]   trig_data;
  logic                   ahb_hsel = 1'b0;
  logic                   ahb_hwrite = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;

  initial begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      hit_data[stream] = '0;
    end
  end

  trig_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .hit0_valid(hit_valid[0]),
    .hit0_ready(hit_ready[0]),
    .hit0_data(hit_data[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_ready(hit_ready[1]),
    .hit1_data(hit_data[1]),
    .hit2_valid(hit_valid[2]),
    .hit2_ready(hit_ready[2]),
    .hit2_data(hit_data[2]),
    .hit3_valid(hit_valid[3]),
    .hit3_ready(hit_ready[3]),
    .hit3_data(hit_data[3]),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .trig_data(trig_data),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hreadyout),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  // AHB master, driving on the falling edge
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge fabric_clk);
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    read_data = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("ERROR response at offset %h", address));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, '0, data);
  endtask

  // cycle count on core_clk
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // stimulus queues, one per stream
  typedef struct {
    logic [HIT_WIDTH-1:0] data;
    int                   accepted;
  } hit_t;

  logic [HIT_WIDTH-1:0] offered [NUM_STREAMS][$];
  hit_t                 waiting [NUM_STREAMS][$];
  logic [HIT_WIDTH-1:0] expected_records [$];
  int                   accepts = 0;
  int                   window_accepts = 0;
  int                   window_issues = 0;
  int                   window_first = -1;
  int                   stream_issues = 0;
  int                   stream_first = -1;
  int                   stream_last = -1;

  function automatic logic [HIT_WIDTH-1:0] make_hit(input logic [47:0] time_ns, input int string_number, input int floor_number);
    return {time_ns, 5'(string_number), 5'(floor_number), 6'd1};
  endfunction

  // Offer the front of each queue; a hit is taken at the rising edge where valid and ready are high.
  always @(negedge core_clk) begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      hit_valid[stream] = offered[stream].size() != 0;
      hit_data[stream] = (offered[stream].size() != 0) ? offered[stream][0] : '0;
    end
  end

  // Merge rule: an issue in every cycle where nothing holds it, some stream is eligible and every
  // other enabled stream has starved for the wait limit (the count includes the current cycle);
  // the earliest head wins, ties go to the lower stream.
  int starve [NUM_STREAMS];
  int issue_cycle [logic [63:0]];

  initial begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      starve[stream] = 0;
    end
  end

  // One task per edge so that the checks see the queues before this edge's pops and pushes.
  task automatic check_edge();
    logic [NUM_STREAMS-1:0] eligible;
    logic                   expect_go;
    int                     chosen;

    // Feeder latency: the head shows the oldest outstanding hit exactly from the decision that
    // ends FEED_LATENCY edges after its accept edge.
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      logic due;
      due = (waiting[stream].size() != 0) && (waiting[stream][0].accepted <= cycle - FEED_LATENCY);
      if (dut.head_valid[stream] !== due) begin
        fail($sformatf("stream %0d head valid %b, expected %b", stream, dut.head_valid[stream], due));
      end
      if (dut.head_valid[stream] && dut.head_data[stream] !== waiting[stream][0].data[63:6]) begin
        fail($sformatf("stream %0d head %h, expected %h", stream, dut.head_data[stream], waiting[stream][0].data[63:6]));
      end
    end

    // merge decision
    eligible = dut.head_valid & dut.stream_enable;
    expect_go = !dut.merge_stop && (eligible != 0);
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      starve[stream] = eligible[stream] ? 0 : ((starve[stream] < 255) ? starve[stream] + 1 : 255);
      if (dut.stream_enable[stream] && !eligible[stream] && starve[stream] < int'(dut.wait_limit)) begin
        expect_go = 1'b0;
      end
    end
    chosen = -1;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (eligible[stream]) begin
        if (chosen < 0) begin
          chosen = stream;
        end else if (signed'(dut.head_data[stream][57:10] - dut.head_data[chosen][57:10]) < 0) begin
          chosen = stream;
        end
      end
    end
    if ((dut.pop != 0) !== expect_go) begin
      fail($sformatf("merge pop %b, expected an issue %b", dut.pop, expect_go));
    end
    if (expect_go && dut.pop !== (4'b0001 << chosen)) begin
      fail($sformatf("merge pop %b, expected stream %0d", dut.pop, chosen));
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (dut.pop[stream] && waiting[stream].size() != 0) begin
        hit_t hit;
        hit = waiting[stream].pop_front();
        issue_cycle[hit.data] = cycle;
      end
    end
    if (window_first >= 0 && cycle >= window_first && cycle < window_first + WINDOW_CYCLES && dut.pop != 0) begin
      window_issues++;
    end
    if (dut.pop[0] && dut.stream_enable == 4'h1) begin
      stream_issues++;
      stream_first = (stream_first < 0) ? cycle : stream_first;
      stream_last = cycle;
    end

    // accepts
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (hit_valid[stream] && hit_ready[stream]) begin
        hit_t hit;
        hit.data = offered[stream].pop_front();
        hit.accepted = cycle;
        waiting[stream].push_back(hit);
        accepts++;
        if (window_first >= 0 && cycle >= window_first && cycle < window_first + WINDOW_CYCLES) begin
          window_accepts++;
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (dut.core_reset_n === 1'b1) begin
      check_edge();
    end
  end

  // structural checks
  always @(posedge core_clk) begin
    if (dut.u_table.write_active && dut.issue_valid) begin
      fail("table write slot carries a lookup");
    end
    if (dut.u_queue.level > QUEUE_DEPTH) begin
      fail("record queue overflow");
    end
    if (dut.u_queue.record_valid && !dut.u_queue.decided) begin
      fail("record without a decided hit");
    end
    if (dut.window_clear && (dut.u_hub.busy || dut.row_valid)) begin
      fail("window clear while the window pipeline is busy");
    end
  end

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_fifo_check
    logic same_word;
    if (stream == 0) begin : g_select
      assign same_word = dut.u_feeder0.in_valid & dut.u_feeder0.read_now & (dut.u_feeder0.write_pointer[7:0] == dut.u_feeder0.read_pointer[7:0]);
    end else if (stream == 1) begin : g_select
      assign same_word = dut.u_feeder1.in_valid & dut.u_feeder1.read_now & (dut.u_feeder1.write_pointer[7:0] == dut.u_feeder1.read_pointer[7:0]);
    end else if (stream == 2) begin : g_select
      assign same_word = dut.u_feeder2.in_valid & dut.u_feeder2.read_now & (dut.u_feeder2.write_pointer[7:0] == dut.u_feeder2.read_pointer[7:0]);
    end else begin : g_select
      assign same_word = dut.u_feeder3.in_valid & dut.u_feeder3.read_now & (dut.u_feeder3.write_pointer[7:0] == dut.u_feeder3.read_pointer[7:0]);
    end

    always @(posedge core_clk) begin
      if (same_word === 1'b1) begin
        fail($sformatf("FIFO %0d reads and writes one word in one cycle", stream));
      end
    end
  end

  // records at the east pins
  int records = 0;
  int latency_low = 1000;
  int latency_high = 0;

  always @(posedge core_clk) begin
    if (trig_valid && trig_ready) begin
      logic [HIT_WIDTH-1:0] key;
      records++;
      if (expected_records.size() == 0) begin
        fail($sformatf("unexpected record %h", trig_data));
      end else begin
        logic [HIT_WIDTH-1:0] wanted;
        wanted = expected_records.pop_front();
        if (trig_data !== wanted) begin
          fail($sformatf("record %h, expected %h", trig_data, wanted));
        end
      end
      // The record sat in the slice output during the cycle before this edge.
      key = {trig_data[63:6], 6'd1};
      if (issue_cycle.exists(key)) begin
        int latency;
        latency = cycle - issue_cycle[key] - 1;
        latency_low = (latency < latency_low) ? latency : latency_low;
        latency_high = (latency > latency_high) ? latency : latency_high;
      end
    end
  end

  // trig_ready pattern in the first traffic run
  logic ready_random = 1'b0;

  always @(negedge core_clk) begin
    trig_ready = ready_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  task automatic wait_quiet(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge core_clk);
      quiet = quiet + 1;
      if (dut.issue_valid || trig_valid || dut.u_hub.busy || dut.u_queue.out_valid) begin
        quiet = 0;
      end
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (offered[stream].size() != 0 || waiting[stream].size() != 0) begin
          quiet = 0;
        end
      end
    end
  endtask

  initial begin
    #2_000_000;
    $fatal(1, "watchdog");
  end

  initial begin
    logic [31:0] value;
    logic [31:0] word;

    // resets
    repeat (40) @(posedge core_clk);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // configuration: M = 2, no floor or gap term, L = 1000 ns
    $display("run: configuration");
    ahb_write(MAJORITY, 32'd2);
    ahb_write(VELOCITY, 32'd0);
    ahb_write(GAP, 32'd0);
    ahb_write(WINDOW, 32'd1000);
    ahb_write(MERGE, {16'd0, 8'd64, 4'd0, 4'hF});
    ahb_write(APPLY, 32'd1);
    ahb_read(STATUS, value);
    if (value[0] !== 1'b1) begin
      fail("core not ready after the apply");
    end
    if (dut.majority !== 5'd2 || dut.gap !== 16'd0 || dut.velocity !== 10'd0) begin
      fail("shadow configuration not applied");
    end

    // distance table, page 0: near strings see each other, far strings see nothing
    $display("run: table");
    ahb_write(TABLE_ADDR, 32'd0);
    for (int string_number = 0; string_number < NUM_STRINGS; string_number++) begin
      for (int word_number = 0; word_number < 8; word_number++) begin
        word = ((string_number < NEAR_STRINGS) && (word_number < NEAR_STRINGS / 4)) ? {4{NEAR_DISTANCE}} : 32'd0;
        ahb_write(TABLE_DATA, word);
      end
    end

    // Groups of three hits 100 ns apart, with a tie between the last two in every fourth group.
    // Even groups use near strings and trigger at the hit issued third.
    $display("run: traffic");
    ready_random = 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      logic [47:0] base;
      logic [47:0] member_time [3];
      base = GROUP_BASE + GROUP_SPACING * 48'(group);
      member_time[0] = base;
      member_time[1] = base + GROUP_STEP;
      member_time[2] = (group % 4 == 0) ? base + GROUP_STEP : base + GROUP_STEP * 48'd2;
      for (int member = 0; member < 3; member++) begin
        int string_number;
        string_number = (group % 2 == 0) ? (group + member) % NEAR_STRINGS : NEAR_STRINGS + (group + member) % NEAR_STRINGS;
        offered[(group + member) % NUM_STREAMS].push_back(make_hit(member_time[member], string_number, member + 3));
      end
      if (group % 2 == 0) begin
        expected_records.push_back({member_time[2], 5'((group + 2) % NEAR_STRINGS), 5'd5, 6'd3});
      end
    end
    wait_quiet(200);
    ready_random = 1'b0;
    if (expected_records.size() != 0) begin
      fail($sformatf("%0d records missing after the traffic run", expected_records.size()));
    end
    $display("traffic: %0d records", records);

    // Sustained run: hits 1 ns apart over all streams, crossing the 48-bit wrap. Every third hit
    // in time order triggers with two fresh partners.
    $display("run: throughput");
    for (int hit_number = 0; hit_number < NUM_STREAMS * STREAM_HITS; hit_number++) begin
      logic [47:0] time_ns;
      time_ns = STREAM_BASE + 48'(hit_number);
      offered[hit_number % NUM_STREAMS].push_back(make_hit(time_ns, hit_number % NEAR_STRINGS, hit_number % 32));
      if (hit_number % 3 == 2) begin
        expected_records.push_back({time_ns, 5'(hit_number % NEAR_STRINGS), 5'(hit_number % 32), 6'd3});
      end
    end
    window_first = cycle + WINDOW_START;
    wait_quiet(200);
    if (expected_records.size() != 0) begin
      fail($sformatf("%0d records missing after the throughput run", expected_records.size()));
    end
    $display("FIGURE accepts_per_cycle %0.3f (%0d accepts, %0d issues in %0d cycles)", real'(window_accepts) / WINDOW_CYCLES, window_accepts, window_issues, WINDOW_CYCLES);
    if (window_accepts != WINDOW_CYCLES) begin
      fail("backlogged streams did not accept one hit per cycle");
    end
    $display("LATENCY merge output to east pins: %0d to %0d cycles", latency_low, latency_high);
    if (latency_low != PIPELINE_STAGES) begin
      fail("latency without contention differs from the stage count");
    end

    // Single stream: only stream 0 is enabled and must issue back to back, while the hits
    // offered on the disabled stream 1 fill its FIFO and are issued once it is enabled again.
    $display("run: single stream");
    ahb_write(MERGE, {16'd0, 8'd64, 4'd0, 4'h1});
    ahb_write(APPLY, 32'd1);
    stream_issues = 0;
    stream_first = -1;
    stream_last = -1;
    for (int hit_number = 0; hit_number < SINGLE_HITS; hit_number++) begin
      logic [47:0] time_ns;
      time_ns = SINGLE_BASE + 48'(hit_number);
      offered[0].push_back(make_hit(time_ns, hit_number % NEAR_STRINGS, 7));
      if (hit_number % 3 == 2) begin
        expected_records.push_back({time_ns, 5'(hit_number % NEAR_STRINGS), 5'd7, 6'd3});
      end
    end
    for (int hit_number = 0; hit_number < PARKED_HITS; hit_number++) begin
      offered[1].push_back(make_hit(SINGLE_BASE + 48'd10_000_000 + 48'(hit_number) * 48'd1000, NEAR_STRINGS + hit_number % NEAR_STRINGS, 9));
    end
    repeat (SINGLE_HITS + 100) @(posedge core_clk);
    $display("FIGURE single_stream_issue_span %0d cycles for %0d hits", stream_last - stream_first + 1, stream_issues);
    if (stream_issues != SINGLE_HITS || stream_last - stream_first + 1 != SINGLE_HITS) begin
      fail("a single stream did not issue one hit per cycle");
    end
    $display("FIGURE parked_stream_accepts %0d, ready %b", PARKED_HITS - offered[1].size(), hit_ready[1]);
    if (hit_ready[1] !== 1'b0 || offered[1].size() == 0) begin
      fail("the disabled stream kept accepting hits");
    end
    ahb_write(MERGE, {16'd0, 8'd64, 4'd0, 4'hF});
    ahb_write(APPLY, 32'd1);
    wait_quiet(200);
    if (expected_records.size() != 0) begin
      fail($sformatf("%0d records missing after the single stream run", expected_records.size()));
    end

    // counters
    ahb_read(HIT_COUNT, value);
    if (value !== 32'(GROUPS * 3 + NUM_STREAMS * STREAM_HITS + SINGLE_HITS + PARKED_HITS)) begin
      fail($sformatf("hit count %0d", value));
    end
    ahb_read(TRIGGER_COUNT, value);
    if (value !== 32'(records)) begin
      fail($sformatf("trigger count %0d, records %0d", value, records));
    end
    $display("records %0d, accepts %0d", records, accepts);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
