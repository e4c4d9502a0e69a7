# ---------------------------------------------------------------------------
# tools.mk    tool commands of the flow
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Tools and threads
# ---------------------------------------------------------------------------

# Every run takes the same thread count, so that runs repeat.
THREADS := 8
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = $(SYNTH) tools/synthesis.tcl $(1) $(THREADS) $(2) $(3) > $(1)/synthesis.log 2>&1 \
	|| { tail -20 $(1)/synthesis.log; exit 1; }

# $(call reference,OUT_FILE,LIBRARIES,SOURCES): the RTL as the golden design of
# the equivalence check, without the scan outputs that only the layout drives
reference = $(SYNTH) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(2)) \
	--remove-port scan_out --findings $(1).findings -o $(1) $(3)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG); every stage reads the router's own settings
ROUTER_SETTINGS := tools/router_settings.tcl
layout = FLOW_ROUTER_SETTINGS=$(ROUTER_SETTINGS) $(PNR) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1 \
	|| { grep -v '^read ' $(2) | tail -20; exit 1; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(call equivalence,WORK_DIR,NETLIST,REFERENCE,STAGES,LIBRARIES)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(THREADS) $(5)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

BENCH_SEED ?= 1
bench_top   = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
bench_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_BENCH   = $(SIM) sim $(RTL_FILES) $(bench_files) $(KIT_MACRO_MODELS) --top $(bench_top) --seed $(BENCH_SEED)

# ---------------------------------------------------------------------------
# Derate case
# ---------------------------------------------------------------------------

# A small placed case timed by the router and by openroad, row by row, with
# and without derates of every kind. It fails where the two timers differ by
# more than 0.5 ps. A router late derate other than 1.05 (with the early one
# mirrored) makes the router's rows wrong on purpose, to see the check fail.
DERATE_ROUTER_LATE ?= 1.05

.PHONY: derate-case
derate-case: | build/flow/kit/kit.tcl
	tools/derate_case.sh build/derate_case $(THREADS) $(DERATE_ROUTER_LATE)
