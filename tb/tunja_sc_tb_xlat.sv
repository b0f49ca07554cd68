module tunja_sc_tb_xlat (
  input  logic         clk,
  input  logic         cas_req_valid,
  output logic         cas_req_ready,
  input  logic [4:0]   cas_req_tag,
  input  logic [30:0]  cas_req_line,
  input  logic [31:0]  cas_req_expected,
  input  logic [31:0]  cas_req_new,
  input  logic [13:0]  cas_req_slot,
  output logic         cas_rsp_valid,
  output logic [4:0]   cas_rsp_tag,
  output logic         cas_rsp_pass
);

  import tunja_sc_tb_pkg::*;

  // PENDING REQUESTS BY TAG
  bit               busy     [32];
  longint unsigned  due      [32];
  logic [30:0]      line     [32];
  logic [31:0]      expected [32];
  logic [31:0]      new_loc  [32];
  logic [13:0]      slot     [32];
  bit pending = 0;
  logic [113:0] held;

  initial begin
    cas_req_ready = 1'b0;
    cas_rsp_valid = 1'b0;
    cas_rsp_tag = '0;
    cas_rsp_pass = 1'b0;
    for (int t = 0; t < 32; t++)
      busy[t] = 0;
  end

  // The swap is decided when its response is driven, so a pointer moved by a rewrite while
  // the request was in flight makes it fail.
  always @(negedge clk) begin
    int pick;
    int candidates;
    bit ready;

    // RESPONSES
    pick = -1;
    candidates = 0;
    for (int t = 0; t < 32; t++) begin
      if (busy[t] && due[t] <= cycle) begin
        candidates++;
        if (pick < 0 || (!xlat_reorder && due[t] < due[pick]) ||
            (xlat_reorder && $urandom_range(candidates - 1) == 0))
          pick = t;
      end
    end
    if (pick >= 0) begin
      cas_rsp_valid = 1'b1;
      cas_rsp_tag = 5'(pick);
      cas_rsp_pass = cas_execute(line[pick], expected[pick], new_loc[pick], int'(slot[pick]));
      busy[pick] = 0;
      cas_inflight--;
    end else begin
      cas_rsp_valid = 1'b0;
    end

    // REQUESTS
    if (xlat_quiet && cas_req_valid === 1'b1)
      fail("CAS requested in reset or in the xlat_quiet window after it");
    if (pending && (cas_req_valid !== 1'b1 ||
                    {cas_req_tag, cas_req_line, cas_req_slot, cas_req_expected, cas_req_new} !== held))
      fail("CAS request changed before it was taken");
    ready = !xlat_hold && ($urandom_range(99) >= xlat_stall_pct);
    cas_req_ready = ready;
    pending = 0;
    if (ports_live && cas_req_valid === 1'b1) begin
      if (ready) begin
        if (busy[cas_req_tag])
          fail($sformatf("CAS tag %0d reused while cas_inflight", cas_req_tag));
        busy[cas_req_tag] = 1;
        due[cas_req_tag] = cycle + xlat_latency + ((xlat_jitter > 0) ? $urandom_range(xlat_jitter) : 0);
        line[cas_req_tag] = cas_req_line;
        expected[cas_req_tag] = cas_req_expected;
        new_loc[cas_req_tag] = cas_req_new;
        slot[cas_req_tag] = cas_req_slot;
        cas_inflight++;
        if (cas_inflight > cas_out_max)
          cas_out_max = cas_inflight;
        issued_lines.push_back(cas_req_line);
        if (cas_req_slot == 14'(SEG_SLOTS - 1))
          issued_last_slot.push_back(cas_req_line);
        on_cas_request(cas_req_line, cas_req_expected, cas_req_new, int'(cas_req_slot));
      end else begin
        pending = 1;
        held = {cas_req_tag, cas_req_line, cas_req_slot, cas_req_expected, cas_req_new};
      end
    end
    cas_waiting = pending;
  end

endmodule
