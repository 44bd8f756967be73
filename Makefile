# Ortanique-HSC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Product: hsc in release 1.0's outline, or hsc_compact, the compact derivative, whose stages and checks stand
# in folders of their own
PRODUCTS := hsc hsc_compact
PRODUCT ?= hsc
export PRODUCT
product_tag = $(if $(filter hsc,$(1)),,-$(patsubst hsc_%,%,$(1)))
PRODUCT_TAG := $(call product_tag,$(PRODUCT))
PRODUCT_SETTINGS := $(if $(PRODUCT_TAG),flow/settings_$(PRODUCT).tcl)

include tools/tools.mk
-include mk/*.mk

BUILD := build
GRADE := $(BUILD)/grade
SYNTH_OUT := $(BUILD)/synth
FLOW_OUT ?= $(BUILD)/flow$(PRODUCT_TAG)
export FLOW_OUT
# Seed of the placer's draws
PLACE_SEED ?= 1
export PLACE_SEED
KIT := $(PDK_ROOT)/sky130A/libs.ref
STAMP := flow/stamp.sh
GDS_RUN := python3
CHECK_RUN := openroad -no_splash -threads 4 -exit

.PHONY: release-1.0 release-1.4 signoff-product $(addprefix signoff-,$(PRODUCTS)) $(addprefix signoff-layout-,$(PRODUCTS)) \
  $(addprefix signoff-cycles-,$(PRODUCTS)) integration-tables congestion-map test-trees path-classes help grade synth floorplan power scan global stitch spares place cts global-route route antenna fill eco gds layout-checks clock-tree clock-layers capture-hold utilization layout-faults signoff report picture checks check-floorplan early ci ci-flow ci-equiv ci-early clean-flow FORCE

help:
	@echo "make grade       graded Liberty views and the run-time macro views in $(GRADE)"
	@echo "make synth       netlist and cell counts by unit in $(SYNTH_OUT)"
	@echo "make floorplan   die, macros and pins; power, scan, global, stitch, spares and place follow in that order"
	@echo "make cts         clock tree with timing repair; global-route, route, antenna, fill and eco follow in that order"
	@echo "make gds         GDS of the final layout in $(FLOW_OUT)/hsc.gds"
	@echo "make layout-checks  insertion and skew, clock layers, SRAM capture hold and utilization of the final layout"
	@echo "make layout-faults  each layout check on a damaged copy, where it must fail"
	@echo "make signoff     every changed stage to GDS, the whole sign-off run and the project's own checks"
	@echo "make report      placed timing of the functional mode in $(FLOW_OUT)/reports"
	@echo "make picture     layout pictures of the placed and the routed design in doc/images"
	@echo "make ci-flow     synthesis to the stitched global placement, with the flow's checks"
	@echo "make ci-equiv    equivalence of the stitched netlist with the RTL"
	@echo "make ci-early    sign-off's early run on the stitched placement"

# Grade
GRADE_SOURCES := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                 $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                 $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                 $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                 $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
                 $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                 $(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

$(GRADE)/inputs.sha: FORCE
	@$(STAMP) $@ "grade" flow/grade.tcl $(GRADE_SOURCES)

$(GRADE)/done: $(GRADE)/inputs.sha
	tclsh flow/grade.tcl $(GRADE) | tee $(GRADE)/grade.log
	touch $@

grade: $(GRADE)/done

# Synthesis
RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's#//.*##' -e 's/\#.*//' $(RTL_LIST) | tr -s ' \t' '\n' | grep -v '^[-+]' | grep .)
SYNTH_CONSTRAINTS := constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl
CONSTRAINTS := $(SYNTH_CONSTRAINTS) constraints/shift.sdc constraints/flow.sdc

$(SYNTH_OUT)/inputs.sha: FORCE $(GRADE)/done
	@$(STAMP) $@ "$(SYNTH_VERSION)" $(SYNTH_SCRIPT) $(RTL_LIST) $(RTL_FILES) $(SYNTH_CONSTRAINTS) $(GRADE)/*.lib

$(SYNTH_OUT)/hsc.v: $(SYNTH_OUT)/inputs.sha
	$(SYNTH_RUN) $(SYNTH_OUT) $(RTL_LIST) netlist 2>&1 | tee $(SYNTH_OUT)/synth.log
	$(SYNTH_RUN) $(SYNTH_OUT) $(RTL_LIST) units 2>&1 | tee $(SYNTH_OUT)/units.log

synth: $(SYNTH_OUT)/hsc.v

# Flow stages
# Each stage reads the database of the one before and is redone only when the content of an input changed
# A trial's settings file (FLOW_TRIAL), which the settings source last, is an input of every stage too
FLOW_COMMON := flow/settings.tcl $(PRODUCT_SETTINGS) $(CONSTRAINTS) $(GRADE)/inputs.sha $(FLOW_TRIAL)

define flow_stage
$(FLOW_OUT)/$(1).sha: FORCE $(3)
	@$$(STAMP) $$@ "$$(PNR_VERSION) seed $$(PLACE_SEED)" flow/$(2).tcl $(FLOW_COMMON) $(3)

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).sha
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$$(PNR_RUN) flow/$(2).tcl 2>&1 | tee $(FLOW_OUT)/logs/$(1).log

endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(SYNTH_OUT)/hsc.v flow/pins.txt))
$(eval $(call flow_stage,2_power,power,$(FLOW_OUT)/1_floorplan.odb))
$(eval $(call flow_stage,3_scan,scan_swap,$(FLOW_OUT)/2_power.odb))
$(eval $(call flow_stage,4_global,global,$(FLOW_OUT)/3_scan.odb))
$(eval $(call flow_stage,5_stitch,scan_stitch,$(FLOW_OUT)/4_global.odb))
$(eval $(call flow_stage,5_spares,spares,$(FLOW_OUT)/5_stitch.odb))
$(eval $(call flow_stage,6_place,place,$(FLOW_OUT)/5_spares.odb flow/scan_tree.tcl))
$(eval $(call flow_stage,7_cts,cts,$(FLOW_OUT)/6_place.odb flow/clock_trunk.tcl))
$(eval $(call flow_stage,8_global_route,global_route,$(FLOW_OUT)/7_cts.odb))
$(eval $(call flow_stage,9_route,route,$(FLOW_OUT)/8_global_route.odb))
$(eval $(call flow_stage,11_fill,fill,$(FLOW_OUT)/10_antenna.odb))
$(eval $(call flow_stage,12_eco,eco,$(FLOW_OUT)/11_fill.odb))

# Antenna repair
# The router's own antenna check passes long met4 wires into the SRAM inputs that the technology LEF's rules
# break, so an open checker reads each routed DEF, and the stage buffers the gate pins that it lists, for
# at most two rounds
ANTENNA_CHECK = ANTENNA_DEF=$(FLOW_OUT)/$$from.def ANTENNA_REPORT=$(FLOW_OUT)/reports/antenna_$$round.rpt \
                ANTENNA_PINS=$(FLOW_OUT)/reports/antenna_pins.txt $(CHECK_RUN) flow/antenna_check.tcl
$(FLOW_OUT)/10_antenna.sha: FORCE $(FLOW_OUT)/9_route.odb
	@$(STAMP) $@ "$(PNR_VERSION)" flow/antenna.tcl flow/antenna_check.tcl $(FLOW_COMMON) $(FLOW_OUT)/9_route.odb

$(FLOW_OUT)/10_antenna.odb: $(FLOW_OUT)/10_antenna.sha
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	from=9_route; \
	for round in 1 2 3; do \
	  $(ANTENNA_CHECK) 2>&1 | tee $(FLOW_OUT)/logs/antenna_check_$$round.log; \
	  if [ ! -s $(FLOW_OUT)/reports/antenna_pins.txt ]; then break; fi; \
	  if [ $$round -eq 3 ]; then echo "flow: antenna faults are left after two rounds of repair"; exit 1; fi; \
	  ANTENNA_FROM=$$from $(PNR_RUN) flow/antenna.tcl 2>&1 | tee $(FLOW_OUT)/logs/10_antenna_$$round.log; \
	  from=10_antenna; \
	done; \
	if [ $$from = 9_route ]; then \
	  cp $(FLOW_OUT)/9_route.def $(FLOW_OUT)/10_antenna.def; \
	  cp $(FLOW_OUT)/9_route.odb $(FLOW_OUT)/10_antenna.odb; \
	fi

floorplan: $(FLOW_OUT)/1_floorplan.odb
power: $(FLOW_OUT)/2_power.odb
scan: $(FLOW_OUT)/3_scan.odb
global: $(FLOW_OUT)/4_global.odb
stitch: $(FLOW_OUT)/5_stitch.odb
spares: $(FLOW_OUT)/5_spares.odb
place: $(FLOW_OUT)/6_place.odb
cts: $(FLOW_OUT)/7_cts.odb
global-route: $(FLOW_OUT)/8_global_route.odb
route: $(FLOW_OUT)/9_route.odb
antenna: $(FLOW_OUT)/10_antenna.odb
fill: $(FLOW_OUT)/11_fill.odb
eco: $(FLOW_OUT)/12_eco.odb

# GDS from the final DEF, with the kit's cell and SRAM layouts as installed
$(FLOW_OUT)/hsc.gds: $(FLOW_OUT)/12_eco.odb flow/gds.py
	$(GDS_RUN) flow/gds.py $(FLOW_OUT)/12_eco.def $@ 2>&1 | tee $(FLOW_OUT)/logs/gds.log

gds: $(FLOW_OUT)/hsc.gds

# Layout checks of the final database
# Insertion delay and skew, clock layers, SRAM capture hold and utilization, each in its own session
layout-checks: clock-tree clock-layers capture-hold utilization

clock-tree clock-layers capture-hold utilization: $(FLOW_OUT)/12_eco.odb
	mkdir -p $(FLOW_OUT)/logs
	$(PNR_RUN) scripts/$(subst -,_,$@).tcl 2>&1 | tee $(FLOW_OUT)/logs/$(subst -,_,$@).log

# Each layout check on a damaged copy of the final database, where it must fail with its own verdict
LAYOUT_FAULTS := clock_tree clock_layers capture_hold utilization
layout-faults: $(FLOW_OUT)/12_eco.odb
	mkdir -p $(FLOW_OUT)/logs
	for check in $(LAYOUT_FAULTS); do \
	  DAMAGE=$$check $(PNR_RUN) scripts/damage.tcl > $(FLOW_OUT)/logs/damage_$$check.log 2>&1 || { echo "$$check: the damaged copy was not made"; exit 1; }; \
	  grep '^damage:' $(FLOW_OUT)/logs/damage_$$check.log; \
	  status=0; \
	  CHECK_STAGE=faults/$$check $(PNR_RUN) scripts/$$check.tcl > $(FLOW_OUT)/logs/fault_$$check.log 2>&1 || status=$$?; \
	  verdict="$$(echo $$check | tr _ ' '): FAIL"; \
	  if [ $$status -ne 0 ] && grep -q "^$$verdict" $(FLOW_OUT)/logs/fault_$$check.log; then \
	    grep "^$$verdict" $(FLOW_OUT)/logs/fault_$$check.log | head -3; \
	    echo "$$check: fails on the damaged copy, as it must"; \
	  else \
	    echo "$$check: does not fail on the damaged copy (exit $$status), log in $(FLOW_OUT)/logs/fault_$$check.log"; \
	    exit 1; \
	  fi; \
	done

# Routing demand of the global route
# A picture of the channel between macro rows b and c, with the gcells at edges over their adjusted capacity
# in white, and the nets that pass the channel's east mouth by unit and layer
CONGESTION_WINDOW ?= 700 520 2560 920
MOUTH_WINDOW ?= 2011 567 2100 757
congestion-map: $(FLOW_OUT)/8_global_route.odb
	mkdir -p $(FLOW_OUT)/logs doc/images
	CHECK_STAGE=8_global_route MAP_DATA=$(FLOW_OUT)/reports/congestion_map.txt $(PNR_RUN) scripts/congestion_map.tcl 2>&1 | tee $(FLOW_OUT)/logs/congestion_map.log
	python3 scripts/congestion_map.py $(FLOW_OUT)/reports/congestion_map.txt $(FLOW_OUT)/reports/congestion_repaired.rpt \
	  doc/images/hsc_congestion_channel.png $(CONGESTION_WINDOW) 3 2>&1 | tee -a $(FLOW_OUT)/logs/congestion_map.log
	CHECK_STAGE=8_global_route WINDOW="$(MOUTH_WINDOW)" $(PNR_RUN) scripts/channel_demand.tcl 2>&1 | tee $(FLOW_OUT)/logs/channel_demand.log

# Setup path classes of a stage: the endpoints within PATH_SLACK_MAX of failing, grouped by start and end unit
PATH_STAGE ?= 12_eco
path-classes: $(FLOW_OUT)/$(PATH_STAGE).odb
	mkdir -p $(FLOW_OUT)/logs
	CHECK_STAGE=$(PATH_STAGE) $(if $(filter 9_route 10_antenna 11_fill 12_eco,$(PATH_STAGE)),PATH_SPEF=$(FLOW_OUT)/reports/eco.spef) \
	  $(PNR_RUN) scripts/path_classes.tcl 2>&1 | tee $(FLOW_OUT)/logs/path_classes_$(PATH_STAGE).log

# Test control trees of the final layout in the shift mode, at the slow and the fast corner
test-trees: $(FLOW_OUT)/12_eco.odb
	mkdir -p $(FLOW_OUT)/logs
	for corner in slow fast; do \
	  DB=$(FLOW_OUT)/12_eco.odb CORNER=$$corner SDC=constraints/shift.sdc WIRES=$(FLOW_OUT)/reports/eco.spef TREE=1 \
	    $(PNR_RUN) scripts/test_trees.tcl 2>&1 | grep '^report '; \
	done | tee $(FLOW_OUT)/logs/test_trees.log

# Placed timing in the functional mode
report: $(FLOW_OUT)/6_place.odb
	$(PNR_RUN) flow/report.tcl 2>&1 | tee $(FLOW_OUT)/logs/report.log

# Picture of the placed design
doc/images/hsc_placed.png: $(FLOW_OUT)/6_place.odb flow/picture.tcl
	mkdir -p doc/images
	PICTURE_DEF=$(FLOW_OUT)/6_place.def PICTURE_IMAGE=$(CURDIR)/$@ $(PICTURE_RUN) flow/picture.tcl

# Picture of the routed design, narrower so that the wires keep it small
doc/images/hsc_routed.png: $(FLOW_OUT)/12_eco.odb flow/picture.tcl
	mkdir -p doc/images
	PICTURE_ROUTING=1 PICTURE_WIDTH=600 PICTURE_DEF=$(FLOW_OUT)/12_eco.def PICTURE_IMAGE=$(CURDIR)/$@ $(PICTURE_RUN) flow/picture.tcl

# Picture of the final layout with the spare groups highlighted
doc/images/hsc_spares.png: $(FLOW_OUT)/12_eco.odb flow/picture.tcl
	mkdir -p doc/images
	PICTURE_HIGHLIGHT="spare_*" PICTURE_DEF=$(FLOW_OUT)/12_eco.def PICTURE_IMAGE=$(CURDIR)/$@ $(PICTURE_RUN) flow/picture.tcl

picture: doc/images/hsc_placed.png doc/images/hsc_routed.png doc/images/hsc_spares.png

# Tables of the integration notes: the spare groups and each APB input's register, from the final layout
integration-tables: $(FLOW_OUT)/12_eco.odb scripts/integration_tables.tcl
	TABLE_OUT=doc $(PNR_RUN) scripts/integration_tables.tcl 2>&1 | tee $(FLOW_OUT)/logs/integration_tables.log

# Flow checks on the stitched global placement
CHECK_STAGE := 5_stitch
checks: $(FLOW_OUT)/$(CHECK_STAGE).odb
	for mode in func shift flow; do \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=constraints/$$mode.sdc $(PNR_RUN) flow/check_constraints.tcl 2>&1 | tee $(FLOW_OUT)/logs/check_$$mode.log; \
	done
	CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) flow/check_layout.tcl 2>&1 | tee $(FLOW_OUT)/logs/check_layout.log

# Floorplan, spares and scan check on the placement with its spare cells
FLOORPLAN_STAGE := 5_spares
check-floorplan: $(FLOW_OUT)/$(FLOORPLAN_STAGE).odb
	CHECK_STAGE=$(FLOORPLAN_STAGE) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_OUT)/logs/check_floorplan_$(FLOORPLAN_STAGE).log

# Sign-off's early run on the stitched placement
early: $(FLOW_OUT)/5_stitch.odb
	signoff run signoff/$(PRODUCT).toml --early $(FLOW_OUT)/5_stitch.def --out build/signoff/$(PRODUCT)-early

# Release 1.0's layout
# Sign-off's frozen check holds the outline and pins against release 1.0's routed DEF, which make rebuilds from
# its release commit in a worktree of its own and checks byte for byte before use
RELEASE_1_0 := $(BUILD)/release-1.0
RELEASE_1_0_COMMIT := 452668c
RELEASE_1_0_DEF := $(RELEASE_1_0)/build/flow/12_eco.def

# Worktree of an earlier release's commit under build/, checked to stand at that commit
# A build folder kept from another checkout holds a worktree whose link this repository does not know: it is
# removed and added again.
# $(1) folder, $(2) commit
define release_worktree
	if [ -e $(1)/.git ] && ! git -C $(1) rev-parse --git-dir > /dev/null 2>&1; then rm -rf $(1); git worktree prune; fi
	if [ ! -e $(1)/.git ]; then git worktree add --detach $(1) $(2); fi
	test "$$(git -C $(1) rev-parse --short=7 HEAD)" = $(2)
	mkdir -p $(1)/build
endef

$(RELEASE_1_0)/def.ok: flow/release-1.0.sha256
	$(call release_worktree,$(RELEASE_1_0),$(RELEASE_1_0_COMMIT))
	$(MAKE) -C $(RELEASE_1_0) build/flow/12_eco.odb FLOW_OUT=build/flow
	cd $(RELEASE_1_0) && sha256sum -c $(CURDIR)/flow/release-1.0.sha256
	touch $@

release-1.0: $(RELEASE_1_0)/def.ok

# Release 1.4's layout
# The compact derivative's frozen check holds its ports and pin order against release 1.4's routed DEF, rebuilt
# the same way from release 1.4's commit
RELEASE_1_4 := $(BUILD)/release-1.4
RELEASE_1_4_COMMIT := 9fa5a51

$(RELEASE_1_4)/def.ok: flow/release-1.4.sha256
	$(call release_worktree,$(RELEASE_1_4),$(RELEASE_1_4_COMMIT))
	$(MAKE) -C $(RELEASE_1_4) build/flow/12_eco.odb FLOW_OUT=build/flow PRODUCT=hsc
	cd $(RELEASE_1_4) && sha256sum -c $(CURDIR)/flow/release-1.4.sha256
	touch $@

release-1.4: $(RELEASE_1_4)/def.ok

# Sign-off
# Build both products' layouts and the releases' layouts that their frozen checks read, then run each
# product's whole sign-off and the project's own checks on its netlist and layout. Each product's layout with
# the metal-only change of TILE_CYCLES_MAX is built from it and signed off the same way. Two runs go side by
# side, and a failure of any of them fails the target after all have run.
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
FROZEN_hsc := $(RELEASE_1_0)/def.ok
FROZEN_hsc_compact := $(RELEASE_1_4)/def.ok
SIGNOFF_LOGS := $(foreach product,$(PRODUCTS),$(BUILD)/flow$(call product_tag,$(product))/logs/signoff_product.log \
  $(BUILD)/spare_change/cycles_max$(call product_tag,$(product))/logs/signoff_change.log)

# The change's patched copy and its synthesis serve both changed layouts, so they are built first as well
signoff: $(GRADE)/done $(SYNTH_OUT)/hsc.v $(CYCLES_SRC)/done $(CYCLES)/synth/hsc.v
	status=0; \
	$(MAKE) -k -j 2 $(addprefix signoff-layout-,$(PRODUCTS)) || status=1; \
	$(MAKE) -k -j 2 $(addprefix signoff-,$(PRODUCTS)) $(addprefix signoff-cycles-,$(PRODUCTS)) || status=1; \
	for log in $(SIGNOFF_LOGS); do \
	  echo "signoff: log in $$log"; \
	  grep -E '^SIGNOFF |FAIL' $$log || echo "signoff: $$log has no verdict"; \
	done; \
	exit $$status

$(addprefix signoff-,$(PRODUCTS)): signoff-%:
	mkdir -p $(BUILD)/flow$(call product_tag,$*)/logs
	$(MAKE) signoff-product PRODUCT=$* FLOW_OUT=$(BUILD)/flow$(call product_tag,$*) \
	  > $(BUILD)/flow$(call product_tag,$*)/logs/signoff_product.log 2>&1

# Each product's layout and its changed layout, built before the sign-offs so that no two makes build one folder
$(addprefix signoff-layout-,$(PRODUCTS)): signoff-layout-%:
	$(MAKE) $(BUILD)/flow$(call product_tag,$*)/hsc.gds cycles-eco PRODUCT=$* FLOW_OUT=$(BUILD)/flow$(call product_tag,$*)

$(addprefix signoff-cycles-,$(PRODUCTS)): signoff-cycles-%:
	mkdir -p $(BUILD)/spare_change/cycles_max$(call product_tag,$*)/logs
	$(MAKE) cycles-signoff-product PRODUCT=$* FLOW_OUT=$(BUILD)/flow$(call product_tag,$*) \
	  > $(BUILD)/spare_change/cycles_max$(call product_tag,$*)/logs/signoff_change.log 2>&1

# One product: its layout, the release layout of its frozen check, the sign-off and the own checks
signoff-product: $(FLOW_OUT)/hsc.gds $(FROZEN_$(PRODUCT))
	mkdir -p $(FLOW_OUT)/logs
	status=0; \
	echo "signoff: $(PRODUCT), log in $(FLOW_OUT)/logs/signoff.log"; \
	signoff run signoff/$(PRODUCT).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(FLOW_OUT)/logs/signoff.log 2>&1 || status=1; \
	grep -v '^        pass' $(FLOW_OUT)/logs/signoff.log; \
	$(MAKE) -k layout-checks project-checks SCAN_NETLIST=$(FLOW_OUT)/12_eco.v || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_STAGE=12_eco || status=1; \
	exit $$status

# Continuous integration
ci: ci-flow ci-equiv ci-early

ci-flow: checks check-floorplan

ci-equiv: equiv

ci-early: early

include tools/equiv.mk

clean-flow:
	rm -rf $(FLOW_OUT)

FORCE:
