// Extractor read side: open data beat, read requests in order and the steering of responses.
module sc_extractor_reads import sc_pkg::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [ADDR_W-1:0]     cfg_data_base,
  input  logic [ADDR_W-1:0]     cfg_rmap_base,

  // LINES HANDED TO THE PACKERS
  input  logic                  line_valid,
  input  logic                  line_flush,      // last entry of a victim drained
  input  logic [SEG_W-1:0]      line_seg,
  input  logic [GRAN_W-1:0]     line_granule,
  input  logic [1:0]            line_size_m1,
  input  logic                  line_cold,
  output logic                  line_room,

  // MAP REQUESTS
  input  logic                  map_req_valid,
  input  logic [SEG_W-1:0]      map_req_seg,
  input  logic [10:0]           map_req_beat,
  input  logic                  map_req_gen,
  output logic                  map_take,

  // READ PORT
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [ADDR_W-1:0]     rd_addr,
  input  logic                  rsp_valid,
  input  logic [BEAT_W-1:0]     rsp_data,

  // BEATS TO THE PACKERS
  output logic                  beat_valid,
  output logic [BEAT_W-1:0]     beat_data,
  output logic [3:0]            beat_mask_hot,
  output logic [3:0]            beat_mask_cold,

  // MAP BEATS, fields of beat_data
  output logic                  map_valid,
  output logic                  map_gen,
  output logic [7:0]            map_lane_valid,
  output logic [7:0][2:0]       map_lane_pos,
  output logic [7:0]            map_lane_last,
  output logic [3:0]            map_count,
  output logic                  map_end,

  output logic                  busy
);

  localparam int DREQ_DEPTH = 8;
  localparam int META_DEPTH = MAX_READS;
  localparam int DREQ_W     = SEG_W + 14 + 8;

  // FLUSH REGISTER
  // A drained victim's flush acts a cycle after the drain, when no line can be handed.
  logic                flush_q;

  always_ff @(posedge clk) begin
    if (rst)
      flush_q <= 1'b0;
    else
      flush_q <= line_flush;
  end

  // GRANULE MASKS OF THE LINE
  logic [1:0]  first_granule;
  logic [2:0]  span;
  logic        crosses;
  logic        ends_beat;                 // the line fills its beat to the last granule
  logic [13:0] first_beat;
  logic [13:0] next_beat;
  logic [3:0]  mask_to_end;
  logic [3:0]  mask_from_start;
  logic [3:0]  mask_first;
  logic [3:0]  mask_second;

  assign first_granule = line_granule[1:0];
  assign span          = {1'b0, first_granule} + {1'b0, line_size_m1};
  assign crosses       = span[2];
  assign ends_beat     = ~crosses & (span[1:0] == 2'd3);
  assign first_beat    = line_granule[15:2];
  assign next_beat     = first_beat + 14'd1;

  always_comb begin
    case (span[1:0])
      2'd0:    mask_to_end = 4'b0001;
      2'd1:    mask_to_end = 4'b0011;
      2'd2:    mask_to_end = 4'b0111;
      default: mask_to_end = 4'b1111;
    endcase
    case (first_granule)
      2'd0:    mask_from_start = 4'b1111;
      2'd1:    mask_from_start = 4'b1110;
      2'd2:    mask_from_start = 4'b1100;
      default: mask_from_start = 4'b1000;
    endcase
  end

  assign mask_first  = mask_from_start & (crosses ? 4'b1111 : mask_to_end);
  assign mask_second = crosses ? mask_to_end : 4'b0000;

  // OPEN BEAT
  logic                open_valid_q;
  logic [SEG_W-1:0]    open_seg_q;
  logic [13:0]         open_beat_q;
  logic [3:0]          open_hot_q;
  logic [3:0]          open_cold_q;
  logic [2:0]          idle_q;
  logic                same_beat;
  logic [3:0]          first_hot;
  logic [3:0]          first_cold;
  logic                line_go;
  logic                idle_flush;
  logic                flush_go;
  logic                emit_open;
  logic                emit_line;
  logic [DREQ_W-1:0]   open_entry;
  logic [DREQ_W-1:0]   line_entry;
  logic [3:0]          dreq_count_q;

  // A victim's flush closes its open beat before the next victim's first line, so the
  // match needs no segment compare.
  assign same_beat  = open_valid_q & (open_beat_q == first_beat);
  assign first_hot  = (same_beat ? open_hot_q : 4'b0000) | (line_cold ? 4'b0000 : mask_first);
  assign first_cold = (same_beat ? open_cold_q : 4'b0000) | (line_cold ? mask_first : 4'b0000);

  // An open beat is sent after eight cycles without a line, so the packers are not
  // left waiting while the drain is starved or stalled. A later line in the same beat
  // then reads the beat again for its own granules. A beat that a line fills to its last
  // granule is sent at once, since no later line can reach it.
  assign idle_flush = ~line_valid & open_valid_q & (idle_q == 3'd7) & (dreq_count_q <= 4'(DREQ_DEPTH - 3));
  assign line_go    = line_valid;
  assign flush_go   = flush_q | idle_flush;
  assign emit_open  = open_valid_q & ((line_go & ~same_beat) | flush_go);
  assign emit_line  = line_go & (crosses | ends_beat);
  assign open_entry = {open_seg_q, open_beat_q, open_hot_q, open_cold_q};
  assign line_entry = {line_seg, first_beat, first_hot, first_cold};

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid_q <= 1'b0;
      idle_q       <= '0;
    end else begin
      if (flush_go)
        open_valid_q <= 1'b0;
      else if (line_go)
        open_valid_q <= ~ends_beat;

      if (line_valid | ~open_valid_q)
        idle_q <= '0;
      else if (idle_q != 3'd7)
        idle_q <= idle_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_go) begin
      open_seg_q  <= line_seg;
      open_beat_q <= crosses ? next_beat : first_beat;
      open_hot_q  <= crosses ? (line_cold ? 4'b0000 : mask_second) : first_hot;
      open_cold_q <= crosses ? (line_cold ? mask_second : 4'b0000) : first_cold;
    end
  end

  // DATA REQUEST QUEUE
  // Two entries can enter in one cycle: the open beat and the first beat of a line that
  // crosses into the next one.
  logic [DREQ_W-1:0]   dreq_mem [DREQ_DEPTH];
  logic [2:0]          dreq_wr_q;
  logic [2:0]          dreq_rd_q;
  logic                push_first;
  logic                push_second;
  logic [DREQ_W-1:0]   push_first_data;
  logic [DREQ_W-1:0]   dreq_head;
  logic                dreq_any;
  logic                take_data;

  assign push_first      = emit_open | emit_line;
  assign push_second     = emit_open & emit_line;
  assign push_first_data = emit_open ? open_entry : line_entry;
  assign dreq_head       = dreq_mem[dreq_rd_q];
  assign dreq_any        = dreq_count_q != 4'd0;

  always_ff @(posedge clk) begin
    if (push_first)
      dreq_mem[dreq_wr_q] <= push_first_data;
    if (push_second)
      dreq_mem[dreq_wr_q + 3'd1] <= line_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dreq_wr_q    <= '0;
      dreq_rd_q    <= '0;
      dreq_count_q <= '0;
    end else begin
      dreq_wr_q    <= dreq_wr_q + 3'(push_first) + 3'(push_second);
      dreq_rd_q    <= dreq_rd_q + 3'(take_data);
      dreq_count_q <= dreq_count_q + 4'(push_first) + 4'(push_second) - 4'(take_data);
    end
  end

  // The line in the handoff register and the new one may each add two requests, and a
  // flush one more, so a new line needs five free entries.
  assign line_room = dreq_count_q <= 4'(DREQ_DEPTH - 5);

  // READ REQUEST REGISTER
  logic                rd_valid_q;
  logic [ADDR_W-1:0]   rd_addr_q;
  logic [8:0]          rd_meta_q;
  logic [6:0]          meta_count_q;
  logic                rd_free;
  logic                meta_room;
  logic                rd_load;
  logic [ADDR_W-1:0]   data_addr;
  logic [ADDR_W-1:0]   map_addr;
  logic [SEG_W-1:0]    head_seg;
  logic [13:0]         head_beat;
  logic [3:0]          head_hot;
  logic [3:0]          head_cold;

  assign {head_seg, head_beat, head_hot, head_cold} = dreq_head;

  assign rd_free   = ~rd_valid_q | rd_ready;
  assign meta_room = (meta_count_q + 7'(rd_valid_q)) < 7'(META_DEPTH);
  assign rd_load   = rd_free & meta_room;
  assign take_data = rd_load & dreq_any;
  assign map_take  = rd_load & ~dreq_any & map_req_valid;
  assign data_addr = cfg_data_base + {5'd0, head_seg, head_beat};
  assign map_addr  = cfg_rmap_base + {8'd0, map_req_seg, map_req_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
      rd_addr_q  <= '0;
      rd_meta_q  <= '0;
    end else begin
      if (rd_free)
        rd_valid_q <= take_data | map_take;
      if (take_data) begin
        rd_addr_q <= data_addr;
        rd_meta_q <= {1'b0, head_hot, head_cold};
      end else if (map_take) begin
        rd_addr_q <= map_addr;
        rd_meta_q <= {1'b1, 7'd0, map_req_gen};
      end
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_addr  = rd_addr_q;

  // REQUEST METADATA
  // One entry for each read in flight, in request order: a map read with its fetch
  // generation, or a data read with its two granule masks.
  logic [8:0]          meta_mem [META_DEPTH];
  logic [5:0]          meta_wr_q;
  logic [5:0]          meta_rd_q;
  logic                meta_push;
  logic                rsp_take;
  logic [8:0]          meta_head;

  assign meta_push = rd_valid_q & rd_ready;
  assign rsp_take  = rsp_valid & (meta_count_q != 7'd0);
  assign meta_head = meta_mem[meta_rd_q];

  always_ff @(posedge clk) begin
    if (meta_push)
      meta_mem[meta_wr_q] <= rd_meta_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_wr_q    <= '0;
      meta_rd_q    <= '0;
      meta_count_q <= '0;
    end else begin
      meta_wr_q    <= meta_wr_q + 6'(meta_push);
      meta_rd_q    <= meta_rd_q + 6'(rsp_take);
      meta_count_q <= meta_count_q + 7'(meta_push) - 7'(rsp_take);
    end
  end

  // MAP BEAT LANES
  logic [7:0]          lane_live;
  logic [7:0]          lane_end;
  logic [7:0]          lane_open;
  logic [7:0]          lane_keep;
  logic [7:0][2:0]     lane_pos;
  logic [7:0]          lane_last;
  logic [3:0]          lane_count;

  // Positions are sums over the lanes below, built as a tree of pair and quad counts.
  logic [1:0]          pair_01;
  logic [1:0]          pair_23;
  logic [1:0]          pair_45;
  logic [1:0]          pair_67;
  logic [2:0]          quad_03;
  logic [2:0]          quad_47;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_live[l] = rsp_data[64*l + RM_LIVE];
      lane_end[l]  = rsp_data[64*l + RM_END];
    end
    for (int l = 0; l < 8; l++)
      lane_open[l] = ~|(lane_end & 8'((9'd1 << l) - 9'd1));
    lane_keep = lane_live & lane_open;

    pair_01 = 2'(lane_keep[0]) + 2'(lane_keep[1]);
    pair_23 = 2'(lane_keep[2]) + 2'(lane_keep[3]);
    pair_45 = 2'(lane_keep[4]) + 2'(lane_keep[5]);
    pair_67 = 2'(lane_keep[6]) + 2'(lane_keep[7]);
    quad_03 = 3'(pair_01) + 3'(pair_23);
    quad_47 = 3'(pair_45) + 3'(pair_67);

    lane_pos[0] = 3'd0;
    lane_pos[1] = 3'(lane_keep[0]);
    lane_pos[2] = 3'(pair_01);
    lane_pos[3] = 3'(pair_01) + 3'(lane_keep[2]);
    lane_pos[4] = quad_03;
    lane_pos[5] = quad_03 + 3'(lane_keep[4]);
    lane_pos[6] = quad_03 + 3'(pair_45);
    lane_pos[7] = quad_03 + 3'(pair_45) + 3'(lane_keep[6]);
    lane_count  = 4'(quad_03) + 4'(quad_47);

    for (int l = 0; l < 8; l++)
      lane_last[l] = lane_keep[l] & ~|(lane_keep & ~8'((9'd1 << (l + 1)) - 9'd1));
  end

  // RESPONSE REGISTERS
  logic                beat_valid_q;
  logic [BEAT_W-1:0]   beat_data_q;
  logic [3:0]          beat_mask_hot_q;
  logic [3:0]          beat_mask_cold_q;
  logic                map_valid_q;
  logic                map_gen_q;
  logic [7:0]          map_lane_valid_q;
  logic [7:0][2:0]     map_lane_pos_q;
  logic [7:0]          map_lane_last_q;
  logic [3:0]          map_count_q;
  logic                map_end_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q     <= 1'b0;
      beat_mask_hot_q  <= '0;
      beat_mask_cold_q <= '0;
      map_valid_q      <= 1'b0;
      map_gen_q        <= 1'b0;
      map_lane_valid_q <= '0;
      map_lane_pos_q   <= '0;
      map_lane_last_q  <= '0;
      map_count_q      <= '0;
      map_end_q        <= 1'b0;
    end else begin
      beat_valid_q     <= rsp_take & ~meta_head[8];
      if (rsp_take) begin
        beat_mask_hot_q  <= meta_head[7:4];
        beat_mask_cold_q <= meta_head[3:0];
      end
      map_valid_q      <= rsp_take & meta_head[8];
      map_gen_q        <= meta_head[0];
      map_lane_valid_q <= lane_keep;
      map_lane_pos_q   <= lane_pos;
      map_lane_last_q  <= lane_last;
      map_count_q      <= lane_count;
      map_end_q        <= |lane_end;
    end
  end

  // Wide data loads every cycle and counts only with a valid.
  always_ff @(posedge clk) begin
    beat_data_q <= rsp_data;
  end

  assign beat_valid     = beat_valid_q;
  assign beat_data      = beat_data_q;
  assign beat_mask_hot  = beat_mask_hot_q;
  assign beat_mask_cold = beat_mask_cold_q;
  assign map_valid      = map_valid_q;
  assign map_gen        = map_gen_q;
  assign map_lane_valid = map_lane_valid_q;
  assign map_lane_pos   = map_lane_pos_q;
  assign map_lane_last  = map_lane_last_q;
  assign map_count      = map_count_q;
  assign map_end        = map_end_q;

  assign busy = flush_q | open_valid_q | dreq_any | rd_valid_q | (meta_count_q != 7'd0) | beat_valid_q | map_valid_q;

endmodule
