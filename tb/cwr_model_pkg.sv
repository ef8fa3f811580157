// ============================================================================
// cwr_model_pkg.sv : transaction-level reference model of cwr
// ============================================================================

package cwr_model_pkg;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int GROUPS        = 4;
  localparam int CHANNELS      = 6;
  localparam int FDX_FIRST     = 3;
  localparam int PROFILES      = 16;
  localparam int ENTRIES       = 256;
  localparam int MIN_LENGTH    = 5;
  localparam int MIN_CW_BYTES  = 64;
  localparam int MAX_CW_BYTES  = 1784;
  localparam int NO_START      = 2047;
  localparam int FETCH_OFFSET  = 2600;
  localparam int COST_RESET    = 16;
  localparam bit [5:0] ENABLE_RESET = 6'h3F;
  localparam int ERROR_LIMIT   = 20;

  localparam bit [31:0] BLOCK_ID = 32'h4357_5201;
  localparam bit [23:0] CRC_POLY = 24'h5D6DCB;
  localparam bit [7:0]  TAG_MARK = 8'hC3;

  // Register map
  localparam int ADDR_ID            = 'h000;
  localparam int ADDR_SYMBOL        = 'h001;
  localparam int ADDR_CHANNEL_ENABLE = 'h002;
  localparam int ADDR_RBA_SHADOW    = 'h010;
  localparam int ADDR_RBA_ACTIVE    = 'h014;
  localparam int ADDR_RELOAD        = 'h020;
  localparam int ADDR_CAP           = 'h040;
  localparam int ADDR_COST          = 'h080;
  localparam int ADDR_TABLE_INDEX   = 'h100;
  localparam int ADDR_TABLE_WLO     = 'h101;
  localparam int ADDR_TABLE_WHI     = 'h102;
  localparam int ADDR_TABLE_RLO     = 'h104;
  localparam int ADDR_TABLE_RHI     = 'h105;
  localparam int ADDR_FRAME_COUNT   = 'h200;
  localparam int ADDR_LENGTH_ERRORS = 'h201;
  localparam int ADDR_DROP_COUNT    = 'h202;
  localparam int ADDR_GAP_COUNT     = 'h203;
  localparam int ADDR_CW_COUNT      = 'h220;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit [23:0] crc24(bit [39:0] value);
    bit [23:0] crc;
    bit        feedback;
    crc = 24'hFFFFFF;
    for (int i = 39; i >= 0; i--) begin
      feedback = crc[23] ^ value[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic int effective_cw_bytes(bit [63:0] entry);
    int size;
    size = int'(entry[10:0]) / 8 * 8;
    if (size < MIN_CW_BYTES) size = MIN_CW_BYTES;
    if (size > MAX_CW_BYTES) size = MAX_CW_BYTES;
    return size;
  endfunction

  function automatic int table_entry(int group, int profile, int tgroup);
    return (group << 6) | (profile << 2) | tgroup;
  endfunction

  function automatic bit [63:0] make_ncp(int length, int start, int profile, int tgroup,
                                         int symbol, bit shortened);
    bit [39:0] fields;
    fields = '0;
    fields[10:0]  = length[10:0];
    fields[21:11] = start[10:0];
    fields[25:22] = profile[3:0];
    fields[27:26] = tgroup[1:0];
    fields[31:28] = symbol[3:0];
    fields[32]    = shortened;
    return {crc24(fields), fields};
  endfunction

  function automatic string ncp_text(bit [63:0] ncp);
    return $sformatf("length %0d start %0d profile %0d tgroup %0d symbol %0d shortened %0d reserved %0h crc %06h",
                     ncp[10:0], ncp[21:11], ncp[25:22], ncp[27:26], ncp[31:28], ncp[32],
                     ncp[39:33], ncp[63:40]);
  endfunction

  // ==========================================================================
  // Frame
  // ==========================================================================

  class cwr_frame;
    int          id;
    int          port;
    int          length;
    int          profile;
    int          tgroup;
    int          idle_before;

    // Beats as driven, with the idle cycles ahead of each beat
    bit [31:0]   beat_data[$];
    bit          beat_last[$];
    int          beat_gap[$];

    // Bytes that the design must deliver
    bit [7:0]    payload[$];
    bit          dropped;
    bit          length_error;
    bit          has_gap;

    // Filled in by the bench
    int          epoch;
    longint      accept_cycle;
    longint      end_cycle;
    bit          started;
    bit          complete;
    bit          cut;
    bit [63:0]   cw_entry [CHANNELS];
    bit          cw_known [CHANNELS];
    int          cost [CHANNELS];

    // Recovered from the codeword stream
    int          seen;
    int          channel;
    int          symbol;
    longint      ncp_cycle;

    function new(int id, int port, int length, int profile, int tgroup);
      this.id      = id;
      this.port    = port;
      this.length  = length;
      this.profile = profile;
      this.tgroup  = tgroup;
      epoch        = -1;
      accept_cycle = -1;
      end_cycle    = -1;
      channel      = -1;
      symbol       = -1;
    endfunction

    function bit [16:0] header();
      return {tgroup[1:0], profile[3:0], length[10:0]};
    endfunction

    // Beats sent: the frame's own, or fewer or more where a length error is wanted
    function void build(int beats_sent, int gap_at, int gap_cycles);
      bit [7:0] sent [$];
      int       beats;
      beats = (length + 3) / 4;
      if (beats_sent <= 0) beats_sent = (beats == 0) ? 1 : beats;
      for (int i = 0; i < 4 * beats_sent; i++) begin
        if (i < 3 && length >= MIN_LENGTH) sent.push_back(id[8*i +: 8]);
        else if (i == 3 && length >= MIN_LENGTH) sent.push_back(TAG_MARK);
        else sent.push_back(8'($urandom));
      end
      for (int b = 0; b < beats_sent; b++) begin
        beat_data.push_back({sent[4*b+3], sent[4*b+2], sent[4*b+1], sent[4*b]});
        beat_last.push_back(b == beats_sent - 1);
        beat_gap.push_back((b == gap_at && b > 0) ? gap_cycles : 0);
      end
      has_gap      = (gap_at > 0 && gap_at < beats_sent && gap_cycles > 0);
      dropped      = (length < MIN_LENGTH);
      length_error = !dropped && (beats_sent != beats);
      if (!dropped) begin
        for (int i = 0; i < length; i++) begin
          payload.push_back((i < 4 * beats_sent) ? sent[i] : 8'h00);
        end
      end
    endfunction

    function string text();
      return $sformatf("frame %0d (port %0d, length %0d, profile %0d, tgroup %0d)",
                       id, port, length, profile, tgroup);
    endfunction
  endclass

  // ==========================================================================
  // Codeword as seen at a codeword port
  // ==========================================================================

  class cwr_codeword;
    int        channel;
    int        group;
    int        symbol;
    bit [63:0] ncp;
    bit [63:0] words [$];
    longint    ncp_cycle;
    longint    eop_cycle;
  endclass

  class cwr_stream;
    cwr_codeword done [$];
    cwr_codeword open_cw;

    // Frames recovered from the codewords, in order
    cwr_frame    order [$];
    int          last_bytes;
    int          tail_bytes;
    bit          broken;
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class cwr_model;

    // Checker state
    int          errors;
    int          error_limit;
    int          epoch;
    bit          reset_pending;
    longint      strobes [$];
    bit          fetch_check;
    longint      fetch_worst;

    // Register state as the specification defines it
    bit [5:0]    channel_enable;
    bit [11:0]   rba_shadow [GROUPS];
    bit [19:0]   reload [GROUPS][CHANNELS];
    bit [7:0]    cost [CHANNELS][PROFILES];
    bit [10:0]   table_index;
    bit [31:0]   table_wlo;
    bit [31:0]   table_whi;
    bit [31:0]   table_rhi;
    bit          table_rhi_known;
    bit [63:0]   table_mem [CHANNELS][ENTRIES];
    bit          table_known [CHANNELS][ENTRIES];

    // Per symbol: active bank and reload values taken at its strobe
    bit [11:0]   rba_log [int];
    int          reload_log [int];

    // Channel enable writes of the epoch: a grant before the access start
    // takes the old value, one from the acknowledge on the new value
    longint      enable_start [$];
    longint      enable_stop [$];
    bit [5:0]    enable_value [$];

    // Counters read within a symbol before any grant of theirs in it
    int          cap_probe_symbol [$];
    int          cap_probe_group [$];
    int          cap_probe_channel [$];
    bit [23:0]   cap_probe_value [$];

    // Traffic of the epoch
    cwr_frame    frames [int];
    cwr_stream   streams [CHANNELS][GROUPS];
    int          codewords_sent [CHANNELS];

    // Register values read back at the end of an epoch, and once within a symbol
    bit          cap_read_valid;
    bit [23:0]   cap_read [GROUPS][CHANNELS];
    bit          cap_snap_valid;
    int          cap_snap_symbol;
    bit [23:0]   cap_snap [GROUPS][CHANNELS];

    function new();
      errors = 0;
      error_limit = ERROR_LIMIT;
      epoch  = 0;
      reset_pending = 0;
      fetch_check = 0;
      fetch_worst = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int e = 0; e < ENTRIES; e++) table_known[c][e] = 0;
      end
      core_reset();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR: %s", message);
      if (errors == error_limit) $display("ERROR: further errors not printed");
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: every register of the map returns to its reset value
    // ------------------------------------------------------------------------

    function void core_reset();
      strobes.delete();
      rba_log.delete();
      reload_log.delete();
      frames.delete();
      enable_start.delete();
      enable_stop.delete();
      enable_value.delete();
      cap_probe_symbol.delete();
      cap_probe_group.delete();
      cap_probe_channel.delete();
      cap_probe_value.delete();
      channel_enable = ENABLE_RESET;
      for (int g = 0; g < GROUPS; g++) begin
        rba_shadow[g] = '0;
        for (int c = 0; c < CHANNELS; c++) reload[g][c] = '0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int p = 0; p < PROFILES; p++) cost[c][p] = COST_RESET;
        for (int g = 0; g < GROUPS; g++) streams[c][g] = new();
        codewords_sent[c]  = 0;
      end
      for (int g = 0; g < GROUPS; g++) rba_log[g] = '0;
      table_index = '0;
      table_wlo   = '0;
      table_whi   = '0;
      table_rhi   = '0;
      table_rhi_known = 1;
      cap_read_valid = 0;
      cap_snap_valid = 0;
    endfunction

    function void new_epoch();
      epoch++;
      core_reset();
    endfunction

    function int symbol_count();
      return strobes.size();
    endfunction

    // ------------------------------------------------------------------------
    // Strobe: bank swap, counter reload, symbol count
    // ------------------------------------------------------------------------

    function void strobe(longint cycle);
      int symbol;
      if (strobes.size() > 0 && cycle - strobes[$] < 4096) begin
        error($sformatf("bench: strobes at cycles %0d and %0d are closer than 4,096 cycles",
                        strobes[$], cycle));
      end
      strobes.push_back(cycle);
      symbol = strobes.size();
      for (int g = 0; g < GROUPS; g++) begin
        rba_log[symbol * GROUPS + g] = rba_shadow[g];
        for (int c = 0; c < CHANNELS; c++) begin
          reload_log[(symbol * GROUPS + g) * CHANNELS + c] = int'(reload[g][c]);
        end
      end
    endfunction

    // Lowest symbol that a frame may take from the cycle of its first beat
    function int symbol_floor(longint accept_cycle);
      int floor_symbol;
      floor_symbol = 0;
      foreach (strobes[k]) begin
        if (strobes[k] + 2 <= accept_cycle) floor_symbol = k + 1;
      end
      return floor_symbol;
    endfunction

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    function void reg_write(int addr, bit [31:0] data);
      int channel;
      int entry;
      if (addr == ADDR_CHANNEL_ENABLE) begin
        channel_enable = data[5:0];
      end else if (addr >= ADDR_RBA_SHADOW && addr < ADDR_RBA_SHADOW + GROUPS) begin
        rba_shadow[addr - ADDR_RBA_SHADOW] = data[11:0];
      end else if (addr >= ADDR_RELOAD && addr < ADDR_RELOAD + 8 * GROUPS
                   && (addr & 7) < CHANNELS) begin
        reload[(addr - ADDR_RELOAD) >> 3][addr & 7] = data[19:0];
      end else if (addr >= ADDR_COST && addr < ADDR_COST + 16 * CHANNELS) begin
        cost[(addr - ADDR_COST) >> 4][addr & 15] = data[7:0];
      end else if (addr == ADDR_TABLE_INDEX) begin
        table_index = data[10:0];
      end else if (addr == ADDR_TABLE_WLO) begin
        table_wlo = data;
      end else if (addr == ADDR_TABLE_WHI) begin
        table_whi = data;
        channel = int'(table_index[10:8]);
        entry   = int'(table_index[7:0]);
        for (int c = 0; c < CHANNELS; c++) begin
          if (channel == c || channel == 7) begin
            table_mem[c][entry]   = {table_whi, table_wlo};
            table_known[c][entry] = 1;
          end
        end
      end
    endfunction

    // A write of CHANNEL_ENABLE, in clk cycles: started is the last cycle
    // whose grants surely took the old value, acknowledged the first that
    // surely takes the new one
    function void enable_write(longint started, longint acknowledged, bit [5:0] value);
      enable_start.push_back(started);
      enable_stop.push_back(acknowledged);
      enable_value.push_back(value);
    endfunction

    function void cap_probe(int symbol, int group, int channel, bit [23:0] value);
      cap_probe_symbol.push_back(symbol);
      cap_probe_group.push_back(group);
      cap_probe_channel.push_back(channel);
      cap_probe_value.push_back(value);
    endfunction

    // Intervals [from, to) of grant cycles in which channel c is disabled
    // whichever way the writes in flight went
    function void disabled_intervals(int c, ref longint from [$], ref longint to [$]);
      bit     was_on;
      bit     off;
      bit     open;
      longint open_from;
      from.delete();
      to.delete();
      was_on = ENABLE_RESET[c];
      open = 0;
      open_from = 0;
      foreach (enable_value[k]) begin
        // Pending from the start: off only if both values are off
        off = !was_on && !enable_value[k][c];
        if (open && !off) begin
          from.push_back(open_from);
          to.push_back(enable_start[k] + 1);
          open = 0;
        end
        if (!open && !enable_value[k][c]) begin
          open = 1;
          open_from = off ? enable_start[k] + 1 : enable_stop[k];
        end
        was_on = enable_value[k][c];
      end
      if (open) begin
        from.push_back(open_from);
        to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      end
    endfunction

    // Expected read data; known is 0 where the model can't tell
    function bit [31:0] reg_read(int addr, output bit known);
      return reg_read_at(addr, strobes.size(), known);
    endfunction

    // The same in a given symbol, for a read that a strobe may have overtaken
    function bit [31:0] reg_read_at(int addr, int symbol, output bit known);
      int channel;
      int entry;
      known = 1;
      if (addr == ADDR_ID) return BLOCK_ID;
      if (addr == ADDR_SYMBOL) return 32'(symbol % 16);
      if (addr == ADDR_CHANNEL_ENABLE) return 32'(channel_enable);
      if (addr >= ADDR_RBA_SHADOW && addr < ADDR_RBA_SHADOW + GROUPS) begin
        return 32'(rba_shadow[addr - ADDR_RBA_SHADOW]);
      end
      if (addr >= ADDR_RBA_ACTIVE && addr < ADDR_RBA_ACTIVE + GROUPS) begin
        return 32'(rba_log[symbol * GROUPS + addr - ADDR_RBA_ACTIVE]);
      end
      if (addr >= ADDR_RELOAD && addr < ADDR_RELOAD + 8 * GROUPS) begin
        if ((addr & 7) >= CHANNELS) return 0;
        return 32'(reload[(addr - ADDR_RELOAD) >> 3][addr & 7]);
      end
      if (addr >= ADDR_CAP && addr < ADDR_CAP + 8 * GROUPS) begin
        if ((addr & 7) >= CHANNELS) return 0;

        // Without traffic a counter holds its last reload
        known = (frames.size() == 0);
        if (symbol == 0) return 0;
        return 32'(reload_at(symbol, (addr - ADDR_CAP) >> 3, addr & 7));
      end
      if (addr >= ADDR_COST && addr < ADDR_COST + 16 * CHANNELS) begin
        return 32'(cost[(addr - ADDR_COST) >> 4][addr & 15]);
      end
      if (addr == ADDR_TABLE_INDEX) return 32'(table_index);
      if (addr == ADDR_TABLE_WLO) return table_wlo;
      if (addr == ADDR_TABLE_WHI) return table_whi;
      if (addr == ADDR_TABLE_RLO) begin
        channel = int'(table_index[10:8]);
        entry   = int'(table_index[7:0]);

        // Channels 6 and 7 read no entry; the high half is then not defined
        if (channel >= CHANNELS) begin
          table_rhi_known = 0;
          return 0;
        end
        if (!table_known[channel][entry]) begin
          known = 0;
          table_rhi_known = 0;
          return 0;
        end
        table_rhi = table_mem[channel][entry][63:32];
        table_rhi_known = 1;
        return table_mem[channel][entry][31:0];
      end
      if (addr == ADDR_TABLE_RHI) begin
        known = table_rhi_known;
        return table_rhi;
      end
      if (addr >= ADDR_FRAME_COUNT && addr < ADDR_FRAME_COUNT + 4 * GROUPS) begin
        known = 0;
        return 0;
      end
      if (addr >= ADDR_CW_COUNT && addr < ADDR_CW_COUNT + CHANNELS) begin
        known = 0;
        return 0;
      end
      return 0;
    endfunction

    // A frame takes the table and cost as they stand when its first beat is accepted
    function void frame_started(cwr_frame frame, longint cycle);
      int entry;
      frame.started      = 1;
      frame.accept_cycle = cycle;
      frame.epoch        = epoch;
      entry = table_entry(frame.port, frame.profile, frame.tgroup);
      for (int c = 0; c < CHANNELS; c++) begin
        frame.cw_entry[c] = table_mem[c][entry];
        frame.cw_known[c] = table_known[c][entry];
        frame.cost[c]     = int'(cost[c][frame.profile]);
      end
      frames[frame.id] = frame;
    endfunction

    // ------------------------------------------------------------------------
    // Codeword ports
    // ------------------------------------------------------------------------

    function int full_symbol(int field);
      int symbol;
      symbol = strobes.size();
      while (symbol >= 0 && (symbol % 16) != field) symbol--;
      if (symbol < 0) symbol = field;
      return symbol;
    endfunction

    function void observe_word(int channel, int group, bit sop, bit eop, bit [63:0] data,
                               longint cycle);
      cwr_stream   stream;
      cwr_codeword cw;
      stream = streams[channel][group];
      if (sop) begin
        if (stream.open_cw != null) begin
          error($sformatf("cycle %0d channel %0d group %0d: NCP word inside an open codeword",
                          cycle, channel, group));
        end
        if (eop) begin
          error($sformatf("cycle %0d channel %0d group %0d: NCP word with eop high",
                          cycle, channel, group));
        end
        cw = new();
        cw.channel   = channel;
        cw.group     = group;
        cw.ncp       = data;
        cw.ncp_cycle = cycle;
        cw.symbol    = full_symbol(int'(data[31:28]));
        stream.open_cw = cw;
        codewords_sent[channel]++;
      end else begin
        cw = stream.open_cw;
        if (cw == null) begin
          error($sformatf("cycle %0d channel %0d group %0d: data word outside a codeword",
                          cycle, channel, group));
          return;
        end
        cw.words.push_back(data);
        if (eop) begin
          cw.eop_cycle = cycle;
          stream.done.push_back(cw);
          stream.open_cw = null;
        end
      end

    endfunction

    // ------------------------------------------------------------------------
    // Packing: the codewords that a channel must send for a group's frames
    // ------------------------------------------------------------------------

    function void predict(int channel, cwr_frame list [$], int last_bytes, int tail_bytes,
                          ref bit [63:0] expected [$][$]);
      bit [7:0] open_bytes [$];
      int       limit;
      int       start;
      int       profile;
      int       tgroup;
      int       symbol;
      int       count;
      cwr_frame frame;

      expected.delete();
      start = NO_START;
      limit = MAX_CW_BYTES;
      profile = 0;
      tgroup = 0;
      symbol = 0;
      for (int i = 0; i < list.size(); i++) begin
        frame = list[i];
        count = (i == list.size() - 1) ? last_bytes : frame.length;
        if (open_bytes.size() > 0 && (frame.profile != profile || frame.tgroup != tgroup
                                      || frame.symbol != symbol)) begin
          close_codeword(open_bytes, limit, start, profile, tgroup, symbol, expected);
        end
        for (int b = 0; b < count; b++) begin
          if (open_bytes.size() == 0) begin
            limit   = effective_cw_bytes(frame.cw_entry[channel]);
            profile = frame.profile;
            tgroup  = frame.tgroup;
            symbol  = frame.symbol;
            start   = NO_START;
          end
          if (b == 0 && start == NO_START) start = open_bytes.size();
          open_bytes.push_back(frame.payload[b]);
          if (open_bytes.size() == limit) begin
            close_codeword(open_bytes, limit, start, profile, tgroup, symbol, expected);
          end
        end
      end

      // Bytes of a frame cut by a reset before its tag was seen
      for (int b = 0; b < tail_bytes; b++) open_bytes.push_back(8'h00);

      if (open_bytes.size() > 0) begin
        close_codeword(open_bytes, limit, start, profile, tgroup, symbol, expected);
      end
    endfunction

    function void close_codeword(ref bit [7:0] open_bytes [$], input int limit, input int start,
                                 input int profile, input int tgroup, input int symbol,
                                 ref bit [63:0] expected [$][$]);
      bit [63:0] words [$];
      bit [63:0] word;
      int        size;
      size = open_bytes.size();
      words.push_back(make_ncp(size, start, profile, tgroup, symbol, size < limit));
      for (int w = 0; w < (size + 7) / 8; w++) begin
        word = '0;
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < size) word[8*b +: 8] = open_bytes[8 * w + b];
        end
        words.push_back(word);
      end
      expected.push_back(words);
      open_bytes.delete();
    endfunction

    // ------------------------------------------------------------------------
    // End of an epoch: recover the frames and check everything
    // ------------------------------------------------------------------------

    function void check_epoch(bit cut);
      cwr_stream stream;
      int        sent_frames;
      int        seen_frames;

      sent_frames = 0;
      seen_frames = 0;

      for (int c = 0; c < CHANNELS; c++) begin
        for (int g = 0; g < GROUPS; g++) begin
          parse_stream(c, g, cut);
          if (!cut && streams[c][g].open_cw != null) begin
            error($sformatf("channel %0d group %0d: codeword with NCP at cycle %0d never ended",
                            c, g, streams[c][g].open_cw.ncp_cycle));
          end
        end
      end

      // Every frame exactly once
      foreach (frames[id]) begin
        cwr_frame frame;
        frame = frames[id];
        if (frame.epoch != epoch) continue;
        if (frame.dropped) begin
          if (frame.seen > 0) error($sformatf("%s with length below 5 was delivered", frame.text()));
          continue;
        end
        sent_frames++;
        if (frame.seen > 1) error($sformatf("%s delivered %0d times", frame.text(), frame.seen));
        if (frame.seen == 1) seen_frames++;
        if (frame.seen == 0 && !cut && frame.complete) begin
          error($sformatf("%s accepted at cycle %0d was never delivered", frame.text(),
                          frame.accept_cycle));
        end
      end

      for (int c = 0; c < CHANNELS; c++) begin
        for (int g = 0; g < GROUPS; g++) begin
          stream = streams[c][g];
          if (!stream.broken) begin
            check_frames(c, g, stream.order);
            compare_stream(c, g, stream.order, stream.last_bytes, stream.tail_bytes);
          end
        end
      end

      if (!cut) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int c = 0; c < CHANNELS; c++) check_capacity(g, c, streams[c][g].order);
        end
      end

      if (fetch_check) check_fetch();

      if (cut && sent_frames == 0) return;
      if (cut) begin
        $display("model: epoch %0d cut by a core reset after %0d symbols, %0d of %0d frames delivered",
                 epoch, strobes.size(), seen_frames, sent_frames);
      end else begin
        $display("model: epoch %0d, %0d symbols, %0d of %0d frames delivered", epoch,
                 strobes.size(), seen_frames, sent_frames);
      end
    endfunction

    function void parse_stream(int c, int g, bit cut);
      bit [7:0]    bytes [$];
      int          owner [$];
      cwr_stream   stream;
      cwr_codeword cw;
      int          size;
      int          pos;
      int          id;
      bit [31:0]   tag;
      cwr_frame    frame;

      stream = streams[c][g];
      stream.order.delete();
      stream.broken = 0;
      stream.last_bytes = 0;
      stream.tail_bytes = 0;

      // Payload of every whole codeword, in order
      for (int k = 0; k < stream.done.size(); k++) begin
        cw = stream.done[k];
        size = int'(cw.ncp[10:0]);
        if (size < 1 || size > MAX_CW_BYTES || cw.words.size() != (size + 7) / 8) begin
          error($sformatf("channel %0d group %0d codeword %0d (NCP at cycle %0d): %0d data words for %s",
                          c, g, k, cw.ncp_cycle, cw.words.size(), ncp_text(cw.ncp)));
          stream.broken = 1;
          return;
        end
        for (int b = 0; b < size; b++) begin
          bytes.push_back(cw.words[b / 8][8 * (b % 8) +: 8]);
          owner.push_back(k);
        end
      end

      pos = 0;
      while (pos < bytes.size()) begin
        if (pos + 4 > bytes.size()) begin
          if (cut) begin
            stream.tail_bytes = bytes.size() - pos;
            return;
          end
          error($sformatf("channel %0d group %0d: %0d stray bytes at the end of the stream",
                          c, g, bytes.size() - pos));
          stream.broken = 1;
          return;
        end
        tag = {bytes[pos + 3], bytes[pos + 2], bytes[pos + 1], bytes[pos]};
        id  = int'(tag[23:0]);
        if (tag[31:24] != TAG_MARK || !frames.exists(id)) begin
          error($sformatf("channel %0d group %0d codeword %0d (NCP at cycle %0d): no frame starts at payload byte %0d (%08h)",
                          c, g, owner[pos], stream.done[owner[pos]].ncp_cycle, pos, tag));
          stream.broken = 1;
          return;
        end
        frame = frames[id];
        if (frame.port != g) begin
          error($sformatf("%s left channel %0d tagged as group %0d", frame.text(), c, g));
        end
        if (frame.epoch != epoch) begin
          error($sformatf("%s from before a core reset left channel %0d after it", frame.text(), c));
          stream.broken = 1;
          return;
        end
        frame.seen++;
        frame.channel = c;
        frame.symbol  = stream.done[owner[pos]].symbol;
        frame.ncp_cycle = stream.done[owner[pos]].ncp_cycle;
        stream.order.push_back(frame);
        if (pos + frame.length > bytes.size()) begin
          stream.last_bytes = bytes.size() - pos;
          if (!cut) begin
            error($sformatf("%s on channel %0d: only %0d bytes delivered", frame.text(), c,
                            stream.last_bytes));
            stream.broken = 1;
          end
          return;
        end
        stream.last_bytes = frame.length;
        pos += frame.length;
      end
    endfunction

    function void check_frames(int c, int g, cwr_frame order [$]);
      cwr_frame frame;
      int       floor_symbol;
      longint   off_from [$];
      longint   off_to [$];
      longint   earliest;
      longint   latest;
      disabled_intervals(c, off_from, off_to);
      for (int i = 0; i < order.size(); i++) begin
        frame = order[i];

        // The grant falls after the first beat and within the frame's symbol,
        // and before its codeword's NCP word; a channel disabled over all of
        // that span can't have taken it. The last grant of a symbol comes at
        // most three cycles after its closing strobe.
        earliest = frame.accept_cycle + 1;
        if (frame.symbol >= 1 && frame.symbol <= strobes.size() && strobes[frame.symbol - 1] > earliest) begin
          earliest = strobes[frame.symbol - 1];
        end
        latest = frame.ncp_cycle - 1;
        if (frame.symbol >= 0 && frame.symbol < strobes.size() && strobes[frame.symbol] + 3 < latest) begin
          latest = strobes[frame.symbol] + 3;
        end
        foreach (off_from[k]) begin
          if (earliest <= latest && off_from[k] <= earliest && latest < off_to[k]) begin
            error($sformatf("%s accepted at cycle %0d, symbol %0d, left on channel %0d, which was disabled from cycle %0d to %0d, over every cycle of its grant (%0d to %0d)",
                            frame.text(), frame.accept_cycle, frame.symbol, c, off_from[k],
                            off_to[k], earliest, latest));
          end
        end

        // Eligible channel in the symbol of the grant
        if (c >= FDX_FIRST) begin
          if (!rba_log[frame.symbol * GROUPS + g][3 * frame.tgroup + c - FDX_FIRST]) begin
            error($sformatf("%s left on channel %0d in symbol %0d, whose active RBA %03h makes it upstream",
                            frame.text(), c, frame.symbol, rba_log[frame.symbol * GROUPS + g]));
          end
        end

        // Symbol of the grant against the first beat's cycle
        floor_symbol = symbol_floor(frame.accept_cycle);
        if (frame.symbol < floor_symbol) begin
          error($sformatf("%s accepted at cycle %0d is in symbol %0d, expected %0d or later",
                          frame.text(), frame.accept_cycle, frame.symbol, floor_symbol));
        end
        if (frame.symbol > strobes.size()) begin
          error($sformatf("%s carries symbol %0d beyond the strobe count", frame.text(), frame.symbol));
        end

        // Port order on the channel
        if (i > 0) begin
          if (frame.id <= order[i - 1].id) begin
            error($sformatf("%s left channel %0d after frame %0d, out of port order",
                            frame.text(), c, order[i - 1].id));
          end
          if (frame.symbol < order[i - 1].symbol) begin
            error($sformatf("%s in symbol %0d left channel %0d after frame %0d of symbol %0d",
                            frame.text(), frame.symbol, c, order[i - 1].id, order[i - 1].symbol));
          end
        end
        if (!frame.cw_known[c]) begin
          error($sformatf("bench: %s entered channel %0d, whose table entry was never written",
                          frame.text(), c));
        end
      end
    endfunction

    function void compare_stream(int c, int g, cwr_frame order [$], int last_bytes,
                                 int tail_bytes);
      bit [63:0]   expected [$][$];
      cwr_stream   stream;
      cwr_codeword cw;
      bit [63:0]   seen_word;

      stream = streams[c][g];
      predict(c, order, last_bytes, tail_bytes, expected);
      if (expected.size() != stream.done.size()) begin
        error($sformatf("channel %0d group %0d: %0d codewords sent, the model expects %0d",
                        c, g, stream.done.size(), expected.size()));
      end
      for (int k = 0; k < stream.done.size() && k < expected.size(); k++) begin
        cw = stream.done[k];
        if (cw.ncp != expected[k][0]) begin
          error($sformatf("channel %0d group %0d codeword %0d NCP at cycle %0d: seen %s, expected %s",
                          c, g, k, cw.ncp_cycle, ncp_text(cw.ncp), ncp_text(expected[k][0])));
          return;
        end
        for (int w = 0; w < cw.words.size() && w + 1 < expected[k].size(); w++) begin
          seen_word = cw.words[w];
          if (seen_word != expected[k][w + 1]) begin
            error($sformatf("channel %0d group %0d codeword %0d (NCP at cycle %0d) data word %0d: seen %016h, expected %016h",
                            c, g, k, cw.ncp_cycle, w, seen_word, expected[k][w + 1]));
            return;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Capacity: counters replayed over the frames in grant order
    // ------------------------------------------------------------------------

    function int reload_at(int symbol, int g, int c);
      return reload_log[(symbol * GROUPS + g) * CHANNELS + c];
    endfunction

    function void check_capacity(int g, int c, cwr_frame order [$]);
      longint   counter;
      longint   charge;
      longint   whole;
      int       next;
      cwr_frame frame;
      bit [23:0] expected_cap;

      counter = 0;
      next = 0;
      for (int symbol = 0; symbol <= strobes.size(); symbol++) begin
        whole = -1;
        if (symbol > 0) begin
          whole = reload_at(symbol, g, c);
          counter = whole + ((counter < 0) ? counter : 0);
        end
        foreach (cap_probe_symbol[k]) begin
          if (cap_probe_symbol[k] == symbol && cap_probe_group[k] == g && cap_probe_channel[k] == c
              && cap_probe_value[k] != 24'(counter)) begin
            error($sformatf("CAP[%0d][%0d] read %06h in symbol %0d before any grant of it, expected %06h (%0d)",
                            g, c, cap_probe_value[k], symbol, 24'(counter), counter));
          end
        end
        while (next < order.size() && order[next].symbol == symbol) begin
          frame  = order[next];
          charge = longint'(frame.length) * frame.cost[c];
          if (!(counter >= charge || (whole > 0 && counter == whole))) begin
            error($sformatf("%s granted on channel %0d in symbol %0d with charge %0d against a counter of %0d",
                            frame.text(), c, symbol, charge, counter));
          end
          counter -= charge;
          next++;
        end
        if (cap_snap_valid && symbol == cap_snap_symbol && cap_snap[g][c] != 24'(counter)) begin
          error($sformatf("CAP[%0d][%0d] read %06h within symbol %0d, expected %06h (%0d)", g, c,
                          cap_snap[g][c], symbol, 24'(counter), counter));
        end
      end
      if (cap_read_valid) begin
        expected_cap = 24'(counter);
        if (cap_read[g][c] != expected_cap) begin
          error($sformatf("CAP[%0d][%0d] read %06h, expected %06h (%0d)", g, c, cap_read[g][c],
                          expected_cap, counter));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Fetch offset: every codeword of a symbol out 2,600 cycles after its end
    // ------------------------------------------------------------------------

    function void check_fetch();
      cwr_codeword cw;
      longint      offset;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int g = 0; g < GROUPS; g++) begin
          foreach (streams[c][g].done[k]) begin
            cw = streams[c][g].done[k];
            if (cw.symbol >= strobes.size()) continue;
            offset = cw.eop_cycle - strobes[cw.symbol];
            if (offset > fetch_worst) fetch_worst = offset;
            if (offset > FETCH_OFFSET) begin
              error($sformatf("channel %0d group %0d codeword %0d of symbol %0d: eop at cycle %0d, %0d cycles after the strobe at %0d",
                              c, g, k, cw.symbol, cw.eop_cycle, offset, strobes[cw.symbol]));
            end
          end
        end
      end
    endfunction

  endclass

endpackage
