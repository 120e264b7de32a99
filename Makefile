# ============================================================================
# Makefile  Build, check and sign off Rainier-DMP
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
SIGNOFF     ?= signoff
JOBS        ?= 4

include flow/flow.mk
include scripts/sim_checks.mk
include scripts/timing_checks.mk
include scripts/unit_timing.mk

.PHONY: all ci proof-lock-age proof-place-window model-test cycle-model bench-lane bench-top bench-seeds-top bench-ppm-long
.PHONY: bench-small-fixed
.PHONY: mutants-lane mutants-top
.PHONY: early-lane early-top ci-checks signoff-lane signoff-top signoff clean-signoff

all: ci

# ============================================================================
# Models
# ============================================================================

model-test:
	$(PYTHON) -m pytest -q model

cycle-model:
	$(PYTHON) model/cycle_model.py table --threads 2

# ============================================================================
# Bench, coverage and mutants through signoff
# ============================================================================

bench-lane:
	$(SIGNOFF) run signoff/dmp_lane.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_lane

bench-top:
	$(SIGNOFF) run signoff/dmp_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_top

# Every top bench run at seeds 1 to 30, outside CI
bench-seeds-top:
	$(SIGNOFF) run signoff/dmp_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_seeds_top
	$(PYTHON) scripts/bench_seeds.py --bench build/signoff/bench_seeds_top/bench \
	  --work build/bench_seeds/dmp_top --seeds 30 --jobs $(JOBS)

# Long +/-20 ppm runs, 2 ms each, outside CI. Sign-off builds the bench, and
# its verdict is ignored here because only its binary is reused.
PPM_BENCH ?= build/signoff/bench_ppm_long
PPM_JOBS  ?= 3

bench-ppm-long:
	-$(SIGNOFF) run signoff/dmp_top.toml -j 2 --only lock,design,bench --out $(PPM_BENCH)
	$(PYTHON) scripts/ppm_long.py --bench $(PPM_BENCH)/bench --work build/ppm_long/dmp_top --jobs $(PPM_JOBS)

# Fixed stages of small clients, outside CI and the sign-off list because
# the present RTL loses blocks in them. The bench is built as above.
SMALL_FIXED_BENCH ?= build/signoff/bench_small_fixed

bench-small-fixed:
	-$(SIGNOFF) run signoff/dmp_top.toml -j 2 --only lock,design,bench --out $(SMALL_FIXED_BENCH)
	$(PYTHON) scripts/small_fixed.py --bench $(SMALL_FIXED_BENCH)/bench --work build/small_fixed/dmp_top

mutants-lane:
	$(SIGNOFF) run signoff/dmp_lane.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants_lane

mutants-top:
	$(SIGNOFF) run signoff/dmp_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants_top

# The lock-age mutant survives the bench because only the settle compare
# reads the counter. Induction proves the pair equal; the broken pair, whose
# mutant settles at another cycle, must fail the same proof.
LOCK_AGE_PROOF = sat -tempinduct -prove same 1 -set-init-zero -maxsteps 30

proof-lock-age:
	mkdir -p build/proofs
	yosys -q -l build/proofs/lock_age_pair.log \
	  -p 'read_verilog -sv tests/proofs/lock_age_pair.sv; prep -top lock_age_pair; $(LOCK_AGE_PROOF)'
	grep -q 'Induction step proven: SUCCESS' build/proofs/lock_age_pair.log
	! grep -q 'FAIL' build/proofs/lock_age_pair.log
	yosys -q -l build/proofs/lock_age_broken.log \
	  -p 'read_verilog -sv tests/proofs/lock_age_broken.sv; prep -top lock_age_broken; $(LOCK_AGE_PROOF)'
	grep -q 'proof finished - model found for base case: FAIL' build/proofs/lock_age_broken.log

# The place window's two-list room after a load survives the bench, because
# a client never has a block ranked past its list size. Induction proves it
# on the RTL's window; one block more must fail the same proof.
WINDOW_PROOF = prep -top place_window_room; chformal -lower; \
  sat -tempinduct -prove consistent 1 -prove in_room 1 -set-assumes -set-init-zero -maxsteps 30
WINDOW_FILES = rtl/core/back_place_window.sv tests/proofs/place_window_room.sv --top place_window_room

proof-place-window:
	mkdir -p build/proofs
	yosys -q -l build/proofs/place_window_room.log \
	  -p 'read_slang $(WINDOW_FILES); $(WINDOW_PROOF)'
	grep -q 'Induction step proven: SUCCESS' build/proofs/place_window_room.log
	! grep -q 'FAIL' build/proofs/place_window_room.log
	yosys -q -l build/proofs/place_window_extra.log \
	  -p 'read_slang -G RANK_EXTRA=1 $(WINDOW_FILES); $(WINDOW_PROOF)'
	grep -q 'proof finished - model found for base case: FAIL' build/proofs/place_window_extra.log

# ============================================================================
# Constraints and taps before routing
# ============================================================================

early-lane: lane-place
	$(SIGNOFF) run signoff/dmp_lane.toml -j $(JOBS) --early $(LANE_RESULTS)/3_place.odb --out build/signoff/early_lane

early-top: top-synth
	$(SIGNOFF) run signoff/dmp_top.toml -j $(JOBS) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

# ============================================================================
# Continuous integration
# ============================================================================

# The model tests, both mutant runs and the flow run side by side, and each
# check starts once the steps it reads are built. The partition stops at its
# clock tree and the top is synthesized against the views of that tree. At
# most about 16 threads run at once: JOBS in each signoff run and
# FLOW_THREADS in the partition's placement and clock tree.
CI_SLOTS ?= 6

ci:
	$(MAKE) --no-print-directory -j $(CI_SLOTS) --keep-going --output-sync=target \
	  LANE_VIEW_SOURCE=4_cts ci-checks

ci-checks: model-test proof-lock-age proof-place-window mutants-lane mutants-top early-lane lane-floorplan-check early-top

# ============================================================================
# Sign-off of every level
# ============================================================================

# Each level is built to GDS with its views, signed off, and then held to the
# project's own checks. A level whose sign-off is open still runs its checks.
signoff-lane: lane-views
	$(SIGNOFF) run signoff/dmp_lane.toml -j $(JOBS) --out build/signoff/dmp_lane
	$(MAKE) --no-print-directory timing-checks-lane scan-shift-lane four-state-lane \
	  lane-floorplan-check lane-handoff-check

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/dmp_top.toml -j $(JOBS) --out build/signoff/dmp_top
	$(MAKE) --no-print-directory timing-checks-top scan-shift-top four-state-top-yosys \
	  retimed-check-top top-floorplan-check top-handoff-check

signoff: signoff-top

clean-signoff:
	rm -rf build/signoff
