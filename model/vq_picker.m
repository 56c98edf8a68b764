-- ============================================================================
-- vq_picker.m : picker choose, dequeue and arrival loop per cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  NUM_ENTRIES : 3;
  NUM_SLOTS   : 2;
  NUM_LINKS   : 2;
  NUM_ADDRS   : 3;
  NUM_BANKS   : 2;
  NUM_ROWS    : 2;
  BEATS       : 2;
  STARVE      : 2;

type
  Entry : 0..NUM_ENTRIES-1;
  Slot  : 0..NUM_SLOTS-1;
  Link  : 0..NUM_LINKS-1;
  Addr  : 0..NUM_ADDRS-1;
  Bank  : 0..NUM_BANKS-1;
  Row   : 0..NUM_ROWS-1;
  Count : 0..BEATS;
  Flit  : enum { NONE, READ, WRITE, DATA };

  EntryState : record
    write  : boolean;
    addr   : Addr;
    slot   : Slot;
    dep    : array [Entry] of boolean;
    older  : array [Entry] of boolean;
    starve : 0..STARVE;
    expect : boolean;
    passed : 0..STARVE+1;
  end;

var
  -- entry tables
  valid        : array [Entry] of boolean;
  entry        : array [Entry] of EntryState;

  -- write store and links
  slot_busy    : array [Slot] of boolean;
  slot_beats   : array [Slot] of Count;
  slot_data    : array [Slot] of boolean;
  open_write   : array [Link] of boolean;
  open_slot    : array [Link] of Slot;

  -- banks
  bank_open    : array [Bank] of boolean;
  bank_row     : array [Bank] of Row;

  -- top credits
  entry_credit : 0..NUM_ENTRIES;
  slot_credit  : 0..NUM_SLOTS;

  -- vault and observer
  memory       : array [Addr] of boolean;
  shadow       : array [Addr] of boolean;

  -- links that may stop sending data flits for good
  hold_allowed : boolean;
  beats_held   : boolean;
  idle_phase   : boolean;

-- ---------------------------------------------------------------- address map
-- Addresses 0 and 1 share bank 0 on different rows, address 2 is in bank 1.
function bank_of(a: Addr): Bank;
begin
  if a = 2 then
    return 1;
  end;
  return 0;
end;

function row_of(a: Addr): Row;
begin
  if a = 1 then
    return 1;
  end;
  return 0;
end;

-- ---------------------------------------------------------------- readiness
function blocked(e: Entry): boolean;
begin
  return exists f: Entry do entry[e].dep[f] & valid[f] end;
end;

function ready(e: Entry): boolean;
begin
  return valid[e] & !blocked(e)
    & (!entry[e].write | slot_beats[entry[e].slot] = BEATS);
end;

function hit(e: Entry): boolean;
var b: Bank;
begin
  if !ready(e) then
    return false;
  end;
  b := bank_of(entry[e].addr);
  return bank_open[b] & bank_row[b] = row_of(entry[e].addr);
end;

-- ---------------------------------------------------------------- one cycle
procedure cycle(go: boolean; flit: Flit; l: Link; a: Addr);
var
  chosen  : boolean;
  column  : boolean;
  pick    : Entry;
  urgent  : boolean;
  found   : boolean;
  fresh   : Entry;
  s       : Slot;
  b       : Bank;
  compare : array [Entry] of boolean;
  hazard  : array [Entry] of boolean;
begin
  chosen := false;
  column := false;
  undefine pick;

  -- choose
  if go then
    urgent := false;
    for e: Entry do
      if ready(e) & entry[e].starve = STARVE
         & forall f: Entry do
             !(ready(f) & entry[e].older[f] & entry[f].starve = STARVE)
           end
      then
        urgent := true;
        pick := e;
      end;
    end;

    if urgent then
      chosen := true;
      column := hit(pick);
    else
      for e: Entry do
        if hit(e) & forall f: Entry do !(entry[e].older[f] & hit(f)) end then
          chosen := true;
          column := true;
          pick := e;
        end;
      end;
      if !chosen then
        for e: Entry do
          if ready(e) & forall f: Entry do !(entry[e].older[f] & ready(f)) end then
            chosen := true;
            pick := e;
          end;
        end;
      end;
    end;
  end;

  -- ghost wait count and starvation counts
  if chosen & column then
    for f: Entry do
      if valid[f] & f != pick & entry[pick].older[f] then
        if ready(f) & entry[f].passed <= STARVE then
          entry[f].passed := entry[f].passed + 1;
        end;
        if !blocked(f) & entry[f].starve < STARVE then
          entry[f].starve := entry[f].starve + 1;
        end;
      end;
    end;
  end;

  -- row command
  if chosen & !column then
    b := bank_of(entry[pick].addr);
    if bank_open[b] then
      bank_open[b] := false;
      undefine bank_row[b];
    else
      bank_open[b] := true;
      bank_row[b] := row_of(entry[pick].addr);
    end;
  end;

  -- column command at the vault
  if chosen & column then
    assert !exists f: Entry do
      valid[f] & entry[pick].older[f] & entry[f].addr = entry[pick].addr
    end "entry issued ahead of an older entry to its address";
    if entry[pick].write then
      s := entry[pick].slot;
      if slot_beats[s] != BEATS then
        error "write sent to the vault before its last beat was stored";
      end;
      memory[entry[pick].addr] := slot_data[s];
    else
      assert memory[entry[pick].addr] = entry[pick].expect "read returned stale data";
    end;
  end;

  -- arrival compare, masked by the dequeue
  if flit = READ | flit = WRITE then
    for f: Entry do
      compare[f] := valid[f] & !(chosen & column & f = pick);
    end;
    for f: Entry do
      hazard[f] := compare[f] & entry[f].addr = a
        & forall g: Entry do
            (g = f | !compare[g] | entry[g].addr != a) | entry[f].older[g]
          end;
    end;

    found := false;
    for e: Entry do
      if !found & !valid[e] then
        found := true;
        fresh := e;
      end;
    end;
    if !found then
      error "header with no free entry";
    end;
  end;

  -- dequeue
  if chosen & column then
    if entry[pick].write then
      s := entry[pick].slot;
      slot_busy[s] := false;
      undefine slot_beats[s];
      undefine slot_data[s];
      slot_credit := slot_credit + 1;
    end;
    valid[pick] := false;
    undefine entry[pick];
    for g: Entry do
      if valid[g] then
        entry[g].dep[pick] := false;
        entry[g].older[pick] := false;
      end;
    end;
    entry_credit := entry_credit + 1;
  end;

  -- data flit into the write store
  if flit = DATA then
    if !open_write[l] then
      error "data flit with no open write";
    end;
    s := open_slot[l];
    slot_beats[s] := slot_beats[s] + 1;
    if slot_beats[s] = BEATS then
      open_write[l] := false;
      undefine open_slot[l];
    end;
  end;

  -- arrival writes its entry
  if flit = READ | flit = WRITE then
    valid[fresh] := true;
    entry[fresh].write := flit = WRITE;
    entry[fresh].addr := a;
    entry[fresh].starve := 0;
    entry[fresh].passed := 0;
    for f: Entry do
      entry[fresh].older[f] := compare[f];
      entry[fresh].dep[f] := hazard[f];
    end;
    entry_credit := entry_credit - 1;

    if flit = WRITE then
      found := false;
      for t: Slot do
        if !found & !slot_busy[t] then
          found := true;
          s := t;
        end;
      end;
      if !found then
        error "write header with no free slot";
      end;
      if open_write[l] then
        error "write header while the link's write is open";
      end;
      slot_busy[s] := true;
      slot_beats[s] := 0;
      shadow[a] := !shadow[a];
      slot_data[s] := shadow[a];
      entry[fresh].slot := s;
      open_write[l] := true;
      open_slot[l] := s;
      slot_credit := slot_credit - 1;
    else
      entry[fresh].expect := shadow[a];
    end;
  end;
end;

-- ---------------------------------------------------------------- reset
-- With hold_allowed, the links may stop sending data flits at any cycle and
-- never send another, since no interface rule obliges a partner to send a
-- write's data.
ruleset hold: boolean do startstate
begin
  hold_allowed := hold;
  beats_held := false;
  idle_phase := false;
  for e: Entry do
    valid[e] := false;
    undefine entry[e];
  end;
  for t: Slot do
    slot_busy[t] := false;
    undefine slot_beats[t];
    undefine slot_data[t];
  end;
  for l: Link do
    open_write[l] := false;
    undefine open_slot[l];
  end;
  for b: Bank do
    bank_open[b] := false;
    undefine bank_row[b];
  end;
  entry_credit := NUM_ENTRIES;
  slot_credit := NUM_SLOTS;
  for a: Addr do
    memory[a] := false;
    shadow[a] := false;
  end;
end;
end;

-- ---------------------------------------------------------------- cycles
-- A go cycle stands for a clk_core cycle in which the vault port can take a
-- command. The top sends a header only with an entry credit, and a write
-- header only with a slot credit as well.
ruleset go: boolean do
  rule "bus idle"
    true
  ==>
  begin
    cycle(go, NONE, 0, 0);
  end;

  ruleset l: Link; a: Addr do
    rule "read header"
      !open_write[l] & entry_credit > 0
    ==>
    begin
      cycle(go, READ, l, a);
    end;

    rule "write header"
      !open_write[l] & entry_credit > 0 & slot_credit > 0
    ==>
    begin
      cycle(go, WRITE, l, a);
    end;
  end;

  ruleset l: Link do
    rule "data flit"
      open_write[l] & !beats_held
    ==>
    begin
      cycle(go, DATA, l, 0);
    end;
  end;
end;

rule "links stop sending data"
  hold_allowed & !beats_held
==>
begin
  beats_held := true;
end;

-- Once only writes that wait for held data flits remain, the queue is idle
-- by design. Rumur's deadlock check would count such a state as a deadlock,
-- so a phase bit lets it step.
rule "queue idle on held data"
  beats_held & forall e: Entry do !ready(e) end
==>
begin
  idle_phase := !idle_phase;
end;

-- ---------------------------------------------------------------- properties
function entries_held(): 0..NUM_ENTRIES;
var n: 0..NUM_ENTRIES;
begin
  n := 0;
  for e: Entry do
    if valid[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

function slots_held(): 0..NUM_SLOTS;
var n: 0..NUM_SLOTS;
begin
  n := 0;
  for t: Slot do
    if slot_busy[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "entry credits conserved"
  entry_credit + entries_held() = NUM_ENTRIES;

invariant "slot credits conserved"
  slot_credit + slots_held() = NUM_SLOTS;

invariant "slot held by one write"
  forall t: Slot do
    slot_busy[t] ->
      exists e: Entry do
        valid[e] & entry[e].write & entry[e].slot = t
          & forall f: Entry do
              (f != e & valid[f] & entry[f].write) -> entry[f].slot != t
            end
      end
  end;

invariant "dependency on an older entry to the same address"
  forall e: Entry do forall f: Entry do
    (valid[e] & valid[f] & entry[e].dep[f])
      -> (entry[e].older[f] & entry[e].addr = entry[f].addr)
  end end;

invariant "ready entry passed at most STARVE times"
  forall e: Entry do
    valid[e] -> entry[e].passed <= STARVE
  end;

liveness "queue drains"
  hold_allowed | forall e: Entry do !valid[e] end;

liveness "ready entries drain while data flits are held"
  !beats_held | forall e: Entry do !ready(e) end;
