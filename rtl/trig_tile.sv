// Window tile: TILE_ENTRIES entries of the window and the tile's two partial counts.
// The broadcast from the hub is taken into the input register (stage 4) and compared with every
// entry over E1 to E3. At P the tile counts its unclaimed partners twice, as a (the hit one stage
// ahead does not trigger) and b (it does), and the hub picks one of the two sums.
module trig_tile
  import trig_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [1:0]                    tile_index,

  input  logic                          hit_valid,
  input  logic [TIME_WIDTH-1:0]         hit_time,
  input  logic [STRING_WIDTH-1:0]       hit_string,
  input  logic [FLOOR_DELAY_WIDTH-1:0]  hit_floor_delay,
  input  logic [ROW_WIDTH-1:0]          hit_row,
  input  logic [1:0]                    write_tile,
  input  logic [ENTRY_INDEX_WIDTH-1:0]  write_entry,
  input  logic                          window_clear,
  input  logic [GAP_WIDTH-1:0]          gap,
  input  logic [WINDOW_WIDTH-1:0]       window_length,

  input  logic                          trigger,
  output logic [COUNT_WIDTH-1:0]        count_a,
  output logic [COUNT_WIDTH-1:0]        count_b,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);

  assign scan_out = '0;

  // input register (stage 4)
  logic                         in_valid;
  logic                         in_write;
  logic                         in_clear;
  logic [ENTRY_INDEX_WIDTH-1:0] in_entry;
  logic [TIME_WIDTH-1:0]        in_time;
  logic [STRING_WIDTH-1:0]      in_string;
  logic [FLOOR_DELAY_WIDTH-1:0] in_floor_delay;
  logic [ROW_WIDTH-1:0]         in_row;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_write <= 1'b0;
      in_clear <= 1'b0;
    end else begin
      in_valid <= hit_valid;
      in_write <= hit_valid & (write_tile == tile_index);
      in_clear <= window_clear;
    end
  end

  // Broadcast data has no reset to save area; in_valid qualifies it.
  always_ff @(posedge core_clk) begin
    in_entry <= write_entry;
    in_time <= hit_time;
    in_string <= hit_string;
    in_floor_delay <= hit_floor_delay;
    in_row <= hit_row;
  end

  // write position through E1 to E3
  logic                         e1_write;
  logic                         e2_write;
  logic                         e3_write;
  logic [ENTRY_INDEX_WIDTH-1:0] e1_entry;
  logic [ENTRY_INDEX_WIDTH-1:0] e2_entry;
  logic [ENTRY_INDEX_WIDTH-1:0] e3_entry;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_write <= 1'b0;
      e2_write <= 1'b0;
      e3_write <= 1'b0;
    end else begin
      e1_write <= in_write;
      e2_write <= e1_write;
      e3_write <= e2_write;
    end
  end

  always_ff @(posedge core_clk) begin
    e1_entry <= in_entry;
    e2_entry <= e1_entry;
    e3_entry <= e2_entry;
  end

  // entries
  logic [TILE_ENTRIES-1:0] partner;
  logic [TILE_ENTRIES-1:0] p_claim;
  logic [TILE_ENTRIES-1:0] d_claim;

  for (genvar entry = 0; entry < TILE_ENTRIES; entry++) begin : g_entry
    trig_entry u_entry (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .hit_valid       (in_valid),
      .hit_time        (in_time),
      .hit_string      (in_string),
      .hit_floor_delay (in_floor_delay),
      .hit_row         (in_row),
      .write_enable    (in_write && in_entry == ENTRY_INDEX_WIDTH'(entry)),
      .window_clear    (in_clear),
      .gap             (gap),
      .window_length   (window_length),
      .reuse_at_p      (e3_write && e3_entry == ENTRY_INDEX_WIDTH'(entry)),
      .trigger         (trigger),
      .partner         (partner[entry]),
      .p_claim         (p_claim[entry]),
      .d_claim         (d_claim[entry])
    );
  end

  // counts (P)
  function automatic logic [COUNT_WIDTH-1:0] count_ones(input logic [TILE_ENTRIES-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < TILE_ENTRIES; i++) begin
      count_ones = count_ones + COUNT_WIDTH'(bits[i]);
    end
  endfunction

  logic [COUNT_WIDTH-1:0] a_kept;
  logic [COUNT_WIDTH-1:0] a_claimed;
  logic [COUNT_WIDTH-1:0] b_kept;
  logic [COUNT_WIDTH-1:0] b_claimed;

  // The trigger of the hit in D arrives late, so both of its outcomes are counted and the trigger
  // only selects between them in front of the count registers.
  assign a_kept = count_ones(partner);
  assign a_claimed = count_ones(partner & ~d_claim);
  assign b_kept = count_ones(partner & ~p_claim);
  assign b_claimed = count_ones(partner & ~p_claim & ~d_claim);

  always_ff @(posedge core_clk) begin
    count_a <= trigger ? a_claimed : a_kept;
    count_b <= trigger ? b_claimed : b_kept;
  end

endmodule
