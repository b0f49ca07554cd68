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
``model/tunja_sc_model.py``        reference model and case generator (``cases``)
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

- No control output is unknown from four cycles into the first reset on (the four-state
  simulator shows it), and no data output is unknown while its valid is high, counting only the
  enabled bytes of a write.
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
                            start a pass without an EPOCH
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
==========================  ==================================================  =============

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
149a05e. Cycles and times are Verilator's, on one core, about 7 s for all ten runs. The four-state simulator's bench timing differs slightly (the reset runs take
60,774 and 60,775 cycles there).

==========================  ========  ======  ==============================================
run                         cycles    time    result
==========================  ========  ======  ==============================================
``+test=workload``          30,454    0.4 s   pass, 1.966 cycles per line, 20 swaps in flight
``+test=reset +phase=0``    52,586    0.7 s   pass, first AXI transfer at the ninth edge
``+test=reset +phase=1``    52,571    0.6 s   pass, first AXI transfer at the ninth edge
``+test=table``             153,220   1.1 s   pass
``+test=drain``             31,720    0.2 s   pass
``+test=stall``             114,400   0.8 s   pass, 1.802 cycles per line all cold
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
of 30 mutants over all modules and 18 of 20 in control logic, and the ten runs reach
99.7 % of the RTL's lines and 99.2 % of its branches. Each of these earlier survivors got a
test that fails on it, checked by rerunning the mutated bench on that run alone:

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
  first one's last swap fails, and the closed entries' counts come out wrong.

The survivors left are a read beat requested later (``~crosses``), the ranker's clock gate
held on, a flush started before it is due and the write port's clock held on, none of which
we found a port-visible effect for.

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
shift timing is checked by the sign-off in its shift mode. Capture and the SRAMs are not
simulated.

Not covered
-----------

- Every next-line size at a full destination. Because a line has at most four granules, a
  destination always fills its slots first, so the fill run checks both streams at 16,384
  lines (65,536 and 65,533 granules) and that no end entry is written.
- Resets at every cycle of a transfer between clocks. Random starts are run at RTL as
  above, and the sign-off gate runs repeat every run from random and all-ones starts.
- Scan capture (``scan_en`` low in test mode) and test patterns. The scan shift below
  holds every clock gate open through its test enable but does not test the enables alone.
- INIT's length with notices applied during it (2,048 cycles plus two a notice).
