# Tunja-SC

Tunja-SC is the log-structured segment cleaner of one DDR5 channel of a compressed CXL
memory expander. It keeps the utilization of the channel's 8,192 segments, ranks them by
age-weighted utilization, reads a victim's reverse map and live lines from DRAM, sorts
the lines into hot and cold append streams, packs them into 512-bit beats for new
segments, and moves each line's pointer by compare-and-swap against the translation
block. The block is flat ASAP7 at 1.0 GHz with 18 SRAM macros.

![routed layout](runs/layout.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the integration notes for the chip team in
[doc/integration.rst](doc/integration.rst) and the protocol models in
[proto/README.rst](proto/README.rst). Which tool runs each step, and their versions, is in
[tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. RTL freeze is declared at commit ee382a7: `rtl/` has not
changed since, the outline is fixed in `flow/settings.tcl` (core 280.854 x 281.070 um, die
285.174 x 285.390 um, 52.0% starting utilization), and CI runs coverage. The last whole
sign-off (commit c6c6aff, `runs/signoff_second.rst`) passed 21 checks and failed on two
stale rows of `signoff/pending`, one hold buffer's input slew and a time-out in the
record of what the timing exceptions cover. The flow of commit c9bb237 places the hold
buffers beside their pins, and the configuration now gives the sign-off more patience.
The figures of that final layout come from the sign-off's timing group (slack,
electrical, parasitics and corners reported; the clock and constraint items were still
running) and the own checks (`runs/layout_final.rst`). No whole run has been made on it.
Open items are listed in `signoff/pending`.

| target (specification) | measured | source | state |
|---|---|---|---|
| one relocated line every two cycles | 1.966 cycles per line, SWAP_ENTRIES 20 | sign-off bench, RTL ee382a7 | met |
| setup at SS, 0.63 V, 100 C with OCV | WNS +20.4 ps, TNS 0 (func); shift +8.36 ns | sign-off timing group, final layout, runs/layout_final.rst | met |
| hold at SS and FF | +17.4 ps at SS, +4.4 ps at FF | sign-off timing group, final layout, runs/layout_final.rst | met |
| port budgets (DRAM 400 ps, notices 500 ps, CAS 550 ps, AXI 1.0 ns) and port skew | port paths meet their budgets in slack; port skew failed at 149a05e (divider at the tree root), divider since kept out of the chains, not yet reported | sign-off timing group, final layout, runs/layout_final.rst | open |
| SLVT at most 28% of cells | 6.7% of 107,265 cells | signoff/check_cells.py, final layout | met |
| skew within 80 ps across flops and SRAM clock pins | 32.8 to 49.7 ps at every corner and mode | signoff/check_clock_tree.py, final layout | met |
| insertion at most 350 ps (420 ps on clk_axi) | 319.7 ps (SS), clk_axi 343.7 ps | signoff/check_clock_tree.py, final layout | met |
| idle standard-cell power at most 15% of full load | 10.0% (3.42 mW idle, 34.02 mW busy, TT) | signoff/idle_power.py, final layout | met |
| hold buffers under 10% of cell area | 3.9% (8,748 buffers) | signoff/check_cells.py, final layout | met |
| starting utilization 52%, outline at most 1.2:1 | 52.0%, core 280.854 x 281.070 um, fixed at freeze | flow/check_floorplan.py | met |
| edges: DRAM south, translation west, AXI and clock north | pins placed so | flow/check_floorplan.py | met |
| signals M1 to M7, M8 and M9 for power | routing passes, 0 router markers | runs/signoff_second.rst | met |
| static IR drop within 3% per rail | 1.41% (9.9 mV) | runs/signoff_second.rst | met |
| DRC and LVS | 0 DRC violations beyond the stock classes; LVS passes | runs/signoff_second.rst | met |
| gate-level simulation | 20 of 20 runs pass | runs/signoff_second.rst | met |
| scan shift through every chain | 16 chains of 1,684 or 1,685 flops pass | make scan-shift, final layout | met |
| mutants and coverage | 28 of 30 and 18 of 20 caught; 99.7% of lines, 99.2% of branches | runs/signoff_second.rst | met |
| about 50,000 standard cells | 87,153 after synthesis, 107,265 placed | runs/signoff_second.rst | over the estimate |

Figures that involve the SRAMs rest on their typical-only timing views and are estimates.

## Use

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the machine's sign-off command `signoff`,
which judges the design (`signoff run signoff/tunja_sc.toml`). Only its verdict
SIGNOFF PASS is signed off; open items are listed in `signoff/pending`.

The test command, which CI runs, is:

    make ci

It runs the testbench, coverage and mutants through the sign-off command, synthesis, floorplan and
placement, the equivalence check of the placed netlist against the RTL, the floorplan and
scan check, the flow's planted-fault checks, the early sign-off on the placed layout, the
views check on planted faults, the scan shift and the scan capture of the placed netlist
with their planted faults, the line-queue assertions on planted patches, and the
worst-path record on planted reports.
Other targets: `make synth`, `make place`, `make final` (the layout and its pictures),
`make gds`, `make views` (the hand-off views), `make views-commit` (rebuilds the committed
abstract and timing models in `views/`), `make signoff` (the whole sign-off and the
project's own checks of skew, insertion, clock transition, cell shares, floorplan, idle
power, the scan shift, the scan capture timing and simulation, the views and the worst
paths; `SIGNOFF_ARGS=--record` records its figures), `make scan-shift`, `make scan-capture`,
`make capture-timing`, `make worst-paths`, `make equivalence`, `make model` (protocol
models, outside CI), `make bench`, `make mutants`.

`build/` holds every generated file and is not committed.
