# B0 timing ECO rounds on a copy of the A0 database

B0_DIR := $(BUILD)/b0
B0_ROUNDS := 1
B0_LAST := $(lastword $(B0_ROUNDS))
B0_CONFIG := signoff/$(DESIGN)_b0.toml
B0_SDC := constraints/$(DESIGN)_b0.sdc
B0_PERIOD_PS := 889
B0_ENV := SDC_FILES=$(B0_SDC) CLK_PERIOD_PS=$(B0_PERIOD_PS)
B0_FINAL_DB := $(B0_DIR)/round$(B0_LAST)/final/$(DESIGN).odb

# the folders of one round, given as ROUND=N
ROUND ?= $(B0_LAST)
ROUND_DIR = $(B0_DIR)/round$(ROUND)
ROUND_START = $(if $(filter 1,$(ROUND)),$(FINAL_DB),$(B0_DIR)/round$(shell echo $$(($(ROUND) - 1)))/final/$(DESIGN).odb)
ROUND_SIGNOFF = $(BUILD)/signoff/$(DESIGN)_b0_round$(ROUND)
ROUND_CHECKS = $(BUILD)/own-checks-b0-round$(ROUND)
ROUND_OPENROAD = PNR_DIR=$(ROUND_DIR) PNR_THREADS=$(PNR_THREADS) A0_PNR_DIR=$(PNR_DIR) B0_DIR=$(B0_DIR) $(B0_ENV) \
  $(if $(B0_START_PARASITICS),B0_START_PARASITICS=$(B0_START_PARASITICS),) QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: b0 b0-round b0-signoff b0-own-checks b0-count-self-test

# every round in order, each with its sign-off
# A round starts from the parasitics of the last sign-off, so a round's sign-off runs before the
# next round even where it fails. The verdict is the last round's.
b0: $(FINAL_DB)
	@for round in $(B0_ROUNDS); do \
	  $(MAKE) --no-print-directory b0-round ROUND=$$round || exit 1; \
	  record=; [ $$round != $(B0_LAST) ] || record=$(RECORD); \
	  $(MAKE) --no-print-directory b0-signoff ROUND=$$round RECORD=$$record \
	    || [ $$round != $(B0_LAST) ] || exit 1; \
	done

# the ECO of one round, then its views, timing models and a picture of its swaps
# The views come from the A0 finish and model stages, pointed at the round's folder and read at the
# B0 period. Their report names keep the A0 stage's label (926).
b0-round:
	@test -f $(ROUND_START) || { echo "b0: no start database $(ROUND_START)"; exit 1; }
	mkdir -p $(ROUND_DIR)
	$(PIPEFAIL) ECO_ROUND=$(ROUND) $(ROUND_OPENROAD) eco/round.tcl 2>&1 | tee $(ROUND_DIR)/round.log
	mkdir -p $(ROUND_DIR)/final
	$(PIPEFAIL) $(ROUND_OPENROAD) flow/stages/finish.tcl 2>&1 | tee $(ROUND_DIR)/final/final.log
	$(PIPEFAIL) for corner in slow fast; do \
	  MODEL_CORNER=$$corner $(ROUND_OPENROAD) flow/stages/timing_model.tcl || exit 1; \
	done 2>&1 | tee $(ROUND_DIR)/final/timing_model.log
	$(PIPEFAIL) ECO_ROUND=$(ROUND) $(ROUND_OPENROAD) eco/swap_picture.tcl 2>&1 | tee $(ROUND_DIR)/final/swap_picture.log

# the whole sign-off of one round, its own checks and its change count
b0-signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(ROUND_DIR)/own_checks.status
	-$(PIPEFAIL) signoff run $(B0_CONFIG) -D round=$(ROUND) -j $(THREADS) $(if $(RECORD),--record,) \
	  --out $(ROUND_SIGNOFF) 2>&1 | tee $(ROUND_DIR)/signoff.log
	-$(MAKE) --no-print-directory b0-own-checks 2>&1 | tee $(ROUND_DIR)/own_checks.log; echo $${PIPESTATUS[0]} > $(ROUND_DIR)/own_checks.status
	@verdict=$$(tail -n 1 $(ROUND_DIR)/signoff.log); \
	own=$$(cat $(ROUND_DIR)/own_checks.status 2>/dev/null || echo missing); \
	echo "b0 round $(ROUND): $$verdict"; \
	echo "b0 round $(ROUND): own checks exit status $$own"; \
	if [[ "$$verdict" != "SIGNOFF PASS"* || "$$own" != 0 ]]; then echo "b0 round $(ROUND): FAIL"; exit 1; fi; \
	echo "b0 round $(ROUND): PASS, with every own check"

# the own checks on the round's database, and the count of what it changed
b0-own-checks:
	mkdir -p $(ROUND_CHECKS)
	$(PIPEFAIL) COUNT_START=$(ROUND_START) COUNT_END=$(ROUND_DIR)/final/$(DESIGN).odb COUNT_BASE=$(FINAL_DB) \
	  COUNT_REPORT=$(ROUND_SIGNOFF)/report.json COUNT_OUT=$(ROUND_DIR)/changes.txt \
	  openroad -no_init -exit eco/count_changes.tcl 2>&1 | tee $(ROUND_CHECKS)/count_changes.log
	$(PIPEFAIL) XPROP_DIR=$(ROUND_CHECKS)/xprop bash scripts/xprop_sim.sh $(ROUND_DIR)/final/$(DESIGN).v 2>&1 \
	  | tee $(ROUND_CHECKS)/xprop.log
	$(PIPEFAIL) SCAN_DIR=$(ROUND_CHECKS)/scan_shift bash scripts/scan_shift_sim.sh $(ROUND_DIR)/final/$(DESIGN).v 2>&1 \
	  | tee $(ROUND_CHECKS)/scan_shift.log
	$(PIPEFAIL) for corner in slow fast; do \
	  CHECK_DB=$(ROUND_DIR)/final/$(DESIGN).odb CHECK_CORNER=$$corner $(B0_ENV) $(OWN_OPENROAD) scripts/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(ROUND_CHECKS)/clock_report.log
	$(PIPEFAIL) CHECK_DB=$(ROUND_DIR)/final/$(DESIGN).odb $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | tee $(ROUND_CHECKS)/slvt_share.log

# the change count must fail a round that is over its bound
b0-count-self-test: $(FINAL_DB)
	mkdir -p $(B0_DIR)/count_self_test
	$(PIPEFAIL) COUNT_BASE=$(FINAL_DB) COUNT_SCRATCH=$(B0_DIR)/count_self_test \
	  openroad -no_init -exit eco/count_self_test.tcl 2>&1 | tee $(B0_DIR)/count_self_test/self_test.log
