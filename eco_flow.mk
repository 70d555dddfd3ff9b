# ============================================================================
# eco_flow.mk  -  ECO stage on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

# Any routed build can be the base: its flow folder and its sign-off output
ECO_BASE_DIR      ?= $(FLOW_DIR)
ECO_BASE_SIGNOFF  ?= build/signoff/ssb_search
ECO_BASE_ODB      ?= $(ECO_BASE_DIR)/final/6_final.odb
ECO_BASE_NETLIST  ?= $(ECO_BASE_DIR)/final/6_final.v
ECO_BASE_SYNTH    ?= $(ECO_BASE_DIR)/results/1_synth.v
ECO_BASE_CHAINS   ?= $(ECO_BASE_DIR)/reports/3_6_scan_chains.txt
ECO_BASE_SPEF_DIR ?= $(ECO_BASE_SIGNOFF)/parasitics

# Sign-off's extraction of the base, or another of the same database
ECO_BASE_SLOW_SPEF ?= $(ECO_BASE_SPEF_DIR)/ss_100C_1v60.spef
ECO_BASE_FAST_SPEF ?= $(ECO_BASE_SPEF_DIR)/ff_n40C_1v95.spef

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

ECO_ROOT             ?= $(or $(ECO_DIR),build/eco)
ECO_CELL_LIMIT       ?= 300
ECO_RESERVE_RADIUS   ?= 10
ECO_SCRIPT           ?= flow/eco.tcl
ECO_CORES            ?= 7
ECO_SIGNOFF_JOBS     ?= 3
ECO_KIT_LIBERTY      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

ECO_STAGES := eco1 eco2

.PHONY: $(ECO_STAGES:%=%-synth) $(ECO_STAGES:%=%-cones) $(ECO_STAGES:%=%-route) $(ECO_STAGES:%=%-signoff) eco-stage

# The stage's files are kept, though pattern rules make them
.NOTINTERMEDIATE: $(ECO_ROOT)/%/src/design.json $(ECO_ROOT)/%/flow/results/1_synth.v \
                  $(ECO_ROOT)/%/flow/results/6_0_patch.tcl $(ECO_ROOT)/%/flow/final/6_final.odb \
                  $(ECO_ROOT)/%/flow/final/klayout.lyt

$(ECO_STAGES:%=%-synth): %-synth: $(ECO_ROOT)/%/flow/results/1_synth.v
$(ECO_STAGES:%=%-cones): %-cones: $(ECO_ROOT)/%/flow/results/6_0_patch.tcl
$(ECO_STAGES:%=%-route): %-route: $(ECO_ROOT)/%/flow/final/6_final.gds

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The patched copy is made once. Making it again with its own target clears
# the ECO's folder, and the stage then starts afresh.
$(ECO_ROOT)/%/src/design.json:
	$(MAKE) --no-print-directory $*-source

# The copy's own make runs the same synthesis into the ECO's flow folder
$(ECO_ROOT)/%/flow/results/1_synth.v: $(ECO_ROOT)/%/src/design.json
	$(MAKE) -C $(ECO_ROOT)/$*/src synth FLOW_DIR=$(abspath $(ECO_ROOT)/$*/flow)

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

$(ECO_ROOT)/%/flow/results/6_0_patch.tcl: $(ECO_ROOT)/%/flow/results/1_synth.v $(ECO_BASE_SYNTH) \
                                          $(ECO_BASE_NETLIST) scripts/eco_cones.py
	mkdir -p $(ECO_ROOT)/$*/flow/reports $(ECO_ROOT)/$*/flow/logs
	$(PYTHON_EXE) scripts/eco_cones.py --base $(ECO_BASE_SYNTH) --new $< --final $(ECO_BASE_NETLIST) \
	  --liberty $(ECO_KIT_LIBERTY) --lef $(ECO_ROOT)/$*/flow/views/*.lef --prefix $* \
	  --work $(ECO_ROOT)/$*/flow/objects/cones --patch $@ --report $(ECO_ROOT)/$*/flow/reports/6_0_cones.txt \
	  --named $(ECO_ROOT)/$*/flow/results/1_synth_named.v \
	  2>&1 | tee $(ECO_ROOT)/$*/flow/logs/6_0_cones.log

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# The stage runs in the patched copy, with its constraints and settings, and
# takes the script and its thread count from the checkout, which may be
# newer than the copy. The two ECO stages run side by side at 7 threads
# each.
$(ECO_ROOT)/%/flow/final/6_final.odb: $(ECO_ROOT)/%/flow/results/6_0_patch.tcl $(ECO_BASE_ODB) flow/eco.tcl \
                                      flow/route_session.tcl flow/eco_close.tcl flow/eco_finish.tcl flow/guides_kept.tcl \
                                      flow/eco_wires.tcl flow/guides_direct.tcl flow/eco_route_repair.tcl flow/extract_spef.tcl \
                                      flow/eco_patch.tcl flow/stage_journal.tcl
	ln -sf $(abspath $(ECO_BASE_ODB)) $(ECO_ROOT)/$*/flow/results/6_0_base.odb
	$(MAKE) -C $(ECO_ROOT)/$*/src --no-print-directory eco-stage \
	  FLOW_DIR=$(abspath $(ECO_ROOT)/$*/flow) ECO_NAME=$* ECO_SCRIPT=$(abspath flow/eco.tcl) \
	  ECO_PATCH=$(abspath $<) ECO_BASE_CHAINS=$(abspath $(ECO_BASE_CHAINS)) \
	  ECO_SLOW_SPEF=$(abspath $(ECO_BASE_SLOW_SPEF)) ECO_FAST_SPEF=$(abspath $(ECO_BASE_FAST_SPEF)) \
	  ECO_CORES=$(ECO_CORES)

eco-stage:
	mkdir -p $(FLOW_DIR)/logs
	$(call keep_log,$(FLOW_DIR)/logs/6_eco.log)
	ECO_NAME=$(ECO_NAME) ECO_PATCH=$(ECO_PATCH) ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) \
	ECO_SLOW_SPEF=$(ECO_SLOW_SPEF) ECO_FAST_SPEF=$(ECO_FAST_SPEF) \
	ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
	ECO_RESERVE_RADIUS=$(ECO_RESERVE_RADIUS) NUM_CORES=$(ECO_CORES) \
	  openroad -no_init -no_splash -threads $(ECO_CORES) -exit $(ECO_SCRIPT) 2>&1 | tee $(FLOW_DIR)/logs/6_eco.log

# The same streaming as the base, with the layer table beside the ECO's DEF
$(ECO_ROOT)/%/flow/final/klayout.lyt:
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/$(PLATFORM).lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach macro,$(MACROS),$(ECO_ROOT)/$*/flow/views/$(macro).lef) \
	  --reference-dir $(@D)

$(ECO_ROOT)/%/flow/final/6_final.gds: $(ECO_ROOT)/%/flow/final/6_final.odb $(ECO_ROOT)/%/flow/final/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_ROOT)/$*/flow/logs/6_gds.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each ECO is signed off from its patched copy, whose design, bench and
# cases are the patched ones, and its own checks run on its database: see
# signoff-eco1 and signoff-eco2 in the Makefile
$(ECO_STAGES:%=%-signoff): %-signoff: signoff-%
