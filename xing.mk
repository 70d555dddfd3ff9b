# ============================================================================
# xing.mk  -  clock insertion and skew check
# ============================================================================

.PHONY: check-clock check-clock-broken

# CHECK_ODB defaults to a placed database for the floorplan check, so this
# check takes the final one unless a database is named
ifeq ($(filter command line environment,$(origin CHECK_ODB)),)
CLOCK_ODB := $(FINAL_ODB)
else
CLOCK_ODB := $(CHECK_ODB)
endif

# The final database is judged with sign-off's extraction of it at the slow
# corner, and a missing extraction fails the check. Any other database is
# estimated from its global route or its placement.
SIGNOFF_SPEF_DIR ?= build/signoff/$(DESIGN_NAME)/parasitics
CLOCK_SPEF       ?= $(if $(filter $(abspath $(CLOCK_ODB)),$(abspath $(FINAL_ODB))),$(SIGNOFF_SPEF_DIR)/ss_100C_1v60.spef)

command_clock = CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(CLOCK_SPEF) $(CHECK_OPENROAD) scripts/check_clock.tcl

check-clock:
	$(command_clock)

# Passes only if a skew limit of 10 ps is the one item that fails. The
# insertion limit is lifted so that a tree which misses it still serves.
check-clock-broken:
	@mkdir -p $(BROKEN_DIR)
	@$(call expect_failure,$(BROKEN_DIR)/clock.log,clock,1 item failed: clk skew,CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=0.01 $(command_clock))

OWN_CHECKS += clock
