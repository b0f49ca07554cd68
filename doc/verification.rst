Tunja-SC verification
=====================

We verify the cleaner at its ports. The top-level testbench ``tunja_sc_tb`` instantiates
``tunja_sc`` once, as ``dut``, and surrounds it with models of everything the block talks
to: the DRAM controller, the translation block, the expander and software. It was written
from the specification and the interface note, without reference to the unit RTL. A
transaction-level Python model of the cleaner, ``model/tunja_sc_model.py``, generates the
directed cases and their expected results.

Testbench
---------

=================================  ===========================================================
file                               contents
=================================  ===========================================================
``tb/tunja_sc_tb_pkg.sv``          shared state: sparse DRAM, pointer table, utilization shadow,
                                   the port monitors and their checks
``tb/tunja_sc_tb_dram.sv``         DRAM controller model
``tb/tunja_sc_tb_xlat.sv``         translation block model
``tb/tunja_sc_tb.sv``              clock, reset, notice port, AXI4-Lite master, software and
                                   expander models, end-of-run checks
``tb/tunja_sc_tb_tests.svh``       the runs
``model/tunja_sc_model.py``        reference model and case generator (``cases``); from
                                   release 1.1 also ADD and the capture rule, with worked
                                   cases checked by ``selftest``
``eco/tb.patch``                   the testbench change of release 1.1
``tests/cases/*.hex``              cases written by the model
=================================  ===========================================================

Every port of the block is driven and sampled at the falling edge of ``clk``, half a cycle
from the edges that the block uses, so neither simulator can race the bench against the
design. The AXI4-Lite master finds the ``clk_axi`` edges from ``clk_axi_phase``. It drives
in the ``clk`` cycle that starts a ``clk_axi`` period and judges handshakes in the cycle
that ends one. All accesses go through one process, as do table commands, which keeps
Verilator from copying the handshake code into every caller. The bench reads the case files
with ``$readmemh`` and writes no file.

Models
------

- DRAM controller. Sparse memory of 512-bit beats with byte strobes. Reads are answered in
  order after 40 cycles by default, with optional jitter, and see every write accepted
  before them. Ready can stall at random or be held low. A beat never written reads back as
  a hash of its address, so stale data is never zero.
- Translation block. Pointer table of line, location, slot and version. A CAS is answered
  exactly 32 cycles after the request handshake at the pins, and it is decided when the
  response is driven, so a rewrite while the request is in flight makes it fail. Latency,
  jitter, out-of-order answers and ready stalls can be set per run.
- Expander. Builds closed segments from a recipe (line count, size rule, live and
  relocated percentages, age, seed, line base): data, reverse map with live bits and an end
  entry, then live-looking entries after the end entry, which must be ignored. It opens and
  closes them with OPEN and CLOSE, or writes old ones with WRITE. A rewrite appends the new
  copy to the expander's own open segment, moves the pointer, clears the dead copy's live
  bit in DRAM and then queues the notice, at most one every two cycles.
- Software. Writes the configuration, runs INIT, keeps the free-segment FIFO filled from a
  pool (clearing each segment's map first), pops released victims, and resynchronizes the
  table after a reset as the specification describes.

The recipe expansion is defined once, in the model, and the bench expands the same way; the
bench checks its expansion against the model's totals before a run starts.

Checks
------

While a run goes:

- No control output is unknown from four cycles into the first reset on, and no data
  output is unknown while its valid is high, counting only the enabled bytes of a write.
  On the grade's RTL this holds from two-state starts only (see Directed cases).
- A valid holds its fields until taken (DRAM read, DRAM write, CAS). Tags of outstanding
  CAS requests are distinct. At most 64 reads are outstanding.
- No DRAM or CAS request from the fourth cycle of a reset to 2,040 cycles after it. AXI
  ready and valid outputs are low in reset, and no response comes without its access.
- Reads touch only victims' maps and data. Writes touch only segments handed out through
  FREE_PUSH, never change a granule or map entry of a line whose pointer is there, never
  restore a live bit the expander cleared, write whole 64-bit map entries with the
  relocated bit, and never reach past granule 65,536.
- A CAS request comes only after the line's data and its map entry are in DRAM; the data
  equals the copy named by the expected location, and the size is unchanged.
- A nominated segment was CLOSED in a bucket within MAX_BUCKET. A released segment holds no
  pointer.

At the end of a run:

- Every line's pointer names a location holding the line's newest data and a live map entry
  naming the line. No granule or slot is named twice (checked on every pointer move).
- Every live entry of a destination map is named by its line's pointer, offsets are
  contiguous from 0, and hot and cold lines never share a destination.
- Released victims read FREE. Closed destinations hold 16,384 lines and read CLOSED with the
  passed totals less the notices since. Open ones read the notices alone. Every segment the
  bench owns reads as its shadow.
- Counters: CNT_NOTICES and CNT_NOTICES_DROPPED as sent; CNT_LINES_MOVED as passes;
  CNT_CAS_FAILED as fails plus lines packed but never requested; CNT_LINES_DEAD as the live
  entries of the victims' maps as last read, less the lines packed; CNT_VICTIMS_RELEASED;
  CNT_DEST_CLOSED; CNT_RESP_DISCARDED zero, or within the responses that reached the pins
  around a reset.
- Histogram: a pass with cleaning disabled, and HIST0 to HIST15 against the shadow.

Runs
----

Each run is one ``plusargs`` entry; ``+period_ns=1`` comes last.

==========================  ==================================================  =============
run                         covers                                              review case
==========================  ==================================================  =============
``+test=workload``          idle window (notices only, cleaning off), then      DR-02, DR-09
                            three victims 10, 25 and 50 percent live with
                            line sizes 1 to 4, hot and cold, CAS at 32 cycles,
                            notices on victims and other segments; figures
``+test=reset +phase=0``    reset of 8 cycles in mid-cleaning with an AXI       DR-06, DR-11
``+test=reset +phase=1``    write open, in either divider phase; a notice and
                            an AXI read in the first cycle after; entries read
                            back, resynchronization, cleaning resumed, no line
                            lost
``+test=table``             registers, each byte of every RW register written   DR-01
                            alone, SLVERR; INIT, OPEN, CLOSE,
                            WRITE, READ, EPOCH from the model's program;
                            histogram and clamp; nominations by bucket;
                            notices in every cycle around a close and a pass;
                            full-rate bursts to one bank and to one segment;
                            a notice too close to another; notices during
                            INIT behind, ahead of and a third row ahead of
                            the row counter in each bank; a histogram with
                            the scan's last two rows CLOSED
``+test=drain``             notice for the entry next to drain, the write port  DR-08
                            released 5 to 9 cycles after the notice's port
                            register; rewrites while the tracker is held and
                            while requests are in flight
``+test=stall``             empty free FIFO with 64 reads in flight; write      DR-03, DR-04,
                            port not ready; all-cold victim of 4-granule        DR-07
                            lines at the line rate, then with the write port
                            stalling; a single hot line; a CLOSE that must
                            start a pass without an EPOCH; a victim of 800
                            mixed lines at FLUSH_WAIT 65,535, where every data
                            beat must be written once and whole
``+test=fill``              two destinations of each packer closed: hot at      DR-05
                            65,536 and 65,535 granules, cold at 65,533 and
                            65,534, all at 16,384 lines, against the model's
                            layout; every 97th swap and the swap of every
                            destination's last slot made to fail by a
                            rewrite, so each close waits on a failed swap
                            while the next destination's lines pass
``+test=random +seed=1``    random read latency and stalls, CAS latency 10 to   (none)
                            100 cycles answered out of order, notices at twice
                            the workload rate
``+test=slots``             cold lines of exactly the hot stream's credit,      (none)
                            then hot lines; an all-hot victim with the write
                            port held; two generations of eight victims in
                            flight, each stopped for credit with entries in
                            its later bitmap words rewritten
``+test=protocol``          notices in every cycle of a pass that clamps and    DR-01
                            nominates their segment; one scenario for each
                            protocol-model counterexample (table below)
``+test=notice_capture``    from release 1.1: each cause captured alone and     E-01, E-02,
                            both in one cycle; a later drop leaving the         E-05, E-06,
                            capture; the W1C at each edge from three before to  E-07
                            one after a drop in both divider phases; two drops
                            in flight; a notice to a written row during INIT;
                            0x0C4 after a READ and SLVERR from 0x0C8; reset in
                            mid-capture and a read in the first cycle after it
``+test=add``               from release 1.1: ADD against notices to its        E-04
                            segment from -8 to +60 cycles, wraps of both
                            counts, epoch and state kept, SLVERR with the
                            queue full, firmware's mend procedure
==========================  ==================================================  =============

The two runs of release 1.1 and the changes to the table run (0x0C8 is now the unlisted
offset it reads) are in ``eco/tb.patch``, which make applies to a copy of ``tb/``;
``eco/design.json`` lists the twelve runs for the sign-off of release 1.1.

The protocol models in ``proto/`` list nine bad variants, each with a failing scenario.
The bench replays each at the ports; all but HOLD_DEST_MAP in the protocol run.

========================  ============================================================
counterexample            bench scenario and check
========================  ============================================================
HOLD_DEST_MAP             reset runs: reset with CAS requests in flight that pass in
                          the quiet window; every CAS request is checked for a live map
                          entry in DRAM, and no line may be lost after resynchronization
NO_DRAIN                  the map read of a victim is held while all its lines are
                          rewritten, notices follow 20 to 50 cycles later; the release
                          must come after the last of them
NO_CORRECTION             rewrites of lines in flight; every live destination entry
                          must be named by its line's pointer
EARLY_NOMINATION          a line rewritten into a segment that closes and is nominated
                          while the notice for the line's older copy is held back; the
                          late notice arrives after the swap is requested and must not
                          stop it
NO_FORWARD                with the extractor stalled on credit, a notice for an entry
                          further along its held bitmap word; that line must not be
                          copied
FORWARD_ANY_VICTIM        in the same cycles, a notice for the same slot of the other
                          victim; the drained victim's line must still move
ACCEPT_CLOSE_NOTICES      two notices for one victim a cycle apart; the second is
                          dropped and counted, the first still stops its line
EXTRACTOR_IN_WRITE_CYCLE  150 notices for lines of the victim while the extractor moves
                          through its words; end-of-run checks
MARK_OVER_ALLOCATION      notices timed to reach the compare from four cycles before
                          to four after a swap's response frees its entry; every line
                          not rewritten must move
========================  ============================================================

DR-10 and DR-12 are layout findings and have no bench test; the skew script and the
floorplan check cover them.

Figures
-------

The workload run prints ``FIGURE cycles_per_line`` (cycles from the first map read of the
busy window to the last CAS pass, over the lines moved), ``FIGURE swap_entries`` (the most
CAS requests outstanding at the pins), the read and write beat rates over the same window,
and the idle and busy window bounds in ns for the power measurement. It fails above 2.0
cycles per line. The stall run prints ``cold_cycles_per_line`` for the all-cold victim.

Results
-------

Verilator and the four-state simulator gave the same verdicts on all ten runs at commit
149a05e, and on the stall run again once its FLUSH_WAIT phase was added. Cycles and times are Verilator's, on one core, about 7 s for all ten runs. The four-state simulator's bench timing differs slightly (the reset runs take
60,774 and 60,775 cycles there).

==========================  ========  ======  ==============================================
run                         cycles    time    result
==========================  ========  ======  ==============================================
``+test=workload``          30,454    0.4 s   pass, 1.966 cycles per line, 20 swaps in flight
``+test=reset +phase=0``    52,586    0.7 s   pass, first AXI transfer at the ninth edge
``+test=reset +phase=1``    52,571    0.6 s   pass, first AXI transfer at the ninth edge
``+test=table``             153,220   1.1 s   pass
``+test=drain``             31,720    0.2 s   pass
``+test=stall``             132,778   1.0 s   pass, 1.802 cycles per line all cold
``+test=fill``              159,466   2.5 s   pass
``+test=random +seed=1``    24,734    0.2 s   pass
``+test=slots``             85,878    1.0 s   pass
``+test=protocol``          80,616    0.5 s   pass
==========================  ========  ======  ==============================================

Every bench variable starts from a stated value, so the runs do not depend on how a
simulator fills memory. Every run also passes from random starts of the design: in
Verilator with ``--x-initial unique`` and ``+verilator+rand+reset+2`` at seeds 1, 2 and 3,
and in the four-state simulator from three random starts of the design (tools/README.rst
names it). Those random-start runs take 2.4 s to 15 s each, the build included.

The assertions in the RTL are judged only after their module has seen ``rst`` high at an
earlier tick of its clock. Each module keeps a flag that the reset sets and reads it
through ``$past``, which gives the type's default at the first tick. A random start value of
the flag is therefore never read: at the second tick the power-up reset already holds
``rst`` high.

Mutants
-------

The sign-off mutant check (design, bench, mutants and coverage, default seed) catches 28
of 30 mutants over all modules and 19 of 20 in control logic, and the ten runs reach
99.7 % of the RTL's lines and 99.2 % of its branches. Each of these earlier survivors got a
test that fails on it, checked by rerunning the bench on a copy of the RTL with that one
change, on that run alone:

- hot credit charged for cold lines: the slots run's 240 cold granules then hot lines
  (victim 41 is never released);
- a wrong count of the scan's last responses: HIST with rows 8,190 and 8,191 CLOSED;
- victim slot 2's bitmap never accessed: the slots run's eight victims in flight, a line
  in a later bitmap word is copied;
- INIT comparing a notice's row with another bank's counter, or blocking a held entry by
  another bank's compare: notices between the counters of two banks during INIT;
- a byte strobe of RMAP_BASE inverted: every byte of every RW register written alone;
- a CLOSE that starts no pass: the stall run's last victim is never nominated;
- granules credited on a CAS fail in the cold packer, and passes credited to the packer's
  first destination: the fill run closes each packer's second destination while the
  first one's last swap fails, and the closed entries' counts come out wrong;
- a flush started before it is due (``flush_want_q & flush_due_q`` stuck at 1 in the cold
  packer's front end): the stall run's last victim has 800 hot and cold lines of every size
  and is cleaned with FLUSH_WAIT at 65,535, so until its data reads end every data beat
  must be written once and whole. The mutant wrote 224 beats partly filled and 223 of them
  again, in Verilator and in the four-state simulator.

Three survivors remain. None of them changes what the block does at its ports as the
specification defines it:

- the ranker's clock gate held on (the enable of ``u_gate_rank`` stuck at 1) and the write
  port's clock gate held on (``|wr_done_q`` stuck at 1 in ``wr_busy``). Both change only a
  gate enable. A probe bound to the kit's clock gate cell counted the enabled cycles of each
  unit gate in the workload run's idle window (no victim, cleaning disabled, notices
  arriving), where the clock table of the specification leaves every unit gate closed. The
  design kept all seven closed for the 3,000 cycles, and each mutant kept its gate enabled
  for all of them. The sign-off does not accept a bench that reaches inside the design, so
  the probe is not part of the bench.
- a read beat requested later (``~crosses`` stuck at 0 in the extractor's ``ends_beat``). A
  line that fills its beat to the last granule then stays in the open beat, which is
  requested with the next line, after eight cycles without a line, or at the victim's end,
  rather than at once. The same beats are read, in the same order in the workload run, and
  the workload moves a line every 1.963 cycles (1.966 without the mutant). The specification
  gives no latency from an entry's drain to the read of its data, so no check at the ports
  can fail on it.

Comparing the read requests with and without that mutant showed that the extractor reads
a beat twice when two consecutive lines that share it drain more than eight cycles apart.
The open beat is sent after eight cycles without a line, and the later line reads the beat
again for its own granules (18 beats of the stall run and one of the workload run). The
Extractor section of the specification said that such a beat is read once, and now states
the eight-cycle rule. The bench does not check how often a beat is read.

Release 1.2 bench
-----------------

The grade runs release 1.1's bench unchanged, one level down: ``tb/tunja_sc_tb_1100.sv``
is the bench top, instantiates the frozen ``tunja_sc_tb`` as ``u_bench`` and watches its
pins. The sign-off allows twelve runs and the frozen list has twelve, and the frozen
dispatcher refuses an unknown test name, so the grade's own checks ride in the runs. Its
list is the frozen one with ``+test=workload +latency=1100`` in place of ``+test=workload``.

.. list-table::
   :header-rows: 1

   * - check
     - how
     - runs
   * - line rate at the grade's latencies
     - ``+latency=1100`` sets the DRAM read to 44 cycles and the translation round trip to
       36 at time 0, and fails if either changes; the workload then prints
       ``FIGURE cycles_per_line`` and fails above 2.0
     - workload
   * - base registers written mid-run
     - DATA_BASE and RMAP_BASE are each moved at least twice while lines move, through the
       frozen bench's AXI queue with the expander and software paused; the region is copied
       to the new base first, as firmware would. From the edge at which the write acts,
       every new read must carry the new base from the third cycle and none before; writes
       may carry the old base up to the fourth
     - workload
   * - eight-cycle beat rule
     - when the line after one that left a beat open crosses or fills its beat, its first
       beat must be requested in the next cycle, unless the open beat was released by the
       eight-cycle timer; data beats of a victim never go backwards
     - every run
   * - AXI4-Lite outputs at ``clk_axi`` edges
     - every AXI4-Lite output and ``irq``, sampled a quarter period after each falling
       edge, may change only in a cycle that follows a ``clk_axi`` edge, from the end of
       the first reset on; reset entry in both divider phases included
     - every run
   * - response edges
     - BVALID of a write to IRQ_STATUS, CMD or FREE_PUSH and RVALID of every read rise one
       ``clk_axi`` edge after the edge at which the access acts, and ``irq`` falls one edge
       after a W1C of IRQ_STATUS acts (the interface note, section Registers)
     - every run

Each check was seen to fail on a planted copy of the RTL: ``ends_beat`` stuck low (release
1.0's survivor 9) fails the workload, both reset runs and the random run at the beat rule;
a DATA_BASE or RMAP_BASE that reaches the sums a cycle late, or DATA_BASE a cycle early,
fails the base check; 1.1's RTL at 20 entries gives 2.147 cycles a line and fails the
workload. On the grade's RTL the workload at the grade's latencies gives 2.118, 2.039,
1.969, 1.918 and 1.879 cycles a line at 20 to 24 entries in the four-state simulator
(``make grade-swap-sweep``; 1.968 at 22 in Verilator), so 22 is the smallest size that holds 2.0. The base moves
leave the figure unchanged in Verilator. On the RTL of commit ce9fdf5, before the mends
below, the reset run of phase 1 failed the port-edge check (``arready`` fell at the first
``clk`` edge that sampled ``rst_n`` low, which was no ``clk_axi`` edge), and every run
failed the response-edge check (``RVALID of the read of 00c rose 0 clk_axi edges after
the edge at which the read acted, expected 1``). The twelve runs take about 6 s together
in Verilator.

Directed cases
~~~~~~~~~~~~~~

Six rules need a stimulus of their own that the frozen dispatcher cannot give: a full
destination closes, a stream changes destination inside a source beat, a CLOSE in the
sweep after reset starts a pass, all eight slots fill, the map is read at full rate, and
EPOCH keeps its place in the command queue. Their ten runs stand in a second bench top,
``tb/tunja_sc_tb_1100_cases.sv``, with its own ``dut``, DRAM
and translation models and AXI4-Lite master, and the frozen package's constants. The
sign-off takes it as an extra bench (``[[extra_bench]]`` in
``signoff/tunja_sc_1100.toml``), which counts for coverage and mutants but is not run by
its bench item nor at a release, so ``make grade-cases`` runs every listed run in the
four-state simulator and fails on any run that does not end in ``BENCH PASS``. CI and
``make signoff`` run it.

.. list-table::
   :header-rows: 1

   * - run
     - requires
     - seen to fail on an earlier or planted RTL
   * - ``full_destination``
     - a destination filled with 16,384 one-granule lines reads CLOSED with 16,384 lines
       and granules 5,000 cycles after its last swap, and CNT_DEST_CLOSED reads 1, with
       no further line
     - entry OPEN with counts 0, CNT_DEST_CLOSED 0
   * - ``full_destination_mid_beat``
     - the same with one two-granule line, so the last line ends inside a beat (16,385
       granules)
     - entry OPEN with counts 0 (also on the first mend, which closed only a last line
       ending on a beat boundary)
   * - ``switch_in_beat``
     - one stream takes three one-granule lines of a first victim, then the 16,384
       one-granule lines of a second, so its first destination fills at a source beat that
       holds that destination's last granule and then three granules of the next: every
       line lands in stream order, slot after slot and granule after granule from the start
       of each destination, with its own data, its map entry (bit 50 aside) and its
       pointer; the destinations take 16,384 and 3 lines, the first reads CLOSED with
       16,384 lines and granules, CNT_LINES_MOVED reads 16,387 and CNT_DEST_CLOSED 1
     - the packer front end's fill position after a destination change taking the
       granules after the change off the next destination's first beat instead of adding
       them: 16,381 of 16,387 swaps passed, the last line moved without its data in
       DRAM, the first destination OPEN with counts 0
   * - ``switch_in_beat_partial``
     - the same with two lead lines and one two-granule line in the second victim, so the
       first destination ends inside the source beat and inside its own last beat (16,385
       granules) and one granule of the next destination follows in the source beat
     - the same fault: 16,384 of 16,386 swaps passed, the last line of the first
       destination without its data in DRAM
   * - ``close_in_sweep``
     - a CLOSE acting inside the bitmap sweep after reset, with cleaning enabled, leads to
       the segment's nomination and cleaning with no further command
     - no map read within 60,000 cycles
   * - ``eight_victims``
     - eleven CLOSED segments of bucket 0 with the victims held in their slots fill all
       eight slots (STATUS.VICTIMS 8, eight entries VICTIM)
     - at most 6
   * - ``map_rate +latency=44`` and ``+latency=60``
     - a victim with 32 live lines of 16,384 has its map read at one beat a cycle (at
       least 0.97) at read latencies of 44 and 60 cycles
     - 0.64 and 0.49 beats a cycle
   * - ``epoch_queue``
     - during INIT the queue takes four commands and refuses a READ and an EPOCH, a CLOSE
       queued before an EPOCH takes the old epoch, twelve back-to-back EPOCH writes to an
       idle ranker are all answered OKAY, and each advances the epoch by exactly one in a
       pass of its own
     - writes to the full queue answered OKAY, the epoch advanced during INIT, 10 where 14
       was due
   * - ``epoch_behind_init``
     - an EPOCH written right behind an INIT leaves STATUS.EPOCH unchanged while
       STATUS.INIT_BUSY is set, and advances it by one after the INIT
     - STATUS read with INIT_BUSY 1 and the advanced epoch, 30 cycles after the INIT write
       began (the RTL of commit 4b3a263)

The failures of the other eight runs were seen on a copy of the RTL of commit ce9fdf5 or,
for ``full_destination_mid_beat``, of the first mend; ``eight_victims`` was also seen to
fail through ``make grade-cases`` with only that mend undone. The two ``switch_in_beat``
runs pass on the grade's RTL of commit e7fc247 and fail, each at its port checks, on a
copy of it with line 104 of ``rtl1100/sc_packer_front.sv`` (``fill_next``) subtracting the
granules after the change from the next destination's start instead of adding them, a
fault that passed every other run of CI. The frozen fill run cannot show that fault: its
lines are four granules long but for the last line of each victim, so no source beat holds
lines of two destinations. Both ``switch_in_beat`` runs move hot lines; the cold packer,
an instance of the same front end, is not run through a change inside a source beat. The
ten runs take about 15 s together in the four-state simulator. ``map_rate`` passes at 61 cycles too (0.98 beats a cycle), so it does not
pin the limit at exactly 60.

Reset, EPOCH and AXI4-Lite cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-more-cases`` runs eighteen more runs of the cases bench in the four-state
simulator, and ``reset_port``, ``axi_edges``, ``power_up``, ``epoch_behind_init``,
``epoch_eighth``, ``epoch_thirteen`` and ``epoch_reset`` again with the registers of
``tunja_sc`` starting at drawn values (seed 1). CI and ``make signoff`` run it. A run named
in ``GRADE_CASES_MISSES`` would stay in as a listed miss, and the target fails if a listed
miss passes. The list is empty. These runs probe ``clk_axi`` and the register file inside ``dut``. The sign-off's
mutant runs build the bench on a flat netlist, so its configuration defines
``BENCH_PORTS_ONLY``, which leaves the probes out and makes these runs fail at once, and
``make grade-cases`` builds the listed runs the same way.

.. list-table::
   :header-rows: 1

   * - run
     - requires
   * - ``reset_port``
     - 356 resets of 8 to 20 cycles in both divider phases, back-to-back resets with 1 to
       12 cycles between them, a FREE_PUSH write and a STATUS read raised from 2 cycles
       into the reset to 7 before it: the AXI4-Lite outputs and ``irq`` change only at
       ``clk_axi`` edges, ``clk_axi_phase`` marks exactly the cycles that begin a
       ``clk_axi`` period, the readies, valids and ``irq`` are low from the first
       ``clk_axi`` edge that samples ``rst_n`` low, a transfer taken in the reset gets no
       response, and the first write after each release is taken by the ninth ``clk`` edge
   * - ``reset_pending_dram``, ``reset_pending_cas``
     - a map read or a CAS request held at the pins for 5 cycles is withdrawn at the second
       edge of a reset, with no transfer
   * - ``axi_edges``
     - BVALID two ``clk_axi`` edges after the later of the AW and W handshakes (one for an
       unlisted or unaligned offset), RVALID two after AR, a read of a register raised 2
       periods before to 2 after a write of it sees the new value only when it acts at a
       later edge, ``irq`` one edge after IRQ_ENABLE, a W1C or a CMD_DONE event acts, and
       BREADY or RREADY held low for 100 cycles
   * - ``w1c_event``
     - a NOTICE_ERROR event from 8 cycles before to 6 after the edge at which a W1C of it
       acts leaves the flag set exactly when the event's edge is the W1C's or later
   * - ``power_up``
     - from a power-up reset of 16 cycles, the AXI4-Lite readies, valids and ``irq`` are
       low from the third ``clk`` edge of the reset, the port register is closed at the
       third edge, and ``clk_axi`` has no rise from the fifth edge to the release; from X
       the readies, valids and ``irq`` are known from the first edge and ``clk_axi_phase``
       from the second
   * - ``epoch_behind_init``
     - as in the directed cases
   * - ``epoch_then_close``, ``epoch_then_close_busy``, ``epoch_close_queued``
     - a CLOSE queued right behind one or two EPOCHs closes its segment, and the epoch ends
       advanced by each EPOCH; the close epoch taken is printed
   * - ``epoch_eighth``, ``epoch_thirteen``
     - a READ behind nine EPOCHs completes only once the next pass has started, and the
       13th EPOCH is answered SLVERR with STATUS.CMD_FULL set
   * - ``epoch_reset``
     - a reset of 8 cycles with eleven EPOCHs pending leaves STATUS.EPOCH at 0, the queue
       empty and no advance in 30,000 cycles
   * - ``w1c_released``, ``w1c_free_low``
     - a cleaning of 16 lines after a reset, with two free segments and FREE_LOW at 2, is
       repeated from the same state, and a W1C of RELEASED (or FREE_LOW) acts at each
       ``clk_axi`` edge from four before to three after the edge at which the first trial saw
       the event: with the bit clear before, it reads set exactly when the event's edge is
       the W1C's or later, and every trial has the first trial's timeline
   * - ``reset_pending_write``
     - the first DRAM write of a cleaning, held at the pins for 5 cycles by
       ``dram_wr_req_ready``, is withdrawn at the second edge of a reset and does not come
       back in the quiet window, with no transfer
   * - ``quiet_window``
     - a second reset of 8 to 11 cycles whose first low edge is one of 32 edges from the
       2nd to the 2,050th of the quiet window after a reset, with read and CAS responses
       while ``rst_n`` is low and 33 at 25 set edges from the 2nd to the 2,048th of each window:
       no DRAM or CAS request from the third edge of a reset to the end of the window after
       it, STATUS.QUIET 1 about 300 cycles into the last window and 0 after it, and
       CNT_RESP_DISCARDED equal to the responses of the last window alone
   * - ``quiet_first_response``
     - ``quiet_window`` with a read and a CAS response also in the first cycle in which
       ``rst_n`` is high, which must be counted as well

Every run passes on the grade's RTL, in four states and from drawn values. The close
epochs printed were 1 (new) for ``epoch_then_close``, 0 (old) for ``epoch_close_queued``,
whose CLOSE acts before the EPOCH's pass starts, and 1 for ``epoch_then_close_busy``, the
value before the second advance; the interface note allows each. The monitors of
``reset_port`` and ``axi_edges`` were seen to fail on copies of the RTL with ``axi_open``
taken from ``rst_axi`` (cycle 177), with BVALID and ARREADY gated by ``rst`` (cycle 273),
with BVALID from ``wr_acted`` and with ``irq`` from IRQ_STATUS directly, and ``w1c_event``
on a copy in which the clear wins. ``power_up`` in four states and ``quiet_first_response``
failed on the RTL of commit 964c9c7, before the divider's stop and the response registers'
mend (design review R-03 and R-07): from X the readies, valids and ``irq`` were unknown
through the reset and up to the third edge after it, and CNT_RESP_DISCARDED read 33 where
35 responses came in the window (cycle 2165), short by the read and the CAS response of the
first cycle in which ``rst_n`` is high.

The new runs were seen to fail on copies of the grade's RTL:

.. list-table::
   :header-rows: 1

   * - run
     - copy
     - first failure
   * - ``w1c_released``, ``w1c_free_low``
     - the clear wins over an event at the same edge
     - cycle 65162, the bit reads 0 with its event at the W1C's edge
   * - ``quiet_first_response``
     - both response registers reset by ``rst`` again
     - cycle 2165, CNT_RESP_DISCARDED 33 of 35
   * - ``power_up``, from drawn values with seed 50
     - a divider stop that does not wait for the port register
     - cycle 3, outputs not low and the port register open 3 edges into the reset (seed 1
       draws no such state, and the run passes there)
   * - ``reset_pending_write``
     - the write pin register not reset
     - cycle 10522, the held write still valid through the reset
   * - ``quiet_window``
     - the window ends 8 cycles early
     - cycle 2165, CNT_RESP_DISCARDED 25 of 33
   * - ``quiet_window``, on this copy from drawn values, since from X its counter stays
       unknown
     - the window counter not restarted by a reset inside the window
     - cycle 2165, CNT_RESP_DISCARDED 23 of 33
   * - ``epoch_behind_init`` from drawn values
     - an EPOCH at the head does not wait for a running INIT
     - cycle 2164, STATUS.EPOCH 1 with INIT_BUSY set
   * - ``epoch_eighth``, ``epoch_thirteen`` from drawn values
     - the ranker always takes another EPOCH
     - cycle 14254, the READ completes before the next pass; cycle 14264, the thirteenth
       EPOCH answered OKAY
   * - ``epoch_reset`` from drawn values
     - the epoch or the ranker's count of waiting EPOCHs not reset
     - cycle 2288, STATUS.EPOCH 16 (or 1) after the reset

Not run: a W1C of RELEASED or FREE_LOW against an event while the bit is already set, or
against a CMD_DONE event; a reset at every cycle of the quiet window rather than at 32 of
them; a request due inside the quiet window, because after a reset a victim is nominated
only after a ranker pass of more than 2,048 cycles, so the window is checked on an idle
block; responses in reset that answer reads from before it rather than driven ones; the
write port with ready raised in the first two edges of a reset; and the new runs from drawn
values.

Every run of the directed cases also checks the outputs, and ``make grade-cases`` is the
grade's four-state check:

- No control output is unknown from the first cycle in which ``rst_n`` is high after the
  power-up reset, ``clk_axi_phase`` included, and no data output is unknown while its
  valid is high, as in the frozen bench.
- In a reset from running, the AXI4-Lite ready and valid outputs and ``irq`` are low from
  the second ``clk`` edge that samples ``rst_n`` low.

The frozen bench checks from four cycles into the first reset. It passes from X on the
grade's RTL (``table``, ``workload`` and both ``reset`` runs were run), and the line-queue
bound check runs it from X. The four-state checks were seen to fail on copies of the
clock root:

.. list-table::
   :header-rows: 1

   * - copy
     - first failure
   * - the divider of commit 964c9c7, running through the reset
     - every run of ``make grade-cases`` and 17 of the 18 four-state runs of ``make
       grade-more-cases``, cycle 17 (the first cycle in which ``rst_n`` is high), control
       output unknown; ``power_up`` at cycle 1
   * - ``axi_open`` held in reset (an earlier form)
     - every run, cycle 18, control output unknown
   * - ``axi_open`` not taking ``rst_n`` (an earlier form)
     - ``close_in_sweep``, cycle 2137, AXI ready or valid output 2 edges into the reset

In RTL simulation from X the divider's stop condition is unknown and takes the stop, as
the RTL is written to. The cell models of a netlist do not resolve it: a four-state run of
the synthesized netlist from X (``close_in_sweep`` of the cases bench, and ``table`` of the
frozen bench) keeps the AXI4-Lite outputs unknown through the reset and after it, since
the divider is unknown until its set after the reset and the ``clk_axi`` reset stretch,
which counts the divider's strobe, stays unknown from there. The sign-off's netlist runs
start from drawn values and all ones, where the stop is decided.

The grade's changed units have unit benches of their own (``make grade-unit``):
``tb/unit/clocks/sc_clocks_1100_tb.sv`` requires ``clk_config`` to rise exactly when
``clk_regs`` does, in reset too, and to follow its enable and test enable, and, from a
model of the port register, the divider to run through the first three edges of a reset
and while the port is open, to stop high from the fourth edge once it has closed, one
``clk_axi`` rise in each reset to take ``rst_axi``, and rises at the second and fourth edges
after the reset register falls in both phases, from X, with the port held open and from a
deposited state with the reset registers set, the divider high and the port open; it
failed on the divider of commit 964c9c7, on a stop that does not wait for the port
register (cycle 2121, no toggle at the fifth edge with the port open) and on a stop from
the second edge (cycle 2080);
``tb/unit/regfile/sc_regfile_1100_tb.sv`` keeps the 1.0 bench's checks, adapted to 1.1's
registers, and requires every configuration copy to change only at a ``clk_regs`` edge and
then to hold the written value or its reset value. The swap tracker's bench runs its four
tests at 22 entries, and its reset test drives a CAS response in the last cycle in which the
tracker's reset input is high, which must be discarded and counted (it fails with the response register reset by
``rst``, cycles 1995 and 6062). Each was seen to fail on planted copies (the gate on
``clk_axi_phase``, without ``axi_edge``, without the ``clk_axi`` reset, copies reset by
``rst``, copies loaded from the ``clk_axi`` registers, and others).

The grade's recorded sign-off of the layout of commit fb7b518 caught 29 of 30 mutants and 19 of 20 in
control logic, with 99.7% of lines and 99.1% of branches covered. Release 1.0's survivor 9
is caught (by the beat rule in the random run). Survivors 11 and 99, a unit clock gate's
enable stuck at 1 and the write port's busy flag, are 1.0's survivors 10 and 98. Survivor
93 of the record before the mends, the RMAP_BASE write enable of the ``clk`` copy inverted,
was in the grade's own logic. The mutated netlist flips byte lane 2 only, and every value
that the bench wrote had zero there, so the copy always took the right value; the register
file's assertion fails on it, but the mutant check leaves assertions out. The bench now
moves the bases to 0x2345_6780 and 0x0A9B_CDE0, whose every byte lane differs from the
other register's, and checks at the read port in every run that map reads follow one
victim at a time from beat 0, that data reads move only to a victim whose map fetch began,
and that every read lands in the data or the map region. On a copy of the RTL with that
mutant the workload run fails (``map beat 119 of segment 2216 requested while the fetch of
segment 8 stood at beat 118``), and the mutant check catches 29 of 30 and 19 of 20; the
twelve runs pass on the grade's RTL with every figure unchanged.

Decisions the specification leaves to the bench
------------------------------------------------

- A pass counts an entry in the bucket of its clamped epoch.
- The drain of an entry is seen from outside only through the write port: the bench stalls
  that port, waits until no data read has come for 300 cycles, and takes the first line
  whose data was never read as the entry that has left the chunk buffers and waits for its
  packer (it counts as handed on). The notice goes to the entry behind it, and the port
  takes a write no earlier than five cycles after the notice's port register, so that entry
  drains after the bound and must not be copied.
- ``rst_n`` rises at a falling edge of ``clk``, so the first rising edge after it is edge
  one; the first AXI handshake must come by edge nine.
- The DRAM and translation models take no request before the third cycle of the power-up
  reset. The interface note asks for no request while ``rst_n`` is low, but the port
  register and the reset register need two edges before the request valids hold their
  reset values, and the bench's quiet-window check exempts those cycles in every reset.
  A random request taken there had failed later checks (a read response counted as
  discarded, DRAM traffic in the idle window).
- The ranker's passes are seen only through HIST0 to HIST15, STATUS.EPOCH and the
  nominations. A pass reads the 8,192 entries once in each half at one a cycle, so every
  wait for a pass polls its registers for at most 40,000 cycles, two whole passes with
  room for notices.
- Software's recount after a reset stops at the first zero entry, because the bench clears
  a segment's map before handing it out.

Reads past the end of an array
------------------------------

The equivalence proof of the synthesized netlist against the RTL takes a read past the
end of an array as any value, so we listed every read at a computed index in the RTL. We
used Verilator's lint (``-Wall``, which names no index out of range), a Yosys pass over the
elaborated design that compares each memory read's address width with the memory's depth,
and the code itself. Only the packer's line queue has a depth that is not a power of two:
40 entries behind 6-bit pointers, in both packers. Every other array read at a computed
index has exactly as many entries as its index can name.

=============================  ===============================================  ===============
read (``rtl/sc_packer.sv``)    arrays, 40 entries each                          index, 0 to 63
=============================  ===============================================  ===============
lines 225 and 226              ``queue_old``, ``queue_switch``                  ``next_index``
lines 268, 269 and 272         ``queue_line``, ``queue_old``, ``queue_vslot``   ``head_q``
lines 407 to 409 (``u_map``)   ``queue_line``, ``queue_old``, ``queue_switch``  ``map_index_q``
=============================  ===============================================  ===============

None of them can pass the end in operation. ``head_q``, ``map_index_q`` and the write
pointer ``tail_q`` are cleared by reset and change only through ``queue_next``, which
returns 0 after 39 and the index plus one otherwise, so each stays within 0 to 39.
``next_index`` is ``head_q`` or ``queue_next(head_q)``.

``rtl/sc_packer.sv`` holds one assertion for each of the four pointers
(``a_tail_in_queue``, ``a_head_in_queue``, ``a_next_in_queue``, ``a_map_in_queue``). Each
must hold in every cycle after the module's first reset, whether or not an entry is read
then, so every bench run checks them. They were added after RTL freeze for this review
finding and change no logic: the synthesized netlist is the same file as before.

``make check-bounds-faults`` applies each patch in ``tests/cases/bounds/`` to a copy of
the RTL. Each lets one pointer count past 39 (``tail``, ``head``, ``next_index``,
``map_index``), and the workload run must report that pointer's assertion first. The
unpatched run must pass with none firing.

Writes at a computed index into arrays of three entries (``half_gstrb_q``,
``half_closing_q`` and ``half_gen_q`` in the packer's front end, ``dq_mem`` in the
extractor) are not reads and have no assertion. Their indices wrap after 2 (``next_half``,
``dq_wr_q``), and their reads use constant indices.

Scan shift
----------

``make scan-shift`` shifts every scan chain of a layout netlist in simulation, the final
netlist unless ``NETLIST`` names another. ``signoff/scan_shift.py`` first traces each
chain from ``scan_in[i]`` to ``scan_out[i]``, from each flop's QN to the next SI through
buffers and inverters, and counts its flops and inversions. The testbench
``tb/scan/tunja_sc_scan_tb.sv`` then runs the netlist from X with the kit's cell models and
zero delay. It holds ``scan_mode`` and ``scan_en`` high, so that ``clk_axi``'s branch takes
``clk`` and every clock gate is open, and runs ``clk`` at 10 ns. Each chain gets a
pseudo-random stream of its own for 128 cycles more than the longest chain. ``rst_n`` is
asserted for the first half of the shift and released for the second, because the resets
are synchronous and must leave the shift path alone.

A chain passes when its ``scan_out`` gives its stream after exactly the traced number of
flops, with the traced polarity and no unknown sample after that. The script also finds
the delay from the samples alone, and the two must agree. The chains together must hold
every scan flop of the netlist, and no other flop may remain but those that the flow's
settings keep out (``unscanned_flops``, the ``clk_axi`` divider).

``make check-scan-faults`` breaks a copy of the netlist: the scan inputs of two flops in
chains 5 and 9 are swapped, one scan input in chain 12 is tied low, and one scan enable in
chain 3 is tied low. The last can be seen only in simulation. The target expects these
four chains and the flop count to fail and the other twelve chains to pass. CI runs both
targets on the placed netlist, and ``make signoff`` on the final one.

The simulation has no delays, so it says nothing of setup or hold in shift. The 100 MHz
shift timing is checked by the sign-off in its shift mode. The SRAMs are not simulated,
and capture has a section of its own.

Scan capture
------------

In capture, ``scan_mode`` stays high, so ``clk_axi``'s branch takes ``clk`` through the
clock mux, and ``scan_en`` is low, so every scan flop takes its D and every clock gate its
functional enable. The registers on ``clk_axi`` and on ``clk`` then share one clock,
which neither sign-off mode times. The constraints have a third mode for it,
``capture``, with ``clk`` at the 10 ns shift period and the uncertainty, derates,
drivers, loads and port budgets of the shift mode. The sign-off keeps its two modes, and
the capture mode is timed and simulated by the project's own checks below.

Timing
~~~~~~

``make capture-timing`` runs ``signoff/check_capture.py``, which starts one session of the
router's timer for each corner (SS, TT, FF) on the final DEF and the sign-off's
parasitics of that corner. The sessions load the kit's LEF and Liberty as the clock tree
check does, with the copies of the sequential libraries whose clock gate arc has no
condition, and time the capture mode with propagated clocks and 5% OCV. It first holds
the parasitics to the DEF as the clock tree check does (integration notes, section
Hand-off views), and fails if they belong to another layout. The check fails
on any setup or hold violation, on a register that takes no clock, and on a session
that stops or leaves out a section of its log. It also lists the worst paths into data
pins other than the scan inputs, and the worst paths between the registers behind the
``clk_axi`` mux and the others. Scan inputs stay in the verdict, because ``scan_en`` low
does not disable their checks in the cell library, but those paths are the shift mode's.

The final layout (flow of commit 29796ff), on the parasitics that the whole sign-off of
that commit extracted from it, gave these figures. All 26,969 registers take ``clk`` in
capture, 261 of them behind the ``clk_axi`` mux. The three sessions took under a minute.

=======  ==========  ==========  ========  ================  ==========================
corner   setup WNS   hold WNS    TNS       hold WNS, D pins  hold WNS between branches
=======  ==========  ==========  ========  ================  ==========================
SS       +8,302.0    +15.2       0         +15.2             +53.3 (``clk_axi`` to ``clk``)
TT       +8,522.8    +11.8       0         +11.8             +36.1 (``clk_axi`` to ``clk``)
FF       +8,641.3    +4.0        0         +4.9              +21.0 (``clk_axi`` to ``clk``)
=======  ==========  ==========  ========  ================  ==========================

Slacks are in ps. The worst setup path at every corner is the AXI4-Lite input budget
(``s_axil_araddr[0]`` to ``u_regs.ar_error``). The worst hold path at FF is a chain hop
(``u_dram.wr_or_data_q[369]`` to the SI of ``u_pack_hot.u_writer.wr_data[505]``), the
same as in the shift mode. Into D pins it is an input port register
(``dram_rd_rsp_data[39]`` to ``u_dram.rsp_data_q[39]`` at FF). Between the branches the
worst hold path at FF runs from ``u_regs.cfg_data_base[31]`` behind the mux into
``u_extr.u_reads.rd_addr_q[31]`` on ``clk``, and the other way it is +49.6 ps
(``u_regs.rd_data[21]`` to ``u_regs.rdata[21]``). No path fails, so the flow keeps its hold
repair in the functional mode alone. On the earlier layout of c9bb237 the same check gave
+4.5 ps of hold at FF.

``make check-capture-faults`` runs the fast corner on ``tests/cases/capture/tight_capture.sdc``,
which leaves 1 ns of the period and asks 300 ps of hold margin, and expects setup and hold
to fail (-331.9 ps and -287.5 ps on the layout of c9bb237). It then expects the log of a session
that stopped (``tests/cases/capture/stopped``) to fail.

Simulation
~~~~~~~~~~

``make scan-capture`` loads random states through every chain of a layout netlist,
captures one clock and compares the unloaded states with the synthesized netlist
(``build/synth/tunja_sc.v``), which has no scan flops and whose flops have the same names.
``signoff/scan_capture.py`` traces each chain as the shift check does and keeps the
inversion in front of every flop, so that it can shift in a chosen state and read the
unloaded one. It makes eight patterns of random flop states and random values on every
functional input. The first pattern sets the reset register, so every clock gate is
enabled and the synchronous resets are captured. The others clear it.

The testbench ``tb/scan/tunja_sc_capture_tb.sv`` runs the layout netlist from X with the
kit's cell models and zero delay, holds ``scan_mode`` high throughout and runs ``clk`` at
10 ns. It shifts pattern k in while the captures of pattern k-1 come out, then lowers
``scan_en`` for one capture edge. ``scan_en`` changes 1 ns after a falling edge, because
a gate whose enable is unknown leaves its clock unknown until that edge, and a scan input
that changes with it makes the cell models' flops unknown. The sequential cell models
drive their outputs 10 ps after the clock, so that a zero-delay clock tree cannot let a
register see its neighbour's new value.

The reference testbench ``tb/scan/tunja_sc_capture_ref_tb.sv`` loads each pattern into
the synthesized netlist on one clock edge, by forcing the net that each flop samples,
with every clock gate opened inside the cell. Synthesis ties the test enable of its
inferred gates low, so ``scan_en`` cannot open them there. Forcing the flop outputs
alone would not do, because a flop whose gate stays closed then shows its own earlier
state after the capture. The capture then runs as in the layout's testbench, and the
state is read where the first unload edge would take it. The ``clk_axi`` divider, which
no chain loads, and the outputs of the 18 SRAMs, whose contents differ after the shift,
are held unknown through the capture edge.

A pattern passes when every flop that the reference knows unloads with the reference's
value, and at least 1% of the compared flops changed, which shows that the capture clock
reached them. An unknown in the layout where the reference knows the value is a
mismatch unless a proof settles it. Zero-delay gate-level simulation propagates an
unknown through any gate that has one at an input, so a layout netlist built of other
gates than the reference can show X where the reference, with the same unknown SRAM
outputs, gives 0 or 1. For each such flop the check writes the flop's D cone in the
layout netlist as an SMT problem: every chained flop at the state loaded in that
pattern, every input port at its pattern value, ``scan_mode`` 1 and ``scan_en`` 0, and
the SRAM outputs and the divider free, exactly the unknowns of the reference. z3
(60 s limit) must show that no value of the free bits gives D other than the
reference's value. A cone that can take either value, an undecided or timed-out proof,
and a leaf that is neither a chained flop, a port, an SRAM output nor the divider keep
the mismatch. Each settled flop is printed with ``NOTE`` and stays listed in
``mismatches.txt`` with the proof's outcome; the SMT files stay in ``unknowns/``. Flops that the reference does
not know are counted and not compared. The netlist of the final layout (flow of commit
29796ff) gave:

=======  ========  =======  =======
pattern  compared  changed  unknown
=======  ========  =======  =======
0        26,918    2,896    32
1        26,949    1,822    1
2        26,942    1,707    8
3        26,898    2,056    52
4        26,373    2,348    577
5        26,900    1,926    50
6        26,873    2,411    77
7        26,949    1,944    1
=======  ========  =======  =======

Every pattern passed: 214,802 captured values compared, 17,110 of them changed by the
capture and 798 unknown in the reference. The run took 75 s. The netlist of the earlier
layout of c9bb237 passed as well (214,982 values, 618 unknown), and so did its placed
netlist.

``make check-capture-sim-faults`` plants four faults that the chains cannot show in a
copy of the netlist: the D of ``u_dram.wr_or_data_q[5]`` tied low, the D nets of
``u_dram.wr_sk_strb_q[37]`` and ``u_dram.wr_or_data_q[54]`` traded, the functional
enable of the swap tracker's clock gate tied low, and the D of
``u_dram.wr_or_data_q[7]`` taken from the first read data bit of ``u_live.u_util0``.
Every pattern fails, and the target expects each planted flop among the mismatches, a
count of them in ``u_swap``, and the SRAM-fed flop unknown in the layout with the proof
showing that its D can differ from the reference: an unknown that really depends on an
SRAM is never settled. CI runs
both targets on the placed netlist, and ``make signoff`` on the final one.

Not covered
~~~~~~~~~~~

- Capture at the functional clock. The capture mode is timed at the 10 ns shift period
  only, and the simulation has no delays.
- Values that depend on the SRAM outputs or the divider, which the reference leaves
  unknown. The SRAMs take no part in the test.
- A layout unknown settled by proof rests on the kit's Liberty functions of the cells in
  its cone, not on the simulation models.
- The primary outputs, which come from port registers, are not compared.
- Stuck-at coverage. The eight random patterns check the capture path and its clocking
  and give no coverage figure. The figure comes from the fault simulator below.

Stuck-at coverage
-----------------

No test-pattern generator on this machine finishes on a block of 107,000 cells. The open
ATPG from the Python registry (fault-dft 0.9.4) has been seen not to finish a block of
2,700 cells in 4 minutes, and its first step had not finished on this block after 15
minutes. ABC's ``&fftest`` is no ATPG at this size. The project therefore measures
stuck-at coverage with its own tool, ``signoff/fault_coverage.py`` and the fault simulator
``signoff/fault_sim.cpp``.

The tool reads the layout netlist and the function of each cell from the kit's Liberty
files, and places a stuck-at-0 and a stuck-at-1 fault on every cell pin, without
collapsing. It models one capture with ``scan_mode`` high and ``scan_en`` low. The
functional inputs and the scan flops' states are controlled, and the outputs and the
values that the scan flops capture are observed. A flop behind a clock gate keeps its
state when the gate's enable is low. The SRAM outputs and the ``clk_axi`` divider are
unknown (three-valued simulation), and the SRAM inputs are not observed. Faults on the
clock tree, on the ``scan_en`` and ``scan_mode`` nets and on the scan path are outside
the model and are counted in classes of their own.

The simulator applies 4,096 random patterns, 64 at a time, and keeps each pattern that
detects a new fault. For every fault left it asks z3 for a pattern on the fault's cone,
with a 10 s limit. With the SRAM outputs left free, UNSAT proves the fault untestable. A
SAT pattern is simulated again with the SRAM outputs unknown, and only then does the
fault count as detected. A time-out counts as aborted. The test coverage keeps the faults
that need SRAM or divider data in its base, because a memory test or patterns through the
SRAMs could reach them.

The layout netlist of the release run gave (run record Stuck-at coverage of the final
layout):

===============================================  =========  =======
class                                            faults     share
===============================================  =========  =======
detected                                         615,180    65.05%
untestable (tied or blocked)                     64,592     6.83%
ATPG untestable (SRAM or divider data)           63,109     6.67%
aborted                                          77         0.01%
not modelled (clock, test controls, scan path)   202,784    21.44%
===============================================  =========  =======

Fault coverage is 65.0%, test coverage 69.8%, and 90.7% of the faults inside the capture
model are detected. The run took 17 minutes on 4 threads. The SAT limit is wall-clock
time, so a second run moved four faults between aborted and a verdict.

``make fault-patterns`` loads eight of the patterns (four random, four from SAT) through
the chains in the scan capture testbench on the layout netlist. Every one of the 214,938
captured values that the tool predicts as known matched the kit's cell models. A copy
with one prediction flipped fails. ``make check-atpg-faults`` runs the tool on planted
netlists in ``tests/cases/atpg/`` (an unknown cell, a cell output without a function, an
undriven net, two drivers on a net, a syntax error) and with a missing and a crashing
solver, and each ends in a FAIL. A fault left unclassified fails the report, and a small
netlist gives exactly the 56 classes worked out by hand. CI runs this target, and
``make signoff`` runs all three on the final netlist.

Not covered
~~~~~~~~~~~

- Shift. Faults on the clock tree, the test controls and the scan path (21% of all) have
  no figure, although the scan shift check passes every chain.
- Faults that need two captures, SRAM data or the divider.
- UNSAT answers are not checked by a second engine.
- Transition faults, and a compacted pattern set for a tester.

Not covered
-----------

- Every next-line size at a full destination. Because a line has at most four granules, a
  destination always fills its slots first, so the fill run checks both streams at 16,384
  lines (65,536 and 65,533 granules) and that no end entry is written.
- Resets at every cycle of a transfer between clocks. Random starts are run at RTL as
  above, and the sign-off gate runs repeat every run from random and all-ones starts.
- Test patterns and their fault coverage (see Scan capture). The scan shift above holds
  every clock gate open through its test enable, and the scan capture tests the enables
  with eight random patterns only.
- INIT's length with notices applied during it (2,048 cycles plus two a notice).
