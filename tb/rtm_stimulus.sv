// Seeded stimulus for the retransmission and timeout manager testbench
package rtm_stimulus_pkg;

  import rtm_pkg::*;

  class rtm_stimulus;

    int unsigned state;
    int unsigned salt;

    function new(int seed);
      state = mix(32'(seed) + 32'h0bad_cafe) | 32'h1;
      salt = 32'(seed) * 32'h9e37_79b9;
    endfunction

    function logic [31:0] mix(logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = (x ^ (x >> 16)) * 32'h7feb_352d;
      x = (x ^ (x >> 15)) * 32'h846c_a68b;
      return x ^ (x >> 16);
    endfunction

    // xorshift32
    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int permille);
      return int'(next() % 1000) < permille;
    endfunction

    // The first word names the write and segment, the rest is noise
    function logic [511:0] payload(int serial, int segment, logic [1:0] mark);
      logic [511:0] data;
      logic [31:0] word;
      data[31:0] = {mark, 6'(segment), 24'(serial)};
      word = mix(32'(serial * 64 + segment) ^ salt);
      for (int k = 1; k < 16; k++) begin
        word = mix(word + 32'(k));
        data[32 * k +: 32] = word;
      end
      return data;
    endfunction

    // Distinct nodes from first to last, one per replica slot
    function logic [3:0][7:0] nodes(int first, int last);
      logic [3:0][7:0] picked;
      for (int r = 0; r < 4; r++) begin
        bit clash;
        do begin
          picked[r] = 8'(range(first, last));
          clash = 0;
          for (int q = 0; q < r; q++)
            if (picked[q] == picked[r])
              clash = 1;
        end while (clash);
      end
      return picked;
    endfunction

    function logic [3:0] live(int replicas);
      logic [3:0] mask;
      mask = '0;
      while ($countones(mask) < replicas) begin
        int r;
        r = range(0, 3);
        mask[r] = 1;
      end
      return mask;
    endfunction

    // One start PSN in ten lies just below the 24-bit wrap
    function logic [23:0] psn();
      return chance(100) ? 24'hFFFFFF - 24'(range(0, 70)) : 24'(next());
    endfunction

  endclass

endpackage
