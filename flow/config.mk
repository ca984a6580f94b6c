export DESIGN_NAME = rdh
export PLATFORM = asap7

# sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NODE_DEPTH ?= 2
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = NODE_DEPTH $(NODE_DEPTH)
export SDC_FILE = constraints/rdh_func.sdc
export SYNTH_HDL_FRONTEND = slang

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The port driver of the constraints is an RVT buffer. Its library is read for
# timing only, and every RVT cell is on the dont-use list.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
