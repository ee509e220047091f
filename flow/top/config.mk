export REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = lfnst_top
export PLATFORM = asap7
export SDC_FILE = $(REPO_ROOT)/constraints/lfnst_top.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# The slice comes in as its Liberty view, so synthesis keeps it a black box.
# The slice's kernel memory is listed only because slang reads every module
# of the file list, its own wrapper included.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_VIEWS)/lfnst_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(SLICE_VIEWS)/lfnst_slice_slow.lib

# SYNTHESIS
# The platform defaults to the fast corner. Map at the slow one, with RVT
# first so that flops and clock buffers stay RVT.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1122
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
