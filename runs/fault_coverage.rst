Stuck-at coverage of the final layout
=====================================

``make fault-coverage`` (commit f391c8c) ran on the layout netlist of the release run,
which is byte-identical to that of commit 29796ff, on 4 threads. It took 17 min, 1 min of
it to read the netlist and the kit's Liberty functions.

The model is one capture with ``scan_mode`` high and ``scan_en`` low. Every scan flop's
output and every functional input are controlled, and every scan flop's captured value and
every output are observed. A flop behind a clock gate keeps its state when the gate's
enable is low. The SRAM outputs and the ``clk_axi`` divider are unknown, and the SRAM
inputs are not observed. Faults on the clock tree, on the ``scan_en`` and ``scan_mode``
nets and on the scan path are outside this model and are counted apart, not as detected.

Result
------

=======================================================  =========  =======
class                                                    faults     share
=======================================================  =========  =======
detected                                                 615,180    65.05%
untestable: tied (constant in capture)                   124        0.01%
untestable: blocked (SAT proves no pattern propagates)   64,468     6.82%
ATPG untestable: needs SRAM or divider data              16,561     1.75%
ATPG untestable: reaches only SRAM or divider inputs     46,548     4.92%
aborted (10 s SAT limit)                                 77         0.01%
not modelled: clock tree                                 60,652     6.41%
not modelled: ``scan_en`` and ``scan_mode`` nets         61,592     6.51%
not modelled: scan path                                  80,540     8.52%
all pin faults, not collapsed                            945,742
=======================================================  =========  =======

================================================================  =======
figure                                                            value
================================================================  =======
fault coverage (detected / all)                                   65.0%
test coverage (detected / all but untestable)                     69.8%
test coverage of the faults in the capture model                  90.7%
patterns (2,368 random, 15,404 from SAT; not compacted)           17,772
================================================================  =======

The test coverage keeps the ATPG-untestable faults in its base, because a memory test or
patterns that write and read the SRAMs could reach them. Most blocked faults (54,217) sit
on cell pins that synthesis tied to another pin of the same cell (``A2`` and ``A3`` of an
``AO32``), where one stuck value is redundant. Another 8,688 are the outputs of 4,344
flops, most of them in the extractor's staging queue, that no single capture can observe.

A second run of the same netlist gave 615,181 detected, 64,469 blocked and 75 aborted.
The SAT limit is wall-clock time, so a few faults move between aborted and a verdict from
run to run. No fault was detected in one run and proven untestable in the other.

Checks of the tool
------------------

``make fault-patterns`` loaded eight of the patterns (four random, four from SAT) through
the chains of the layout netlist in the scan capture testbench, with the kit's cell models.
All 214,938 captured values that the fault simulator predicts as known came out equal, and
2,016 to 3,511 flops a pattern changed at the capture. A copy with one prediction flipped
fails. Every pattern that SAT found was simulated again three-valued and detected its fault.
The UNSAT answers are not checked by a second engine.

``make check-atpg-faults`` shows that an unknown cell, a cell output with no function, an
undriven net, a net with two drivers, a syntax error, a missing solver, a crashing solver
and a fault left unclassified each end in a FAIL, and that a small netlist gives the 56
classes worked out by hand.

Not measured
------------

Shift is not simulated, so the 202,784 faults on the clock tree, the test controls and the
scan path have no figure here, although the scan shift check passes every chain. The
patterns are single captures, so faults that need two capture clocks, SRAM data or the
divider are not targeted. Transition faults are not measured.
