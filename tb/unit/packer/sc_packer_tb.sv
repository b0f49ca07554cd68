// Unit testbench of the stream packer against models of the extractor, write port, swap tracker and table.
`timescale 1ns/1ps
module sc_packer_tb;

  import sc_pkg::*;

  localparam time         SKEW      = 0.1ns;
  localparam logic [31:0] DATA_BASE = 32'h0010_0000;
  localparam logic [31:0] RMAP_BASE = 32'h4000_0000;
  localparam int          CREDIT    = 240;

  logic                clk = 1'b0;
  logic                clk_pack;
  logic                gate_open;
  logic                rst = 1'b1;
  logic [15:0]         cfg_flush_wait = 16'd64;
  logic                beat_valid = 1'b0;
  logic [BEAT_W-1:0]   beat_data = '0;
  logic [3:0]          beat_mask = '0;
  logic                ln_valid = 1'b0;
  logic                ln_ready;
  logic [LINE_W-1:0]   ln_line = '0;
  logic [LOC_W-1:0]    ln_old_loc = '0;
  logic [VSLOT_W-1:0]  ln_vslot = '0;
  logic [2:0]          credit;
  logic                free_req;
  logic                free_gnt = 1'b0;
  logic [SEG_W-1:0]    free_seg = '0;
  logic                tb_valid;
  logic                tb_ready = 1'b0;
  logic                tb_op;
  logic [SEG_W-1:0]    tb_seg;
  logic [GCOUNT_W-1:0] tb_gran;
  logic [LCOUNT_W-1:0] tb_lines;
  logic                wr_valid;
  logic                wr_ready = 1'b0;
  logic [ADDR_W-1:0]   wr_addr;
  logic [BEAT_W-1:0]   wr_data;
  logic [STRB_W-1:0]   wr_strb;
  logic                wr_done = 1'b0;
  logic                sw_valid;
  logic                sw_ready = 1'b0;
  logic [LINE_W-1:0]   sw_line;
  logic [LOC_W-1:0]    sw_old_loc;
  logic [LOC_W-1:0]    sw_new_loc;
  logic [SLOT_W-1:0]   sw_slot;
  logic [VSLOT_W-1:0]  sw_vslot;
  logic                sw_dest;
  logic                res_valid = 1'b0;
  logic                res_dest = 1'b0;
  logic                res_pass = 1'b0;
  logic [1:0]          res_size_m1 = '0;
  logic                ev_dest_closed;
  logic                busy;

  always #0.5 clk = !clk;

  // CLOCK GATE
  always_latch begin
    if (!clk)
      gate_open = busy || beat_valid || ln_valid || res_valid || rst;
  end

  assign clk_pack = clk && gate_open;

  sc_packer #(.COLD(1'b1)) dut (
    .clk            (clk_pack),
    .rst            (rst),
    .cfg_data_base  (DATA_BASE),
    .cfg_rmap_base  (RMAP_BASE),
    .cfg_flush_wait (cfg_flush_wait),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_mask      (beat_mask),
    .ln_valid       (ln_valid),
    .ln_ready       (ln_ready),
    .ln_line        (ln_line),
    .ln_old_loc     (ln_old_loc),
    .ln_vslot       (ln_vslot),
    .credit         (credit),
    .free_req       (free_req),
    .free_gnt       (free_gnt),
    .free_seg       (free_seg),
    .tb_valid       (tb_valid),
    .tb_ready       (tb_ready),
    .tb_op          (tb_op),
    .tb_seg         (tb_seg),
    .tb_gran        (tb_gran),
    .tb_lines       (tb_lines),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .wr_done        (wr_done),
    .sw_valid       (sw_valid),
    .sw_ready       (sw_ready),
    .sw_line        (sw_line),
    .sw_old_loc     (sw_old_loc),
    .sw_new_loc     (sw_new_loc),
    .sw_slot        (sw_slot),
    .sw_vslot       (sw_vslot),
    .sw_dest        (sw_dest),
    .res_valid      (res_valid),
    .res_dest       (res_dest),
    .res_pass       (res_pass),
    .res_size_m1    (res_size_m1),
    .ev_dest_closed (ev_dest_closed),
    .busy           (busy)
  );

  // SETTINGS
  string test = "random";
  int    cycle = 0;
  int    errors = 0;
  int    max_cycles = 200000;
  int    wr_ready_percent = 100;
  int    sw_ready_percent = 100;
  int    tb_ready_percent = 100;
  int    pass_percent = 80;
  int    result_min = 4;
  int    result_max = 40;
  int    done_min = 2;
  int    done_max = 5;
  int    grant_min = 0;
  int    grant_max = 20;
  int    first_grant = 0;
  int    beat_percent = 100;
  int    full_percent = 50;
  int    line_percent = 100;
  int    line_interval = 1;
  int    latency = 4;
  int    stall_every = 0;
  int    stall_length = 0;
  int    swap_entries = 20;
  int    hold_gen = -1;           // the last lines of this generation resolve late
  int    hold_cycles = 0;
  int    hold_release = -1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) cycle++;

  // No control output is unknown once reset has acted.
  always @(posedge clk) begin
    if (!rst && $isunknown({ln_ready, credit, free_req, tb_valid, wr_valid, sw_valid, ev_dest_closed, busy}))
      fail("control output unknown after reset");
  end

  // LINE PLAN AND REFERENCE PLACEMENT
  // Every line is placed by the bench as it is planned: generation, granule offset and
  // slot, with a new generation when the line would pass 65,536 granules or slot 16,383.
  int               plan_size [$];
  int               pause_before [$];    // idle cycles after every earlier line is handed over
  logic [LINE_W-1:0] line_addr [$];
  logic [LOC_W-1:0] line_old [$];
  logic [2:0]       line_vslot [$];
  int               line_gen [$];
  int               line_gran [$];
  int               line_slot [$];
  int               gen_first [$];
  int               gen_lines [$];
  int               gen_fill [$];

  task automatic place_lines();
    int gen;
    int gran;
    int slot;
    gen = -1;
    gran = 0;
    slot = 16384;
    for (int id = 0; id < plan_size.size(); id++) begin
      int size;
      size = plan_size[id];
      if (slot == 16384 || gran + size > 65536) begin
        gen++;
        gran = 0;
        slot = 0;
        gen_first.push_back(id);
        gen_lines.push_back(0);
        gen_fill.push_back(0);
      end
      line_addr.push_back(31'($urandom));
      line_old.push_back({19'($urandom), 11'($urandom), 2'(size - 1), 1'b0});
      line_vslot.push_back(3'($urandom));
      line_gen.push_back(gen);
      line_gran.push_back(gran);
      line_slot.push_back(slot);
      gran += size;
      slot++;
      gen_lines[gen] = slot;
      gen_fill[gen] = gran;
    end
  endtask

  function automatic logic [127:0] granule_data(input int gen, input int offset);
    logic [31:0]  x;
    logic [127:0] r;
    x = (32'(gen) * 32'h9E3779B1) ^ (32'(offset) * 32'h85EBCA77) ^ 32'h5C5C0001;
    for (int w = 0; w < 4; w++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      r[32*w +: 32] = x + 32'(w);
    end
    return r;
  endfunction

  function automatic logic [63:0] map_entry(input int id);
    return rmap_pack(line_addr[id], 16'(line_gran[id]), 2'(plan_size[id] - 1), 1'b1, 1'b1, 1'b0);
  endfunction

  // DESTINATIONS GRANTED
  int               grants = 0;
  int               opens = 0;
  int               closes = 0;
  int               closed_events = 0;
  int               gen_seg [$];
  bit               gen_closed [$];
  int               seg_gen [int];
  int               segments [$];
  int               grant_wait = 0;
  logic             granted_last = 1'b0;

  // EXTRACTOR: DESCRIPTORS, CREDIT AND BEATS
  typedef struct {
    int id;
    int index;
    int due;
  } granule_t;

  granule_t         granules [$];
  int               credit_free = CREDIT;
  int               credit_peak = 0;
  int               next_line = 0;
  int               accepted = 0;
  int               pause_left = -1;
  int               line_wait = 0;
  int               granules_sent = 0;
  int               credit_blocked = 0;
  int               beats_sent = 0;
  int               last_beat_cycle = 0;
  int               hand_next = 0;
  logic             quiet = 1'b0;           // no foreign beats

  always @(posedge clk) begin
    if (!rst) begin
      credit_free += int'(credit);
      if (credit_free > CREDIT)
        fail($sformatf("credit returned beyond %0d granules", CREDIT));
      if (CREDIT - credit_free > credit_peak)
        credit_peak = CREDIT - credit_free;

      // descriptor handshake
      if (ln_valid && ln_ready) begin
        for (int i = 0; i < plan_size[accepted]; i++)
          granules.push_back('{id: accepted, index: i, due: cycle + latency});
        accepted++;
      end

      if (!ln_valid || ln_ready) begin
        logic offer;
        offer = 1'b0;
        if (line_wait > 0)
          line_wait--;
        if (next_line < plan_size.size() && line_wait == 0) begin
          // a paused line waits until every earlier line is handed over, then idles
          if (pause_before[next_line] == 0)
            offer = $urandom_range(99) < line_percent;
          else if (hand_next == next_line) begin
            if (pause_left < 0)
              pause_left = pause_before[next_line];
            else if (pause_left > 0)
              pause_left--;
            else
              offer = 1'b1;
          end
          if (offer && credit_free < plan_size[next_line]) begin
            offer = 1'b0;
            credit_blocked++;
          end
        end
        if (offer) begin
          ln_valid   <= #SKEW 1'b1;
          ln_line    <= #SKEW line_addr[next_line];
          ln_old_loc <= #SKEW line_old[next_line];
          ln_vslot   <= #SKEW line_vslot[next_line];
          credit_free -= plan_size[next_line];
          next_line++;
          pause_left = -1;
          line_wait = line_interval;
        end else begin
          ln_valid <= #SKEW 1'b0;
        end
      end

      // beats: this stream's granules at random mask positions, the rest foreign
      begin
        int             ready;
        int             take;
        logic [3:0]     mask;
        logic [BEAT_W-1:0] data;
        ready = 0;
        while (ready < granules.size() && ready < 4 && granules[ready].due <= cycle)
          ready++;
        take = 0;
        if (ready > 0 && $urandom_range(99) < beat_percent) begin
          if ($urandom_range(99) < full_percent)
            take = ready;
          else
            take = $urandom_range(ready);
        end
        mask = '0;
        for (int placed = 0; placed < take; ) begin
          int pos;
          pos = $urandom_range(3);
          if (!mask[pos]) begin
            mask[pos] = 1'b1;
            placed++;
          end
        end
        for (int w = 0; w < 16; w++)
          data[32*w +: 32] = $urandom;
        for (int pos = 0; pos < 4; pos++) begin
          if (mask[pos]) begin
            granule_t g;
            g = granules.pop_front();
            data[128*pos +: 128] = granule_data(line_gen[g.id], line_gran[g.id] + g.index);
            granules_sent++;
          end
        end
        beat_valid <= #SKEW (take > 0) || (!quiet && $urandom_range(99) < 10);
        beat_mask  <= #SKEW mask;
        beat_data  <= #SKEW data;
        if (take > 0) begin
          beats_sent++;
          last_beat_cycle = cycle;
        end
      end
    end
  end

  // WRITE PORT AND DRAM IMAGE
  typedef struct {
    logic [31:0] addr;
    logic [63:0] strb;
    int          due;
  } pending_t;

  pending_t         in_flight [$];
  bit [3:0]         written_data [int unsigned];
  bit [7:0]         written_map [int unsigned];
  bit [3:0]         done_data [int unsigned];
  bit [7:0]         done_map [int unsigned];
  logic             wr_hold = 1'b0;
  logic [31:0]      wr_hold_addr;
  logic [BEAT_W-1:0] wr_hold_data;
  logic [63:0]      wr_hold_strb;
  int               data_writes = 0;
  int               map_writes = 0;
  int               partial_writes = 0;
  int               max_in_flight = 0;

  task automatic check_write(input logic [31:0] addr, input logic [BEAT_W-1:0] data, input logic [63:0] strb);
    if (addr >= RMAP_BASE) begin
      int unsigned rel;
      int          seg;
      int          gen;
      int          index;
      bit [7:0]    lanes;
      rel = addr - RMAP_BASE;
      seg = int'(rel >> 11);
      index = int'(rel & 2047);
      map_writes++;
      if (!seg_gen.exists(seg)) begin
        fail($sformatf("map write to segment %0d, never granted", seg));
        return;
      end
      gen = seg_gen[seg];
      lanes = '0;
      for (int l = 0; l < 8; l++) begin
        int slot;
        logic [63:0] expected;
        if (strb[8*l +: 8] == 8'h00)
          continue;
        if (strb[8*l +: 8] != 8'hFF) begin
          fail($sformatf("map write %h: lane %0d strobes %h", addr, l, strb[8*l +: 8]));
          continue;
        end
        slot = index * 8 + l;
        if (written_map.exists(addr) && written_map[addr][l])
          fail($sformatf("map entry %0d of generation %0d written twice", slot, gen));
        // A destination closes only with all 16,384 slots used, so no end entry is due.
        if (slot < gen_lines[gen])
          expected = map_entry(gen_first[gen] + slot);
        else begin
          fail($sformatf("map write to unused slot %0d of generation %0d", slot, gen));
          continue;
        end
        if (data[64*l +: 64] != expected)
          fail($sformatf("map slot %0d of generation %0d: %h, expected %h", slot, gen, data[64*l +: 64], expected));
        lanes[l] = 1'b1;
      end
      if (written_map.exists(addr))
        written_map[addr] = written_map[addr] | lanes;
      else
        written_map[addr] = lanes;
    end else begin
      int unsigned rel;
      int          seg;
      int          gen;
      int          beat;
      bit [3:0]    grans;
      rel = addr - DATA_BASE;
      seg = int'(rel >> 14);
      beat = int'(rel & 16383);
      data_writes++;
      if (addr < DATA_BASE || !seg_gen.exists(seg)) begin
        fail($sformatf("data write to %h, no granted segment", addr));
        return;
      end
      gen = seg_gen[seg];
      grans = '0;
      for (int g = 0; g < 4; g++) begin
        int offset;
        if (strb[16*g +: 16] == 16'h0000)
          continue;
        if (strb[16*g +: 16] != 16'hFFFF) begin
          fail($sformatf("data write %h: granule %0d strobes %h", addr, g, strb[16*g +: 16]));
          continue;
        end
        offset = beat * 4 + g;
        if (offset >= gen_fill[gen]) begin
          fail($sformatf("data write to padding granule %0d of generation %0d", offset, gen));
          continue;
        end
        if (data[128*g +: 128] != granule_data(gen, offset))
          fail($sformatf("granule %0d of generation %0d holds wrong data", offset, gen));
        grans[g] = 1'b1;
      end
      if (grans != 4'hF)
        partial_writes++;
      if (written_data.exists(addr))
        written_data[addr] = written_data[addr] | grans;
      else
        written_data[addr] = grans;
    end
  endtask

  always @(posedge clk) begin
    logic stall;
    stall = stall_every > 0 && (cycle % stall_every) < stall_length;
    if (!rst) begin
      if (wr_hold && (!wr_valid || wr_addr != wr_hold_addr || wr_data != wr_hold_data || wr_strb != wr_hold_strb))
        fail("write request changed before it was taken");
      wr_hold = wr_valid && !wr_ready;
      wr_hold_addr = wr_addr;
      wr_hold_data = wr_data;
      wr_hold_strb = wr_strb;
      if (wr_valid && wr_ready) begin
        int due;
        check_write(wr_addr, wr_data, wr_strb);
        due = cycle + $urandom_range(done_max, done_min);
        if (in_flight.size() > 0 && in_flight[$].due >= due)
          due = in_flight[$].due + 1;
        in_flight.push_back('{addr: wr_addr, strb: wr_strb, due: due});
        if (in_flight.size() > max_in_flight)
          max_in_flight = in_flight.size();
      end
      if (in_flight.size() > 0 && in_flight[0].due <= cycle) begin
        pending_t p;
        p = in_flight.pop_front();
        if (p.addr >= RMAP_BASE) begin
          bit [7:0] lanes;
          for (int l = 0; l < 8; l++)
            lanes[l] = p.strb[8*l];
          done_map[p.addr] = done_map.exists(p.addr) ? (done_map[p.addr] | lanes) : lanes;
        end else begin
          bit [3:0] grans;
          for (int g = 0; g < 4; g++)
            grans[g] = p.strb[16*g];
          done_data[p.addr] = done_data.exists(p.addr) ? (done_data[p.addr] | grans) : grans;
        end
        wr_done <= #SKEW 1'b1;
      end else begin
        wr_done <= #SKEW 1'b0;
      end
    end
    wr_ready <= #SKEW !rst && !stall && ($urandom_range(99) < wr_ready_percent);
  end

  // SWAP TRACKER
  typedef struct {
    int   id;
    logic pass;
    int   due;
  } result_t;

  result_t          results [$];
  int               resolved [$];
  int               passed_lines [$];
  int               passed_granules [$];
  int               sw_first_seen = -1;
  logic             sw_hold = 1'b0;
  int               handed_at [$];
  int               results_sent = 0;

  function automatic int data_addr(input int gen, input int offset);
    return int'(DATA_BASE) + gen_seg[gen] * 16384 + offset / 4;
  endfunction

  function automatic int map_addr(input int gen, input int slot);
    return int'(RMAP_BASE) + gen_seg[gen] * 2048 + slot / 8;
  endfunction

  task automatic check_durable(input int id);
    int gen;
    gen = line_gen[id];
    for (int i = 0; i < plan_size[id]; i++) begin
      int offset;
      int unsigned a;
      offset = line_gran[id] + i;
      a = int'(data_addr(gen, offset));
      if (!done_data.exists(a) || !done_data[a][offset % 4])
        fail($sformatf("line %0d handed over before granule %0d was written", id, offset));
    end
    begin
      int unsigned a;
      a = int'(map_addr(gen, line_slot[id]));
      if (!done_map.exists(a) || !done_map[a][line_slot[id] % 8])
        fail($sformatf("line %0d handed over before its map entry was written", id));
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (sw_valid && sw_first_seen != hand_next) begin
        if (hand_next >= accepted)
          fail("line handed over before its descriptor");
        else
          check_durable(hand_next);
        sw_first_seen = hand_next;
      end
      if (sw_hold && !sw_valid)
        fail("sw_valid dropped before the transfer");
      sw_hold = sw_valid && !sw_ready;
      if (sw_valid && sw_ready) begin
        int        id;
        int        gen;
        int        delay;
        logic [31:0] new_loc;
        id = hand_next;
        gen = line_gen[id];
        new_loc = loc_pack(13'(gen_seg[gen]), 16'(line_gran[id]), 2'(plan_size[id] - 1));
        if (sw_line != line_addr[id] || sw_old_loc != line_old[id] || sw_new_loc != new_loc
            || sw_slot != 14'(line_slot[id]) || sw_vslot != line_vslot[id] || sw_dest != 1'(gen))
          fail($sformatf("line %0d handed over as %h %h %h %0d %0d %0d, expected %h %h %h %0d %0d %0d",
                         id, sw_line, sw_old_loc, sw_new_loc, sw_slot, sw_vslot, sw_dest,
                         line_addr[id], line_old[id], new_loc, line_slot[id], line_vslot[id], gen % 2));
        handed_at.push_back(cycle);
        hand_next++;
        delay = $urandom_range(result_max, result_min);
        results.push_back('{id: id, pass: $urandom_range(99) < pass_percent, due: cycle + delay});
      end
      begin
        int pick;
        pick = -1;
        for (int r = 0; r < results.size() && pick < 0; r++) begin
          if (results[r].due <= cycle && !(line_gen[results[r].id] == hold_gen
              && results[r].id >= gen_first[hold_gen] + gen_lines[hold_gen] - 10 && (hold_release < 0 || cycle < hold_release)))
            pick = r;
        end
        if (pick >= 0) begin
          result_t r;
          int      gen;
          r = results[pick];
          results.delete(pick);
          gen = line_gen[r.id];
          resolved[gen]++;
          if (r.pass) begin
            passed_lines[gen]++;
            passed_granules[gen] += plan_size[r.id];
          end
          results_sent++;
          res_valid   <= #SKEW 1'b1;
          res_dest    <= #SKEW 1'(gen);
          res_pass    <= #SKEW r.pass;
          res_size_m1 <= #SKEW 2'(plan_size[r.id] - 1);
        end else begin
          res_valid <= #SKEW 1'b0;
        end
      end
      if (hold_gen >= 0 && hold_release < 0 && hold_gen + 2 < gen_first.size() && accepted > gen_first[hold_gen + 2])
        hold_release = cycle + hold_cycles;
    end
    sw_ready <= #SKEW !rst && results.size() < swap_entries
                && ($urandom_range(99) < sw_ready_percent);
  end

  // TABLE AND FREE-SEGMENT FIFO
  logic             tb_hold = 1'b0;
  logic [SEG_W-1:0] tb_hold_seg;
  logic             tb_hold_op;
  logic             close_taken = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (ev_dest_closed != close_taken)
        fail($sformatf("ev_dest_closed %0b, a CLOSE taken in the cycle before: %0b", ev_dest_closed, close_taken));
      if (ev_dest_closed)
        closed_events++;
      close_taken = 1'b0;
      if (tb_hold && (!tb_valid || tb_seg != tb_hold_seg || tb_op != tb_hold_op))
        fail("table request changed before it was taken");
      tb_hold = tb_valid && !tb_ready;
      tb_hold_seg = tb_seg;
      tb_hold_op = tb_op;
      if (tb_valid && tb_ready) begin
        if (!tb_op) begin
          if (opens >= grants || tb_seg != 13'(gen_seg[opens]))
            fail($sformatf("OPEN of segment %0d, expected generation %0d", tb_seg, opens));
          opens++;
        end else begin
          // Destinations may close in any order; the segment names the generation.
          int gen;
          gen = seg_gen.exists(int'(tb_seg)) ? seg_gen[int'(tb_seg)] : -1;
          if (gen < 0 || gen >= opens || gen_closed[gen])
            fail($sformatf("CLOSE of segment %0d, not an open destination", tb_seg));
          else begin
            gen_closed[gen] = 1'b1;
            if (gen + 1 >= gen_first.size() || accepted <= gen_first[gen + 1])
              fail($sformatf("generation %0d closed before the next one began", gen));
            if (resolved[gen] != gen_lines[gen])
              fail($sformatf("generation %0d closed with %0d of %0d swaps resolved", gen, resolved[gen], gen_lines[gen]));
            if (tb_lines != 15'(passed_lines[gen]) || tb_gran != 17'(passed_granules[gen]))
              fail($sformatf("generation %0d closed with %0d lines, %0d granules, expected %0d, %0d",
                             gen, tb_lines, tb_gran, passed_lines[gen], passed_granules[gen]));
          end
          closes++;
          close_taken = 1'b1;
        end
      end

      // The request is ignored in the grant cycle and must be low in the cycle after it.
      if (granted_last && !free_gnt && free_req)
        fail("free_req still high after the grant");
      if (!free_gnt)
        granted_last = 1'b0;
      if (free_req && !free_gnt) begin
        if (grant_wait > 0) begin
          grant_wait--;
          free_gnt <= #SKEW 1'b0;
        end else begin
          if (grants - closes > 1)
            fail("a third destination requested while two are open");
          free_gnt <= #SKEW 1'b1;
          free_seg <= #SKEW 13'(segments[grants]);
          gen_seg.push_back(segments[grants]);
          seg_gen[segments[grants]] = grants;
          grants++;
          granted_last = 1'b1;
          grant_wait = $urandom_range(grant_max, grant_min);
        end
      end else begin
        free_gnt <= #SKEW 1'b0;
      end
    end
    tb_ready <= #SKEW !rst && ($urandom_range(99) < tb_ready_percent);
  end

  // WATCHDOG
  int last_progress = 0;
  int progress_marks = 0;

  always @(posedge clk) begin
    if (wr_valid && wr_ready || sw_valid && sw_ready || ln_valid && ln_ready || free_gnt || res_valid)
      last_progress = cycle;
    if (!rst && cycle - last_progress > 20000 + hold_cycles + 2 * first_grant) begin
      $display("BENCH FAIL: no progress for %0d cycles (lines %0d accepted, %0d handed over)",
               cycle - last_progress, accepted, hand_next);
      $finish;
    end
    if (cycle > max_cycles) begin
      $display("BENCH FAIL: watchdog at %0d cycles (lines %0d accepted, %0d handed over)", cycle, accepted, hand_next);
      $finish;
    end
  end

  // PLANS
  function automatic void add_line(input int size, input int pause);
    plan_size.push_back(size);
    pause_before.push_back(pause);
  endfunction

  // A generation of 16,384 lines holding fill granules, whose first line has size first;
  // the missing granules are spread over size-3 lines at random places.
  task automatic plan_full_generation(input int fill, input int first);
    int deficit;
    int lines3 [int];
    deficit = 65536 - fill - (4 - first);
    if (deficit < 0)
      $fatal(1, "impossible generation plan");
    while (lines3.size() < deficit)
      lines3[$urandom_range(16383, 1)] = 1;
    add_line(first, 0);
    for (int i = 1; i < 16384; i++)
      add_line(lines3.exists(i) ? 3 : 4, 0);
  endtask

  task automatic make_plan();
    if (test == "random") begin
      for (int i = 0; i < 3000; i++)
        add_line($urandom_range(4, 1), ($urandom_range(99) < 2) ? $urandom_range(200, 80) : 0);
    end else if (test == "flush") begin
      add_line(2, 0);
      add_line(1, 40);
      add_line(3, 40);
      add_line(4, 40);
      add_line(1, 40);
      add_line(2, 0);
    end else if (test == "lines") begin
      for (int i = 0; i < 3 * 16384 + 200; i++)
        add_line($urandom_range(2, 1), 0);
    end else if (test == "switch") begin
      for (int i = 0; i < 6 * 16384 + 100; i++)
        add_line($urandom_range(2, 1), 0);
    end else if (test == "fill") begin
      // Fill f (65,532 + f granules) and closing line size z, four each run; every pair
      // follows the previous one because a generation can hold at most 65,532 + z.
      int part;
      int pairs [16][2] = '{'{4, 4}, '{4, 3}, '{3, 4}, '{4, 2}, '{2, 4}, '{4, 1}, '{1, 4}, '{3, 3},
                            '{3, 2}, '{2, 3}, '{3, 1}, '{1, 3}, '{2, 2}, '{2, 1}, '{1, 2}, '{1, 1}};
      int first;
      part = 0;
      void'($value$plusargs("part=%d", part));
      first = 4;
      for (int g = 0; g < 4; g++) begin
        plan_full_generation(65532 + pairs[4 * part + g][0], first);
        first = pairs[4 * part + g][1];
      end
      add_line(first, 0);
      for (int i = 0; i < 40; i++)
        add_line($urandom_range(4, 1), 0);
    end else if (test == "stall") begin
      for (int i = 0; i < 2500; i++)
        add_line(($urandom_range(99) < 80) ? 4 : $urandom_range(3, 1), 0);
    end else if (test == "rate") begin
      for (int i = 0; i < 2000; i++)
        add_line(4, 0);
    end else begin
      $fatal(1, "unknown test %s", test);
    end
  endtask

  task automatic configure();
    if (test == "random") begin
      wr_ready_percent = 70;
      sw_ready_percent = 70;
      tb_ready_percent = 60;
      beat_percent = 80;
      line_percent = 60;
      grant_max = 200;
      cfg_flush_wait = 16'd40;
    end else if (test == "flush") begin
      cfg_flush_wait = 16'd100;
      grant_max = 5;
    end else if (test == "lines") begin
      // The last swaps of generation 0 resolve only after generation 2 has begun: its
      // lines and beats queue behind the closing destination.
      wr_ready_percent = 90;
      full_percent = 90;
      result_max = 12;
      beat_percent = 60;
      hold_gen = 0;
      hold_cycles = 3000;
      max_cycles = 400000;
    end else if (test == "switch") begin
      // Short beats at random offsets put each generation change at a different place
      // inside a beat, with up to two beats completing in one cycle.
      beat_percent = 50;
      full_percent = 30;
      result_max = 12;
      max_cycles = 600000;
    end else if (test == "fill") begin
      beat_percent = 90;
      full_percent = 70;
      result_max = 10;
      done_max = 3;
      max_cycles = 400000;
    end else if (test == "stall") begin
      // The free-segment FIFO starts empty and the write port stops for long stretches:
      // the copy buffer fills until the extractor's credit runs out.
      first_grant = 3000;
      stall_every = 4000;
      stall_length = 2500;
      full_percent = 90;
      max_cycles = 400000;
    end else if (test == "rate") begin
      full_percent = 100;
      void'($value$plusargs("interval=%d", line_interval));
      result_max = 8;
      done_max = 3;
    end
  endtask

  // FINAL CHECKS
  task automatic check_image();
    int last;
    last = gen_first.size() - 1;
    for (int gen = 0; gen <= last; gen++) begin
      for (int beat = 0; beat * 4 < gen_fill[gen]; beat++) begin
        int unsigned a;
        bit [3:0] expected;
        a = int'(data_addr(gen, beat * 4));
        for (int g = 0; g < 4; g++)
          expected[g] = beat * 4 + g < gen_fill[gen];
        if (!written_data.exists(a) || written_data[a] != expected) begin
          fail($sformatf("beat %0d of generation %0d written as %b, expected %b", beat, gen,
                         written_data.exists(a) ? written_data[a] : 4'b0, expected));
          break;
        end
      end
      for (int slot = 0; slot < gen_lines[gen]; slot++) begin
        int unsigned a;
        a = int'(map_addr(gen, slot));
        if (!written_map.exists(a) || !written_map[a][slot % 8]) begin
          fail($sformatf("map slot %0d of generation %0d never written", slot, gen));
          break;
        end
      end
    end
  endtask

  int settle;
  int flush_handoff;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test));
    configure();
    make_plan();
    place_lines();
    for (int g = 0; g < gen_first.size(); g++) begin
      resolved.push_back(0);
      gen_closed.push_back(1'b0);
      passed_lines.push_back(0);
      passed_granules.push_back(0);
    end
    begin
      int used [int];
      while (segments.size() < gen_first.size()) begin
        int s;
        s = $urandom_range(8191);
        if (!used.exists(s)) begin
          used[s] = 1;
          segments.push_back(s);
        end
      end
    end
    grant_wait = first_grant;
    $display("BENCH test %s: %0d lines in %0d destinations", test, plan_size.size(), gen_first.size());

    // RESET
    repeat (4) @(posedge clk);
    #SKEW;
    if (ln_ready || wr_valid || sw_valid || tb_valid || free_req)
      fail("handshake output high in reset");
    rst = 1'b0;

    // RUN
    while (hand_next < plan_size.size() || results.size() > 0 || in_flight.size() > 0)
      @(posedge clk);
    settle = 0;
    while (settle < 20) begin
      @(posedge clk);
      settle = busy ? 0 : settle + 1;
    end

    // IDLE: the gated clock stops and nothing is pending
    quiet = 1'b1;
    repeat (2) @(posedge clk);
    begin
      int edges;
      edges = 0;
      fork
        begin
          repeat (50) @(posedge clk);
        end
        begin
          forever begin
            @(posedge clk_pack);
            edges++;
          end
        end
      join_any
      disable fork;
      if (edges != 0)
        fail($sformatf("%0d clock edges while idle", edges));
    end
    // The open beat's granules stay reserved until the beat fills.
    if (credit_free != CREDIT - gen_fill[gen_first.size() - 1] % 4)
      fail($sformatf("credit %0d after the run, expected %0d", credit_free, CREDIT - gen_fill[gen_first.size() - 1] % 4));
    if (granules_sent != gen_fill.sum())
      fail("not every granule was sent");
    if (closes != gen_first.size() - 1 || closed_events != closes)
      fail($sformatf("%0d destinations closed (%0d events), expected %0d", closes, closed_events, gen_first.size() - 1));
    if (opens != grants || grants != gen_first.size())
      fail($sformatf("%0d grants and %0d OPENs for %0d destinations", grants, opens, gen_first.size()));
    check_image();

    // FIGURES
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE data_writes %0d", data_writes);
    $display("FIGURE partial_writes %0d", partial_writes);
    $display("FIGURE map_writes %0d", map_writes);
    $display("FIGURE credit_peak %0d", credit_peak);
    $display("FIGURE writes_in_flight_peak %0d", max_in_flight);
    if (test == "flush") begin
      // The first line fills half a beat and nothing follows it for a while: it can only
      // reach the swap tracker through the flush.
      flush_handoff = handed_at[0];
      $display("FIGURE first_handoff %0d", flush_handoff);
      if (partial_writes == 0)
        fail("no partial write");
    end
    if (test == "rate") begin
      real rate;
      rate = real'(beats_sent) / real'(last_beat_cycle);
      $display("FIGURE beats_per_cycle %0.3f", rate);
      $display("FIGURE lines_per_cycle %0.3f", real'(plan_size.size()) / real'(handed_at[$]));
      $display("FIGURE credit_blocked %0d", credit_blocked);
      if (credit_blocked != 0)
        fail("the extractor ran out of credit with the port keeping up");
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
