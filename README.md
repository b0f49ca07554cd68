# Tunja-SC

Tunja-SC is the log-structured segment cleaner of one DDR5 channel of a compressed CXL
memory expander. It keeps the utilization of the channel's 8,192 segments, ranks them by
age-weighted utilization, reads a victim's reverse map and live lines from DRAM, sorts
the lines into hot and cold append streams, packs them into 512-bit beats for new
segments, and moves each line's pointer by compare-and-swap against the translation
block. The block is flat ASAP7 at 1.0 GHz with 18 SRAM macros.

![placed layout](runs/layout.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the integration notes for the chip team in
[doc/integration.rst](doc/integration.rst) and the protocol models in
[proto/README.rst](proto/README.rst). Which tool runs each step, and their versions, is in
[tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. RTL freeze has not been declared. The RTL, testbench,
protocol models, constraints and the whole flow to GDS are in place. The layout figures
below come from a layout of RTL 45fc959 built by the flow of commit 326a63a; the RTL
has changed since (ranker triggers, assertion guards), so that layout is stale and the
next `make signoff` rebuilds it. Open sign-off items are listed in `signoff/pending`.

| target (specification) | measured | source | state |
|---|---|---|---|
| one relocated line every two cycles | 1.966 cycles per line, SWAP_ENTRIES 20 | bench workload, RTL at 7d605a4 | met |
| setup at SS, 0.63 V, 100 C with OCV | WNS +41 ps, TNS 0 (mode func); shift met | sign-off timing, runs/clock_tree_srams.rst | met on the stale layout |
| hold at SS and FF | +8.7 ps at SS, +3.7 ps at FF | sign-off timing, runs/clock_tree_srams.rst | met on the stale layout |
| port budgets (DRAM 400 ps, notices 500 ps, CAS 550 ps, AXI 1.0 ns) | in the SDC against the mean clock arrival; sdc, constrained and slack pass | runs/signoff_first.txt | met on the stale layout |
| SLVT at most 28% of cells | 6.2% after the clock tree, 9.7% on the first routed layout | runs/README.rst | met |
| skew within 80 ps across flops and SRAM clock pins | 36 to 49 ps at every corner and mode | signoff/check_clock_tree.py, runs/clock_tree_srams.rst | met on the stale layout |
| insertion at most 350 ps (420 ps on clk_axi) | 341.0 ps, clk_axi 364.6 ps, at SS | signoff/check_clock_tree.py, runs/clock_tree_srams.rst | met on the stale layout |
| idle standard-cell power at most 15% of full load | not measured | signoff/idle_power.py | open |
| hold buffers under 10% of cell area | 4.6% (10,202 buffers) | signoff/check_cells.py, runs/clock_tree_srams.rst | met on the stale layout |
| starting utilization 52%, outline at most 1.2:1 | 52.0%, core 277.8 x 277.8 um | flow/check_floorplan.py | met |
| edges: DRAM south, translation west, AXI and clock north | pins placed so | flow/check_floorplan.py | met |
| signals M1 to M7, M8 and M9 for power | routed so, 0 router markers | runs/route_first.rst | routing check not yet reported by sign-off |
| static IR drop within 3% per rail | ir passes (first routed layout) | runs/signoff_first.txt | met on the first layout |
| DRC and LVS | LVS passes; DRC 90 M4.S.2 markers at SRAM pins, GDS fixed, not rerun | runs/signoff_first.rst | open |
| gate-level simulation | failed from random starts on the first layout (bench fault, since fixed) | runs/signoff_first.rst | open |
| mutants and coverage | 28 of 30 and 16 of 20 caught; 99.7% of lines, 99.2% of branches | doc/verification.rst | met |
| about 50,000 standard cells | 87,171 after synthesis, 109,265 after routing | runs/trial_netlist.rst | over the estimate |

## Use

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the machine's sign-off command `signoff`,
which judges the design (`signoff run signoff/tunja_sc.toml`). Only its verdict
SIGNOFF PASS is signed off; open items are listed in `signoff/pending`.

The test command, which CI runs, is:

    make ci

It runs the testbench, coverage and mutants through the sign-off command, synthesis, floorplan and
placement, the equivalence check of the placed netlist against the RTL, the floorplan and
scan check, the flow's planted-fault checks and the early sign-off on the placed layout.
Other targets: `make synth`, `make place`, `make final`, `make gds`, `make signoff` (the
whole sign-off and the project's own checks of skew, insertion, cell shares, floorplan and
idle power), `make eqcheck`, `make model` (protocol models, outside CI), `make bench`,
`make mutants`.

`build/` holds every generated file and is not committed.
