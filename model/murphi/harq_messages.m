-- SIZE AND RULE SET
const
  PROCESSES: 2;
  ETFCI_VALUES: 2;
  BANKS: 2;
  WATCHED: 0;                       -- process whose transmitter and HARQ state are followed
  SILENT_MISSES: 2;                 -- undelivered TTIs of one packet that keep the stored flag
  SPEC_RULE: true;                  -- false selects the combining rule that review row R2 rejected
  CLEAR_ON_TABLE_WRITE: true;
  UNPROCESSED_REACH_BACK_END: true;
  DECISION_DURING_PASS: true;
  FILL_BANKS_IN_ORDER: true;
  RELEASE_11: true;                 -- false selects release 1.0 at early start markers
  MARKERS_IN_FLIGHT: true;          -- markers while a TTI is in flight
  MARKERS_BEFORE_CHIP0: true;       -- markers between a chip 7,679 and the next chip 0
  CUT_DECODED_AS_DATA: true;        -- release 1.0 only: false is a DTX_THRESHOLD above 3,840
  ONE_CUT_FLAG: false;              -- one cut flag, taken at the hand-over, instead of one per TTI
  DROP_CHECK: true;                 -- a TTI finds a bank unless a pass is stalled
  CUT_BANK_AT_HAND_OVER: false;     -- a cut TTI's bank is freed at its hand-over, not its chip 7,679

type
  process_t: 0..PROCESSES-1;
  etfci_t: 0..ETFCI_VALUES-1;
  bank_t: 0..BANKS-1;
  rsn_t: 0..3;
  misses_t: 0..SILENT_MISSES;
  slot_t: 0..1;

  bank_state_t: enum { FREE, FILLING, FULL };
  outcome_t: enum { UNPROCESSED, DTX, DETECTED };

  -- half-chips of the TTI being sampled: 0 to 125, 126 and 127, from 127 on
  phase_t: enum { BEFORE_LAST_CHIP, BEFORE_CHIP0, AFTER_CHIP0 };

  transmitter_t: record
    active: boolean;
    age: rsn_t;                     -- RSN of the packet's latest TTI
    etfci: etfci_t;
    misses: misses_t;
  end;

  tti_t: record
    valid: boolean;
    process: process_t;
    outcome: outcome_t;
    written: boolean;
    bank: bank_t;
    rsn: rsn_t;
    etfci: etfci_t;
    current_packet: boolean;        -- still the transmitter's packet
    first_write: boolean;
    last_write: boolean;
    cut: boolean;                   -- cut state as the block holds it
    was_cut: boolean;               -- an early marker came while it was in flight
    mixed: boolean;                 -- release 1.0: its symbols and E-DPCCH mix two TTIs
    again: boolean;                 -- release 1.0: a TTI despread a second time
  end;

  -- due is min(last_rsn + count, 3), the only value of the pair that the rule reads
  harq_t: record
    stored: boolean;
    due: rsn_t;
    etfci: etfci_t;
    current_packet: boolean;        -- the region holds the transmitter's packet
    current_entry: boolean;         -- no write to its entry since its lookup
  end;

  bank_ref_t: record
    valid: boolean;
    bank: bank_t;
  end;

  pass_t: record
    valid: boolean;
    bank: bank_t;
    stalled: boolean;               -- held up by sb_ready
    late: boolean;                  -- a whole TTI has gone by since its decision
  end;

var
  -- TRANSMITTER OF THE WATCHED PROCESS
  transmitter: transmitter_t;

  -- FRONT END
  phase: phase_t;
  sampled: process_t;               -- process of the TTI whose samples arrive
  current: tti_t;                   -- TTI in flight, from chip 0 to chip 7,679
  ending: tti_t;                    -- last chip despread, fe_tti_done not yet sent
  last_ended: tti_t;                -- release 1.0: what the chip events despread after it
  cut_flag: boolean;                -- with ONE_CUT_FLAG only

  -- BACK END
  bank: array [bank_t] of bank_state_t;
  last_bank: bank_t;
  fill: array [slot_t] of bank_ref_t;     -- banks being filled, oldest first
  decoded: tti_t;                         -- E-DPCCH decoded, decision pending
  harq: harq_t;
  accepted: array [etfci_t] of boolean;
  passes: array [slot_t] of pass_t;       -- delivered TTIs, oldest first
  pass_running: boolean;

-- FUNCTIONS AND PROCEDURES
function other(b: bank_t): bank_t;
begin
  return (b + 1) % BANKS;
end;

function decision_ready(): boolean;
begin
  return decoded.valid & (DECISION_DURING_PASS | !passes[0].valid);
end;

function silent_allowed(): boolean;
begin
  return !transmitter.active | transmitter.misses < SILENT_MISSES;
end;

function watched_detected(t: tti_t): boolean;
begin
  return t.valid & t.process = WATCHED & t.outcome = DETECTED;
end;

procedure clear_tti(var t: tti_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_pass(s: slot_t);
begin
  undefine passes[s];
  passes[s].valid := false;
end;

function late_pass(): boolean;
begin
  return exists s: slot_t do passes[s].valid & passes[s].late end;
end;

function stalled_pass(): boolean;
begin
  return exists s: slot_t do passes[s].valid & passes[s].stalled end;
end;

procedure clear_harq();
begin
  undefine harq;
  harq.stored := false;
end;

-- the transmitter gives up its packet
procedure retire_packet();
begin
  if watched_detected(current) then current.current_packet := false; end;
  if watched_detected(ending) then ending.current_packet := false; end;
  if watched_detected(decoded) then decoded.current_packet := false; end;
  if harq.stored then harq.current_packet := false; end;
end;

-- FRONT END: CHIP 0 OF A TTI
procedure start_tti(var t: tti_t; processed: boolean);
var b: bank_t;
begin
  t.valid := true;
  t.process := sampled;
  t.first_write := false;
  t.last_write := false;
  t.written := false;
  t.cut := false;
  t.was_cut := false;
  t.mixed := false;
  t.again := false;

  -- bank allocation at fe_tti_open
  if processed then
    if bank[other(last_bank)] = FREE then
      t.written := true;
      b := other(last_bank);
    elsif bank[last_bank] = FREE then
      t.written := true;
      b := last_bank;
    end;
    if DROP_CHECK & !t.written & !stalled_pass() then
      error "a TTI finds no symbol bank while no pass is stalled";
    end;
    if t.written then
      t.bank := b;
      bank[b] := FILLING;
      last_bank := b;
      if FILL_BANKS_IN_ORDER & fill[0].valid then
        fill[1].valid := true;
        fill[1].bank := b;
      else
        fill[0].valid := true;
        fill[0].bank := b;
      end;
    end;
  end;

  current := t;
  phase := AFTER_CHIP0;
end;

procedure start_watched_tti(sent: boolean; processed: boolean; detected: boolean);
var t: tti_t;
begin
  undefine t;
  if !processed then
    t.outcome := UNPROCESSED;
  elsif sent & detected then
    t.outcome := DETECTED;
    t.rsn := transmitter.age;
    t.etfci := transmitter.etfci;
    t.current_packet := true;
  else
    t.outcome := DTX;
  end;
  if transmitter.active & t.outcome != DETECTED then
    transmitter.misses := transmitter.misses + 1;
  end;
  start_tti(t, processed);
end;

-- BACK END: BANK THAT TAKES SYMBOL WRITES AND FE_TTI_DONE
function fill_bank(): bank_t;
begin
  if !fill[0].valid then
    error "symbol write or fe_tti_done with no bank being filled";
  end;
  return fill[0].bank;
end;

procedure retire_fill();
begin
  if FILL_BANKS_IN_ORDER then
    fill[0] := fill[1];
  else
    undefine fill[0];
    fill[0].valid := false;
  end;
  undefine fill[1];
  fill[1].valid := false;
end;

procedure symbol_write(t: tti_t);
var b: bank_t;
begin
  b := fill_bank();
  if b != t.bank | bank[b] != FILLING then
    error "symbol write lands in a bank that its TTI does not own";
  end;
end;

-- BACK END: DECISION
procedure step_count(t: tti_t);
begin
  if SPEC_RULE & t.process = WATCHED & harq.stored then
    if harq.due < 3 then
      harq.due := harq.due + 1;
    end;
  end;
end;

procedure release(t: tti_t);
begin
  if t.written then
    if bank[t.bank] != FULL then
      error "back end frees a bank that is not FULL";
    end;
    bank[t.bank] := FREE;
  end;
end;

procedure deliver_watched(t: tti_t);
var combine: boolean;
begin
  if !t.current_packet & !t.mixed then
    error "decision comes after the transmitter moved on";
  end;
  step_count(t);
  combine := false;
  if harq.stored then
    if t.rsn != 0 & t.etfci = harq.etfci then
      combine := !SPEC_RULE | t.rsn = harq.due;
    end;
  end;
  cover "a retransmission is combined" combine;
  cover "a retransmission at RSN 3 is combined" combine & t.rsn = 3;
  cover "a new packet overwrites a stored one" !combine & harq.stored & !harq.current_packet;
  if combine then
    if !harq.current_packet | t.mixed then
      error "combining mixes two packets";
    end;
    if !harq.current_entry then
      error "combining mixes data of two table entries";
    end;
  end;
  harq.stored := true;
  harq.due := t.rsn;
  harq.etfci := t.etfci;
  harq.current_packet := !t.mixed;
  harq.current_entry := true;
end;

procedure decide(stall: boolean);
var t: tti_t;
var s: slot_t;
begin
  cover "a decision is made while a pass runs" pass_running;
  t := decoded;
  clear_tti(decoded);

  if t.again then
    error "a TTI is decided twice";
  end;
  if RELEASE_11 & t.outcome != UNPROCESSED & t.cut != t.was_cut then
    error "the cut state reaches the decision of another TTI";
  end;

  if t.outcome = UNPROCESSED then
    step_count(t);
    return;
  end;

  -- the bank of a cut TTI was freed at its chip 7,679
  if RELEASE_11 & t.cut then
    cover "a cut TTI is decided" true;
    if t.written then
      error "a cut TTI still holds its bank at the decision";
    end;
    step_count(t);
    return;
  end;

  if t.outcome = DTX then
    step_count(t);
    release(t);
    return;
  end;

  if !t.written | !accepted[t.etfci] then
    cover "a TTI is dropped for want of a bank" !t.written;
    if SPEC_RULE & t.process = WATCHED then
      clear_harq();
    end;
    release(t);
    return;
  end;

  if t.process = WATCHED then
    deliver_watched(t);
  end;
  if passes[0].valid then s := 1; else s := 0; end;
  if passes[s].valid then
    error "delivered TTI finds no free pass slot";
  end;
  passes[s].valid := true;
  passes[s].bank := t.bank;
  passes[s].stalled := stall;
  passes[s].late := false;
end;

-- STARTSTATE
startstate "power up"
begin
  undefine transmitter;
  transmitter.active := false;
  clear_harq();
  phase := BEFORE_CHIP0;
  sampled := 0;
  clear_tti(current);
  clear_tti(ending);
  clear_tti(last_ended);
  cut_flag := false;
  clear_tti(decoded);
  for b: bank_t do
    bank[b] := FREE;
  end;
  last_bank := BANKS - 1;
  for s: slot_t do
    undefine fill[s];
    fill[s].valid := false;
    clear_pass(s);
  end;
  pass_running := false;
  for e: etfci_t do
    accepted[e] := false;
  end;
end;

-- WATCHED PROCESS: TRANSMITTER AND CHIP 0
ruleset processed: boolean; detected: boolean do

  rule "TTI start, no packet"
    phase = BEFORE_CHIP0 & !late_pass() & sampled = WATCHED & !detected
  ==>
  begin
    if transmitter.active then
      retire_packet();
    end;
    undefine transmitter;
    transmitter.active := false;
    start_watched_tti(false, processed, false);
  end;

  rule "TTI start, retransmission"
    phase = BEFORE_CHIP0 & !late_pass() & sampled = WATCHED & transmitter.active
    & (processed & detected | silent_allowed())
  ==>
  begin
    if transmitter.age < 3 then
      transmitter.age := transmitter.age + 1;
    end;
    start_watched_tti(true, processed, detected);
  end;

  rule "TTI start, retransmission not sent"
    phase = BEFORE_CHIP0 & !late_pass() & sampled = WATCHED & transmitter.active & !detected
    & silent_allowed()
  ==>
  begin
    if transmitter.age < 3 then
      transmitter.age := transmitter.age + 1;
    end;
    start_watched_tti(false, processed, false);
  end;

  ruleset e: etfci_t do
    rule "TTI start, new packet"
      phase = BEFORE_CHIP0 & !late_pass() & sampled = WATCHED
    ==>
    begin
      if transmitter.active then
        retire_packet();
      end;
      transmitter.active := true;
      transmitter.age := 0;
      transmitter.etfci := e;
      transmitter.misses := 0;
      start_watched_tti(true, processed, detected);
    end;
  end;
end;

-- OTHER PROCESSES: ANY OUTCOME
ruleset outcome: outcome_t; e: etfci_t do
  rule "TTI start, other process"
    phase = BEFORE_CHIP0 & !late_pass() & sampled != WATCHED & (outcome = DETECTED | e = 0)
  ==>
  var t: tti_t;
  begin
    undefine t;
    t.outcome := outcome;
    if outcome = DETECTED then
      t.etfci := e;
    end;
    start_tti(t, outcome != UNPROCESSED);
  end;
end;

-- FRONT END: SYMBOL WRITES AND END OF TTI
rule "first symbol write"
  current.valid & current.written & !current.first_write & !ending.valid
==>
begin
  symbol_write(current);
  current.first_write := true;
end;

-- A whole TTI lasts far longer than a decision, a hand-over or a pass that is not stalled.
rule "TTI end on time"
  phase = AFTER_CHIP0 & !ending.valid & !decision_ready()
  & (!current.written | current.first_write)
==>
begin
  for s: slot_t do
    if passes[s].valid & !passes[s].stalled then
      passes[s].late := true;
    end;
  end;
  phase := BEFORE_LAST_CHIP;
  sampled := (current.process + 1) % PROCESSES;
end;

-- The chip-7,679 event at half-chip 125 ends the TTI in flight. The previous TTI's hand-over
-- and decision come well before it, since chip-7,679 events are at least 125 half-chips apart.
rule "chip 7,679"
  phase = BEFORE_LAST_CHIP & !ending.valid & !decision_ready()
  & (!current.valid | !current.written | current.first_write)
==>
begin
  phase := BEFORE_CHIP0;
  if current.valid then
    ending := current;
    clear_tti(current);
    if ONE_CUT_FLAG then
      ending.cut := cut_flag;
    end;
    if !RELEASE_11 then
      last_ended := ending;
    end;
    if RELEASE_11 & ending.cut & ending.written & !CUT_BANK_AT_HAND_OVER then
      cover "a cut TTI frees its bank at its chip 7,679" true;
      if fill_bank() != ending.bank | bank[ending.bank] != FILLING then
        error "a cut TTI frees a bank that it does not fill";
      end;
      bank[ending.bank] := FREE;
      retire_fill();
      ending.written := false;
    end;
  elsif !RELEASE_11 & last_ended.valid then
    -- chip events run on with the last TTI's context
    ending := last_ended;
    ending.again := true;
  end;
end;

-- A marker while a TTI is in flight cuts it. The TTI being sampled, if its chip 0 has not
-- come yet, is cut before its chip 0 and never counted.
ruleset p: process_t; mixed_outcome: outcome_t; r: rsn_t; e: etfci_t do
  rule "early start marker"
    (current.valid & MARKERS_IN_FLIGHT | !current.valid & MARKERS_BEFORE_CHIP0)
    & (mixed_outcome = DTX & r = 0 & e = 0
       | !RELEASE_11 & CUT_DECODED_AS_DATA & mixed_outcome = DETECTED
         & current.valid & !current.was_cut & current.outcome != UNPROCESSED)
    & !(current.valid & !current.was_cut & watched_detected(current) & transmitter.active
        & !silent_allowed())
  ==>
  begin
    if current.valid & !current.was_cut then
      cover "a marker cuts the sampled TTI after its chip 0" phase = AFTER_CHIP0;
      cover "a marker cuts the TTI before the sampled one" phase = BEFORE_LAST_CHIP;
      cover "a marker comes while a hand-over is pending" ending.valid;
      current.was_cut := true;
      if watched_detected(current) & transmitter.active then
        transmitter.misses := transmitter.misses + 1;
      end;
      if ONE_CUT_FLAG then
        cut_flag := true;
      elsif RELEASE_11 then
        current.cut := true;
      end;
      if !RELEASE_11 & current.outcome != UNPROCESSED then
        current.outcome := mixed_outcome;
        current.mixed := true;
        if mixed_outcome = DETECTED then
          current.rsn := r;
          current.etfci := e;
          current.current_packet := false;
        end;
      end;
    end;
    cover "a marker comes between a chip 7,679 and the next chip 0" phase = BEFORE_CHIP0;
    phase := BEFORE_LAST_CHIP;
    sampled := p;
  end;
end;

rule "last symbol write"
  ending.valid & ending.written & !ending.last_write
==>
begin
  symbol_write(ending);
  ending.last_write := true;
end;

-- a decision that can run is made well inside one TTI
rule "fe_tti_done"
  ending.valid & (!ending.written | ending.last_write) & !decision_ready()
==>
var b: bank_t;
begin
  if ending.outcome = UNPROCESSED & !UNPROCESSED_REACH_BACK_END then
    clear_tti(ending);
  else
    cover "fe_tti_done comes after the next fe_tti_open" current.valid & current.written & ending.written;
    if decoded.valid then
      error "fe_tti_done arrives while the previous TTI still waits for its decision";
    end;
    if ending.written then
      b := fill_bank();
      if b != ending.bank | bank[b] != FILLING then
        error "fe_tti_done marks another TTI's bank FULL";
      end;
      if RELEASE_11 & ending.cut then
        bank[b] := FREE;
        ending.written := false;
      else
        bank[b] := FULL;
      end;
      retire_fill();
    end;
    decoded := ending;
    decoded.first_write := false;
    decoded.last_write := false;
    if ONE_CUT_FLAG then
      decoded.cut := cut_flag;
      cut_flag := false;
    end;
    clear_tti(ending);
  end;
end;

-- BACK END RULES
ruleset stall: boolean do
  rule "decision"
    decision_ready()
  ==>
  begin
    decide(stall);
  end;
end;

rule "pass start"
  !pass_running & passes[0].valid
==>
begin
  if bank[passes[0].bank] != FULL then
    error "pass reads a bank that is not FULL";
  end;
  pass_running := true;
end;

rule "pass end"
  pass_running
==>
begin
  bank[passes[0].bank] := FREE;
  passes[0] := passes[1];
  clear_pass(1);
  pass_running := false;
end;

-- RING: E-TFCI TABLE WRITE
ruleset e: etfci_t; valid: boolean do
  rule "table write"
    true
  ==>
  begin
    accepted[e] := valid;
    if harq.stored then
      if harq.etfci = e then
        harq.current_entry := false;
        cover "a table write meets a stored process" true;
        if CLEAR_ON_TABLE_WRITE then
          clear_harq();
        end;
      end;
    end;
  end;
end;

-- CORE RESET
rule "core reset"
  true
==>
begin
  cover "core reset in a pass" pass_running;
  clear_harq();
  clear_tti(current);
  clear_tti(ending);
  clear_tti(last_ended);
  cut_flag := false;
  clear_tti(decoded);
  phase := BEFORE_CHIP0;
  for b: bank_t do
    bank[b] := FREE;
  end;
  last_bank := BANKS - 1;
  for s: slot_t do
    undefine fill[s];
    fill[s].valid := false;
    clear_pass(s);
  end;
  pass_running := false;
end;

-- PROPERTIES
invariant "one owner per bank"
  forall b: bank_t do
    (bank[b] = FILLING) =
      ((current.valid & current.written & current.bank = b)
       | (ending.valid & ending.written & ending.bank = b))
    & (bank[b] = FULL) =
      ((decoded.valid & decoded.written & decoded.bank = b)
       | exists s: slot_t do passes[s].valid & passes[s].bank = b end)
    & !(current.valid & current.written & current.bank = b
        & ending.valid & ending.written & ending.bank = b)
    & !(passes[0].valid & passes[0].bank = b & passes[1].valid & passes[1].bank = b)
  end;

liveness "every bank returns to FREE"
  forall b: bank_t do bank[b] = FREE end;
