make signoff of releases 1.0 and 1.1 from a clean checkout
=========================================================

``make signoff SIGNOFF_ARGS=--release`` ran on 2026-12-26 in a fresh clone of commit
d003e3e with an empty ``build/``: synthesis, the 1.0 flow to GDS and its views, the
patched RTL, its synthesis, the ECO on 1.0's final database and its views, then the two
whole sign-offs one after the other (each into its own folder, at the release bars), then
the own checks of both layouts side by side. Times are wall clock on the machine's 15
cores. Memory in use was sampled every 20 s.

The run found a fault of ``make signoff``: it did not build the patched bench
(``build/eco/tb``), which the 1.1 configuration's bench, coverage, mutants, gatesim,
power and ir items read, so the 1.1 sign-off reported them as errors (every other item
that had ended passed) and was stopped at 15:31. The working build had held those
copies from earlier bench runs. Commit d908f64 makes ``signoff`` and
``eco-layout-checks`` depend on ``eco-sources``. In the same build, after ``make
eco-sources`` (every other stage up to date by its content stamp: ``make eco-layout``
and the 1.0 GDS had nothing to do), the 1.1 sign-off ran again at the release bars, and
the own checks of 1.0's layout ran beside it; those of 1.1's layout ran after it, since
they read its extraction. One uninterrupted ``make signoff`` of commit d908f64 or later
has not been run.

Builds
------

========================================  =============  ==========================================
step                                      ended          result
========================================  =============  ==========================================
synthesis of 1.0                          11:56:34       started 11:55:46
1.0 flow to final DEF                     12:00:08       ``8_final.def``, ``8_final.v`` and
                                                         ``8_final.odb`` byte for byte equal to
                                                         those of 1.0's release run
1.0 GDS and views                         12:04:41       ``views/`` equal to the rebuilt files
patched RTL and its synthesis             12:06:20       netlist equal to the working build's
ECO on 1.0's final database               12:11:48       final DEF, layout netlist and database
                                                         byte for byte equal to those that 1.1's
                                                         recorded and release runs judged
ECO GDS and views                         12:16:11       ``views11/`` equal to the rebuilt files
========================================  =============  ==========================================

So every level rebuilds from committed files in about 20 minutes, and the 1.0 layout that
the ECO starts from is the released one.

Sign-off of release 1.0
-----------------------

``signoff run signoff/tunja_sc.toml --out build/signoff/tunja_sc --release``, 12:16 to
14:21 (2 h 05 min):

    SIGNOFF PASS tunja_sc: 30 passed; not applicable: frozen, antenna, levels, faults

Lock 2 of 2, rebuilt 4 of 4 and record 27 of 27 (every recorded figure equal to the
``tunja_sc`` rows of ``runs/signoff.csv``): setup +23.3 ps and hold +3.7 ps, 87,153 cells
after synthesis, 131.1 mW (estimate: SRAM views). The slowest items were routing
(7,474 s), the timing-constraint group (sdc, clocks, constrained, exceptions, about
6,590 s) and macros and ir (about 6,220 s).

Sign-off of release 1.1
-----------------------

The first 1.1 sign-off of the run (14:21 onwards) passed every item that ended before it was stopped at 15:31 except the six that read the
patched bench, and design (9 of 10 items), for the same reason. After ``make
eco-sources``, ``signoff run signoff/tunja_sc_eco.toml --out build/signoff/tunja_sc_eco
--release`` ran from 15:33 (2 h 11 min, beside 1.0's own checks):

    SIGNOFF PASS tunja_sc_eco: 31 passed (not applicable: antenna, levels, faults)

Lock 1 of 1, rebuilt 5 of 5 (``views11/`` and the LEF equal to 1.0's), frozen 6 of 6 and
record 27 of 27: every recorded figure equal to the ``tunja_sc_eco`` rows of
``runs/signoff.csv`` (setup +22.5 ps, hold +3.6 ps). The frozen item measured again
736 cells added, 76 removed, 0 moved, 0 resized and 1,449 nets routed again, and goals
passed.

Own checks of both layouts
--------------------------

``make layout-checks`` on 1.0's layout and this run's 1.0 extraction ran from 15:33 to
16:55 (82 min, beside the 1.1 sign-off) and exited 0: the parasitics belong to the DEF
(SS, TT, FF); skew 27.0 to 40.0 ps, insertion 313.1 ps and clk_axi 345.4 ps at SS,
worst clock-path transition 66.8 ps (SS) and register pins 47.9 ps (TT); SLVT 6.8%,
hold buffers 4.1%; floorplan and chains; idle standard-cell power 10.2% of busy (3.50
against 34.35 mW, TT); scan shift of 16 chains; views; worst paths; capture timing
(hold +4.0 ps at FF) and capture simulation (8 patterns, none to settle); fault coverage
65.05% and test coverage 69.82% of 945,742 faults; 8 fault patterns equal to the
prediction; every planted case of those checks caught. The figures equal those of 1.0's
release run.

The own checks of 1.1's layout (``make eco-layout-checks``) were not run in this build: they
read the 1.1 sign-off's extraction, which was complete only at 17:44. They passed (exit 0)
on the same layout, byte for byte, and the recorded 1.1 run's extraction
(``runs/signoff_eco.rst``).

Memory
------

Memory in use on the machine (47 GB) peaked at 26.2 GB during the 1.0 sign-off alone, at
29.8 GB during the first 1.1 sign-off alone, and at 34.4 GB with the second 1.1 sign-off
and 1.0's own checks side by side. By those peaks, two whole sign-offs side by side would
need about 56 GB, so ``make signoff`` runs them one after the other, and the own checks
of the two layouts side by side.
