export REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = lfnst_slice
export PLATFORM = asap7
export SDC_FILE = $(REPO_ROOT)/constraints/lfnst_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# The platform defaults to the fast corner. Map at the slow one, with RVT
# first so that flops and clock buffers stay RVT.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1122

# The stock adder map (FAx1, HAxp5) and the coarse ABC pass give slow
# multipliers and trees at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
