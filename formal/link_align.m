-- ---------------------------------------------------------------------------
-- link_align.m  Link alignment protocol of the symbol aligner
-- ---------------------------------------------------------------------------

-- Time runs in units of 2 us. A symbol costs the lanes two frames (20 us),
-- symbols are expected 22 us apart, and the trailer of a full symbol follows
-- its header by 20 us. These keep the ratios of the full-load case, in which
-- a 4 us hold per symbol is more than the 2 us of slack between symbols.
-- A run either sends every symbol full or every symbol short, with its
-- trailer no later than one unit after its header, as narrow pilots do.
-- A header event reaches the aligner XLAT after its stamp, which stands for
-- the 20-tick crossing bound rounded up to one unit.

const
  NSYM   : 4;    -- scheduled symbols, one slot
  SPACE  : 11;   -- expected arrival spacing
  SKEW   : 2;    -- skew limit, 4 us
  MARGIN : 2;    -- missing-symbol margin, 4 us
  LANE   : 10;   -- two lane frames
  REC    : 10;   -- header to trailer
  RECLIM : 12;   -- a header whose trailer never comes is given up
  LATE   : 5;    -- a late header, past the missing-symbol deadline
  XLAT   : 1;    -- header event crossing into proc
  QCAP   : 3;    -- data FIFO in whole symbols
  FAULTS : 2;    -- fault events per run
  TMAX   : 76;   -- (NSYM-1)*SPACE + LATE + RECLIM + 2*LANE + 2*XLAT + 4
  BUG    : 0;    -- planted faults, see the make fragment

type
  link_t   : 0..1;
  sym_t    : 0..NSYM-1;
  next_t   : 0..NSYM;
  time_t   : 0..TMAX;
  count_t  : 0..QCAP;
  slot_t   : 0..QCAP-1;
  state_t  : enum { DOWN, ADMIT, RUN };
  result_t : enum { OPEN, RELEASED, NULLED };
  status_t : enum { READY, WAIT, SKIPPED, PEND };

  hev_t   : record id : sym_t; stamp : time_t; end;
  rec_t   : record id : sym_t; crc : boolean; end;
  chunk_t : record id : sym_t; whole : boolean; end;

  fifo_t : record
    nh    : count_t;
    hev   : array [slot_t] of hev_t;
    nr    : count_t;
    rec   : array [slot_t] of rec_t;
    nc    : count_t;
    chunk : array [slot_t] of chunk_t;
  end;

  sender_t : record
    up   : boolean;
    next : next_t;
    busy : boolean;
    cur  : sym_t;
    hdr  : time_t;
    late : boolean;
    orphan : boolean;
    fly  : boolean;   -- header event written, not yet visible
    retrain : boolean;  -- link_up returns without another FIFO reset
    unlocked : boolean; -- lost lock, retrains with its FIFOs as they were
  end;

var
  short  : boolean;
  now    : time_t;
  faults : 0..FAULTS;
  fe     : array [link_t] of sender_t;
  q      : array [link_t] of fifo_t;

  st       : array [link_t] of state_t;
  skip     : array [link_t] of boolean;
  E        : next_t;
  free_at  : 0..TMAX+LANE;
  in_lanes : array [link_t] of boolean;
  rst_seen : array [link_t] of boolean;
  fresh    : array [link_t] of boolean;
  res      : array [sym_t] of result_t;
  relmask  : array [sym_t] of array [link_t] of boolean;
  debt     : array [link_t] of 0..2;   -- words owed by a failed record (planted fault 4)

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function expected(e : sym_t) : time_t;
begin
  return e * SPACE;
end;

function deadline(e : sym_t) : time_t;
begin
  return e * SPACE + SKEW + MARGIN;
end;

-- Time by which every header stamped up to the deadline has crossed
function settled(e : sym_t) : time_t;
begin
  return deadline(e) + XLAT;
end;

function occupancy(x : link_t) : 0..QCAP+1;
begin
  if in_lanes[x] & now < free_at then
    return q[x].nc + 1;
  end;
  return q[x].nc;
end;

-- Words of a record at the head of the data FIFO
function has_words(x : link_t) : boolean;
begin
  if q[x].nc = 0 then return false; end;
  return q[x].chunk[0].id = q[x].rec[0].id;
end;

procedure pop_hev(x : link_t);
begin
  for i : slot_t do
    if i < q[x].nh - 1 then
      q[x].hev[i] := q[x].hev[i + 1];
    end;
  end;
  q[x].nh := q[x].nh - 1;
  undefine q[x].hev[q[x].nh];
end;

procedure pop_rec(x : link_t);
begin
  for i : slot_t do
    if i < q[x].nr - 1 then
      q[x].rec[i] := q[x].rec[i + 1];
    end;
  end;
  q[x].nr := q[x].nr - 1;
  undefine q[x].rec[q[x].nr];
end;

procedure pop_chunk(x : link_t);
begin
  for i : slot_t do
    if i < q[x].nc - 1 then
      q[x].chunk[i] := q[x].chunk[i + 1];
    end;
  end;
  q[x].nc := q[x].nc - 1;
  undefine q[x].chunk[q[x].nc];
end;

procedure clear_fifo(x : link_t);
begin
  q[x].nh := 0;
  q[x].nr := 0;
  q[x].nc := 0;
  debt[x] := 0;
  undefine q[x].hev;
  undefine q[x].rec;
  undefine q[x].chunk;
end;

-- ---------------------------------------------------------------------------
-- Aligner guards
-- ---------------------------------------------------------------------------

function can_down(x : link_t) : boolean;
begin
  return st[x] != DOWN & !fe[x].up;
end;

function can_resync(x : link_t) : boolean;
begin
  return rst_seen[x];
end;

function can_up(x : link_t) : boolean;
begin
  return st[x] = DOWN & fresh[x] & fe[x].up;
end;

-- A link that dropped without a FIFO reset is treated as clean once its
-- header events are drained. Every entry written before the drop has
-- crossed by then, which the model has at once.
function can_settle(x : link_t) : boolean;
begin
  return BUG != 7 & st[x] = DOWN & !fresh[x] & !rst_seen[x] & q[x].nh = 0;
end;

function can_drain(x : link_t) : boolean;
begin
  return st[x] = DOWN & !fresh[x] & !rst_seen[x]
         & (q[x].nh > 0 | q[x].nr > 0 | q[x].nc > 0);
end;

-- A header event or record behind the expected symbol is stale, and so is
-- a header stamped after the symbol's deadline.
function late_hev(x : link_t) : boolean;
begin
  return q[x].nh > 0 & E < NSYM & q[x].hev[0].id = E
         & q[x].hev[0].stamp > deadline(E);
end;

-- A down link with clean FIFOs is judged like a link in admission.
function judged(x : link_t) : boolean;
begin
  return st[x] != DOWN | fresh[x];
end;

function can_pop_hev(x : link_t) : boolean;
begin
  return judged(x) & q[x].nh > 0
         & (E = NSYM | q[x].hev[0].id < E | late_hev(x));
end;

function can_pop_rec(x : link_t) : boolean;
begin
  return judged(x) & q[x].nr > 0
         & (E = NSYM | q[x].rec[0].id < E | (q[x].rec[0].id = E & skip[x]));
end;

-- A returning link joins only with a header stamped within the skew limit
-- of a running link's header for the same symbol, where one is at the head.
function joins(x : link_t; stamp : time_t) : boolean;
begin
  return forall y : link_t do
    (y != x & st[y] = RUN & q[y].nh > 0) ->
      (q[y].hev[0].id != E | stamp <= q[y].hev[0].stamp + SKEW)
  end;
end;

function can_admit(x : link_t) : boolean;
begin
  if !(st[x] = ADMIT & E < NSYM & q[x].nh > 0) then return false; end;
  return q[x].hev[0].id = E & q[x].hev[0].stamp <= deadline(E)
         & joins(x, q[x].hev[0].stamp);
end;

function can_give_up(x : link_t) : boolean;
begin
  return st[x] = RUN & E < NSYM & !skip[x] & q[x].nh > 0 & q[x].hev[0].id = E
         & !(q[x].nr > 0 & q[x].rec[0].id = E)
         & now >= q[x].hev[0].stamp + RECLIM;
end;

function status(x : link_t) : status_t;
begin
  if skip[x] then return SKIPPED; end;
  if q[x].nr > 0 then
    if q[x].rec[0].id = E then return READY; end;
  end;
  if q[x].nh > 0 then
    if q[x].hev[0].id = E then return WAIT; end;
    if q[x].hev[0].id > E then return SKIPPED; end;
  end;
  if q[x].nr > 0 then
    if q[x].rec[0].id > E then return SKIPPED; end;
  end;
  return PEND;
end;

function housekeeping() : boolean;
begin
  return exists x : link_t do
    can_down(x) | can_resync(x) | can_up(x) | can_settle(x) | can_drain(x)
    | can_pop_hev(x) | can_pop_rec(x)
    | can_admit(x) | can_give_up(x)
  end;
end;

-- The admission hold lasts until the crossing bound after the skew limit
-- from the running link's header stamp.
function holding() : boolean;
var limit : 0..TMAX+LANE+SKEW+XLAT;
begin
  for y : link_t do
    if st[y] = RUN & status(y) = READY then
      if BUG = 1 & free_at > q[y].hev[0].stamp then
        limit := free_at + SKEW + XLAT;
      elsif BUG = 5 then
        limit := q[y].hev[0].stamp + SKEW - 1;
      else
        limit := q[y].hev[0].stamp + SKEW + XLAT;
      end;
      if exists x : link_t do st[x] = ADMIT & q[x].nh = 0 end & now <= limit then
        return true;
      end;
    end;
  end;
  return false;
end;

-- 0 wait, 1 release, 2 null item
function decision() : 0..2;
begin
  if E = NSYM | now < free_at | housekeeping() then return 0; end;
  if !exists x : link_t do st[x] = RUN end then
    if now > settled(E) then return 2; end;
    return 0;
  end;
  if exists x : link_t do st[x] = RUN & status(x) = WAIT end then return 0; end;
  if exists x : link_t do st[x] = RUN & status(x) = PEND end & now <= settled(E) then
    return 0;
  end;
  if holding() then return 0; end;
  if exists x : link_t do st[x] = RUN & status(x) = READY end then return 1; end;
  return 2;
end;

function trailer_due(x : link_t) : time_t;
begin
  if short then return fe[x].hdr + XLAT; end;
  return fe[x].hdr + REC;
end;

function obliged() : boolean;
begin
  return exists x : link_t do
    (fe[x].fly & now >= fe[x].hdr + XLAT)
    | (fe[x].busy & now >= trailer_due(x))
    | (fe[x].up & !fe[x].busy & fe[x].next < NSYM
       & ((!fe[x].late & now >= expected(fe[x].next) + SKEW)
          | (fe[x].late & now >= expected(fe[x].next) + LATE)))
  end;
end;

-- ---------------------------------------------------------------------------
-- Start states
-- ---------------------------------------------------------------------------

ruleset up0 : boolean; up1 : boolean; narrow : boolean do
startstate "links at start"
  short := narrow;
  now := 0;
  faults := FAULTS;
  for x : link_t do
    fe[x].up := (x = 0 & up0) | (x = 1 & up1);
    fe[x].next := 0;
    fe[x].busy := false;
    undefine fe[x].cur;
    undefine fe[x].hdr;
    fe[x].late := false;
    fe[x].orphan := false;
    fe[x].fly := false;
    fe[x].retrain := false;
    fe[x].unlocked := false;
    rst_seen[x] := false;
    fresh[x] := !fe[x].up;
    clear_fifo(x);
    if fe[x].up then st[x] := RUN; else st[x] := DOWN; end;
    skip[x] := false;
    in_lanes[x] := false;
  end;
  E := 0;
  free_at := 0;
  for e : sym_t do
    res[e] := OPEN;
    for x : link_t do relmask[e][x] := false; end;
  end;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Front end and link receiver
-- ---------------------------------------------------------------------------

ruleset x : link_t do

  rule "header"
    fe[x].up & !fe[x].busy & fe[x].next < NSYM
    & now >= expected(fe[x].next)
    & (!fe[x].late | now >= expected(fe[x].next) + LATE)
  ==>
  begin
    if occupancy(x) >= QCAP then
      error "data FIFO overflow on a link that keeps the schedule";
    end;
    fe[x].fly := true;
    fe[x].busy := true;
    fe[x].cur := fe[x].next;
    fe[x].hdr := now;
    fe[x].next := fe[x].next + 1;
    fe[x].late := false;
  end;

  rule "header crosses"
    fe[x].fly & now >= fe[x].hdr + XLAT
  ==>
  begin
    q[x].hev[q[x].nh].id := fe[x].cur;
    q[x].hev[q[x].nh].stamp := fe[x].hdr;
    q[x].nh := q[x].nh + 1;
    fe[x].fly := false;
  end;

  -- A short symbol's record follows its header event into proc.
  ruleset crc : boolean do
  rule "trailer"
    fe[x].busy & !fe[x].fly & (crc | faults > 0)
    & ((short & now >= fe[x].hdr & now <= fe[x].hdr + XLAT)
       | (!short & now = fe[x].hdr + REC))
  ==>
  begin
    if !crc then faults := faults - 1; end;
    q[x].rec[q[x].nr].id := fe[x].cur;
    q[x].rec[q[x].nr].crc := crc;
    q[x].nr := q[x].nr + 1;
    if crc & debt[x] > 0 then
      debt[x] := debt[x] - 1;
    elsif crc then
      q[x].chunk[q[x].nc].id := fe[x].cur;
      q[x].chunk[q[x].nc].whole := !fe[x].orphan;
      q[x].nc := q[x].nc + 1;
    end;
    fe[x].orphan := false;
    fe[x].busy := false;
    undefine fe[x].cur;
    undefine fe[x].hdr;
  end;
  endruleset;

  rule "header error"
    fe[x].up & !fe[x].busy & fe[x].next < NSYM & !fe[x].late & faults > 0
    & now >= expected(fe[x].next) & now <= expected(fe[x].next) + SKEW
  ==>
  begin
    faults := faults - 1;
    fe[x].next := fe[x].next + 1;
  end;

  rule "late header"
    fe[x].up & !fe[x].busy & fe[x].next < NSYM & !fe[x].late & faults > 0
    & now >= expected(fe[x].next) & now < expected(fe[x].next) + SKEW
  ==>
  begin
    faults := faults - 1;
    fe[x].late := true;
  end;

  -- A drop in mid-symbol rolls back the uncommitted words. The receiver
  -- still closes the symbol with a failed record if its clock runs. A drop
  -- for lost lock keeps the clock, closes any open symbol and retrains with
  -- no FIFO reset, and a retrain lasts longer than the aligner's settling.
  ruleset closed : boolean; lock : boolean do
  rule "drop"
    fe[x].up & faults > 0 & (!closed | fe[x].busy) & (!lock | closed = fe[x].busy)
  ==>
  begin
    faults := faults - 1;
    fe[x].retrain := lock;
    fe[x].unlocked := lock;
    if fe[x].fly then
      q[x].hev[q[x].nh].id := fe[x].cur;
      q[x].hev[q[x].nh].stamp := fe[x].hdr;
      q[x].nh := q[x].nh + 1;
      fe[x].fly := false;
    end;
    if closed then
      q[x].rec[q[x].nr].id := fe[x].cur;
      q[x].rec[q[x].nr].crc := false;
      q[x].nr := q[x].nr + 1;
    end;
    fe[x].up := false;
    fe[x].busy := false;
    undefine fe[x].cur;
    undefine fe[x].hdr;
    fe[x].late := false;
    fe[x].orphan := false;
  end;
  endruleset;

  -- A FIFO reset without a drop, from either side's domain reset. The link
  -- receiver writes nothing more of a symbol whose header went with the reset.
  rule "fifo reset"
    fe[x].up & faults > 0
  ==>
  begin
    faults := faults - 1;
    clear_fifo(x);
    rst_seen[x] := true;
    fe[x].fly := false;
    if fe[x].busy then
      if BUG = 2 then
        fe[x].orphan := true;
      else
        fe[x].busy := false;
        undefine fe[x].cur;
        undefine fe[x].hdr;
      end;
    end;
  end;

  -- A reset of the link domain alone clears the FIFOs and drops link_up,
  -- which the aligner sees through separate synchronizers in either order.
  -- The link retrains and link_up returns with no further FIFO reset.
  rule "link reset"
    fe[x].up & faults > 0
  ==>
  begin
    faults := faults - 1;
    clear_fifo(x);
    rst_seen[x] := true;
    fe[x].up := false;
    fe[x].busy := false;
    fe[x].fly := false;
    fe[x].late := false;
    fe[x].orphan := false;
    fe[x].retrain := true;
    undefine fe[x].cur;
    undefine fe[x].hdr;
  end;

  -- A link whose clock returns has its domain reset, which resets all three
  -- FIFOs as one unit. A mute link comes up but sends no header that can
  -- match.
  ruleset mute : boolean do
  rule "relock"
    !fe[x].up & (st[x] = DOWN | fe[x].retrain)
    & (!fe[x].unlocked | (st[x] = DOWN & q[x].nh = 0 & !can_settle(x)))
  ==>
  begin
    if !fe[x].retrain then
      clear_fifo(x);
      rst_seen[x] := true;
    end;
    fe[x].retrain := false;
    fe[x].unlocked := false;
    fe[x].up := true;
    fe[x].next := NSYM;
    if !mute then
      for e : sym_t do
        if fe[x].next = NSYM & expected(e) >= now then
          fe[x].next := e;
        end;
      end;
    end;
  end;
  endruleset;

endruleset;

-- ---------------------------------------------------------------------------
-- Aligner
-- ---------------------------------------------------------------------------

ruleset x : link_t do

  rule "link down"
    can_down(x)
  ==>
  begin
    st[x] := DOWN;
    fresh[x] := false;
    skip[x] := false;
  end;

  rule "FIFO reset seen"
    can_resync(x)
  ==>
  begin
    rst_seen[x] := false;
    skip[x] := false;
    if BUG = 6 then
      if st[x] = DOWN then
        fresh[x] := true;
      elsif st[x] = RUN then
        st[x] := ADMIT;
      end;
    else
      st[x] := DOWN;
      fresh[x] := true;
    end;
  end;

  rule "link up"
    can_up(x)
  ==>
  begin
    st[x] := ADMIT;
  end;

  rule "drop settled"
    can_settle(x)
  ==>
  begin
    fresh[x] := true;
  end;

  rule "drain"
    can_drain(x)
  ==>
  begin
    clear_fifo(x);
  end;

  rule "stale header event"
    can_pop_hev(x)
  ==>
  begin
    if late_hev(x) then
      skip[x] := true;
    end;
    pop_hev(x);
  end;

  rule "stale record"
    can_pop_rec(x)
  ==>
  begin
    if q[x].rec[0].crc then
      if q[x].nc = 0 then
        error "record without data words";
      end;
      if q[x].chunk[0].id != q[x].rec[0].id | !q[x].chunk[0].whole then
        error "discarded words belong to another symbol";
      end;
      if BUG != 3 then
        pop_chunk(x);
      end;
    elsif BUG = 4 then
      debt[x] := 1;
    elsif has_words(x) then
      error "words behind a failed record";
    end;
    pop_rec(x);
  end;

  rule "admit"
    can_admit(x)
  ==>
  begin
    st[x] := RUN;
    skip[x] := false;
  end;

  rule "give up on trailer"
    can_give_up(x)
  ==>
  begin
    pop_hev(x);
    skip[x] := true;
  end;

endruleset;

rule "resolve"
  decision() != 0
==>
var any : boolean;
    words : boolean;
    failed : boolean;
begin
  any := false;
  words := false;
  failed := false;
  for x : link_t do
    for y : link_t do
      if st[x] = ADMIT & st[y] = RUN & status(y) = READY & fe[x].fly then
        if fe[x].cur = E & fe[x].hdr <= deadline(E)
           & fe[x].hdr <= q[y].hev[0].stamp + SKEW then
          error "admitting header within the skew limit left out";
        end;
      end;
    end;
  end;
  for x : link_t do
    in_lanes[x] := false;
    if st[x] = RUN & status(x) = READY then
      if q[x].nh = 0 then
        error "record released without its header event";
      elsif q[x].hev[0].id != E then
        error "record released without its header event";
      end;
      if q[x].rec[0].crc then
        if q[x].nc = 0 then
          error "partial symbol released";
        elsif q[x].chunk[0].id != E | !q[x].chunk[0].whole then
          error "partial or mixed symbol released";
        end;
        words := true;
        in_lanes[x] := true;
        pop_chunk(x);
      else
        if BUG = 4 then
          debt[x] := 1;
        elsif has_words(x) then
          error "words behind a failed record";
        end;
        failed := true;
      end;
      pop_rec(x);
      pop_hev(x);
    end;
  end;

  -- A CRC failure on either link nulls the symbol. The good half's words
  -- are read out by the link's reader all the same, which takes it as long
  -- as a release.
  for x : link_t do
    if in_lanes[x] & !failed then
      relmask[E][x] := true;
      any := true;
    end;
  end;

  if E > 0 then
    if res[E - 1] = OPEN then
      error "item out of symbol order";
    end;
  end;
  if res[E] != OPEN then
    error "symbol resolved twice";
  end;
  if any then
    res[E] := RELEASED;
  else
    res[E] := NULLED;
  end;

  -- A null item with no words to drop takes no lane time.
  if words then
    free_at := now + LANE;
  end;
  E := E + 1;
  for x : link_t do skip[x] := false; end;
end;

rule "tick"
  now < TMAX & decision() = 0 & !housekeeping() & !obliged()
==>
begin
  now := now + 1;
end;

rule "end of run"
  now = TMAX
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "items in symbol order"
  forall e : sym_t do (e < E) = (res[e] != OPEN) end;

invariant "every scheduled symbol resolved"
  now = TMAX -> E = NSYM;

invariant "released links delivered that symbol"
  forall e : sym_t do
    res[e] = RELEASED -> exists x : link_t do relmask[e][x] end
  end;

invariant "admission hold ends a crossing bound past the skew limit"
  forall y : link_t do
    (st[y] = RUN & E < NSYM & decision() = 0 & !housekeeping() & holding()
     & status(y) = READY)
    -> now <= q[y].hev[0].stamp + SKEW + XLAT
  end;

invariant "a link that is up is not stranded down"
  forall x : link_t do
    (fe[x].up & st[x] = DOWN) -> (fresh[x] | rst_seen[x])
  end;
