module tunja_sc_tb_dram (
  input  logic         clk,
  input  logic         dram_rd_req_valid,
  output logic         dram_rd_req_ready,
  input  logic [31:0]  dram_rd_req_addr,
  output logic         dram_rd_rsp_valid,
  output logic [511:0] dram_rd_rsp_data,
  input  logic         dram_wr_req_valid,
  output logic         dram_wr_req_ready,
  input  logic [31:0]  dram_wr_req_addr,
  input  logic [511:0] dram_wr_req_data,
  input  logic [63:0]  dram_wr_req_strb
);

  import tunja_sc_tb_pkg::*;

  // STATE
  longint unsigned due [$];
  logic [511:0] rsp_data [$];
  longint unsigned last_due = 0;
  bit rd_pending = 0;
  logic [31:0] rd_addr_held;
  bit wr_pending = 0;
  logic [31:0] wr_addr_held;
  logic [511:0] wr_data_held;
  logic [63:0] wr_strb_held;

  initial begin
    dram_rd_req_ready = 1'b0;
    dram_wr_req_ready = 1'b0;
    dram_rd_rsp_valid = 1'b0;
    dram_rd_rsp_data = '0;
  end

  // Every port is driven and sampled at the falling edge, half a cycle from the core's edges.
  always @(negedge clk) begin
    bit ready;
    int wait_cycles;
    int responded;
    int map_seg;
    int map_beat;

    // WRITE PORT
    if (dram_quiet && dram_wr_req_valid === 1'b1)
      fail("DRAM write requested in reset or in the dram_quiet window after it");
    if (wr_pending && (dram_wr_req_valid !== 1'b1 || dram_wr_req_addr !== wr_addr_held ||
                       dram_wr_req_data !== wr_data_held || dram_wr_req_strb !== wr_strb_held))
      fail("DRAM write request changed before it was taken");
    ready = !dram_wr_hold && ($urandom_range(99) >= dram_wr_stall_pct);
    dram_wr_req_ready = ready;
    wr_pending = 0;
    if (ports_live && dram_wr_req_valid === 1'b1) begin
      if (ready) begin
        on_dram_write(dram_wr_req_addr, dram_wr_req_data, dram_wr_req_strb);
        mem_write(dram_wr_req_addr, dram_wr_req_data, dram_wr_req_strb);
      end else begin
        wr_pending = 1;
        wr_addr_held = dram_wr_req_addr;
        wr_data_held = dram_wr_req_data;
        wr_strb_held = dram_wr_req_strb;
      end
    end

    // READ RESPONSES
    responded = 0;
    if (due.size() > 0 && due[0] <= cycle) begin
      dram_rd_rsp_valid = 1'b1;
      dram_rd_rsp_data = rsp_data.pop_front();
      void'(due.pop_front());
      responded = 1;
    end else begin
      dram_rd_rsp_valid = 1'b0;
    end
    dram_inflight -= responded;

    // READ REQUESTS
    if (dram_quiet && dram_rd_req_valid === 1'b1)
      fail("DRAM read requested in reset or in the dram_quiet window after it");
    if (rd_pending && (dram_rd_req_valid !== 1'b1 || dram_rd_req_addr !== rd_addr_held))
      fail("DRAM read request changed before it was taken");
    ready = !dram_rd_hold && ($urandom_range(99) >= dram_rd_stall_pct);
    dram_rd_req_ready = ready;
    rd_pending = 0;
    if (ports_live && dram_rd_req_valid === 1'b1) begin
      if (ready) begin
        wait_cycles = dram_latency + ((dram_jitter > 0) ? $urandom_range(dram_jitter) : 0);
        if (cycle + wait_cycles <= last_due)
          last_due = last_due + 1;
        else
          last_due = cycle + wait_cycles;
        due.push_back(last_due);
        rsp_data.push_back(mem_read(dram_rd_req_addr));
        on_dram_read(dram_rd_req_addr, mem_read(dram_rd_req_addr));
        data_beat_read[dram_rd_req_addr] = 1;
        if (!is_map(dram_rd_req_addr, map_seg, map_beat))
          last_data_read = cycle;
        dram_inflight++;
        if (dram_inflight > rd_out_max)
          rd_out_max = dram_inflight;
        if (dram_inflight > 64)
          fail($sformatf("%0d DRAM reads dram_inflight", dram_inflight));
        if (last_due > cycle + 2048)
          fail("DRAM model dram_latency set beyond 2,048 cycles");
      end else begin
        rd_pending = 1;
        rd_addr_held = dram_rd_req_addr;
      end
    end
    dram_rd_waiting = rd_pending;
    dram_wr_waiting = wr_pending;
  end

endmodule
