Sign-off of the 1,100 MHz grade
===============================

``signoff run signoff/tunja_sc_1100.toml --out build/signoff/tunja_sc_1100 --record`` ran
on the layout of commit fb7b518: the RTL with the ninth and tenth mends (responses in the
first cycle after reset, the divider stopped in reset) and the flow with the
``clk_axi_phase`` register beside the clock root (``runs/rounds_1100.rst``, round 4). The
layout and views were built by ``make grade-gds grade-views-commit`` first, and ``make
grade-signoff-faults grade-cases grade-more-cases`` ran beside the sign-off on the same
build and passed. The run ended after 1 h 15 min as below, and its record was committed in
d0d4aa4::

    SIGNOFF PASS tunja_sc_1100: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone stood outside the project's work tree, where the lock check found no locked
limits to compare and was not applicable. ``signoff run signoff/tunja_sc_1100.toml --only
lock`` in the project's checkout, with the same files under ``signoff/``, passed 3 of 3.
Lines of the log::

    PASS  rebuilt      5 of 5 items passed, 5 s
    PASS  bench        15 of 15 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  crossings    2 of 2 items passed, 769 s
    PASS  gatesim      24 of 24 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1303 s
            note: survivor 11 (all): rtl1100/sc_clock_gate.sv:9: u_clocks.u_gate_rank.enable stuck at 1 at pin ENA of u_clocks.u_gate_rank.u_cell
            note: survivor 99 (control): rtl1100/sc_dram_port.sv:239: '|wr_done_q' stuck at 1, in the logic of u_dram.wr_busy
    PASS  rtl          7 of 7 items passed, 1858 s
            note: not a full proof: 1 of 85474 compare points rest on 20000 random cycles (u_extr.map_ok_q)
    PASS  slack        36 of 36 items passed, 2064 s
    PASS  ir           2 of 2 items passed, 3821 s
    PASS  exceptions   3 of 3 items passed, 3917 s
    PASS  routing      6 of 6 items passed, 4477 s
    PASS  goals        3 of 3 items passed, 0 s

Figures from the run's report:

==================================================  =========================================
figure                                              value
==================================================  =========================================
bench cycles per line (44 and 36 cycles)            1.968 at 22 swap entries (goal at most 2.0)
die area                                            81,385.8 um2 (goal 81,385 to 81,386)
setup WNS, func at SS / TT / FF                     +52.1 / +143.6 / +183.2 ps
setup WNS, shift at SS                              +8.46 ns
hold WNS, func at SS / TT / FF                      +18.9 / +19.3 / +10.5 ps
hold WNS, shift at SS / TT / FF                     +30.8 / +19.3 / +8.5 ps
port skew                                           33.1 ps
IR drop (estimate: SRAM power)                      1.50% (10.5 mV)
power on the workload at TT (estimate)              135.7 mW, of which SRAMs 106.1 mW
cells: synthesized, placed                          79,481, 103,284
mutants caught                                      29 of 30 and 19 of 20
RTL coverage                                        99.7% of lines, 99.1% of branches
DRC, router markers                                 0 violations beyond the stock classes, 0
==================================================  =========================================

The project's own checks (the rules of ``make grade-layout-checks``) ran on the same build,
with the extraction of ``signoff run signoff/tunja_sc_1100.toml --only
parasitics,slack,corners`` of that build (36 of 36 slack items there, the same setup and
hold figures), and every one passed: skew 6.4 to 56.1 ps, insertion 328.7 ps at SS (clk_axi 343.2 ps), clock-path transition 73.9 ps, register clock pins 45.0 ps at TT, SLVT 8.3%, hold buffers 5.4%, floorplan, pins and 16 chains of 1,722 or 1,723 flops, idle power 13.8% of full load (4.09 of 29.56 mW), scan shift, every views check, the worst paths (``runs/worst_paths_1100.rst``), capture timing (hold +8.4 ps at FF) and simulation (8 patterns), and stuck-at coverage of 61.0% (64.8% test coverage of 882,528 faults) with 8 of its patterns matching the simulation. The synthesized, placed and routed
netlists were proven equal to the grade's RTL (``make grade-equivalence
grade-equivalence-layout``, EQUIVALENT in all three proofs).

The first layout of this RTL (commit 7b42544) passed the whole sign-off with ``--record``
(``SIGNOFF PASS tunja_sc_1100: 29 passed`` in 1 h 24 min, setup +45.9 ps, hold +10.9 ps at
FF, record committed in b5d6f1c), and its own clock check failed on insertion (378.1 ps at
SS against 350, ``runs/rounds_1100.rst``, round 4).

Earlier record: round 3 (4172330)
---------------------------------

``signoff run signoff/tunja_sc_1100.toml --out build/signoff/tunja_sc_1100 --record`` ran
on the layout of commit 4172330: the RTL with the eighth mend (EPOCH behind INIT) and the
flow with the hold ECO stage (``runs/rounds_1100.rst``, round 3). The layout and views were
built by ``make grade-gds grade-views-commit`` first, and ``make grade-signoff-faults
grade-cases grade-more-cases`` ran beside the sign-off and passed. The run ended after
1 h 9 min as below, and its record was committed in 754572f::

    SIGNOFF PASS tunja_sc_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the 25 recorded figures of ``tunja_sc_1100`` into ``runs/signoff.csv``. Lines of the
log::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  bench        15 of 15 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  crossings    2 of 2 items passed, 197 s
    PASS  gatesim      24 of 24 items passed, 827 s
    PASS  mutants      2 of 2 items passed, 709 s
            note: survivor 11 (all): rtl1100/sc_clock_gate.sv:9: u_clocks.u_gate_rank.enable stuck at 1 at pin ENA of u_clocks.u_gate_rank.u_cell
            note: survivor 99 (control): rtl1100/sc_dram_port.sv:240: '|wr_done_q' stuck at 1, in the logic of u_dram.wr_busy
    PASS  rtl          7 of 7 items passed, 1472 s
            note: not a full proof: 1 of 85477 compare points rest on 20000 random cycles (u_extr.map_ok_q)
    PASS  slack        36 of 36 items passed, 1555 s
    PASS  exceptions   3 of 3 items passed, 3310 s
    PASS  ir           2 of 2 items passed, 3664 s
    PASS  routing      6 of 6 items passed, 4116 s
    PASS  goals        3 of 3 items passed, 0 s

Figures from the run's report:

==================================================  =========================================
figure                                              value
==================================================  =========================================
bench cycles per line (44 and 36 cycles)            1.968 at 22 swap entries (goal at most 2.0)
die area                                            81,385.8 um2 (goal 81,385 to 81,386)
setup WNS, func at SS / TT / FF                     +6.6 / +171.2 / +208.5 ps
setup WNS, shift at SS                              +8.40 ns
hold WNS, func at SS / TT / FF                      +27.6 / +19.3 / +7.0 ps
hold WNS, shift at SS / TT / FF                     +28.1 / +19.3 / +6.0 ps
port skew                                           22.4 ps
IR drop (estimate: SRAM power)                      1.50% (10.5 mV)
power on the workload at TT (estimate)              136.0 mW, of which SRAMs 106.1 mW
cells: synthesized, placed                          78,149, 102,192
mutants caught                                      29 of 30, 19 of 20 in control logic
RTL coverage                                        99.7% of lines, 99.1% of branches
DRC, router markers                                 0 violations beyond the stock classes, 0
==================================================  =========================================

The project's own checks (the rules of ``make grade-layout-checks``) ran on a second build
of the same layout, byte-identical in its DEF and netlist, with the extraction of
``signoff run signoff/tunja_sc_1100.toml --only parasitics,slack,corners`` of that build
(36 of 36 slack items there, the same setup and hold figures), and every one passed in
46 min: skew 8.1 to 44.7 ps, insertion 313.9 ps at SS (clk_axi 336.2 ps), clock-path
transition 73.6 ps, register clock pins 43.8 ps at TT, SLVT 8.6%, hold buffers 5.4%,
floorplan, pins and 16 chains of 1,722 or 1,723 flops, idle power 14.2% of full load (4.25
of 29.90 mW), scan shift, every views check, the worst paths (``runs/worst_paths_1100.rst``),
capture timing (hold +7.1 ps at FF) and simulation (8 patterns), and stuck-at coverage of
60.9% (64.8% test coverage of 879,132 faults) with 8 of its patterns matching the
simulation. The synthesized, placed and routed netlists were proven equal to the grade's
RTL (``make grade-equivalence grade-equivalence-layout``, EQUIVALENT).

The first layout of this RTL (commit c451aab) failed the sign-off's slack check by 1.1 ps
of hold at FF on one port input and had all else passing (``runs/rounds_1100.rst``, round
3).

Earlier record: round 2 (838f6ff)
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 838f6ff, the grade's layout of the
mended RTL with the resized clock tree (``runs/rounds_1100.rst``, round 2). It rebuilt the
layout and views, passed the own checks' planted faults and the seven directed cases, and
ran ``signoff run signoff/tunja_sc_1100.toml --out build/signoff/tunja_sc_1100 --record``,
which ended after 1 h 12 min as below. Later commits change documents and run records
only::

    SIGNOFF PASS tunja_sc_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the 25 recorded figures of ``tunja_sc_1100`` into ``runs/signoff.csv``. Lines of the
log::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  bench        15 of 15 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  crossings    2 of 2 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 1259 s
    PASS  mutants      2 of 2 items passed, 1496 s
            note: survivor 11 (all): rtl1100/sc_clock_gate.sv:9: u_clocks.u_gate_rank.enable stuck at 1 at pin ENA of u_clocks.u_gate_rank.u_cell
            note: survivor 99 (control): rtl1100/sc_dram_port.sv:240: '|wr_done_q' stuck at 1, in the logic of u_dram.wr_busy
    PASS  rtl          7 of 7 items passed, 1946 s
            note: not a full proof: 1 of 85477 compare points rest on 20000 random cycles (u_extr.map_ok_q)
    PASS  slack        36 of 36 items passed, 2060 s
    PASS  exceptions   3 of 3 items passed, 3740 s
    PASS  ir           2 of 2 items passed, 3748 s
    PASS  routing      6 of 6 items passed, 4286 s
    PASS  goals        3 of 3 items passed, 0 s

Figures from the run's report:

==================================================  =========================================
figure                                              value
==================================================  =========================================
bench cycles per line (44 and 36 cycles)            1.968 at 22 swap entries (goal at most 2.0)
die area                                            81,385.8 um2 (goal 81,385 to 81,386)
setup WNS, func at SS / TT / FF                     +43.7 / +151.3 / +195.2 ps
setup WNS, shift at SS                              +8.50 ns
hold WNS, func at SS / TT / FF                      +14.0 / +18.7 / +8.6 ps
hold WNS, shift at SS / TT / FF                     +26.6 / +16.1 / +1.7 ps
port skew                                           38.5 ps
IR drop (estimate: SRAM power)                      1.50% (10.5 mV)
power on the workload at TT (estimate)              136.4 mW, of which SRAMs 106.1 mW
cells: synthesized, placed                          78,316, 103,339
mutants caught                                      29 of 30, 19 of 20 in control logic
RTL coverage                                        99.7% of lines, 99.1% of branches
DRC, router markers                                 0 violations beyond the stock classes, 0
==================================================  =========================================

The rtl item's one compare point by simulation (the extractor's map admission, behind a
7 by 7 multiplier) is proven by the project's own proof of the synthesized netlist against
the RTL (``make grade-equivalence``), which ended EQUIVALENT, as did the placed and routed
netlists against the synthesized one.

The project's own checks (the rules of ``make grade-layout-checks``) ran beside the sign-off
on the extraction of ``signoff run signoff/tunja_sc_1100.toml --only parasitics`` of the
same layout, whose three SPEF files equal the whole run's past their date line, and every
one passed in 49 min: skew 17.1 to 62.6 ps, insertion 339.7 ps at SS (clk_axi 357.6 ps),
clock-path transition 73.6 ps, register clock pins 46.8 ps at TT, SLVT 12.4%, hold buffers
5.8%, floorplan, pins and 16 chains of 1,722 or 1,723 flops, idle power 13.8% of full load,
scan shift, every views check, the worst paths (``runs/worst_paths_1100.rst``), capture
timing (hold +1.7 ps at FF) and simulation (8 patterns), and stuck-at coverage of 60.9%
(64.8% test coverage) with 8 of its patterns matching the simulation. After the sign-off,
``make signoff`` ran the same own checks on the whole run's extraction, and every one
passed again with the same figures; the target ended with exit status 0 after 1 h 53 min
in all.

The first layout of the mended RTL (commit 29cf394) had passed the whole sign-off with
``--record`` in the same way (29 passed), with the own clock check over the insertion
limit; its figures were replaced by this run's (``runs/rounds_1100.rst``).

Earlier record, before the mends
--------------------------------

``signoff run signoff/tunja_sc_1100.toml --out build/signoff/tunja_sc_1100 --record`` ran
on commit c96a02e and ended, after 2 h 02 min, as below. Later commits up to this record
change documents, make rules, unit benches and run records, and none of the grade's RTL,
constraints, stage scripts, bench, configuration or committed views::

    SIGNOFF PASS tunja_sc_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the 25 recorded figures of ``tunja_sc_1100`` into ``runs/signoff.csv``. The layout
was the grade's first round (``runs/rounds_1100.rst``), which ``make grade-gds`` rebuilt byte
for byte from a clean clone (``runs/clean_rebuild_1100.rst``). Lines of the log::

    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  bench        15 of 15 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  coverage     3 of 3 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 859 s
            note: survivor 11 (all): rtl1100/sc_clock_gate.sv:9: u_clocks.u_gate_rank.enable stuck at 1 at pin ENA of u_clocks.u_gate_rank.u_cell
            note: survivor 93 (control): rtl1100/sc_regfile.sv:515: 'write_rmap_base && w_strb[b]' inverted, in the logic of u_regs.cfg_rmap_base
            note: survivor 98 (control): rtl1100/sc_dram_port.sv:240: '|wr_done_q' stuck at 1, in the logic of u_dram.wr_busy
    PASS  gatesim      24 of 24 items passed, 1508 s
    PASS  slack        36 of 36 items passed, 2710 s
    PASS  ir           2 of 2 items passed, 6393 s
    PASS  routing      6 of 6 items passed, 7305 s
    PASS  goals        3 of 3 items passed, 0 s

Figures from the run's report:

==================================================  =========================================
figure                                              value
==================================================  =========================================
bench cycles per line (44 and 36 cycles)            1.992 at 22 swap entries (goal at most 2.0)
die area                                            81,385.8 um2 (goal 81,385 to 81,386)
setup WNS, func at SS / TT / FF                     +25.9 / +150.8 / +192.0 ps
setup WNS, shift at SS                              +8.36 ns
hold WNS, func at SS / TT / FF                      +20.3 / +16.7 / +6.5 ps
hold WNS, shift at SS / FF                          +21.3 / +6.5 ps
port skew                                           22.1 ps
IR drop (estimate: SRAM power)                      1.50% (10.5 mV)
power on the workload at TT (estimate)              144.3 mW, of which SRAMs 106.1 mW
cells: synthesized, placed                          87,953, 113,847
mutants caught                                      29 of 30, 18 of 20 in control logic
RTL coverage                                        99.7% of lines, 99.1% of branches
DRC, router markers                                 0 violations beyond the stock classes, 0
==================================================  =========================================

The project's own checks (``make grade-layout-checks``) ran beside the sign-off on the
extraction of ``signoff run signoff/tunja_sc_1100.toml --only parasitics`` of the same
layout, whose three SPEF files equal the whole run's past their date line, and ended with
exit status 0 in 73 min. Their figures are in the README's table of release 1.2.

Survivor 93 is a mutant of the grade's own logic, the ``clk`` copy of RMAP_BASE. After this
run the grade's bench gained a test that fails on it (commit 7458000), and ``signoff run
signoff/tunja_sc_1100.toml --only lock,design,bench,coverage,mutants`` then ended with 29 of
30 and 19 of 20 mutants caught and every bench figure unchanged. The whole sign-off has not
been run on that bench. On commit 70d04f1, ``--only
lock,design,bench,coverage,mutants,gatesim,power,goals`` passed every function item
(gatesim 24 of 24, power 144.4 mW); its goals item stopped with an error on
``die_area_um2``, which a run without the layout checks does not measure. Survivors 11 and 98 are release 1.0's survivors 10 and 98 in
unchanged units.
