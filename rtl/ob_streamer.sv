// Output bus streamer
module ob_streamer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,

  // buffer_ctl and sector_status
  input  logic        stream_ready,
  output logic        stream_start,
  output logic        stream_done,
  output logic        stream_read,
  output logic [9:0]  stream_word,
  input  logic [31:0] stream_read_data,
  input  logic [15:0] stream_header,
  input  logic [15:0] stream_trailer,

  // pads
  output logic        ob_clk,
  output logic [15:0] ob_data
);

  localparam logic [11:0] LAST_READ = 12'd2079;
  localparam logic [11:0] LAST_BEAT = 12'd2085;
  localparam logic [10:0] TRAILER_WORD = 11'd1041;
  localparam logic [10:0] CLEAR_WORD = 11'd1042;
  localparam logic [3:0]  GAP_CYCLES = 4'd12;

  logic        reset_sample;
  logic        bus_rst_n;
  logic        running;
  logic [11:0] beat;
  logic [3:0]  gap;
  logic        last_beat;
  logic [10:0] word_index;
  logic [15:0] next_word;
  logic        bus_enable;
  logic        bus_clk;

  // Sample the reset so the pads fall on a clock edge, never in mid-cycle
  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
  end

  assign bus_rst_n = test_mode ? rst_n : reset_sample;

  // Beat b of a burst is the cycle that ends with bus edge b - 1; even edges load a word
  assign stream_start = ~running & (gap == 4'd0) & stream_ready;
  assign stream_done = running & last_beat;
  assign stream_read = running && beat[1:0] == 2'd0 && beat <= LAST_READ;
  assign stream_word = beat[11:2];
  assign bus_enable = running && beat != 12'd0;

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      running <= 1'b0;
      beat <= 12'd0;
      gap <= 4'd0;
      last_beat <= 1'b0;
    end else if (stream_start) begin
      running <= 1'b1;
      beat <= 12'd0;
      last_beat <= 1'b0;
    end else if (stream_done) begin
      running <= 1'b0;
      gap <= GAP_CYCLES;
      last_beat <= 1'b0;
    end else if (running) begin
      beat <= beat + 12'd1;
      // Flag the last beat a cycle ahead
      last_beat <= (beat == LAST_BEAT - 12'd1);
    end else if (gap != 4'd0) begin
      gap <= gap - 4'd1;
    end
  end

  // Select header, two bytes of a buffer word, trailer, then zero
  assign word_index = beat[11:1];

  always_comb begin
    if (word_index == 11'd0) begin
      next_word = stream_header;
    end else if (word_index == TRAILER_WORD) begin
      next_word = stream_trailer;
    end else if (word_index == CLEAR_WORD) begin
      next_word = 16'd0;
    end else if (word_index[0]) begin
      next_word = {stream_read_data[7:0], stream_read_data[15:8]};
    end else begin
      next_word = {stream_read_data[23:16], stream_read_data[31:24]};
    end
  end

  // Bus and forwarded-clock registers beside the east pads
  clock_gate u_bus_clock_gate (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      ob_clk <= 1'b0;
      ob_data <= 16'd0;
    end else begin
      ob_clk <= ~ob_clk & ~last_beat;
      if (!ob_clk) begin
        ob_data <= next_word;
      end
    end
  end

endmodule
