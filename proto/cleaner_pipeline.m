const
  VICTIM_SLOTS: 2;
  WORDS: 2;                  -- bitmap words per victim
  BITS: 2;                   -- slots per bitmap word
  SLOTS: 4;                  -- WORDS * BITS
  ENTRIES: 2;                -- swap entries
  LINES: 2;

  -- The bitmap side and the swap tracker share only the notice at the pins, so
  -- each run drives one of them and leaves the other idle. run.sh runs both.
  SWAP_SIDE: false;

  -- BAD VARIANTS
  -- Each is false for the design. tests/cases/proto/ sets one at a time to true
  -- and expects the named check to fail.
  NO_FORWARD: false;               -- extractor keeps its word when a notice clears a bit in it
  FORWARD_ANY_VICTIM: false;       -- forwarding matches the word index but not the victim
  ACCEPT_CLOSE_NOTICES: false;     -- a notice one cycle after another is accepted
  EXTRACTOR_IN_WRITE_CYCLE: false; -- extractor loses the port in the notice's read cycle only
  MARK_OVER_ALLOCATION: false;     -- a dead mark lands on an entry reallocated in its cycle

type
  victim_t: scalarset(VICTIM_SLOTS);
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  word_t: 0..WORDS-1;
  bit_t: 0..BITS-1;
  position_t: 0..SLOTS;
  slot_state_t: enum { FREE, LIVE, DONE, SWEEP };
  word_data_t: array [bit_t] of boolean;

  -- A notice names a victim slot instead of a segment. A segment becomes or
  -- stops being a victim several cycles apart, so the slot that holds the
  -- notice's segment cannot change while the notice is in the compare stage.
  notice_t: record
    valid: boolean;
    targeted: boolean;       -- its segment is held by a victim slot
    victim: victim_t;
    word: word_t;
    bit: bit_t;
    line: line_t;
  end;

  update_t: record
    valid: boolean;
    victim: victim_t;
    word: word_t;
    bit: bit_t;
    data: word_data_t;       -- read data, write stage only
  end;

  victim_slot_t: record
    state: slot_state_t;
    bitmap: array [word_t] of word_data_t;
    sweep_word: word_t;
  end;

  extractor_t: record
    active: boolean;
    victim: victim_t;
    position: position_t;   -- next slot to decide
    held_valid: boolean;
    held_word: word_t;
    held: word_data_t;
    reading: boolean;        -- read issued last cycle, its data arrives now
    read_word: word_t;
  end;

  offer_t: record
    valid: boolean;
    line: line_t;
  end;

  swap_t: record
    valid: boolean;
    line: line_t;
    issued: boolean;
    dead: boolean;
    earned: boolean;         -- a notice for this line was compared while it held it
  end;

  response_t: record
    valid: boolean;
    tag: entry_t;
  end;

var
  compare: notice_t;         -- cycle 1
  read_stage: update_t;      -- cycle 2
  write_stage: update_t;     -- cycle 3
  victims: array [victim_t] of victim_slot_t;
  extractor: extractor_t;
  swaps: array [entry_t] of swap_t;
  response: response_t;      -- response register

-- HELPERS

function word_of(p: position_t): word_t;
begin
  return p / BITS;
end;

function bit_of(p: position_t): bit_t;
begin
  return p % BITS;
end;

function compare_on(v: victim_t): boolean;
begin
  return victims[v].state = LIVE | victims[v].state = DONE;
end;

function all_ones(v: victim_t): boolean;
begin
  return forall w: word_t do forall b: bit_t do victims[v].bitmap[w][b] endforall endforall;
end;

function answerable(e: entry_t): boolean;
begin
  return swaps[e].valid & swaps[e].issued & !(response.valid & response.tag = e);
end;

procedure free_swap(e: entry_t);
begin
  undefine swaps[e];
  swaps[e].valid := false;
end;

procedure free_extractor();
begin
  undefine extractor;
  extractor.active := false;
end;

-- ONE CLOCK CYCLE

-- Every unit reads the state at the start of the cycle and the results are
-- committed at its end. On each bitmap port the notice path comes first, then
-- the extractor, then the sweep.
procedure tick(arriving: notice_t; offer: offer_t; answer: response_t);
var
  port_reads: array [victim_t] of boolean;
  port_writes: array [victim_t] of boolean;
  next_compare: notice_t;
  next_read: update_t;
  next_write: update_t;
  next_extractor: extractor_t;
  written_word: word_data_t;
  freed: array [entry_t] of boolean;
  marked: array [entry_t] of boolean;
  before: array [entry_t] of swap_t;
  allocated: boolean;
  issued: boolean;
  w: word_t;
  b: bit_t;
begin
  -- BITMAP PORT USE BY NOTICES
  for v: victim_t do
    port_reads[v] := false;
    port_writes[v] := false;
  endfor;
  if read_stage.valid then
    port_reads[read_stage.victim] := true;
  endif;
  if write_stage.valid then
    assert !port_reads[write_stage.victim] "bitmap port read and written in one cycle";
    port_writes[write_stage.victim] := true;
  endif;

  -- CYCLE 3: WRITE THE WORD WITH THE BIT CLEARED
  undefine written_word;
  if write_stage.valid then
    assert write_stage.data = victims[write_stage.victim].bitmap[write_stage.word]
      "bitmap word changed between its read and its write";
    written_word := write_stage.data;
    written_word[write_stage.bit] := false;
  endif;

  -- CYCLE 2: READ THE WORD
  undefine next_write;
  next_write.valid := false;
  if read_stage.valid then
    next_write.valid := true;
    next_write.victim := read_stage.victim;
    next_write.word := read_stage.word;
    next_write.bit := read_stage.bit;
    next_write.data := victims[read_stage.victim].bitmap[read_stage.word];
  endif;

  -- CYCLE 1: COMPARE WITH VICTIM IDS AND PENDING SWAPS
  undefine next_read;
  next_read.valid := false;
  for e: entry_t do
    marked[e] := false;
  endfor;
  if compare.valid then
    if compare.targeted then
      if compare_on(compare.victim) then
        next_read.valid := true;
        next_read.victim := compare.victim;
        next_read.word := compare.word;
        next_read.bit := compare.bit;
      endif;
    endif;
    for e: entry_t do
      if swaps[e].valid then
        marked[e] := swaps[e].line = compare.line;
      endif;
    endfor;
  endif;

  -- CYCLE 0: PORT REGISTER
  -- A notice in the cycle after an accepted one is dropped. The error flag
  -- and counter that it sets are left out.
  undefine next_compare;
  next_compare.valid := false;
  if arriving.valid & (!compare.valid | ACCEPT_CLOSE_NOTICES) then
    next_compare := arriving;
  endif;

  -- EXTRACTOR
  next_extractor := extractor;
  if extractor.active then
    alias v: extractor.victim do
      w := word_of(extractor.position);
      b := bit_of(extractor.position);
      if extractor.reading then
        next_extractor.reading := false;
        undefine next_extractor.read_word;
        next_extractor.held_valid := true;
        next_extractor.held_word := extractor.read_word;
        next_extractor.held := victims[v].bitmap[extractor.read_word];
      elsif extractor.held_valid & extractor.held_word = w then
        if extractor.held[b] then
          assert victims[v].bitmap[w][b] "extractor hands on a line whose bit is clear";
        else
          assert !victims[v].bitmap[w][b] "extractor drops a line whose bit is set";
        endif;
        next_extractor.position := extractor.position + 1;
      elsif !port_reads[v] & (EXTRACTOR_IN_WRITE_CYCLE | !port_writes[v]) then
        assert !port_writes[v] "bitmap port read and written in one cycle";
        port_reads[v] := true;
        next_extractor.reading := true;
        next_extractor.read_word := w;
      endif;

      -- Forward the cycle-3 clear into the held word
      if write_stage.valid & !NO_FORWARD
         & (write_stage.victim = v | FORWARD_ANY_VICTIM)
         & next_extractor.held_valid & next_extractor.held_word = write_stage.word then
        next_extractor.held[write_stage.bit] := false;
      endif;
    endalias;
  endif;

  -- SWAP TRACKER
  -- An entry can be allocated again in the cycle in which its response
  -- register or its drop frees it.
  before := swaps;
  for e: entry_t do
    freed[e] := (response.valid & response.tag = e)
              | (swaps[e].valid & swaps[e].dead & !swaps[e].issued);
    if marked[e] & !freed[e] then
      swaps[e].earned := true;
    endif;
  endfor;

  issued := false;
  for e: entry_t do
    if !issued & swaps[e].valid & !swaps[e].issued & !swaps[e].dead & !freed[e] then
      swaps[e].issued := true;
      issued := true;
    endif;
  endfor;

  for e: entry_t do
    if freed[e] then
      free_swap(e);
    endif;
  endfor;

  allocated := false;
  for e: entry_t do
    if offer.valid & !allocated & !swaps[e].valid then
      allocated := true;
      swaps[e].valid := true;
      swaps[e].line := offer.line;
      swaps[e].issued := false;
      swaps[e].dead := false;
      swaps[e].earned := false;
      if MARK_OVER_ALLOCATION & marked[e] then
        swaps[e].dead := true;
      endif;
    endif;
  endfor;

  for e: entry_t do
    if marked[e] & !freed[e] then
      swaps[e].dead := true;
    endif;
  endfor;

  -- Every entry that held the compared line through the cycle is now dead.
  if compare.valid then
    for e: entry_t do
      if before[e].valid & !freed[e] then
        if before[e].line = compare.line then
          assert swaps[e].dead "notice missed a pending swap";
        endif;
      endif;
    endfor;
  endif;

  -- SWEEP OF RELEASED BITMAPS
  for v: victim_t do
    if victims[v].state = SWEEP & !port_reads[v] & !port_writes[v] then
      for k: bit_t do
        victims[v].bitmap[victims[v].sweep_word][k] := true;
      endfor;
      if victims[v].sweep_word = WORDS - 1 then
        victims[v].state := FREE;
        undefine victims[v].sweep_word;
      else
        victims[v].sweep_word := victims[v].sweep_word + 1;
      endif;
    endif;
  endfor;

  -- COMMIT
  if write_stage.valid then
    victims[write_stage.victim].bitmap[write_stage.word] := written_word;
  endif;
  compare := next_compare;
  read_stage := next_read;
  write_stage := next_write;
  response := answer;

  if extractor.active & next_extractor.position = SLOTS then
    victims[extractor.victim].state := DONE;
    free_extractor();
  else
    extractor := next_extractor;
  endif;
end;

-- START

startstate "idle"
begin
  undefine compare;
  compare.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  for v: victim_t do
    victims[v].state := FREE;
    for w: word_t do
      for b: bit_t do
        victims[v].bitmap[w][b] := true;
      endfor;
    endfor;
    undefine victims[v].sweep_word;
  endfor;
  free_extractor();
  for e: entry_t do
    free_swap(e);
  endfor;
  undefine response;
  response.valid := false;
end;

-- CLOCK: BITMAP SIDE

rule "clock, no notice"
  !SWAP_SIDE
==>
var arriving: notice_t;
var offer: offer_t;
var answer: response_t;
begin
  undefine arriving;
  arriving.valid := false;
  undefine offer;
  offer.valid := false;
  undefine answer;
  answer.valid := false;
  tick(arriving, offer, answer);
end;

rule "clock, notice for a segment that is no victim"
  !SWAP_SIDE
==>
var arriving: notice_t;
var offer: offer_t;
var answer: response_t;
begin
  undefine arriving;
  arriving.valid := true;
  arriving.targeted := false;
  undefine offer;
  offer.valid := false;
  undefine answer;
  answer.valid := false;
  tick(arriving, offer, answer);
end;

ruleset v: victim_t; w: word_t; b: bit_t do
  rule "clock, notice for a victim"
    !SWAP_SIDE
  ==>
  var arriving: notice_t;
  var offer: offer_t;
  var answer: response_t;
  begin
    undefine arriving;
    arriving.valid := true;
    arriving.targeted := true;
    arriving.victim := v;
    arriving.word := w;
    arriving.bit := b;
    undefine offer;
    offer.valid := false;
    undefine answer;
    answer.valid := false;
    tick(arriving, offer, answer);
  end;
endruleset;

-- CLOCK: SWAP SIDE

-- Each choice counts from 1, and 0 means no notice, no line offered by the
-- packer or no CAS response at the pins.
ruleset notice_choice: 0..LINES; offer_choice: 0..LINES; answer_choice: 0..ENTRIES do
  rule "clock, swap tracker"
    SWAP_SIDE & (answer_choice = 0 | answerable(answer_choice - 1))
  ==>
  var arriving: notice_t;
  var offer: offer_t;
  var answer: response_t;
  begin
    undefine arriving;
    arriving.valid := notice_choice > 0;
    if notice_choice > 0 then
      arriving.targeted := false;
      arriving.line := notice_choice - 1;
    endif;
    undefine offer;
    offer.valid := offer_choice > 0;
    if offer_choice > 0 then
      offer.line := offer_choice - 1;
    endif;
    undefine answer;
    answer.valid := answer_choice > 0;
    if answer_choice > 0 then
      answer.tag := answer_choice - 1;
    endif;
    tick(arriving, offer, answer);
  end;
endruleset;

-- VICTIM SLOTS

-- Nomination, the extractor's choice of a victim and release take effect at a
-- clock edge between two cycles.
ruleset v: victim_t do
  rule "ranker nominates a victim"
    !SWAP_SIDE & victims[v].state = FREE
  ==>
  begin
    assert all_ones(v) "bitmap not all ones at nomination";
    victims[v].state := LIVE;
  end;

  rule "extractor takes a victim"
    victims[v].state = LIVE & !extractor.active
  ==>
  begin
    extractor.active := true;
    extractor.victim := v;
    extractor.position := 0;
    extractor.held_valid := false;
    extractor.reading := false;
  end;

  rule "victim released"
    victims[v].state = DONE
  ==>
  begin
    victims[v].state := SWEEP;
    victims[v].sweep_word := 0;
  end;
endruleset;

-- CHECKS

invariant "held bitmap word matches the bitmap"
  extractor.active & extractor.held_valid
  -> extractor.held = victims[extractor.victim].bitmap[extractor.held_word];

invariant "a swap is dead only through a notice for its line"
  forall e: entry_t do
    swaps[e].valid & swaps[e].dead -> swaps[e].earned
  endforall;

liveness "cleaner can return to idle"
  !extractor.active & !compare.valid & !read_stage.valid & !write_stage.valid
  & (forall e: entry_t do !swaps[e].valid endforall)
  & (forall v: victim_t do victims[v].state = FREE endforall);
