-- Walks, AXI reads, commands and lockstep recovery of chalkline-MMU

-- Each page belongs to its own ASID and each ASID has its own page table, so
-- page p is translated through table p. The single context entry maps one
-- ASID at a time, and a walk of the other page answers "no context".

const
  PORTS: 2;
  DEPTH: 2;
  SLOTS: 2;
  PAGES: 2;
  WAYS: 2;
  FAULT: 2;

  -- environment budgets
  REQUESTS: 3;
  TABLE_WRITES: 1;
  COMMANDS: 1;
  INJECTIONS: 1;
  UPSETS: 1;
  RESETS: 1;

type
  Port: scalarset(PORTS);
  Index: scalarset(DEPTH);
  Age: 0..DEPTH-1;
  Slot: scalarset(SLOTS);
  Page: scalarset(PAGES);
  Way: 0..WAYS-1;
  Value: 0..FAULT;
  ValueSet: array[Value] of boolean;

  EntryState: enum { E_FREE, E_LOOKUP, E_REPLAY, E_WALK, E_DONE };

  Entry: record
    state: EntryState;
    age: Age;
    page: Page;
    slot: Slot;
    resp: Value;
    legal: ValueSet;
  end;

  WalkState: enum { W_IDLE, W_READ, W_REFILL };

  Walk: record
    state: WalkState;
    page: Page;
    current: boolean;
    table: Page;
    value: Value;
  end;

  TlbWay: record
    valid: boolean;
    page: Page;
    value: Value;
  end;

  CmdKind: enum { C_NONE, C_INV_ALL, C_INV_VA, C_CTX_WRITE };
  Phase: enum { P_RUN, P_DRAIN };

var
  -- memory and registers
  table_leaf: array[Page] of Value;
  ctx: Page;
  shadow_main: Page;
  shadow_check: Page;
  stream_valid: boolean;
  stream_value: Page;

  -- translations software may still see
  allowed: array[Page] of ValueSet;
  since_cmd: array[Page] of ValueSet;

  -- port queues
  queue: array[Port] of array[Index] of Entry;

  -- walker, arrays and AXI
  walk: array[Slot] of Walk;
  axi_busy: array[Slot] of boolean;
  tlb: array[Way] of TlbWay;
  wc_valid: boolean;
  wc_table: Page;

  -- pending command register
  cmd: CmdKind;
  cmd_page: Page;
  cmd_running: boolean;
  cmd_progress: 0..WAYS;

  phase: Phase;
  upset_pending: boolean;

  -- budgets left
  requests: 0..REQUESTS;
  table_writes: 0..TABLE_WRITES;
  commands: 0..COMMANDS;
  injections: 0..INJECTIONS;
  upsets: 0..UPSETS;
  resets: 0..RESETS;

-- A walk reads the context at its start and the leaf later, so either may
-- be the newer one. A response is checked against each separately.
function Current(page: Page; value: Value): boolean;
begin
  return value = table_leaf[page] | (value = FAULT & ctx != page);
end;

function Occupied(port: Port): 0..DEPTH;
var count: 0..DEPTH;
begin
  count := 0;
  for k: Index do
    if queue[port][k].state != E_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function CheckerShadow(): Page;
begin
  if stream_valid then
    return stream_value;
  else
    return shadow_check;
  end;
end;

function SlotFree(s: Slot): boolean;
begin
  return walk[s].state = W_IDLE & !axi_busy[s];
end;

-- The RTL takes the lowest-numbered free slot. Slots are a scalarset here,
-- and the verifier would always put the idle slot first, so a miss is
-- offered every free slot instead.
function Offered(s: Slot): boolean;
begin
  return SlotFree(s) | !(exists t: Slot do SlotFree(t) end);
end;

procedure ClearEntry(var entry: Entry);
begin
  undefine entry;
  entry.state := E_FREE;
end;

procedure ClearWalk(var w: Walk);
begin
  undefine w;
  w.state := W_IDLE;
end;

-- record a change of translation for the checks
procedure NoteTranslations();
begin
  for p: Page do
    for v: Value do
      if Current(p, v) then
        allowed[p][v] := true;
        if cmd != C_NONE then
          since_cmd[p][v] := true;
        end;
        for i: Port do
          for k: Index do
            if queue[i][k].state != E_FREE & queue[i][k].page = p then
              queue[i][k].legal[v] := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- a new command makes every walk in flight old
procedure AdvanceGeneration();
begin
  for s: Slot do
    if walk[s].state != W_IDLE then
      walk[s].current := false;
    end;
  end;
end;

procedure StartCommand(kind: CmdKind; page: Page);
begin
  cmd := kind;
  if kind = C_INV_VA then
    cmd_page := page;
  else
    undefine cmd_page;
  end;
  cmd_running := true;
  cmd_progress := 0;
  for p: Page do
    for v: Value do
      since_cmd[p][v] := Current(p, v);
    end;
  end;
  AdvanceGeneration();
end;

procedure Respond(port: Port; k: Index; value: Value);
begin
  queue[port][k].state := E_DONE;
  queue[port][k].resp := value;
  undefine queue[port][k].slot;
end;

-- mismatch: drop held values and flush both copies at one edge
procedure Flush();
begin
  for s: Slot do
    ClearWalk(walk[s]);
  end;
  for i: Port do
    for k: Index do
      if queue[i][k].state != E_FREE then
        queue[i][k].state := E_REPLAY;
        undefine queue[i][k].slot;
        undefine queue[i][k].resp;
      end;
    end;
  end;
  stream_valid := false;
  undefine stream_value;
  cmd_running := false;
  undefine cmd_progress;
  phase := P_DRAIN;
end;

procedure Reset(mapped: Page);
begin
  for i: Port do
    for k: Index do
      ClearEntry(queue[i][k]);
    end;
  end;
  for s: Slot do
    ClearWalk(walk[s]);
    axi_busy[s] := false;
  end;
  for w: Way do
    undefine tlb[w];
    tlb[w].valid := false;
  end;
  wc_valid := false;
  undefine wc_table;
  ctx := mapped;
  shadow_main := mapped;
  shadow_check := mapped;
  stream_valid := false;
  undefine stream_value;
  cmd := C_NONE;
  undefine cmd_page;
  cmd_running := false;
  undefine cmd_progress;
  phase := P_RUN;
  upset_pending := false;
  for p: Page do
    for v: Value do
      allowed[p][v] := Current(p, v);
    end;
  end;
  undefine since_cmd;
end;

-- miss handling shared by lookups and replays
procedure Miss(port: Port; k: Index; slot: Slot);
var page: Page;
var joined: boolean;
begin
  page := queue[port][k].page;
  joined := false;

  -- join a walk or refill of the current generation
  for s: Slot do
    if !joined & walk[s].state != W_IDLE & walk[s].page = page & walk[s].current then
      joined := true;
      if walk[s].state = W_READ then
        queue[port][k].state := E_WALK;
        queue[port][k].slot := s;
      else
        Respond(port, k, walk[s].value);
      end;
    end;
  end;
  if joined then
    return;
  end;

  -- context lookup reads the shadow, so the copies are compared here
  if shadow_main != CheckerShadow() then
    assert upset_pending "copies differ with no fault behind it";
    Flush();
    return;
  end;
  if shadow_main != page then
    Respond(port, k, FAULT);
    return;
  end;

  -- new walk, or a later retry while every slot is busy
  if SlotFree(slot) then
    assert walk[slot].state = W_IDLE "walk slot owned by two walks";
    assert !axi_busy[slot] "AXI id owned by two reads";
    walk[slot].state := W_READ;
    walk[slot].page := page;
    walk[slot].current := true;
    -- the walk cache is not trusted until a context write has cleared it
    if wc_valid & cmd != C_CTX_WRITE then
      walk[slot].table := wc_table;
    else
      walk[slot].table := shadow_main;
    end;
    axi_busy[slot] := true;
    queue[port][k].state := E_WALK;
    queue[port][k].slot := slot;
  end;
end;

ruleset mapped: Page do
startstate "reset"
begin
  for p: Page do
    table_leaf[p] := 0;
  end;
  requests := REQUESTS;
  table_writes := TABLE_WRITES;
  commands := COMMANDS;
  injections := INJECTIONS;
  upsets := UPSETS;
  resets := RESETS;
  Reset(mapped);
end;
end;

-- port side

ruleset port: Port; page: Page do
  rule "accept"
    requests > 0 & Occupied(port) < DEPTH
  ==>
  var age: Age;
  var placed: boolean;
  begin
    requests := requests - 1;
    age := Occupied(port);
    placed := false;
    for k: Index do
      if !placed & queue[port][k].state = E_FREE then
        placed := true;
        queue[port][k].state := E_LOOKUP;
        queue[port][k].age := age;
        queue[port][k].page := page;
        queue[port][k].legal := allowed[page];
      end;
    end;
  end;
end;

ruleset port: Port; k: Index do
  rule "respond at port"
    queue[port][k].state = E_DONE & queue[port][k].age = 0
  ==>
  begin
    assert queue[port][k].age = 0 "response out of request order";
    assert queue[port][k].legal[queue[port][k].resp] "response is not a translation of its window";
    ClearEntry(queue[port][k]);
    for j: Index do
      if queue[port][j].state != E_FREE then
        queue[port][j].age := queue[port][j].age - 1;
      end;
    end;
  end;
end;

-- lookups and replays

ruleset port: Port; k: Index; s: Slot do
  rule "lookup"
    phase = P_RUN & queue[port][k].state = E_LOOKUP & Offered(s)
  ==>
  var hit: boolean;
  begin
    hit := false;
    for w: Way do
      if !hit & tlb[w].valid & tlb[w].page = queue[port][k].page then
        hit := true;
        Respond(port, k, tlb[w].value);
      end;
    end;
    if !hit then
      Miss(port, k, s);
    end;
  end;

  -- replayed requests walk again without a lookup
  rule "replay"
    phase = P_RUN & queue[port][k].state = E_REPLAY & Offered(s)
  ==>
  begin
    Miss(port, k, s);
  end;
end;

-- AXI read data, in any order of ids

ruleset s: Slot do
  rule "R beat"
    axi_busy[s]
  ==>
  var value: Value;
  begin
    axi_busy[s] := false;
    if walk[s].state = W_READ then
      value := table_leaf[walk[s].table];
      for i: Port do
        for k: Index do
          if queue[i][k].state = E_WALK & queue[i][k].slot = s then
            Respond(i, k, value);
          end;
        end;
      end;
      if walk[s].current & !wc_valid then
        wc_valid := true;
        wc_table := walk[s].table;
      end;
      if walk[s].current & value != FAULT then
        walk[s].state := W_REFILL;
        walk[s].value := value;
        undefine walk[s].table;
      else
        ClearWalk(walk[s]);
      end;
    elsif phase = P_DRAIN then
      -- beat of a flushed walk, dropped
    else
      error "R beat with no walk waiting for it";
    end;
  end;

  -- an old refill returns its result but installs nothing
  rule "drop old refill"
    walk[s].state = W_REFILL & !walk[s].current
  ==>
  begin
    ClearWalk(walk[s]);
  end;
end;

-- refill write, after the set has been reread

ruleset s: Slot; w: Way do
  rule "refill"
    phase = P_RUN & walk[s].state = W_REFILL & walk[s].current
    & (tlb[w].valid & tlb[w].page = walk[s].page
       | !(exists v: Way do tlb[v].valid & tlb[v].page = walk[s].page end))
  ==>
  begin
    assert walk[s].value != FAULT "fault installed in the TLB";
    tlb[w].valid := true;
    tlb[w].page := walk[s].page;
    tlb[w].value := walk[s].value;
    ClearWalk(walk[s]);
  end;
end;

-- software: page tables, commands and context writes

ruleset p: Page; v: 0..1 do
  rule "write page table"
    table_writes > 0 & table_leaf[p] != v
  ==>
  begin
    table_writes := table_writes - 1;
    table_leaf[p] := v;
    NoteTranslations();
  end;
end;

ruleset p: Page do
  rule "invalidate all"
    phase = P_RUN & cmd = C_NONE & commands > 0
  ==>
  begin
    commands := commands - 1;
    StartCommand(C_INV_ALL, p);
  end;

  rule "invalidate VA"
    phase = P_RUN & cmd = C_NONE & commands > 0
  ==>
  begin
    commands := commands - 1;
    StartCommand(C_INV_VA, p);
  end;
end;

-- register writes are not started while recovery runs
ruleset p: Page do
rule "write context"
  phase = P_RUN & cmd = C_NONE & commands > 0 & ctx != p
==>
begin
  commands := commands - 1;
  ctx := p;
  shadow_main := ctx;
  stream_valid := true;
  stream_value := ctx;
  NoteTranslations();
  StartCommand(C_CTX_WRITE, p);
end;
end;

rule "checker shadow write"
  stream_valid
==>
begin
  shadow_check := stream_value;
  stream_valid := false;
  undefine stream_value;
end;

-- command sequencer, one array write a step

rule "sweep way"
  phase = P_RUN & cmd_running & cmd != C_CTX_WRITE & cmd_progress < WAYS
==>
begin
  if tlb[cmd_progress].valid & (cmd = C_INV_ALL | tlb[cmd_progress].page = cmd_page) then
    undefine tlb[cmd_progress];
    tlb[cmd_progress].valid := false;
  end;
  cmd_progress := cmd_progress + 1;
end;

rule "clear walk cache"
  phase = P_RUN & cmd_running & cmd = C_CTX_WRITE & cmd_progress = 0
==>
begin
  wc_valid := false;
  undefine wc_table;
  cmd_progress := WAYS;
end;

rule "command done"
  phase = P_RUN & cmd_running & cmd_progress = WAYS
==>
begin
  if cmd != C_CTX_WRITE then
    for p: Page do
      if cmd = C_INV_ALL | cmd_page = p then
        allowed[p] := since_cmd[p];
      end;
    end;
  end;
  cmd := C_NONE;
  undefine cmd_page;
  cmd_running := false;
  undefine cmd_progress;
  undefine since_cmd;
end;

-- faults and recovery

rule "inject mismatch"
  phase = P_RUN & injections > 0
==>
begin
  injections := injections - 1;
  Flush();
end;

ruleset p: Page do
  rule "upset main shadow"
    phase = P_RUN & upsets > 0 & shadow_main != p
  ==>
  begin
    upsets := upsets - 1;
    upset_pending := true;
    shadow_main := p;
  end;
end;

-- reload both shadows, restart the pending command, replay
rule "recovery end"
  phase = P_DRAIN & !(exists s: Slot do axi_busy[s] end)
==>
begin
  shadow_main := ctx;
  shadow_check := ctx;
  stream_valid := false;
  undefine stream_value;
  upset_pending := false;
  if cmd != C_NONE then
    cmd_running := true;
    cmd_progress := 0;
  end;
  phase := P_RUN;
end;

-- rst_n is also ARESETn, so the L2 drops its reads with us
ruleset mapped: Page do
  rule "clk reset"
    resets > 0
  ==>
  begin
    resets := resets - 1;
    Reset(mapped);
  end;
end;

-- properties

invariant "page installed in two ways"
  forall a: Way do forall b: Way do
    a = b | !(tlb[a].valid & tlb[b].valid & tlb[a].page = tlb[b].page)
  end end;

invariant "waiting request without its walk"
  forall i: Port do forall k: Index do
    queue[i][k].state != E_WALK
    | (walk[queue[i][k].slot].state = W_READ
       & walk[queue[i][k].slot].page = queue[i][k].page
       & axi_busy[queue[i][k].slot])
  end end;

invariant "walk without its AXI read"
  forall s: Slot do
    walk[s].state != W_READ | axi_busy[s]
  end;

-- Deadlock is checked as a state with no enabled rule, so the stutter
-- below keeps a fully drained state from counting as one.
rule "idle"
  phase = P_RUN & cmd = C_NONE
  & forall i: Port do forall k: Index do queue[i][k].state = E_FREE end end
==>
begin
end;
