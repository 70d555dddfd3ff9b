# ============================================================================
# checks.mk  -  the project's own sign-off checks
# ============================================================================

CHECK_DIR     := build/checks
CHECK_THREADS := 4
comma         := ,

CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_ORPYTHON := openroad -python -no_init -no_splash -threads $(CHECK_THREADS) -exit
KIT_LIBERTY    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: own-checks check-scan check-xprop check-cells check-outline check-utilization check-sram-slew \
        check-scan-broken check-xprop-broken check-cells-broken check-outline-broken check-utilization-broken \
        check-sram-slew-broken

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SCAN_NETLIST    ?= $(FLOW_DIR)/final/6_final.v
SYNTH_NETLIST   ?= $(RESULTS)/1_synth.v
FINAL_ODB       ?= $(FLOW_DIR)/final/6_final.odb
OUTLINE_ODB     ?= $(FINAL_ODB)
UTILIZATION_ODB ?= $(RESULTS)/2_4_grid.odb

# Cells: the plan's figure, and the ceiling from the limits unless given
CELLS_PLANNED := 36000
CELLS_CEILING ?=

# Outline: width over height from the requirements, relative tolerance
OUTLINE_ASPECT        := 1.5
OUTLINE_TOLERANCE_PCT := 2

UTILIZATION_TARGET    ?= $(CORE_UTILIZATION)
UTILIZATION_TOLERANCE := 1

# ----------------------------------------------------------------------------
# Check commands
# ----------------------------------------------------------------------------

# Each command prints its own PASS or FAIL line and exits non-zero on FAIL
check_scan = $(PYTHON_EXE) scripts/scan_flush.py --netlist $(1) --liberty $(KIT_LIBERTY) \
	--bench scripts/scan_flush_tb.sv --work $(2) --threads $(CHECK_THREADS)

XPROP_DIR   := $(CHECK_DIR)/xprop
XPROP_CELLS  = $(sort $(shell grep -ohE 'sky130_fd_sc_hd__[a-z0-9_]+' $(VERILOG_FILES) /dev/null))

check_xprop = mkdir -p $(XPROP_DIR) && \
	{ $(PYTHON_EXE) scripts/cell_models.py $(KIT_LIBERTY) $(XPROP_DIR)/cells.v --cells $(XPROP_CELLS) && \
	  iverilog -g2012 -s xprop_tb -o $(XPROP_DIR)/xprop.vvp $(XPROP_DIR)/cells.v $(VERILOG_FILES) \
	    tb/models/*.v scripts/xprop_tb.sv; } > $(XPROP_DIR)/compile.log 2>&1 || \
	{ echo "FAIL check-xprop the bench does not compile, see $(XPROP_DIR)/compile.log"; exit 1; }; \
	vvp -n $(XPROP_DIR)/xprop.vvp $(1)

check_cells = $(CHECK_ORPYTHON) scripts/count_cells.py --netlist $(SYNTH_NETLIST) \
	--limits signoff/ssb_search.limits.toml --planned $(CELLS_PLANNED) --database $(FINAL_ODB) \
	$(if $(1),--ceiling $(1))

check_outline = OUTLINE_ODB=$(1) OUTLINE_ASPECT=$(OUTLINE_ASPECT) OUTLINE_TOLERANCE_PCT=$(OUTLINE_TOLERANCE_PCT) \
	$(CHECK_OPENROAD) scripts/check_outline.tcl

check_utilization = $(CHECK_ORPYTHON) scripts/check_utilization.py --database $(UTILIZATION_ODB) \
	--netlist $(SYNTH_NETLIST) --target $(1) --tolerance $(UTILIZATION_TOLERANCE)

# SRAM address and mask slew at the three corners. The final database is
# judged with sign-off's extraction at each corner, and a missing one fails
# the check; a database named by CHECK_ODB is estimated from its placement.
SRAM_SLEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ifeq ($(filter command line environment,$(origin CHECK_ODB)),)
SRAM_SLEW_ODB := $(FINAL_ODB)
else
SRAM_SLEW_ODB := $(CHECK_ODB)
endif

check_sram_slew = status=0; \
	for corner in $(SRAM_SLEW_CORNERS); do \
	  CHECK_ODB=$(SRAM_SLEW_ODB) CHECK_CORNER=$$corner \
	  CHECK_SPEF=$(if $(filter $(abspath $(SRAM_SLEW_ODB)),$(abspath $(FINAL_ODB))),$(SIGNOFF_SPEF_DIR)/$$corner.spef) \
	  $(1) $(CHECK_OPENROAD) scripts/check_sram_slew.tcl || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS check-sram-slew every pin within the limit at $(words $(SRAM_SLEW_CORNERS)) corners"; \
	else echo "FAIL check-sram-slew pins over the limit or a corner not judged, see the lines above"; exit 1; fi

OWN_CHECKS := scan xprop cells outline utilization sram-slew

command_scan        = $(call check_scan,$(SCAN_NETLIST),$(CHECK_DIR)/scan)
command_xprop       = $(call check_xprop,)
command_cells       = $(call check_cells,$(CELLS_CEILING))
command_outline     = $(call check_outline,$(OUTLINE_ODB))
command_utilization = $(call check_utilization,$(UTILIZATION_TARGET))
command_sram-slew   = $(call check_sram_slew,)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-scan check-xprop check-cells check-outline check-utilization check-sram-slew:
	@mkdir -p $(CHECK_DIR)
	$(command_$(@:check-%=%))

# Every check runs, and the verdicts are listed together at the end. A
# check that ends without a verdict line counts as failed.
own-checks:
	@mkdir -p $(CHECK_DIR)
	@$(foreach check,$(OWN_CHECKS),echo "running check-$(check)"; \
	  ( $(command_$(check)) ) > $(CHECK_DIR)/$(check).log 2>&1 || true; )
	@status=0; \
	echo "Own checks:"; \
	for check in $(OWN_CHECKS); do \
	  line=$$(grep -E "^(PASS|FAIL) check-$$check " $(CHECK_DIR)/$$check.log | tail -1); \
	  [ -n "$$line" ] || line="FAIL check-$$check no verdict, see $(CHECK_DIR)/$$check.log"; \
	  echo "$$line"; \
	  case "$$line" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks seen to fail
# ----------------------------------------------------------------------------

# Passes only if the command fails with the expected reason in its verdict:
# log file, check name, expected text, command
expect_failure = ( $(4) ) > $(1) 2>&1 && status=0 || status=$$?; \
	cat $(1); \
	if [ $$status -ne 0 ] && grep -qE '^FAIL check-$(2) .*$(3)' $(1); then \
	  echo "PASS check-$(2)-broken the fault is detected ($(3))"; \
	else \
	  echo "FAIL check-$(2)-broken the fault is not detected, see $(1)"; exit 1; \
	fi

BROKEN_DIR := $(CHECK_DIR)/broken

BROKEN_CELLS_CEILING      := 30000
BROKEN_UTILIZATION_TARGET := 40

# One SCD pin tied low breaks the traced chain, and one SCE pin tied low
# leaves the chain whole but corrupts the flush
check-scan-broken:
	@mkdir -p $(BROKEN_DIR)
	$(PYTHON_EXE) scripts/break_scan_chain.py $(SCAN_NETLIST) $(BROKEN_DIR)/scan_scd.v --liberty $(KIT_LIBERTY) --pin SCD
	@$(call expect_failure,$(BROKEN_DIR)/scan_scd.log,scan,chain 4 breaks,$(call check_scan,$(BROKEN_DIR)/scan_scd.v,$(BROKEN_DIR)/scan_scd))
	$(PYTHON_EXE) scripts/break_scan_chain.py $(SCAN_NETLIST) $(BROKEN_DIR)/scan_sce.v --liberty $(KIT_LIBERTY) --pin SCE
	@$(call expect_failure,$(BROKEN_DIR)/scan_sce.log,scan,chain 4 [0-9]+ of [0-9]+ bits wrong,$(call check_scan,$(BROKEN_DIR)/scan_sce.v,$(BROKEN_DIR)/scan_sce))

# The fabric reset is never applied
check-xprop-broken:
	@mkdir -p $(BROKEN_DIR)
	@$(call expect_failure,$(BROKEN_DIR)/xprop.log,xprop,unknown output: hreadyout,$(call check_xprop,+skip_reset=hresetn))

check-cells-broken:
	@mkdir -p $(BROKEN_DIR)
	@$(call expect_failure,$(BROKEN_DIR)/cells.log,cells,synthesized netlist .* ceiling [0-9$(comma)]+,$(call check_cells,$(BROKEN_CELLS_CEILING)))

# A copy of the database with a wider die and clk on the west edge
check-outline-broken:
	@mkdir -p $(BROKEN_DIR)
	OUTLINE_ODB=$(OUTLINE_ODB) BROKEN_ODB=$(BROKEN_DIR)/outline.odb $(CHECK_OPENROAD) scripts/break_outline.tcl \
	  > $(BROKEN_DIR)/outline_copy.log 2>&1
	@$(call expect_failure,$(BROKEN_DIR)/outline.log,outline,die aspect .*clk \(west\),$(call check_outline,$(BROKEN_DIR)/outline.odb))

check-utilization-broken:
	@mkdir -p $(BROKEN_DIR)
	@$(call expect_failure,$(BROKEN_DIR)/utilization.log,utilization,target $(BROKEN_UTILIZATION_TARGET) ,$(call check_utilization,$(BROKEN_UTILIZATION_TARGET)))

# A limit of 0.05 ns, which no pin meets
check-sram-slew-broken:
	@mkdir -p $(BROKEN_DIR)
	@$(call expect_failure,$(BROKEN_DIR)/sram-slew.log,sram-slew,pins over the limit,$(call check_sram_slew,SRAM_SLEW_LIMIT=0.05))
