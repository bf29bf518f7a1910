// Top side of the claim loop: broadcast of each issued hit to the tiles and the decision.
// The hit and its row are registered at stage 3 together with floor*V and the write position, and
// these registers drive all four tiles. At stage 8 the tiles' counts are summed, sum(b) is taken
// when the decision just made triggered and sum(a) otherwise, and the result against M is the
// decision D at stage 9, which goes back to the tiles and out with the record.
module trig_hub
  import trig_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  input  logic                              issue_valid,
  input  logic [TIME_WIDTH-1:0]             issue_time,
  input  logic [STRING_WIDTH-1:0]           issue_string,
  input  logic [FLOOR_WIDTH-1:0]            issue_floor,
  input  logic [ROW_WIDTH-1:0]              issue_row,
  input  logic                              window_clear,

  input  logic [MAJORITY_WIDTH-1:0]         majority,
  input  logic [VELOCITY_WIDTH-1:0]         velocity,
  input  logic [GAP_WIDTH-1:0]              gap,
  input  logic [WINDOW_WIDTH-1:0]           window_length,

  output logic                              broadcast_valid,
  output logic [TIME_WIDTH-1:0]             broadcast_time,
  output logic [STRING_WIDTH-1:0]           broadcast_string,
  output logic [FLOOR_DELAY_WIDTH-1:0]      broadcast_floor_delay,
  output logic [ROW_WIDTH-1:0]              broadcast_row,
  output logic [1:0]                        broadcast_write_tile,
  output logic [ENTRY_INDEX_WIDTH-1:0]      broadcast_write_entry,
  output logic                              broadcast_window_clear,
  output logic [GAP_WIDTH-1:0]              broadcast_gap,
  output logic [WINDOW_WIDTH-1:0]           broadcast_window_length,
  output logic                              broadcast_trigger,

  input  logic [NUM_TILES*COUNT_WIDTH-1:0]  tile_count_a,
  input  logic [NUM_TILES*COUNT_WIDTH-1:0]  tile_count_b,

  output logic                              record_valid,
  output logic [HIT_WIDTH-1:0]              record_data,
  output logic                              busy
);

  localparam int SUM_WIDTH = $clog2(WINDOW_DEPTH + 1);
  localparam int SEED_WIDTH = TIME_WIDTH + STRING_WIDTH + FLOOR_WIDTH;
  localparam int SEED_STAGES = 5;
  localparam int LAST_TILE = NUM_TILES - 1;
  localparam int LAST_ENTRY = TILE_ENTRIES - 1;
  localparam int MULT_LIMIT = (1 << MULT_WIDTH) - 1;

  // write pointer, tile index changing fastest
  logic [1:0]                   pointer_tile;
  logic [ENTRY_INDEX_WIDTH-1:0] pointer_entry;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pointer_tile <= '0;
      pointer_entry <= '0;
    end else if (window_clear) begin
      pointer_tile <= '0;
      pointer_entry <= '0;
    end else if (issue_valid) begin
      pointer_tile <= pointer_tile + 2'd1;
      if (pointer_tile == 2'(LAST_TILE)) begin
        pointer_entry <= (pointer_entry == ENTRY_INDEX_WIDTH'(LAST_ENTRY)) ? '0 : pointer_entry + 1'b1;
      end
    end
  end

  // broadcast registers (stage 3)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_window_clear <= 1'b0;
    end else begin
      broadcast_valid <= issue_valid;
      broadcast_window_clear <= window_clear;
    end
  end

  logic [FLOOR_WIDTH-1:0] seed_floor;

  // Hit, row and configuration copies have no reset to save area; broadcast_valid qualifies them.
  always_ff @(posedge core_clk) begin
    broadcast_time <= issue_time;
    broadcast_string <= issue_string;
    seed_floor <= issue_floor;
    broadcast_floor_delay <= FLOOR_DELAY_WIDTH'(issue_floor * velocity);
    broadcast_row <= issue_row;
    broadcast_write_tile <= pointer_tile;
    broadcast_write_entry <= pointer_entry;
    broadcast_gap <= gap;
    broadcast_window_length <= window_length;
  end

  // seed fields and valid, stages 4 to 8
  logic [SEED_WIDTH-1:0] seed_stage [SEED_STAGES];
  logic [SEED_STAGES-1:0] valid_stage;

  always_ff @(posedge core_clk) begin
    seed_stage[0] <= {broadcast_time, broadcast_string, seed_floor};
    for (int stage = 1; stage < SEED_STAGES; stage++) begin
      seed_stage[stage] <= seed_stage[stage-1];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[SEED_STAGES-2:0], broadcast_valid};
    end
  end

  // decision (stage 8 into D)
  logic [SUM_WIDTH-1:0] sum_a;
  logic [SUM_WIDTH-1:0] sum_b;
  logic [SUM_WIDTH-1:0] partners;
  logic                 majority_a;
  logic                 majority_b;
  logic [MULT_WIDTH-1:0] multiplicity;

  always_comb begin
    sum_a = '0;
    sum_b = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      sum_a = sum_a + SUM_WIDTH'(tile_count_a[COUNT_WIDTH*tile +: COUNT_WIDTH]);
      sum_b = sum_b + SUM_WIDTH'(tile_count_b[COUNT_WIDTH*tile +: COUNT_WIDTH]);
    end
  end

  // Both compares are made before the previous decision selects one, to keep it off the adders.
  assign majority_a = sum_a >= SUM_WIDTH'(majority);
  assign majority_b = sum_b >= SUM_WIDTH'(majority);
  assign partners = broadcast_trigger ? sum_b : sum_a;
  assign multiplicity = (partners >= SUM_WIDTH'(MULT_LIMIT - 1)) ? MULT_WIDTH'(MULT_LIMIT) : MULT_WIDTH'(partners + 1'b1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      broadcast_trigger <= 1'b0;
    end else begin
      broadcast_trigger <= valid_stage[SEED_STAGES-1] & (broadcast_trigger ? majority_b : majority_a);
    end
  end

  always_ff @(posedge core_clk) begin
    record_data <= {seed_stage[SEED_STAGES-1], multiplicity};
  end

  assign record_valid = broadcast_trigger;
  assign busy = broadcast_valid | (|valid_stage) | broadcast_trigger;

endmodule
