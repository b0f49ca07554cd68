// Table scan, victim histogram, epoch counter and victim nomination.
module sc_ranker
  import sc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      cfg_enable,
  input  logic [3:0]                cfg_max_bucket,
  input  logic                      epoch_advance,
  output logic                      epoch_ready,
  input  logic                      table_closed,
  input  logic                      slot_swept,
  input  logic                      slot_free,
  output logic                      rank_valid,
  input  logic                      rank_ready,
  output logic                      rank_kind,
  output logic [SEG_W-1:0]          rank_seg,
  output logic [3:0]                rank_bucket,
  input  logic                      rank_rsp_valid,
  input  logic [ENTRY_W-1:0]        rank_rsp_entry,
  input  logic                      rank_rsp_nominated,
  output logic [EPOCH_W-1:0]        cur_epoch,
  output logic [BUCKETS*HIST_W-1:0] hist,
  output logic                      busy
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    SCAN,
    SCAN_DRAIN,
    SELECT,
    DECIDE,
    NOMINATE,
    NOMINATE_DRAIN
  } state_t;

  localparam logic [SEG_W-1:0] LAST_SEG = SEG_W'(2**SEG_W - 1);

  state_t              state;
  logic [2:0]          epochs_pending;  // EPOCH commands not yet applied
  logic                start_pending;
  logic                release_pending;  // a released slot's sweep ended while enabled
  logic [1:0]          in_flight;
  logic                took_victim;
  logic                transfer;
  logic                last_seg;
  logic                can_nominate;
  logic                restart;
  logic                go;
  logic                consume_epoch;
  logic                scan_phase;
  logic                score_valid;
  logic [3:0]          score_bucket_q;
  logic [HIST_W-1:0]   count [BUCKETS];
  logic [BUCKETS-1:0]  nonempty;
  logic [3:0]          best_bucket;
  logic                best_found;

  assign transfer = rank_valid && rank_ready;
  assign last_seg = rank_seg == LAST_SEG;
  assign can_nominate = cfg_enable && slot_free;
  assign scan_phase = state == SCAN || state == SCAN_DRAIN;

  // PASS TRIGGERS
  // Each trigger is judged when its event comes. A pass that follows a trigger while
  // cleaning is disabled scans and publishes its histogram without nominating.
  assign go = epochs_pending != 3'd0 || start_pending || release_pending;
  assign restart = go || (took_victim && slot_free);
  assign consume_epoch = state == START && epochs_pending != 3'd0;

  // An eighth waiting EPOCH stays in the command queue until a pass has taken one, so every
  // EPOCH that was answered OKAY gets a pass of its own.
  assign epoch_ready = epochs_pending != 3'd7;

  always_ff @(posedge clk) begin
    if (rst)
      epochs_pending <= 3'd0;
    else if (epoch_advance && !consume_epoch)
      epochs_pending <= epochs_pending + 3'd1;
    else if (!epoch_advance && consume_epoch)
      epochs_pending <= epochs_pending - 3'd1;
  end

  // A CLOSE that comes while nothing can be nominated starts no pass.
  always_ff @(posedge clk) begin
    if (rst)
      start_pending <= 1'b0;
    else if (table_closed && can_nominate)
      start_pending <= 1'b1;
    else if (state == START)
      start_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      release_pending <= 1'b0;
    else if (slot_swept && cfg_enable)
      release_pending <= 1'b1;
    else if (state == START)
      release_pending <= 1'b0;
  end

  assign busy = state != IDLE || epochs_pending != 3'd0 || start_pending || release_pending;

  // PASS SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      rank_valid <= 1'b0;
      rank_kind <= RANK_SCAN;
      rank_seg <= '0;
      rank_bucket <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (go)
            state <= START;
        end

        START: begin
          state <= SCAN;
          rank_valid <= 1'b1;
          rank_kind <= RANK_SCAN;
          rank_seg <= '0;
          rank_bucket <= '0;
        end

        SCAN: begin
          if (transfer) begin
            if (last_seg) begin
              rank_valid <= 1'b0;
              state <= SCAN_DRAIN;
            end else begin
              rank_seg <= rank_seg + SEG_W'(1);
            end
          end
        end

        SCAN_DRAIN: begin
          if (in_flight == 2'd0 && !score_valid)
            state <= SELECT;
        end

        SELECT: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (can_nominate && best_found && best_bucket <= cfg_max_bucket) begin
            state <= NOMINATE;
            rank_valid <= 1'b1;
            rank_kind <= RANK_NOMINATE;
            rank_seg <= '0;
            rank_bucket <= best_bucket;
          end else if (restart) begin
            state <= START;
          end else begin
            state <= IDLE;
          end
        end

        NOMINATE: begin
          // A raised request stays up until it is taken, even when the last slot fills.
          if (transfer) begin
            if (last_seg || !can_nominate) begin
              rank_valid <= 1'b0;
              state <= NOMINATE_DRAIN;
            end else begin
              rank_seg <= rank_seg + SEG_W'(1);
            end
          end
        end

        NOMINATE_DRAIN: begin
          if (in_flight == 2'd0) begin
            if (restart)
              state <= START;
            else
              state <= IDLE;
          end
        end
      endcase
    end
  end

  // EPOCH
  always_ff @(posedge clk) begin
    if (rst)
      cur_epoch <= '0;
    else if (consume_epoch)
      cur_epoch <= cur_epoch + EPOCH_W'(1);
  end

  // RESPONSES IN FLIGHT
  // Responses return exactly two cycles after their request, so at most two are out.
  always_ff @(posedge clk) begin
    if (rst)
      in_flight <= 2'd0;
    else if (transfer && !rank_rsp_valid)
      in_flight <= in_flight + 2'd1;
    else if (!transfer && rank_rsp_valid)
      in_flight <= in_flight - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      took_victim <= 1'b0;
    else if (state == START)
      took_victim <= 1'b0;
    else if (rank_rsp_valid && rank_rsp_nominated && !scan_phase)
      took_victim <= 1'b1;
  end

  // SCORE
  always_ff @(posedge clk) begin
    if (rst)
      score_valid <= 1'b0;
    else
      score_valid <= rank_rsp_valid && scan_phase && ent_state(rank_rsp_entry) == ST_CLOSED;
  end

  always_ff @(posedge clk) begin
    score_bucket_q <= score_bucket(rank_rsp_entry, cur_epoch);
  end

  // HISTOGRAM
  for (genvar i = 0; i < BUCKETS; i++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (state == START)
        count[i] <= '0;
      else if (score_valid && score_bucket_q == 4'(i))
        count[i] <= count[i] + HIST_W'(1);
    end

    always_ff @(posedge clk) begin
      if (rst)
        hist[i*HIST_W +: HIST_W] <= '0;
      else if (state == SCAN_DRAIN && in_flight == 2'd0 && !score_valid)
        hist[i*HIST_W +: HIST_W] <= count[i];
    end

    assign nonempty[i] = hist[i*HIST_W +: HIST_W] != '0;
  end

  // BEST BUCKET
  always_ff @(posedge clk) begin
    best_found <= nonempty != '0;
    best_bucket <= '0;
    for (int i = BUCKETS - 1; i >= 0; i--) begin
      if (nonempty[i])
        best_bucket <= 4'(i);
    end
  end

endmodule
