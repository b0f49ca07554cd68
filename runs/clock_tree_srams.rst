SRAMs on their branch
=====================

The own clock check on the first sign-off's parasitics failed at the slow corner in both
modes, and a probe of the tree builder showed that it needs no help with the SRAMs.

What failed
-----------

.. code-block:: text

   FAIL skew/func/SS/clk: 108.2 ps across 26706 pins (earliest u_pack_cold.u_writer.u_copy_lo.u_macro/clk 285.5,
        latest u_live.u_bitmap0.u_macro/clk 393.8), limit 80
   FAIL insertion/func/SS/clk: 393.8 ps, limit 350
   NOTE slew/func/SS: worst clock pin clkbuf_leaf_73__028774_/A 121.2 ps

Diagnosis
---------

The copied leaf buffers at the SRAM clock pins hung on parent nets up to 107 um away
(bitmaps 0, 1, 4 and 5), which made those pins the latest of the tree and loaded the
parent nets. A tree built with the SRAM pins left on their nets put them at 327 to
347 ps among their branches' flops at 311 to 344 ps (slow corner, placement estimates):
this tree builder balances them as sinks of their own branch and builds no macro tree.

Fix
---

The clock tree stage leaves the SRAM clock pins on their nets. The GDS also streams the
SRAMs as outlines alone (see ``signoff_first.rst``). Stages 5 to 8 were run again on the
same placement, and sign-off timing and the own checks on the new parasitics.

Result
------

=====================================  ==========================  ==========================
figure                                 copied leaf buffers         SRAMs on their branch
=====================================  ==========================  ==========================
clk skew, func, SS (ps)                108.2                       48.2
clk insertion, func, SS (ps)           393.8                       341.0
clk_axi skew / insertion, SS (ps)      16.1 / 368.4                12.1 / 364.6
SRAM clock pins, SS (ps)               285.5 to 393.8              316.9 to 340.4
setup WNS, func, SS (ps)               +26                         +41
hold WNS, FF (ps)                      +5.6                        +3.7
hold buffers                           10,921 (4.8% of area)       10,202 (4.6%)
=====================================  ==========================  ==========================

At every corner and mode the own check now passes: clk skew 36 to 49 ps, clk insertion
at most 341.0 ps (SS), clk_axi at most 364.6 ps (SS). The SRAM clock pins sit within
26 ps of their branch's mean flop arrival. The SDC sets no clock-path slew limit; the
slowest edge in the tree is 129.7 ps at the input of trunk buffer
``clkbuf_3_5__f__028774_`` (SS), 122.1 ps at TT.

Sign-off timing (slack, clocks, electrical and the rest of the group) ran with
``--only timing`` on this layout. DRC and LVS of the new GDS, and the other groups, were
not run again. Figures that involve the SRAMs rest on their typical view and are
estimates.
