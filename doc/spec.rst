Tunja-SC specification
======================

Tunja-SC is the segment cleaner of one DDR5 channel of the compressed CXL memory
expander. The expander appends compressed lines of one to four 16-byte granules to open
1 MB segments; a rewrite leaves a dead copy behind. The cleaner keeps a utilization
count for each of the channel's 8,192 segments, picks victims whose live data is small
and old, copies their live lines into two new append streams (hot and cold), and moves
each line's pointer by compare-and-swap (CAS) against the translation block. Freed
victims go back to software.

The block is flat, in ASAP7, at 1.0 GHz, with about 50,000 standard cells and 18 SRAM
macros. Ports, formats and registers are in the Tunja-SC interface note; this note gives
the operation, the units, the memories, clocking and reset, and the sizes and margins.

Release 1.2 is a grade of the same block at 1.1 GHz, with release 1.1's function, for the
same slot of the chip (section Release 1.2).

Operation
---------

Software fills the free-segment FIFO, sets DATA_BASE and RMAP_BASE, runs INIT once, and
tells the cleaner of the expander's own segments with OPEN and CLOSE. Notices decrement
the counts of the segment that held the dead copy, whatever its state. With CTRL.ENABLE
set and a victim slot free, the ranker scans the table, builds a histogram of CLOSED
segments over sixteen buckets and nominates segments of the best non-empty bucket, up to
CTRL.MAX_BUCKET, into free victim slots.

For each victim the extractor reads the reverse map, keeps live entries, drops entries
whose bitmap bit a notice has cleared, and reads the data beats that hold the remaining
lines. Each line goes to the hot or the cold packer. A line is cold when its relocated
bit is set or its victim's age at nomination exceeds COLD_AGE. A packer appends the
line's granules to its open destination segment, writes the data and the line's
reverse-map entry (live, relocated) to DRAM, and hands the line to the swap tracker,
which sends the CAS. On a pass the line counts towards its destination. On a fail, or
when a notice killed the swap first, the entry in the destination's map is rewritten
with its live bit clear.

A victim is released once its map is done, every line handed on has its swap resolved,
and DRAIN_INTERVAL cycles have passed since the later of the two, so that every notice
naming the victim has arrived. Releases take turns, so a release can also wait for the one
before it. Its entry becomes 0 (FREE), the segment enters the released-victim FIFO
(RELEASED_POP) and its bitmap is set back to all ones. A destination is closed when the
next line would pass 65,536 granules or at 16,384 lines, and its entry is written CLOSED
with the passed totals once its last swap has resolved.

Units
-----

=============  ===============  ======================================================
instance       module           job
=============  ===============  ======================================================
u_clocks       sc_clocks        divide-by-2, scan clock mux, unit clock gates, reset
                                register and stretch, post-reset quiet window
u_regs         sc_regfile       AXI4-Lite registers on ``clk_axi``, command queue,
                                free-segment and released-victim FIFOs, counters, irq,
                                dropped-notice capture (from release 1.1)
u_rank         sc_ranker        table scan, histogram, epoch, nominations
u_live         sc_liveness      notice port and compare, four bank pipelines, victim
                                slots, bitmaps, release
u_extr         sc_extractor     map fetch, live filter, chunk buffers, bitmap check,
                                line and beat requests, stream masks, stream credit
u_pack_hot,    sc_packer        pack one stream into destination segments, data and
u_pack_cold                     map writes, copy buffer, destination counts
u_swap         sc_swap_tracker  SWAP_ENTRIES pending swaps, CAS port, notice compare,
                                map corrections
u_dram         sc_dram_port     read port with 64 outstanding reads, write arbiter
=============  ===============  ======================================================

Memories
--------

=====================  ================  =====  ========================================
memory                 macro             count  use
=====================  ================  =====  ========================================
utilization banks      fakeram7_2048x39  4      segment ``s`` in bank ``s[1:0]``, row ``s[12:2]``
victim bitmaps         fakeram_256x64    8      one bit per slot of the victim in a slot
chunk buffers          fakeram_256x64    2      live reverse-map entries, one filling
                                                while the other drains
copy buffers           fakeram7_64x256   4      two per stream: low and high half of a beat
=====================  ================  =====  ========================================

Every macro is single port: an access in one cycle, read data in the next, held until the
next read. Macros sit behind the wrappers sc_sram_2048x39, sc_sram_256x64 and
sc_sram_64x256. Their timing views are typical only, so their figures are estimates.

Notice path and bank pipelines
------------------------------

A notice is registered at the port (cycle 0). A notice in the cycle after a taken notice
is dropped and flagged. In cycle 1 the notice's segment is compared with the eight victim
segment IDs and its location with the expected location of every pending swap. A victim match reads the victim's bitmap
word ``slot[13:6]`` in cycle 2 and writes it with bit ``slot[5:0]`` cleared in cycle 3.
The extractor loses the bitmap port in cycles 2 and 3 and applies the clear to the word
that it holds.

Each bank has one read-modify-write pipeline through which every update of its entries
passes: notices, software commands, destination OPEN and CLOSE, victim nomination and
release, and the ranker's scan with its epoch clamp. An operation reads its row in cycle
t and writes it in cycle t+1, from the macro's read data, and starts only when both
cycles are free. Notices wait in a two-entry holding buffer for each bank and win over
every other source. A notice to the segment of a waiting notice merges into it, so a
burst on one segment leaves free bank cycles. Other sources start only on a bank whose
holding buffer is empty and are served in turn, so outside INIT a notice never waits.

INIT writes every row of the four banks in parallel, each bank with its own row counter. A
notice to a row that INIT has already written is applied as soon as its bank's holding
buffer lets it start, and INIT pauses two cycles for it. A notice to a row ahead is held,
merging by segment, until INIT has written that row. A notice that finds its bank's buffer
full with two other rows ahead is dropped, whether its own row is ahead or already
written: its count update is lost and counted in CNT_NOTICES_DROPPED, while its bitmap
clear still takes place. INIT takes 2,048 cycles plus two for each notice that its busiest
bank applies. Release 1.0's text named only a third row ahead. The testbench of release
1.1 found that a notice to a written row is dropped in the same way, as the released RTL
does, and the text now states it.

From release 1.1 the ADD command is one more read-modify-write of this kind. It adds the
two fields of CMD_ARG_LO to the live granules and live lines, modulo their widths, and
writes the epoch and state back as it read them. It waits in the command queue during INIT
and meets notices and the ranker as the other commands do.

Dropped-notice capture
----------------------

From release 1.1 the block records the first dropped notice, so that software can take it
off the utilization entry that it should have decremented. Software reads its location,
slot and cause from NOTICE_ERROR_LOCATION and NOTICE_ERROR_INFO and mends the entry with
an ADD of minus one line and minus the line's granules. A READ followed by a WRITE would
lose every notice that the bank applies between them, which is why the release adds ADD.
The interface note gives the registers, the cycle of each drop's flag event and the
outcome at every meeting point.

The capture follows IRQ_STATUS.NOTICE_ERROR, which is also its VALID bit. Every drop has
one flag event, which reaches the flag at a ``clk_axi`` edge by the rule of release 1.0: an
event in the cycle after an edge waits for the next edge. At an edge at which one or more
events arrive, the capture takes the oldest of their notices if the flag was clear before
the edge or is cleared by a W1C at it, and otherwise keeps what it holds.

Release 1.1 is made as a functional ECO on the routed layout of release 1.0, which keeps
its outline, pins and placement. The capture is built from four parts:

- Tap. The one-cycle compare runs on the notice pipeline's cycle-1 registers (``n1_loc``,
  ``n1_slot``), which are also the only place that holds an INIT drop's location. A
  too-close notice reaches them one cycle after its port register, and an INIT drop is
  decided while they hold its notice. The capture reads them through one buffer per bit,
  placed beside the ``n1`` registers, so the compare nets gain one load each. A register
  delays the too-close decision (``port_close``) by one cycle to meet its notice in
  ``n1``. ``u_live`` sends each drop's record (location, slot, cause) to ``u_regs`` with
  the number of cycles to its flag event, one or two.
- Holding stage. A dropped notice leaves ``n1`` before its event reaches the flag, so
  its record waits in a holding stage until that edge. The stage has two entries of 47
  bits (location 32, slot 14, cause 1), because two records can be needed at once. An
  INIT drop of notice A decided in cycle N (in ``n1`` in N) and the too-close drop of B
  in the same cycle (in ``n1`` in N+1) have events one cycle apart. With a ``clk_axi``
  edge at the end of N+2, A's event reaches the flag at N+2 and B's at N+4. With VALID
  already set, a W1C at N+2 must capture A and a W1C at N+4 must capture B, so both
  records are held across N+1 and N+2. A record whose event reaches the flag at the same
  edge as an older record's is never captured and is not stored. Records needed at two
  consecutive edges (the ends of cycles E and E+2) can overlap, and one needed two edges
  later (E+4) arrives after E, so two entries always suffice. A 2-bit counter of the
  cycles to the last record's event tells whether a new record shares its edge.
- Capture. At the edge at which a record's event reaches the flag, the oldest record is
  loaded into the 47-bit capture register if the flag is clear or a W1C of bit 2 acts at
  that edge. There is no VALID register. INFO.VALID is read from IRQ_STATUS bit 2, so
  the two never disagree.
- Read class. The read stage keeps the low five bits of the word address as its index, and
  0x0C0 and 0x0C4 share them with TABLE_DATA_LO and TABLE_DATA_HI. A class bit for the two
  new words is decoded into a ``clk_axi`` register when the address is taken, as the
  counters and histogram have theirs. The notice words have a 32-bit read data register
  of their own, which takes the word of the index's low bit at every ``clk_axi`` edge, so
  a read returns it as it stood at the edge at which the read acts. The class bit selects
  it in place of the other registers' read data at the AXI read data register, so the read
  mux of release 1.0 stays as it is.
- ADD. The command queue keeps an ADD as a WRITE with an add bit beside it
  (``cmd_add``). The table unit takes it as a WRITE, and the add bit sets the kept fields
  of the bank operation: counts read and added to, epoch and state kept. The command
  decode and bank arbitration of release 1.0 are unchanged, and so is every other source
  of bank operations.

The release adds 182 registers on ``clk`` (two holding entries of 47 bits, the 47-bit
capture, two holding valid bits, the 2-bit counter, the too-close register, the notice
read data register of 32 bits and the queue's four add bits) and the read class bit on
``clk_axi``. They hang on the ``clk_core`` branch and on ``clk_axi`` beside the other read
decode registers. The path from ``n1`` through the tap buffers to the holding stage has
one ``clk`` cycle, and the path from the capture to the notice read data register is a
``clk`` to ``clk`` path like every counter's.

Ranker
------

The bucket of a CLOSED entry is its utilization in sixteenths of a segment (live granules
divided by 4,096, at most 15), less one for every four epochs of age (current epoch minus
close epoch, modulo 32), and at least 0. Bucket 0 is the best.

A pass has two halves. The scan reads every entry through the bank pipelines, counts
CLOSED entries by bucket into HIST0 to HIST15, and sets the close epoch of every entry
older than 24 epochs, whatever its state, to the current epoch less 24, so that the 5-bit epoch never aliases. A
pending EPOCH command advances the epoch at the start of a pass, so it advances at most
once a pass. The nomination half runs only while CTRL.ENABLE is set and a victim slot is
free. It reads the entries again and takes each CLOSED entry whose bucket equals the best
non-empty bucket (if it is at most MAX_BUCKET) as a victim, in the same read-modify-write:
the entry becomes VICTIM and a free slot is filled, until no slot is free.

The ranker starts a pass after an EPOCH command, after a CLOSE of any entry while
cleaning is enabled and a slot is free, after a nomination pass that filled a slot while
another slot is still free, and when a slot's bitmap sweep ends, after reset or after the
slot's release, while cleaning is enabled. Each trigger's condition is judged when its event happens. Otherwise the
ranker stays stopped, and its clock with it. A pass buckets each entry
by its epoch after the clamp. A notice that moves a segment to another bucket between the
scan and the nomination half can leave it out of that pass; the next pass takes it.

Victim slots
------------

A slot holds the victim's segment, its cold flag and a count of lines handed on and not
yet resolved. The slot's ID compare is on from nomination until release. After reset, and
after each release, the slot's bitmap is written to all ones (256 cycles, the eight slots
in parallel after reset) before the slot can be used. The released-victim FIFO holds eight
segments, so a release waits only if software has not popped earlier ones.

Extractor
---------

The extractor takes victims in nomination order. It reads the victim's 2,048 map beats in
order and stops after the end entry. The live entries of each beat are checked in
parallel and enter a staging queue together, then the chunk buffers one a cycle. Map
reads are issued ahead against the staging queue's free space, counted with an expected
number of live entries per beat, in eighths of an entry, from the victim's live-line
count. A map beat whose live
entries do not fit is discarded, the fetch goes back to it, and later map beats already in
flight are discarded too, so entries enter the chunk buffers exactly once and in order.
The next victim's map is fetched as soon as the current one's fetch ends. Map reads issued
past the end beat may still be outstanding at the release; their data is discarded.

Entries drain in slot order, one a cycle at most. Each is checked against its victim's
bitmap. The extractor holds one bitmap word and reads the next when the slot moves past
it. A clear entry is dropped (CNT_LINES_DEAD). A live one reserves its granules in its
stream's copy-buffer credit, is handed to its packer as a line descriptor, and its data
beats are requested once each: a beat shared by consecutive lines is read once, with a
granule mask for each stream. The open beat is requested after eight cycles without a
line, so a line that drains later and shares it reads that beat again. Every returned beat
goes to both packers with the two masks.

Packers
-------

A packer takes a destination from the free-segment FIFO and writes its entry OPEN, as the
OPEN command does. It appends its stream's granules contiguously and gives each line the
next slot. The line after slot 16,383 starts at offset 0 of the next destination, and the
partly filled last beat of the full one is written as it stands. Because a line has at
most four granules, the first 16,383 lines end at or below granule 65,532, so a
destination always fills its slots before its granules and its map needs no end entry. An
assertion holds this.

A full data beat goes to the write port when the port takes it, and into the stream's copy
buffer (64 beats in two 64x256 macros) only when it does not, so a stream passes a beat
a cycle while the port keeps up. Once the buffer holds beats, new beats queue behind them,
so a packer's writes stay in order. Reverse-map beats collect eight entries and are
written with byte enables for the entries that are new, so a later write never restores a
live bit that the expander has cleared.

A line is handed to the swap tracker once the DRAM controller has accepted both the write
that holds its last granule and the write that holds its map entry. When the oldest line
not yet handed on has all its granules and waits for that, and no granule has arrived for
FLUSH_WAIT cycles, the open data beat and the open map beat are written as they stand; the
data beat is written again whole once it fills.

Each packer keeps two destinations: the open one and the one that is closing. For each it
counts passed lines and granules and pending swaps. Once the closing one has no pending
swap its entry is written CLOSED with the passed totals added (a CLOSE through the bank
pipeline). A packer whose closing destination still waits cannot close the next one.

The extractor starts with 240 granules of credit for each stream and returns nothing
itself. A packer returns four granules when a full beat's write is taken, and the filled
granules of a destination's last beat when that beat is written.

Swap tracker
------------

The tracker holds SWAP_ENTRIES entries. It takes at most one line a cycle from the two
packers, issues CAS requests with the entry index as tag, and frees an entry from the
response register, reallocating it in the same cycle. A notice whose location equals a
pending swap's expected location marks it dead; an unissued dead swap is dropped. A line
compare would let a late notice for an older copy of the line kill the swap of its newest
copy, and the victim would then be released with that copy still live. A fail or a dropped swap writes the
line's entry in the destination map with its live bit clear (a single 64-bit masked
write); the entry is freed once that write is taken.

Throughput and sizes
--------------------

- The 32-cycle pointer round trip counts from the request handshake at the pins to the
  response at the pins. With the CAS output and input registers a swap lives 34 cycles,
  so one line every two cycles needs at least 17 entries. SWAP_ENTRIES is 20.
- One beat a cycle each way matches the channel's peak at 1.0 GHz. Reads are limited
  to 64 outstanding. The block's own registers take four cycles of that loop, so the 64
  reads keep the read port busy every cycle up to a read latency of 60 cycles at the pins.
- A copy buffer holds 64 beats (256 granules). The stream credit of 240 granules leaves
  room for the open beat and the beats in the packer's pipeline, so the buffer never
  overflows when the write port stalls or the free-segment FIFO is empty.
- Each packer queues 40 line descriptors. A descriptor stays queued from its arrival
  until the swap tracker takes the line, about 40 cycles of read latency and 30 of
  packing and writing, so 32 entries held the workload to 2.03 cycles a line.

Floorplan
---------

The floorplan follows the data flow. Beats from the DRAM controller enter at the south
edge and fan into the copy buffers and both packers, so the copy buffers and the chunk
buffers stand in a band along that edge. Notices and CAS traffic come from the west, where
a band 35 um wide is left for their port registers, the notice compare and the swap
tracker. The victim bitmaps come next to that band, and the utilization strips beyond
them, both against the north edge. AXI4-Lite, the reset and the clock enter on the north
edge, and scan on the east edge.

The core was sized from the synthesized netlist of the frozen RTL (commit ee382a7). The
area of its cells and macros, taken from their LEF outlines, over a square core gives 52%
starting utilization, and the side is rounded up to whole sites (0.054 um) and rows
(0.27 um). A margin of 2.16 um (eight rows) on every side gives the die. The settings
hold this outline as a number of sites and rows, and the floorplan stops if a netlist
fills it to other than 52% within one point. For the frozen RTL (87,171 cells after
synthesis):

================================  ================================================
item                              value
================================  ================================================
cells and macros                  41,013 um2, of which the macros are 26,795 um2
side at 52%                       sqrt(41,013 / 0.52) = 280.84 um
core                              280.854 x 281.070 um (5,201 sites, 1,041 rows)
die                               285.174 x 285.390 um
starting utilization              52.0%
================================  ================================================

The macro area is 4 x 20.33 x 166.60 + 10 x 16.72 x 42.00 + 4 x 33.25 x 46.80 um2. Every
macro has its pins on its west edge, on M4, so R0 faces west and MY faces east. Macros
stand in mirrored pairs whose pins face one channel, and the logic that serves both sits
in that channel. Places below are in um from the core's south-west corner.

=========================================  ================  =====  ==============  ==============================
instances                                  master            count  size (um)       place
=========================================  ================  =====  ==============  ==============================
``u_live.u_bitmap0..3.u_macro``            fakeram_256x64    4      16.72 x 42.00   x 35.0, stacked down from the
                                                                                    north edge, MY
``u_live.u_bitmap4..7.u_macro``            fakeram_256x64    4      16.72 x 42.00   x 71.7, stacked down from the
                                                                                    north edge, R0
``u_live.u_util0..3.u_macro``              fakeram7_2048x39  4      20.33 x 166.60  north edge, x 88.4 (MY), 132.8
                                                                                    (R0), 153.1 (MY), 197.4 (R0)
``u_extr.u_chunk0..1.u_macro``             fakeram_256x64    2      16.72 x 42.00   south edge, x 54.4 (MY), 91.1
                                                                                    (R0)
``u_pack_hot.u_writer.u_copy_*.u_macro``   fakeram7_64x256   2      33.25 x 46.80   south edge, lo x 107.9 (MY),
                                                                                    hi x 161.1 (R0)
``u_pack_cold.u_writer.u_copy_*.u_macro``  fakeram7_64x256   2      33.25 x 46.80   south edge, lo x 194.4 (MY),
                                                                                    hi x 247.6 (R0) in the corner
=========================================  ================  =====  ==============  ==============================

- The bitmap columns face a 20 um channel that holds the bitmap read-modify-write. The
  bitmaps of a column stand about 1.1 um (four rows) apart, because the lowest pin of a
  bitmap lies 0.05 um above its bottom edge, where the router could not reach it past an
  abutting macro. The columns reach down to y 109.9.
- Each pair of utilization banks faces a 24 um channel that holds the read-modify-write
  pipelines of its two banks. Banks 0 and 1 face the western channel, which also holds the
  clock root at the die centre, and banks 2 and 3 the eastern one. Bank 0 stands back to
  back with the eastern bitmap column, and bank 1 with bank 2. The strips end 63.1 um from
  the east edge, and that corner is left for the register file and the AXI4-Lite port.
- The south band is laid from the east edge westwards: the cold copy pair, the hot pair
  and the chunk buffers, each pair mirrored about its own 20 um channel and neighbouring
  pairs back to back. The chunk buffers thus stand west of the packers, on the side of the
  read request pins.

A macro is flush with a core edge (within 0.5 um) or at least 14 um from it, because a row
narrower than that beside a macro gets no tap cell. The macro script stops when the strips
end, or the chunk buffers start, closer than 14 um to the east or west edge. Every macro
has a halo of 2 um without rows or cells. Tap cells (TAPCELL_ASAP7_75t_R, also at the row
ends) stand every 25 um. The open end of each of the six channels gets a partial blockage
10 um deep that limits placement to 30% density, so that the channel's wires can leave.
These blockages only guide global placement and are removed before detailed placement.

Pins are spread evenly over their stretch of an edge and take the listed layers in turn.
Stretches are given along the edge from the core's south-west corner.

====================================  =====  ======  ==========================================
ports                                 edge   layers  stretch
====================================  =====  ======  ==========================================
dram_rd_rsp_data, dram_wr_req_data    south  M5      x 107.9 to 279.9, under the packers, read
                                                     and write bits alternating
other dram_* ports                    south  M5      x 1 to 106.9, under the extractor and the
                                                     read port
cas_*                                 west   M4, M6  y 60.8 (14 um above the copy buffers) to
                                                     mid-height
ntc_*                                 west   M4, M6  mid-height to y 280.1, towards the banks
s_axil_*, irq, clk_axi_phase, rst_n   north  M5      x 218.8 to 279.9, east of the strips
clk                                   north  M7      x 120.8, at the mouth of the western strip
                                                     channel
scan_*                                east   M4, M6  y 60.8 to mid-height
VDD, VSS                              top    M9      straps over the whole core
====================================  =====  ======  ==========================================

The power grid has rails on M1 and M2 along the rows, straps on M5 and M6 over the cells
and the macros, and a mesh on M8 and M9. The M9 straps are the block's supply pins. Each
strap layer carries VDD and VSS side by side, a pair every pitch.

=====  ==========  ==========  ========  ==========  ===================================
layer  direction   width (um)  gap (um)  pitch (um)  joined to
=====  ==========  ==========  ========  ==========  ===================================
M1     rails       0.018                 row         M2
M2     rails       0.018                 row         M5
M5     vertical    0.120       0.072     5.4         M6, and the macros' M4 supply bars
M6     horizontal  0.288       0.096     5.4         M7, with a V6 cut pitch of 0.078 um
M7     vertical    0.544       0.5       21.6        M8
M8     horizontal  1.6         2.0       21.6        M9, with a V8 cut pitch of 0.114 um
M9     vertical    1.6         2.0       21.6        supply pins
=====  ==========  ==========  ========  ==========  ===================================

The grid builder did not join M6 to M8 without straps on M7 between them, so M7 carries
sparse straps at the M8 pitch. V6 and V8 cuts at the default pitch break the spacing rule
on these straps, so both get their own pitch. Signals are routed on M2 to M7, with M1
holding the cells' pins. M8 and M9 carry power only.

The floorplan check, run in CI on the placed design and again in ``make signoff``, holds
the floorplan and the placed design to these rules:

- starting utilization 52% within one point, and an aspect ratio of at most 1.2
- 18 macros by master, each R0 or MY, flush with an edge or 14 um clear of it, with at
  least 14 um of channel in front of its pins and no overlap
- no row or cell inside a macro halo, and the six channel blockages in the floorplan
- every port on its edge, the DRAM and translation ports on their layers, the AXI4-Lite
  group east of the strips, ``clk`` between banks 0 and 1, and no pin above M7
- VDD and VSS on M8 and M9, with their pins on M9
- every flop but the ``clk_axi`` divider a scan flop in one of the 16 chains of the Scan
  section, the chains within one flop of each other, and ``scan_en`` buffered

The same check holds the flow's settings to these targets before it reads the design.

Clocking
--------

``clk`` enters at the mouth of the western strip channel, and the root sits at the die
centre there. The divide-by-2 flop drives a clock cell on which ``clk_axi`` is defined;
in scan mode a clock mux gives that branch ``clk``. Every unit branch has one clock gate
(ICG cell, test enable on ``scan_en``), enabled when the unit holds work or one of its
inputs carries some, and always during reset:

================  ==============================================  ==================
clock             loads                                           enable
================  ==============================================  ==================
clk_core          notice path, bank pipelines, register FIFOs     always
clk_rank          ranker                                          pass running or started
clk_vict          victim slots and bitmaps                        slot in use or sweep
clk_extr          extractor, chunk buffers, read port             victim, reads, quiet window
clk_hot/clk_cold  packer and its copy buffer                      lines, beats or results
clk_swap          swap tracker and CAS port                       entries or quiet window
clk_wr            write port                                      writes pending
clk_regs          register array on ``clk_axi``                   AXI write
================  ==============================================  ==================

Every pin of the clock tree has a transition of at most 80 ps at every corner. That
covers the buffers, the clock gates, the clock mux and the register and SRAM clock pins.
The kit asks for 60 ps at register clock pins at typical. A tree buffer's edge at the slow
corner is about 1.4 times its typical edge into the same load (BUFx12f into 46 fF: 47 ps
against 34 ps), and 80 ps is that figure carried to the slow corner and rounded down. The
constraints carry one figure for all corners, and the slow corner sets it. Slow edges at
the gates would spread the insertion under on-chip variation, so the tree is built to this
limit in both modes (``set_max_transition -clock_path``). The clock check holds every tree
pin to 80 ps at each corner, and the register and SRAM clock pins to 60 ps at typical.

Paths between ``clk`` and ``clk_axi`` are single cycle at 1.0 ns. A value from ``clk``
logic to ``clk_axi`` logic changes only in the ``clk`` cycle that ends on a ``clk_axi``
edge, and ``clk`` logic takes a ``clk_axi`` value only in that cycle, so each is taken
exactly once.

Reset
-----

``rst_n`` is registered at the port, and that register resets every ``clk`` register on
the next edge. The divider runs on into the reset until the AXI4-Lite port register has
closed at a ``clk_axi`` edge and the ``clk_axi`` registers have taken the ``clk_axi``
reset at one edge of their own, and then stops high, from the fourth ``clk`` edge that
samples ``rst_n`` low. The stop waits for the port register itself and not for reset
registers alone, which can power up in their reset state, so that from any power-up state
the port is closed before the divider stops. The divider is still high at the
edge at which the reset register falls and is set high at the second edge after it, so
``clk_axi`` rises first two cycles after that register falls and again four cycles after
it. An AXI4-Lite transfer can still be taken at the first ``clk_axi`` edge
that samples ``rst_n`` low, because the readies that the edge samples were set in the
period before. It gets no response. This is the one transfer that a port takes into logic
going into reset, and an AXI4-Lite master reset by the same ``rst_n`` forgets it at that
edge. The ``clk_axi`` reset rises at the first ``clk`` edge after the reset register that
is no ``clk_axi`` edge, and is held over the first two ``clk_axi`` edges after the reset
register falls. In a power-up reset the ``clk_axi`` registers may first take it at those
two edges, where the port register powered up closed. The utilization table keeps its
contents. The minimum ``rst_n`` length of 8 cycles covers the port register, the reset
register, the divider's stop and the clock gates' enable latches, with margin for the
reset's own buffer tree. The epoch restarts at 0, and entries keep
their close epochs.

After reset the cleaner has lost its victims, destinations and pending swaps. Software
resynchronizes through the indirect registers: every VICTIM entry is written back as
CLOSED, and every OPEN destination that the cleaner had taken is recounted from the live
entries of its reverse map and written CLOSED with those counts. A line that had moved
from a re-cleaned victim still has a live entry there; it is copied again and its CAS
fails, which wastes space and loses nothing. Because a destination's map entry is in DRAM
before its line's CAS is sent, every line whose pointer names a destination is found by
that recount.

Scan
----

Full mux-D scan, 16 chains of 1,684 or 1,685 flops (``scan_in``, ``scan_out``),
``scan_en`` and ``scan_mode``. Shift runs at 100 MHz on ``clk``. Chains are stitched by
location in the layout; the RTL ties ``scan_out`` low.

The 183 flops of release 1.1 are scan flops too. They are spread over all 16 chains, so
that the chains stay within one flop of each other (1,695 or 1,696 flops each), and no port
is added.

Every flop is in a chain except the ``clk_axi`` divider. It stands at the root of the
clock tree, about 230 ps ahead of the other registers, and a scan flop there would put
the ``scan_en`` port path on a register that far from the mean clock arrival, against
the port skew limit. In test, ``scan_mode`` gives ``clk_axi``'s branch ``clk``, so no
pattern depends on the divider.

Unit boundaries
---------------

Every handshake transfers in a cycle with valid and ready high; a valid stays up with its
fields until the transfer. Pulses last one cycle. Signals into a gated unit come from
registers, except ``epoch_advance`` and ``rank_ready``, which are gates of registers.

====================  ====================  ===========================================
signals               from, to              meaning
====================  ====================  ===========================================
cmd_*                 u_regs, u_live        one queued command (READ, WRITE, OPEN, CLOSE,
                                            INIT); handshake. From release 1.1
                                            ``cmd_add`` marks a WRITE that is an ADD
drop_*                u_live, u_regs        from release 1.1, pulse with a dropped
                                            notice's record from ``n1`` (location, slot,
                                            cause) and whether its flag event is one or
                                            two cycles later
tbl_rd_*              u_live, u_regs        pulse with the entry of a READ
table_closed          u_live, u_rank        pulse when any CLOSE writes an entry
epoch_advance         u_regs, u_rank        pulse for an EPOCH command at the head of
                                            the command queue
epoch_ready           u_rank, u_regs        the ranker can take another EPOCH (it holds
                                            fewer than seven)
rank_*                u_rank, u_live        SCAN or NOMINATE of one segment (handshake);
                                            one response a request, in order, with the
                                            entry as written and whether it was taken
slot_free             u_live, u_rank        a swept victim slot is free
slot_swept            u_live, u_rank        pulse when a slot's sweep ends, after reset
                                            or after a release
vict_*                u_live, u_extr        a nominated victim: slot, segment, cold flag,
                                            live lines; handshake, in nomination order
map_done_*            u_extr, u_live        pulse: every entry of the slot's map drained
line_add_*            u_extr, u_live        pulse: a line of the slot handed to a packer
line_done_*           u_swap, u_live        pulse: a swap of the slot resolved
bm_rd_*, bm_rsp_*     u_extr, u_live        bitmap word read (handshake); data in the
                                            next cycle
bm_clr_*              u_live, u_extr        pulse in the cycle a cleared word is written
cmp_*                 u_live, u_swap        pulse in cycle 1 of a notice, with its location
rd_*, rsp_*           u_extr, u_dram        read requests (handshake) and responses in
                                            order (pulse, no back-pressure)
beat_*                u_extr, packers       pulse with a beat and a 4-bit granule mask
                                            for each stream; granule i is bits
                                            128i+127:128i
ln_*                  u_extr, packers       line descriptor (handshake), sent before its
                                            first beat is requested
credit_*              packers, u_extr       granules returned this cycle (0 to 4)
free_*                packers, u_regs       request level; grant pulse with the segment
tb_*                  packers, u_live       OPEN or CLOSE with counts (handshake)
wr_*                  writers, u_dram       write request (handshake); wr_done pulses
                                            when the controller takes that source's
                                            write, in order
sw_*                  packers, u_swap       a line ready for its CAS (handshake)
res_*                 u_swap, packers       pulse: swap of a packer's destination
                                            resolved, pass or fail, with the line size
====================  ====================  ===========================================

Release 1.2: the 1,100 MHz grade
--------------------------------

The expander's DDR5-8800 part moves one beat a cycle at a 4.4 GHz I/O clock, so its
slices run at 1.1 GHz. Release 1.2 is that grade of the block: a new synthesis and layout
of release 1.1's function at the faster clock, for the same slot of the chip. It is built
from RTL and layout scripts of its own (``rtl1100/`` and ``flow1100/``) beside those of
releases 1.0 and 1.1, which stay buildable as released, and it is signed off as
``tunja_sc_1100``.

Function
~~~~~~~~

The function is release 1.1's, as this specification and the interface note state it.
A latency may change inside a bound that they state, but no stated bound changes: the
one-cycle compare, the five-cycle bitmap bound, the eight-cycle beat rule and INIT's 2,048
cycles plus two a notice stay in cycles, and so does every other count of cycles. Because
the cycle is shorter, each of them is shorter in time. The interface note, section
Release 1.2, gives every bound in ns at both clocks.

Clocks
~~~~~~

======================  ===============  ===============================
clock                   1.0 and 1.1      1.2
======================  ===============  ===============================
``clk``, mode func      1.000 ns         0.909 ns (1.1 GHz, rounded down)
``clk_axi``, mode func  2.000 ns         1.818 ns
``clk``, mode shift     10 ns            10 ns
======================  ===============  ===============================

``clk_axi`` still comes from the divide-by-2 at the clock root, so it stays synchronous to
``clk``, and ``clk_axi_phase`` keeps its meaning. Paths between ``clk`` and ``clk_axi`` are
single cycle at 0.909 ns. The targets of the block hold in the same absolute figures as for
release 1.0: 30 ps setup and 8 ps hold uncertainty with 5% OCV, skew within 80 ps, insertion
at most 350 ps (420 ps on ``clk_axi``), SLVT at most 28% of cells, idle power at most 15% of
busy, hold buffers under 10% of cell area, signals on M1 to M7, IR drop within 3% and full
scan in the same 16 chains. For the IR drop the SRAM power estimates scale with the clock,
to 4.4 mW per 2048x39, 2.2 mW per 256x64 and 3.3 mW per 64x256.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the ``clk`` logic reads the configuration registers on ``clk_axi`` directly.
The ten worst paths of release 1.0 start at the relocation bases (``cfg_rmap_base``) and end
in the 32-bit address sums of the swap tracker, the cold packer's writer and the extractor.
Their launch comes about 103 ps after their capture, because the ``clk_axi`` branch passes
the divider flop, the clock mux and the register file's gate.

In the grade, every configuration register that ``clk`` logic reads, the bases first, gets
a copy on ``clk``. The copy loads the same write data in the ``clk`` cycle that ends on the
``clk_axi`` edge at which the write acts, enabled by the clocks unit's ``axi_edge``. It
therefore changes at the same instant as its ``clk_axi`` register, and its launch sits on
the ``clk`` tree. ``clk_axi_phase`` must not be used as the enable, since it is high in the
cycle after that edge and a copy would load one cycle late (a CTRL.ENABLE write would reach
the ranker a cycle after it did in 1.1).

The copies sit behind a root gate of their own, ``clk_config`` (``u_gate_config``), whose
enable is ``axi_edge`` while the register gate would open (an AXI write or ``clk_axi``
reset), so they tick exactly at the ``clk_axi`` edges at which ``clk_regs`` ticks. They are
reset by the ``clk_axi`` reset, not by ``rst``, because the ``clk_axi`` registers are reset
only at ``clk_axi`` edges, up to two ``clk_axi`` edges after ``rst`` falls. AXI reads still return the
``clk_axi`` registers. The grade copies 150 bits: CTRL's enable and bucket, DATA_BASE,
RMAP_BASE, COLD_AGE, DRAIN_INTERVAL, FLUSH_WAIT, the free-segment low mark and the two
command argument words. An assertion in the register file requires each copy to equal its
``clk_axi`` register in both ``clk`` cycles of every ``clk_axi`` period after reset.

A configuration write thus takes effect at the same ``clk`` edge as in release 1.1. This
includes DATA_BASE and RMAP_BASE written while a victim is being cleaned: every address sum
formed from the ``clk`` cycle that begins at the write's edge uses the new base, and no base
is held per victim, so the DRAM traffic equals release 1.1's. A base sum registered once per
victim would move that instant and is not part of the grade.

Port budgets
~~~~~~~~~~~~

The logic and wires outside the block do not speed up with it, so every port budget stays
the same in ns and the inside share shrinks. The inside share is the period less the
budget and the 30 ps setup uncertainty, counted from the mean clock arrival at the port
registers.

=====================  ===========  ======  =====================  =================
ports                  clock        budget  inside share, 1.0/1.1  inside share, 1.2
=====================  ===========  ======  =====================  =================
``dram_*``             ``clk``      400 ps  570 ps                 479 ps
``ntc_*``              ``clk``      500 ps  470 ps                 379 ps
``cas_*``              ``clk``      550 ps  420 ps                 329 ps
``s_axil_*``, ``irq``  ``clk_axi``  1.0 ns  970 ps                 788 ps
=====================  ===========  ======  =====================  =================

``rst_n`` and ``clk_axi_phase`` keep 500 ps, and the scan ports 200 ps.

Throughput at the grade's latencies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip keeps its latencies in ns, as it keeps its port delays: the DRAM's access time does
not shrink, and the translation block is taken as no faster in ns. The workload's 40-cycle
DRAM read and 32-cycle pointer round trip of release 1.0 become 44 and 36 cycles at
0.909 ns (40 ns held, and 32 ns rounded up to whole cycles).

- With the CAS output and input registers a swap lives at least 38 cycles, so one line
  every two cycles needs at least 19 entries. In the workload of release 1.0 an entry lived
  about 39 to 40 cycles. At 36 cycles it lives about 43.
- SWAP_ENTRIES is 22 in the grade, the smallest value within 8 to 24 that holds 2.0 cycles
  a line at the grade's latencies. The workload at those latencies
  (``test=workload,latency=1100``) gives 1.968 cycles a line at 22 entries in the
  sign-off's bench. In the four-state simulator it gives 1.969 at 22, 2.039 at 21, which
  fails, and 1.918 and 1.879 at 23 and 24.
- The two added entries add two location compares on the notice's cycle-1 registers,
  inside the one-cycle compare. The 5-bit CAS tag holds the 22 entry indices.
- The 64 outstanding reads cover a read latency of 60 cycles at the pins, above the 44 of
  the grade's workload. The map read admission counts the expected live entries a beat in
  eighths of an entry, so a victim with up to 2,048 live lines keeps the read port busy
  every cycle up to that latency. The packers' line queues and the stream credit keep their sizes, and the
  workload at the grade's latencies judges them with the tracker.

Timing of the grade
~~~~~~~~~~~~~~~~~~~

Release 1.1 met 1.000 ns by +22.5 ps at SS with OCV. The period loses 91 ps, so the same
layout would miss by about 69 ps. A new synthesis and layout at 909 ps does better: the
placed trial of 1.1's RTL (``runs/trial_1100.rst``) failed 300 endpoints by up to 141.8 ps
before repair, and met setup by 28.4 ps and hold at FF by 3.2 ps once routed with the flow's
own repair. The grade therefore changes the RTL only where the plan requires it (the
configuration copies and the swap entries) and plans hold with more margin.

Synthesis of the grade gives 78,334 cells (40,105 um2), against about 90,000 estimated for
22 swap entries; 1.1's RTL gave 86,016 at the grade's clock.

The bank read-modify-write runs from an SRAM's output back to the same SRAM in one cycle.
INIT's cycle count and the INIT drop rule hold it there, so it cannot be registered. Its
share falls from about 675 ps to about 584 ps (909 ps less 30 ps of uncertainty, about
240 ps of SRAM read and 55 ps of SRAM setup). The SRAM figures rest on typical-only views
and are estimates. The grade's trial table (``runs/trial_1100.rst``) keeps this path in a
class of its own, moved by placement of the bank logic at its SRAMs and by cell choice, not
by a register.

Slot
~~~~

The die, the core, the ports, the pin places and the pin order are release 1.0's (section
Floorplan), so the abstract is release 1.0's and the chip takes either grade in the same
slot. Macro places and the inside of the floorplan belong to the grade's layout.
