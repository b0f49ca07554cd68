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
other. All other ports are sampled and driven on ``clk``.

``rst_n`` is a synchronous, active-low reset for both clocks. It must be held low for at
least 8 ``clk`` cycles (see the specification, section Reset). From the second ``clk``
edge that samples it low until the ``clk_axi`` domain leaves reset, the AXI4-Lite ready
and valid outputs are low and no new DRAM or CAS request is issued. A request already at
the pins in those first two edges may still be taken; its response falls in the quiet
window after reset and is discarded.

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

A request transfers in a cycle in which valid and ready are both high. Valid, once
high, stays high with its address and data unchanged until the transfer. The block
keeps at most 64 reads outstanding and accepts a response in every cycle. The
controller must return every read within 2,048 cycles and make an accepted write
visible to every read that it accepts later.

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

The translation block swaps atomically: on a pass the pointer takes ``cas_req_new``
and ``cas_req_slot``. It keeps the slot with the pointer because the slot of a
relocated line cannot be derived from its location, and returns it in ``ntc_slot``
when that line is rewritten. Tags of outstanding requests are distinct. Every
request is answered within 2,048 cycles, in any order.

A notice is sent after the expander has cleared the live bit of the dead copy's
reverse-map entry in DRAM. Notices come at most one every two cycles. A notice in the
cycle right after another is a protocol error: it is dropped, counted in
CNT_NOTICES_DROPPED and flagged in IRQ_STATUS.NOTICE_ERROR.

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
with SLVERR, and writes to them are ignored with SLVERR. Configuration registers honour
byte strobes. A write to CMD or FREE_PUSH with any strobe low is refused with SLVERR.

============  ================  ======  ==========================================
offset        name              access  fields
============  ================  ======  ==========================================
0x000         ID                RO      0x5C5C_0001
0x004         CTRL              RW      [0] ENABLE (0), [7:4] MAX_BUCKET (8)
0x008         STATUS            RO      [0] INIT_BUSY, [1] CMD_FULL, [2] SWEEP_BUSY,
                                        [3] QUIET, [7:4] VICTIMS, [12:8] EPOCH,
                                        [20:16] FREE_LEVEL, [27:24] RELEASED_LEVEL
0x00C         IRQ_STATUS        W1C     [0] RELEASED, [1] FREE_LOW, [2] NOTICE_ERROR,
                                        [3] CMD_DONE
0x010         IRQ_ENABLE        RW      [3:0] (0)
0x014         DATA_BASE         RW      beat address of segment 0 data (0)
0x018         RMAP_BASE         RW      beat address of segment 0 map (0)
0x01C         COLD_AGE          RW      [4:0] epochs (8)
0x020         DRAIN_INTERVAL    RW      [15:0] cycles (64)
0x024         FLUSH_WAIT        RW      [15:0] cycles (256)
0x028         FREE_LOW          RW      [4:0] free-FIFO level for IRQ FREE_LOW (2)
0x030         CMD               WO      [2:0] OP, [28:16] SEGMENT
0x034         CMD_ARG_LO        RW      argument bits 31:0 (0)
0x038         CMD_ARG_HI        RW      [6:0] argument bits 38:32 (0)
0x040         TABLE_DATA_LO     RO      entry bits 31:0 of the last READ
0x044         TABLE_DATA_HI     RO      [6:0] entry bits 38:32, [31] VALID
0x050         FREE_PUSH         WO      [12:0] segment into the free-segment FIFO
0x054         RELEASED_POP      RO      [31] VALID, [12:0] segment; a read pops
0x060         CNT_NOTICES       RO      notices taken
0x064         CNT_NOTICES_DROPPED RO    notices dropped as too close
0x068         CNT_LINES_MOVED   RO      CAS passes
0x06C         CNT_CAS_FAILED    RO      CAS fails and dropped dead swaps
0x070         CNT_LINES_DEAD    RO      drained entries dropped on a clear bitmap bit
0x074         CNT_VICTIMS_RELEASED RO   victim slots released
0x078         CNT_RESP_DISCARDED RO     read and CAS responses discarded after reset
0x07C         CNT_DEST_CLOSED   RO      destination segments closed by the cleaner
0x080-0x0BC   HIST0 to HIST15   RO      [13:0] CLOSED segments in each bucket, last pass
============  ================  ======  ==========================================

Reset values are in parentheses. Counters are 32 bits, wrap, and clear on reset.

Commands
~~~~~~~~

A write to CMD queues the command with the current CMD_ARG value. The queue holds four
commands. A write while it is full is refused with SLVERR, nothing is queued, and
STATUS.CMD_FULL shows the condition. Commands run in order.

====  =======  ===============================================================
OP    name     effect on the entry of SEGMENT
====  =======  ===============================================================
1     INIT     every entry becomes 0 (FREE); 2,048 cycles, STATUS.INIT_BUSY set
2     OPEN     state OPEN, counts 0, epoch kept
3     CLOSE    granules += ARG[16:0], lines += ARG[31:17], epoch = EPOCH, state CLOSED
4     READ     TABLE_DATA gets the entry; TABLE_DATA_HI.VALID set
5     WRITE    entry = ARG[38:0]
6     EPOCH    the epoch advances by one at the start of the ranker's next pass
====  =======  ===============================================================

Queuing a READ clears TABLE_DATA_HI.VALID. IRQ_STATUS.CMD_DONE is set when an INIT or a
READ completes.

Meeting points
-------------

Notice and table update. Every change of an entry is a read-modify-write in its bank's
pipeline, so a notice, a command, a victim or destination state change, the ranker's
epoch clamp and the ranker's reads never lose each other's updates. Their order is free,
except that a notice taken at the port before a command is queued is applied first. A
burst of notices at the full rate to different segments of one bank holds other work on
that bank off for as long as it lasts.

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

First cycle after reset. A notice in the first cycle after ``rst_n`` rises is applied.
Requests issued before the reset are not tracked: for 2,048 cycles the block issues no
DRAM or CAS request and discards, and counts, every read and CAS response. Victim bitmaps
are set to all ones during the first 256 of those cycles. The first AXI4-Lite transfer is
accepted once the ``clk_axi`` domain has left reset, at the ninth ``clk`` edge after
``rst_n`` rises at the latest.
