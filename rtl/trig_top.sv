// Causal cluster trigger, top level. Four input streams are buffered and merged into one
// time-ordered stream of one hit per cycle. Each issued hit is looked up in the distance table
// and handed to the hub, which broadcasts it to the four window tiles and decides on it; the
// records leave through a credit-controlled queue and a register slice at the east pins. The
// register file runs on the fabric clock and reaches the core through two handshakes.
module trig_top
  import trig_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        fabric_clk,
  input  logic                        fabric_rst_n,

  // input streams (west)
  input  logic                        hit0_valid,
  output logic                        hit0_ready,
  input  logic [63:0]                 hit0_data,
  input  logic                        hit1_valid,
  output logic                        hit1_ready,
  input  logic [63:0]                 hit1_data,
  input  logic                        hit2_valid,
  output logic                        hit2_ready,
  input  logic [63:0]                 hit2_data,
  input  logic                        hit3_valid,
  output logic                        hit3_ready,
  input  logic [63:0]                 hit3_data,

  // trigger records (east)
  output logic                        trig_valid,
  input  logic                        trig_ready,
  output logic [63:0]                 trig_data,

  // AHB-Lite (north)
  input  logic                        ahb_hsel,
  input  logic                        ahb_hwrite,
  input  logic                        ahb_hready,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic [2:0]                  ahb_hsize,
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  input  logic [31:0]                 ahb_hwdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata,

  // test (south)
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic core_quiesce;
  logic fabric_reset_n;

  trig_reset_sync #(
    .SYNCHRONOUS_ASSERT(1'b1)
  ) u_core_reset (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n),
    .quiesce(core_quiesce)
  );

  trig_reset_sync #(
    .SYNCHRONOUS_ASSERT(1'b0)
  ) u_fabric_reset (
    .clk(fabric_clk),
    .reset_in_n(fabric_rst_n),
    .test_mode(test_mode),
    .reset_out_n(fabric_reset_n),
    .quiesce()
  );

  // register file and crossings
  logic                     core_ready;
  logic                     fabric_ready;
  logic                     command_start;
  logic                     command_abort;
  logic [COMMAND_WIDTH-1:0] command_request;
  logic                     command_idle;
  logic                     command_done;
  logic [31:0]              command_answer;
  logic                     command_valid;
  logic [COMMAND_WIDTH-1:0] command_data;
  logic                     command_served;
  logic [31:0]              command_response;
  logic                     copy_valid;
  logic                     copy_served;
  logic [COPY_WIDTH-1:0]    copy_response;
  logic                     copy_start;
  logic                     copy_abort;
  logic                     copy_idle;
  logic                     copy_done;
  logic [COPY_WIDTH-1:0]    copy_answer;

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

  trig_handshake #(
    .REQUEST_WIDTH(COMMAND_WIDTH),
    .RESPONSE_WIDTH(32)
  ) u_command (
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

  trig_handshake #(
    .REQUEST_WIDTH(0),
    .RESPONSE_WIDTH(COPY_WIDTH)
  ) u_copy (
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
    .serve_data(),
    .serve_done(copy_served),
    .serve_response(copy_response)
  );

  // core control
  logic                             merge_hold;
  logic                             window_clear;
  logic [MAJORITY_WIDTH-1:0]        majority;
  logic [VELOCITY_WIDTH-1:0]        velocity;
  logic [GAP_WIDTH-1:0]             gap;
  logic [WINDOW_WIDTH-1:0]          window_length;
  logic [NUM_STREAMS-1:0]           stream_enable;
  logic [WAIT_LIMIT_WIDTH-1:0]      wait_limit;
  logic                             active_page;
  logic                             table_write_valid;
  logic                             table_write_ready;
  logic [TABLE_ADDRESS_WIDTH-1:0]   table_write_address;
  logic [TABLE_MACROS-1:0]          table_write_select;
  logic                             table_write_half;
  logic [TABLE_HALF_WIDTH-1:0]      table_write_data;
  logic                             issue_valid;
  logic                             pass_over;
  logic                             record_valid;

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
    .hit_issued(issue_valid),
    .trigger_pulse(record_valid),
    .pass_over_pulse(pass_over)
  );

  // feeders
  logic                                  accept_enable;
  logic [NUM_STREAMS-1:0]                head_valid;
  logic [NUM_STREAMS-1:0][KEY_WIDTH-1:0] head_data;
  logic [NUM_STREAMS-1:0]                pop;

  assign accept_enable = core_ready & ~core_quiesce;

  trig_feeder u_feeder0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .hit_valid(hit0_valid),
    .hit_ready(hit0_ready),
    .hit_data(hit0_data),
    .head_valid(head_valid[0]),
    .head_data(head_data[0]),
    .pop(pop[0])
  );

  trig_feeder u_feeder1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .hit_valid(hit1_valid),
    .hit_ready(hit1_ready),
    .hit_data(hit1_data),
    .head_valid(head_valid[1]),
    .head_data(head_data[1]),
    .pop(pop[1])
  );

  trig_feeder u_feeder2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .hit_valid(hit2_valid),
    .hit_ready(hit2_ready),
    .hit_data(hit2_data),
    .head_valid(head_valid[2]),
    .head_data(head_data[2]),
    .pop(pop[2])
  );

  trig_feeder u_feeder3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .hit_valid(hit3_valid),
    .hit_ready(hit3_ready),
    .hit_data(hit3_data),
    .head_valid(head_valid[3]),
    .head_data(head_data[3]),
    .pop(pop[3])
  );

  // merge (stage 0)
  logic                    credit_ok;
  logic                    merge_stop;
  logic [TIME_WIDTH-1:0]   issue_time;
  logic [STRING_WIDTH-1:0] issue_string;
  logic [FLOOR_WIDTH-1:0]  issue_floor;

  // A table write offered in this cycle takes the SRAM port in the next one.
  assign merge_stop = merge_hold | table_write_valid | ~credit_ok;

  trig_merge u_merge (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .stream_enable(stream_enable),
    .wait_limit(wait_limit),
    .hold(merge_stop),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .issue_valid(issue_valid),
    .issue_time(issue_time),
    .issue_string(issue_string),
    .issue_floor(issue_floor),
    .pass_over(pass_over)
  );

  // distance table (stages 1 and 2)
  logic                    row_valid;
  logic [TIME_WIDTH-1:0]   row_time;
  logic [STRING_WIDTH-1:0] row_string;
  logic [FLOOR_WIDTH-1:0]  row_floor;
  logic [ROW_WIDTH-1:0]    row;

  trig_table u_table (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_quiesce(core_quiesce),
    .scan_en(scan_en),
    .active_page(active_page),
    .lookup_valid(issue_valid),
    .lookup_time(issue_time),
    .lookup_string(issue_string),
    .lookup_floor(issue_floor),
    .write_valid(table_write_valid),
    .write_ready(table_write_ready),
    .write_address(table_write_address),
    .write_select(table_write_select),
    .write_half(table_write_half),
    .write_data(table_write_data),
    .row_valid(row_valid),
    .row_time(row_time),
    .row_string(row_string),
    .row_floor(row_floor),
    .row(row)
  );

  // hub (stages 3 to 9)
  logic                                broadcast_valid;
  logic [TIME_WIDTH-1:0]               broadcast_time;
  logic [STRING_WIDTH-1:0]             broadcast_string;
  logic [FLOOR_DELAY_WIDTH-1:0]        broadcast_floor_delay;
  logic [ROW_WIDTH-1:0]                broadcast_row;
  logic [1:0]                          broadcast_write_tile;
  logic [ENTRY_INDEX_WIDTH-1:0]        broadcast_write_entry;
  logic                                broadcast_window_clear;
  logic [GAP_WIDTH-1:0]                broadcast_gap;
  logic [WINDOW_WIDTH-1:0]             broadcast_window_length;
  logic                                broadcast_trigger;
  logic [NUM_TILES*COUNT_WIDTH-1:0]    tile_count_a;
  logic [NUM_TILES*COUNT_WIDTH-1:0]    tile_count_b;
  logic [HIT_WIDTH-1:0]                record_data;

  trig_hub u_hub (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .issue_valid(row_valid),
    .issue_time(row_time),
    .issue_string(row_string),
    .issue_floor(row_floor),
    .issue_row(row),
    .window_clear(window_clear),
    .majority(majority),
    .velocity(velocity),
    .gap(gap),
    .window_length(window_length),
    .broadcast_valid(broadcast_valid),
    .broadcast_time(broadcast_time),
    .broadcast_string(broadcast_string),
    .broadcast_floor_delay(broadcast_floor_delay),
    .broadcast_row(broadcast_row),
    .broadcast_write_tile(broadcast_write_tile),
    .broadcast_write_entry(broadcast_write_entry),
    .broadcast_window_clear(broadcast_window_clear),
    .broadcast_gap(broadcast_gap),
    .broadcast_window_length(broadcast_window_length),
    .broadcast_trigger(broadcast_trigger),
    .tile_count_a(tile_count_a),
    .tile_count_b(tile_count_b),
    .record_valid(record_valid),
    .record_data(record_data),
    .busy()
  );

  // window tiles
  trig_tile u_tile0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .tile_index(2'd0),
    .hit_valid(broadcast_valid),
    .hit_time(broadcast_time),
    .hit_string(broadcast_string),
    .hit_floor_delay(broadcast_floor_delay),
    .hit_row(broadcast_row),
    .write_tile(broadcast_write_tile),
    .write_entry(broadcast_write_entry),
    .window_clear(broadcast_window_clear),
    .gap(broadcast_gap),
    .window_length(broadcast_window_length),
    .trigger(broadcast_trigger),
    .count_a(tile_count_a[0*COUNT_WIDTH +: COUNT_WIDTH]),
    .count_b(tile_count_b[0*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out()
  );

  trig_tile u_tile1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .tile_index(2'd1),
    .hit_valid(broadcast_valid),
    .hit_time(broadcast_time),
    .hit_string(broadcast_string),
    .hit_floor_delay(broadcast_floor_delay),
    .hit_row(broadcast_row),
    .write_tile(broadcast_write_tile),
    .write_entry(broadcast_write_entry),
    .window_clear(broadcast_window_clear),
    .gap(broadcast_gap),
    .window_length(broadcast_window_length),
    .trigger(broadcast_trigger),
    .count_a(tile_count_a[1*COUNT_WIDTH +: COUNT_WIDTH]),
    .count_b(tile_count_b[1*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out()
  );

  trig_tile u_tile2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .tile_index(2'd2),
    .hit_valid(broadcast_valid),
    .hit_time(broadcast_time),
    .hit_string(broadcast_string),
    .hit_floor_delay(broadcast_floor_delay),
    .hit_row(broadcast_row),
    .write_tile(broadcast_write_tile),
    .write_entry(broadcast_write_entry),
    .window_clear(broadcast_window_clear),
    .gap(broadcast_gap),
    .window_length(broadcast_window_length),
    .trigger(broadcast_trigger),
    .count_a(tile_count_a[2*COUNT_WIDTH +: COUNT_WIDTH]),
    .count_b(tile_count_b[2*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out()
  );

  trig_tile u_tile3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .tile_index(2'd3),
    .hit_valid(broadcast_valid),
    .hit_time(broadcast_time),
    .hit_string(broadcast_string),
    .hit_floor_delay(broadcast_floor_delay),
    .hit_row(broadcast_row),
    .write_tile(broadcast_write_tile),
    .write_entry(broadcast_write_entry),
    .window_clear(broadcast_window_clear),
    .gap(broadcast_gap),
    .window_length(broadcast_window_length),
    .trigger(broadcast_trigger),
    .count_a(tile_count_a[3*COUNT_WIDTH +: COUNT_WIDTH]),
    .count_b(tile_count_b[3*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out()
  );

  // record queue (stage 10) and east slice (stage 11)
  logic                 queue_valid;
  logic                 queue_ready;
  logic [HIT_WIDTH-1:0] queue_data;

  trig_queue u_queue (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .issued(issue_valid),
    .row_valid(row_valid),
    .credit_ok(credit_ok),
    .record_valid(record_valid),
    .record_data(record_data),
    .out_valid(queue_valid),
    .out_data(queue_data),
    .out_ready(queue_ready)
  );

  // A slice in the spine registers the queue's read select ahead of the long run to the east pins.
  logic                 spine_valid;
  logic                 spine_ready;
  logic [HIT_WIDTH-1:0] spine_data;

  trig_slice u_spine_slice (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_quiesce(1'b0),
    .in_valid(queue_valid),
    .in_ready(queue_ready),
    .in_data(queue_data),
    .out_valid(spine_valid),
    .out_ready(spine_ready),
    .out_data(spine_data)
  );

  trig_slice u_slice (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_quiesce(core_quiesce),
    .in_valid(spine_valid),
    .in_ready(spine_ready),
    .in_data(spine_data),
    .out_valid(trig_valid),
    .out_ready(trig_ready),
    .out_data(trig_data)
  );

endmodule
