export PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = tislit_srx
export DESIGN_NICKNAME = tislit_srx
export PLATFORM = asap7

# SOURCES
DESIGN_JSON = $(wildcard $(PROJECT_ROOT)/designs/tislit_srx.json)
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(if $(DESIGN_JSON),$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")))
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/tislit_srx_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The partition is hardened on its own and read here as a block.
export SYNTH_BLACKBOXES = srx_port
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/tislit_srx/blackbox.tcl

# PARTITION VIEWS
# The partition's abstract, timing views and GDS come from its own results.
# A trial build points PORT_VIEWS at views written elsewhere.
export PORT_VIEWS ?= $(WORK_HOME)/results/asap7/srx_port/base
PORT_LEF = $(PORT_VIEWS)/srx_port.lef
export ADDITIONAL_GDS = $(PORT_VIEWS)/6_final.gds

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PORT_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The stock adder map and ABC's own pass left 8x8 GF multipliers short of the
# core period in this kit, so adders are mapped by ABC for delay instead.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# TIMING CORNERS
export CORNERS = slow fast
# The partition's Liberty stays out of ADDITIONAL_LIBS, which synthesis reads.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/srx_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/srx_port_fast.lib
export HOLD_SLACK_MARGIN = 15
# Hold on the global routes gets 10 ps more, because detailed routing took
# route_9's FF hold from the 15 ps margin there to -6.9 ps before its ECO.
export ROUTE_HOLD_MARGIN = 25
export SETUP_SLACK_MARGIN = 0
# Named swaps for the ECO stage, read off sign-off's reports of one layout
# (flow/scripts/tislit_srx_eco_apply.tcl); none for this layout.
export ECO_NAMED_SWAPS ?=

# FLOORPLAN AND PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.62
# Repair cuts nets longer than this, so that a net across the band into a
# partition pin gets repeaters (one such net had 313 ps of wire delay).
export TOP_MAX_WIRE_LENGTH = 150
export SKIP_REPORT_METRICS = 1
