# B1 functional ECO on a copy of the B0 database

B1_DIR := $(BUILD)/b1
B1_TREE := $(B1_DIR)/tree
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))
B1_CONFIG := signoff/$(DESIGN)_b1.toml
B1_SYNTH := $(B1_DIR)/synth/$(DESIGN).v
B1_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
B1_TREE_FILES := design.json $(B1_RTL) $(wildcard tb/*.sv) flow/synth/synth.tcl flow/synth/stat_report.py

.PHONY: b1-tree b1-synth

b1-tree: $(B1_TREE)/patched

b1-synth: $(B1_SYNTH)

# copy the frozen RTL, bench and synthesis script, then apply the B1 patches
$(B1_TREE)/patched: $(B1_PATCHES) $(B1_TREE_FILES) eco/b1/design_json.py
	rm -rf $(B1_TREE)
	mkdir -p $(B1_TREE)
	cp --parents $(B1_TREE_FILES) $(B1_TREE)/
	for patch in $(B1_PATCHES); do \
	  echo "b1: applying $$patch"; \
	  patch -d $(B1_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/b1/design_json.py $(B1_TREE) $(B1_DIR)/design.json
	touch $@

# synthesize the patched RTL with the project's synthesis script
$(B1_SYNTH): $(B1_TREE)/patched
	mkdir -p $(@D)
	cd $(B1_TREE) && SYNTH_DIR=$(abspath $(@D)) yosys -q -l $(abspath $(@D))/yosys.log -c flow/synth/synth.tcl

B1_START = $(B0_FINAL_DB)
B1_OPENROAD = PNR_DIR=$(B1_DIR) PNR_THREADS=$(PNR_THREADS) B1_START=$(B1_START) B0_DIR=$(B0_DIR) A0_PNR_DIR=$(PNR_DIR) \
  $(B0_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: b1-eco

# the ECO on a copy of the last B0 round, then its views and timing models
# The finish stage reads the ECO's database as its vt_swap stage.
b1-eco: $(B1_DIR)/final/$(DESIGN).odb

$(B1_DIR)/vt_swap/$(DESIGN).odb: $(B1_START) eco/b1/eco.tcl eco/settings.tcl
	mkdir -p $(B1_DIR)/eco
	$(PIPEFAIL) $(B1_OPENROAD) eco/b1/eco.tcl 2>&1 | tee $(B1_DIR)/eco/eco.log

$(B1_DIR)/final/$(DESIGN).odb: $(B1_DIR)/vt_swap/$(DESIGN).odb flow/stages/finish.tcl flow/stages/timing_model.tcl
	mkdir -p $(B1_DIR)/final
	$(PIPEFAIL) $(B1_OPENROAD) flow/stages/finish.tcl 2>&1 | tee $(B1_DIR)/final/final.log
	$(PIPEFAIL) for corner in slow fast; do \
	  MODEL_CORNER=$$corner $(B1_OPENROAD) flow/stages/timing_model.tcl || exit 1; \
	done 2>&1 | tee $(B1_DIR)/final/timing_model.log
	$(PIPEFAIL) $(B1_OPENROAD) eco/b1/picture.tcl 2>&1 | tee $(B1_DIR)/final/picture.log

B1_SIGNOFF := $(BUILD)/signoff/$(DESIGN)_b1
B1_CHECKS := $(BUILD)/own-checks-b1
B1_FINAL_DB := $(B1_DIR)/final/$(DESIGN).odb

.PHONY: b1 b1-build b1-signoff b1-own-checks b1-count-self-test

# B1 from a built B0: patched tree, its synthesis, the ECO, and its sign-off
b1: b1-build
	$(MAKE) --no-print-directory b1-signoff RECORD=$(RECORD)

b1-build: $(B0_FINAL_DB)
	$(MAKE) --no-print-directory b1-synth
	$(MAKE) --no-print-directory b1-eco

# the whole sign-off of B1, its own checks and its change count
b1-signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(B1_DIR)/own_checks.status
	-$(PIPEFAIL) signoff run $(B1_CONFIG) -D b0_round=$(B0_LAST) -j $(THREADS) $(if $(RECORD),--record,) \
	  --out $(B1_SIGNOFF) 2>&1 | tee $(B1_DIR)/signoff.log
	-$(MAKE) --no-print-directory b1-own-checks 2>&1 | tee $(B1_DIR)/own_checks.log; echo $${PIPESTATUS[0]} > $(B1_DIR)/own_checks.status
	@verdict=$$(tail -n 1 $(B1_DIR)/signoff.log); \
	own=$$(cat $(B1_DIR)/own_checks.status 2>/dev/null || echo missing); \
	echo "b1: $$verdict"; \
	echo "b1: own checks exit status $$own"; \
	if [[ "$$verdict" != "SIGNOFF PASS"* || "$$own" != 0 ]]; then echo "b1: FAIL"; exit 1; fi; \
	echo "b1: PASS, with every own check"

# the own checks on the B1 database, and the count of what the ECO changed
# The scan shift reads the stitching record that the ECO traced from the B1 database.
b1-own-checks: b1-count-self-test
	mkdir -p $(B1_CHECKS)
	$(PIPEFAIL) COUNT_LIMIT_PCT=1 COUNT_START=$(B1_START) COUNT_END=$(B1_FINAL_DB) COUNT_BASE=$(FINAL_DB) \
	  COUNT_REPORT=$(B1_SIGNOFF)/report.json COUNT_OUT=$(B1_DIR)/changes_count.txt \
	  openroad -no_init -exit eco/count_changes.tcl 2>&1 | tee $(B1_CHECKS)/count_changes.log
	$(PIPEFAIL) XPROP_DIR=$(B1_CHECKS)/xprop bash scripts/xprop_sim.sh $(B1_DIR)/final/$(DESIGN).v 2>&1 \
	  | tee $(B1_CHECKS)/xprop.log
	$(PIPEFAIL) SCAN_DIR=$(B1_CHECKS)/scan_shift SCAN_CHAINS=$(B1_DIR)/eco/reports/scan_chains.txt \
	  bash scripts/scan_shift_sim.sh $(B1_DIR)/final/$(DESIGN).v 2>&1 | tee $(B1_CHECKS)/scan_shift.log
	$(PIPEFAIL) for corner in slow fast; do \
	  CHECK_DB=$(B1_FINAL_DB) CHECK_CORNER=$$corner $(B0_ENV) $(OWN_OPENROAD) scripts/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(B1_CHECKS)/clock_report.log
	$(PIPEFAIL) CHECK_DB=$(B1_FINAL_DB) $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | tee $(B1_CHECKS)/slvt_share.log

# the change count must fail a change one cell over 1% of A0's standard cells
b1-count-self-test: $(FINAL_DB)
	mkdir -p $(B1_DIR)/count_self_test
	$(PIPEFAIL) COUNT_LIMIT_PCT=1 COUNT_BASE=$(FINAL_DB) COUNT_SCRATCH=$(B1_DIR)/count_self_test \
	  openroad -no_init -exit eco/count_self_test.tcl 2>&1 | tee $(B1_DIR)/count_self_test/self_test.log

.PHONY: function-ci-b1

# CI: the B1 bench, mutants and coverage on the patched tree
function-ci-b1: b1-tree
	signoff run $(B1_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_b1
