// Shared widths, field layouts and the ranker's score for the Tunja-SC cleaner.
package sc_pkg;

  // SIZES
  localparam int SEG_W      = 13;  // 8,192 segments
  localparam int GRAN_W     = 16;  // granule offset inside a segment
  localparam int SLOT_W     = 14;  // 16,384 lines per segment
  localparam int LINE_W     = 31;  // line address
  localparam int LOC_W      = 32;  // line location
  localparam int ADDR_W     = 32;  // DRAM beat address
  localparam int BEAT_W     = 512;
  localparam int STRB_W     = 64;
  localparam int ENTRY_W    = 39;  // utilization entry
  localparam int GCOUNT_W   = 17;  // live granules
  localparam int LCOUNT_W   = 15;  // live lines
  localparam int EPOCH_W    = 5;
  localparam int VSLOTS     = 8;   // victims in flight
  localparam int VSLOT_W    = 3;
  localparam int BUCKETS    = 16;
  localparam int HIST_W     = 14;
  localparam int SEG_GRANULES  = 65536;
  localparam int SEG_LINES     = 16384;
  localparam int SEG_BEATS     = 16384;
  localparam int RMAP_BEATS    = 2048;
  localparam int EPOCH_CLAMP   = 24;
  localparam int QUIET_CYCLES  = 2048;
  localparam int MAX_READS     = 64;

  // SEGMENT STATES
  localparam logic [1:0] ST_FREE   = 2'd0;
  localparam logic [1:0] ST_OPEN   = 2'd1;
  localparam logic [1:0] ST_CLOSED = 2'd2;
  localparam logic [1:0] ST_VICTIM = 2'd3;

  // TABLE OPERATIONS
  localparam logic [2:0] OP_INIT   = 3'd1;
  localparam logic [2:0] OP_OPEN   = 3'd2;
  localparam logic [2:0] OP_CLOSE  = 3'd3;
  localparam logic [2:0] OP_READ   = 3'd4;
  localparam logic [2:0] OP_WRITE  = 3'd5;
  localparam logic [2:0] OP_EPOCH  = 3'd6;
  localparam logic [2:0] OP_ADD    = 3'd7;

  // RANKER OPERATIONS
  localparam logic RANK_SCAN     = 1'b0;  // read, score and clamp the epoch
  localparam logic RANK_NOMINATE = 1'b1;  // take a CLOSED entry of the given bucket as a victim

  // UTILIZATION ENTRY
  function automatic logic [GCOUNT_W-1:0] ent_granules(input logic [ENTRY_W-1:0] e);
    return e[16:0];
  endfunction

  function automatic logic [LCOUNT_W-1:0] ent_lines(input logic [ENTRY_W-1:0] e);
    return e[31:17];
  endfunction

  function automatic logic [EPOCH_W-1:0] ent_epoch(input logic [ENTRY_W-1:0] e);
    return e[36:32];
  endfunction

  function automatic logic [1:0] ent_state(input logic [ENTRY_W-1:0] e);
    return e[38:37];
  endfunction

  function automatic logic [ENTRY_W-1:0] ent_pack(input logic [1:0] state, input logic [EPOCH_W-1:0] epoch,
                                                  input logic [LCOUNT_W-1:0] lines, input logic [GCOUNT_W-1:0] granules);
    return {state, epoch, lines, granules};
  endfunction

  // LINE LOCATION
  function automatic logic [SEG_W-1:0] loc_segment(input logic [LOC_W-1:0] l);
    return l[31:19];
  endfunction

  function automatic logic [GRAN_W-1:0] loc_granule(input logic [LOC_W-1:0] l);
    return l[18:3];
  endfunction

  function automatic logic [1:0] loc_size_m1(input logic [LOC_W-1:0] l);
    return l[2:1];
  endfunction

  function automatic logic [LOC_W-1:0] loc_pack(input logic [SEG_W-1:0] segment, input logic [GRAN_W-1:0] granule,
                                                input logic [1:0] size_m1);
    return {segment, granule, size_m1, 1'b0};
  endfunction

  // REVERSE-MAP ENTRY
  localparam int RM_LIVE = 49;
  localparam int RM_RELOC = 50;
  localparam int RM_END = 51;

  function automatic logic [63:0] rmap_pack(input logic [LINE_W-1:0] line, input logic [GRAN_W-1:0] granule,
                                            input logic [1:0] size_m1, input logic live, input logic relocated,
                                            input logic last);
    return {12'd0, last, relocated, live, size_m1, granule, line};
  endfunction

  // RANKER SCORE
  // Bucket 0 is the best victim. Utilization is taken in sixteenths of a segment and
  // every four epochs of age take one sixteenth off.
  function automatic logic [3:0] score_bucket(input logic [ENTRY_W-1:0] e, input logic [EPOCH_W-1:0] epoch);
    logic [4:0] used;
    logic [4:0] age;
    logic [2:0] credit;
    used = e[16:12];
    if (used > 5'd15)
      used = 5'd15;
    age = epoch - e[36:32];
    credit = age[4:2];
    if (used > {2'b00, credit})
      return used[3:0] - {1'b0, credit};
    return 4'd0;
  endfunction

  function automatic logic epoch_too_old(input logic [ENTRY_W-1:0] e, input logic [EPOCH_W-1:0] epoch);
    logic [4:0] age;
    age = epoch - e[36:32];
    return age > 5'(EPOCH_CLAMP);
  endfunction

endpackage
