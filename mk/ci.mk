# Landing checks

CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci early-place early-place-b0 ci-compact-place early-compact early-b1 early-c0 check-floorplan-compact-bad

ci:
	bash scripts/ci_checks.sh

# judge constraints and taps on the globally placed database
early-place:
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_DB) -j $(THREADS) --out $(BUILD)/signoff/early_place

# hold the B0 constraints to the same limits on that database
early-place-b0:
	signoff run signoff/$(DESIGN)_b0.toml --early $(GLOBAL_DB) -j $(THREADS) --out $(BUILD)/signoff/early_place_b0

# compact floorplan and global placement, then the floorplan check on both databases
# Both checks run before the verdict, so that one landing shows every fault of the two.
ci-compact-place:
	$(MAKE) --no-print-directory $(COMPACT_DIR)/floorplan/$(DESIGN).odb
	mkdir -p $(COMPACT_DIR)/place
	$(PIPEFAIL) PLACE_GLOBAL_ONLY=1 $(COMPACT_OPENROAD) flow/stages/place.tcl 2>&1 | tee $(COMPACT_DIR)/place/global.log
	status=0; \
	for database in floorplan/$(DESIGN) place/$(DESIGN)_global; do \
	  FLOORPLAN_DB=$(COMPACT_DIR)/$$database.odb $(COMPACT_ENV) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	    | tee $(COMPACT_DIR)/$$(dirname $$database)/check_floorplan.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# hold the compact constraints to its limits on its globally placed database
early-compact:
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/place/$(DESIGN)_global.odb -j $(THREADS) --out $(BUILD)/signoff/early_compact

# B1 and C0 on B1's synthesized netlist, which they share
early-b1: b1-synth
	signoff run $(B1_CONFIG) --early $(B1_SYNTH) -j $(THREADS) --out $(BUILD)/signoff/early_b1

early-c0: b1-synth
	signoff run $(C0_CONFIG) --early $(B1_SYNTH) -j $(THREADS) --out $(BUILD)/signoff/early_c0

# The compact check must fail each planted fault by its own verdict, and pass the rest.
COMPACT_BAD_FACTS := tests/cases/floorplan_compact_bad.facts
COMPACT_BAD_CHECKS := die_area aspect utilization port_sides pin_order

check-floorplan-compact-bad:
	@mkdir -p $(COMPACT_DIR)
	@echo "check-floorplan-compact-bad: expecting $(COMPACT_BAD_CHECKS) to fail on $(COMPACT_BAD_FACTS)"
	@log=$(COMPACT_DIR)/check_floorplan_bad.log; \
	FLOORPLAN_FACTS=$(COMPACT_BAD_FACTS) $(COMPACT_ENV) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-compact-bad: FAIL, the check passed a bad floorplan"; exit 1; fi; \
	if ! grep -q "^check_floorplan: [0-9]* passed, $(words $(COMPACT_BAD_CHECKS)) failed" $$log; then \
	  echo "check-floorplan-compact-bad: FAIL, no verdict with $(words $(COMPACT_BAD_CHECKS)) failures"; exit 1; fi; \
	for name in $(COMPACT_BAD_CHECKS); do \
	  if ! grep -q "^  FAIL  $$name:" $$log; then echo "check-floorplan-compact-bad: FAIL, $$name passed its planted fault"; exit 1; fi; \
	done; \
	echo "check-floorplan-compact-bad: passed, the check failed each planted fault"
