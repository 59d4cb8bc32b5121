# Whole sign-off and hand-off views

SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v \
  $(DESIGN)_slow.spef $(DESIGN)_fast.spef

.PHONY: signoff a0-signoff handoff

# write this run's figures to runs/signoff.csv with RECORD=1
SIGNOFF_RECORD := $(if $(RECORD),--record,)

# sign-off of every revision and of the compact derivative from a clean checkout
# The script builds A0 and, beside it, the B1 netlist and the compact flow. Then each revision's
# whole sign-off runs beside the next revision's ECO, one sign-off at a time: A0 beside the B0
# round, B0 beside the B1 ECO, and B1 beside the C0 rounds. The compact sign-off runs when its flow
# ends. Every make and sign-off holds one of two slots while it runs, so no more than two run at
# once. Every sign-off runs even where one before it failed, so that one run shows every miss.
signoff:
	BUILD=$(BUILD) DESIGN=$(DESIGN) THREADS=$(THREADS) RECORD=$(RECORD) bash scripts/signoff_revisions.sh

# the command and the project's own checks on the A0 layout
# The own checks run on a line of their own, so that make -n only prints the command.
a0-signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/own_checks.status
	-$(PIPEFAIL) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR) 2>&1 | tee $(BUILD)/signoff/$(DESIGN).log
	-$(MAKE) --no-print-directory own-checks 2>&1 | tee $(BUILD)/signoff/own_checks.log; echo $${PIPESTATUS[0]} > $(BUILD)/signoff/own_checks.status
	@verdict=$$(tail -n 1 $(BUILD)/signoff/$(DESIGN).log); \
	own=$$(cat $(BUILD)/signoff/own_checks.status 2>/dev/null || echo missing); \
	echo "a0: $$verdict"; \
	echo "a0: own checks exit status $$own"; \
	if [[ "$$verdict" != "SIGNOFF PASS"* || "$$own" != 0 ]]; then echo "a0: FAIL"; exit 1; fi; \
	echo "a0: PASS, with every own check"

# collect the views of the four revisions and the compact derivative for chip integration
# B0's views come from its last round, which make b0 builds after the A0 sign-off, B1's from the
# ECO that make b1 runs on it, C0's from its last round on B1, and the compact derivative's from
# the flow that make compact-build runs on the B1 netlist.
handoff: $(FINAL_DB) $(TIMING_MODELS)
	@test -f $(B0_FINAL_DB) || { echo "handoff: no B0 database $(B0_FINAL_DB), run make b0 first"; exit 1; }
	@test -f $(B1_FINAL_DB) || { echo "handoff: no B1 database $(B1_FINAL_DB), run make b1 first"; exit 1; }
	@test -f $(C0_FINAL_DB) || { echo "handoff: no C0 database $(C0_FINAL_DB), run make c0 first"; exit 1; }
	@test -f $(COMPACT_FINAL_DB) || { echo "handoff: no compact database $(COMPACT_FINAL_DB), run make compact first"; exit 1; }
	$(call collect_views,$(PNR_DIR)/final,$(HANDOFF_DIR)/a0,)
	$(call collect_views,$(B0_DIR)/round$(B0_LAST)/final,$(HANDOFF_DIR)/b0,$(B0_ENV))
	$(call collect_views,$(B1_DIR)/final,$(HANDOFF_DIR)/b1,$(B0_ENV))
	$(call collect_views,$(C0_DIR)/round$(C0_LAST)/final,$(HANDOFF_DIR)/c0,$(C0_ENV))
	$(call collect_views,$(COMPACT_DIR)/final,$(HANDOFF_DIR)/compact,$(COMPACT_ENV))
	@echo "handoff: views of A0, B0, B1, C0 and the compact derivative in $(HANDOFF_DIR)"

# copy one layout's views and write the constraints of each mode
define collect_views
	rm -rf $(2)
	mkdir -p $(2)
	for view in $(HANDOFF_VIEWS); do cp $(1)/$$view $(2)/ || exit 1; done
	$(PIPEFAIL) for mode in func shift capture; do \
	  SDC_DB=$(1)/$(DESIGN).odb SDC_MODE=$$mode SDC_OUT=$(2)/$(DESIGN)_$$mode.sdc $(3) \
	    openroad -no_init -exit scripts/write_mode_sdc.tcl || exit 1; \
	done 2>&1 | tee $(2)/mode_sdc.log
endef
