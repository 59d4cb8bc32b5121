# Clock tree, routing, final views and the project's own checks

CTS_DB := $(PNR_DIR)/cts/$(DESIGN).odb
ROUTE_DB := $(PNR_DIR)/route/$(DESIGN).odb
REPAIR_DB := $(PNR_DIR)/repair/$(DESIGN).odb
VT_DB := $(PNR_DIR)/vt_swap/$(DESIGN).odb
FINAL_DB := $(PNR_DIR)/final/$(DESIGN).odb
FINAL_NETLIST := $(PNR_DIR)/final/$(DESIGN).v
TIMING_MODELS := $(PNR_DIR)/final/$(DESIGN)_slow.lib $(PNR_DIR)/final/$(DESIGN)_fast.lib
OWN_CHECKS := $(BUILD)/own-checks
OWN_OPENROAD := PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) openroad -no_init -exit

.PHONY: cts route repair vt-swap final own-checks own-checks-self-test

cts: $(CTS_DB)

route: $(ROUTE_DB)

repair: $(REPAIR_DB)

vt-swap: $(VT_DB)

final: $(FINAL_DB) $(TIMING_MODELS)

$(CTS_DB): $(PLACE_DB) $(FLOW_LIB) flow/stages/cts.tcl flow/kerf_epc/clock.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(OPENROAD) flow/stages/cts.tcl 2>&1 | tee $(@D)/cts.log

$(ROUTE_DB): $(CTS_DB) flow/stages/route.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(OPENROAD) flow/stages/route.tcl 2>&1 | tee $(@D)/route.log

# repair on extracted wires, and route what changed again
$(REPAIR_DB): $(ROUTE_DB) $(FLOW_LIB) flow/stages/repair.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(OPENROAD) flow/stages/repair.tcl 2>&1 | tee $(@D)/repair.log

# take the last misses by threshold swaps, which move no wire
$(VT_DB): $(REPAIR_DB) $(FLOW_LIB) flow/stages/vt_swap.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(OPENROAD) flow/stages/vt_swap.tcl 2>&1 | tee $(@D)/vt_swap.log

$(FINAL_DB): $(VT_DB) flow/stages/finish.tcl
	mkdir -p $(@D)
	$(PIPEFAIL) $(OPENROAD) flow/stages/finish.tcl 2>&1 | tee $(@D)/final.log

$(FINAL_NETLIST): $(FINAL_DB)

# Each corner's model comes from a session of its own.
$(PNR_DIR)/final/$(DESIGN)_%.lib: $(FINAL_DB) flow/stages/timing_model.tcl
	$(PIPEFAIL) MODEL_CORNER=$* $(OPENROAD) flow/stages/timing_model.tcl 2>&1 | tee $(PNR_DIR)/final/timing_model_$*.log

# the project's own checks on the final database, each seen to fail on a bad input first
own-checks: $(FINAL_DB) own-checks-self-test
	mkdir -p $(OWN_CHECKS)
	$(PIPEFAIL) bash scripts/xprop_sim.sh $(FINAL_NETLIST) 2>&1 | tee $(OWN_CHECKS)/xprop.log
	$(PIPEFAIL) bash scripts/scan_shift_sim.sh $(FINAL_NETLIST) 2>&1 | tee $(OWN_CHECKS)/scan_shift.log
	$(PIPEFAIL) for corner in slow fast; do \
	  CHECK_DB=$(FINAL_DB) CHECK_CORNER=$$corner $(OWN_OPENROAD) scripts/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(OWN_CHECKS)/clock_report.log
	$(PIPEFAIL) CHECK_DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(OWN_CHECKS)/slvt_share.log

own-checks-self-test: $(FINAL_DB)
	mkdir -p $(OWN_CHECKS)
	$(PIPEFAIL) XPROP_DIR=$(OWN_CHECKS)/xprop_self_test bash scripts/xprop_sim.sh --self-test $(FINAL_NETLIST) 2>&1 | tee $(OWN_CHECKS)/xprop_self_test.log
	$(PIPEFAIL) SCAN_DIR=$(OWN_CHECKS)/scan_self_test bash scripts/scan_shift_sim.sh --self-test $(FINAL_NETLIST) 2>&1 | tee $(OWN_CHECKS)/scan_shift_self_test.log
	$(PIPEFAIL) CHECK_DB=$(FINAL_DB) CHECK_CORNER=slow CHECK_SELF_TEST=1 $(OWN_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(OWN_CHECKS)/clock_report_self_test.log
	$(PIPEFAIL) CHECK_DB=$(FINAL_DB) CHECK_SELF_TEST=1 $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(OWN_CHECKS)/slvt_share_self_test.log

# route in detail again from the saved global routes
.PHONY: route-detail
route-detail: $(PNR_DIR)/route_grt/$(DESIGN).odb
	mkdir -p $(PNR_DIR)/route
	$(PIPEFAIL) ROUTE_FROM_GLOBAL=1 $(OPENROAD) flow/stages/route.tcl 2>&1 | tee $(PNR_DIR)/route/route_detail.log

# B0 headroom by path group on the routed layout, at the B0 period
.PHONY: raise-read
raise-read: $(FINAL_DB) flow/stages/raise_read.tcl
	mkdir -p $(PNR_DIR)/raise_read
	$(PIPEFAIL) $(OPENROAD) flow/stages/raise_read.tcl 2>&1 | tee $(PNR_DIR)/raise_read/raise_read.log
