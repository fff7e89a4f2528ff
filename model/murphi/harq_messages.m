-- SIZE AND RULE SET
const
  PROCESSES: 2;
  ETFCI_VALUES: 2;
  BANKS: 2;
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
  order_t: 0..3;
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
    order: order_t;                 -- position among processed TTIs
    written: boolean;
    bank: bank_t;
    rsn: rsn_t;
    etfci: etfci_t;
    current_packet: boolean;        -- still the transmitter's packet
    first_write: boolean;
    last_write: boolean;
  end;

  harq_t: record
    stored: boolean;
    last_rsn: rsn_t;
    etfci: etfci_t;
    count: rsn_t;
    current_packet: boolean;        -- the region holds the transmitter's packet
    current_entry: boolean;         -- no write to its entry since its lookup
  end;

  pass_t: record
    valid: boolean;
    bank: bank_t;
  end;

  fill_t: record
    valid: boolean;
    bank: bank_t;
  end;

var
  -- TRANSMITTER
  transmitter: array [process_t] of transmitter_t;

  -- FRONT END
  next_process: process_t;
  current: tti_t;                   -- TTI being despread
  ending: tti_t;                    -- last chip despread, fe_tti_done not yet sent

  -- BACK END
  bank: array [bank_t] of bank_state_t;
  last_bank: bank_t;
  fill: array [slot_t] of fill_t;   -- banks being filled, oldest first
  decoded: tti_t;                   -- E-DPCCH decoded, decision pending
  harq: array [process_t] of harq_t;
  accepted: array [etfci_t] of boolean;
  passes: array [slot_t] of pass_t; -- delivered TTIs, oldest first
  pass_running: boolean;

  -- ORDER OBSERVERS
  next_order: order_t;
  next_report: order_t;

-- HELPERS
function other(b: bank_t): bank_t;
begin
  return (b + 1) % BANKS;
end;

function decision_ready(): boolean;
begin
  return decoded.valid & (DECISION_DURING_PASS | !passes[0].valid);
end;

function silent_allowed(p: process_t): boolean;
begin
  return !transmitter[p].active | transmitter[p].misses < SILENT_MISSES;
end;

procedure clear_tti(var t: tti_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_harq(p: process_t);
begin
  undefine harq[p];
  harq[p].stored := false;
end;

-- the transmitter gives up its packet
procedure retire_packet(p: process_t);
begin
  if current.valid & current.process = p & current.outcome = DETECTED then
    current.current_packet := false;
  end;
  if ending.valid & ending.process = p & ending.outcome = DETECTED then
    ending.current_packet := false;
  end;
  if decoded.valid & decoded.process = p & decoded.outcome = DETECTED then
    decoded.current_packet := false;
  end;
  if harq[p].stored then
    harq[p].current_packet := false;
  end;
end;

-- FRONT END: CHIP 0 OF A TTI
procedure start_tti(sent: boolean; processed: boolean; detected: boolean);
var p: process_t;
var t: tti_t;
var b: bank_t;
begin
  p := next_process;
  undefine t;
  t.valid := true;
  t.process := p;
  t.first_write := false;
  t.last_write := false;
  if !processed then
    t.outcome := UNPROCESSED;
  elsif sent & detected then
    t.outcome := DETECTED;
    t.rsn := transmitter[p].age;
    t.etfci := transmitter[p].etfci;
    t.current_packet := true;
  else
    t.outcome := DTX;
  end;

  -- silent miss of the current packet
  if transmitter[p].active & t.outcome != DETECTED then
    transmitter[p].misses := transmitter[p].misses + 1;
  end;

  -- bank allocation at fe_tti_open
  t.written := false;
  if processed then
    t.order := next_order;
    next_order := (next_order + 1) % 4;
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
  next_process := (p + 1) % PROCESSES;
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
procedure step_count(p: process_t);
begin
  if SPEC_RULE & harq[p].stored then
    if harq[p].count < 3 then
      harq[p].count := harq[p].count + 1;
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

procedure decide();
var t: tti_t;
var p: process_t;
var e: etfci_t;
var expected: 0..6;
var combine: boolean;
var s: slot_t;
begin
  t := decoded;
  clear_tti(decoded);
  p := t.process;

  if t.outcome = UNPROCESSED then
    step_count(p);
    return;
  end;

  if t.order != next_report then
    error "E-DPCCH results leave out of TTI order";
  end;
  next_report := (next_report + 1) % 4;

  if t.outcome = DTX then
    step_count(p);
    release(t);
    return;
  end;

  e := t.etfci;
  if !t.written | !accepted[e] then
    if SPEC_RULE then
      clear_harq(p);
    end;
    release(t);
    return;
  end;

  -- delivered
  if !t.current_packet then
    error "decision comes after the transmitter moved on";
  end;
  step_count(p);
  combine := false;
  if harq[p].stored then
    if t.rsn != 0 & t.etfci = harq[p].etfci then
      if SPEC_RULE then
        expected := harq[p].last_rsn + harq[p].count;
        if expected > 3 then expected := 3; end;
        combine := t.rsn = expected;
      else
        combine := true;
      end;
    end;
  end;
  if combine then
    if !harq[p].current_packet then
      error "combining mixes two packets";
    end;
    if !harq[p].current_entry then
      error "combining mixes data of two table entries";
    end;
  end;
  harq[p].stored := true;
  harq[p].last_rsn := t.rsn;
  harq[p].etfci := e;
  harq[p].count := 0;
  harq[p].current_packet := true;
  harq[p].current_entry := true;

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
  for p: process_t do
    undefine transmitter[p];
    transmitter[p].active := false;
    clear_harq(p);
  end;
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
  next_order := 0;
  next_report := 0;
end;

-- TRANSMITTER AND CHIP 0
ruleset processed: boolean; detected: boolean do

  rule "TTI start, no packet"
    !current.valid & !detected
  ==>
  begin
    if transmitter[next_process].active then
      retire_packet(next_process);
    end;
    undefine transmitter[next_process];
    transmitter[next_process].active := false;
    start_tti(false, processed, false);
  end;

  rule "TTI start, retransmission"
    !current.valid & transmitter[next_process].active
    & (processed & detected | silent_allowed(next_process))
  ==>
  begin
    if transmitter[next_process].age < 3 then
      transmitter[next_process].age := transmitter[next_process].age + 1;
    end;
    start_tti(true, processed, detected);
  end;

  rule "TTI start, retransmission not sent"
    !current.valid & transmitter[next_process].active & !detected
    & silent_allowed(next_process)
  ==>
  begin
    if transmitter[next_process].age < 3 then
      transmitter[next_process].age := transmitter[next_process].age + 1;
    end;
    start_tti(false, processed, false);
  end;

  ruleset e: etfci_t do
    rule "TTI start, new packet"
      !current.valid
    ==>
    begin
      if transmitter[next_process].active then
        retire_packet(next_process);
      end;
      transmitter[next_process].active := true;
      transmitter[next_process].age := 0;
      transmitter[next_process].etfci := e;
      transmitter[next_process].misses := 0;
      start_tti(true, processed, detected);
    end;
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
  ending.last_write := false;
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
    for p: process_t do
      if harq[p].stored then
        if harq[p].etfci = e then
          harq[p].current_entry := false;
          if CLEAR_ON_TABLE_WRITE then
            clear_harq(p);
          end;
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
  for p: process_t do
    clear_harq(p);
  end;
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
  next_order := 0;
  next_report := 0;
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
