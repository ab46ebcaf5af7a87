-- Paging read-then-update pipeline, cycle by cycle

const
  ENTRIES: 2;
  FRAMES: 2;
  TAGS: 2;
  LIMIT: 2;

  -- Stalls added to the paging rules, described in the paging model document.
  -- With both false the pipeline has only the stalls the rules state.
  PORT_STALL: true;
  ENTRY_STALL: true;
  WRITE_IF_INVALID: true;

type
  entry_t: scalarset(ENTRIES);
  frame_t: scalarset(FRAMES);
  slot_t: 0..FRAMES-1;
  tag_t: 0..TAGS-1;
  fifo_t: 0..LIMIT-1;
  count_t: 0..LIMIT;

  -- good: the frame holds the entry's current window (checker only)
  row_t: record
    page: frame_t;
    tag: tag_t;
    filled: boolean;
    good: boolean;
  end;

  op_t: enum { OpNone, OpLookup, OpCompletion, OpRead, OpClear, OpWrite, OpRelease };

  -- the update stage
  update_t: record
    op: op_t;
    entry: entry_t;
    tag: tag_t;
    pop: boolean;
    frame: frame_t;
    slot: slot_t;
    valid: boolean;
    row: row_t;
    fail: boolean;
  end;

  write_t: enum { Waiting, Unissued, Landed, Completing };

  flight_t: record
    entry: entry_t;
    tag: tag_t;
    frame: frame_t;
    write: write_t;
    failed: boolean;
  end;

  request_t: record
    entry: entry_t;
    tag: tag_t;
  end;

  apb_state_t: enum { ApbWait, ApbPipe, ApbDone };
  apb_t: record
    op: op_t;
    state: apb_state_t;
    entry: entry_t;
    frame: frame_t;
    fail: boolean;
    valid: boolean;
    data: frame_t;
  end;

var
  init: boolean;
  valid: array [entry_t] of boolean;
  table: array [entry_t] of row_t;
  free: array [slot_t] of frame_t;
  free_head: slot_t;
  free_count: 0..FRAMES;
  update: update_t;
  flight: array [fifo_t] of flight_t;
  flight_count: count_t;
  desc_count: count_t;

  lookup: request_t;
  apb: apb_t;
  known: array [entry_t] of frame_t;
  known_invalid: array [entry_t] of boolean;
  held: array [frame_t] of boolean;

function busy(e: entry_t): boolean;
begin
  return exists j: fifo_t do j < flight_count & flight[j].entry = e endexists;
end;

function mapped(f: frame_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if valid[e] & table[e].page = f then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a release in the update stage has taken its slot but not written it yet
function listed(f: frame_t): 0..FRAMES;
var n: 0..FRAMES;
    s: slot_t;
begin
  n := 0;
  for j: slot_t do
    if j < free_count then
      s := (free_head + j) % FRAMES;
      if update.op = OpRelease & !update.fail & update.slot = s then
        if update.frame = f then
          n := n + 1;
        end;
      elsif free[s] = f then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- popped in the read stage, written to the table in the update stage
function popping(f: frame_t): boolean;
begin
  return update.op = OpLookup & update.pop & update.frame = f;
end;

function owned(f: frame_t): boolean;
begin
  if apb.op = OpClear & apb.state = ApbDone & known[apb.entry] = f then
    return true;
  elsif apb.op = OpRelease & apb.state != ApbWait & apb.frame = f
        & !(apb.state = ApbDone & apb.fail) & !(update.op = OpRelease & update.fail) then
    return false;
  elsif apb.op = OpWrite & apb.state = ApbDone & !apb.fail & apb.frame = f then
    return false;
  else
    return held[f];
  end;
end;

procedure clear_apb();
begin
  undefine apb;
  apb.op := OpNone;
end;

procedure clear_update();
begin
  undefine update;
  update.op := OpNone;
end;

procedure reset_block();
begin
  init := true;
  for e: entry_t do
    valid[e] := false;
    known_invalid[e] := false;
  end;
  undefine table;
  undefine free;
  free_head := 0;
  free_count := 0;
  clear_update();
  undefine flight;
  flight_count := 0;
  desc_count := 0;
  undefine lookup;
  clear_apb();
  undefine known;
  for f: frame_t do
    held[f] := false;
  end;
end;

startstate "after rst_n"
begin
  reset_block();
end;

-- egress
ruleset e: entry_t; t: tag_t do
  rule "page closes"
    isundefined(lookup.entry) & flight_count < LIMIT
  ==>
  begin
    lookup.entry := e;
    lookup.tag := t;
  end;
end;

-- the page's writes land and the last response returns
ruleset written: boolean; failed: boolean do
  rule "page written"
    (written | failed)
    & exists j: fifo_t do j < flight_count & flight[j].write = Unissued endexists
  ==>
  var found: boolean;
      e: entry_t;
  begin
    found := false;
    for j: fifo_t do
      if !found & j < flight_count & flight[j].write = Unissued then
        found := true;
        if written then
          for i: entry_t do
            if valid[i] & table[i].page = flight[j].frame then
              table[i].good := i = flight[j].entry & table[i].tag = flight[j].tag;
            end;
          end;
        end;
        flight[j].write := Landed;
        flight[j].failed := failed;
      end;
    end;
  end;
end;

-- software on APB; the handshake spaces its accesses many cycles apart
ruleset e: entry_t do
  rule "software reads entry"
    apb.op = OpNone & !init
  ==>
  begin
    apb.op := OpRead;
    apb.state := ApbWait;
    apb.entry := e;
  end;

  rule "software clears entry"
    apb.op = OpNone & !init & !isundefined(known[e])
  ==>
  begin
    apb.op := OpClear;
    apb.state := ApbWait;
    apb.entry := e;
  end;
end;

ruleset e: entry_t; f: frame_t do
  rule "software writes entry"
    apb.op = OpNone & !init & held[f] & known_invalid[e]
  ==>
  begin
    apb.op := OpWrite;
    apb.state := ApbWait;
    apb.entry := e;
    apb.frame := f;
  end;
end;

ruleset f: frame_t do
  rule "software releases frame"
    apb.op = OpNone & !init & held[f]
  ==>
  begin
    apb.op := OpRelease;
    apb.state := ApbWait;
    apb.frame := f;
  end;
end;

rule "software takes APB response"
  apb.op != OpNone & apb.state = ApbDone
==>
var e: entry_t;
begin
  switch apb.op
  case OpRead:
    e := apb.entry;
    if apb.valid then
      known[e] := apb.data;
      known_invalid[e] := false;
    else
      undefine known[e];
      known_invalid[e] := true;
    end;
  case OpClear:
    e := apb.entry;
    held[known[e]] := true;
    undefine known[e];
    known_invalid[e] := true;
  case OpWrite:
    e := apb.entry;
    if !apb.fail then
      held[apb.frame] := false;
      known[e] := apb.frame;
    end;
    known_invalid[e] := false;
  case OpRelease:
    assert !apb.fail "release of a held frame refused";
    held[apb.frame] := false;
  end;
  clear_apb();
end;

-- presetn while the access still waits: the clk side abandons it
rule "presetn"
  apb.op != OpNone & apb.state = ApbWait
==>
begin
  clear_apb();
end;

-- one clk cycle of paging
ruleset ready: boolean do
  rule "clock"
    true
  ==>
  var start: op_t;
      e: entry_t;
      u: entry_t;
      port_table: 0..2;
      port_free: 0..2;
      table_write: boolean;
      old_valid: array [entry_t] of boolean;
      old_table: array [entry_t] of row_t;
      old_free: array [slot_t] of frame_t;
      n: 0..FRAMES;
      release_write: boolean;
      release_slot: slot_t;
      release_frame: frame_t;
      row: row_t;
  begin
    -- free list reload, one word a cycle
    if init then
      n := 0;
      for f: frame_t do
        free[n] := f;
        n := n + 1;
      end;
      free_head := 0;
      free_count := FRAMES;
      init := false;
      return;
    end;

    old_valid := valid;
    old_table := table;
    old_free := free;
    table_write := update.op = OpLookup | update.op = OpCompletion
                   | (update.op = OpWrite & !update.fail);
    port_table := 0;
    port_free := 0;
    if table_write then
      port_table := 1;
    end;
    release_write := update.op = OpRelease & !update.fail;
    if release_write then
      port_free := 1;
      release_slot := update.slot;
      release_frame := update.frame;
    end;

    -- read stage: pick one request
    start := OpNone;
    if flight_count > 0 & flight[0].write = Landed
       & !(PORT_STALL & table_write)
       & !(ENTRY_STALL & update.op != OpNone & update.op != OpRelease
           & update.entry = flight[0].entry) then
      start := OpCompletion;
      e := flight[0].entry;
    elsif apb.op != OpNone & apb.state = ApbWait
          & (apb.op = OpRelease | !busy(apb.entry))
          & !(PORT_STALL & table_write & apb.op = OpRead)
          & !(ENTRY_STALL & apb.op != OpRelease & update.op != OpNone
              & update.op != OpRelease & update.entry = apb.entry) then
      start := apb.op;
      if apb.op != OpRelease then
        e := apb.entry;
      end;
    elsif !isundefined(lookup.entry)
          & !busy(lookup.entry) & flight_count + desc_count < LIMIT
          & (valid[lookup.entry] | free_count > 0)
          & !(PORT_STALL & table_write & valid[lookup.entry])
          & !(ENTRY_STALL & update.op != OpNone & update.op != OpRelease
              & update.entry = lookup.entry) then
      start := OpLookup;
      e := lookup.entry;
    end;

    -- update stage
    switch update.op
    case OpNone:
    case OpLookup:
      u := update.entry;
      if update.pop then
        valid[u] := true;
        table[u].page := update.frame;
        table[u].tag := update.tag;
        table[u].filled := false;
        table[u].good := false;
      elsif update.row.tag = update.tag then
        table[u] := update.row;
        table[u].filled := false;
      else
        table[u] := update.row;
        table[u].tag := update.tag;
        table[u].filled := false;
        table[u].good := false;
      end;
      for j: fifo_t do
        if j < flight_count & flight[j].entry = u & flight[j].write = Waiting then
          flight[j].frame := table[u].page;
          flight[j].write := Unissued;
        end;
      end;
    case OpCompletion:
      u := update.entry;
      assert flight_count > 0 & flight[0].entry = u & flight[0].write = Completing
             "completion out of lookup order";
      row := update.row;
      if !flight[0].failed then
        row.filled := true;
      end;
      table[u] := row;
      assert desc_count < LIMIT "no room for the descriptor";
      desc_count := desc_count + 1;
      for j: fifo_t do
        if j < LIMIT - 1 then
          flight[j] := flight[j + 1];
        end;
      end;
      undefine flight[LIMIT - 1];
      flight_count := flight_count - 1;
    case OpRead:
      apb.valid := update.valid;
      if update.valid then
        apb.data := update.row.page;
      end;
      apb.state := ApbDone;
    case OpClear:
      valid[update.entry] := false;
      undefine table[update.entry];
      apb.state := ApbDone;
    case OpWrite:
      if !update.fail then
        valid[update.entry] := true;
        table[update.entry].page := apb.frame;
        table[update.entry].tag := 0;
        table[update.entry].filled := false;
        table[update.entry].good := false;
      end;
      apb.fail := update.fail;
      apb.state := ApbDone;
    case OpRelease:
      if !update.fail then
        free[update.slot] := update.frame;
      end;
      apb.fail := update.fail;
      apb.state := ApbDone;
    end;

    -- read stage, against the state before this cycle's update
    clear_update();
    if start != OpNone then
      update.op := start;
    end;
    switch start
    case OpNone:
    case OpLookup:
      update.entry := e;
      update.tag := lookup.tag;
      update.pop := !old_valid[e];
      if old_valid[e] then
        port_table := port_table + 1;
        update.row := old_table[e];
      else
        -- a release writing this word hands its new value to the pop
        if release_write then
          if release_slot = free_head then
            update.frame := release_frame;
          else
            update.frame := old_free[free_head];
          end;
        else
          port_free := port_free + 1;
          update.frame := old_free[free_head];
        end;
        free_head := (free_head + 1) % FRAMES;
        free_count := free_count - 1;
      end;
      flight[flight_count].entry := e;
      flight[flight_count].tag := lookup.tag;
      flight[flight_count].write := Waiting;
      flight[flight_count].failed := false;
      flight_count := flight_count + 1;
      undefine lookup;
    case OpCompletion:
      port_table := port_table + 1;
      update.entry := e;
      update.row := old_table[e];
      flight[0].write := Completing;
    case OpRead:
      port_table := port_table + 1;
      update.entry := e;
      update.valid := old_valid[e];
      if old_valid[e] then
        update.row := old_table[e];
      end;
      apb.state := ApbPipe;
    case OpClear:
      update.entry := e;
      apb.state := ApbPipe;
    case OpWrite:
      update.entry := e;
      update.fail := WRITE_IF_INVALID & old_valid[e];
      apb.state := ApbPipe;
    case OpRelease:
      update.frame := apb.frame;
      update.fail := free_count = FRAMES;
      if !update.fail then
        port_free := port_free + 1;
        update.slot := (free_head + free_count) % FRAMES;
        free_count := free_count + 1;
      end;
      apb.state := ApbPipe;
    end;

    assert port_table <= 1 "page table RAM accessed twice in one cycle";
    assert port_free <= 1 "free-list RAM accessed twice in one cycle";

    -- descriptor output
    if ready & desc_count > 0 then
      desc_count := desc_count - 1;
    end;
  end;
end;

-- ownership
invariant "no frame mapped by two entries"
  forall f: frame_t do mapped(f) <= 1 endforall;

invariant "every frame exactly once free, mapped or held by software"
  init | forall f: frame_t do
    listed(f) + mapped(f) + (popping(f) ? 1 : 0) + (owned(f) ? 1 : 0) = 1
  endforall;

invariant "in-flight page stays mapped"
  forall j: fifo_t do
    j >= flight_count | flight[j].write = Waiting
    | (valid[flight[j].entry] & table[flight[j].entry].page = flight[j].frame)
  endforall;

-- data
invariant "filled token lies in its window's frame"
  forall e: entry_t do !valid[e] | !table[e].filled | table[e].good endforall;

-- progress
liveness "egress drains"
  isundefined(lookup.entry) & flight_count = 0;

liveness "descriptors drain"
  desc_count = 0;

liveness "APB access completes"
  apb.op = OpNone;
