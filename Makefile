# ============================================================================
# Makefile  -  build and check targets of the SSB search engine
# ============================================================================

include flow/config.mk

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -e -c
MAKEFLAGS   += --no-builtin-rules
.SUFFIXES:
.DELETE_ON_ERROR:

RESULTS := $(FLOW_DIR)/results
FINAL   := $(FLOW_DIR)/final

SRAM_GDS := $(foreach macro,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
LOGS    := $(FLOW_DIR)/logs
STAMPS  := $(FLOW_DIR)/stamps

OPENROAD   := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# The detailed router runs alone and takes most of the run, so it gets more
# threads. Its result depends on the count, which is part of its stamp.
ROUTE_CORES := 14
# The closing stage changes a few nets and runs beside other work
CLOSE_CORES := 10
PYTHON_EXE ?= python3

IMAGE_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
        RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) \
        REPORTS_DIR=$(FLOW_DIR)/reports OBJECTS_DIR=$(FLOW_DIR)/objects

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's source files and settings, and is
# rewritten only when that hash changes. Stages depend on stamps, not on the
# sources' dates, because a fresh checkout dates every file anew.
stamp = $(shell mkdir -p $(STAMPS) && \
          sum=$$({ cat $(2) /dev/null; echo '$(3)'; } | sha256sum | cut -c1-32) && \
          { [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$sum" ] || echo $$sum > $(STAMPS)/$(1); } && \
          echo $(STAMPS)/$(1))

# Synthesis reads design.json's file list alone (flow/config.mk), so its
# stamp takes the list and the files, not the rest of design.json: the
# bench's runs and the resets' declarations there change no netlist
SYNTH_SETTINGS := $(DESIGN_NAME) $(PLATFORM) $(SYNTH_HDL_FRONTEND) $(SYNTH_HIERARCHICAL) \
                  $(ABC_AREA) [$(ADDER_MAP_FILE)] $(SYNTH_ARGS) $(ADDITIONAL_LIBS) [$(VERILOG_FILES)]

STAGE_SOURCES := flow/config.mk flow/load.tcl $(FLOW_SDC)

VIEWS_STAMP     := $(call stamp,views,flow/macro_views.py)
SYNTH_STAMP     := $(call stamp,synth,$(VERILOG_FILES) $(SDC_FILE) flow/synth_keep_names.tcl flow/synth_adders.tcl,$(SYNTH_SETTINGS))
FLOORPLAN_STAMP := $(call stamp,floorplan,$(STAGE_SOURCES) flow/floorplan.tcl)
MACROS_STAMP    := $(call stamp,macros,$(STAGE_SOURCES) flow/macro_place.tcl)
PINS_STAMP      := $(call stamp,pins,$(STAGE_SOURCES) flow/io_place.tcl)
GRID_STAMP      := $(call stamp,grid,$(STAGE_SOURCES) flow/power_grid.tcl)
GLOBAL_STAMP    := $(call stamp,global,$(STAGE_SOURCES) flow/global_place.tcl)
DETAIL_STAMP    := $(call stamp,detail,$(STAGE_SOURCES) flow/detail_place.tcl)
SCAN_STAMP      := $(call stamp,scan,$(STAGE_SOURCES) flow/scan_stitch.tcl)
CTS_STAMP       := $(call stamp,cts,$(STAGE_SOURCES) flow/clock_tree.tcl)
GROUTE_STAMP    := $(call stamp,groute,$(STAGE_SOURCES) flow/global_route.tcl)
ANTENNA_STAMP   := $(call stamp,antenna,$(STAGE_SOURCES) flow/route_antennas.tcl)
DROUTE_STAMP    := $(call stamp,droute,$(STAGE_SOURCES) flow/detail_route.tcl,$(ROUTE_CORES))
ECO_STAMP       := $(call stamp,eco,$(STAGE_SOURCES) flow/route_eco.tcl flow/route_eco_repair.tcl flow/route_session.tcl \
                     flow/stage_journal.tcl flow/eco_wires.tcl \
                     flow/route_eco_check.tcl flow/extract_spef.tcl flow/guides_kept.tcl,$(ROUTE_CORES))
CLOSE_STAMP     := $(call stamp,close,$(STAGE_SOURCES) flow/route_close.tcl flow/route_close_fix.tcl flow/route_close_check.tcl \
                     flow/stage_journal.tcl flow/eco_wires.tcl flow/guides_direct.tcl \
                     flow/route_session.tcl flow/extract_spef.tcl flow/guides_kept.tcl,$(CLOSE_CORES))
FINISH_STAMP    := $(call stamp,finish,$(STAGE_SOURCES) flow/finish.tcl)
REPORT_STAMP    := $(call stamp,report,$(STAGE_SOURCES) flow/report_placed.tcl flow/layout_image.py)
PICTURE_STAMP   := $(call stamp,picture,flow/floorplan_def.tcl flow/layout_image.py)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place route gds ci-flow early check-floorplan

synth: $(RESULTS)/1_synth.v

floorplan: $(RESULTS)/2_4_grid.odb signoff/ssb_search.sources.toml $(FLOW_DIR)/reports/floorplan.png

place: $(RESULTS)/3_5_place_dp.odb $(FLOW_DIR)/reports/placed.txt signoff/ssb_search.sources.toml \
       $(FLOW_DIR)/reports/floorplan.png

route: $(RESULTS)/5_2_route.odb

gds: $(FINAL)/6_final.gds

# CI runs synthesis through scan stitching. The stages themselves fail on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply.
ci-flow: $(RESULTS)/3_6_scan.odb signoff/ssb_search.sources.toml

EARLY_ODB ?= $(RESULTS)/3_6_scan.odb

early: $(EARLY_ODB)
	signoff run signoff/ssb_search.toml --early $(EARLY_ODB) --out build/signoff/early

CHECK_ODB ?= $(RESULTS)/3_6_scan.odb

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

$(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) &: $(VIEWS_STAMP)
	python3 flow/macro_views.py $(VIEW_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist that the later stages read is replaced only when synthesis
# gives a different one, so that a synthesis run again on a changed stamp
# with the same result leaves the layout's stages as they are
$(RESULTS)/1_2_yosys.v: $(SYNTH_STAMP) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.v: $(RESULTS)/1_2_yosys.v
	cmp -s $< $@ || cp $< $@

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(RESULTS)/2_1_floorplan.odb: $(FLOORPLAN_STAMP) $(RESULTS)/1_synth.v
	mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(RESULTS)/2_2_macros.odb: $(MACROS_STAMP) $(RESULTS)/2_1_floorplan.odb
	$(OPENROAD) flow/macro_place.tcl 2>&1 | tee $(LOGS)/2_2_macros.log

$(RESULTS)/2_3_pins.odb: $(PINS_STAMP) $(RESULTS)/2_2_macros.odb
	$(OPENROAD) flow/io_place.tcl 2>&1 | tee $(LOGS)/2_3_pins.log

$(RESULTS)/2_4_grid.odb: $(GRID_STAMP) $(RESULTS)/2_3_pins.odb
	$(OPENROAD) flow/power_grid.tcl 2>&1 | tee $(LOGS)/2_4_grid.log

$(FLOW_DIR)/reports/floorplan.png: $(PICTURE_STAMP) $(RESULTS)/2_4_grid.odb
	$(OPENROAD) flow/floorplan_def.tcl > $(LOGS)/floorplan_def.log 2>&1
	$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/2_4_grid.def $@ $(IMAGE_LEFS)

# Sign-off feeds the grid where the flow put the strap ends
signoff/ssb_search.sources.toml: $(RESULTS)/2_4_grid.odb
	cmp -s $(FLOW_DIR)/reports/2_4_sources.toml $@ || cp $(FLOW_DIR)/reports/2_4_sources.toml $@

$(RESULTS)/3_3_place_gp.odb: $(GLOBAL_STAMP) $(RESULTS)/2_4_grid.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_3_place_gp.log

$(RESULTS)/3_5_place_dp.odb: $(DETAIL_STAMP) $(RESULTS)/3_3_place_gp.odb
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_5_place_dp.log

$(RESULTS)/3_6_scan.odb: $(SCAN_STAMP) $(RESULTS)/3_5_place_dp.odb
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_6_scan.log

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

$(RESULTS)/4_cts.odb: $(CTS_STAMP) $(RESULTS)/3_6_scan.odb
	$(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(RESULTS)/5_1_grt_repaired.odb: $(GROUTE_STAMP) $(RESULTS)/4_cts.odb
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

$(RESULTS)/5_1_grt.odb: $(ANTENNA_STAMP) $(RESULTS)/5_1_grt_repaired.odb
	$(OPENROAD) flow/route_antennas.tcl 2>&1 | tee $(LOGS)/5_1_antennas.log

$(RESULTS)/5_2_route.odb: $(DROUTE_STAMP) $(RESULTS)/5_1_grt.odb
	NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# The antenna stage, the last before detailed routing, stops when one of its
# routes ends congested (GRT-0115), so no detailed route starts from a global
# route with overflow. Shown on a copy of the repaired global route with
# routing blockages over the sorter's spot (flow/guard_damage.tcl), in a
# folder of its own; about 15 minutes, outside CI.
GUARD_DIR := $(FLOW_DIR)/guard_broken

.PHONY: route-guard-broken
route-guard-broken: $(RESULTS)/5_1_grt_repaired.odb
	rm -rf $(GUARD_DIR) && mkdir -p $(GUARD_DIR)/results
	GUARD_INPUT=$< GUARD_OUTPUT=$(GUARD_DIR)/results/5_1_grt_repaired.odb \
	  $(OPENROAD) flow/guard_damage.tcl > $(GUARD_DIR)/damage.log 2>&1
	( FLOW_DIR=$(GUARD_DIR) $(OPENROAD) flow/route_antennas.tcl ) > $(GUARD_DIR)/antennas.log 2>&1 && status=0 || status=$$?; \
	grep -E 'GRT-0115|routes ended with congestion|global route has overflow' $(GUARD_DIR)/antennas.log || true; \
	if [ $$status -ne 0 ] && grep -q 'the global route has overflow' $(GUARD_DIR)/antennas.log && \
	   [ ! -e $(GUARD_DIR)/results/5_1_grt.odb ]; then \
	  echo "PASS route-guard-broken the congested global route stops the antenna stage"; \
	else \
	  echo "FAIL route-guard-broken the congested global route is not stopped, see $(GUARD_DIR)/antennas.log"; exit 1; \
	fi

# The route repair and closing stages go on from their journals after a
# stop (flow/stage_journal.tcl); the log of the part before is kept
keep_log = [ ! -s $(1) ] || { echo "==== log kept at $$(date -u +%FT%TZ)"; cat $(1); } >> $(1).earlier

$(RESULTS)/5_3_eco.odb: $(ECO_STAMP) $(RESULTS)/5_2_route.odb
	$(call keep_log,$(LOGS)/5_3_eco.log)
	NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/route_eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

$(RESULTS)/5_4_close.odb: $(CLOSE_STAMP) $(RESULTS)/5_3_eco.odb
	$(call keep_log,$(LOGS)/5_4_close.log)
	NUM_CORES=$(CLOSE_CORES) openroad -no_init -no_splash -threads $(CLOSE_CORES) -exit flow/route_close.tcl 2>&1 | tee $(LOGS)/5_4_close.log

$(FINAL)/6_final.odb: $(FINISH_STAMP) $(RESULTS)/5_4_close.odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log

# The layer table finds the LEFs relative to the DEF's folder
$(FINAL)/klayout.lyt: $(ADDITIONAL_LEFS)
	mkdir -p $(FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/$(PLATFORM).lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(FINAL)

$(FINAL)/6_final.gds: $(FINAL)/6_final.odb $(FINAL)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(FINAL)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

$(FLOW_DIR)/reports/placed.txt: $(REPORT_STAMP) $(RESULTS)/3_5_place_dp.odb
	$(OPENROAD) flow/report_placed.tcl 2>&1 | tee $(LOGS)/report_placed.log
	$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/3_5_place_dp.def $(FLOW_DIR)/reports/placed.png $(IMAGE_LEFS)

# Pictures for the run records: the global route with its overflowing edges
# in red, and the routed layout. The router writes no congestion report
# when nothing overflows.
$(FLOW_DIR)/reports/global_route.png: $(RESULTS)/5_1_grt.odb flow/picture_def.tcl flow/layout_image.py
	PICTURE_ODB=$< PICTURE_DEF=$(RESULTS)/5_1_grt.def $(OPENROAD) flow/picture_def.tcl > $(LOGS)/picture_grt.log 2>&1
	report=$(FLOW_DIR)/reports/5_1_congestion.rpt; [ -f $$report ] || report=; \
	CONGESTION_REPORT=$$report $(PYTHON_EXE) flow/layout_image.py $(RESULTS)/5_1_grt.def $@ $(IMAGE_LEFS)

$(FLOW_DIR)/reports/routed.png: $(FINAL)/6_final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(FINAL)/6_final.def $@ $(IMAGE_LEFS)

.PHONY: pictures
pictures: $(FLOW_DIR)/reports/global_route.png $(FLOW_DIR)/reports/routed.png

# Cell area in the rows, by kind and by 50 um square, for the run records
REPORT_ODB ?= $(RESULTS)/4_cts.odb

.PHONY: report-density
report-density:
	REPORT_ODB=$(REPORT_ODB) openroad -no_init -no_splash -threads 2 -exit scripts/row_density.tcl

include verify.mk
include checks.mk
include xing.mk
include mutants.mk
include eco.mk
include eco_flow.mk
include handoff.mk

# ----------------------------------------------------------------------------
# ECO readiness
# ----------------------------------------------------------------------------

.PHONY: check-eco check-eco-broken signoff

ECO_ODB ?= $(FINAL)/6_final.odb

ECO_SPEF ?= $(if $(filter $(abspath $(ECO_ODB)),$(abspath $(FINAL_ODB))),$(SIGNOFF_SPEF_DIR)/ss_100C_1v60.spef)

command_eco = CHECK_ODB=$(ECO_ODB) CHECK_SPEF=$(ECO_SPEF) $(CHECK_OPENROAD) scripts/check_eco.tcl

check-eco:
	$(command_eco)

# Passes only if a loop stage slack demand of 10 ns is refused
check-eco-broken:
	@mkdir -p $(BROKEN_DIR)
	@$(call expect_failure,$(BROKEN_DIR)/eco.log,eco,items fail,ECO_SLACK_LIMIT=10 $(command_eco))

OWN_CHECKS += eco

# In an ECO's patched copy: the patched RTL against the base RTL, with every
# difference a register that the ECO stage's cone report names
ECO_NAME       ?=
ECO_RTL_CONES  ?= $(FLOW_DIR)/reports/6_0_cones.txt
command_eco-rtl = $(PYTHON_EXE) scripts/check_eco_rtl.py --top $(DESIGN_NAME) --patches $(ECO_PATCHES_$(ECO_NAME)) \
	--cones $(ECO_RTL_CONES) --files $(VERILOG_FILES) --work $(CHECK_DIR)/eco-rtl

.PHONY: check-eco-rtl check-eco-rtl-broken

check-eco-rtl:
	$(command_eco-rtl)

# Passes only if a cone report without its changed registers is refused
check-eco-rtl-broken:
	@mkdir -p $(BROKEN_DIR)
	@grep -v '^changed ' $(ECO_RTL_CONES) > $(BROKEN_DIR)/cones_unchanged.txt
	@$(call expect_failure,$(BROKEN_DIR)/eco-rtl.log,eco-rtl,differ outside the cone report,$(subst $(ECO_RTL_CONES),$(BROKEN_DIR)/cones_unchanged.txt,$(command_eco-rtl)))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The base from its sources to GDS, the sign-off command over every check
# and the project's own checks; then each ECO revision, staged on the base's
# routed database, signed off with its own configuration and checked on its
# own database. Every revision runs even when one before it fails, and the
# verdicts are listed together at the end.
SIGNOFF_OUT := build/signoff/$(DESIGN_NAME)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, the ECO
# revisions' rows included
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4
SIGNOFF_LIST  := build/signoff/verdicts.txt

# The own checks that an ECO revision passes on its own database
ECO_OWN_CHECKS := scan xprop clock eco sram-slew eco-rtl

.PHONY: signoff-base $(ECO_STAGES:%=signoff-%)

signoff:
	@mkdir -p $(dir $(SIGNOFF_LIST)); rm -f $(SIGNOFF_LIST)
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory -j $(words $(ECO_STAGES)) $(ECO_STAGES:%=signoff-%) || status=1; \
	$(if $(filter --record,$(SIGNOFF_FLAGS)),$(foreach eco,$(ECO_STAGES),$(call merge_record,$(eco)) || status=1;)) \
	echo "Revisions:"; \
	for revision in base $(ECO_STAGES); do \
	  line=$$(grep -E "^$$revision " $(SIGNOFF_LIST) 2>/dev/null | tail -1); \
	  [ -n "$$line" ] || line="$$revision FAIL no verdict"; \
	  echo "  $$line"; \
	  case "$$line" in "$$revision PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# A revision's line: name, PASS only if the sign-off command and every own
# check passed, then the command's last line
revision_verdict = line=$$(tail -1 $(2)); \
	case "$$line:$$status" in "SIGNOFF PASS"*:0) verdict=PASS ;; *) verdict=FAIL ;; esac; \
	echo "$(1) $$verdict sign-off command: $$line; own checks: $$checks" >> $(SIGNOFF_LIST); \
	echo "Sign-off command: $$line"

signoff-base: $(FINAL)/6_final.gds signoff/ssb_search.sources.toml
	@mkdir -p $(SIGNOFF_OUT) $(dir $(SIGNOFF_LIST))
	@status=0; checks=PASS; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	$(MAKE) --no-print-directory own-checks || { status=1; checks=FAIL; }; \
	$(call revision_verdict,base,$(SIGNOFF_OUT).log); \
	exit $$status

# The ECO's sign-off runs from its patched copy, and its own checks run
# there too, on the ECO's database and with the ECO's sign-off extraction
$(ECO_STAGES:%=signoff-%): signoff-%: %-route
	@mkdir -p $(dir $(SIGNOFF_LIST))
	@status=0; checks=PASS; \
	( cd $(ECO_ROOT)/$*/src && signoff run signoff/ssb_search_$*.toml --out ../signoff -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) ) \
	  > $(ECO_ROOT)/$*/signoff.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -C $(ECO_ROOT)/$*/src own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" ECO_NAME=$* \
	  FLOW_DIR=$(abspath $(ECO_ROOT)/$*/flow) SIGNOFF_SPEF_DIR=$(abspath $(ECO_ROOT)/$*/signoff/parasitics) \
	  || { status=1; checks=FAIL; }; \
	$(call revision_verdict,$*,$(ECO_ROOT)/$*/signoff.log); \
	exit $$status

# The ECO's recorded figures go into the checkout's record beside the base's
merge_record = { grep -q '^$(DESIGN_NAME)_$(1),' $(ECO_ROOT)/$(1)/src/runs/signoff.csv && \
	  { grep -v '^$(DESIGN_NAME)_$(1),' runs/signoff.csv; grep '^$(DESIGN_NAME)_$(1),' $(ECO_ROOT)/$(1)/src/runs/signoff.csv; } \
	    > runs/signoff.csv.new && mv runs/signoff.csv.new runs/signoff.csv; }
