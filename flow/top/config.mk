export REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = lfnst_top
export PLATFORM = asap7
export SDC_FILE = $(REPO_ROOT)/constraints/lfnst_top.sdc
export SYNTH_HDL_FRONTEND = slang
export TOP_RTL ?= $(REPO_ROOT)/rtl/lfnst_top.sv $(sort $(wildcard $(REPO_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(REPO_ROOT)/rtl/lfnst_pkg.sv \
                       $(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv)) \
                       $(REPO_ROOT)/rtl/lfnst_slice.sv \
                       $(TOP_RTL)

# MACROS
# The slice is read as its Liberty view, so synthesis leaves it a black box.
export SLICE_VIEWS ?= $(REPO_ROOT)/build/flow-slice/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_VIEWS)/lfnst_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_VIEWS)/lfnst_slice_slow.lib

# SYNTHESIS
# Map at the slow corner with RVT first, so that flops and clock buffers stay RVT.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1122
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
