module tunja_sc_tb_1100;

  import tunja_sc_tb_pkg::*;

  // The released bench runs unchanged one level down, and this level watches its pins.
  tunja_sc_tb u_bench ();

  wire         clk               = u_bench.clk;
  wire         rst_n             = u_bench.rst_n;
  wire         dram_rd_req_valid = u_bench.dram_rd_req_valid;
  wire         dram_rd_req_ready = u_bench.dram_rd_req_ready;
  wire [31:0]  dram_rd_req_addr  = u_bench.dram_rd_req_addr;
  wire         dram_wr_req_valid = u_bench.dram_wr_req_valid;
  wire         dram_wr_req_ready = u_bench.dram_wr_req_ready;
  wire [31:0]  dram_wr_req_addr  = u_bench.dram_wr_req_addr;
  wire         clk_axi_phase     = u_bench.clk_axi_phase;
  wire [11:0]  s_axil_awaddr     = u_bench.s_axil_awaddr;
  wire         s_axil_awvalid    = u_bench.s_axil_awvalid;
  wire         s_axil_awready    = u_bench.s_axil_awready;
  wire [31:0]  s_axil_wdata      = u_bench.s_axil_wdata;
  wire         s_axil_wvalid     = u_bench.s_axil_wvalid;
  wire         s_axil_wready     = u_bench.s_axil_wready;
  wire [3:0]   s_axil_wstrb      = u_bench.s_axil_wstrb;
  wire         s_axil_bvalid     = u_bench.s_axil_bvalid;
  wire         s_axil_bready     = u_bench.s_axil_bready;
  wire [1:0]   s_axil_bresp      = u_bench.s_axil_bresp;
  wire [11:0]  s_axil_araddr     = u_bench.s_axil_araddr;
  wire         s_axil_arvalid    = u_bench.s_axil_arvalid;
  wire         s_axil_arready    = u_bench.s_axil_arready;
  wire         s_axil_rvalid     = u_bench.s_axil_rvalid;
  wire         s_axil_rready     = u_bench.s_axil_rready;
  wire [1:0]   s_axil_rresp      = u_bench.s_axil_rresp;
  wire [31:0]  s_axil_rdata      = u_bench.s_axil_rdata;
  wire         irq               = u_bench.irq;

  // Edges of clk_axi from the edge at which an access acts to its response, and from an
  // IRQ_STATUS change to irq, where the clk logic hands the value to the clk_axi side
  // (reads, writes to IRQ_STATUS, CMD and FREE_PUSH, and irq). The clk side loads them at
  // the clk edge in the middle of the clk_axi period, as it loads rst_axi, so the clk_axi
  // side takes them at the next clk_axi edge.
  localparam int READ_RESPONSE_EDGES  = 1;
  localparam int WRITE_RESPONSE_EDGES = 1;
  localparam int IRQ_EDGES            = 1;

  // The chip keeps the DRAM access time (40 ns) and the translation round trip (32 ns),
  // so at the grade's 0.909 ns they take 44 and 36 cycles.
  localparam int GRADE_DRAM_LATENCY = 44;
  localparam int GRADE_XLAT_LATENCY = 36;

  // Region sizes, and the second base of each register for the moves, clear of every
  // region in use
  localparam int unsigned DATA_SPAN = SEGMENTS * SEG_BEATS;
  localparam int unsigned MAP_SPAN  = SEGMENTS * MAP_BEATS;

  // Every byte lane of the second bases differs from both bases of the other register. A
  // base copy that takes a lane from the other register's write then moves that region's
  // requests, which the stream checks below see. The released bases share their three low
  // lanes, so they cannot show it.
  localparam int unsigned DATA_BASE_OTHER = 32'h2345_6780;
  localparam int unsigned RMAP_BASE_OTHER = 32'h0A9B_CDE0;

  // RUN SETTINGS
  string test_name = "workload";
  int    latency_grade = 1000;
  bit    grade_run = 0;
  int    base_moves = 8;
  bit    beat_trace = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("latency=%d", latency_grade))
      latency_grade = 1000;
    if (!$value$plusargs("base_moves=%d", base_moves))
      base_moves = 8;
    beat_trace = $test$plusargs("beat_trace");
    case (latency_grade)
      1000: ;
      1100: begin
        dram_latency = GRADE_DRAM_LATENCY;
        xlat_latency = GRADE_XLAT_LATENCY;
        grade_run = 1;
        $display("grade latencies: DRAM read %0d cycles, translation %0d cycles", dram_latency,
                 xlat_latency);
      end
      default: fail($sformatf("+latency=%0d names no grade (1000 or 1100)", latency_grade));
    endcase
  end

  // The workload run of the grade must keep these latencies to its end.
  bit latency_lost = 0;

  always @(negedge clk) begin
    if (grade_run && !latency_lost &&
        (dram_latency != GRADE_DRAM_LATENCY || xlat_latency != GRADE_XLAT_LATENCY)) begin
      latency_lost = 1;
      fail($sformatf("grade latencies changed to %0d and %0d cycles during the run",
                     dram_latency, xlat_latency));
    end
  end

  // PIN HISTORY
  // Kept for the last 16 cycles, sampled a quarter period after the falling edge, when the
  // models have answered and the block's outputs still hold.
  localparam int HISTORY = 16;

  bit              rd_data_seen [HISTORY];
  bit              rd_ready_seen [HISTORY];
  int              inflight_seen [HISTORY];
  longint unsigned last_reset = 0;
  bit              rd_held = 0;
  bit              wr_held = 0;

  function automatic int slot_of(longint unsigned at);
    return int'(at % HISTORY);
  endfunction

  // A request at the read pins in cycle t left the extractor's queue in cycle t-3 if the
  // pins carried no data read in t-1 and nothing held the port: the controller was ready
  // and at most 56 reads were outstanding, which leaves the port's registers under the
  // block's limit of 64. Only such requests give a push cycle.
  function automatic bit push_known(longint unsigned at);
    if (at < last_reset + 16 || at < 8)
      return 0;
    if (rd_data_seen[slot_of(at - 1)])
      return 0;
    for (longint unsigned c = at - 6; c < at; c++)
      if (!rd_ready_seen[slot_of(c)] || inflight_seen[slot_of(c)] > 56)
        return 0;
    return inflight_seen[slot_of(at)] <= 56;
  endfunction

  // ADDRESS DECODE
  // During a base move both the old and the new region decode.
  int unsigned data_bases [$];
  int unsigned rmap_bases [$];

  function automatic bit decode_data(int unsigned addr, output int seg, output int beat);
    longint offset;
    seg = 0;
    beat = 0;
    foreach (data_bases[i]) begin
      offset = longint'(addr) - longint'(data_bases[i]);
      if (offset >= 0 && offset < longint'(DATA_SPAN)) begin
        seg = int'(offset >> 14);
        beat = int'(offset & 16383);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit decode_map(int unsigned addr, output int seg, output int beat);
    longint offset;
    seg = 0;
    beat = 0;
    foreach (rmap_bases[i]) begin
      offset = longint'(addr) - longint'(rmap_bases[i]);
      if (offset >= 0 && offset < longint'(MAP_SPAN)) begin
        seg = int'(offset >> 11);
        beat = int'(offset & 2047);
        return 1;
      end
    end
    return 0;
  endfunction

  // BASES AT THE READ PORT
  // The extractor fetches one victim's map at a time, from beat 0 in order, and may go
  // back to a beat that it discarded. Its data reads take the victims in the same order
  // and may skip one without live lines. A read formed with a wrong base lands on another
  // segment, or outside both regions, and breaks one of these orders.
  int map_seg = -1;
  int map_top = 0;
  int map_order [$];   // victims whose map fetch began, data not yet read

  function automatic void map_request(int seg, int beat);
    if (beat == 0 && seg != map_seg) begin
      map_order.push_back(seg);
      map_seg = seg;
      map_top = 0;
      return;
    end
    if (map_seg < 0)
      fail($sformatf("map beat %0d of segment %0d requested before any map fetch began at beat 0",
                     beat, seg));
    else if (seg != map_seg)
      fail($sformatf("map beat %0d of segment %0d requested while the fetch of segment %0d stood at beat %0d",
                     beat, seg, map_seg, map_top));
    else if (beat > map_top + 1)
      fail($sformatf("map beat %0d of segment %0d requested after beat %0d", beat, seg, map_top));
    else if (beat > map_top)
      map_top = beat;
  endfunction

  // Called when the data reads move to another segment.
  function automatic void data_victim(int seg, int previous);
    int position;
    position = -1;
    foreach (map_order[i])
      if (map_order[i] == seg) begin
        position = i;
        break;
      end
    if (position < 0) begin
      fail($sformatf("data read of segment %0d after segment %0d, but no map fetch of segment %0d began since",
                     seg, previous, seg));
      return;
    end
    repeat (position + 1)
      void'(map_order.pop_front());
  endfunction

  // BEAT RULE AT THE READ PORT
  // The extractor holds the open beat of the last line until the next line or eight
  // cycles without one, and sends a beat that a line fills to its last granule at once.
  // Judged from the victim's map: when the next line after the one that left beat O open
  // crosses or fills its beat, its first beat leaves together with O, so its request
  // follows O's in the next cycle, unless O left by the idle timer. The timer cannot have
  // fired when O left fewer than eight cycles after a request with a known push cycle.
  typedef struct {
    int offset;
    int size;
    bit live;
  } map_line_t;

  map_line_t victim_map [$];
  int        stream_seg = -1;
  int        stream_beat = -1;
  bit        pending_open = 0;
  int        pending_beat = 0;
  int        pending_next = 0;
  longint unsigned pending_at = 0;
  longint unsigned pending_gap = 0;
  longint unsigned last_known_push = 0;
  bit        last_known_valid = 0;
  int        beat_checks = 0;

  function automatic void load_victim_map(int seg);
    logic [63:0] entry;
    victim_map.delete();
    for (int slot = 0; slot < SEG_SLOTS; slot++) begin
      entry = get_entry(seg, slot);
      if (entry[51])
        break;
      victim_map.push_back('{offset: int'(entry[46:31]), size: int'(entry[48:47]) + 1,
                             live: entry[49]});
    end
  endfunction

  // A rewrite during cleaning clears an entry whose line may or may not have drained.
  function automatic bit uncertain(int slot);
    return entry_cleared.exists(slot_key(stream_seg, slot));
  endfunction

  function automatic bit is_line(int slot);
    return victim_map[slot].live && !uncertain(slot);
  endfunction

  function automatic int first_beat(int slot);
    return victim_map[slot].offset / 4;
  endfunction

  function automatic int last_beat(int slot);
    return (victim_map[slot].offset + victim_map[slot].size - 1) / 4;
  endfunction

  function automatic bit fills_beat(int slot);
    return (victim_map[slot].offset + victim_map[slot].size) % 4 == 0;
  endfunction

  // Finds the line that leaves beat O open and the next line; returns that line's first
  // beat, or -1 when the map gives no certain pair that crosses or fills its beat.
  function automatic int next_line_beat(int open_beat);
    int low;
    int high;
    int mid;
    int left;
    int next;
    if (victim_map.size() == 0)
      return -1;
    low = 0;
    high = victim_map.size() - 1;
    if (first_beat(0) > open_beat)
      return -1;
    while (low < high) begin
      mid = (low + high + 1) / 2;
      if (first_beat(mid) <= open_beat)
        low = mid;
      else
        high = mid - 1;
    end
    left = low;
    while (left >= 0 && !victim_map[left].live && !uncertain(left))
      left--;
    if (left < 0 || !is_line(left) || last_beat(left) != open_beat || fills_beat(left))
      return -1;
    next = left + 1;
    while (next < victim_map.size() && !victim_map[next].live && !uncertain(next))
      next++;
    if (next >= victim_map.size() || !is_line(next) || first_beat(next) <= open_beat)
      return -1;
    if (last_beat(next) == first_beat(next) && !fills_beat(next))
      return -1;
    return first_beat(next);
  endfunction

  function automatic void data_request(int seg, int beat, longint unsigned at);
    int next;
    if (seg != stream_seg) begin
      data_victim(seg, stream_seg);
      if (beat_trace && stream_seg >= 0)
        $display("beat rule: victim %0d done, %0d line pairs judged so far", stream_seg,
                 beat_checks);
      stream_seg = seg;
      stream_beat = -1;
      pending_open = 0;
      load_victim_map(seg);
    end

    if (beat < stream_beat)
      fail($sformatf("data beat %0d of victim %0d requested after beat %0d", beat, seg,
                               stream_beat));

    if (pending_open) begin
      beat_checks++;
      if (beat != pending_next || at != pending_at + 1)
        fail({$sformatf("open beat %0d of victim %0d requested alone at cycle %0d, ", pending_beat,
                        seg, pending_at),
              $sformatf("%0d cycles after a request of known push cycle; ", pending_gap),
              $sformatf("beat %0d of the next line was due at cycle %0d, and beat %0d came at %0d",
                        pending_next, pending_at + 1, beat, at)});
      pending_open = 0;
    end

    // Candidate open beat
    if (last_known_valid && at < last_known_push + 8 && rd_ready_seen[slot_of(at)]) begin
      next = next_line_beat(beat);
      if (next >= 0) begin
        pending_open = 1;
        pending_beat = beat;
        pending_next = next;
        pending_at = at;
        pending_gap = at - last_known_push;
      end
    end

    stream_beat = beat;
  endfunction

  // BASE MOVES (grade run)
  // Firmware moves a region by copying it to the new base and then writing the base
  // register while the cleaner runs. The write acts at the clk_axi edge ending cycle e.
  // Addresses formed from cycle e+1 take the new base and reach the pins two registers
  // later, so every read request that appears from cycle e+3 carries the new base and
  // none before it does. A write formed by cycle e may still wait two cycles at the write
  // arbiter, so writes with the old base may appear up to cycle e+4.
  typedef enum int {REGION_NONE, REGION_OLD, REGION_NEW} region_t;

  bit              move_on = 0;
  bit              move_map = 0;       // RMAP_BASE, else DATA_BASE
  int unsigned     move_old = 0;
  int unsigned     move_new = 0;
  int unsigned     move_span = 0;
  bit              move_acted = 0;
  longint unsigned move_edge = 0;      // the cycle that the acting clk_axi edge ends
  bit              aw_taken = 0;
  bit              w_taken = 0;
  int              early_judged [2];   // reads seen in cycle e+2, by data and map
  int              late_judged [2];    // reads seen in cycle e+3
  int              moves_done [2];

  function automatic region_t region_of(int unsigned addr);
    if (!move_on)
      return REGION_NONE;
    if (addr >= move_old && longint'(addr) < longint'(move_old) + longint'(move_span))
      return REGION_OLD;
    if (addr >= move_new && longint'(addr) < longint'(move_new) + longint'(move_span))
      return REGION_NEW;
    return REGION_NONE;
  endfunction

  function automatic void set_model_base(int unsigned base);
    if (move_map)
      rmap_base = base;
    else
      data_base = base;
  endfunction

  function automatic void copy_region(int unsigned from, int unsigned to, int unsigned span);
    int unsigned keys [$];
    foreach (mem[addr])
      if (addr >= from && longint'(addr) < longint'(from) + longint'(span))
        keys.push_back(addr);
    foreach (keys[i])
      mem[keys[i] - from + to] = mem[keys[i]];
  endfunction

  function automatic void drop_region(int unsigned from, int unsigned span);
    int unsigned keys [$];
    foreach (mem[addr])
      if (addr >= from && longint'(addr) < longint'(from) + longint'(span))
        keys.push_back(addr);
    foreach (keys[i])
      mem.delete(keys[i]);
  endfunction

  // Observations keyed by address follow the region to its new base.
  function automatic void rekey_observations(int unsigned from, int unsigned to,
                                             int unsigned span);
    int unsigned keys [$];
    foreach (vmap_live[addr])
      if (addr >= from && longint'(addr) < longint'(from) + longint'(span))
        keys.push_back(addr);
    foreach (keys[i]) begin
      if (!vmap_live.exists(keys[i] - from + to))
        vmap_live[keys[i] - from + to] = vmap_live[keys[i]];
      vmap_live.delete(keys[i]);
    end
    keys.delete();
    foreach (data_beat_read[addr])
      if (addr >= from && longint'(addr) < longint'(from) + longint'(span))
        keys.push_back(addr);
    foreach (keys[i]) begin
      data_beat_read[keys[i] - from + to] = 1;
      data_beat_read.delete(keys[i]);
    end
    keys.delete();
    foreach (data_written[addr])
      if (addr >= from && longint'(addr) < longint'(from) + longint'(span))
        keys.push_back(addr);
    foreach (keys[i]) begin
      data_written[keys[i] - from + to] = data_written[keys[i]];
      data_written.delete(keys[i]);
    end
  endfunction

  // Request checks against the acting edge, on each request's first cycle at the pins.
  function automatic void judge(bit read, region_t region, longint unsigned at);
    string what;
    string register_name;
    string direction;
    int kind;
    register_name = "data";
    if (move_map)
      register_name = "map";
    direction = "write";
    if (read)
      direction = "read";
    what = $sformatf("%s %s request at cycle %0d", register_name, direction, at);
    kind = int'(move_map);
    if (region == REGION_NONE)
      return;
    if (!move_acted) begin
      if (region == REGION_NEW)
        fail($sformatf("%s carries the new base before the base write acted", what));
      return;
    end
    if (region == REGION_NEW && at <= move_edge + 2)
      fail($sformatf("%s carries the new base, %0d cycles after the write acted at the edge ending cycle %0d",
                     what, at - move_edge, move_edge));
    if (region == REGION_OLD && at >= move_edge + (read ? 3 : 5))
      fail($sformatf("%s carries the old base, %0d cycles after the write acted at the edge ending cycle %0d",
                     what, at - move_edge, move_edge));
    if (read && at == move_edge + 2)
      early_judged[kind]++;
    if (read && at == move_edge + 3)
      late_judged[kind]++;
  endfunction

  // Chooses the base with which the DRAM model decodes this cycle's requests. A read whose
  // region differs from that of the write beside it waits a cycle at the port.
  always @(posedge clk) begin
    region_t rd_region;
    region_t wr_region;
    region_t decode;
    #(u_bench.period_ns / 4.0);
    if (move_on) begin
      rd_region = dram_rd_req_valid === 1'b1 ? region_of(dram_rd_req_addr) : REGION_NONE;
      wr_region = dram_wr_req_valid === 1'b1 ? region_of(dram_wr_req_addr) : REGION_NONE;
      decode = (move_acted && cycle >= move_edge + 3) ? REGION_NEW : REGION_OLD;
      if (wr_region != REGION_NONE)
        decode = wr_region;
      else if (rd_region != REGION_NONE)
        decode = rd_region;
      set_model_base(decode == REGION_NEW ? move_new : move_old);
      dram_rd_hold = rd_region != REGION_NONE && rd_region != decode;
    end
  end

  function automatic void move_sample(bit rd_fresh, bit wr_fresh);
    int unsigned addr;

    // Acting edge of the base write
    if (clk_axi_phase === 1'b0 && !move_acted) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1 &&
          s_axil_awaddr == (move_map ? R_RMAP_BASE : R_DATA_BASE))
        aw_taken = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1 && s_axil_wdata == move_new)
        w_taken = 1;
      if (aw_taken && w_taken) begin
        move_acted = 1;
        move_edge = cycle + 2;
      end
    end

    // Mirror of the block's writes
    if (dram_wr_req_valid === 1'b1 && dram_wr_req_ready === 1'b1) begin
      addr = dram_wr_req_addr;
      case (region_of(addr))
        REGION_OLD: mem[addr - move_old + move_new] = mem[addr];
        REGION_NEW: mem[addr - move_new + move_old] = mem[addr];
        default: ;
      endcase
    end

    if (rd_fresh)
      judge(1, region_of(dram_rd_req_addr), cycle);
    if (wr_fresh)
      judge(0, region_of(dram_wr_req_addr), cycle);
  endfunction

  // SAMPLING
  // The beat rule waits for the next data request, so a stall of the controller in the
  // cycle after an open beat cancels the judgement.
  always @(negedge clk) begin
    bit rd_valid;
    bit rd_fresh;
    bit wr_valid;
    bit wr_fresh;
    int seg;
    int beat;
    #(u_bench.period_ns / 4.0);
    rd_valid = dram_rd_req_valid === 1'b1;
    rd_fresh = rd_valid && !rd_held;
    wr_valid = dram_wr_req_valid === 1'b1;
    wr_fresh = wr_valid && !wr_held;
    if (!rst_n) begin
      last_reset = cycle;
      stream_seg = -1;
      stream_beat = -1;
      pending_open = 0;
      last_known_valid = 0;
      map_seg = -1;
      map_top = 0;
      map_order.delete();
    end
    rd_data_seen[slot_of(cycle)] = rd_valid && decode_data(dram_rd_req_addr, seg, beat);
    rd_ready_seen[slot_of(cycle)] = dram_rd_req_ready === 1'b1;
    inflight_seen[slot_of(cycle)] = dram_inflight;
    if (pending_open && inflight_seen[slot_of(cycle)] > 56)
      pending_open = 0;
    if (rd_fresh && rst_n && decode_data(dram_rd_req_addr, seg, beat)) begin
      data_request(seg, beat, cycle);
      if (push_known(cycle)) begin
        last_known_valid = 1;
        last_known_push = cycle;
      end
    end else if (rd_fresh && rst_n && decode_map(dram_rd_req_addr, seg, beat)) begin
      map_request(seg, beat);
    end else if (rd_fresh && rst_n) begin
      fail($sformatf("read of beat %h, in neither the data region at %h nor the map region at %h",
                     dram_rd_req_addr, data_bases[0], rmap_bases[0]));
    end
    if (move_on)
      move_sample(rd_fresh, wr_fresh);
    rd_held = rd_valid && dram_rd_req_ready !== 1'b1;
    wr_held = wr_valid && dram_wr_req_ready !== 1'b1;
  end

  // The expander and the software service stand still during a move, so that the only
  // DRAM writes are the block's, which the mirror copies. A move starts only while the
  // expander's traffic runs and ends long before the final checks stop the service, so
  // restoring the service cannot undo that stop.
  task automatic move_base(input bit map, input int unsigned new_base);
    int saved_exp_seg;
    bit saved_service;
    longint unsigned start;
    saved_exp_seg = u_bench.exp_seg;
    saved_service = u_bench.service_on;
    u_bench.exp_seg = -1;
    u_bench.service_on = 0;
    while (u_bench.service_active)
      @(negedge clk);
    start = cycle;

    move_map = map;
    move_old = map ? rmap_base : data_base;
    move_new = new_base;
    move_span = map ? MAP_SPAN : DATA_SPAN;
    move_acted = 0;
    aw_taken = 0;
    w_taken = 0;
    copy_region(move_old, move_new, move_span);
    if (map)
      rmap_bases.push_back(new_base);
    else
      data_bases.push_back(new_base);
    move_on = 1;

    u_bench.reg_write(map ? R_RMAP_BASE : R_DATA_BASE, new_base);
    while (!move_acted || cycle < move_edge + 8) begin
      @(negedge clk);
      if (cycle > start + 400) begin
        fail($sformatf("base write to %h never acted", map ? R_RMAP_BASE : R_DATA_BASE));
        break;
      end
    end

    // Settle on the new base
    @(posedge clk);
    move_on = 0;
    dram_rd_hold = 0;
    set_model_base(new_base);
    drop_region(move_old, move_span);
    rekey_observations(move_old, move_new, move_span);
    if (map)
      void'(rmap_bases.pop_front());
    else
      void'(data_bases.pop_front());
    moves_done[int'(map)]++;
    u_bench.exp_seg = saved_exp_seg;
    u_bench.service_on = saved_service;
  endtask

  longint unsigned last_read_of [2];

  always @(negedge clk) begin
    int seg;
    int beat;
    if (dram_rd_req_valid === 1'b1) begin
      if (decode_data(dram_rd_req_addr, seg, beat))
        last_read_of[0] = cycle;
      else if (decode_map(dram_rd_req_addr, seg, beat))
        last_read_of[1] = cycle;
    end
  end

  // Moves alternate between the two registers while the victims are cleaned, each started
  // while reads of its region stream, until each register has moved twice and reads in
  // cycles e+2 and e+3 have been judged for it.
  function automatic bit kind_judged(int kind);
    return moves_done[kind] >= 2 && early_judged[kind] > 0 && late_judged[kind] > 0;
  endfunction

  function automatic int next_kind(int kind);
    if (kind_judged(1 - kind) && !kind_judged(kind))
      return kind;
    return 1 - kind;
  endfunction

  initial begin
    int kind;
    int unsigned data_home;
    int unsigned rmap_home;
    data_bases.push_back(data_base);
    rmap_bases.push_back(rmap_base);
    last_read_of[0] = 0;
    last_read_of[1] = 0;
    early_judged[0] = 0;
    early_judged[1] = 0;
    late_judged[0] = 0;
    late_judged[1] = 0;
    moves_done[0] = 0;
    moves_done[1] = 0;
    if (grade_run && test_name == "workload" && base_moves > 0) begin
      while (first_map_read == 0)
        @(negedge clk);
      data_bases.delete();
      rmap_bases.delete();
      data_bases.push_back(data_base);
      rmap_bases.push_back(rmap_base);
      data_home = data_base;
      rmap_home = rmap_base;
      repeat (200) @(negedge clk);
      kind = 0;
      while (u_bench.traffic_on && (!kind_judged(0) || !kind_judged(1))
             && moves_done[0] + moves_done[1] < 2 * base_moves) begin
        @(negedge clk);
        if (last_read_of[kind] + 4 < cycle)
          continue;
        if (kind == 1)
          move_base(1, rmap_base == RMAP_BASE_OTHER ? rmap_home : RMAP_BASE_OTHER);
        else
          move_base(0, data_base == DATA_BASE_OTHER ? data_home : DATA_BASE_OTHER);
        kind = next_kind(kind);
        repeat (150) @(negedge clk);
      end
      $display("base moves: DATA_BASE %0d (reads judged at e+2 %0d, e+3 %0d), RMAP_BASE %0d (%0d, %0d)",
               moves_done[0], early_judged[0], late_judged[0], moves_done[1], early_judged[1],
               late_judged[1]);
      if (!kind_judged(0) || !kind_judged(1))
        fail("the base moves met too few reads in cycles e+2 and e+3 to judge the effect instant");
    end
  end

  // AXI4-LITE PORT TIMING
  // Sampled a quarter period after the falling edge, after the master's own changes. A
  // sample in a cycle with clk_axi_phase high follows a clk_axi edge. Nothing is judged
  // before the first reset has ended, because the divider starts in any phase.
  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic        irq;
  } axi_outputs_t;

  axi_outputs_t    axi_seen;
  bit              axi_seen_valid = 0;
  longint unsigned axi_edges = 0;
  bit              aw_before = 0;     // handshakes as the next clk_axi edge samples them
  bit              w_before = 0;
  bit              ar_before = 0;
  logic [11:0]     awaddr_before = '0;
  logic [11:0]     araddr_before = '0;
  longint signed   aw_edge = -1;
  longint signed   w_edge = -1;
  logic [11:0]     write_addr = '0;
  longint signed   ar_edge = -1;
  logic [11:0]     read_addr = '0;
  bit              bvalid_after = 0;
  bit              rvalid_after = 0;
  bit              irq_after = 0;
  longint signed   w1c_edges [$];     // acting edges of IRQ_STATUS writes
  longint signed   enable_edge = -1000;
  logic [3:0]      wstrb_taken = '0;
  bit              write_known = 0;
  int              read_counts [int];
  int              write_counts [int];
  int              irq_counts [int];

  function automatic string changed_outputs(axi_outputs_t was, axi_outputs_t now);
    string names;
    names = "";
    if (was.awready !== now.awready) names = {names, " awready"};
    if (was.wready !== now.wready)   names = {names, " wready"};
    if (was.bvalid !== now.bvalid)   names = {names, " bvalid"};
    if (was.bresp !== now.bresp)     names = {names, " bresp"};
    if (was.arready !== now.arready) names = {names, " arready"};
    if (was.rvalid !== now.rvalid)   names = {names, " rvalid"};
    if (was.rresp !== now.rresp)     names = {names, " rresp"};
    if (was.rdata !== now.rdata)     names = {names, " rdata"};
    if (was.irq !== now.irq)         names = {names, " irq"};
    return names;
  endfunction

  // Each count is shown once, when first seen, so a run tells what the RTL gives.
  function automatic void note_count(string what, ref int counts [int], input longint signed edges);
    if (!counts.exists(int'(edges)))
      $display("%s: %0d clk_axi edges after the acting edge, first at cycle %0d", what, edges,
               cycle);
    counts[int'(edges)] = 1;
  endfunction

  function automatic bit core_write(logic [11:0] addr);
    return addr == R_IRQ_STATUS || addr == R_CMD || addr == R_FREE_PUSH;
  endfunction

  function automatic void axi_tracking_clear();
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    write_known = 0;
    w1c_edges.delete();
    enable_edge = -1000;
  endfunction

  // The handshakes and irq change only at clk_axi edges, at reset entry in either divider
  // phase as well.
  always @(negedge clk) begin
    axi_outputs_t now;
    #(u_bench.period_ns / 4.0);
    now = '{awready: s_axil_awready, wready: s_axil_wready, bvalid: s_axil_bvalid,
            bresp: s_axil_bresp, arready: s_axil_arready, rvalid: s_axil_rvalid,
            rresp: s_axil_rresp, rdata: s_axil_rdata, irq: irq};
    if (axi_seen_valid && now !== axi_seen && clk_axi_phase !== 1'b1)
      fail($sformatf("AXI4-Lite output changed at a clk edge that is no clk_axi edge (rst_n %b):%s",
                     rst_n, changed_outputs(axi_seen, now)));
    axi_seen = now;
    axi_seen_valid = u_bench.resets_done > 0;
  end

  // Responses and irq a fixed number of clk_axi edges after the acting edge
  always @(negedge clk) begin
    longint signed acting;
    longint signed edge_now;
    bit irq_fell;
    #(u_bench.period_ns / 4.0);
    if (!rst_n || u_bench.resets_done == 0) begin
      axi_tracking_clear();
      bvalid_after = 0;
      rvalid_after = 0;
      irq_after = 0;
    end else if (clk_axi_phase === 1'b1) begin
      axi_edges++;
      edge_now = longint'(axi_edges);

      // Handshakes at this edge
      if (aw_before) begin
        aw_edge = edge_now;
        write_addr = awaddr_before;
      end
      if (w_before)
        w_edge = edge_now;
      if (ar_before) begin
        ar_edge = edge_now;
        read_addr = araddr_before;
      end

      if (aw_edge >= 0 && w_edge >= 0 && !write_known) begin
        write_known = 1;
        acting = (aw_edge > w_edge ? aw_edge : w_edge) + 1;
        if (write_addr == R_IRQ_STATUS && wstrb_taken[0])
          w1c_edges.push_back(acting);
        if (write_addr == R_IRQ_ENABLE)
          enable_edge = acting;
      end

      // Write response
      if (s_axil_bvalid === 1'b1 && !bvalid_after && aw_edge >= 0 && w_edge >= 0) begin
        acting = (aw_edge > w_edge ? aw_edge : w_edge) + 1;
        if (core_write(write_addr)) begin
          note_count("BVALID of a write to IRQ_STATUS, CMD or FREE_PUSH", write_counts, edge_now - acting);
          if (edge_now - acting != WRITE_RESPONSE_EDGES)
            fail($sformatf("BVALID of the write to %h rose %0d clk_axi edges after the edge at which the write acted, expected %0d",
                           write_addr, edge_now - acting, WRITE_RESPONSE_EDGES));
        end
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        aw_edge = -1;
        w_edge = -1;
        write_known = 0;
      end

      // Read response
      if (s_axil_rvalid === 1'b1 && !rvalid_after && ar_edge >= 0) begin
        acting = ar_edge + 1;
        note_count("RVALID of a read", read_counts, edge_now - acting);
        if (edge_now - acting != READ_RESPONSE_EDGES)
          fail($sformatf("RVALID of the read of %h rose %0d clk_axi edges after the edge at which the read acted, expected %0d",
                         read_addr, edge_now - acting, READ_RESPONSE_EDGES));
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
        ar_edge = -1;

      // IRQ_STATUS only clears by W1C, so a fall of irq follows one by IRQ_EDGES edges
      // unless IRQ_ENABLE was written just before.
      irq_fell = irq_after && irq !== 1'b1;
      while (w1c_edges.size() > 0 && w1c_edges[0] < edge_now - 8)
        void'(w1c_edges.pop_front());
      if (irq_fell && edge_now > enable_edge + 3) begin
        acting = -1;
        foreach (w1c_edges[i])
          if (w1c_edges[i] <= edge_now)
            acting = w1c_edges[i];
        if (acting >= 0)
          note_count("fall of irq after a W1C", irq_counts, edge_now - acting);
        if (acting < 0 || edge_now - acting != IRQ_EDGES)
          fail($sformatf("irq fell %0d clk_axi edges after a W1C of IRQ_STATUS acted, expected %0d",
                         acting < 0 ? -1 : edge_now - acting, IRQ_EDGES));
      end

      bvalid_after = s_axil_bvalid === 1'b1;
      rvalid_after = s_axil_rvalid === 1'b1;
      irq_after = irq === 1'b1;
    end else begin
      aw_before = u_bench.s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
      w_before = u_bench.s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
      ar_before = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
      awaddr_before = s_axil_awaddr;
      araddr_before = s_axil_araddr;
      if (w_before)
        wstrb_taken = s_axil_wstrb;
    end
  end

endmodule
