-- Lookup pipeline of one chalkline-MMU copy, one rule firing per clk edge

-- Both pages fall in the one modelled set. Between two "clock" firings the
-- other rules stand for what arrives during that cycle: accepts, R beats,
-- page-table writes, invalidation commands and port handshakes.

const
  PORTS: 2;
  DEPTH: 2;
  PAGES: 2;
  WAYS: 2;

  -- edges from write output to SRAM sample, and how long a refill stays
  -- in the compare list after its output
  WRITE_EDGES: 4;
  HISTORY: 6;

  -- environment budgets
  REQUESTS: 3;
  TABLE_WRITES: 1;
  COMMANDS: 1;

type
  Port: 0..PORTS-1;
  Index: scalarset(DEPTH);
  Age: 0..DEPTH-1;
  Page: scalarset(PAGES);
  Way: 0..WAYS-1;
  Value: 0..1;
  ValueSet: array[Value] of boolean;
  WayMask: array[Way] of boolean;
  WriteAge: 0..HISTORY;

  EntryState: enum { E_FREE, E_UTLB, E_WAIT_READ, E_READ, E_WALK, E_DONE };

  Entry: record
    state: EntryState;
    age: Age;
    page: Page;
    resp: Value;
    legal: ValueSet;
    current: boolean;
  end;

  Owner: enum { O_PORT, O_REFILL, O_SWEEP };

  -- result is taken when the SRAM samples the address
  Read: record
    valid: boolean;
    owner: Owner;
    port: Port;
    entry: Index;
    hit: WayMask;
    value: array[Way] of Value;
    vacant: WayMask;
  end;

  -- a held write, kept after the SRAM sample while it is in the history
  Write: record
    valid: boolean;
    refill: boolean;
    ways: WayMask;
    page: Page;
    value: Value;
    current: boolean;
  end;

  WalkState: enum { W_IDLE, W_AXI, W_REFILL_WAIT, W_REFILL_READ };

  TlbWay: record
    valid: boolean;
    page: Page;
    value: Value;
  end;

  MicroEntry: record
    valid: boolean;
    page: Page;
    value: Value;
  end;

  CmdState: enum { C_NONE, C_READ_WAIT, C_READ, C_DRAIN };

  Grant: enum { G_NONE, G_PORT0, G_PORT1, G_REFILL, G_SWEEP };

var
  table_leaf: array[Page] of Value;
  allowed: array[Page] of ValueSet;
  since_cmd: array[Page] of ValueSet;

  queue: array[Port] of array[Index] of Entry;
  micro: array[Port] of MicroEntry;

  tlb: array[Way] of TlbWay;
  read_pipe: array[0..2] of Read;
  write_pipe: array[0..HISTORY-1] of Write;

  walk_state: WalkState;
  walk_page: Page;
  walk_current: boolean;
  walk_value: Value;

  cmd: CmdState;
  cmd_page: Page;
  cmd_write_age: WriteAge;

  requests: 0..REQUESTS;
  table_writes: 0..TABLE_WRITES;
  commands: 0..COMMANDS;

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

function Waiting(port: Port): boolean;
begin
  return exists k: Index do queue[port][k].state = E_WAIT_READ end;
end;

procedure ClearRead(var r: Read);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearWrite(var w: Write);
begin
  undefine w;
  w.valid := false;
end;

procedure Respond(port: Port; k: Index; value: Value);
begin
  queue[port][k].state := E_DONE;
  queue[port][k].resp := value;
  undefine queue[port][k].current;
end;

-- micro-TLB fill, only with data of the current generation
procedure FillMicro(port: Port; page: Page; value: Value; current: boolean);
begin
  if current then
    micro[port].valid := true;
    micro[port].page := page;
    micro[port].value := value;
  end;
end;

-- newest refill of the page still in the history, if any
function HistoryHit(page: Page): WriteAge;
var found: WriteAge;
begin
  found := HISTORY;
  for a := HISTORY-1 to 0 by -1 do
    if write_pipe[a].valid & write_pipe[a].refill & write_pipe[a].current
       & write_pipe[a].page = page then
      found := a;
    end;
  end;
  return found;
end;

-- miss after the main-TLB compare: join, walk or read again
procedure Miss(port: Port; k: Index);
var page: Page;
var age: WriteAge;
begin
  page := queue[port][k].page;
  age := HistoryHit(page);
  if walk_state = W_AXI & walk_page = page & walk_current then
    queue[port][k].state := E_WALK;
    undefine queue[port][k].current;
  elsif walk_state != W_IDLE & walk_state != W_AXI & walk_page = page & walk_current then
    Respond(port, k, walk_value);
    FillMicro(port, page, walk_value, true);
  elsif age < HISTORY then
    Respond(port, k, write_pipe[age].value);
    FillMicro(port, page, write_pipe[age].value, true);
  elsif walk_state = W_IDLE then
    if cmd = C_NONE then
      assert !(exists w: Way do tlb[w].valid & tlb[w].page = page end)
        "walk started for a page that the TLB holds";
    end;
    walk_state := W_AXI;
    walk_page := page;
    walk_current := true;
    queue[port][k].state := E_WALK;
    undefine queue[port][k].current;
  else
    -- a miss that finds the slot busy reads the TLB again
    queue[port][k].state := E_WAIT_READ;
    undefine queue[port][k].current;
  end;
end;

procedure Decide(r: Read);
var way: Way;
var found: boolean;
var mask: WayMask;
var age: WriteAge;
begin
  switch r.owner
  case O_PORT:
    found := false;
    for w: Way do
      if !found & r.hit[w] then
        found := true;
        FillMicro(r.port, queue[r.port][r.entry].page, r.value[w], queue[r.port][r.entry].current);
        Respond(r.port, r.entry, r.value[w]);
      end;
    end;
    if !found then
      Miss(r.port, r.entry);
    end;

  case O_REFILL:
    -- overwrite the way that already holds the page, else a vacant way
    found := false;
    for w: Way do
      if !found & r.hit[w] then
        found := true;
        way := w;
      end;
    end;
    for w: Way do
      if !found & r.vacant[w] then
        found := true;
        way := w;
      end;
    end;
    if !found then
      way := 0;
    end;
    if walk_current then
      assert write_pipe[0].valid = false "two writes decided at one edge";
      write_pipe[0].valid := true;
      write_pipe[0].refill := true;
      for w: Way do
        write_pipe[0].ways[w] := (w = way);
      end;
      write_pipe[0].page := walk_page;
      write_pipe[0].value := walk_value;
      write_pipe[0].current := true;
    end;
    walk_state := W_IDLE;
    undefine walk_page;
    undefine walk_current;
    undefine walk_value;

  case O_SWEEP:
    -- ways of unseen refills of the page are cleared as well
    for w: Way do
      mask[w] := r.hit[w];
    end;
    for a := 0 to HISTORY-1 do
      if write_pipe[a].valid & write_pipe[a].refill & write_pipe[a].page = cmd_page then
        for w: Way do
          if write_pipe[a].ways[w] then
            mask[w] := true;
          end;
        end;
      end;
    end;
    assert write_pipe[0].valid = false "two writes decided at one edge";
    write_pipe[0].valid := true;
    write_pipe[0].refill := false;
    write_pipe[0].ways := mask;
    undefine write_pipe[0].page;
    undefine write_pipe[0].value;
    write_pipe[0].current := true;
    cmd := C_DRAIN;
    cmd_write_age := 0;
  end;
end;

ruleset mapped: Value do
startstate "reset"
begin
  for p: Page do
    table_leaf[p] := mapped;
    for v: Value do
      allowed[p][v] := (v = mapped);
    end;
  end;
  undefine since_cmd;
  for i: Port do
    for k: Index do
      undefine queue[i][k];
      queue[i][k].state := E_FREE;
    end;
    undefine micro[i];
    micro[i].valid := false;
  end;
  for w: Way do
    undefine tlb[w];
    tlb[w].valid := false;
  end;
  for s := 0 to 2 do
    ClearRead(read_pipe[s]);
  end;
  for a := 0 to HISTORY-1 do
    ClearWrite(write_pipe[a]);
  end;
  walk_state := W_IDLE;
  undefine walk_page;
  undefine walk_current;
  undefine walk_value;
  cmd := C_NONE;
  undefine cmd_page;
  undefine cmd_write_age;
  requests := REQUESTS;
  table_writes := TABLE_WRITES;
  commands := COMMANDS;
end;
end;

-- clk edge

ruleset grant: Grant do
  rule "clock"
    -- the SRAM port is kept free at the edge that samples a held write
    (grant = G_NONE
     & !((Waiting(0) | Waiting(1) | walk_state = W_REFILL_WAIT | cmd = C_READ_WAIT)
         & !write_pipe[WRITE_EDGES-2].valid))
    | (grant = G_PORT0 & Waiting(0) & !write_pipe[WRITE_EDGES-2].valid)
    | (grant = G_PORT1 & Waiting(1) & !write_pipe[WRITE_EDGES-2].valid)
    | (grant = G_REFILL & walk_state = W_REFILL_WAIT & !write_pipe[WRITE_EDGES-2].valid)
    | (grant = G_SWEEP & cmd = C_READ_WAIT & !write_pipe[WRITE_EDGES-2].valid)
  ==>
  var decided: Read;
  var chosen: boolean;
  var port: Port;
  begin
    -- held writes move on, one reaches the SRAM
    for a := HISTORY-1 to 1 by -1 do
      write_pipe[a] := write_pipe[a-1];
    end;
    ClearWrite(write_pipe[0]);
    if write_pipe[WRITE_EDGES].valid then
      assert !(read_pipe[0].valid) "read and write sampled at one edge";
      for w: Way do
        if write_pipe[WRITE_EDGES].ways[w] then
          if write_pipe[WRITE_EDGES].refill then
            tlb[w].valid := true;
            tlb[w].page := write_pipe[WRITE_EDGES].page;
            tlb[w].value := write_pipe[WRITE_EDGES].value;
          else
            undefine tlb[w];
            tlb[w].valid := false;
          end;
        end;
      end;
    end;

    -- invalidation acknowledged when its write has been sampled
    if cmd = C_DRAIN then
      if cmd_write_age = WRITE_EDGES - 1 then
        allowed[cmd_page] := since_cmd[cmd_page];
        undefine since_cmd;
        cmd := C_NONE;
        undefine cmd_page;
        undefine cmd_write_age;
      else
        cmd_write_age := cmd_write_age + 1;
      end;
    end;

    -- read pipeline: compare, core input, SRAM sample
    decided := read_pipe[2];
    read_pipe[2] := read_pipe[1];
    read_pipe[1] := read_pipe[0];
    ClearRead(read_pipe[0]);
    if read_pipe[1].valid then
      for w: Way do
        read_pipe[1].vacant[w] := !tlb[w].valid;
        if tlb[w].valid then
          read_pipe[1].value[w] := tlb[w].value;
        end;
        switch read_pipe[1].owner
        case O_PORT:
          read_pipe[1].hit[w] := tlb[w].valid & tlb[w].page = queue[read_pipe[1].port][read_pipe[1].entry].page;
        case O_REFILL:
          read_pipe[1].hit[w] := tlb[w].valid & tlb[w].page = walk_page;
        case O_SWEEP:
          read_pipe[1].hit[w] := tlb[w].valid & tlb[w].page = cmd_page;
        end;
      end;
      for w: Way do
        if !read_pipe[1].hit[w] then
          undefine read_pipe[1].value[w];
        end;
      end;
    end;
    if decided.valid then
      Decide(decided);
    end;

    -- micro-TLB lookups of the requests taken last cycle
    for i: Port do
      for k: Index do
        if queue[i][k].state = E_UTLB then
          if micro[i].valid & micro[i].page = queue[i][k].page then
            Respond(i, k, micro[i].value);
          else
            queue[i][k].state := E_WAIT_READ;
            queue[i][k].current := true;
          end;
        end;
      end;
    end;

    -- main-TLB read, oldest waiting request of the granted port
    if grant = G_PORT0 | grant = G_PORT1 then
      if grant = G_PORT0 then
        port := 0;
      else
        port := 1;
      end;
      chosen := false;
      for age := 0 to DEPTH-1 do
        for k: Index do
          if !chosen & queue[port][k].state = E_WAIT_READ & queue[port][k].age = age then
            chosen := true;
            queue[port][k].state := E_READ;
            -- data read while an invalidation runs may be stale, so it
            -- answers its own request but fills no micro-TLB
            queue[port][k].current := (cmd = C_NONE);
            read_pipe[0].valid := true;
            read_pipe[0].owner := O_PORT;
            read_pipe[0].port := port;
            read_pipe[0].entry := k;
          end;
        end;
      end;
    elsif grant = G_REFILL then
      walk_state := W_REFILL_READ;
      read_pipe[0].valid := true;
      read_pipe[0].owner := O_REFILL;
    elsif grant = G_SWEEP then
      cmd := C_READ;
      read_pipe[0].valid := true;
      read_pipe[0].owner := O_SWEEP;
    end;
  end;
end;

-- during a cycle

ruleset port: Port; page: Page do
  rule "accept"
    requests > 0 & Occupied(port) < DEPTH
    & !(exists k: Index do queue[port][k].state = E_UTLB end)
  ==>
  var placed: boolean;
  var age: Age;
  begin
    requests := requests - 1;
    age := Occupied(port);
    placed := false;
    for k: Index do
      if !placed & queue[port][k].state = E_FREE then
        placed := true;
        queue[port][k].state := E_UTLB;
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
    undefine queue[port][k];
    queue[port][k].state := E_FREE;
    for j: Index do
      if queue[port][j].state != E_FREE then
        queue[port][j].age := queue[port][j].age - 1;
      end;
    end;
  end;
end;

rule "R beat"
  walk_state = W_AXI
==>
var value: Value;
begin
  value := table_leaf[walk_page];
  walk_value := value;
  for i: Port do
    for k: Index do
      if queue[i][k].state = E_WALK then
        Respond(i, k, value);
        FillMicro(i, walk_page, value, walk_current);
      end;
    end;
  end;
  if walk_current then
    walk_state := W_REFILL_WAIT;
  else
    walk_state := W_IDLE;
    undefine walk_page;
    undefine walk_current;
    undefine walk_value;
  end;
end;

ruleset p: Page; v: Value do
  rule "write page table"
    table_writes > 0 & table_leaf[p] != v
  ==>
  begin
    table_writes := table_writes - 1;
    table_leaf[p] := v;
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

-- INV_VA: the generation advances and the micro-TLBs drop the page at once
ruleset p: Page do
  rule "invalidate VA"
    commands > 0 & cmd = C_NONE
  ==>
  begin
    commands := commands - 1;
    cmd := C_READ_WAIT;
    cmd_page := p;
    for q: Page do
      for v: Value do
        since_cmd[q][v] := (v = table_leaf[q]);
      end;
    end;
    for i: Port do
      if micro[i].valid & micro[i].page = p then
        undefine micro[i];
        micro[i].valid := false;
      end;
      for k: Index do
        if queue[i][k].state = E_READ then
          queue[i][k].current := false;
        end;
      end;
    end;
    if walk_state != W_IDLE then
      walk_current := false;
    end;
    for a := 0 to HISTORY-1 do
      if write_pipe[a].valid & write_pipe[a].refill then
        write_pipe[a].current := false;
      end;
    end;
  end;
end;

-- properties

invariant "page installed in two ways"
  forall a: Way do forall b: Way do
    a = b | !(tlb[a].valid & tlb[b].valid & tlb[a].page = tlb[b].page)
  end end;

invariant "micro-TLB holds an invalidated page"
  forall i: Port do
    !(micro[i].valid & cmd = C_NONE & !allowed[micro[i].page][micro[i].value])
  end;

liveness "ports drain"
  cmd = C_NONE & walk_state = W_IDLE
  & forall i: Port do forall k: Index do queue[i][k].state = E_FREE end end;
