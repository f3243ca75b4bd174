# pusch_combiner synthesis
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = pusch_combiner
export DESIGN_NICKNAME = pusch_combiner
export PLATFORM        = asap7

# sources from the design's file list
TOP_FILE_LIST ?= $(PROJECT_ROOT)/design.json
export VERILOG_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(TOP_FILE_LIST))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/pusch_combiner_func.sdc

# slow corner, timing-driven mapping
# SLVT is left out: given the choice, ABC made 47% of the partition's cells
# SLVT, where at most 25% are allowed.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# register names as in the RTL
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/pusch_combiner/canonicalize.tcl

# module names stay on the cells
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The partition is hardened on its own and stays a black box here.
export SYNTH_BLACKBOXES = combiner_lane

# FIFOs, loop state and allocation memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
