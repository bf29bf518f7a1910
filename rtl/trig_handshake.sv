// Four-phase request/acknowledge between two clock domains. The request data is held in a
// register of the requesting domain loaded at request_start, the response in a register of
// the serving domain loaded at serve_done; neither has a reset, so a reset of one side never
// changes data that the other side is capturing. The requesting side drops its request on
// request_abort when it learns that the serving side was reset; an acknowledge seen in the
// same cycle still counts as request_done. request_start must come from a flop with reset, so
// that no reset of the requesting side can raise it and reload the request holding register.
module trig_handshake #(
  parameter int REQUEST_WIDTH = 1,
  parameter int RESPONSE_WIDTH = 1,
  localparam int REQUEST_BITS = (REQUEST_WIDTH > 0) ? REQUEST_WIDTH : 1
) (
  // requesting side
  input  logic                      request_clk,
  input  logic                      request_reset_n,
  input  logic                      request_start,
  input  logic                      request_abort,
  input  logic [REQUEST_BITS-1:0]   request_data,
  output logic                      request_idle,
  output logic                      request_done,
  output logic [RESPONSE_WIDTH-1:0] request_response,

  // serving side
  input  logic                      serve_clk,
  input  logic                      serve_reset_n,
  output logic                      serve_valid,
  output logic [REQUEST_BITS-1:0]   serve_data,
  input  logic                      serve_done,
  input  logic [RESPONSE_WIDTH-1:0] serve_response
);

  logic request_level;
  logic answer_seen;
  logic request_seen;
  logic pending;
  logic answer_level;
  logic [RESPONSE_WIDTH-1:0] response_hold;

  // requesting side
  always_ff @(posedge request_clk or negedge request_reset_n) begin
    if (!request_reset_n) begin
      request_level <= 1'b0;
    end else if (request_abort) begin
      request_level <= 1'b0;
    end else if (request_start) begin
      request_level <= 1'b1;
    end else if (answer_seen) begin
      request_level <= 1'b0;
    end
  end

  generate
    if (REQUEST_WIDTH > 0) begin : g_request_hold
      logic [REQUEST_BITS-1:0] request_hold;

      always_ff @(posedge request_clk) begin
        if (request_start) begin
          request_hold <= request_data;
        end
      end

      assign serve_data = request_hold;
    end else begin : g_no_request_data
      assign serve_data = '0;
    end
  endgenerate

  trig_sync u_answer_sync (
    .clk(request_clk),
    .d(answer_level),
    .q(answer_seen)
  );

  assign request_idle = ~request_level & ~answer_seen;
  assign request_done = request_level & answer_seen;
  assign request_response = response_hold;

  // serving side
  trig_sync u_request_sync (
    .clk(serve_clk),
    .d(request_level),
    .q(request_seen)
  );

  // A request taken here is always completed, even if the requesting side is reset meanwhile,
  // and its acknowledge then falls again as soon as the request line is seen low. The minimum
  // reset lengths (core 32 core cycles, fabric 8 fabric cycles) make this safe: a reset
  // requesting side loads no new request before the serving side has finished with the old
  // one, and a request held over a reset of this side is dropped before this side leaves
  // reset, since the requesting side sees the other side's ready level fall first.
  always_ff @(posedge serve_clk or negedge serve_reset_n) begin
    if (!serve_reset_n) begin
      pending <= 1'b0;
      answer_level <= 1'b0;
    end else if (pending) begin
      if (serve_done) begin
        pending <= 1'b0;
        answer_level <= 1'b1;
      end
    end else if (answer_level) begin
      if (!request_seen) begin
        answer_level <= 1'b0;
      end
    end else if (request_seen) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge serve_clk) begin
    if (pending && serve_done) begin
      response_hold <= serve_response;
    end
  end

  assign serve_valid = pending;

endmodule
