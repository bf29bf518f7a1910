// Record queue with credit flow control. Every issued hit reserves a queue slot, because any
// hit may trigger. The slot comes back when the hit is decided without a trigger, or when its
// record leaves the queue, so the window pipeline never has to stall. Returned slots reach the
// merge's credit count through one register.
//
// Slot holding time at the built pipeline, issue at edge x: record written at x+10, moved to
// the east slice at x+11, returned count registered at x+11, credit count and credit_ok at
// x+12, slot issued again at x+13. That is 13 cycles, so the depth must be at least 15. The
// credit check assumes an issue in the cycle that it has not seen yet, which costs at most one
// slot and is within that margin. QUEUE_DEPTH = 24 also covers five wire stages added ahead of
// the queue (18 + 2 = 20).
module trig_queue
  import trig_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // credits
  input  logic                 issued,
  input  logic                 row_valid,
  output logic                 credit_ok,

  // records from the hub (stage 9)
  input  logic                 record_valid,
  input  logic [HIT_WIDTH-1:0] record_data,

  // to the east slice
  output logic                 out_valid,
  output logic [HIT_WIDTH-1:0] out_data,
  input  logic                 out_ready
);

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int LEVEL_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int DECISION_DELAY = DECISION_STAGE - ROW_STAGE;

  // hits reaching the decision
  logic [DECISION_DELAY-1:0] decision_line;
  logic                      decided;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decision_line <= '0;
    end else begin
      decision_line <= {decision_line[DECISION_DELAY-2:0], row_valid};
    end
  end

  assign decided = decision_line[DECISION_DELAY-1];

  // storage
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [LEVEL_WIDTH-1:0] level;
  logic                   pop;
  logic [HIT_WIDTH-1:0]   slot_data [QUEUE_DEPTH];

  assign out_valid = level != '0;

  // read select, zero for the unused indexes past the last slot
  always_comb begin
    out_data = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (read_index == INDEX_WIDTH'(slot)) begin
        out_data = slot_data[slot];
      end
    end
  end

  assign pop = out_valid & out_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index <= '0;
      level <= '0;
    end else begin
      if (record_valid) begin
        write_index <= (write_index == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      level <= level + LEVEL_WIDTH'(record_valid) - LEVEL_WIDTH'(pop);
    end
  end

  // one clock gate per slot
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic                 slot_clk;
    logic [HIT_WIDTH-1:0] slot_word;

    trig_clock_gate u_gate (
      .clk(core_clk),
      .enable(record_valid & (write_index == INDEX_WIDTH'(slot))),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= record_data;
    end

    assign slot_data[slot] = slot_word;
  end

  // credits
  logic                   passed;
  logic [1:0]             returned;
  logic [LEVEL_WIDTH-1:0] credits;
  logic [LEVEL_WIDTH-1:0] credits_next;

  assign passed = decided & ~record_valid;
  assign credits_next = credits + LEVEL_WIDTH'(returned) - LEVEL_WIDTH'(issued);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      returned <= '0;
      credits <= LEVEL_WIDTH'(QUEUE_DEPTH);
      credit_ok <= 1'b0;
    end else begin
      returned <= 2'(passed) + 2'(pop);
      credits <= credits_next;
      credit_ok <= credits_next >= LEVEL_WIDTH'(2);
    end
  end

endmodule
