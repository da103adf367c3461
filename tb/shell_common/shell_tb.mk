# ---------------------------------------------------------------------------
# shell_tb.mk   shared build rules of the shell unit testbenches
# ---------------------------------------------------------------------------
# Included by the unit fragments, which are run from the repository root.

TBS_ROOT    := $(abspath .)
TBS_BUILD   ?= $(TBS_ROOT)/build/tbshell
TBS_RTL_DIR ?= rtl
TBS_RTL     := $(abspath $(TBS_RTL_DIR))
TBS_COMMON  := $(TBS_ROOT)/tb/shell_common
TBS_CASES   := $(TBS_ROOT)/tests/cases
TBS_MODELS  := $(TBS_ROOT)/tb/models

# ===========================================================================
# Variants
# ===========================================================================
# CI runs the small geometries; FULL=1 runs the real ones.

ifeq ($(FULL),1)
TBS_VARIANTS ?= A B
else
TBS_VARIANTS ?= S T
endif

#                 width  height  layout
TBS_GEOMETRY_S  := 320    180     0
TBS_GEOMETRY_T  := 256    144     1
TBS_GEOMETRY_A  := 1920   1080    0
TBS_GEOMETRY_B  := 1280   720     1

tbs_width  = $(word 1,$(TBS_GEOMETRY_$(1)))
tbs_height = $(word 2,$(TBS_GEOMETRY_$(1)))
tbs_layout = $(word 3,$(TBS_GEOMETRY_$(1)))

# ===========================================================================
# Verilator
# ===========================================================================
# Warnings do not stop a build and are kept as verilator.log in each build
# folder. Units without a timescale run in picoseconds, as the cell models.

TBS_VERILATE = verilator --cc --exe --build -O2 -Wall -Wno-fatal -j 2 --timescale 1ps/1ps \
               -I$(TBS_RTL) $(TBS_ROOT)/tb/lint_waivers.vlt \
               -CFLAGS "-O2 -std=c++17 -I$(TBS_COMMON)"

TBS_HEADERS := $(TBS_COMMON)/shell_tb.h
