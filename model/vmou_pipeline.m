-- ============================================================================
-- vmou_pipeline.m
-- Cycle model of VMOU snoop, intake and commit
-- ============================================================================

const
  ENTRY_COUNT  : 2;
  DOMAIN_COUNT : 2;
  LINE_COUNT   : 2;
  LANE_COUNT   : 1;

  -- Rule switches. Each one set to false restores the earlier form of the
  -- rule, which the checker must reject.
  FREE_SELECT_SKIPS_I2 : true;
  S2_HIT_NEEDS_VALID   : true;
  DROP_STOPS_SELECT    : true;
  REPLAY_WAITS_COMMIT  : true;

type
  entry_t  : 0..ENTRY_COUNT-1;
  domain_t : scalarset(DOMAIN_COUNT);
  line_t   : 0..LINE_COUNT-1;
  lane_t   : 0..LANE_COUNT-1;
  stage_t  : 1..4;
  pick_t   : 0..ENTRY_COUNT;
  probe_t  : 0..(LANE_COUNT = 2 ? (LINE_COUNT+1)*(LINE_COUNT+1) : LINE_COUNT+1)-1;
  finish_t : 0..(1 << ENTRY_COUNT)-1;

  op_r : record
    valid  : boolean;
    domain : domain_t;
    line   : line_t;
    entry  : entry_t;
    stale  : boolean;
  end;

  row_r : record
    valid  : boolean;
    domain : domain_t;
    done   : boolean;
    mark   : boolean;
    stale  : boolean;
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
  cm  : slot_r;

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

function k4_cancel() : boolean;
begin
  if !k4.valid then return false; end;
  if row[k4.entry].mark then return true; end;
  return exists l : lane_t do s3[l].valid & s3[l].hits[k4.entry] endexists;
end;

-- done, unmarked, not in flight, every older op of its domain in flight
function eligible(e : entry_t) : boolean;
begin
  if !row[e].valid then return false; end;
  if !row[e].done | row[e].mark | inflight(e) then return false; end;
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
  clear_slot(cm);
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

-- Inputs of the cycle: the invalidation on each lane (probe), the op at the
-- intake pins (take, domain, line), completions at the pins (finish) and the
-- entry whose replay starts. Commit selects the lowest selectable entry.
ruleset probe : probe_t; take : boolean; domain : domain_t; line : line_t;
        finish : finish_t; replay : pick_t do
rule "cycle"
  (vi_ready | !take)
  & (take | line = 0)
  & forall e : entry_t do
      finishes(finish, e) -> (row[e].valid & !row[e].done & !cpl[e])
    endforall
  & (replay = ENTRY_COUNT
     | (row[replay].valid & row[replay].mark & row[replay].done
        & (!REPLAY_WAITS_COMMIT | !inflight(replay))))
==>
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
  old_cm   : slot_r;
  cancel   : boolean;
  select   : pick_t;
  cancel_domain : domain_t;
  found    : boolean;
  chosen   : entry_t;
  free     : 0..ENTRY_COUNT;
  taken    : 0..3;
  a        : entry_t;
  v        : 0..LINE_COUNT;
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
  cancel := k4_cancel();
  if cancel then cancel_domain := now[k4.entry].domain; end;
  select := ENTRY_COUNT;
  for e : entry_t do
    if select = ENTRY_COUNT & selectable(e) then select := e; end;
  end;

  -- Specification of the arrival: every op whose handshake is in this cycle
  -- or earlier and whose commit was not selected before now must replay.
  for e : entry_t do
    if now[e].valid & !inflight(e) then
      if arrives(probe, cam_now[e]) then row[e].stale := true; end;
    end;
  end;
  if old_alloc.valid then
    if arrives(probe, old_alloc.line) then old_alloc.stale := true; end;
  end;
  if old_intake.valid then
    if arrives(probe, old_intake.line) then old_intake.stale := true; end;
  end;

  -- C1 done bits
  for e : entry_t do
    if old_cpl[e] then row[e].done := true; end;
  end;

  -- replay start
  if replay != ENTRY_COUNT then
    row[replay].mark := false;
    row[replay].done := false;
    row[replay].stale := false;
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
        if old_s3[l].hits[e] & now[e].valid then
          row[e].mark := true;
          ack[l].hit := true;
        end;
      end;
    end;
  end;

  -- K4 check and free
  clear_slot(cm);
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
    undefine row[a];
    row[a].valid := false;
    if S2_HIT_NEEDS_VALID then undefine cam[a]; end;
    for f : entry_t do
      older[a][f] := false;
      older[f][a] := false;
    end;
    cm.valid := true;
    cm.entry := a;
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

  -- I2 allocation writes
  if old_alloc.valid then
    a := old_alloc.entry;
    if now[a].valid then
      error "ownership: entry allocated to a second op";
    end;
    undefine row[a];
    row[a].valid := true;
    row[a].domain := old_alloc.domain;
    row[a].done := false;
    row[a].mark := false;
    row[a].stale := old_alloc.stale;
    cam[a] := old_alloc.line;
    for f : entry_t do
      older[a][f] := false;
      older[f][a] := f != a & row[f].valid;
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
    intake.domain := domain;
    intake.line := line;
    intake.stale := arrives(probe, line);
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
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "sn_ack exactly 4 cycles after the invalidation"
  forall l : lane_t do ack[l].valid = sent[l][4] endforall;

invariant "no mark in a free entry"
  forall e : entry_t do !row[e].valid -> isundefined(row[e].mark) endforall;

invariant "at most one commit in flight per entry"
  forall e : entry_t do
    !((k2.valid & k2.entry = e) & (k3.valid & k3.entry = e))
    & !((k2.valid & k2.entry = e) & (k4.valid & k4.entry = e))
    & !((k3.valid & k3.entry = e) & (k4.valid & k4.entry = e))
  endforall;

liveness "every op can commit and the pipelines can empty"
  forall e : entry_t do !row[e].valid endforall
  & !intake.valid & !alloc.valid & !k2.valid & !k3.valid & !k4.valid;
