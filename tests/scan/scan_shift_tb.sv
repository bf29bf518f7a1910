// Scan shift of every chain of a routed level after each reset, in test mode, with the top's SRAMs idle
`timescale 1ns/1ps

module scan_shift_tb;

  // level: chain count and whether it has the fabric domain
`ifdef SCAN_TOP
  localparam int CHAINS = 24;
  localparam bit HAS_FABRIC = 1'b1;
`else
  localparam int CHAINS = 4;
  localparam bit HAS_FABRIC = 1'b0;
`endif

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int PATTERN_MARGIN = 32;
  localparam int REPORTED_MISMATCHES = 4;

  // clocks, both at the shift period and in phase
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2.0) fabric_clk = ~fabric_clk;

  // test pins
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // design, every functional input held at 0
`ifdef SCAN_TOP
  trig_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .hit0_valid(1'b0), .hit0_data(64'd0), .hit0_ready(),
    .hit1_valid(1'b0), .hit1_data(64'd0), .hit1_ready(),
    .hit2_valid(1'b0), .hit2_data(64'd0), .hit2_ready(),
    .hit3_valid(1'b0), .hit3_data(64'd0), .hit3_ready(),
    .trig_valid(),
    .trig_ready(1'b0),
    .trig_data(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b0),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  trig_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hit_valid(1'b0),
    .trigger(1'b0),
    .window_clear(1'b0),
    .gap(16'd0),
    .hit_floor_delay(15'd0),
    .hit_row(256'd0),
    .hit_string(5'd0),
    .hit_time(48'd0),
    .tile_index(2'd0),
    .window_length(20'd0),
    .write_entry(5'd0),
    .write_tile(2'd0),
    .count_a(),
    .count_b(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // expected chain lengths
  int chain_length [CHAINS];
  int longest;
  int pattern_length;
  int errors;

  initial begin
    int listed;

    if (!$value$plusargs("chains=%d", listed))
      $fatal(1, "scan: no +chains given");
    if (listed != CHAINS)
      $fatal(1, "scan: +chains=%0d, but the design has %0d chains", listed, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "scan: no +chain_length_%0d given", chain);
      if (chain_length[chain] < 1)
        $fatal(1, "scan: chain %0d has length %0d", chain, chain_length[chain]);
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    pattern_length = longest + PATTERN_MARGIN;
  end

`ifdef SCAN_TOP
  // SRAMs: the four table macros, then the eight FIFO macros
  localparam int MACROS = 12;
  localparam int TABLE_MACROS = 4;
  localparam int PORT_PINS = 7;
  localparam int MACRO_PINS = 2 * PORT_PINS;
  localparam int REPORTED_PINS = 8;
  localparam int REPORTED_WORDS = 4;

  string macro_name [MACROS] = '{
    "u_table.g_macro[0]", "u_table.g_macro[1]", "u_table.g_macro[2]", "u_table.g_macro[3]",
    "u_feeder0.u_sram_low", "u_feeder0.u_sram_high", "u_feeder1.u_sram_low", "u_feeder1.u_sram_high",
    "u_feeder2.u_sram_low", "u_feeder2.u_sram_high", "u_feeder3.u_sram_low", "u_feeder3.u_sram_high"
  };
  string pin_name [MACRO_PINS] = '{
    "A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
    "B_MEN", "B_WEN", "B_REN", "B_BIST_EN", "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN"
  };

  function automatic int macro_words(int macro);
    return macro < TABLE_MACROS ? 64 : 256;
  endfunction

  function automatic int macro_pins(int macro);
    return macro < TABLE_MACROS ? PORT_PINS : MACRO_PINS;
  endfunction

  // enable and write-enable pins of every macro, in the order of pin_name
`define PORT_A_ENABLES(macro) macro.A_MEN, macro.A_WEN, macro.A_REN, \
    macro.A_BIST_EN, macro.A_BIST_MEN, macro.A_BIST_WEN, macro.A_BIST_REN
`define PORT_B_ENABLES(macro) macro.B_MEN, macro.B_WEN, macro.B_REN, \
    macro.B_BIST_EN, macro.B_BIST_MEN, macro.B_BIST_WEN, macro.B_BIST_REN
`define ENABLES_1P(macro) {`PORT_A_ENABLES(macro), {PORT_PINS{1'b0}}}
`define ENABLES_2P(macro) {`PORT_A_ENABLES(macro), `PORT_B_ENABLES(macro)}

  wire [0:MACRO_PINS-1] macro_enables [MACROS];

  assign macro_enables[0] = `ENABLES_1P(dut.\u_table.g_macro[0].u_sram.u_macro );
  assign macro_enables[1] = `ENABLES_1P(dut.\u_table.g_macro[1].u_sram.u_macro );
  assign macro_enables[2] = `ENABLES_1P(dut.\u_table.g_macro[2].u_sram.u_macro );
  assign macro_enables[3] = `ENABLES_1P(dut.\u_table.g_macro[3].u_sram.u_macro );
  assign macro_enables[4] = `ENABLES_2P(dut.\u_feeder0.u_sram_low.u_macro );
  assign macro_enables[5] = `ENABLES_2P(dut.\u_feeder0.u_sram_high.u_macro );
  assign macro_enables[6] = `ENABLES_2P(dut.\u_feeder1.u_sram_low.u_macro );
  assign macro_enables[7] = `ENABLES_2P(dut.\u_feeder1.u_sram_high.u_macro );
  assign macro_enables[8] = `ENABLES_2P(dut.\u_feeder2.u_sram_low.u_macro );
  assign macro_enables[9] = `ENABLES_2P(dut.\u_feeder2.u_sram_high.u_macro );
  assign macro_enables[10] = `ENABLES_2P(dut.\u_feeder3.u_sram_low.u_macro );
  assign macro_enables[11] = `ENABLES_2P(dut.\u_feeder3.u_sram_high.u_macro );

  // memory arrays of the kit's behavioral models
  function automatic logic [63:0] sram_word(int macro, int address);
    case (macro)
      0: return dut.\u_table.g_macro[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.\u_table.g_macro[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.\u_table.g_macro[2].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return dut.\u_table.g_macro[3].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return 64'(dut.\u_feeder0.u_sram_low.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      5: return 64'(dut.\u_feeder0.u_sram_high.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      6: return 64'(dut.\u_feeder1.u_sram_low.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      7: return 64'(dut.\u_feeder1.u_sram_high.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      8: return 64'(dut.\u_feeder2.u_sram_low.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      9: return 64'(dut.\u_feeder2.u_sram_high.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      10: return 64'(dut.\u_feeder3.u_sram_low.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      11: return 64'(dut.\u_feeder3.u_sram_high.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      default: return 'x;
    endcase
  endfunction

  task automatic set_sram_word(int macro, int address, logic [63:0] value);
    case (macro)
      0: dut.\u_table.g_macro[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      1: dut.\u_table.g_macro[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      2: dut.\u_table.g_macro[2].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      3: dut.\u_table.g_macro[3].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      4: dut.\u_feeder0.u_sram_low.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
      5: dut.\u_feeder0.u_sram_high.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
      6: dut.\u_feeder1.u_sram_low.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
      7: dut.\u_feeder1.u_sram_high.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
      8: dut.\u_feeder2.u_sram_low.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
      9: dut.\u_feeder2.u_sram_high.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
      10: dut.\u_feeder3.u_sram_low.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
      11: dut.\u_feeder3.u_sram_high.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
      default: ;
    endcase
  endtask

  // loaded contents and what the watch found in the current phase
  logic [63:0] loaded [MACROS][256];
  bit watching;
  string phase_name;
  int phase_cycle;
  int shift_cycle;
  int active_cycles;
  int reported_pins;
  bit pin_reported [MACROS][MACRO_PINS];

  // Each macro and address gets its own random word, so that a write from any address to any
  // other shows.
  task automatic load_srams();
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < macro_words(macro); address++) begin
        loaded[macro][address] = {$urandom(), $urandom()};
        if (macro >= TABLE_MACROS) loaded[macro][address][63:32] = '0;
        set_sram_word(macro, address, loaded[macro][address]);
      end
  endtask

  function automatic int changed_words(string reset_name);
    int changed = 0;

    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < macro_words(macro); address++) begin
        logic [63:0] word = sram_word(macro, address);

        if (word !== loaded[macro][address]) begin
          changed++;
          if (changed <= REPORTED_WORDS)
            $display("scan: SRAM %s word %0d after the shift after the %s reset is %h, loaded %h",
                     macro_name[macro], address, reset_name, word, loaded[macro][address]);
        end
      end
    return changed;
  endfunction

  // Enables are sampled a quarter period after the falling edge, when the inputs driven there
  // have settled, so each sample holds what the macros take at the next rising edge.
  always @(negedge core_clk) begin
    #(SHIFT_PERIOD / 4.0);
    if (watching && scan_en === 1'b1) begin
      bit active;

      active = 1'b0;
      for (int macro = 0; macro < MACROS; macro++)
        for (int pin = 0; pin < macro_pins(macro); pin++)
          if (macro_enables[macro][pin] !== 1'b0) begin
            active = 1'b1;
            if (!pin_reported[macro][pin] && reported_pins < REPORTED_PINS) begin
              pin_reported[macro][pin] = 1'b1;
              reported_pins++;
              $display("scan: SRAM %s pin %s is %b in cycle %0d of the %s reset phase (%s)",
                       macro_name[macro], pin_name[pin], macro_enables[macro][pin], phase_cycle, phase_name,
                       shift_cycle < 0 ? "in reset" : $sformatf("shift cycle %0d", shift_cycle));
            end
          end
      if (active) active_cycles++;
      phase_cycle++;
    end
  end

  task automatic start_watch(string reset_name);
    phase_name = reset_name;
    phase_cycle = 0;
    shift_cycle = -1;
    active_cycles = 0;
    reported_pins = 0;
    for (int macro = 0; macro < MACROS; macro++)
      for (int pin = 0; pin < MACRO_PINS; pin++)
        pin_reported[macro][pin] = 1'b0;
    load_srams();
    watching = 1'b1;
  endtask

  // Waits out the rising edge that the last sample covered, so that its writes are compared
  // too and the next phase's samples start after it.
  task automatic end_watch(string reset_name);
    int changed;
    int total_words = 0;

    @(posedge core_clk);
    #(SHIFT_PERIOD / 4.0);
    changed = changed_words(reset_name);
    for (int macro = 0; macro < MACROS; macro++)
      total_words += macro_words(macro);
    if (active_cycles != 0) begin
      $error("scan: after the %s reset, an SRAM enable was high or unknown in %0d of %0d cycles with scan_en high",
             reset_name, active_cycles, phase_cycle);
      errors++;
    end
    if (changed != 0) begin
      $error("scan: after the %s reset, %0d of %0d SRAM words changed in the shift", reset_name, changed, total_words);
      errors++;
    end
    $display("scan: after the %s reset, SRAM enables were low in %0d of %0d cycles with scan_en high, %0d of %0d words changed",
             reset_name, phase_cycle - active_cycles, phase_cycle, changed, total_words);
  endtask
`endif

  // Shift a random pattern through every chain and compare each scan_out with its own input,
  // delayed by the chain's length. Inputs change and outputs are sampled on the falling edge.
  task automatic shift_after(input string reset_name);
    bit pattern [CHAINS][];
    int mismatches [CHAINS];
    int failed_chains = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_length];
      for (int bit_index = 0; bit_index < pattern_length; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1);
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + pattern_length; cycle++) begin
      @(negedge core_clk);
`ifdef SCAN_TOP
      shift_cycle = cycle;
`endif
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age = cycle - chain_length[chain];

        if (age >= 0 && age < pattern_length && scan_out[chain] !== pattern[chain][age]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED_MISMATCHES)
            $display("scan: chain %0d after the %s reset: scan_out is %b in cycle %0d, expected %b (bit %0d shifted in)",
                     chain, reset_name, scan_out[chain], cycle, pattern[chain][age], age);
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $error("scan: chain %0d (%0d flops) after the %s reset: %0d of %0d bits differ",
               chain, chain_length[chain], reset_name, mismatches[chain], pattern_length);
        failed_chains++;
      end
    end
    errors += failed_chains;
    $display("scan: after the %s reset, %0d of %0d chains returned their %0d-bit pattern",
             reset_name, CHAINS - failed_chains, CHAINS, pattern_length);
  endtask

  // resets, each released half a cycle away from the clock edge
  task automatic pulse_reset(input bit core, input bit fabric, input string reset_name);
    int cycles = core ? CORE_RESET_CYCLES : FABRIC_RESET_CYCLES;

    @(negedge core_clk);
`ifdef SCAN_TOP
    start_watch(reset_name);
`endif
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic phase(input bit core, input bit fabric, input string reset_name);
    pulse_reset(core, fabric, reset_name);
    shift_after(reset_name);
`ifdef SCAN_TOP
    end_watch(reset_name);
`endif
  endtask

  initial begin
    errors = 0;
    #1;
    $display("scan: %0d chains, longest %0d flops, pattern of %0d bits", CHAINS, longest, pattern_length);

    phase(1'b1, 1'b0, "core");
    if (HAS_FABRIC)
      phase(1'b0, 1'b1, "fabric");
    phase(1'b1, HAS_FABRIC, HAS_FABRIC ? "core and fabric" : "second core");

    if (errors == 0)
      $display("SCAN PASS");
    else
      $fatal(1, "SCAN FAIL: %0d failed checks", errors);
    $finish;
  end

endmodule
