-- Paging page ownership protocol, message level

const
  ENTRIES: 2;
  FRAMES: 2;
  TOKENS: 1;
  MASKS: 1;
  TAGS: 2;
  LIMIT: 2;

  -- Fixes to the paging rules, described in the paging model document.
  -- Setting one to false brings back the rule as first written.
  FABRIC_RESET: true;
  RELEASE_COUNT: true;
  WRITE_IF_INVALID: true;

type
  entry_t: scalarset(ENTRIES);
  frame_t: scalarset(FRAMES);
  ring_t: 0..FRAMES-1;
  token_t: 0..TOKENS-1;
  tag_t: 0..TAGS-1;
  mask_t: 1..MASKS;
  slot_t: 0..LIMIT-1;
  count_t: 0..LIMIT;

  -- good[k]: the frame holds token k of the entry's current window
  row_t: record
    page: frame_t;
    tag: tag_t;
    filled: array [token_t] of boolean;
    good: array [token_t] of boolean;
  end;

  write_state_t: enum { Unissued, Issued, Landed, Responded };

  -- paging's in-flight table and egress's outstanding pages, in lookup order
  flight_t: record
    entry: entry_t;
    tag: tag_t;
    mask: mask_t;
    frame: frame_t;
    evict: boolean;
    write: write_state_t;
    failed: boolean;
  end;

  -- writes left in the fabric by rst_n
  stale_t: record
    entry: entry_t;
    tag: tag_t;
    mask: mask_t;
    frame: frame_t;
    landed: boolean;
  end;

  pending_t: record
    entry: entry_t;
    tag: tag_t;
    mask: mask_t;
  end;

  apb_op_t: enum { ApbNone, ApbClear, ApbWrite, ApbRelease };
  apb_t: record
    op: apb_op_t;
    entry: entry_t;
    frame: frame_t;
    done: boolean;
    fail: boolean;
  end;

  power_t: enum { PowerOn, PowerDraining, PowerOff };

var
  -- paging
  init: boolean;
  valid: array [entry_t] of boolean;
  table: array [entry_t] of row_t;
  free: array [ring_t] of frame_t;
  free_head: ring_t;
  free_count: 0..FRAMES;
  flight: array [slot_t] of flight_t;
  flight_count: count_t;
  desc_count: count_t;

  -- egress and fabric
  pending: pending_t;
  stale: array [slot_t] of stale_t;
  stale_count: count_t;

  -- software
  apb: apb_t;
  known: array [entry_t] of frame_t;
  known_invalid: array [entry_t] of boolean;
  held: array [frame_t] of boolean;

  power: power_t;
  resets: 0..1;

function has(mask: mask_t; k: token_t): boolean;
begin
  if k = 0 then
    return mask != 2;
  else
    return mask != 1;
  end;
end;

function busy(e: entry_t): boolean;
begin
  return exists j: slot_t do j < flight_count & flight[j].entry = e endexists;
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

function listed(f: frame_t): 0..FRAMES;
var n: 0..FRAMES;
begin
  n := 0;
  for j: ring_t do
    if !isundefined(free[j]) & free[j] = f then
      n := n + 1;
    end;
  end;
  return n;
end;

-- held by software, counting an access that is done but not yet acknowledged
function owned(f: frame_t): boolean;
begin
  if apb.op = ApbClear & apb.done & known[apb.entry] = f then
    return true;
  elsif (apb.op = ApbRelease | apb.op = ApbWrite) & apb.done & !apb.fail
        & apb.frame = f then
    return false;
  else
    return held[f];
  end;
end;

function egress_idle(): boolean;
begin
  return isundefined(pending.entry) & flight_count = 0;
end;

procedure pop_flight();
begin
  for j: slot_t do
    if j < LIMIT - 1 then
      flight[j] := flight[j + 1];
    end;
  end;
  undefine flight[LIMIT - 1];
  flight_count := flight_count - 1;
end;

procedure pop_stale();
begin
  for j: slot_t do
    if j < LIMIT - 1 then
      stale[j] := stale[j + 1];
    end;
  end;
  undefine stale[LIMIT - 1];
  stale_count := stale_count - 1;
end;

procedure clear_apb();
begin
  undefine apb;
  apb.op := ApbNone;
end;

-- a write of (e, t) lands on frame f
procedure land(e: entry_t; t: tag_t; m: mask_t; f: frame_t);
begin
  for i: entry_t do
    if valid[i] & table[i].page = f then
      for k: token_t do
        if has(m, k) then
          table[i].good[k] := i = e & table[i].tag = t;
        end;
      end;
    end;
  end;
end;

-- rst_n: whole block, and the sequencer back to off
procedure reset_block();
begin
  if !FABRIC_RESET then
    for j: slot_t do
      if j < flight_count & flight[j].write != Unissued
         & flight[j].write != Responded then
        stale[stale_count].entry := flight[j].entry;
        stale[stale_count].tag := flight[j].tag;
        stale[stale_count].mask := flight[j].mask;
        stale[stale_count].frame := flight[j].frame;
        stale[stale_count].landed := flight[j].write = Landed;
        stale_count := stale_count + 1;
      end;
    end;
  end;

  init := true;
  for e: entry_t do
    valid[e] := false;
    known_invalid[e] := false;
  end;
  undefine table;
  undefine free;
  free_head := 0;
  free_count := 0;
  undefine flight;
  flight_count := 0;
  desc_count := 0;
  undefine pending;

  clear_apb();
  undefine known;
  for f: frame_t do
    held[f] := false;
  end;
  power := PowerOff;
end;

startstate "power-on"
begin
  undefine stale;
  stale_count := 0;
  undefine flight;
  flight_count := 0;
  resets := 1;
  reset_block();
end;

rule "rst_n"
  resets > 0
==>
begin
  resets := resets - 1;
  reset_block();
end;

rule "free list reloaded"
  init
==>
var n: 0..FRAMES;
begin
  n := 0;
  for f: frame_t do
    free[n] := f;
    n := n + 1;
  end;
  free_head := 0;
  free_count := FRAMES;
  init := false;
end;

-- sequencer
rule "power-down request"
  power = PowerOn
==>
begin
  power := PowerDraining;
end;

rule "egress idle, clamp, kv_rst, clock off"
  power = PowerDraining & egress_idle()
==>
begin
  power := PowerOff;
end;

rule "power-up"
  power = PowerOff & !init
==>
begin
  power := PowerOn;
end;

-- egress
ruleset e: entry_t; t: tag_t; m: mask_t do
  rule "page closes"
    power = PowerOn & isundefined(pending.entry) & flight_count < LIMIT
  ==>
  begin
    pending.entry := e;
    pending.tag := t;
    pending.mask := m;
  end;
end;

-- Lookup(i, tag, tokmask); a refused lookup leaves the page pending
rule "lookup"
  !isundefined(pending.entry) & power != PowerOff
  & !init & !busy(pending.entry) & flight_count + desc_count < LIMIT
  & (valid[pending.entry] | free_count > 0)
==>
var e: entry_t;
    f: frame_t;
    evict: boolean;
begin
  e := pending.entry;
  if !valid[e] then
    f := free[free_head];
    undefine free[free_head];
    free_head := (free_head + 1) % FRAMES;
    free_count := free_count - 1;
    valid[e] := true;
    table[e].page := f;
    table[e].tag := pending.tag;
    for k: token_t do
      table[e].filled[k] := false;
      table[e].good[k] := false;
    end;
    evict := false;
  elsif table[e].tag = pending.tag then
    f := table[e].page;
    for k: token_t do
      if has(pending.mask, k) then
        table[e].filled[k] := false;
      end;
    end;
    evict := false;
  else
    f := table[e].page;
    table[e].tag := pending.tag;
    for k: token_t do
      table[e].filled[k] := false;
      table[e].good[k] := false;
    end;
    evict := true;
  end;

  flight[flight_count].entry := e;
  flight[flight_count].tag := pending.tag;
  flight[flight_count].mask := pending.mask;
  flight[flight_count].frame := f;
  flight[flight_count].evict := evict;
  flight[flight_count].write := Unissued;
  flight[flight_count].failed := false;
  flight_count := flight_count + 1;
  undefine pending;
end;

-- AXI, one ID: writes go out, land and respond in order
rule "egress issues write"
  power != PowerOff
  & exists j: slot_t do j < flight_count & flight[j].write = Unissued endexists
==>
var found: boolean;
begin
  found := false;
  for j: slot_t do
    if !found & j < flight_count & flight[j].write = Unissued then
      flight[j].write := Issued;
      found := true;
    end;
  end;
end;

ruleset written: boolean; failed: boolean do
  rule "write lands"
    (written | failed) & stale_count = 0
    & exists j: slot_t do j < flight_count & flight[j].write = Issued endexists
  ==>
  var found: boolean;
  begin
    found := false;
    for j: slot_t do
      if !found & j < flight_count & flight[j].write = Issued then
        if written then
          land(flight[j].entry, flight[j].tag, flight[j].mask, flight[j].frame);
        end;
        flight[j].write := Landed;
        flight[j].failed := failed;
        found := true;
      end;
    end;
  end;
end;

rule "write response"
  power != PowerOff & stale_count = 0
  & exists j: slot_t do j < flight_count & flight[j].write = Landed endexists
==>
var found: boolean;
begin
  found := false;
  for j: slot_t do
    if !found & j < flight_count & flight[j].write = Landed then
      flight[j].write := Responded;
      found := true;
    end;
  end;
end;

rule "stale write lands"
  stale_count > 0 & !stale[0].landed
==>
begin
  land(stale[0].entry, stale[0].tag, stale[0].mask, stale[0].frame);
  stale[0].landed := true;
end;

-- egress cannot tell a stale response from its own
rule "stale write response"
  stale_count > 0 & stale[0].landed & power != PowerOff
==>
var found: boolean;
begin
  found := false;
  for j: slot_t do
    if !found & j < flight_count & flight[j].write = Issued then
      flight[j].write := Responded;
      found := true;
    end;
  end;
  if found then
    error "write response taken for a write that has not landed";
  else
    error "write response with no write outstanding";
  end;
  pop_stale();
end;

-- Completion(ok|error) after the page's last write response
rule "completion"
  flight_count > 0 & flight[0].write = Responded
==>
var e: entry_t;
begin
  e := flight[0].entry;
  assert valid[e] & table[e].page = flight[0].frame "in-flight entry changed";
  if !flight[0].failed then
    for k: token_t do
      if has(flight[0].mask, k) then
        table[e].filled[k] := true;
      end;
    end;
  end;
  assert desc_count < LIMIT "no room for the descriptor";
  desc_count := desc_count + 1;
  pop_flight();
end;

rule "descriptor taken"
  desc_count > 0
==>
begin
  desc_count := desc_count - 1;
end;

-- software on APB; a read completes at once, since it changes nothing
ruleset e: entry_t do
  rule "software reads entry"
    apb.op = ApbNone & !init & !busy(e)
  ==>
  begin
    if valid[e] then
      known[e] := table[e].page;
      known_invalid[e] := false;
    else
      undefine known[e];
      known_invalid[e] := true;
    end;
  end;

  rule "software clears entry"
    apb.op = ApbNone & !init & !isundefined(known[e])
  ==>
  begin
    apb.op := ApbClear;
    apb.entry := e;
    apb.done := false;
  end;
end;

ruleset e: entry_t; f: frame_t do
  rule "software writes entry"
    apb.op = ApbNone & !init & held[f] & known_invalid[e]
  ==>
  begin
    apb.op := ApbWrite;
    apb.entry := e;
    apb.frame := f;
    apb.done := false;
  end;
end;

ruleset f: frame_t do
  rule "software releases frame"
    apb.op = ApbNone & !init & held[f]
  ==>
  begin
    apb.op := ApbRelease;
    apb.frame := f;
    apb.done := false;
  end;
end;

-- clk side of the bridge
rule "paging performs APB access"
  apb.op != ApbNone & !apb.done & !init
  & (apb.op = ApbRelease | !busy(apb.entry))
==>
var e: entry_t;
begin
  apb.fail := false;
  switch apb.op
  case ApbClear:
    e := apb.entry;
    valid[e] := false;
    undefine table[e];
  case ApbWrite:
    e := apb.entry;
    if WRITE_IF_INVALID & valid[e] then
      apb.fail := true;
    else
      valid[e] := true;
      table[e].page := apb.frame;
      table[e].tag := 0;
      for k: token_t do
        table[e].filled[k] := false;
        table[e].good[k] := false;
      end;
    end;
  case ApbRelease:
    if free_count = FRAMES then
      apb.fail := true;
    else
      free[(free_head + free_count) % FRAMES] := apb.frame;
      free_count := free_count + 1;
    end;
  end;
  apb.done := true;
end;

rule "software takes APB response"
  apb.op != ApbNone & apb.done
==>
var e: entry_t;
begin
  switch apb.op
  case ApbClear:
    e := apb.entry;
    held[known[e]] := true;
    undefine known[e];
    known_invalid[e] := true;
  case ApbWrite:
    e := apb.entry;
    if !apb.fail then
      held[apb.frame] := false;
      known[e] := apb.frame;
    end;
    known_invalid[e] := false;
  case ApbRelease:
    assert !apb.fail "release of a held frame refused";
    held[apb.frame] := false;
  end;
  clear_apb();
end;

-- presetn cuts the transfer. A waiting access is abandoned, a performed one is
-- never acknowledged. Software reads back what it can to learn the outcome;
-- retry is its guess where it cannot.
ruleset retry: boolean do
  rule "presetn"
    apb.op != ApbNone & (retry | !RELEASE_COUNT)
  ==>
  var e: entry_t;
      f: frame_t;
  begin
    switch apb.op
    case ApbClear:
      e := apb.entry;
      if !(valid[e] & table[e].page = known[e]) then
        held[known[e]] := true;
        undefine known[e];
      end;
      known_invalid[e] := false;
    case ApbWrite:
      e := apb.entry;
      f := apb.frame;
      if valid[e] & table[e].page = f then
        held[f] := false;
        known[e] := f;
      end;
      known_invalid[e] := false;
    case ApbRelease:
      if RELEASE_COUNT then
        if apb.done & !apb.fail then
          held[apb.frame] := false;
        end;
      elsif !retry then
        held[apb.frame] := false;
      end;
    end;
    clear_apb();
  end;
end;

-- ownership
invariant "no frame mapped by two entries"
  forall f: frame_t do mapped(f) <= 1 endforall;

invariant "every frame exactly once free, mapped or held by software"
  init | forall f: frame_t do
    listed(f) + mapped(f) + (owned(f) ? 1 : 0) = 1
  endforall;

invariant "in-flight page stays mapped"
  forall j: slot_t do
    j >= flight_count
    | (valid[flight[j].entry] & table[flight[j].entry].page = flight[j].frame)
  endforall;

-- data
invariant "filled token lies in its window's frame"
  forall e: entry_t do forall k: token_t do
    !valid[e] | !table[e].filled[k] | table[e].good[k]
  endforall endforall;

-- progress, with no further rst_n
liveness "egress drains"
  egress_idle();

liveness "descriptors drain"
  desc_count = 0;

liveness "APB access completes"
  apb.op = ApbNone;

liveness "power-down completes"
  power != PowerDraining;
