// Four-way merge. In every cycle it issues the earliest head among the enabled streams into
// the merge output register, comparing times by the sign of their 48-bit difference and
// breaking ties towards the lower stream. An enabled stream without an eligible hit holds
// the merge until its starve count, which includes the current cycle, reaches the wait
// limit; the merge then passes it over.
module trig_merge
  import trig_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,

  input  logic [NUM_STREAMS-1:0]                 stream_enable,
  input  logic [WAIT_LIMIT_WIDTH-1:0]            wait_limit,
  input  logic                                   hold,

  input  logic [NUM_STREAMS-1:0]                 head_valid,
  input  logic [NUM_STREAMS-1:0][KEY_WIDTH-1:0]  head_data,
  output logic [NUM_STREAMS-1:0]                 pop,

  output logic                                   issue_valid,
  output logic [TIME_WIDTH-1:0]                  issue_time,
  output logic [STRING_WIDTH-1:0]                issue_string,
  output logic [FLOOR_WIDTH-1:0]                 issue_floor,
  output logic                                   pass_over
);

  localparam int TIME_LSB = KEY_WIDTH - TIME_WIDTH;

  logic [NUM_STREAMS-1:0] eligible;
  logic [NUM_STREAMS-1:0] waited;
  logic [NUM_STREAMS-1:0] winner;
  logic                   go;

  assign eligible = head_valid & stream_enable;

  // starve counts
  // starve holds the count that the stream has in this cycle if it has no eligible hit, so
  // whether that count reaches the wait limit is known a cycle ahead and kept in expired.
  logic [WAIT_LIMIT_WIDTH-1:0] starve [NUM_STREAMS];
  logic [WAIT_LIMIT_WIDTH-1:0] starve_now [NUM_STREAMS];
  logic [WAIT_LIMIT_WIDTH-1:0] starve_next [NUM_STREAMS];
  logic [NUM_STREAMS-1:0]      expired;

  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      starve_now[stream] = eligible[stream] ? '0 : starve[stream];
      starve_next[stream] = (&starve_now[stream]) ? starve_now[stream] : starve_now[stream] + 1'b1;
      waited[stream] = eligible[stream] | ~stream_enable[stream] | expired[stream];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        starve[stream] <= '0;
      end
      expired <= '0;
    end else begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        starve[stream] <= starve_next[stream];
        expired[stream] <= starve_next[stream] >= wait_limit;
      end
    end
  end

  // pairwise order
  // earlier[i][j] (i < j): stream j holds the strictly earlier time, read from the sign of
  // t_j - t_i. Each pair is compared once, so the order stays consistent at the wrap.
  logic [NUM_STREAMS-1:0][NUM_STREAMS-1:0] earlier;
  logic [TIME_WIDTH-1:0] difference [NUM_STREAMS][NUM_STREAMS];

  always_comb begin
    for (int first = 0; first < NUM_STREAMS; first++) begin
      for (int second = 0; second < NUM_STREAMS; second++) begin
        difference[first][second] = '0;
        earlier[first][second] = 1'b0;
      end
    end
    for (int first = 0; first < NUM_STREAMS; first++) begin
      for (int second = first + 1; second < NUM_STREAMS; second++) begin
        difference[first][second] = head_data[second][KEY_WIDTH-1:TIME_LSB] - head_data[first][KEY_WIDTH-1:TIME_LSB];
        earlier[first][second] = difference[first][second][TIME_WIDTH-1];
      end
    end
  end

  // earliest eligible head, ties to the lower stream
  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      winner[stream] = eligible[stream];
      for (int other = 0; other < NUM_STREAMS; other++) begin
        if (other < stream) begin
          winner[stream] = winner[stream] & (~eligible[other] | earlier[other][stream]);
        end else if (other > stream) begin
          winner[stream] = winner[stream] & (~eligible[other] | ~earlier[stream][other]);
        end
      end
    end
  end

  assign go = ~hold & (|eligible) & (&waited);
  assign pop = winner & {NUM_STREAMS{go}};

  // merge output register (stage 0)
  logic [KEY_WIDTH-1:0] selected;

  always_comb begin
    selected = '0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      selected = selected | (head_data[stream] & {KEY_WIDTH{winner[stream]}});
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      pass_over <= 1'b0;
    end else begin
      issue_valid <= go;
      pass_over <= go & |(stream_enable & ~eligible);
    end
  end

  always_ff @(posedge core_clk) begin
    {issue_time, issue_string, issue_floor} <= selected;
  end

endmodule
