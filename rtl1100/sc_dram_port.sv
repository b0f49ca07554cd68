// DRAM read and write ports, with pin registers, skid registers and the write arbiter.
module sc_dram_port import sc_pkg::*; (
  input  logic               clk_rd,
  input  logic               clk_wr,
  input  logic               rst,
  input  logic               quiet,

  // DRAM PINS
  output logic               dram_rd_req_valid,
  input  logic               dram_rd_req_ready,
  output logic [ADDR_W-1:0]  dram_rd_req_addr,
  input  logic               dram_rd_rsp_valid,
  input  logic [BEAT_W-1:0]  dram_rd_rsp_data,
  output logic               dram_wr_req_valid,
  input  logic               dram_wr_req_ready,
  output logic [ADDR_W-1:0]  dram_wr_req_addr,
  output logic [BEAT_W-1:0]  dram_wr_req_data,
  output logic [STRB_W-1:0]  dram_wr_req_strb,

  // READS FROM THE EXTRACTOR
  input  logic               rd_valid,
  output logic               rd_ready,
  input  logic [ADDR_W-1:0]  rd_addr,
  output logic               rsp_valid,
  output logic [BEAT_W-1:0]  rsp_data,

  // WRITES: hot packer, cold packer, swap corrections
  input  logic [2:0]         wr_valid,
  output logic [2:0]         wr_ready,
  input  logic [ADDR_W-1:0]  wr_addr [3],
  input  logic [BEAT_W-1:0]  wr_data [3],
  input  logic [STRB_W-1:0]  wr_strb [3],
  output logic [2:0]         wr_done,

  // EVENTS AND ACTIVITY
  output logic               ev_rd_discard,
  output logic               rd_busy,
  output logic               wr_busy
);

  // READ REQUEST REGISTERS
  // The pin register and a skid register behind it. The ready pin only enables the pin
  // register and settles the valid bits; rd_ready comes from registers alone.
  logic                rd_or_valid_q;
  logic [ADDR_W-1:0]   rd_or_addr_q;
  logic                rd_sk_valid_q;
  logic [ADDR_W-1:0]   rd_sk_addr_q;
  logic [6:0]          rd_count_q;    // requests taken and not yet answered
  logic                rd_or_free;
  logic                rd_take;
  logic                rsp_valid_q;
  logic                discard_q;
  logic [BEAT_W-1:0]   rsp_data_q;

  assign rd_ready   = ~rst & ~quiet & ~rd_sk_valid_q & ~rd_count_q[6];
  assign rd_take    = rd_valid & rd_ready;
  assign rd_or_free = ~rd_or_valid_q | dram_rd_req_ready;

  always_ff @(posedge clk_rd) begin
    if (rst) begin
      rd_or_valid_q <= 1'b0;
      rd_sk_valid_q <= 1'b0;
    end else if (rd_sk_valid_q) begin
      if (rd_or_free) begin
        rd_or_valid_q <= 1'b1;
        rd_sk_valid_q <= 1'b0;
      end
    end else if (rd_or_free) begin
      rd_or_valid_q <= rd_take;
    end else begin
      rd_sk_valid_q <= rd_take;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (rd_or_free)
      rd_or_addr_q <= rd_sk_valid_q ? rd_sk_addr_q : rd_addr;

    if (~rd_sk_valid_q)
      rd_sk_addr_q <= rd_addr;
  end

  assign dram_rd_req_valid = rd_or_valid_q;
  assign dram_rd_req_addr  = rd_or_addr_q;

  // OUTSTANDING READS
  // A request counts from the extractor handshake, so the 64 include those still held in
  // the two registers.
  always_ff @(posedge clk_rd) begin
    if (rst)
      rd_count_q <= '0;
    else if (rd_take & ~rsp_valid_q)
      rd_count_q <= rd_count_q + 1'b1;
    else if (rsp_valid_q & ~rd_take)
      rd_count_q <= rd_count_q - 1'b1;
  end

  // READ RESPONSE REGISTER
  // It loads from the pins in reset too, so a response in the first cycle in which rst_n is
  // high, sampled at the edge at which rst falls, is discarded and counted. quiet is high
  // from the first edge of a reset, so rsp_valid_q is low from the second, and every user
  // of both registers is held in reset while they can be high.
  always_ff @(posedge clk_rd) begin
    rsp_valid_q <= dram_rd_rsp_valid & ~quiet;
    discard_q   <= dram_rd_rsp_valid & quiet;
  end

  // The beat register has no enable: it loads in every clocked cycle, and rsp_valid
  // marks the beats that count.
  always_ff @(posedge clk_rd) begin
    rsp_data_q <= dram_rd_rsp_data;
  end

  assign rsp_valid     = rsp_valid_q;
  assign rsp_data      = rsp_data_q;
  assign ev_rd_discard = discard_q;
  assign rd_busy       = (|rd_count_q) | discard_q;

  // WRITE REQUEST REGISTERS
  logic                wr_or_valid_q;
  logic [2:0]          wr_or_source_q;
  logic [ADDR_W-1:0]   wr_or_addr_q;
  logic [BEAT_W-1:0]   wr_or_data_q;
  logic [STRB_W-1:0]   wr_or_strb_q;
  logic                wr_sk_valid_q;
  logic [2:0]          wr_sk_source_q;
  logic [ADDR_W-1:0]   wr_sk_addr_q;
  logic [BEAT_W-1:0]   wr_sk_data_q;
  logic [STRB_W-1:0]   wr_sk_strb_q;

  // WRITE ARBITER
  // Round robin from the source after the last winner.
  logic [1:0]          wr_last_q;     // winner was source 0 or 1; zero after source 2
  logic [2:1]          wr_above;
  logic [2:0]          wr_grant;
  logic                wr_room;
  logic                wr_take;
  logic [ADDR_W-1:0]   wr_new_addr;
  logic [BEAT_W-1:0]   wr_new_data;
  logic [STRB_W-1:0]   wr_new_strb;

  assign wr_above = wr_valid[2:1] & {wr_last_q[1] | wr_last_q[0], wr_last_q[0]};

  always_comb begin
    if (wr_above[1])
      wr_grant = 3'b010;
    else if (wr_above[2])
      wr_grant = 3'b100;
    else if (wr_valid[0])
      wr_grant = 3'b001;
    else if (wr_valid[1])
      wr_grant = 3'b010;
    else
      wr_grant = {wr_valid[2], 2'b00};
  end

  assign wr_room  = ~rst & ~quiet & ~wr_sk_valid_q;
  assign wr_ready = wr_grant & {3{wr_room}};
  assign wr_take  = wr_room & (|wr_valid);

  always_comb begin
    wr_new_addr = '0;
    wr_new_data = '0;
    wr_new_strb = '0;
    for (int i = 0; i < 3; i++) begin
      wr_new_addr = wr_new_addr | (wr_addr[i] & {ADDR_W{wr_grant[i]}});
      wr_new_data = wr_new_data | (wr_data[i] & {BEAT_W{wr_grant[i]}});
      wr_new_strb = wr_new_strb | (wr_strb[i] & {STRB_W{wr_grant[i]}});
    end
  end

  always_ff @(posedge clk_wr) begin
    if (rst)
      wr_last_q <= '0;
    else if (wr_take)
      wr_last_q <= wr_grant[1:0];
  end

  // WRITE PIN AND SKID REGISTERS
  logic                wr_or_free;
  logic [2:0]          wr_done_q;

  assign wr_or_free = ~wr_or_valid_q | dram_wr_req_ready;

  always_ff @(posedge clk_wr) begin
    if (rst) begin
      wr_or_valid_q  <= 1'b0;
      wr_sk_valid_q  <= 1'b0;
      wr_or_source_q <= '0;
      wr_sk_source_q <= '0;
    end else begin
      if (wr_sk_valid_q) begin
        if (wr_or_free) begin
          wr_or_valid_q <= 1'b1;
          wr_sk_valid_q <= 1'b0;
        end
      end else if (wr_or_free) begin
        wr_or_valid_q <= wr_take;
      end else begin
        wr_sk_valid_q <= wr_take;
      end

      if (wr_or_free)
        wr_or_source_q <= wr_sk_valid_q ? wr_sk_source_q : wr_grant;

      if (~wr_sk_valid_q)
        wr_sk_source_q <= wr_grant;
    end
  end

  always_ff @(posedge clk_wr) begin
    if (wr_or_free) begin
      wr_or_addr_q <= wr_sk_valid_q ? wr_sk_addr_q : wr_new_addr;
      wr_or_data_q <= wr_sk_valid_q ? wr_sk_data_q : wr_new_data;
      wr_or_strb_q <= wr_sk_valid_q ? wr_sk_strb_q : wr_new_strb;
    end

    if (~wr_sk_valid_q) begin
      wr_sk_addr_q <= wr_new_addr;
      wr_sk_data_q <= wr_new_data;
      wr_sk_strb_q <= wr_new_strb;
    end
  end

  assign dram_wr_req_valid = wr_or_valid_q;
  assign dram_wr_req_addr  = wr_or_addr_q;
  assign dram_wr_req_data  = wr_or_data_q;
  assign dram_wr_req_strb  = wr_or_strb_q;

  // WRITE DONE
  always_ff @(posedge clk_wr) begin
    if (rst)
      wr_done_q <= '0;
    else
      wr_done_q <= wr_or_source_q & {3{wr_or_valid_q & dram_wr_req_ready}};
  end

  assign wr_done = wr_done_q;
  assign wr_busy = wr_or_valid_q | (|wr_done_q);

endmodule
