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
  Entry : scalarset(NUM_ENTRIES);
  Slot  : scalarset(NUM_SLOTS);
  Link  : scalarset(NUM_LINKS);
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

  -- links that may stop sending for good
  stop_allowed  : boolean;
  links_stopped : boolean;
  idle_phase    : boolean;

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

function same_bank(e: Entry; f: Entry): boolean;
begin
  return bank_of(entry[e].addr) = bank_of(entry[f].addr);
end;

-- ---------------------------------------------------------------- choice
function at_limit(e: Entry): boolean;
begin
  return ready(e) & entry[e].starve = STARVE;
end;

-- Bank timing can hold back any older candidate in another bank, and any
-- older row hit of the other direction, so every entry that the RTL's order
-- reaches under some timing may be chosen. Only a ready entry takes a
-- command, so a write that waits for beats takes no row command either. A
-- row command also needs a bank in which no ready entry hits the open row.
function choosable(e: Entry): boolean;
begin
  if !ready(e) then
    return false;
  end;

  if exists f: Entry do at_limit(f) end then
    return at_limit(e)
      & !exists f: Entry do at_limit(f) & entry[e].older[f] end;
  end;

  if hit(e) then
    return !exists f: Entry do
      hit(f) & entry[e].older[f] & same_bank(e, f)
        & entry[f].write = entry[e].write
    end;
  end;

  return !exists f: Entry do
    ready(f) & same_bank(e, f) & (hit(f) | entry[e].older[f])
  end;
end;

-- ---------------------------------------------------------------- one cycle
procedure cycle(chosen: boolean; pick: Entry; flit: Flit; l: Link; a: Addr;
                fresh: Entry; fresh_slot: Slot);
var
  column  : boolean;
  s       : Slot;
  b       : Bank;
  compare : array [Entry] of boolean;
  hazard  : array [Entry] of boolean;
  served  : Addr;
begin
  column := chosen & hit(pick);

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
    served := entry[pick].addr;
    valid[pick] := false;
    undefine entry[pick];
    for g: Entry do
      if valid[g] then
        entry[g].dep[pick] := false;
        entry[g].older[pick] := false;
      end;
    end;
    entry_credit := entry_credit + 1;

    -- Values go back to false once no entry holds the address, so that idle
    -- addresses do not multiply the states. Both must agree by then.
    if !exists g: Entry do valid[g] & entry[g].addr = served end then
      assert memory[served] = shadow[served] "write lost at the vault";
      memory[served] := false;
      shadow[served] := false;
    end;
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
      s := fresh_slot;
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
-- With stop_allowed, the links may stop sending at any cycle and never send
-- another flit, since no interface rule obliges a partner to send a write's
-- data.
ruleset stop: boolean do startstate
begin
  stop_allowed := stop;
  links_stopped := false;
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
-- Every rule is one clk_core cycle. A cycle without a command stands for one
-- in which the vault port or bank timing holds the picker back. The top
-- sends a header only with an entry credit, and a write header only with a
-- slot credit as well.
-- A header may take any entry and slot that were free at the start of the
-- cycle. The RTL takes the lowest index, but entries, slots and links are
-- scalarsets, so every such choice gives the same state up to a renaming.

-- no command
rule "bus idle"
  true
==>
var
  p : Entry;
  l : Link;
  e : Entry;
  s : Slot;
begin
  cycle(false, p, NONE, l, 0, e, s);
end;

ruleset l: Link; a: Addr; e: Entry do
  rule "read header"
    !links_stopped & !open_write[l] & entry_credit > 0 & !valid[e]
  ==>
  var
    p : Entry;
    s : Slot;
  begin
    cycle(false, p, READ, l, a, e, s);
  end;

  ruleset s: Slot do
    rule "write header"
      !links_stopped & !open_write[l] & entry_credit > 0 & slot_credit > 0
        & !valid[e] & !slot_busy[s]
    ==>
    var
      p : Entry;
    begin
      cycle(false, p, WRITE, l, a, e, s);
    end;
  end;
end;

ruleset l: Link do
  rule "data flit"
    !links_stopped & open_write[l]
  ==>
  var
    p : Entry;
    e : Entry;
    s : Slot;
  begin
    cycle(false, p, DATA, l, 0, e, s);
  end;
end;

-- command for entry p
ruleset p: Entry do
  rule "command, bus idle"
    choosable(p)
  ==>
  var
    l : Link;
    e : Entry;
    s : Slot;
  begin
    cycle(true, p, NONE, l, 0, e, s);
  end;

  ruleset l: Link; a: Addr; e: Entry do
    rule "command, read header"
      !links_stopped & !open_write[l] & entry_credit > 0 & !valid[e]
        & choosable(p)
    ==>
    var
      s : Slot;
    begin
      cycle(true, p, READ, l, a, e, s);
    end;

    ruleset s: Slot do
      rule "command, write header"
        !links_stopped & !open_write[l] & entry_credit > 0 & slot_credit > 0
          & !valid[e] & !slot_busy[s] & choosable(p)
      ==>
      begin
        cycle(true, p, WRITE, l, a, e, s);
      end;
    end;
  end;

  ruleset l: Link do
    rule "command, data flit"
      !links_stopped & open_write[l] & choosable(p)
    ==>
    var
      e : Entry;
      s : Slot;
    begin
      cycle(true, p, DATA, l, 0, e, s);
    end;
  end;
end;

rule "links stop sending"
  stop_allowed & !links_stopped
==>
begin
  links_stopped := true;
end;

-- Once only writes that wait for data flits remain, the queue is idle by
-- design. Rumur's deadlock check would count such a state as a deadlock, so a
-- phase bit lets it step.
rule "queue idle after the links stop"
  links_stopped & forall e: Entry do !ready(e) end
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
  stop_allowed | forall e: Entry do !valid[e] end;

liveness "ready entries drain after the links stop"
  !links_stopped | forall e: Entry do !ready(e) end;
