# ---------------------------------------------------------------------------
# Makefile   build, test and full-size runs of the detector
# ---------------------------------------------------------------------------

RTL_FILES := $(sort $(wildcard rtl/*.v))
export RTL_FILES

.PHONY: test lint model-test constraint-test tb-units tb-top synth-check faults region-test crossing-test hold-test io-test \
        control-sets-test shell-test congestion-test \
        full synth-all synth-A synth-B pnr-all quality clean-build shell-lock shell-check

# ---------------------------------------------------------------------------
# Test suite, run by CI
# ---------------------------------------------------------------------------

test:
	sh tools/run_stages.sh tests/stages.txt

lint:
	verilator --lint-only -Wall --timing -Irtl -DMTD_VARIANT_A --top-module mtd_top tb/lint_waivers.vlt tb/models/ecp5_sim.v $(RTL_FILES)
	verilator --lint-only -Wall --timing -Irtl -DMTD_VARIANT_B --top-module mtd_top tb/lint_waivers.vlt tb/models/ecp5_sim.v $(RTL_FILES)

model-test:
	$(MAKE) -C model test BUILD=$(CURDIR)/build/model

constraint-test:
	python3 tools/check_constraints.py
	python3 tools/test_check_constraints.py

# The two variants synthesize side by side, because each Yosys run takes one
# core. With -k the second finishes even when the first fails.
synth-check:
	$(MAKE) -k -j2 synth-check-A synth-check-B

.PHONY: synth-check-A synth-check-B
synth-check-A synth-check-B: synth-check-%:
	$(MAKE) -f flow/flow.mk VARIANT=$* pack-check

faults:
	python3 tools/faults/run.py --table tests/faults/faults.csv

crossing-test:
	python3 tools/check_crossings.py --self-test

hold-test:
	python3 tools/check_hold.py --self-test

io-test:
	python3 tools/io_timing.py --self-test

region-test:
	python3 tools/check_regions.py --self-test

control-sets-test:
	python3 tools/control_sets.py --self-test

shell-test:
	python3 tools/check_shell.py --self-test

congestion-test:
	python3 tools/unit_control_sets.py --self-test
	python3 tools/congestion_map.py --self-test
	python3 flow/pnr_watch.py --self-test
	python3 flow/floorplan.py --self-test

# ---------------------------------------------------------------------------
# Full-size runs, outside CI
# ---------------------------------------------------------------------------

SEEDS ?= 1 2 3 4

# Each variant is synthesized once before its seeds start, so the runs of
# one variant never write its netlist at the same time.
synth-all:
	$(MAKE) -j2 synth-A synth-B

synth-A synth-B: synth-%:
	$(MAKE) -f flow/flow.mk VARIANT=$* synth

pnr-all: synth-all
	$(MAKE) -k -j8 $(foreach s,$(SEEDS),pnr-seed-$(s))

# Both images of a seed, then their shell check, which runs whenever both
# routed designs exist, also when a run missed timing.
pnr-seed-%:
	$(MAKE) -k pnr-A-$* pnr-B-$*; status=$$?; \
	$(MAKE) shell-check SEED=$* || status=1; \
	exit $$status

# A run that misses timing still writes its routed design, so every check
# and the packing run on it and the target fails at the end. A run that
# wrote no routed design, because it did not route or was stopped, fails
# here, so the checks never start the place and route again.
pnr-%:
	-$(MAKE) -f flow/flow.mk VARIANT=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*)) pnr
	@test -f build/$(word 1,$(subst -, ,$*))/report_seed$(word 2,$(subst -, ,$*)).json || \
	 { echo "pnr-$*: no routed design"; exit 1; }
	$(MAKE) -k -f flow/flow.mk VARIANT=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*)) report-check region-check crossing-check hold-check io-check pack

# ---------------------------------------------------------------------------
# Shell lock
# ---------------------------------------------------------------------------
# The lock is generated from a routed variant B design, named by REF, and
# REFERENCE names its run (variant, seed, commit) in the lock's header. The
# shell check compares the images of one seed, by default the committed one.

SEED ?= 1

shell-lock:
	$(if $(REF),,$(error REF must name a routed variant B design))
	$(if $(REFERENCE),,$(error REFERENCE must name the run that made $(REF)))
	python3 tools/make_shell_lock.py --netlist $(REF) --reference "$(REFERENCE)" --out flow/shell_lock.txt

shell-check:
	python3 tools/check_shell.py --a build/A/pnr_seed$(SEED).json --b build/B/pnr_seed$(SEED).json --lock flow/shell_lock.txt

quality:
	sh tools/run_quality.sh

.PHONY: utilization
utilization:
	python3 tools/unit_utilization.py --self-test
	python3 tools/unit_utilization.py --variant A B --build build/utilization

# Four chains run side by side: place and route, the full-length runs, the
# other simulations and the coverage. Each chain of the top-level testbench
# builds in a folder of its own, so no two chains write one build at once.
# Every step runs when an earlier one fails, and the target then fails.

.PHONY: full full-pnr full-long full-sim full-coverage

full:
	$(MAKE) -k -j4 full-pnr full-long full-sim full-coverage

full-pnr: pnr-all

full-long:
	$(MAKE) -f tb/tb.mk tb-top-long TOP_BUILD=$(CURDIR)/build/tbtop_long

full-sim:
	status=0; \
	$(MAKE) quality || status=1; \
	$(MAKE) utilization || status=1; \
	$(MAKE) -f tb/tb.mk tb-top-slow TOP_BUILD=$(CURDIR)/build/tbtop_slow || status=1; \
	$(MAKE) -f tb/tb.mk tb-netlist TOP_BUILD=$(CURDIR)/build/tbtop_slow || status=1; \
	$(MAKE) -f tb/tb.mk tb-fourstate || status=1; \
	exit $$status

full-coverage: coverage

# Line coverage of the RTL by the top-level testbench, in a build folder of
# its own. COVERAGE_LONG=1 adds the full-length runs of A and B.
COVERAGE_LONG ?= 0

.PHONY: coverage
coverage:
	$(MAKE) -f tb/tb.mk tb-top-coverage TOP_COVERAGE_LONG=$(COVERAGE_LONG)
