# Whole sign-off and hand-off views

SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v \
  $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN).sdc

.PHONY: signoff handoff

# run the command and the project's own checks on the final layout
# Both always run, so that one run shows every miss. The target fails when either fails.
signoff: $(FINAL_DB) $(TIMING_MODELS)
	mkdir -p $(BUILD)/signoff
	@status=0; \
	set -o pipefail; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_DIR)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_DIR) 2>&1 | tee $(BUILD)/signoff/$(DESIGN).log || status=1; \
	echo "signoff: the project's own checks"; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if ! tail -n 1 $(BUILD)/signoff/$(DESIGN).log | grep -q "^SIGNOFF PASS"; then \
	  echo "signoff: not signed off: $$(tail -n 1 $(BUILD)/signoff/$(DESIGN).log)"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: PASS, with every own check"

# collect the views that go to chip integration
handoff: $(FINAL_DB) $(TIMING_MODELS)
	mkdir -p $(HANDOFF_DIR)
	for view in $(HANDOFF_VIEWS); do cp $(PNR_DIR)/final/$$view $(HANDOFF_DIR)/ || exit 1; done
	cp constraints/$(DESIGN).sdc $(HANDOFF_DIR)/$(DESIGN)_modes.sdc
	@echo "handoff: views in $(HANDOFF_DIR)"
