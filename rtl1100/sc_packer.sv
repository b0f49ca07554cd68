// Stream packer: places one stream's lines in destination segments and hands them to the swap tracker.
module sc_packer import sc_pkg::*; #(
  parameter logic COLD = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [ADDR_W-1:0]    cfg_data_base,
  input  logic [ADDR_W-1:0]    cfg_rmap_base,
  input  logic [15:0]          cfg_flush_wait,

  // BEATS AND LINES
  input  logic                 beat_valid,
  input  logic [BEAT_W-1:0]    beat_data,
  input  logic [3:0]           beat_mask,
  input  logic                 ln_valid,
  output logic                 ln_ready,
  input  logic [LINE_W-1:0]    ln_line,
  input  logic [LOC_W-1:0]     ln_old_loc,
  input  logic [VSLOT_W-1:0]   ln_vslot,
  output logic [2:0]           credit,

  // DESTINATIONS
  output logic                 free_req,
  input  logic                 free_gnt,
  input  logic [SEG_W-1:0]     free_seg,
  output logic                 tb_valid,
  input  logic                 tb_ready,
  output logic                 tb_op,
  output logic [SEG_W-1:0]     tb_seg,
  output logic [GCOUNT_W-1:0]  tb_gran,
  output logic [LCOUNT_W-1:0]  tb_lines,

  // DRAM WRITES
  output logic                 wr_valid,
  input  logic                 wr_ready,
  output logic [ADDR_W-1:0]    wr_addr,
  output logic [BEAT_W-1:0]    wr_data,
  output logic [STRB_W-1:0]    wr_strb,
  input  logic                 wr_done,

  // SWAPS
  output logic                 sw_valid,
  input  logic                 sw_ready,
  output logic [LINE_W-1:0]    sw_line,
  output logic [LOC_W-1:0]     sw_old_loc,
  output logic [LOC_W-1:0]     sw_new_loc,
  output logic [SLOT_W-1:0]    sw_slot,
  output logic [VSLOT_W-1:0]   sw_vslot,
  output logic                 sw_dest,
  input  logic                 res_valid,
  input  logic                 res_dest,
  input  logic                 res_pass,
  input  logic [1:0]           res_size_m1,

  // EVENTS AND ACTIVITY
  output logic                 ev_dest_closed,
  output logic                 busy
);

  localparam int QUEUE      = 40;   // lines from descriptor to swap tracker
  localparam int DATA_POS_W = 10;   // stream granule positions
  localparam int MAP_POS_W  = 8;    // stream map positions, the low bits of the slot

  // Stream positions wrap. Queued lines and writes in flight span far less than half
  // their range, so a position is behind another when their difference is negative.
  function automatic logic data_behind(input logic [DATA_POS_W-1:0] a, input logic [DATA_POS_W-1:0] b);
    logic [DATA_POS_W-1:0] difference;
    difference = a - b;
    return difference[DATA_POS_W-1];
  endfunction

  function automatic logic map_behind(input logic [MAP_POS_W-1:0] a, input logic [MAP_POS_W-1:0] b);
    logic [MAP_POS_W-1:0] difference;
    difference = a - b;
    return difference[MAP_POS_W-1];
  endfunction

  function automatic logic [5:0] queue_next(input logic [5:0] index);
    return (index == 6'(QUEUE - 1)) ? 6'd0 : index + 6'd1;
  endfunction

  // LINE QUEUE
  // A line stays queued from its descriptor until it is handed to the swap tracker. Eight
  // entries beyond the 32 descriptors that cover the read latency hold lines whose
  // granules have arrived, while their writes finish.
  logic [LINE_W-1:0]   queue_line [QUEUE];
  logic [LOC_W-1:1]    queue_old [QUEUE];
  logic [VSLOT_W-1:0]  queue_vslot [QUEUE];
  logic                queue_switch [QUEUE];
  logic [5:0]          tail_q;
  logic [5:0]          head_q;
  logic [5:0]          queue_count_q;
  logic [5:0]          map_index_q;      // next line for the map beat
  logic [5:0]          map_left_q;       // lines not yet in a map beat
  logic                intake;
  logic                hand;
  logic                map_take;

  assign intake = ln_valid & ln_ready;

  // PLACEMENT
  // A line of at most four granules can pass granule 65,536 only after slot 16,383, so
  // the slot count alone closes a destination, and its map is then always full: no end
  // entry is ever due. Sizes alone decide where each line goes, so every later stage
  // follows the same rule.
  logic [14:0]         place_slot_q;
  logic [1:0]          place_gen_q;
  logic                started_q;
  logic                ln_switch;

  assign ln_switch = place_slot_q[14];

  always_ff @(posedge clk) begin
    if (intake) begin
      queue_line[tail_q]   <= ln_line;
      queue_old[tail_q]    <= ln_old_loc[LOC_W-1:1];
      queue_vslot[tail_q]  <= ln_vslot;
      queue_switch[tail_q] <= ln_switch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q        <= '0;
      head_q        <= '0;
      queue_count_q <= '0;
      map_index_q   <= '0;
      map_left_q    <= '0;
      place_slot_q  <= '0;
      place_gen_q  <= '0;
      started_q    <= 1'b0;
      ln_ready     <= 1'b0;
    end else begin
      if (intake)
        tail_q <= queue_next(tail_q);
      if (hand)
        head_q <= queue_next(head_q);
      if (map_take)
        map_index_q <= queue_next(map_index_q);
      queue_count_q <= queue_count_q + 6'(intake) - 6'(hand);
      map_left_q    <= map_left_q + 6'(intake) - 6'(map_take);
      ln_ready      <= (queue_count_q + 6'(intake) - 6'(hand)) < 6'(QUEUE);
      if (intake) begin
        place_slot_q <= (ln_switch ? 15'd0 : place_slot_q) + 15'd1;
        place_gen_q  <= place_gen_q + 2'(ln_switch);
        started_q    <= 1'b1;
      end
    end
  end

  // DESTINATIONS
  // Generation g uses destination register g[0]. A third generation waits until the
  // register's previous occupant has closed.
  logic [1:0]          dest_valid_q;
  logic [1:0][1:0]     dest_gen_q;
  logic [1:0][SEG_W-1:0] dest_seg_q;
  logic [1:0]          dest_open_req_q;
  logic [1:0]          dest_opened_q;
  logic [1:0]          dest_finished_q;
  logic [5:0]          dest_pending_q [2];
  logic [LCOUNT_W-1:0] dest_lines_q [2];
  logic [GCOUNT_W-1:0] dest_gran_q [2];
  logic                need_dest;
  logic                tb_slot_q;
  logic                tb_take;
  logic [1:0]          close_ok;
  logic                tb_load;
  logic                tb_load_open;
  logic                tb_load_slot;

  assign need_dest = started_q & ~ln_switch & ~dest_valid_q[place_gen_q[0]];
  assign tb_take   = tb_valid & tb_ready;

  always_comb begin
    for (int i = 0; i < 2; i++)
      close_ok[i] = dest_valid_q[i] & dest_opened_q[i] & dest_finished_q[i] & (dest_pending_q[i] == 6'd0)
                    & ~(tb_valid & (tb_slot_q == 1'(i)));
  end

  assign tb_load      = (~tb_valid | tb_ready) & ((|dest_open_req_q) | (|close_ok));
  assign tb_load_open = |dest_open_req_q;
  assign tb_load_slot = tb_load_open ? ~dest_open_req_q[0] : ~close_ok[0];

  // HANDOFF CURSOR
  // The head registers hold the placement of the oldest queued line, and the end
  // registers hold where it ends, which is where the line after it starts.
  logic                head_valid_q;
  logic [1:0]          head_gen_q;
  logic [15:0]         head_granule_q;
  logic [13:0]         head_slot_q;
  logic [1:0]          head_size_m1_q;
  logic [15:0]         end_granule_q;    // wraps only where the next line switches
  logic [13:0]         end_slot_q;       // wraps only where the next line switches
  logic [1:0]          end_gen_q;
  logic [DATA_POS_W-1:0] end_pos_q;
  logic [DATA_POS_W-1:0] data_done;
  logic [MAP_POS_W-1:0]  map_done;
  logic [DATA_POS_W-1:0] fill_pos;
  logic                data_durable;
  logic                map_durable;
  logic                head_dest_ok;
  logic                head_complete;
  logic                last_finished;
  logic                head_load;
  logic [5:0]          next_index;
  logic [1:0]          next_size_m1;
  logic                next_switch;
  logic [2:0]          next_size;
  logic [15:0]         next_granule;
  logic [1:0]          next_gen;
  logic [DATA_POS_W-1:0] next_start;

  assign data_durable  = ~data_behind(data_done, end_pos_q);
  assign map_durable   = ~map_behind(map_done, end_slot_q[MAP_POS_W-1:0]);
  assign head_complete = ~data_behind(fill_pos, end_pos_q);
  assign head_dest_ok  = dest_valid_q[head_gen_q[0]] & (dest_gen_q[head_gen_q[0]] == head_gen_q);
  assign hand          = head_valid_q & data_durable & map_durable & head_dest_ok & (~sw_valid | sw_ready);
  assign last_finished = hand & (head_slot_q == 14'h3FFF);

  assign head_load    = (~head_valid_q | hand) & (queue_count_q > 6'(head_valid_q));
  assign next_index   = head_valid_q ? queue_next(head_q) : head_q;
  assign next_size_m1 = queue_old[next_index][2:1];
  assign next_switch  = queue_switch[next_index];
  assign next_size    = 3'(next_size_m1) + 3'd1;
  assign next_granule = next_switch ? 16'd0 : end_granule_q;
  assign next_gen     = end_gen_q + 2'(next_switch);
  assign next_start   = next_switch ? {end_pos_q[DATA_POS_W-1:2] + (DATA_POS_W-2)'(|end_pos_q[1:0]), 2'b00}
                                    : end_pos_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q     <= 1'b0;
      head_gen_q       <= '0;
      head_granule_q   <= '0;
      head_slot_q      <= '0;
      head_size_m1_q   <= '0;
      end_granule_q    <= '0;
      end_slot_q       <= '0;
      end_gen_q        <= '0;
      end_pos_q        <= '0;
    end else begin
      if (head_load) begin
        head_valid_q     <= 1'b1;
        head_gen_q       <= next_gen;
        head_granule_q   <= next_granule;
        head_slot_q      <= end_slot_q;
        head_size_m1_q   <= next_size_m1;
        end_granule_q    <= next_granule + 16'(next_size);
        end_slot_q       <= end_slot_q + 14'd1;
        end_gen_q        <= next_gen;
        end_pos_q        <= next_start + DATA_POS_W'(next_size);
      end else if (hand) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // SWAP HANDOFF
  always_ff @(posedge clk) begin
    if (hand) begin
      sw_line    <= queue_line[head_q];
      sw_old_loc <= {queue_old[head_q], 1'b0};
      sw_new_loc <= loc_pack(dest_seg_q[head_gen_q[0]], head_granule_q, head_size_m1_q);
      sw_slot    <= head_slot_q;
      sw_vslot   <= queue_vslot[head_q];
      sw_dest    <= head_gen_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      sw_valid <= 1'b0;
    else if (hand)
      sw_valid <= 1'b1;
    else if (sw_ready)
      sw_valid <= 1'b0;
  end

  // DESTINATION STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      dest_valid_q    <= '0;
      dest_gen_q      <= '0;
      dest_seg_q      <= '0;
      dest_open_req_q <= '0;
      dest_opened_q   <= '0;
      dest_finished_q <= '0;
      dest_pending_q  <= '{default: '0};
      dest_lines_q    <= '{default: '0};
      dest_gran_q     <= '{default: '0};
      free_req        <= 1'b0;
      tb_valid        <= 1'b0;
      tb_op           <= 1'b0;
      tb_slot_q       <= 1'b0;
      ev_dest_closed  <= 1'b0;
    end else begin
      free_req       <= need_dest & ~free_gnt;
      ev_dest_closed <= tb_take & tb_op;

      if (free_gnt) begin
        dest_valid_q[place_gen_q[0]]    <= 1'b1;
        dest_gen_q[place_gen_q[0]]      <= place_gen_q;
        dest_seg_q[place_gen_q[0]]      <= free_seg;
        dest_open_req_q[place_gen_q[0]] <= 1'b1;
      end

      if (tb_load) begin
        tb_valid  <= 1'b1;
        tb_op     <= ~tb_load_open;
        tb_slot_q <= tb_load_slot;
        if (tb_load_open)
          dest_open_req_q[tb_load_slot] <= 1'b0;
      end else if (tb_take) begin
        tb_valid <= 1'b0;
      end

      if (tb_take & ~tb_op)
        dest_opened_q[tb_slot_q] <= 1'b1;

      // A destination is finished when the line of its last slot is handed on. Its last
      // data beat closes with that line's last granule, so nothing more is written to it.
      if (last_finished)
        dest_finished_q[head_gen_q[0]] <= 1'b1;

      if (tb_take & tb_op) begin
        dest_valid_q[tb_slot_q]    <= 1'b0;
        dest_opened_q[tb_slot_q]   <= 1'b0;
        dest_finished_q[tb_slot_q] <= 1'b0;
        dest_lines_q[tb_slot_q]    <= '0;
        dest_gran_q[tb_slot_q]     <= '0;
      end

      for (int i = 0; i < 2; i++) begin
        dest_pending_q[i] <= dest_pending_q[i] + 6'(hand & (head_gen_q[0] == 1'(i)))
                             - 6'(res_valid & (res_dest == 1'(i)));
        if (res_valid & res_pass & (res_dest == 1'(i))) begin
          dest_lines_q[i] <= dest_lines_q[i] + 15'd1;
          dest_gran_q[i]  <= dest_gran_q[i] + 17'(res_size_m1) + 17'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tb_load) begin
      tb_seg   <= dest_seg_q[tb_load_slot];
      tb_gran  <= tb_load_open ? '0 : dest_gran_q[tb_load_slot];
      tb_lines <= tb_load_open ? '0 : dest_lines_q[tb_load_slot];
    end
  end

  // FRONT END
  logic                front_valid;
  logic                front_ready;
  logic                front_can_wait;
  logic [BEAT_W-1:0]   front_data;
  logic [3:0]          front_gstrb;
  logic                front_closing;
  logic                front_gen;
  logic                flush_due;
  logic                flush_free;

  sc_packer_front #(.POS_W(DATA_POS_W)) u_front (
    .clk            (clk),
    .rst            (rst),
    .cfg_flush_wait (cfg_flush_wait),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_mask      (beat_mask),
    .place_valid    (intake),
    .place_size_m1  (ln_old_loc[2:1]),
    .place_last     (place_slot_q[13:0] == 14'h3FFF),
    .flush_want     (head_valid_q & head_complete & ~data_durable),
    .flush_free     (flush_free),
    .flush_due      (flush_due),
    .out_valid      (front_valid),
    .out_ready      (front_ready),
    .out_can_wait   (front_can_wait),
    .out_data       (front_data),
    .out_gstrb      (front_gstrb),
    .out_closing    (front_closing),
    .out_gen        (front_gen),
    .fill_pos       (fill_pos)
  );

  // MAP
  logic                map_ready;
  logic [BEAT_W-1:0]   map_data;
  logic [STRB_W-1:0]   map_strb;
  logic [10:0]         map_beat_index;
  logic [1:0]          map_gen;
  logic [MAP_POS_W-1:0] map_cover;
  logic                map_load;

  sc_packer_map #(.POS_W(MAP_POS_W)) u_map (
    .clk          (clk),
    .rst          (rst),
    .line_avail   (map_left_q != 6'd0),
    .line_take    (map_take),
    .line_addr    (queue_line[map_index_q]),
    .line_size_m1 (queue_old[map_index_q][2:1]),
    .line_switch  (queue_switch[map_index_q]),
    .flush_want   (flush_due & head_valid_q & head_complete & ~map_durable),
    .load         (map_load),
    .beat_ready   (map_ready),
    .beat_data    (map_data),
    .beat_strb    (map_strb),
    .beat_index   (map_beat_index),
    .beat_gen     (map_gen),
    .beat_cover   (map_cover)
  );

  // WRITE SIDE
  logic                writer_busy;

  sc_packer_writer #(.DATA_POS_W(DATA_POS_W), .MAP_POS_W(MAP_POS_W)) u_writer (
    .clk           (clk),
    .rst           (rst),
    .cfg_data_base (cfg_data_base),
    .cfg_rmap_base (cfg_rmap_base),
    .beat_valid    (front_valid),
    .beat_data     (front_data),
    .beat_gstrb    (front_gstrb),
    .beat_closing  (front_closing),
    .beat_gen      (front_gen),
    .beat_can_wait (front_can_wait),
    .beat_ready    (front_ready),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .map_strb      (map_strb),
    .map_index     (map_beat_index),
    .map_gen       (map_gen),
    .map_cover     (map_cover),
    .map_load      (map_load),
    .dest_valid    (dest_valid_q),
    .dest_gen      (dest_gen_q),
    .dest_seg      (dest_seg_q),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_done       (wr_done),
    .credit        (credit),
    .data_done     (data_done),
    .map_done      (map_done),
    .flush_free    (flush_free),
    .busy          (writer_busy)
  );

  // ACTIVITY
  // The unit's clock runs while it holds work and for one cycle after any input event,
  // so a pulse output is always cleared. Complete beats, map beats and a line waiting
  // for the swap tracker all belong to lines still queued or with a swap pending.
  logic has_work;

  assign has_work = (queue_count_q != 6'd0) | writer_busy
                    | (dest_pending_q[0] != 6'd0) | (dest_pending_q[1] != 6'd0)
                    | (|(dest_valid_q & dest_finished_q)) | (|dest_open_req_q) | tb_valid
                    | free_req | need_dest | ev_dest_closed;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= has_work | (beat_valid & (|beat_mask)) | ln_valid | res_valid;
  end

  // CHECKS
  // Checks wait for the first reset. reset_seen may start at 1, so it is read through
  // $past, which gives the type's default at the first tick; from the second tick on,
  // the power-up reset holds rst high until reset_seen is set.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  a_grant_requested: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !free_gnt || (free_req && !dest_valid_q[place_gen_q[0]]));

  a_pending_overflow: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !hand || (dest_pending_q[head_gen_q[0]] != 6'h3F));

  a_result_pending: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !res_valid || (dest_pending_q[res_dest] != 6'd0));

  a_granules_fit: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !hand || (17'(head_granule_q) + 17'(head_size_m1_q) < 17'(SEG_GRANULES)));

  // A full destination may close before the switch line comes, and no grant may then be
  // on its way to that register.
  a_switch_dest_known: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !(intake && ln_switch)
    || (dest_valid_q[place_gen_q[0]] ? dest_gen_q[place_gen_q[0]] == place_gen_q : !free_req));

  // QUEUE POINTERS
  // The line queue's depth is not a power of two, and an entry past its end reads as
  // unknown, so every pointer into it must wrap at the last entry.
  a_tail_in_queue: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> int'(tail_q) < QUEUE)
    else $error("line queue pointer tail at %0d, past entry %0d", $sampled(tail_q), QUEUE - 1);

  a_head_in_queue: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> int'(head_q) < QUEUE)
    else $error("line queue pointer head at %0d, past entry %0d", $sampled(head_q), QUEUE - 1);

  a_next_in_queue: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> int'(next_index) < QUEUE)
    else $error("line queue pointer next_index at %0d, past entry %0d", $sampled(next_index), QUEUE - 1);

  a_map_in_queue: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> int'(map_index_q) < QUEUE)
    else $error("line queue pointer map_index at %0d, past entry %0d", $sampled(map_index_q), QUEUE - 1);

endmodule
