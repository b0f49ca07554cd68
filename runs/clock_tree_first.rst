First clock tree
================

The tree was first built on the placed database with the SRAM clock pins taken off their
nets before the tree and joined to the nearest leaf net of their own branch afterwards.
Timing was then repaired for setup and for hold at the slow and the fast corner together.

What failed
-----------

The first build left setup and hold far off, and hold repair added 20,734 buffers:

.. code-block:: text

   CTS-0901  Latency 220.8 - 464.5 ps, skew 243.6 ps, largest slew at a register 59.7 ps
   clock tree: u_live.u_bitmap4.u_macro on clknet_leaf_7__028779_, 107.0 um from clkbuf_leaf_7__028779_
   Clock clk   880.20 source latency u_live.u_bitmap4.u_macro/clk ^
   worst slack max -139.81   (clockgate$_679/ENA)
   worst slack min -224.05   (u_live.ev_victim_rel$_DFF_P_/SI)
   RSZ-0032  Inserted 20734 hold buffers.

Diagnosis
---------

- The victim-slot branch has no leaf near four of the bitmaps, so their clock pins hung
  on a leaf net up to 107 um away and were clocked 880 ps late. The bitmaps and banks
  then launched late into the inferred clock gates' enables (setup) and were captured
  late from their input registers (hold at ``wd_in``, -323 ps).
- The divider flop of ``u_clocks`` is the source of ``clk_axi`` and is clocked at the
  root, about 280 ps before the flops. Its output also feeds the next flop of a scan
  chain (``u_live.ev_victim_rel``). Hold repair does not pad a clock net, so that end
  stayed at -224 ps.
- The tree of LVT buffers at a 60 ps slew aim had up to 13 levels and an insertion of
  372 to 400 ps at the flops (slow corner, late).

Fix
---

- Each SRAM clock pin gets its own copy of the nearest leaf buffer of its branch, fed from
  that buffer's input and placed at the pin, so it sits as deep in the tree as the flops.
- The scan input that the divider drives gets a buffer, after which hold repair pads it.
- SLVT tree buffers (BUFx4 to BUFx16f) at a 75 ps slew aim, with the clock gates free to
  be sized, and a hold margin of 5 ps in place of 15.

Result
------

================================  ==============  ===============
figure (slow corner, estimated)   first build     after the fix
================================  ==============  ===============
setup WNS after repair (ps)       -143            +17
hold WNS after repair (ps)        -224            +5
hold buffers                      20,734          5,511
SLVT share of cells               4.8%            8.3%
================================  ==============  ===============

These figures rest on placement estimates and on the SRAMs' typical views, so they are
estimates. Insertion at the flops stayed near the 350 ps limit (346 to 372 ps late at the
slow corner, before routing). The SRAMs are not clocked early where hold at their inputs
would gain from it. The copied leaf buffers were later dropped (see
``clock_tree_srams.rst``).
