# Tool commands and their options, for the Makefile and flow/flow.mk

THREADS ?= 4

# Synthesis
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_SUMMARY = tools/synth_summary.py
SYNTH_EFFORT ?= high
SYNTH_CMD     = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
# The flow runs the stock ORFS makefile with this in place of openroad.
PNR_EXE = /usr/local/bin/laypnr

# The router's tree builder spends skew on timing unless -max_skew bounds
# it. The flow configuration of each level gives the bound after it.
PNR_CTS_SKEW = -max_skew

# The router's hold repair also pads ends that meet its margin narrowly.
# After the hold take-back it pads only those under the margin.
PNR_HOLD_REPAIR_ARGS = -hold_missed_only

# Simulator
# Four-state runs, one at a time, on at most four threads
SIM       = poppy sim
SIM_SEED ?= 1
SIM_OPTS  = --threads 1 --build-threads 4 --seed $(SIM_SEED)
# Lines of the simulator's own that follow the bench's last line
SIM_NOTE_PREFIX = poppy:

# The reset run of the top bench from a random start state of the design.
# The seed draws the design's register values, the bench stays four-state.
SIM_RANDOM_START_OPTS = --threads 1 --build-threads 2 --seed $(SIM_SEED) \
                        --two-state=random:$(SIM_SEED) --two-state-module

# The project's own checks run netlists from X without timing checks, and
# build on three threads.
SIM_NETLIST_OPTS = -nospecify --build-threads 3
SIM_XPROP_OPTS   = --build-threads 3

# Equivalence checking
EQUIV          = eqcheck
EQUIV_TEMPLATE = tools/equiv.yaml.in
EQUIV_PREPARE  = tools/equiv_prepare.py
EQUIV_WALL_S  ?= 3000

# The commands above, for a check that they are installed
TOOL_COMMANDS = $(SYNTH) $(PNR_EXE) $(firstword $(SIM)) $(EQUIV)
