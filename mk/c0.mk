# C0 timing ECO rounds on a copy of the B1 database

C0_DIR := $(BUILD)/c0
C0_ROUNDS := 1
C0_LAST := $(lastword $(C0_ROUNDS))
C0_CONFIG := signoff/$(DESIGN)_c0.toml
C0_PERIOD_PS := 833
C0_ENV := SDC_FILES=$(B0_SDC) CLK_PERIOD_PS=$(C0_PERIOD_PS)
C0_FINAL_DB := $(C0_DIR)/round$(C0_LAST)/final/$(DESIGN).odb
C0_OPENROAD = C0_DIR=$(C0_DIR) B1_FINAL_DB=$(B1_FINAL_DB) PNR_THREADS=$(PNR_THREADS) \
  $(if $(C0_START_PARASITICS),C0_START_PARASITICS=$(C0_START_PARASITICS),) QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# the folders of one round, given as C0_ROUND=N
C0_ROUND ?= $(C0_LAST)
C0_ROUND_DIR = $(C0_DIR)/round$(C0_ROUND)
C0_ROUND_START = $(if $(filter 1,$(C0_ROUND)),$(B1_FINAL_DB),$(C0_DIR)/round$(shell echo $$(($(C0_ROUND) - 1)))/final/$(DESIGN).odb)
C0_ROUND_SIGNOFF = $(BUILD)/signoff/$(DESIGN)_c0_round$(C0_ROUND)
C0_ROUND_CHECKS = $(BUILD)/own-checks-c0-round$(C0_ROUND)

.PHONY: c0 c0-rounds c0-read c0-round c0-round-check c0-signoff c0-own-checks c0-count-self-test

# every round in order, then the whole sign-off of the last
# C0 only reads the B1 database, and never remakes it, so that a new checkout leaves it as built.
c0: c0-rounds
	$(MAKE) --no-print-directory c0-signoff RECORD=$(RECORD)

# each round but the last is checked before the next starts from the parasitics of its check
# The last round's equivalence, timing and change count are those of its whole sign-off.
c0-rounds:
	@test -f $(B1_FINAL_DB) || { echo "c0: no B1 database $(B1_FINAL_DB), run make b1 first"; exit 1; }
	@for round in $(C0_ROUNDS); do \
	  $(MAKE) --no-print-directory c0-round C0_ROUND=$$round || exit 1; \
	  [ $$round = $(C0_LAST) ] || $(MAKE) --no-print-directory c0-round-check C0_ROUND=$$round || exit 1; \
	done

# B1 read at the C0 period, before any round
# Setup at the slow corner with a trial of every swap, hold at the fast corner in each mode, and
# setup at the periods around the shortest that B1 meets unchanged. Each is a session of its own.
C0_READ_DIR := $(C0_DIR)/read
C0_READS := slow:func:833:trial fast:func:833 fast:shift:833 fast:capture:833 slow:shift:833 \
  slow:capture:833 slow:func:882 slow:func:883 slow:func:884
c0-read:
	@test -f $(B1_FINAL_DB) || { echo "c0: no B1 database $(B1_FINAL_DB), run make b1 first"; exit 1; }
	mkdir -p $(C0_READ_DIR)
	$(PIPEFAIL) for read in $(C0_READS); do \
	  IFS=: read corner mode period trial <<< "$$read"; \
	  echo "c0-read: $$mode at $$corner, $$period ps"; \
	  READ_CORNER=$$corner READ_MODE=$$mode READ_PERIOD_PS=$$period READ_TRIAL=$${trial:+1} \
	    READ_DIR=$(C0_READ_DIR) $(C0_OPENROAD) eco/c0/read.tcl > $(C0_READ_DIR)/$${mode}_$${corner}_$$period.log 2>&1 \
	    || { tail -n 20 $(C0_READ_DIR)/$${mode}_$${corner}_$$period.log; exit 1; }; \
	done
	cat $(C0_READ_DIR)/summary_*.txt $(C0_READ_DIR)/slvt_*.txt $(C0_READ_DIR)/trial_*.txt

# the ECO of one round, then its views, timing models and a picture of its swaps
# The hold maps come first, one fast-corner session for each mode, and the round reads them.
c0-round:
	@test -f $(C0_ROUND_START) || { echo "c0: no start database $(C0_ROUND_START)"; exit 1; }
	mkdir -p $(C0_ROUND_DIR)/hold
	$(PIPEFAIL) for mode in func shift capture; do \
	  ECO_ROUND=$(C0_ROUND) HOLD_MODE=$$mode $(C0_OPENROAD) eco/c0/hold_map.tcl || exit 1; \
	done 2>&1 | tee $(C0_ROUND_DIR)/hold/hold_map.log
	$(PIPEFAIL) ECO_ROUND=$(C0_ROUND) $(C0_OPENROAD) eco/c0/round.tcl 2>&1 | tee $(C0_ROUND_DIR)/round.log
	mkdir -p $(C0_ROUND_DIR)/final
	$(PIPEFAIL) PNR_DIR=$(C0_ROUND_DIR) $(C0_ENV) $(C0_OPENROAD) flow/stages/finish.tcl 2>&1 | tee $(C0_ROUND_DIR)/final/final.log
	$(PIPEFAIL) for corner in slow fast; do \
	  MODEL_CORNER=$$corner PNR_DIR=$(C0_ROUND_DIR) $(C0_ENV) $(C0_OPENROAD) flow/stages/timing_model.tcl || exit 1; \
	done 2>&1 | tee $(C0_ROUND_DIR)/final/timing_model.log
	$(PIPEFAIL) ECO_ROUND=$(C0_ROUND) $(C0_OPENROAD) eco/c0/picture.tcl 2>&1 | tee $(C0_ROUND_DIR)/final/picture.log

# equivalence, timing in every mode at both corners, and the change count of one round
# Each sign-off check runs into a folder of its own. The timing check's parasitics start the
# next round.
c0-round-check: c0-count-self-test
	mkdir -p $(BUILD)/signoff $(C0_ROUND_CHECKS)
	rm -f $(C0_ROUND_CHECKS)/*.status
	-$(PIPEFAIL) signoff run $(C0_CONFIG) -D round=$(C0_ROUND) --only equiv -j $(THREADS) \
	  --out $(C0_ROUND_SIGNOFF)_equiv 2>&1 | tee $(C0_ROUND_CHECKS)/equiv.log
	-$(PIPEFAIL) signoff run $(C0_CONFIG) -D round=$(C0_ROUND) --only slack -j $(THREADS) \
	  --out $(C0_ROUND_SIGNOFF)_slack 2>&1 | tee $(C0_ROUND_CHECKS)/slack.log
	-$(PIPEFAIL) COUNT_START=$(C0_ROUND_START) COUNT_END=$(C0_ROUND_DIR)/final/$(DESIGN).odb COUNT_BASE=$(B1_FINAL_DB) \
	  COUNT_OUT=$(C0_ROUND_DIR)/changes.txt openroad -no_init -exit eco/count_changes.tcl 2>&1 \
	  | tee $(C0_ROUND_CHECKS)/count_changes.log; echo $${PIPESTATUS[0]} > $(C0_ROUND_CHECKS)/count.status
	-$(PIPEFAIL) CHECK_DB=$(C0_ROUND_DIR)/final/$(DESIGN).odb $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | tee $(C0_ROUND_CHECKS)/slvt_share.log; echo $${PIPESTATUS[0]} > $(C0_ROUND_CHECKS)/slvt.status
	@equiv=$$(tail -n 1 $(C0_ROUND_CHECKS)/equiv.log); slack=$$(tail -n 1 $(C0_ROUND_CHECKS)/slack.log); \
	echo "c0 round $(C0_ROUND): equiv $$equiv"; \
	echo "c0 round $(C0_ROUND): slack $$slack"; \
	echo "c0 round $(C0_ROUND): $$(grep '^count_changes:' $(C0_ROUND_CHECKS)/count_changes.log | tail -n 1)"; \
	echo "c0 round $(C0_ROUND): $$(grep '^slvt_share:' $(C0_ROUND_CHECKS)/slvt_share.log | tail -n 1)"; \
	if ! grep -q 'PASS  equiv' $(C0_ROUND_CHECKS)/equiv.log || ! grep -q 'PASS  slack' $(C0_ROUND_CHECKS)/slack.log \
	  || [[ "$$(cat $(C0_ROUND_CHECKS)/count.status)" != 0 || "$$(cat $(C0_ROUND_CHECKS)/slvt.status)" != 0 ]]; then \
	  echo "c0 round $(C0_ROUND): FAIL"; exit 1; fi; \
	echo "c0 round $(C0_ROUND): PASS"

# the whole sign-off of the last round, its own checks and its change count
c0-signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(C0_DIR)/own_checks.status
	-$(PIPEFAIL) signoff run $(C0_CONFIG) -D round=$(C0_LAST) -j $(THREADS) $(if $(RECORD),--record,) \
	  --out $(BUILD)/signoff/$(DESIGN)_c0 2>&1 | tee $(C0_DIR)/signoff.log
	-$(MAKE) --no-print-directory c0-own-checks C0_ROUND=$(C0_LAST) 2>&1 | tee $(C0_DIR)/own_checks.log; \
	  echo $${PIPESTATUS[0]} > $(C0_DIR)/own_checks.status
	@verdict=$$(tail -n 1 $(C0_DIR)/signoff.log); \
	own=$$(cat $(C0_DIR)/own_checks.status 2>/dev/null || echo missing); \
	echo "c0: $$verdict"; \
	echo "c0: own checks exit status $$own"; \
	if [[ "$$verdict" != "SIGNOFF PASS"* || "$$own" != 0 ]]; then echo "c0: FAIL"; exit 1; fi; \
	echo "c0: PASS, with every own check"

# the own checks on the last round's database, and the count of what each round changed
# The scan shift reads the stitching record that the B1 ECO traced, since no round touches a chain.
c0-own-checks: c0-count-self-test
	mkdir -p $(C0_ROUND_CHECKS)
	$(PIPEFAIL) for round in $(C0_ROUNDS); do \
	  start=$(B1_FINAL_DB); [ $$round = 1 ] || start=$(C0_DIR)/round$$((round - 1))/final/$(DESIGN).odb; \
	  report=; [ $$round != $(C0_LAST) ] || report=$(BUILD)/signoff/$(DESIGN)_c0/report.json; \
	  env COUNT_START=$$start COUNT_END=$(C0_DIR)/round$$round/final/$(DESIGN).odb COUNT_BASE=$(B1_FINAL_DB) \
	    $${report:+COUNT_REPORT=$$report} COUNT_OUT=$(C0_DIR)/round$$round/changes.txt \
	    openroad -no_init -exit eco/count_changes.tcl || exit 1; \
	done 2>&1 | tee $(C0_ROUND_CHECKS)/count_changes.log
	$(PIPEFAIL) XPROP_DIR=$(C0_ROUND_CHECKS)/xprop bash scripts/xprop_sim.sh $(C0_ROUND_DIR)/final/$(DESIGN).v 2>&1 \
	  | tee $(C0_ROUND_CHECKS)/xprop.log
	$(PIPEFAIL) SCAN_DIR=$(C0_ROUND_CHECKS)/scan_shift SCAN_CHAINS=$(B1_DIR)/eco/reports/scan_chains.txt \
	  bash scripts/scan_shift_sim.sh $(C0_ROUND_DIR)/final/$(DESIGN).v 2>&1 | tee $(C0_ROUND_CHECKS)/scan_shift.log
	$(PIPEFAIL) for corner in slow fast; do \
	  CHECK_DB=$(C0_ROUND_DIR)/final/$(DESIGN).odb CHECK_CORNER=$$corner $(C0_ENV) $(OWN_OPENROAD) scripts/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(C0_ROUND_CHECKS)/clock_report.log
	$(PIPEFAIL) CHECK_DB=$(C0_ROUND_DIR)/final/$(DESIGN).odb $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | tee $(C0_ROUND_CHECKS)/slvt_share.log

# the change count must fail a round one cell over 3% of B1's standard cells
c0-count-self-test:
	@test -f $(B1_FINAL_DB) || { echo "c0: no B1 database $(B1_FINAL_DB), run make b1 first"; exit 1; }
	mkdir -p $(C0_DIR)/count_self_test
	$(PIPEFAIL) COUNT_BASE=$(B1_FINAL_DB) COUNT_SCRATCH=$(C0_DIR)/count_self_test \
	  openroad -no_init -exit eco/count_self_test.tcl 2>&1 | tee $(C0_DIR)/count_self_test/self_test.log
