// One window entry: a stored hit, its compare pipeline and its claim state.
// Each arriving hit is compared with the stored one in E1 and E2, with the distance H taken from
// the arriving hit's row by the stored string, and the result waits in E3. The claimed flag and
// the two claim-set bits of the hits in P and D follow the claim loop, so that the stale part of a
// claim set never lands on the entry's next occupant.
module trig_entry
  import trig_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          hit_valid,
  input  logic [TIME_WIDTH-1:0]         hit_time,
  input  logic [STRING_WIDTH-1:0]       hit_string,
  input  logic [FLOOR_DELAY_WIDTH-1:0]  hit_floor_delay,
  input  logic [ROW_WIDTH-1:0]          hit_row,
  input  logic                          write_enable,
  input  logic                          window_clear,
  input  logic [GAP_WIDTH-1:0]          gap,
  input  logic [WINDOW_WIDTH-1:0]       window_length,

  input  logic                          reuse_at_p,
  input  logic                          trigger,
  output logic                          partner,
  output logic                          p_claim,
  output logic                          d_claim
);

  localparam int HIGH_WIDTH = TIME_WIDTH - DIFF_LOW_WIDTH;
  localparam int MAGNITUDE_WIDTH = DIFF_LOW_WIDTH - 1;
  localparam int FLOOR_DIFF_WIDTH = FLOOR_DELAY_WIDTH + 1;
  localparam int MARGIN_WIDTH = DIFF_LOW_WIDTH + 1;

  logic                         entry_clk;
  logic                         occupied;
  logic                         claimed;
  logic [TIME_WIDTH-1:0]        entry_time;
  logic [STRING_WIDTH-1:0]      entry_string;
  logic [FLOOR_DELAY_WIDTH-1:0] entry_floor_delay;

  // stored hit
  trig_clock_gate u_gate (
    .clk       (core_clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  // Hit fields have no reset to save area; occupied qualifies them.
  always_ff @(posedge entry_clk) begin
    entry_time <= hit_time;
    entry_string <= hit_string;
    entry_floor_delay <= hit_floor_delay;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      occupied <= 1'b0;
    end else if (window_clear) begin
      occupied <= 1'b0;
    end else if (write_enable) begin
      occupied <= 1'b1;
    end
  end

  // E1: distance select, differences, window compare and threshold
  // The whole pair test up to the last compare is done in E1, so that E1 holds only the threshold,
  // |dt| and one flag, and E2 and E3 hold one bit each. Few register bits clocked in every cycle
  // keep the compare's power down.
  logic [DISTANCE_WIDTH-1:0]    distance;
  logic [FLOOR_DIFF_WIDTH-1:0]  floor_diff;
  logic [DIFF_LOW_WIDTH:0]      low_diff;
  logic [HIGH_WIDTH-1:0]        high_new;
  logic [HIGH_WIDTH-1:0]        high_old;
  logic [HIGH_WIDTH-1:0]        high_same;
  logic                         high_equal;
  logic                         high_plus_one;
  logic                         high_minus_one;

  assign distance = hit_row[DISTANCE_WIDTH*entry_string +: DISTANCE_WIDTH];
  assign floor_diff = {1'b0, hit_floor_delay} - {1'b0, entry_floor_delay};
  assign low_diff = {1'b0, hit_time[DIFF_LOW_WIDTH-1:0]} - {1'b0, entry_time[DIFF_LOW_WIDTH-1:0]};

  // The upper part of the difference is high_new - high_old - low_borrow. It is pure sign extension
  // when high_new - high_old equals low_borrow - low_negative, so we test the three possible values
  // without a carry chain. A - B == 1 exactly when every bit of A ~^ B equals A | ~B of the bit below.
  assign high_new = hit_time[TIME_WIDTH-1:DIFF_LOW_WIDTH];
  assign high_old = entry_time[TIME_WIDTH-1:DIFF_LOW_WIDTH];
  assign high_same = high_new ~^ high_old;
  assign high_equal = &high_same;
  assign high_plus_one = &(high_same ~^ {high_new[HIGH_WIDTH-2:0] | ~high_old[HIGH_WIDTH-2:0], 1'b0});
  assign high_minus_one = &(high_same ~^ {high_old[HIGH_WIDTH-2:0] | ~high_new[HIGH_WIDTH-2:0], 1'b0});

  logic                         low_borrow;
  logic                         low_negative;
  logic                         extension_ok;
  logic [MAGNITUDE_WIDTH-1:0]   magnitude;
  logic [MARGIN_WIDTH-1:0]      window_margin;
  logic                         floor_negative;
  logic [FLOOR_DELAY_WIDTH-1:0] floor_ones;
  logic [THRESHOLD_WIDTH-1:0]   threshold;

  assign low_borrow = low_diff[DIFF_LOW_WIDTH];
  assign low_negative = low_diff[DIFF_LOW_WIDTH-1];

  always_comb begin
    if (low_borrow == low_negative) begin
      extension_ok = high_equal;
    end else if (low_borrow) begin
      extension_ok = high_plus_one;
    end else begin
      extension_ok = high_minus_one;
    end
  end

  // The magnitude is the ones' complement of a negative difference, so |dt| = magnitude + negative.
  // A magnitude beyond the threshold's width fails the threshold, which leaves 17 bits to carry.
  assign magnitude = low_diff[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{low_negative}};
  assign window_margin = MARGIN_WIDTH'(window_length) - MARGIN_WIDTH'(magnitude) - MARGIN_WIDTH'(low_negative);

  assign floor_negative = floor_diff[FLOOR_DIFF_WIDTH-1];
  assign floor_ones = floor_diff[FLOOR_DELAY_WIDTH-1:0] ^ {FLOOR_DELAY_WIDTH{floor_negative}};
  assign threshold = THRESHOLD_WIDTH'(gap)
                   + THRESHOLD_WIDTH'({distance, 3'b000})
                   + THRESHOLD_WIDTH'(floor_ones)
                   + THRESHOLD_WIDTH'(floor_negative);

  logic [THRESHOLD_WIDTH-1:0] e1_threshold;
  logic [THRESHOLD_WIDTH-1:0] e1_magnitude;
  logic                       e1_negative;
  logic                       e1_candidate;

  always_ff @(posedge core_clk) begin
    e1_threshold <= threshold;
    e1_magnitude <= magnitude[THRESHOLD_WIDTH-1:0];
    e1_negative <= low_negative;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_candidate <= 1'b0;
    end else begin
      e1_candidate <= hit_valid
                    & occupied
                    & extension_ok
                    & ~window_margin[MARGIN_WIDTH-1]
                    & ~|magnitude[MAGNITUDE_WIDTH-1:THRESHOLD_WIDTH];
    end
  end

  // E2: |dt| against the threshold
  logic [THRESHOLD_WIDTH:0] threshold_margin;
  logic                     e2_causal;

  assign threshold_margin = {1'b0, e1_threshold} - {1'b0, e1_magnitude} - (THRESHOLD_WIDTH + 1)'(e1_negative);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e2_causal <= 1'b0;
    end else begin
      e2_causal <= e1_candidate & ~threshold_margin[THRESHOLD_WIDTH];
    end
  end

  // E3: the result waits one cycle, so that it meets the claim state of its own hit
  logic e3_causal;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e3_causal <= 1'b0;
    end else begin
      e3_causal <= e2_causal;
    end
  end

  // claim state
  assign partner = e3_causal & ~claimed;

  // The hit in E3 computed its pair against the old occupant, so the flag of a reused entry is
  // cleared only as its new occupant reaches P, and that clear wins over a claim on the same edge.
  // The set moving to D is masked with the same write, because its bit there is the old occupant's.
  // A window clear leaves the flag alone: the entry counts again only after a write, whose clear at
  // P comes before any later hit can count it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      claimed <= 1'b0;
      p_claim <= 1'b0;
      d_claim <= 1'b0;
    end else begin
      claimed <= ~reuse_at_p & (claimed | (trigger & d_claim));
      p_claim <= e3_causal | reuse_at_p;
      d_claim <= p_claim & ~reuse_at_p;
    end
  end

endmodule
