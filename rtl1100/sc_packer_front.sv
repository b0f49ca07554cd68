// Packer front end: compacts one stream's granules into a three-beat window and emits beats.
module sc_packer_front import sc_pkg::*; #(
  parameter int POS_W = 10
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [15:0]        cfg_flush_wait,

  // BEATS
  input  logic               beat_valid,
  input  logic [BEAT_W-1:0]  beat_data,
  input  logic [3:0]         beat_mask,

  // LINES AS PLACED
  input  logic               place_valid,
  input  logic [1:0]         place_size_m1,
  input  logic               place_last,     // the last line of its generation

  // FLUSH
  input  logic               flush_want,     // head line complete, its data not yet written
  input  logic               flush_free,     // no partial write of an open beat queued
  output logic               flush_due,

  // BEATS OUT
  output logic               out_valid,
  input  logic               out_ready,
  output logic               out_can_wait,   // a complete beat may stay for a cycle
  output logic [BEAT_W-1:0]  out_data,
  output logic [3:0]         out_gstrb,
  output logic               out_closing,
  output logic               out_gen,
  output logic [POS_W-1:0]   fill_pos        // stream granule position of the next granule
);

  // INDEX OF THE J-TH SET BIT OF A MASK
  function automatic logic [1:0] set_bit_index(input logic [3:0] mask, input logic [1:0] j);
    logic [1:0] found;
    logic [2:0] seen;
    found = 2'd0;
    seen = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) begin
        if (seen == {1'b0, j})
          found = 2'(i);
        seen = seen + 3'd1;
      end
    end
    return found;
  endfunction

  function automatic logic [3:0] prefix_mask(input logic [1:0] count);
    return 4'((5'd1 << count) - 5'd1);
  endfunction

  function automatic logic [1:0] next_half(input logic [1:0] half, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(half) + 3'(step);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // STATE
  // The window holds three beats in rotation. A generation change can complete two
  // beats in one cycle and leave granules for a third, and a beat is emitted only in
  // the cycle after it completes.
  logic [127:0]  window [12];
  logic [POS_W-1:0] fill_q;
  logic [1:0]    current_half_q;   // window beat holding the granule at fill_q
  logic          gen_q;
  logic [7:0]    current_q;        // granules placed in this generation, not yet arrived
  logic [7:0]    next_q;           // granules placed in the next generation
  logic          last_q;           // this generation's last line is placed
  logic [1:0]    ready_q;          // complete beats waiting for emission
  logic [1:0]    emit_half_q;
  logic [3:0]    half_gstrb_q [3];
  logic          half_closing_q [3];
  logic          half_gen_q [3];
  logic          dirty_q;
  logic [15:0]   idle_q;

  // ARRIVAL
  logic          take;
  logic [2:0]    count;
  logic          has_switch;
  logic [2:0]    first_part;       // granules before the generation change
  logic [POS_W-1:0] first_end;
  logic [POS_W-1:0] second_start;
  logic [2:0]    second_part;
  logic [POS_W-1:0] fill_next;
  logic [1:0]    beats_done;
  logic [2:0]    add_current;
  logic [2:0]    add_next;

  assign take  = beat_valid & (|beat_mask);
  assign count = 3'(beat_mask[0]) + 3'(beat_mask[1]) + 3'(beat_mask[2]) + 3'(beat_mask[3]);

  // Once the generation's last line is placed, the beat holding its last granule is the
  // switch point, so the partly filled last beat closes without waiting for the next line.
  assign has_switch = take & last_q & (current_q <= 8'(count));

  assign first_part   = has_switch ? current_q[2:0] : count;
  assign first_end    = fill_q + POS_W'(first_part);
  assign second_start = has_switch ? {first_end[POS_W-1:2] + (POS_W-2)'(|first_end[1:0]), 2'b00} : first_end;
  assign second_part  = count - first_part;
  assign fill_next    = take ? second_start + POS_W'(second_part) : fill_q;
  assign beats_done   = 2'(fill_next[POS_W-1:2] - fill_q[POS_W-1:2]);

  assign add_current = (place_valid & ~last_q) ? 3'(place_size_m1) + 3'd1 : 3'd0;
  assign add_next    = (place_valid & last_q) ? 3'(place_size_m1) + 3'd1 : 3'd0;

  // COMPLETED BEATS
  // The lower completed beat is the one holding fill_q, the upper one follows it.
  logic [1:0]  first_rel;
  logic [1:0]  second_rel;
  logic        partial_close;
  logic [3:0]  done_gstrb [2];
  logic        done_closing [2];
  logic        done_gen [2];

  assign first_rel     = 2'(first_end[POS_W-1:2] - fill_q[POS_W-1:2]);
  assign second_rel    = 2'(second_start[POS_W-1:2] - fill_q[POS_W-1:2]);
  assign partial_close = has_switch & (|first_end[1:0]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      done_closing[b] = partial_close & (first_rel == 2'(b));
      done_gstrb[b]   = done_closing[b] ? prefix_mask(first_end[1:0]) : 4'hF;
      done_gen[b]     = (has_switch & (second_rel <= 2'(b))) ? ~gen_q : gen_q;
    end
  end

  // WINDOW WRITES
  // Positions count from the start of the current beat; the second part starts on the
  // beat after the old generation's last granule.
  logic        slot_write [12];
  logic [1:0]  slot_select [12];
  logic [3:0]  second_base;

  assign second_base = {second_rel, 2'b00};

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      for (int l = 0; l < 4; l++) begin
        logic [1:0] relative;
        logic [3:0] position;
        logic [3:0] first_offset;
        logic [3:0] second_offset;
        logic       in_first;
        logic       in_second;
        logic [1:0] granule;
        relative      = (2'(h) >= current_half_q) ? 2'(h) - current_half_q : 2'(h) + 2'd3 - current_half_q;
        position      = {relative, 2'(l)};
        first_offset  = position - {2'b00, fill_q[1:0]};
        second_offset = position - second_base;
        in_first      = take & (position >= {2'b00, fill_q[1:0]}) & (first_offset < 4'(first_part));
        in_second     = has_switch & (position >= second_base) & (second_offset < 4'(second_part));
        granule       = in_first ? first_offset[1:0] : 2'(first_part + 3'(second_offset));
        slot_write[4*h + l]  = in_first | in_second;
        slot_select[4*h + l] = set_bit_index(beat_mask, granule);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      if (slot_write[k])
        window[k] <= beat_data[128*slot_select[k] +: 128];
    end
  end

  // FLUSH
  // The flush decision starts from registers, since it steers the write port. A flush
  // copies the current beat as it stood before this cycle's granules.
  logic flush_go;
  logic flush_due_q;
  logic flush_want_q;
  logic emit;
  logic emit_taken;

  assign flush_due = flush_due_q;
  assign emit      = ready_q != 2'd0;
  assign flush_go  = flush_want_q & flush_due_q & dirty_q & ~emit & flush_free;

  // EMISSION
  // With nothing complete the emitted beat is the current one, as a flush.
  logic [3:0] emit_gstrb;
  logic       emit_closing;
  logic       emit_gen;

  always_comb begin
    case (emit_half_q)
      2'd0: begin
        out_data     = {window[3], window[2], window[1], window[0]};
        emit_gstrb   = half_gstrb_q[0];
        emit_closing = half_closing_q[0];
        emit_gen     = half_gen_q[0];
      end
      2'd1: begin
        out_data     = {window[7], window[6], window[5], window[4]};
        emit_gstrb   = half_gstrb_q[1];
        emit_closing = half_closing_q[1];
        emit_gen     = half_gen_q[1];
      end
      default: begin
        out_data     = {window[11], window[10], window[9], window[8]};
        emit_gstrb   = half_gstrb_q[2];
        emit_closing = half_closing_q[2];
        emit_gen     = half_gen_q[2];
      end
    endcase
  end

  // One complete beat may wait while no generation change is pending: this cycle's
  // granules then reach at most the beat after the current one, never the waiting beat.
  assign out_valid    = emit | flush_go;
  assign out_can_wait = (ready_q == 2'd1) & ~last_q;
  assign emit_taken   = emit & out_ready;
  assign out_gstrb   = emit ? emit_gstrb : prefix_mask(fill_q[1:0]);
  assign out_closing = emit & emit_closing;
  assign out_gen     = emit ? emit_gen : gen_q;

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q         <= '0;
      current_half_q <= '0;
      gen_q          <= 1'b0;
      current_q      <= '0;
      next_q         <= '0;
      last_q         <= 1'b0;
      ready_q        <= '0;
      emit_half_q    <= '0;
      dirty_q        <= 1'b0;
      idle_q         <= '0;
      flush_due_q    <= 1'b0;
      flush_want_q   <= 1'b0;
      half_gstrb_q   <= '{default: '0};
      half_closing_q <= '{default: 1'b0};
      half_gen_q     <= '{default: 1'b0};
    end else begin
      fill_q         <= fill_next;
      current_half_q <= next_half(current_half_q, beats_done);
      ready_q        <= ready_q - 2'(emit_taken) + beats_done;
      emit_half_q    <= next_half(emit_half_q, 2'(emit_taken));

      if (has_switch) begin
        gen_q     <= ~gen_q;
        current_q <= next_q + 8'(add_next) - 8'(second_part);
        next_q    <= '0;
        last_q    <= 1'b0;
      end else begin
        current_q <= current_q + 8'(add_current) - (take ? 8'(count) : 8'd0);
        next_q    <= next_q + 8'(add_next);
        last_q    <= last_q | (place_valid & place_last);
      end

      for (int b = 0; b < 2; b++) begin
        if (beats_done > 2'(b)) begin
          half_gstrb_q[next_half(current_half_q, 2'(b))]   <= done_gstrb[b];
          half_closing_q[next_half(current_half_q, 2'(b))] <= done_closing[b];
          half_gen_q[next_half(current_half_q, 2'(b))]     <= done_gen[b];
        end
      end

      if (take)
        dirty_q <= |fill_next[1:0];
      else if (flush_go)
        dirty_q <= 1'b0;

      flush_due_q  <= ~take & (idle_q >= cfg_flush_wait);
      flush_want_q <= flush_want;

      if (take)
        idle_q <= '0;
      else if (idle_q != '1)
        idle_q <= idle_q + 16'd1;
    end
  end

  assign fill_pos = fill_q;

  // CHECKS
  // Checks wait for the first reset. reset_seen may start at 1, so it is read through
  // $past, which gives the type's default at the first tick; from the second tick on,
  // the power-up reset holds rst high until reset_seen is set.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // This cycle's granules must not reach a complete beat that stays in the window. Only a
  // second generation change within one backlog can ask for that, and a destination
  // holds far more granules than the window.
  logic [POS_W-1:0] write_span;
  logic [1:0]       beats_free;

  assign write_span = fill_next - {fill_q[POS_W-1:2], 2'b00};
  assign beats_free = 2'd3 - ready_q + 2'(emit_taken);

  a_window_overrun: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !take || (write_span <= POS_W'({beats_free, 2'b00})));

  a_emit_order: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> emit_half_q == next_half(current_half_q, 2'd3 - ready_q));

  a_window_backlog: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> (ready_q - 2'(emit_taken) + beats_done) <= 2'd2);

  a_wait_allowed: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !out_valid || out_ready || out_can_wait);

  a_granules_placed: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !(take && !has_switch) || (8'(count) <= current_q));

  a_one_switch: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !(place_valid && place_last && last_q));

endmodule
