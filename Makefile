# Helena-CHN build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

PROJECT_DIR := $(CURDIR)
FLOW_DIR := build/flow
LOG_DIR := $(FLOW_DIR)/logs
SUM_DIR := $(FLOW_DIR)/sums

# Thread count of every run and record. A count given on the command line
# stops make rather than being ignored, and one in the environment is
# overridden.
NUM_CORES := 12
ifneq ($(origin NUM_CORES),file)
$(error NUM_CORES=$(NUM_CORES) from the $(origin NUM_CORES) is refused, because the Makefile fixes the thread count)
endif
export NUM_CORES

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_KIT_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(FLOW_DIR)/views/$(SRAM).lef
SRAM_LIB := $(FLOW_DIR)/views/$(SRAM)_ss_100C_1v60.lib

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
SIGNOFF_CONFIG := signoff/helena_chn.toml
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all synth floorplan scan place cts timing grt antenna route eco finish gds early check-floorplan ci clean
all: gds

# Content checksums: a stage reruns only when one of its inputs changed by
# content, because a checksum file is rewritten only when its sum differs.
# The key rules also run under make -n, so that a dry run lists the stages
# whose own keys changed. The stages after one of them follow in a real run
# when its database changes, which a dry run cannot tell.
.PHONY: FORCE
FORCE:
$(SUM_DIR)/%.md5: % FORCE
	+@mkdir -p $(dir $@)
	+@if [ -e $< ]; then md5sum $< > $@.new; else rm -f $@; fi
	+@if [ ! -e $@.new ] || cmp -s $@ $@.new; then rm -f $@.new; else mv $@.new $@; fi
sums = $(addprefix $(SUM_DIR)/,$(addsuffix .md5,$(1)))

# Recipe keys: the expanded text of each stage's recipe, which the variable
# STAGE_recipe holds, kept and compared like a checksum
$(SUM_DIR)/%.recipe: export STAGE_RECIPE = $(or $($*_recipe),$(error no variable $*_recipe for the key $@))
$(SUM_DIR)/%.recipe: FORCE
	+@mkdir -p $(dir $@)
	+@printf '%s\n' "$$STAGE_RECIPE" > $@.new
	+@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
stage_keys = $(call sums,$(2)) $(SUM_DIR)/$(1).recipe

# Run-time SRAM views
# The kit has a typical Liberty view only. flow/sram_views.py writes one for
# each corner, scaled as the kit's own cells scale, and holds every input to
# the block's slew limit in place of the view's 0.04 ns.
SRAM_INPUT_SLEW := 0.25
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_VIEWS := $(CORNERS:%=$(FLOW_DIR)/views/$(SRAM)_%.lib)
$(SRAM_VIEWS) &: $(SRAM_KIT_LIB) $(call sums,flow/sram_views.py)
	@mkdir -p $(dir $@)
	python3 flow/sram_views.py --cell-lib-dir $(KIT)/sky130_fd_sc_hd/lib --sram-lib $(SRAM_KIT_LIB) \
	  --input-slew $(SRAM_INPUT_SLEW) --out-dir $(FLOW_DIR)/views

# The LEF copy gives every input pin a gate area, so that antenna repair
# protects the nets into the macro.
$(SRAM_LEF): $(SRAM_KIT_LEF)
	@mkdir -p $(dir $@)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; pin=0; next} /^ *PORT/{pin=0} {print}' $< > $@

views: $(SRAM_LEF) $(SRAM_VIEWS)
.PHONY: views

# Synthesis
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/sky130hd/helena_chn/base
FLOW_SDC := constraints/helena_chn.flow.sdc constraints/helena_chn.func.sdc
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk $(FLOW_SDC)

synth: $(FLOW_DIR)/synth.odb
define synth_recipe
@mkdir -p $(LOG_DIR)
rm -rf $(FLOW_DIR)/orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile synth \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  PROJECT_DIR=$(PROJECT_DIR) \
  VERILOG_FILES="$(addprefix $(PROJECT_DIR)/,$(RTL_FILES))" \
  WORK_HOME=$(PROJECT_DIR)/$(FLOW_DIR)/orfs \
  SRAM_LEF=$(PROJECT_DIR)/$(SRAM_LEF) \
  SRAM_LIB=$(PROJECT_DIR)/$(SRAM_LIB) \
  LIB_FILES="$(SLOW_LIB) $(PROJECT_DIR)/$(SRAM_LIB)" \
  YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) \
  NUM_CORES=$(NUM_CORES) 2>&1 | tee $(LOG_DIR)/synth.log
cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_DIR)/synth.odb
endef
$(FLOW_DIR)/synth.odb: $(call stage_keys,synth,$(SYNTH_INPUTS) $(SRAM_LIB)) $(SRAM_LEF)
	$(synth_recipe)

# Own stages, each from the database of the stage before
STAGE_SETUP := flow/load.tcl flow/settings.tcl $(SRAM_VIEWS)

floorplan: $(FLOW_DIR)/floorplan.odb
floorplan_recipe = $(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl
$(FLOW_DIR)/floorplan.odb: $(call stage_keys,floorplan,$(FLOW_DIR)/synth.odb flow/floorplan.tcl $(STAGE_SETUP) $(FLOW_SDC))
	$(floorplan_recipe)

scan: $(FLOW_DIR)/scan.odb
scan_recipe = $(OPENROAD) -log $(LOG_DIR)/scan.log flow/scan.tcl
$(FLOW_DIR)/scan.odb: $(call stage_keys,scan,$(FLOW_DIR)/floorplan.odb flow/scan.tcl $(STAGE_SETUP) $(FLOW_SDC))
	$(scan_recipe)

place: $(FLOW_DIR)/place.odb
place_recipe = $(OPENROAD) -log $(LOG_DIR)/place.log flow/place.tcl && \
  MIRROR_STAGE=place $(OPENROAD) -log $(LOG_DIR)/place_mirror.log flow/mirror.tcl
$(FLOW_DIR)/place.odb: $(call stage_keys,place,$(FLOW_DIR)/scan.odb flow/place.tcl flow/stitch.tcl flow/ports.tcl flow/mirror.tcl $(STAGE_SETUP) $(FLOW_SDC))
	$(place_recipe)

cts: $(FLOW_DIR)/cts.odb
cts_recipe = $(OPENROAD) -log $(LOG_DIR)/cts.log flow/cts.tcl
$(FLOW_DIR)/cts.odb: $(call stage_keys,cts,$(FLOW_DIR)/place.odb flow/cts.tcl flow/east.tcl $(STAGE_SETUP) $(FLOW_SDC))
	$(cts_recipe)

timing: $(FLOW_DIR)/timing.odb
timing_recipe = $(OPENROAD) -log $(LOG_DIR)/timing.log flow/timing.tcl && \
  MIRROR_STAGE=timing $(OPENROAD) -log $(LOG_DIR)/timing_mirror.log flow/mirror.tcl
$(FLOW_DIR)/timing.odb: $(call stage_keys,timing,$(FLOW_DIR)/cts.odb flow/timing.tcl flow/mirror.tcl $(STAGE_SETUP) $(FLOW_SDC) constraints/helena_chn.shift.sdc)
	$(timing_recipe)

$(FLOW_DIR)/reports:
	mkdir -p $@

grt: $(FLOW_DIR)/grt.odb
grt_recipe = $(OPENROAD) -log $(LOG_DIR)/grt.log flow/grt.tcl
$(FLOW_DIR)/grt.odb: $(call stage_keys,grt,$(FLOW_DIR)/timing.odb flow/grt.tcl $(STAGE_SETUP) $(FLOW_SDC)) | $(FLOW_DIR)/reports
	$(grt_recipe)

antenna: $(FLOW_DIR)/antenna.odb
antenna_recipe = $(OPENROAD) -log $(LOG_DIR)/antenna.log flow/antenna.tcl
$(FLOW_DIR)/antenna.odb: $(call stage_keys,antenna,$(FLOW_DIR)/grt.odb flow/antenna.tcl $(STAGE_SETUP) $(FLOW_SDC)) | $(FLOW_DIR)/reports
	$(antenna_recipe)

# Detailed routing and finishing read no constraints, so they have no SDC key
route: $(FLOW_DIR)/route.odb $(FLOW_DIR)/reports/route_lanes.rpt
route_recipe = $(OPENROAD) -log $(LOG_DIR)/route.log flow/route.tcl
$(FLOW_DIR)/route.odb: $(call stage_keys,route,$(FLOW_DIR)/antenna.odb flow/route.tcl $(STAGE_SETUP))
	$(route_recipe)

# Lane budgets after routing and after the ECO
# The timing and ECO stages leave the east lanes out of repair, and the
# matched delay on east_clk is picked at the tree stage on placement
# estimates. The routed lanes are therefore held to the west band and the
# east window at every corner, on the stage's own extraction, before the
# next stage may start. A stage reruns only when its database changes, so
# the checks are order-only prerequisites.
LANE_CHECK := scripts/lane_skew.sh --extract --threads $(NUM_CORES)
LANE_SCRIPTS := scripts/lane_skew.sh scripts/clock_report.sh scripts/common.sh scripts/lane_skew.tcl scripts/clock_session.tcl
$(FLOW_DIR)/reports/%_lanes.rpt: $(FLOW_DIR)/%.odb $(LANE_SCRIPTS) constraints/helena_chn.func.sdc
	@mkdir -p $(dir $@)
	$(LANE_CHECK) --build $(FLOW_DIR)/lanes/$* $< | tee $@

eco: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/reports/eco_lanes.rpt
eco_recipe = $(OPENROAD) -log $(LOG_DIR)/eco.log flow/eco.tcl
$(FLOW_DIR)/eco.odb: $(call stage_keys,eco,$(FLOW_DIR)/route.odb flow/eco.tcl flow/balance.tcl $(STAGE_SETUP) $(FLOW_SDC)) | $(FLOW_DIR)/reports/route_lanes.rpt
	$(eco_recipe)

finish: $(FLOW_DIR)/final.odb
finish_recipe = $(OPENROAD) -log $(LOG_DIR)/finish.log flow/finish.tcl
$(FLOW_DIR)/final.odb: $(call stage_keys,finish,$(FLOW_DIR)/eco.odb flow/finish.tcl $(STAGE_SETUP)) | $(FLOW_DIR)/reports/eco_lanes.rpt
	$(finish_recipe)

# GDS, streamed by KLayout from the final DEF with the kit's cell and SRAM
# layouts. The layer file's LEF paths count from the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS := $(KIT)/sky130_sram_macros/gds/$(SRAM).gds
gds: $(FLOW_DIR)/final.gds
define gds_recipe
$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(PLATFORM_DIR)/sky130hd.lyt --output $(FLOW_DIR)/klayout.lyt \
  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
  --reference-dir $(FLOW_DIR)
klayout -zz -rd design_name=helena_chn -rd in_def=$(FLOW_DIR)/final.def \
  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(SRAM_GDS)" -rd seal_file="" \
  -rd out_file=$(FLOW_DIR)/final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/gds.log
endef
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(SUM_DIR)/gds.recipe
	$(gds_recipe)

# Checks on the placed design
early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(FLOW_DIR)/signoff-early --early $(FLOW_DIR)/place.odb

check-floorplan: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/place.odb
	CHECK_DATABASE=$(FLOW_DIR)/place.odb CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration
# The function checks run beside the flow, since neither waits for the
# other, and their log follows the flow's.
ci:
	@mkdir -p $(FLOW_DIR)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(FLOW_DIR)/signoff-only > $(FLOW_DIR)/signoff-only.log 2>&1 & function_checks=$$!; \
	$(MAKE) --no-print-directory place || status=1; \
	$(MAKE) --no-print-directory early || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	wait $$function_checks || status=1; \
	cat $(FLOW_DIR)/signoff-only.log; \
	if [ $$status -ne 0 ]; then echo "make ci: FAILED"; else echo "make ci: passed"; fi; \
	exit $$status

# Reference model: self-checks, then the bench's expected data
model:
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3 model/check_model.py
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py
.PHONY: model

# Picture of the placed layout for the README
runs/place.png: $(FLOW_DIR)/place.odb scripts/layout_picture.py
	echo "read_db $(FLOW_DIR)/place.odb; write_def $(FLOW_DIR)/place.def" > $(FLOW_DIR)/picture.tcl
	$(OPENROAD) $(FLOW_DIR)/picture.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW_DIR)/place.def $@ \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(SRAM_LEF)
picture: runs/place.png
.PHONY: picture

# Picture of the routed layout for the README
runs/route.png: $(FLOW_DIR)/final.odb scripts/layout_picture.py
	$${PYTHON_EXE:-python3} scripts/layout_picture.py --routing $(FLOW_DIR)/final.def $@ \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(SRAM_LEF)
route-picture: runs/route.png
.PHONY: route-picture

# Picture of the core clock tree over the floorplan
runs/clock_tree.png: $(FLOW_DIR)/final.odb scripts/tree_picture.tcl scripts/tree_picture.py
	TREE_DATABASE=$< TREE_TEXT=$(FLOW_DIR)/clock_tree.txt $(OPENROAD) scripts/tree_picture.tcl
	$${PYTHON_EXE:-python3} scripts/tree_picture.py $(FLOW_DIR)/clock_tree.txt $@
tree-picture: runs/clock_tree.png
.PHONY: tree-picture

include flow/release.mk
include flow/checks.mk

clean:
	rm -rf $(FLOW_DIR)
