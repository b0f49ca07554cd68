// Line extractor: victim map fetch, live filter, chunk buffers, bitmap check and handoff.
module sc_extractor import sc_pkg::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [ADDR_W-1:0]     cfg_data_base,
  input  logic [ADDR_W-1:0]     cfg_rmap_base,

  // VICTIMS
  input  logic                  vict_valid,
  output logic                  vict_ready,
  input  logic [VSLOT_W-1:0]    vict_slot,
  input  logic [SEG_W-1:0]      vict_seg,
  input  logic                  vict_cold,
  input  logic [LCOUNT_W-1:0]   vict_lines,
  output logic                  map_done_valid,
  output logic [VSLOT_W-1:0]    map_done_slot,
  output logic                  line_add_valid,
  output logic [VSLOT_W-1:0]    line_add_slot,
  output logic                  ev_line_dead,

  // BITMAP PORT
  output logic                  bm_rd_valid,
  input  logic                  bm_rd_ready,
  output logic [VSLOT_W-1:0]    bm_rd_slot,
  output logic [7:0]            bm_rd_word,
  input  logic                  bm_rsp_valid,
  input  logic [63:0]           bm_rsp_data,
  input  logic                  bm_clr_valid,
  input  logic [VSLOT_W-1:0]    bm_clr_slot,
  input  logic [7:0]            bm_clr_word,
  input  logic [5:0]            bm_clr_bit,

  // DRAM READS
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [ADDR_W-1:0]     rd_addr,
  input  logic                  rsp_valid,
  input  logic [BEAT_W-1:0]     rsp_data,

  // BEATS AND LINES TO THE PACKERS
  output logic                  beat_valid,
  output logic [BEAT_W-1:0]     beat_data,
  output logic [3:0]            beat_mask_hot,
  output logic [3:0]            beat_mask_cold,
  output logic                  ln_valid_hot,
  output logic                  ln_valid_cold,
  input  logic                  ln_ready_hot,
  input  logic                  ln_ready_cold,
  output logic [LINE_W-1:0]     ln_line,
  output logic [LOC_W-1:0]      ln_old_loc,
  output logic [VSLOT_W-1:0]    ln_vslot,
  input  logic [2:0]            credit_hot,
  input  logic [2:0]            credit_cold,

  output logic                  busy
);

  localparam int VQ_DEPTH      = 4;
  localparam int STAGE_W       = 66;
  localparam int STAGE_ROWS    = 8;
  localparam int CHUNK_ENTRIES = 256;
  localparam logic [7:0] CREDIT_START = 8'd240;

  // A packer keeps up to three granules of a partly filled beat without returning
  // them, so the unit stays clocked until every other granule has come back.
  localparam logic [7:0] CREDIT_IDLE = 8'd237;

  // Chunk word: slot [63:50], relocated [49], size_m1 [48:47], granule [46:31], line [30:0].
  function automatic logic [63:0] chunk_pack(input logic [63:0] entry, input logic [SLOT_W-1:0] slot);
    return {slot, entry[RM_RELOC], entry[48:0]};
  endfunction

  // VICTIM QUEUE
  // Victims stay from the handshake until their map is drained. Fetch, receive and
  // drain each keep their own index into the queue.
  logic [VSLOT_W-1:0]  vq_slot_q [VQ_DEPTH];
  logic [SEG_W-1:0]    vq_seg_q [VQ_DEPTH];
  logic                vq_cold_q [VQ_DEPTH];
  logic [6:0]          vq_expect_q [VQ_DEPTH];   // eighths of an entry
  logic [2:0]          vq_tail_q;
  logic [2:0]          vq_head_q;
  logic                vict_ready_q;
  logic                vict_take;
  logic                victim_drained;
  logic [2:0]          vq_tail_next;
  logic [2:0]          vq_head_next;
  logic [7:0]          expect_raw;
  logic [6:0]          expect_new;

  assign vict_take    = vict_valid & vict_ready_q;
  assign vq_tail_next = vq_tail_q + 3'(vict_take);
  assign vq_head_next = vq_head_q + 3'(victim_drained);

  // Expected live entries a map beat, in eighths: live lines over 256, rounded up, plus
  // one. Counting in eighths lets a victim with few live lines keep every read in flight
  // that the port allows.
  assign expect_raw = {1'b0, vict_lines[14:8]} + 8'(|vict_lines[7:0]) + 8'd1;
  assign expect_new = (expect_raw > 8'd64) ? 7'd64 : expect_raw[6:0];

  // The fields are reset because the registered reservation test reads the entry at
  // the fetch index before a victim has been written there.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < VQ_DEPTH; i++) begin
        vq_slot_q[i]   <= '0;
        vq_seg_q[i]    <= '0;
        vq_cold_q[i]   <= 1'b0;
        vq_expect_q[i] <= '0;
      end
    end else if (vict_take) begin
      vq_slot_q[vq_tail_q[1:0]]   <= vict_slot;
      vq_seg_q[vq_tail_q[1:0]]    <= vict_seg;
      vq_cold_q[vq_tail_q[1:0]]   <= vict_cold;
      vq_expect_q[vq_tail_q[1:0]] <= expect_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vq_tail_q    <= '0;
      vq_head_q    <= '0;
      vict_ready_q <= 1'b0;
    end else begin
      vq_tail_q    <= vq_tail_next;
      vq_head_q    <= vq_head_next;
      vict_ready_q <= (vq_tail_next - vq_head_next) != 3'(VQ_DEPTH);
    end
  end

  assign vict_ready = vict_ready_q;

  // MAP FETCH
  // Every map read carries the fetch generation. A rewind or an early end flips it, so
  // the receive side drops every map beat still in flight from before.
  logic [2:0]          fetch_idx_q;
  logic [10:0]         fetch_beat_q;
  logic                gen_q;
  logic [6:0]          map_ahead_q;   // map reads in flight, plus two
  logic [6:0]          fetch_expect_q;   // eighths of an entry
  logic                map_ok_q;
  logic                fetch_any;
  logic [13:0]         fetch_reserve;    // eighths of an entry
  logic                map_req_valid;
  logic                map_take;
  logic [6:0]          stage_free;

  assign fetch_any     = fetch_idx_q != vq_tail_q;
  assign map_req_valid = map_ok_q & fetch_any;

  // The reservation test looks one read ahead, because it is registered and a read may
  // be issued in the cycle that uses it. The expected count follows the fetch index a
  // cycle late, which the test tolerates for the same reason.
  assign fetch_reserve = 14'(map_ahead_q) * 14'(fetch_expect_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      map_ok_q       <= 1'b0;
      fetch_expect_q <= 7'd64;
    end else begin
      map_ok_q       <= fetch_reserve <= {4'd0, stage_free, 3'd0};
      fetch_expect_q <= vq_expect_q[fetch_idx_q[1:0]];
    end
  end

  // MAP RECEIVE
  logic [2:0]          rcv_idx_q;
  logic [10:0]         rcv_beat_q;
  logic                map_valid;
  logic                map_gen;
  logic [7:0]          map_lane_valid;
  logic [7:0][2:0]     map_lane_pos;
  logic [7:0]          map_lane_last;
  logic [3:0]          map_count;
  logic                map_end;
  logic                map_fresh;
  logic                rcv_last_beat;
  logic                map_finished;
  logic [3:0]          stage_need;
  logic                stage_fit;
  logic                map_accept;
  logic                map_rewind;
  logic                map_complete;
  logic                early_end;

  assign map_fresh     = map_valid & (map_gen == gen_q);
  assign rcv_last_beat = rcv_beat_q == 11'd2047;
  assign map_finished  = map_end | rcv_last_beat;
  assign stage_need    = (map_count != 4'd0) ? map_count : {3'd0, map_finished};
  assign stage_fit     = {3'd0, stage_need} <= stage_free;
  assign map_accept    = map_fresh & stage_fit;
  assign map_rewind    = map_fresh & ~stage_fit;
  assign map_complete  = map_accept & map_finished;
  assign early_end     = map_complete & ~rcv_last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_idx_q  <= '0;
      fetch_beat_q <= '0;
      gen_q        <= 1'b0;
      map_ahead_q  <= 7'd2;
      rcv_idx_q    <= '0;
      rcv_beat_q   <= '0;
    end else begin
      map_ahead_q  <= map_ahead_q + 7'(map_take) - 7'(map_valid);

      if (map_rewind) begin
        gen_q        <= ~gen_q;
        fetch_idx_q  <= rcv_idx_q;
        fetch_beat_q <= rcv_beat_q;
      end else if (early_end) begin
        gen_q        <= ~gen_q;
        fetch_idx_q  <= rcv_idx_q + 3'd1;
        fetch_beat_q <= '0;
      end else if (map_take) begin
        fetch_beat_q <= fetch_beat_q + 11'd1;
        if (fetch_beat_q == 11'd2047)
          fetch_idx_q <= fetch_idx_q + 3'd1;
      end

      if (map_complete) begin
        rcv_idx_q  <= rcv_idx_q + 3'd1;
        rcv_beat_q <= '0;
      end else if (map_accept) begin
        rcv_beat_q <= rcv_beat_q + 11'd1;
      end
    end
  end

  // STAGING QUEUE
  // A victim's last beat marks its last live entry; without one, a marker entry stands
  // alone. Staging word: marker [65], last [64], chunk word [63:0].
  logic                    stage_write;
  logic [7:0]              stage_lanes;
  logic [7:0][STAGE_W-1:0] stage_data;
  logic                    stage_pop;
  logic                    stage_any;
  logic [STAGE_W-1:0]      stage_head;
  logic                    marker_only;
  logic [BEAT_W-1:0]       beat_data_q;

  assign marker_only = map_count == 4'd0;
  assign stage_write = map_accept & (stage_need != 4'd0);
  assign stage_lanes = marker_only ? 8'h01 : map_lane_valid;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      stage_data[l][63:0] = chunk_pack(beat_data_q[64*l +: 64], {rcv_beat_q, 3'(l)});
      stage_data[l][64]   = map_finished & (marker_only | map_lane_last[l]);
      stage_data[l][65]   = marker_only;
    end
  end

  sc_extractor_staging #(.WIDTH(STAGE_W), .ROWS(STAGE_ROWS)) u_stage (
    .clk        (clk),
    .rst        (rst),
    .wr_valid   (stage_write),
    .wr_count   (stage_need),
    .lane_valid (stage_lanes),
    .lane_pos   (map_lane_pos),
    .lane_data  (stage_data),
    .pop        (stage_pop),
    .head_valid (stage_any),
    .head       (stage_head),
    .free       (stage_free)
  );

  // CHUNK BUFFERS
  // The two buffers are used in turn. One fills from the staging queue while the
  // drain reads the other; a buffer is handed to the drain when full, at a victim's
  // end, or at once when the drain is waiting for it.
  logic                fill_buf_q;
  logic                drain_buf_q;
  logic [8:0]          buf_count_q [2];
  logic [1:0]          buf_closed_q;
  logic [1:0]          buf_ends_q;
  logic [8:0]          drain_ptr_q;
  logic                fill_open;
  logic                fill_write;
  logic [8:0]          fill_count;
  logic                fill_close;
  logic                fill_ends;
  logic                head_marker;
  logic                head_last;
  logic                drain_closed;
  logic                drain_more;
  logic                drain_read;
  logic                drain_token;
  logic                drain_free;
  logic                issue_ok;
  logic [1:0]          chunk_ce;
  logic [1:0]          chunk_we;
  logic [7:0]          chunk_addr [2];
  logic [63:0]         chunk_rdata [2];

  assign head_marker = stage_head[65];
  assign head_last   = stage_head[64];
  assign fill_open   = ~buf_closed_q[fill_buf_q];
  assign stage_pop   = stage_any & fill_open;
  assign fill_write  = stage_pop & ~head_marker;
  assign fill_count  = buf_count_q[fill_buf_q] + 9'(fill_write);
  assign fill_ends   = stage_pop & (head_marker | head_last);
  assign fill_close  = fill_open & (fill_ends | (fill_count == 9'(CHUNK_ENTRIES)) | ((drain_buf_q == fill_buf_q) & (fill_count != 9'd0)));

  assign drain_closed = buf_closed_q[drain_buf_q];
  assign drain_more   = drain_ptr_q != buf_count_q[drain_buf_q];
  assign drain_read   = drain_closed & drain_more & issue_ok;
  assign drain_token  = drain_closed & ~drain_more & buf_ends_q[drain_buf_q] & issue_ok;
  assign drain_free   = drain_token | (drain_closed & ~buf_ends_q[drain_buf_q] & (~drain_more | (drain_read & (drain_ptr_q + 9'd1 == buf_count_q[drain_buf_q]))));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buf_q     <= 1'b0;
      drain_buf_q    <= 1'b0;
      buf_count_q[0] <= '0;
      buf_count_q[1] <= '0;
      buf_closed_q   <= '0;
      buf_ends_q     <= '0;
      drain_ptr_q    <= '0;
    end else begin
      if (fill_open) begin
        buf_count_q[fill_buf_q] <= fill_count;
        if (fill_close) begin
          buf_closed_q[fill_buf_q] <= 1'b1;
          buf_ends_q[fill_buf_q]   <= fill_ends;
          fill_buf_q               <= ~fill_buf_q;
        end
      end

      if (drain_free) begin
        buf_closed_q[drain_buf_q] <= 1'b0;
        buf_ends_q[drain_buf_q]   <= 1'b0;
        buf_count_q[drain_buf_q]  <= '0;
        drain_ptr_q               <= '0;
        drain_buf_q               <= ~drain_buf_q;
      end else if (drain_read) begin
        drain_ptr_q <= drain_ptr_q + 9'd1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      chunk_we[b]   = fill_write & (fill_buf_q == 1'(b));
      chunk_ce[b]   = chunk_we[b] | (drain_read & (drain_buf_q == 1'(b)));
      chunk_addr[b] = chunk_we[b] ? buf_count_q[b][7:0] : drain_ptr_q[7:0];
    end
  end

  sc_sram_256x64 u_chunk0 (
    .clk   (clk),
    .ce    (chunk_ce[0]),
    .we    (chunk_we[0]),
    .addr  (chunk_addr[0]),
    .wdata (stage_head[63:0]),
    .rdata (chunk_rdata[0])
  );

  sc_sram_256x64 u_chunk1 (
    .clk   (clk),
    .ce    (chunk_ce[1]),
    .we    (chunk_we[1]),
    .addr  (chunk_addr[1]),
    .wdata (stage_head[63:0]),
    .rdata (chunk_rdata[1])
  );

  // DRAIN QUEUE
  // Three entries, so that a read can be issued every cycle on registered counts alone.
  // The head is the entry under check. Entry: marker [64], chunk word [63:0].
  logic                cap_valid_q;
  logic                cap_marker_q;
  logic                cap_buf_q;
  logic [64:0]         dq_mem [3];
  logic [1:0]          dq_wr_q;
  logic [1:0]          dq_rd_q;
  logic [1:0]          dq_count_q;
  logic                dq_pop;
  logic                dq_any;
  logic [64:0]         dq_head;

  assign issue_ok = ({1'b0, dq_count_q} + 3'(cap_valid_q)) < 3'd3;
  assign dq_any   = dq_count_q != 2'd0;
  assign dq_head  = (dq_rd_q == 2'd0) ? dq_mem[0] : ((dq_rd_q == 2'd1) ? dq_mem[1] : dq_mem[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid_q  <= 1'b0;
      cap_marker_q <= 1'b0;
      cap_buf_q    <= 1'b0;
      dq_wr_q      <= '0;
      dq_rd_q      <= '0;
      dq_count_q   <= '0;
    end else begin
      cap_valid_q  <= drain_read | drain_token;
      cap_marker_q <= drain_token;
      cap_buf_q    <= drain_buf_q;
      if (cap_valid_q)
        dq_wr_q <= (dq_wr_q == 2'd2) ? 2'd0 : dq_wr_q + 2'd1;
      if (dq_pop)
        dq_rd_q <= (dq_rd_q == 2'd2) ? 2'd0 : dq_rd_q + 2'd1;
      dq_count_q <= dq_count_q + 2'(cap_valid_q) - 2'(dq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid_q)
      dq_mem[dq_wr_q] <= {cap_marker_q, cap_buf_q ? chunk_rdata[1] : chunk_rdata[0]};
  end

  // HEAD ENTRY
  logic                h_marker;
  logic [LINE_W-1:0]   h_line;
  logic [GRAN_W-1:0]   h_granule;
  logic [1:0]          h_size_m1;
  logic                h_reloc;
  logic [SLOT_W-1:0]   h_slot;
  logic [VSLOT_W-1:0]  h_vslot;
  logic [SEG_W-1:0]    h_seg;
  logic                h_cold;
  logic                h_entry;

  assign h_marker  = dq_head[64];
  assign h_line    = dq_head[30:0];
  assign h_granule = dq_head[46:31];
  assign h_size_m1 = dq_head[48:47];
  assign h_reloc   = dq_head[49];
  assign h_slot    = dq_head[63:50];
  assign h_vslot   = vq_slot_q[vq_head_q[1:0]];
  assign h_seg     = vq_seg_q[vq_head_q[1:0]];
  assign h_cold    = vq_cold_q[vq_head_q[1:0]] | h_reloc;
  assign h_entry   = dq_any & ~h_marker;

  // BITMAP WORD
  // One word is held. A clear from the liveness unit is applied to the held word, to a
  // word arriving in the same cycle, and to the bit under check in that cycle. The word
  // is dropped when a victim's map is done, so its tag compares only the word index.
  localparam logic [1:0] BM_NONE    = 2'd0;
  localparam logic [1:0] BM_PENDING = 2'd1;
  localparam logic [1:0] BM_VALID   = 2'd2;

  logic [1:0]          bm_state_q;
  logic [VSLOT_W-1:0]  bm_tag_slot_q;
  logic [7:0]          bm_tag_word_q;
  logic [63:0]         bm_word_q;
  logic                bm_rd_valid_q;
  logic                bm_tag_match;
  logic                bm_clr_tag;
  logic [63:0]         bm_clr_mask;
  logic                bm_fetch;
  logic                bm_hit;
  logic                bm_clr_now;
  logic                h_live;

  assign bm_tag_match = bm_tag_word_q == h_slot[13:6];
  assign bm_clr_tag   = bm_clr_valid & (bm_clr_slot == bm_tag_slot_q) & (bm_clr_word == bm_tag_word_q);
  assign bm_clr_mask  = bm_clr_tag ? (64'd1 << bm_clr_bit) : 64'd0;
  assign bm_fetch     = h_entry & ~bm_rd_valid_q & ((bm_state_q == BM_NONE) | ((bm_state_q == BM_VALID) & ~bm_tag_match));
  assign bm_hit       = h_entry & (bm_state_q == BM_VALID) & bm_tag_match;
  assign bm_clr_now   = bm_clr_tag & (bm_clr_bit == h_slot[5:0]);
  assign h_live       = bm_word_q[h_slot[5:0]] & ~bm_clr_now;

  // HANDOFF
  logic                ln_valid_hot_q;
  logic                ln_valid_cold_q;
  logic [LINE_W-1:0]   ln_line_q;
  logic [LOC_W-1:0]    ln_old_loc_q;
  logic [VSLOT_W-1:0]  ln_vslot_q;
  logic                ln_any;
  logic                ln_xfer;
  logic                ln_free;
  logic [7:0]          credit_hot_q;
  logic [7:0]          credit_cold_q;
  logic [7:0]          h_size;
  logic                credit_ok;
  logic                line_room;
  logic                line_go;
  logic                line_drop;
  logic                marker_go;
  logic                map_done_q;
  logic [VSLOT_W-1:0]  map_done_slot_q;
  logic                line_dead_q;

  assign ln_any    = ln_valid_hot_q | ln_valid_cold_q;
  assign ln_xfer   = (ln_valid_hot_q & ln_ready_hot) | (ln_valid_cold_q & ln_ready_cold);
  assign ln_free   = ~ln_any | ln_xfer;
  assign h_size    = 8'(h_size_m1) + 8'd1;
  assign credit_ok = h_cold ? (credit_cold_q >= h_size) : (credit_hot_q >= h_size);

  // The descriptor is presented without waiting for ln_ready, because the packer's clock,
  // and with it ln_ready, runs only once a descriptor is presented. A clear that comes
  // after the decision no longer stops the line; its swap then fails.
  assign line_go   = bm_hit & h_live & credit_ok & ln_free & line_room;
  assign line_drop = bm_hit & ~h_live;
  assign marker_go = dq_any & h_marker & ~ln_any & (bm_state_q != BM_PENDING) & ~bm_rd_valid_q & line_room;
  assign dq_pop    = line_go | line_drop | marker_go;

  assign victim_drained = marker_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      bm_state_q    <= BM_NONE;
      bm_rd_valid_q <= 1'b0;
      bm_tag_slot_q <= '0;
      bm_tag_word_q <= '0;
    end else begin
      // A response comes only while a read is pending, and neither a fetch nor a
      // drained victim happens then, so the three updates never meet.
      if (marker_go)
        bm_state_q <= BM_NONE;
      else if (bm_fetch)
        bm_state_q <= BM_PENDING;
      else if (bm_rsp_valid)
        bm_state_q <= BM_VALID;

      if (bm_fetch)
        bm_rd_valid_q <= 1'b1;
      else if (bm_rd_ready)
        bm_rd_valid_q <= 1'b0;

      if (bm_fetch) begin
        bm_tag_slot_q <= h_vslot;
        bm_tag_word_q <= h_slot[13:6];
      end
    end
  end

  // The word follows the response port for as long as a read is pending, so the load
  // select comes from the state register rather than from the port.
  always_ff @(posedge clk) begin
    if (bm_state_q == BM_PENDING)
      bm_word_q <= bm_rsp_data & ~bm_clr_mask;
    else
      bm_word_q <= bm_word_q & ~bm_clr_mask;
  end

  assign bm_rd_valid = bm_rd_valid_q;
  assign bm_rd_slot  = bm_tag_slot_q;
  assign bm_rd_word  = bm_tag_word_q;

  // Credits returned in this cycle are added before the line's size is taken, so the
  // handoff decision only selects between two sums.
  logic [7:0]          credit_hot_sum;
  logic [7:0]          credit_cold_sum;

  assign credit_hot_sum  = credit_hot_q + 8'(credit_hot);
  assign credit_cold_sum = credit_cold_q + 8'(credit_cold);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_hot_q  <= CREDIT_START;
      credit_cold_q <= CREDIT_START;
    end else begin
      credit_hot_q  <= (line_go & ~h_cold) ? credit_hot_sum - h_size : credit_hot_sum;
      credit_cold_q <= (line_go & h_cold) ? credit_cold_sum - h_size : credit_cold_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ln_valid_hot_q  <= 1'b0;
      ln_valid_cold_q <= 1'b0;
      ln_vslot_q      <= '0;
    end else if (ln_free) begin
      ln_valid_hot_q  <= line_go & ~h_cold;
      ln_valid_cold_q <= line_go & h_cold;
      ln_vslot_q      <= h_vslot;
    end
  end

  always_ff @(posedge clk) begin
    if (ln_free) begin
      ln_line_q    <= h_line;
      ln_old_loc_q <= loc_pack(h_seg, h_granule, h_size_m1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_done_q      <= 1'b0;
      map_done_slot_q <= '0;
      line_dead_q     <= 1'b0;
    end else begin
      map_done_q      <= marker_go;
      map_done_slot_q <= h_vslot;
      line_dead_q     <= line_drop;
    end
  end

  assign ln_valid_hot   = ln_valid_hot_q;
  assign ln_valid_cold  = ln_valid_cold_q;
  assign ln_line        = ln_line_q;
  assign ln_old_loc     = ln_old_loc_q;
  assign ln_vslot       = ln_vslot_q;
  assign line_add_valid = ln_xfer;
  assign line_add_slot  = ln_vslot_q;
  assign map_done_valid = map_done_q;
  assign map_done_slot  = map_done_slot_q;
  assign ev_line_dead   = line_dead_q;

  // READ SIDE
  logic                reads_busy;

  sc_extractor_reads u_reads (
    .clk            (clk),
    .rst            (rst),
    .cfg_data_base  (cfg_data_base),
    .cfg_rmap_base  (cfg_rmap_base),
    .line_valid     (ln_xfer),
    .line_flush     (marker_go),
    .line_seg       (loc_segment(ln_old_loc_q)),
    .line_granule   (loc_granule(ln_old_loc_q)),
    .line_size_m1   (loc_size_m1(ln_old_loc_q)),
    .line_cold      (ln_valid_cold_q),
    .line_room      (line_room),
    .map_req_valid  (map_req_valid),
    .map_req_seg    (vq_seg_q[fetch_idx_q[1:0]]),
    .map_req_beat   (fetch_beat_q),
    .map_req_gen    (gen_q),
    .map_take       (map_take),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_addr        (rd_addr),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data_q),
    .beat_mask_hot  (beat_mask_hot),
    .beat_mask_cold (beat_mask_cold),
    .map_valid      (map_valid),
    .map_gen        (map_gen),
    .map_lane_valid (map_lane_valid),
    .map_lane_pos   (map_lane_pos),
    .map_lane_last  (map_lane_last),
    .map_count      (map_count),
    .map_end        (map_end),
    .busy           (reads_busy)
  );

  assign beat_data = beat_data_q;

  // ACTIVITY
  // The map_done pulse needs no term of its own: the drained victim's flush holds the
  // read side busy in the same cycle.
  assign busy = (vq_tail_q != vq_head_q) | reads_busy | line_dead_q | bm_rd_valid_q
              | (credit_hot_q < CREDIT_IDLE) | (credit_cold_q < CREDIT_IDLE);

endmodule
