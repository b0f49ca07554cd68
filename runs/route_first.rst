First routing
=============

Global routing of the first tree passed with no overflow left, and timing was repaired
on its wires. Detailed routing then stopped with 15 markers that the router could not
clear in 14 rounds.

What failed
-----------

.. code-block:: text

   GRT-0096  Total   12944339  1966845  15.19%   0 / 0 / 0
   DRT-9910  15 violations are left after 14 rounds; this layout does not close.
   Short                   net:_028451_  inst:u_live.u_bitmap2.u_macro  (53.845, 157.008) on M4
   Metal Spacing           net:_028323_  inst:u_live.u_bitmap2.u_macro  (53.845, 198.960) on M4
   Lef58SpacingEndOfLine   net:_028515_  net:VSS                        (53.832, 240.968) on M4

Every marker stood at one of the three joints of each bitmap column (y 157, 199 and
241 um), in front of the pins.

Diagnosis
---------

The bitmaps of a column were stacked flush, and the lowest pin of the 256x64 macro
(``rd_out[0]``) lies 0.048 um above its bottom edge. A wire that leaves it on M4 runs
along the joint, inside the spacing of the obstruction of the macro below. No access
point on that pin is legal while the two macros abut.

Fix
---

The floorplan keeps ``bitmap_gap`` (1.08 um, four rows) between the bitmaps of a column.
The halo keeps cells out of the gap, the column still ends flush with the north edge,
and its foot moves down by 3.24 um. The flow was run again from synthesis.

Result
------

======================  ==============  ==========
figure                  flush stack     1.08 um gap
======================  ==============  ==========
global route overflow   0               0
router markers          15              0
setup WNS at GR (ps)    +28             +20
hold WNS at GR (ps)     +5              +9
======================  ==============  ==========

Slacks are the flow's, at the worse of the slow and fast corners, on global-route
estimates and on the SRAMs' typical views, so they are estimates.
