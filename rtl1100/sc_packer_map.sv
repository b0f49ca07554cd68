// Packer reverse-map side: places each line's entry into the map beat and writes it.
module sc_packer_map import sc_pkg::*; #(
  parameter int POS_W = 8
) (
  input  logic               clk,
  input  logic               rst,

  // LINES FROM THE QUEUE
  input  logic               line_avail,
  output logic               line_take,
  input  logic [LINE_W-1:0]  line_addr,
  input  logic [1:0]         line_size_m1,
  input  logic               line_switch,

  // MAP BEAT
  input  logic               flush_want,
  input  logic               load,
  output logic               beat_ready,
  output logic [BEAT_W-1:0]  beat_data,
  output logic [STRB_W-1:0]  beat_strb,
  output logic [10:0]        beat_index,
  output logic [1:0]         beat_gen,
  output logic [POS_W-1:0]   beat_cover     // stream map position covered by this write
);

  // CURSOR
  logic [15:0]         granule_q;        // next granule offset, wraps only before a switch
  logic [13:0]         slot_q;           // next slot, wraps where a new destination starts
  logic [1:0]          gen_q;

  // BEAT UNDER CONSTRUCTION
  logic [51:0]         lane_q [8];
  logic [7:0]          new_q;
  logic [10:0]         index_beat_q;
  logic [1:0]          gen_beat_q;
  logic                ready_q;
  logic [POS_W-1:0]    cover_q;

  // PLACEMENT
  // A destination closes only with its map full, so a new one starts on a fresh beat.
  logic                step;
  logic [15:0]         place_granule;
  logic [1:0]          place_gen;

  assign step          = line_avail & ~ready_q;
  assign place_granule = line_switch ? 16'd0 : granule_q;
  assign place_gen     = gen_q + 2'(line_switch);

  // FLUSH
  logic                flush_go;

  assign flush_go = flush_want & ~line_avail & ~ready_q & (|new_q);

  always_ff @(posedge clk) begin
    if (step)
      lane_q[slot_q[2:0]] <= 52'(rmap_pack(line_addr, place_granule, line_size_m1, 1'b1, 1'b1, 1'b0));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granule_q    <= '0;
      slot_q       <= '0;
      gen_q        <= '0;
      new_q        <= '0;
      index_beat_q <= '0;
      gen_beat_q   <= '0;
      ready_q      <= 1'b0;
      cover_q      <= '0;
    end else begin
      if (load) begin
        new_q   <= '0;
        ready_q <= 1'b0;
      end

      if (step) begin
        new_q[slot_q[2:0]] <= 1'b1;
        index_beat_q       <= slot_q[13:3];
        gen_beat_q         <= place_gen;
        granule_q          <= place_granule + 16'(line_size_m1) + 16'd1;
        slot_q             <= slot_q + 14'd1;
        gen_q              <= place_gen;
        if (slot_q[2:0] == 3'd7) begin
          ready_q <= 1'b1;
          cover_q <= slot_q[POS_W-1:0] + POS_W'(1);
        end
      end

      if (flush_go) begin
        ready_q <= 1'b1;
        cover_q <= slot_q[POS_W-1:0];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      beat_data[64*l +: 64] = {12'd0, lane_q[l]};
      beat_strb[8*l +: 8]   = {8{new_q[l]}};
    end
  end

  assign line_take  = step;
  assign beat_ready = ready_q;
  assign beat_index = index_beat_q;
  assign beat_gen   = gen_beat_q;
  assign beat_cover = cover_q;

  // CHECKS
  // Checks wait for the first reset. reset_seen may start at 1, so it is read through
  // $past, which gives the type's default at the first tick; from the second tick on,
  // the power-up reset holds rst high until reset_seen is set.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  a_load_ready: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !load || ready_q);

  a_switch_aligned: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !(step && line_switch) || (slot_q == 14'd0 && new_q == 8'd0));

endmodule
