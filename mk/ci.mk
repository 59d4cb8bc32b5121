# Landing checks

CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci early-place early-place-b0

ci:
	bash scripts/ci_checks.sh

# judge constraints and taps on the globally placed database
early-place:
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_DB) -j $(THREADS) --out $(BUILD)/signoff/early_place

# hold the B0 constraints to the same limits on that database
early-place-b0:
	signoff run signoff/$(DESIGN)_b0.toml --early $(GLOBAL_DB) -j $(THREADS) --out $(BUILD)/signoff/early_place_b0
