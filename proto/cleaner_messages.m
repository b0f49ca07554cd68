const
  LINES: 2;
  SEGMENTS: 3;
  SLOTS: 2;                  -- lines per segment
  NOTICE_DEPTH: 2;           -- rewrite notices in flight
  RESETS: 1;

  -- BAD VARIANTS
  -- Each is false for the design. tests/cases/proto/ sets one at a time to true
  -- and expects the named check to fail.
  HOLD_DEST_MAP: false;      -- destination entry held in the packer until its CAS passes
  NO_DRAIN: false;           -- victim released without the notice drain interval
  NO_CORRECTION: false;      -- failed or dropped swap leaves its destination entry live
  EARLY_NOMINATION: false;   -- victim nominated before notices older than its close arrive

type
  line_t: scalarset(LINES);
  segment_t: scalarset(SEGMENTS);
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  depth_t: 0..NOTICE_DEPTH;
  reset_count_t: 0..RESETS;
  state_t: enum { FREE, OPEN, CLOSED, VICTIM };

  -- Lines are one granule, so a line's offset equals its slot here. The model
  -- still carries the two apart and never derives one from the other.
  location_t: record
    segment: segment_t;
    offset: slot_t;
  end;

  -- A dead entry keeps only its live and end bits, since nothing reads the rest.
  entry_t: record
    line: line_t;
    offset: slot_t;
    live: boolean;
    relocated: boolean;
    last: boolean;           -- end bit
  end;

  notice_t: record
    line: line_t;
    location: location_t;
    slot: slot_t;
    cleared: boolean;        -- old entry's live bit already cleared in DRAM
  end;

  extract_t: record
    valid: boolean;
    line: line_t;
    location: location_t;
    slot: slot_t;
  end;

  packer_t: record
    valid: boolean;
    line: line_t;
    old: location_t;
    copy: line_t;            -- undefined once the copy is stale
    written: boolean;
    new: location_t;
    new_slot: slot_t;
  end;

  swap_t: record
    valid: boolean;
    line: line_t;
    expected: location_t;
    new: location_t;
    new_slot: slot_t;
    issued: boolean;
    dead: boolean;
  end;

  cas_request_t: record
    valid: boolean;
    line: line_t;
    expected: location_t;
    new: location_t;
    new_slot: slot_t;
  end;

  cas_response_t: record
    valid: boolean;
    pass: boolean;
  end;

  held_t: record
    valid: boolean;
    location: location_t;
    slot: slot_t;
    entry: entry_t;
    passed: boolean;
  end;

var
  -- DRAM
  -- A data cell names the line whose newest data it holds. It is undefined once
  -- that line is rewritten elsewhere or the segment is freed.
  data: array [segment_t] of array [slot_t] of line_t;
  reverse_map: array [segment_t] of array [slot_t] of entry_t;
  orphan: array [segment_t] of array [slot_t] of boolean;   -- left stale by a reset

  -- UTILIZATION TABLE AND SOFTWARE
  state: array [segment_t] of state_t;
  in_free_fifo: array [segment_t] of boolean;
  close_wait: array [segment_t] of depth_t;   -- notices older than the close
  host_valid: boolean;
  host_segment: segment_t;
  host_fill: fill_t;

  -- TRANSLATION BLOCK
  pointer: array [line_t] of location_t;
  pointer_slot: array [line_t] of slot_t;
  notices: array [0..NOTICE_DEPTH-1] of notice_t;
  notice_count: depth_t;
  cas_request: cas_request_t;
  cas_response: cas_response_t;

  -- CLEANER
  resets_left: reset_count_t;
  quiet: boolean;
  victim_valid: boolean;
  victim: segment_t;
  bitmap: array [slot_t] of boolean;
  map_position: fill_t;
  draining: boolean;
  drain_count: depth_t;
  extract: extract_t;
  packer: packer_t;
  destination_valid: boolean;
  destination: segment_t;
  destination_fill: fill_t;
  swap: swap_t;
  held: held_t;

-- HELPERS

function same_location(a: location_t; b: location_t): boolean;
begin
  return a.segment = b.segment & a.offset = b.offset;
end;

function free_fifo_stocked(): boolean;
begin
  return exists t: segment_t do in_free_fifo[t] endexists;
end;

-- A segment is in use while a pointer, a notice in flight, a request or a
-- cleaner register names it.
function segment_named(s: segment_t): boolean;
begin
  return (exists l: line_t do pointer[l].segment = s endexists)
       | (exists i: 0..NOTICE_DEPTH-1 do
            i < notice_count & notices[i].location.segment = s endexists)
       | (cas_request.valid & (cas_request.expected.segment = s | cas_request.new.segment = s))
       | (swap.valid & (swap.expected.segment = s | swap.new.segment = s))
       | (packer.valid & packer.old.segment = s)
       | (extract.valid & extract.location.segment = s)
       | (held.valid & held.location.segment = s);
end;

-- Slots that a reader of the map would take as this generation's entries
function out_of_segments(): boolean;
begin
  return packer.valid & !destination_valid
       & forall s: segment_t do state[s] != FREE endforall;
end;

function in_range(s: segment_t; j: slot_t): boolean;
begin
  switch state[s]
  case OPEN:
    return (host_valid & host_segment = s & j < host_fill)
         | (destination_valid & destination = s & j < destination_fill);
  case CLOSED:
    return forall k: slot_t do k <= j -> !reverse_map[s][k].last endforall;
  else
    return false;
  endswitch;
end;

-- A live entry must name its line's current copy, or be on its way to being
-- cleared by a notice or a correction write.
function entry_accounted(s: segment_t; j: slot_t): boolean;
var here: location_t;
begin
  here.segment := s;
  here.offset := reverse_map[s][j].offset;
  return same_location(pointer[reverse_map[s][j].line], here)
       | orphan[s][j]
       | (exists i: 0..NOTICE_DEPTH-1 do
            i < notice_count & !notices[i].cleared
            & notices[i].location.segment = s & notices[i].slot = j endexists)
       | (swap.valid & swap.new.segment = s & swap.new_slot = j)
       | (packer.valid & packer.written & packer.new.segment = s & packer.new_slot = j);
end;

function live_entries(s: segment_t): fill_t;
var count: fill_t;
begin
  count := 0;
  for j: slot_t do
    if in_range(s, j) & reverse_map[s][j].live then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure mark_stale(l: line_t);
begin
  for s: segment_t do
    for o: slot_t do
      if !isundefined(data[s][o]) then
        if data[s][o] = l then
          undefine data[s][o];
        endif;
      endif;
    endfor;
  endfor;
  if packer.valid then
    if !isundefined(packer.copy) then
      if packer.copy = l then
        undefine packer.copy;
      endif;
    endif;
  endif;
end;

procedure write_entry(s: segment_t; j: slot_t; l: line_t; relocated: boolean);
begin
  reverse_map[s][j].line := l;
  reverse_map[s][j].offset := j;
  reverse_map[s][j].live := true;
  reverse_map[s][j].relocated := relocated;
  reverse_map[s][j].last := false;
  orphan[s][j] := false;
end;

procedure clear_entry_live(s: segment_t; j: slot_t);
var last: boolean;
begin
  last := reverse_map[s][j].last;
  undefine reverse_map[s][j];
  reverse_map[s][j].live := false;
  reverse_map[s][j].last := last;
  orphan[s][j] := false;
end;

procedure close_segment(s: segment_t);
begin
  state[s] := CLOSED;
  close_wait[s] := notice_count;
end;

procedure free_extract();
begin
  undefine extract;
  extract.valid := false;
end;

procedure free_packer();
begin
  undefine packer;
  packer.valid := false;
end;

procedure free_swap();
begin
  undefine swap;
  swap.valid := false;
end;

procedure free_held();
begin
  undefine held;
  held.valid := false;
end;

procedure free_victim();
begin
  victim_valid := false;
  undefine victim;
  undefine bitmap;
  undefine map_position;
  draining := false;
  undefine drain_count;
end;

procedure free_destination();
begin
  destination_valid := false;
  undefine destination;
  undefine destination_fill;
end;

procedure correct_entry(s: segment_t; j: slot_t);
begin
  if HOLD_DEST_MAP then
    free_held();
  elsif !NO_CORRECTION then
    clear_entry_live(s, j);
  endif;
end;

-- START

-- One closed segment holds both lines, one is open for appends and one waits in
-- the free-segment FIFO.
startstate "two lines in a closed segment"
var role: 0..SEGMENTS;
var slot: fill_t;
begin
  undefine data;
  undefine reverse_map;
  host_valid := false;
  undefine host_segment;
  undefine host_fill;

  role := 0;
  for s: segment_t do
    for o: slot_t do
      reverse_map[s][o].live := false;
      reverse_map[s][o].last := false;
      orphan[s][o] := false;
    endfor;
    state[s] := FREE;
    in_free_fifo[s] := false;
    close_wait[s] := 0;

    if role = 0 then
      state[s] := CLOSED;
      slot := 0;
      for l: line_t do
        data[s][slot] := l;
        write_entry(s, slot, l, false);
        pointer[l].segment := s;
        pointer[l].offset := slot;
        pointer_slot[l] := slot;
        slot := slot + 1;
      endfor;
    elsif role = 1 then
      state[s] := OPEN;
      host_valid := true;
      host_segment := s;
      host_fill := 0;
    elsif role = 2 then
      in_free_fifo[s] := true;
    endif;
    role := role + 1;
  endfor;

  undefine notices;
  notice_count := 0;
  undefine cas_request;
  cas_request.valid := false;
  undefine cas_response;
  cas_response.valid := false;

  resets_left := RESETS;
  quiet := false;
  free_victim();
  free_extract();
  free_packer();
  free_destination();
  free_swap();
  free_held();
end;

-- HOST AND TRANSLATION BLOCK

-- The append, the pointer update and the notice's entry into the translation
-- side's queue are one step. The old copy's live bit is cleared by a later step,
-- and only then may the notice leave the queue.
ruleset l: line_t do
  rule "host rewrites a line"
    host_valid & host_fill < SLOTS & notice_count < NOTICE_DEPTH
  ==>
  var old: location_t;
  var old_slot: slot_t;
  begin
    old := pointer[l];
    old_slot := pointer_slot[l];
    mark_stale(l);

    data[host_segment][host_fill] := l;
    write_entry(host_segment, host_fill, l, false);
    pointer[l].segment := host_segment;
    pointer[l].offset := host_fill;
    pointer_slot[l] := host_fill;
    host_fill := host_fill + 1;

    notices[notice_count].line := l;
    notices[notice_count].location := old;
    notices[notice_count].slot := old_slot;
    notices[notice_count].cleared := false;
    notice_count := notice_count + 1;
  end;
endruleset;

ruleset i: 0..NOTICE_DEPTH-1 do
  rule "expander clears the old copy's live bit"
    i < notice_count & !notices[i].cleared
  ==>
  begin
    alias n: notices[i] do
      assert (reverse_map[n.location.segment][n.slot].live
              & reverse_map[n.location.segment][n.slot].line = n.line
              & reverse_map[n.location.segment][n.slot].offset = n.location.offset)
           | (HOLD_DEST_MAP & held.valid
              & same_location(held.location, n.location) & held.slot = n.slot)
        "old copy's entry is not live at its rewrite";
      clear_entry_live(n.location.segment, n.slot);
      n.cleared := true;
    endalias;
  end;
endruleset;

-- Software may close the append segment before it is full. The expander then
-- writes an end entry after its last line.
rule "host segment closes"
  host_valid & host_fill > 0
==>
begin
  if host_fill < SLOTS then
    clear_entry_live(host_segment, host_fill);
    reverse_map[host_segment][host_fill].last := true;
  endif;
  close_segment(host_segment);
  host_valid := false;
  undefine host_segment;
  undefine host_fill;
end;

-- Software keeps one segment in the FIFO or in the packer before it opens one
-- for appends. Without that reserve the host takes every free segment while the
-- packer waits, which is a capacity stop, not a protocol deadlock.
ruleset s: segment_t do
  rule "software opens a free segment for appends"
    !host_valid & state[s] = FREE & !in_free_fifo[s]
    & (destination_valid | free_fifo_stocked())
  ==>
  begin
    assert !segment_named(s) "segment reused while still named";
    state[s] := OPEN;
    host_valid := true;
    host_segment := s;
    host_fill := 0;
  end;

  rule "software gives a free segment to the cleaner"
    state[s] = FREE & !in_free_fifo[s] & !free_fifo_stocked()
  ==>
  begin
    assert !segment_named(s) "segment reused while still named";
    in_free_fifo[s] := true;
  end;
endruleset;

rule "translation block answers a CAS"
  cas_request.valid & !cas_response.valid
==>
begin
  cas_response.valid := true;
  cas_response.pass := same_location(pointer[cas_request.line], cas_request.expected);
  if cas_response.pass then
    pointer[cas_request.line] := cas_request.new;
    pointer_slot[cas_request.line] := cas_request.new_slot;
  endif;
  undefine cas_request;
  cas_request.valid := false;
end;

-- CLEANER

rule "notice reaches the cleaner"
  notice_count > 0 & notices[0].cleared
==>
begin
  alias n: notices[0] do
    if victim_valid & n.location.segment = victim then
      bitmap[n.slot] := false;
    endif;
    if swap.valid & swap.line = n.line then
      swap.dead := true;
    endif;
    if HOLD_DEST_MAP & held.valid
       & same_location(held.location, n.location) & held.slot = n.slot then
      free_held();
    endif;
  endalias;

  for i: 0..NOTICE_DEPTH-2 do
    notices[i] := notices[i + 1];
  endfor;
  undefine notices[NOTICE_DEPTH-1];
  notice_count := notice_count - 1;

  if draining & drain_count > 0 then
    drain_count := drain_count - 1;
  endif;
  for s: segment_t do
    if close_wait[s] > 0 then
      close_wait[s] := close_wait[s] - 1;
    endif;
  endfor;
end;

-- The ranker takes a CLOSED segment from the best bucket. Here the bucket is
-- the count of live entries in the segment's map. A segment closed less than a
-- notice latency ago is not yet eligible.
ruleset s: segment_t do
  rule "ranker nominates a victim"
    !quiet & !victim_valid & state[s] = CLOSED
    & (EARLY_NOMINATION | close_wait[s] = 0)
    & forall t: segment_t do
        state[t] = CLOSED -> live_entries(s) <= live_entries(t)
      endforall
  ==>
  begin
    state[s] := VICTIM;
    victim_valid := true;
    victim := s;
    for j: slot_t do
      bitmap[j] := true;
    endfor;
    map_position := 0;
  end;
endruleset;

rule "extractor reads a map entry"
  !quiet & victim_valid & map_position < SLOTS & !extract.valid
==>
begin
  alias e: reverse_map[victim][map_position] do
    if e.last then
      map_position := SLOTS;
    else
      if e.live then
        extract.valid := true;
        extract.line := e.line;
        extract.location.segment := victim;
        extract.location.offset := e.offset;
        extract.slot := map_position;
      endif;
      map_position := map_position + 1;
    endif;
  endalias;
end;

rule "extractor hands a line on"
  !quiet & extract.valid & !packer.valid
==>
begin
  if bitmap[extract.slot] then
    packer.valid := true;
    packer.line := extract.line;
    packer.old := extract.location;
    if !isundefined(data[extract.location.segment][extract.location.offset]) then
      packer.copy := data[extract.location.segment][extract.location.offset];
    endif;
    packer.written := false;
  endif;
  free_extract();
end;

ruleset s: segment_t do
  rule "packer takes a destination"
    !quiet & packer.valid & !destination_valid & in_free_fifo[s]
  ==>
  begin
    assert state[s] = FREE "free-segment FIFO holds a segment in use";
    in_free_fifo[s] := false;
    state[s] := OPEN;
    destination_valid := true;
    destination := s;
    destination_fill := 0;
  end;
endruleset;

-- The data beat and the map entry are accepted by DRAM in this one step, before
-- the line's CAS can be issued.
rule "packer writes a line"
  !quiet & packer.valid & !packer.written
  & destination_valid & destination_fill < SLOTS & !held.valid
==>
begin
  if isundefined(packer.copy) then
    undefine data[destination][destination_fill];
  else
    data[destination][destination_fill] := packer.copy;
  endif;
  packer.new.segment := destination;
  packer.new.offset := destination_fill;
  packer.new_slot := destination_fill;
  packer.written := true;

  if HOLD_DEST_MAP then
    held.valid := true;
    held.location := packer.new;
    held.slot := destination_fill;
    held.entry.line := packer.line;
    held.entry.offset := destination_fill;
    held.entry.live := true;
    held.entry.relocated := true;
    held.entry.last := false;
    held.passed := false;
  else
    write_entry(destination, destination_fill, packer.line, true);
  endif;
  destination_fill := destination_fill + 1;
end;

rule "swap tracker takes the line"
  !quiet & packer.valid & packer.written & !swap.valid
==>
begin
  swap.valid := true;
  swap.line := packer.line;
  swap.expected := packer.old;
  swap.new := packer.new;
  swap.new_slot := packer.new_slot;
  swap.issued := false;
  swap.dead := false;
  free_packer();
end;

rule "swap tracker issues the CAS"
  !quiet & swap.valid & !swap.issued & !swap.dead & !cas_request.valid
==>
begin
  assert HOLD_DEST_MAP
       | (reverse_map[swap.new.segment][swap.new_slot].live
          & reverse_map[swap.new.segment][swap.new_slot].line = swap.line)
    "CAS issued before the map write";
  cas_request.valid := true;
  cas_request.line := swap.line;
  cas_request.expected := swap.expected;
  cas_request.new := swap.new;
  cas_request.new_slot := swap.new_slot;
  swap.issued := true;
end;

rule "swap tracker drops a dead swap"
  !quiet & swap.valid & !swap.issued & swap.dead
==>
begin
  correct_entry(swap.new.segment, swap.new_slot);
  free_swap();
end;

rule "CAS response"
  cas_response.valid
==>
begin
  if !quiet then
    assert swap.valid & swap.issued "CAS response without a pending swap";
    if cas_response.pass then
      if HOLD_DEST_MAP & held.valid then
        held.passed := true;
      endif;
    else
      correct_entry(swap.new.segment, swap.new_slot);
    endif;
    free_swap();
  endif;
  undefine cas_response;
  cas_response.valid := false;
end;

rule "packer writes a held entry"
  HOLD_DEST_MAP & held.valid & held.passed
==>
begin
  reverse_map[held.location.segment][held.slot] := held.entry;
  orphan[held.location.segment][held.slot] := false;
  free_held();
end;

rule "destination closes"
  destination_valid & destination_fill = SLOTS
  & !(swap.valid & swap.new.segment = destination)
  & !(packer.valid & packer.written)
  & !held.valid
==>
begin
  close_segment(destination);
  free_destination();
end;

rule "victim drain starts"
  !NO_DRAIN & victim_valid & !draining & map_position = SLOTS
  & !extract.valid & !packer.valid & !swap.valid
==>
begin
  draining := true;
  drain_count := notice_count;
end;

rule "victim released"
  victim_valid & map_position = SLOTS & !extract.valid & !packer.valid & !swap.valid
  & (NO_DRAIN | (draining & drain_count = 0))
==>
begin
  state[victim] := FREE;
  undefine data[victim];
  free_victim();
end;

-- With two lines in three segments the memory can run full: the packer waits
-- for a destination while every segment is a victim, closed, or a partly filled
-- destination abandoned by a reset. That is a capacity limit of the model, so
-- this state ends a run instead of counting as a deadlock. Every other state
-- must have a rule that changes it.
rule "out of free segments"
  out_of_segments() & !host_valid & !quiet
  & notice_count = 0 & !swap.valid & !cas_request.valid & !cas_response.valid
==>
begin
end;

-- RESET

-- Software resynchronizes in the same step: victims go back to CLOSED, open
-- destinations are recounted from their maps and closed, and the free-segment
-- FIFO is refilled from FREE entries. A CAS already at the translation block
-- still completes there.
rule "cleaner reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  quiet := true;
  free_victim();
  free_extract();
  free_packer();
  free_swap();
  free_held();
  free_destination();

  -- A victim's entries may still go stale through a CAS in flight.
  for s: segment_t do
    in_free_fifo[s] := false;
    for j: slot_t do
      if reverse_map[s][j].live & (state[s] = VICTIM | !entry_accounted(s, j)) then
        orphan[s][j] := true;
      endif;
    endfor;
    if state[s] = VICTIM | (state[s] = OPEN & !(host_valid & host_segment = s)) then
      close_segment(s);
    endif;
  endfor;
end;

-- The 2,048 quiet cycles outlast every CAS round trip.
rule "quiet interval ends"
  quiet & !cas_request.valid & !cas_response.valid
==>
begin
  quiet := false;
end;

-- CHECKS

invariant "pointer names the newest data"
  forall l: line_t do
    !isundefined(data[pointer[l].segment][pointer[l].offset])
    & data[pointer[l].segment][pointer[l].offset] = l
  endforall;

invariant "pointer names a live map entry"
  forall l: line_t do
    (reverse_map[pointer[l].segment][pointer_slot[l]].live
     & reverse_map[pointer[l].segment][pointer_slot[l]].line = l
     & reverse_map[pointer[l].segment][pointer_slot[l]].offset = pointer[l].offset)
    | (HOLD_DEST_MAP & held.valid & same_location(held.location, pointer[l]))
  endforall;

invariant "pointer never names a free segment"
  forall l: line_t do
    state[pointer[l].segment] != FREE
  endforall;

invariant "live entries of open and closed segments are accounted for"
  forall s: segment_t do
    forall j: slot_t do
      (in_range(s, j) & reverse_map[s][j].live) -> entry_accounted(s, j)
    endforall
  endforall;

liveness "cleaner can return to idle"
  (!victim_valid & !packer.valid & !swap.valid & !quiet) | out_of_segments();
