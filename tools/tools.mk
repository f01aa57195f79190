# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 4

# COMMAND LINES
SYNTH_CMD = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl
PNR_CMD = $(PNR) -threads $(THREADS) -no_splash -exit
EQUIV_CMD = THREADS=$(THREADS) tools/equiv.sh
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
LOG_CHECK = tools/log_check.sh
SIM_FOUR_STATE = $(SIM) sim -f {files} --top {top} --seed {seed} --threads $(THREADS)
SIM_VERILATE = $(SIM) verilate

# SAIF for power, with the block's nets and the pins of its cells. Verilator reaches the cell pins of a netlist
# below the bench at --trace-depth 2. poppy counts one level more and needs 3.
SIM_SAIF = --trace-saif --trace-underscore --trace-depth 3

# Couplings between nets over all layers, the layout tool's own extraction option, for the second variant of the
# coupling-kept re-extraction
SI_PROBE_OPTIONS_pairs := -pairs
