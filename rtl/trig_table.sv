// Distance table: four 64x64 single-port SRAMs that together hold one 256-bit row per
// {page, string}. The issued hit's row is read at the end of cycle 0 and captured in the
// registers at the SRAM pins at stage 2, where it meets the hit fields. A table write takes
// the port for the one cycle after its accept edge; the merge is held while the write is
// offered, so that cycle never carries a lookup.
module trig_table
  import trig_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              core_quiesce,
  input  logic                              scan_en,
  input  logic                              active_page,

  // issued hit (stage 0)
  input  logic                              lookup_valid,
  input  logic [TIME_WIDTH-1:0]             lookup_time,
  input  logic [STRING_WIDTH-1:0]           lookup_string,
  input  logic [FLOOR_WIDTH-1:0]            lookup_floor,

  // table write from the core control
  input  logic                              write_valid,
  output logic                              write_ready,
  input  logic [TABLE_ADDRESS_WIDTH-1:0]    write_address,
  input  logic [TABLE_MACROS-1:0]           write_select,
  input  logic                              write_half,
  input  logic [TABLE_HALF_WIDTH-1:0]       write_data,

  // hit and row (stage 2)
  output logic                              row_valid,
  output logic [TIME_WIDTH-1:0]             row_time,
  output logic [STRING_WIDTH-1:0]           row_string,
  output logic [FLOOR_WIDTH-1:0]            row_floor,
  output logic [ROW_WIDTH-1:0]              row
);

  // write slot
  logic                           write_accept;
  logic                           write_active;
  logic                           write_clk;
  logic [TABLE_ADDRESS_WIDTH-1:0] slot_address;
  logic [TABLE_MACROS-1:0]        slot_select;
  logic                           slot_half;
  logic [TABLE_HALF_WIDTH-1:0]    slot_data;

  assign write_ready = 1'b1;
  assign write_accept = write_valid & write_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= write_accept;
    end
  end

  trig_clock_gate u_write_gate (
    .clk(core_clk),
    .enable(write_accept),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    slot_address <= write_address;
    slot_select <= write_select;
    slot_half <= write_half;
    slot_data <= write_data;
  end

  // A write covers one 32-bit half of an SRAM word. The slot holds the half and its data once,
  // and both are spread to the word's 64 pins only at the SRAMs, so the strips' mouths carry 33
  // write nets instead of 128.
  logic [TABLE_WORD_WIDTH-1:0] word_mask;
  logic [TABLE_WORD_WIDTH-1:0] word_data;

  assign word_mask = slot_half ? {{TABLE_HALF_WIDTH{1'b1}}, {TABLE_HALF_WIDTH{1'b0}}} : {{TABLE_HALF_WIDTH{1'b0}}, {TABLE_HALF_WIDTH{1'b1}}};
  assign word_data = {slot_data, slot_data};

  // SRAM port
  // Quiesce turns the enables off at the pins one cycle before the core reset, so a reset
  // never lands on a write that is half set up.
  logic [TABLE_ADDRESS_WIDTH-1:0] port_address;
  logic [TABLE_MACROS-1:0]        port_enable;

  assign port_address = write_active ? slot_address : {active_page, lookup_string};
  assign port_enable = (write_active ? slot_select : {TABLE_MACROS{lookup_valid}}) & {TABLE_MACROS{~core_quiesce}};

  logic [ROW_WIDTH-1:0] read_data;

  for (genvar macro = 0; macro < TABLE_MACROS; macro++) begin : g_macro
    trig_sram_1p u_sram (
      .clk(core_clk),
      .scan_en(scan_en),
      .enable(port_enable[macro]),
      .write_enable(write_active),
      .address(port_address),
      .write_data(word_data),
      .write_mask(word_mask),
      .read_data(read_data[TABLE_WORD_WIDTH*macro +: TABLE_WORD_WIDTH])
    );
  end

  // row registers at the SRAM pins (stage 2), loaded every cycle with no logic in front
  always_ff @(posedge core_clk) begin
    row <= read_data;
  end

  // hit fields, stages 1 and 2
  logic                     stage1_valid;
  logic [TIME_WIDTH-1:0]    stage1_time;
  logic [STRING_WIDTH-1:0]  stage1_string;
  logic [FLOOR_WIDTH-1:0]   stage1_floor;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
      row_valid <= stage1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_time <= lookup_time;
    stage1_string <= lookup_string;
    stage1_floor <= lookup_floor;
    row_time <= stage1_time;
    row_string <= stage1_string;
    row_floor <= stage1_floor;
  end

endmodule
