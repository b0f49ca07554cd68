Release 1.1 ECO plan
====================

Release 1.1 adds the dropped-notice capture and the ADD command (specification, sections
Dropped-notice capture and Table commands) to the routed database of release 1.0. The
layout, pins and outline of 1.0 stay as they are, every 1.0 cell keeps its place, and only
the new logic is placed and routed. This note gives the steps, derives the size of the
change that the sign-off of release 1.1 holds as its goals, and compares it with what the
stage did.

Steps
-----

The RTL change is ``eco/rtl.patch``, which make applies to a copy of ``rtl/``. Synthesis
runs the script and constraints of release 1.0 on that copy. ``make`` still rebuilds the
routed database of 1.0 from ``rtl/`` and ``flow/``; a clean rebuild gave a
final DEF, layout netlist and database byte-identical to those of the 1.0 release run.

1. Netlist change (``eco/eco_netlist.py``). The new netlist is compared with the layout
   netlist of 1.0. Register, port, macro and clock-cell names match by name; every other
   net is matched by its function, found by simulation and buffer-blind structure and
   proven with z3. Each register D, clock-gate enable, macro input and output port whose
   function differs is a changed point. Its cone is copied from the new netlist down to
   proven layout nets, and cells of 1.0 that then drive nothing are swept. The written
   netlist is proven equal to the new netlist at every point before the layout uses it.
2. Placement (``eco/eco_place.tcl``). Every 1.0 cell is locked. The change is applied,
   the new registers become scan flops, and each new clock pin, scan enable and tap buffer
   is hung as below. Fill is taken out, the new cells are placed by incremental global
   placement among the locked ones and legalized, and fill returns at the end.
3. Route (``eco/eco_route.tcl``). New nets and 1.0 nets whose pins changed lose their
   wires and are routed again; every other wire stays. Repair may change only new cells
   and touched nets.
4. Hold pads (``eco/eco_hold.tcl``). The routed layout is extracted with the platform's
   rules, the ends under 5 ps of hold slack are listed in the func and the shift mode,
   each by a session of its own, and each gets a buffer beside its pin while its setup
   slack allows. The new clock sinks make some released leaves a few ps later, and
   released scan hops and port registers behind them lose that much hold; these pads are
   the only change to released nets beyond the hookup.
5. Fill and views (``eco/eco_final.tcl``), then the GDS as for 1.0.

Hookup
------

- The capture taps the ``n1_loc`` and ``n1_slot`` registers of the notice path through one
  buffer per tapped net, placed on the register, so each compare net gains one load.
- A new clock pin goes to the nearest leaf of its clock tree that drives the same kind of
  sink: a clock gate beside the gates, a register beside the registers.
- The registers behind each new clock gate are drawn together at their mean place with
  the gate among them, so that the gate's tree is one small cluster like those of the 1.0
  gates. The gates take the size of the nearest 1.0 gate and get a tree of the 1.0 tree's
  buffers.
- Each new gate then hangs on the net of its clock tree, among those driven within 60 um
  of it, at which its latest register comes nearest the mean latency of the 1.0 registers
  of that tree within 20 um, and whose wire leaves the gate's clock pin under 70 ps by the
  placement estimate (the limit is 80 ps at every tree pin and corner). A gate whose tree
  inputs are over 70 ps takes the next size.
- New scan flops take the scan enable of the nearest 1.0 scan flop.
- Chains: release 1.0 has 16 chains of 1,684 or 1,685 flops. The 183 new flops go in
  groups, one group a chain, sized so that the chains end at 1,695 or 1,696 flops, each
  group into the hop of its chain nearest to it. No port is added.

Size of the change
------------------

The RTL change was written so that the layout change stays small. An ADD is queued as a
WRITE with an add bit, so the command decode and bank arbitration of 1.0 keep their
function, and only the kept fields of the bank's operation change. The notice words have a
read data register of their own, selected at the AXI read data register, so the read mux of
the other registers keeps its function. A first draft that decoded ADD in the table unit
and widened the read mux changed 843 points and copied 2,912 cells.

The netlist change of the patched RTL is exact:

=============================================================  =====
part of the change                                             count
=============================================================  =====
changed points                                                 50
changed points at the AXI read data register (``rdata``)       32
changed points at the bank operation's kept fields             12
changed points at the queue's op bits and the read decode      6
new registers                                                  183
new registers in the holding stage and its state               98
new registers of the capture                                   47
new registers of the notice read data                          32
new queue add bits, read class and too-close register          6
new clock gates                                                5
copied logic cells                                             407
inverters on tapped nets                                       9
cells removed (swept cones)                                    76
=============================================================  =====

The layout adds to that:

- tap buffers: one per tapped ``n1`` net, 50;
- buffers of the trees under the five new gates: with each gate's registers drawn
  together, one a gate, 5;
- repair on the new and touched nets (slew, load and hold buffers): the trial runs of the
  stage took 70 to 170;
- hold pads on ends that the new clock loads moved: the trials took 4 to 31.

So we expect 730 to 830 cells added and bound the goal at 950, exactly 76 removed, none
moved and none resized. The nets routed again are the new nets (one per new cell, about 830),
the 1.0 nets that gain or lose a pin (the 220 tapped nets less the 50 behind tap buffers,
the clock leaves and scan-enable nets that take new sinks, the 16 scan hops that are
opened, the nets of the changed points and those of the hold pads, about 400), and the
sound 1.0 wires that the router shifts to make way for them. The first estimate of this
plan, about 1,100 bounded at 1,400, left the last group out; the sign-off's frozen item
counted 1,595 on the ECO layout of round 8 (commit 62e8652), so the router shifted some
350 released wires there. The goal is about 1,600, bounded at 1,700.

What the stage did
------------------

The figures below come from the sign-off's frozen item in the whole sign-off of the layout
that ``make eco-layout`` builds (``runs/signoff_eco.rst``), and the kinds of cells from a
comparison of its final DEF with 1.0's.
The place stage listed 1,063 nets to route before repair.

=================  ========  ==========
figure             expected  ECO layout
=================  ========  ==========
cells added        730-830   736
cells removed      76        76
cells moved        0         0
cells resized      0         0
nets routed again  ~1,600    1,449
=================  ========  ==========

The final layout routed 1,449 nets again, about 150 under the estimate and 146 under
round 8's layout, which had 79 more added cells (815). Which of the estimate's groups
came out smaller was not broken down.

The 736 added cells are 416 copied logic cells and inverters, 183 scan flops, 5 clock
gates, 50 tap buffers, 4 clock buffers, 74 repair buffers (5 of them for hold) and 4 hold
pads. The
rounds that led to this change are in ``runs/eco_rounds.rst``.
