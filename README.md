# Tunja-SC

Tunja-SC is the log-structured segment cleaner of one DDR5 channel of a compressed CXL
memory expander. It keeps the utilization of the channel's 8,192 segments, ranks them by
age-weighted utilization, reads a victim's reverse map and live lines from DRAM, sorts
the lines into hot and cold append streams, packs them into 512-bit beats for new
segments, and moves each line's pointer by compare-and-swap against the translation
block. The block is flat ASAP7 with 18 SRAM macros. Release 1.2 runs it at 1.1 GHz, the
grade for the expander's DDR5-8800 part, and is the only release offered.

![placement of release 1.2 by unit, SRAMs named](runs/1100/placement.png)

The routed view, the clock tree and the global-route congestion of release 1.2 are in
[runs/1100/](runs/1100/).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the integration notes for the chip team in
[doc/integration.rst](doc/integration.rst) and the protocol models in
[proto/README.rst](proto/README.rst). Which tool runs each step, and their versions, is in
[tools/README.rst](tools/README.rst).

## Status

| release | clock | RTL | layout scripts | bench | sign-off configuration | state |
|---|---|---|---|---|---|---|
| 1.2 | 1.1 GHz | `rtl1100/` | `flow1100/` | 1.1's bench under `tb/tunja_sc_tb_1100.sv`, and `tb/tunja_sc_tb_1100_cases.sv` | `signoff/tunja_sc_1100.toml` | offered; `make signoff` |
| 1.0 | 1.0 GHz | `rtl/` | `flow/` | `tb/` | `signoff/tunja_sc.toml` | withdrawn |
| 1.1 | 1.0 GHz | `rtl/` with `eco/rtl.patch` | `flow/`, then the ECO stages of `eco/` | `tb/` with `eco/tb.patch` | `signoff/tunja_sc_eco.toml` | withdrawn |

### Release 1.2

Release 1.2 is the 1,100 MHz grade: release 1.1's function at `clk` 0.909 ns (`clk_axi`
1.818 ns), a synthesis and layout of its own in the same slot, with the abstract of release
1.0 (specification, interface note and integration notes, sections Release 1.2; review rows
G-01 to G-06; doc/release.rst). The configuration registers that `clk` logic reads have
`clk` copies that load on `axi_edge`, and the swap tracker has 22 entries to hold one line
every two cycles with the chip's latencies held in ns.

The grade's RTL carries ten mends, laid out anew (`runs/mends_1100.rst`): a destination
filled to 16,384 lines closes without a further line, a CLOSE in the bitmap sweep after
reset starts a pass, all eight victim slots fill, a victim's map is read at one beat a
cycle up to a read latency of 60 cycles, EPOCH keeps its place in the command queue, waits
behind a running INIT, and none answered OKAY is lost, the AXI4-Lite outputs and `irq`
change only at `clk_axi` edges and are timed with no exception, the values that `clk`
logic hands to `clk_axi` logic change only in the `clk` cycle that ends on a `clk_axi`
edge, so RTL and netlist answer in the same cycle, a read or CAS response in the first
cycle after a reset is discarded and counted, and the divider stops high in reset once the
AXI4-Lite port has closed, so that a four-state simulation of the RTL from X has every
control output known after reset. Each has a test in the grade's bench files that failed
before it.

Release 1.2 is **signed off with its record**: `signoff run signoff/tunja_sc_1100.toml
--record` on the layout of commit fb7b518 (the ten mends; the `clk_axi_phase` register
beside the clock root; the hold ECO stage on the routed database, `flow1100/hold_eco.tcl`)
ended `SIGNOFF PASS tunja_sc_1100: 28 passed` (not applicable: lock, frozen, antenna,
levels, faults, record; the lock, not applicable in the clone where the run was made, passed
in an `--only lock` run in the project's checkout) in 1 h 15 min, and its figures are the `tunja_sc_1100` rows of
`runs/signoff.csv`, committed in d0d4aa4 (`runs/signoff_1100.rst`). The run was started
directly rather than through `make signoff`; the planted faults of the own checks and the
directed cases ran beside it on the same build and passed, and every own check of `make
grade-layout-checks` passed there with the extraction of an `--only parasitics,slack,corners`
run of that build. The synthesized, placed and routed netlists are proven equal to the
grade's RTL (`make grade-equivalence grade-equivalence-layout`). `signoff/pending` is empty.
The first layout of these mends (commit 7b42544) also passed the whole sign-off, but missed
the clock insertion limit in the own clock check (378.1 ps at SS), until the `clk_axi_phase`
register was placed beside the clock root (`runs/rounds_1100.rst`, round 4).

**Not released again:** no release run (`make signoff SIGNOFF_ARGS=--release` on a fresh
clone) was made of this layout. The release run of the earlier layout (commit 754572f,
`runs/signoff_release_1100.rst`) is of the RTL with eight of the ten mends.

All figures below come from the record run on the layout of commit fb7b518, or from the own
checks on the same build. Commit bad3959 adds two directed cases after that run, a
stream's destination change inside a source beat (`switch_in_beat` and
`switch_in_beat_partial`, doc/verification.rst, section Directed cases); RTL and layout are
unchanged, and an `--only lock,design,bench,coverage,mutants` run of that commit gave the
same mutant and coverage figures.

| target (specification) | measured | source | state |
|---|---|---|---|
| one relocated line every two cycles at 44 and 36 cycles | 1.968 cycles per line, SWAP_ENTRIES 22 (2.039 at 21, `make grade-swap-sweep`) | sign-off bench, goal | met |
| map read at one beat a cycle up to the stated read latency | 1.00 beats a cycle at 44 and 60 cycles (directed cases) | make grade-cases | met |
| same slot: die 81,385 to 81,386 um2, abstract equal to 1.0's | 81,385.8 um2; abstract equal | sign-off goals, rebuilt | met |
| setup at SS with OCV and 30 ps, clk 909 ps | +52.1 ps (func), +8.46 ns (shift), TNS 0 | sign-off slack | met |
| hold at SS and FF with 8 ps | +18.9 ps at SS, +10.5 ps at FF (func); +30.8 and +8.5 ps (shift) | sign-off slack | met |
| port budgets in ns as at 1.0 GHz, no timing exception on the AXI4-Lite ports | met with no false path; port skew 33.1 ps (limit 50) | sign-off slack, clocks | met |
| skew within 80 ps | 6.4 to 56.1 ps at every corner and mode | signoff/check_clock_tree.py | met |
| insertion at most 350 ps (420 ps on clk_axi) | 328.7 ps (SS), clk_axi 343.2 ps | signoff/check_clock_tree.py | met |
| clock-path transition 80 ps, register pins 60 ps at TT | worst 73.9 ps (SS); register pins 45.0 ps | signoff/check_clock_tree.py | met |
| SLVT at most 28% of cells | 8.3% of 103,284 cells | signoff/check_cells.py | met |
| hold buffers under 10% of cell area | 5.4% (11,901 buffers) | signoff/check_cells.py | met |
| idle standard-cell power at most 15% of full load | 13.8% (4.09 mW idle, 29.56 mW busy, TT) | signoff/idle_power.py | met, thin |
| floorplan, pins and 16 balanced chains | pass; chains of 1,722 or 1,723 flops; scan shift passes | flow/check_floorplan.py, make scan-shift | met |
| static IR drop within 3% per rail | 1.50% (10.5 mV) | sign-off ir (estimate: SRAM power) | met |
| DRC, LVS, signals on M1 to M7 | 0 DRC violations beyond the stock classes; LVS passes; 0 router markers | sign-off drc, lvs, routing | met |
| gate-level simulation, from random and all-ones starts | 24 of 24 items pass | sign-off gatesim | met |
| four-state simulation, no control output unknown after reset | every control output known from the first cycle after the power-up reset in every directed case from X; the released bench passes from X | make grade-cases, make grade-more-cases, make grade-check-bounds-faults | met (RTL; a netlist from X stays unknown, see open items) |
| scan capture | hold +8.4 ps at FF, setup met; 8 patterns match the reference | make capture-timing, make scan-capture | met |
| hand-off views | every views check passes | make views on the grade's layout | met |
| stuck-at coverage (own fault simulator, one capture) | 61.0% fault coverage, 64.8% test coverage of 882,528 faults | make fault-coverage | measured; no production ATPG |
| mutants and coverage | 29 of 30 and 19 of 20 caught; 99.7% of lines, 99.1% of branches | sign-off mutants, coverage | met |
| equivalence | synthesized, placed and routed netlists proven against the grade's RTL | make grade-equivalence, grade-equivalence-layout, sign-off equiv | met |
| about 90,000 standard cells | 79,481 after synthesis, 103,284 placed | sign-off size | under the estimate |

Figures that involve the SRAMs rest on their typical-only views and are estimates.

Open items: no release run was made of this layout; idle power is 13.8% of full load
against 15%; a four-state simulation of the netlist from X keeps the AXI4-Lite outputs
unknown after reset, since the cell models do not resolve the divider's stop on an unknown
port register (the RTL does, and the sign-off's netlist runs start from drawn values and all
ones); a transfer that the AXI4-Lite port takes at the first `clk_axi` edge that samples
`rst_n` low gets no response; mutant survivors 11 and 99 (a unit clock gate held open, the
write port's busy flag) have no port-visible effect; the stuck-at figure rests on the own
one-capture fault simulator (doc/release.rst).

### Releases 1.0 and 1.1 (withdrawn)

Releases 1.0 and 1.1 are no longer offered. Their RTL shares the seven defects that release
1.2 mends, and no new layout of them was made. Their files stay in the tree (`rtl/`,
`flow/`, `eco/`, `views/`, `views11/`, `signoff/tunja_sc.toml`, `signoff/tunja_sc_eco.toml`),
but neither `make signoff` nor CI builds or runs them. They build and sign off at commit
ce9fdf5, with `make signoff-1.0` and `make signoff-1.1` there; release 1.1's ECO stages
(`eco/`) run at that commit only. Their sign-off records are `runs/signoff_final.rst`,
`runs/signoff_release.rst` and `runs/signoff_eco.rst`, and their release notes are in
doc/release.rst. Release 1.0's abstract, `views/tunja_sc.lef`, is still the slot that
release 1.2's abstract must equal.

## Use

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the machine's sign-off command `signoff`,
which judges the design (`signoff run signoff/tunja_sc_1100.toml`). Only its verdict
SIGNOFF PASS is signed off; open items are listed in `signoff/pending`.

The test command, which CI runs, is:

    make ci

It runs, in three lanes side by side (`ci-function`, `ci-layout`, `ci-faults`): the
grade's lock, design, bench, coverage and mutants through the sign-off command, its unit
benches and its directed cases (`make grade-cases` and `make grade-more-cases`, in the
four-state simulator);
synthesis, floorplan and placement of the grade, the equivalence check of the placed
netlist against the RTL, the floorplan and scan check, the flow's planted-fault checks, the
early sign-off on the placed layout, and the scan shift and the scan capture of the placed
netlist with their planted faults; and the views check, the line-queue assertions on the
grade's RTL, the worst-path record, the stuck-at fault simulator and the own clock, cell,
idle-power and parasitics checks, each on planted cases. CI installs g++ and z3 for the
fault simulator. A clean clone of 4cca5fd with an empty HOME passed it in 11 min 46 s,
beside a whole sign-off run.

`make signoff` signs off release 1.2: it rebuilds the layout and views, runs the planted
faults of the own checks and both sets of directed cases, then the whole sign-off into
`build/signoff/tunja_sc_1100`, then the project's own checks of that layout: skew,
insertion, clock transition, cell shares, floorplan, idle power, the scan shift, the scan
capture timing and simulation, the views, the worst paths and stuck-at coverage.
`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` judges a release.
A whole sign-off takes about two hours, so run one at a time.

Targets of release 1.2: `make grade-synth`, `make grade-place`, `make grade-hold-eco`
(the hold ECO stage on the routed database), `make grade-final`, `make
grade-gds`, `make grade-view-models`, `make grade-views-commit` (rebuilds `views12/`),
`make grade-pictures`, `make grade-bench`, `make grade-mutants`, `make grade-unit`, `make
grade-cases`, `make grade-more-cases` (the reset, EPOCH and AXI4-Lite cases), `make grade-swap-sweep` (the workload at 20 to 24 swap entries), `make
grade-equivalence`, `make grade-equivalence-layout`, `make grade-layout-checks`, `make
grade-early`, `make grade-check-floorplan`, `make grade-trial` (the placed trial of 1.1's
RTL at 909 ps), `make model` (protocol models, outside CI). `make eco-tb` builds the patched
copy of `tb/` that the grade's bench wraps.

`build/` holds every generated file and is not committed.
