# ---------------------------------------------------------------------------
# top.mk   top-level testbench builds and scenario runs
# ---------------------------------------------------------------------------
# Run from the repository root through tb/tb.mk:
#   make -f tb/tb.mk tb-top          small variants S and T, for CI
#   make -f tb/tb.mk tb-top-full     variants A and B at full size
#   make -f tb/tb.mk tb-top-fault    one planted RTL fault, which must fail
#   make -f tb/tb.mk tb-top-long     full-length runs of A and B with statistics
#   make coverage                    line coverage of the RTL, CI and slow lists
# TOP_SCENARIOS_S=... or TOP_SCENARIOS_T=... runs a subset.

TOP_ROOT     := $(abspath .)
TOP_COVERAGE ?= 0
TOP_BUILD    ?= $(TOP_ROOT)/build/$(if $(filter 1,$(TOP_COVERAGE)),tbtop_coverage,tbtop)
TOP_RTL_DIR ?= rtl
TOP_RTL     := $(abspath $(TOP_RTL_DIR))
TOP_CASES   := $(TOP_ROOT)/tests/cases/top
TOP_SOURCES := $(TOP_ROOT)/tb/top
TOP_JOBS    ?= 2

# ===========================================================================
# Scenarios
# ===========================================================================

TOP_SCENARIOS_S ?= basic_drift pan_limit camera_stop_line300 short_frame_then_whole sync_stop_phases \
                   register_write_random geometry_change reset_cam0 reset_pix reset_eth_rx reset_vid reset_sys
TOP_SCENARIOS_T ?= basic_drift pan_limit seed_zero register_write_random reset_cam1 reset_fit
TOP_SCENARIOS_A ?= full_pan
TOP_SCENARIOS_B ?= full_pan

# Control buses, the register map and the faults of the known-issues list.
# The slow lists hold scenarios that take more than two minutes each, most
# of them because they simulate a whole 1080p30 video frame; make -f
# tb/tb.mk tb-top-slow runs them.
TOP_SCENARIOS_S += i2c_control mdio_control registers_all fault_quick_start fault_fast_clock fault_pix_burst
TOP_SCENARIOS_T += i2c_control
TOP_SLOW_S      ?= fault_bad_run video_picture
TOP_SLOW_T      ?= registers_all fault_quick_start video_picture

# Lines that the scenarios above leave uncovered
TOP_SCENARIOS_S += receive_errors
TOP_SCENARIOS_T += mdio_control receive_errors
TOP_SLOW_S      += reset_pix_fitting

# Register access rules of the interface document
TOP_SCENARIOS_S += register_access_rules

# VSYNC with the first line, the I2C bus clear after a reset inside a
# byte, and the sensor control pins
TOP_SCENARIOS_S += vsync_first_line i2c_bus_clear cam_control_pins
TOP_SCENARIOS_T += vsync_first_line i2c_bus_clear cam_control_pins

# A frame_end in the pair buffer's first clock after a fit reset
TOP_SLOW_S      += reset_fit_first_cycle
TOP_SLOW_T      += video_boxes_channel1 fast_clock_channel1 reset_pix_fitting

# ===========================================================================
# Model, generator and model library, built in this folder
# ===========================================================================

TOP_MODEL     := $(TOP_BUILD)/model/mtd_model
TOP_GENERATOR := $(TOP_BUILD)/gen/gen_sequence
TOP_LIB_DIR   := $(TOP_BUILD)/model/lib
TOP_LIB_SRC   := variant.c pgm.c
TOP_LIB_OBJ   := $(patsubst %.c,$(TOP_LIB_DIR)/%.o,$(TOP_LIB_SRC))

$(TOP_MODEL): $(wildcard model/*.c model/*.h)
	$(MAKE) --no-print-directory -C model BUILD=$(TOP_BUILD)/model $(TOP_MODEL)

$(TOP_GENERATOR): tools/gen/gen_sequence.c
	$(MAKE) --no-print-directory -C tools/gen BUILD=$(TOP_BUILD)/gen

# Generated frames, one folder a sequence file, shared by the scenarios. The
# rule runs on every call, and the frames script remakes the frames only when
# the content stamp of the sequence file and the generator differs.
TOP_SEQUENCES := $(patsubst $(TOP_CASES)/%.seq,$(TOP_BUILD)/sequences/%/frames.lst,$(wildcard $(TOP_CASES)/*.seq))

$(TOP_BUILD)/sequences/%/frames.lst: $(TOP_CASES)/%.seq $(TOP_GENERATOR) top-frames-check
	@sh tools/gen/make_frames.sh $< $(TOP_GENERATOR) $(dir $@)

.PHONY: top-frames-check
top-frames-check:

$(TOP_LIB_DIR)/%.o: model/%.c $(wildcard model/*.h)
	@mkdir -p $(dir $@)
	gcc -std=c11 -O2 -Wall -Wextra -Werror -Imodel -c -o $@ $<

# ===========================================================================
# Verilator builds, one a variant
# ===========================================================================
# --timing is needed by the PLL and SDRAM models. Width warnings of the
# small geometries do not stop the build and are kept in verilator.log.
# -fno-gate works around an internal error of Verilator 5.046 (V3Gate,
# "Consumer doesn't match lhs of assign") that the first-clock probes of
# both sides of a FIFO raise in the idle segment port of S.

TOP_RTL_FILES = $(sort $(wildcard $(TOP_RTL)/*.v))
TOP_TB_FILES  = $(TOP_SOURCES)/tb_top.sv $(TOP_SOURCES)/tb_top.cpp $(wildcard $(TOP_SOURCES)/*.h) \
                $(TOP_SOURCES)/tb_top_probes.sv \
                $(TOP_ROOT)/tb/core_common/core_tb.h

top_channels_S :=
top_channels_T := -DTB_TWO_CHANNELS
top_channels_A :=
top_channels_B := -DTB_TWO_CHANNELS

# A coverage build writes the line counts of each scenario beside its
# result. The old file is removed first, so a run that ends without writing
# one leaves it missing and the report fails.
top_coverage_file = $(TOP_BUILD)/$(1)/coverage/$(2).dat

# The variants of TOP_PROFILE are compiled twice from one Verilator output.
# The first build is instrumented and replays TOP_PROFILE_SCENARIO, and the
# second is compiled with the branch and call profile of that replay, which
# runs every scenario about a third faster. The replay's verdict is not
# counted, because the scenario runs again on the second build. Coverage
# builds take one plain build.
TOP_PROFILE          ?= S T
TOP_PROFILE_SCENARIO ?= receive_errors

top_profiled = $(if $(filter 1,$(TOP_COVERAGE)),,$(filter $(1),$(TOP_PROFILE)))

top_profile_generate := USER_CPPFLAGS="-fprofile-generate -fprofile-update=single" \
                        USER_LDFLAGS="-fprofile-generate"
top_profile_use      := USER_CPPFLAGS="-fprofile-use -fprofile-partial-training -Wno-missing-profile"

define top_scenario
.PHONY: top-scenario-$(1)-$(2)
top-scenario-$(1)-$(2): top-build-$(1)
	@mkdir -p $(TOP_BUILD)/$(1)/work $(TOP_BUILD)/$(1)/results $(TOP_BUILD)/$(1)/coverage
	@rm -f $(call top_coverage_file,$(1),$(2))
	@sh $(TOP_SOURCES)/run_scenario.sh $(TOP_BUILD)/$(1)/Vtb_top $(TOP_CASES)/$(2).scn \
	    $(TOP_BUILD)/$(1)/$(2).log $(TOP_BUILD)/$(1)/results/$(2).txt -- \
	    --defs $(TOP_RTL)/mtd_defs.vh --model $(TOP_MODEL) --sequences $(TOP_BUILD)/sequences \
	    --work $(TOP_BUILD)/$(1)/work/$(2) --full $(if $(filter A B,$(1)),1,0) \
	    $(if $(filter 1,$(TOP_COVERAGE)),--coverage $(call top_coverage_file,$(1),$(2)))
endef

# The C++ build runs as a sub-make, so under make -j it takes its jobs from
# the same pool as the scenarios.
define top_variant
$(TOP_BUILD)/$(1)/Vtb_top: $$(TOP_RTL_FILES) $$(TOP_TB_FILES) $(TOP_ROOT)/tb/models/ecp5_sim.v \
                           $(TOP_ROOT)/tb/models/sdram_model.v $$(TOP_LIB_OBJ) \
                           | $(TOP_MODEL) $$(TOP_SEQUENCES)
	@mkdir -p $(TOP_BUILD)/$(1)
ifneq ($(call top_profiled,$(1)),)
	@rm -rf $(TOP_BUILD)/$(1)/obj $(TOP_BUILD)/$(1)/profile
endif
	@verilator --cc --exe -O2 -Wall -Wno-fatal --timing -fno-gate \
	    $(if $(filter 1,$(TOP_COVERAGE)),--coverage-line) \
	    -I$(TOP_RTL) -DMTD_VARIANT_$(1) -DSIM_CLKOS_LAG_PS=6400 $(top_channels_$(1)) \
	    --top-module tb_top --Mdir $(TOP_BUILD)/$(1)/obj -o ../Vtb_top \
	    -CFLAGS "-O2 -std=c++17 -DTB_VARIANT_NAME=$(1) -I$(TOP_ROOT)/model -I$(TOP_ROOT)/tb/core_common \
	             -I$(TOP_SOURCES)" \
	    -LDFLAGS "-lm -lpthread" \
	    $(TOP_ROOT)/tb/lint_waivers.vlt $(TOP_ROOT)/tb/models/ecp5_sim.v $(TOP_ROOT)/tb/models/sdram_model.v \
	    $$(TOP_RTL_FILES) $(TOP_SOURCES)/tb_top.sv $(TOP_SOURCES)/tb_top_probes.sv $(TOP_SOURCES)/tb_top.cpp \
	    $$(TOP_LIB_OBJ) \
	    > $(TOP_BUILD)/$(1)/verilator.log 2>&1 \
	    || { grep -A3 '%Error' $(TOP_BUILD)/$(1)/verilator.log | head -40; exit 1; }
ifneq ($(call top_profiled,$(1)),)
	@$$(MAKE) --no-print-directory -C $(TOP_BUILD)/$(1)/obj -f Vtb_top.mk $$(top_profile_generate) \
	    >> $(TOP_BUILD)/$(1)/verilator.log 2>&1 || { tail -20 $(TOP_BUILD)/$(1)/verilator.log; exit 1; }
	@mkdir -p $(TOP_BUILD)/$(1)/profile
	@mv $(TOP_BUILD)/$(1)/Vtb_top $(TOP_BUILD)/$(1)/profile/Vtb_top
	@sh $(TOP_SOURCES)/run_scenario.sh $(TOP_BUILD)/$(1)/profile/Vtb_top $(TOP_CASES)/$(TOP_PROFILE_SCENARIO).scn \
	    $(TOP_BUILD)/$(1)/profile/run.log $(TOP_BUILD)/$(1)/profile/result.txt -- \
	    --defs $(TOP_RTL)/mtd_defs.vh --model $(TOP_MODEL) --sequences $(TOP_BUILD)/sequences \
	    --work $(TOP_BUILD)/$(1)/profile/work --full $(if $(filter A B,$(1)),1,0) \
	    | sed 's/^/profile run, not counted: /'
	@ls $(TOP_BUILD)/$(1)/obj/*.gcda > /dev/null 2>&1 \
	 || { echo "tb-top $(1): the profile run wrote no profile"; exit 1; }
	@rm -f $(TOP_BUILD)/$(1)/obj/*.o $(TOP_BUILD)/$(1)/obj/*.gch $(TOP_BUILD)/$(1)/obj/*.a
	@$$(MAKE) --no-print-directory -C $(TOP_BUILD)/$(1)/obj -f Vtb_top.mk $$(top_profile_use) \
	    >> $(TOP_BUILD)/$(1)/verilator.log 2>&1 || { tail -20 $(TOP_BUILD)/$(1)/verilator.log; exit 1; }
else
	@$$(MAKE) --no-print-directory -C $(TOP_BUILD)/$(1)/obj -f Vtb_top.mk \
	    >> $(TOP_BUILD)/$(1)/verilator.log 2>&1 || { tail -20 $(TOP_BUILD)/$(1)/verilator.log; exit 1; }
endif

top-build-$(1): $(TOP_BUILD)/$(1)/Vtb_top $(TOP_MODEL) $$(TOP_SEQUENCES)

# Every scenario is its own target, so make -j runs them side by side. A
# scenario target always succeeds and leaves a result line; top-run fails
# if any line is not a pass.
top-run-$(1): $(foreach s,$(TOP_SCENARIOS_$(1)),top-scenario-$(1)-$(s))
	@cat $(foreach s,$(TOP_SCENARIOS_$(1)),$(TOP_BUILD)/$(1)/results/$(s).txt) > $(TOP_BUILD)/$(1)/summary.txt
	@echo "=== tb-top variant $(1)"; cat $(TOP_BUILD)/$(1)/summary.txt
	@! grep -v '^PASS' $(TOP_BUILD)/$(1)/summary.txt > /dev/null

top-slow-run-$(1): $(foreach s,$(TOP_SLOW_$(1)),top-scenario-$(1)-$(s))
	@cat $(foreach s,$(TOP_SLOW_$(1)),$(TOP_BUILD)/$(1)/results/$(s).txt) > $(TOP_BUILD)/$(1)/summary_slow.txt
	@echo "=== tb-top slow scenarios, variant $(1)"; cat $(TOP_BUILD)/$(1)/summary_slow.txt
	@! grep -v '^PASS' $(TOP_BUILD)/$(1)/summary_slow.txt > /dev/null

$(foreach s,$(sort $(TOP_SCENARIOS_$(1)) $(TOP_SLOW_$(1))),$(eval $(call top_scenario,$(1),$(s))))
endef

$(foreach v,S T A B,$(eval $(call top_variant,$(v))))

.PHONY: top-ci top-full top-long top-slow top-fault $(foreach v,S T A B,top-build-$(v) top-run-$(v) top-slow-run-$(v))

top-slow:
	@status=0; \
	 for v in S T; do \
	     $(MAKE) --no-print-directory -f tb/top/top.mk top-slow-run-$$v || status=1; \
	 done; exit $$status

# Both variants build and run in one make, so under make -j the second
# variant's build overlaps the first one's scenarios and the scenarios of
# both share the job slots. make -j starts the scenarios in the order of its
# goals, so the longest ones of TOP_FIRST go first and the run ends on short
# ones. With -k both variants print their summaries even when one fails.
TOP_FIRST ?= S:camera_stop_line300 S:fault_quick_start T:pan_limit T:register_write_random S:geometry_change

top_first = $(foreach r,$(TOP_FIRST),$(if $(filter $(call top_run_scenario,$(r)),$(TOP_SCENARIOS_$(call top_run_variant,$(r)))),top-scenario-$(subst :,-,$(r))))

top-ci top-full:
	@$(MAKE) --no-print-directory -k -f tb/top/top.mk \
	    $(if $(filter top-ci,$@),$(call top_first) top-run-S top-run-T,top-run-A top-run-B)

# ===========================================================================
# Planted fault, which the testbench must catch
# ===========================================================================
# The segmenter's change test takes a difference equal to the threshold as
# changed. The unchanged copy runs first, so only failures beyond its own
# count as caught.

top-fault:
	python3 tb/core_common/plant_fault.py --rtl $(TOP_RTL) --copy $(TOP_BUILD)/fault/rtl \
	    --file mtd_seg_front.v \
	    --find "{1'b0, pixel_value} > {1'b0, warped}" \
	    --replace "{1'b0, pixel_value} >= {1'b0, warped}" \
	    -- $(MAKE) --no-print-directory -f tb/top/top.mk TOP_RTL_DIR=$(TOP_BUILD)/fault/rtl \
	       TOP_BUILD=$(TOP_BUILD)/fault TOP_SCENARIOS_S=basic_drift top-run-S

# ===========================================================================
# Synthesized netlist of S and T
# ===========================================================================
# The flow synthesizes S or T and writes the netlist as Verilog. The logic
# cells run on the Yosys cell library, the block RAM, multiplier, DDR and
# delay cells, which Yosys declares as black boxes only, on ecp5_cells.v,
# and the PLL and clock buffer on the models of the RTL runs. The probes of
# tb_top.sv are moved onto the names that synthesis kept, and the harness
# compares the datagrams at the pins with the model.

YOSYS_SHARE       := $(shell yosys-config --datdir)
NETLIST_SCENARIOS ?= basic_drift

define netlist_variant
NETLIST_SYNTH_$(1) := $(TOP_BUILD)/N$(1)/synth
NETLIST_DIR_$(1)   := $(TOP_BUILD)/N$(1)$(if $(filter 1,$(NETLIST_FAULT)),-fault)

$$(NETLIST_SYNTH_$(1))/netlist.v: FORCE
	@$(MAKE) --no-print-directory -f flow/flow.mk VARIANT=$(1) BUILD=$$(NETLIST_SYNTH_$(1)) \
	    RTL_FILES="$$(TOP_RTL_FILES)" netlist

# The planted fault takes the output register out of every block RAM that
# has one, as a mapping fault would.
$$(NETLIST_DIR_$(1))/netlist.v: $$(NETLIST_SYNTH_$(1))/netlist.v
	@mkdir -p $$(NETLIST_DIR_$(1))
ifeq ($(NETLIST_FAULT),1)
	yosys -q -p "read_json $$(NETLIST_SYNTH_$(1))/synth.json; \
	    setparam -set REGMODE_B \"NOREG\" t:DP16KD r:REGMODE_B=OUTREG %i; write_verilog -noattr $$@"
else
	cp -p $$< $$@
endif

# Every name that a net had before synthesis, from the same read.
$$(NETLIST_DIR_$(1))/rtl_flat.json: $$(NETLIST_SYNTH_$(1))/netlist.v
	yosys -qq -l $$(NETLIST_DIR_$(1))/rtl_flat.log \
	    -p "read_verilog -sv -I$(TOP_RTL) -DMTD_VARIANT_$(1) $$(TOP_RTL_FILES); hierarchy -top mtd_top; proc; flatten; \
	        write_json $$@"

$$(NETLIST_DIR_$(1))/tb_top_netlist.sv: $$(NETLIST_DIR_$(1))/rtl_flat.json $(TOP_SOURCES)/tb_top.sv \
                                       $(TOP_ROOT)/tools/netlist_tb.py
	python3 $(TOP_ROOT)/tools/netlist_tb.py --rtl-json $$(NETLIST_DIR_$(1))/rtl_flat.json \
	    --netlist-json $$(NETLIST_SYNTH_$(1))/synth.json --template $(TOP_SOURCES)/tb_top.sv \
	    --cell-library $(YOSYS_SHARE)/ecp5/cells_sim.v --cell-out $$(NETLIST_DIR_$(1))/yosys_cells.v --out $$@

$$(NETLIST_DIR_$(1))/Vtb_top: $$(NETLIST_DIR_$(1))/netlist.v $$(NETLIST_DIR_$(1))/tb_top_netlist.sv $$(TOP_TB_FILES) \
                             $(TOP_ROOT)/tb/models/ecp5_cells.v $(TOP_ROOT)/tb/models/ecp5_sim.v \
                             $(TOP_ROOT)/tb/models/sdram_model.v $$(TOP_LIB_OBJ)
	@verilator --cc --exe --build -O1 -Wno-fatal -Wno-lint -Wno-style --timing -j $(TOP_JOBS) \
	    -I$(TOP_RTL) -DTB_NETLIST -DSIM_CLKOS_LAG_PS=6400 $(top_channels_$(1)) \
	    --top-module tb_top --Mdir $$(NETLIST_DIR_$(1))/obj -o ../Vtb_top \
	    -CFLAGS "-O1 -std=c++17 -DTB_VARIANT_NAME=$(1) -DTB_NETLIST -I$(TOP_ROOT)/model \
	             -I$(TOP_ROOT)/tb/core_common -I$(TOP_SOURCES)" \
	    -LDFLAGS "-lm -lpthread" \
	    $$(NETLIST_DIR_$(1))/yosys_cells.v $(YOSYS_SHARE)/simcells.v $(TOP_ROOT)/tb/models/ecp5_cells.v \
	    $(TOP_ROOT)/tb/models/ecp5_sim.v $(TOP_ROOT)/tb/models/sdram_model.v $$(NETLIST_DIR_$(1))/netlist.v \
	    $$(NETLIST_DIR_$(1))/tb_top_netlist.sv $(TOP_SOURCES)/tb_top_probes.sv $(TOP_SOURCES)/tb_top.cpp \
	    $$(TOP_LIB_OBJ) \
	    > $$(NETLIST_DIR_$(1))/verilator.log 2>&1 \
	    || { grep -a -A3 '%Error' $$(NETLIST_DIR_$(1))/verilator.log | head -40; exit 1; }

top-netlist-build-$(1): $$(NETLIST_DIR_$(1))/Vtb_top $(TOP_MODEL) $$(TOP_SEQUENCES)

top-netlist-run-$(1): $(foreach s,$(NETLIST_SCENARIOS),top-netlist-scenario-$(1)-$(s))
	@cat $(foreach s,$(NETLIST_SCENARIOS),$$(NETLIST_DIR_$(1))/results/$(s).txt) > $$(NETLIST_DIR_$(1))/summary.txt
	@echo "=== tb-top netlist of variant $(1)"; cat $$(NETLIST_DIR_$(1))/summary.txt
	@! grep -v '^PASS' $$(NETLIST_DIR_$(1))/summary.txt > /dev/null

$(foreach s,$(NETLIST_SCENARIOS),$(eval $(call netlist_scenario,$(1),$(s))))
endef

define netlist_scenario
.PHONY: top-netlist-scenario-$(1)-$(2)
top-netlist-scenario-$(1)-$(2): top-netlist-build-$(1)
	@mkdir -p $$(NETLIST_DIR_$(1))/work $$(NETLIST_DIR_$(1))/results
	@sh $(TOP_SOURCES)/run_scenario.sh $$(NETLIST_DIR_$(1))/Vtb_top $(TOP_CASES)/$(2).scn \
	    $$(NETLIST_DIR_$(1))/$(2).log $$(NETLIST_DIR_$(1))/results/$(2).txt -- \
	    --defs $(TOP_RTL)/mtd_defs.vh --model $(TOP_MODEL) --sequences $(TOP_BUILD)/sequences \
	    --work $$(NETLIST_DIR_$(1))/work/$(2) --full 0
endef

.PHONY: FORCE top-netlist top-netlist-fault $(foreach v,S T,top-netlist-build-$(v) top-netlist-run-$(v))
FORCE:

$(foreach v,S T,$(eval $(call netlist_variant,$(v))))

# The planted netlist fault must make the S run fail with failed checks,
# not with a build error or a run cut short.
top-netlist-fault:
	@$(MAKE) --no-print-directory -f tb/top/top.mk NETLIST_FAULT=1 top-netlist-build-S
	@! $(MAKE) --no-print-directory -f tb/top/top.mk NETLIST_FAULT=1 top-netlist-run-S \
	 || { echo "top-netlist-fault: the run on the faulty netlist passed"; exit 1; }
	@grep -qE '^FAIL .*: [0-9]+ passed, [1-9][0-9]* failed' $(TOP_BUILD)/NS-fault/summary.txt \
	 || { echo "top-netlist-fault: the faulty run ended without failed checks"; exit 1; }
	@echo "top-netlist-fault: the run on the faulty netlist failed, as it must"

# Both variants run and print their summaries even when the first fails.
top-netlist:
	@status=0; \
	 for v in S T; do \
	     $(MAKE) --no-print-directory -f tb/top/top.mk top-netlist-run-$$v || status=1; \
	 done; exit $$status

# ===========================================================================
# Full-length runs with statistics, outside CI
# ===========================================================================
# The three runs go side by side under make -j3, about an hour of wall time
# each. The summary fails on any miss and on any statistic that is absent.

TOP_LONG_A ?= full_a12
TOP_LONG_B ?= full_b12 full_b_camera_stop
TOP_LONG   := $(foreach s,$(TOP_LONG_A),A:$(s)) $(foreach s,$(TOP_LONG_B),B:$(s))

$(foreach s,$(filter-out $(TOP_SCENARIOS_A),$(TOP_LONG_A)),$(eval $(call top_scenario,A,$(s))))
$(foreach s,$(filter-out $(TOP_SCENARIOS_B),$(TOP_LONG_B)),$(eval $(call top_scenario,B,$(s))))

.PHONY: top-long-runs

top-long-runs: $(foreach r,$(TOP_LONG),top-scenario-$(subst :,-,$(r)))

top-long:
	@$(MAKE) --no-print-directory -f tb/top/top.mk top-build-A top-build-B
	@$(MAKE) --no-print-directory -f tb/top/top.mk -j3 top-long-runs
	@mkdir -p $(TOP_BUILD)/long
	@python3 $(TOP_SOURCES)/long_summary.py $(TOP_BUILD)/long/summary.txt \
	    "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb tests || echo ' with local changes')" \
	    $(foreach r,$(TOP_LONG),$(word 1,$(subst :, ,$(r))):$(word 2,$(subst :, ,$(r))):$(TOP_BUILD)/$(word 1,$(subst :, ,$(r)))/$(word 2,$(subst :, ,$(r))).log:$(TOP_BUILD)/$(word 1,$(subst :, ,$(r)))/results/$(word 2,$(subst :, ,$(r))).txt)

# ===========================================================================
# Line coverage of the RTL, outside CI
# ===========================================================================
# Run with TOP_COVERAGE=1 (make coverage sets it). The CI and slow lists of S
# run for variant A's arrangement and those of T for variant B's, and
# TOP_COVERAGE_LONG=1 adds the full-length runs of A and B. Every scenario
# runs and the report is printed even when one fails; the target then fails.

TOP_COVERAGE_LONG ?= 0
TOP_COVERAGE_JOBS ?= 3
TOP_COVERAGE_MIN  ?= 90

TOP_COVERAGE_RUNS := $(foreach s,$(sort $(TOP_SCENARIOS_S) $(TOP_SLOW_S)),S:$(s)) \
                     $(foreach s,$(sort $(TOP_SCENARIOS_T) $(TOP_SLOW_T)),T:$(s))
ifeq ($(TOP_COVERAGE_LONG),1)
TOP_COVERAGE_RUNS += $(foreach s,$(TOP_LONG_A),A:$(s)) $(foreach s,$(TOP_LONG_B),B:$(s))
endif

top_run_variant  = $(word 1,$(subst :, ,$(1)))
top_run_scenario = $(word 2,$(subst :, ,$(1)))
top_run_file     = $(call top_coverage_file,$(call top_run_variant,$(1)),$(call top_run_scenario,$(1)))
top_run_result   = $(TOP_BUILD)/$(call top_run_variant,$(1))/results/$(call top_run_scenario,$(1)).txt
top_runs_of      = $(foreach r,$(TOP_COVERAGE_RUNS),$(if $(filter $(1),$(call top_run_variant,$(r))),$(r)))

.PHONY: top-coverage top-coverage-runs

top-coverage-runs: $(foreach r,$(TOP_COVERAGE_RUNS),top-scenario-$(subst :,-,$(r)))

top-coverage:
	@test "$(TOP_COVERAGE)" = 1 || { echo "top-coverage: run with TOP_COVERAGE=1"; exit 1; }
	@$(MAKE) --no-print-directory -f tb/top/top.mk \
	    $(foreach v,S T $(if $(filter 1,$(TOP_COVERAGE_LONG)),A B),top-build-$(v))
	@$(MAKE) --no-print-directory -f tb/top/top.mk -j$(TOP_COVERAGE_JOBS) top-coverage-runs
	@cat $(foreach r,$(TOP_COVERAGE_RUNS),$(call top_run_result,$(r))) > $(TOP_BUILD)/scenarios.txt
	@echo "=== coverage scenarios"; cat $(TOP_BUILD)/scenarios.txt
	python3 tools/coverage_report.py --self-test
	@status=0; \
	 python3 tools/coverage_report.py --rtl $(TOP_RTL) --minimum $(TOP_COVERAGE_MIN) \
	    --uncovered $(TOP_BUILD)/uncovered.txt \
	    --variant A $(foreach r,$(call top_runs_of,S A),$(call top_run_file,$(r))) \
	    --variant B $(foreach r,$(call top_runs_of,T B),$(call top_run_file,$(r))) \
	    > $(TOP_BUILD)/coverage.txt || status=1; \
	 cat $(TOP_BUILD)/coverage.txt; \
	 echo "uncovered lines: $(TOP_BUILD)/uncovered.txt"; \
	 ! grep -v '^PASS' $(TOP_BUILD)/scenarios.txt > /dev/null || status=1; \
	 exit $$status
