// AXI4-Lite register file with the command queue, segment FIFOs, counters and interrupt.
module sc_regfile
  import sc_pkg::*;
(
  input  logic                      clk_axi,
  input  logic                      clk_regs,
  input  logic                      clk,
  input  logic                      clk_config,
  input  logic                      rst_axi,
  input  logic                      rst,
  input  logic                      rst_n,
  input  logic                      axi_edge,

  input  logic [11:0]               s_axil_awaddr,
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  output logic [1:0]                s_axil_bresp,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  input  logic [11:0]               s_axil_araddr,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,
  output logic                      irq,
  output logic                      axi_open,
  output logic                      en_regs,

  output logic                      cfg_enable,
  output logic [3:0]                cfg_max_bucket,
  output logic [ADDR_W-1:0]         cfg_data_base,
  output logic [ADDR_W-1:0]         cfg_rmap_base,
  output logic [EPOCH_W-1:0]        cfg_cold_age,
  output logic [15:0]               cfg_drain,
  output logic [15:0]               cfg_flush_wait,

  output logic                      cmd_valid,
  input  logic                      cmd_ready,
  output logic [2:0]                cmd_op,
  output logic                      cmd_add,
  output logic [SEG_W-1:0]          cmd_seg,
  output logic [ENTRY_W-1:0]        cmd_data,
  input  logic                      tbl_rd_valid,
  input  logic [ENTRY_W-1:0]        tbl_rd_data,
  output logic                      epoch_advance,
  input  logic                      epoch_ready,

  input  logic                      free_req_hot,
  input  logic                      free_req_cold,
  output logic                      free_gnt_hot,
  output logic                      free_gnt_cold,
  output logic [SEG_W-1:0]          free_seg,
  input  logic                      rel_valid,
  output logic                      rel_ready,
  input  logic [SEG_W-1:0]          rel_seg,

  input  logic                      init_busy,
  input  logic                      sweep_busy,
  input  logic                      quiet,
  input  logic [3:0]                victims_active,
  input  logic [EPOCH_W-1:0]        cur_epoch,
  input  logic [BUCKETS*HIST_W-1:0] hist,

  input  logic                      ev_notice,
  input  logic                      ev_notice_drop,
  input  logic                      ev_line_moved,
  input  logic                      ev_cas_fail,
  input  logic                      ev_line_dead,
  input  logic                      ev_victim_rel,
  input  logic [1:0]                ev_rsp_discard,
  input  logic [1:0]                ev_dest_closed,

  input  logic                      drop_valid,
  input  logic                      drop_cause,
  input  logic                      drop_late,
  input  logic [LOC_W-1:0]          drop_loc,
  input  logic [SLOT_W-1:0]         drop_slot
);

  // REGISTER MAP (word offsets)
  localparam logic [9:0] A_ID             = 10'h000;
  localparam logic [9:0] A_CTRL           = 10'h001;
  localparam logic [9:0] A_STATUS         = 10'h002;
  localparam logic [9:0] A_IRQ_STATUS     = 10'h003;
  localparam logic [9:0] A_IRQ_ENABLE     = 10'h004;
  localparam logic [9:0] A_DATA_BASE      = 10'h005;
  localparam logic [9:0] A_RMAP_BASE      = 10'h006;
  localparam logic [9:0] A_COLD_AGE       = 10'h007;
  localparam logic [9:0] A_DRAIN          = 10'h008;
  localparam logic [9:0] A_FLUSH_WAIT     = 10'h009;
  localparam logic [9:0] A_FREE_LOW       = 10'h00A;
  localparam logic [9:0] A_CMD            = 10'h00C;
  localparam logic [9:0] A_CMD_ARG_LO     = 10'h00D;
  localparam logic [9:0] A_CMD_ARG_HI     = 10'h00E;
  localparam logic [9:0] A_TABLE_DATA_LO  = 10'h010;
  localparam logic [9:0] A_TABLE_DATA_HI  = 10'h011;
  localparam logic [9:0] A_FREE_PUSH      = 10'h014;
  localparam logic [9:0] A_RELEASED_POP   = 10'h015;
  localparam logic [9:0] A_COUNTER        = 10'h018;
  localparam logic [9:0] A_HIST           = 10'h020;
  localparam logic [9:0] A_NOTICE_LOC     = 10'h030;
  localparam logic [9:0] A_NOTICE_INFO    = 10'h031;
  localparam logic [9:0] A_UNMAPPED       = 10'h3FF;

  localparam logic [31:0] ID_VALUE = 32'h5C5C_0001;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam int CMD_DEPTH  = 4;
  localparam int FREE_DEPTH = 16;
  localparam int REL_DEPTH  = 8;
  localparam int COUNTERS   = 8;


  // AXI SIDE
  logic                 aw_empty;
  logic                 w_empty;
  logic                 ar_empty;
  logic [9:0]           aw_word;
  logic [4:0]           ar_index;
  logic [9:0]           aw_in_word;
  logic [9:0]           ar_in_word;
  logic                 aw_config;     // decoded at capture
  logic                 aw_irq_status;
  logic                 aw_cmd;
  logic                 aw_free_push;
  logic                 w_full_strobe;
  logic                 w_op_queued;
  logic                 w_op_read;
  logic                 ar_counter;
  logic                 ar_hist;
  logic                 ar_released;
  logic                 ar_notice;
  logic                 ar_error;
  logic [31:0]          w_data;
  logic [3:0]           w_strb;
  logic                 bvalid;
  logic [1:0]           bresp;
  logic                 rvalid;
  logic [1:0]           rresp;
  logic [31:0]          rdata;
  logic                 irq_q;
  logic                 aw_take;
  logic                 w_take;
  logic                 ar_take;
  logic                 wr_pending;
  logic                 rd_pending;
  logic                 wr_config;
  logic                 wr_core;

  // CONFIGURATION
  logic                 cfg_written;
  logic                 cfg_select;
  logic                 write_ctrl;
  logic                 write_irq_enable;
  logic                 write_data_base;
  logic                 write_rmap_base;
  logic                 write_cold_age;
  logic                 write_drain;
  logic                 write_flush_wait;
  logic                 write_free_low;
  logic                 write_cmd_arg_lo;
  logic                 write_cmd_arg_hi;
  logic [3:0]           irq_enable;
  logic                 axi_enable;
  logic [3:0]           axi_max_bucket;
  logic [ADDR_W-1:0]    axi_data_base;
  logic [ADDR_W-1:0]    axi_rmap_base;
  logic [EPOCH_W-1:0]   axi_cold_age;
  logic [15:0]          axi_drain;
  logic [15:0]          axi_flush_wait;
  logic [4:0]           axi_free_low;
  logic [31:0]          axi_cmd_arg_lo;
  logic [6:0]           axi_cmd_arg_hi;
  logic [4:0]           free_low;      // clk copies of the clk_axi registers
  logic [31:0]          cmd_arg_lo;
  logic [6:0]           cmd_arg_hi;

  // CORE SIDE OF AN ACCESS
  logic                 wr_acted;
  logic                 rd_acted;
  logic                 wr_go;
  logic                 rd_go;
  logic                 wr_error;
  logic                 rd_error;
  logic [31:0]          rd_data;
  logic [2:0]           w_op;
  logic                 go_irq_clear;
  logic                 go_cmd;
  logic                 go_free;
  logic                 go_error;
  logic [HIST_W-1:0]    hist_count [BUCKETS];
  logic [31:0]          read_word;
  logic [31:0]          notice_word;
  logic [31:0]          rd_notice;
  logic                 rd_is_notice;

  // RESULTS FOR THE AXI SIDE
  logic                 b_acted;
  logic                 b_error;
  logic                 r_acted;
  logic                 r_error;
  logic [31:0]          r_data;
  logic [3:0]           irq_flags;

  // COMMAND QUEUE
  logic [CMD_DEPTH-1:0] cmd_full;
  logic [2:0]           cmd_q_op   [CMD_DEPTH];
  logic [CMD_DEPTH-1:0] cmd_q_add;
  logic [SEG_W-1:0]     cmd_q_seg  [CMD_DEPTH];
  logic [ENTRY_W-1:0]   cmd_q_data [CMD_DEPTH];
  logic [CMD_DEPTH-1:0] cmd_kept;
  logic                 cmd_pop;
  logic                 head_epoch;
  logic                 epoch_go;
  logic                 init_queued;
  logic                 init_busy_q;
  logic [ENTRY_W-1:0]   table_data;
  logic                 table_valid;

  // FREE-SEGMENT FIFO
  logic [SEG_W-1:0]     free_q [FREE_DEPTH];
  logic [4:0]           free_count;
  logic [4:0]           free_count_next;
  logic [4:0]           free_slot;
  logic                 free_pop;
  logic                 gnt_hot;
  logic                 gnt_cold;
  logic                 free_avail;
  logic                 want_hot;
  logic                 want_cold;
  logic                 grant_hot;
  logic                 grant_cold;
  logic                 cold_first;

  // RELEASED-VICTIM FIFO
  logic [SEG_W-1:0]     rel_q [REL_DEPTH];
  logic [2:0]           rel_wr_ptr;
  logic [2:0]           rel_rd_ptr;
  logic [3:0]           rel_count;
  logic [3:0]           rel_count_next;
  logic                 rel_push;
  logic                 rel_pop;
  logic                 rel_room;

  // COUNTERS AND INTERRUPT
  logic [1:0]           increment [COUNTERS];
  logic [31:0]          counter [COUNTERS];
  logic [3:0]           irq_status;
  logic [3:0]           irq_held;
  logic [3:0]           irq_event;
  logic [3:0]           irq_clear;

  // NOTICE ERROR CAPTURE
  localparam int RECORD_W = 1 + SLOT_W + LOC_W;

  logic [RECORD_W-1:0]  drop_record;
  logic [1:0]           due;           // cycles to the last record's flag event, plus one
  logic                 edge_at_event;
  logic                 drop_keep;
  logic [1:0]           hold_full;     // entry 0 is the older
  logic [RECORD_W-1:0]  hold_record [2];
  logic                 hold_pop;
  logic [1:0]           hold_left;
  logic                 capture_take;
  logic [RECORD_W-1:0]  capture;

  for (genvar i = 0; i < BUCKETS; i++) begin : g_hist
    assign hist_count[i] = hist[i*HIST_W +: HIST_W];
  end

  // ADDRESS CLASSES
  // A byte address that is not word aligned is taken as an unlisted offset.
  function automatic logic [9:0] word_of(input logic [11:0] address);
    return address[1:0] == 2'd0 ? address[11:2] : A_UNMAPPED;
  endfunction

  function automatic logic is_config(input logic [9:0] word);
    return word == A_CTRL || word == A_IRQ_ENABLE || word == A_DATA_BASE || word == A_RMAP_BASE
        || word == A_COLD_AGE || word == A_DRAIN || word == A_FLUSH_WAIT || word == A_FREE_LOW
        || word == A_CMD_ARG_LO || word == A_CMD_ARG_HI;
  endfunction

  function automatic logic is_readable(input logic [9:0] word);
    return word <= A_FREE_LOW || word == A_CMD_ARG_LO || word == A_CMD_ARG_HI
        || word == A_TABLE_DATA_LO || word == A_TABLE_DATA_HI || word == A_RELEASED_POP
        || (word >= A_COUNTER && word < A_HIST + 10'(BUCKETS))
        || word == A_NOTICE_LOC || word == A_NOTICE_INFO;
  endfunction

  function automatic logic op_is_queued(input logic [2:0] op);
    return op == OP_INIT || op == OP_OPEN || op == OP_CLOSE || op == OP_READ || op == OP_WRITE
        || op == OP_EPOCH || op == OP_ADD;
  endfunction

  // AXI PORTS
  // The handshake outputs and irq are held low by axi_open, a clk_axi register, so they
  // change only at clk_axi edges, at reset entry and release as well.
  assign s_axil_awready = aw_empty && axi_open;
  assign s_axil_wready  = w_empty && axi_open;
  assign s_axil_bvalid  = bvalid && axi_open;
  assign s_axil_bresp   = bresp;
  assign s_axil_arready = ar_empty && axi_open;
  assign s_axil_rvalid  = rvalid && axi_open;
  assign s_axil_rresp   = rresp;
  assign s_axil_rdata   = rdata;
  assign irq            = irq_q && axi_open;

  assign aw_in_word = word_of(s_axil_awaddr);
  assign ar_in_word = word_of(s_axil_araddr);
  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take  = s_axil_wvalid && s_axil_wready;
  assign ar_take = s_axil_arvalid && s_axil_arready;

  assign wr_pending = !aw_empty && !w_empty && !bvalid;
  assign rd_pending = !ar_empty && !rvalid;
  assign wr_config  = aw_config;
  assign wr_core    = aw_irq_status || aw_cmd || aw_free_push;

  // The port closes at the first clk_axi edge that samples rst_n low, which can be the
  // first clk edge to sample it, before rst rises, so axi_open takes rst_n from the port.
  // The port opens at the first clk_axi edge after rst_axi has fallen.
  always_ff @(posedge clk_axi) begin
    axi_open <= rst_n && !rst_axi;
  end

  // WRITE CHANNELS
  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      aw_empty <= 1'b1;
      w_empty <= 1'b1;
      bvalid <= 1'b0;
      bresp <= OKAY;
      cfg_written <= 1'b0;
    end else begin
      if (aw_take)
        aw_empty <= 1'b0;
      if (w_take)
        w_empty <= 1'b0;

      cfg_written <= wr_pending && wr_config && !cfg_written;
      if (wr_pending && wr_config && cfg_written) begin
        bvalid <= 1'b1;
        bresp <= OKAY;
      end else if (wr_pending && !wr_config && !wr_core) begin
        bvalid <= 1'b1;
        bresp <= SLVERR;
      end else if (wr_pending && b_acted) begin
        bvalid <= 1'b1;
        bresp <= b_error ? SLVERR : OKAY;
      end

      if (bvalid && s_axil_bready) begin
        bvalid <= 1'b0;
        aw_empty <= 1'b1;
        w_empty <= 1'b1;
      end
    end
  end

  // The address and command classes are decoded in front of the port registers, where
  // the AXI input budget leaves half a clk_axi period, to keep the core side short.
  always_ff @(posedge clk_axi) begin
    if (aw_take) begin
      aw_word <= aw_in_word;
      aw_config <= is_config(aw_in_word);
      aw_irq_status <= aw_in_word == A_IRQ_STATUS;
      aw_cmd <= aw_in_word == A_CMD;
      aw_free_push <= aw_in_word == A_FREE_PUSH;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
      w_full_strobe <= s_axil_wstrb == 4'hF;
      w_op_queued <= op_is_queued(s_axil_wdata[2:0]);
      w_op_read <= s_axil_wdata[2:0] == OP_READ;
    end
  end

  // READ CHANNELS
  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      ar_empty <= 1'b1;
      rvalid <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
    end else begin
      if (ar_take)
        ar_empty <= 1'b0;

      if (rd_pending && r_acted) begin
        rvalid <= 1'b1;
        rresp <= r_error ? SLVERR : OKAY;
        rdata <= r_data;
      end

      if (rvalid && s_axil_rready) begin
        rvalid <= 1'b0;
        ar_empty <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (ar_take) begin
      ar_index <= ar_in_word[4:0];
      ar_counter <= ar_in_word >= A_COUNTER && ar_in_word < A_HIST;
      ar_hist <= ar_in_word >= A_HIST && ar_in_word < A_HIST + 10'(BUCKETS);
      ar_released <= ar_in_word == A_RELEASED_POP;
      ar_notice <= ar_in_word == A_NOTICE_LOC || ar_in_word == A_NOTICE_INFO;
      ar_error <= !is_readable(ar_in_word);
    end
  end

  // INTERRUPT
  always_ff @(posedge clk_axi) begin
    if (rst_axi)
      irq_q <= 1'b0;
    else
      irq_q <= (irq_flags & irq_enable) != 4'd0;
  end

  // CONFIGURATION REGISTERS
  // clk_regs gets one edge for a write, and the response follows one clk_axi cycle
  // later. The write selects stay up across that edge, so the registers take the data
  // whether their clock arrives before or after the clk_axi registers change.
  assign en_regs = wr_pending && wr_config && !cfg_written;
  assign cfg_select = wr_pending && wr_config;
  assign write_ctrl = cfg_select && aw_word == A_CTRL;
  assign write_irq_enable = cfg_select && aw_word == A_IRQ_ENABLE;
  assign write_data_base = cfg_select && aw_word == A_DATA_BASE;
  assign write_rmap_base = cfg_select && aw_word == A_RMAP_BASE;
  assign write_cold_age = cfg_select && aw_word == A_COLD_AGE;
  assign write_drain = cfg_select && aw_word == A_DRAIN;
  assign write_flush_wait = cfg_select && aw_word == A_FLUSH_WAIT;
  assign write_free_low = cfg_select && aw_word == A_FREE_LOW;
  assign write_cmd_arg_lo = cfg_select && aw_word == A_CMD_ARG_LO;
  assign write_cmd_arg_hi = cfg_select && aw_word == A_CMD_ARG_HI;

  always_ff @(posedge clk_regs) begin
    if (rst_axi) begin
      axi_enable <= 1'b0;
      axi_max_bucket <= 4'd8;
      irq_enable <= 4'd0;
      axi_data_base <= '0;
      axi_rmap_base <= '0;
      axi_cold_age <= 5'd8;
      axi_drain <= 16'd64;
      axi_flush_wait <= 16'd256;
      axi_free_low <= 5'd2;
      axi_cmd_arg_lo <= '0;
      axi_cmd_arg_hi <= '0;
    end else begin
      if (write_ctrl && w_strb[0]) begin
        axi_enable <= w_data[0];
        axi_max_bucket <= w_data[7:4];
      end
      if (write_irq_enable && w_strb[0])
        irq_enable <= w_data[3:0];
      if (write_cold_age && w_strb[0])
        axi_cold_age <= w_data[4:0];
      if (write_free_low && w_strb[0])
        axi_free_low <= w_data[4:0];
      if (write_cmd_arg_hi && w_strb[0])
        axi_cmd_arg_hi <= w_data[6:0];
      for (int b = 0; b < 4; b++) begin
        if (write_data_base && w_strb[b])
          axi_data_base[8*b +: 8] <= w_data[8*b +: 8];
        if (write_rmap_base && w_strb[b])
          axi_rmap_base[8*b +: 8] <= w_data[8*b +: 8];
        if (write_cmd_arg_lo && w_strb[b])
          axi_cmd_arg_lo[8*b +: 8] <= w_data[8*b +: 8];
      end
      for (int b = 0; b < 2; b++) begin
        if (write_drain && w_strb[b])
          axi_drain[8*b +: 8] <= w_data[8*b +: 8];
        if (write_flush_wait && w_strb[b])
          axi_flush_wait[8*b +: 8] <= w_data[8*b +: 8];
      end
    end
  end

  // CLK COPIES
  // clk logic reads these copies, whose paths start on the clk tree and not behind the
  // divider. clk_config ticks at exactly the clk_axi edges at which clk_regs ticks, so a
  // copy changes at the same edge as its clk_axi register. It is reset by rst_axi and not
  // by rst, because the clk_axi registers keep their values until the divider restarts.
  always_ff @(posedge clk_config) begin
    if (rst_axi) begin
      cfg_enable <= 1'b0;
      cfg_max_bucket <= 4'd8;
      cfg_data_base <= '0;
      cfg_rmap_base <= '0;
      cfg_cold_age <= 5'd8;
      cfg_drain <= 16'd64;
      cfg_flush_wait <= 16'd256;
      free_low <= 5'd2;
      cmd_arg_lo <= '0;
      cmd_arg_hi <= '0;
    end else begin
      if (write_ctrl && w_strb[0]) begin
        cfg_enable <= w_data[0];
        cfg_max_bucket <= w_data[7:4];
      end
      if (write_cold_age && w_strb[0])
        cfg_cold_age <= w_data[4:0];
      if (write_free_low && w_strb[0])
        free_low <= w_data[4:0];
      if (write_cmd_arg_hi && w_strb[0])
        cmd_arg_hi <= w_data[6:0];
      for (int b = 0; b < 4; b++) begin
        if (write_data_base && w_strb[b])
          cfg_data_base[8*b +: 8] <= w_data[8*b +: 8];
        if (write_rmap_base && w_strb[b])
          cfg_rmap_base[8*b +: 8] <= w_data[8*b +: 8];
        if (write_cmd_arg_lo && w_strb[b])
          cmd_arg_lo[8*b +: 8] <= w_data[8*b +: 8];
      end
      for (int b = 0; b < 2; b++) begin
        if (write_drain && w_strb[b])
          cfg_drain[8*b +: 8] <= w_data[8*b +: 8];
        if (write_flush_wait && w_strb[b])
          cfg_flush_wait[8*b +: 8] <= w_data[8*b +: 8];
      end
    end
  end

  // CORE SIDE OF AN ACCESS
  // The core side takes a held access only in a cycle that ends on a clk_axi edge and
  // changes its results only there, so both sides see each value exactly once.
  assign wr_go = axi_edge && !rst_axi && wr_pending && wr_core && !wr_acted;
  assign rd_go = axi_edge && !rst_axi && rd_pending && !rd_acted;

  always_ff @(posedge clk) begin
    if (rst || rst_axi) begin
      wr_acted <= 1'b0;
      rd_acted <= 1'b0;
    end else if (axi_edge) begin
      wr_acted <= wr_pending && wr_core;
      rd_acted <= rd_pending;
    end
  end

  assign w_op = w_data[2:0];
  assign go_irq_clear = aw_irq_status;
  assign go_cmd = aw_cmd && w_full_strobe && w_op_queued && !cmd_full[CMD_DEPTH-1];
  assign go_free = aw_free_push && w_full_strobe && free_count != 5'(FREE_DEPTH);
  assign go_error = (aw_cmd && !go_cmd) || (aw_free_push && !go_free);

  always_ff @(posedge clk) begin
    if (rst)
      wr_error <= 1'b0;
    else if (wr_go)
      wr_error <= go_error;
  end

  // READ MUX
  always_comb begin
    read_word = '0;
    if (ar_counter) begin
      read_word = counter[ar_index[2:0]];
    end else if (ar_hist) begin
      read_word[HIST_W-1:0] = hist_count[ar_index[3:0]];
    end else if (!ar_error) begin
      case (ar_index)
        A_ID[4:0]: begin
          read_word = ID_VALUE;
        end
        A_CTRL[4:0]: begin
          read_word[0] = axi_enable;
          read_word[7:4] = axi_max_bucket;
        end
        A_STATUS[4:0]: begin
          read_word[0] = init_busy || init_queued;
          read_word[1] = cmd_full[CMD_DEPTH-1];
          read_word[2] = sweep_busy;
          read_word[3] = quiet;
          read_word[7:4] = victims_active;
          read_word[12:8] = cur_epoch;
          read_word[20:16] = free_count;
          read_word[27:24] = rel_count;
        end
        A_IRQ_STATUS[4:0]: begin
          read_word[3:0] = irq_status;
        end
        A_IRQ_ENABLE[4:0]: begin
          read_word[3:0] = irq_enable;
        end
        A_DATA_BASE[4:0]: begin
          read_word = axi_data_base;
        end
        A_RMAP_BASE[4:0]: begin
          read_word = axi_rmap_base;
        end
        A_COLD_AGE[4:0]: begin
          read_word[4:0] = axi_cold_age;
        end
        A_DRAIN[4:0]: begin
          read_word[15:0] = axi_drain;
        end
        A_FLUSH_WAIT[4:0]: begin
          read_word[15:0] = axi_flush_wait;
        end
        A_FREE_LOW[4:0]: begin
          read_word[4:0] = axi_free_low;
        end
        A_CMD_ARG_LO[4:0]: begin
          read_word = axi_cmd_arg_lo;
        end
        A_CMD_ARG_HI[4:0]: begin
          read_word[6:0] = axi_cmd_arg_hi;
        end
        A_TABLE_DATA_LO[4:0]: begin
          read_word = table_data[31:0];
        end
        A_TABLE_DATA_HI[4:0]: begin
          read_word[6:0] = table_data[38:32];
          read_word[31] = table_valid;
        end
        A_RELEASED_POP[4:0]: begin
          if (rel_count != 4'd0) begin
            read_word[12:0] = rel_q[rel_rd_ptr];
            read_word[31] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    notice_word = '0;
    if (ar_index[0]) begin
      notice_word[SLOT_W-1:0] = capture[LOC_W +: SLOT_W];
      notice_word[16] = capture[RECORD_W-1];
      notice_word[31] = irq_status[2];
    end else begin
      notice_word = capture[LOC_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data <= '0;
      rd_error <= 1'b0;
      rd_is_notice <= 1'b0;
    end else if (rd_go) begin
      rd_data <= read_word;
      rd_error <= ar_error;
      rd_is_notice <= ar_notice;
    end
  end

  // The notice words have a read data register of their own, which the AXI side selects
  // by the read class, so the read mux of the other registers stays as it is. It takes
  // the words at every clk_axi edge, so a read returns them as they stood at the edge at
  // which it acted, and needs no reset.
  always_ff @(posedge clk) begin
    if (axi_edge)
      rd_notice <= notice_word;
  end

  // RESULTS FOR THE AXI SIDE
  // The clk_axi registers take the core side's results from copies loaded at the clk edge
  // in the middle of a clk_axi period, as rst_axi is, so that no value they take changes at
  // the edge that takes it. Taken straight from registers loaded at the clk_axi edge, a
  // zero-delay simulation would answer a clk_axi period earlier than the layout does. An
  // access is therefore answered at the clk_axi edge after the one at which it acts, and
  // irq follows IRQ_STATUS one clk_axi edge later.
  always_ff @(posedge clk) begin
    if (!axi_edge) begin
      b_acted <= wr_acted;
      b_error <= wr_error;
      r_acted <= rd_acted;
      r_error <= rd_error;
      r_data <= rd_is_notice ? rd_notice : rd_data;
      irq_flags <= irq_status;
    end
  end

  // COMMAND QUEUE
  // Entry 0 is the head, so the command port comes straight from registers. An EPOCH at
  // the head goes to the ranker instead of the table unit, once the ranker can take it and
  // no INIT runs, so that it keeps its place behind an INIT as every command does.
  assign head_epoch = cmd_q_op[0] == OP_EPOCH;
  assign epoch_go = epoch_ready && !init_busy;
  assign cmd_pop = cmd_full[0] && (head_epoch ? epoch_go : cmd_ready);

  always_comb begin
    for (int i = 0; i < CMD_DEPTH; i++) begin
      if (cmd_pop)
        cmd_kept[i] = i < CMD_DEPTH - 1 ? cmd_full[(i + 1) % CMD_DEPTH] : 1'b0;
      else
        cmd_kept[i] = cmd_full[i];
    end
  end

  for (genvar i = 0; i < CMD_DEPTH; i++) begin : g_cmd
    logic load;

    assign load = wr_go && go_cmd && !cmd_kept[i] && (i == 0 || cmd_kept[(i + CMD_DEPTH - 1) % CMD_DEPTH]);

    always_ff @(posedge clk) begin
      if (rst)
        cmd_full[i] <= 1'b0;
      else
        cmd_full[i] <= cmd_kept[i] || load;
    end

    // An ADD is queued as a WRITE with its add bit set, so the table unit takes it as one
    // and only the kept fields of the entry differ.
    always_ff @(posedge clk) begin
      if (rst) begin
        cmd_q_op[i] <= '0;
        cmd_q_add[i] <= 1'b0;
        cmd_q_seg[i] <= '0;
      end else if (load) begin
        cmd_q_op[i] <= w_op == OP_ADD ? OP_WRITE : w_op;
        cmd_q_add[i] <= w_op == OP_ADD;
        cmd_q_seg[i] <= w_data[28:16];
      end else if (cmd_pop && i < CMD_DEPTH - 1) begin
        cmd_q_op[i] <= cmd_q_op[(i + 1) % CMD_DEPTH];
        cmd_q_add[i] <= cmd_q_add[(i + 1) % CMD_DEPTH];
        cmd_q_seg[i] <= cmd_q_seg[(i + 1) % CMD_DEPTH];
      end
    end

    always_ff @(posedge clk) begin
      if (load)
        cmd_q_data[i] <= {cmd_arg_hi, cmd_arg_lo};
      else if (cmd_pop && i < CMD_DEPTH - 1)
        cmd_q_data[i] <= cmd_q_data[(i + 1) % CMD_DEPTH];
    end
  end

  assign cmd_valid = cmd_full[0] && !head_epoch && !rst;
  assign epoch_advance = cmd_full[0] && head_epoch && epoch_go && !rst;
  assign cmd_op    = cmd_q_op[0];
  assign cmd_add   = cmd_q_add[0];
  assign cmd_seg   = cmd_q_seg[0];
  assign cmd_data  = cmd_q_data[0];

  // INIT STATUS
  // INIT_BUSY covers an INIT from its queuing on. The table unit raises init_busy in the
  // cycle after it takes the INIT, so there is no gap.
  always_comb begin
    init_queued = 1'b0;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      if (cmd_full[i] && cmd_q_op[i] == OP_INIT)
        init_queued = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      init_busy_q <= 1'b0;
    else
      init_busy_q <= init_busy;
  end

  // TABLE DATA
  // Queuing a READ clears VALID even when an earlier READ completes in the same cycle.
  always_ff @(posedge clk) begin
    if (rst)
      table_data <= '0;
    else if (tbl_rd_valid)
      table_data <= tbl_rd_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      table_valid <= 1'b0;
    else if (wr_go && go_cmd && w_op_read)
      table_valid <= 1'b0;
    else if (tbl_rd_valid)
      table_valid <= 1'b1;
  end

  // FREE-SEGMENT FIFO
  // Entry 0 is the head and drives free_seg. A grant pulse pops it at the end of its
  // cycle, and a packer is not granted twice in a row because its request level still
  // shows in the cycle of its grant.
  // Grants and rel_ready are held low in the first cycle of a reset as well. The
  // registers themselves are reset in that cycle, so the FIFOs use the raw values.
  assign free_gnt_hot = gnt_hot && !rst;
  assign free_gnt_cold = gnt_cold && !rst;
  assign free_pop = gnt_hot || gnt_cold;
  assign free_count_next = free_count + 5'(wr_go && go_free) - 5'(free_pop);
  assign free_slot = free_pop ? free_count - 5'd1 : free_count;
  assign free_avail = free_count_next != 5'd0;
  assign want_hot = free_req_hot && !free_gnt_hot;
  assign want_cold = free_req_cold && !free_gnt_cold;
  assign grant_hot = free_avail && want_hot && (!want_cold || !cold_first);
  assign grant_cold = free_avail && want_cold && (!want_hot || cold_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
      gnt_hot <= 1'b0;
      gnt_cold <= 1'b0;
      cold_first <= 1'b0;
    end else begin
      free_count <= free_count_next;
      gnt_hot <= grant_hot;
      gnt_cold <= grant_cold;
      if (grant_hot)
        cold_first <= 1'b1;
      else if (grant_cold)
        cold_first <= 1'b0;
    end
  end

  for (genvar i = 0; i < FREE_DEPTH; i++) begin : g_free
    always_ff @(posedge clk) begin
      if (wr_go && go_free && free_slot == 5'(i))
        free_q[i] <= w_data[SEG_W-1:0];
      else if (free_pop && i < FREE_DEPTH - 1)
        free_q[i] <= free_q[(i + 1) % FREE_DEPTH];
    end
  end

  assign free_seg = free_q[0];

  // RELEASED-VICTIM FIFO
  assign rel_ready = rel_room && !rst;
  assign rel_push = rel_valid && rel_room;
  assign rel_pop = rd_go && ar_released && rel_count != 4'd0;
  assign rel_count_next = rel_count + 4'(rel_push) - 4'(rel_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_count <= '0;
      rel_wr_ptr <= '0;
      rel_rd_ptr <= '0;
      rel_room <= 1'b0;
    end else begin
      rel_count <= rel_count_next;
      rel_room <= rel_count_next != 4'(REL_DEPTH);
      if (rel_push)
        rel_wr_ptr <= rel_wr_ptr + 3'd1;
      if (rel_pop)
        rel_rd_ptr <= rel_rd_ptr + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_push)
      rel_q[rel_wr_ptr] <= rel_seg;
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < COUNTERS; i++)
        increment[i] <= '0;
    end else begin
      increment[0] <= {1'b0, ev_notice};
      increment[1] <= {1'b0, ev_notice_drop};
      increment[2] <= {1'b0, ev_line_moved};
      increment[3] <= {1'b0, ev_cas_fail};
      increment[4] <= {1'b0, ev_line_dead};
      increment[5] <= {1'b0, ev_victim_rel};
      increment[6] <= ev_rsp_discard;
      increment[7] <= {ev_dest_closed[1] && ev_dest_closed[0], ev_dest_closed[1] ^ ev_dest_closed[0]};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst)
        counter[i] <= '0;
      else
        counter[i] <= counter[i] + 32'(increment[i]);
    end
  end

  // INTERRUPT STATUS
  // Events of the cycle after a clk_axi edge wait in irq_held, so IRQ_STATUS changes
  // only on a clk_axi edge. A set wins over a clear in the same edge.
  assign irq_event[0] = rel_push;
  assign irq_event[1] = free_pop && !(wr_go && go_free) && free_count == free_low;
  assign irq_event[2] = increment[1][0];
  assign irq_event[3] = tbl_rd_valid || (init_busy_q && !init_busy);
  assign irq_clear = wr_go && go_irq_clear && w_strb[0] ? w_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_held <= '0;
    end else if (axi_edge) begin
      irq_status <= (irq_status & ~irq_clear) | irq_held | irq_event;
      irq_held <= '0;
    end else begin
      irq_held <= irq_event;
    end
  end

  // NOTICE ERROR CAPTURE
  // Each dropped notice leaves a record that waits until its flag event reaches
  // IRQ_STATUS. At that edge the oldest record is taken if the flag is clear or is being
  // cleared, so VALID, which is the flag itself, always describes the capture. A record
  // whose event reaches the flag at the same edge as the previous record's is never taken
  // and is not kept, so two entries suffice. clk_axi edges alternate with the other
  // cycles, so the edge of a record's event is known when the record arrives.
  assign drop_record = {drop_cause, drop_slot, drop_loc};
  assign edge_at_event = drop_late ? axi_edge : !axi_edge;
  assign drop_keep = drop_valid && !(due == (drop_late ? 2'd2 : 2'd1) && edge_at_event);

  always_ff @(posedge clk) begin
    if (rst)
      due <= '0;
    else if (drop_valid)
      due <= drop_late ? 2'd2 : 2'd1;
    else if (due != '0)
      due <= due - 2'd1;
  end

  // An entry that is free after this cycle's pop loads the record bus every cycle, so only
  // the full bits wait for the drop decision.
  assign hold_pop = axi_edge && (irq_held[2] || irq_event[2]);
  assign hold_left = hold_pop ? {1'b0, hold_full[1]} : hold_full;

  always_ff @(posedge clk) begin
    if (rst)
      hold_full <= '0;
    else
      hold_full <= hold_left | {drop_keep && hold_left[0], drop_keep};
  end

  always_ff @(posedge clk) begin
    if (!hold_left[0])
      hold_record[0] <= drop_record;
    else if (hold_pop)
      hold_record[0] <= hold_record[1];
    if (!hold_left[1])
      hold_record[1] <= drop_record;
  end

  assign capture_take = hold_pop && (!irq_status[2] || irq_clear[2]);

  always_ff @(posedge clk) begin
    if (rst)
      capture <= '0;
    else if (capture_take)
      capture <= hold_record[0];
  end

  // ASSERTIONS
  // Checks wait for the first reset, as in the other units.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // Every flag event that reaches IRQ_STATUS finds its record, and a third record never
  // arrives while two wait.
  a_hold_pop: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) && hold_pop |-> hold_full[0]);
  a_hold_room: assert property (@(posedge clk) disable iff (rst)
    $past(reset_seen) && drop_keep |-> !hold_left[1]);

  // Each clk copy equals its clk_axi register in both clk cycles of every clk_axi period.
  // A check only in the cycle before or only in the cycle after a clk_axi edge misses a
  // copy that loads one cycle early or one cycle late.
  a_config_copy: assert property (@(posedge clk) disable iff (rst_axi)
    $past(reset_seen)
    |-> {cfg_enable, cfg_max_bucket, cfg_data_base, cfg_rmap_base, cfg_cold_age, cfg_drain,
         cfg_flush_wait, free_low, cmd_arg_lo, cmd_arg_hi}
     == {axi_enable, axi_max_bucket, axi_data_base, axi_rmap_base, axi_cold_age, axi_drain,
         axi_flush_wait, axi_free_low, axi_cmd_arg_lo, axi_cmd_arg_hi});

endmodule
