`timescale 1ns / 1ps

package mcr_ref_pkg;

  localparam int PKEY_ENTRIES = 16;     // partition-table depth of every slice

  // EXPECTED COPY
  typedef struct {
    int unsigned id;            // descriptor number
    bit [6:0]    handle;
    bit [12:0]   length;
    int          beats;
    bit [15:0]   dlid;
    bit [15:0]   slid;
    bit [3:0]    sl;
    bit [3:0]    vl;
    bit [31:0]   seed;          // packet contents
    longint      accept_cycle;
    int          drops_before;  // copies of the slice dropped since its previous copy, in list order
  } copy_t;

  // Entry states after a diagnostic write
  localparam byte ENTRY_CLEAN = 0;
  localparam byte ENTRY_CORRECTED = 1;
  localparam byte ENTRY_UNCORRECTABLE = 2;

  // SEC-DED masks, one per check bit
  localparam bit [26:0] GROUP_MASK [7] = '{27'h4A53295, 27'h3294CA5, 27'h4CA5329, 27'h15294AA, 27'h62CA54A,
                                          27'h1932952, 27'h254CA54};
  localparam bit [56:0] COPY_MASK [7] = '{57'h103FFF800007FFF, 57'h17C1FF801FF801F, 57'h1BDE1F87E0781E1,
                                         57'h1DEEE3B8E388E22, 57'h1EF76CDB2C93244, 57'h1F7BB56D5525488,
                                         57'h1FBDDA769A46910};

  // Slice counter order, as at 0x090 upwards
  localparam int COPIES_SENT = 0;
  localparam int PARTITION_DROPS = 1;
  localparam int COPY_UE_DROPS = 2;
  localparam int GROUP_CE = 3;
  localparam int GROUP_UE = 4;
  localparam int COPY_CE = 5;
  localparam int COPY_UE = 6;

  // SEC-DED
  function automatic bit [6:0] group_check(bit [26:0] data);
    bit [6:0] check;
    for (int j = 0; j < 7; j++)
      check[j] = ^(data & GROUP_MASK[j]);
    return check;
  endfunction

  function automatic bit [6:0] copy_check(bit [56:0] data);
    bit [6:0] check;
    for (int j = 0; j < 7; j++)
      check[j] = ^(data & COPY_MASK[j]);
    return check;
  endfunction

  // syndrome of a single error in data bit
  function automatic bit [6:0] group_column(int bit_index);
    bit [6:0] column;
    for (int j = 0; j < 7; j++)
      column[j] = GROUP_MASK[j][bit_index];
    return column;
  endfunction

  function automatic bit [6:0] copy_column(int bit_index);
    bit [6:0] column;
    for (int j = 0; j < 7; j++)
      column[j] = COPY_MASK[j][bit_index];
    return column;
  endfunction

  // Decode of a stored word: a column corrects its data bit, a single set bit is a check-bit error
  function automatic byte decode_group(bit [26:0] data, bit [6:0] check, output bit [26:0] corrected);
    bit [6:0] syndrome = check ^ group_check(data);
    corrected = data;
    if (syndrome == 0)
      return ENTRY_CLEAN;
    for (int i = 0; i < 27; i++)
      if (syndrome == group_column(i)) begin
        corrected[i] = !data[i];
        return ENTRY_CORRECTED;
      end
    if ($countones(syndrome) == 1)
      return ENTRY_CORRECTED;
    return ENTRY_UNCORRECTABLE;
  endfunction

  function automatic byte decode_copy(bit [56:0] data, bit [6:0] check, output bit [56:0] corrected);
    bit [6:0] syndrome = check ^ copy_check(data);
    corrected = data;
    if (syndrome == 0)
      return ENTRY_CLEAN;
    for (int i = 0; i < 57; i++)
      if (syndrome == copy_column(i)) begin
        corrected[i] = !data[i];
        return ENTRY_CORRECTED;
      end
    if ($countones(syndrome) == 1)
      return ENTRY_CORRECTED;
    return ENTRY_UNCORRECTABLE;
  endfunction

  // VCRC
  function automatic bit [15:0] vcrc_step_bitwise(bit [15:0] crc, bit [7:0] data);
    crc = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      if (crc[0])
        crc = (crc >> 1) ^ 16'hD008;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  bit [15:0] vcrc_table [256];
  bit        vcrc_table_built = 0;

  function automatic void build_vcrc_table();
    for (int i = 0; i < 256; i++)
      vcrc_table[i] = vcrc_step_bitwise(16'h0000, i[7:0]);
    vcrc_table_built = 1;
  endfunction

  function automatic bit [15:0] vcrc_step(bit [15:0] crc, bit [7:0] data);
    return (crc >> 8) ^ vcrc_table[crc[7:0] ^ data];
  endfunction

  // Packet bytes are a hash of the packet's seed, beat and word, so the buffer needs no storage
  function automatic bit [31:0] mix32(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [511:0] packet_beat(bit [31:0] seed, int beat);
    bit [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = mix32(seed ^ mix32(beat * 32'h9E3779B9 + word * 32'h85EBCA6B + 32'h1234567));
    return data;
  endfunction

  function automatic int beats_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic bit length_ok(int length);
    return length >= 14 && length <= 4222 && length % 4 == 2;
  endfunction

  // Beat b of a copy with its LRH rewritten; the VCRC is inserted by the caller, which runs the CRC
  function automatic bit [511:0] copy_beat(copy_t c, int beat);
    bit [511:0] data = packet_beat(c.seed, beat);
    if (beat == 0) begin
      data[7:4] = c.vl;
      data[15:12] = c.sl;
      data[23:16] = c.dlid[15:8];
      data[31:24] = c.dlid[7:0];
      data[55:48] = c.slid[15:8];
      data[63:56] = c.slid[7:0];
    end
    return data;
  endfunction

  function automatic bit [63:0] copy_keep(copy_t c, int beat);
    bit [63:0] keep = '1;
    if (beat == c.beats - 1)
      keep = (64'd1 << ((c.length - 1) % 64 + 1)) - 64'd1;
    return keep;
  endfunction

  // VCRC state after one beat of a copy
  function automatic bit [15:0] crc_beat(copy_t c, int beat, bit [511:0] data, bit [15:0] crc);
    int first_byte = 64 * beat;
    for (int p = 0; p < 64; p++)
      if (first_byte + p <= c.length - 3)
        crc = vcrc_step(crc, data[8*p +: 8]);
    return crc;
  endfunction

  // The last beat carries the VCRC in bytes L-2 and L-1
  function automatic bit [511:0] insert_vcrc(copy_t c, bit [511:0] data, bit [15:0] crc);
    bit [15:0] vcrc = crc ^ 16'hFFFF;
    data[8*((c.length - 2) % 64) +: 8] = vcrc[7:0];
    data[8*((c.length - 1) % 64) +: 8] = vcrc[15:8];
    return data;
  endfunction

  // REFERENCE MODEL
  class mcr_ref_model;
    bit [26:0]  group_value [8][1024];  // as the slice reads it, after correction
    byte        group_state [8][1024];
    bit [56:0]  copy_value [8][512];
    byte        copy_state [8][512];
    bit         copy_known [8][512];    // written since time zero
    bit [16:0]  pkey_entry [8][32];
    bit [3:0]   sl2vl [8][16];
    bit         table_written [8][80]; // partition and SL-to-VL addresses written since the last readback
    bit [31:0]  staged_lower [8];
    bit [9:0]   diagnostic [8];
    int unsigned slice_counter [8][7];
    bit [5:0]   slice_status [8];
    int unsigned busy_drops;
    int unsigned bad_lengths;
    int unsigned accepted;
    int unsigned returned;
    bit [1:0]   top_status;
    int unsigned unpredictable;         // cases the specification leaves open, which tests must avoid
    bit         copy_errors_open [8];   // partition drops on entries that may hold errors: counts left open
    copy_t      expected [8][$];
    int         drops_since_copy [8];

    function new();
      build_vcrc_table();
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < 512; i++) begin
          copy_value[s][i] = '0;
          copy_state[s][i] = ENTRY_CLEAN;
          copy_known[s][i] = 0;
        end
      for (int s = 0; s < 8; s++) begin
        staged_lower[s] = '0;
        drops_since_copy[s] = 0;
      end
      core_reset();
    endfunction

    // Core reset: the group tables are initialized, copy tables and the staged lower words keep their contents
    function void core_reset();
      for (int s = 0; s < 8; s++) begin
        for (int g = 0; g < 1024; g++) begin
          group_value[s][g] = '0;
          group_state[s][g] = ENTRY_CLEAN;
        end
        for (int i = 0; i < 32; i++)
          pkey_entry[s][i] = '0;
        for (int i = 0; i < 16; i++)
          sl2vl[s][i] = '0;
        diagnostic[s] = '0;
        copy_errors_open[s] = 0;
        drops_since_copy[s] = 0;
        for (int c = 0; c < 7; c++)
          slice_counter[s][c] = 0;
        slice_status[s] = '0;
        expected[s].delete();
      end
      busy_drops = 0;
      bad_lengths = 0;
      accepted = 0;
      returned = 0;
      top_status = '0;
    endfunction

    function bit pkey_match(int s, bit [15:0] pkey);
      for (int i = 0; i < PKEY_ENTRIES; i++) begin
        bit [16:0] e = pkey_entry[s][i];
        if (e[16] && e[14:0] == pkey[14:0] && pkey[14:0] != 0 && (e[15] || pkey[15]))
          return 1;
      end
      return 0;
    endfunction

    // Register write, applied when its acknowledge is seen
    function void write(bit [15:0] address, bit [31:0] data);
      int s;
      bit [11:0] local_address;
      if (!address[15]) begin
        if (address == 16'h0001)
          top_status &= ~data[1:0];
        return;
      end
      s = address[14:12];
      local_address = address[11:0];
      if (local_address < 12'h050)
        table_written[s][local_address] = 1;
      if (local_address < 12'(PKEY_ENTRIES))
        pkey_entry[s][local_address[4:0]] = data[16:0];
      else if (local_address >= 12'h040 && local_address < 12'h050)
        sl2vl[s][local_address[3:0]] = data[3:0];
      else if (local_address == 12'h080)
        slice_status[s] &= ~data[5:0];
      else if (local_address == 12'h081)
        diagnostic[s] = {data[9:8], 1'b0, data[6:0]};
      else if (local_address >= 12'h400 && local_address < 12'h800) begin
        int g = local_address - 12'h400;
        if (diagnostic[s][8]) begin
          group_state[s][g] = decode_group(data[26:0], diagnostic[s][6:0], group_value[s][g]);
          diagnostic[s][8] = 0;
        end else begin
          group_state[s][g] = ENTRY_CLEAN;
          group_value[s][g] = data[26:0];
        end
      end else if (local_address >= 12'h800) begin
        int i = (local_address - 12'h800) >> 1;
        if (!local_address[0])
          staged_lower[s] = data;
        else begin
          bit [56:0] entry = {data[24:0], staged_lower[s]};
          copy_known[s][i] = 1;
          if (diagnostic[s][9]) begin
            copy_state[s][i] = decode_copy(entry, diagnostic[s][6:0], copy_value[s][i]);
            diagnostic[s][9] = 0;
          end else begin
            copy_state[s][i] = ENTRY_CLEAN;
            copy_value[s][i] = entry;
          end
        end
      end
    endfunction

    // Expected read data; check is 0 where the specification gives no single value
    function bit [31:0] read(bit [15:0] address, output bit check);
      int s;
      bit [11:0] local_address;
      check = 1;
      if (!address[15]) begin
        case (address)
          16'h0000: return 32'h4D435200;
          16'h0001: return {30'd0, top_status};
          16'h0002: return busy_drops;
          16'h0003: return bad_lengths;
          16'h0004: return accepted;
          16'h0005: return returned;
          default: begin
            if (address >= 16'h0100 && address < 16'h0180)
              check = 0;
            return 0;
          end
        endcase
      end
      s = address[14:12];
      local_address = address[11:0];
      if (local_address < 12'(PKEY_ENTRIES))
        return {15'd0, pkey_entry[s][local_address[4:0]]};
      if (local_address >= 12'h040 && local_address < 12'h050)
        return {28'd0, sl2vl[s][local_address[3:0]]};
      if (local_address == 12'h080) begin
        check = !copy_errors_open[s];
        return {26'd0, slice_status[s]};
      end
      if (local_address == 12'h081)
        return {22'd0, diagnostic[s]};
      if (local_address >= 12'h090 && local_address <= 12'h096) begin
        if (local_address == 12'h092 || local_address >= 12'h095)
          check = !copy_errors_open[s];
        return slice_counter[s][local_address - 12'h090];
      end
      if (local_address >= 12'h400 && local_address < 12'h800) begin
        int g = local_address - 12'h400;
        check = group_state[s][g] != ENTRY_UNCORRECTABLE;
        return {5'd0, group_value[s][g]};
      end
      if (local_address >= 12'h800) begin
        int i = (local_address - 12'h800) >> 1;
        check = copy_state[s][i] != ENTRY_UNCORRECTABLE && copy_known[s][i];
        if (!local_address[0])
          return copy_value[s][i][31:0];
        return {7'd0, copy_value[s][i][56:32]};
      end
      return 0;
    endfunction

    // A descriptor that passed the busy check. Returns the number of copies sent and dropped.
    function void predict(int unsigned id, bit [6:0] handle, bit [12:0] length, bit [9:0] group,
                          bit [15:0] pkey, bit [31:0] seed, longint cycle,
                          output int sent, output int dropped);
      sent = 0;
      dropped = 0;
      accepted++;
      if (!length_ok(length)) begin
        bad_lengths++;
        top_status[1] = 1;
        return;
      end
      for (int s = 0; s < 8; s++) begin
        bit [26:0] entry = group_value[s][group];
        int count = 0;
        bit pass = pkey_match(s, pkey);
        int dropped_seen = dropped;
        if (group_state[s][group] == ENTRY_CORRECTED) begin
          slice_counter[s][GROUP_CE]++;
          slice_status[s][0] = 1;
        end
        if (group_state[s][group] == ENTRY_UNCORRECTABLE) begin
          slice_counter[s][GROUP_UE]++;
          slice_status[s][1] = 1;
        end else if (entry[19]) begin
          count = entry[18:9];
          if (count > 512)
            count = 512;
        end
        for (int i = 0; i < count; i++) begin
          int index = (entry[8:0] + i) % 512;
          bit [56:0] copy_entry = copy_value[s][index];
          // the error counts of a copy that fails the partition check are not predicted here
          if (!pass) begin
            if (copy_state[s][index] != ENTRY_CLEAN || !copy_known[s][index])
              copy_errors_open[s] = 1;
            slice_counter[s][PARTITION_DROPS]++;
            slice_status[s][4] = 1;
            dropped++;
            continue;
          end
          if (!copy_known[s][index])
            unpredictable++;
          if (copy_state[s][index] == ENTRY_CORRECTED) begin
            slice_counter[s][COPY_CE]++;
            slice_status[s][2] = 1;
          end
          if (copy_state[s][index] == ENTRY_UNCORRECTABLE) begin
            slice_counter[s][COPY_UE]++;
            slice_counter[s][COPY_UE_DROPS]++;
            slice_status[s][3] = 1;
            dropped++;
            continue;
          end
          begin
            copy_t c;
            c.id = id;
            c.handle = handle;
            c.length = length;
            c.beats = beats_of(length);
            c.dlid = copy_entry[15:0];
            c.slid = copy_entry[31:16];
            c.sl = copy_entry[35:32];
            c.vl = sl2vl[s][copy_entry[35:32]];
            c.seed = seed;
            c.accept_cycle = cycle;
            c.drops_before = drops_since_copy[s] + dropped - dropped_seen;
            drops_since_copy[s] = 0;
            dropped_seen = dropped;
            expected[s].push_back(c);
            sent++;
          end
        end
        drops_since_copy[s] += dropped - dropped_seen;
      end
    endfunction

    function void busy_drop();
      accepted++;
      busy_drops++;
      top_status[0] = 1;
    endfunction

  endclass

endpackage
