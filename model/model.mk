# ============================================================================
# model.mk
# Murphi model checks of ordering and replay
# ============================================================================
#
# Included by the top Makefile, or run alone from the project root:
#   make -f model/model.mk model MODEL_BUILD=/var/cache/vmou/model

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -O2 -mcx16

# Models and cut-down configurations: name, source, constant overrides
MODEL_RUNS := messages visible pipeline messages3 commit commit3 lanes claim_unbounded \
              claim_floor messages_bound

messages_SOURCE  := vmou_messages.m
messages_SET     := STAGE_COUNT=1 PASS_CHECK=false
visible_SOURCE   := vmou_messages.m
visible_SET      := GROUP_COUNT=1 PASS_CHECK=false
pipeline_SOURCE  := vmou_pipeline.m
pipeline_SET     :=
messages3_SOURCE := vmou_messages.m
messages3_SET    := ENTRY_COUNT=3 DOMAIN_COUNT=1 GROUP_COUNT=1 STAGE_COUNT=1
commit_SOURCE    := vmou_pipeline.m
commit_SET       := DOMAIN_COUNT=1 LINE_COUNT=1 KIND_COUNT=3
commit3_SOURCE   := vmou_pipeline.m
commit3_SET      := ENTRY_COUNT=3 DOMAIN_COUNT=1 LINE_COUNT=1 FIRST_KIND=1 KIND_COUNT=3 VISIBLE_COUNT=3

# Two snoop lanes with two lines do not finish in the time allowed, so the
# lanes run has one line, on which every invalidation hits every valid entry
lanes_SOURCE     := vmou_pipeline.m
lanes_SET        := LANE_COUNT=2 DOMAIN_COUNT=1 LINE_COUNT=1

# Stores and releases of one or two groups, one staging credit per group.
# A claim's write that fits may still be passed by writes above its floor,
# which breaks the bound on passes, so claim stays open, and claim_unbounded
# searches the same size to the end without the bound
claim_SOURCE     := vmou_messages.m
claim_SET        := ENTRY_COUNT=3 LINE_COUNT=1 STAGE_COUNT=3 STAGE_BY_GROUP=true WRITES_ONLY=true
claim_unbounded_SOURCE := vmou_messages.m
claim_unbounded_SET    := $(claim_SET) PASS_CHECK=false

# Bases of rejected rules only: messages3 under the earlier staging rule
# (space taken at the first issue), the pipeline with one domain, which
# reaches the counterexamples within one domain several times faster, and
# with three entries for DROP_STOPS_SELECT, because a cancel in K4 then needs
# a third op (the oldest op is protected, so it is cancelled only for a mark
# taken while an older op was still uncommitted)
issue3_SOURCE    := vmou_messages.m
issue3_SET       := ENTRY_COUNT=3 DOMAIN_COUNT=1 GROUP_COUNT=1 STAGE_COUNT=1 STAGING_AT_RELEASE=false
pipeline1_SOURCE := vmou_pipeline.m
pipeline1_SET    := DOMAIN_COUNT=1
pipeline3_SOURCE := vmou_pipeline.m
pipeline3_SET    := ENTRY_COUNT=3 DOMAIN_COUNT=1 LINE_COUNT=1

# The claim run counting passes only while a write is held by the floor
# alone, and with the claim taken before any other write is released
claim_floor_SOURCE    := vmou_messages.m
claim_floor_SET       := $(claim_SET) WAIT_COUNTS_FLOOR=true
claim_at_once_SOURCE  := vmou_messages.m
claim_at_once_SET     := $(claim_SET) CLAIM_GAP=false

# The bound at the messages and visible sizes. With 1 credit no write of
# another domain fits above a floor, so messages_bound passes, and with 2 it
# still fails as in claim. messages stays without the bound as the base of
# several rejected rules.
messages_bound_SOURCE := vmou_messages.m
messages_bound_SET    := STAGE_COUNT=1
visible_bound_SOURCE  := vmou_messages.m
visible_bound_SET     := GROUP_COUNT=1

# The checker's own liveness pass repeats the progress check of the message
# model at several times its cost, so it runs only on request
# (make model-liveness)
liveness_SOURCE  := vmou_messages.m
liveness_SET     := STAGE_COUNT=1 PASS_CHECK=false LIVENESS_PASS=true

# Rules as the plan first stated them, an unfair staging claim and the claim
# as released: name, configuration, switch, and the message the checker must
# stop with, as a grep pattern (a dot stands for any one character)
MODEL_PLAN := \
  acquire:messages:ACQUIRE_HOLDS_ITSELF:order..op.released.while.an.older.barrier.holds \
  marked:messages3:HOLD_SEES_MARKS:order..op.released.while.an.older.barrier.holds \
  replay:messages:REPLAY_AFTER_ISSUE:LSU..group.of.an.op.that.is.still.parked \
  drain:messages:DRAIN_IGNORES_PARKED:deadlock \
  fence:messages:FENCE_LEAVES_QUEUE:ownership..entry.freed.while.parked \
  select:pipeline1:FREE_SELECT_SKIPS_I2:ownership..entry.allocated.to.a.second.op \
  bounds:pipeline1:S2_HIT_NEEDS_VALID:snoop..S3.hits.differ \
  drop:pipeline3:DROP_STOPS_SELECT:order..commit.ahead.of.an.older.op \
  inflight:pipeline1:REPLAY_WAITS_COMMIT:ownership..commit.while.groups.are.outstanding \
  release_visible:visible:RELEASE_WAITS_VISIBLE:order..release.visible.before.an.older.store \
  fence_visible:visible:FENCE_WAITS_VISIBLE:order..load.[a-z]*.before.a.store.ahead.of.an.older.fence \
  staging:issue3:STAGING_IN_ORDER:deadlock \
  agen:messages:STAGING_AT_RELEASE:progress..load.waits.behind.another.domain.s.write.for.staging \
  keep_mark:messages:PROTECTED_KEEPS_MARK:data..load.committed.with.data.an.invalidation.made.stale \
  oldest:pipeline1:OLDEST_PROTECTED:progress..load.replayed.twice.after.it.became.protected \
  unmarked:pipeline1:PROTECT_WHEN_MARKED:progress..load.replayed.twice.after.it.became.protected \
  completed:pipeline1:PROTECT_WHEN_PENDING:progress..load.replayed.twice.after.it.became.protected \
  flag:pipeline1:OLDEST_SEES_K4_FREE:progress..oldest.flag.differs.from.the.age.order \
  k4_visible:commit:K4_CHECKS_VISIBLE:order..release.committed.before.an.older.write.was.reported.visible \
  floor:messages:CLAIM_ENDS_AT_RELEASE:staging..floor.held.by.a.domain.with.no.waiting.write \
  lapse:claim_floor:CLAIM_PASSES_ON:staging..write.waiting.for.credits.passed.more.often.than.the.bound

# Checks that the block's own rule fails: configuration and the message the
# checker stops with. Each stops on a write that fits and is passed while it
# waits, which in the block are the cycles of its fit test and pick.
MODEL_OPEN := \
  claim:staging..write.waiting.for.credits.passed.more.often.than.the.bound \
  claim_at_once:staging..write.waiting.for.credits.passed.more.often.than.the.bound \
  visible_bound:staging..write.waiting.for.credits.passed.more.often.than.the.bound

.PHONY: model model-build model-check model-plan model-open model-lanes model-liveness

# The checkers are compiled MODEL_THREADS at a time, and then run one at a time.
model:
	$(MAKE) -f $(MODEL_DIR)/model.mk -j$(MODEL_THREADS) model-build
	$(MAKE) -f $(MODEL_DIR)/model.mk -j1 model-check model-plan model-open

model-build: $(foreach n,$(MODEL_RUNS) $(foreach p,$(MODEL_PLAN),plan_$(word 1,$(subst :, ,$(p)))) $(foreach o,$(MODEL_OPEN),$(word 1,$(subst :, ,$(o)))),$(MODEL_BUILD)/$(n).bin)

# ----------------------------------------------------------------------------
# Corrected rules, every configuration must pass
# ----------------------------------------------------------------------------

model-check: $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(r).pass)

model-lanes: $(MODEL_BUILD)/lanes.pass

model-liveness: $(MODEL_BUILD)/liveness.pass

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/vmou_messages.m $(MODEL_DIR)/vmou_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach s,$($*_SET),-e 's/^\(  $(word 1,$(subst =, ,$(s))) *: \)[0-9a-z]*;/\1$(word 2,$(subst =, ,$(s)));/') \
	  $(MODEL_DIR)/$($*_SOURCE) > $@.tmp
	$(foreach s,$($*_SET),grep -q '^  $(word 1,$(subst =, ,$(s))) *: $(word 2,$(subst =, ,$(s)));' $@.tmp &&) true
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering $< --output $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@start=$$(date +%s); \
	if $< > $(MODEL_BUILD)/$*.log 2>&1; then rc=0; else rc=$$?; fi; \
	end=$$(date +%s); \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAILED (exit $$rc), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: passed, $$(grep -oE '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log), $$((end - start)) s"; \
	touch $@

# ----------------------------------------------------------------------------
# Rules as first stated, every one must be rejected
# ----------------------------------------------------------------------------

model-plan: $(foreach p,$(MODEL_PLAN),$(MODEL_BUILD)/plan_$(word 1,$(subst :, ,$(p))).rejected)

define plan_rule
$(MODEL_BUILD)/plan_$(1).m: $(MODEL_BUILD)/$(2).m
	sed 's/^\(  $(3) *: \)true;/\1false;/' $$< > $$@.tmp
	grep -q '^  $(3) *: false;' $$@.tmp
	mv $$@.tmp $$@

$(MODEL_BUILD)/plan_$(1).rejected: $(MODEL_BUILD)/plan_$(1).bin
	@if $$< > $(MODEL_BUILD)/plan_$(1).log 2>&1; then \
	  echo "plan_$(1): $(3) as first stated was not rejected"; exit 1; \
	fi
	@grep -q '$(4)' $(MODEL_BUILD)/plan_$(1).log || \
	  { echo "plan_$(1): stopped on another error, see $(MODEL_BUILD)/plan_$(1).log"; exit 1; }
	@echo "plan_$(1): $(3) = false rejected as expected"
	@touch $$@
endef

$(foreach p,$(MODEL_PLAN),$(eval $(call plan_rule,$(word 1,$(subst :, ,$(p))),$(word 2,$(subst :, ,$(p))),$(word 3,$(subst :, ,$(p))),$(word 4,$(subst :, ,$(p))))))

# ----------------------------------------------------------------------------
# Open runs, every one must still fail with its message
# ----------------------------------------------------------------------------

model-open: $(foreach o,$(MODEL_OPEN),$(MODEL_BUILD)/$(word 1,$(subst :, ,$(o))).open)

define open_rule
$(MODEL_BUILD)/$(1).open: $(MODEL_BUILD)/$(1).bin
	@if $$< > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "$(1): no longer fails, update the list of open runs"; exit 1; \
	fi
	@grep -q '$(2)' $(MODEL_BUILD)/$(1).log || \
	  { echo "$(1): stopped on another error, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	@echo "$(1): still FAILS on the block's rule, open, see $(MODEL_BUILD)/$(1).log"
	@touch $$@
endef

$(foreach o,$(MODEL_OPEN),$(eval $(call open_rule,$(word 1,$(subst :, ,$(o))),$(word 2,$(subst :, ,$(o))))))

# Keep the generated models, C and checkers between runs
MODEL_NAMES := $(MODEL_RUNS) liveness issue3 pipeline1 pipeline3 $(foreach p,$(MODEL_PLAN),plan_$(word 1,$(subst :, ,$(p)))) $(foreach o,$(MODEL_OPEN),$(word 1,$(subst :, ,$(o))))
.SECONDARY: $(foreach n,$(MODEL_NAMES),$(MODEL_BUILD)/$(n).m $(MODEL_BUILD)/$(n).c $(MODEL_BUILD)/$(n).bin)

# The including Makefile keeps its own default goal
.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
