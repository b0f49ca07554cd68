  // SHARED PIECES OF THE TESTS
  function automatic recipe_t recipe(int seg, int lines, int size_mode, int live_pct,
                                     int reloc_pct, int age, int unsigned line_base);
    recipe_t r;
    r.seg = seg;
    r.lines = lines;
    r.size_mode = size_mode;
    r.live_pct = live_pct;
    r.reloc_pct = reloc_pct;
    r.age = age;
    r.seed = 32'h00D0_0000 + 32'(seg) + 32'(seed << 12);
    r.line_base = line_base;
    return r;
  endfunction

  task automatic wait_released_one(input int seg, input longint unsigned limit);
    int segs [$];
    segs.push_back(seg);
    wait_released(segs, limit);
  endtask

  // Waits until every victim nominated so far is released and no new one came for a while.
  task automatic wait_cleaning_done(input longint unsigned limit);
    longint unsigned start;
    longint unsigned calm;
    bit busy;
    start = cycle;
    calm = cycle;
    forever begin
      repeat (64) @(negedge clk);
      busy = 0;
      foreach (victim_order[i])
        if (is_victim[victim_order[i]])
          busy = 1;
      if (busy || victim_order.size() == 0)
        calm = cycle;
      if (cycle > calm + 12000)
        return;
      if (cycle > start + limit) begin
        foreach (victim_order[i])
          if (is_victim[victim_order[i]])
            fail($sformatf("victim %0d never released", victim_order[i]));
        return;
      end
    end
  endtask

  task automatic supply_free(input int first, input int count, input int target);
    for (int s = first; s < first + count; s++)
      free_pool.push_back(s);
    free_target = target;
    service_on = 1;
  endtask

  function automatic bit case_victim(int seg);
    for (int i = 0; i < case_len; i++)
      if (case_mem[i][127:120] == 8'h04 && int'(case_mem[i][119:104]) == seg)
        return 1;
    return 0;
  endfunction

  // Builds every segment of the case and checks the bench's expansion against the model's.
  task automatic build_case_segments(output int victims [$]);
    recipe_t r;
    int granules;
    int lines;
    victims.delete();
    for (int i = 0; i < case_len; i++) begin
      if (case_mem[i][127:120] == 8'h04)
        victims.push_back(int'(case_mem[i][119:104]));
      if (case_mem[i][127:120] != 8'h01)
        continue;
      r = case_recipe(case_mem[i]);
      build_segment(r, case_victim(r.seg), granules, lines);
      register_segment(r, granules, lines);
      for (int k = 0; k < case_len; k++)
        if (case_mem[k][127:120] == 8'h02 && int'(case_mem[k][119:104]) == r.seg &&
            (int'(case_mem[k][103:88]) != lines || int'(case_mem[k][87:56]) != granules))
          fail($sformatf("segment %0d built with %0d lines %0d granules, model has %0d, %0d",
                         r.seg, lines, granules, case_mem[k][103:88], case_mem[k][87:56]));
    end
  endtask

  // Victims of one pass may come in any order, but never ahead of an earlier pass's.
  task automatic check_nomination_order();
    int pass_of [int];
    int last;
    for (int i = 0; i < case_len; i++)
      if (case_mem[i][127:120] == 8'h04)
        pass_of[int'(case_mem[i][119:104])] = int'(case_mem[i][103:88]);
    last = 0;
    foreach (victim_order[i]) begin
      if (!pass_of.exists(victim_order[i])) begin
        fail($sformatf("segment %0d nominated, the model nominates it never", victim_order[i]));
        continue;
      end
      if (pass_of[victim_order[i]] < last)
        fail($sformatf("segment %0d nominated after a victim of a later pass", victim_order[i]));
      last = pass_of[victim_order[i]];
    end
    if (victim_order.size() != pass_of.size())
      fail($sformatf("%0d victims nominated, the model has %0d", victim_order.size(),
                     pass_of.size()));
  endtask

  function automatic void progress(string what);
    if (trace > 0)
      $display("progress %0d: %s", cycle, what);
  endfunction

  function automatic void print_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int victims [$];
    int model_lines;
    longint unsigned idle_start;
    longint unsigned idle_end;
    real busy;
    real per_line;
    load_case("tests/cases/workload.hex");
    cold_age = int'(case_param(2));
    setup(int'(case_param(1)));
    build_case_segments(victims);
    model_lines = 0;
    for (int i = 0; i < case_len; i++)
      if (case_mem[i][127:120] == 8'h02 && case_victim(int'(case_mem[i][119:104])))
        model_lines += int'(case_mem[i][103:88]);
    expander_open(100);
    supply_free(200, 32, 2);
    traffic_gap = 12;
    victim_share = 25;

    // IDLE WINDOW
    traffic_on = 1;
    repeat (200) @(negedge clk);
    idle_start = cycle;
    repeat (3000) @(negedge clk);
    idle_end = cycle;
    if (rd_beats != 0 || wr_beats != 0)
      fail("DRAM traffic while cleaning was disabled");

    // BUSY WINDOW
    configure(max_bucket, 1);
    kick_epoch();
    wait_released(victims, 120000);
    traffic_on = 0;
    check_nomination_order();
    if (n_dest_entries > model_lines || n_dest_entries + rewrites < model_lines)
      fail($sformatf("%0d lines packed, the model moves %0d less at most %0d rewritten",
                     n_dest_entries, model_lines, rewrites));

    busy = real'(last_pass - first_map_read);
    per_line = (n_pass > 0) ? busy / real'(n_pass) : 1.0e9;
    print_figure("cycles_per_line", per_line);
    $display("FIGURE swap_entries %0d", cas_out_max);
    print_figure("read_beats_per_cycle", real'(rd_beats_last - rd_beats_start) / busy);
    print_figure("write_beats_per_cycle", real'(wr_beats_last - wr_beats_start) / busy);
    $display("FIGURE lines_moved %0d", n_pass);
    $display("FIGURE reads_outstanding %0d", rd_out_max);
    print_figure("idle_start_ns", ns_of(idle_start));
    print_figure("idle_end_ns", ns_of(idle_end));
    print_figure("busy_start_ns", ns_of(first_map_read));
    print_figure("busy_end_ns", ns_of(last_pass));
    if (per_line > 2.0)
      fail($sformatf("%0.3f cycles per moved line, more than 2.0", per_line));
    final_checks(0, 1);
  endtask

  // RESET IN MID-TRAFFIC
  task automatic first_access_check();
    longint unsigned taken;
    bit done;
    taken = 0;
    done = 0;
    while (!done) begin
      @(negedge clk);
      if (cycle > reset_rise + 200) begin
        fail("first AXI read after reset never answered");
        break;
      end
      if (clk_axi_phase !== 1'b0)
        continue;
      if (s_axil_arvalid && s_axil_arready === 1'b1 && taken == 0)
        taken = cycle + 1;
      if (s_axil_rvalid === 1'b1) begin
        if (taken == 0)
          fail("AXI read data before its address was taken");
        if (s_axil_rdata !== 32'h5C5C_0001 || s_axil_rresp !== 2'b00)
          fail($sformatf("first read after reset gives %h, response %0d", s_axil_rdata,
                         s_axil_rresp));
        done = 1;
      end
      axi_wait_phase(1'b1);
      if (taken != 0)
        s_axil_arvalid = 1'b0;
    end
    s_axil_rready = 1'b0;
    axi_read_open = 0;
    first_access_armed = 0;
    $display("FIGURE first_axi_cycles %0d", taken - reset_rise);
    if (taken > reset_rise + 9)
      fail($sformatf("first AXI transfer taken at the %0dth clk edge after rst_n rose",
                     taken - reset_rise));
    axi_busy = 0;
  endtask

  task automatic resynchronize();
    logic [38:0] entry;
    logic [63:0] map_entry;
    int lines;
    int granules;

    // Every segment that may have been nominated goes back to CLOSED
    for (int seg = 0; seg < SEGMENTS; seg++) begin
      if (is_dest[seg] || !(sh_state[seg] == ST_CLOSED || is_victim[seg]))
        continue;
      table_read(seg, entry);
      // A victim released just before the reset was lost with the released-victim FIFO.
      if (is_victim[seg] && entry[38:37] == 2'(ST_FREE)) begin
        handle_release(seg);
        continue;
      end
      if (is_victim[seg] && entry[38:37] != 2'(ST_VICTIM))
        fail($sformatf("victim %0d reads state %0d after reset", seg, entry[38:37]));
      if (entry[31:0] != {sh_lines[seg], sh_gran[seg]})
        fail($sformatf("segment %0d counts %h after reset, expected %h", seg, entry[31:0],
                       {sh_lines[seg], sh_gran[seg]}));
      if (entry[38:37] == 2'(ST_VICTIM))
        table_cmd(OP_WRITE, seg, {2'(ST_CLOSED), entry[36:0]});
      is_victim[seg] = 0;
    end
    victim_order.delete();

    // Every destination the block had opened is recounted from its map and closed
    for (int seg = 0; seg < SEGMENTS; seg++) begin
      if (!is_dest[seg])
        continue;
      table_read(seg, entry);
      if (entry[38:37] != 2'(ST_OPEN))
        continue;
      lines = 0;
      granules = 0;
      for (int slot = 0; slot < SEG_SLOTS; slot++) begin
        map_entry = get_entry(seg, slot);
        if (map_entry == 0 || map_entry[51])
          break;
        if (map_entry[49]) begin
          lines++;
          granules += int'(map_entry[48:47]) + 1;
        end
      end
      if (lines == 0 && get_entry(seg, 0) == 0)
        continue;
      dest_pre_reset[seg] = 1;
      table_cmd(OP_WRITE, seg, {2'(ST_CLOSED), cur_epoch, 15'(lines), 17'(granules)});
      is_dest[seg] = 0;
      $display("resynchronized destination %0d: %0d live lines", seg, lines);
    end
  endtask

  task automatic test_reset();
    int victims [$];
    int resp;
    load_case("tests/cases/workload.hex");
    cold_age = int'(case_param(2));
    setup(int'(case_param(1)));
    build_case_segments(victims);
    expander_open(100);
    supply_free(200, 32, 2);
    traffic_gap = 12;
    victim_share = 25;
    traffic_on = 1;
    configure(max_bucket, 1);
    kick_epoch();
    while (n_pass < 500 && cycle < 100000)
      @(negedge clk);
    if (cas_inflight == 0 || dram_inflight == 0)
      fail("no CAS or read in flight when the reset came");

    // Reset with an AXI write open, in the cycle whose clk_axi_phase the run asks for
    traffic_on = 0;
    wait_notices();
    service_pause();
    rewrite(other_lines[5], 2, NOTICE_AT_RISE);
    first_access_armed = 1;
    count_discards = 1;
    fork
      axi_write(R_FLUSH_WAIT, 32'd256, 4'hF, resp);
    join_none
    while (s_axil_awvalid !== 1'b1)
      @(negedge clk);
    while (clk_axi_phase !== 1'(!reset_phase))
      @(negedge clk);
    reset_arm = cycle + 1;
    @(negedge clk);
    if (clk_axi_phase !== 1'(reset_phase))
      fail("reset did not start in the requested divider phase");
    @(negedge clk);
    if (rst_n)
      fail("reset did not start");
    while (!rst_n)
      @(negedge clk);
    axi_busy = 1;
    first_access_check();
    repeat (2100) @(negedge clk);
    count_discards = 0;
    $display("reset %0d: %0d to %0d responses discarded", reset_phase, discards_low,
             discards_high);
    reg_write(R_DATA_BASE, data_base);
    reg_write(R_RMAP_BASE, rmap_base);
    reg_write(R_COLD_AGE, cold_age);
    resynchronize();
    progress("resynchronized");
    supply_free(232, 16, 2);
    traffic_on = 1;
    configure(max_bucket, 1);
    kick_epoch();
    progress("cleaning resumed");
    wait_cleaning_done(150000);
    progress("cleaning done");
    traffic_on = 0;
    final_checks(1, 1);
  endtask

  // TABLE, RANKER AND NOTICE PORT
  // Each byte of every RW register written alone, so only that byte may change. CTRL.ENABLE
  // and the IRQ enables stay low, because the table is not initialised yet.
  task automatic strobe_walk();
    logic [11:0] addrs [10] = '{R_CTRL, R_IRQ_ENABLE, R_DATA_BASE, R_RMAP_BASE, R_COLD_AGE,
                                R_DRAIN, R_FLUSH_WAIT, R_FREE_LOW, R_ARG_LO, R_ARG_HI};
    logic [31:0] widths [10] = '{32'h0000_00F0, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1F,
                                 32'hFFFF, 32'hFFFF, 32'h1F, 32'hFFFF_FFFF, 32'h7F};
    logic [31:0] resets [10] = '{32'h80, 32'h0, 32'h0, 32'h0, 32'd8, 32'd64, 32'd256, 32'd2,
                                 32'h0, 32'h0};
    logic [31:0] want;
    logic [31:0] data;
    logic [31:0] lane;
    int resp;
    for (int r = 0; r < 10; r++) begin
      want = resets[r];
      for (int b = 0; b < 4; b++) begin
        data = 32'h5AC3_96E7 ^ (32'h1111_1111 << r);
        if (addrs[r] == R_CTRL || addrs[r] == R_IRQ_ENABLE)
          data = data & 32'hFFFF_FFF0;
        lane = 32'hFF << (8 * b);
        axi_write(addrs[r], data, 4'(1 << b), resp);
        if (resp != RESP_OK)
          fail($sformatf("write of %h with strobe %0d answered %0d", addrs[r], b, resp));
        want = (want & ~(lane & widths[r])) | (data & lane & widths[r]);
        expect_reg(addrs[r], want, $sformatf("register %h after byte %0d alone", addrs[r], b));
      end
      axi_write(addrs[r], 32'h0, 4'b0101, resp);
      want = want & ~(32'h00FF_00FF & widths[r]);
      expect_reg(addrs[r], want, $sformatf("register %h after bytes 0 and 2", addrs[r]));
      reg_write(addrs[r], resets[r]);
    end
  endtask

  task automatic check_registers();
    int resp;
    logic [31:0] data;
    logic [11:0] unlisted [5] = '{12'h02C, 12'h048, 12'h05C, 12'h0C0, 12'hFFC};
    expect_reg(R_ID, 32'h5C5C_0001, "ID");
    expect_reg(R_CTRL, 32'h0000_0080, "CTRL reset");
    expect_reg(R_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_reg(R_DATA_BASE, 32'h0, "DATA_BASE reset");
    expect_reg(R_RMAP_BASE, 32'h0, "RMAP_BASE reset");
    expect_reg(R_COLD_AGE, 32'd8, "COLD_AGE reset");
    expect_reg(R_DRAIN, 32'd64, "DRAIN_INTERVAL reset");
    expect_reg(R_FLUSH_WAIT, 32'd256, "FLUSH_WAIT reset");
    expect_reg(R_FREE_LOW, 32'd2, "FREE_LOW reset");
    expect_reg(R_ARG_LO, 32'h0, "CMD_ARG_LO reset");
    expect_reg(R_ARG_HI, 32'h0, "CMD_ARG_HI reset");
    for (int c = 0; c < 8; c++)
      expect_reg(R_CNT_NOTICES + 12'(4 * c), 32'h0, "counter reset");
    for (int b = 0; b < 16; b++)
      expect_reg(R_HIST0 + 12'(4 * b), 32'h0, "HIST reset");
    expect_reg(R_RELEASED_POP, 32'h0, "RELEASED_POP empty");

    // Unlisted offsets
    foreach (unlisted[i]) begin
      logic [11:0] addr;
      addr = unlisted[i];
      axi_read(addr, data, resp);
      if (resp != RESP_SLVERR || data != 0)
        fail($sformatf("read of unlisted %h gives %h, response %0d", addr, data, resp));
      axi_write(addr, 32'hFFFF_FFFF, 4'hF, resp);
      if (resp != RESP_SLVERR)
        fail($sformatf("write of unlisted %h answered %0d", addr, resp));
    end

    // Byte strobes
    axi_write(R_DRAIN, 32'h0000_1234, 4'b0011, resp);
    axi_write(R_DRAIN, 32'hFFFF_AB00, 4'b0010, resp);
    expect_reg(R_DRAIN, 32'h0000_AB34, "DRAIN_INTERVAL byte strobes");
    axi_write(R_DATA_BASE, 32'h1122_3344, 4'b1010, resp);
    expect_reg(R_DATA_BASE, 32'h1100_3300, "DATA_BASE byte strobes");
    reg_write(R_DRAIN, 32'd64);
    reg_write(R_DATA_BASE, 32'h0);
    strobe_walk();
    axi_write(R_CMD, {3'b000, 13'd5, 13'h0, 3'(OP_READ)}, 4'b0111, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("CMD with a strobe low answered %0d", resp));
    axi_write(R_FREE_PUSH, 32'd77, 4'b0001, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("FREE_PUSH with strobes low answered %0d", resp));
    expect_reg(R_STATUS, 32'h8, "STATUS in the quiet window after reset");
  endtask

  task automatic notice_bursts();
    int resp;
    int refused;
    bit full_seen;
    logic [31:0] data;
    logic [38:0] entry;
    longint unsigned start;

    // Full rate to different segments of bank 2, with commands on that bank queued behind it
    for (int k = 0; k < 600; k++)
      notice_raw(1026 + 4 * (k % 16), k, 1 + k % 4, 2);
    repeat (20) @(negedge clk);
    refused = 0;
    full_seen = 0;
    for (int k = 0; k < 6; k++) begin
      start = cycle;
      axi_write(R_CMD, {3'b000, 13'(1026 + 4 * k), 13'h0, 3'(OP_READ)}, 4'hF, resp);
      if (cycle > start + 40)
        fail($sformatf("AXI write of CMD took %0d cycles during a notice burst", cycle - start));
      if (resp == RESP_SLVERR)
        refused++;
      reg_read(R_STATUS, data);
      full_seen |= data[1];
    end
    if (ntc_q.size() == 0)
      fail("notice burst ended before the command queue was filled");
    if (refused == 0 || !full_seen)
      fail($sformatf("command queue never full behind a bank burst (%0d refused)", refused));
    wait_notices();
    reg_write(R_IRQ_STATUS, 32'hF);

    // Full rate to one segment leaves bank cycles for a READ on the same bank
    for (int k = 0; k < 600; k++)
      notice_raw(1027, k, 2, 2);
    repeat (20) @(negedge clk);
    table_read(1031, entry);
    if (ntc_q.size() == 0)
      fail("READ on the bank of a one-segment burst waited for the burst to end");
    if (entry != shadow_entry(1031))
      fail($sformatf("segment 1031 reads %h, expected %h", entry, shadow_entry(1031)));
    wait_notices();

    // A notice in the cycle after a taken one is dropped, counted and flagged
    reg_write(R_IRQ_ENABLE, 32'h4);
    notice_raw(1028, 1, 1, 2);
    notice_raw(1028, 2, 3, 1);
    wait_notices();
    repeat (8) @(negedge clk);
    reg_read(R_IRQ_STATUS, data);
    if (!data[2])
      fail("IRQ_STATUS.NOTICE_ERROR not set by a notice too close to another");
    if (irq !== 1'b1)
      fail("irq low with NOTICE_ERROR enabled and set");
    expect_reg(R_CNT_DROPPED, n_dropped, "CNT_NOTICES_DROPPED");
    reg_write(R_IRQ_STATUS, 32'h4);
    repeat (8) @(negedge clk);
    if (irq !== 1'b0)
      fail("irq still high after NOTICE_ERROR was cleared");
    reg_write(R_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_table();
    logic [127:0] r;
    int seg;
    int hist [16];
    int victims [$];
    longint unsigned start;
    logic [31:0] data;
    bit same;
    wait_reset_done();
    check_registers();
    setup(8);
    load_case("tests/cases/table.hex");
    for (int i = 0; i < case_len; i++)
      if (case_mem[i][127:120] >= 8'h11 && case_mem[i][127:120] <= 8'h19) begin
        map_zeroed[int'(case_mem[i][119:104])] = 1;
        put_entry(int'(case_mem[i][119:104]), 0, end_entry());
      end
    supply_free(600, 0, 0);
    for (int i = 0; i < case_len; i++) begin
      r = case_mem[i];
      seg = int'(r[119:104]);
      case (r[127:120])
        8'h10: init_table();
        8'h11: table_cmd(OP_OPEN, seg, '0);
        8'h12: table_cmd(OP_CLOSE, seg, r[78:40]);
        8'h13: begin
          if (r[39])
            expect_entry(seg, r[38:0], {2'b11, 37'h0}, "state after release");
          else begin
            if (shadow_entry(seg) != r[38:0])
              fail($sformatf("bench shadow of segment %0d is %h, the model has %h", seg,
                             shadow_entry(seg), r[38:0]));
            expect_entry(seg, r[38:0], {39{1'b1}}, $sformatf("table record %0d", i));
          end
        end
        8'h14: table_cmd(OP_WRITE, seg, r[78:40]);
        8'h15: begin
          kick_epoch();
          if (cur_epoch != r[4:0])
            fail($sformatf("epoch %0d, the model has %0d", cur_epoch, r[4:0]));
        end
        8'h16: begin
          for (int k = 0; k < int'(r[103:88]); k++)
            notice_raw(seg, k, int'(r[47:40]), 2);
          wait_notices();
        end
        8'h17: begin
          hist[seg] = int'(r[13:0]);
          if (seg == 15) begin
            start = cycle;
            forever begin
              same = 1;
              for (int b = 0; b < 16 && same; b++) begin
                reg_read(R_HIST0 + 12'(4 * b), data);
                same = (int'(data[13:0]) == hist[b]);
              end
              if (same)
                break;
              if (cycle > start + PASS_BOUND) begin
                for (int b = 0; b < 16; b++) begin
                  reg_read(R_HIST0 + 12'(4 * b), data);
                  if (int'(data[13:0]) != hist[b])
                    fail($sformatf("HIST%0d reads %0d, the model has %0d", b, data[13:0],
                                   hist[b]));
                end
                break;
              end
              repeat (256) @(negedge clk);
            end
          end
        end
        8'h18: begin
          for (int k = 0; k < int'(r[103:88]); k++)
            notice_raw(seg, k, int'(r[87:80]), 2);
          while (ntc_q.size() > int'(r[103:88]) / 2)
            @(negedge clk);
          table_cmd(OP_CLOSE, seg, r[78:40]);
          wait_notices();
        end
        8'h19: begin
          for (int k = 0; k < int'(r[103:88]); k++)
            notice_raw(seg, k, int'(r[47:40]), 2);
          repeat (40) @(negedge clk);
          kick_epoch();
          if (cur_epoch != r[4:0])
            fail($sformatf("epoch %0d, the model has %0d", cur_epoch, r[4:0]));
          if (ntc_q.size() == 0)
            fail("notices ended before the pass began");
          wait_notices();
        end
        8'h1A: begin
          configure(int'(r[43:40]), 1);
          kick_epoch();
          if (cur_epoch != r[4:0])
            fail($sformatf("epoch %0d, the model has %0d", cur_epoch, r[4:0]));
        end
        8'h04: victims.push_back(seg);
        8'h1B: begin
          wait_released(victims, 100000);
          check_nomination_order();
          configure(8, 0);
        end
        default: ;
      endcase
    end
    notice_bursts();
    init_with_notices();
    init_between_banks();
    scan_end_histogram();
  endtask

  // Notices during INIT, in each bank: one to a row already cleared is applied, two distinct
  // rows ahead of the bank's counter wait in the holding buffer, and a third row ahead loses
  // its count update. The rows sit far from the counter, so the outcome does not hang on
  // exact cycles.
  task automatic init_with_notices();
    int dropped_before;
    dropped_before = n_dropped;
    reg_write(R_IRQ_STATUS, 32'h8);
    table_cmd(OP_INIT, 0, '0);
    repeat (60) @(negedge clk);
    for (int b = 0; b < 4; b++)
      notice_raw(8 + b, b, 2, 2);
    for (int b = 0; b < 4; b++)
      notice_raw(8000 + b, 10 + b, 1, 2);
    for (int b = 0; b < 4; b++)
      notice_raw(8004 + b, 20 + b, 3, 2);
    for (int b = 0; b < 4; b++)
      notice_raw(8000 + b, 30 + b, 2, 2);
    for (int b = 0; b < 4; b++)
      notice_raw(8008 + b, 40 + b, 4, 2);
    wait_notices();

    // The third row ahead keeps its count, so the shadow takes the notice back.
    for (int b = 0; b < 4; b++) begin
      sh_lines[8008 + b] = sh_lines[8008 + b] + 15'd1;
      sh_gran[8008 + b] = sh_gran[8008 + b] + 17'd4;
      n_dropped++;
    end
    wait_cmd_done();
    for (int b = 0; b < 4; b++) begin
      expect_entry(8 + b, {2'(ST_FREE), 5'd0, 15'h7FFF, 17'h1FFFE}, {39{1'b1}},
                   "notice after INIT's row");
      expect_entry(8000 + b, {2'(ST_FREE), 5'd0, 15'h7FFE, 17'h1FFFD}, {39{1'b1}},
                   "two notices merged ahead of INIT");
      expect_entry(8004 + b, {2'(ST_FREE), 5'd0, 15'h7FFF, 17'h1FFFD}, {39{1'b1}},
                   "notice ahead of INIT");
      expect_entry(8008 + b, 39'h0, {39{1'b1}}, "third row ahead of INIT");
    end
    expect_reg(R_CNT_DROPPED, n_dropped, "CNT_NOTICES_DROPPED after INIT");
    if (n_dropped != dropped_before + 4)
      fail("bench lost count of dropped notices");
  endtask

  // Notices during INIT to rows between the counters of two banks. Bursts to rows behind in
  // banks 0, 1 and 2 hold those counters back by 600, 300 and 150 rows, so every bank ends
  // the bursts at its own row, each 150 rows or more from the next. A row between two
  // counters is then written by INIT in one bank and not yet in the other. Each bank also
  // takes a row behind while a row ahead waits, so both buffer entries are used.
  task automatic init_between_banks();
    int bursts [3] = '{300, 150, 75};
    int rows [11] = '{735, 300, 735, 960, 1500, 960, 660, 660, 1035, 850, 1035};
    int banks [11] = '{0, 0, 2, 1, 3, 3, 0, 1, 2, 2, 3};
    table_cmd(OP_INIT, 0, '0);
    repeat (60) @(negedge clk);
    for (int b = 0; b < 3; b++)
      for (int k = 0; k < bursts[b]; k++)
        notice_raw(4 * (k % 50) + b, k, 1, 2);
    for (int i = 0; i < 11; i++)
      notice_raw(4 * rows[i] + banks[i], 100 + i, 1, 2);
    wait_notices();
    wait_cmd_done();
    for (int i = 0; i < 11; i++)
      expect_entry(4 * rows[i] + banks[i], {2'(ST_FREE), 5'd0, 15'h7FFF, 17'h1FFFF},
                   {39{1'b1}}, $sformatf("notice to row %0d of bank %0d during INIT", rows[i],
                                         banks[i]));
    for (int b = 0; b < 3; b++)
      expect_entry(4 * 7 + b, shadow_entry(4 * 7 + b), {39{1'b1}}, "notices behind INIT");
  endtask

  // The scan's last two rows are CLOSED, in buckets of their own.
  task automatic scan_end_histogram();
    table_cmd(OP_WRITE, 8190, {2'(ST_CLOSED), cur_epoch, 15'd2000, 17'd9000});
    table_cmd(OP_WRITE, 8191, {2'(ST_CLOSED), cur_epoch, 15'd9000, 17'd30000});
    table_cmd(OP_WRITE, 4000, {2'(ST_CLOSED), cur_epoch, 15'd5000, 17'd21000});
    final_checks(0, 1);
  endtask

  // NOTICE BEFORE DRAIN AND REWRITES BEFORE CAS
  task automatic test_drain();
    recipe_t v;
    recipe_t w;
    int head;
    int unsigned line;
    int sent;
    longint unsigned port_cycle;
    int delays [5] = '{5, 5, 6, 9, 5};
    int picked;
    setup(8);
    v = recipe(20, 1500, 4, 100, 0, 10, 32'h0400_0000);
    add_segment(v, 1);
    expander_open(100);
    supply_free(300, 16, 2);
    repeat (300) @(negedge clk);
    dram_wr_hold = 1;
    configure(8, 1);
    kick_epoch();

    // The entries wait for credit that only a write can return, so the next one drains no
    // earlier than the cycle after the port takes the first write.
    for (int round = 0; round < 5; round++) begin
      while ((vict_first_read[20] == 0 || last_data_read < vict_first_read[20] ||
              cycle < last_data_read + 300) && cycle < 200000)
        @(negedge clk);
      head = -1;
      for (int slot = 0; slot < v.lines; slot++) begin
        line = v.line_base + slot;
        if (loc_seg(ptr_loc[line]) == 20 && !data_beat_read.exists(data_addr(20, 4 * slot))) begin
          head = slot;
          break;
        end
      end
      if (head < 0) begin
        fail("no entry left waiting in the drained victim");
        break;
      end
      // The first entry without a data read has left the chunk buffers and counts as handed
      // on, so its copy is allowed; the one behind it is still in the chunk buffers.
      rewrite(v.line_base + head, 4);
      wait_notices();
      line = v.line_base + head + 1;
      must_not_copy[line] = 1;
      sent = ntc_sent;
      rewrite(line, 4);
      while (ntc_sent == sent)
        @(negedge clk);
      port_cycle = ntc_sent_cycle + 1;
      while (cycle < port_cycle + longint'(delays[round]))
        @(negedge clk);
      dram_wr_hold = 0;
      repeat (150) @(negedge clk);
      dram_wr_hold = 1;
    end
    dram_wr_hold = 0;
    wait_released_one(20, 60000);

    // Rewrites between packing and CAS: while the translation block holds off, the tracker
    // fills and the lines in it are killed before their requests; the request already at the
    // pins must stay and fail.
    w = recipe(21, 400, 0, 100, 0, 0, 32'h0410_0000);
    add_segment(w, 1);
    xlat_hold = 1;
    watch_packed = 1;
    kick_epoch();
    while (vict_first_read[21] == 0 && cycle < 200000)
      @(negedge clk);
    repeat (800) @(negedge clk);
    watch_packed = 0;
    $display("%0d lines packed while the translation block held off", packed_lines.size());
    for (int k = 1; k < packed_lines.size() && k < 19; k += 2) begin
      rewrite(packed_lines[k], 1 + k % 4);
      wait_notices();
    end
    packed_lines.delete();
    repeat (100) @(negedge clk);
    xlat_hold = 0;

    // Rewrites of lines whose requests are in flight
    issued_lines.delete();
    picked = 0;
    repeat (3000) begin
      @(negedge clk);
      if (issued_lines.size() > 0) begin
        line = issued_lines.pop_front();
        picked++;
        if (picked % 3 == 1 && ntc_q.size() < 2)
          rewrite(line, 2);
      end
    end
    wait_released_one(21, 60000);
    if (n_dest_entries == n_cas_req)
      fail("no swap was dropped before its request");
    final_checks(0, 0);
  endtask

  // STALLS: EMPTY FREE FIFO, WRITE PORT HELD, COLD LINE RATE, LONE HOT LINE
  task automatic test_stall();
    recipe_t v;
    int passes;
    real per_line;
    int unsigned lone;
    setup(8);
    expander_open(100);
    configure(8, 1);

    // No free segment while 64 reads are in flight
    dram_latency = 64;
    v = recipe(30, 600, 4, 100, 0, 0, 32'h0500_0000);
    add_segment(v, 1);
    kick_epoch();
    repeat (3000) @(negedge clk);
    if (wr_beats != 0)
      fail("DRAM write without a free segment");
    $display("FIGURE reads_outstanding_no_free %0d", rd_out_max);
    supply_free(400, 24, 2);
    wait_released_one(30, 60000);

    // Write port not ready
    v = recipe(31, 600, 4, 100, 0, 10, 32'h0510_0000);
    add_segment(v, 1);
    dram_wr_hold = 1;
    kick_epoch();
    repeat (3000) @(negedge clk);
    dram_wr_hold = 0;
    wait_released_one(31, 60000);
    dram_latency = 40;

    // All-cold victim of 4-granule lines at the line rate
    v = recipe(32, 1200, 4, 100, 0, 10, 32'h0520_0000);
    add_segment(v, 1);
    passes = n_pass;
    kick_epoch();
    wait_released_one(32, 60000);
    per_line = real'(last_pass - vict_first_read[32]) / real'(n_pass - passes);
    print_figure("cold_cycles_per_line", per_line);
    if (per_line > 2.0)
      fail($sformatf("all-cold victim moved at %0.3f cycles per line", per_line));

    // The same with the write port stalling half the time
    v = recipe(33, 1200, 4, 100, 0, 10, 32'h0530_0000);
    add_segment(v, 1);
    dram_wr_stall_pct = 50;
    dram_rd_stall_pct = 20;
    kick_epoch();
    wait_released_one(33, 80000);
    dram_wr_stall_pct = 0;
    dram_rd_stall_pct = 0;

    // A single hot line with nothing behind it
    v = recipe(34, 64, 2, 0, 0, 0, 32'h0540_0000);
    add_segment(v, 1);
    lone = v.line_base + 20;
    put_entry(34, 20, make_entry(lone, 40, 2, 1, 0, 0));
    put_line(34, 40, 2, lone, 0);
    point(lone, make_loc(34, 40, 2), 20, 0);
    table_cmd(OP_CLOSE, 34, {7'h0, 15'd1, 17'd2});
    kick_epoch();
    wait_released_one(34, 20000);
    if (!is_dest[loc_seg(ptr_loc[lone])])
      fail("the lone hot line was not moved");

    // A CLOSE alone starts the pass, once the last release's sweep is long over
    repeat (20000) @(negedge clk);
    v = recipe(35, 64, 2, 100, 0, 0, 32'h0550_0000);
    add_segment(v, 1);
    wait_released_one(35, 20000);

    // Hot and cold lines of every size with FLUSH_WAIT at its largest. No beat may be written
    // partly filled before its lines have waited that long, and no destination fills here, so
    // until the data reads end every data beat is written once and whole.
    reg_write(R_FLUSH_WAIT, 32'h0000_FFFF);
    data_written.delete();
    partial_data_writes = 0;
    data_rewrites = 0;
    flush_watch = 1;
    v = recipe(36, 800, 0, 100, 50, 0, 32'h0560_0000);
    add_segment(v, 1);
    while ((vict_first_read[36] == 0 || last_data_read < vict_first_read[36] ||
            cycle < last_data_read + 1000) && cycle < watchdog_cycles - 20000)
      @(negedge clk);
    flush_watch = 0;
    $display("early flush window: %0d data beats written, %0d partly filled, %0d again",
             data_written.size(), partial_data_writes, data_rewrites);
    if (data_written.size() == 0)
      fail("no data beat written with FLUSH_WAIT at its largest");
    if (partial_data_writes != 0 || data_rewrites != 0)
      fail($sformatf("%0d data beats written partly filled and %0d again before FLUSH_WAIT",
                     partial_data_writes, data_rewrites));
    reg_write(R_FLUSH_WAIT, 32'd256);
    wait_released_one(36, 20000);
    final_checks(0, 0);
  endtask

  // DESTINATIONS FILLED TO THE END
  task automatic test_fill();
    int victims [$];
    int seg_of [int unsigned];
    logic [63:0] entry;
    logic [38:0] table_entry;
    int lines;
    int granules;
    int seg;
    int requested;
    int last_slot_fails;
    int full;
    bit done;
    int unsigned line;
    load_case("tests/cases/fill.hex");
    cold_age = int'(case_param(2));
    setup(int'(case_param(1)));
    build_case_segments(victims);
    expander_open(100);
    supply_free(300, 16, 2);
    configure(max_bucket, 1);
    issued_lines.delete();
    issued_last_slot.delete();
    kick_epoch();

    // Every 97th line is rewritten while its swap is in flight, so its CAS fails among the
    // passes of whichever destination holds it, the ones closing with swaps still pending
    // included. The line in each destination's last slot is rewritten as well, so every
    // close waits on a failed swap while lines of the packer's next destination pass.
    requested = 0;
    last_slot_fails = 0;
    done = 0;
    fork
      begin
        wait_released(victims, 300000);
        done = 1;
      end
      while (!done) begin
        @(negedge clk);
        if (issued_lines.size() > 0) begin
          line = issued_lines.pop_front();
          requested++;
          if (requested % 97 == 0 && ntc_q.size() == 0)
            rewrite(line, 2);
        end
        if (issued_last_slot.size() > 0) begin
          rewrite(issued_last_slot.pop_front(), 2);
          last_slot_fails++;
        end
      end
    join
    if (n_fail == 0)
      fail("no CAS failed in the fill run");
    full = 0;
    for (int i = 0; i < case_len; i++)
      if (case_mem[i][127:120] == 8'h05 && case_mem[i][33])
        full++;
    if (last_slot_fails != full)
      fail($sformatf("%0d last-slot swaps made to fail, the model closes %0d destinations",
                     last_slot_fails, full));
    check_nomination_order();
    final_checks(0, 0);
    for (int s = 0; s < SEGMENTS; s++)
      if (is_dest[s] && get_entry(s, 0) != 0)
        seg_of[int'(get_entry(s, 0) & 64'h7FFF_FFFF)] = s;
    for (int i = 0; i < case_len; i++) begin
      if (case_mem[i][127:120] != 8'h05)
        continue;
      if (!seg_of.exists(int'(case_mem[i][30:0]))) begin
        fail($sformatf("no destination starts with line %h", case_mem[i][30:0]));
        continue;
      end
      seg = seg_of[int'(case_mem[i][30:0])];
      lines = 0;
      granules = 0;
      for (int slot = 0; slot < SEG_SLOTS; slot++) begin
        entry = get_entry(seg, slot);
        if (entry == 0 || entry[51])
          break;
        lines++;
        granules += int'(entry[48:47]) + 1;
      end
      if (lines != int'(case_mem[i][87:64]) || granules != int'(case_mem[i][63:40]))
        fail($sformatf("destination %0d holds %0d lines %0d granules, the model %0d, %0d", seg,
                       lines, granules, case_mem[i][87:64], case_mem[i][63:40]));
      if ((dest_end[seg] >= 0) != case_mem[i][32])
        fail($sformatf("destination %0d end entry %0d, the model %0d", seg, dest_end[seg] >= 0,
                       case_mem[i][32]));
      table_read(seg, table_entry);
      if ((table_entry[38:37] == 2'(ST_CLOSED)) != case_mem[i][33])
        fail($sformatf("destination %0d state %0d, the model closes it: %0d", seg,
                       table_entry[38:37], case_mem[i][33]));
    end
  endtask

  // RANDOM STALLS, LATENCIES AND OUT-OF-ORDER ANSWERS
  task automatic test_random();
    recipe_t v;
    int victims [$];
    setup(1);
    v = recipe(12, 3000, 0, 20, 10, 0, 32'h0600_0000);
    add_segment(v, 1);
    v = recipe(13, 2000, 0, 35, 0, 10, 32'h0610_0000);
    add_segment(v, 1);
    v = recipe(64, 2560, 4, 100, 0, 0, 32'h0620_0000);
    add_segment(v, 0);
    v = recipe(65, 2560, 3, 100, 0, 0, 32'h0630_0000);
    add_segment(v, 0);
    expander_open(100);
    supply_free(200, 32, 2);
    dram_jitter = 60;
    dram_rd_stall_pct = 20;
    dram_wr_stall_pct = 20;
    xlat_latency = 10;
    xlat_jitter = 90;
    xlat_reorder = 1;
    xlat_stall_pct = 20;
    traffic_gap = 8;
    victim_share = 40;
    traffic_on = 1;
    configure(1, 1);
    kick_epoch();
    repeat (1000) @(negedge clk);
    victims = '{12, 13};
    wait_released(victims, 150000);
    final_checks(0, 1);
  endtask

  // CREDIT PER STREAM AND EVERY VICTIM SLOT
  task automatic test_slots();
    recipe_t v;
    recipe_t by_seg [int];
    int victims [$];
    int first;
    int head;
    int next;
    int unsigned line;
    setup(8);
    expander_open(100);
    supply_free(300, 40, 2);
    configure(8, 1);

    // Cold lines of exactly the hot stream's credit, then hot lines
    v = recipe(40, 60, 4, 100, 0, 10, 32'h0800_0000);
    add_segment(v, 1);
    kick_epoch();
    wait_released_one(40, 20000);
    v = recipe(41, 200, 4, 100, 0, 0, 32'h0810_0000);
    add_segment(v, 1);
    kick_epoch();
    wait_released_one(41, 20000);

    // All-hot victim while the write port is held long enough to fill the copy buffer
    v = recipe(42, 600, 4, 100, 0, 0, 32'h0820_0000);
    dram_wr_hold = 1;
    add_segment(v, 1);
    kick_epoch();
    repeat (3000) @(negedge clk);
    dram_wr_hold = 0;
    wait_released_one(42, 60000);

    // Eight victims in flight, in two generations of the same slots. Each victim stops for
    // write credit, and entries in the bitmap words after the one the extractor holds are
    // rewritten, so the clear must come from the slot's bitmap.
    for (int generation = 0; generation < 2; generation++) begin
      first = victim_order.size();
      victims.delete();
      for (int i = 0; i < 8; i++) begin
        v = recipe(48 + 8 * generation + i, 300, 4, 100, 0, 10,
                   32'h0900_0000 + 32'((8 * generation + i) << 16));
        add_segment(v, 1);
        by_seg[v.seg] = v;
        victims.push_back(v.seg);
      end
      dram_wr_hold = 1;
      kick_epoch();
      for (int k = 0; k < 8; k++) begin
        while (victim_order.size() <= first + k && cycle < watchdog_cycles - 1000)
          @(negedge clk);
        if (victim_order.size() <= first + k) begin
          fail("fewer than eight victims nominated");
          break;
        end
        v = by_seg[victim_order[first + k]];
        waiting_slot(v, head);
        if (head >= 0)
          for (int word = head / 64 + 1; word <= head / 64 + 2; word++)
            if (64 * word + 1 < v.lines) begin
              line = v.line_base + 64 * word + 1;
              must_not_copy[line] = 1;
              rewrite(line, 4);
              wait_notices();
            end
        dram_wr_hold = 0;
        if (k == 7)
          break;
        while (victim_order.size() <= first + k + 1 && cycle < watchdog_cycles - 1000)
          @(negedge clk);
        next = victim_order[first + k + 1];
        while (!data_beat_read.exists(data_addr(next, 0)) && cycle < watchdog_cycles - 1000)
          @(negedge clk);
        dram_wr_hold = 1;
      end
      dram_wr_hold = 0;
      wait_released(victims, 60000);
    end
    final_checks(0, 0);
  endtask

  // PROTOCOL-MODEL COUNTEREXAMPLES
  // Waits until the victim's extractor stops for want of write credit and returns the first
  // live slot whose data was never read.
  task automatic waiting_slot(input recipe_t v, output int head);
    int unsigned line;
    while ((vict_first_read[v.seg] == 0 || last_data_read < vict_first_read[v.seg] ||
            cycle < last_data_read + 300) && cycle < watchdog_cycles - 1000)
      @(negedge clk);
    head = -1;
    for (int slot = 0; slot < v.lines; slot++) begin
      line = v.line_base + slot;
      if (loc_seg(ptr_loc[line]) == v.seg &&
          !data_beat_read.exists(data_addr(v.seg, loc_off(ptr_loc[line])))) begin
        head = slot;
        break;
      end
    end
    if (head < 0)
      fail($sformatf("no entry of victim %0d waiting", v.seg));
  endtask

  task automatic test_protocol();
    recipe_t v;
    recipe_t x;
    recipe_t y;
    int unsigned line;
    int unsigned late_line;
    int head;
    int k;
    int ahead;
    int saved_off;
    int saved_slot;
    longint unsigned port_cycle;
    longint unsigned released_seen;
    longint unsigned last_notice;
    logic [31:0] data;
    setup(1);
    for (int s = 64; s < 66; s++) begin
      v = recipe(s, 2560, 4, 100, 0, 0, 32'h0780_0000 + 32'(s << 16));
      add_segment(v, 0);
    end
    expander_open(100);
    supply_free(300, 32, 2);

    // Notices in every cycle of a pass that clamps and nominates the segment they name; the
    // map read is held so that the entry still reads VICTIM afterwards. The counts keep the
    // segment in bucket 0 however many notices come before the ranker reads it.
    map_zeroed[60] = 1;
    put_entry(60, 0, end_entry());
    table_cmd(OP_WRITE, 60, {2'(ST_CLOSED), cur_epoch - 5'd24, 15'd15000, 17'd28000});
    dram_rd_hold = 1;
    configure(1, 1);
    k = 0;
    for (int n = 0; n < 20; n++) begin
      notice_raw(60, k, 1, 2);
      k++;
    end
    kick_epoch();
    ahead = 0;
    while (ahead < 200 && k < 12000) begin
      @(negedge clk);
      if (ntc_q.size() < 2) begin
        notice_raw(60, k, 1, 2);
        k++;
        if (ahead > 0 || (dram_rd_req_valid === 1'b1 && dram_rd_req_addr == map_addr(60, 0)))
          ahead++;
      end
    end
    wait_notices();
    if (ahead == 0)
      fail("segment 60 was not nominated");
    expect_entry(60, {2'(ST_VICTIM), cur_epoch - 5'd24, 15'(15000 - k), 17'(28000 - k)},
                 {39{1'b1}}, "notices through a clamp and a nomination");
    dram_rd_hold = 0;
    wait_released_one(60, 20000);

    // NO_CORRECTION and MARK_OVER_ALLOCATION: rewrites whose notices reach the compare
    // around the cycle in which the line's CAS response frees its swap entry
    // A CLOSE starts the pass that nominates a segment closed with age 0.
    v = recipe(50, 400, 2, 100, 0, 0, 32'h0710_0000);
    issued_lines.delete();
    k = 0;
    add_segment(v, 1);
    while (is_victim[50] || !victim_ever[50]) begin
      @(negedge clk);
      if (issued_lines.size() > 0) begin
        line = issued_lines.pop_front();
        k++;
        if (k % 4 == 0 && ntc_q.size() == 0)
          rewrite(line, 1, NOTICE_NOW, cycle + longint'(xlat_latency) - 4 + longint'(k % 9));
      end
      if (cycle > watchdog_cycles - 100000)
        break;
    end
    wait_released_one(50, 20000);
    if (k < 80)
      fail($sformatf("only %0d swaps seen for the timed notices", k));

    // NO_DRAIN: the map is read after every line of the victim was rewritten, while their
    // notices are still on the way; the release must wait for them
    v = recipe(51, 16, 1, 100, 0, 0, 32'h0720_0000);
    service_pause();
    dram_latency = 8;
    dram_rd_hold = 1;
    add_segment(v, 1);
    while (!(dram_rd_req_valid === 1'b1 && dram_rd_req_addr == map_addr(51, 0)) &&
           cycle < watchdog_cycles - 100000)
      @(negedge clk);
    last_notice = cycle + 20 + 2 * v.lines;
    for (int slot = 0; slot < v.lines; slot++)
      rewrite(v.line_base + slot, 1, NOTICE_NOW, cycle + 20 + 2 * slot);
    repeat (4) @(negedge clk);
    dram_rd_hold = 0;
    released_seen = 0;
    while (released_seen == 0 && cycle < last_notice + 2000) begin
      reg_read(R_STATUS, data);
      if (data[27:24] != 0)
        released_seen = cycle;
    end
    if (released_seen == 0)
      fail("victim 51 never released");
    else if (released_seen <= last_notice)
      fail($sformatf("victim 51 released by cycle %0d, before its last notice at %0d",
                     released_seen, last_notice));
    pop_released();
    service_on = 1;
    dram_latency = 40;
    if (vmap_live[map_addr(51, 0)] != 0 || vmap_live[map_addr(51, 8)] != 0)
      fail("the map of victim 51 was read before its lines were rewritten");

    // EARLY_NOMINATION: a line rewritten into a segment that closes and is nominated while
    // the notice for the line's older copy is still on the way
    saved_off = exp_off;
    saved_slot = exp_slot;
    expander_open(52);
    late_line = other_lines[3];
    rewrite(late_line, 2, NOTICE_HELD);
    for (int i = 0; i < 6; i++)
      rewrite(other_lines[10 + i], 1 + i % 4);
    wait_notices();
    issued_lines.delete();
    expander_close();
    exp_seg = 100;
    exp_off = saved_off;
    exp_slot = saved_slot;
    forever begin
      @(negedge clk);
      if (issued_lines.size() > 0 && issued_lines.pop_front() == late_line)
        break;
      if (cycle > watchdog_cycles - 100000) begin
        fail("the line rewritten into segment 52 was never requested");
        break;
      end
    end
    release_held();
    wait_released_one(52, 20000);
    if (!is_dest[loc_seg(ptr_loc[late_line])])
      fail("a late notice for an older copy stopped the swap of the newest copy");

    // NO_FORWARD, FORWARD_ANY_VICTIM, ACCEPT_CLOSE_NOTICES and EXTRACTOR_IN_WRITE_CYCLE:
    // notices for entries ahead of the one waiting, for the same bit of the other victim, two
    // notices a cycle apart, then a storm while the extractor moves through the words
    x = recipe(53, 768, 4, 100, 0, 10, 32'h0730_0000);
    y = recipe(54, 768, 4, 100, 0, 10, 32'h0740_0000);
    add_segment(x, 1);
    add_segment(y, 1);
    dram_wr_hold = 1;
    kick_epoch();
    while (vict_first_read[53] == 0 && vict_first_read[54] == 0 && cycle < watchdog_cycles - 100000)
      @(negedge clk);
    if (vict_first_read[54] != 0 && (vict_first_read[53] == 0 ||
                                     vict_first_read[54] < vict_first_read[53])) begin
      v = x;
      x = y;
      y = v;
    end
    waiting_slot(x, head);
    if (head >= 0) begin
      // Entries well past the waiting one, in its bitmap word where there is room
      ahead = (head % 64 < 40) ? 16 : 64 - head % 64 + 4;
      must_not_copy[x.line_base + head + ahead] = 1;
      rewrite(x.line_base + head + ahead, 4);
      rewrite(y.line_base + head + ahead + 2, 4);
      wait_notices();
      must_not_copy[x.line_base + head + ahead + 6] = 1;
      rewrite(x.line_base + head + ahead + 6, 4);
      rewrite(x.line_base + head + ahead + 8, 4);
      ntc_q[1].gap = 1;
      wait_notices();
      port_cycle = ntc_sent_cycle + 1;
      while (cycle < port_cycle + 5)
        @(negedge clk);
      dram_wr_hold = 0;
      for (int i = 0; i < 150; i++) begin
        rewrite(x.line_base + head + ahead + 12 + 3 * i, 1 + i % 4);
        wait_notices();
      end
    end
    dram_wr_hold = 0;
    wait_released_one(x.seg, 40000);
    wait_released_one(y.seg, 40000);
    if (head >= 0 && !is_dest[loc_seg(ptr_loc[x.line_base + head + ahead + 2])])
      fail("a notice for the other victim stopped a line of the victim being drained");
    final_checks(0, 0);
  endtask
