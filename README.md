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
[doc/verification.rst](doc/verification.rst) and the protocol models in
[proto/README.rst](proto/README.rst). Which tool runs each step, and their versions, is in
[tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. The RTL, testbench, protocol models, constraints and
the flow through detailed placement are in place; the clock tree, routing and the first
full sign-off run are being built. RTL freeze has not been declared.

| target (specification) | measured | source | state |
|---|---|---|---|
| one relocated line every two cycles | 1.966 cycles per line, SWAP_ENTRIES 20 | bench workload, RTL 45fc959 | met |
| setup at SS, 0.63 V, 100 C with OCV | WNS +24 ps after detailed placement, ideal clocks (estimate) | runs/trial_netlist.rst, RTL 45fc959 | open: no clock tree yet |
| hold at SS and FF | not run | | open |
| port budgets (DRAM 400 ps, notices 500 ps, CAS 550 ps, AXI 1.0 ns) | in the SDC; met after placement with ideal clocks | flow/tunja_sc.sdc | open until routed |
| SLVT at most 28% of cells | 7.1% of 97,864 placed cells | runs/trial_netlist.rst | met at placement |
| skew within 80 ps, insertion 350 ps (420 ps on clk_axi) | not run | | open |
| idle standard-cell power at most 15% of full load | not run | | open |
| hold buffers under 10% of cell area | not run | | open |
| starting utilization 52%, outline at most 1.2:1 | 52%, core 277.8 x 277.8 um | runs/trial_netlist.rst | met |
| edges: DRAM south, translation west, AXI and clock north | pins placed so, held by the floorplan check | flow/check_floorplan.py | met |
| signals M1 to M7, M8 and M9 for power | not routed yet | | open |
| static IR drop within 3% per rail | not run | | open |
| about 50,000 standard cells | 86,911 cells after synthesis | runs/trial_netlist.rst | over the estimate |

## Use

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the machine's sign-off command `signoff`,
which judges the design (`signoff run signoff/tunja_sc.toml`). Only its verdict
SIGNOFF PASS is signed off; open items are listed in `signoff/pending`.

The test command, which CI runs, is:

    make ci

It runs the testbench and mutants through the sign-off command, synthesis, floorplan and
placement, the equivalence check of the placed netlist against the RTL, the floorplan and
scan check, the flow's planted-fault checks and the early sign-off on the placed layout.
Other targets: `make synth`, `make place`, `make eqcheck`, `make model` (protocol models,
outside CI), `make bench`, `make mutants`.

`build/` holds every generated file and is not committed.
