-- ============================================================================
-- vmou_messages.m
-- Message model of VMOU ordering and replay
-- ============================================================================

const
  ENTRY_COUNT  : 2;
  DOMAIN_COUNT : 2;
  GROUP_COUNT  : 2;
  LINE_COUNT   : 2;
  STAGE_COUNT  : 2;

  -- The checker's own liveness pass repeats what check_progress proves, at
  -- several times the run time, so it is off unless asked for.
  LIVENESS_PASS : false;

  -- Rule switches. Each one set to false restores the earlier form of the
  -- rule, which the checker must reject.
  ACQUIRE_HOLDS_ITSELF  : true;
  HOLD_SEES_MARKS       : true;
  REPLAY_AFTER_ISSUE    : true;
  DRAIN_IGNORES_PARKED  : true;
  FENCE_LEAVES_QUEUE    : true;
  FENCE_WAITS_VISIBLE   : true;
  RELEASE_WAITS_VISIBLE : true;
  STAGING_IN_ORDER      : true;

type
  entry_t  : 0..ENTRY_COUNT-1;
  domain_t : scalarset(DOMAIN_COUNT);
  group_t  : 0..GROUP_COUNT-1;
  line_t   : 0..LINE_COUNT-1;
  stage_t  : 0..STAGE_COUNT-1;
  work_t   : 0..ENTRY_COUNT*(4*GROUP_COUNT+5)+STAGE_COUNT+DOMAIN_COUNT;

  kind_t   : enum { LOAD, STORE, FENCE, ACQUIRE, RELEASE };
  phase_t  : enum { FREE, PARKED, ACTIVE };
  group_state_t : enum { NEW, OUT, DONE, REDO };
  lsu_state_t   : enum { IDLE, BUSY };

  entry_r : record
    phase  : phase_t;
    kind   : kind_t;
    domain : domain_t;
    last   : group_t;
    line   : array [group_t] of line_t;
    group  : array [group_t] of group_state_t;
    mark   : boolean;
    stale  : array [group_t] of boolean;
    passed : boolean;
  end;

  -- a committed store or release that the LSU has not yet made visible
  staged_r : record
    kind   : kind_t;
    domain : domain_t;
    fenced : boolean;
  end;

var
  entry : array [entry_t] of entry_r;
  lsu   : array [entry_t] of array [group_t] of lsu_state_t;
  older : array [entry_t] of array [entry_t] of boolean;
  hold  : array [domain_t] of boolean;
  quiet : boolean;

  -- LSU staging queue in commit order, slots 0 to staged-1 in use
  stage  : array [stage_t] of staged_r;
  staged : 0..STAGE_COUNT;

-- ============================================================================
-- Helpers
-- ============================================================================

function has_groups(k : kind_t) : boolean;
begin
  return k != FENCE;
end;

function markable(k : kind_t) : boolean;
begin
  return k = LOAD | k = ACQUIRE;
end;

function is_barrier(k : kind_t) : boolean;
begin
  return k = FENCE | k = ACQUIRE;
end;

function is_write(k : kind_t) : boolean;
begin
  return k = STORE | k = RELEASE;
end;

function same_domain(a : entry_t; b : entry_t) : boolean;
begin
  return a != b & entry[a].phase != FREE & entry[b].phase != FREE
         & entry[a].domain = entry[b].domain;
end;

function in_range(e : entry_t; l : line_t) : boolean;
var low : line_t; high : line_t;
begin
  low := entry[e].line[0];
  high := entry[e].line[0];
  for g : group_t do
    if g <= entry[e].last then
      if entry[e].line[g] < low then low := entry[e].line[g]; end;
      if entry[e].line[g] > high then high := entry[e].line[g]; end;
    end;
  end;
  return low <= l & l <= high;
end;

-- groups the domain counter holds for one entry
function counted(e : entry_t) : 0..GROUP_COUNT;
var n : 0..GROUP_COUNT;
begin
  n := 0;
  if entry[e].phase != FREE & has_groups(entry[e].kind) then
    for g : group_t do
      if g <= entry[e].last then
        switch entry[e].group[g]
        case OUT, REDO:
          n := n + 1;
        case NEW:
          if entry[e].phase = ACTIVE then n := n + 1; end;
        else
        endswitch;
      end;
    end;
  end;
  return n;
end;

function outstanding(d : domain_t) : 0..ENTRY_COUNT*GROUP_COUNT;
var n : 0..ENTRY_COUNT*GROUP_COUNT;
begin
  n := 0;
  for e : entry_t do
    if entry[e].phase != FREE then
      if entry[e].domain = d then n := n + counted(e); end;
    end;
  end;
  return n;
end;

-- marked loads and acquires that block the drain
function domain_marked(d : domain_t) : boolean;
begin
  return exists e : entry_t do
    entry[e].phase != FREE
    & (entry[e].phase = ACTIVE | !DRAIN_IGNORES_PARKED)
    & entry[e].domain = d & entry[e].mark
  endexists;
end;

function drained(d : domain_t) : boolean;
begin
  return outstanding(d) = 0 & !domain_marked(d);
end;

-- every group read and none to be read again
function settled(e : entry_t) : boolean;
begin
  if entry[e].mark then return false; end;
  if has_groups(entry[e].kind) then
    for g : group_t do
      if g <= entry[e].last then
        if entry[e].group[g] != DONE then return false; end;
      end;
    end;
  end;
  return true;
end;

function data_read(e : entry_t; g : group_t) : boolean;
begin
  return entry[e].group[g] = DONE | lsu[e][g] = BUSY;
end;

-- staging space taken by issued stores and releases and by the queue
function staging_used() : 0..ENTRY_COUNT+STAGE_COUNT;
var n : 0..ENTRY_COUNT+STAGE_COUNT;
begin
  n := staged;
  for e : entry_t do
    if entry[e].phase = ACTIVE & is_write(entry[e].kind) then
      if entry[e].group[0] != NEW then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Address generation takes staging space in release order, so an older write
-- of the domain that has not yet taken its space goes first.
function staging_turn(e : entry_t) : boolean;
begin
  if staging_used() >= STAGE_COUNT then return false; end;
  if !STAGING_IN_ORDER then return true; end;
  return !exists f : entry_t do
    same_domain(f, e) & older[f][e] & entry[f].phase = ACTIVE
    & is_write(entry[f].kind) & entry[f].group[0] = NEW
  endexists;
end;

-- committed stores or releases of the domain not yet visible
function domain_staged(d : domain_t) : boolean;
begin
  return exists s : stage_t do s < staged & stage[s].domain = d endexists;
end;

function waits_visible(k : kind_t) : boolean;
begin
  return (k = FENCE & FENCE_WAITS_VISIBLE) | (k = RELEASE & RELEASE_WAITS_VISIBLE);
end;

-- ============================================================================
-- Ghost bookkeeping
-- ============================================================================

-- A barrier has passed once it is released and every older op of its domain
-- (and an acquire itself) has settled at some instant since.
procedure update_passed();
var ok : boolean;
begin
  for b : entry_t do
    if entry[b].phase = ACTIVE & is_barrier(entry[b].kind) then
      if !entry[b].passed then
        ok := entry[b].kind = FENCE | settled(b);
        for f : entry_t do
          if same_domain(f, b) then
            if older[f][b] & !settled(f) then ok := false; end;
          end;
        end;
        entry[b].passed := ok;
      end;
    end;
  end;
end;

-- Work left, which every step while quiet must lower. A replay clears a mark
-- worth more than the groups that it sends again, and a commit frees more
-- than the staged write that it leaves behind.
function work_left() : work_t;
var n : work_t;
begin
  n := staged;
  for d : domain_t do
    if hold[d] then n := n + 1; end;
  end;
  for e : entry_t do
    if entry[e].phase != FREE then
      n := n + 2;
      if entry[e].phase = PARKED then n := n + 2; end;
      if entry[e].mark then n := n + 2*GROUP_COUNT + 1; end;
      if has_groups(entry[e].kind) then
        for g : group_t do
          if g <= entry[e].last then
            switch entry[e].group[g]
            case NEW, REDO:
              n := n + 2;
            case OUT:
              n := n + 1;
            else
            endswitch;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

-- With intake and invalidations stopped, every step must lower the work left.
-- No run of steps can then loop, so a quiet state either reaches the state
-- with every entry free and nothing staged or stops as a deadlock.
procedure check_progress(before : work_t);
begin
  if quiet & work_left() >= before then
    error "deadlock: step without progress while quiet";
  end;
end;

-- ============================================================================
-- LSU side
-- ============================================================================

-- The LSU reads at issue, the earliest point, so every later invalidation of
-- the line makes the data stale.
procedure lsu_take_issue(e : entry_t; g : group_t);
begin
  if entry[e].phase != ACTIVE then
    error "LSU: group of an op that is still parked";
  end;
  switch lsu[e][g]
  case IDLE:
    lsu[e][g] := BUSY;
    if markable(entry[e].kind) then
      entry[e].stale[g] := false;
    end;
  else
    error "LSU: issue of a group that is already outstanding";
  endswitch;
end;

procedure lsu_take_replay_notice(e : entry_t);
begin
  for g : group_t do
    if lsu[e][g] != IDLE then
      error "LSU: replay notice while groups of the entry are outstanding";
    end;
  end;
end;

-- A committed store or release is only staged here. A committed fence marks
-- the staged writes of its domain, which every younger load must find
-- visible when it commits.
procedure lsu_take_commit(e : entry_t);
var d : domain_t;
begin
  for g : group_t do
    if lsu[e][g] != IDLE then
      error "LSU: commit while groups of the entry are outstanding";
    end;
  end;
  d := entry[e].domain;

  if is_write(entry[e].kind) then
    for f : entry_t do
      if same_domain(f, e) then
        if older[f][e] then
          error "order: store committed before an older op of its domain";
        end;
      end;
    end;
    if staged = STAGE_COUNT then
      error "LSU: store committed with no staging space";
    end;
    undefine stage[staged];
    stage[staged].kind := entry[e].kind;
    stage[staged].domain := d;
    stage[staged].fenced := false;
    staged := staged + 1;
  end;

  if entry[e].kind = FENCE then
    for s : stage_t do
      if s < staged then
        if stage[s].domain = d then stage[s].fenced := true; end;
      end;
    end;
  end;

  if markable(entry[e].kind) then
    if exists s : stage_t do s < staged & stage[s].domain = d & stage[s].fenced endexists then
      error "order: load committed before a store ahead of an older fence is visible";
    end;
  end;
end;

-- The LSU makes staged writes visible in any order. A release needs every
-- older write of its domain visible, and a write behind a fence every write
-- ahead of that fence.
procedure lsu_make_visible(s : stage_t);
var d : domain_t;
begin
  d := stage[s].domain;
  if stage[s].kind = RELEASE then
    if exists t : stage_t do t < s & stage[t].domain = d endexists then
      error "order: release visible before an older store or release of its domain";
    end;
  end;
  if !stage[s].fenced then
    if exists t : stage_t do t < staged & stage[t].domain = d & stage[t].fenced endexists then
      error "order: store visible before a store ahead of an older fence";
    end;
  end;

  for t : stage_t do
    if t >= s & t + 1 < staged then
      stage[t] := stage[t + 1];
    end;
  end;
  undefine stage[staged - 1];
  staged := staged - 1;
end;

-- ============================================================================
-- VMOU side
-- ============================================================================

procedure vmou_take_completion(e : entry_t; g : group_t);
begin
  switch entry[e].phase
  case FREE:
    error "VMOU: completion for a free entry";
  case PARKED:
    error "VMOU: completion for a parked entry";
  case ACTIVE:
    if !has_groups(entry[e].kind) then
      error "VMOU: completion for a fence";
    end;
    if g > entry[e].last then
      error "VMOU: completion for a group beyond the last";
    end;
    switch entry[e].group[g]
    case OUT:
      entry[e].group[g] := DONE;
    else
      error "VMOU: completion for a group that is not outstanding";
    endswitch;
  endswitch;
end;

procedure free_entry(e : entry_t);
begin
  for f : entry_t do
    older[e][f] := false;
    older[f][e] := false;
  end;
  undefine entry[e];
  entry[e].phase := FREE;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for e : entry_t do
    undefine entry[e];
    entry[e].phase := FREE;
    for g : group_t do
      lsu[e][g] := IDLE;
    end;
    for f : entry_t do
      older[e][f] := false;
    end;
  end;
  for d : domain_t do
    hold[d] := false;
  end;
  undefine stage;
  staged := 0;
  quiet := false;
end;

-- ============================================================================
-- Intake
-- ============================================================================

-- Fences carry no groups and stores and releases are never marked, so their
-- unused parameters take one value and their fields stay undefined. A
-- two-group op covers both lines, group g on line g.
ruleset k : kind_t; d : domain_t; last : group_t; line0 : line_t do
rule "allocate"
  !quiet
  & exists e : entry_t do entry[e].phase = FREE endexists
  & (has_groups(k) | (last = 0 & line0 = 0))
  & (markable(k) | line0 = 0)
  & (last = 0 | line0 = 0)
==>
var e : entry_t; found : boolean;
begin
  found := false;
  for f : entry_t do
    if !found & entry[f].phase = FREE then
      e := f;
      found := true;
    end;
  end;
  for g : group_t do
    if lsu[e][g] != IDLE then
      error "ownership: entry reused while a group is outstanding";
    end;
  end;

  undefine entry[e];
  entry[e].phase := PARKED;
  entry[e].kind := k;
  entry[e].domain := d;
  entry[e].mark := false;
  if has_groups(k) then
    entry[e].last := last;
    for g : group_t do
      if g <= last then
        entry[e].group[g] := NEW;
        if markable(k) then
          entry[e].stale[g] := false;
          if last = 0 then entry[e].line[g] := line0; else entry[e].line[g] := g; end;
        end;
      end;
    end;
  end;
  if is_barrier(k) then entry[e].passed := false; end;

  for f : entry_t do
    if f != e & entry[f].phase != FREE then
      older[f][e] := true;
    end;
  end;
  update_passed();
end;
endruleset;

-- ============================================================================
-- Release to address generation
-- ============================================================================

-- Ops of a domain leave the fence hold queue in age order, none while the
-- domain is held, and a release only once the domain has drained.
ruleset e : entry_t do
rule "release to address generation"
  entry[e].phase = PARKED
  & !hold[entry[e].domain]
  & !exists f : entry_t do
      same_domain(f, e) & entry[f].phase = PARKED & older[f][e]
    endexists
  & (entry[e].kind != RELEASE | drained(entry[e].domain))
==>
var busy : boolean; before : work_t;
begin
  before := work_left();
  for b : entry_t do
    if same_domain(b, e) then
      if older[b][e] & is_barrier(entry[b].kind) & !entry[b].passed then
        error "order: op released while an older barrier holds";
      end;
      if older[b][e] & entry[e].kind = RELEASE & !settled(b) then
        error "order: release passed an older op";
      end;
    end;
  end;

  if !ACQUIRE_HOLDS_ITSELF then
    busy := outstanding(entry[e].domain) > 0;
  end;
  entry[e].phase := ACTIVE;
  if ACQUIRE_HOLDS_ITSELF then
    busy := outstanding(entry[e].domain) > 0;
  end;
  if HOLD_SEES_MARKS & domain_marked(entry[e].domain) then
    busy := true;
  end;
  if is_barrier(entry[e].kind) & busy then
    hold[entry[e].domain] := true;
  end;
  update_passed();
  check_progress(before);
end;
endruleset;

-- ============================================================================
-- Domain drain
-- ============================================================================

ruleset d : domain_t do
rule "drain"
  hold[d] & drained(d)
==>
var before : work_t;
begin
  before := work_left();
  hold[d] := false;
  update_passed();
  check_progress(before);
end;
endruleset;

-- ============================================================================
-- Issue, replay and completion
-- ============================================================================

ruleset e : entry_t; g : group_t do
rule "issue"
  entry[e].phase = ACTIVE
  & has_groups(entry[e].kind)
  & g <= entry[e].last
  & entry[e].group[g] = NEW
  & (g = 0 | entry[e].group[0] != NEW)
  & (g != 0 | !is_write(entry[e].kind) | staging_turn(e))
==>
var before : work_t;
begin
  before := work_left();
  lsu_take_issue(e, g);
  entry[e].group[g] := OUT;
  update_passed();
  check_progress(before);
end;

rule "reissue"
  entry[e].phase != FREE
  & has_groups(entry[e].kind)
  & g <= entry[e].last
  & entry[e].group[g] = REDO
==>
var before : work_t;
begin
  before := work_left();
  lsu_take_issue(e, g);
  entry[e].group[g] := OUT;
  update_passed();
  check_progress(before);
end;

rule "completion"
  lsu[e][g] = BUSY
==>
var before : work_t;
begin
  before := work_left();
  lsu[e][g] := IDLE;
  vmou_take_completion(e, g);
  update_passed();
  check_progress(before);
end;
endruleset;

ruleset e : entry_t do
rule "start replay"
  entry[e].phase != FREE
  & entry[e].mark
  & !exists g : group_t do
      g <= entry[e].last & entry[e].group[g] = OUT
    endexists
  & (!REPLAY_AFTER_ISSUE
     | (entry[e].phase = ACTIVE
        & !exists g : group_t do
            g <= entry[e].last & entry[e].group[g] = NEW
          endexists))
==>
var before : work_t;
begin
  before := work_left();
  lsu_take_replay_notice(e);
  entry[e].mark := false;
  for g : group_t do
    if g <= entry[e].last then
      entry[e].group[g] := REDO;
      entry[e].stale[g] := false;
    end;
  end;
  update_passed();
  check_progress(before);
end;
endruleset;

-- ============================================================================
-- Invalidation
-- ============================================================================

-- The arrival is the ordering point: every allocated load or acquire whose
-- range holds the line is marked, and data already read becomes stale.
ruleset l : line_t do
rule "invalidation"
  !quiet
==>
begin
  for e : entry_t do
    if entry[e].phase != FREE then
      if markable(entry[e].kind) then
        if in_range(e, l) then
          entry[e].mark := true;
        end;
        for g : group_t do
          if g <= entry[e].last then
            if entry[e].line[g] = l & data_read(e, g) then
              entry[e].stale[g] := true;
            end;
          end;
        end;
      end;
    end;
  end;
  update_passed();
end;
endruleset;

-- ============================================================================
-- Commit
-- ============================================================================

ruleset e : entry_t do
rule "commit"
  entry[e].phase != FREE
  & (entry[e].phase = ACTIVE | (!FENCE_LEAVES_QUEUE & entry[e].kind = FENCE))
  & settled(e)
  & !exists f : entry_t do same_domain(f, e) & older[f][e] endexists
  & (!waits_visible(entry[e].kind) | !domain_staged(entry[e].domain))
==>
var before : work_t;
begin
  before := work_left();
  if entry[e].phase = PARKED then
    error "ownership: entry freed while parked in the fence hold queue";
  end;
  if markable(entry[e].kind) then
    for g : group_t do
      if g <= entry[e].last then
        if entry[e].stale[g] then
          error "data: load committed with data an invalidation made stale";
        end;
      end;
    end;
  end;
  lsu_take_commit(e);
  free_entry(e);
  update_passed();
  check_progress(before);
end;
endruleset;

-- ============================================================================
-- Store visibility
-- ============================================================================

ruleset s : stage_t do
rule "visible"
  s < staged
==>
var before : work_t;
begin
  before := work_left();
  lsu_make_visible(s);
  update_passed();
  check_progress(before);
end;
endruleset;

-- ============================================================================
-- Environment pause
-- ============================================================================

-- Intake and invalidations stop while quiet, so a quiet state with work left
-- and nothing enabled is reported as a deadlock.
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume"
  quiet & staged = 0 & forall e : entry_t do entry[e].phase = FREE endforall
==>
begin
  quiet := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: groups at the LSU belong to an outstanding group"
  forall e : entry_t do
    forall g : group_t do
      lsu[e][g] != IDLE
      -> (entry[e].phase = ACTIVE & has_groups(entry[e].kind)
          & g <= entry[e].last & entry[e].group[g] = OUT)
    endforall
  endforall;

invariant "ownership: outstanding group is at the LSU"
  forall e : entry_t do
    entry[e].phase != FREE & has_groups(entry[e].kind)
    -> forall g : group_t do
         (g <= entry[e].last & entry[e].group[g] = OUT) -> lsu[e][g] != IDLE
       endforall
  endforall;

invariant "marks only on loads and acquires"
  forall e : entry_t do
    entry[e].phase != FREE & entry[e].mark -> markable(entry[e].kind)
  endforall;

invariant "ownership: staging space never overrun"
  staging_used() <= STAGE_COUNT;

liveness "work drains once intake and invalidations stop"
  !LIVENESS_PASS
  | (quiet & staged = 0 & forall e : entry_t do entry[e].phase = FREE endforall);
