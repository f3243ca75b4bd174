# combiner_lane synthesis
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = combiner_lane
export DESIGN_NICKNAME = combiner_lane
export PLATFORM        = asap7

# sources from the design's file list
LANE_FILE_LIST ?= $(PROJECT_ROOT)/designs/combiner_lane.json
export VERILOG_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(LANE_FILE_LIST))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/combiner_lane_func.sdc

# slow corner, timing-driven mapping
# SLVT is left out: given the choice, ABC made 47% of the partition's cells
# SLVT, where at most 25% are allowed.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# module names stay on the cells
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Yosys reads the sine table's case statement as a 512 x 15 ROM, which is
# mapped to gates. Let it pass the check for large inferred memories.
export SYNTH_MEMORY_MAX_BITS = 8192

# banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
