// AHB-Lite slave and register file in the fabric domain. Ordinary registers answer with no
// wait states. APPLY, TABLE_DATA, PAGE writes and counter reads are sent to the core as one
// command at a time and stall the data phase until the core answers; they end with ERROR if
// the core is in reset or goes into reset first. After its own reset the slave learns the
// active page back from the core before it takes a table or page access.
module trig_regs
  import trig_pkg::*;
(
  input  logic                     fabric_clk,
  input  logic                     fabric_reset_n,

  // AHB-Lite
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  // core state
  input  logic                     core_ready,
  output logic                     fabric_ready,

  // command crossing, requesting side
  output logic                     command_start,
  output logic                     command_abort,
  output logic [COMMAND_WIDTH-1:0] command_data,
  input  logic                     command_idle,
  input  logic                     command_done,
  input  logic [31:0]              command_response,

  // configuration copy crossing, serving side
  input  logic                     copy_valid,
  output logic                     copy_done,
  output logic [COPY_WIDTH-1:0]    copy_response
);

  // register offsets
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_STATUS = 12'h004;
  localparam logic [11:0] OFFSET_APPLY = 12'h008;
  localparam logic [11:0] OFFSET_MAJORITY = 12'h010;
  localparam logic [11:0] OFFSET_VELOCITY = 12'h014;
  localparam logic [11:0] OFFSET_GAP = 12'h018;
  localparam logic [11:0] OFFSET_WINDOW = 12'h01C;
  localparam logic [11:0] OFFSET_MERGE = 12'h020;
  localparam logic [11:0] OFFSET_TABLE_ADDR = 12'h030;
  localparam logic [11:0] OFFSET_TABLE_DATA = 12'h034;
  localparam logic [11:0] OFFSET_PAGE = 12'h038;
  localparam logic [11:0] OFFSET_HIT_COUNT = 12'h040;
  localparam logic [11:0] OFFSET_TRIGGER_COUNT = 12'h044;
  localparam logic [11:0] OFFSET_PASS_COUNT = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h4D54_0101;

  // commands to the core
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

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_ERROR,
    ACCESS_PAGE,
    ACCESS_START,
    ACCESS_WAIT
  } access_state_t;

  access_state_t state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        write_pending;
  logic [11:0] data_address;
  logic [2:0]  access_command;
  logic [31:0] response_value;

  logic [MAJORITY_WIDTH-1:0] majority;
  logic [VELOCITY_WIDTH-1:0] velocity;
  logic [GAP_WIDTH-1:0] gap;
  logic [WINDOW_WIDTH-1:0] window_length;
  logic [NUM_STREAMS-1:0] stream_enable;
  logic [WAIT_LIMIT_WIDTH-1:0] wait_limit;
  logic [PAGE_ADDRESS_WIDTH-1:0] table_address;
  logic        page;
  logic        page_known;
  logic        learn_pending;

  logic        core_ready_seen;
  logic        transfer;
  logic [11:0] address;
  logic        word_access;
  logic        command_access;
  logic        page_read;
  logic [2:0]  decoded_command;
  logic        access_launch;
  logic        learn_start;
  logic        launch_access;
  logic        launch_learn;
  logic [COPY_WIDTH-2:0] configuration;
  logic [4:0]  majority_written;

  trig_sync u_core_ready_sync (
    .clk(fabric_clk),
    .d(core_ready),
    .q(core_ready_seen)
  );

  // address phase decode
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address = {ahb_haddr[11:2], 2'b00};
  assign word_access = (ahb_hsize == 3'b010);
  assign page_read = ~ahb_hwrite & (address == OFFSET_PAGE);

  always_comb begin
    command_access = 1'b1;
    decoded_command = COMMAND_APPLY;
    if (ahb_hwrite) begin
      case (address)
        OFFSET_APPLY: decoded_command = COMMAND_APPLY;
        OFFSET_TABLE_DATA: decoded_command = COMMAND_TABLE;
        OFFSET_PAGE: decoded_command = COMMAND_PAGE_SET;
        default: command_access = 1'b0;
      endcase
    end else begin
      case (address)
        OFFSET_HIT_COUNT: decoded_command = COMMAND_HIT_COUNT;
        OFFSET_TRIGGER_COUNT: decoded_command = COMMAND_TRIGGER_COUNT;
        OFFSET_PASS_COUNT: decoded_command = COMMAND_PASS_COUNT;
        default: command_access = 1'b0;
      endcase
    end
  end

  // command launch
  // Every command waits until the page is known, since the page learning uses the same crossing.
  assign access_launch = (state == ACCESS_START) & core_ready_seen & page_known & ~learn_pending & command_idle;
  assign learn_start = ~page_known & ~learn_pending & core_ready_seen & command_idle;
  assign configuration = {majority, velocity, gap, window_length, stream_enable, wait_limit};

  // The start comes from flops, so that the asynchronous assertion of the fabric reset can
  // never raise it and reload the holding register while the core is reading it.
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      launch_access <= 1'b0;
      launch_learn <= 1'b0;
    end else begin
      launch_access <= access_launch;
      launch_learn <= learn_start;
    end
  end

  assign command_start = launch_access | launch_learn;
  assign command_data[62:0] = configuration;
  assign command_data[94:63] = ahb_hwdata;
  assign command_data[103:95] = table_address;
  assign command_data[104] = ahb_hwdata[0];
  assign command_data[107:105] = launch_learn ? COMMAND_PAGE_GET : access_command;

  // A core reset keeps core_ready low for at least its minimum length of 32 core cycles plus
  // the configuration copy, so two fabric edges always see it and a command held over the
  // reset is dropped before the core can serve it again.
  assign command_abort = ~core_ready_seen & ((state == ACCESS_WAIT) | learn_pending);

  // access sequence
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      state <= ACCESS_IDLE;
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
      write_pending <= 1'b0;
      data_address <= '0;
      access_command <= COMMAND_APPLY;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          write_pending <= 1'b0;
          if (transfer) begin
            data_address <= address;
            access_command <= decoded_command;
            if (!word_access || (command_access && !core_ready_seen)) begin
              state <= ACCESS_ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (command_access) begin
              state <= ACCESS_START;
              hreadyout_q <= 1'b0;
            end else if (page_read && !page_known) begin
              state <= ACCESS_PAGE;
              hreadyout_q <= 1'b0;
            end else begin
              write_pending <= ahb_hwrite;
            end
          end
        end

        ACCESS_ERROR: begin
          state <= ACCESS_IDLE;
          hreadyout_q <= 1'b1;
        end

        ACCESS_PAGE: begin
          if (page_known) begin
            state <= ACCESS_IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        ACCESS_START: begin
          if (!core_ready_seen) begin
            state <= ACCESS_ERROR;
            hresp_q <= 1'b1;
          end else if (access_launch) begin
            state <= ACCESS_WAIT;
          end
        end

        ACCESS_WAIT: begin
          if (command_done) begin
            state <= ACCESS_IDLE;
            hreadyout_q <= 1'b1;
          end else if (!core_ready_seen) begin
            state <= ACCESS_ERROR;
            hresp_q <= 1'b1;
          end
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // response capture
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      response_value <= '0;
    end else if ((state == ACCESS_WAIT) && command_done) begin
      response_value <= command_response;
    end
  end

  // majority clamp
  always_comb begin
    majority_written = ahb_hwdata[4:0];
    if (ahb_hwdata[4:0] < 5'd2) begin
      majority_written = 5'd2;
    end else if (ahb_hwdata[4:0] > 5'd16) begin
      majority_written = 5'd16;
    end
  end

  // configuration and table address
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      majority <= MAJORITY_DEFAULT;
      velocity <= VELOCITY_DEFAULT;
      gap <= GAP_DEFAULT;
      window_length <= WINDOW_DEFAULT;
      stream_enable <= STREAM_ENABLE_DEFAULT;
      wait_limit <= WAIT_LIMIT_DEFAULT;
      table_address <= '0;
    end else if (write_pending) begin
      case (data_address)
        OFFSET_MAJORITY: majority <= majority_written;
        OFFSET_VELOCITY: velocity <= ahb_hwdata[9:0];
        OFFSET_GAP: gap <= ahb_hwdata[15:0];
        OFFSET_WINDOW: window_length <= ahb_hwdata[19:0];
        OFFSET_MERGE: begin
          stream_enable <= ahb_hwdata[3:0];
          wait_limit <= ahb_hwdata[15:8];
        end
        OFFSET_TABLE_ADDR: table_address <= ahb_hwdata[8:0];
        default: begin
        end
      endcase
    end else if ((state == ACCESS_WAIT) && command_done && (access_command == COMMAND_TABLE)) begin
      // A load that runs past the end of a page wraps within it, so the page in use is never written.
      table_address[7:0] <= table_address[7:0] + 8'd1;
    end
  end

  // active page
  // With the core not ready the core will copy its page from here, so the local value is
  // the active page and needs no learning.
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      page <= 1'b0;
      page_known <= 1'b0;
      learn_pending <= 1'b0;
    end else begin
      if (learn_pending) begin
        if (command_done) begin
          learn_pending <= 1'b0;
          page <= command_response[0];
          page_known <= 1'b1;
        end else if (!core_ready_seen) begin
          learn_pending <= 1'b0;
          page_known <= 1'b1;
        end
      end else if (learn_start) begin
        learn_pending <= 1'b1;
      end else if (!page_known && !core_ready_seen) begin
        page_known <= 1'b1;
      end

      if ((state == ACCESS_WAIT) && command_done && (access_command == COMMAND_PAGE_SET)) begin
        page <= ahb_hwdata[0];
      end

      if (copy_valid) begin
        page_known <= 1'b1;
      end
    end
  end

  // configuration copy for the core
  assign copy_done = copy_valid;
  assign copy_response = {page, configuration};

  // fabric state for the core
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      fabric_ready <= 1'b0;
    end else begin
      fabric_ready <= 1'b1;
    end
  end

  // read data
  always_comb begin
    case (data_address)
      OFFSET_ID: ahb_hrdata = ID_VALUE;
      OFFSET_STATUS: ahb_hrdata = {28'd0, page, 1'b0, page_known, core_ready_seen};
      OFFSET_MAJORITY: ahb_hrdata = {27'd0, majority};
      OFFSET_VELOCITY: ahb_hrdata = {22'd0, velocity};
      OFFSET_GAP: ahb_hrdata = {16'd0, gap};
      OFFSET_WINDOW: ahb_hrdata = {12'd0, window_length};
      OFFSET_MERGE: ahb_hrdata = {16'd0, wait_limit, 4'd0, stream_enable};
      OFFSET_TABLE_ADDR: ahb_hrdata = {23'd0, table_address};
      OFFSET_PAGE: ahb_hrdata = {31'd0, page};
      OFFSET_HIT_COUNT: ahb_hrdata = response_value;
      OFFSET_TRIGGER_COUNT: ahb_hrdata = response_value;
      OFFSET_PASS_COUNT: ahb_hrdata = response_value;
      default: ahb_hrdata = 32'd0;
    endcase
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

endmodule
