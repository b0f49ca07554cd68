First sign-off
==============

The whole sign-off ran once on the first routed layout, built from a clean checkout of
commit a4b420a (RTL 45fc959) with the bitmap gap: synthesis, floorplan, placement, the
tree with copied leaf buffers at the SRAM clock pins, routing, fill and the GDS. The
project's own clock check then ran on the sign-off's parasitics. Excerpts of the report
are in ``signoff_first.txt``.

Failing items
-------------

================================  =============================================  ==========================
item                              figure                                         cause
================================  =============================================  ==========================
bench, coverage, mutants          ``test=reset`` first AXI transfer at the 9th    RTL and testbench at
                                  clk edge; ``test=table`` HIST2 reads 3          a4b420a
gatesim                           0 of 18: a CAS at cycle 1 from a random start   RTL at a4b420a
drc ``M4.S.2``                    90 markers at SRAM pins                         SRAM abstracts in the GDS
own: skew, SS (func and shift)    108.2 ps across flops and SRAMs, limit 80       copied leaf buffers
own: insertion of clk, SS         393.8 ps at ``u_bitmap0``, limit 350            copied leaf buffers, tree
================================  =============================================  ==========================

Diagnosis
---------

- DRC. The GDS held the SRAMs' LEF pins and supply bars. In that LEF each signal pin
  stands 24 nm from a supply bar on M4, and the deck wants 40 nm. Stock blocks stream
  these macros as empty cells, and the SRAMs have no layout in the kit. The stream now
  keeps only their outline.
- Skew and insertion. Each copied leaf buffer hung on its leaf's parent net up to 107 um
  away, so the four far bitmaps were clocked 25 ps after the latest flop and the copy
  buffers' pins 25 ps before the earliest, and the long branch slowed its siblings'
  input edges to 121 ps at the slow corner. The flops alone spread over 58 ps (310 to
  368 ps), so insertion at the flops is over the limit by 18 ps even without them.
- Bench, coverage, mutants and gatesim concern the RTL and testbench of a4b420a. Later
  commits changed both, so this layout is stale against them.

Passed
------

lock, size, design, structure, equiv, placement, rtl, lvs, crossings, power, grid,
electrical, parasitics, slack (36 items, worst setup +26 ps at SS, worst hold +5.6 ps at
FF), corners and ir. The own checks of the SLVT share (9.7%), hold-buffer area (4.8%)
and the floorplan targets passed.
