-- -----------------------------------------------------------------------
-- profile_acc.m  Cycle model of the accumulator read-modify-write pipeline
-- -----------------------------------------------------------------------

-- A stage number is the number of clock edges since the update was taken
-- into the input register. The RTL has the same stage numbers.

const
  USERS     : 2;
  BLOCKS    : 2;
  WINDOWS   : 2;
  PMIN      : 1;
  PMAX      : 1;
  GMAX      : 6;
  SPACING   : 4;
  VMAX      : 3;
  GROUP     : 1;

  ST_READ   : 2;
  ST_TREE2  : 5;
  ST_ADD    : 6;
  ST_EMIT   : 7;
  ST_WRITE  : 9;
  DIST      : 7;
  ST_LAST   : 12;

  QLEN      : 12;

type
  user_t    : scalarset(USERS);
  block_t   : 0..BLOCKS-1;
  group_t   : 0..BLOCKS/GROUP-1;
  value_t   : 0..VMAX;
  power_t   : PMIN..PMAX;
  stage_t   : 0..ST_WRITE;
  chain_t   : ST_EMIT..ST_LAST;
  dist_t    : 1..DIST;
  window_t  : 0..WINDOWS-1;
  gap_t     : 0..GMAX;
  pattern_t : 0..24;
  age_t     : 0..ST_EMIT+1;

  update_t : record
    valid     : boolean;
    batch_end : boolean;
    user      : user_t;
    block     : block_t;
    power     : value_t;
    restart   : boolean;
    last      : boolean;
    fsel      : array [dist_t] of boolean;
    ram_sel   : boolean;
    take_sum  : boolean;
    zero_old  : boolean;
  end;

  item_kind_t : enum { EMIT_ITEM, END_ITEM };

  item_t : record
    kind  : item_kind_t;
    user  : user_t;
    block : block_t;
    value : value_t;
    age   : age_t;
  end;

  mode_t : enum { IDLE, BURST, FLUSH, END_PENDING };

  slot_t : record
    mapped  : boolean;
    user    : user_t;
    restart : boolean;
    last    : boolean;
  end;

var
  -- -------------------------------------------------------------------
  -- Design state
  -- -------------------------------------------------------------------
  mem       : array [block_t] of array [user_t] of value_t;
  pipe      : array [stage_t] of update_t;
  ram_out   : array [block_t] of value_t;
  tree1     : array [group_t] of value_t;
  tree2     : value_t;
  pre       : value_t;
  sum       : value_t;
  wval      : array [chain_t] of value_t;
  busy      : boolean;
  cleared   : array [user_t] of boolean;

  -- -------------------------------------------------------------------
  -- Reference
  -- -------------------------------------------------------------------
  ref       : array [block_t] of array [user_t] of value_t;
  queue     : array [0..QLEN-1] of item_t;
  qcount    : 0..QLEN;

  -- -------------------------------------------------------------------
  -- Update source
  -- -------------------------------------------------------------------
  mode      : mode_t;
  run       : block_t;
  window    : window_t;
  gap       : gap_t;
  wait      : gap_t;
  wmap      : array [window_t] of slot_t;
  flush_user: user_t;

-- -----------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------

function bor(a: value_t; b: value_t): value_t;
var r: value_t;
begin
  r := 0;
  if a % 2 = 1 | b % 2 = 1 then r := r + 1; end;
  if a >= 2 | b >= 2 then r := r + 2; end;
  return r;
end;

function sat_add(a: value_t; b: value_t): value_t;
begin
  if a + b > VMAX then return VMAX; end;
  return a + b;
end;

procedure empty_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
  u.batch_end := false;
end;

procedure push_emit(user: user_t; block: block_t; value: value_t);
begin
  assert qcount < QLEN "reference queue overflow";
  undefine queue[qcount];
  queue[qcount].kind := EMIT_ITEM;
  queue[qcount].user := user;
  queue[qcount].block := block;
  queue[qcount].value := value;
  queue[qcount].age := 0;
  qcount := qcount + 1;
end;

procedure push_end();
begin
  assert qcount < QLEN "reference queue overflow";
  undefine queue[qcount];
  queue[qcount].kind := END_ITEM;
  queue[qcount].age := 0;
  qcount := qcount + 1;
end;

procedure pop();
begin
  for i: 0..QLEN-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QLEN-1];
  qcount := qcount - 1;
end;

-- Drop fields that no later stage reads, so idle data does not split states.
procedure trim(var u: update_t; s: stage_t);
var batch_end: boolean;
begin
  if !u.valid then
    batch_end := u.batch_end & s <= ST_EMIT;
    empty_update(u);
    u.batch_end := batch_end;
    return;
  end;
  if s > ST_ADD then
    undefine u.power;
    undefine u.fsel;
    undefine u.ram_sel;
    undefine u.take_sum;
    undefine u.zero_old;
  end;
  if s > ST_EMIT then
    undefine u.restart;
    undefine u.last;
    u.batch_end := false;
  end;
end;

-- -----------------------------------------------------------------------
-- Forwarding decision, taken as the update leaves the input register
-- -----------------------------------------------------------------------

procedure decide(var u: update_t);
var found: boolean;
begin
  found := false;
  for d: dist_t do
    u.fsel[d] := false;
    if !found then
      if pipe[d].valid then
        if pipe[d].user = u.user & pipe[d].block = u.block then
          u.fsel[d] := true;
          found := true;
        end;
      end;
    end;
  end;
  u.ram_sel := !found;

  u.take_sum := false;
  u.zero_old := u.restart;
  if u.fsel[1] then
    if pipe[1].last then
      u.zero_old := true;
    else
      u.take_sum := true;
    end;
  end;
end;

-- -----------------------------------------------------------------------
-- Outputs of the current cycle, compared with the reference
-- -----------------------------------------------------------------------

procedure check_outputs();
begin
  if pipe[ST_EMIT].valid then
    if pipe[ST_EMIT].last then
      assert qcount > 0 "emit with no expected value";
      assert queue[0].kind = EMIT_ITEM "emit ahead of a batch end";
      assert queue[0].user = pipe[ST_EMIT].user & queue[0].block = pipe[ST_EMIT].block
        "emit out of order";
      assert queue[0].value = sum "emitted value differs from the reference";
      assert queue[0].age = ST_EMIT "emit latency";
      pop();
    end;
  end;
  if pipe[ST_EMIT].batch_end then
    assert qcount > 0 "batch end with none expected";
    assert queue[0].kind = END_ITEM "batch end ahead of an emit of its batch";
    assert queue[0].age = ST_EMIT "batch end latency";
    pop();
  end;
end;

-- -----------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------

procedure clock(inp: update_t);
var
  next_ram_out : array [block_t] of value_t;
  next_tree1   : array [group_t] of value_t;
  next_tree2   : value_t;
  next_pre     : value_t;
  next_sum     : value_t;
  next_wval    : value_t;
  old          : value_t;
  r            : value_t;
  entry        : update_t;
begin
  check_outputs();

  -- read port
  for b: block_t do
    next_ram_out[b] := 0;
    if pipe[ST_READ].valid then
      if pipe[ST_READ].block = b & pipe[ST_READ].ram_sel then
        -- A read and a write of one address on one edge give no defined data.
        if pipe[ST_WRITE].valid & pipe[ST_WRITE].block = b
           & pipe[ST_WRITE].user = pipe[ST_READ].user then
          undefine next_ram_out[b];
        else
          next_ram_out[b] := mem[b][pipe[ST_READ].user];
        end;
      end;
    end;
  end;

  -- read tree
  for g: group_t do
    r := 0;
    for i: 0..GROUP-1 do
      r := bor(r, ram_out[g*GROUP+i]);
    end;
    next_tree1[g] := r;
  end;
  r := 0;
  for g: group_t do
    r := bor(r, tree1[g]);
  end;
  next_tree2 := r;

  -- forwarding select
  undefine next_pre;
  if pipe[ST_TREE2].valid then
    r := tree2;
    for d := 2 to DIST do
      if pipe[ST_TREE2].fsel[d] then
        r := bor(r, wval[ST_TREE2+d]);
      end;
    end;
    next_pre := r;
  end;

  -- add and saturate
  undefine next_sum;
  undefine next_wval;
  if pipe[ST_ADD].valid then
    if pipe[ST_ADD].zero_old then
      old := 0;
    elsif pipe[ST_ADD].take_sum then
      old := sum;
    else
      old := pre;
    end;
    next_sum := sat_add(old, pipe[ST_ADD].power);
    if pipe[ST_ADD].last then
      next_wval := 0;
    else
      next_wval := next_sum;
    end;
  end;

  -- write port
  if pipe[ST_WRITE].valid then
    mem[pipe[ST_WRITE].block][pipe[ST_WRITE].user] := wval[ST_WRITE];
  end;

  -- advance
  entry := pipe[0];
  if entry.valid then
    decide(entry);
  end;
  for s := ST_WRITE to 2 by -1 do
    pipe[s] := pipe[s-1];
    trim(pipe[s], s);
  end;
  pipe[1] := entry;
  trim(pipe[1], 1);
  pipe[0] := inp;

  for c := ST_LAST to ST_EMIT+1 by -1 do
    if isundefined(wval[c-1]) then undefine wval[c]; else wval[c] := wval[c-1]; end;
  end;
  if isundefined(next_wval) then undefine wval[ST_EMIT]; else wval[ST_EMIT] := next_wval; end;
  if isundefined(next_pre) then undefine pre; else pre := next_pre; end;
  if isundefined(next_sum) then undefine sum; else sum := next_sum; end;
  ram_out := next_ram_out;
  tree1 := next_tree1;
  tree2 := next_tree2;

  -- reference
  for i: 0..QLEN-1 do
    if i < qcount then
      assert queue[i].age < ST_EMIT "update or batch end lost in the pipeline";
      queue[i].age := queue[i].age + 1;
    end;
  end;
  if inp.valid then
    if inp.restart then
      r := inp.power;
    else
      r := sat_add(ref[inp.block][inp.user], inp.power);
    end;
    if inp.last then
      push_emit(inp.user, inp.block, r);
      ref[inp.block][inp.user] := 0;
    else
      ref[inp.block][inp.user] := r;
    end;
  end;
  if inp.batch_end then
    push_end();
  end;
end;

-- -----------------------------------------------------------------------
-- Reset and store clear
-- -----------------------------------------------------------------------

procedure reset();
begin
  undefine mem;
  for s: stage_t do
    empty_update(pipe[s]);
  end;
  for b: block_t do
    ram_out[b] := 0;
  end;
  for g: group_t do
    tree1[g] := 0;
  end;
  tree2 := 0;
  undefine pre;
  undefine sum;
  undefine wval;
  busy := true;
  for u: user_t do
    cleared[u] := false;
  end;

  for b: block_t do
    for u: user_t do
      ref[b][u] := 0;
    end;
  end;
  undefine queue;
  qcount := 0;

  mode := IDLE;
  undefine run;
  undefine window;
  undefine gap;
  undefine wait;
  undefine wmap;
  undefine flush_user;
end;

startstate "reset"
  reset();
end;

rule "proc reset"
  !busy ==>
  reset();
end;

ruleset u: user_t do
  rule "clear one address"
    busy & !cleared[u] ==>
  var idle: update_t;
  begin
    empty_update(idle);
    clock(idle);
    for b: block_t do
      mem[b][u] := 0;
    end;
    cleared[u] := true;
    busy := false;
    for v: user_t do
      if !cleared[v] then
        busy := true;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------
-- Update source
-- -----------------------------------------------------------------------

-- A run holds two window slots. The gap between them stands for the other
-- windows of the run, so the two slots can be 1 to GMAX+1 updates apart.
-- The last slot of a batch carries batch_end now or leaves it pending.
procedure burst_step(power: value_t; end_now: boolean);
var u: update_t;
begin
  empty_update(u);
  if wmap[window].mapped then
    u.valid := true;
    u.user := wmap[window].user;
    u.block := run;
    u.power := power;
    u.restart := wmap[window].restart;
    u.last := wmap[window].last;
  end;
  if run = BLOCKS-1 & window = WINDOWS-1 then
    u.batch_end := end_now;
    if end_now then mode := IDLE; else mode := END_PENDING; end;
    undefine run;
    undefine window;
    undefine wmap;
    undefine gap;
    undefine wait;
  elsif window = WINDOWS-1 then
    window := 0;
    run := run + 1;
  else
    window := window + 1;
    if run = 0 then wait := 0; else wait := gap; end;
  end;
  clock(u);
end;

procedure flush_step(end_now: boolean);
var u: update_t;
begin
  empty_update(u);
  u.valid := true;
  u.user := flush_user;
  u.block := run;
  u.power := 0;
  u.restart := false;
  u.last := true;
  if run = BLOCKS-1 then
    u.batch_end := end_now;
    if end_now then mode := IDLE; else mode := END_PENDING; end;
    undefine run;
    undefine flush_user;
  else
    run := run + 1;
  end;
  clock(u);
end;

function spaced(): boolean;
begin
  for s: stage_t do
    if s < SPACING then
      if pipe[s].valid then return false; end;
    end;
  end;
  return true;
end;

rule "idle cycle"
  !busy & (mode = IDLE | mode = END_PENDING) ==>
var u: update_t;
begin
  empty_update(u);
  clock(u);
end;

rule "batch end alone"
  !busy & mode = END_PENDING ==>
var u: update_t;
begin
  empty_update(u);
  u.batch_end := true;
  mode := IDLE;
  clock(u);
end;

-- A symbol maps each window slot to one user or to none. Restart may be
-- set on a user's first slot of the symbol and last on its final slot.
-- Pattern c gives each slot as 0 for unmapped or 1 + 2*restart + last.
-- The first update of the burst goes out in the same cycle.
function slot_code(c: pattern_t; w: window_t): 0..4;
begin
  if w = 0 then return c % 5; end;
  return c / 5;
end;

ruleset c: pattern_t; u0: user_t; u1: user_t; p: power_t do
  rule "start burst"
    !busy & mode = IDLE & spaced()
    & c != 0
    & !(slot_code(c, 0) != 0 & slot_code(c, 1) >= 3 & u0 = u1)
    & !(slot_code(c, 1) != 0 & (slot_code(c, 0) = 2 | slot_code(c, 0) = 4) & u0 = u1)
    ==>
  var k: 0..4;
  begin
    for w: window_t do
      k := slot_code(c, w);
      wmap[w].mapped := k != 0;
      if k != 0 then
        if w = 0 then wmap[w].user := u0; else wmap[w].user := u1; end;
        wmap[w].restart := k >= 3;
        wmap[w].last := k = 2 | k = 4;
      end;
    end;
    mode := BURST;
    run := 0;
    window := 0;
    gap := 0;
    burst_step(p, false);
  end;
end;

ruleset p: power_t; e: boolean do
  rule "burst update"
    mode = BURST & wait = 0 ==>
  begin
    burst_step(p, e);
  end;
end;

-- The gap is chosen one cycle at a time in the first run and repeated in
-- the second.
rule "burst gap, first run"
  mode = BURST & run = 0 & window = 1 & gap < GMAX ==>
var u: update_t;
begin
  empty_update(u);
  gap := gap + 1;
  clock(u);
end;

rule "burst gap, later run"
  mode = BURST & run != 0 & wait > 0 ==>
var u: update_t;
begin
  empty_update(u);
  wait := wait - 1;
  clock(u);
end;

ruleset u: user_t do
  rule "start flush"
    !busy & mode = IDLE & spaced() ==>
  begin
    mode := FLUSH;
    flush_user := u;
    run := 0;
    flush_step(false);
  end;
end;

ruleset e: boolean do
  rule "flush update"
    mode = FLUSH ==>
  begin
    flush_step(e);
  end;
end;

-- -----------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------

invariant "store matches the reference when the pipeline is empty"
  (busy | mode != IDLE
   | exists s: stage_t do pipe[s].valid | pipe[s].batch_end end
   | exists c: chain_t do !isundefined(wval[c]) end)
  | forall b: block_t do forall u: user_t do mem[b][u] = ref[b][u] end end;

invariant "no stage is valid during the store clear"
  !busy | forall s: stage_t do !pipe[s].valid end;
