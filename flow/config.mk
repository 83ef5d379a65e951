export DESIGN_NAME = dbd
export PLATFORM = asap7

# SOURCES
DESIGN_JSON ?= design.json
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export VERILOG_INCLUDE_DIRS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"] or []))')
export SDC_FILE = flow/constraints/dbd_func.sdc
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
MACROS = fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# The port drivers of the constraints are RVT buffers. Their library is
# loaded for timing, and the synthesis script keeps it out of mapping.
export ADDITIONAL_LIBS += $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# SYNTHESIS
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# Logic is mapped to LVT alone. ABC would take SLVT wherever it is faster,
# which leaves little room under the 25% cap, so SLVT comes from timing repair.
export SYNTH_MAP_VT = LVT
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_TEST_PORT = test_mode
