# Own checks: latency, four-state, scan shift, clocks and lanes, macro pins, floorplan

.PHONY: latency xcheck scan-shift clock-report macro-pins check-routed signoff

latency:
	scripts/latency_report.sh

xcheck:
	scripts/xcheck.sh

scan-shift: $(FLOW_DIR)/final.odb
	scripts/scan_shift.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt

clock-report: $(FLOW_DIR)/final.odb
	scripts/clock_report.sh --spef-dir build/signoff/helena_chn/parasitics $(FLOW_DIR)/final.odb

macro-pins: $(FLOW_DIR)/final.odb
	scripts/macro_pins.sh --spef-dir build/signoff/helena_chn/parasitics $(FLOW_DIR)/final.odb

check-routed: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/final.odb
	CHECK_DATABASE=$(FLOW_DIR)/final.odb CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off: the whole design to GDS, then the command and every own check.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
# Each check runs even when one before it fails, and the target fails at
# the end if any did.
signoff: $(FLOW_DIR)/final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory latency || failed="$$failed latency"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory lane-skew || failed="$$failed lane-skew"; \
	$(MAKE) --no-print-directory macro-pins || failed="$$failed macro-pins"; \
	$(MAKE) --no-print-directory check-routed || failed="$$failed check-routed"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: passed"

# Hand-off checks: the timing models against flat timing, and the lane
# budgets, both on sign-off's parasitics
HANDOFF_DIR ?= build/handoff
SIGNOFF_PARASITICS := build/signoff/helena_chn/parasitics

.PHONY: model-check lane-skew power-report

model-check: $(FLOW_DIR)/final.odb
	scripts/model_check.sh --views $(HANDOFF_DIR) --spef-dir $(SIGNOFF_PARASITICS) --database $(FLOW_DIR)/final.odb

lane-skew: $(FLOW_DIR)/final.odb
	scripts/lane_skew.sh --spef-dir $(SIGNOFF_PARASITICS) $(FLOW_DIR)/final.odb

# Power groups on sign-off's activity and typical parasitics, beside its figures
power-report: $(FLOW_DIR)/final.odb
	scripts/power_report.sh --signoff build/signoff/helena_chn $(FLOW_DIR)/final.odb
