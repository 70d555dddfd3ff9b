# ============================================================================
# verify.mk  -  verification and integration targets
# ============================================================================

SIGNOFF_CONFIG := signoff/ssb_search.toml

.PHONY: ci ci-verify ci-layout function model-test lags5 hresetn-xprop journal-test journal-test-broken

# Cores of the sign-off checks on the RTL, beside the flow's NUM_CORES
FUNCTION_JOBS ?= 6

# Bench, coverage and mutants on the RTL, as sign-off judges them
function: $(ADDITIONAL_LEFS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(FUNCTION_JOBS)

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# The lags5 case on an RTL copy at LAGS 5, where lags above 15 are dropped
lags5:
	scripts/sim_lags.sh 5 lags5

# hresetn asserted between hclk edges, in a four-state simulation of the
# synthesized netlist with the kit's cell models
HRESETN_XPROP_NETLIST ?= $(RESULTS)/1_synth.v
HRESETN_XPROP_DIR     := build/checks/hresetn_xprop
KIT_VERILOG           := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

hresetn-xprop: $(HRESETN_XPROP_NETLIST)
	mkdir -p $(HRESETN_XPROP_DIR)
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s hresetn_xprop_tb -o $(HRESETN_XPROP_DIR)/bench.vvp \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(HRESETN_XPROP_NETLIST) tb/models/*.v \
	  tb/hresetn_xprop_tb.sv > $(HRESETN_XPROP_DIR)/compile.log 2>&1 || \
	  { echo "FAIL hresetn-xprop the bench does not compile, see $(HRESETN_XPROP_DIR)/compile.log"; exit 1; }
	vvp -n $(HRESETN_XPROP_DIR)/bench.vvp > $(HRESETN_XPROP_DIR)/run.log 2>&1 || true
	cat $(HRESETN_XPROP_DIR)/run.log
	grep -q '^PASS hresetn-xprop ' $(HRESETN_XPROP_DIR)/run.log

# The journal of the route repair and closing stages, and the same test on a
# copy of the journal whose key is never compared, which it must fail
journal-test:
	tclsh scripts/test_stage_journal.tcl

journal-test-broken:
	mkdir -p build/checks
	sed 's/if {\[lindex $$lines 0\] eq "key $$::journal_key"}/if {1}/' flow/stage_journal.tcl > build/checks/journal_keyless.tcl
	grep -q '^    if {1} {$$' build/checks/journal_keyless.tcl
	if tclsh scripts/test_stage_journal.tcl build/checks/journal_keyless.tcl > build/checks/journal_keyless.log 2>&1; then \
	  echo "FAIL journal-test-broken the keyless journal passes, see build/checks/journal_keyless.log"; exit 1; \
	else \
	  echo "PASS journal-test-broken the keyless journal fails ($$(grep -c '^FAIL journal ' build/checks/journal_keyless.log) checks)"; \
	fi

# Everything that a landing must pass. The checks on the RTL run beside the
# flow, each side in its own order, with NUM_CORES and FUNCTION_JOBS
# together under the machine's 15 cores.
ci:
	$(MAKE) --no-print-directory -j 2 ci-verify ci-layout

ci-verify: $(ADDITIONAL_LEFS)
	$(MAKE) --no-print-directory -j 1 model-test journal-test journal-test-broken function lags5

ci-layout: $(ADDITIONAL_LEFS)
	$(MAKE) --no-print-directory -j 1 ci-flow early check-floorplan hresetn-xprop
