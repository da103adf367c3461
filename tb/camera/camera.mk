# ---------------------------------------------------------------------------
# camera.mk   camera path testbench
# ---------------------------------------------------------------------------
# make -f tb/camera/camera.mk [FULL=1] [TBS_RTL_DIR=copy] [CAMERA_RECIPES=...]

include tb/shell_common/shell_tb.mk

CAMERA_BUILD   ?= $(TBS_BUILD)/camera
CAMERA_RTL      = $(TBS_RTL)/mtd_cdc.v $(TBS_RTL)/mtd_cam_capture.v $(TBS_RTL)/mtd_health.v \
                  $(TBS_RTL)/mtd_frame_writer.v $(TBS_RTL)/mtd_defs.vh
CAMERA_TB       = $(TBS_ROOT)/tb/camera/tb_camera_top.v $(TBS_ROOT)/tb/camera/tb_camera.cpp
CAMERA_RECIPES ?= good_drift line_faults short_frame sync_stop clock_stop frame_timeout geometry_change reset_cam bad_run fast_clock lines_ignored

# Variant S stores channel 0 in layout A, variant T channel 1 in layout B.
CAMERA_CHANNEL_S := 0
CAMERA_CHANNEL_T := 1
CAMERA_CHANNEL_A := 0
CAMERA_CHANNEL_B := 1

.PHONY: run fault

run: $(foreach v,$(TBS_VARIANTS),run-$(v))

# Each recipe leaves its log and closing line; the run fails on any recipe
# that failed or gave no closing line.
define camera_variant
$(CAMERA_BUILD)/$(1)/Vtb_camera_top: $(CAMERA_RTL) $(CAMERA_TB) $(TBS_HEADERS)
	@mkdir -p $(CAMERA_BUILD)/$(1)
	$(TBS_VERILATE) --top-module tb_camera_top -GCHANNEL=$(CAMERA_CHANNEL_$(1)) \
	    --Mdir $(CAMERA_BUILD)/$(1)/obj -o ../Vtb_camera_top \
	    $(filter %.v,$(CAMERA_RTL)) $(TBS_ROOT)/tb/camera/tb_camera_top.v $(TBS_ROOT)/tb/camera/tb_camera.cpp \
	    > $(CAMERA_BUILD)/$(1)/verilator.log 2>&1 \
	    || { grep -A3 '%Error' $(CAMERA_BUILD)/$(1)/verilator.log | head -40; exit 1; }

run-$(1): $(CAMERA_BUILD)/$(1)/Vtb_camera_top
	@status=0; for r in $(CAMERA_RECIPES); do \
	    $(CAMERA_BUILD)/$(1)/Vtb_camera_top --recipe $(TBS_CASES)/camera/$$$$r.recipe \
	        --width $(call tbs_width,$(1)) --height $(call tbs_height,$(1)) \
	        --layout-b $(call tbs_layout,$(1)) --channel $(CAMERA_CHANNEL_$(1)) \
	        > $(CAMERA_BUILD)/$(1)/$$$$r.log 2>&1; code=$$$$?; \
	    grep -E '^(FAIL|  )' $(CAMERA_BUILD)/$(1)/$$$$r.log | head -20; \
	    closing=$$$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $(CAMERA_BUILD)/$(1)/$$$$r.log | tail -1); \
	    echo "camera $(1) $$$$r (exit $$$$code):"; echo "$$$${closing:-no closing line}"; \
	    if [ $$$$code -ne 0 ] || [ -z "$$$$closing" ]; then status=1; fi; \
	done; exit $$$$status
endef

$(foreach v,S T A B,$(eval $(call camera_variant,$(v))))

# ===========================================================================
# Planted fault, which the testbench must catch
# ===========================================================================
# The abort from the health logic never reaches the capture, so a camera
# clock that stops and returns inside a later frame splices two frames.

CAMERA_FAULT_VARIANT ?= $(firstword $(TBS_VARIANTS))

fault:
	python3 tb/core_common/plant_fault.py --rtl $(TBS_RTL) --copy $(CAMERA_BUILD)/fault/rtl \
	    --file mtd_cam_capture.v --find "abort_hit <= abort_arrived &" --replace "abort_hit <= 1'b0 & abort_arrived &" \
	    -- $(MAKE) --no-print-directory -f tb/camera/camera.mk TBS_RTL_DIR=$(CAMERA_BUILD)/fault/rtl \
	       CAMERA_BUILD=$(CAMERA_BUILD)/fault CAMERA_RECIPES=clock_stop run-$(CAMERA_FAULT_VARIANT)
