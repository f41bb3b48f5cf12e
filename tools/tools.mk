# Tool command lines for the Makefile. Each takes its arguments as the Makefile gives them.

# Synthesis: gatesyn runs its script with the output folder, the constraints and the sources
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS = gatesyn $(SYNTHESIS_SCRIPT)

# Layout: laypnr runs a flow script, with its arguments in the environment
LAYOUT = laypnr -exit

# The worst late path of each register or port that misses, after placement
PATH_REPORT_SCRIPT := tools/failing_paths.tcl
PATH_REPORT = laypnr -exit $(PATH_REPORT_SCRIPT)

# Gate-level simulation: poppy compiles a file list and runs it at once, without the cells' specify
# blocks, and with a time unit for the netlist, which sets none
GATE_SIMULATION = poppy sim -nospecify --threads 4 --timescale 1ns/1ps

# RTL simulation: poppy compiles the sources and runs them at once, with a time unit for the files
# that set none
RTL_SIMULATION = poppy sim --threads 4 --timescale 1ns/1ps

# Switching activity of one instance as SAIF, from a time in ps on: $(call ACTIVITY,FILE,INSTANCE,START).
# The simulator writes the nets of the instance's own level, not the pins of the cells below it.
ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# Parasitics of a finished layout: OpenROAD's extraction, the one that the sign-off reads, on the
# DEF, since laypnr's own read this block's nets about 17% heavier
EXTRACTION = openroad -exit -no_init -threads 4

# Timing of the routed-design check and of the hand-off timing reports: OpenROAD's timer, the one
# that the sign-off runs, on the DEF, since laypnr's reads the AO22 clock muxes and some complex
# gates a few ps apart, which can move the register that port budgets count from
TIMING = openroad -exit -no_init -threads 4

# Pictures: laypnr draws none, so OpenROAD's viewer renders the DEF off screen
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -gui -no_init

# Sign-off
SIGNOFF = signoff run

# Equivalence: tools/equiv.sh proves a netlist with eqcheck, once with registers paired against
# the word reference of synthesis and once in mode settled against the RTL as gatesyn ref writes
# it; its words are the output folder, the netlist, the synthesis folder and the sources. The
# second form passes only if both proofs find a difference.
EQUIV = tools/equiv.sh
EQUIV_MUST_DIFFER = tools/equiv.sh --must-differ

# The ECO's setup repair: the router's own setting that prices area against period
ECO_REPAIR_SETTINGS := tools/eco_repair.tcl
