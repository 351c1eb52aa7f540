// Line code, checksums, Reed-Solomon encoder and packet scoreboard of the receiver testbenches.
`timescale 1ns / 1ps
package srx_tb_pkg;

  // SYMBOL ENCODING
  // A lane symbol is kept as an int: bit 10 marks a raw 10-bit code in bits 9:0, otherwise bit 8 is the K flag.
  localparam int SYMBOL_RAW = 1 << 10;
  localparam int SYMBOL_K = 1 << 8;

  // A raw code picked by the running disparity: bits 9:0 at negative, bits 21:12 at positive. The disparity
  // flips after it when bit 22 is set, so a pair of such codes can leave the line as it found it.
  localparam int SYMBOL_BY_DISPARITY = 1 << 11;
  localparam int SYMBOL_FLIP = 1 << 22;

  localparam int K28_0 = SYMBOL_K | 8'h1C;
  localparam int K28_2 = SYMBOL_K | 8'h5C;
  localparam int K28_5 = SYMBOL_K | 8'hBC;
  localparam int K28_6 = SYMBOL_K | 8'hDC;
  localparam int K23_7 = SYMBOL_K | 8'hF7;
  localparam int K27_7 = SYMBOL_K | 8'hFB;
  localparam int K29_7 = SYMBOL_K | 8'hFD;
  localparam int IDLE = 8'h00;

  // 8B/10B TABLES
  // Codes for negative running disparity, written abcdei and fghj with a as the most significant digit.
  localparam logic [5:0] CODE_6B [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [3:0] CODE_4B [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };
  localparam logic [3:0] CODE_4B_K28 [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111
  };

  function automatic int count_ones(input logic [9:0] value);
    int total = 0;
    for (int i = 0; i < 10; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  // Returns the code with a in bit 0 and updates the running disparity (1 = positive).
  function automatic logic [9:0] encode_8b10b(input int symbol, inout bit disparity);
    logic [7:0] data;
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] code6;
    logic [3:0] code4;
    logic [9:0] result;
    bit control;

    if ((symbol & SYMBOL_RAW) != 0) begin
      return symbol[9:0];
    end
    if ((symbol & SYMBOL_BY_DISPARITY) != 0) begin
      result = disparity ? 10'(symbol >> 12) : symbol[9:0];
      disparity ^= (symbol & SYMBOL_FLIP) != 0;
      return result;
    end
    data = symbol[7:0];
    control = (symbol & SYMBOL_K) != 0;
    low = data[4:0];
    high = data[7:5];

    // 5B/6B
    if (control && low == 5'd28) begin
      code6 = 6'b001111;
    end else begin
      code6 = CODE_6B[low];
    end
    if (disparity && (count_ones({4'b0, code6}) != 3 || low == 5'd7)) begin
      code6 = ~code6;
    end
    if (count_ones({4'b0, code6}) != 3) begin
      disparity = !disparity;
    end

    // 3B/4B
    if (control && low == 5'd28) begin
      code4 = CODE_4B_K28[high];
      if (disparity) begin
        code4 = ~code4;
      end
    end else begin
      code4 = CODE_4B[high];
      if (high == 3'd7) begin
        if (control || (!disparity && (low == 17 || low == 18 || low == 20))
            || (disparity && (low == 11 || low == 13 || low == 14))) begin
          code4 = 4'b0111;
        end
      end
      if (disparity && (count_ones({6'b0, code4}) != 2 || high == 3'd3)) begin
        code4 = ~code4;
      end
    end
    if (count_ones({6'b0, code4}) != 2) begin
      disparity = !disparity;
    end

    for (int i = 0; i < 6; i++) begin
      result[i] = code6[5 - i];
    end
    for (int i = 0; i < 4; i++) begin
      result[6 + i] = code4[3 - i];
    end
    return result;
  endfunction

  // CHECKSUMS
  function automatic logic [15:0] crc16(input byte unsigned data[$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[n]) begin
      crc ^= {data[n], 8'h00};
      for (int i = 0; i < 8; i++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[n]) begin
      crc ^= {24'h0, data[n]};
      for (int i = 0; i < 8; i++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // GALOIS FIELD
  function automatic byte unsigned gf_multiply(input byte unsigned a, input byte unsigned b);
    logic [7:0] product = 8'h00;
    logic [7:0] shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= shifted;
      end
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic byte unsigned gf_power(input int exponent);
    byte unsigned value = 8'h01;
    for (int i = 0; i < exponent % 255; i++) begin
      value = gf_multiply(value, 8'h02);
    end
    return value;
  endfunction

  function automatic byte unsigned gf_inverse(input byte unsigned a);
    for (int i = 1; i < 256; i++) begin
      if (gf_multiply(a, byte'(i)) == 8'h01) begin
        return byte'(i);
      end
    end
    return 8'h00;
  endfunction

  // REED-SOLOMON ENCODER
  // g(x) and q(x) coefficients, index = degree.
  function automatic void rs_polynomials(output byte unsigned generator[5], output byte unsigned extension[4]);
    byte unsigned scale;
    generator = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int root = 0; root < 4; root++) begin
      byte unsigned alpha = gf_power(root);
      for (int d = 4; d > 0; d--) begin
        generator[d] = generator[d - 1] ^ gf_multiply(generator[d], alpha);
      end
      generator[0] = gf_multiply(generator[0], alpha);
    end
    extension = '{8'h01, 8'h00, 8'h00, 8'h00};
    scale = 8'h01;
    for (int root = 1; root < 4; root++) begin
      byte unsigned alpha = gf_power(root);
      for (int d = 3; d > 0; d--) begin
        extension[d] = extension[d - 1] ^ gf_multiply(extension[d], alpha);
      end
      extension[0] = gf_multiply(extension[0], alpha);
      scale = gf_multiply(scale, 8'h01 ^ alpha);
    end
    scale = gf_inverse(scale);
    for (int d = 0; d < 4; d++) begin
      extension[d] = gf_multiply(extension[d], scale);
    end
  endfunction

  // Appends the codeword of one chunk: the info symbols, then four parity symbols.
  function automatic void rs_encode(input byte unsigned chunk[$], inout byte unsigned stream[$]);
    byte unsigned generator[5];
    byte unsigned extension[4];
    byte unsigned remainder[4] = '{8'h00, 8'h00, 8'h00, 8'h00};
    byte unsigned feedback;

    rs_polynomials(generator, extension);
    for (int i = 1; i < chunk.size(); i++) begin
      feedback = chunk[i] ^ remainder[3];
      for (int d = 3; d > 0; d--) begin
        remainder[d] = remainder[d - 1] ^ gf_multiply(feedback, generator[d]);
      end
      remainder[0] = gf_multiply(feedback, generator[0]);
    end
    foreach (chunk[i]) begin
      stream.push_back(chunk[i]);
    end
    for (int d = 0; d < 4; d++) begin
      stream.push_back(remainder[3 - d] ^ gf_multiply(chunk[0], extension[3 - d]));
    end
  endfunction

  function automatic bit rs_syndromes_zero(input byte unsigned codeword[$]);
    int length = codeword.size();
    for (int j = 0; j < 4; j++) begin
      byte unsigned syndrome = (j == 0) ? codeword[0] : 8'h00;
      for (int i = 1; i < length; i++) begin
        syndrome ^= gf_multiply(codeword[i], gf_power(j * (length - 1 - i)));
      end
      if (syndrome != 8'h00) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Codeword symbols that carry info bytes of the given count at codeword length n.
  function automatic int stream_symbols(input int info_bytes, input int cw_length);
    int chunk = cw_length - 4;
    return info_bytes + 4 * ((info_bytes + chunk - 1) / chunk);
  endfunction

  function automatic int gf_log(input byte unsigned a);
    byte unsigned value = 8'h01;
    for (int e = 0; e < 255; e++) begin
      if (value == a) begin
        return e;
      end
      value = gf_multiply(value, 8'h02);
    end
    return -1;
  endfunction

  function automatic byte unsigned gf_divide(input byte unsigned a, input byte unsigned b);
    return gf_multiply(a, gf_inverse(b));
  endfunction

  // Outcome of the port's decoding rule for one codeword: symbols corrected (0, 1, 2) or -1 when uncorrectable.
  function automatic int rs_outcome(input byte unsigned codeword[$]);
    int length = codeword.size();
    byte unsigned syndrome[4];
    byte unsigned discriminant;
    byte unsigned sigma1;
    byte unsigned sigma2;
    byte unsigned locator;
    byte unsigned value;
    int roots = 0;
    int exponent;

    for (int j = 0; j < 4; j++) begin
      syndrome[j] = (j == 0) ? codeword[0] : 8'h00;
      for (int i = 1; i < length; i++) begin
        syndrome[j] ^= gf_multiply(codeword[i], gf_power(j * (length - 1 - i)));
      end
    end
    if (syndrome[0] == 0 && syndrome[1] == 0 && syndrome[2] == 0 && syndrome[3] == 0) begin
      return 0;
    end
    discriminant = gf_multiply(syndrome[1], syndrome[1]) ^ gf_multiply(syndrome[0], syndrome[2]);
    if (discriminant == 0) begin
      if (syndrome[0] == 0) begin
        return -1;
      end
      if (syndrome[1] == 0 && syndrome[2] == 0 && syndrome[3] == 0) begin
        return 1;
      end
      locator = gf_divide(syndrome[1], syndrome[0]);
      exponent = gf_log(locator);
      if (syndrome[2] == gf_multiply(syndrome[1], locator) && syndrome[3] == gf_multiply(syndrome[2], locator)
          && exponent >= 0 && exponent <= length - 2) begin
        return 1;
      end
      return -1;
    end
    sigma1 = gf_divide(gf_multiply(syndrome[1], syndrome[2]) ^ gf_multiply(syndrome[0], syndrome[3]), discriminant);
    sigma2 = gf_divide(gf_multiply(syndrome[1], syndrome[3]) ^ gf_multiply(syndrome[2], syndrome[2]), discriminant);
    if (sigma2 == 0) begin
      roots++;
    end
    for (int e = 0; e <= length - 2; e++) begin
      value = gf_power(e);
      if ((gf_multiply(value, value) ^ gf_multiply(sigma1, value) ^ sigma2) == 0) begin
        roots++;
      end
    end
    return (roots == 2) ? 2 : -1;
  endfunction

  // PACKETS
  class srx_tb_packet;
    int serial;
    byte unsigned info[$];        // every info byte, both CRCs included
    byte unsigned delivered[$];   // what the port hands on: header bytes 0..3 and the payload
    byte unsigned stream[$];      // codewords after errors are added
    int errors[$];                // symbol positions hit in the stream
    bit expect_error;
    bit content_known = 1'b1;
    bit at_risk;
    int symbols;
    int corrected;
    int uncorrectable;
    realtime sent_start;
    realtime sent_end;

    function new(int serial_number, byte unsigned flags, byte unsigned data_type, int payload_length,
                 int cw_length, int unsigned seed);
      byte unsigned header[$];
      logic [15:0] header_crc;
      logic [31:0] payload_crc;
      int unsigned state = seed;

      serial = serial_number;
      header = '{flags, data_type, byte'(serial_number), byte'(serial_number >> 8)};
      header_crc = crc16(header);
      info = header;
      info.push_back(header_crc[15:8]);
      info.push_back(header_crc[7:0]);
      delivered = header;
      for (int i = 0; i < payload_length; i++) begin
        state = state * 32'd1103515245 + 32'd12345;
        info.push_back(byte'(state >> 16));
        delivered.push_back(byte'(state >> 16));
      end
      payload_crc = crc32(info);
      for (int i = 0; i < 4; i++) begin
        info.push_back(payload_crc[8 * i +: 8]);
      end
      encode(cw_length);
    endfunction

    function void encode(int cw_length);
      byte unsigned chunk[$];
      stream.delete();
      for (int base = 0; base < info.size(); base += cw_length - 4) begin
        chunk.delete();
        for (int i = base; i < info.size() && i < base + cw_length - 4; i++) begin
          chunk.push_back(info[i]);
        end
        rs_encode(chunk, stream);
      end
      symbols = stream.size();
    endfunction

    function int line_number();
      return (delivered.size() >= 4) ? int'({delivered[3], delivered[2]}) : -1;
    endfunction

    // Breaks a checksum before encoding, so the codewords stay clean and the port must flag the packet.
    function void spoil_checksum(bit header, int cw_length);
      if (header) begin
        byte unsigned covered[$];
        logic [31:0] payload_crc;
        info[4] ^= 8'h01;
        covered = info[0:info.size() - 5];
        payload_crc = crc32(covered);
        for (int i = 0; i < 4; i++) begin
          info[info.size() - 4 + i] = payload_crc[8 * i +: 8];
        end
      end else begin
        info[info.size() - 1] ^= 8'h80;
      end
      encode(cw_length);
      expect_error = 1'b1;
    endfunction

    // Adds symbol errors to codeword `index`: a count of 1 or 2 is corrected, 3 is not.
    function void add_errors(int index, int count, bit extension, int cw_length, int unsigned seed);
      int first = index * cw_length;
      int length = (first + cw_length <= symbols) ? cw_length : symbols - first;
      int positions[$];
      int unsigned state = seed;
      int position;
      if (first >= symbols) begin
        return;
      end
      if (extension) begin
        positions.push_back(0);
      end
      while (positions.size() < count) begin
        state = state * 32'd1103515245 + 32'd12345;
        position = int'((state >> 8) % length);
        foreach (positions[i]) begin
          if (positions[i] == position) begin
            position = -1;
          end
        end
        if (position >= 0) begin
          positions.push_back(position);
        end
      end
      // three errors are redrawn until the decoding rule finds them uncorrectable, so the counters are known
      for (int attempt = 0; attempt < 64; attempt++) begin
        byte unsigned codeword[$];
        for (int i = 0; i < length; i++) begin
          codeword.push_back(stream[first + i]);
        end
        foreach (positions[i]) begin
          state = state * 32'd1103515245 + 32'd12345;
          codeword[positions[i]] ^= byte'(((state >> 16) % 255) + 1);
        end
        if (count <= 2 || rs_outcome(codeword) < 0) begin
          for (int i = 0; i < length; i++) begin
            stream[first + i] = codeword[i];
          end
          break;
        end
      end
      foreach (positions[i]) begin
        errors.push_back(first + positions[i]);
      end
      if (count > 2) begin
        expect_error = 1'b1;
        content_known = 1'b0;
        uncorrectable++;
      end else begin
        corrected += count;
      end
    endfunction
  endclass

  // SCOREBOARD
  // Packets hit by a reset, remap or lane fault are at risk: they may be lost, or closed early with the error flag.
  class srx_tb_scoreboard;
    string name;
    srx_tb_packet pending[$];
    int failures;
    int received;
    int exact;
    int lost;
    int closed_early;
    int truncated;
    int disturbances;
    longint delivered_bytes;
    longint expected_bytes;

    function new(string label);
      name = label;
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= 20) begin
        $display("BENCH FAIL %s: %s", name, message);
      end
    endfunction

    function void add(srx_tb_packet packet);
      pending.push_back(packet);
      expected_bytes += packet.delivered.size();
    endfunction

    function void disturb();
      disturbances++;
      foreach (pending[i]) begin
        pending[i].at_risk = 1'b1;
      end
    endfunction

    function bit same_bytes(byte unsigned a[$], byte unsigned b[$]);
      if (a.size() != b.size()) begin
        return 1'b0;
      end
      foreach (a[i]) begin
        if (a[i] != b[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int line_of(byte unsigned data[$]);
      return (data.size() >= 4) ? int'({data[3], data[2]}) : -1;
    endfunction

    // A truncated packet (output FIFO full) must be the next packet, whatever its content.
    function void check(byte unsigned data[$], bit error, bit dropped);
      srx_tb_packet head;
      int line = line_of(data);
      int match = -1;
      received++;

      // find the packet by its line number, and account for the ones before it
      for (int i = 0; i < pending.size() && line >= 0; i++) begin
        if ((pending[i].serial & 16'hFFFF) == line) begin
          match = i;
          break;
        end
      end
      if (match < 0 && pending.size() > 0 && !pending[0].content_known) begin
        match = 0;
      end
      if (match < 0) begin
        if (pending.size() > 0 && (dropped || (error && pending[0].at_risk))) begin
          match = 0;
        end else begin
          fail($sformatf("packet of %0d bytes (line %0d, error %0d) matches no packet sent", data.size(), line,
                         error));
          return;
        end
      end
      for (int i = 0; i < match; i++) begin
        head = pending.pop_front();
        if (head.at_risk) begin
          lost++;
        end else begin
          fail($sformatf("packet %0d of %0d bytes was skipped", head.serial, head.delivered.size()));
        end
      end
      head = pending.pop_front();

      if (dropped) begin
        truncated++;
        return;
      end
      if (head.at_risk && error && !head.expect_error) begin
        closed_early++;
        if (closed_early > disturbances) begin
          fail($sformatf("packet %0d closed with error, more early closes (%0d) than disturbances (%0d)",
                         head.serial, closed_early, disturbances));
        end
        return;
      end
      if (error != head.expect_error) begin
        fail($sformatf("packet %0d of %0d bytes: error flag %0d, expected %0d", head.serial,
                       head.delivered.size(), error, head.expect_error));
        return;
      end
      if (head.content_known && !same_bytes(data, head.delivered)) begin
        int first = -1;
        for (int i = 0; i < data.size() && i < head.delivered.size(); i++) begin
          if (data[i] != head.delivered[i]) begin
            first = i;
            break;
          end
        end
        fail($sformatf("packet %0d: %0d bytes received, %0d expected, first difference at byte %0d",
                       head.serial, data.size(), head.delivered.size(), first));
        return;
      end
      if (!head.content_known && data.size() != head.delivered.size()) begin
        fail($sformatf("packet %0d: %0d bytes received, %0d expected", head.serial, data.size(),
                       head.delivered.size()));
        return;
      end
      exact++;
      delivered_bytes += data.size();
    endfunction

    // Packets still owed when the run ends: at-risk ones may be lost, the rest must have arrived.
    function void finish();
      foreach (pending[i]) begin
        if (!pending[i].at_risk) begin
          fail($sformatf("packet %0d of %0d bytes never arrived", pending[i].serial, pending[i].delivered.size()));
        end
      end
    endfunction
  endclass

  // VECTOR FILES
  // Reads one hex token per line; lines that start with // are skipped. Returns 0 when the file is missing.
  function automatic bit read_tokens(input string path, output logic [31:0] values[$]);
    int handle;
    string line;
    logic [31:0] value;
    values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", value) == 1) begin
        values.push_back(value);
      end
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // SELF TEST
  function automatic int self_test();
    byte unsigned text[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    byte unsigned chunk[$];
    byte unsigned codeword[$];
    int failures = 0;
    bit disparity = 1'b0;

    if (crc16(text) != 16'h29B1) begin
      failures++;
    end
    if (crc32(text) != 32'hCBF4_3926) begin
      failures++;
    end
    if (encode_8b10b(K28_5, disparity) != 10'b0101111100) begin
      failures++;
    end
    foreach (text[i]) begin
      chunk.push_back(text[i]);
    end
    for (int length = 1; length <= 9; length += 4) begin
      codeword.delete();
      chunk = text[0:length - 1];
      rs_encode(chunk, codeword);
      if (!rs_syndromes_zero(codeword)) begin
        failures++;
      end
    end
    return failures;
  endfunction

endpackage
