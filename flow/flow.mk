# ---------------------------------------------------------------------------
# flow.mk   synthesis, place-and-route and packing rules
# ---------------------------------------------------------------------------

SEED  ?= 1
BUILD ?= build/$(VARIANT)

.DELETE_ON_ERROR:

# A run that misses timing exits with an error, and its routed design and
# report are still needed by the checks and the packing.
.PRECIOUS: $(BUILD)/pnr_seed$(SEED).json $(BUILD)/report_seed$(SEED).json $(BUILD)/mtd_seed$(SEED).config
.PHONY: synth netlist pnr pack pack-check lpf constraint-check constraint-test report-check region-check crossing-check hold-check io-check FORCE

FORCE:

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# The checkout is laid down afresh in every session while build/ persists, so
# file dates mean nothing. A stamp holds the tool version and the input hashes
# and is rewritten only when they change, and each stage depends on its stamp.
# Runs of several seeds check one stamp at once, so each writes its own
# temporary file.

define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { $(2) 2>&1 && sha256sum $(1); } > $$new && \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(BUILD)/synth.stamp: FORCE
	$(if $(filter A B S T,$(VARIANT)),,$(error VARIANT must be A, B, S or T, not '$(VARIANT)'))
	$(if $(strip $(RTL_FILES)),,$(error RTL_FILES is empty))
	$(call content_stamp,$(RTL_FILES) flow/flow.mk,yosys -V)

$(BUILD)/synth.json: $(BUILD)/synth.stamp
	yosys -l $(BUILD)/synth.log -p "read_verilog -sv -Irtl -DMTD_VARIANT_$(VARIANT) $(RTL_FILES); synth_ecp5 -top mtd_top -nowidelut -json $(BUILD)/synth.json"

synth: $(BUILD)/synth.json

# ---------------------------------------------------------------------------
# Netlist for simulation
# ---------------------------------------------------------------------------
# The synthesized netlist is written as Verilog without any further pass.
# S and T, the small geometries of the top-level testbench, are synthesized
# for the netlist runs only.

$(BUILD)/netlist.v: $(BUILD)/synth.json
	yosys -q -p "read_json $(BUILD)/synth.json; write_verilog -noattr $(BUILD)/netlist.v"

netlist: $(BUILD)/netlist.v

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

# The shell lock binds the shell's cells before placement in both variants.
# LOCK=none places the shell freely, as for a new reference run.
LOCK ?= flow/shell_lock.txt

$(BUILD)/pnr_seed$(SEED).stamp: $(BUILD)/synth.json FORCE
	$(call content_stamp,$(BUILD)/synth.json constraints/mtd.lpf flow/flow.mk flow/floorplan.py $(filter-out none,$(LOCK)),nextpnr-ecp5 --version)

# Both variants are placed by the static placer. With the channels below
# the shell's rows, the heap placer took two to three minutes an iteration
# to legalise A, and the static placer placed and routed A in ten minutes.
# The heap legaliser's attempt limit overflows at B's cell count.
PLACER_A ?= static
PLACER_B ?= static
PLACER   ?= $(PLACER_$(VARIANT))

# The floorplan script runs before placement, where it binds the lock and
# sets the regions, and again before routing, where it moves back the few
# cells that the placer took off their lock sites or out of their regions.
export MTD_VARIANT    = $(VARIANT)
export MTD_SHELL_LOCK = $(LOCK)

# The centring is set here, over the calling shell and the make command
# line, so that only the watch's retry changes it.
override export MTD_CENTRING := on

# The watch stops a run whose router overuse diverges, whose placer falls
# silent or whose timing-driven router stalls, by the rules in its header,
# and writes the trend of every run. Timing-driven rip-up lets the router
# take back the wires of a failing connection once the overuse is gone,
# which raised the system clock of B by 10 to 14 MHz on the placements of
# 015015b. When it stalls with arcs still failing, the watch runs the same
# command again without it and without the centring, as the flow of 015015b
# routed. When it diverges, the retry keeps the input stages centred, without
# which A seed 2 of e0f3e27 diverged again. Without the rip-up, the
# placements of B seeds 2 and 3 of set 9 with every wide driver centred
# diverged.
$(BUILD)/pnr_seed$(SEED).json $(BUILD)/mtd_seed$(SEED).config $(BUILD)/report_seed$(SEED).json &: $(BUILD)/pnr_seed$(SEED).stamp
	python3 flow/pnr_watch.py --trend $(BUILD)/trend_seed$(SEED).txt --retry-without=--tmg-ripup --retry-set=MTD_CENTRING=off --retry-set-diverged=MTD_CENTRING=inputs -- \
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
	    --lpf constraints/mtd.lpf \
	    --json $(BUILD)/synth.json \
	    --pre-place flow/floorplan.py \
	    --pre-route flow/floorplan.py \
	    --write $(BUILD)/pnr_seed$(SEED).json \
	    --textcfg $(BUILD)/mtd_seed$(SEED).config \
	    --report $(BUILD)/report_seed$(SEED).json --detailed-timing-report \
	    --sdf $(BUILD)/pnr_seed$(SEED).sdf \
	    --placer $(PLACER) --router router2 --tmg-ripup --seed $(SEED) --ignore-rel-clk \
	    --log $(BUILD)/pnr_seed$(SEED).log

pnr: $(BUILD)/pnr_seed$(SEED).json

# ---------------------------------------------------------------------------
# Bitstream
# ---------------------------------------------------------------------------

$(BUILD)/pack_seed$(SEED).stamp: $(BUILD)/mtd_seed$(SEED).config FORCE
	$(call content_stamp,$(BUILD)/mtd_seed$(SEED).config flow/flow.mk,ecppack --version)

$(BUILD)/mtd_seed$(SEED).bit: $(BUILD)/pack_seed$(SEED).stamp
	ecppack --compress $(BUILD)/mtd_seed$(SEED).config $(BUILD)/mtd_seed$(SEED).bit

pack: $(BUILD)/mtd_seed$(SEED).bit

# ---------------------------------------------------------------------------
# Pack check
# ---------------------------------------------------------------------------
# Packing alone applies every LOCATE and rejects unconstrained or unknown
# balls, so CI learns of a broken pinout without waiting for placement.

$(BUILD)/pack_check.stamp: $(BUILD)/synth.json FORCE
	$(call content_stamp,$(BUILD)/synth.json constraints/mtd.lpf flow/flow.mk,nextpnr-ecp5 --version)

$(BUILD)/pack_check.json: $(BUILD)/pack_check.stamp
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
	    --lpf constraints/mtd.lpf \
	    --json $(BUILD)/synth.json \
	    --pack-only \
	    --write $(BUILD)/pack_check.json \
	    --log $(BUILD)/pack_check.log

pack-check: $(BUILD)/pack_check.json
	python3 tools/check_constraints.py --netlist $(BUILD)/synth.json

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

lpf:
	python3 tools/make_lpf.py
	python3 tools/make_pin_tables.py

constraint-check:
	python3 tools/check_constraints.py

constraint-test:
	python3 tools/test_check_constraints.py

report-check: $(BUILD)/report_seed$(SEED).json
	python3 tools/check_constraints.py --report $(BUILD)/report_seed$(SEED).json --pnr-log $(BUILD)/pnr_seed$(SEED).log --require-fmax

crossing-check: $(BUILD)/report_seed$(SEED).json
	python3 tools/check_crossings.py --variant $(VARIANT) --report $(BUILD)/report_seed$(SEED).json --netlist $(BUILD)/pnr_seed$(SEED).json --synth $(BUILD)/synth.json

region-check: $(BUILD)/pnr_seed$(SEED).json
	python3 tools/check_regions.py --variant $(VARIANT) --netlist $(BUILD)/pnr_seed$(SEED).json

TRELLIS_TIMING ?= /usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json

hold-check: $(BUILD)/report_seed$(SEED).json
	python3 tools/check_hold.py --report $(BUILD)/report_seed$(SEED).json --netlist $(BUILD)/pnr_seed$(SEED).json --timing $(TRELLIS_TIMING) --figures constraints/device_figures.csv

io-check: $(BUILD)/report_seed$(SEED).json
	python3 tools/io_timing.py --variant $(VARIANT) --report $(BUILD)/report_seed$(SEED).json --netlist $(BUILD)/pnr_seed$(SEED).json --timing $(TRELLIS_TIMING) --figures constraints/device_figures.csv --budget constraints/io_budget.csv
