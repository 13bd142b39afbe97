# Helena-CHN synthesis settings for OpenROAD-flow-scripts

# The root Makefile passes the paths, the slow corner's Liberty and the
# run-time SRAM views. Only synthesis runs in ORFS.

# Design
export DESIGN_NAME = helena_chn
export DESIGN_NICKNAME = helena_chn
export PLATFORM = sky130hd
export FLOW_VARIANT = base

# Sources, in design.json's order
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang

# Constraints read at synthesis
export SDC_FILE = $(PROJECT_DIR)/constraints/helena_chn.flow.sdc

# SRAM macro, from the run-time copies under build/flow/views
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Synthesis recipe
#
# The core clock must close at 12.5 ns at the slow corner, where a full adder
# or a mux4 takes about 1.2 ns, so synthesis maps for delay and at the slow
# corner's Liberty (LIB_FILES from the Makefile):
# - ABC_AREA selects ORFS's abc_area script, which in fact maps for delay
#   (map -B, then buffering and sizing against the clock period).
# - ADDER_MAP_FILE is emptied so that adders are not mapped to the kit's
#   ripple full-adder cells, and SYNTH_ARGS = -noabc leaves out Yosys's own
#   ABC pass inside synth, so the multipliers and adder trees reach ABC whole.
# - SYNTH_HIERARCHICAL keeps the units apart. Flat synthesis merges equal
#   pipeline registers across lanes, and one flop then drives across the die.
# - No clock gates are inferred: the RTL instantiates every one through its
#   clock_gate wrapper (sky130_fd_sc_hd__sdlclkp_4).
# With the stock ABC script and adder map, an adder chain of the spectrum
# unit took 22 ns at ss before placement. This recipe leaves 4.2 ns of slack
# there, for about 1.7 times the cells.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 12500
