-- SIZE AND RULE SET
const
  PROCESSES: 2;                     -- both in one HARQ macro, like processes 2k and 2k+1
  ETFCI_VALUES: 1;                  -- every write to the entry changes its format
  BANKS: 2;
  LANES: 2;                         -- soft values per HARQ word
  WORDS: 2;                         -- HARQ words per TTI
  LOOKUP_STAGES: 3;                 -- table read to HARQ update, in cycles
  HOLD_TABLE_WRITE: true;           -- a ring write waits while a lookup is in progress
  CLEAR_WINS: false;                -- table-write clear beats a decision in the same cycle
  ALLOCATE_ON_REGISTERED: true;     -- back end allocates only when be_bank_free was 1
  RMW_HOLDS_ON_STALL: true;
  PASS_WAITS_FOR_DRAIN: true;

type
  process_t: 0..PROCESSES-1;
  etfci_t: 0..ETFCI_VALUES-1;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  word_t: 0..WORDS-1;
  bit_t: 0..LANES*WORDS-1;
  slot_t: 0..1;

  bank_state_t: enum { FREE, FILLING, FULL };
  frontend_event_t: enum { QUIET, OPEN, UNPROCESSED, WRITE, LAST_CHIP, LAST_WRITE, DONE };
  outcome_t: enum { DTX, DETECTED };
  phase_t: enum { READ, CHECK, DECIDE };

  fill_t: record
    valid: boolean;
    bank: bank_t;
  end;

  frontend_tti_t: record
    valid: boolean;
    process: process_t;
    written: boolean;               -- front end's view, from be_bank_free
    bank: bank_t;                   -- observer: bank the back end gave it
    wrote: boolean;
  end;

  lookup_t: record
    valid: boolean;
    phase: phase_t;
    process: process_t;
    written: boolean;
    bank: bank_t;
    outcome: outcome_t;
    etfci: etfci_t;
    rsn_matches: boolean;           -- RSN rule outcome, checked in the message model
    read_current: boolean;          -- observer: no write to the entry since the read
    stale_store: boolean;           -- observer: stored data predates the entry read
  end;

  harq_t: record
    stored: boolean;
    etfci: etfci_t;
    current_entry: boolean;         -- observer: no write to its entry since its lookup
  end;

  pass_t: record
    valid: boolean;
    bank: bank_t;
    process: process_t;
    combine: boolean;
  end;

  write_request_t: record
    valid: boolean;
    etfci: etfci_t;
  end;

  -- one channel bit in the read-modify-write pipeline
  stage_t: record
    valid: boolean;
    process: process_t;
    word: word_t;
    lane: lane_t;
    combine: boolean;
    accessed: boolean;              -- its read or write has happened
  end;

var
  -- SYMBOL BANKS
  bank: array [bank_t] of bank_state_t;
  be_bank_free: boolean;
  last_bank: bank_t;
  fill: array [slot_t] of fill_t;

  -- FRONT END
  next_process: process_t;
  current: frontend_tti_t;
  ending: frontend_tti_t;

  -- LOOKUP AND DECISION
  lookup: lookup_t;
  pending_write: write_request_t;
  harq: array [process_t] of harq_t;

  -- PASS AND READ-MODIFY-WRITE
  waiting: array [slot_t] of pass_t;
  pass: pass_t;
  next_bit: bit_t;
  address_stage: stage_t;           -- HARQ read cycle
  capture_stage: stage_t;           -- add into the write register
  write_stage: stage_t;             -- HARQ write cycle

-- FUNCTIONS AND PROCEDURES
function other(b: bank_t): bank_t;
begin
  return (b + 1) % BANKS;
end;

function any_free(): boolean;
begin
  return exists b: bank_t do bank[b] = FREE end;
end;

function pipeline_empty(): boolean;
begin
  return !address_stage.valid & !capture_stage.valid & !write_stage.valid;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_harq(p: process_t);
begin
  undefine harq[p];
  harq[p].stored := false;
end;

procedure clear_frontend(var t: frontend_tti_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_lookup();
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure clear_write();
begin
  undefine pending_write;
  pending_write.valid := false;
end;

procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.valid := false;
end;

function same_word(s: stage_t; p: process_t; w: word_t): boolean;
begin
  return s.valid & s.process = p & s.word = w;
end;

-- STARTSTATE
startstate "power up"
begin
  for b: bank_t do
    bank[b] := FREE;
  end;
  be_bank_free := true;
  last_bank := BANKS - 1;
  for s: slot_t do
    undefine fill[s];
    fill[s].valid := false;
    clear_pass(waiting[s]);
  end;
  next_process := 0;
  clear_frontend(current);
  clear_frontend(ending);
  clear_lookup();
  clear_write();
  for p: process_t do
    clear_harq(p);
  end;
  clear_pass(pass);
  next_bit := 0;
  clear_stage(address_stage);
  clear_stage(capture_stage);
  clear_stage(write_stage);
end;

function start_possible(): boolean;
begin
  return !pass.valid & waiting[0].valid & (!PASS_WAITS_FOR_DRAIN | pipeline_empty());
end;

function event_allowed(event: frontend_event_t): boolean;
begin
  switch event
  case OPEN, UNPROCESSED:
    return !current.valid;
  case WRITE:
    return current.valid & current.written & !current.wrote & !ending.valid;
  case LAST_CHIP:
    return current.valid & !ending.valid & (!current.written | current.wrote);
  case LAST_WRITE:
    return ending.valid & ending.written & !ending.wrote;
  case DONE:
    -- decode and lookup end long before the next TTI's fe_tti_done
    return ending.valid & (!ending.written | ending.wrote) & !lookup.valid;
  else
    return true;
  end;
end;

-- ONE CORE CLOCK CYCLE
-- Every register below is computed from the values of the previous cycle.
procedure cycle(event: frontend_event_t;
                outcome: outcome_t;
                decoded_etfci: etfci_t;
                rsn_matches: boolean;
                ready: boolean;
                start: boolean;
                ring: boolean;
                ring_etfci: etfci_t);
var
  bank_next: array [bank_t] of bank_state_t;
  lookup_next: lookup_t;
  harq_next: array [process_t] of harq_t;
  write_next: write_request_t;
  apply: write_request_t;
  issue: boolean;
  advance: boolean;
  fill_bank: bank_t;
  read_now: boolean;
  write_now: boolean;
  decided: array [process_t] of boolean;
  b: bank_t;
  p: process_t;
  t: frontend_tti_t;
  s: slot_t;
  combine: boolean;
begin
  bank_next := bank;
  lookup_next := lookup;
  harq_next := harq;
  write_next := pending_write;

  -- RING WRITE TO THE E-TFCI TABLE
  undefine apply;
  apply.valid := false;
  if ring then
    write_next.valid := true;
    write_next.etfci := ring_etfci;
  end;
  -- the lookup's read has the port, and a held write waits for the HARQ update
  if write_next.valid
     & !(lookup.valid & lookup.phase = READ)
     & !(HOLD_TABLE_WRITE & lookup.valid) then
    apply := write_next;
    undefine write_next;
    write_next.valid := false;
  end;
  cover "a table write waits for a lookup" write_next.valid & lookup.valid;
  if apply.valid then
    if lookup.valid & lookup.phase != READ & lookup.outcome = DETECTED then
      if lookup.etfci = apply.etfci then
        lookup_next.read_current := false;
      end;
    end;
  end;

  -- PASS: ONE CHANNEL BIT PER CYCLE WHILE SB_READY
  issue := pass.valid & ready;
  if RMW_HOLDS_ON_STALL then
    advance := issue | !pass.valid;
  else
    advance := true;
  end;

  -- SYMBOL BANK PORTS
  if event = WRITE | event = LAST_WRITE then
    if !fill[0].valid then
      error "symbol write with no bank being filled";
    end;
    fill_bank := fill[0].bank;
    if event = WRITE then t := current; else t := ending; end;
    if fill_bank != t.bank | bank[fill_bank] != FILLING then
      error "symbol write lands in a bank that its TTI does not own";
    end;
  end;
  if issue then
    if bank[pass.bank] != FULL then
      error "pass reads a bank that is not FULL";
    end;
    if (event = WRITE | event = LAST_WRITE) & fill_bank = pass.bank then
      error "one symbol bank is read and written in one cycle";
    end;
  end;

  -- HARQ MACRO PORT
  read_now := address_stage.valid & !address_stage.accessed;
  write_now := write_stage.valid & !write_stage.accessed;
  cover "a combining pass reads the HARQ macro" read_now;
  cover "the pass stalls inside a word" pass.valid & !ready & next_bit % LANES != 0;
  cover "a symbol bank is written while the other is read" issue & (event = WRITE | event = LAST_WRITE);
  if read_now then
    if same_word(capture_stage, address_stage.process, address_stage.word)
       | same_word(write_stage, address_stage.process, address_stage.word)
         & !(write_stage.lane = LANES - 1 & write_stage.accessed) then
      error "HARQ word read while its write is still in the pipeline";
    end;
    if write_now then
      error "HARQ macro asked to read and write in one cycle";
    end;
  end;
  if address_stage.valid then
    address_stage.accessed := true;
  end;
  if write_stage.valid then
    write_stage.accessed := true;
  end;

  -- READ-MODIFY-WRITE PIPELINE
  if advance then
    write_stage := capture_stage;
    if write_stage.valid then
      write_stage.accessed := write_stage.lane != LANES - 1;
    end;
    capture_stage := address_stage;
    if capture_stage.valid then
      undefine capture_stage.combine;
      undefine capture_stage.accessed;
    end;
    clear_stage(address_stage);
    if issue then
      address_stage.valid := true;
      address_stage.process := pass.process;
      address_stage.word := next_bit / LANES;
      address_stage.lane := next_bit % LANES;
      address_stage.combine := pass.combine;
      -- only the first lane of a combined word reads
      address_stage.accessed := !(pass.combine & next_bit % LANES = 0);
    end;
  end;

  -- PASS PROGRESS
  if issue then
    if next_bit = LANES * WORDS - 1 then
      bank_next[pass.bank] := FREE;
      clear_pass(pass);
      next_bit := 0;
    else
      next_bit := next_bit + 1;
    end;
  elsif start then
    pass := waiting[0];
    waiting[0] := waiting[1];
    clear_pass(waiting[1]);
    next_bit := 0;
  end;

  -- LOOKUP AND DECISION
  for p: process_t do
    decided[p] := false;
  end;
  if lookup.valid then
    switch lookup.phase
    case READ:
      lookup_next.read_current := true;
      if lookup.outcome = DETECTED then
        lookup_next.stale_store := false;
        if harq[lookup.process].stored then
          lookup_next.stale_store := harq[lookup.process].etfci = lookup.etfci
                                     & !harq[lookup.process].current_entry;
        end;
      end;
      if LOOKUP_STAGES = 3 then
        lookup_next.phase := CHECK;
      else
        lookup_next.phase := DECIDE;
      end;
    case CHECK:
      lookup_next.phase := DECIDE;
    case DECIDE:
      p := lookup.process;
      if lookup.outcome = DTX | !lookup.written then
        if lookup.outcome = DETECTED then
          undefine harq_next[p];
          harq_next[p].stored := false;
        end;
        if lookup.written then
          bank_next[lookup.bank] := FREE;
        end;
      else
        combine := false;
        if harq[p].stored then
          combine := harq[p].etfci = lookup.etfci & lookup.rsn_matches;
        end;
        cover "a decision combines" combine;
        if combine & lookup.stale_store then
          error "combining mixes data of two table entries";
        end;
        decided[p] := true;
        harq_next[p].stored := true;
        harq_next[p].etfci := lookup.etfci;
        harq_next[p].current_entry := lookup_next.read_current;
        if waiting[0].valid then s := 1; else s := 0; end;
        if waiting[s].valid then
          error "delivered TTI finds no free pass slot";
        end;
        waiting[s].valid := true;
        waiting[s].bank := lookup.bank;
        waiting[s].process := p;
        waiting[s].combine := combine;
      end;
      undefine lookup_next;
      lookup_next.valid := false;
    end;
  end;

  -- clearing by the table write, against a decision in the same cycle
  if apply.valid then
    for q: process_t do
      if harq_next[q].stored then
        if harq_next[q].etfci = apply.etfci then
          if decided[q] & !CLEAR_WINS then
            harq_next[q].current_entry := false;
          else
            undefine harq_next[q];
            harq_next[q].stored := false;
          end;
        end;
      end;
    end;
  end;

  -- FRONT END AND BANK HAND-OVER
  switch event
  -- an unprocessed TTI only moves the process number on
  case UNPROCESSED:
    next_process := (next_process + 1) % PROCESSES;
  case OPEN:
    cover "fe_tti_open in the cycle after a bank is freed" !be_bank_free & any_free();
    undefine t;
    t.valid := true;
    t.process := next_process;
    t.wrote := false;
    next_process := (next_process + 1) % PROCESSES;
    t.written := be_bank_free;
    if any_free() & (be_bank_free | !ALLOCATE_ON_REGISTERED) then
      if bank[other(last_bank)] = FREE then
        b := other(last_bank);
      else
        b := last_bank;
      end;
      if !t.written then
        error "front end and back end disagree on whether a TTI is written";
      end;
      t.bank := b;
      bank_next[b] := FILLING;
      last_bank := b;
      if fill[0].valid then
        fill[1].valid := true;
        fill[1].bank := b;
      else
        fill[0].valid := true;
        fill[0].bank := b;
      end;
    elsif t.written then
      error "front end writes a TTI that has no bank";
    end;
    current := t;
  case WRITE:
    current.wrote := true;
  case LAST_CHIP:
    ending := current;
    ending.wrote := false;
    clear_frontend(current);
  case LAST_WRITE:
    cover "the last symbol write follows the next fe_tti_open" current.valid & current.written;
    ending.wrote := true;
  case DONE:
    undefine lookup_next;
    lookup_next.valid := true;
    lookup_next.phase := READ;
    lookup_next.process := ending.process;
    lookup_next.written := ending.written;
    lookup_next.outcome := outcome;
    if outcome = DETECTED then
      lookup_next.etfci := decoded_etfci;
      lookup_next.rsn_matches := rsn_matches;
    end;
    if ending.written then
      if !fill[0].valid | fill[0].bank != ending.bank then
        error "fe_tti_done marks another TTI's bank FULL";
      end;
      lookup_next.bank := ending.bank;
      bank_next[ending.bank] := FULL;
      fill[0] := fill[1];
      undefine fill[1];
      fill[1].valid := false;
    end;
    clear_frontend(ending);
  else
  end;

  -- REGISTER UPDATE
  be_bank_free := any_free();
  bank := bank_next;
  lookup := lookup_next;
  harq := harq_next;
  pending_write := write_next;
end;

-- INPUTS OF ONE CYCLE
ruleset event: frontend_event_t; ready: boolean; start: boolean; ring: 0..ETFCI_VALUES do
  rule "cycle"
    event != DONE & event_allowed(event)
    & (pass.valid | !ready) & (start_possible() | !start)
    & (ring = 0 | !pending_write.valid)
  ==>
  begin
    cycle(event, DTX, 0, false, ready, start, ring != 0, (ring + ETFCI_VALUES - 1) % ETFCI_VALUES);
  end;
end;

ruleset result: 0..2*ETFCI_VALUES; ready: boolean; start: boolean; ring: 0..ETFCI_VALUES do
  rule "cycle with fe_tti_done"
    event_allowed(DONE)
    & (pass.valid | !ready) & (start_possible() | !start)
    & (ring = 0 | !pending_write.valid)
  ==>
  begin
    if result = 0 then
      cycle(DONE, DTX, 0, false, ready, start, ring != 0, (ring + ETFCI_VALUES - 1) % ETFCI_VALUES);
    else
      cycle(DONE, DETECTED, (result - 1) / 2, (result - 1) % 2 = 1, ready, start,
            ring != 0, (ring + ETFCI_VALUES - 1) % ETFCI_VALUES);
    end;
  end;
end;


-- PROPERTIES
invariant "one owner per bank"
  forall b: bank_t do
    (bank[b] = FILLING) =
      ((current.valid & current.written & current.bank = b)
       | (ending.valid & ending.written & ending.bank = b))
    & (bank[b] = FULL) =
      ((lookup.valid & lookup.written & lookup.bank = b)
       | (pass.valid & pass.bank = b)
       | exists s: slot_t do waiting[s].valid & waiting[s].bank = b end)
  end;

liveness "every bank returns to FREE and the pipeline drains"
  forall b: bank_t do bank[b] = FREE end & !pass.valid & pipeline_empty();
