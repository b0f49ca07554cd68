Clock-path transition
=====================

The layout of the flow of c9bb237 met sign-off timing, but its constraints set no limit on
clock-path transition, and the clock check reported only a note. The tree builder aimed
at 75 ps at the register clock pins and left the nets above them unbounded: a leaf net
that joins four clock gates over 260 um, and the nets from the level-3 buffers to the leaf
buffers of one gated branch (15 to 20 loads over 100 to 200 um), had slow edges at their
far loads.

==============================  ====================  ====================  ====================
clock pins over the limit       SS                    TT                    FF
==============================  ====================  ====================  ====================
over 80 ps, c9bb237 flow        40 of 57,372          8 of 57,372           5 of 57,372
worst, c9bb237 flow             114.2 ps              107.4 ps              105.3 ps
over 80 ps, limit in the SDC    0 of 57,550           0 of 57,550           0 of 57,550
worst, limit in the SDC         66.8 ps               61.1 ps               59.0 ps
==============================  ====================  ====================  ====================

The worst pin before was ``clockgate$_75/CLK`` and after it is ``clkbuf_3_0_0__028779_/A``,
an upper-level buffer whose edge is set mostly by its wire, so it changes little between
corners. Register and SRAM clock pins reach at most 47.9 ps at TT after, against the kit's
60 ps.

Fix
---

The Clocking section of the specification derives 80 ps for every clock-tree pin at every
corner: the kit's 60 ps at typical, carried to the slow corner by a tree buffer's ratio of
about 1.4 between its slow and typical edges into the same load. ``set_max_transition 80
-clock_path [all_clocks]`` now stands in the SDC of both modes. The tree builder reads it,
aimed at 72 ps at the registers (it had aimed at 75), and sized and buffered every tree
net to it; its placement estimate showed 65 pins over 80 ps before and none after. Neither
a resizing pass nor the tree builder's own tuning on the old tree mended them.

The clock check now fails where the SDC sets no clock-path limit, holds every tree pin
(buffers, gates, the clock mux, register and SRAM pins) to the SDC's limit at each corner,
and holds register and SRAM clock pins to 60 ps at typical.

Figures after the fix, from the clock check on the rebuilt layout (router's timer on an
extraction with the sign-off's rules, 2026-12-25):

=======================  ==========  ==========  ==========
figure                   SS          TT          FF
=======================  ==========  ==========  ==========
clk skew (func)          39.4 ps     31.4 ps     27.0 ps
clk skew (shift)         40.0 ps     34.1 ps     31.6 ps
clk insertion            313.1 ps    241.3 ps    203.2 ps
clk_axi insertion        345.4 ps    248.8 ps    196.9 ps
setup WNS (func)         +24.4 ps
hold WNS (func)          +13.4 ps    +12.5 ps    +4.0 ps
=======================  ==========  ==========  ==========

The whole sign-off of commit 29796ff, on this layout, then gave setup +23.3 ps (func, SS)
and hold +3.7 ps at FF, with port skew 26.2 ps and a clock-pin slew of 48.0 ps in its
clocks item (record Whole sign-off of the final layout). The clock check on its
parasitics gave the figures above to the tenth of a picosecond.

The sign-off's electrical item did not report the clock pins of the c9bb237 layout against
this limit: a timing run on that layout with the limit already in the SDC passed 13 of 13
items, with 40 pins over 80 ps at SS. The clock check is therefore what holds them.
