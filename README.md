# Tunja-SC

Tunja-SC is the log-structured segment cleaner of one DDR5 channel of a compressed CXL
memory expander. It keeps the utilization of the channel's 8,192 segments, ranks them by
age-weighted utilization, reads a victim's reverse map and live lines from DRAM, sorts
the lines into hot and cold append streams, packs them into 512-bit beats for new
segments, and moves each line's pointer by compare-and-swap against the translation
block. The block is flat ASAP7 with 18 SRAM macros, at 1.0 GHz in releases 1.0 and 1.1 and
at 1.1 GHz in release 1.2, the grade for the expander's DDR5-8800 part.

![placement of release 1.2 by unit, SRAMs named](runs/1100/placement.png)

The routed view, the clock tree and the global-route congestion of release 1.2 are in
[runs/1100/](runs/1100/), and those of release 1.0 in [runs/layout.png](runs/layout.png),
[runs/clock_tree.png](runs/clock_tree.png) and [runs/congestion.png](runs/congestion.png).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the integration notes for the chip team in
[doc/integration.rst](doc/integration.rst) and the protocol models in
[proto/README.rst](proto/README.rst). Which tool runs each step, and their versions, is in
[tools/README.rst](tools/README.rst).

## Status

Each release builds from files of its own:

| release | clock | RTL | layout scripts | bench | sign-off configuration | make |
|---|---|---|---|---|---|---|
| 1.0 | 1.0 GHz | `rtl/` | `flow/` | `tb/` | `signoff/tunja_sc.toml` | `make signoff-1.0` |
| 1.1 | 1.0 GHz | `rtl/` with `eco/rtl.patch` | `flow/`, then the ECO stages of `eco/` on 1.0's database | `tb/` with `eco/tb.patch` | `signoff/tunja_sc_eco.toml` | `make signoff-1.1` |
| 1.2 | 1.1 GHz | `rtl1100/` | `flow1100/` | 1.1's bench under `tb/tunja_sc_tb_1100.sv` | `signoff/tunja_sc_1100.toml` | `make signoff` |

### Release 1.2

Release 1.2 is the 1,100 MHz grade: release 1.1's function at `clk` 0.909 ns (`clk_axi`
1.818 ns), a new synthesis and layout in the same slot, with the abstract of release 1.0
(specification, interface note and integration notes, sections Release 1.2; review rows
G-01 to G-06; doc/release.rst). The configuration registers that `clk` logic reads have
`clk` copies that load on `axi_edge`, and the swap tracker has 22 entries to hold one line
every two cycles with the chip's latencies held in ns. The placed trial of 1.1's RTL at
909 ps is in `runs/trial_1100.rst`, the grade's round in `runs/rounds_1100.rst`.

Release 1.2 is **signed off with its record**: `signoff run signoff/tunja_sc_1100.toml
--record` on commit c96a02e ended `SIGNOFF PASS tunja_sc_1100: 29 passed` (not
applicable: frozen, antenna, levels, faults, record), and its figures are the
`tunja_sc_1100` rows of `runs/signoff.csv` (`runs/signoff_1100.rst`). `make
grade-layout-checks` ran every own check on the same layout and an extraction equal to the
run's, and ended with exit status 0. A fresh clone of 5a319ab rebuilt 1.0's and 1.1's
final DEF, netlist and database byte for byte, and the grade's layout and views equal to
the signed-off ones (`runs/clean_rebuild_1100.rst`). **Open:** the release run, one
uninterrupted `make signoff SIGNOFF_ARGS=--release` of the grade from a clean clone, has not
been run. After the recorded run the grade's bench gained the test for mutant survivor 93
(commit 7458000), and `signoff run signoff/tunja_sc_1100.toml --only
lock,design,bench,coverage,mutants` then caught 29 of 30 and 19 of 20 mutants with every
bench figure unchanged; the whole sign-off has not been run on that bench. The grade's function items on the bench of HEAD (`--only
lock,design,bench,coverage,mutants,gatesim,power`, commit 70d04f1) all passed, gatesim 24
of 24 and power 144.4 mW included; the goals item of that partial run stopped on the die
figure, which only a layout run measures.

All figures below come from that run on commit c96a02e, or from the own checks on the same
layout.

| target (specification) | measured | source | state |
|---|---|---|---|
| one relocated line every two cycles at 44 and 36 cycles | 1.992 cycles per line, SWAP_ENTRIES 22 (2.147 at 20) | sign-off bench, goal | met |
| same slot: die 81,385 to 81,386 um2, abstract equal to 1.0's | 81,385.8 um2; abstract equal | sign-off goals, rebuilt | met |
| setup at SS with OCV and 30 ps, clk 909 ps | +25.9 ps (func), +8.36 ns (shift), TNS 0 | sign-off slack | met |
| hold at SS and FF with 8 ps | +20.3 ps at SS, +6.5 ps at FF (func and shift) | sign-off slack | met |
| port budgets in ns as at 1.0 GHz, port skew | met; port skew 22.1 ps | sign-off slack, clocks | met |
| skew within 80 ps | 17.5 to 41.8 ps at every corner and mode | signoff/check_clock_tree.py | met |
| insertion at most 350 ps (420 ps on clk_axi) | 338.2 ps (SS), clk_axi 364.4 ps | signoff/check_clock_tree.py | met |
| clock-path transition 80 ps, register pins 60 ps at TT | worst 67.3 ps (SS); register pins 49.2 ps | signoff/check_clock_tree.py | met |
| SLVT at most 28% of cells | 7.0% of 113,847 cells | signoff/check_cells.py | met |
| hold buffers under 10% of cell area | 5.9% (13,408 buffers) | signoff/check_cells.py | met |
| idle standard-cell power at most 15% of full load | 11.5% (4.39 mW idle, 38.23 mW busy, TT) | signoff/idle_power.py | met |
| floorplan, pins and 16 balanced chains | pass; chains of 1,720 or 1,721 flops; scan shift passes | flow/check_floorplan.py, make scan-shift | met |
| static IR drop within 3% per rail | 1.50% (10.5 mV) | sign-off ir (estimate: SRAM power) | met |
| DRC, LVS, signals on M1 to M7 | 0 DRC violations beyond the stock classes; LVS passes; 0 router markers | sign-off drc, lvs, routing | met |
| gate-level simulation | 24 of 24 items pass | sign-off gatesim | met |
| scan capture | hold +6.5 ps at FF, setup met; 8 patterns match the reference | make capture-timing, make scan-capture | met |
| hand-off views | every views check passes | make views on the grade's layout | met |
| stuck-at coverage (own fault simulator, one capture) | 64.6% fault coverage, 68.3% test coverage of 973,356 faults | make fault-coverage | measured; no production ATPG |
| mutants and coverage | 29 of 30 and 18 of 20 caught; 99.7% of lines, 99.1% of branches (19 of 20 with the bench of 7458000) | sign-off mutants, coverage | met |
| equivalence | synthesized, placed and routed netlists proven against the grade's RTL; the grade's RTL against 1.1's not proven | make grade-equivalence, sign-off equiv | see doc/release.rst |
| about 90,000 standard cells | 87,953 after synthesis, 113,847 placed | sign-off size | near the estimate |

Figures that involve the SRAMs rest on their typical-only views and are estimates.

### Release 1.0

Release 1.0 is **signed off**: `make signoff` (then the target of release 1.0, now
`make signoff-1.0`) from a clean checkout of commit 29796ff ended `SIGNOFF PASS tunja_sc: 29 passed` (not applicable: frozen, antenna,
levels, faults, record), and every own check of the target passed. Its figures are in
`runs/signoff.csv`, and the run is recorded in `runs/signoff_final.rst`. RTL freeze is at
commit ee382a7; the only later RTL change adds four assertions on the packers' line-queue
pointers (commit 2d3c725), which leave the synthesized netlist unchanged. The outline is
fixed in `flow/settings.tcl` (core 280.854 x 281.070 um, die 285.174 x 285.390 um, 52.0%
starting utilization). `signoff/pending` is empty. The release run, `make signoff
SIGNOFF_ARGS=--release` on a fresh clone of commit f56de91, rebuilt the same layout byte
for byte and ended `SIGNOFF PASS tunja_sc: 30 passed` at the release bars, with every
figure equal to the record (`runs/signoff_release.rst`). Release notes and open items are
in [doc/release.rst](doc/release.rst).

All figures below come from that run on commit 29796ff, or from the own checks on the same
layout. The stuck-at figure comes from `make fault-coverage` at commit f391c8c on the
release run's layout netlist, which is the same file.

| target (specification) | measured | source | state |
|---|---|---|---|
| one relocated line every two cycles | 1.966 cycles per line, SWAP_ENTRIES 20 | sign-off bench | met |
| setup at SS, 0.63 V, 100 C with OCV | WNS +23.3 ps, TNS 0 (func); shift +8.30 ns | sign-off slack | met |
| hold at SS and FF | +12.1 ps at SS, +3.7 ps at FF (shift; +3.9 ps func) | sign-off slack | met, thin at FF |
| port budgets (DRAM 400 ps, notices 500 ps, CAS 550 ps, AXI 1.0 ns) and port skew | met; port skew 26.2 ps (limit 50 ps) | sign-off slack, clocks | met |
| clock-path transition at most 80 ps on every tree pin, 60 ps at register pins at TT | worst 66.8 ps (SS), 61.1 ps (TT), 59.0 ps (FF); register pins 47.9 ps at TT | signoff/check_clock_tree.py | met |
| SLVT at most 28% of cells | 6.8% of 107,633 cells | signoff/check_cells.py | met |
| skew within 80 ps across flops and SRAM clock pins | 27.0 to 40.0 ps at every corner and mode | signoff/check_clock_tree.py | met |
| insertion at most 350 ps (420 ps on clk_axi) | 313.1 ps (SS), clk_axi 345.4 ps | signoff/check_clock_tree.py | met |
| idle standard-cell power at most 15% of full load | 10.2% (3.50 mW idle, 34.35 mW busy, TT) | signoff/idle_power.py | met |
| hold buffers under 10% of cell area | 4.1% (9,074 buffers) | signoff/check_cells.py | met |
| starting utilization 52%, outline at most 1.2:1, die at most 81,386 um2 | 52.0%, die 81,385.8 um2 | flow/check_floorplan.py, sign-off goals | met |
| edges: DRAM south, translation west, AXI and clock north | pins placed so | flow/check_floorplan.py | met |
| signals M1 to M7, M8 and M9 for power | 0 router markers | sign-off routing | met |
| static IR drop within 3% per rail | 1.37% (9.6 mV) | sign-off ir (estimate: SRAM power) | met |
| DRC and LVS | 0 DRC violations beyond the stock classes; LVS passes | sign-off drc, lvs | met |
| gate-level simulation | 20 of 20 runs pass | sign-off gatesim | met |
| scan shift through every chain | 16 chains of 1,684 or 1,685 flops pass | make scan-shift | met |
| scan capture (own check) | hold +4.0 ps at FF, setup met; 8 patterns match the reference | make capture-timing, make scan-capture | met |
| stuck-at coverage (own fault simulator, one capture) | 65.0% fault coverage, 69.8% test coverage; clock, test-control and scan-path faults (21%) not modelled | make fault-coverage | measured; no production ATPG |
| mutants and coverage | 28 of 30 and 19 of 20 caught; 99.7% of lines, 99.2% of branches | sign-off mutants, coverage | met |
| about 50,000 standard cells | 87,153 after synthesis, 107,633 placed | sign-off size | over the estimate |

Figures that involve the SRAMs rest on their typical-only timing and power views and are
estimates. Open items: stuck-at coverage rests on the project's own one-capture fault
simulator and leaves shift-path faults out, three mutants have no port-visible effect, and
the cell count is over the plan's estimate (doc/release.rst).

### Release 1.1

Release 1.1 adds the dropped-notice capture (NOTICE_ERROR_LOCATION at 0x0C0 and
NOTICE_ERROR_INFO at 0x0C4) and the ADD command (OP 7), which firmware uses to mend the
utilization entry of a dropped notice (specification, section Dropped-notice capture;
integration notes, section Firmware). It is made as a functional ECO on the routed
database of release 1.0, whose RTL, testbench and flow stay as released: the RTL and
bench changes are `eco/rtl.patch` and `eco/tb.patch`, and `make eco-layout` places and
routes only the new logic on 1.0's final database, which `make` rebuilds byte for byte.
The plan, with the size of the change that the sign-off of 1.1 holds as goals, is in
[doc/eco.rst](doc/eco.rst), the review rows E-01 to E-07 in the design review, the rounds
that shaped the change in `runs/eco_rounds.rst`, and the layout with the new cells marked
in [runs/eco_layout.png](runs/eco_layout.png).

Release 1.1 is **signed off**. Its configuration is `signoff/tunja_sc_eco.toml`.
`signoff run signoff/tunja_sc_eco.toml --record` on commit d2d81f0 (ECO layout built from
the files of e60f5c4, unchanged since) ended `SIGNOFF PASS tunja_sc_eco: 30 passed` (not
applicable: antenna, levels, faults, record); its figures are the `tunja_sc_eco` rows of
`runs/signoff.csv`. The run at the release bars, `signoff run signoff/tunja_sc_eco.toml
--release` on commit e2345a6, ended `SIGNOFF PASS tunja_sc_eco: 31 passed` (not
applicable: antenna, levels, faults) in 1 h 53 min, with nothing pending and all 27
recorded figures equal to the record; it read the same layout, GDS and views as the
recorded run (all 43 input hashes equal). Both runs are recorded in
`runs/signoff_eco.rst`. Between them, `make eco-layout-checks` ran every own check on
that layout and the recorded run's extraction of it and ended with exit status 0
(67 min). `signoff/pending` is empty. `make eco-layout` in a fresh clone of commit
263d157, on the 1.0 build of 1.0's release run, rebuilt the ECO's final DEF, netlist and
database byte for byte (GDS equal but for its time stamps). `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of commit d003e3e rebuilt 1.0 (final DEF,
netlist and database equal byte for byte to 1.0's release run) and the ECO (equal byte
for byte to the layout judged above) in 20 minutes, and ended `SIGNOFF PASS tunja_sc: 30
passed` for 1.0. Its 1.1 sign-off errored on the items that read the patched bench,
which `make signoff` did not build; commit d908f64 mends that, and in the same build the
1.1 sign-off then ended `SIGNOFF PASS tunja_sc_eco: 31 passed` at the release bars, with every recorded figure
equal. The own checks of 1.0's layout passed in that build (`runs/make_signoff.rst`).

All figures below come from those runs, or from the own checks on the same layout.

| target | measured on the ECO layout | source | state |
|---|---|---|---|
| 1.0 cells kept in place, pins and outline kept | 0 moved, 0 resized, 76 swept cells removed as listed; ports, pins, pin order, outline unchanged | sign-off frozen (6 of 6) | met |
| size of the change (plan: 730 to 830 added, at most 950) | 736 cells added, 76 removed | sign-off frozen, goals | met |
| nets routed again (plan: about 1,600, at most 1,700) | 1,449 | sign-off frozen, goals | met |
| setup at SS with OCV | +22.5 ps (func), +8.29 ns (shift) | sign-off slack | met |
| hold at SS and FF | +10.6 ps (SS func), +12.8 ps (SS shift), +3.6 ps (FF func), +4.2 ps (FF shift) | sign-off slack | met, thin at FF |
| port skew | 28.8 ps (limit 50 ps) | sign-off clocks | met |
| skew within 80 ps, insertion at most 350 ps (clk_axi 420 ps) | 28.4 to 42.9 ps; 316.5 ps, clk_axi 347.5 ps (SS) | signoff/check_clock_tree.py | met |
| clock-path transition at most 80 ps, register pins 60 ps at TT | worst 66.9 ps (SS); register pins 48.3 ps | signoff/check_clock_tree.py | met |
| chains within one flop of each other, no port added | 16 chains of 1,695 or 1,696 flops; scan shift passes | flow/check_floorplan.py, make scan-shift | met |
| abstract equal to release 1.0's, views equal to rebuilt ones | equal | sign-off rebuilt (5 of 5), make views | met |
| SLVT share, hold-buffer area | 6.8%, 4.0% | signoff/check_cells.py | met |
| static IR drop within 3% per rail | 1.37% (9.6 mV) | sign-off ir (estimate: SRAM power) | met |
| DRC and LVS | 0 DRC violations beyond the stock classes; LVS passes | sign-off drc, lvs | met |
| idle standard-cell power at most 15% of full load | 11.1% (3.87 mW idle, 34.73 mW busy, TT) | signoff/idle_power.py | met |
| hand-off views of 1.1 (Liberty, SDC per mode and corner timed equal, scan description, SRAM table) | every check passes | make views on the ECO layout | met |
| scan capture timing and simulation | hold +3.4 ps at FF, setup met; 8 patterns match, 1 layout-only X settled by proof | make capture-timing, make scan-capture | met |
| stuck-at coverage (own fault simulator, one capture) | 65.1% fault coverage, 69.8% test coverage of 950,890 faults; 8 patterns match 216,403 predicted captures | make fault-coverage, make fault-patterns | measured; no production ATPG |
| testbench, coverage, mutants (12 runs) | 12 of 12 runs pass; 99.7% of lines, 99.1% of branches; 28 of 30 and 19 of 20 mutants caught | sign-off bench, coverage, mutants | met |
| equivalence | ECO netlist proven against the patched RTL's netlist, and the RTL against the patched RTL | sign-off equiv, rtl; eco/eco_netlist.py | met |
| gate-level simulation | 24 of 24 items pass | sign-off gatesim | met |

Figures that involve the SRAMs are estimates, as in 1.0. Open items: one
uninterrupted `make signoff-1.1` has not been run (the `make signoff` of d003e3e, which
then signed off 1.0 and 1.1 in turn, found the missing bench, and its 1.1 sign-off and own
checks were finished in the same build); stuck-at coverage rests on the own one-capture fault simulator; three mutants have no
port-visible effect (survivors 9, 10 and 98); hold at FF is thin (doc/release.rst).

## Use

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the machine's sign-off command `signoff`,
which judges the design (`signoff run signoff/tunja_sc.toml`). Only its verdict
SIGNOFF PASS is signed off; open items are listed in `signoff/pending`.

The test command, which CI runs, is:

    make ci

It runs, in three lanes side by side (`ci-function`, `ci-layout`, `ci-faults`): the
testbench, coverage and mutants through the sign-off command, then the lock, design and
bench items of release 1.1's and release 1.2's configurations and the unit benches of the
grade's changed units; synthesis, floorplan and placement of release 1.0, the equivalence
check of the placed netlist against the RTL, the floorplan and scan check, the flow's
planted-fault checks, the early sign-off on the placed layout, and the scan shift and the
scan capture of the placed netlist with their planted faults; and the views check, the
line-queue assertions, the worst-path record, the stuck-at fault simulator, the own clock,
cell, idle-power and parasitics checks and the ECO netlist comparison, each on planted
cases. CI installs g++ and z3 for the fault simulator and the ECO netlist comparison. A
clean clone of 6e4adfa with an empty HOME passed it in 21 min 32 s, beside a sign-off run
of the grade's function items.

Sign-off targets: `make signoff` signs off release 1.2, `make signoff-1.0` and `make
signoff-1.1` the earlier releases. Each rebuilds its layout and views, runs the whole
sign-off into `build/signoff/NAME`, then the project's own checks of that layout: skew,
insertion, clock transition, cell shares, floorplan, idle power, the scan shift, the scan
capture timing and simulation, the views, the worst paths and stuck-at coverage.
`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` judges a release.
A whole sign-off takes about two hours, so run one at a time.

Other targets of release 1.0: `make synth`, `make place`, `make final` (the layout and its
pictures), `make gds`, `make views` (the hand-off views), `make views-commit` (rebuilds the
committed abstract and timing models in `views/`), `make layout-checks`, `make
scan-shift`, `make scan-capture`, `make capture-timing`, `make worst-paths`, `make
fault-coverage`, `make fault-patterns`, `make equivalence`, `make model` (protocol models,
outside CI), `make bench`, `make mutants`. Of release 1.1: `make eco-sources` (the patched
copies of `rtl/` and `tb/`), `make eco-synth`, `make eco-netlist` (the netlist change),
`make eco-layout` (the ECO on 1.0's database), `make eco-view-models`, `make
eco-picture`, `make eco-bench`, `make eco-mutants`, `make eco-equivalence`, `make
check-eco-netlist`, `make eco-layout-checks`. Of release 1.2: `make grade-synth`, `make
grade-place`, `make grade-final`, `make grade-gds`, `make grade-view-models`, `make
grade-views-commit` (rebuilds `views12/`), `make grade-pictures`, `make grade-trial` (the
placed trial of 1.1's RTL at 909 ps), `make grade-bench`, `make grade-mutants`, `make
grade-unit`, `make grade-cases` (every run of the directed cases bench), `make
grade-equivalence`, `make grade-equivalence-layout`, `make grade-layout-checks`.

`build/` holds every generated file and is not committed.
