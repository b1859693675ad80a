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

  -- A write takes one staging credit per group, and the LSU may return the
  -- credits of a staged write one at a time before its report. Otherwise a
  -- write takes one credit whatever its groups.
  STAGE_BY_GROUP : false;

  -- Only stores and releases are taken in, for the runs on the staging claim.
  WRITES_ONLY : false;

  -- Writes of other domains that may be released between the first refusal
  -- of a write for credits and its own release. With WAIT_COUNTS_FLOOR a
  -- pass counts only while the write fits the free credits but not the
  -- floor of another domain's claim, and the count restarts at each refusal.
  PASS_BOUND        : 1;
  WAIT_COUNTS_FLOOR : false;

  -- The model has no timing, so a write that fits may wait for any number
  -- of steps while others pass it, and the bound fails at some sizes. The
  -- runs that search such a size to the end for every other check leave it
  -- out.
  PASS_CHECK : true;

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
  OLDEST_PROTECTED      : true;
  PROTECTED_KEEPS_MARK  : true;
  STAGING_AT_RELEASE    : true;

  -- An unfair claim, which the checker must reject: the claim ends only at
  -- the commit of its write.
  CLAIM_ENDS_AT_RELEASE : true;

  -- When a claim ends, it passes at once to the write at the head of another
  -- domain that is free to leave, whether it fits or not, with the floor of
  -- the largest write. Set to false, the claim lapses instead, as in release
  -- 1.1, and the checker must reject that rule.
  CLAIM_PASSES_ON : true;

  -- With no claim held, the block may release a write of another domain in
  -- the cycle of a refusal, and takes the claim in the next. Set to false,
  -- the claim is taken before any write is released.
  CLAIM_GAP : true;

type
  entry_t  : 0..ENTRY_COUNT-1;
  domain_t : scalarset(DOMAIN_COUNT);
  group_t  : 0..GROUP_COUNT-1;
  line_t   : 0..LINE_COUNT-1;
  stage_t  : 0..STAGE_COUNT-1;
  claim_t  : 0..ENTRY_COUNT;
  need_t   : 1..GROUP_COUNT;
  credit_t : 0..(ENTRY_COUNT+STAGE_COUNT)*GROUP_COUNT;
  pass_t   : 0..PASS_BOUND+1;
  work_t   : 0..ENTRY_COUNT*(5*GROUP_COUNT+4)+STAGE_COUNT+DOMAIN_COUNT+1;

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
    held   : need_t;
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

  -- release queue, agen[f][e] while f waits ahead of e in address generation
  agen  : array [entry_t] of array [entry_t] of boolean;

  -- write that holds the staging claim, ENTRY_COUNT for none, and the
  -- domain that held it last. The block starts the turn from a fixed domain
  -- after reset, and any domain may be that one.
  claim  : claim_t;
  holder : domain_t;

  -- the claim was passed on when the last one ended, and keeps the floor of
  -- the largest write
  claim_wide : boolean;

  -- parked writes seen refused for credits since they were taken in, and
  -- the writes of other domains released past each since then
  refused_once : array [entry_t] of boolean;
  overtaken    : array [entry_t] of pass_t;

  -- write refused in the cycle of a release with no claim held, which
  -- takes the claim next, ENTRY_COUNT for none
  due : claim_t;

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

-- A write holds its staging space from its release to address generation,
-- or under the earlier rule from the issue of its first group.
function reserved(e : entry_t) : boolean;
begin
  if entry[e].phase != ACTIVE | !is_write(entry[e].kind) then return false; end;
  return STAGING_AT_RELEASE | entry[e].group[0] != NEW;
end;

-- staging credits of a write
function need(e : entry_t) : need_t;
begin
  if STAGE_BY_GROUP then return entry[e].last + 1; end;
  return 1;
end;

function largest_need() : need_t;
begin
  if STAGE_BY_GROUP then return GROUP_COUNT; end;
  return 1;
end;

-- credits taken by reserved stores and releases and held by the queue
function staging_used() : credit_t;
var n : credit_t;
begin
  n := 0;
  for s : stage_t do
    if s < staged then n := n + stage[s].held; end;
  end;
  for e : entry_t do
    if reserved(e) then n := n + need(e); end;
  end;
  return n;
end;

function staging_short(e : entry_t) : boolean;
begin
  return staging_used() + need(e) > STAGE_COUNT;
end;

-- The claim of another domain keeps the need of its write as a floor under
-- the free credits, or the largest need once passed on. A write of the
-- claiming domain sees no floor.
function staging_fits(e : entry_t) : boolean;
var floor : 0..GROUP_COUNT;
begin
  floor := 0;
  if claim != ENTRY_COUNT then
    if entry[claim].domain != entry[e].domain then
      if claim_wide then floor := largest_need(); else floor := need(claim); end;
    end;
  end;
  return staging_used() + need(e) + floor <= STAGE_COUNT;
end;

-- Address generation takes ops in release order. Under the earlier rule a
-- write waits there for staging space and holds up every op behind it.
function agen_turn(e : entry_t) : boolean;
begin
  if STAGING_IN_ORDER then
    if exists f : entry_t do agen[f][e] endexists then return false; end;
  end;
  return !is_write(entry[e].kind) | reserved(e) | !staging_short(e);
end;

-- a load or acquire behind another domain's write that waits for space
function load_stalled(e : entry_t) : boolean;
begin
  if DOMAIN_COUNT = 1 | !STAGING_IN_ORDER then return false; end;
  if !exists w : entry_t do agen[w][e] endexists then return false; end;
  if !markable(entry[e].kind) then return false; end;
  if exists f : entry_t do same_domain(f, e) & is_write(entry[f].kind) endexists then
    return false;
  end;
  return exists w : entry_t do
             agen[w][e] & is_write(entry[w].kind) & !reserved(w) & staging_short(w)
             & entry[w].domain != entry[e].domain
           endexists;
end;

-- no older op of its domain
function oldest(e : entry_t) : boolean;
begin
  return !exists f : entry_t do same_domain(f, e) & older[f][e] endexists;
end;

-- A load or acquire is protected while it is the oldest op of its domain,
-- marked or not and with its groups in any state.
function protected(e : entry_t) : boolean;
begin
  return OLDEST_PROTECTED & entry[e].phase = ACTIVE & markable(entry[e].kind)
         & oldest(e);
end;

-- every group read, and a mark taken before the protection still replays it
function committable(e : entry_t) : boolean;
var done : boolean;
begin
  if settled(e) then return true; end;
  if PROTECTED_KEEPS_MARK | !protected(e) then return false; end;
  done := true;
  for g : group_t do
    if g <= entry[e].last then
      if entry[e].group[g] != DONE then done := false; end;
    end;
  end;
  return done;
end;

-- A protected load takes the data of each group at the later of its read
-- and the moment it became the oldest, so no store ahead of an older fence
-- may still be queued once it has read a group.
function fence_passed(e : entry_t) : boolean;
begin
  if !protected(e) then return true; end;
  if !exists g : group_t do g <= entry[e].last & data_read(e, g) endexists then
    return true;
  end;
  return !exists s : stage_t do
    s < staged & stage[s].domain = entry[e].domain & stage[s].fenced
  endexists;
end;

-- the op at the head of its domain's parked ops, free to leave
function may_leave(e : entry_t) : boolean;
begin
  return entry[e].phase = PARKED
         & !hold[entry[e].domain]
         & !exists f : entry_t do
             same_domain(f, e) & entry[f].phase = PARKED & older[f][e]
           endexists
         & (entry[e].kind != RELEASE | drained(entry[e].domain));
end;

-- A write that could leave but for the credits without the floor is
-- refused. With no claim held, a refused write takes it, the first refused
-- domain after the last holder first.
function refused(e : entry_t) : boolean;
begin
  return STAGING_AT_RELEASE & may_leave(e) & is_write(entry[e].kind) & staging_short(e);
end;

function claim_turn(e : entry_t) : boolean;
begin
  return entry[e].domain != holder
         | !exists f : entry_t do refused(f) & entry[f].domain != holder endexists;
end;

-- A refusal with no claim held lets one more write be released, in its own
-- cycle, and none after that until the claim is taken.
function claim_due() : boolean;
begin
  return due != ENTRY_COUNT
         | (!CLAIM_GAP & claim = ENTRY_COUNT & exists e : entry_t do refused(e) endexists);
end;

-- a parked write at the head of its domain that the credits do not cover
function waits_credits(e : entry_t) : boolean;
begin
  return STAGING_AT_RELEASE & may_leave(e) & is_write(entry[e].kind)
         & (staging_short(e) | (WAIT_COUNTS_FLOOR & !staging_fits(e)));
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
-- than the credits of the staged write that it leaves behind.
function work_left() : work_t;
var n : work_t;
begin
  n := 0;
  for s : stage_t do
    if s < staged then n := n + stage[s].held; end;
  end;
  if STAGING_AT_RELEASE & claim = ENTRY_COUNT then n := n + 1; end;
  for d : domain_t do
    if hold[d] then n := n + 1; end;
  end;
  for e : entry_t do
    if entry[e].phase != FREE then
      n := n + GROUP_COUNT + 1;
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
  if quiet then
    if work_left() >= before then
      error "deadlock: step without progress while quiet";
    end;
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
    stage[staged].held := need(e);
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
    agen[e][f] := false;
    agen[f][e] := false;
  end;
  undefine entry[e];
  entry[e].phase := FREE;
  refused_once[e] := false;
  overtaken[e] := 0;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset d : domain_t do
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
      agen[e][f] := false;
    end;
    refused_once[e] := false;
    overtaken[e] := 0;
  end;
  due := ENTRY_COUNT;
  for h : domain_t do
    hold[h] := false;
  end;
  undefine stage;
  staged := 0;
  claim := ENTRY_COUNT;
  claim_wide := false;
  holder := d;
  quiet := false;
end;
endruleset;

-- ============================================================================
-- Intake
-- ============================================================================

-- Fences carry no groups and stores and releases are never marked, so their
-- unused parameters take one value and their fields stay undefined. A
-- two-group op covers both lines, group g on line g.
ruleset k : kind_t; d : domain_t; last : group_t; line0 : line_t do
rule "allocate"
  (has_groups(k) | (last = 0 & line0 = 0))
  & (markable(k) | line0 = 0)
  & (last = 0 | line0 = 0)
  & (!WRITES_ONLY | is_write(k))
  & !quiet
  & exists e : entry_t do entry[e].phase = FREE endexists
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
-- domain is held, and a release only once the domain has drained. A write
-- leaves only when its credits are free above the floor of another
-- domain's claim, and not while a refused write has yet to take the claim.
-- A release stands for a cycle in which every head is judged, so a write
-- refused then is seen refused, and with no claim held takes it next. The
-- release of the claim's own write hands the claim to the head write of
-- another domain that is free to leave, if there is one, as the block does
-- for a parked head store or a ready waiting release. A head here may also
-- stand for a store still in I2 or a release not yet in its waiting
-- register, which the block passes over.
ruleset e : entry_t do
rule "release to address generation"
  may_leave(e)
  & (!STAGING_AT_RELEASE | !is_write(entry[e].kind)
     | (staging_fits(e) & !claim_due()))
==>
var busy : boolean; before : work_t; heir : claim_t;
begin
  if quiet then before := work_left(); end;
  heir := ENTRY_COUNT;
  if claim = e & CLAIM_ENDS_AT_RELEASE & CLAIM_PASSES_ON then
    for w : entry_t do
      if w != e & may_leave(w) then
        if is_write(entry[w].kind) & entry[w].domain != entry[e].domain then
          heir := w;
        end;
      end;
    end;
  end;
  if STAGING_AT_RELEASE & is_write(entry[e].kind) then
    for w : entry_t do
      if w != e & entry[w].phase = PARKED & entry[w].domain != entry[e].domain then
        if WAIT_COUNTS_FLOOR then
          if refused(w) then
            overtaken[w] := 0;
          elsif waits_credits(w) & overtaken[w] <= PASS_BOUND then
            overtaken[w] := overtaken[w] + 1;
          end;
        elsif refused_once[w] | refused(w) then
          refused_once[w] := true;
          if overtaken[w] <= PASS_BOUND then overtaken[w] := overtaken[w] + 1; end;
        end;
      end;
    end;
    if claim = ENTRY_COUNT then
      for w : entry_t do
        if w != e & refused(w) & claim_turn(w) then due := w; end;
      end;
    end;
  end;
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
  refused_once[e] := false;
  overtaken[e] := 0;
  if claim = e & CLAIM_ENDS_AT_RELEASE then
    claim := heir;
    claim_wide := heir != ENTRY_COUNT;
    if heir != ENTRY_COUNT then
      holder := entry[heir].domain;
      refused_once[heir] := true;
    end;
  end;
  if STAGING_IN_ORDER & has_groups(entry[e].kind) then
    for f : entry_t do
      if f != e & entry[f].phase = ACTIVE then
        if has_groups(entry[f].kind) then
          agen[f][e] := entry[f].group[0] = NEW;
        end;
      end;
    end;
  end;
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

rule "refuse staging"
  claim = ENTRY_COUNT
  & (due = e | (due = ENTRY_COUNT & refused(e) & claim_turn(e)))
==>
var before : work_t;
begin
  if quiet then before := work_left(); end;
  claim := e;
  claim_wide := false;
  due := ENTRY_COUNT;
  holder := entry[e].domain;
  refused_once[e] := true;
  check_progress(before);
end;

-- A write of one domain can be refused in a cycle with no release while the
-- claim of another domain is held. Marking it is a ghost step, kept out of
-- the quiet state so that every quiet step still lowers the work left.
rule "refusal seen"
  PASS_CHECK & DOMAIN_COUNT > 1 & !WAIT_COUNTS_FLOOR & !quiet
  & claim != ENTRY_COUNT & refused(e) & !refused_once[e]
==>
begin
  refused_once[e] := true;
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
  if quiet then before := work_left(); end;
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
  & (g != 0 | agen_turn(e))
==>
var before : work_t;
begin
  if quiet then before := work_left(); end;
  lsu_take_issue(e, g);
  entry[e].group[g] := OUT;
  if g = 0 then
    for f : entry_t do agen[e][f] := false; end;
  end;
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
  if quiet then before := work_left(); end;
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
  if quiet then before := work_left(); end;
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
  if quiet then before := work_left(); end;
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
-- range holds the line is marked, and data already read becomes stale. A
-- protected load is passed over. Each group read after it became the oldest
-- is current at its read, and one read before was marked and made stale by
-- any hit in between, so its mark forces the reissue.
ruleset l : line_t do
rule "invalidation"
  !quiet
==>
begin
  for e : entry_t do
    if entry[e].phase != FREE & markable(entry[e].kind) & !protected(e) then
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
  & committable(e)
  & oldest(e)
  & (!waits_visible(entry[e].kind) | !domain_staged(entry[e].domain))
==>
var before : work_t;
begin
  if quiet then before := work_left(); end;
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
  if claim = e then
    claim := ENTRY_COUNT;
    claim_wide := false;
  end;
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
  if quiet then before := work_left(); end;
  lsu_make_visible(s);
  update_passed();
  check_progress(before);
end;

-- The LSU may return the credit of one group before it reports the write.
rule "return credit"
  s < staged & stage[s].held > 1
==>
var before : work_t;
begin
  if quiet then before := work_left(); end;
  stage[s].held := stage[s].held - 1;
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

invariant "ownership: a group is at the LSU exactly when it is outstanding"
  forall e : entry_t do
    forall g : group_t do
      (lsu[e][g] != IDLE)
      = (entry[e].phase = ACTIVE & has_groups(entry[e].kind)
         & g <= entry[e].last & entry[e].group[g] = OUT)
    endforall
  endforall;

invariant "marks only on loads and acquires"
  forall e : entry_t do
    entry[e].phase != FREE & entry[e].mark -> markable(entry[e].kind)
  endforall;

invariant "ownership: staging space never overrun"
  staging_used() <= STAGE_COUNT;

invariant "staging: floor held by a domain with no waiting write"
  claim = ENTRY_COUNT
  | (entry[claim].phase = PARKED & is_write(entry[claim].kind));

invariant "staging: write waiting for credits passed more often than the bound"
  !PASS_CHECK | forall e : entry_t do overtaken[e] <= PASS_BOUND endforall;

invariant "progress: load waits behind another domain's write for staging"
  forall e : entry_t do !load_stalled(e) endforall;

invariant "data: protected load holds stale data without a mark"
  forall e : entry_t do
    protected(e)
    -> (entry[e].mark
        | forall g : group_t do g > entry[e].last | !entry[e].stale[g] endforall)
  endforall;

invariant "order: load protected before a store ahead of an older fence is visible"
  forall e : entry_t do fence_passed(e) endforall;

-- An invalidation can reach a protected acquire, a protected load whose
-- domain has a committed write not yet visible, a protected load with a mark
-- from before, and one with a group read and a group still out. Runs with
-- writes only reach none of them.
cover "acquire protected"
  WRITES_ONLY
  | (!quiet
     & exists e : entry_t do
         entry[e].phase = ACTIVE & entry[e].kind = ACQUIRE & protected(e)
       endexists);

cover "load protected beside a staged write of its domain"
  WRITES_ONLY
  | (!quiet & staged > 0
     & exists e : entry_t do
         entry[e].phase = ACTIVE & entry[e].kind = LOAD & protected(e)
         & domain_staged(entry[e].domain)
       endexists);

cover "marked load protected"
  WRITES_ONLY
  | (!quiet & exists e : entry_t do protected(e) & entry[e].mark endexists);

cover "protected load with groups read at different times"
  GROUP_COUNT = 1 | WRITES_ONLY
  | (!quiet
     & exists e : entry_t do
         protected(e) & entry[e].last = 1
         & entry[e].group[0] = DONE & entry[e].group[1] = OUT
       endexists);

-- A load of another domain, taken in after a write that holds the claim,
-- completes while that write still waits for staging space.
cover "load passes a write that waits for staging space"
  DOMAIN_COUNT = 1 | !STAGING_AT_RELEASE | WRITES_ONLY
  | exists w : entry_t do
      claim = w
      & exists e : entry_t do
          older[w][e] & markable(entry[e].kind) & entry[e].phase = ACTIVE
          & entry[e].domain != entry[w].domain & settled(e)
        endexists
    endexists;

-- A claim is passed on when its write is released.
cover "claim passed on at the release of its write"
  DOMAIN_COUNT = 1 | !STAGING_AT_RELEASE | !CLAIM_PASSES_ON | claim_wide;

-- A write of another domain passes a write refused for credits, required in
-- the runs with one credit per group.
cover "write passed while it waits for credits"
  DOMAIN_COUNT = 1 | !STAGING_AT_RELEASE | !STAGE_BY_GROUP
  | exists e : entry_t do entry[e].phase = PARKED & overtaken[e] > 0 endexists;

liveness "work drains once intake and invalidations stop"
  !LIVENESS_PASS
  | (quiet & staged = 0 & forall e : entry_t do entry[e].phase = FREE endforall);
