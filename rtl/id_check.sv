// ID field check
module id_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sector_start,
  input  logic        nibble_valid,
  input  logic [3:0]  nibble,
  input  logic        nibble_block,
  input  logic        nibble_first,
  input  logic        nibble_last,
  output logic [31:0] id,
  output logic        id_valid,
  output logic [1:0]  good_copies
);

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
  localparam logic [15:0] CRC_INITIAL = 16'hFFFF;

  logic        clear;
  logic [15:0] crc;
  logic [3:0]  position;
  logic        id_nibble;
  logic [15:0] crc_now;
  logic [15:0] crc_next;

  // Advance the CRC by four bits, most significant first
  function automatic logic [15:0] crc_step(input logic [15:0] value, input logic [3:0] data);
    logic [15:0] result;
    result = value;
    for (int i = 3; i >= 0; i--) begin
      if (result[15] ^ data[i]) begin
        result = {result[14:0], 1'b0} ^ CRC_POLYNOMIAL;
      end else begin
        result = {result[14:0], 1'b0};
      end
    end
    return result;
  endfunction

  assign id_nibble = nibble_valid && !nibble_block;
  assign crc_now = nibble_first ? CRC_INITIAL : crc;

  // Run over the ID bytes and the CRC bytes, so a good copy leaves zero
  assign crc_next = crc_step(crc_now, nibble);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      crc <= '0;
      position <= '0;
      id <= '0;
      id_valid <= 1'b0;
      good_copies <= '0;
    end else begin
      // Clear one cycle after the start so the end word of a sector closed by it still sees its result
      clear <= sector_start;
      if (clear) begin
        id_valid <= 1'b0;
        good_copies <= '0;
      end else if (id_nibble) begin
        crc <= crc_next;
        position <= nibble_first ? 4'd1 : position + 4'd1;

        // Shift in the four ID bytes until a copy has been good
        if (!id_valid && (nibble_first || position < 4'd8)) begin
          id <= {id[27:0], nibble};
        end

        if (nibble_last && crc_next == 16'd0) begin
          id_valid <= 1'b1;
          if (good_copies != 2'd3) begin
            good_copies <= good_copies + 2'd1;
          end
        end
      end
    end
  end

endmodule
