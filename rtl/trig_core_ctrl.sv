// Core side of the register crossings. It holds the shadow configuration and the active
// page, counts hits, triggers and pass-overs, and serves the commands of the register file:
// an apply holds the merge, waits for the window pipeline to drain, loads the shadows,
// clears the window and lets the merge go on. After a core reset it asks the fabric for a
// full copy of the configuration and page (or keeps the defaults if the fabric is in reset)
// and raises core_ready only when that has landed.
module trig_core_ctrl
  import trig_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_reset_n,
  input  logic                           core_quiesce,

  // fabric state
  input  logic                           fabric_ready,
  output logic                           core_ready,

  // command crossing, serving side
  input  logic                           command_valid,
  input  logic [COMMAND_WIDTH-1:0]       command_data,
  output logic                           command_done,
  output logic [31:0]                    command_response,

  // configuration copy crossing, requesting side
  output logic                           copy_start,
  output logic                           copy_abort,
  input  logic                           copy_idle,
  input  logic                           copy_done,
  input  logic [COPY_WIDTH-1:0]          copy_response,

  // merge and window
  output logic                           merge_hold,
  output logic                           window_clear,
  output logic [MAJORITY_WIDTH-1:0]      majority,
  output logic [VELOCITY_WIDTH-1:0]      velocity,
  output logic [GAP_WIDTH-1:0]           gap,
  output logic [WINDOW_WIDTH-1:0]        window_length,
  output logic [NUM_STREAMS-1:0]         stream_enable,
  output logic [WAIT_LIMIT_WIDTH-1:0]    wait_limit,

  // distance table
  output logic                           active_page,
  output logic                           table_write_valid,
  input  logic                           table_write_ready,
  output logic [TABLE_ADDRESS_WIDTH-1:0] table_write_address,
  output logic [TABLE_MACROS-1:0]        table_write_select,
  output logic                           table_write_half,
  output logic [TABLE_HALF_WIDTH-1:0]    table_write_data,

  // event counts
  input  logic                           hit_issued,
  input  logic                           trigger_pulse,
  input  logic                           pass_over_pulse
);

  // commands from the fabric
  localparam logic [2:0] COMMAND_APPLY = 3'd0;
  localparam logic [2:0] COMMAND_TABLE = 3'd1;
  localparam logic [2:0] COMMAND_PAGE_SET = 3'd2;
  localparam logic [2:0] COMMAND_PAGE_GET = 3'd3;
  localparam logic [2:0] COMMAND_HIT_COUNT = 3'd4;
  localparam logic [2:0] COMMAND_TRIGGER_COUNT = 3'd5;
  localparam logic [2:0] COMMAND_PASS_COUNT = 3'd6;

  // configuration defaults
  localparam logic [4:0] MAJORITY_DEFAULT = 5'd3;
  localparam logic [9:0] VELOCITY_DEFAULT = 10'd160;
  localparam logic [15:0] GAP_DEFAULT = 16'd20;
  localparam logic [19:0] WINDOW_DEFAULT = 20'd1000;
  localparam logic [3:0] STREAM_ENABLE_DEFAULT = 4'hF;
  localparam logic [7:0] WAIT_LIMIT_DEFAULT = 8'd64;

  // The drain covers the 16-cycle bound from merge output to the east pins, so wire stages
  // added ahead of the record queue need no change here.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    CONTROL_START,
    CONTROL_COPY,
    CONTROL_IDLE,
    CONTROL_TABLE_OFFER,
    CONTROL_TABLE_WRITE,
    CONTROL_APPLY_DRAIN,
    CONTROL_APPLY_CLEAR
  } control_state_t;

  control_state_t state;
  logic [4:0]  drain_count;
  logic [31:0] hit_count;
  logic [31:0] trigger_count;
  logic [31:0] pass_count;
  logic [2:0]  table_word;
  logic [31:0] table_word_data;

  logic        fabric_ready_seen;
  logic [2:0]  command;
  logic        finished;
  logic [COPY_WIDTH-2:0] command_configuration;
  logic [PAGE_ADDRESS_WIDTH-1:0] command_table_address;
  logic [31:0] command_table_data;
  logic        command_page;

  trig_sync u_fabric_ready_sync (
    .clk(core_clk),
    .d(fabric_ready),
    .q(fabric_ready_seen)
  );

  // command fields
  assign command_configuration = command_data[62:0];
  assign command_table_data = command_data[94:63];
  assign command_table_address = command_data[103:95];
  assign command_page = command_data[104];
  assign command = command_data[107:105];

  // configuration copy
  // The fabric reset lasts at least 8 fabric cycles, so fabric_ready is seen low whenever the
  // fabric is reset during a copy, and the copy is dropped there.
  assign copy_start = (state == CONTROL_START) & fabric_ready_seen & copy_idle;
  assign copy_abort = (state == CONTROL_COPY) & ~fabric_ready_seen;

  // command completion
  // Nothing is acknowledged while quiesce is high: the table write of that cycle is cut off
  // at the SRAM pins, and the domain reset follows.
  always_comb begin
    finished = 1'b0;
    case (state)
      CONTROL_IDLE: finished = command_valid & (command != COMMAND_APPLY) & (command != COMMAND_TABLE);
      CONTROL_TABLE_WRITE: finished = 1'b1;
      CONTROL_APPLY_CLEAR: finished = 1'b1;
      default: finished = 1'b0;
    endcase
  end

  assign command_done = finished & ~core_quiesce;

  always_comb begin
    case (command)
      COMMAND_PAGE_GET: command_response = {31'd0, active_page};
      COMMAND_HIT_COUNT: command_response = hit_count;
      COMMAND_TRIGGER_COUNT: command_response = trigger_count;
      COMMAND_PASS_COUNT: command_response = pass_count;
      default: command_response = 32'd0;
    endcase
  end

  // control sequence
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= CONTROL_START;
      core_ready <= 1'b0;
      merge_hold <= 1'b0;
      window_clear <= 1'b0;
      drain_count <= '0;
      majority <= MAJORITY_DEFAULT;
      velocity <= VELOCITY_DEFAULT;
      gap <= GAP_DEFAULT;
      window_length <= WINDOW_DEFAULT;
      stream_enable <= STREAM_ENABLE_DEFAULT;
      wait_limit <= WAIT_LIMIT_DEFAULT;
      active_page <= 1'b0;
      table_write_valid <= 1'b0;
      table_write_address <= '0;
      table_word <= '0;
      table_word_data <= '0;
    end else begin
      window_clear <= 1'b0;
      case (state)
        CONTROL_START: begin
          if (!fabric_ready_seen) begin
            state <= CONTROL_IDLE;
            core_ready <= 1'b1;
          end else if (copy_idle) begin
            state <= CONTROL_COPY;
          end
        end

        CONTROL_COPY: begin
          if (copy_done) begin
            state <= CONTROL_IDLE;
            core_ready <= 1'b1;
            {active_page, majority, velocity, gap, window_length, stream_enable, wait_limit} <= copy_response;
          end else if (!fabric_ready_seen) begin
            state <= CONTROL_IDLE;
            core_ready <= 1'b1;
          end
        end

        CONTROL_IDLE: begin
          if (command_valid) begin
            case (command)
              COMMAND_APPLY: begin
                state <= CONTROL_APPLY_DRAIN;
                merge_hold <= 1'b1;
                drain_count <= 5'(DRAIN_CYCLES - 1);
              end
              COMMAND_TABLE: begin
                state <= CONTROL_TABLE_OFFER;
                table_write_valid <= 1'b1;
                table_write_address <= command_table_address[8:3];
                table_word <= command_table_address[2:0];
                table_word_data <= command_table_data;
              end
              COMMAND_PAGE_SET: begin
                active_page <= command_page;
              end
              default: begin
              end
            endcase
          end
        end

        CONTROL_TABLE_OFFER: begin
          if (table_write_ready) begin
            state <= CONTROL_TABLE_WRITE;
            table_write_valid <= 1'b0;
          end
        end

        CONTROL_TABLE_WRITE: begin
          state <= CONTROL_IDLE;
        end

        CONTROL_APPLY_DRAIN: begin
          drain_count <= drain_count - 5'd1;
          if (drain_count == 5'd0) begin
            state <= CONTROL_APPLY_CLEAR;
            window_clear <= 1'b1;
            {majority, velocity, gap, window_length, stream_enable, wait_limit} <= command_configuration;
          end
        end

        CONTROL_APPLY_CLEAR: begin
          state <= CONTROL_IDLE;
          merge_hold <= 1'b0;
        end

        default: begin
          state <= CONTROL_IDLE;
        end
      endcase
    end
  end

  // table write request
  assign table_write_select = 4'b0001 << table_word[2:1];
  assign table_write_half = table_word[0];
  assign table_write_data = table_word_data;

  // event counters
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hit_count <= '0;
      trigger_count <= '0;
      pass_count <= '0;
    end else begin
      if (hit_issued) begin
        hit_count <= hit_count + 32'd1;
      end
      if (trigger_pulse) begin
        trigger_count <= trigger_count + 32'd1;
      end
      if (pass_over_pulse) begin
        pass_count <= pass_count + 32'd1;
      end
    end
  end

endmodule
