# Whole sign-off and hand-off views

SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v \
  $(DESIGN)_slow.spef $(DESIGN)_fast.spef

.PHONY: signoff handoff

# write this run's figures to runs/signoff.csv with RECORD=1
SIGNOFF_RECORD := $(if $(RECORD),--record,)

# run the command and the project's own checks on the final layout, then the B0 rounds and B1
# Each always runs, so that one run shows every miss, and the target fails when any fails. The
# own checks run on a line of their own, so that make -n only prints the command. B0 runs its
# rounds on a copy of the A0 database, each round with its own sign-off and checks, and B1 its
# ECO on a copy of the last B0 round.
signoff: $(FINAL_DB) $(TIMING_MODELS)
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/own_checks.status $(BUILD)/signoff/b0.status $(BUILD)/signoff/b1.status
	-$(PIPEFAIL) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR) 2>&1 | tee $(BUILD)/signoff/$(DESIGN).log
	-$(MAKE) --no-print-directory own-checks 2>&1 | tee $(BUILD)/signoff/own_checks.log; echo $${PIPESTATUS[0]} > $(BUILD)/signoff/own_checks.status
	-$(MAKE) --no-print-directory b0 RECORD=$(RECORD) 2>&1 | tee $(BUILD)/signoff/b0.log; echo $${PIPESTATUS[0]} > $(BUILD)/signoff/b0.status
	-$(MAKE) --no-print-directory b1 RECORD=$(RECORD) 2>&1 | tee $(BUILD)/signoff/b1.log; echo $${PIPESTATUS[0]} > $(BUILD)/signoff/b1.status
	@verdict=$$(tail -n 1 $(BUILD)/signoff/$(DESIGN).log); \
	own=$$(cat $(BUILD)/signoff/own_checks.status 2>/dev/null || echo missing); \
	b0=$$(cat $(BUILD)/signoff/b0.status 2>/dev/null || echo missing); \
	b1=$$(cat $(BUILD)/signoff/b1.status 2>/dev/null || echo missing); \
	echo "signoff: A0 $$verdict"; \
	echo "signoff: A0 own checks exit status $$own"; \
	echo "signoff: B0 $$(grep '^b0 round .*: SIGNOFF' $(BUILD)/signoff/b0.log | tail -n 1)"; \
	echo "signoff: B0 rounds exit status $$b0"; \
	echo "signoff: B1 $$(grep '^b1: SIGNOFF' $(BUILD)/signoff/b1.log | tail -n 1)"; \
	echo "signoff: B1 exit status $$b1"; \
	if [[ "$$verdict" != "SIGNOFF PASS"* || "$$own" != 0 || "$$b0" != 0 || "$$b1" != 0 ]]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: PASS, A0, B0 and B1 with every own check"

# collect the views of the three revisions for chip integration
# B0's views come from its last round, which make b0 builds after the A0 sign-off, and B1's from
# the ECO that make b1 runs on it.
handoff: $(FINAL_DB) $(TIMING_MODELS)
	@test -f $(B0_FINAL_DB) || { echo "handoff: no B0 database $(B0_FINAL_DB), run make b0 first"; exit 1; }
	@test -f $(B1_FINAL_DB) || { echo "handoff: no B1 database $(B1_FINAL_DB), run make b1 first"; exit 1; }
	$(call collect_views,$(PNR_DIR)/final,$(HANDOFF_DIR)/a0,)
	$(call collect_views,$(B0_DIR)/round$(B0_LAST)/final,$(HANDOFF_DIR)/b0,$(B0_ENV))
	$(call collect_views,$(B1_DIR)/final,$(HANDOFF_DIR)/b1,$(B0_ENV))
	@echo "handoff: views of A0, B0 and B1 in $(HANDOFF_DIR)"

# copy a revision's views and write the constraints of each mode
define collect_views
	rm -rf $(2)
	mkdir -p $(2)
	for view in $(HANDOFF_VIEWS); do cp $(1)/$$view $(2)/ || exit 1; done
	$(PIPEFAIL) for mode in func shift capture; do \
	  SDC_DB=$(1)/$(DESIGN).odb SDC_MODE=$$mode SDC_OUT=$(2)/$(DESIGN)_$$mode.sdc $(3) \
	    openroad -no_init -exit scripts/write_mode_sdc.tcl || exit 1; \
	done 2>&1 | tee $(2)/mode_sdc.log
endef
