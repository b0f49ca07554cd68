Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and reported
faults that they could show. A second set of cases, found by reading the plan against the
requirements, was worked through later. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Test names are bench runs
(``test=NAME``) unless marked otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A close of OPEN segment 8 reads bank 0 at t, a notice for segment 8 reads at t+1 and
       writes at t+2, and the close writes at t+3 from its stale read, erasing the notice's
       decrement. A notice every two cycles to one bank also starved commands and stalled
       AXI.
     - high
     - One read-modify-write pipeline per bank for every update, each read after the
       previous write; notices from a merging two-entry buffer with priority; SLVERR on a
       full command queue.
     - test=notices
   * - DR-02
     - A 32-beat map chunk arrives in 32 cycles but a 64-bit single-port buffer stores one
       entry a cycle, so 224 of 256 entries were lost, or reads paced to one beat in eight
       capped the scan at one entry a cycle.
     - high
     - Live entries of each beat are checked in parallel and staged; map reads are issued
       against staging space with a rewind when a beat does not fit.
     - test=workload
   * - DR-03
     - Every beat cost a 512-bit write and read of the stream's single-port copy buffer, so
       a stream passed half a beat a cycle.
     - high
     - A full beat goes straight to the write port when it is free and is buffered only when
       it is not.
     - test=workload, test=backpressure
   * - DR-04
     - A partly filled destination beat was never written when no more granules came, so
       its lines never got a CAS and their victim was never released.
     - high
     - The open data and map beats are written after FLUSH_WAIT cycles without new
       granules, and the data beat again whole when it fills.
     - test=directed
   * - DR-05
     - A 4-granule line at granule 65,534 of a destination wrote into beat 0 of the next
       segment.
     - high
     - The line after slot 16,383 starts at offset 0 of the next destination. Lines have
       at most four granules, so the first 16,383 lines end at or below granule 65,532 and
       the granule limit is never reached first; an assertion holds this.
     - test=fill
   * - DR-06
     - With the divider in reset ``clk_axi`` had no edges and the register file never
       reset; the outside could not tell which ``clk`` edge starts a ``clk_axi`` cycle.
     - high
     - Divider held at a known phase, ``clk_axi`` reset stretched two edges past its
       restart, AXI handshakes low in reset, phase exported as ``clk_axi_phase``.
     - test=reset, four-state simulation
   * - DR-07
     - With the free-segment FIFO empty or the write port stalled, 64 outstanding reads
       brought 84 beats for a 64-beat copy buffer.
     - high
     - A line's granules are reserved in its stream's credit (240 granules) before its
       reads; credit returns when a beat's write is taken.
     - test=backpressure
   * - DR-08
     - A destination map entry written live before a CAS that then failed stayed live, so
       every later cleaning copied the line again.
     - medium
     - A failed or dropped swap rewrites the entry with its live bit clear (a masked
       64-bit write).
     - test=directed
   * - DR-09
     - With registered CAS ports an entry lived 35 cycles, so 16 entries gave 0.457 lines
       a cycle.
     - medium
     - Entries are freed from the response register and reallocated in the same cycle
       (34 cycles); SWAP_ENTRIES is 20.
     - test=workload (FIGURE cycles_per_line)
   * - DR-10
     - From a corner clock root the farthest sinks were 500 um away, 330 to 410 ps of
       insertion against 350 ps.
     - medium
     - ``clk`` at the western strip channel's mouth, root at the die centre, one gate level
       per branch, an insertion budget per level.
     - clock tree run, skew and insertion script
   * - DR-11
     - Clearing the table on reset made a destination holding 3,000 relocated lines read
       FREE, and its reuse overwrote live lines.
     - medium
     - The table keeps its contents through reset and is cleared by INIT; indirect access
       for resynchronization.
     - test=reset
   * - DR-12
     - Four 42 um bitmaps stacked from y 85 ended 5 to 7 um below the core edge, where rows
       get no taps.
     - low
     - Macros flush with a core edge or 14 um clear.
     - floorplan check in CI
   * - DR-13
     - The host rewrites line L after the cleaner moved it to destination D at granule 4.
       The pointer holds only the location, and with variable line sizes granule 4 can be
       slot 1 or slot 4, so the notice's slot was unknown and a wrong slot cleared another
       line's live or bitmap bit, losing that line when D was cleaned.
     - high
     - The CAS request carries the new slot (``cas_req_slot``); the translation block keeps
       it with the pointer and returns it in the notice.
     - test=directed, protocol model
   * - DR-14
     - Reset while a destination's map beat waited in the packer for its swaps lost the
       entries of lines whose swaps had passed; D was later cleaned without them and its
       reuse overwrote their data.
     - high
     - A line's map entry is written live to DRAM before its CAS is sent; a fail or a dead
       swap clears it; after reset software recounts open destinations from their maps.
     - test=reset, protocol model
   * - DR-15
     - With map entries written early, a later write of the whole map beat restored a live
       bit that the expander had cleared after a rewrite.
     - high
     - The DRAM write port has byte enables, and a map beat write covers only entries not
       written before.
     - test=directed
   * - DR-16
     - A write taken by the internal arbiter but still in the port register could be read
       by the host after the line's CAS passed, returning stale data.
     - high
     - A line's CAS waits for ``wr_done``, which pulses when the controller takes the write
       at the pins.
     - test=backpressure
   * - DR-17
     - Line A was rewritten into segment S while the notice for its older copy was still on
       its way. S closed and was nominated, and the late notice killed A's swap because the
       swap compare matched by line. S was released with A's newest copy still live, and
       A was lost (protocol model, message side).
     - high
     - A notice kills a pending swap only when its location equals the swap's expected
       location, which names exactly one copy.
     - test=protocol, protocol model

Layout review
-------------

The final layout of the frozen RTL was reviewed in the same way. Each row gives the
finding, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - finding
     - severity
     - fix
     - covered by
   * - R-01
     - The clock path had no transition limit. The tree was built to 75 ps at the
       registers only, and the nets into clock gates and leaf buffers, a few loads spread
       over up to 260 um, reached 114 ps at SS (``clockgate$_75/CLK``).
     - medium
     - The Clocking section of the specification derives 80 ps on every tree pin at every
       corner, and the SDC sets it in both modes. The tree builder reads it and builds
       every tree net to it. The clock check holds every tree pin to it at each corner,
       and register and SRAM clock pins to 60 ps at typical.
     - ``make signoff`` (clock check); run record Clock-path transition
   * - R-02
     - No record of the worst paths of the final layout.
     - medium
     - ``make worst-paths`` times the ten worst setup paths at SS and hold paths at FF in
       both modes and classes each.
     - ``make worst-paths``; run record Worst paths of the final layout
   * - R-03
     - A four-state simulation from X saw the AXI4-Lite outputs, ``irq`` and
       ``clk_axi_phase`` unknown through the whole power-up reset and up to the fourth
       ``clk`` edge after it, because the divider ran in reset with no reset of its own.
     - low
     - The divider stops high in reset once the port register has closed and the
       ``clk_axi`` domain has taken its reset at one edge (``sc_clocks.sv``, divider).
       The stop waits for the port register, so from any power-up state the port is
       closed first.
     - test ``power_up``, from X and from drawn values
   * - R-04
     - Four mutants survived: the ranker's and the write port's clock gates held on, a late
       read beat request and an early flush.
     - medium
     - The stall run cleans a mixed victim with FLUSH_WAIT at its maximum and requires every
       data beat to be written once and whole, which catches the early flush. The other
       three change nothing at the ports that the specification defines, and the bench may
       not reach inside the design, so they stay listed.
     - ``test=stall``; Tunja-SC verification, section Mutants
   * - R-05
     - The equivalence proof treats a read past the end of an array as any value.
     - low
     - The only such reads are of the packers' 40-entry line queues through 6-bit
       pointers, which wrap at 39. Assertions in the packer hold every pointer below 40.
     - every bench run, ``make check-bounds-faults``
   * - R-06
     - A make target and the README named a tool, and the clock check's timer sessions ran
       in OpenROAD, not in the place-and-route tool.
     - low
     - The target is ``make equivalence``. The clock check and the worst-path record run
       their sessions in the place-and-route tool's timer, named only in the make include.
     - ``make signoff``; Tools, section Steps

Release 1.1 review
------------------

The plan of release 1.1, the dropped-notice capture and the ADD command made as a
functional ECO, was reviewed in the same way, against the requirements and the released
specification and RTL that it changes. E-06 was found later, when the RTL of the holding
stage was written, and is kept here with the review's rows. The fixes are in the specification, section Dropped-notice capture, and in the
interface note.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - E-01
     - Notice A is captured (VALID 1). A notice is taken in cycle 7 and notice B follows in
       cycle 8 and is dropped. Its event is held to the ``clk_axi`` edge that ends cycle 11,
       where a W1C of NOTICE_ERROR also acts. The flag is set again by B, but B's location
       had left ``n1_loc`` at the end of cycle 9 while VALID was still 1, so VALID stayed
       set with A's data and firmware mended A twice.
     - high
     - A holding stage keeps each drop's location, slot and cause until the edge at which
       its event reaches IRQ_STATUS. The capture loads from it at that edge when the flag
       is clear or is being cleared, and VALID is the flag itself.
     - test=notice_capture (W1C at each edge from three before to one after a drop, in
       both divider phases)
   * - E-02
     - The one-cycle compare runs on ``n1_loc`` and ``n1_seg``, not on the port registers,
       and an INIT drop is decided in its overflow cycle while ``n1_loc`` holds it. A tap
       on the port registers recorded the pins of an idle cycle as its location. A
       too-close drop and an INIT drop in one cycle had no stated outcome.
     - medium
     - The capture taps the ``n1`` registers through one buffer per bit beside them. A
       too-close drop is taken there one cycle after its port register, an INIT drop in
       its overflow cycle. Of both in one cycle the INIT one, the older, is captured
       (CAUSE 1).
     - test=notice_capture (both causes alone and together)
   * - E-03
     - Release 1.0 has 16 chains of 1,684 or 1,685 flops, and the floorplan check allows
       one flop of difference. The new flops (at least 48) in the nearest chain made it
       1,732 flops or more, which failed the check in CI and in ``make signoff``.
     - medium
     - The new flops are spread over all 16 chains, with no port added. Chain lengths, the
       scan description and the scan checks follow.
     - the floorplan check's chain balance and the scan shift and capture checks on the
       ECO layout
   * - E-04
     - Firmware mended an entry by queuing READ S, reading TABLE_DATA, writing CMD_ARG and
       queuing WRITE S, about 30 cycles at best. A notice for S applied in that window was
       overwritten by the WRITE with no count or flag.
     - medium
     - ADD (OP 7) adds ARG to the counts modulo their widths and keeps the epoch and
       state, in the bank's read-modify-write pipeline like every other update.
     - test=add (ADD meeting a notice to the same segment, wraps)
   * - E-05
     - The read stage indexes its registers by ``word[4:0]``, so 0x0C0 and 0x0C4 decoded as
       TABLE_DATA_LO and TABLE_DATA_HI if only the readable set was widened. After a READ,
       INFO.VALID read 1 with no drop.
     - low
     - A class bit for the new words is decoded when the address is taken and selects
       them ahead of the index, as the counters and histogram have theirs.
     - test=notice_capture (0x0C4 after a READ, 0x0C8 SLVERR)
   * - E-06
     - With VALID set, an INIT drop of notice A is decided in cycle N (A in ``n1`` in N),
       and the too-close drop of B, the next notice, in the same cycle (B in ``n1`` in
       N+1). With a ``clk_axi`` edge at the end of N+2, A's event reaches the flag at N+2
       and B's at N+4, so a W1C at N+2 must capture A and one at N+4 must capture B. Both
       records must be held across N+1 and N+2, and a single holding entry leaves one of
       the two cases with the wrong record or none.
     - medium
     - The holding stage has two entries of 47 bits. A record whose event reaches the flag
       at the same edge as an older record's is never captured and is not stored, so two
       entries always suffice.
     - test=notice_capture (two drops in flight, W1C at either edge)
   * - E-07
     - During INIT, bank 2 holds two rows ahead of INIT and a notice comes to a row that
       INIT has already written. The specification said such a notice is applied at once
       and only a third row ahead is dropped. The released RTL drops it (count lost,
       counted, flagged), so release 1.1 captures it with CAUSE 1 where the text
       promised no drop. Found by the testbench of release 1.1.
     - low
     - The notice path of release 1.0 stays as released. The specification and interface
       note now state the drop for any notice that finds its bank's buffer full with two
       rows ahead, and firmware mends it like any other.
     - test=notice_capture (a notice to a written row while two rows ahead are held)

Release 1.2 review
------------------

The architecture of release 1.2, the grade of the block at 1.1 GHz with release 1.1's
function, was reviewed in the same way by a reviewer who had no part in it. The reviewer
read the requirements, the grade's architecture and locked limits, and the released
specification, bench and RTL, and worked cases at the budgets, at limits and mode changes,
and in operation. The fixes are in the specification and the interface note (sections
Release 1.2), in the integration notes and in the grade's limits.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - G-01
     - The frozen bench models a 40-cycle DRAM read and a 32-cycle pointer round trip. The
       chip holds both in ns, so at 0.909 ns they are 44 and 36 cycles, a swap entry lives
       about 43 cycles, and 20 entries give about 2.15 cycles a line. The frozen bench
       still prints 1.966, and the line-rate goal cannot fail.
     - high
     - The grade's workload runs at 44 and 36 cycles, from a bench file of the grade's own
       beside the frozen ones. SWAP_ENTRIES is 22, within 8 to 24, to hold 2.0 cycles a
       line there.
     - ``test=workload,latency=1100`` (the grade's workload at 44 and 36 cycles); the same
       run at SWAP_ENTRIES 20 must miss 2.0
   * - G-02
     - A translation block that meets 2,048 cycles at 1.0 GHz answers a CAS from before a
       reset at 1.95 us. At 0.909 ns the quiet window ends at 1.86 us, the tag is in use
       again, and the late answer is taken as the new swap's. DRAIN_INTERVAL's reset value
       of 64 cycles covers 58 ns of notice latency instead of 64 ns.
     - medium
     - The interface note and the integration notes restate every bound stated in cycles
       in ns at both clocks. Firmware of the grade sets DRAIN_INTERVAL to 71 (64.5 ns).
     - document row: integration notes, section Release 1.2
   * - G-03
     - The ``clk`` copies of the configuration registers were to load on
       ``clk_axi_phase``, which is high in the ``clk`` cycle after a ``clk_axi`` edge. A
       copy then changed one cycle after its ``clk_axi`` register did in 1.1, and a
       CTRL.ENABLE write reached the ranker a cycle late.
     - medium
     - The copies load on ``axi_edge``, in the ``clk`` cycle that ends on the ``clk_axi``
       edge at which the write acts.
     - the frozen bench runs, and an assertion in ``rtl1100/`` that each ``clk`` copy of a
       configuration register equals its ``clk_axi`` register at every ``clk_axi`` edge
   * - G-04
     - In 1.1 a DATA_BASE or RMAP_BASE write during cleaning reaches every address sum from
       the next cycle. With the base added once per victim, the rest of that victim's map
       reads and line writes keep the old base, and the DRAM traffic differs from 1.1's.
       The frozen bench writes the bases only before INIT and cannot see it.
     - medium
     - A configuration write takes effect at the same ``clk`` edge as in 1.1, a base
       written mid-run included, and no base is held per victim. A sum that moved this
       instant would need the specification to state the new outcome first.
     - the grade's bench writes each base mid-run in ``test=workload,latency=1100`` and
       compares the DRAM addresses with the model
   * - G-05
     - INIT's 2,048 cycles plus two a notice and the INIT drop rule hold the bank
       read-modify-write to one cycle from an SRAM's output back to the same SRAM. Its
       share falls from about 675 ps to about 584 ps, it cannot be registered, and its
       slack had never been recorded.
     - medium
     - A class of its own in the trial table, moved by placement of the bank logic at its
       SRAMs and by cell choice, not by a register.
     - the trial table ``runs/trial_1100.rst`` and the grade's worst-path record
   * - G-06
     - The die goal had only a maximum (81,386 um2), so a smaller die passed it but would
       not fill the chip's slot.
     - low
     - The grade's limits bound the die from both sides, and its abstract is compared with
       release 1.0's.
     - the ``die_area_um2`` goal (min 81,385, max 81,386) in the grade's limits, and the
       rebuilt entry that holds the grade's abstract equal to ``views/tunja_sc.lef``

The reviewer also read the ``cells`` limit as the planned size and proposed 90,000. This
was not taken: the limits set ``cells`` at twice the planned size so that synthesis
settings alone cannot trip the size check, and the die goal bounds the area.

Release 1.2 RTL cases
---------------------

The grade's RTL, after its mends of the reset and clock root, the EPOCH queue and the
AXI4-Lite response timing, was worked through by cases in simulation and read against the
interface note. The cases are the runs of ``make grade-more-cases`` (the verification
notes, section Reset, EPOCH and AXI4-Lite cases).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R-01
     - An INIT and then an EPOCH are queued. The EPOCH left the queue on ``epoch_ready``
       alone, so STATUS.EPOCH advanced and its pass started about 2,040 cycles before the
       INIT ended, although commands run in order.
     - medium
     - The EPOCH head leaves the queue only with ``init_busy`` low (RTL).
     - test ``epoch_behind_init`` (directed cases)
   * - R-02
     - A CLOSE queued after an EPOCH took the old epoch or the new one by the timing of
       the EPOCH's pass, and no document gave the outcome.
     - medium
     - The interface note (Commands) states it, and how software gets the advanced epoch.
     - tests ``epoch_then_close``, ``epoch_then_close_busy``, ``epoch_close_queued``
   * - R-03
     - A four-state simulation from X sees the AXI4-Lite outputs, ``irq`` and
       ``clk_axi_phase`` unknown through the whole power-up reset, while the documents said
       they were low from its third edge.
     - low
     - The interface note and the integration notes state the four-state behaviour, and
       how a chip simulation starts the divider. The RTL is unchanged: a running divider
       cannot leave X without being held.
     - test ``power_up``, a listed miss in four states, passing from drawn values
   * - R-04
     - A DRAM read or CAS request held at the pins was withdrawn at the second edge of a
       reset, against the rule that valid stays high until the transfer.
     - low
     - The interface note states the withdrawal, and the integration notes what the
       controller and the translation block do with it.
     - tests ``reset_pending_dram``, ``reset_pending_cas``
   * - R-05
     - An AXI4-Lite transfer is taken at the first ``clk_axi`` edge that samples ``rst_n``
       low, while the ``clk`` logic can already be in reset, and gets no response.
     - low
     - The specification (Reset) states it as the one transfer taken into logic going
       into reset. The readies for that edge are set a period earlier, so no RTL can
       refuse it.
     - test ``reset_port``
   * - R-06
     - ``epoch_advance`` and ``rank_ready`` are gates of registers, while the
       specification said that signals into a gated unit come from registers.
     - low
     - The specification (Unit boundaries) names the two.
     - read only
   * - R-07
     - A read or CAS response at the pins in the first cycle in which ``rst_n`` is high was
       not counted in CNT_RESP_DISCARDED: both response registers were reset by the reset
       register, which is still high at the edge that samples it.
     - low
     - Both response registers load from the pins in reset too (``sc_dram_port.sv``, read
       response register, and ``sc_swap_tracker.sv``, response register).
     - test ``quiet_first_response``
