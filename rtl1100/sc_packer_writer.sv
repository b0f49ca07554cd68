// Packer write side: copy buffer, write port register and write completion tracking.
module sc_packer_writer import sc_pkg::*; #(
  parameter int DATA_POS_W = 10,
  parameter int MAP_POS_W  = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [ADDR_W-1:0]   cfg_data_base,
  input  logic [ADDR_W-1:0]   cfg_rmap_base,

  // DATA BEATS
  input  logic                beat_valid,
  input  logic [BEAT_W-1:0]   beat_data,
  input  logic [3:0]          beat_gstrb,
  input  logic                beat_closing,
  input  logic                beat_gen,
  input  logic                beat_can_wait,
  output logic                beat_ready,

  // MAP BEATS
  input  logic                map_ready,
  input  logic [BEAT_W-1:0]   map_data,
  input  logic [STRB_W-1:0]   map_strb,
  input  logic [10:0]         map_index,
  input  logic [1:0]          map_gen,
  input  logic [MAP_POS_W-1:0] map_cover,
  output logic                map_load,

  // DESTINATIONS
  input  logic [1:0]          dest_valid,
  input  logic [1:0][1:0]     dest_gen,
  input  logic [1:0][SEG_W-1:0] dest_seg,

  // WRITE PORT
  output logic                wr_valid,
  input  logic                wr_ready,
  output logic [ADDR_W-1:0]   wr_addr,
  output logic [BEAT_W-1:0]   wr_data,
  output logic [STRB_W-1:0]   wr_strb,
  input  logic                wr_done,
  output logic [2:0]          credit,

  // PROGRESS
  output logic [DATA_POS_W-1:0] data_done,    // stream granule position covered by finished writes
  output logic [MAP_POS_W-1:0] map_done,      // stream map position covered by finished writes
  output logic                flush_free,
  output logic                busy
);

  localparam int BUF_DEPTH = 64;
  localparam int OUT_DEPTH = 8;               // writes taken and not yet finished
  localparam int MAP_WAIT  = 32;              // cycles a map beat yields to data beats

  function automatic logic [2:0] granule_count(input logic [3:0] gstrb);
    return 3'(gstrb[0]) + 3'(gstrb[1]) + 3'(gstrb[2]) + 3'(gstrb[3]);
  endfunction

  // COPY BUFFER
  logic [6:0]          buf_count_q;
  logic [5:0]          buf_wr_ptr_q;
  logic [5:0]          buf_rd_ptr_q;
  logic                head_ready_q;          // the macros' read data holds the head beat
  logic [3:0]          head_gstrb_q;
  logic                head_closing_q;
  logic                head_gen_q;
  logic [3:0]          meta_gstrb [BUF_DEPTH];
  logic                meta_closing [BUF_DEPTH];
  logic                meta_gen [BUF_DEPTH];
  logic                sram_ce;
  logic                sram_we;
  logic [5:0]          sram_addr;
  logic [BEAT_W-1:0]   sram_rdata;

  sc_sram_64x256 u_copy_lo (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (beat_data[255:0]),
    .rdata (sram_rdata[255:0])
  );

  sc_sram_64x256 u_copy_hi (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (beat_data[511:256]),
    .rdata (sram_rdata[511:256])
  );

  // WRITE PORT REGISTER
  logic                out_map_q;
  logic                out_flush_q;
  logic [DATA_POS_W-1:0] out_cover_q;
  logic [2:0]          out_credit_q;
  logic [1:0]          wr_gen_q;
  logic [13:0]         wr_beat_q;
  logic [DATA_POS_W-3:0] wr_seq_q;
  logic [5:0]          map_wait_q;
  logic                flush_queued_q;
  logic [3:0]          out_count_q;
  logic [2:0]          fifo_wr_q;
  logic [2:0]          fifo_rd_q;
  logic                fifo_map [OUT_DEPTH];
  logic [DATA_POS_W-1:0] fifo_cover [OUT_DEPTH];
  logic [DATA_POS_W-1:0] data_done_q;
  logic [MAP_POS_W-1:0] map_done_q;

  // DATA CANDIDATE
  // The buffer head goes first whenever the buffer holds beats, so writes stay in order.
  logic                from_buffer;
  logic                cand_present;
  logic [3:0]          cand_gstrb;
  logic                cand_closing;
  logic                cand_gen;
  logic                cand_new_gen;
  logic [1:0]          cand_gen_full;
  logic                data_ok;
  logic                map_ok;

  assign from_buffer   = buf_count_q != 7'd0;
  assign cand_present  = from_buffer ? head_ready_q : beat_valid;
  assign cand_gstrb    = from_buffer ? head_gstrb_q : beat_gstrb;
  assign cand_closing  = from_buffer ? head_closing_q : beat_closing;
  assign cand_gen      = from_buffer ? head_gen_q : beat_gen;
  assign cand_new_gen  = cand_gen != wr_gen_q[0];
  assign cand_gen_full = cand_new_gen ? wr_gen_q + 2'd1 : wr_gen_q;

  assign data_ok = cand_present & dest_valid[cand_gen] & (dest_gen[cand_gen] == cand_gen_full);
  assign map_ok  = map_ready & dest_valid[map_gen[0]] & (dest_gen[map_gen[0]] == map_gen);

  // ARBITRATION
  // A new beat that cannot go straight to the port waits in the front end when it may,
  // and a map beat takes the port in that cycle. Otherwise data beats win, so that a map
  // beat does not push the stream into the copy buffer, whose single port then halves
  // its rate; a map beat that has waited MAP_WAIT cycles wins once.
  logic [3:0]          out_pending;
  logic                can_load;
  logic                grant_data;
  logic                grant_map;
  logic                take;
  logic                direct;
  logic                buf_write;
  logic                buf_pop;
  logic                buf_read;
  logic                beat_taken;           // the front end's beat leaves it this cycle

  assign out_pending = out_count_q + 4'(wr_valid);
  assign can_load    = (~wr_valid | wr_ready) & (out_pending < 4'(OUT_DEPTH));
  assign grant_data  = can_load & data_ok
                       & ~(map_ok & ((map_wait_q == 6'(MAP_WAIT)) | (~from_buffer & beat_can_wait)));
  assign grant_map   = can_load & map_ok & ~grant_data;
  assign take        = wr_valid & wr_ready;
  assign map_load    = grant_map;

  // A new beat goes straight to the port when it wins and nothing is buffered. Otherwise
  // it waits in the front end when it may, or takes the macros' single port this cycle,
  // and the head read waits.
  assign direct     = beat_valid & ~from_buffer & grant_data;
  assign beat_ready = direct | ~beat_can_wait;
  assign beat_taken = beat_valid & beat_ready;
  assign buf_write  = beat_taken & ~direct;
  assign buf_pop   = from_buffer & grant_data;
  assign buf_read  = ~buf_write & (buf_pop ? (buf_count_q > 7'd1) : (~head_ready_q & from_buffer));

  assign sram_ce   = buf_write | buf_read;
  assign sram_we   = buf_write;
  assign sram_addr = buf_write ? buf_wr_ptr_q : (buf_pop ? buf_rd_ptr_q + 6'd1 : buf_rd_ptr_q);

  // The head's fields are read with its data, so the port load starts from registers.
  always_ff @(posedge clk) begin
    if (buf_write) begin
      meta_gstrb[buf_wr_ptr_q]   <= beat_gstrb;
      meta_closing[buf_wr_ptr_q] <= beat_closing;
      meta_gen[buf_wr_ptr_q]     <= beat_gen;
    end
    if (buf_read) begin
      head_gstrb_q   <= meta_gstrb[sram_addr];
      head_closing_q <= meta_closing[sram_addr];
      head_gen_q     <= meta_gen[sram_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_count_q  <= '0;
      buf_wr_ptr_q <= '0;
      buf_rd_ptr_q <= '0;
      head_ready_q <= 1'b0;
    end else begin
      buf_count_q  <= buf_count_q + 7'(buf_write) - 7'(buf_pop);
      buf_wr_ptr_q <= buf_wr_ptr_q + 6'(buf_write);
      buf_rd_ptr_q <= buf_rd_ptr_q + 6'(buf_pop);
      if (buf_read)
        head_ready_q <= 1'b1;
      else if (buf_pop)
        head_ready_q <= 1'b0;
    end
  end

  // WRITE PORT LOAD
  logic                cand_full;
  logic                cand_advance;
  logic [13:0]         cand_beat;
  logic [ADDR_W-1:0]   data_addr;
  logic [ADDR_W-1:0]   map_addr;
  logic [STRB_W-1:0]   data_strb;

  assign cand_full    = cand_gstrb == 4'hF;
  assign cand_advance = cand_full | cand_closing;
  assign cand_beat    = cand_new_gen ? 14'd0 : wr_beat_q;
  assign data_addr    = cfg_data_base + ADDR_W'({dest_seg[cand_gen], cand_beat});
  assign map_addr     = cfg_rmap_base + ADDR_W'({dest_seg[map_gen[0]], map_index});

  always_comb begin
    for (int g = 0; g < 4; g++)
      data_strb[16*g +: 16] = {16{cand_gstrb[g]}};
  end

  always_ff @(posedge clk) begin
    if (grant_data) begin
      wr_addr      <= data_addr;
      wr_data      <= from_buffer ? sram_rdata : beat_data;
      wr_strb      <= data_strb;
      out_cover_q  <= cand_advance ? {wr_seq_q + (DATA_POS_W-2)'(1), 2'b00} : {wr_seq_q, 2'(granule_count(cand_gstrb))};
      out_credit_q <= cand_full ? 3'd4 : (cand_closing ? granule_count(cand_gstrb) : 3'd0);
      out_map_q    <= 1'b0;
      out_flush_q  <= ~cand_advance;
    end else if (grant_map) begin
      wr_addr      <= map_addr;
      wr_data      <= map_data;
      wr_strb      <= map_strb;
      out_cover_q  <= DATA_POS_W'(map_cover);
      out_credit_q <= 3'd0;
      out_map_q    <= 1'b1;
      out_flush_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid       <= 1'b0;
      wr_gen_q       <= '0;
      wr_beat_q      <= '0;
      wr_seq_q       <= '0;
      map_wait_q     <= '0;
      credit         <= '0;
      flush_queued_q <= 1'b0;
    end else begin
      if (grant_data | grant_map)
        wr_valid <= 1'b1;
      else if (take)
        wr_valid <= 1'b0;

      if (grant_data) begin
        wr_gen_q  <= cand_gen_full;
        wr_beat_q <= cand_beat + 14'(cand_advance);
        wr_seq_q  <= wr_seq_q + (DATA_POS_W-2)'(cand_advance);
      end

      if (~map_ok | grant_map)
        map_wait_q <= '0;
      else if (map_wait_q != 6'(MAP_WAIT))
        map_wait_q <= map_wait_q + 6'd1;

      credit <= take ? out_credit_q : 3'd0;

      if (beat_taken & ~beat_closing & (beat_gstrb != 4'hF))
        flush_queued_q <= 1'b1;
      else if (take & out_flush_q)
        flush_queued_q <= 1'b0;
    end
  end

  // WRITES IN FLIGHT
  // The controller finishes writes in order, so each wr_done retires the oldest entry.
  always_ff @(posedge clk) begin
    if (take) begin
      fifo_map[fifo_wr_q]   <= out_map_q;
      fifo_cover[fifo_wr_q] <= out_cover_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count_q <= '0;
      fifo_wr_q   <= '0;
      fifo_rd_q   <= '0;
      data_done_q <= '0;
      map_done_q  <= '0;
    end else begin
      out_count_q <= out_count_q + 4'(take) - 4'(wr_done);
      fifo_wr_q   <= fifo_wr_q + 3'(take);
      fifo_rd_q   <= fifo_rd_q + 3'(wr_done);
      if (wr_done) begin
        if (fifo_map[fifo_rd_q])
          map_done_q <= fifo_cover[fifo_rd_q][MAP_POS_W-1:0];
        else
          data_done_q <= fifo_cover[fifo_rd_q];
      end
    end
  end

  assign data_done  = data_done_q;
  assign map_done   = map_done_q;
  assign flush_free = ~flush_queued_q;
  assign busy       = from_buffer | wr_valid | (out_count_q != 4'd0) | (credit != 3'd0);

  // CHECKS
  // Checks wait for the first reset. reset_seen may start at 1, so it is read through
  // $past, which gives the type's default at the first tick; from the second tick on,
  // the power-up reset holds rst high until reset_seen is set.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // The extractor reserves every granule before it is read, and its 240 granules of
  // credit leave the buffer room for the open beat and one partial write.
  a_buffer_overflow: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !buf_write || (buf_count_q < 7'(BUF_DEPTH)));

  a_done_expected: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) |-> !wr_done || (out_count_q != 4'd0));

endmodule
