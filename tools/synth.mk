# SYNTHESIS (gatesyn)
BUILD          ?= build
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SYNTH_TOP      ?= feq
SYNTH_RTL      ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC      ?= constraints/feq_func.sdc
SYNTH_DIR      ?= $(BUILD)/synth
SYNTH_NETLIST  ?= $(SYNTH_DIR)/feq.v
SYNTH_STAGES   ?= $(SYNTH_DIR)/stages
SYNTH_HINTS    ?= $(SYNTH_DIR)/hints
SYNTH_THREADS  ?= 4
SYNTH_SLVT_MAX ?= 25
SYNTH_GATES    ?=
SYNTH_MACROS   ?=

.PHONY: synth synth-vt synth-netlist

synth: $(SYNTH_NETLIST) synth-vt

synth-netlist: $(SYNTH_NETLIST)

# An SDC command that fails (SDC-002) is only a warning to gatesyn. The run record turns it
# into a non-zero exit and the log is searched as well, and a failed run leaves no netlist
# behind for make to take as current.
$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_RTL="$(SYNTH_RTL)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_HINTS=$(SYNTH_HINTS) SYNTH_GATES="$(SYNTH_GATES)" SYNTH_MACROS="$(SYNTH_MACROS)" \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -q 'SDC-002' $(SYNTH_DIR)/synth.log; then \
	  grep 'SDC-002' $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; fi
	@grep -E 'FLOW-040|FLOW-042' $(SYNTH_DIR)/synth.log || true

# Share of each threshold voltage among the standard cells of the netlist.
synth-vt: $(SYNTH_NETLIST)
	@test -s $(SYNTH_DIR)/reports/cells.rpt || { echo "synth-vt: no $(SYNTH_DIR)/reports/cells.rpt"; exit 1; }
	@awk -v limit=$(SYNTH_SLVT_MAX) ' \
	  $$NF ~ /_ASAP7_75t_/ { cells += $$1; \
	    if ($$NF ~ /_SL$$/) slvt += $$1; else if ($$NF ~ /_L$$/) lvt += $$1; else if ($$NF ~ /_R$$/) rvt += $$1 } \
	  $$NF ~ /^fake(regfile|ram7)_/ { macros += $$1 } \
	  END { if (cells == 0) { print "synth-vt: no standard cells found"; exit 1 } \
	    share = 100 * slvt / cells; \
	    printf "standard cells %d, macros %d\n", cells, macros; \
	    printf "LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%), limit %s%%\n", \
	      lvt, 100 * lvt / cells, rvt, 100 * rvt / cells, slvt, share, limit; \
	    if (share > limit) { print "synth-vt: SLVT share over the limit"; exit 1 } }' \
	  $(SYNTH_DIR)/reports/cells.rpt >$(SYNTH_DIR)/reports/vt.rpt; \
	  status=$$?; cat $(SYNTH_DIR)/reports/vt.rpt; exit $$status

# The flow names the netlist by its absolute path.
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST)
	@test -s $@
