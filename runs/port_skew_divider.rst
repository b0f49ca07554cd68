Port skew at the divider
========================

We rebuilt the layout from a clean checkout of commit 149a05e (RTL ee382a7) and ran the
sign-off's timing group on it (``--only timing``), then the own clock check on its
parasitics. Setup, hold, electrical, exceptions and constraints passed. The clocks group
failed at every corner of mode ``func``:

.. code-block:: text

   OPEN  clocks       10 of 13 items passed, 5260 s
     fail port_skew/func/SS/clk: 0.23444 ns (at most 0.05), u_clocks.divider$_DFF_P_/CLK at 0.06412,
          mean 0.2986; 1 of 26690 port registers over
     fail port_skew/func/TT/clk: 0.1766 ns (at most 0.05), ...
     fail port_skew/func/FF/clk: 0.14618 ns (at most 0.05), ...

Diagnosis
---------

The divider that makes ``clk_axi`` stands at the root of the tree and is clocked 64 ps
after the ``clk`` port, while the other registers see the clock at 299 ps on average. It
had been swapped for a scan flop like every other register, so its scan enable put it on
the path from the ``scan_en`` port, and the sign-off counts it as a port register. The
port budgets are measured from the mean arrival, so a port register that far from the
mean makes them untrue.

Clock-pin slew passed: the slowest register clock pin reads 46.6 ps at TT against the
60 ps limit. The own check saw up to 81.5 ps at TT at the clock pins of synthesized clock
gates and at tree buffer inputs, which the sign-off item does not count.

Fix
---

- The divider stays a plain flop (``unscanned_flops`` in the settings). ``scan_mode``
  gives ``clk_axi``'s branch ``clk`` in test, so no pattern depends on it. The floorplan
  check and the scan shift check accept the flops that the settings list and nothing
  else. The clock tree stage no longer needs its buffer on the divider's scan output.
- The rebuilt layout then missed hold at global route by 22 ps at three data inputs of
  ``u_live.u_util2``, whose clock leaf came 80 ps after the launching flops. Repair left
  them because the buffers it tried took setup slack elsewhere. The global route stage
  now puts buffers ahead of such pins, one a round, while their own setup slack stays
  above 60 ps: 79 buffers in three rounds, and hold went from -22.05 ps to +10.01 ps at the
  fast corner (estimated wires).

Figures
-------

=====================================  ===========================  ===========================
figure (sign-off, func)                149a05e                      after the fix
=====================================  ===========================  ===========================
port skew, SS                          234.4 ps                     see ``signoff_second.rst``
setup WNS, SS                          +56.7 ps                     see ``signoff_second.rst``
hold WNS (worst corner)                +5.1 ps (FF)                 see ``signoff_second.rst``
clock-pin slew, TT                     46.6 ps                      see ``signoff_second.rst``
clk skew / insertion, SS (own check)   41.9 / 324.6 ps              see ``signoff_second.rst``
clk_axi skew / insertion, SS           15.8 / 349.4 ps             see ``signoff_second.rst``
=====================================  ===========================  ===========================

The timing group took 88 minutes, 53 of them in the sign-off's record of what the
exceptions cover. Figures that involve the SRAMs rest on their typical view and are
estimates.
