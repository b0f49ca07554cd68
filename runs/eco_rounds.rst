Release 1.1 ECO rounds
======================

Each round applied a netlist change to the routed database of release 1.0 with the ECO
stage and read the result after the route of the new and touched nets. Slack is the
router's estimate from global-route parasitics at the slow corner (setup) and the fast
corner (hold), after repair of the new cells. Every round kept all 1.0 cells in place and
left 0 router markers. Round 6 was also timed by the sign-off on its own extraction.

Rounds
------

1. The first RTL draft decoded ADD as a table command in the liveness unit and widened
   the read mux. The netlist comparison, still by simulation signatures alone, found 368
   changed points and copied 1,840 cells for 1,436 removed; the copied read mux missed
   setup by 304 ps (``ar_counter`` through eight new levels to ``rd_data[8]``). A proof of
   that ECO netlist then failed on 147 points: signatures over 4,096 patterns miss changes
   that show in one pattern of thousands, such as an ADD in a full command queue. The
   comparison now proves every point with z3; on that draft it finds 843 changed points.
2. ADD is queued as a WRITE with an add bit, so the command decode and bank arbitration
   keep their function; a kept net for the old read words did not help, because 1.0's
   synthesis had merged them into the read data register's enable. 41 points, 850 cells,
   still -287 ps on ``rd_data``.
3. The notice words got a read data register of their own, selected at the AXI read data
   register. The copied read mux is gone, but that register's enable (``rd_go`` and the
   read class) arrived at 946 ps and missed by 309 ps.
4. The register takes the notice words at every ``clk_axi`` edge, so its enable is a
   flop. Setup met (+13.3 ps), but the registers behind the four new clock gates came up
   to 112 ps after the ``n1`` registers that feed them, and repair put in 392 hold
   buffers.
5. Each new gate now moves up its tree while its registers are more than 20 ps behind
   their released neighbours: 32 hold buffers in the last pass.
6. The exact comparison found 8 more changed points than the signatures had (the read
   class decode, the queue's op bits and bank 3's kept fields): 50 in all, 604 cells added
   and 76 removed. Setup +0.2 ps, hold -17.0 ps on released scan hops of the command
   queue, and the sign-off's own timing of this round missed hold at FF by 8.7 ps there:
   one leaf had taken 47 new registers and grew to 80 sinks and 63.5 fF, so its registers
   clocked 15 ps later.
7. A leaf now takes at most two new sinks. The sign-off's timing of this round still
   missed hold at FF by 4.1 ps (``tbl_rd_valid``, ``cmd_q_data`` hops, ``counter[6][28]``
   behind a scan hop from the cold packer's branch): the new gates, lifted up the core
   tree, load its upper buffers, and registers of that branch clock up to 7 ps later than
   in 1.0 against other branches (``port_loc[25]`` went from +5.8 to -1.4 ps).
8. A hold stage extracts the routed layout with the platform's rules and pads every end
   under 5 ps (31 pads); its extraction read -3.1 ps where the sign-off read -4.1 ps, and
   +4.8 ps after the pads. The whole sign-off of this layout (commit 62e8652, stopped
   after 44 minutes) passed 22 items, frozen, equiv, gatesim, drc and lvs among them, but
   missed hold in the shift mode at FF by 4.1 ps (``tbl_rd_valid`` behind a scan hop): the
   hold stage had timed the func mode only. The own clock check found 3 tree pins over the
   80 ps transition limit (84.5 ps at the clock pins of two new gates lifted onto a
   distant net, 83.2 ps at the first buffer of a gate's tree). A guard on the clock pin's
   transition alone stopped the lifts early and left the gated registers 65 ps late (skew
   95.6 ps against 80).
9. The registers behind each gate are now drawn together, so each gate's tree is one
   level, and each gate takes the hang point that brings its registers nearest their
   neighbours with its clock pin under 70 ps; the hold stage lists its ends in both modes.
   The own clock check, on the stage's own extraction, gives skew 44.5 ps, insertion
   312.5 ps and a worst tree pin of 68.7 ps at SS.

Before and after
----------------

=========================  =======  =======  =======  =======  =======  =======  =======
figure                     1        2        3        4        5        6        7
=========================  =======  =======  =======  =======  =======  =======  =======
changed points             368      41       42       42       42       50       50
cells added by the change  1,840    850      663      591      591      604      604
cells removed              1,436    514      55       55       55       76       76
setup after repair (ps)    -399.6   -286.7   -309.3   +13.3    +8.9     +0.2     +14.6
hold after repair (ps)     -3.1     -3.0     -4.2     -4.3     -4.0     -17.0    -1.9
hold buffers, last pass    432      406      441      392      32       89       34
new scan flops             147      147      183      183      183      183      183
=========================  =======  =======  =======  =======  =======  =======  =======

Round 7's -1.9 ps is on the DRAM read data port registers, which stand at +3.7 ps in the
sign-off of release 1.0 and which the change does not touch. Round 1's first pass, before
the new gates had trees, put in 1,991 hold buffers. Round 7 added 784 cells in all: 416
copied logic cells and inverters, 183 scan flops, 5 clock gates, 50 tap buffers, 31 clock
buffers and 99 repair buffers.

Sign-off timing of the last two rounds
--------------------------------------

=============================  =====================  =====================
figure (sign-off extraction)   round 8 (62e8652)      round 9 (e60f5c4)
=============================  =====================  =====================
setup at SS, func              +21.6 ps               +22.5 ps
hold at SS, func / shift       +16.4 / +14.7 ps       +10.6 / +12.8 ps
hold at FF, func / shift       +3.8 / -4.1 ps         +3.6 / +4.2 ps
worst clock-tree pin (own)     84.5 ps                66.9 ps
skew, insertion at SS (own)    51.8 ps, 325.7 ps      41.9 ps, 316.5 ps
cells added                    815                    736
=============================  =====================  =====================

Round 8's func FF figure is from the run stopped after its slack item; round 9's items
ran alone (``--only frozen,slack,electrical,goals,clocks``). Release 1.0 stands at +3.7 ps
hold at FF in its whole sign-off. Round 9's hold at SS in func was first written here as
+14.9 ps; its run alone and the whole sign-off (``runs/signoff_eco.rst``) both read
+10.6 ps, a scan hop into ``u_regs.cmd_arg_lo[18]``. Round 8's SS figures were not read
again: that run's folder is no longer kept.

Scan capture of the final ECO layout
------------------------------------

``make scan-capture`` on the netlist of round 9 (e60f5c4) first failed one of its eight
patterns at one flop: pattern 1, ``u_live.queue_tail[2]``, layout X, reference 1. The
D cone of that flop in the layout netlist holds 244 gates. A run of the capture bench
that printed every net of the cone just before the capture edge showed 47 unknown
leaves, all of them read data of the four ``u_live`` utilization SRAMs, which the
reference holds unknown too; every flop and port leaf had the value loaded in that
pattern. With those 47 bits free and the other leaves at their values, z3 found no
assignment that gives D = 0 (unsat): the X is the simulation's pessimism on a cone built
of other gates than the reference's, and the flop captures 1 in every case. The check
now settles such unknowns by that proof alone (``doc/verification.rst``, scan capture)
and lists them; a planted SRAM-fed register shows that a real dependence stays a
mismatch. The rerun gave: 8 patterns, 216,385 values compared, 16,298 changed, 679
unknown in the reference, 1 unknown in the layout settled by proof (48 free bits, the
divider among them). Release 1.0's final netlist passes with none to settle.
