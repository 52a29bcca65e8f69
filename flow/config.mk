export PLATFORM = asap7
export DESIGN_NAME = hornbill_bap
export DESIGN_NICKNAME = hornbill_bap

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(addprefix $(project_root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project_root)/design.json))
export SDC_FILE = $(project_root)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# sram macros
macros = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
# The platform maps at the fast corner unless told otherwise.
export CORNER = WC

# The stock adder map is slow on this kit, so ABC maps the adders. The first
# Vt gives the flops, and SLVT must stay under a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# DONT_USE_CELLS is given on make's command line by flow/run.sh, because the
# platform overwrites it here. It adds DFFHQx4, which has no scan twin.
