# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
THREADS ?= 4

# SYNTHESIS
# tools/synth.tcl takes its inputs from SYNTH_* variables of the environment.
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# LAYOUT
# A stage script runs in a session of its own and exits when it ends.
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_splash -exit

# EQUIVALENCE
# tools/equiv.sh DIR TOP NETLIST STAGES LIBERTY SOURCES: writes the reference
# and the job into DIR and proves NETLIST equal to SOURCES.
EQUIV_RUN = bash tools/equiv.sh
EQUIV_WALL ?= 1800

# tools/equiv_netlists.sh DIR TOP GOLDEN CANDIDATE LIBERTY: proves two
# netlists of TOP equal, with the inputs of EQUIV_CONSTANTS held.
EQUIV_NETLISTS_RUN = bash tools/equiv_netlists.sh
export EQUIV_WALL THREADS
