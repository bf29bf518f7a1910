// Unit testbench of the register file, the core control and the crossings between them
`timescale 1ns/1ps

module trig_ctrl_tb;

  localparam real CORE_PERIOD = 6.206;
  localparam real FABRIC_PERIOD = 20.0;

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] APPLY = 12'h008;
  localparam logic [11:0] MAJORITY = 12'h010;
  localparam logic [11:0] VELOCITY = 12'h014;
  localparam logic [11:0] GAP = 12'h018;
  localparam logic [11:0] WINDOW = 12'h01C;
  localparam logic [11:0] MERGE = 12'h020;
  localparam logic [11:0] TABLE_ADDR = 12'h030;
  localparam logic [11:0] TABLE_DATA = 12'h034;
  localparam logic [11:0] PAGE = 12'h038;
  localparam logic [11:0] HIT_COUNT = 12'h040;
  localparam logic [11:0] TRIGGER_COUNT = 12'h044;
  localparam logic [11:0] PASS_COUNT = 12'h048;

  localparam logic [62:0] DEFAULT_CONFIGURATION = {5'd3, 10'd160, 16'd20, 20'd1000, 4'hF, 8'd64};

  // clocks and pins
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic test_mode = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // AHB
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // design under test
  logic         core_reset_n;
  logic         core_quiesce;
  logic         fabric_reset_n;
  logic         fabric_quiesce;
  logic         fabric_ready;
  logic         core_ready;
  logic         command_start;
  logic         command_abort;
  logic [107:0] command_request;
  logic         command_idle;
  logic         command_done;
  logic [31:0]  command_answer;
  logic         command_valid;
  logic [107:0] command_data;
  logic         command_served;
  logic [31:0]  command_response;
  logic         copy_start;
  logic         copy_abort;
  logic         copy_idle;
  logic         copy_done;
  logic [63:0]  copy_answer;
  logic         copy_valid;
  logic [0:0]   copy_data;
  logic         copy_served;
  logic [63:0]  copy_response;
  logic         merge_hold;
  logic         window_clear;
  logic [4:0]   majority;
  logic [9:0]   velocity;
  logic [15:0]  gap;
  logic [19:0]  window_length;
  logic [3:0]   stream_enable;
  logic [7:0]   wait_limit;
  logic         active_page;
  logic         table_write_valid;
  logic         table_write_ready;
  logic [5:0]   table_write_address;
  logic [3:0]   table_write_select;
  logic         table_write_half;
  logic [31:0]  table_write_data;
  logic         hit_issued;
  logic         trigger_pulse;
  logic         pass_over_pulse;

  trig_reset_sync #(.SYNCHRONOUS_ASSERT(1'b1)) u_core_reset (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n),
    .quiesce(core_quiesce)
  );

  trig_reset_sync #(.SYNCHRONOUS_ASSERT(1'b0)) u_fabric_reset (
    .clk(fabric_clk),
    .reset_in_n(fabric_rst_n),
    .test_mode(test_mode),
    .reset_out_n(fabric_reset_n),
    .quiesce(fabric_quiesce)
  );

  trig_regs u_regs (
    .fabric_clk(fabric_clk),
    .fabric_reset_n(fabric_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_ready(core_ready),
    .fabric_ready(fabric_ready),
    .command_start(command_start),
    .command_abort(command_abort),
    .command_data(command_request),
    .command_idle(command_idle),
    .command_done(command_done),
    .command_response(command_answer),
    .copy_valid(copy_valid),
    .copy_done(copy_served),
    .copy_response(copy_response)
  );

  trig_handshake #(.REQUEST_WIDTH(108), .RESPONSE_WIDTH(32)) u_command (
    .request_clk(fabric_clk),
    .request_reset_n(fabric_reset_n),
    .request_start(command_start),
    .request_abort(command_abort),
    .request_data(command_request),
    .request_idle(command_idle),
    .request_done(command_done),
    .request_response(command_answer),
    .serve_clk(core_clk),
    .serve_reset_n(core_reset_n),
    .serve_valid(command_valid),
    .serve_data(command_data),
    .serve_done(command_served),
    .serve_response(command_response)
  );

  trig_handshake #(.REQUEST_WIDTH(0), .RESPONSE_WIDTH(64)) u_copy (
    .request_clk(core_clk),
    .request_reset_n(core_reset_n),
    .request_start(copy_start),
    .request_abort(copy_abort),
    .request_data(1'b0),
    .request_idle(copy_idle),
    .request_done(copy_done),
    .request_response(copy_answer),
    .serve_clk(fabric_clk),
    .serve_reset_n(fabric_reset_n),
    .serve_valid(copy_valid),
    .serve_data(copy_data),
    .serve_done(copy_served),
    .serve_response(copy_response)
  );

  trig_core_ctrl u_core_ctrl (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_quiesce(core_quiesce),
    .fabric_ready(fabric_ready),
    .core_ready(core_ready),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_done(command_served),
    .command_response(command_response),
    .copy_start(copy_start),
    .copy_abort(copy_abort),
    .copy_idle(copy_idle),
    .copy_done(copy_done),
    .copy_response(copy_answer),
    .merge_hold(merge_hold),
    .window_clear(window_clear),
    .majority(majority),
    .velocity(velocity),
    .gap(gap),
    .window_length(window_length),
    .stream_enable(stream_enable),
    .wait_limit(wait_limit),
    .active_page(active_page),
    .table_write_valid(table_write_valid),
    .table_write_ready(table_write_ready),
    .table_write_address(table_write_address),
    .table_write_select(table_write_select),
    .table_write_half(table_write_half),
    .table_write_data(table_write_data),
    .hit_issued(hit_issued),
    .trigger_pulse(trigger_pulse),
    .pass_over_pulse(pass_over_pulse)
  );

  // error count
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, message);
    end
  endtask

  // watchdog
  initial begin
    #20ms;
    $fatal(1, "watchdog: bench did not finish");
  end

  // ---------------------------------------------------------------------------------------
  // datapath stand-in (core_clk)

  logic   traffic = 1'b0;
  longint core_cycle = 0;
  logic [31:0] expected_hits;
  logic [31:0] expected_triggers;
  logic [31:0] expected_passes;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hit_issued <= 1'b0;
      trigger_pulse <= 1'b0;
      pass_over_pulse <= 1'b0;
    end else begin
      hit_issued <= traffic & ~merge_hold & core_ready & ~core_quiesce & ($urandom_range(3) != 0);
      trigger_pulse <= traffic & ($urandom_range(7) == 0);
      pass_over_pulse <= traffic & ($urandom_range(15) == 0);
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      expected_hits <= '0;
      expected_triggers <= '0;
      expected_passes <= '0;
    end else begin
      expected_hits <= expected_hits + 32'(hit_issued);
      expected_triggers <= expected_triggers + 32'(trigger_pulse);
      expected_passes <= expected_passes + 32'(pass_over_pulse);
    end
  end

  // distance table stand-in: takes a write at valid & ready, writes the SRAM one edge later
  // unless quiesce cuts the enables in that cycle
  logic [63:0] table_memory [4][64];
  logic        write_slot;
  logic [5:0]  slot_address;
  logic [3:0]  slot_select;
  logic        slot_half;
  logic [31:0] slot_data;
  int          table_writes = 0;
  int          writes_cut = 0;
  logic        table_always_ready = 1'b0;

  initial begin
    for (int sram = 0; sram < 4; sram++) begin
      for (int row = 0; row < 64; row++) begin
        table_memory[sram][row] = {$urandom(), $urandom()};
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_write_ready <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      table_write_ready <= table_always_ready | ($urandom_range(2) != 0);
      write_slot <= table_write_valid & table_write_ready;
      if (table_write_valid && table_write_ready) begin
        slot_address <= table_write_address;
        slot_select <= table_write_select;
        slot_half <= table_write_half;
        slot_data <= table_write_data;
      end
    end
  end

  always @(posedge core_clk) begin
    if (write_slot && core_quiesce) begin
      writes_cut++;
    end
    if (write_slot && !core_quiesce) begin
      table_writes++;
      for (int sram = 0; sram < 4; sram++) begin
        if (slot_select[sram]) begin
          if (slot_half) begin
            table_memory[sram][slot_address][63:32] = slot_data;
          end else begin
            table_memory[sram][slot_address][31:0] = slot_data;
          end
        end
      end
    end
  end

  // a table write is acknowledged only at the edge where the SRAM takes it
  always @(posedge core_clk) begin
    if (core_cycle > 5 && command_served && command_data[107:105] == 3'd1) begin
      check(write_slot && !core_quiesce, "table write acknowledged without the SRAM write");
    end
  end

  // ---------------------------------------------------------------------------------------
  // core monitors

  longint last_issue = -1000;
  longint last_load = -1000;
  int     applies_seen = 0;
  int     clears_seen = 0;
  int     hold_cycles = 0;
  logic [62:0] shadow_before;
  logic        quiesce_before;
  logic        reset_net_before;
  logic        clear_before;
  logic        hold_before = 1'b0;
  logic        ready_before = 1'b0;
  logic        hold_before_next = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    hold_before = hold_before_next;

    // issue edges (the flag is seen one edge after the merge issued); none may come before
    // the release edge that follows a window clear
    if (core_cycle > 5 && hit_issued) begin
      last_issue = core_cycle - 1;
      check(!hold_before, "hit issued while the merge was held");
      check(last_issue > last_load + 1, "hit issued in the cycle of window_clear");
    end

    // reset order: quiesce before the domain is cleared, released no earlier (after the
    // synchronizer chain has been filled from the pin once)
    if (core_cycle > 5 && reset_net_before && !core_reset_n && !test_mode) begin
      check(quiesce_before, "core reset net fell without quiesce one cycle earlier");
    end
    if (core_cycle > 5 && !core_reset_n && !test_mode) begin
      check(core_quiesce, "quiesce released while the core is in reset");
    end

    // shadow loads only at an apply with a drained pipeline, or at the copy
    if (core_cycle > 5 && core_reset_n && reset_net_before) begin
      if ({majority, velocity, gap, window_length, stream_enable, wait_limit} != shadow_before) begin
        if (ready_before) begin
          last_load = core_cycle - 1;
          applies_seen++;
          check(merge_hold, "shadows changed without merge_hold");
          check(last_load - last_issue >= 16, $sformatf("shadows loaded %0d cycles after the last issue", last_load - last_issue));
          check(window_clear, "shadows loaded without window_clear");
        end
      end
    end

    if (core_cycle > 5 && window_clear) begin
      clears_seen++;
      check(!clear_before, "window_clear longer than one cycle");
    end
    if (merge_hold) begin
      hold_cycles++;
    end

    shadow_before = {majority, velocity, gap, window_length, stream_enable, wait_limit};
    quiesce_before = core_quiesce;
    reset_net_before = core_reset_n;
    clear_before = window_clear;
    hold_before_next = merge_hold;
    ready_before = core_ready;
  end

  // ready rises with the landed copy, or with the defaults when the fabric was in reset
  logic        core_ready_before = 1'b0;
  logic        copy_done_before = 1'b0;
  logic [63:0] copy_answer_before;

  always @(posedge core_clk) begin
    if (core_cycle > 5 && core_ready === 1'b1 && core_ready_before === 1'b0) begin
      check({active_page, majority, velocity, gap, window_length, stream_enable, wait_limit}
              == (copy_done_before ? copy_answer_before : {1'b0, DEFAULT_CONFIGURATION}),
            "core_ready rose without the configuration copy or the defaults");
    end
    core_ready_before = core_ready;
    copy_done_before = copy_done;
    copy_answer_before = copy_answer;
  end

  // control outputs known out of reset
  always @(posedge core_clk) begin
    if (core_reset_n === 1'b1) begin
      check(!$isunknown({core_ready, merge_hold, window_clear, table_write_valid, active_page, command_served, copy_start}),
            "core control output unknown");
    end
  end

  // the fabric serves a copy only while the core is waiting for one
  always @(posedge fabric_clk) begin
    if (fabric_reset_n === 1'b1 && copy_valid) begin
      check(u_core_ctrl.state == 3'd1, "copy served while the core was not waiting for it");
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_reset_n === 1'b1) begin
      check(!$isunknown({ahb_hreadyout, ahb_hresp, fabric_ready, command_start, copy_served}), "fabric control output unknown");
    end
  end

  // ---------------------------------------------------------------------------------------
  // interconnect stand-in: HREADY is the data-phase slave's HREADYOUT, held low from the
  // fabric reset until this slave is ready again

  logic holdoff = 1'b1;
  logic owner = 1'b0;
  logic other_ready = 1'b1;
  int   release_low_cycles = 0;
  logic counting_release = 1'b0;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      holdoff <= 1'b1;
    end else if (ahb_hreadyout) begin
      holdoff <= 1'b0;
    end
  end

  always @(posedge fabric_clk) begin
    if (ahb_hready) begin
      owner <= ahb_hsel & ahb_htrans[1];
    end
    other_ready <= ($urandom_range(3) != 0);
  end

  assign ahb_hready = holdoff ? 1'b0 : (owner ? ahb_hreadyout : other_ready);

  // HREADYOUT low in reset and through the synchronizer's release edges (from the second
  // edge on, since a two-state start may miss the reset pin's first fall)
  int fabric_cycle = 0;

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (test_mode) begin
      counting_release <= 1'b0;
    end else if (!fabric_rst_n) begin
      check(!ahb_hreadyout || fabric_cycle < 2, "hreadyout high during fabric reset");
      counting_release <= 1'b1;
      release_low_cycles <= 0;
    end else if (counting_release) begin
      if (ahb_hreadyout) begin
        counting_release <= 1'b0;
        check(release_low_cycles >= 2, $sformatf("hreadyout high %0d edges after the reset pin rose", release_low_cycles));
      end else begin
        release_low_cycles <= release_low_cycles + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // AHB master

  int last_wait = 0;

  // One single transfer. Signals are sampled at the falling edge, which shows the values
  // that the next rising edge takes. Returns aborted if the fabric reset pin falls.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    bit ready_now;
    bit resp_now;
    bit resp_before;
    bit ready_before;
    logic [31:0] rdata_now;
    int waits;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(negedge fabric_clk);
      ready_now = ahb_hready;
      aborted = ~fabric_rst_n;
      @(posedge fabric_clk);
      #1;
    end while (!ready_now && !aborted);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    resp_before = 1'b0;
    ready_before = 1'b1;
    while (!aborted) begin
      @(negedge fabric_clk);
      ready_now = ahb_hready;
      resp_now = ahb_hresp;
      rdata_now = ahb_hrdata;
      aborted = ~fabric_rst_n;
      @(posedge fabric_clk);
      #1;
      if (aborted) begin
        break;
      end
      if (ready_now) begin
        error = resp_now;
        rdata = rdata_now;
        if (resp_now) begin
          check(resp_before && !ready_before, "ERROR response without its first cycle");
        end
        break;
      end
      if (resp_before) begin
        check(resp_now, "ERROR response dropped before its second cycle");
      end
      resp_before = resp_now;
      ready_before = ready_now;
      waits++;
      check(waits < 200, "data phase never ends");
      if (waits >= 200) begin
        break;
      end
    end
    last_wait = waits;
  endtask

  task automatic write32(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, data, 3'b010, unused, error, aborted);
    check(!error && !aborted, $sformatf("write of %03h failed", address));
  endtask

  task automatic read32(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, '0, 3'b010, data, error, aborted);
    check(!error && !aborted, $sformatf("read of %03h failed", address));
  endtask

  task automatic expect32(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read32(address, value);
    check(value === expected, $sformatf("read %03h gave %08h, expected %08h", address, value, expected));
  endtask

  function automatic logic [62:0] fabric_configuration();
    return {u_regs.majority, u_regs.velocity, u_regs.gap, u_regs.window_length, u_regs.stream_enable, u_regs.wait_limit};
  endfunction

  function automatic logic [62:0] core_configuration();
    return {majority, velocity, gap, window_length, stream_enable, wait_limit};
  endfunction

  // a value in [low, high] that is neither the kept one nor the default
  function automatic int fresh_value(input int candidate, input int kept_value, input int default_value,
                                     input int low, input int high);
    int result;
    result = candidate;
    while (result == kept_value || result == default_value) begin
      result = (result >= high) ? low : result + 1;
    end
    return result;
  endfunction

  // both sides settled: core ready and page known
  task automatic settle();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read32(STATUS, status);
      tries++;
    end while ((status[1:0] != 2'b11) && (tries < 50));
    check(status[1:0] == 2'b11, "core_ready and page_known never came");
    check(status[3] == active_page, "fabric and core disagree on the active page");
  endtask

  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    #(cycles * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input int cycles);
    fabric_rst_n = 1'b0;
    #(cycles * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
  endtask

  function automatic logic [63:0] table_half(input logic [8:0] address);
    logic [63:0] word;
    word = table_memory[address[2:1]][address[8:3]];
    return address[0] ? {32'd0, word[63:32]} : {32'd0, word[31:0]};
  endfunction

  // An access whose command the core has not acknowledged when the core reset reaches its
  // flops must end with ERROR.
  logic watching = 1'b0;
  logic acknowledged = 1'b0;
  logic reset_unacknowledged = 1'b0;

  always @(posedge core_clk) begin
    if (watching && command_served) begin
      acknowledged = 1'b1;
    end
  end

  always @(negedge core_reset_n) begin
    if (watching && !acknowledged) begin
      reset_unacknowledged = 1'b1;
    end
  end

  task automatic access_with_core_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                        input real delay, input bit from_request, output bit error);
    logic [31:0] rdata;
    bit aborted;
    acknowledged = 1'b0;
    reset_unacknowledged = 1'b0;
    watching = 1'b1;
    fork
      begin
        ahb_transfer(write, address, data, 3'b010, rdata, error, aborted);
        watching = 1'b0;
      end
      begin
        if (from_request) begin
          @(posedge u_command.request_seen);
        end
        #(delay);
        pulse_core_reset(32);
      end
    join
    check(!reset_unacknowledged || error, $sformatf("OKAY for access %03h although the core was reset before acknowledging", address));
    settle();
  endtask

  // ---------------------------------------------------------------------------------------
  // clock gate

  logic gate_enable = 1'b0;
  logic gate_scan = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  trig_clock_gate u_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .scan_en(gate_scan),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // ---------------------------------------------------------------------------------------
  // runs

  logic [31:0] value;
  logic [31:0] data_word;
  logic [62:0] kept;
  logic [62:0] wanted;
  logic [63:0] old_half;
  logic [63:0] new_half;
  logic [8:0]  address9;
  bit          error;
  bit          aborted;
  int          okays;
  int          failures;
  int          count_before;
  int          applies_before;
  longint      apply_cycles;
  int          clears;
  int          cut_in_drain;
  int          never_taken;
  bit          taken;
  bit          held_at_reset;

  initial begin
    // both resets from power-up, with a falling edge so that the asynchronous reset acts
    #1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(40 * CORE_PERIOD);
    fabric_rst_n = 1'b1;
    #(3 * CORE_PERIOD);
    core_rst_n = 1'b1;
    settle();

    // defaults
    $display("run: reset values");
    expect32(ID, 32'h4D54_0101);
    expect32(STATUS, 32'h0000_0003);
    expect32(MAJORITY, 32'd3);
    expect32(VELOCITY, 32'd160);
    expect32(GAP, 32'd20);
    expect32(WINDOW, 32'd1000);
    expect32(MERGE, 32'h0000_400F);
    expect32(TABLE_ADDR, 32'd0);
    expect32(PAGE, 32'd0);
    check(core_configuration() == DEFAULT_CONFIGURATION, "core shadows not at their defaults");

    // register access
    $display("run: register access");
    write32(MAJORITY, 32'd1);
    expect32(MAJORITY, 32'd2);
    write32(MAJORITY, 32'd31);
    expect32(MAJORITY, 32'd16);
    write32(MAJORITY, 32'd9);
    expect32(MAJORITY, 32'd9);
    write32(VELOCITY, 32'hFFFF_FFFF);
    expect32(VELOCITY, 32'h3FF);
    write32(GAP, 32'h0001_1234);
    expect32(GAP, 32'h1234);
    write32(WINDOW, 32'hFFFA_BCDE);
    expect32(WINDOW, 32'hABCDE);
    write32(MERGE, 32'hFFFF_2B05);
    expect32(MERGE, 32'h0000_2B05);
    write32(TABLE_ADDR, 32'hFFFF_FFFF);
    expect32(TABLE_ADDR, 32'h1FF);
    write32(ID, 32'h0);
    expect32(ID, 32'h4D54_0101);
    write32(12'h100, 32'h1234_5678);
    expect32(12'h100, 32'h0);
    expect32(APPLY, 32'h0);
    check(last_wait == 0, "ordinary register access has wait states");
    check(core_configuration() == DEFAULT_CONFIGURATION, "core shadows changed without an apply");

    // narrow accesses
    $display("run: ERROR on narrow access");
    ahb_transfer(1'b1, MAJORITY, 32'd5, 3'b001, value, error, aborted);
    check(error, "16-bit write not answered with ERROR");
    ahb_transfer(1'b0, VELOCITY, 32'd0, 3'b000, value, error, aborted);
    check(error, "8-bit read not answered with ERROR");
    expect32(MAJORITY, 32'd9);

    // apply under traffic
    $display("run: apply");
    traffic = 1'b1;
    #(200 * CORE_PERIOD);
    applies_before = applies_seen;
    count_before = clears_seen;
    hold_cycles = 0;
    write32(APPLY, 32'd0);
    $display("LATENCY apply %0d fabric wait cycles, merge held %0d core cycles", last_wait, hold_cycles);
    check(core_configuration() == fabric_configuration(), "apply did not copy the configuration");
    check(applies_seen == applies_before + 1, "apply not seen as one shadow load");
    check(clears_seen == count_before + 1, "apply did not give one window_clear");
    check(hold_cycles == 17, $sformatf("merge held %0d cycles, expected 17", hold_cycles));
    write32(MAJORITY, 32'd4);
    write32(APPLY, 32'd0);
    check(majority == 5'd4, "second apply not taken");

    // table writes
    $display("run: table writes");
    write32(TABLE_ADDR, {23'd0, 1'b1, 5'd5, 3'd0});
    for (int word = 0; word < 8; word++) begin
      data_word = 32'hA5000000 | (word << 8) | word;
      write32(TABLE_DATA, data_word);
      if (word == 0) begin
        $display("LATENCY table write %0d fabric wait cycles", last_wait);
      end
      check(table_half({1'b1, 5'd5, 3'(word)}) == {32'd0, data_word}, $sformatf("table word %0d not written", word));
    end
    expect32(TABLE_ADDR, {23'd0, 1'b1, 5'd6, 3'd0});
    write32(TABLE_ADDR, 32'h1FF);
    write32(TABLE_DATA, 32'h1357_9BDF);
    check(table_half(9'h1FF) == 64'h1357_9BDF, "last table word not written");
    expect32(TABLE_ADDR, 32'h100);

    // page swap
    $display("run: page swap");
    write32(PAGE, 32'd1);
    $display("LATENCY page write %0d fabric wait cycles", last_wait);
    check(active_page == 1'b1, "page swap not done at OKAY");
    expect32(PAGE, 32'd1);
    expect32(STATUS, 32'h0000_000B);
    write32(PAGE, 32'd0);
    check(active_page == 1'b0, "page swap back not done");
    write32(PAGE, 32'd1);

    // counters
    $display("run: counters");
    traffic = 1'b0;
    #(20 * CORE_PERIOD);
    read32(HIT_COUNT, value);
    $display("LATENCY counter read %0d fabric wait cycles", last_wait);
    check(value == expected_hits, $sformatf("hit count %0d, expected %0d", value, expected_hits));
    check(value > 100, "too few hits counted");
    read32(TRIGGER_COUNT, value);
    check(value == expected_triggers, $sformatf("trigger count %0d, expected %0d", value, expected_triggers));
    read32(PASS_COUNT, value);
    check(value == expected_passes, $sformatf("pass count %0d, expected %0d", value, expected_passes));
    write32(HIT_COUNT, 32'h0);
    check(last_wait == 0, "write to a counter was stalled");

    // core reset in every cycle of an apply
    $display("run: core reset during apply");
    traffic = 1'b1;
    okays = 0;
    failures = 0;
    for (int offset = 0; offset < 48; offset++) begin
      write32(MAJORITY, 32'(2 + offset % 15));
      write32(GAP, 32'(offset * 7));
      write32(MERGE, {16'd0, 8'(offset * 2 + 1), 4'd0, 4'(offset)});
      access_with_core_reset(1'b1, APPLY, 32'd0, offset * CORE_PERIOD + 0.9, 1'b0, error);
      if (error) begin
        failures++;
      end else begin
        okays++;
      end
      check(core_configuration() == fabric_configuration(), $sformatf("after core reset at %0d the core does not hold the registers", offset));
      check(active_page == 1'b1, "core lost the page over its reset");
      check(expected_hits < 1000, "counters not cleared by the core reset");
    end
    $display("core reset during apply: %0d OKAY, %0d ERROR", okays, failures);
    check(okays > 0 && failures > 0, "core reset sweep missed one of the outcomes");

    // core reset in every cycle of a table write and of a counter read
    $display("run: core reset during table write and counter read");
    for (int offset = 0; offset < 80; offset++) begin
      address9 = {1'b0, 5'(offset % 32), 3'(offset % 8)};
      write32(TABLE_ADDR, {23'd0, address9});
      old_half = table_half(address9);
      data_word = $urandom();
      new_half = {32'd0, data_word};
      access_with_core_reset(1'b1, TABLE_DATA, data_word, offset * CORE_PERIOD / 2.0 + 2.1, 1'b0, error);
      check(table_half(address9) == new_half || (error && table_half(address9) == old_half),
            $sformatf("table word after core reset at %0d is neither old nor new, or OKAY without write", offset));
      expect32(TABLE_ADDR, {23'd0, error ? address9 : {address9[8], address9[7:0] + 8'd1}});
      access_with_core_reset(1'b0, HIT_COUNT, 32'd0, offset * CORE_PERIOD / 2.0 + 4.5, 1'b0, error);
      access_with_core_reset(1'b1, PAGE, 32'(offset & 1), offset * CORE_PERIOD / 2.0 + 1.3, 1'b0, error);
    end

    // Core reset timed from the moment the core sees the request, in half-cycle steps, with a
    // table that is always ready, so that one step puts the SRAM write slot exactly into the
    // quiesce cycle.
    table_always_ready = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      address9 = {1'b1, 5'(offset), 3'(offset % 8)};
      write32(TABLE_ADDR, {23'd0, address9});
      old_half = table_half(address9);
      data_word = $urandom();
      new_half = {32'd0, data_word};
      access_with_core_reset(1'b1, TABLE_DATA, data_word, offset * CORE_PERIOD / 2.0 + 0.5, 1'b1, error);
      check(table_half(address9) == new_half || (error && table_half(address9) == old_half),
            $sformatf("table word after timed core reset at %0d is neither old nor new, or OKAY without write", offset));
    end
    table_always_ready = 1'b0;
    $display("table writes cut by quiesce: %0d", writes_cut);
    check(writes_cut > 0, "no core reset met a table write in its quiesce cycle");
    write32(PAGE, 32'd1);
    check(core_configuration() == fabric_configuration(), "core does not hold the registers after the sweep");

    // fabric reset in every cycle of a table write
    $display("run: fabric reset during table write");
    okays = 0;
    failures = 0;
    for (int offset = 0; offset < 48; offset++) begin
      write32(MAJORITY, 32'(2 + offset % 15));
      write32(APPLY, 32'd0);
      kept = core_configuration();
      address9 = {1'b0, 5'(offset % 32), 3'((offset + 3) % 8)};
      write32(TABLE_ADDR, {23'd0, address9});
      old_half = table_half(address9);
      data_word = $urandom();
      new_half = {32'd0, data_word};
      fork
        begin
          ahb_transfer(1'b1, TABLE_DATA, data_word, 3'b010, value, error, aborted);
        end
        begin
          #(offset * CORE_PERIOD + 1.7);
          pulse_fabric_reset(8);
        end
      join
      if (aborted) begin
        failures++;
      end else begin
        okays++;
      end
      settle();
      check(table_half(address9) == new_half || table_half(address9) == old_half,
            $sformatf("table word after fabric reset at %0d is neither old nor new", offset));
      check(aborted || table_half(address9) == new_half, "OKAY for a table write that was not done");
      check(core_configuration() == kept, "core shadows changed by a fabric reset");
      check(fabric_configuration() == DEFAULT_CONFIGURATION, "fabric registers not at defaults after its reset");
      expect32(PAGE, 32'd1);
      write32(TABLE_ADDR, 32'h0C0);
      write32(TABLE_DATA, 32'(offset));
      check(table_half(9'h0C0) == 64'(offset), "table write after a fabric reset not done");
    end
    $display("fabric reset during table write: %0d done before the reset, %0d cut", okays, failures);

    // fabric reset in every cycle of an apply and a page write
    $display("run: fabric reset during apply and page write");
    for (int offset = 0; offset < 40; offset++) begin
      write32(VELOCITY, 32'(offset));
      write32(GAP, 32'(1000 + offset));
      wanted = fabric_configuration();
      kept = core_configuration();
      fork
        begin
          ahb_transfer(1'b1, APPLY, 32'd0, 3'b010, value, error, aborted);
        end
        begin
          #(offset * CORE_PERIOD + 3.3);
          pulse_fabric_reset(8);
        end
      join
      settle();
      check(core_configuration() == wanted || (aborted && core_configuration() == kept),
            $sformatf("apply cut by a fabric reset at %0d left a mixed configuration (%016h, wanted %016h, kept %016h, aborted %0d)",
                      offset, core_configuration(), wanted, kept, aborted));
      fork
        begin
          ahb_transfer(1'b1, PAGE, 32'(~offset & 1), 3'b010, value, error, aborted);
        end
        begin
          #(offset * CORE_PERIOD + 5.1);
          pulse_fabric_reset(8);
        end
      join
      settle();
    end

    // fabric reset in every core cycle of an apply and a few after it
    $display("run: fabric reset against a taken apply");
    write32(APPLY, 32'd0);
    apply_cycles = longint'($ceil((last_wait + 1) * FABRIC_PERIOD / CORE_PERIOD));
    cut_in_drain = 0;
    never_taken = 0;
    okays = 0;
    for (int offset = 0; offset <= apply_cycles + 4; offset++) begin
      // Every new field differs from the kept one and from its default, so that a partial load
      // or a load from the registers just reset is seen.
      kept = core_configuration();
      wanted = {5'(fresh_value(2 + offset % 15, kept[62:58], 3, 2, 16)),
                10'(fresh_value((offset * 37 + 1) % 1024, kept[57:48], 160, 0, 1023)),
                16'(fresh_value((offset * 1031 + 5) % 65536, kept[47:32], 20, 0, 65535)),
                20'(fresh_value((offset * 40503 + 7) % 1048576, kept[31:12], 1000, 0, 1048575)),
                4'(fresh_value(offset % 16, kept[11:8], 15, 0, 15)),
                8'(fresh_value((offset * 29 + 3) % 256, kept[7:0], 64, 0, 255))};
      write32(MAJORITY, 32'(wanted[62:58]));
      write32(VELOCITY, 32'(wanted[57:48]));
      write32(GAP, 32'(wanted[47:32]));
      write32(WINDOW, 32'(wanted[31:12]));
      write32(MERGE, {16'd0, wanted[7:0], 4'd0, wanted[11:8]});
      check(fabric_configuration() == wanted, "new configuration not written before the apply");

      // apply, reset counted from the end of its address phase
      hold_cycles = 0;
      count_before = clears_seen;
      held_at_reset = 1'b0;
      fork
        begin
          ahb_transfer(1'b1, APPLY, 32'd0, 3'b010, value, error, aborted);
        end
        begin
          @(posedge fabric_clk iff (ahb_hsel && ahb_htrans[1] && ahb_hready));
          #(offset * CORE_PERIOD + 2.9);
          held_at_reset = merge_hold;
          pulse_fabric_reset(8);
        end
      join
      settle();

      // outcome
      taken = hold_cycles > 0;
      clears = clears_seen - count_before;
      if (held_at_reset) begin
        cut_in_drain++;
      end
      if (!taken) begin
        never_taken++;
      end
      if (!aborted) begin
        okays++;
      end
      if (core_configuration() != wanted && core_configuration() != kept) begin
        check(1'b0, $sformatf("fabric reset at apply cycle %0d left a mix of old and new fields (%016h, new %016h, old %016h)",
                              offset, core_configuration(), wanted, kept));
      end else if (taken) begin
        check(core_configuration() == wanted,
              $sformatf("fabric reset at apply cycle %0d dropped an apply the core had taken (merge held %0d cycles, old set kept)",
                        offset, hold_cycles));
        check(clears == 1, $sformatf("apply taken before a fabric reset at cycle %0d gave %0d window clears, expected 1", offset, clears));
        check(hold_cycles == 17, $sformatf("apply taken before a fabric reset at cycle %0d held the merge %0d cycles, expected 17",
                                           offset, hold_cycles));
      end else begin
        check(core_configuration() == kept,
              $sformatf("fabric reset at apply cycle %0d: the core loaded an apply it never took", offset));
        check(clears == 0, $sformatf("fabric reset at apply cycle %0d: %0d window clears without an apply", offset, clears));
        check(aborted, $sformatf("OKAY at apply cycle %0d for an apply the core never took", offset));
      end
      check(fabric_configuration() == DEFAULT_CONFIGURATION, "fabric registers not at defaults after its reset");
    end
    $display("fabric reset against a taken apply: %0d of %0d cut in the drain, %0d before the core took the command, %0d after OKAY",
             cut_in_drain, apply_cycles + 5, never_taken, okays);
    check(cut_in_drain > 0 && never_taken > 0, "apply sweep missed the drain or the cycles before it");

    // fabric reset while the core waits for its copy
    $display("run: fabric reset during the copy");
    for (int offset = 0; offset < 24; offset++) begin
      write32(MAJORITY, 32'd12);
      write32(APPLY, 32'd0);
      kept = fabric_configuration();
      fork
        pulse_core_reset(32);
        begin
          #((36 + offset) * CORE_PERIOD + 1.1);
          pulse_fabric_reset(8);
        end
      join
      settle();
      check(core_configuration() == DEFAULT_CONFIGURATION || core_configuration() == kept,
            $sformatf("fabric reset at %0d during the copy left a mixed configuration", offset));
      check(fabric_configuration() == DEFAULT_CONFIGURATION, "fabric registers not at defaults");
    end
    write32(PAGE, 32'd1);

    // first access after a fabric reset
    $display("run: write in the first cycle after fabric reset");
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge fabric_clk);
      #1;
      fabric_rst_n = 1'b0;
      #(8 * FABRIC_PERIOD + phase * 4.7);
      fabric_rst_n = 1'b1;
      ahb_transfer(1'b1, MAJORITY, 32'(7 + phase), 3'b010, value, error, aborted);
      check(!error && !aborted, "first write after fabric reset failed");
      expect32(MAJORITY, 32'(7 + phase));
      settle();
    end

    // page relearning after a fabric reset alone
    $display("run: page relearning");
    write32(PAGE, 32'd1);
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b0;
    #(8 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    read32(PAGE, value);
    $display("LATENCY page read after fabric reset %0d fabric wait cycles", last_wait);
    check(value == 32'd1, "page not learned back from the core");
    check(last_wait > 0, "first page read after fabric reset not stalled");
    expect32(STATUS, 32'h0000_000B);
    write32(PAGE, 32'd0);
    write32(PAGE, 32'd1);
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b0;
    #(8 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    write32(TABLE_ADDR, 32'h155);
    write32(TABLE_DATA, 32'hCAFE_0001);
    check(table_half(9'h155) == 64'hCAFE_0001, "table write after fabric reset lost");
    expect32(STATUS, 32'h0000_000B);
    pulse_core_reset(32);
    settle();
    check(active_page == 1'b1, "core reset after the relearning moved the core to another page");

    // both resets: defaults
    $display("run: both resets");
    write32(MAJORITY, 32'd12);
    write32(APPLY, 32'd0);
    fork
      pulse_core_reset(40);
      pulse_fabric_reset(14);
    join
    settle();
    check(core_configuration() == DEFAULT_CONFIGURATION, "core not at defaults after both resets");
    check(active_page == 1'b0, "page not at default after both resets");
    expect32(STATUS, 32'h0000_0003);

    // core leaves reset while the fabric is still in reset
    write32(MAJORITY, 32'd12);
    write32(APPLY, 32'd0);
    fabric_rst_n = 1'b0;
    pulse_core_reset(32);
    #(20 * CORE_PERIOD);
    check(core_ready, "core waits for a fabric in reset");
    check(core_configuration() == DEFAULT_CONFIGURATION, "core took no defaults with the fabric in reset");
    fabric_rst_n = 1'b1;
    settle();
    expect32(MAJORITY, 32'd3);

    // clock gate
    $display("run: clock gate");
    @(negedge core_clk);
    gated_edges = 0;
    #(10 * CORE_PERIOD);
    check(gated_edges == 0, "gated clock runs while disabled");
    gate_enable = 1'b1;
    #(10 * CORE_PERIOD);
    check(gated_edges >= 9, "gated clock stopped while enabled");
    gate_enable = 1'b0;
    #(2 * CORE_PERIOD);
    gated_edges = 0;
    gate_scan = 1'b1;
    #(10 * CORE_PERIOD);
    check(gated_edges >= 9, "gated clock stopped with scan_en");
    gate_scan = 1'b0;

    // test mode: reset pins straight to the reset nets
    $display("run: test mode");
    traffic = 1'b0;
    test_mode = 1'b1;
    #1;
    check(core_reset_n == 1'b1 && fabric_reset_n == 1'b1, "reset nets low in test mode");
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #1;
    check(core_reset_n == 1'b0 && fabric_reset_n == 1'b0, "reset pins not passed in test mode");
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #1;
    check(core_reset_n == 1'b1 && fabric_reset_n == 1'b1, "reset release not passed in test mode");
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(40 * CORE_PERIOD);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    settle();

    $display("table writes done: %0d, applies seen: %0d", table_writes, applies_seen);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
