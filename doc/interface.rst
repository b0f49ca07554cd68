Tunja-SC interface
==================

Tunja-SC is one cleaner slice of the compressed CXL memory expander. It talks to the
DRAM controller of its channel (south edge), to the translation block (west edge) and
to software over AXI4-Lite (north edge). This note gives every port and register and
the outcome wherever two requests can meet on one address or resource. It is the
document the testbench is written from.

Clocks and reset
----------------

``clk`` runs at 1.0 GHz. ``clk_axi`` is ``clk`` divided by two inside the block and is
synchronous to it. Every AXI4-Lite port is sampled and driven on the rising edge of
``clk_axi``. The outside sees the divider through ``clk_axi_phase``: it is high during
the ``clk`` cycle that begins a ``clk_axi`` period, so a ``clk_axi`` rising edge
coincides with every ``clk`` rising edge at which ``clk_axi_phase`` rises, and with no
other. All other ports are sampled and driven on ``clk``. Release 1.2 runs ``clk`` at
1.1 GHz (section Release 1.2).

``rst_n`` is a synchronous, active-low reset for both clocks. It must be held low for at
least 8 ``clk`` cycles (see the specification, section Reset). From the second ``clk``
edge that samples it low (the third in a reset from power-up) until the ``clk_axi`` domain
leaves reset, the AXI4-Lite ready and valid outputs and ``irq`` are low, and no new DRAM
or CAS request is issued. The AXI4-Lite outputs and ``irq`` change only at ``clk_axi``
edges. They fall at the first ``clk_axi`` edge that samples ``rst_n`` low, which is the
first or the second of those ``clk`` edges, depending on the divider phase, or the third
in a reset from power-up. A request already at the pins in those first two edges may still
be taken. A DRAM or CAS response to it falls in the quiet window after reset and is
discarded, and an AXI4-Lite transfer taken then gets no response. Once the port has
closed, the divider stops high from the fourth ``clk`` edge that samples ``rst_n`` low, so
``clk_axi`` has no edge and ``clk_axi_phase`` stays low until the reset ends. ``clk_axi``
rises again two ``clk`` cycles after the first ``clk`` edge that samples ``rst_n`` high,
and every two cycles from there.

Formats
-------

A line location is 32 bits:

========  ============================================
bits      field
========  ============================================
31:19     segment
18:3      granule offset inside the segment (16 bytes a granule)
2:1       size in granules minus one
0         zero
========  ============================================

A segment is 1 MB: 65,536 granules, or 16,384 beats of 64 bytes, at beat address
``DATA_BASE + segment * 16384``. Lines of a segment lie in slot order and never overlap.
The slot of a line is its index in the segment's reverse map.

A reverse map holds 16,384 entries of 64 bits (2,048 beats) at beat address
``RMAP_BASE + segment * 2048``. Entry ``slot`` is in beat ``slot / 8``, bytes
``8 * (slot % 8)`` to ``8 * (slot % 8) + 7``.

========  ============================================
bits      field
========  ============================================
30:0      line address
46:31     granule offset
48:47     size minus one
49        live
50        relocated (the cleaner wrote it)
51        end (no further entry in this map is valid)
63:52     zero
========  ============================================

A utilization entry is 39 bits: live granules (bits 16:0), live lines (31:17), close
epoch (36:32) and state (38:37, with FREE 0, OPEN 1, CLOSED 2, VICTIM 3). Counts are
kept modulo their width.

Ports
-----

DRAM side (south)
~~~~~~~~~~~~~~~~~

=====================  ====  =====  ================================================
port                   dir   bits   use
=====================  ====  =====  ================================================
dram_rd_req_valid      out   1      read request
dram_rd_req_ready      in    1      controller takes the request
dram_rd_req_addr       out   32     beat address
dram_rd_rsp_valid      in    1      read data, in request order, no back-pressure
dram_rd_rsp_data       in    512    beat
dram_wr_req_valid      out   1      write request
dram_wr_req_ready      in    1      controller takes the write
dram_wr_req_addr       out   32     beat address
dram_wr_req_data       out   512    beat
dram_wr_req_strb       out   64     byte enables; byte i is data bits 8i+7:8i
=====================  ====  =====  ================================================

A request transfers in a cycle in which valid and ready are both high. Valid, once high,
stays high with its address and data unchanged until the transfer or a reset. A request
not taken by the second ``clk`` edge that samples ``rst_n`` low is withdrawn, and the
controller drops it. The block keeps at most 64 reads outstanding and accepts a response
in every cycle. The controller must return every read within 2,048 cycles and make an
accepted write visible to every read that it accepts later.

Translation side (west)
~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ================================================
port                   dir   bits   use
=====================  ====  =====  ================================================
cas_req_valid          out   1      compare-and-swap request
cas_req_ready          in    1      translation block takes it
cas_req_tag            out   5      returned with the response
cas_req_line           out   31     line address
cas_req_expected       out   32     location the pointer must hold
cas_req_new            out   32     location written on a pass
cas_req_slot           out   14     slot of the line at its new location
cas_rsp_valid          in    1      response, no back-pressure
cas_rsp_tag            in    5      tag of the request
cas_rsp_pass           in    1      1 when the pointer held the expected location
ntc_valid              in    1      rewrite notice
ntc_line               in    31     line that was rewritten
ntc_location           in    32     location of the dead copy
ntc_slot               in    14     slot of the dead copy in its segment
=====================  ====  =====  ================================================

The translation block swaps atomically: on a pass the pointer takes ``cas_req_new`` and
``cas_req_slot``. It keeps the slot with the pointer because the slot of a relocated line
cannot be derived from its location, and returns it in ``ntc_slot`` when that line is
rewritten. ``cas_req_valid`` follows the DRAM side's rule, reset included. Tags of
outstanding requests are distinct. Every request is answered within 2,048 cycles, in any
order.

A notice is sent after the expander has cleared the live bit of the dead copy's
reverse-map entry in DRAM. Notices come at most one every two cycles. A notice in the
cycle right after another is a protocol error: it is dropped, counted in
CNT_NOTICES_DROPPED and flagged in IRQ_STATUS.NOTICE_ERROR. From release 1.1 the first
dropped notice is also recorded (Registers, section Dropped notices).

AXI4-Lite and clock (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave has 12-bit addresses, 32-bit data and byte strobes, with the
usual AW, W, B, AR and R channels (``s_axil_`` prefix). It holds one write and one
read at a time and answers OKAY (0) or SLVERR (2).

=====================  ====  =====  ================================================
port                   dir   bits   use
=====================  ====  =====  ================================================
clk                    in    1      1.0 GHz core clock
rst_n                  in    1      synchronous reset, active low
irq                    out   1      level interrupt, on ``clk_axi``
clk_axi_phase          out   1      high in the ``clk`` cycle that starts a ``clk_axi`` period
=====================  ====  =====  ================================================

Scan (east)
~~~~~~~~~~~

===========  ====  =====  ==========================================================
port         dir   bits   use
===========  ====  =====  ==========================================================
scan_mode    in    1      0 in functional mode; 1 gives the ``clk_axi`` branch ``clk``
scan_en      in    1      shift enable of the 16 chains and test enable of clock gates
scan_in      in    16     chain inputs
scan_out     out   16     chain outputs
===========  ====  =====  ==========================================================

In functional mode ``scan_mode`` and ``scan_en`` are held low.

Registers
---------

All registers are 32 bits at word-aligned offsets. Reads of unlisted offsets return 0
with SLVERR, and writes to them are ignored with SLVERR. A read of the write-only CMD or
FREE_PUSH returns 0 with SLVERR, and a write to a read-only register is refused with
SLVERR and has no effect (a write to RELEASED_POP pops nothing). Configuration registers
honour byte strobes. A write to CMD or FREE_PUSH with any strobe low is refused with SLVERR.

============  =====================  ======  ===============================================
offset        name                   access  fields
============  =====================  ======  ===============================================
0x000         ID                     RO      0x5C5C_0001
0x004         CTRL                   RW      [0] ENABLE (0), [7:4] MAX_BUCKET (8)
0x008         STATUS                 RO      [0] INIT_BUSY, [1] CMD_FULL, [2] SWEEP_BUSY,
                                             [3] QUIET, [7:4] VICTIMS, [12:8] EPOCH,
                                             [20:16] FREE_LEVEL, [27:24] RELEASED_LEVEL
0x00C         IRQ_STATUS             W1C     [0] RELEASED, [1] FREE_LOW, [2] NOTICE_ERROR,
                                             [3] CMD_DONE
0x010         IRQ_ENABLE             RW      [3:0] (0)
0x014         DATA_BASE              RW      beat address of segment 0 data (0)
0x018         RMAP_BASE              RW      beat address of segment 0 map (0)
0x01C         COLD_AGE               RW      [4:0] epochs (8)
0x020         DRAIN_INTERVAL         RW      [15:0] cycles (64)
0x024         FLUSH_WAIT             RW      [15:0] cycles (256)
0x028         FREE_LOW               RW      [4:0] free-FIFO level for IRQ FREE_LOW (2)
0x030         CMD                    WO      [2:0] OP, [28:16] SEGMENT
0x034         CMD_ARG_LO             RW      argument bits 31:0 (0)
0x038         CMD_ARG_HI             RW      [6:0] argument bits 38:32 (0)
0x040         TABLE_DATA_LO          RO      entry bits 31:0 of the last READ
0x044         TABLE_DATA_HI          RO      [6:0] entry bits 38:32, [31] VALID
0x050         FREE_PUSH              WO      [12:0] segment into the free-segment FIFO
                                             (16 segments), refused with SLVERR while
                                             the FIFO is full
0x054         RELEASED_POP           RO      [31] VALID, [12:0] segment; a read pops
0x060         CNT_NOTICES            RO      notices taken at the port, cause 1 drops
                                             included
0x064         CNT_NOTICES_DROPPED    RO      notices dropped as too close, and count
                                             updates dropped during INIT
0x068         CNT_LINES_MOVED        RO      CAS passes
0x06C         CNT_CAS_FAILED         RO      CAS fails and dropped dead swaps
0x070         CNT_LINES_DEAD         RO      drained entries dropped on a clear bitmap bit
0x074         CNT_VICTIMS_RELEASED   RO      victim slots released
0x078         CNT_RESP_DISCARDED     RO      read and CAS responses discarded after reset
0x07C         CNT_DEST_CLOSED        RO      destination segments closed by the cleaner
0x080-0x0BC   HIST0 to HIST15        RO      [13:0] CLOSED segments in each bucket, last pass
0x0C0         NOTICE_ERROR_LOCATION  RO      ``ntc_location`` of the captured notice (from
                                             release 1.1)
0x0C4         NOTICE_ERROR_INFO      RO      [13:0] SLOT, [16] CAUSE, [31] VALID (from
                                             release 1.1)
============  =====================  ======  ===============================================

Reset values are in parentheses. Counters are 32 bits, wrap, and clear on reset.

STATUS.VICTIMS counts the slots from nomination until the end of their bitmap sweep after
release. SWEEP_BUSY is set while any bitmap sweep runs.

IRQ_STATUS.FREE_LOW is set when a packer's take lowers FREE_LEVEL below FREE_LOW. It marks
that event and not the level, so a W1C clears it while the level stays low, and the empty
FIFO after reset does not set it. A W1C clears bits only when byte strobe 0 is set. For
every bit of IRQ_STATUS, an event at the edge at which a W1C clears that bit leaves it set.

Commands
~~~~~~~~

A write to CMD queues the command with the current CMD_ARG value. The queue holds four
commands besides a running INIT. A write while it is full is refused with SLVERR, nothing
is queued, and STATUS.CMD_FULL shows the condition. Commands leave the queue in order, and
none leaves it while an INIT runs.

====  =======  ===============================================================
OP    name     effect on the entry of SEGMENT
====  =======  ===============================================================
1     INIT     every entry becomes 0 (FREE); 2,048 cycles, STATUS.INIT_BUSY set
2     OPEN     state OPEN, counts 0, epoch kept
3     CLOSE    granules += ARG[16:0], lines += ARG[31:17], epoch = EPOCH, state CLOSED
4     READ     TABLE_DATA gets the entry; TABLE_DATA_HI.VALID set
5     WRITE    entry = ARG[38:0]
6     EPOCH    the epoch advances by one at the start of a ranker pass of its own
7     ADD      granules += ARG[16:0], lines += ARG[31:17], epoch and state kept (from
               release 1.1)
====  =======  ===============================================================

The ranker holds up to seven EPOCH commands. An eighth waits at the head of the queue, and
the commands behind it wait with it, until a pass has started. A CLOSE queued before an
EPOCH takes the epoch before the advance. A CLOSE queued after an EPOCH takes the epoch as
it stands when the CLOSE acts, which includes that EPOCH's advance only once its pass has
started. Software that needs the advanced epoch in a CLOSE writes the CLOSE once
STATUS.EPOCH has moved. Queuing a READ clears TABLE_DATA_HI.VALID. IRQ_STATUS.CMD_DONE is
set when an INIT or a READ completes.

ADD takes its argument from CMD_ARG_LO alone. Both counts wrap modulo their widths, so a
field of all ones (0x7FFF lines, 0x1FFFF granules) subtracts one. ADD raises no interrupt
and leaves TABLE_DATA as it is. A full queue refuses it with SLVERR, as it refuses the
other commands. OP 0 is refused with SLVERR, and so is OP 7 in release 1.0.

Dropped notices
~~~~~~~~~~~~~~~

From release 1.1 the block records one dropped notice, so that software can take it off
the entry that it should have decremented (the integration notes, section Firmware).
Release 1.0 answers 0x0C0 and 0x0C4 with SLVERR, like any unlisted offset.

A notice is dropped for one of two causes. Each drop adds one to CNT_NOTICES_DROPPED and
sets IRQ_STATUS.NOTICE_ERROR through one flag event.

=====  ==============================================================  ===========
CAUSE  dropped notice                                                  flag event
=====  ==============================================================  ===========
0      a notice in the cycle right after a taken notice, lost whole    cycle 2
       with its bitmap clear and its swap kill
1      during INIT, a notice that finds its bank's holding buffer      cycle 3
       full with two other rows ahead of INIT (a row INIT has
       written too), whose count update is lost while its bitmap
       clear still takes place
=====  ==============================================================  ===========

Cycles count from the notice's port register (cycle 0, the cycle after ``ntc_valid`` is
high at the pins). CNT_NOTICES_DROPPED counts the drop at the end of its event's cycle.
The event reaches IRQ_STATUS at the ``clk_axi`` edge that ends that cycle, or at the next
edge if that cycle does not end on one. Two events never share a cycle: a cause 0 notice
right behind a cause 1 notice is decided in the same cycle, and its event moves to its
cycle 3.

The capture (NOTICE_ERROR_LOCATION and NOTICE_ERROR_INFO bits 16:0) changes only at a
``clk_axi`` edge at which one or more drop events reach IRQ_STATUS. At that edge it takes
the oldest of those notices if NOTICE_ERROR was clear before the edge, or if a W1C write
that clears IRQ_STATUS bit 2 acts at the same edge. Otherwise it is unchanged. The first
drop that sets the flag from clear is therefore captured, later drops only count and
flag, and a set wins over a clear at one edge for the capture as it does for the flag.

=======  ========  ==============================================================
bits     field     value
=======  ========  ==============================================================
13:0     SLOT      ``ntc_slot`` of the captured notice
16       CAUSE     0 too close, 1 count update dropped during INIT
31       VALID     IRQ_STATUS.NOTICE_ERROR
=======  ========  ==============================================================

VALID is the flag itself, not a copy: a read of INFO and a read of IRQ_STATUS that act at
the same edge return the same value, and the W1C of IRQ_STATUS bit 2 clears both.
LOCATION and INFO bits 16:0 keep the last capture while VALID is 0, until the next
capture. Reset clears both registers. The other bits of INFO read 0. Writes to either
register are ignored with SLVERR.

Accesses act at ``clk_axi`` edges. A write acts at the first edge after the one at which
both its address and its data have been taken. A read acts at the first edge after the one
at which its address was taken, and returns the registers as they stood just before that
edge, so an update at that edge is seen by later reads only.

BVALID rises at the ``clk_axi`` edge after the one at which the write acts, and RVALID,
with RDATA and RRESP, at the edge after the one at which the read acts. A write refused
for its offset (unlisted, read-only or not word-aligned) is the exception, and its BVALID
rises at the edge at which it acts. ``irq`` rises at the edge after the one at which an
enabled bit of IRQ_STATUS is set or a set bit is enabled, and falls at the edge after the
one at which no enabled bit is left set.

Meeting points
--------------

Notice and table update. Every change of an entry is a read-modify-write in its bank's
pipeline, so a notice, a command, a victim or destination state change, the ranker's epoch
clamp and the ranker's reads never lose each other's updates. Their order is free, except
that a notice whose cycle 0 ends before the ``clk_axi`` edge at which a command is queued
is applied first. A burst of notices at the full rate to different segments of one bank
holds other work on that bank off for as long as it lasts.

Notice and victim. A notice whose location names a victim clears that victim's bitmap
bit of ``ntc_slot`` at most five cycles after the notice's port register, so the line is
not copied if its entry has not yet been checked against the bitmap. An entry is checked
when it leaves the chunk buffers, and from then on it counts as handed on, even while it
waits for its packer to take it. Whether a line that had been handed on before the notice
is copied depends on the swap: see the next rule.

Notice and pending swap. A notice whose location equals the expected location of a
pending swap marks it dead in the cycle after its port register. The location, not the
line, is compared, because a late notice for an older copy of the same line must not
kill the swap of its newest copy. A dead swap that has not been issued is never
issued. One that has been issued stands, and the translation block fails it because the
pointer moved. Either way the line's entry in the destination's map is rewritten with
its live bit clear, and the swap counts in CNT_CAS_FAILED.

CAS response and notice. A response and a notice for the same line in the same cycle
are both taken; the response decides the swap.

Both packers and the free-segment FIFO. Each packer takes a destination segment when it
needs one; which packer is served first is free. A packer with no segment waits.

Write arbiter. Writes of the hot packer, the cold packer and map corrections share the
DRAM write port; their order is free, but each source's writes reach the port in its own
order.

First cycle after reset. A notice at the pins in the first cycle in which ``rst_n`` is
high is applied. Requests issued before the reset are not tracked: for 2,048 cycles the
block issues no DRAM or CAS request and discards, and counts, every read and CAS response.
Victim bitmaps are set to all ones during the first 256 of those cycles. The first
AXI4-Lite transfer is accepted once the ``clk_axi`` domain has left reset, at the ninth
``clk`` edge after ``rst_n`` rises at the latest.

W1C clear and dropped notice (from release 1.1). Notice A is captured and VALID is 1.
Notice B is dropped, and its event reaches IRQ_STATUS at edge E0. The outcome depends on
the edge at which a W1C clear of bit 2 acts, and is the same in both divider phases. The
phase only decides which cycle each edge ends. With B's event in cycle e (cycle 2 for
cause 0, cycle 3 for cause 1, counted from B's port register):

=====  ==========================  ==================================
edge   ends cycle, if e ends on a  ends cycle, if e does not end on a
       ``clk_axi`` edge            ``clk_axi`` edge
=====  ==========================  ==================================
E0-3   e-6                         e-5
E0-2   e-4                         e-3
E0-1   e-2                         e-1
E0     e                           e+1
E0+1   e+2                         e+3
=====  ==========================  ==================================

VALID and the captured notice just after each edge:

============  ======  ======  ======  ======  ======
W1C acts at   E0-3    E0-2    E0-1    E0      E0+1
============  ======  ======  ======  ======  ======
E0-3          0, A    0, A    0, A    1, B    1, B
E0-2          1, A    0, A    0, A    1, B    1, B
E0-1          1, A    1, A    0, A    1, B    1, B
E0            1, A    1, A    1, A    1, B    1, B
E0+1          1, A    1, A    1, A    1, A    0, A
no W1C        1, A    1, A    1, A    1, A    1, A
============  ======  ======  ======  ======  ======

A read that acts at an edge returns the state after the edge before it. CNT_NOTICES_DROPPED
counts B in every row. If VALID was 0 before, B is captured at E0 whatever the clear, and a
clear at E0+1 leaves VALID 0 with B's location, slot and cause.

Two dropped notices in one cycle (from release 1.1). A cause 1 drop of notice A and a
cause 0 drop of B, the notice right behind it, are decided in one cycle d, which is A's
cycle 1 and B's cycle 0. A is the older notice. Its event falls in cycle d+2 and B's in
d+3, and both are counted. Where the events reach IRQ_STATUS depends on the divider phase.
VALID was 1 with notice X captured before, except in the row that says otherwise. The
table gives VALID and the captured notice once both events have reached IRQ_STATUS.

===============================  ===============================  ==========================
case                             cycle d+2 ends on a ``clk_axi``  cycle d+3 ends on a
                                 edge                             ``clk_axi`` edge
===============================  ===============================  ==========================
events reach IRQ_STATUS at       the edge ending d+2 (A) and the  the edge ending d+3 (both)
                                 edge ending d+4 (B)
VALID 0 before, no W1C           1, A (CAUSE 1)                   1, A (CAUSE 1)
no W1C                           1, X                             1, X
W1C at A's edge or before it     1, A                             1, A
W1C at B's edge                  1, B (CAUSE 0)                   1, A (B's edge is A's)
W1C at A's edge and at B's edge  1, A after A's edge, then 1, B   1, A
W1C after B's edge               0, X                             0, X
===============================  ===============================  ==========================

B is captured only if A's event reached the flag at an earlier edge and a clear acts at
B's edge.

Second dropped notice while VALID is set (from release 1.1). A drop whose event reaches
IRQ_STATUS while NOTICE_ERROR is set, with no W1C at that edge, is counted and leaves the
capture as it was. A W1C alone clears VALID and keeps the capture.

ADD and notice (from release 1.1). ADD is a read-modify-write in its bank's pipeline like
every other command, so an ADD and a notice to the same segment are both applied, in
either order, with the same sum. An entry of 10 granules and 4 lines that gets a notice of
a 3-granule line and an ADD with ARG 0xFFFFFFFE (one line and two granules off) ends with 5
granules and 2 lines. The counts wrap, and the epoch and state are kept:

========================  ======================  =========================
entry (granules, lines)   ARG[16:0], ARG[31:17]   result (granules, lines)
========================  ======================  =========================
10, 4                     100, 3                  110, 7
0, 0                      0x1FFFE, 0x7FFF         0x1FFFE, 0x7FFF
0x1FFFF, 0x7FFF           3, 1                    2, 0
========================  ======================  =========================

An ADD queued during INIT waits behind it, like every command.

Dropped notice and reset (from release 1.1). Reset clears NOTICE_ERROR, the capture and
every drop whose event has not reached IRQ_STATUS. Such a drop is lost, as its count is.
Notices are taken from the first cycle after reset, so a drop after reset is captured by
the rule above. A read whose address is taken in the first cycle in which ARREADY is 1
after reset returns 0 from NOTICE_ERROR_LOCATION and NOTICE_ERROR_INFO, unless a notice
dropped after reset has already reached IRQ_STATUS.

Reads of the new offsets (from release 1.1). NOTICE_ERROR_LOCATION and NOTICE_ERROR_INFO
never return TABLE_DATA_LO or TABLE_DATA_HI. After a READ completes with no dropped notice
since reset, INFO reads 0, with VALID 0, while TABLE_DATA_HI.VALID reads 1. 0x0C8 to
0x0FC still answer SLVERR with data 0.

Release 1.2
-----------

Release 1.2 is the block at 1.1 GHz with release 1.1's function (the specification,
section Release 1.2). Every port, register, format and outcome of this note holds for it
unchanged, and so does every count of cycles. ``clk`` runs at 1.1 GHz (0.909 ns) in mode
func, ``clk_axi`` at 550 MHz (1.818 ns) from the same divide-by-two, and scan shift at
100 MHz (10 ns).

The port budgets stay the same in ns: DRAM 400 ps, notices 500 ps, CAS 550 ps, and
AXI4-Lite and ``irq`` 1.0 ns, now of the 1.818 ns ``clk_axi`` period. The inside share of a
CAS port falls to 329 ps (the specification derives each port's).

SWAP_ENTRIES is 22, so up to 22 CAS requests are outstanding, with tags 0 to 21 on
``cas_req_tag``.

A configuration write acts at the same ``clk_axi`` edge as in release 1.1 and takes effect
in the ``clk`` logic at the same ``clk`` edge. This holds for DATA_BASE and RMAP_BASE
written while a victim is being cleaned: every DRAM address that the block forms from the
``clk`` cycle that begins at that edge uses the new base, so the block issues the same
addresses as release 1.1 for the same writes.

Bounds in time
~~~~~~~~~~~~~~

The bounds of this note and of the specification are stated in ``clk`` cycles, so at
0.909 ns each is shorter in time (design review, row G-02). The chip keeps its own
latencies in ns, and a part that met a bound at 1.0 GHz can miss it at 1.1 GHz. For
example, a translation block that answers a CAS in 1.95 us meets 2,048 cycles at 1.0 GHz
(2.05 us) but not at 0.909 ns (1.86 us). Its answer to a request from before a reset can
then come after the quiet window has ended, when the tag may be in use again, and is taken as
the answer of a new swap.

The table gives every bound in cycles with its time at both clocks. "Chip" marks a rule
that the chip must keep, "block" one that the block keeps, and "software" a register
value.

.. list-table::
   :header-rows: 1
   :widths: 40 10 18 16 16

   * - bound (section)
     - kept by
     - ``clk`` cycles
     - at 1.000 ns
     - at 0.909 ns
   * - ``rst_n`` low (Clocks and reset)
     - chip
     - at least 8
     - 8.0 ns
     - 7.27 ns
   * - request already at the pins that may still be taken once ``rst_n`` is sampled low
       (Clocks and reset)
     - block
     - first 2 edges
     - 2.0 ns
     - 1.82 ns
   * - read answered after its request (DRAM side)
     - chip
     - within 2,048
     - 2.05 us
     - 1.86 us
   * - CAS answered after its request (Translation side)
     - chip
     - within 2,048
     - 2.05 us
     - 1.86 us
   * - spacing of notices (Translation side)
     - chip
     - at least 2
     - 2.0 ns
     - 1.82 ns
   * - quiet window after ``rst_n`` rises, with no DRAM or CAS request and every read and
       CAS answer discarded, so answers to requests from before the reset must arrive in it
       (Meeting points)
     - block
     - 2,048
     - 2.05 us
     - 1.86 us
   * - victim bitmaps set to all ones, at the start of the quiet window (Meeting points)
     - block
     - 256
     - 256 ns
     - 233 ns
   * - first AXI4-Lite transfer after ``rst_n`` rises (Meeting points)
     - block
     - at most 9
     - 9.0 ns
     - 8.18 ns
   * - notice against every pending swap, the one-cycle compare (Meeting points)
     - block
     - 1 after the port register
     - 1.0 ns
     - 0.91 ns
   * - notice to its victim's bitmap clear, the five-cycle bound (Meeting points)
     - block
     - at most 5 after the port register
     - 5.0 ns
     - 4.55 ns
   * - flag event of a dropped notice, cause 0 and cause 1 (Dropped notices)
     - block
     - 2 and 3 after the port register
     - 2.0 and 3.0 ns
     - 1.82 and 2.73 ns
   * - INIT (Commands)
     - block
     - 2,048 plus 2 for each notice that its busiest bank applies
     - 2.05 us plus 2.0 ns a notice
     - 1.86 us plus 1.82 ns a notice
   * - bitmap sweep of a released slot (specification, Victim slots)
     - block
     - 256
     - 256 ns
     - 233 ns
   * - open beat requested with no new line, the eight-cycle beat rule (specification,
       Extractor)
     - block
     - after 8
     - 8.0 ns
     - 7.27 ns
   * - read latency that the 64 outstanding reads cover at full rate (specification,
       Throughput and sizes)
     - block
     - 60
     - 60 ns
     - 54.5 ns
   * - ``clk_axi`` period, at whose edges every AXI4-Lite access acts (Clocks and reset)
     - block
     - 2
     - 2.0 ns
     - 1.82 ns
   * - DRAIN_INTERVAL at its reset value (Registers)
     - software
     - 64
     - 64 ns
     - 58.2 ns
   * - DRAIN_INTERVAL as the firmware of the grade sets it
     - software
     - 71
     - 71 ns
     - 64.5 ns
   * - FLUSH_WAIT at its reset value (Registers)
     - software
     - 256
     - 256 ns
     - 233 ns

DRAIN_INTERVAL is the wait before a victim's release that lets every notice naming the
victim arrive (the specification, section Operation). Its reset value of 64 cycles covered
64 ns in releases 1.0 and 1.1 but covers 58.2 ns in the grade, so the grade's firmware
writes 71 (64.5 ns) to keep at least 64 ns. FLUSH_WAIT sets only how long a partly filled
beat waits before it is written.
