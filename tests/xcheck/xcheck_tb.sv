// Control outputs of trig_top stay known in every cycle after both resets, from an unknown start
`timescale 1ns/1ps

module xcheck_tb;

  import trig_pkg::*;

  localparam real CORE_PERIOD = 6.206;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int CHECKED_CYCLES = 200;
  localparam int REPORTED_ERRORS = 10;

  // registers read after release
  localparam logic [11:0] READ_OFFSETS [12] = '{
    12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C,
    12'h020, 12'h030, 12'h038, 12'h040, 12'h044, 12'h048
  };

  // clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #4.1;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // pins, all inputs at 0
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [3:0] hit_ready;
  logic trig_valid;
  logic [63:0] trig_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic fabric_released = 1'b0;

  // The single slave's HREADYOUT is the bus HREADY, held low while the fabric is in reset.
  wire ahb_hready = fabric_released & ahb_hreadyout;

  trig_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .hit0_valid(1'b0), .hit0_ready(hit_ready[0]), .hit0_data(64'd0),
    .hit1_valid(1'b0), .hit1_ready(hit_ready[1]), .hit1_data(64'd0),
    .hit2_valid(1'b0), .hit2_ready(hit_ready[2]), .hit2_data(64'd0),
    .hit3_valid(1'b0), .hit3_ready(hit_ready[3]), .hit3_data(64'd0),
    .trig_valid(trig_valid),
    .trig_ready(1'b0),
    .trig_data(trig_data),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(1'b0),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // reset lengths, the specified minimum unless a plusarg shortens them
  int core_reset_cycles = 32;
  int fabric_reset_cycles = 8;
  logic core_released = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    $display("xcheck: core reset %0d core cycles, fabric reset %0d fabric cycles",
             core_reset_cycles, fabric_reset_cycles);
  end

  initial begin
    #1;
    repeat (core_reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #1;
    repeat (fabric_reset_cycles) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_released = 1'b1;
  end

  // checks, sampled at each rising edge from the release on
  int errors = 0;
  int core_checked = 0;
  int fabric_checked = 0;
  int data_checked = 0;
  int reads_checked = 0;

  function automatic void unknown(input string name, input string domain, input int cycle);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("xcheck: %s is unknown in %s cycle %0d after release (%0t)", name, domain, cycle, $time);
  endfunction

  always @(posedge core_clk) begin
    if (core_released && core_checked < CHECKED_CYCLES) begin
      for (int stream = 0; stream < 4; stream++)
        if ($isunknown(hit_ready[stream]))
          unknown($sformatf("hit%0d_ready", stream), "core", core_checked);
      if ($isunknown(trig_valid))
        unknown("trig_valid", "core", core_checked);
      if (trig_valid === 1'b1) begin
        data_checked++;
        if ($isunknown(trig_data))
          unknown("trig_data", "core", core_checked);
      end
      core_checked++;
    end
  end

  logic read_data_phase = 1'b0;

  always @(posedge fabric_clk) begin
    if (fabric_released && fabric_checked < CHECKED_CYCLES) begin
      if ($isunknown(ahb_hreadyout))
        unknown("ahb_hreadyout", "fabric", fabric_checked);
      if ($isunknown(ahb_hresp))
        unknown("ahb_hresp", "fabric", fabric_checked);
      if (read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        reads_checked++;
        if ($isunknown(ahb_hrdata))
          unknown("ahb_hrdata", "fabric", fabric_checked);
      end
      fabric_checked++;
    end
    if (ahb_hready === 1'b1)
      read_data_phase <= ahb_hsel && ahb_htrans[1];
  end

  // register reads after release, one transfer at a time
  initial begin
    wait (fabric_released);
    forever begin
      foreach (READ_OFFSETS[index]) begin
        @(posedge fabric_clk);
        #1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = READ_OFFSETS[index];
        ahb_hsize = 3'd2;
        do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = '0;
        ahb_hsize = '0;
        do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
      end
    end
  end

  // end of run
  initial begin
    wait (core_checked == CHECKED_CYCLES && fabric_checked == CHECKED_CYCLES);
    $display("xcheck: %0d core and %0d fabric cycles checked, %0d records and %0d read data phases qualified",
             core_checked, fabric_checked, data_checked, reads_checked);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $fatal(1, "XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "xcheck: watchdog, the run did not reach %0d cycles in each domain", CHECKED_CYCLES);
  end

endmodule
