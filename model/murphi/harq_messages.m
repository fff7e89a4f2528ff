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

type
  process_t: 0..PROCESSES-1;
  etfci_t: 0..ETFCI_VALUES-1;
  bank_t: 0..BANKS-1;
  rsn_t: 0..3;
  misses_t: 0..SILENT_MISSES;
  slot_t: 0..1;

  bank_state_t: enum { FREE, FILLING, FULL };
  outcome_t: enum { UNPROCESSED, DTX, DETECTED };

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

var
  -- TRANSMITTER OF THE WATCHED PROCESS
  transmitter: transmitter_t;

  -- FRONT END
  next_process: process_t;
  current: tti_t;                   -- TTI being despread
  ending: tti_t;                    -- last chip despread, fe_tti_done not yet sent

  -- BACK END
  bank: array [bank_t] of bank_state_t;
  last_bank: bank_t;
  fill: array [slot_t] of bank_ref_t;     -- banks being filled, oldest first
  decoded: tti_t;                         -- E-DPCCH decoded, decision pending
  harq: harq_t;
  accepted: array [etfci_t] of boolean;
  passes: array [slot_t] of bank_ref_t;   -- delivered TTIs, oldest first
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
  t.process := next_process;
  t.first_write := false;
  t.last_write := false;
  t.written := false;

  -- bank allocation at fe_tti_open
  if processed then
    if bank[other(last_bank)] = FREE then
      t.written := true;
      b := other(last_bank);
    elsif bank[last_bank] = FREE then
      t.written := true;
      b := last_bank;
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
  next_process := (next_process + 1) % PROCESSES;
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
  if !t.current_packet then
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
    if !harq.current_packet then
      error "combining mixes two packets";
    end;
    if !harq.current_entry then
      error "combining mixes data of two table entries";
    end;
  end;
  harq.stored := true;
  harq.due := t.rsn;
  harq.etfci := t.etfci;
  harq.current_packet := true;
  harq.current_entry := true;
end;

procedure decide();
var t: tti_t;
var s: slot_t;
begin
  cover "a decision is made while a pass runs" pass_running;
  t := decoded;
  clear_tti(decoded);

  if t.outcome = UNPROCESSED then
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
end;

-- STARTSTATE
startstate "power up"
begin
  undefine transmitter;
  transmitter.active := false;
  clear_harq();
  next_process := 0;
  clear_tti(current);
  clear_tti(ending);
  clear_tti(decoded);
  for b: bank_t do
    bank[b] := FREE;
  end;
  last_bank := BANKS - 1;
  for s: slot_t do
    undefine fill[s];
    fill[s].valid := false;
    undefine passes[s];
    passes[s].valid := false;
  end;
  pass_running := false;
  for e: etfci_t do
    accepted[e] := false;
  end;
end;

-- WATCHED PROCESS: TRANSMITTER AND CHIP 0
ruleset processed: boolean; detected: boolean do

  rule "TTI start, no packet"
    !current.valid & next_process = WATCHED & !detected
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
    !current.valid & next_process = WATCHED & transmitter.active
    & (processed & detected | silent_allowed())
  ==>
  begin
    if transmitter.age < 3 then
      transmitter.age := transmitter.age + 1;
    end;
    start_watched_tti(true, processed, detected);
  end;

  rule "TTI start, retransmission not sent"
    !current.valid & next_process = WATCHED & transmitter.active & !detected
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
      !current.valid & next_process = WATCHED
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
    !current.valid & next_process != WATCHED & (outcome = DETECTED | e = 0)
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

-- the previous TTI's fe_tti_done and decision come long before this TTI's last chip
rule "last chip"
  current.valid & !ending.valid & !decision_ready()
  & (!current.written | current.first_write)
==>
begin
  ending := current;
  clear_tti(current);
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
      bank[b] := FULL;
      retire_fill();
    end;
    decoded := ending;
    decoded.first_write := false;
    decoded.last_write := false;
    clear_tti(ending);
  end;
end;

-- BACK END RULES
rule "decision"
  decision_ready()
==>
begin
  decide();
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
  undefine passes[1];
  passes[1].valid := false;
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
  clear_tti(decoded);
  for b: bank_t do
    bank[b] := FREE;
  end;
  last_bank := BANKS - 1;
  for s: slot_t do
    undefine fill[s];
    fill[s].valid := false;
    undefine passes[s];
    passes[s].valid := false;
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
