# TOOL COMMANDS
# The Makefile runs every step through these variables, so a change of tools stays in this file.

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
VIEW_TOOL    ?= openroad
TIMER_TOOL   ?= sta
STREAM_TOOL  ?= klayout

# Synthesis reads its settings from the environment that the Makefile exports.
SYNTHESIZE    = $(SYNTH_TOOL) tools/synth.tcl

# Place and route runs one stage script and exits; a Tcl error ends it with status 1.
PLACE_ROUTE   = $(PNR_TOOL) -no_splash -exit

# Pictures and the project's own checks run in the open tool, which reads DEF but not the
# place-and-route tool's database.
VIEW          = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_splash -no_init -threads 4 -exit

# Flat timing across the hierarchy runs in the static timer alone, which links the hierarchy and
# joins each level's parasitics on the nets that cross into a block.
TIMER         = $(TIMER_TOOL) -no_splash -no_init -threads 4 -exit

# The GDS merge runs the flow's stream script in the layout viewer, in batch mode; the Makefile
# gives its settings (-rd) and the script (-r).
STREAM        = $(STREAM_TOOL) -zz

# Versions enter every stage key, so a new tool release redoes the stages.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1)
