// Link receiver: registers the lanes at the pads, trains one delay per lane and parses
// bursts into link FIFO words. Untrained, it looks at the four cycles that start with a
// marker on link_frame, where every lane must show a single one whose position becomes
// the lane's delay, so that all lanes line up with link_frame three cycles later.
// Trained, it reads burst headers from the aligned word and writes data and
// configuration words into the FIFO.
module link_receiver
  import zsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      lane_frame,
  input  logic [23:0]               lane_data,
  output logic                      clock_enable,
  output logic                      fifo_write,
  output logic [FIFO_WORD_BITS-1:0] fifo_word,
  output logic                      trained
);

  localparam int LANES = 24;
  localparam int TAPS = 4;

  logic [TAPS-1:0]            frame_taps;
  logic [TAPS-1:0][LANES-1:0] lane_taps;
  logic [LANES-1:0][1:0]      lane_delay;
  logic [LANES-1:0][1:0]      lane_found;
  logic [LANES-1:0]           lane_single;
  logic [LANES-1:0]           aligned_word;

  logic       aligned_frame;
  logic       header;
  logic [3:0] header_type;
  logic       burst_start;
  logic       config_header;
  logic       in_burst;
  logic [5:0] words_left;
  logic       frame_first;
  logic       word_out;

  // pad registers and delay taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_taps <= '0;
    end else begin
      frame_taps <= {frame_taps[TAPS-2:0], lane_frame};
    end
  end

  always_ff @(posedge clk) begin
    lane_taps <= {lane_taps[TAPS-2:0], lane_data};
  end

  assign aligned_frame = frame_taps[TAPS-1];

  // training window and lane select
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [TAPS-1:0] window;

    assign window = {lane_taps[3][lane], lane_taps[2][lane], lane_taps[1][lane], lane_taps[0][lane]};
    assign lane_single[lane] = window == 4'b0001 || window == 4'b0010 || window == 4'b0100 || window == 4'b1000;
    assign lane_found[lane] = {window[3] || window[2], window[3] || window[1]};
    assign aligned_word[lane] = lane_taps[lane_delay[lane]][lane];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trained <= 1'b0;
      lane_delay <= '0;
    end else if (aligned_frame && !trained && &lane_single) begin
      trained <= 1'b1;
      lane_delay <= lane_found;
    end
  end

  // burst parser
  assign header = aligned_frame && trained && !in_burst;
  assign header_type = aligned_word[23:20];
  assign burst_start = header && (header_type == BURST_FRAME_START || header_type == BURST_DATA);
  assign config_header = header && header_type == BURST_CONFIG;
  assign word_out = in_burst || config_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      words_left <= '0;
      frame_first <= 1'b0;
    end else if (burst_start) begin
      in_burst <= 1'b1;
      words_left <= aligned_word[5:0];
      frame_first <= header_type == BURST_FRAME_START;
    end else if (in_burst) begin
      in_burst <= words_left != '0;
      words_left <= words_left - 1'b1;
      frame_first <= 1'b0;
    end
  end

  // FIFO word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= word_out;
    end
  end

  always_ff @(posedge clk) begin
    if (word_out) begin
      fifo_word <= {config_header, in_burst && frame_first, aligned_word};
    end
  end

  // The pad pin enables the clock directly, so the marker or header is captured at
  // the edge that ends its cycle while the unit is otherwise gated.
  assign clock_enable = lane_frame || |frame_taps || in_burst || fifo_write;

  fifo_write_when_trained: assert property (@(posedge clk) disable iff (!rst_n) fifo_write |-> trained);

endmodule
