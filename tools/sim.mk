# OWN CHECKS
# Commands of the simulator and the router for the checks in scripts/checks.mk.
CHECK_THREADS ?= 3

# SIMULATOR
# sim_run TOP,SOURCES,INCLUDE DIRS,ARGUMENT FILES,PLUSARGS: a four-state run
# that compiles and starts at once. Netlists run with the kit's cell models
# and no timing. The run exits 1 on $error or a failed assertion.
sim_run = $(SIMULATOR) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --top $(1) $(addprefix -I ,$(3)) $(addprefix -f ,$(4)) $(2) $(5)

# Behavioral models of the kit's cells, RVT only
SIM_CELL_MODELS = $(PLATFORM)/verilog/stdcell

# LAYOUT SESSIONS
CHECK_RUN = $(LAYOUT) -threads $(CHECK_THREADS) -no_splash -exit

# A dump names nets, not cell pins, so each net's activity is given to every
# pin on it.
CHECK_VCD_OPTIONS := -nets
