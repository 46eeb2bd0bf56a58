# SYNTHESIS
SYNTH         := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# Placement of a whole partition may take 8 threads when the machine is idle.
PNR           := laypnr
PNR_THREADS   := 4
PNR_RUN        = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

# SIMULATION
SIM           := poppy
SIM_THREADS   := 4
SIM_RUN        = $(SIM) sim
# Netlists run from the kit's cell models with zero delays.
SIM_NETLIST_RUN = $(SIM) sim --threads $(SIM_THREADS) -nospecify

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_THREADS := 4
# tools/equiv.sh writes the reference and the job, and runs the check.
EQUIV_RUN      = EQUIV_THREADS=$(EQUIV_THREADS) sh tools/equiv.sh

# PRESENCE
# A machine without one of the team's tools cannot run the flow, and fails.
TOOLS_PRESENT = @for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; done; echo "tools present"
