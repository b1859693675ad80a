-- ============================================================================
-- vmou_pipeline.m
-- Cycle model of VMOU snoop, intake and commit
-- ============================================================================

const
  ENTRY_COUNT  : 2;
  DOMAIN_COUNT : 2;
  LINE_COUNT   : 2;
  LANE_COUNT   : 1;

  -- Kinds of op from FIRST_KIND to KIND_COUNT-1: loads, stores, releases.
  -- A release also stands for a fence, which waits for the visibility count
  -- in the same way. Stores and releases need one domain, and those in
  -- intake, in the table or not yet reported visible are limited to
  -- VISIBLE_COUNT. Without loads no invalidation arrives.
  FIRST_KIND    : 0;
  KIND_COUNT    : 1;
  VISIBLE_COUNT : 2;

  LOAD    : 0;
  STORE   : 1;
  RELEASE : 2;

  -- Rule switches. Each one set to false restores the earlier form of the
  -- rule, which the checker must reject. PROTECT_WHEN_MARKED false gives the
  -- protection that needs no mark, and PROTECT_WHEN_PENDING false the first
  -- one, which also needs every group done.
  FREE_SELECT_SKIPS_I2 : true;
  S2_HIT_NEEDS_VALID   : true;
  DROP_STOPS_SELECT    : true;
  REPLAY_WAITS_COMMIT  : true;
  OLDEST_PROTECTED     : true;
  PROTECT_WHEN_MARKED  : true;
  PROTECT_WHEN_PENDING : true;
  OLDEST_SEES_K4_FREE  : true;
  K4_CHECKS_VISIBLE    : true;

type
  entry_t  : 0..ENTRY_COUNT-1;
  domain_t : scalarset(DOMAIN_COUNT);
  line_t   : 0..LINE_COUNT-1;
  lane_t   : 0..LANE_COUNT-1;
  stage_t  : 1..4;
  pick_t   : 0..ENTRY_COUNT;
  probe_t  : 0..(LANE_COUNT = 2 ? (LINE_COUNT+1)*(LINE_COUNT+1) : LINE_COUNT+1)-1;
  finish_t : 0..(1 << ENTRY_COUNT)-1;
  kind_t   : FIRST_KIND..KIND_COUNT-1;
  report_t : 0..(KIND_COUNT > 1 ? 1 : 0);
  count_t  : 0..VISIBLE_COUNT;

  op_r : record
    valid  : boolean;
    kind   : kind_t;
    domain : domain_t;
    line   : line_t;
    entry  : entry_t;
    hit1   : boolean;
    hit2   : boolean;
  end;

  row_r : record
    valid   : boolean;
    kind    : kind_t;
    domain  : domain_t;
    done    : boolean;
    mark    : boolean;
    oldest  : boolean;
    protect : boolean;

    -- arrivals that must replay the entry, those of the last two cycles
    -- still waiting for the protection test of cycle t+2
    stale   : boolean;
    hit1    : boolean;
    hit2    : boolean;

    -- registered oldest flag whatever the switches, and the replays started
    -- since it was set
    shield  : boolean;
    replays : 0..2;
  end;

  probe_r : record
    valid : boolean;
    line  : line_t;
  end;

  hit_r : record
    valid : boolean;
    hits  : array [entry_t] of boolean;
  end;

  ack_r : record
    valid : boolean;
    hit   : boolean;
  end;

  slot_r : record
    valid : boolean;
    entry : entry_t;
  end;

  commit_r : record
    valid : boolean;
    entry : entry_t;
    kind  : kind_t;
  end;

var
  -- entry table and range CAM
  row   : array [entry_t] of row_r;
  cam   : array [entry_t] of line_t;
  older : array [entry_t] of array [entry_t] of boolean;

  -- intake
  vi_ready : boolean;
  intake   : op_r;
  alloc    : op_r;

  -- snoop
  s1  : array [lane_t] of probe_r;
  s2  : array [lane_t] of probe_r;
  s3  : array [lane_t] of hit_r;
  ack : array [lane_t] of ack_r;

  -- completion C1 and commit
  cpl : array [entry_t] of boolean;
  k2  : slot_r;
  k3  : slot_r;
  k4  : slot_r;
  cm  : commit_r;

  -- store visibility count and the ls_visible input register
  unseen  : count_t;
  visible : boolean;

  -- at the pins: writes with cm_valid not yet reported, and the cycles since
  -- the last report (6 for 6 or more)
  owed : count_t;
  lull : 0..6;

  -- arrivals seen at the pins, by age in cycles
  sent : array [lane_t] of array [stage_t] of boolean;

-- ============================================================================
-- Input decode
-- ============================================================================

-- line on lane l, LINE_COUNT for none
function probe_line(p : probe_t; l : lane_t) : 0..LINE_COUNT;
var v : probe_t;
begin
  v := p;
  for i : lane_t do
    if i < l then v := v / (LINE_COUNT+1); end;
  end;
  return v % (LINE_COUNT+1);
end;

function arrives(p : probe_t; line : line_t) : boolean;
begin
  return exists l : lane_t do probe_line(p, l) = line endexists;
end;

function silent(p : probe_t) : boolean;
begin
  return forall l : lane_t do probe_line(p, l) = LINE_COUNT endforall;
end;

function finishes(f : finish_t; e : entry_t) : boolean;
begin
  return ((f >> e) & 1) = 1;
end;

-- ============================================================================
-- Commit helpers
-- ============================================================================

function inflight(e : entry_t) : boolean;
begin
  return (k2.valid & k2.entry = e) | (k3.valid & k3.entry = e)
         | (k4.valid & k4.entry = e);
end;

-- S3 reads the protection flag registered in the cycle before.
function shielded(e : entry_t) : boolean;
begin
  return OLDEST_PROTECTED & row[e].valid & row[e].protect;
end;

-- A release waits for the visibility count. K4 looks at the count again,
-- because a store selected one cycle earlier is counted only when its own
-- commit becomes final.
function k4_cancel() : boolean;
begin
  if !k4.valid then return false; end;
  if row[k4.entry].kind = RELEASE then
    return K4_CHECKS_VISIBLE & unseen > 0;
  end;
  if row[k4.entry].kind != LOAD then return false; end;
  if row[k4.entry].mark then return true; end;
  if shielded(k4.entry) then return false; end;
  return exists l : lane_t do s3[l].valid & s3[l].hits[k4.entry] endexists;
end;

-- no older valid entry of its domain
function first(e : entry_t) : boolean;
begin
  return !exists f : entry_t do
    f != e & row[f].valid & row[f].domain = row[e].domain & older[f][e]
  endexists;
end;

-- done, unmarked, not in flight, every older op of its domain in flight
function eligible(e : entry_t) : boolean;
begin
  if !row[e].valid then return false; end;
  if !row[e].done | row[e].mark | inflight(e) then return false; end;
  if row[e].kind = RELEASE & unseen > 0 then return false; end;
  for f : entry_t do
    if f != e & row[f].valid then
      if row[f].domain = row[e].domain & older[f][e] & !inflight(f) then
        return false;
      end;
    end;
  end;
  return true;
end;

function selectable(e : entry_t) : boolean;
begin
  if !eligible(e) then return false; end;
  if DROP_STOPS_SELECT & k4_cancel() then
    if row[k4.entry].domain = row[e].domain then return false; end;
  end;
  return true;
end;

procedure clear_slot(var s : slot_r);
begin
  undefine s;
  s.valid := false;
end;

-- stores and releases in intake, in the table or counted
function writes() : 0..ENTRY_COUNT+VISIBLE_COUNT+2;
var n : 0..ENTRY_COUNT+VISIBLE_COUNT+2;
begin
  n := unseen;
  for e : entry_t do
    if row[e].valid then
      if row[e].kind != LOAD then n := n + 1; end;
    end;
  end;
  if intake.valid then
    if intake.kind != LOAD then n := n + 1; end;
  end;
  if alloc.valid then
    if alloc.kind != LOAD then n := n + 1; end;
  end;
  return n;
end;

procedure clear_op(var o : op_r);
begin
  undefine o;
  o.valid := false;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for e : entry_t do
    undefine row[e];
    row[e].valid := false;
    if S2_HIT_NEEDS_VALID then
      undefine cam[e];
    else
      cam[e] := 0;
    end;
    cpl[e] := false;
    for f : entry_t do
      older[e][f] := false;
    end;
  end;
  vi_ready := false;
  clear_op(intake);
  clear_op(alloc);
  for l : lane_t do
    undefine s1[l]; s1[l].valid := false;
    undefine s2[l]; s2[l].valid := false;
    undefine s3[l]; s3[l].valid := false;
    undefine ack[l]; ack[l].valid := false;
    for i : stage_t do
      sent[l][i] := false;
    end;
  end;
  clear_slot(k2);
  clear_slot(k3);
  clear_slot(k4);
  undefine cm;
  cm.valid := false;
  unseen := 0;
  visible := false;
  owed := 0;
  lull := 6;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

-- completions only for groups outstanding, replay only of a marked entry
-- whose groups are done
function inputs_legal(probe : probe_t; finish : finish_t; replay : pick_t) : boolean;
begin
  return (FIRST_KIND = LOAD | silent(probe))
         & forall e : entry_t do
           finishes(finish, e) -> (row[e].valid & !row[e].done & !cpl[e])
         endforall
         & (replay = ENTRY_COUNT
            | (row[replay].valid & row[replay].mark & row[replay].done
               & (!REPLAY_WAITS_COMMIT | !inflight(replay))));
end;

-- Inputs of the cycle: the invalidation on each lane (probe), the op at the
-- intake pins (take, domain, line), completions at the pins (finish) and the
-- entry whose replay starts. Commit selects the lowest selectable entry. The
-- domain is read only with take.
procedure cycle(probe : probe_t; take : boolean; kind : kind_t;
                var domain : domain_t; line : line_t; finish : finish_t;
                replay : pick_t; seen : boolean);
var
  now      : array [entry_t] of row_r;
  cam_now  : array [entry_t] of line_t;
  old_s2   : array [lane_t] of probe_r;
  old_s3   : array [lane_t] of hit_r;
  old_k2   : slot_r;
  old_k3   : slot_r;
  old_k4   : slot_r;
  old_alloc  : op_r;
  old_intake : op_r;
  old_cpl  : array [entry_t] of boolean;
  old_cm   : commit_r;
  old_visible : boolean;
  cancel   : boolean;
  select   : pick_t;
  cancel_domain : domain_t;
  found    : boolean;
  chosen   : entry_t;
  free     : 0..ENTRY_COUNT;
  taken    : 0..3;
  a        : entry_t;
  v        : 0..LINE_COUNT;
  empty    : boolean;
begin
  -- snapshot of the cycle
  now := row;
  cam_now := cam;
  old_s2 := s2;
  old_s3 := s3;
  old_k2 := k2;
  old_k3 := k3;
  old_k4 := k4;
  old_alloc := alloc;
  old_intake := intake;
  old_cpl := cpl;
  old_cm := cm;
  old_visible := visible;
  cancel := k4_cancel();
  if cancel then cancel_domain := now[k4.entry].domain; end;
  select := ENTRY_COUNT;
  for e : entry_t do
    if select = ENTRY_COUNT & selectable(e) then select := e; end;
  end;

  -- Specification of the arrival: every op whose handshake is in this cycle
  -- or earlier and whose commit was not selected before now must replay,
  -- unless in t+2 it is the oldest of its domain by the age order.
  for e : entry_t do
    if now[e].valid & now[e].kind = LOAD then
      if now[e].hit2 & !first(e) then
        row[e].stale := true;
      end;
      row[e].hit2 := now[e].hit1;
      row[e].hit1 := !inflight(e) & arrives(probe, cam_now[e]);
    end;
  end;

  -- protection flag, registered from the oldest flag
  for e : entry_t do
    if now[e].valid & now[e].kind = LOAD then
      row[e].shield := now[e].oldest;
      row[e].protect := now[e].oldest
        & (PROTECT_WHEN_PENDING | now[e].done)
        & ((PROTECT_WHEN_MARKED & PROTECT_WHEN_PENDING) | !now[e].mark);
    end;
  end;
  if old_intake.valid & old_intake.kind = LOAD then
    old_intake.hit2 := old_intake.hit1;
    old_intake.hit1 := arrives(probe, old_intake.line);
  end;

  -- C1 done bits
  for e : entry_t do
    if old_cpl[e] then row[e].done := true; end;
  end;

  -- replay start
  if replay != ENTRY_COUNT then
    if now[replay].shield & now[replay].replays < 2 then
      row[replay].replays := now[replay].replays + 1;
    end;
    row[replay].mark := false;
    row[replay].done := false;
    row[replay].stale := false;
    row[replay].hit1 := false;
    row[replay].hit2 := false;
  end;

  -- S3 marks and ack register
  -- A mark written in the cycle the replay starts is kept, so that entry
  -- replays once more.
  for l : lane_t do
    undefine ack[l];
    ack[l].valid := old_s3[l].valid;
    if old_s3[l].valid then
      ack[l].hit := false;
      for e : entry_t do
        if old_s3[l].hits[e] & now[e].valid & now[e].kind = LOAD
           & !(OLDEST_PROTECTED & now[e].protect) then
          row[e].mark := true;
          ack[l].hit := true;
        end;
      end;
    end;
  end;

  -- K4 check and free
  undefine cm;
  cm.valid := false;
  if old_k4.valid & !cancel then
    a := old_k4.entry;
    if !now[a].valid then
      error "ownership: commit of a free entry";
    end;
    if !now[a].done then
      error "ownership: commit while groups are outstanding";
    end;
    if now[a].stale then
      error "data: commit final after an invalidation that arrived by its selection";
    end;
    for f : entry_t do
      if f != a & now[f].valid then
        if now[f].domain = now[a].domain & older[f][a] then
          error "order: commit ahead of an older op of its domain";
        end;
      end;
    end;
    for f : entry_t do
      if f != a & row[f].valid & older[a][f] then
        if row[f].domain = now[a].domain then
          if !exists g : entry_t do
               g != a & g != f & row[g].valid & row[g].domain = now[a].domain
               & older[g][f]
             endexists then
            row[f].oldest := true;
          end;
        end;
      end;
    end;
    undefine row[a];
    row[a].valid := false;
    if S2_HIT_NEEDS_VALID then undefine cam[a]; end;
    for f : entry_t do
      older[a][f] := false;
      older[f][a] := false;
    end;
    cm.valid := true;
    cm.entry := a;
    if KIND_COUNT > 1 then cm.kind := now[a].kind; end;
  end;

  -- visibility count: a report registered in the cycle before, and a store
  -- or release whose commit is final now
  if KIND_COUNT > 1 then
    if old_visible then unseen := unseen - 1; end;
    if cm.valid & cm.kind != LOAD then unseen := unseen + 1; end;
    visible := seen;
  end;

  -- Pins: a release's cm_valid needs every store and release with an
  -- earlier cm_valid reported, and comes 6 cycles after the report at the
  -- earliest.
  if KIND_COUNT > 1 then
    if old_cm.valid then
      if old_cm.kind = RELEASE then
        if owed > 0 then
          error "order: release committed before an older write was reported visible";
        end;
        if lull < 5 then
          error "visibility: release cm_valid sooner than 6 cycles after a report";
        end;
      end;
    end;
    if seen then
      owed := owed - 1;
      lull := 0;
    elsif lull < 6 then
      lull := lull + 1;
    end;
    if old_cm.valid & old_cm.kind != LOAD then owed := owed + 1; end;
  end;

  -- K2 to K4, a cancel drops the younger selections of its domain
  clear_slot(k4);
  if old_k3.valid then
    if !(cancel & now[old_k3.entry].domain = cancel_domain) then k4 := old_k3; end;
  end;
  clear_slot(k3);
  if old_k2.valid then
    if !(cancel & now[old_k2.entry].domain = cancel_domain) then k3 := old_k2; end;
  end;
  clear_slot(k2);
  if select != ENTRY_COUNT then
    k2.valid := true;
    k2.entry := select;
  end;

  -- S2 compare against the CAM and the op in I2
  for l : lane_t do
    undefine s3[l];
    s3[l].valid := old_s2[l].valid;
    if old_s2[l].valid then
      for e : entry_t do
        s3[l].hits[e] := false;
        if now[e].valid | !S2_HIT_NEEDS_VALID then
          if cam_now[e] = old_s2[l].line then s3[l].hits[e] := true; end;
        end;
        if old_alloc.valid then
          if old_alloc.entry = e & old_alloc.line = old_s2[l].line then
            s3[l].hits[e] := true;
          end;
        end;
      end;
    end;
  end;

  -- I2 allocation writes, empty when no entry of the domain is valid at the
  -- start of the cycle
  if old_alloc.valid then
    a := old_alloc.entry;
    empty := !exists f : entry_t do
      now[f].valid & now[f].domain = old_alloc.domain
    endexists;
    if now[a].valid then
      error "ownership: entry allocated to a second op";
    end;
    undefine row[a];
    row[a].valid := true;
    row[a].kind := old_alloc.kind;
    row[a].domain := old_alloc.domain;
    row[a].done := false;
    row[a].mark := false;
    row[a].stale := false;
    row[a].hit1 := false;
    row[a].hit2 := false;
    if old_alloc.kind = LOAD then
      row[a].stale := old_alloc.hit2 & !empty;
      row[a].hit2 := old_alloc.hit1;
      row[a].hit1 := arrives(probe, old_alloc.line);
    end;

    -- An op written into an empty domain is protected from its handshake.
    row[a].shield := empty;
    row[a].protect := old_alloc.kind = LOAD & empty & PROTECT_WHEN_PENDING;
    row[a].replays := 0;
    cam[a] := old_alloc.line;
    for f : entry_t do
      older[a][f] := false;
      older[f][a] := f != a & row[f].valid;
    end;

    -- The entry that K4 frees in this cycle no longer counts, because its
    -- own hand-over of the flag cannot see the entry being written.
    if OLDEST_SEES_K4_FREE then
      row[a].oldest := !exists f : entry_t do
        f != a & row[f].valid & row[f].domain = old_alloc.domain
      endexists;
    else
      row[a].oldest := !exists f : entry_t do
        f != a & now[f].valid & now[f].domain = old_alloc.domain
      endexists;
    end;
  end;

  -- I1 free select
  clear_op(alloc);
  if old_intake.valid then
    found := false;
    for e : entry_t do
      if !found & !now[e].valid then
        if !(FREE_SELECT_SKIPS_I2 & old_alloc.valid & old_alloc.entry = e) then
          found := true;
          chosen := e;
        end;
      end;
    end;
    if !found then
      error "intake: op accepted without a free entry";
    end;
    alloc := old_intake;
    alloc.entry := chosen;
  end;

  -- intake register and vi_ready
  clear_op(intake);
  if take then
    intake.valid := true;
    intake.kind := kind;
    intake.domain := domain;
    intake.line := line;
    intake.hit1 := kind = LOAD & arrives(probe, line);
    intake.hit2 := false;
  end;
  free := 0;
  for e : entry_t do
    if !now[e].valid then free := free + 1; end;
  end;
  taken := 0;
  if old_alloc.valid then taken := taken + 1; end;
  if old_intake.valid then taken := taken + 1; end;
  if take then taken := taken + 1; end;
  vi_ready := free > taken;
  if old_cm.valid & taken = 0 & !vi_ready then
    error "intake: vi_ready still low the cycle after cm_valid";
  end;

  -- A release taken in from now on shows cm_valid more than 6 cycles after
  -- any report so far, so lull is held at 6 while no release is in.
  if KIND_COUNT > 1 then
    if !((intake.valid & intake.kind = RELEASE)
         | (alloc.valid & alloc.kind = RELEASE)
         | (cm.valid & cm.kind = RELEASE)
         | exists e : entry_t do row[e].valid & row[e].kind = RELEASE endexists) then
      lull := 6;
    end;
  end;

  -- S1 and completion input registers
  for l : lane_t do
    for i : stage_t do
      if i < 4 then sent[l][5-i] := sent[l][4-i]; end;
    end;
    v := probe_line(probe, l);
    sent[l][1] := v != LINE_COUNT;
    s2[l] := s1[l];
    undefine s1[l];
    s1[l].valid := v != LINE_COUNT;
    if v != LINE_COUNT then s1[l].line := v; end;
  end;
  for e : entry_t do
    cpl[e] := finishes(finish, e);
  end;

  -- S3 of the next cycle marks exactly the loads valid then whose range
  -- holds the line.
  for l : lane_t do
    if old_s2[l].valid then
      for e : entry_t do
        if row[e].valid then
          if s3[l].hits[e] != (cam[e] = old_s2[l].line) then
            error "snoop: S3 hits differ from the entries valid in S3";
          end;
        end;
      end;
    end;
  end;
end;

-- A store or release is taken in only while the writes leave room in the
-- count, and ls_visible reports only a write whose cm_valid came earlier.
function take_legal(kind : kind_t; line : line_t) : boolean;
begin
  if kind != LOAD & line != 0 then return false; end;
  return vi_ready & (kind = LOAD | writes() < VISIBLE_COUNT);
end;

ruleset probe : probe_t; report : report_t; finish : finish_t; replay : pick_t do
rule "cycle"
  (report = 0 | owed > 0) & inputs_legal(probe, finish, replay)
==>
var none : domain_t;
begin
  cycle(probe, false, FIRST_KIND, none, 0, finish, replay, report = 1);
end;
endruleset;

ruleset probe : probe_t; kind : kind_t; domain : domain_t; line : line_t;
        report : report_t; finish : finish_t; replay : pick_t do
rule "cycle with intake"
  (report = 0 | owed > 0) & take_legal(kind, line)
  & inputs_legal(probe, finish, replay)
==>
var taken : domain_t;
begin
  taken := domain;
  cycle(probe, true, kind, taken, line, finish, replay, report = 1);
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "sn_ack exactly 4 cycles after the invalidation"
  forall l : lane_t do ack[l].valid = sent[l][4] endforall;

invariant "no mark in a free entry"
  forall e : entry_t do !row[e].valid -> isundefined(row[e].mark) endforall;

invariant "progress: oldest flag differs from the age order"
  forall e : entry_t do row[e].valid -> row[e].oldest = first(e) endforall;

invariant "progress: load replayed twice after it became protected"
  forall e : entry_t do row[e].valid & row[e].kind = LOAD -> row[e].replays <= 1 endforall;

invariant "at most one commit in flight per entry"
  forall e : entry_t do
    !((k2.valid & k2.entry = e) & (k3.valid & k3.entry = e))
    & !((k2.valid & k2.entry = e) & (k4.valid & k4.entry = e))
    & !((k3.valid & k3.entry = e) & (k4.valid & k4.entry = e))
  endforall;

invariant "stores and releases only with one domain"
  KIND_COUNT = 1 | DOMAIN_COUNT = 1;

cover "K4 keeps the commit of a protected load hit in S3"
  FIRST_KIND != LOAD
  | (k4.valid & row[k4.entry].kind = LOAD & row[k4.entry].protect
     & exists l : lane_t do s3[l].valid & s3[l].hits[k4.entry] endexists);

cover "S3 hit on a protected load with a mark from before"
  FIRST_KIND != LOAD
  | (exists e : entry_t do
       row[e].valid & row[e].kind = LOAD & row[e].protect & row[e].mark
       & exists l : lane_t do s3[l].valid & s3[l].hits[e] endexists
     endexists);

cover "S3 hit on a protected load with its group outstanding"
  FIRST_KIND != LOAD
  | (exists e : entry_t do
       row[e].valid & row[e].kind = LOAD & row[e].protect & !row[e].done
       & exists l : lane_t do s3[l].valid & s3[l].hits[e] endexists
     endexists);

cover "K4 cancels a release that the count holds"
  KIND_COUNT = 1 | (k4.valid & row[k4.entry].kind = RELEASE & unseen > 0);

cover "release cm_valid 6 cycles after the report"
  KIND_COUNT = 1 | (cm.valid & cm.kind = RELEASE & lull = 5);

-- With two lanes, S3 holds both lanes' hits on one entry, and both lanes'
-- hits on the protected oldest load and on the load behind it. The lanes run
-- has one line, so a lane that hits one valid entry hits every one.
cover "both lanes hit one entry in S3"
  LANE_COUNT = 1 | FIRST_KIND != LOAD
  | exists e : entry_t do
      row[e].valid & row[e].kind = LOAD
      & exists i : lane_t do exists j : lane_t do
          i != j & s3[i].valid & s3[i].hits[e] & s3[j].valid & s3[j].hits[e]
        endexists endexists
    endexists;

cover "both lanes hit the protected oldest load and the next in S3"
  LANE_COUNT = 1 | FIRST_KIND != LOAD
  | exists e : entry_t do exists f : entry_t do
      row[e].valid & row[e].kind = LOAD & row[e].protect
      & row[f].valid & row[f].kind = LOAD & !row[f].protect & older[e][f]
      & forall l : lane_t do
          s3[l].valid & s3[l].hits[e] & s3[l].hits[f]
        endforall
    endexists endexists;

-- A handshake in the arrival cycle of a matching invalidation on the first
-- and on the last lane alone, behind a valid entry of its domain.
cover "handshake with a matching invalidation on the first lane"
  FIRST_KIND != LOAD
  | (intake.valid & intake.kind = LOAD & s1[0].valid & s1[0].line = intake.line
     & (LANE_COUNT = 1 | !s1[LANE_COUNT-1].valid)
     & exists f : entry_t do row[f].valid & row[f].domain = intake.domain endexists);

cover "handshake with a matching invalidation on the last lane"
  FIRST_KIND != LOAD
  | (intake.valid & intake.kind = LOAD
     & s1[LANE_COUNT-1].valid & s1[LANE_COUNT-1].line = intake.line
     & (LANE_COUNT = 1 | !s1[0].valid)
     & exists f : entry_t do row[f].valid & row[f].domain = intake.domain endexists);

liveness "every op can commit and the pipelines can empty"
  forall e : entry_t do !row[e].valid endforall
  & !intake.valid & !alloc.valid & !k2.valid & !k3.valid & !k4.valid;
