// Smoke test of the grade's clock root, with the clk gate of the configuration copies.
`timescale 1ns/1ps
module sc_clocks_1100_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic en_rank = 1'b0;
  logic en_regs = 1'b0;
  logic clk_core;
  logic clk_rank;
  logic clk_vict;
  logic clk_extr;
  logic clk_hot;
  logic clk_cold;
  logic clk_swap;
  logic clk_wr;
  logic clk_axi;
  logic clk_regs;
  logic clk_config;
  logic rst;
  logic rst_axi;
  logic axi_edge;
  logic quiet;
  logic clk_axi_phase;
  logic axi_open;

  int errors = 0;
  int axi_rises = 0;
  int rank_rises = 0;
  int core_rises = 0;
  int regs_rises = 0;
  int config_rises = 0;
  int reset_rises = 0;                  // clk_axi rises that sampled rst_axi high
  int phase_resets [2] = '{0, 0};       // resets from running, by the edge of the first rise
  int cycle = 0;

  always #0.5 clk = !clk;

  sc_clocks dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .en_rank       (en_rank),
    .en_vict       (1'b0),
    .en_extr       (1'b0),
    .en_hot        (1'b0),
    .en_cold       (1'b0),
    .en_swap       (1'b0),
    .en_wr         (1'b0),
    .en_regs       (en_regs),
    .axi_open      (axi_open),
    .clk_core      (clk_core),
    .clk_rank      (clk_rank),
    .clk_vict      (clk_vict),
    .clk_extr      (clk_extr),
    .clk_hot       (clk_hot),
    .clk_cold      (clk_cold),
    .clk_swap      (clk_swap),
    .clk_wr        (clk_wr),
    .clk_axi       (clk_axi),
    .clk_regs      (clk_regs),
    .clk_config    (clk_config),
    .rst           (rst),
    .rst_axi       (rst_axi),
    .axi_edge      (axi_edge),
    .quiet         (quiet),
    .clk_axi_phase (clk_axi_phase)
  );

  // PORT REGISTER
  // The register file's port register: every clk_axi rise loads rst_n && !rst_axi. It starts
  // unknown, as in the design.
  always @(posedge clk_axi) axi_open <= rst_n && !rst_axi;

  always @(posedge clk_axi) axi_rises++;
  always @(posedge clk_rank) rank_rises++;
  always @(posedge clk_core) core_rises++;
  always @(posedge clk_regs) regs_rises++;
  always @(posedge clk_config) config_rises++;

  task automatic fail(input string what);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // EDGE STROBES
  // Each clk edge records the values before it. axi_edge before a clk edge must predict a
  // clk_axi rise at that edge, clk_axi_phase after it must mark the cycle that the rise
  // starts, and rst_axi must hold across it. In functional mode clk_config must rise in
  // exactly the clk cycles in which clk_regs rises, in reset too.
  logic clk_axi_before;
  logic open_before;
  logic axi_edge_before;
  logic rst_axi_before;
  logic rose;
  int   rises_before;
  int   regs_before;
  int   config_before;
  logic checking = 1'b0;

  always @(posedge clk) begin
    clk_axi_before = clk_axi;
    open_before = axi_open;
    axi_edge_before = axi_edge;
    rst_axi_before = rst_axi;
    rises_before = axi_rises;
    regs_before = regs_rises;
    config_before = config_rises;
    cycle++;
    #0.1;
    rose = axi_rises != rises_before;
    if (rose && rst_axi_before === 1'b1)
      reset_rises++;
    if (checking && !scan_mode) begin
      if (rst_axi !== rst_axi_before && rose)
        fail("rst_axi changed at a clk_axi edge");
      if (rose !== axi_edge_before)
        fail($sformatf("axi_edge %b does not match the clk_axi rise (%0d)", axi_edge_before, rose));
      if (clk_axi_phase !== rose)
        fail($sformatf("clk_axi_phase %b does not mark the first cycle of a clk_axi period", clk_axi_phase));
    end
    if (checking && !scan_mode && !scan_en) begin
      if (config_rises - config_before != regs_rises - regs_before)
        fail($sformatf("clk_config rose %0d times and clk_regs %0d times at one clk edge (en_regs %b, rst_axi %b)",
                       config_rises - config_before, regs_rises - regs_before, en_regs, rst_axi_before));
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // RELEASE
  // e0 is the edge at which rst falls, the one that ends the first cycle in which rst_n is
  // high. The divider is high at e0, falls at e1 and is set high at e2, so clk_axi rises at
  // e2, e4, e6 and e8 after a reset of either phase. rst_axi is held over the rises at e2
  // and e4, and clk_config rises at both whatever en_regs is. The task returns after e8.
  task automatic release_and_check();
    int config_at_release;
    config_at_release = config_rises;
    rst_n = 1'b1;
    for (int k = 0; k <= 8; k++) begin
      @(negedge clk);
      if (rst !== 1'b0)
        fail($sformatf("rst is %b after e%0d", rst, k));
      if (rst_axi !== (k < 5))
        fail($sformatf("rst_axi is %b after e%0d", rst_axi, k));
      if (rose !== (k >= 2 && k % 2 == 0))
        fail($sformatf("clk_axi %s at e%0d of the release", rose ? "rose" : "did not rise", k));
      if (k == 0 && clk_axi !== 1'b1)
        fail($sformatf("clk_axi is %b after e0, not high", clk_axi));
      if (k <= 5 && config_rises != config_at_release + (k >= 2) + (k >= 4))
        fail($sformatf("clk_config rose %0d times up to e%0d", config_rises - config_at_release, k));
    end
  endtask

  // Puts the clock root into a power-up state: the reset registers in their reset state, the
  // divider high and the port register open.
  task automatic deposit_open_port();
    force dut.rst = 1'b1;
    force dut.rst_held = 1'b1;
    force dut.rst_released = 1'b1;
    force dut.divider = 1'b1;
    force axi_open = 1'b1;
    #0.1;
    release dut.rst;
    release dut.rst_held;
    release dut.rst_released;
    release dut.divider;
    release axi_open;
  endtask

  // RESET FROM RUNNING
  // rst_n is sampled low by length edges, r0 to r(length - 1). The divider toggles at r0, r1
  // and r2, and from r3 on it toggles while the port register is open and is high once it
  // has closed: clk_axi rises at r0 and r2, or at r1 and r3, and then stays high. The port
  // closes at the first of those rises and rst_axi rises before the second, so exactly one
  // rise in the reset samples rst_axi high. With held, the port register is held open from
  // before r0 to the negedge after r(held - 1). With deposit, the power-up state above is
  // set at the negedge after r(deposit - 1), and a clk_axi rise must close the port before
  // the divider stops.
  task automatic reset_and_check(input int length, input int held = 0, input int deposit = 0);
    int   reset_rises_at_entry;
    int   rises_at_deposit;
    int   config_in_reset;
    int   axi_in_reset;
    int   phase;
    logic running;
    @(negedge clk);
    running = rst_n && !rst && !rst_axi;
    if (!running)
      fail("reset started with the clock root not running");
    if (held > 0)
      force axi_open = 1'b1;
    reset_rises_at_entry = reset_rises;
    rst_n = 1'b0;
    for (int r = 0; r < length; r++) begin
      @(negedge clk);
      if (r == 0) begin
        if (!rst || !quiet)
          fail("rst or quiet not asserted one edge after rst_n falls");
        if (rst_axi)
          fail("rst_axi asserted at the edge that first samples rst_n low");
        phase = rose ? 0 : 1;
      end
      if (r == 1 && rst_axi !== !rose)
        fail($sformatf("rst_axi is %b after r1, which %s a clk_axi edge", rst_axi, rose ? "is" : "is not"));
      if (r == 2) begin
        if (!rst_axi)
          fail("rst_axi not asserted after r2");
        config_in_reset = config_rises;
        axi_in_reset = axi_rises;
      end
      if (r < 3 || open_before === 1'b1) begin
        if (clk_axi !== !clk_axi_before)
          fail($sformatf("the divider did not toggle at r%0d (axi_open %b, clk_axi %b to %b)", r, open_before,
                         clk_axi_before, clk_axi));
      end else if (clk_axi !== 1'b1) begin
        fail($sformatf("clk_axi is %b after r%0d with the port closed, not stopped high", clk_axi, r));
      end
      if (r == held - 1)
        release axi_open;
      if (deposit > 0 && r == deposit - 1) begin
        deposit_open_port();
        rises_at_deposit = axi_rises;
      end
    end
    if (axi_open !== 1'b0)
      fail($sformatf("port register %b at the end of the reset, not closed", axi_open));
    if (config_rises - config_in_reset != axi_rises - axi_in_reset)
      fail($sformatf("clk_config rose %0d times with %0d clk_axi edges in reset", config_rises - config_in_reset,
                     axi_rises - axi_in_reset));
    if (deposit > 0 && axi_rises == rises_at_deposit)
      fail("the divider stopped after the port was set open, with no clk_axi rise to close it");
    if (held == 0 && deposit == 0) begin
      if (reset_rises - reset_rises_at_entry != 1)
        fail($sformatf("%0d clk_axi rises sampled rst_axi high in the reset, not one", reset_rises - reset_rises_at_entry));
      phase_resets[phase]++;
    end
    release_and_check();
  endtask

  // POWER-UP RESET FROM X
  // Every register starts unknown. An unknown port or reset register takes the stop, so the
  // divider is high from the first edge, and clk_axi's step from X to high closes the port
  // there. axi_edge is known from the first edge and clk_axi_phase from the second, and
  // clk_axi does not rise again before the release.
  task automatic power_up_and_check(input int length);
    for (int n = 1; n <= length; n++) begin
      @(negedge clk);
      if (n == 1) begin
        if (dut.divider !== 1'b1 || clk_axi !== 1'b1)
          fail($sformatf("divider %b and clk_axi %b after the first edge of the power-up reset, not high",
                         dut.divider, clk_axi));
        if (axi_edge !== 1'b0 || rst !== 1'b1)
          fail($sformatf("axi_edge %b and rst %b after the first edge of the power-up reset", axi_edge, rst));
        if (axi_open !== 1'b0)
          fail($sformatf("port register %b after the first edge of the power-up reset, not closed", axi_open));
        checking = 1'b1;
      end else begin
        if (clk_axi !== 1'b1 || rose)
          fail($sformatf("clk_axi is %b after edge %0d of the power-up reset (rose %0d), not held high", clk_axi, n,
                         rose));
        if (clk_axi_phase !== 1'b0)
          fail($sformatf("clk_axi_phase is %b after edge %0d of the power-up reset", clk_axi_phase, n));
      end
    end
    if (!rst || !quiet)
      fail("rst or quiet not asserted in the power-up reset");
    release_and_check();
  endtask

  initial begin
    int start;
    int length;

    // FIRST RESET
    power_up_and_check(8);

    // QUIET WINDOW
    length = 8;
    while (quiet) begin
      @(negedge clk);
      length++;
    end
    if (length != 2048)
      fail($sformatf("quiet lasted %0d cycles after reset", length));

    // RESET AT BOTH DIVIDER PHASES
    reset_and_check(8);
    @(negedge clk);
    if (clk_axi_phase)
      @(negedge clk);
    reset_and_check(8);
    @(negedge clk);
    if (!clk_axi_phase)
      @(negedge clk);
    reset_and_check(8);

    // PORT HELD OPEN IN RESET
    @(negedge clk);
    if (clk_axi_phase)
      @(negedge clk);
    reset_and_check(12, 7);
    @(negedge clk);
    if (!clk_axi_phase)
      @(negedge clk);
    reset_and_check(12, 8);

    // PORT SET OPEN IN A STOPPED RESET
    reset_and_check(12, 0, 6);

    // UNIT GATES
    // The enables change at falling clk edges. Changed in the time step of a clk edge, they
    // race the gates' latches at the edges that are clk_axi edges too.
    cycles(2100);
    start = rank_rises;
    cycles(20);
    if (rank_rises != start)
      fail("clk_rank runs with its enable low");
    @(negedge clk);
    en_rank = 1'b1;
    cycles(2);
    start = rank_rises;
    cycles(20);
    if (rank_rises != start + 20)
      fail("clk_rank misses edges with its enable high");
    @(negedge clk);
    en_rank = 1'b0;
    cycles(1);
    start = core_rises;
    cycles(20);
    if (core_rises != start + 20)
      fail("clk_core is not free running");
    start = regs_rises;
    cycles(20);
    if (regs_rises != start)
      fail("clk_regs runs with its enable low");
    start = config_rises;
    cycles(20);
    if (config_rises != start)
      fail("clk_config runs with en_regs low");
    @(negedge clk);
    en_regs = 1'b1;
    cycles(4);
    start = regs_rises;
    cycles(20);
    if (regs_rises != start + 10)
      fail("clk_regs does not follow clk_axi");
    start = config_rises;
    cycles(20);
    if (config_rises != start + 10)
      fail("clk_config does not tick at every clk_axi edge with en_regs high");
    @(negedge clk);
    en_regs = 1'b0;

    // REGISTER ENABLE AT RANDOM
    // The register file moves en_regs in either clk cycle of a clk_axi period.
    start = config_rises;
    for (int k = 0; k < 400; k++) begin
      @(negedge clk);
      en_regs = $urandom_range(2) == 0;
    end
    @(negedge clk);
    en_regs = 1'b0;
    if (config_rises == start)
      fail("clk_config never ticked with en_regs at random");

    // RESET WITH EN_REGS HIGH
    en_regs = 1'b1;
    reset_and_check(8);
    cycles(10);
    @(negedge clk);
    en_regs = 1'b0;

    // GATES IN RESET
    @(negedge clk);
    rst_n = 1'b0;
    cycles(2);
    start = rank_rises;
    cycles(4);
    if (rank_rises != start + 4)
      fail("clk_rank stopped in reset");
    @(negedge clk);
    rst_n = 1'b1;
    cycles(8);

    // SCAN MODE
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    cycles(2);
    start = axi_rises;
    cycles(10);
    if (axi_rises != start + 10)
      fail("clk_axi does not follow clk in scan mode");
    start = rank_rises;
    cycles(10);
    if (rank_rises != start + 10)
      fail("scan_en does not open the gates");
    start = config_rises;
    cycles(10);
    if (config_rises != start + 10)
      fail("scan_en does not open the clk_config gate");

    for (int phase = 0; phase < 2; phase++)
      if (phase_resets[phase] == 0)
        fail($sformatf("no reset from running had its first clk_axi rise at r%0d", phase));

    if (errors == 0)
      $display("PASS sc_clocks_1100");
    else
      $error("sc_clocks_1100: %0d failures", errors);
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end

endmodule
