export DESIGN_NAME = renfrew_eq
export DESIGN_NICKNAME = renfrew_eq
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

# macros are black boxes from the kit's abstract and typical Liberty
MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# rtl from design.json, less any behavioural model of a macro
export VERILOG_FILES := $(shell $(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/flow/design_files.py $(DESIGN_JSON) $(MACROS))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/renfrew_eq_func.sdc

# synthesis at the slow corner
export CORNER = WC
# abc's delay model has no wires, flop overhead, uncertainty or derates, so it maps for a stage's
# budget of logic and wire (about 700 ps of the 888.9 ps period) instead of the period
export ABC_CLOCK_PERIOD_IN_PS = 700

# the first threshold voltage gives the flops, ties and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# the kit's full and half adders are slow on 8-bit products at this period
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# no name or attribute of the netlist holds a path: source attributes are dropped after reading, and names that
# the front end makes from a source position are made private (flow/synth_names.tcl)
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_names.tcl

# abc writes its scratch files here
export TMPDIR = /tmp
