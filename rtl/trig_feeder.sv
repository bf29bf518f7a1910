// Input stream buffer. Each accepted hit is registered at the pins and written into a FIFO
// of two 256x32 two-port SRAMs, then read ahead into a head register and two spare entries so
// that the merge can pop the stream in every cycle. Reads are issued from registered state
// only, so the merge decision never reaches the SRAM pins. A hit accepted at edge c is written
// at c + 1, read at c + 2 and captured at c + 3, where the capture register stands in for an
// empty head, so the merge can issue it at edge c + 4 (FEED_LATENCY).
module trig_feeder
  import trig_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 accept_enable,

  input  logic                 hit_valid,
  output logic                 hit_ready,
  input  logic [HIT_WIDTH-1:0] hit_data,

  output logic                 head_valid,
  output logic [KEY_WIDTH-1:0] head_data,
  input  logic                 pop
);

  localparam int POINTER_WIDTH = FIFO_ADDRESS_WIDTH + 1;
  localparam int HALF_WIDTH = HIT_WIDTH / 2;

  // input register at the pins
  logic                 ready_flag;
  logic                 accept;
  logic                 in_valid;
  logic [HIT_WIDTH-1:0] in_data;

  assign hit_ready = ready_flag & accept_enable;
  assign accept = hit_valid & hit_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // The data register loads only with an accepted hit, through a clock gate.
  logic in_clk;

  trig_clock_gate u_in_gate (
    .clk(core_clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= hit_data;
  end

  // FIFO pointers
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] stored;
  logic [POINTER_WIDTH:0]   committed;
  logic                     read_now;

  assign stored = write_pointer - read_pointer;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(in_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(read_now);
    end
  end

  // Ready counts the hit in the input register and one more that may be accepted at the
  // coming edge, so every accepted hit finds a free SRAM word. A full FIFO therefore never
  // writes the word that is being read.
  assign committed = (POINTER_WIDTH + 1)'(stored) + (POINTER_WIDTH + 1)'(in_valid) + (POINTER_WIDTH + 1)'(ready_flag);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_flag <= 1'b0;
    end else begin
      ready_flag <= committed < (POINTER_WIDTH + 1)'(FIFO_DEPTH);
    end
  end

  // FIFO memory, low and high halves of the hit
  logic [HIT_WIDTH-1:0] read_data;

  trig_sram_2p u_sram_low (
    .clk(core_clk),
    .scan_en(scan_en),
    .write_enable(in_valid),
    .write_address(write_pointer[FIFO_ADDRESS_WIDTH-1:0]),
    .write_data(in_data[HALF_WIDTH-1:0]),
    .read_enable(read_now),
    .read_address(read_pointer[FIFO_ADDRESS_WIDTH-1:0]),
    .read_data(read_data[HALF_WIDTH-1:0])
  );

  trig_sram_2p u_sram_high (
    .clk(core_clk),
    .scan_en(scan_en),
    .write_enable(in_valid),
    .write_address(write_pointer[FIFO_ADDRESS_WIDTH-1:0]),
    .write_data(in_data[HIT_WIDTH-1:HALF_WIDTH]),
    .read_enable(read_now),
    .read_address(read_pointer[FIFO_ADDRESS_WIDTH-1:0]),
    .read_data(read_data[HIT_WIDTH-1:HALF_WIDTH])
  );

  // read-ahead
  // A read is issued while the head, the spare entries, the capture register and the read in
  // flight together hold fewer than HEAD_ENTRIES hits, so every read finds room even if the
  // merge stops popping. The count ignores this cycle's pop to keep pop off the SRAM address
  // path.
  localparam int SPARE_ENTRIES = HEAD_ENTRIES - 1;
  localparam int SPARE_INDEX_WIDTH = (SPARE_ENTRIES > 1) ? $clog2(SPARE_ENTRIES) : 1;
  localparam int SPARE_COUNT_WIDTH = $clog2(SPARE_ENTRIES + 1);

  logic                         head_full;
  logic [KEY_WIDTH-1:0]         head_word;
  logic [SPARE_ENTRIES-1:0][KEY_WIDTH-1:0] spare_data;
  logic [SPARE_INDEX_WIDTH-1:0] spare_read;
  logic [SPARE_INDEX_WIDTH-1:0] spare_write;
  logic [SPARE_COUNT_WIDTH-1:0] spare_count;
  logic                         read_issued;
  logic                         capture_valid;
  logic [KEY_WIDTH-1:0]         capture_data;
  logic [2:0]                   in_flight;

  assign in_flight = 3'(head_full) + 3'(spare_count) + 3'(capture_valid) + 3'(read_issued);
  assign read_now = (stored != '0) & (in_flight < 3'(HEAD_ENTRIES));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_issued <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_issued <= read_now;
      capture_valid <= read_issued;
    end
  end

  // SRAM read data goes straight into this register, which loads every cycle. The FIFO keeps
  // the whole hit, but the local multiplicity is never used, so only the time, string and floor
  // go on from here.
  always_ff @(posedge core_clk) begin
    capture_data <= read_data[HIT_WIDTH-1:MULT_WIDTH];
  end

  // head and spare entries
  // The head register is the only one whose load depends on pop. The capture is written into
  // the free spare entry in every cycle in which it is valid, and the spare pointers decide
  // whether it stays there or has gone to the head directly.
  logic spare_empty;
  logic head_hold;
  logic head_from_spare;
  logic capture_to_head;
  logic capture_to_spare;
  logic spare_to_head;

  assign head_valid = head_full | capture_valid;
  assign head_data = head_full ? head_word : capture_data;

  assign spare_empty = spare_count == '0;
  assign head_hold = head_full & ~pop;
  assign head_from_spare = head_full & ~spare_empty;
  assign spare_to_head = pop & head_from_spare;
  assign capture_to_head = capture_valid & ~head_hold & ~head_from_spare & ~(pop & ~head_full);
  assign capture_to_spare = capture_valid & ~capture_to_head & ~(pop & ~head_full);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_full <= 1'b0;
      spare_read <= '0;
      spare_write <= '0;
      spare_count <= '0;
    end else begin
      head_full <= head_hold | spare_to_head | capture_to_head;
      if (spare_to_head) begin
        spare_read <= (spare_read == SPARE_INDEX_WIDTH'(SPARE_ENTRIES - 1)) ? '0 : spare_read + 1'b1;
      end
      if (capture_to_spare) begin
        spare_write <= (spare_write == SPARE_INDEX_WIDTH'(SPARE_ENTRIES - 1)) ? '0 : spare_write + 1'b1;
      end
      spare_count <= spare_count + SPARE_COUNT_WIDTH'(capture_to_spare) - SPARE_COUNT_WIDTH'(spare_to_head);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!head_hold) begin
      head_word <= head_from_spare ? spare_data[spare_read] : capture_data;
    end
  end

  // Each spare entry loads through a clock gate of its own. Every capture is written into the
  // next spare entry, so each entry loads once in every two pops of its stream.
  for (genvar entry = 0; entry < SPARE_ENTRIES; entry++) begin : g_spare
    logic                 spare_clk;
    logic [KEY_WIDTH-1:0] spare_word;

    trig_clock_gate u_gate (
      .clk(core_clk),
      .enable(capture_valid && spare_write == SPARE_INDEX_WIDTH'(entry)),
      .scan_en(scan_en),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_word <= capture_data;
    end

    assign spare_data[entry] = spare_word;
  end

endmodule
