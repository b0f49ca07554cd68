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

  int errors = 0;
  int axi_rises = 0;
  int rank_rises = 0;
  int core_rises = 0;
  int regs_rises = 0;
  int config_rises = 0;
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
  // axi_edge before a clk edge must predict a clk_axi rise at that edge, clk_axi_phase
  // after it must mark the cycle that the rise starts, and rst_axi must hold across it.
  // In functional mode clk_config must rise in exactly the clk cycles in which clk_regs
  // rises, in reset too.
  logic axi_edge_before;
  logic rst_axi_before;
  int   rises_before;
  int   regs_before;
  int   config_before;
  logic checking = 1'b0;

  always @(posedge clk) begin
    axi_edge_before = axi_edge;
    rst_axi_before = rst_axi;
    rises_before = axi_rises;
    regs_before = regs_rises;
    config_before = config_rises;
    cycle++;
    #0.1;
    if (checking && !scan_mode) begin
      if (rst_axi != rst_axi_before && axi_rises != rises_before)
        fail("rst_axi changed at a clk_axi edge");
      if ((axi_rises != rises_before) != axi_edge_before)
        fail("axi_edge does not match the clk_axi rise");
      if (clk_axi_phase != (axi_rises != rises_before))
        fail("clk_axi_phase does not mark the first cycle of a clk_axi period");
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

  // Holds rst_n low for length cycles, releases it and checks the restart in the
  // middle of each following cycle.
  // Out of running, rst_axi rises at the first edge after rst that is no clk_axi edge, so
  // the first clk_axi edge that samples rst_n low is one of the running clk_axi domain.
  // The divider keeps running in reset, and clk_config rises with every clk_axi edge while
  // rst_axi is high, and at the two clk_axi edges of the stretch whatever en_regs is.
  // From a power-up state the divider is unknown, and it keeps running in reset, so only
  // the set at the second edge after rst falls gives it a phase: the power-up reset is
  // checked from there on, and its stretch, which counts the edges that are known, is not.
  task automatic reset_and_check(input int length, input bit power_up = 1'b0);
    int axi_at_release;
    int config_at_release;
    int config_in_reset;
    int axi_in_reset;
    int rises_at_second;
    logic running;
    @(negedge clk);
    running = rst_n && !rst && !rst_axi;
    rst_n = 1'b0;
    if (power_up) begin
      repeat (length) @(negedge clk);
      if (!rst || !quiet)
        fail("rst or quiet not asserted in the power-up reset");
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
      if ($isunknown({rst_axi, axi_edge, clk_axi}))
        fail("clock root still unknown four cycles after the power-up reset");
      checking = 1'b1;
      repeat (2) @(negedge clk);
      if (rst)
        fail("rst still asserted six cycles after the power-up reset");
      return;
    end
    @(negedge clk);
    if (!rst || !quiet)
      fail("rst or quiet not asserted one edge after rst_n falls");
    if (running && rst_axi)
      fail("rst_axi asserted at the edge that first samples rst_n low");
    rises_at_second = axi_rises;
    @(negedge clk);
    if (running && rst_axi != (axi_rises == rises_at_second))
      fail($sformatf("rst_axi is %b after the second edge, which %s a clk_axi edge", rst_axi,
                     axi_rises == rises_at_second ? "is not" : "is"));
    @(negedge clk);
    if (!rst_axi)
      fail("rst_axi not asserted three edges after rst_n falls");
    config_in_reset = config_rises;
    axi_in_reset = axi_rises;
    repeat (length - 3) @(negedge clk);
    if (axi_rises - axi_in_reset < (length - 4) / 2)
      fail($sformatf("clk_axi rose %0d times in %0d cycles of reset", axi_rises - axi_in_reset, length - 3));
    if (config_rises - config_in_reset != axi_rises - axi_in_reset)
      fail($sformatf("clk_config rose %0d times with %0d clk_axi edges in reset", config_rises - config_in_reset,
                     axi_rises - axi_in_reset));
    rst_n = 1'b1;
    axi_at_release = axi_rises;
    config_at_release = config_rises;
    for (int k = 0; k <= 5; k++) begin
      @(negedge clk);

      // The divider runs until the second edge after rst falls, which sets it high, so
      // the release edge can be a clk_axi edge of the reset, and the first edge after it
      // can come a cycle early.
      if (k == 0 && axi_rises == axi_at_release + 1) begin
        axi_at_release++;
        config_at_release++;
      end
      if (k == 1 && axi_rises == axi_at_release + 1 && config_rises == config_at_release + 1)
        continue;
      if (rst)
        fail("rst still asserted after release");
      if (rst_axi != (k < 5))
        fail($sformatf("rst_axi is %b %0d cycles after release", rst_axi, k));
      if (axi_rises != axi_at_release + k / 2)
        fail($sformatf("clk_axi rose %0d times %0d cycles after release", axi_rises - axi_at_release, k));
      if (config_rises != config_at_release + k / 2)
        fail($sformatf("clk_config rose %0d times %0d cycles after release", config_rises - config_at_release, k));
    end
  endtask

  initial begin
    int start;
    int length;

    // FIRST RESET
    cycles(3);
    reset_and_check(8, 1'b1);

    // QUIET WINDOW
    length = 5;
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
