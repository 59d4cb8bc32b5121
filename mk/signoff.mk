# Whole sign-off and hand-off views

SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v \
  $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN).sdc

.PHONY: signoff handoff

# write this run's figures to runs/signoff.csv with RECORD=1
SIGNOFF_RECORD := $(if $(RECORD),--record,)

# run the command and the project's own checks on the final layout
# Both always run, so that one run shows every miss, and the target fails when either fails. The
# own checks run on a line of their own, so that make -n only prints the command.
signoff: $(FINAL_DB) $(TIMING_MODELS)
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/own_checks.status
	-$(PIPEFAIL) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR) 2>&1 | tee $(BUILD)/signoff/$(DESIGN).log
	-$(MAKE) --no-print-directory own-checks 2>&1 | tee $(BUILD)/signoff/own_checks.log; echo $${PIPESTATUS[0]} > $(BUILD)/signoff/own_checks.status
	@verdict=$$(tail -n 1 $(BUILD)/signoff/$(DESIGN).log); \
	own=$$(cat $(BUILD)/signoff/own_checks.status 2>/dev/null || echo missing); \
	echo "signoff: $$verdict"; \
	echo "signoff: own checks exit status $$own"; \
	if [[ "$$verdict" != "SIGNOFF PASS"* || "$$own" != 0 ]]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: PASS, with every own check"

# collect the views that go to chip integration
handoff: $(FINAL_DB) $(TIMING_MODELS)
	mkdir -p $(HANDOFF_DIR)
	for view in $(HANDOFF_VIEWS); do cp $(PNR_DIR)/final/$$view $(HANDOFF_DIR)/ || exit 1; done
	cp constraints/$(DESIGN).sdc $(HANDOFF_DIR)/$(DESIGN)_modes.sdc
	@echo "handoff: views in $(HANDOFF_DIR)"
