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

The grade's RTL carries seven mends, laid out anew (`runs/mends_1100.rst`): a destination
filled to 16,384 lines closes without a further line, a CLOSE in the bitmap sweep after
reset starts a pass, all eight victim slots fill, a victim's map is read at one beat a
cycle up to a read latency of 60 cycles, EPOCH keeps its place in the command queue and
none answered OKAY is lost, the AXI4-Lite outputs and `irq` change only at `clk_axi` edges
and are timed with no exception (the divider now runs in reset), and the values that
`clk` logic hands to `clk_axi` logic change only in the `clk` cycle that ends on a
`clk_axi` edge, so RTL and netlist answer in the same cycle. Each has a test in the grade's
bench files that failed before it.

RECORD_PARAGRAPH

FIGURE_TABLE

Figures that involve the SRAMs rest on their typical-only views and are estimates.

OPEN_ITEMS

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
benches and its directed cases (`make grade-cases`, in the four-state simulator);
synthesis, floorplan and placement of the grade, the equivalence check of the placed
netlist against the RTL, the floorplan and scan check, the flow's planted-fault checks, the
early sign-off on the placed layout, and the scan shift and the scan capture of the placed
netlist with their planted faults; and the views check, the line-queue assertions on the
grade's RTL, the worst-path record, the stuck-at fault simulator and the own clock, cell,
idle-power and parasitics checks, each on planted cases. CI installs g++ and z3 for the
fault simulator. CI_TIME

`make signoff` signs off release 1.2: it rebuilds the layout and views, runs the planted
faults of the own checks and the directed cases, then the whole sign-off into
`build/signoff/tunja_sc_1100`, then the project's own checks of that layout: skew,
insertion, clock transition, cell shares, floorplan, idle power, the scan shift, the scan
capture timing and simulation, the views, the worst paths and stuck-at coverage.
`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` judges a release.
A whole sign-off takes about two hours, so run one at a time.

Targets of release 1.2: `make grade-synth`, `make grade-place`, `make grade-final`, `make
grade-gds`, `make grade-view-models`, `make grade-views-commit` (rebuilds `views12/`),
`make grade-pictures`, `make grade-bench`, `make grade-mutants`, `make grade-unit`, `make
grade-cases`, `make grade-swap-sweep` (the workload at 20 to 24 swap entries), `make
grade-equivalence`, `make grade-equivalence-layout`, `make grade-layout-checks`, `make
grade-early`, `make grade-check-floorplan`, `make grade-trial` (the placed trial of 1.1's
RTL at 909 ps), `make model` (protocol models, outside CI). `make eco-tb` builds the patched
copy of `tb/` that the grade's bench wraps.

`build/` holds every generated file and is not committed.
