# Own checks: latency, four-state, scan shift, clocks and lanes, floorplan

.PHONY: latency xcheck scan-shift clock-report check-routed signoff

latency:
	scripts/latency_report.sh

xcheck:
	scripts/xcheck.sh

scan-shift: $(FLOW_DIR)/final.odb
	scripts/scan_shift.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt

clock-report: $(FLOW_DIR)/final.odb
	scripts/clock_report.sh --spef-dir build/signoff/helena_chn/parasitics $(FLOW_DIR)/final.odb

check-routed: $(FLOW_DIR)/final.odb
	CHECK_DATABASE=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off: the whole design to GDS, then the command and every own check.
# Each check runs even when one before it fails, and the target fails at
# the end if any did.
signoff: $(FLOW_DIR)/final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory latency || failed="$$failed latency"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory check-routed || failed="$$failed check-routed"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: passed"
