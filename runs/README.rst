Runs
====

One row for each run that decided something. Slack figures are at the slow corner (SS,
0.63 V, 100 C) in mode ``func`` with 5% OCV and 30 ps setup uncertainty. Before the clock
tree they use ideal clocks and estimated wires. Figures that rest on the macros' typical
views are estimates. The RTL column names the last commit that changed ``rtl/``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - units in progress
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,900 (75,530 cells)
     - trial_netlist.rst
   * - trial placement
     - units in progress
     - detailed placement
     - -212
     - -1.42
     - not run
     - n/a
     - n/a
     - not recorded
     - trial_netlist.rst
   * - SWAP_ENTRIES sizing
     - 45fc959
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trial_netlist.rst
   * - placement with the reset exception
     - 45fc959
     - detailed placement
     - +24
     - 0.00
     - not run
     - n/a
     - n/a
     - 13,750 (86,911 cells)
     - trial_netlist.rst
