# Release: hand-off views, reports and checks of the signed-off database

.PHONY: release release-steps release-views release-model-views delivered-timing

HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := $(CORNERS)
HANDOFF_JOBS := 3
SIGNOFF_OUT := build/signoff/helena_chn
SIGNED_INPUTS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds constraints/helena_chn.func.sdc constraints/helena_chn.shift.sdc

# Commit that the release names, which the manifest holds the checkout to
RELEASE_COMMIT := HEAD

# Views, named MODE_CORNER where they depend on both
HANDOFF_NAMES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_VIEWS := $(addprefix helena_chn.,odb def v lef gds) \
  $(HANDOFF_CORNERS:%=helena_chn_%.spef) \
  $(HANDOFF_NAMES:%=helena_chn_%.sdc) \
  $(HANDOFF_NAMES:%=helena_chn_%.lib) \
  $(HANDOFF_CORNERS:%=$(SRAM)_%.lib)
HANDOFF_REPORTS := $(addprefix reports/,lane_skew.txt clock_report.txt latency.txt model_check.txt delivered_timing.txt)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_NAMES:%=helena_chn_%.model.sdc) $(HANDOFF_REPORTS)

# The whole release, with a one-line verdict
release:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory release-steps; then \
	  echo "make release: passed in $$(( $$(date +%s) - start )) s, manifest $(HANDOFF_DIR)/manifest.txt"; \
	else \
	  echo "make release: FAILED after $$(( $$(date +%s) - start )) s, at the first error above"; \
	  exit 1; \
	fi

# Every step in order, from an empty folder. The reports take the signed-off
# database as it stands, since -o keeps make from rebuilding it after a flow
# script has changed since sign-off.
RELEASE_MAKE := $(MAKE) --no-print-directory -o $(FLOW_DIR)/final.odb
release-steps:
	scripts/release_inputs.sh --signoff $(SIGNOFF_OUT) $(SIGNED_INPUTS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/reports $(LOG_DIR)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) release-views
	$(RELEASE_MAKE) lane-skew 2>&1 | tee $(HANDOFF_DIR)/reports/lane_skew.txt
	$(RELEASE_MAKE) clock-report 2>&1 | tee $(HANDOFF_DIR)/reports/clock_report.txt
	$(RELEASE_MAKE) latency 2>&1 | tee $(HANDOFF_DIR)/reports/latency.txt
	$(RELEASE_MAKE) release-model-views
	$(RELEASE_MAKE) model-check HANDOFF_DIR=$(MODEL_VIEWS) 2>&1 | tee $(HANDOFF_DIR)/reports/model_check.txt
	$(RELEASE_MAKE) delivered-timing 2>&1 | tee $(HANDOFF_DIR)/reports/delivered_timing.txt
	scripts/release_inputs.sh --signoff $(SIGNOFF_OUT) $(SIGNED_INPUTS) \
	  $(HANDOFF_DIR)/helena_chn.odb=$(FLOW_DIR)/final.odb $(HANDOFF_DIR)/helena_chn.gds=$(FLOW_DIR)/final.gds
	scripts/release_manifest.sh --signoff $(SIGNOFF_OUT) --commit $(RELEASE_COMMIT) $(HANDOFF_DIR) $(HANDOFF_FILES)

release-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# Copies of the signed-off layout and parasitics
$(HANDOFF_DIR)/helena_chn.odb:
	cp $(FLOW_DIR)/final.odb $@
$(HANDOFF_DIR)/helena_chn.gds:
	cp $(FLOW_DIR)/final.gds $@
$(HANDOFF_DIR)/helena_chn_%.spef:
	cp $(SIGNOFF_OUT)/parasitics/$*.spef $@
$(HANDOFF_DIR)/$(SRAM)_%.lib: $(FLOW_DIR)/views/$(SRAM)_%.lib
	cp $< $@

# Views written from the database, each OpenROAD session on one thread
HANDOFF_SESSION := HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PARASITICS=$(SIGNOFF_OUT)/parasitics \
  openroad -no_init -no_splash -threads 1 -exit
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))

$(HANDOFF_DIR)/helena_chn.def $(HANDOFF_DIR)/helena_chn.v $(HANDOFF_DIR)/helena_chn.lef &:
	HANDOFF_STEP=database $(HANDOFF_SESSION) -log $(LOG_DIR)/handoff_database.log flow/handoff.tcl

$(HANDOFF_DIR)/helena_chn_%.sdc: $(SRAM_VIEWS)
	HANDOFF_STEP=constraints HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  $(HANDOFF_SESSION) -log $(LOG_DIR)/handoff_constraints_$*.log flow/handoff.tcl

# Each model in a session of its own, since a session with several corners
# loaded gives a fast view slow delays
$(HANDOFF_DIR)/helena_chn_%.lib: $(HANDOFF_DIR)/helena_chn_%.sdc $(SRAM_VIEWS)
	HANDOFF_STEP=model HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  $(HANDOFF_SESSION) -log $(LOG_DIR)/handoff_model_$*.log flow/handoff.tcl

# The model check reads one SDC for each mode and strips its port delays,
# the only lines whose reference pins differ by corner, so it is given the
# slow corner's copy under the name of the mode.
MODEL_VIEWS := build/checks/release/views
release-model-views:
	rm -rf $(MODEL_VIEWS)
	mkdir -p $(MODEL_VIEWS)
	for name in $(HANDOFF_NAMES); do ln -s $(abspath $(HANDOFF_DIR))/helena_chn_$$name.lib $(MODEL_VIEWS)/; done
	for mode in $(HANDOFF_MODES); do \
	  ln -s $(abspath $(HANDOFF_DIR))/helena_chn_$${mode}_$(firstword $(HANDOFF_CORNERS)).sdc $(MODEL_VIEWS)/helena_chn.$$mode.sdc; \
	done

# Netlist, parasitics and constraints of the hand-off, timed alone
delivered-timing:
	scripts/delivered_timing.sh --views $(HANDOFF_DIR) --signoff $(SIGNOFF_OUT) --jobs $(HANDOFF_JOBS)
