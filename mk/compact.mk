# Compact derivative: the B1 function implemented again in a smaller outline at 889 ps

COMPACT_DIR := $(BUILD)/compact
COMPACT_CONFIG := signoff/$(DESIGN)_compact.toml
COMPACT_FLOW := flow/kerf_epc_compact
COMPACT_NETLIST := $(BUILD)/b1/synth/$(DESIGN).v
COMPACT_ENV := BLOCK_FLOW=$(COMPACT_FLOW) SDC_FILES=constraints/$(DESIGN)_b0.sdc CLK_PERIOD_PS=889
COMPACT_OPENROAD = $(COMPACT_ENV) NETLIST=$(COMPACT_NETLIST) PNR_DIR=$(COMPACT_DIR) PNR_THREADS=$(PNR_THREADS) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit
COMPACT_SIGNOFF := $(BUILD)/signoff/$(DESIGN)_compact
COMPACT_CHECKS := $(BUILD)/own-checks-compact
COMPACT_FINAL_DB := $(COMPACT_DIR)/final/$(DESIGN).odb

# Prerequisites are listed here, because the flow's own lists are set in files read later.
COMPACT_FLOW_FILES := $(wildcard flow/lib/*.tcl) flow/kerf_epc/setup.tcl $(COMPACT_FLOW)/setup.tcl \
  constraints/$(DESIGN).sdc constraints/$(DESIGN)_b0.sdc

.PHONY: compact compact-build compact-place compact-route-eco compact-read compact-signoff compact-own-checks compact-own-checks-self-test

# the derivative from the B1 netlist to its views, then its sign-off
compact: compact-build
	$(MAKE) --no-print-directory compact-signoff RECORD=$(RECORD)

compact-build: $(COMPACT_FINAL_DB) $(COMPACT_DIR)/final/$(DESIGN)_slow.lib $(COMPACT_DIR)/final/$(DESIGN)_fast.lib

compact-place: $(COMPACT_DIR)/place/$(DESIGN).odb

# the routed slew ECO after the threshold swaps, outside the build (run 33)
compact-route-eco: $(COMPACT_DIR)/route_eco/$(DESIGN).odb

$(COMPACT_DIR)/floorplan/$(DESIGN).odb: $(COMPACT_NETLIST) $(COMPACT_FLOW_FILES) $(COMPACT_FLOW)/floorplan.tcl \
  flow/stages/floorplan.tcl signoff/$(DESIGN)_compact.limits.toml
	mkdir -p $(@D)
	$(PIPEFAIL) $(COMPACT_OPENROAD) flow/stages/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(COMPACT_DIR)/place/$(DESIGN).odb: $(COMPACT_DIR)/floorplan/$(DESIGN).odb flow/stages/place.tcl $(wildcard flow/scan/*.tcl)
	mkdir -p $(@D)
	$(PIPEFAIL) $(COMPACT_OPENROAD) flow/stages/place.tcl 2>&1 | tee $(@D)/place.log

# the placed design at global route, before the clock tree
compact-read: $(COMPACT_DIR)/place/$(DESIGN).odb flow/stages/placement_read.tcl
	mkdir -p $(COMPACT_DIR)/read
	$(PIPEFAIL) $(COMPACT_OPENROAD) flow/stages/placement_read.tcl 2>&1 | tee $(COMPACT_DIR)/read/read.log

$(COMPACT_DIR)/cts/$(DESIGN).odb: $(COMPACT_DIR)/place/$(DESIGN).odb flow/stages/cts.tcl flow/kerf_epc/clock.tcl $(COMPACT_FLOW)/clock.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(COMPACT_OPENROAD) flow/stages/cts.tcl 2>&1 | tee $(@D)/cts.log

$(COMPACT_DIR)/route/$(DESIGN).odb: $(COMPACT_DIR)/cts/$(DESIGN).odb flow/stages/route.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(COMPACT_OPENROAD) flow/stages/route.tcl 2>&1 | tee $(@D)/route.log

$(COMPACT_DIR)/repair/$(DESIGN).odb: $(COMPACT_DIR)/route/$(DESIGN).odb flow/stages/repair.tcl flow/lib/rounds.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(COMPACT_OPENROAD) flow/stages/repair.tcl 2>&1 | tee $(@D)/repair.log

$(COMPACT_DIR)/vt_swap/$(DESIGN).odb: $(COMPACT_DIR)/repair/$(DESIGN).odb flow/stages/vt_swap.tcl flow/lib/rounds.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(COMPACT_OPENROAD) flow/stages/vt_swap.tcl 2>&1 | tee $(@D)/vt_swap.log

$(COMPACT_DIR)/route_eco/$(DESIGN).odb: $(COMPACT_DIR)/vt_swap/$(DESIGN).odb flow/stages/route_eco.tcl flow/lib/rounds.tcl $(COMPACT_FLOW)/setup.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(COMPACT_OPENROAD) flow/stages/route_eco.tcl 2>&1 | tee $(@D)/route_eco.log

$(COMPACT_FINAL_DB): $(COMPACT_DIR)/vt_swap/$(DESIGN).odb flow/stages/finish.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(COMPACT_OPENROAD) flow/stages/finish.tcl 2>&1 | tee $(@D)/final.log

# Each corner's model comes from a session of its own.
$(COMPACT_DIR)/final/$(DESIGN)_%.lib: $(COMPACT_FINAL_DB) flow/stages/timing_model.tcl
	$(PIPEFAIL) MODEL_CORNER=$* $(COMPACT_OPENROAD) flow/stages/timing_model.tcl 2>&1 | tee $(COMPACT_DIR)/final/timing_model_$*.log

# the whole sign-off of the derivative and its own checks
compact-signoff:
	@test -f $(COMPACT_FINAL_DB) || { echo "compact: no database $(COMPACT_FINAL_DB), run make compact-build first"; exit 1; }
	mkdir -p $(BUILD)/signoff
	rm -f $(COMPACT_DIR)/own_checks.status
	-$(PIPEFAIL) signoff run $(COMPACT_CONFIG) -j $(THREADS) $(if $(RECORD),--record,) \
	  --out $(COMPACT_SIGNOFF) 2>&1 | tee $(COMPACT_DIR)/signoff.log
	-$(MAKE) --no-print-directory compact-own-checks 2>&1 | tee $(COMPACT_DIR)/own_checks.log; echo $${PIPESTATUS[0]} > $(COMPACT_DIR)/own_checks.status
	@verdict=$$(tail -n 1 $(COMPACT_DIR)/signoff.log); \
	own=$$(cat $(COMPACT_DIR)/own_checks.status 2>/dev/null || echo missing); \
	echo "compact: $$verdict"; \
	echo "compact: own checks exit status $$own"; \
	if [[ "$$verdict" != "SIGNOFF PASS"* || "$$own" != 0 ]]; then echo "compact: FAIL"; exit 1; fi; \
	echo "compact: PASS, with every own check"

# the own checks on the compact layout, each seen to fail on a bad input first
# The floorplan check reads the placed database, since the final one holds the fill cells.
compact-own-checks: compact-own-checks-self-test
	mkdir -p $(COMPACT_CHECKS)
	$(PIPEFAIL) XPROP_DIR=$(COMPACT_CHECKS)/xprop bash scripts/xprop_sim.sh $(COMPACT_DIR)/final/$(DESIGN).v 2>&1 \
	  | tee $(COMPACT_CHECKS)/xprop.log
	$(PIPEFAIL) SCAN_DIR=$(COMPACT_CHECKS)/scan_shift SCAN_CHAINS=$(COMPACT_DIR)/place/reports/scan_chains.txt \
	  bash scripts/scan_shift_sim.sh $(COMPACT_DIR)/final/$(DESIGN).v 2>&1 | tee $(COMPACT_CHECKS)/scan_shift.log
	$(PIPEFAIL) for corner in slow fast; do \
	  CHECK_DB=$(COMPACT_FINAL_DB) CHECK_CORNER=$$corner $(COMPACT_ENV) $(OWN_OPENROAD) scripts/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(COMPACT_CHECKS)/clock_report.log
	$(PIPEFAIL) CHECK_DB=$(COMPACT_FINAL_DB) $(COMPACT_ENV) $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | tee $(COMPACT_CHECKS)/slvt_share.log
	$(PIPEFAIL) FLOORPLAN_DB=$(COMPACT_DIR)/floorplan/$(DESIGN).odb $(COMPACT_ENV) openroad -no_init -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(COMPACT_CHECKS)/check_floorplan.log
	$(PIPEFAIL) FLOORPLAN_DB=$(COMPACT_DIR)/place/$(DESIGN).odb $(COMPACT_ENV) openroad -no_init -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(COMPACT_CHECKS)/check_floorplan_place.log

compact-own-checks-self-test:
	mkdir -p $(COMPACT_CHECKS)
	$(PIPEFAIL) XPROP_DIR=$(COMPACT_CHECKS)/xprop_self_test bash scripts/xprop_sim.sh --self-test $(COMPACT_DIR)/final/$(DESIGN).v 2>&1 \
	  | tee $(COMPACT_CHECKS)/xprop_self_test.log
	$(PIPEFAIL) SCAN_DIR=$(COMPACT_CHECKS)/scan_self_test SCAN_CHAINS=$(COMPACT_DIR)/place/reports/scan_chains.txt \
	  bash scripts/scan_shift_sim.sh --self-test $(COMPACT_DIR)/final/$(DESIGN).v 2>&1 | tee $(COMPACT_CHECKS)/scan_shift_self_test.log
	$(PIPEFAIL) CHECK_DB=$(COMPACT_FINAL_DB) CHECK_CORNER=slow CHECK_SELF_TEST=1 $(COMPACT_ENV) $(OWN_OPENROAD) \
	  scripts/clock_report.tcl 2>&1 | tee $(COMPACT_CHECKS)/clock_report_self_test.log
	$(PIPEFAIL) CHECK_DB=$(COMPACT_FINAL_DB) CHECK_SELF_TEST=1 $(COMPACT_ENV) $(OWN_OPENROAD) \
	  scripts/slvt_share.tcl 2>&1 | tee $(COMPACT_CHECKS)/slvt_share_self_test.log
