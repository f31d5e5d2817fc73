# ------------------------------------------------------------------------------
# config.mk: ORFS synthesis settings for msp
# ------------------------------------------------------------------------------

MSP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = msp_top
export DESIGN_NICKNAME  = msp
export PLATFORM         = asap7
export WORK_HOME        = $(MSP_ROOT)/build/flow/orfs

# Sources
# The file list is design.json's, so the flow and sign-off read the same RTL.
VERILOG_FILES ?= $(addprefix $(MSP_ROOT)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(MSP_ROOT)/design.json'))['files']))"))
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(MSP_ROOT)/flow/msp_func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib \
                         $(LIB_DIR)/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# Mapped at the slow corner for 1111 ps. The stock adder map (FAx1, HAxp5) is
# slow at this size, so adders are left to ABC, and LVT gives the flops and the
# clock buffers, with SLVT available to ABC on critical logic.
export CORNER                = WC
export ASAP7_USE_VT          = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE        :=
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export SYNTH_HIERARCHICAL    = 0
export SYNTH_MEMORY_MAX_BITS = 8192
export NUM_CORES            ?= 8
