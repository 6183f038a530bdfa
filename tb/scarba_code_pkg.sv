// Sector coding for the testbench
package scarba_code_pkg;

  localparam int SECTOR_BITS = 32400;
  localparam int BLOCKS = 120;
  localparam int DATA_BLOCKS = 104;
  localparam int BLOCK_BYTES = 20;
  localparam int BLOCK_BITS = 240;
  localparam int RESYNC_BITS = 24;
  localparam int CODEWORDS = 20;
  localparam int PARITY = 16;
  localparam int BURST_WORDS = 1042;
  localparam int SECTOR_WORDS = 600;

  localparam logic [47:0] SM_PATTERN = 48'b010000000001000001000000000010100000010000000000;
  localparam logic [23:0] AM_PATTERN = 24'b010100000000100000000000;
  localparam logic [47:0] DS_PATTERN = 48'b010010100000000100000100000000100000100000000000;
  localparam logic [23:0] RS_PATTERN = 24'b010100000000010000000010;

  typedef logic [7:0] byte_t;

  // Galois field, Reed-Solomon, CRC and RLL
  class coding;

    static byte_t gf_exp [0:511];
    static int gf_log [0:255];
    static byte_t generator [0:PARITY];
    static bit tables_ready = 0;

    // Build field and generator tables
    static function void init_tables();
      int value;
      value = 1;
      for (int i = 0; i < 255; i++) begin
        gf_exp[i] = byte_t'(value);
        gf_exp[i + 255] = byte_t'(value);
        gf_log[value] = i;
        value = value << 1;
        if (value & 'h100)
          value = value ^ 'h11d;
      end
      gf_exp[510] = gf_exp[0];
      gf_exp[511] = gf_exp[1];
      gf_log[0] = 0;

      // multiply out (x - alpha^i) for i = 0 to 15
      for (int i = 0; i <= PARITY; i++)
        generator[i] = 0;
      generator[0] = 1;
      for (int root = 0; root < PARITY; root++) begin
        for (int i = PARITY; i > 0; i--)
          generator[i] = generator[i - 1] ^ gf_mul(generator[i], gf_exp[root]);
        generator[0] = gf_mul(generator[0], gf_exp[root]);
      end
      tables_ready = 1;
    endfunction

    static function byte_t gf_mul(byte_t a, byte_t b);
      if (a == 0 || b == 0)
        return 0;
      return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    static function byte_t gf_inv(byte_t a);
      return gf_exp[(255 - gf_log[a]) % 255];
    endfunction

    static function byte_t gf_pow_alpha(int power);
      int reduced;
      reduced = power % 255;
      if (reduced < 0)
        reduced += 255;
      return gf_exp[reduced];
    endfunction

    // Encode one codeword: bytes 0 to 103 hold data, 104 to 119 get parity
    static function void rs_encode(ref byte_t codeword [BLOCKS]);
      byte_t remainder [PARITY];
      byte_t feedback;
      for (int i = 0; i < PARITY; i++)
        remainder[i] = 0;
      for (int k = 0; k < DATA_BLOCKS; k++) begin
        feedback = codeword[k] ^ remainder[PARITY - 1];
        for (int j = PARITY - 1; j > 0; j--)
          remainder[j] = remainder[j - 1] ^ gf_mul(feedback, generator[j]);
        remainder[0] = gf_mul(feedback, generator[0]);
      end
      for (int m = 0; m < PARITY; m++)
        codeword[DATA_BLOCKS + m] = remainder[PARITY - 1 - m];
    endfunction

    // Syndromes S_j = r(alpha^j), byte k at x^(119-k)
    static function void rs_syndromes(ref byte_t codeword [BLOCKS], ref byte_t syndrome [PARITY]);
      byte_t accumulator;
      for (int j = 0; j < PARITY; j++) begin
        accumulator = 0;
        for (int k = 0; k < BLOCKS; k++)
          accumulator = gf_mul(accumulator, gf_exp[j]) ^ codeword[k];
        syndrome[j] = accumulator;
      end
    endfunction

    static function byte_t poly_eval(ref byte_t poly [34], input int degree, input byte_t x);
      byte_t accumulator;
      accumulator = 0;
      for (int i = degree; i >= 0; i--)
        accumulator = gf_mul(accumulator, x) ^ poly[i];
      return accumulator;
    endfunction

    // Errors-and-erasures decoding with the chip's rules for an uncorrectable codeword
    static function void rs_decode(ref byte_t codeword [BLOCKS], input bit erased [BLOCKS],
                                      output bit correctable, output int degree);
      byte_t syndrome [PARITY];
      byte_t lambda [34];
      byte_t previous [34];
      byte_t update [34];
      byte_t omega [34];
      byte_t delta;
      byte_t root_value;
      byte_t derivative;
      byte_t numerator;
      int erasures;
      int length;
      int roots;
      int root_block [34];
      bit all_zero;

      rs_syndromes(codeword, syndrome);
      for (int i = 0; i < 34; i++) begin
        lambda[i] = 0;
        previous[i] = 0;
      end
      lambda[0] = 1;

      // erasure locator
      erasures = 0;
      for (int k = 0; k < BLOCKS; k++) begin
        if (erased[k]) begin
          byte_t locator;
          locator = gf_pow_alpha(119 - k);
          for (int i = 33; i > 0; i--)
            lambda[i] = lambda[i] ^ gf_mul(locator, lambda[i - 1]);
          erasures++;
        end
      end
      if (erasures > PARITY) begin
        correctable = 0;
        degree = 0;
        return;
      end
      for (int i = 0; i < 34; i++)
        previous[i] = lambda[i];
      length = erasures;

      // Berlekamp-Massey from the erasure locator
      for (int r = erasures + 1; r <= PARITY; r++) begin
        delta = 0;
        for (int j = 0; j <= r - 1; j++)
          delta = delta ^ gf_mul(lambda[j], syndrome[r - 1 - j]);
        if (delta == 0) begin
          for (int i = 33; i > 0; i--)
            previous[i] = previous[i - 1];
          previous[0] = 0;
        end else begin
          for (int i = 0; i < 34; i++)
            update[i] = lambda[i] ^ ((i > 0) ? gf_mul(delta, previous[i - 1]) : 8'h00);
          if (2 * length <= r + erasures - 1) begin
            for (int i = 0; i < 34; i++)
              previous[i] = gf_mul(gf_inv(delta), lambda[i]);
            length = r + erasures - length;
          end else begin
            for (int i = 33; i > 0; i--)
              previous[i] = previous[i - 1];
            previous[0] = 0;
          end
          for (int i = 0; i < 34; i++)
            lambda[i] = update[i];
        end
      end

      degree = 0;
      for (int i = 0; i < 34; i++)
        if (lambda[i] != 0)
          degree = i;

      // roots at positions 0 to 119
      roots = 0;
      for (int k = 0; k < BLOCKS; k++) begin
        if (poly_eval(lambda, degree, gf_pow_alpha(-(119 - k))) == 0) begin
          if (roots < 34)
            root_block[roots] = k;
          roots++;
        end
      end
      correctable = (roots == degree) && (2 * degree - erasures <= PARITY) && (length == degree);
      if (!correctable)
        return;

      // evaluator and Forney values
      for (int i = 0; i < 34; i++)
        omega[i] = 0;
      for (int i = 0; i < PARITY; i++)
        for (int j = 0; j <= i; j++)
          omega[i] = omega[i] ^ gf_mul(syndrome[i - j], lambda[j]);
      for (int n = 0; n < roots; n++) begin
        byte_t locator;
        byte_t inverse;
        locator = gf_pow_alpha(119 - root_block[n]);
        inverse = gf_inv(locator);
        derivative = 0;
        for (int i = 1; i <= degree; i += 2)
          derivative = derivative ^ gf_mul(lambda[i], gf_pow_alpha((i - 1) * gf_log[inverse]));
        numerator = gf_mul(locator, poly_eval(omega, PARITY - 1, inverse));
        if (derivative == 0) begin
          correctable = 0;
          return;
        end
        codeword[root_block[n]] = codeword[root_block[n]] ^ gf_mul(numerator, gf_inv(derivative));
      end

      // the result must be a codeword
      rs_syndromes(codeword, syndrome);
      all_zero = 1;
      for (int j = 0; j < PARITY; j++)
        if (syndrome[j] != 0)
          all_zero = 0;
      if (!all_zero)
        $display("BENCH NOTE decoder result is no codeword");
    endfunction

    // CRC-16/CCITT over the four ID bytes
    static function logic [15:0] crc16(byte_t id [4]);
      logic [15:0] crc;
      crc = 16'hffff;
      for (int i = 0; i < 4; i++) begin
        crc = crc ^ {id[i], 8'h00};
        for (int b = 0; b < 8; b++)
          crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
      return crc;
    endfunction

    // RLL(1,7) encoding of a byte field
    static function void rll_encode(input byte_t data [], ref bit bits [$]);
      int pairs;
      int p;
      logic [1:0] current;
      logic [1:0] next;
      pairs = data.size() * 4;
      p = 0;
      while (p < pairs) begin
        current = data[p / 4][7 - 2 * (p % 4) -: 2];
        if (p + 1 < pairs) begin
          next = data[(p + 1) / 4][7 - 2 * ((p + 1) % 4) -: 2];
          if ((current == 2'b00 || current == 2'b10) && (next == 2'b00 || next == 2'b01)) begin
            case ({current, next})
              4'b0000: push_word(bits, 6'b101000);
              4'b0001: push_word(bits, 6'b100000);
              4'b1000: push_word(bits, 6'b001000);
              default: push_word(bits, 6'b010000);
            endcase
            p += 2;
            continue;
          end
        end
        case (current)
          2'b00: push_bits3(bits, 3'b101);
          2'b01: push_bits3(bits, 3'b100);
          2'b10: push_bits3(bits, 3'b001);
          default: push_bits3(bits, 3'b010);
        endcase
        p += 1;
      end
    endfunction

    static function void push_word(ref bit bits [$], input logic [5:0] word);
      for (int i = 5; i >= 0; i--)
        bits.push_back(word[i]);
    endfunction

    static function void push_bits3(ref bit bits [$], input logic [2:0] word);
      for (int i = 2; i >= 0; i--)
        bits.push_back(word[i]);
    endfunction

    // Sliding-block decoding of one three-bit word
    static function logic [1:0] rll_pair(logic [2:0] previous, bit has_previous,
                                            logic [2:0] current, logic [2:0] next, bit has_next);
      if (current == 3'b000) begin
        if (has_previous && (previous == 3'b100 || previous == 3'b010))
          return 2'b01;
        return 2'b00;
      end
      if (has_next && next == 3'b000)
        return (current == 3'b101 || current == 3'b100) ? 2'b00 : 2'b10;
      case (current)
        3'b101: return 2'b00;
        3'b100: return 2'b01;
        3'b001: return 2'b10;
        3'b010: return 2'b11;
        default: return 2'b00;
      endcase
    endfunction

  endclass

endpackage
