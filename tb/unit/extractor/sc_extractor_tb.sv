// Unit testbench of the line extractor with DRAM, bitmap, victim and packer models.
`timescale 1ns/1ps

module sc_extractor_tb;
  import sc_pkg::*;

  // SETTINGS
  localparam int          LATENCY     = 42;  // 40 at the pins and the port's two registers
  localparam logic [31:0] RMAP_BASE   = 32'h0100_0000;
  localparam logic [31:0] DATA_BASE   = 32'h2000_0000;
  localparam int          MAX_VICTIMS = 64;
  localparam int          WATCHDOG    = 400000;
  localparam int          LINE_QUEUE  = 40;  // descriptors a packer holds
  localparam int          LINE_HOLD   = 30;  // cycles from a line's last granule to its swap

  logic        clk = 1'b0;
  logic        rst;
  int unsigned cycle;
  int          errors;

  always #0.5 clk = ~clk;

  // RANDOM NUMBERS
  // Local xorshift generators keep every simulator on the same sequence. The victim
  // builder has its own, because it runs at the same clock edge as the models.
  int unsigned rng_state = 32'h2545_f491;
  int unsigned build_state = 32'h9e37_79b9;

  function automatic int unsigned step(input int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned rnd();
    rng_state = step(rng_state);
    return rng_state;
  endfunction

  function automatic int unsigned below(int unsigned n);
    return rnd() % n;
  endfunction

  function automatic int unsigned build_rnd();
    build_state = step(build_state);
    return build_state;
  endfunction

  function automatic int unsigned build_below(int unsigned n);
    return build_rnd() % n;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // DUT PORTS
  logic               vict_valid;
  logic               vict_ready;
  logic [2:0]         vict_slot;
  logic [12:0]        vict_seg;
  logic               vict_cold;
  logic [14:0]        vict_lines;
  logic               map_done_valid;
  logic [2:0]         map_done_slot;
  logic               line_add_valid;
  logic [2:0]         line_add_slot;
  logic               ev_line_dead;
  logic               bm_rd_valid;
  logic               bm_rd_ready;
  logic [2:0]         bm_rd_slot;
  logic [7:0]         bm_rd_word;
  logic               bm_rsp_valid;
  logic [63:0]        bm_rsp_data;
  logic               bm_clr_valid;
  logic [2:0]         bm_clr_slot;
  logic [7:0]         bm_clr_word;
  logic [5:0]         bm_clr_bit;
  logic               rd_valid;
  logic               rd_ready;
  logic [31:0]        rd_addr;
  logic               rsp_valid;
  logic [511:0]       rsp_data;
  logic               beat_valid;
  logic [511:0]       beat_data;
  logic [3:0]         beat_mask_hot;
  logic [3:0]         beat_mask_cold;
  logic               ln_valid_hot;
  logic               ln_valid_cold;
  logic               ln_ready_hot;
  logic               ln_ready_cold;
  logic [30:0]        ln_line;
  logic [31:0]        ln_old_loc;
  logic [2:0]         ln_vslot;
  logic [2:0]         credit_hot;
  logic [2:0]         credit_cold;
  logic               busy;

  // CLOCK GATE
  // The unit runs on a gated clock as in the top, so a missing busy shows up as a lost
  // response, a repeated pulse or a lost credit.
  logic dram_busy;
  logic gate_enable;
  logic gate_latch;
  logic gclk;

  assign gate_enable = busy | dram_busy | vict_valid | rst;

  always @(negedge clk)
    gate_latch <= gate_enable;

  assign gclk = clk & gate_latch;

  sc_extractor dut (
    .clk            (gclk),
    .rst            (rst),
    .cfg_data_base  (DATA_BASE),
    .cfg_rmap_base  (RMAP_BASE),
    .vict_valid     (vict_valid),
    .vict_ready     (vict_ready),
    .vict_slot      (vict_slot),
    .vict_seg       (vict_seg),
    .vict_cold      (vict_cold),
    .vict_lines     (vict_lines),
    .map_done_valid (map_done_valid),
    .map_done_slot  (map_done_slot),
    .line_add_valid (line_add_valid),
    .line_add_slot  (line_add_slot),
    .ev_line_dead   (ev_line_dead),
    .bm_rd_valid    (bm_rd_valid),
    .bm_rd_ready    (bm_rd_ready),
    .bm_rd_slot     (bm_rd_slot),
    .bm_rd_word     (bm_rd_word),
    .bm_rsp_valid   (bm_rsp_valid),
    .bm_rsp_data    (bm_rsp_data),
    .bm_clr_valid   (bm_clr_valid),
    .bm_clr_slot    (bm_clr_slot),
    .bm_clr_word    (bm_clr_word),
    .bm_clr_bit     (bm_clr_bit),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_addr        (rd_addr),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_mask_hot  (beat_mask_hot),
    .beat_mask_cold (beat_mask_cold),
    .ln_valid_hot   (ln_valid_hot),
    .ln_valid_cold  (ln_valid_cold),
    .ln_ready_hot   (ln_ready_hot),
    .ln_ready_cold  (ln_ready_cold),
    .ln_line        (ln_line),
    .ln_old_loc     (ln_old_loc),
    .ln_vslot       (ln_vslot),
    .credit_hot     (credit_hot),
    .credit_cold    (credit_cold),
    .busy           (busy)
  );

  // VICTIM SEGMENTS
  // Reverse-map entries by segment and slot; entries not written read as zero.
  logic [63:0] rmap [int];
  int          vic_seg [MAX_VICTIMS];
  int          vic_slot [MAX_VICTIMS];
  bit          vic_cold [MAX_VICTIMS];
  int          vic_lines [MAX_VICTIMS];    // live-line count presented with the victim
  int          vic_live [MAX_VICTIMS][$];  // slots of live map entries in order
  int          vic_ptr [MAX_VICTIMS];      // next live entry expected from the drain
  int          vic_handed [MAX_VICTIMS];
  int          vic_dropped [MAX_VICTIMS];
  int          vic_adds [MAX_VICTIMS];
  bit          vic_done [MAX_VICTIMS];
  bit          vic_abandoned [MAX_VICTIMS];
  int          vic_start [MAX_VICTIMS];
  int          vic_end [MAX_VICTIMS];
  int          vic_last_map [MAX_VICTIMS];
  int          vic_map_reads [MAX_VICTIMS];
  int          vic_of_seg [int];
  int          clear_at [int];               // victim * 16384 + slot: cycle of the bm_clr pulse
  int          victims;
  int          present_next;
  int          drain_victim;
  int          rewinds;
  bit          slot_busy [8];
  bit          done_seen;
  int          reset_cycles;
  bit          reset_request;                // rst follows it at the next rising edge

  function automatic logic [127:0] granule_data(input int seg, input int granule);
    logic [31:0] mix;
    mix = 32'(seg) * 32'd40503 + 32'(granule) * 32'd2654435761;
    return {32'hDA7A_0000 | 32'(seg), 32'(granule), mix, ~32'(granule)};
  endfunction

  // Lines of one to four granules in slot order. Dead lines keep their granules. After
  // a map that ends early, the rest of the end beat and two more beats hold live
  // garbage that must be ignored.
  task automatic add_victim(input int seg, input int slot, input bit cold, input int lines, input int live_pct,
                            input int reloc_pct, input int lines_shown);
    int v;
    int granule;
    int size;
    int last;
    bit live;
    bit reloc;
    v = victims;
    victims++;
    vic_seg[v]      = seg;
    vic_slot[v]     = slot;
    vic_cold[v]     = cold;
    vic_ptr[v]      = 0;
    vic_handed[v]   = 0;
    vic_dropped[v]  = 0;
    vic_adds[v]     = 0;
    vic_done[v]     = 1'b0;
    vic_last_map[v] = -1;
    vic_map_reads[v] = 0;
    vic_live[v].delete();
    vic_of_seg[seg] = v;
    granule = 0;
    last = lines;
    for (int i = 0; i < lines; i++) begin
      size = 1 + int'(build_below(4));
      if (granule + size > 65536) begin
        last = i;
        break;
      end
      live  = build_below(100) < live_pct;
      reloc = build_below(100) < reloc_pct;
      rmap[seg * 16384 + i] = rmap_pack(31'(build_rnd()), 16'(granule), 2'(size - 1), live, reloc, 1'b0);
      if (live)
        vic_live[v].push_back(i);
      granule += size;
    end
    if (last < 16384) begin
      rmap[seg * 16384 + last] = rmap_pack(31'(build_rnd()), 16'(granule), 2'd0, 1'b0, 1'b0, 1'b1);
      for (int i = last + 1; i < 16384 && i < (last / 8) * 8 + 24; i++)
        rmap[seg * 16384 + i] = rmap_pack(31'(build_rnd()), 16'(build_below(65536)), 2'(build_below(4)), build_below(2) == 0, 1'b0, build_below(4) == 0);
    end
    vic_lines[v] = (lines_shown >= 0) ? lines_shown : vic_live[v].size();
  endtask

  // DRAM MODEL
  // In order, fixed latency from the handshake, at most 64 reads outstanding as held by
  // the read port, one response a cycle.
  int unsigned dram_addr_q[$];
  int unsigned dram_due_q[$];
  int unsigned dram_shown_q[$];
  int unsigned beat_shown_q[$];
  int          dram_out;
  bit          rd_stall;
  int          rd_shown_at;
  bit          rd_was_valid;
  logic [31:0] rd_last_addr;
  int          data_reads;
  int          map_reads;
  int          repeat_reads;
  int          read_count [int unsigned];

  function automatic logic [511:0] dram_beat(input int unsigned addr);
    logic [511:0] beat;
    int seg;
    int index;
    beat = '0;
    if (addr >= RMAP_BASE && addr < RMAP_BASE + 8192 * 2048) begin
      seg = int'((addr - RMAP_BASE) / 2048);
      index = int'((addr - RMAP_BASE) % 2048);
      for (int l = 0; l < 8; l++) begin
        if (rmap.exists(seg * 16384 + index * 8 + l))
          beat[64*l +: 64] = rmap[seg * 16384 + index * 8 + l];
      end
    end else if (addr >= DATA_BASE && addr < DATA_BASE + 8192 * 16384) begin
      seg = int'((addr - DATA_BASE) / 16384);
      index = int'((addr - DATA_BASE) % 16384);
      for (int g = 0; g < 4; g++)
        beat[128*g +: 128] = granule_data(seg, index * 4 + g);
    end
    return beat;
  endfunction

  assign dram_busy = (dram_out != 0) | rsp_valid;

  // BITMAP AND NOTICE MODEL
  logic [63:0] bitmap [8][256];
  bit          notices_on;
  int          notice_stage;       // 0 idle, 1 and 2 the port cycles of a notice
  int          notice_victim;
  int          notice_slot;
  int          notice_gap;
  bit          bm_stall;
  int          notices;
  int          response_clears;

  // PACKER MODELS
  typedef struct {
    logic [30:0] line;
    logic [31:0] loc;
    int          victim;
    int          taken;
  } desc_t;

  desc_t       pack_q [2][$];
  int          hold_q [2][$];                // release cycles of lines waiting for their swap
  int          pack_granule [2];
  int          pack_partial [2];
  int          credit_due [2][$];
  int          outstanding [2];
  bit          ln_stall;
  int          credit_delay;
  bit          ln_was_any;
  bit          ln_was_xfer;
  logic [30:0] ln_last_line;
  logic [31:0] ln_last_loc;
  int          lines_handed;
  int          lines_dropped;
  int          credit_hold_until;
  int          hot_hold_until;
  int          latency_max;
  int          outstanding_max;

  // MODELS AND CHECKS
  always @(posedge clk) begin
    bit          xfer_hot;
    bit          xfer_cold;
    bit          ln_any;
    int          v;
    int          slot;
    int          stream;
    logic [63:0] entry;
    logic [31:0] loc;
    int          shown;

    cycle <= cycle + 1;
    rst   <= reset_request;

    if (rst) begin
      // The models restart with the unit: the read port discards what was in flight,
      // and the packers and the bitmap sweep start over.
      if (reset_cycles > 1 && (rd_valid || beat_valid || ln_valid_hot || ln_valid_cold || bm_rd_valid
                               || map_done_valid || line_add_valid || ev_line_dead))
        fail("output active during reset");
      if (vict_valid && vict_ready)
        fail("victim taken during reset");
      reset_cycles++;
      rd_ready      <= 1'b0;
      rsp_valid     <= 1'b0;
      bm_rd_ready   <= 1'b0;
      bm_rsp_valid  <= 1'b0;
      bm_clr_valid  <= 1'b0;
      ln_ready_hot  <= 1'b0;
      ln_ready_cold <= 1'b0;
      credit_hot    <= '0;
      credit_cold   <= '0;
      ln_was_any    = 1'b0;
      ln_was_xfer   = 1'b0;
      rd_was_valid  = 1'b0;
      done_seen     = 1'b0;
      dram_out      = 0;
      notice_stage  = 0;
      dram_addr_q.delete();
      dram_due_q.delete();
      dram_shown_q.delete();
      beat_shown_q.delete();
      for (int s = 0; s < 2; s++) begin
        pack_q[s].delete();
        hold_q[s].delete();
        credit_due[s].delete();
        pack_granule[s] = 0;
        pack_partial[s] = 0;
        outstanding[s]  = 0;
      end
      for (int i = 0; i < 8; i++)
        slot_busy[i] = 1'b0;
      // a victim may already be waiting when reset ends
      vict_valid <= 1'b0;
      if (present_next < victims) begin
        v = present_next;
        slot_busy[vic_slot[v]] = 1'b1;
        for (int w = 0; w < 256; w++)
          bitmap[vic_slot[v]][w] = '1;
        vict_valid <= 1'b1;
        vict_slot  <= 3'(vic_slot[v]);
        vict_seg   <= 13'(vic_seg[v]);
        vict_cold  <= vic_cold[v];
        vict_lines <= 15'(vic_lines[v]);
      end
    end else begin
      reset_cycles = 0;
      // unknown values
      if ($isunknown({vict_ready, map_done_valid, line_add_valid, ev_line_dead, bm_rd_valid, rd_valid, beat_valid,
                      ln_valid_hot, ln_valid_cold, busy}))
        fail("control output unknown");
      if ((rd_valid && $isunknown(rd_addr)) || (bm_rd_valid && $isunknown({bm_rd_slot, bm_rd_word}))
          || (map_done_valid && $isunknown(map_done_slot)) || (line_add_valid && $isunknown(line_add_slot))
          || (beat_valid && $isunknown({beat_mask_hot, beat_mask_cold, beat_data}))
          || ((ln_valid_hot || ln_valid_cold) && $isunknown({ln_line, ln_old_loc, ln_vslot})))
        fail("field of a valid transfer unknown");

      // gated clock
      if (!gate_latch && (rsp_valid || bm_rsp_valid || credit_hot != 0 || credit_cold != 0))
        fail("input event while the unit clock is stopped");

      // read requests
      if (rd_was_valid && (!rd_valid || rd_addr != rd_last_addr))
        fail("read request changed before its handshake");
      if (rd_valid && !rd_was_valid)
        rd_shown_at = int'(cycle);
      rd_was_valid = rd_valid && !rd_ready;
      rd_last_addr = rd_addr;
      if (rd_valid && rd_ready) begin
        dram_addr_q.push_back(rd_addr);
        dram_due_q.push_back(cycle + LATENCY);
        dram_shown_q.push_back(rd_shown_at);
        dram_out++;
        if (rd_addr >= DATA_BASE) begin
          data_reads++;
          if (read_count.exists(rd_addr)) begin
            repeat_reads++;
            read_count[rd_addr]++;
          end else begin
            read_count[rd_addr] = 1;
          end
        end else begin
          map_reads++;
          shown = int'((rd_addr - RMAP_BASE) / 2048);
          if (!vic_of_seg.exists(shown)) begin
            fail($sformatf("map read of segment %0d, no victim", shown));
          end else begin
            v = vic_of_seg[shown];
            if (vic_done[v])
              fail($sformatf("map read of victim %0d after its map was done", v));
            if (int'((rd_addr - RMAP_BASE) % 2048) <= vic_last_map[v])
              rewinds++;
            vic_map_reads[v]++;
            vic_last_map[v] = int'((rd_addr - RMAP_BASE) % 2048);
          end
        end
      end

      // read responses
      if (dram_addr_q.size() != 0 && dram_due_q[0] <= cycle) begin
        rsp_valid <= 1'b1;
        rsp_data  <= dram_beat(dram_addr_q[0]);
        if (dram_addr_q[0] >= DATA_BASE)
          beat_shown_q.push_back(dram_shown_q[0]);
        void'(dram_addr_q.pop_front());
        void'(dram_due_q.pop_front());
        void'(dram_shown_q.pop_front());
      end else begin
        rsp_valid <= 1'b0;
      end
      if (rsp_valid)
        dram_out--;
      rd_ready <= (dram_out < 64) && !(rd_stall && below(4) == 0);

      // victims
      if (vict_valid && vict_ready) begin
        vic_start[present_next] = int'(cycle);
        present_next++;
        vict_valid <= 1'b0;
      end else if (!vict_valid && present_next < victims && !slot_busy[vic_slot[present_next]]) begin
        v = present_next;
        slot_busy[vic_slot[v]] = 1'b1;
        for (int w = 0; w < 256; w++)
          bitmap[vic_slot[v]][w] = '1;
        vict_valid <= 1'b1;
        vict_slot  <= 3'(vic_slot[v]);
        vict_seg   <= 13'(vic_seg[v]);
        vict_cold  <= vic_cold[v];
        vict_lines <= 15'(vic_lines[v]);
      end

      // bitmap reads
      bm_rsp_valid <= bm_rd_valid && bm_rd_ready;
      if (bm_rd_valid && bm_rd_ready)
        bm_rsp_data <= bitmap[bm_rd_slot][bm_rd_word];

      // notices: the word is read in the first port cycle and written in the second
      bm_clr_valid <= 1'b0;
      if (notice_stage == 2) begin
        bitmap[vic_slot[notice_victim]][notice_slot / 64][notice_slot % 64] = 1'b0;
        notice_stage = 0;
      end
      if (notice_stage == 1) begin
        bm_clr_valid <= 1'b1;
        bm_clr_slot  <= 3'(vic_slot[notice_victim]);
        bm_clr_word  <= 8'(notice_slot / 64);
        bm_clr_bit   <= 6'(notice_slot % 64);
        if (!clear_at.exists(notice_victim * 16384 + notice_slot))
          clear_at[notice_victim * 16384 + notice_slot] = int'(cycle) + 1;
        notice_stage = 2;
      end
      if (notice_gap > 0)
        notice_gap--;
      // A notice may also write the word that the unit has just read, so that its clear
      // meets the bitmap response.
      if (notices_on && notice_stage == 0 && notice_gap == 0 && bm_rd_valid && bm_rd_ready && below(3) == 0) begin
        v = drain_victim;
        for (int u = drain_victim; u < present_next; u++) begin
          if (!vic_done[u] && vic_slot[u] == int'(bm_rd_slot))
            v = u;
        end
        notice_victim = v;
        notice_slot   = int'(bm_rd_word) * 64 + int'(below(64));
        bm_clr_valid <= 1'b1;
        bm_clr_slot  <= bm_rd_slot;
        bm_clr_word  <= bm_rd_word;
        bm_clr_bit   <= 6'(notice_slot % 64);
        if (!clear_at.exists(notice_victim * 16384 + notice_slot))
          clear_at[notice_victim * 16384 + notice_slot] = int'(cycle) + 1;
        notice_stage = 2;
        notice_gap   = 3;
        notices++;
        response_clears++;
      end else if (notices_on && notice_stage == 0 && notice_gap == 0 && drain_victim < present_next && below(8) == 0) begin
        v = drain_victim + int'(below(present_next - drain_victim));
        if (!vic_done[v] && vic_live[v].size() != 0) begin
          slot = vic_ptr[v] + int'(below(40));
          if (slot >= vic_live[v].size())
            slot = int'(below(vic_live[v].size()));
          notice_victim = v;
          notice_slot   = vic_live[v][slot];
          notice_stage  = 1;
          notice_gap    = 3;
          notices++;
        end
      end
      bm_rd_ready <= (notice_stage == 0) && !(bm_stall && below(8) == 0);

      // line handoff
      xfer_hot  = ln_valid_hot && ln_ready_hot;
      xfer_cold = ln_valid_cold && ln_ready_cold;
      ln_any    = ln_valid_hot || ln_valid_cold;
      if (ln_valid_hot && ln_valid_cold)
        fail("both line valids");
      if (ln_was_any && !ln_was_xfer && (!ln_any || ln_line != ln_last_line || ln_old_loc != ln_last_loc))
        fail("line descriptor changed before its handshake");
      if (line_add_valid != (xfer_hot || xfer_cold))
        fail("line_add_valid differs from the handshake");
      if (line_add_valid && line_add_slot != ln_vslot)
        fail("line_add_slot differs from ln_vslot");
      if (ln_any && (!ln_was_any || ln_was_xfer)) begin
        // a new descriptor
        v = drain_victim;
        if (v >= present_next || vic_ptr[v] >= vic_live[v].size()) begin
          fail("descriptor with no live entry left");
        end else begin
          slot  = vic_live[v][vic_ptr[v]];
          entry = rmap[vic_seg[v] * 16384 + slot];
          loc   = loc_pack(13'(vic_seg[v]), entry[46:31], entry[48:47]);
          stream = (vic_cold[v] || entry[RM_RELOC]) ? 1 : 0;
          if (ln_line != entry[30:0] || ln_old_loc != loc || ln_vslot != 3'(vic_slot[v]) || ln_valid_cold != (stream == 1))
            fail($sformatf("descriptor of victim %0d slot %0d: line %h loc %h vslot %0d cold %0d", v, slot, ln_line, ln_old_loc, ln_vslot, ln_valid_cold));
          if (clear_at.exists(v * 16384 + slot) && clear_at[v * 16384 + slot] < int'(cycle))
            fail($sformatf("victim %0d slot %0d handed after its clear", v, slot));
          vic_ptr[v]++;
          vic_handed[v]++;
          lines_handed++;
        end
      end
      if (xfer_hot || xfer_cold) begin
        stream = xfer_cold ? 1 : 0;
        pack_q[stream].push_back('{line: ln_line, loc: ln_old_loc, victim: drain_victim, taken: int'(cycle)});
        outstanding[stream] += int'(ln_old_loc[2:1]) + 1;
        if (outstanding[stream] > 240)
          fail("more than 240 granules outstanding in a stream");
        if (outstanding[stream] > outstanding_max)
          outstanding_max = outstanding[stream];
        vic_adds[vic_of_seg[int'(ln_old_loc[31:19])]]++;
      end
      ln_was_any   = ln_any;
      ln_was_xfer  = xfer_hot || xfer_cold;
      ln_last_line = ln_line;
      ln_last_loc  = ln_old_loc;

      // dropped entries
      if (ev_line_dead) begin
        v = drain_victim;
        if (v >= present_next || vic_ptr[v] >= vic_live[v].size()) begin
          fail("dead drop with no live entry left");
        end else begin
          slot = vic_live[v][vic_ptr[v]];
          if (!clear_at.exists(v * 16384 + slot) || clear_at[v * 16384 + slot] > int'(cycle) - 1)
            fail($sformatf("victim %0d slot %0d dropped with its bit set", v, slot));
          vic_ptr[v]++;
          vic_dropped[v]++;
          lines_dropped++;
        end
      end

      // The drained victim's open beat is sent at once.
      if (done_seen && dut.u_reads.open_valid_q)
        fail("open beat still held in the cycle after map done");
      done_seen = map_done_valid;

      // map done
      if (map_done_valid) begin
        v = drain_victim;
        if (v >= present_next) begin
          fail("map done with no victim");
        end else begin
          if (map_done_slot != 3'(vic_slot[v]))
            fail($sformatf("map done for slot %0d, expected %0d", map_done_slot, vic_slot[v]));
          if (vic_ptr[v] != vic_live[v].size())
            fail($sformatf("victim %0d map done after %0d of %0d live entries", v, vic_ptr[v], vic_live[v].size()));
          vic_done[v] = 1'b1;
          vic_end[v]  = int'(cycle);
          slot_busy[vic_slot[v]] = 1'b0;
          drain_victim++;
        end
      end

      // beats into the packers
      if (beat_valid) begin
        if (beat_shown_q.size() == 0) begin
          fail("beat without a data read");
          shown = 0;
        end else begin
          shown = int'(beat_shown_q.pop_front());
        end
        for (int s = 0; s < 2; s++) begin
          for (int g = 0; g < 4; g++) begin
            if ((s == 0) ? beat_mask_hot[g] : beat_mask_cold[g]) begin
              if (pack_q[s].size() == 0) begin
                fail($sformatf("stream %0d granule with no line", s));
              end else begin
                loc = pack_q[s][0].loc;
                if (pack_granule[s] == 0 && shown <= pack_q[s][0].taken)
                  fail("beat of a line's first granule requested before its descriptor");
                if (beat_data[128*g +: 128] != granule_data(int'(loc[31:19]), int'(loc[18:3]) + pack_granule[s]))
                  fail($sformatf("stream %0d granule %0d of line at %h: wrong data or place", s, pack_granule[s], loc));
                pack_granule[s]++;
                pack_partial[s]++;
                if (pack_partial[s] == 4) begin
                  credit_due[s].push_back(int'(cycle) + credit_delay + (ln_stall ? int'(below(24)) : 0));
                  pack_partial[s] = 0;
                end
                if (pack_granule[s] == int'(loc[2:1]) + 1) begin
                  if (int'(cycle) - pack_q[s][0].taken > latency_max)
                    latency_max = int'(cycle) - pack_q[s][0].taken;
                  void'(pack_q[s].pop_front());
                  hold_q[s].push_back(int'(cycle) + LINE_HOLD);
                  pack_granule[s] = 0;
                end
              end
            end
          end
        end
      end

      // credits and readiness of the packers
      credit_hot  <= 3'd0;
      credit_cold <= 3'd0;
      for (int s = 0; s < 2; s++) begin
        if (credit_due[s].size() != 0 && credit_due[s][0] <= int'(cycle) && int'(cycle) >= credit_hold_until) begin
          void'(credit_due[s].pop_front());
          outstanding[s] -= 4;
          if (s == 0)
            credit_hot <= 3'd4;
          else
            credit_cold <= 3'd4;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (hold_q[s].size() != 0 && hold_q[s][0] <= int'(cycle))
          void'(hold_q[s].pop_front());
      end
      // A packer's clock runs only while it holds lines or sees a descriptor or a beat,
      // and ln_ready moves with it; it is low after reset until a descriptor comes.
      if (ln_valid_hot || beat_valid || pack_q[0].size() != 0 || hold_q[0].size() != 0)
        ln_ready_hot <= (pack_q[0].size() + hold_q[0].size() + (xfer_hot ? 1 : 0) < LINE_QUEUE) && !(ln_stall && below(3) == 0)
                        && int'(cycle) >= hot_hold_until;
      if (ln_valid_cold || beat_valid || pack_q[1].size() != 0 || hold_q[1].size() != 0)
        ln_ready_cold <= (pack_q[1].size() + hold_q[1].size() + (xfer_cold ? 1 : 0) < LINE_QUEUE) && !(ln_stall && below(3) == 0);
    end
  end

  // PHASES
  // The scenario acts on falling edges, so it never races the models at the rising one.
  task automatic settle(input string phase);
    int start;
    start = int'(cycle);
    while (drain_victim < victims || pack_q[0].size() != 0 || pack_q[1].size() != 0 || busy || dram_busy) begin
      @(negedge clk);
      if (int'(cycle) - start > WATCHDOG) begin
        fail($sformatf("%s: no progress, %0d of %0d victims drained, busy %0d", phase, drain_victim, victims, busy));
        break;
      end
    end
    repeat (4) @(negedge clk);
    for (int v = 0; v < victims; v++) begin
      if (!vic_abandoned[v] && vic_adds[v] != vic_handed[v])
        fail($sformatf("victim %0d: %0d line_add pulses for %0d lines", v, vic_adds[v], vic_handed[v]));
    end
    if (busy)
      fail($sformatf("%s: busy after the work is done", phase));
    if (latency_max > 1000)
      fail($sformatf("%s: a line waited %0d cycles for its granules", phase, latency_max));
    latency_max = 0;
  endtask

  task automatic set_mode(input bit stalls, input bit notice);
    rd_stall     = stalls;
    bm_stall     = stalls;
    ln_stall     = stalls;
    notices_on   = notice;
    credit_delay = stalls ? 12 : 6;
  endtask

  // A full map is 2,048 reads; rewinds may add two percent.
  task automatic measure(input string name, input int first, input int last, input real goal);
    int lines;
    int cycles;
    int reads;
    lines = 0;
    reads = 0;
    for (int v = first; v <= last; v++) begin
      lines += vic_handed[v];
      reads += vic_map_reads[v];
    end
    cycles = vic_end[last] - vic_start[first];
    $display("FIGURE %s_lines %0d", name, lines);
    $display("FIGURE %s_cycles %0d", name, cycles);
    $display("FIGURE %s_cycles_per_line %0.3f", name, real'(cycles) / real'(lines));
    $display("FIGURE %s_map_reads %0d", name, reads);
    if (goal > 0.0 && real'(cycles) > goal * real'(lines))
      fail($sformatf("%s: %0.3f cycles a line, goal %0.1f", name, real'(cycles) / real'(lines), goal));
    if (real'(reads) > 1.02 * 2048.0 * real'(last - first + 1))
      fail($sformatf("%s: %0d map reads", name, reads));
  endtask

  initial begin
    int first;
    int rewinds_before;
    errors        = 0;
    cycle         = 0;
    victims       = 0;
    present_next  = 0;
    drain_victim  = 0;
    dram_out      = 0;
    notice_stage  = 0;
    notice_gap    = 0;
    rewinds       = 0;
    data_reads    = 0;
    map_reads     = 0;
    repeat_reads  = 0;
    lines_handed  = 0;
    lines_dropped = 0;
    notices       = 0;
    response_clears = 0;
    credit_hold_until = 0;
    hot_hold_until  = 0;
    latency_max     = 0;
    outstanding_max = 0;
    done_seen       = 1'b0;
    reset_cycles    = 0;
    for (int s = 0; s < 2; s++) begin
      pack_granule[s] = 0;
      pack_partial[s] = 0;
      outstanding[s]  = 0;
    end
    set_mode(1'b1, 1'b1);

    rst = 1'b1;
    reset_request = 1'b1;
    repeat (8) @(negedge clk);
    reset_request = 1'b0;
    @(negedge clk);

    // Mixed victims with stalls everywhere and notices racing the drain: short and
    // long maps, an empty one, a full map without an end entry, cold victims and
    // relocated lines.
    add_victim(101, 0, 1'b0, 700, 60, 20, -1);
    add_victim(102, 1, 1'b1, 1500, 30, 0, -1);
    add_victim(103, 2, 1'b0, 40, 0, 0, -1);
    add_victim(104, 3, 1'b0, 2300, 90, 50, -1);
    add_victim(105, 4, 1'b0, 16384, 4, 10, -1);
    add_victim(106, 5, 1'b1, 333, 100, 0, -1);
    add_victim(107, 6, 1'b0, 9, 100, 0, -1);
    add_victim(108, 7, 1'b0, 1200, 50, 30, -1);
    add_victim(109, 0, 1'b0, 600, 20, 0, -1);
    settle("mixed");
    $display("PHASE mixed: %0d victims, %0d lines handed, %0d dropped, %0d notices (%0d on a response), %0d rewinds, %0d repeated reads",
             victims, lines_handed, lines_dropped, notices, response_clears, rewinds, repeat_reads);

    // Overflow: a dense map shown with no live lines gives one expected entry a beat,
    // and slow packers keep the staging queue full.
    rewinds_before = rewinds;
    first = victims;
    add_victim(201, 1, 1'b0, 3000, 100, 10, 0);
    add_victim(202, 2, 1'b1, 2000, 95, 0, 0);
    settle("overflow");
    $display("PHASE overflow: %0d rewinds", rewinds - rewinds_before);
    if (rewinds == rewinds_before)
      fail("overflow phase saw no rewind");

    // Stalls: credits are not returned for a while, so both streams run out, then the
    // hot packer takes no line while cold lines share beats with the waiting ones.
    set_mode(1'b0, 1'b1);
    first = victims;
    add_victim(251, 3, 1'b0, 5000, 60, 50, -1);
    repeat (400) @(negedge clk);
    credit_hold_until = int'(cycle) + 2500;
    repeat (2700) @(negedge clk);
    hot_hold_until = int'(cycle) + 2500;
    settle("stall");
    $display("PHASE stall: %0d granules outstanding at most", outstanding_max);
    if (outstanding_max < 237)
      fail("stall phase did not exhaust the credit");

    // Reset in mid-traffic: the victims in flight are abandoned, and the next one waits
    // at the port through the reset and into its first cycle.
    set_mode(1'b1, 1'b1);
    add_victim(261, 4, 1'b0, 3000, 50, 20, -1);
    add_victim(262, 5, 1'b1, 800, 40, 0, -1);
    repeat (900) @(negedge clk);
    reset_request = 1'b1;
    @(negedge clk);
    for (int v = drain_victim; v < victims; v++) begin
      vic_done[v]      = 1'b1;
      vic_abandoned[v] = 1'b1;
    end
    present_next = victims;
    drain_victim = victims;
    add_victim(263, 6, 1'b0, 1500, 50, 20, -1);
    repeat (8) @(negedge clk);
    reset_request = 1'b0;
    @(negedge clk);
    settle("reset");
    $display("PHASE reset: victim after reset handed %0d of %0d live lines", vic_handed[victims - 1] + vic_dropped[victims - 1],
             vic_live[victims - 1].size());

    // Line rate: full maps at 10, 25 and 50 percent live, alone and back to back. The
    // goal is two cycles a line over the three. The single victims are held near their
    // bounds: the read port at 10 and 25 percent, and at 50 percent the packer's 40
    // descriptors, each held about 48 cycles here and 30 in the packer.
    set_mode(1'b0, 1'b0);
    first = victims;
    add_victim(301, 3, 1'b0, 16384, 10, 10, -1);
    settle("rate10");
    measure("rate_10pct", first, first, 2.9);
    first = victims;
    add_victim(302, 4, 1'b0, 16384, 25, 10, -1);
    settle("rate25");
    measure("rate_25pct", first, first, 2.0);
    first = victims;
    add_victim(303, 5, 1'b0, 16384, 50, 10, -1);
    settle("rate50");
    measure("rate_50pct", first, first, 1.9);
    first = victims;
    add_victim(311, 6, 1'b0, 16384, 10, 10, -1);
    add_victim(312, 7, 1'b1, 16384, 25, 10, -1);
    add_victim(313, 0, 1'b0, 16384, 50, 10, -1);
    settle("workload");
    measure("rate_workload", first, first + 2, 2.0);

    $display("SUMMARY %0d victims, %0d lines handed, %0d dropped, %0d map reads, %0d data reads, %0d repeated, %0d rewinds, %0d cycles",
             victims, lines_handed, lines_dropped, map_reads, data_reads, repeat_reads, rewinds, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0 * WATCHDOG * 4);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
