# ============================================================================
# handoff.mk  -  hand-off views of a revision
# ============================================================================

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# base, eco1 or eco2. An ECO revision is built by its own stage from the base
# routed database, in its own folder and with its own sign-off run.
HANDOFF_REVISION ?= base
HANDOFF_ECO_ROOT := $(or $(ECO_ROOT),build/eco)

ifeq ($(HANDOFF_REVISION),base)
HANDOFF_FLOW_DIR    ?= $(FLOW_DIR)
HANDOFF_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
HANDOFF_SOURCE      ?= .
else
HANDOFF_FLOW_DIR    ?= $(HANDOFF_ECO_ROOT)/$(HANDOFF_REVISION)/flow
HANDOFF_SIGNOFF_DIR ?= $(HANDOFF_ECO_ROOT)/$(HANDOFF_REVISION)/signoff
HANDOFF_SOURCE      ?= $(HANDOFF_ECO_ROOT)/$(HANDOFF_REVISION)/src
endif

HANDOFF_OUT     ?= build/handoff/$(HANDOFF_REVISION)
HANDOFF_THREADS ?= 2

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

HANDOFF_ODB        := $(HANDOFF_FLOW_DIR)/final/6_final.odb
HANDOFF_GDS        := $(HANDOFF_FLOW_DIR)/final/6_final.gds
HANDOFF_MACRO_LIBS := $(foreach macro,$(MACROS),$(HANDOFF_FLOW_DIR)/views/$(macro).lib)
HANDOFF_IR_REPORT  := $(HANDOFF_SIGNOFF_DIR)/report.json
HANDOFF_LIMITS     := signoff/$(DESIGN_NAME).limits.toml

# Modes as sign-off reads them
HANDOFF_MODES     := func shift
HANDOFF_SDC_func  := $(addprefix $(HANDOFF_SOURCE)/constraints/,func.sdc ssb_search.sdc common.sdc)
HANDOFF_SDC_shift := $(addprefix $(HANDOFF_SOURCE)/constraints/,shift.sdc common.sdc)

# Corners, slowest first, each with the kit's RC rules that sign-off takes
HANDOFF_CORNERS         := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min
HANDOFF_RCX_DIR         := $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_KIT_LIBS        := $(foreach corner,$(HANDOFF_CORNERS),$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)

# Sign-off extracts every corner from the final layout, so its SPEF is the
# one that the timing was signed off with. Without a sign-off run each corner
# is extracted here with the same rules. HANDOFF_PARASITICS=estimate takes
# the global route's estimate instead, to try the views on an unrouted
# database, and the check then marks the views as not for hand-off.
HANDOFF_SIGNOFF_SPEF   = $(HANDOFF_SIGNOFF_DIR)/parasitics/$(1).spef
HANDOFF_SIGNOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SIGNOFF_SPEF,$(corner)))
HANDOFF_PARASITICS    ?= $(if $(filter-out $(wildcard $(HANDOFF_SIGNOFF_SPEFS)),$(HANDOFF_SIGNOFF_SPEFS)),extract,signoff)

HANDOFF_INPUTS := $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_MACRO_LIBS) $(HANDOFF_KIT_LIBS) \
                  $(sort $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)) \
                  $(if $(filter signoff,$(HANDOFF_PARASITICS)),$(HANDOFF_SIGNOFF_SPEFS))

# ----------------------------------------------------------------------------
# Input stamp
# ----------------------------------------------------------------------------

# The views are made from the routed database as it stands. Its inputs are
# no prerequisites, so that a hand-off never starts the flow or an ECO stage
# again. A stamp holds their names, sizes and dates instead, and a missing
# input stops make before anything is built.
HANDOFF_GOALS := $(filter handoff handoff-views check-handoff check-handoff-broken,$(MAKECMDGOALS))

ifneq ($(HANDOFF_GOALS),)
HANDOFF_MISSING := $(filter-out $(wildcard $(HANDOFF_INPUTS)),$(HANDOFF_INPUTS))
ifneq ($(HANDOFF_MISSING),)
$(error hand-off of $(HANDOFF_REVISION) lacks $(HANDOFF_MISSING))
endif
ifeq ($(filter $(HANDOFF_PARASITICS),signoff extract estimate),)
$(error HANDOFF_PARASITICS is '$(HANDOFF_PARASITICS)', not signoff, extract or estimate)
endif
HANDOFF_STAMP := $(shell mkdir -p $(HANDOFF_OUT)/objects && \
  sum=$$({ ls -lL --time-style=+%s $(HANDOFF_INPUTS); echo '$(HANDOFF_REVISION) $(HANDOFF_PARASITICS)'; } | sha256sum | cut -c1-32) && \
  { [ "$$(cat $(HANDOFF_OUT)/objects/inputs 2>/dev/null)" = "$$sum" ] || echo $$sum > $(HANDOFF_OUT)/objects/inputs; } && \
  echo $(HANDOFF_OUT)/objects/inputs)
endif

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_BASE := $(HANDOFF_OUT)/$(DESIGN_NAME)
HANDOFF_LOGS := $(HANDOFF_OUT)/logs

HANDOFF_VIEWS := $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib $(HANDOFF_BASE)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/timing_func_$(corner).rpt)

HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

handoff_env = HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_OUT) \
              HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_KIT_LIB_DIR=$(KIT_LIB_DIR) \
              HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIBS)"

# Each step keeps its log, and shows its end only when it fails: log name, command
handoff_step = mkdir -p $(HANDOFF_LOGS) && echo "hand-off $(HANDOFF_REVISION): $(1)" && \
               { ( $(2) ) > $(HANDOFF_LOGS)/$(1).log 2>&1 || \
                 { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "hand-off step $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }; }

.PHONY: handoff handoff-views check-handoff check-handoff-broken

handoff-views: $(HANDOFF_VIEWS)

handoff: $(HANDOFF_OUT)/manifest.txt
	$(call check_handoff,$(HANDOFF_OUT))

$(HANDOFF_BASE).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_BASE).lef $(HANDOFF_BASE).v &: $(HANDOFF_STAMP) flow/handoff_abstract.tcl
	@$(call handoff_step,abstract,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_BASE).lef \
	  HANDOFF_NETLIST=$(HANDOFF_BASE).v $(HANDOFF_OPENROAD) flow/handoff_abstract.tcl)

# Parasitics of one corner
$(HANDOFF_BASE)_%.spef: $(HANDOFF_STAMP) flow/handoff_extract.tcl
ifeq ($(HANDOFF_PARASITICS),signoff)
	@test $(call HANDOFF_SIGNOFF_SPEF,$*) -nt $(HANDOFF_ODB) || \
	  { echo "$(call HANDOFF_SIGNOFF_SPEF,$*) is older than $(HANDOFF_ODB), so sign-off read another database"; exit 1; }
	cp $(call HANDOFF_SIGNOFF_SPEF,$*) $@
else
	@$(call handoff_step,parasitics_$*,$(handoff_env) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_DIR)/rules.openrcx.sky130A.$(HANDOFF_RC_$*).calibre \
	  HANDOFF_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(HANDOFF_MACRO_LIBS)" \
	  $(HANDOFF_OPENROAD) flow/handoff_extract.tcl)
endif

# Liberty model and functional timing report of one corner, each in a
# session of its own
$(HANDOFF_BASE)_%.lib: $(HANDOFF_BASE)_%.spef flow/handoff_timing.tcl
	@$(call handoff_step,model_$*,$(handoff_env) HANDOFF_TASK=model HANDOFF_CORNERS=$* \
	  HANDOFF_MODE=func HANDOFF_SDC="$(HANDOFF_SDC_func)" HANDOFF_TARGET=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl)

$(HANDOFF_OUT)/timing_func_%.rpt: $(HANDOFF_BASE)_%.spef flow/handoff_timing.tcl
	@$(call handoff_step,timing_func_$*,$(handoff_env) HANDOFF_TASK=report HANDOFF_CORNERS=$* \
	  HANDOFF_MODE=func HANDOFF_SDC="$(HANDOFF_SDC_func)" HANDOFF_TARGET=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl)

# Constraints of one mode, with every corner loaded, so that the port
# budgets' reference register is the one nearest the mean at all of them
$(HANDOFF_BASE)_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef) flow/handoff_timing.tcl
	@$(call handoff_step,sdc_$*,$(handoff_env) HANDOFF_TASK=sdc HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_MODE=$* HANDOFF_SDC="$(HANDOFF_SDC_$*)" HANDOFF_TARGET=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl)

# ----------------------------------------------------------------------------
# IR drop and manifest
# ----------------------------------------------------------------------------

# The static drop is sign-off's, from the run of this revision
$(HANDOFF_OUT)/ir.rpt: $(wildcard $(HANDOFF_IR_REPORT)) scripts/check_handoff.py
	$(PYTHON_EXE) scripts/check_handoff.py ir --report $(HANDOFF_IR_REPORT) --out $@

$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_OUT)/ir.rpt
	{ echo "revision    $(HANDOFF_REVISION)"; \
	  echo "commit      $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ', with local changes')"; \
	  echo "database    $(HANDOFF_ODB)"; \
	  echo "parasitics  $(HANDOFF_PARASITICS)"; \
	  echo ""; \
	  for corner in $(HANDOFF_CORNERS); do \
	    printf '%-14s setup %8s ns   hold %8s ns\n' $$corner \
	      $$(awk '/^worst slack max/ {print $$4}' $(HANDOFF_OUT)/timing_func_$$corner.rpt) \
	      $$(awk '/^worst slack min/ {print $$4}' $(HANDOFF_OUT)/timing_func_$$corner.rpt); \
	  done; \
	  echo ""; \
	  cd $(HANDOFF_OUT) && sha256sum $(notdir $(HANDOFF_VIEWS)) ir.rpt; \
	} > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

check_handoff = $(PYTHON_EXE) scripts/check_handoff.py views --dir $(1) --design $(DESIGN_NAME) \
	--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --clocks clk hclk --limits $(HANDOFF_LIMITS) \
	--liberty $(firstword $(HANDOFF_KIT_LIBS)) $(HANDOFF_MACRO_LIBS) --threads $(HANDOFF_THREADS)

check-handoff:
	$(call check_handoff,$(HANDOFF_OUT))

HANDOFF_BROKEN_DIR ?= $(or $(BROKEN_DIR),build/checks/broken)/handoff_$(HANDOFF_REVISION)
HANDOFF_FAST        := $(lastword $(HANDOFF_CORNERS))
HANDOFF_SLOW        := $(firstword $(HANDOFF_CORNERS))

# Two damaged copies of the views: a fast model written in a session that
# loaded the slow corner, and a LEF without the pin scan_out[3]
check-handoff-broken: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BROKEN_DIR) && mkdir -p $(HANDOFF_BROKEN_DIR)/corner $(HANDOFF_BROKEN_DIR)/pin
	for view in $(abspath $(HANDOFF_VIEWS)); do \
	  ln -s $$view $(HANDOFF_BROKEN_DIR)/corner/ && ln -s $$view $(HANDOFF_BROKEN_DIR)/pin/; \
	done
	rm $(HANDOFF_BROKEN_DIR)/corner/$(DESIGN_NAME)_$(HANDOFF_FAST).lib $(HANDOFF_BROKEN_DIR)/pin/$(DESIGN_NAME).lef
	@$(call handoff_step,broken_model,$(handoff_env) HANDOFF_TASK=model HANDOFF_CORNERS=$(HANDOFF_SLOW) \
	  HANDOFF_MODE=func HANDOFF_SDC="$(HANDOFF_SDC_func)" \
	  HANDOFF_TARGET=$(HANDOFF_BROKEN_DIR)/corner/$(DESIGN_NAME)_$(HANDOFF_FAST).lib \
	  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl)
	awk '/^  PIN scan_out\[3\]$$/ {skip = 1} !skip {print} /^  END scan_out\[3\]$$/ {skip = 0}' \
	  $(HANDOFF_BASE).lef > $(HANDOFF_BROKEN_DIR)/pin/$(DESIGN_NAME).lef
	@$(call expect_failure,$(HANDOFF_BROKEN_DIR)/corner.log,handoff,not ordered,$(call check_handoff,$(HANDOFF_BROKEN_DIR)/corner))
	@$(call expect_failure,$(HANDOFF_BROKEN_DIR)/pin.log,handoff,LEF lacks pins scan_out\[3\],$(call check_handoff,$(HANDOFF_BROKEN_DIR)/pin))
