package tunja_sc_tb_pkg;

  // REGISTER OFFSETS
  localparam logic [11:0] R_ID             = 12'h000;
  localparam logic [11:0] R_CTRL           = 12'h004;
  localparam logic [11:0] R_STATUS         = 12'h008;
  localparam logic [11:0] R_IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] R_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] R_DATA_BASE      = 12'h014;
  localparam logic [11:0] R_RMAP_BASE      = 12'h018;
  localparam logic [11:0] R_COLD_AGE       = 12'h01C;
  localparam logic [11:0] R_DRAIN          = 12'h020;
  localparam logic [11:0] R_FLUSH_WAIT     = 12'h024;
  localparam logic [11:0] R_FREE_LOW       = 12'h028;
  localparam logic [11:0] R_CMD            = 12'h030;
  localparam logic [11:0] R_ARG_LO         = 12'h034;
  localparam logic [11:0] R_ARG_HI         = 12'h038;
  localparam logic [11:0] R_TABLE_LO       = 12'h040;
  localparam logic [11:0] R_TABLE_HI       = 12'h044;
  localparam logic [11:0] R_FREE_PUSH      = 12'h050;
  localparam logic [11:0] R_RELEASED_POP   = 12'h054;
  localparam logic [11:0] R_CNT_NOTICES    = 12'h060;
  localparam logic [11:0] R_CNT_DROPPED    = 12'h064;
  localparam logic [11:0] R_CNT_MOVED      = 12'h068;
  localparam logic [11:0] R_CNT_FAILED     = 12'h06C;
  localparam logic [11:0] R_CNT_DEAD       = 12'h070;
  localparam logic [11:0] R_CNT_RELEASED   = 12'h074;
  localparam logic [11:0] R_CNT_DISCARDED  = 12'h078;
  localparam logic [11:0] R_CNT_CLOSED     = 12'h07C;
  localparam logic [11:0] R_HIST0          = 12'h080;

  // COMMANDS AND STATES
  localparam int OP_INIT   = 1;
  localparam int OP_OPEN   = 2;
  localparam int OP_CLOSE  = 3;
  localparam int OP_READ   = 4;
  localparam int OP_WRITE  = 5;
  localparam int OP_EPOCH  = 6;

  localparam int ST_FREE   = 0;
  localparam int ST_OPEN   = 1;
  localparam int ST_CLOSED = 2;
  localparam int ST_VICTIM = 3;

  localparam int SEGMENTS     = 8192;
  localparam int SEG_GRANULES = 65536;
  localparam int SEG_SLOTS    = 16384;
  localparam int SEG_BEATS    = 16384;
  localparam int MAP_BEATS    = 2048;

  // A pass reads the 8,192 entries once in each of its two halves at one a cycle, so the
  // pass under way when a wait begins and the pass waited for end within 32,768 cycles.
  // The rest covers bank cycles taken by notices and the polling itself.
  localparam longint unsigned PASS_BOUND = 40000;

  localparam int RESP_OK     = 0;
  localparam int RESP_SLVERR = 2;

  // RUN STATE
  longint unsigned cycle = 0;
  int errors = 0;

  // SETTINGS OF THE DRAM AND TRANSLATION MODELS
  int dram_latency = 40;
  int dram_jitter = 0;
  int dram_rd_stall_pct = 0;
  int dram_wr_stall_pct = 0;
  bit dram_rd_hold = 0;
  bit dram_wr_hold = 0;
  bit dram_quiet = 0;
  int xlat_latency = 32;
  int xlat_jitter = 0;
  bit xlat_reorder = 0;
  int xlat_stall_pct = 0;
  bit xlat_hold = 0;
  bit xlat_quiet = 0;
  bit ports_live = 0;  // the power-up reset has acted on the request ports

  // STATE OF THE DRAM AND TRANSLATION MODELS
  int dram_inflight = 0;
  bit dram_rd_waiting = 0;
  bit dram_wr_waiting = 0;
  longint unsigned last_data_read = 0;
  bit data_beat_read [int unsigned];
  int cas_inflight = 0;
  bit cas_waiting = 0;
  int unsigned issued_lines [$];
  int unsigned issued_last_slot [$];  // lines requested into a destination's last slot

  function automatic bit models_idle();
    return dram_inflight == 0 && !dram_rd_waiting && !dram_wr_waiting && cas_inflight == 0 &&
           !cas_waiting;
  endfunction

  // ADDRESS MAP
  int unsigned data_base = 32'h1000_0000;
  int unsigned rmap_base = 32'h0800_0000;

  // DRAM CONTENTS
  logic [511:0] mem [int unsigned];
  bit map_zeroed [SEGMENTS];

  // POINTER TABLE OF THE TRANSLATION MODEL
  int unsigned ptr_loc  [int unsigned];
  int unsigned ptr_slot [int unsigned];
  int unsigned ptr_ver  [int unsigned];
  int unsigned gran_owner [int unsigned];
  int unsigned slot_owner [int unsigned];
  int seg_pointers [SEGMENTS];
  bit entry_cleared [int unsigned];
  int unsigned next_line = 32'h0123_0000;

  // UTILIZATION SHADOW
  logic [16:0] sh_gran   [SEGMENTS];
  logic [14:0] sh_lines  [SEGMENTS];
  logic [4:0]  sh_epoch  [SEGMENTS];
  logic [1:0]  sh_state  [SEGMENTS];
  bit          sh_known  [SEGMENTS];
  logic [16:0] pass_gran [SEGMENTS];
  logic [14:0] pass_lines [SEGMENTS];
  logic [4:0]  cur_epoch = 0;

  // SEGMENT ROLES
  bit is_dest     [SEGMENTS];
  bit dest_pre_reset [SEGMENTS];
  bit is_victim   [SEGMENTS];
  bit victim_ever [SEGMENTS];
  bit vict_cold   [SEGMENTS];
  int victim_order [$];
  int released_order [$];
  bit line_cold [int unsigned];
  int unsigned cold_age = 8;
  int max_bucket = 8;

  // LINES UNDER WATCH
  int unsigned watch_line = 0;
  bit must_not_copy [int unsigned];
  int unsigned packed_lines [$];
  bit watch_packed = 0;

  // OBSERVATIONS SINCE THE LAST RESET
  int unsigned vmap_live [int unsigned];
  int vmap_end_beat [SEGMENTS];
  bit dest_written [int unsigned];
  int dest_end [SEGMENTS];
  int n_notices = 0;
  int n_dropped = 0;
  int n_cas_req = 0;
  int n_pass = 0;
  int n_fail = 0;
  int n_dest_entries = 0;
  int n_released = 0;

  // FIGURES
  longint unsigned rd_beats = 0;
  longint unsigned wr_beats = 0;
  longint unsigned first_map_read = 0;
  longint unsigned last_pass = 0;
  longint unsigned rd_beats_start = 0;
  longint unsigned wr_beats_start = 0;
  longint unsigned rd_beats_last = 0;
  longint unsigned wr_beats_last = 0;
  longint unsigned vict_first_read [SEGMENTS];
  int rd_out_max = 0;
  int cas_out_max = 0;

  // DATA BEATS WRITTEN WHILE NO FLUSH IS DUE
  bit flush_watch = 0;
  int partial_data_writes = 0;
  int data_rewrites = 0;
  int data_written [int unsigned];


  // Responses that reach the block in or just after its reset are discarded there, so they
  // move pointers but count nowhere.
  bit discarding = 0;

  // The functions live in a class so that the simulator compiles each one once instead of
  // copying it into every caller.
  class bench_ops;

    static function void fail(string msg);
      errors++;
      if (errors <= 25)
        $display("BENCH FAIL at cycle %0d: %s", cycle, msg);
    endfunction

    static function bit is_data(int unsigned addr, output int seg, output int beat);
      longint offset;
      offset = longint'(addr) - longint'(data_base);
      seg = 0;
      beat = 0;
      if (offset < 0 || offset >= longint'(SEGMENTS) * SEG_BEATS)
        return 0;
      seg = int'(offset >> 14);
      beat = int'(offset & 16383);
      return 1;
    endfunction

    static function bit is_map(int unsigned addr, output int seg, output int beat);
      longint offset;
      offset = longint'(addr) - longint'(rmap_base);
      seg = 0;
      beat = 0;
      if (offset < 0 || offset >= longint'(SEGMENTS) * MAP_BEATS)
        return 0;
      seg = int'(offset >> 11);
      beat = int'(offset & 2047);
      return 1;
    endfunction

    static function logic [63:0] mix64(logic [63:0] x);
      logic [63:0] z;
      z = x + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    static function logic [127:0] granule_data(int unsigned line, int unsigned version, int g);
      logic [63:0] tag;
      tag = {line, version[15:0], 8'(g), 8'h5A};
      return {tag, mix64(tag)};
    endfunction

    // Unwritten DRAM reads back as an address hash, so stale bytes are never zeros.
    static function logic [511:0] garbage(int unsigned addr);
      logic [511:0] beat;
      for (int k = 0; k < 8; k++)
        beat[64*k +: 64] = mix64({addr, 24'h0, 8'(k)});
      return beat;
    endfunction

    static function logic [511:0] mem_read(int unsigned addr);
      int seg;
      int beat;
      if (mem.exists(addr))
        return mem[addr];
      if (is_map(addr, seg, beat) && map_zeroed[seg])
        return '0;
      return garbage(addr);
    endfunction

    static function void mem_write(int unsigned addr, logic [511:0] data, logic [63:0] strb);
      logic [511:0] beat;
      beat = mem_read(addr);
      for (int b = 0; b < 64; b++)
        if (strb[b])
          beat[8*b +: 8] = data[8*b +: 8];
      mem[addr] = beat;
    endfunction

    static function logic [31:0] make_loc(int seg, int offset, int size);
      return {seg[12:0], offset[15:0], 2'(size - 1), 1'b0};
    endfunction

    static function int loc_seg(logic [31:0] loc);
      return int'(loc[31:19]);
    endfunction

    static function int loc_off(logic [31:0] loc);
      return int'(loc[18:3]);
    endfunction

    static function int loc_size(logic [31:0] loc);
      return int'(loc[2:1]) + 1;
    endfunction

    static function logic [63:0] make_entry(int unsigned line, int offset, int size, bit live,
                                               bit relocated, bit last);
      return {12'h0, last, relocated, live, 2'(size - 1), offset[15:0], line[30:0]};
    endfunction

    static function logic [63:0] end_entry();
      return 64'h0008_0000_0000_0000;
    endfunction

    static function int unsigned map_addr(int seg, int slot);
      return rmap_base + seg * MAP_BEATS + slot / 8;
    endfunction

    static function int unsigned data_addr(int seg, int offset);
      return data_base + seg * SEG_BEATS + offset / 4;
    endfunction

    static function logic [63:0] get_entry(int seg, int slot);
      logic [511:0] beat;
      beat = mem_read(map_addr(seg, slot));
      return beat[64*(slot%8) +: 64];
    endfunction

    static function void put_entry(int seg, int slot, logic [63:0] entry);
      logic [511:0] beat;
      beat = mem_read(map_addr(seg, slot));
      beat[64*(slot%8) +: 64] = entry;
      mem[map_addr(seg, slot)] = beat;
    endfunction

    static function logic [127:0] get_granule(int seg, int offset);
      logic [511:0] beat;
      beat = mem_read(data_addr(seg, offset));
      return beat[128*(offset%4) +: 128];
    endfunction

    static function void put_granule(int seg, int offset, logic [127:0] value);
      logic [511:0] beat;
      beat = mem_read(data_addr(seg, offset));
      beat[128*(offset%4) +: 128] = value;
      mem[data_addr(seg, offset)] = beat;
    endfunction

    static function void put_line(int seg, int offset, int size, int unsigned line,
                                     int unsigned version);
      for (int g = 0; g < size; g++)
        put_granule(seg, offset + g, granule_data(line, version, g));
    endfunction

    static function int unsigned gran_key(int seg, int offset);
      return (seg << 16) | offset;
    endfunction

    static function int unsigned slot_key(int seg, int slot);
      return (seg << 14) | slot;
    endfunction

    static function int unsigned new_line();
      next_line = next_line + 32'h0000_0007;
      return next_line;
    endfunction

    static function void drop_pointer(int unsigned line);
      logic [31:0] loc;
      if (!ptr_loc.exists(line))
        return;
      loc = ptr_loc[line];
      for (int g = 0; g < loc_size(loc); g++)
        gran_owner.delete(gran_key(loc_seg(loc), loc_off(loc) + g));
      slot_owner.delete(slot_key(loc_seg(loc), ptr_slot[line]));
      seg_pointers[loc_seg(loc)]--;
    endfunction

    static function void point(int unsigned line, logic [31:0] loc, int slot, int unsigned version);
      int seg;
      int unsigned key;
      seg = loc_seg(loc);
      drop_pointer(line);
      for (int g = 0; g < loc_size(loc); g++) begin
        key = gran_key(seg, loc_off(loc) + g);
        if (gran_owner.exists(key))
          fail($sformatf("location %h of line %h overlaps line %h", loc, line, gran_owner[key]));
        gran_owner[key] = line;
      end
      key = slot_key(seg, slot);
      if (slot_owner.exists(key))
        fail($sformatf("slot %0d of segment %0d named by lines %h and %h", slot, seg, line,
                       slot_owner[key]));
      slot_owner[key] = line;
      seg_pointers[seg]++;
      ptr_loc[line] = loc;
      ptr_slot[line] = slot;
      ptr_ver[line] = version;
    endfunction

    static function void shadow_notice(logic [31:0] loc);
      int seg;
      seg = loc_seg(loc);
      sh_gran[seg] = sh_gran[seg] - 17'(loc_size(loc));
      sh_lines[seg] = sh_lines[seg] - 15'd1;
    endfunction

    // Every per-segment flag starts clear, whatever the simulator fills memories with.
    static function void bench_init();
      for (int s = 0; s < SEGMENTS; s++) begin
        map_zeroed[s] = 0;
        seg_pointers[s] = 0;
        is_dest[s] = 0;
        dest_pre_reset[s] = 0;
        is_victim[s] = 0;
        victim_ever[s] = 0;
        vict_cold[s] = 0;
        vict_first_read[s] = 0;
      end
      shadow_init();
      observations_clear();
    endfunction

    static function void shadow_init();
      for (int s = 0; s < SEGMENTS; s++) begin
        sh_gran[s] = '0;
        sh_lines[s] = '0;
        sh_epoch[s] = '0;
        sh_state[s] = ST_FREE;
        sh_known[s] = 1;
        pass_gran[s] = '0;
        pass_lines[s] = '0;
      end
    endfunction

    // The ranker's scan pulls every close epoch to within 24 of the current one.
    static function void shadow_clamp();
      for (int s = 0; s < SEGMENTS; s++)
        if (int'(5'(cur_epoch - sh_epoch[s])) > 24)
          sh_epoch[s] = cur_epoch - 5'd24;
    endfunction

    static function int bucket_of(logic [16:0] granules, logic [4:0] epoch);
      int util;
      int age;
      util = int'(granules) / 4096;
      if (util > 15)
        util = 15;
      age = int'(5'(cur_epoch - epoch));
      util = util - age / 4;
      return (util < 0) ? 0 : util;
    endfunction

    static function void observations_clear();
      vmap_live.delete();
      dest_written.delete();
      for (int s = 0; s < SEGMENTS; s++) begin
        vmap_end_beat[s] = MAP_BEATS - 1;
        dest_end[s] = -1;
      end
      n_notices = 0;
      n_dropped = 0;
      n_cas_req = 0;
      n_pass = 0;
      n_fail = 0;
      n_dest_entries = 0;
      n_released = 0;
    endfunction

    // Software clears a free segment's map before handing it out, so a recount after reset
    // stops at the first zero entry.
    static function void zero_map(int seg);
      for (int b = 0; b < MAP_BEATS; b++) begin
        int unsigned addr;
        addr = rmap_base + seg * MAP_BEATS + b;
        if (mem.exists(addr))
          mem.delete(addr);
      end
      for (int slot = 0; slot < SEG_SLOTS; slot++) begin
        entry_cleared.delete(slot_key(seg, slot));
        dest_written.delete(slot_key(seg, slot));
      end
      map_zeroed[seg] = 1;
      dest_end[seg] = -1;
    endfunction

    static function void victim_seen(int seg);
      logic [63:0] entry;
      int unsigned key;
      int age;
      // The block closes its own destinations unseen, so their state is not checked here.
      if (is_dest[seg]) begin
        if (bucket_of(sh_gran[seg] + pass_gran[seg], sh_epoch[seg]) > max_bucket)
          fail($sformatf("destination %0d taken as a victim from bucket %0d", seg,
                         bucket_of(sh_gran[seg] + pass_gran[seg], sh_epoch[seg])));
      end else if (sh_state[seg] != ST_CLOSED)
        fail($sformatf("segment %0d taken as a victim in state %0d", seg, sh_state[seg]));
      else if (bucket_of(sh_gran[seg], sh_epoch[seg]) > max_bucket)
        fail($sformatf("segment %0d taken as a victim from bucket %0d", seg,
                       bucket_of(sh_gran[seg], sh_epoch[seg])));
      is_victim[seg] = 1;
      victim_ever[seg] = 1;
      sh_state[seg] = ST_VICTIM;
      age = int'(5'(cur_epoch - sh_epoch[seg]));
      vict_cold[seg] = (age > int'(cold_age));
      victim_order.push_back(seg);
      vmap_end_beat[seg] = MAP_BEATS - 1;
      if (first_map_read == 0) begin
        first_map_read = cycle;
        rd_beats_start = rd_beats;
        wr_beats_start = wr_beats;
      end
      vict_first_read[seg] = cycle;
      for (int slot = 0; slot < SEG_SLOTS; slot++) begin
        entry = get_entry(seg, slot);
        if (entry[51])
          break;
        key = slot_key(seg, slot);
        if (slot_owner.exists(key))
          line_cold[slot_owner[key]] = entry[50] | vict_cold[seg];
      end
    endfunction

    static function void on_dram_read(int unsigned addr, logic [511:0] data);
      int seg;
      int beat;
      int live;
      logic [63:0] entry;
      rd_beats++;
      if (is_map(addr, seg, beat)) begin
        if (!is_victim[seg]) begin
          if (beat == 0)
            victim_seen(seg);
          else
            fail($sformatf("map beat %0d read of segment %0d, which is no victim", beat, seg));
        end
        live = 0;
        for (int e = 0; e < 8; e++) begin
          entry = data[64*e +: 64];
          if (entry[51]) begin
            if (beat < vmap_end_beat[seg])
              vmap_end_beat[seg] = beat;
            break;
          end
          if (entry[49])
            live++;
        end
        vmap_live[addr] = live;
      end else if (is_data(addr, seg, beat)) begin
        if (!is_victim[seg])
          fail($sformatf("data read of segment %0d, which is no victim", seg));
      end else begin
        fail($sformatf("read of beat %h outside the data and map regions", addr));
      end
    endfunction

    static function void on_dram_write(int unsigned addr, logic [511:0] data, logic [63:0] strb);
      int seg;
      int beat;
      int slot;
      int unsigned key;
      logic [511:0] current;
      logic [511:0] merged;
      logic [63:0] entry;
      current = mem_read(addr);
      merged = current;
      for (int b = 0; b < 64; b++)
        if (strb[b])
          merged[8*b +: 8] = data[8*b +: 8];
      wr_beats++;
      if (is_data(addr, seg, beat)) begin
        if (!is_dest[seg])
          fail($sformatf("data write to segment %0d, which was never a free segment", seg));
        if (flush_watch) begin
          if (strb != '1)
            partial_data_writes++;
          if (data_written.exists(addr))
            data_rewrites++;
          data_written[addr] = 1;
        end
        for (int g = 0; g < 4; g++) begin
          key = gran_key(seg, beat * 4 + g);
          if (gran_owner.exists(key) && merged[128*g +: 128] != current[128*g +: 128])
            fail($sformatf("data write to segment %0d granule %0d corrupts line %h", seg,
                           beat * 4 + g, gran_owner[key]));
        end
      end else if (is_map(addr, seg, beat)) begin
        if (!is_dest[seg])
          fail($sformatf("map write to segment %0d, which was never a free segment", seg));
        for (int e = 0; e < 8; e++) begin
          if (strb[8*e +: 8] == 8'h00)
            continue;
          slot = beat * 8 + e;
          key = slot_key(seg, slot);
          entry = merged[64*e +: 64];
          if (watch_line != 0 && int'(entry[30:0]) == watch_line)
            $display("watch %0d: map write of segment %0d slot %0d: %h", cycle, seg, slot, entry);
          if (strb[8*e +: 8] != 8'hFF)
            fail($sformatf("partial write of map entry %0d of segment %0d", slot, seg));
          if (slot_owner.exists(key) && entry != current[64*e +: 64])
            fail($sformatf("map write changes entry %0d of segment %0d, live line %h", slot, seg,
                           slot_owner[key]));
          if (entry_cleared.exists(key) && entry[49])
            fail($sformatf("map write restores the live bit of entry %0d of segment %0d", slot,
                           seg));
          if (entry[63:52] != 0)
            fail($sformatf("map entry %0d of segment %0d has bits 63:52 set", slot, seg));
          if (entry[51]) begin
            dest_end[seg] = slot;
          end else begin
            if (int'(entry[46:31]) + int'(entry[48:47]) + 1 > SEG_GRANULES)
              fail($sformatf("map entry %0d of segment %0d passes the segment end", slot, seg));
            if (!entry[50])
              fail($sformatf("map entry %0d of segment %0d lacks the relocated bit", slot, seg));
            if (must_not_copy.exists(int'(entry[30:0])))
              fail($sformatf("line %h packed although its notice came before its entry drained",
                             entry[30:0]));
            if (!dest_written.exists(key)) begin
              dest_written[key] = 1;
              n_dest_entries++;
              if (watch_packed)
                packed_lines.push_back(int'(entry[30:0]));
            end
          end
        end
      end else begin
        fail($sformatf("write of beat %h outside the data and map regions", addr));
      end
    endfunction

    static function void on_cas_request(int unsigned line, logic [31:0] expected,
                                           logic [31:0] new_loc, int slot);
      int seg;
      logic [63:0] entry;
      logic [127:0] source;
      if (line == watch_line)
        $display("watch %0d: CAS request of %h expects %h new %h slot %0d", cycle, line,
                 expected, new_loc, slot);
      n_cas_req++;
      seg = loc_seg(new_loc);
      if (new_loc[0] || expected[0])
        fail($sformatf("CAS of line %h with location bit 0 set", line));
      if (!victim_ever[loc_seg(expected)])
        fail($sformatf("CAS of line %h expects %h outside every victim", line, expected));
      if (!is_dest[seg])
        fail($sformatf("CAS of line %h moves it to segment %0d, no free segment", line, seg));
      if (loc_size(new_loc) != loc_size(expected))
        fail($sformatf("CAS of line %h changes its size", line));
      if (loc_off(new_loc) + loc_size(new_loc) > SEG_GRANULES) begin
        fail($sformatf("CAS of line %h to %h passes the segment end", line, new_loc));
        return;
      end
      if (must_not_copy.exists(line))
        fail($sformatf("CAS of line %h, whose notice came before its entry drained", line));
      for (int g = 0; g < loc_size(new_loc); g++) begin
        source = get_granule(loc_seg(expected), loc_off(expected) + g);
        // A destination open at a reset may hold live entries whose data never reached DRAM.
        if ((source[127:96] != line || source[79:72] != g[7:0]) &&
            !dest_pre_reset[loc_seg(expected)]) begin
          fail($sformatf("CAS of line %h expects %h, which holds no copy of it", line, expected));
          break;
        end
        if (get_granule(seg, loc_off(new_loc) + g) != source) begin
          fail($sformatf("CAS of line %h to %h before its granule %0d is in DRAM", line, new_loc, g));
          break;
        end
      end
      entry = get_entry(seg, slot);
      if (entry != make_entry(line, loc_off(new_loc), loc_size(new_loc), 1, 1, 0))
        fail($sformatf("CAS of line %h to %h slot %0d before its map entry is in DRAM (%h)", line,
                       new_loc, slot, entry));
    endfunction

    static function bit cas_execute(int unsigned line, logic [31:0] expected,
                                       logic [31:0] new_loc, int slot);
      int seg;
      if (line == watch_line)
        $display("watch %0d: CAS response of %h: %s", cycle, line,
                 (ptr_loc.exists(line) && ptr_loc[line] == expected) ? "pass" : "fail");
      if (!ptr_loc.exists(line) || ptr_loc[line] != expected) begin
        if (!discarding)
          n_fail++;
        return 0;
      end
      seg = loc_seg(new_loc);
      point(line, new_loc, slot, ptr_ver[line]);
      if (discarding)
        return 1;
      pass_lines[seg] = pass_lines[seg] + 15'd1;
      pass_gran[seg] = pass_gran[seg] + 17'(loc_size(new_loc));
      n_pass++;
      last_pass = cycle;
      rd_beats_last = rd_beats;
      wr_beats_last = wr_beats;
      return 1;
    endfunction

  endclass

  function automatic void fail(string msg);
    bench_ops::fail(msg);
  endfunction

  function automatic bit is_data(int unsigned addr, output int seg, output int beat);
    return bench_ops::is_data(addr, seg, beat);
  endfunction

  function automatic bit is_map(int unsigned addr, output int seg, output int beat);
    return bench_ops::is_map(addr, seg, beat);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    return bench_ops::mix64(x);
  endfunction

  function automatic logic [127:0] granule_data(int unsigned line, int unsigned version, int g);
    return bench_ops::granule_data(line, version, g);
  endfunction

  function automatic logic [511:0] garbage(int unsigned addr);
    return bench_ops::garbage(addr);
  endfunction

  function automatic logic [511:0] mem_read(int unsigned addr);
    return bench_ops::mem_read(addr);
  endfunction

  function automatic void mem_write(int unsigned addr, logic [511:0] data, logic [63:0] strb);
    bench_ops::mem_write(addr, data, strb);
  endfunction

  function automatic logic [31:0] make_loc(int seg, int offset, int size);
    return bench_ops::make_loc(seg, offset, size);
  endfunction

  function automatic int loc_seg(logic [31:0] loc);
    return bench_ops::loc_seg(loc);
  endfunction

  function automatic int loc_off(logic [31:0] loc);
    return bench_ops::loc_off(loc);
  endfunction

  function automatic int loc_size(logic [31:0] loc);
    return bench_ops::loc_size(loc);
  endfunction

  function automatic logic [63:0] make_entry(int unsigned line, int offset, int size, bit live,
                                             bit relocated, bit last);
    return bench_ops::make_entry(line, offset, size, live, relocated, last);
  endfunction

  function automatic logic [63:0] end_entry();
    return bench_ops::end_entry();
  endfunction

  function automatic int unsigned map_addr(int seg, int slot);
    return bench_ops::map_addr(seg, slot);
  endfunction

  function automatic int unsigned data_addr(int seg, int offset);
    return bench_ops::data_addr(seg, offset);
  endfunction

  function automatic logic [63:0] get_entry(int seg, int slot);
    return bench_ops::get_entry(seg, slot);
  endfunction

  function automatic void put_entry(int seg, int slot, logic [63:0] entry);
    bench_ops::put_entry(seg, slot, entry);
  endfunction

  function automatic logic [127:0] get_granule(int seg, int offset);
    return bench_ops::get_granule(seg, offset);
  endfunction

  function automatic void put_granule(int seg, int offset, logic [127:0] value);
    bench_ops::put_granule(seg, offset, value);
  endfunction

  function automatic void put_line(int seg, int offset, int size, int unsigned line,
                                   int unsigned version);
    bench_ops::put_line(seg, offset, size, line, version);
  endfunction

  function automatic int unsigned gran_key(int seg, int offset);
    return bench_ops::gran_key(seg, offset);
  endfunction

  function automatic int unsigned slot_key(int seg, int slot);
    return bench_ops::slot_key(seg, slot);
  endfunction

  function automatic int unsigned new_line();
    return bench_ops::new_line();
  endfunction

  function automatic void drop_pointer(int unsigned line);
    bench_ops::drop_pointer(line);
  endfunction

  function automatic void point(int unsigned line, logic [31:0] loc, int slot, int unsigned version);
    bench_ops::point(line, loc, slot, version);
  endfunction

  function automatic void shadow_notice(logic [31:0] loc);
    bench_ops::shadow_notice(loc);
  endfunction

  function automatic void bench_init();
    bench_ops::bench_init();
  endfunction

  function automatic void shadow_init();
    bench_ops::shadow_init();
  endfunction

  function automatic void shadow_clamp();
    bench_ops::shadow_clamp();
  endfunction

  function automatic int bucket_of(logic [16:0] granules, logic [4:0] epoch);
    return bench_ops::bucket_of(granules, epoch);
  endfunction

  function automatic void observations_clear();
    bench_ops::observations_clear();
  endfunction

  function automatic void zero_map(int seg);
    bench_ops::zero_map(seg);
  endfunction

  function automatic void victim_seen(int seg);
    bench_ops::victim_seen(seg);
  endfunction

  function automatic void on_dram_read(int unsigned addr, logic [511:0] data);
    bench_ops::on_dram_read(addr, data);
  endfunction

  function automatic void on_dram_write(int unsigned addr, logic [511:0] data, logic [63:0] strb);
    bench_ops::on_dram_write(addr, data, strb);
  endfunction

  function automatic void on_cas_request(int unsigned line, logic [31:0] expected,
                                         logic [31:0] new_loc, int slot);
    bench_ops::on_cas_request(line, expected, new_loc, slot);
  endfunction

  function automatic bit cas_execute(int unsigned line, logic [31:0] expected,
                                     logic [31:0] new_loc, int slot);
    return bench_ops::cas_execute(line, expected, new_loc, slot);
  endfunction



endpackage
