-- Collision scheduler, cycle by cycle

const
  -- window size
  WIN_DEPTH: 2;

  -- Rev B: the early-stall bit can change in any cycle. After any history of
  -- changes it can be fixed at its value, and progress must hold from there.
  EARLY_STALL: false;

  -- Variants that drop one rule, to see the checks fail
  BROKEN_JOINT: false;
  BROKEN_RESERVE: false;

  -- Check every bank instead of those in which the read can take an entry
  EVERY_BANK: false;

  -- An unused row reservation passes to the column for one cycle; false keeps
  -- the reservation and shows the column held back while the row is idle
  PASS_RESERVATION: true;

  -- The block is cut to 2 banks of 8 words (4 rows of 4 segments), 8 row
  -- positions and 8 column positions a sweep, two codewords of 2 positions in
  -- each tracker, and 2 iterations. The cut leaves out the rotation and the
  -- transpose of the port data, the bank addresses (a word is named by its
  -- row and segment), more than one data set, the swap, the fill, the readout
  -- and resets. Trackers of 4 reads stand for 16 and 48, so a sweep never
  -- holds more than two codewords. Values stay small, so sat() never clamps.
  BANKS: 2;
  ROWS: 4;
  SEGMENTS: 4;
  ITERATIONS: 2;
  ROW_TRACKER: 2;
  COL_TRACKER: 4;
  LATENCY: 1;
  BUFFER: 2;

  -- Decoders write back only after the data of the whole codeword arrived
  CODEWORDS: true;

  -- decoder updates
  ROW_STEP: 1;
  COL_STEP: 2;

  -- derived sizes
  WORDS: ROWS * SEGMENTS;
  HALVES: SEGMENTS / BANKS;
  BLOCKS: ROWS / BANKS;
  POSITIONS: WORDS / BANKS;
  READS: POSITIONS * ITERATIONS;
  MAX_TRACKER: 4;

type
  side_t: enum { ROW, COL };
  bank_t: 0 .. BANKS - 1;
  word_t: 0 .. WORDS - 1;
  position_t: 0 .. POSITIONS - 1;
  count_t: 0 .. READS;
  value_t: -8 .. 7;
  change_t: -15 .. 15;
  sum_t: -64 .. 64;
  slot_t: 0 .. WIN_DEPTH - 1;
  depth_t: 0 .. WIN_DEPTH;
  tracker_index_t: 0 .. MAX_TRACKER - 1;

  entry_state_t: enum { FREE, TAKEN, CHANGED };

  entry_t: record
    state: entry_state_t;
    word: word_t;
    base: value_t;
    change: change_t;
    first: side_t;
  end;

  side_state_t: record
    reads: count_t;
    wb_accepted: count_t;
    issued: count_t;
    in_flight: array [0 .. LATENCY - 1] of boolean;
    data: array [tracker_index_t] of array [bank_t] of value_t;
  end;

var
  memory: array [word_t] of value_t;
  window: array [bank_t] of array [slot_t] of entry_t;
  occupancy: array [bank_t] of depth_t;
  sides: array [side_t] of side_state_t;
  reserve_refusal: boolean;
  row_declined: boolean;
  early_stall: boolean;
  early_fixed: boolean;

-- Geometry

function other(s: side_t): side_t;
begin
  if s = ROW then
    return COL;
  end;
  return ROW;
end;

function word_of(s: side_t; p: position_t; b: bank_t): word_t;
var
  r: 0 .. ROWS - 1;
  g: 0 .. SEGMENTS - 1;
begin
  if s = ROW then
    r := p / HALVES;
    g := (p % HALVES) * BANKS + (b + BANKS - r % BANKS) % BANKS;
  else
    g := p / BLOCKS;
    r := (p % BLOCKS) * BANKS + (b + BANKS - g % BANKS) % BANKS;
  end;
  return r * SEGMENTS + g;
end;

function position_of(s: side_t; w: word_t): position_t;
var
  r: 0 .. ROWS - 1;
  g: 0 .. SEGMENTS - 1;
begin
  r := w / SEGMENTS;
  g := w % SEGMENTS;
  if s = ROW then
    return r * HALVES + g / BANKS;
  end;
  return g * BLOCKS + r / BANKS;
end;

function bank_of(w: word_t): bank_t;
begin
  return (w / SEGMENTS + w % SEGMENTS) % BANKS;
end;

function codeword(s: side_t): count_t;
begin
  if s = ROW then
    return HALVES;
  end;
  return BLOCKS;
end;

function tracker(s: side_t): count_t;
begin
  if s = ROW then
    return ROW_TRACKER;
  end;
  return COL_TRACKER;
end;

function step(s: side_t): value_t;
begin
  if s = ROW then
    return ROW_STEP;
  end;
  return COL_STEP;
end;

function sat(x: sum_t): value_t;
begin
  if x > 7 then
    return 7;
  elsif x < -8 then
    return -8;
  end;
  return x;
end;

-- Trackers and buffers

function outstanding(s: side_t; w: word_t): boolean;
var
  distance: 0 .. POSITIONS - 1;
begin
  distance := (position_of(s, w) + POSITIONS - sides[s].issued % POSITIONS) % POSITIONS;
  return distance < sides[s].reads - sides[s].issued;
end;

function buffered(s: side_t): 0 .. BUFFER;
begin
  return sides[s].wb_accepted - sides[s].issued;
end;

function returned(s: side_t): count_t;
var
  n: count_t;
begin
  n := sides[s].reads;
  for i: 0 .. LATENCY - 1 do
    if sides[s].in_flight[i] then
      n := n - 1;
    end;
  end;
  return n;
end;

function next_position(s: side_t): position_t;
begin
  return sides[s].reads % POSITIONS;
end;

function issue_position(s: side_t): position_t;
begin
  return sides[s].issued % POSITIONS;
end;

function issued_to(s: side_t; w: word_t): count_t;
var
  n: count_t;
begin
  n := sides[s].issued / POSITIONS;
  if sides[s].issued % POSITIONS > position_of(s, w) then
    n := n + 1;
  end;
  return n;
end;

function expected(w: word_t): value_t;
begin
  return sat(ROW_STEP * issued_to(ROW, w) + COL_STEP * issued_to(COL, w));
end;

-- Windows

function depth_limit(): depth_t;
begin
  if early_stall then
    return WIN_DEPTH - 1;
  end;
  return WIN_DEPTH;
end;

function entries(b: bank_t): depth_t;
var
  n: depth_t;
begin
  n := 0;
  for e: slot_t do
    if window[b][e].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_entry(b: bank_t; w: word_t): boolean;
begin
  for e: slot_t do
    if window[b][e].state != FREE then
      if window[b][e].word = w then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_entry(b: bank_t; e: slot_t);
begin
  window[b][e].state := FREE;
  undefine window[b][e].word;
  undefine window[b][e].base;
  undefine window[b][e].change;
  undefine window[b][e].first;
end;

procedure entry_taken(b: bank_t; w: word_t; base: value_t);
var
  placed: boolean;
begin
  if has_entry(b, w) then
    error "entry taken for a word that already has one";
  end;

  -- take the lowest free slot
  placed := false;
  for e: slot_t do
    if !placed & window[b][e].state = FREE then
      window[b][e].state := TAKEN;
      window[b][e].word := w;
      window[b][e].base := base;
      placed := true;
    end;
  end;
  if !placed then
    error "window overflow";
  end;
end;

-- Returns 1 when the write frees an entry
function write_word(b: bank_t; w: word_t; s: side_t; data: value_t): 0 .. 1;
begin
  for e: slot_t do
    if window[b][e].state != FREE then
      if window[b][e].word = w then
        switch window[b][e].state
          case TAKEN:
            memory[w] := data;
            window[b][e].change := data - window[b][e].base;
            window[b][e].first := s;
            window[b][e].state := CHANGED;
            undefine window[b][e].base;
            return 0;
          case CHANGED:
            if window[b][e].first = s then
              error "second write-back from the side that wrote first";
            end;
            memory[w] := sat(data + window[b][e].change);
            free_entry(b, e);
            return 1;
        end;
      end;
    end;
  end;

  -- plain write
  memory[w] := data;
  return 0;
end;

-- Readys for the next cycle, from the state after this one

function need(s: side_t; b: bank_t): 0 .. 1;
begin
  if outstanding(other(s), word_of(s, next_position(s), b)) then
    return 1;
  end;
  return 0;
end;

function joint(b: bank_t): 0 .. 1;
begin
  if word_of(ROW, next_position(ROW), b) = word_of(COL, next_position(COL), b) then
    return 1;
  end;
  return 0;
end;

-- A bank counts for a read that can take an entry in it
function checked(takes: 0 .. 2): boolean;
begin
  return EVERY_BANK | takes > 0;
end;

function read_possible(s: side_t): boolean;
begin
  if sides[s].reads = READS then
    return false;
  end;
  if sides[s].reads - sides[s].issued = tracker(s) then
    return false;
  end;
  if buffered(s) > 1 then
    return false;
  end;

  -- words of p with an entry
  for b: bank_t do
    if has_entry(b, word_of(s, next_position(s), b)) then
      return false;
    end;
  end;
  return true;
end;

function col_alone(): boolean;
begin
  if !read_possible(COL) then
    return false;
  end;
  for b: bank_t do
    if checked(need(COL, b)) & occupancy[b] + need(COL, b) > depth_limit() then
      return false;
    end;
  end;
  return true;
end;

function row_rq_ready(): boolean;
var
  reserve: 0 .. 2;
  takes: 0 .. 2;
  col_first: boolean;
begin
  if !read_possible(ROW) then
    return false;
  end;
  col_first := PASS_RESERVATION & row_declined & col_alone();
  for b: bank_t do
    reserve := 0;
    takes := need(ROW, b);
    if col_first then
      reserve := need(COL, b) + joint(b);
      takes := takes + joint(b);
    end;
    if checked(takes) & occupancy[b] + need(ROW, b) + reserve > depth_limit() then
      return false;
    end;
  end;
  return true;
end;

function col_rq_ready(): boolean;
var
  reserve: 0 .. 2;
  takes: 0 .. 2;
  row_ready: boolean;
begin
  if !read_possible(COL) then
    return false;
  end;
  if PASS_RESERVATION & row_declined then
    return col_alone();
  end;
  row_ready := row_rq_ready();
  for b: bank_t do
    reserve := 0;
    takes := need(COL, b);
    if row_ready & !BROKEN_RESERVE then
      reserve := need(ROW, b) + joint(b);
      takes := takes + joint(b);
    end;
    if checked(takes) & occupancy[b] + need(COL, b) + reserve > depth_limit() then
      return false;
    end;
  end;
  return true;
end;

function wb_ready(s: side_t): boolean;
begin
  return buffered(s) <= 1 & returned(s) > sides[s].wb_accepted;
end;

-- Decoder: offers the oldest write-back once its codeword's data are back
function wb_offered(s: side_t): boolean;
var
  codeword_end: 0 .. READS + POSITIONS;
begin
  if sides[s].wb_accepted = READS then
    return false;
  end;
  codeword_end := sides[s].wb_accepted;
  if CODEWORDS then
    codeword_end := (sides[s].wb_accepted / codeword(s) + 1) * codeword(s) - 1;
  end;
  return codeword_end < returned(s);
end;

-- Start

startstate
begin
  reserve_refusal := false;
  row_declined := false;
  early_stall := false;
  early_fixed := !EARLY_STALL;
  for w: word_t do
    memory[w] := 0;
  end;
  for b: bank_t do
    occupancy[b] := 0;
    for e: slot_t do
      free_entry(b, e);
    end;
  end;
  for s: side_t do
    sides[s].reads := 0;
    sides[s].wb_accepted := 0;
    sides[s].issued := 0;
    for i: 0 .. LATENCY - 1 do
      sides[s].in_flight[i] := false;
    end;
    undefine sides[s].data;
  end;
end;

-- One clock cycle. The decoders choose their valids freely. A valid that
-- meets a low ready changes nothing, so only transfers are enumerated.

ruleset row_read: boolean; col_read: boolean; row_wb: boolean; col_wb: boolean do
  rule "cycle"
    (!row_read | row_rq_ready()) &
    (!col_read | col_rq_ready()) &
    (!row_wb | (wb_ready(ROW) & wb_offered(ROW))) &
    (!col_wb | (wb_ready(COL) & wb_offered(COL)))
  ==>
  var
    read: array [side_t] of boolean;
    write_back: array [side_t] of boolean;
    issue: array [side_t] of boolean;
    outstanding_before: array [side_t] of array [word_t] of boolean;
    taken: array [bank_t] of 0 .. 2;
    freed: array [bank_t] of 0 .. 2;
    slot: tracker_index_t;
    p: position_t;
    w: word_t;
    take: boolean;
  begin
    -- column refused by the reservation alone, twice while the row is idle
    if col_alone() & !col_rq_ready() then
      if reserve_refusal then
        error "reservation held while the row made no request";
      end;
      reserve_refusal := !row_read;
    else
      reserve_refusal := false;
    end;
    row_declined := row_rq_ready() & !row_read;

    read[ROW] := row_read;
    read[COL] := col_read;
    write_back[ROW] := row_wb;
    write_back[COL] := col_wb;
    for b: bank_t do
      taken[b] := 0;
      freed[b] := 0;
    end;

    -- issue from buffers held at the cycle start
    for s: side_t do
      issue[s] := buffered(s) > 0 & !read[s];
      for x: word_t do
        outstanding_before[s][x] := outstanding(s, x);
      end;
    end;

    -- writes, row first
    for s: side_t do
      if issue[s] then
        p := issue_position(s);
        slot := sides[s].issued % tracker(s);
        for b: bank_t do
          freed[b] := freed[b] + write_word(b, word_of(s, p, b), s, sat(sides[s].data[slot][b] + step(s)));
        end;
      end;
    end;

    -- reads after the writes
    for s: side_t do
      if read[s] then
        p := next_position(s);
        slot := sides[s].reads % tracker(s);
        for b: bank_t do
          w := word_of(s, p, b);
          sides[s].data[slot][b] := memory[w];
          take := outstanding_before[other(s)][w];
          if issue[other(s)] then
            if word_of(other(s), issue_position(other(s)), b) = w then
              take := false;
            end;
          end;
          if s = COL & read[ROW] & !BROKEN_JOINT then
            if word_of(ROW, next_position(ROW), b) = w then
              take := true;
            end;
          end;
          if take then
            entry_taken(b, w, memory[w]);
            taken[b] := taken[b] + 1;
          end;
        end;
      end;
    end;

    -- counters, tracker and read pipe
    for s: side_t do
      if issue[s] then
        undefine sides[s].data[sides[s].issued % tracker(s)];
        sides[s].issued := sides[s].issued + 1;
      end;
      if read[s] then
        sides[s].reads := sides[s].reads + 1;
      end;
      if write_back[s] then
        sides[s].wb_accepted := sides[s].wb_accepted + 1;
      end;
      for i: 0 .. LATENCY - 1 do
        if i = LATENCY - 1 then
          sides[s].in_flight[0] := read[s];
        else
          sides[s].in_flight[LATENCY - 1 - i] := sides[s].in_flight[LATENCY - 2 - i];
        end;
      end;
    end;

    -- occupancy from own grants; a new entry must fit the depth in force
    for b: bank_t do
      occupancy[b] := occupancy[b] + taken[b] - freed[b];
      if taken[b] > 0 & occupancy[b] > depth_limit() then
        error "entry taken beyond the depth";
      end;
    end;
  end;
end;

-- Rev B: the fill loads the early-stall bit between any two cycles

rule "early stall changes"
  !early_fixed
==>
begin
  early_stall := !early_stall;
end;

rule "early stall fixed"
  !early_fixed
==>
begin
  early_fixed := true;
end;

-- Ownership

invariant "an entry belongs to one word in its own bank"
  forall b: bank_t do
    forall e: slot_t do
      window[b][e].state != FREE ->
        (bank_of(window[b][e].word) = b &
         forall f: slot_t do
           (f != e & window[b][f].state != FREE) -> window[b][f].word != window[b][e].word
         end)
    end
  end;

invariant "a taken entry is held by both sides, a changed one by the second"
  forall b: bank_t do
    forall e: slot_t do
      (window[b][e].state = TAKEN ->
         (outstanding(ROW, window[b][e].word) & outstanding(COL, window[b][e].word))) &
      (window[b][e].state = CHANGED ->
         (!outstanding(window[b][e].first, window[b][e].word) &
          outstanding(other(window[b][e].first), window[b][e].word)))
    end
  end;

invariant "a word held by both sides has an entry"
  forall w: word_t do
    (outstanding(ROW, w) & outstanding(COL, w)) -> has_entry(bank_of(w), w)
  end;

invariant "occupancy counts the entries and stays within WIN_DEPTH"
  forall b: bank_t do
    occupancy[b] = entries(b) & occupancy[b] <= WIN_DEPTH
  end;

-- Order

invariant "write-backs follow their reads"
  forall s: side_t do
    sides[s].issued <= sides[s].wb_accepted &
    sides[s].wb_accepted <= returned(s) &
    sides[s].reads - sides[s].issued <= tracker(s) &
    buffered(s) <= BUFFER
  end;

-- Data

invariant "every issued update is in the word"
  forall w: word_t do
    memory[w] = expected(w)
  end;

invariant "final value of every word"
  (sides[ROW].issued = READS & sides[COL].issued = READS) ->
    forall w: word_t do
      memory[w] = ITERATIONS * (ROW_STEP + COL_STEP)
    end;

-- Progress

liveness "all reads and write-backs done"
  sides[ROW].issued = READS & sides[COL].issued = READS;
