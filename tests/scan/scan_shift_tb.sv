// Scan shift of every chain of a routed level after each reset, in test mode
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
  task automatic pulse_reset(input bit core, input bit fabric);
    int cycles = core ? CORE_RESET_CYCLES : FABRIC_RESET_CYCLES;

    @(negedge core_clk);
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  initial begin
    errors = 0;
    #1;
    $display("scan: %0d chains, longest %0d flops, pattern of %0d bits", CHAINS, longest, pattern_length);

    pulse_reset(1'b1, 1'b0);
    shift_after("core");
    if (HAS_FABRIC) begin
      pulse_reset(1'b0, 1'b1);
      shift_after("fabric");
    end
    pulse_reset(1'b1, HAS_FABRIC);
    shift_after(HAS_FABRIC ? "core and fabric" : "second core");

    if (errors == 0)
      $display("SCAN PASS");
    else
      $fatal(1, "SCAN FAIL: %0d chain shifts differ", errors);
    $finish;
  end

endmodule
