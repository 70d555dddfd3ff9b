# ============================================================================
# mutants.mk  -  bench runs on edited RTL and proofs of surviving mutants
# ============================================================================

MUTANT_DIR ?= build/mutants

.PHONY: bench-abort-broken mutant-proofs mutant-proofs-broken

# ----------------------------------------------------------------------------
# Lane abort (IM-02)
# ----------------------------------------------------------------------------

# The abort run must pass on the RTL and fail on a copy whose lanes have their
# abort input tied low, which is the lane as it was before the fix
LANE_ABORT_EDIT := s/^      \.abort      (abort),/      .abort      (1'b0),/
LANE_ABORT_MISS := ABORT [0-9]+ cycles after CAND_READY: the next search's candidates differ

bench-abort-broken:
	@mkdir -p $(MUTANT_DIR)
	@scripts/bench_copy.sh $(MUTANT_DIR)/abort abort > $(MUTANT_DIR)/abort.log 2>&1 || \
	  { cat $(MUTANT_DIR)/abort.log; echo "FAIL bench-abort-broken the abort run fails on the RTL"; exit 1; }
	@cat $(MUTANT_DIR)/abort.log
	@scripts/bench_copy.sh $(MUTANT_DIR)/abort_broken abort rtl/ssb_search.sv "$(LANE_ABORT_EDIT)" \
	  > $(MUTANT_DIR)/abort_broken.log 2>&1 && status=0 || status=$$?; \
	cat $(MUTANT_DIR)/abort_broken.log; \
	if [ $$status -eq 1 ] && grep -qE "$(LANE_ABORT_MISS)" $(MUTANT_DIR)/abort_broken.log; then \
	  echo "PASS bench-abort-broken the abort run passes on the RTL and fails without the lane abort"; \
	else \
	  echo "FAIL bench-abort-broken the abort run does not fail without the lane abort"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------------

# Each proof prints one PASS or FAIL line, and the verdicts are listed
# together at the end. A proof that runs out of time fails.
PROVED_MUTANTS := 5 6 13 23 91 92 94

mutant-proofs:
	@mkdir -p $(MUTANT_DIR)/proofs
	@$(foreach mutant,$(PROVED_MUTANTS),echo "proving mutant $(mutant)"; \
	  scripts/mutant_proofs/prove.sh $(mutant) $(MUTANT_DIR)/proofs/$(mutant) \
	    > $(MUTANT_DIR)/proofs/$(mutant).log 2>&1 || true; )
	@status=0; \
	echo "Mutant proofs:"; \
	for mutant in $(PROVED_MUTANTS); do \
	  line=$$(grep -E "^(PASS|FAIL) mutant-proof-$$mutant " $(MUTANT_DIR)/proofs/$$mutant.log | tail -1); \
	  [ -n "$$line" ] || line="FAIL mutant-proof-$$mutant no verdict, see $(MUTANT_DIR)/proofs/$$mutant.log"; \
	  echo "$$line"; \
	  case "$$line" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Mutant 23 without the rule that firmware keeps the trajectories during a
# search: the proof must find the trajectory write that tells it apart
mutant-proofs-broken:
	@mkdir -p $(MUTANT_DIR)/proofs
	scripts/mutant_proofs/prove.sh 23-free $(MUTANT_DIR)/proofs/23-free
