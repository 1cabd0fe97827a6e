# EQUIVALENCE (eqcheck)
BUILD           ?= build
EQUIV_NETLIST   ?= $(SYNTH_NETLIST)
EQUIV_SCAN      ?= 0
EQUIV_DIR       ?= $(BUILD)/eqcheck
EQCHECK_NETLIST ?= $(EQUIV_NETLIST)
EQCHECK_DIR     ?= $(EQUIV_DIR)
EQCHECK_SCAN    ?= $(EQUIV_SCAN)
EQCHECK_THREADS ?= 4
EQCHECK_WALL    ?= 3600

.PHONY: eqcheck equiv

equiv: eqcheck

# Only exit 0 passes. 2 (no answer) and every other code fail the target.
eqcheck: $(EQCHECK_NETLIST)
	EQCHECK_RTL="$(SYNTH_RTL)" EQCHECK_TOP=$(SYNTH_TOP) EQCHECK_SCAN=$(EQCHECK_SCAN) \
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL=$(EQCHECK_WALL) \
	tools/eqcheck/run.sh $(EQCHECK_NETLIST) $(SYNTH_DIR)/libraries.txt $(SYNTH_STAGES) $(EQCHECK_DIR)
