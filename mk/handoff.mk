# Hand-off views for the payload top

# Each product's views stand in a folder of their own: build/handoff for hsc, build/handoff-compact for the
# compact derivative
HANDOFF_OUT ?= build/handoff$(PRODUCT_TAG)
comma := ,
HANDOFF_STAMP := flow/stamp.sh
HANDOFF_GRADE := build/grade
HANDOFF_OPEN_RUN := openroad -threads 4 -no_splash -exit
HANDOFF_OPEN_VERSION := $(shell openroad -version 2>/dev/null | head -1)

# Final routed database, its DEF and the GDS: the product's layout with the metal-only change of
# TILE_CYCLES_MAX, which make signoff builds from the product's flow
# These are inputs only: no rule here rebuilds a layout, and a missing or changed file shows in the stamps
HANDOFF_START := build/flow$(PRODUCT_TAG)
HANDOFF_CHANGE := build/spare_change/cycles_max$(PRODUCT_TAG)
HANDOFF_DB ?= $(HANDOFF_CHANGE)/eco.odb
HANDOFF_DEF ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS ?= $(HANDOFF_CHANGE)/hsc.gds

# Sign-off run of the same layout, whose figures the reports are compared with
HANDOFF_SIGNOFF ?= build/signoff/$(PRODUCT)_cycles_max

# Corners and the kit's extraction rules of each
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min
HANDOFF_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre

HANDOFF_SRAM_LIBS := $(HANDOFF_GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                     $(HANDOFF_GRADE)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
HANDOFF_CORNER_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_GRADE)/sky130_fd_sc_hd__$(corner).lib)
HANDOFF_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef $(HANDOFF_GRADE)/runtime/*.lef
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/hsc_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/hsc_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_OUT)/hsc.gds $(HANDOFF_OUT)/hsc.lef $(HANDOFF_OUT)/hsc.v $(HANDOFF_OUT)/hsc.sdc \
                 $(HANDOFF_SPEFS) $(HANDOFF_LIBS)
HANDOFF_REPORTS := $(HANDOFF_OUT)/hsc_slack.txt $(HANDOFF_OUT)/hsc_clock_layers.txt $(HANDOFF_OUT)/hsc_parasitics.txt \
                   $(HANDOFF_OUT)/hsc_slack_75mhz.txt
HANDOFF_PIN_TABLE := $(if $(filter hsc,$(PRODUCT)),,$(HANDOFF_OUT)/hsc_pins_compare.txt)
HANDOFF_NEXT_TABLES := $(if $(filter hsc_compact,$(PRODUCT)),$(HANDOFF_OUT)/hsc_pins_compare_1.5.txt \
                       $(HANDOFF_OUT)/hsc_arcs_compare_1.5.txt)
HANDOFF_COMPARISONS := $(HANDOFF_OUT)/hsc_lef_compare.txt $(HANDOFF_PIN_TABLE) $(HANDOFF_OUT)/hsc_arcs_compare.txt \
                       $(HANDOFF_NEXT_TABLES) $(HANDOFF_OUT)/hsc_layers_compare.txt \
                       $(HANDOFF_OUT)/hsc_lef_compare_start.txt $(HANDOFF_OUT)/hsc_arcs_compare_start.txt
HANDOFF_OPEN_DB := $(HANDOFF_OUT)/open/hsc.odb
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_OUT=$(HANDOFF_OUT) \
              HANDOFF_OPEN_DB=$(HANDOFF_OPEN_DB)

.PHONY: handoff handoff-views handoff-check handoff-check-fault handoff-faults handoff-compare-faults handoff-pin-faults \
        handoff-move-faults \
        release-1.3 release-1.4-views release-1.5 release-1.5-views

# Release 1.3's abstract and timing views
# The views are compared with release 1.3's, which make rebuilds from its release commit in a worktree of its
# own: the changed routed database first, whose DEF is checked byte for byte, and then the abstract and the
# timing view of each corner. The release's make runs without this make's command-line settings, because
# a HANDOFF_OUT or HANDOFF_SIGNOFF given here would otherwise reach it.
RELEASE_1_3 := build/release-1.3
RELEASE_1_3_COMMIT := 1e92001
RELEASE_1_3_OUT := build/handoff-1.3
RELEASE_1_3_LEF := $(RELEASE_1_3)/$(RELEASE_1_3_OUT)/hsc.lef
RELEASE_1_3_LIB = $(RELEASE_1_3)/$(RELEASE_1_3_OUT)/hsc_$(1).lib
RELEASE_1_3_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u HANDOFF_STAGE -u HANDOFF_SIGNOFF \
                   $(MAKE) -C $(RELEASE_1_3) FLOW_OUT=build/flow

$(RELEASE_1_3)/def.ok: flow/release-1.3.sha256
	$(call release_worktree,$(RELEASE_1_3),$(RELEASE_1_3_COMMIT))
	$(RELEASE_1_3_MAKE) build/halt_on_error/eco.odb
	cd $(RELEASE_1_3) && sha256sum -c $(CURDIR)/flow/release-1.3.sha256
	touch $@

$(RELEASE_1_3)/views.ok: $(RELEASE_1_3)/def.ok
	$(RELEASE_1_3_MAKE) HANDOFF_DB=build/halt_on_error/eco.odb HANDOFF_DEF=build/halt_on_error/eco.def \
	  HANDOFF_GDS=build/halt_on_error/hsc.gds HANDOFF_OUT=$(RELEASE_1_3_OUT) \
	  $(RELEASE_1_3_OUT)/hsc.lef $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_1_3_OUT)/hsc_$(corner).lib)
	touch $@

release-1.3: $(RELEASE_1_3)/views.ok

# Release 1.4's abstract and timing views
# The compact derivative's views are compared with release 1.4's, which release 1.4's own make writes into
# build/handoff of its worktree from the routed database there. That database is only read: the rule stops
# unless the worktree is the one that make release-1.4 builds, at the release commit, with the DEF of the
# release's SHA-256. The release's make runs without this make's settings, which would otherwise reach it
# through the environment.
RELEASE_1_4_TREE := build/release-1.4
RELEASE_1_4_OUT := build/handoff
RELEASE_1_4_LEF := $(RELEASE_1_4_TREE)/$(RELEASE_1_4_OUT)/hsc.lef
RELEASE_1_4_LIB = $(RELEASE_1_4_TREE)/$(RELEASE_1_4_OUT)/hsc_$(1).lib
RELEASE_1_4_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u HANDOFF_STAGE -u HANDOFF_SIGNOFF -u HANDOFF_DB \
                   -u HANDOFF_DEF -u HANDOFF_GDS -u HANDOFF_OUT -u PRODUCT -u FLOW_TRIAL \
                   $(MAKE) -C $(RELEASE_1_4_TREE) FLOW_OUT=build/flow

$(RELEASE_1_4_TREE)/views.ok: flow/release-1.4.sha256
	test $(RELEASE_1_4_TREE) = $(RELEASE_1_4)
	test "$$(git -C $(RELEASE_1_4_TREE) rev-parse --short=7 HEAD 2> /dev/null)" = $(RELEASE_1_4_COMMIT) \
	  || { echo "handoff: $(RELEASE_1_4_TREE) is no worktree at $(RELEASE_1_4_COMMIT), which make release-1.4 builds"; exit 1; }
	cd $(RELEASE_1_4_TREE) && sha256sum -c $(CURDIR)/flow/release-1.4.sha256 \
	  || { echo "handoff: release 1.4's DEF is missing or changed, make release-1.4 builds it"; exit 1; }
	$(RELEASE_1_4_MAKE) HANDOFF_OUT=$(RELEASE_1_4_OUT) \
	  $(RELEASE_1_4_OUT)/hsc.lef $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_1_4_OUT)/hsc_$(corner).lib)
	touch $@

release-1.4-views: $(RELEASE_1_4_TREE)/views.ok

# Release 1.5's compact abstract and timing views
# The compact derivative's next release places its macros anew, and its pins may move along their edges, so its
# views are also compared with release 1.5's compact views. Make rebuilds release 1.5's compact layout from the
# release commit in a worktree of its own and checks its DEF byte for byte. Release 1.5's own make then writes
# the abstract and the timing view of each corner into build/handoff-compact of that worktree. It runs without
# this make's settings, which would otherwise reach it through the environment.
RELEASE_1_5 := build/release-1.5
RELEASE_1_5_COMMIT := 2b99473
RELEASE_1_5_FLOW := build/flow-compact
RELEASE_1_5_OUT := build/handoff-compact
RELEASE_1_5_LEF := $(RELEASE_1_5)/$(RELEASE_1_5_OUT)/hsc.lef
RELEASE_1_5_LIB = $(RELEASE_1_5)/$(RELEASE_1_5_OUT)/hsc_$(1).lib
RELEASE_1_5_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u HANDOFF_STAGE -u HANDOFF_SIGNOFF -u HANDOFF_DB \
                   -u HANDOFF_DEF -u HANDOFF_GDS -u HANDOFF_OUT -u PRODUCT -u FLOW_TRIAL -u PLACE_SEED \
                   $(MAKE) -C $(RELEASE_1_5) FLOW_OUT=$(RELEASE_1_5_FLOW) PRODUCT=hsc_compact

$(RELEASE_1_5)/def.ok: flow/release-1.5.sha256
	$(call release_worktree,$(RELEASE_1_5),$(RELEASE_1_5_COMMIT))
	$(RELEASE_1_5_MAKE) $(RELEASE_1_5_FLOW)/12_eco.odb
	cd $(RELEASE_1_5) && sha256sum -c $(CURDIR)/flow/release-1.5.sha256
	touch $@

$(RELEASE_1_5)/views.ok: $(RELEASE_1_5)/def.ok
	$(RELEASE_1_5_MAKE) HANDOFF_OUT=$(RELEASE_1_5_OUT) \
	  $(RELEASE_1_5_OUT)/hsc.lef $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_1_5_OUT)/hsc_$(corner).lib)
	touch $@

release-1.5: $(RELEASE_1_5)/def.ok

release-1.5-views: $(RELEASE_1_5)/views.ok

# Release whose abstract and timing arcs each product's are compared with
# hsc's against release 1.3's; the compact derivative's against release 1.4's, whose pins it keeps on the same
# edges in the same order
HANDOFF_RELEASE := $(if $(filter hsc,$(PRODUCT)),1_3,1_4)
HANDOFF_RELEASE_NAME := release $(subst _,.,$(HANDOFF_RELEASE))
HANDOFF_RELEASE_COMMIT = $(RELEASE_$(HANDOFF_RELEASE)_COMMIT)
HANDOFF_RELEASE_OK := $(if $(filter 1_3,$(HANDOFF_RELEASE)),$(RELEASE_1_3),$(RELEASE_1_4_TREE))/views.ok
HANDOFF_RELEASE_LEF := $(RELEASE_$(HANDOFF_RELEASE)_LEF)
HANDOFF_RELEASE_LIB = $(call RELEASE_$(HANDOFF_RELEASE)_LIB,$(1))

# Views of both products, each in a make of its own, or of the product that PRODUCT names
# Both products are built, and a failure of either fails the target after both have run. A folder or layout
# given without PRODUCT would serve both products, so the target stops on one.
HANDOFF_GIVEN := $(foreach name,HANDOFF_OUT HANDOFF_DB HANDOFF_DEF HANDOFF_GDS HANDOFF_SIGNOFF, \
                   $(if $(filter command environment,$(firstword $(origin $(name)))),$(name)))

ifeq ($(origin PRODUCT),file)
handoff:
	$(if $(strip $(HANDOFF_GIVEN)),echo "handoff: $(strip $(HANDOFF_GIVEN)) given without PRODUCT would serve both products"; exit 1)
	status=0; \
	$(foreach product,$(PRODUCTS),$(MAKE) handoff PRODUCT=$(product) FLOW_OUT=build/flow$(call product_tag,$(product)) || status=1; ) \
	exit $$status
else
handoff: handoff-views
endif

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_OUT)/check.log $(HANDOFF_REPORTS) $(HANDOFF_COMPARISONS)

# Layers of the GDS against the product's start layout, which the change may differ from in the metal masks
# alone; the comparison fails on any base layer
$(HANDOFF_OUT)/layers.sha: FORCE
	@$(HANDOFF_STAMP) $@ "layers" scripts/gds_layers.py $(HANDOFF_START)/hsc.gds $(HANDOFF_GDS)

$(HANDOFF_OUT)/hsc_layers_compare.txt: $(HANDOFF_OUT)/layers.sha
	mkdir -p $(HANDOFF_OUT)/logs
	python3 scripts/gds_layers.py --threads 4 --top hsc --table $@.new $(HANDOFF_START)/hsc.gds $(HANDOFF_GDS) 2>&1 \
	  | tee $(HANDOFF_OUT)/logs/layers.log
	mv $@.new $@

# GDS as the flow wrote it
$(HANDOFF_OUT)/gds.sha: FORCE
	@$(HANDOFF_STAMP) $@ "gds" $(HANDOFF_GDS)

$(HANDOFF_OUT)/hsc.gds: $(HANDOFF_OUT)/gds.sha
	cp $(HANDOFF_GDS) $@

# Abstract and netlist
$(HANDOFF_OUT)/abstract.sha: FORCE
	@$(HANDOFF_STAMP) $@ "$(PNR_VERSION)" flow/handoff.tcl $(HANDOFF_DB)

$(HANDOFF_OUT)/hsc.lef $(HANDOFF_OUT)/hsc.v &: $(HANDOFF_OUT)/abstract.sha
	mkdir -p $(HANDOFF_OUT)/logs
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/abstract.log

# Layout from the DEF for the open extractor and timer, which sign-off uses too
$(HANDOFF_OUT)/layout.sha: FORCE
	@$(HANDOFF_STAMP) $@ "$(HANDOFF_OPEN_VERSION)" flow/handoff_layout.tcl flow/settings.tcl $(HANDOFF_DEF) $(HANDOFF_LEFS)

$(HANDOFF_OPEN_DB): $(HANDOFF_OUT)/layout.sha
	mkdir -p $(HANDOFF_OUT)/logs
	$(HANDOFF_ENV) $(HANDOFF_OPEN_RUN) flow/handoff_layout.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/layout.log

# Functional constraints without the ports' driving cell, for the timing views
$(HANDOFF_OUT)/views.sdc: constraints/func.sdc constraints/common.sdc
	mkdir -p $(HANDOFF_OUT)
	grep -qx 'source constraints/common.sdc' constraints/func.sdc
	sed -e '/^source constraints\/common.sdc$$/{r constraints/common.sdc' -e 'd}' constraints/func.sdc \
	  | grep -v '^set_driving_cell ' > $@.new
	! grep -n 'set_driving_cell\|^source constraints/' $@.new
	mv $@.new $@

# Parasitics and timing view of each corner, each in a session of its own
define handoff_corner
$(HANDOFF_OUT)/parasitics_$(1).sha: FORCE $(HANDOFF_OPEN_DB)
	@$$(HANDOFF_STAMP) $$@ "$$(HANDOFF_OPEN_VERSION)" flow/handoff_parasitics.tcl $(HANDOFF_OPEN_DB) $(call HANDOFF_RULES,$(1))

$(HANDOFF_OUT)/hsc_$(1).spef: $(HANDOFF_OUT)/parasitics_$(1).sha
	$$(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_RULES=$(call HANDOFF_RULES,$(1)) \
	  $$(HANDOFF_OPEN_RUN) flow/handoff_parasitics.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/parasitics_$(1).log

$(HANDOFF_OUT)/timing_$(1).sha: FORCE $(HANDOFF_OUT)/hsc_$(1).spef $(HANDOFF_OUT)/views.sdc
	@$$(HANDOFF_STAMP) $$@ "$$(PNR_VERSION)" flow/handoff_timing.tcl flow/settings.tcl $(HANDOFF_DB) \
	  $(HANDOFF_OUT)/hsc_$(1).spef $(HANDOFF_OUT)/views.sdc /opt/signoff/sdc.tcl \
	  $(HANDOFF_GRADE)/sky130_fd_sc_hd__$(1).lib $(HANDOFF_SRAM_LIBS)

$(HANDOFF_OUT)/hsc_$(1).lib: $(HANDOFF_OUT)/timing_$(1).sha
	$$(HANDOFF_ENV) HANDOFF_CORNER=$(1) $$(PNR_RUN) flow/handoff_timing.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/timing_$(1).log

endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Constraints for the top, with the port budgets placed on the built tree
$(HANDOFF_OUT)/constraints.sha: FORCE $(HANDOFF_SPEFS)
	@$(HANDOFF_STAMP) $@ "$(PNR_VERSION)" flow/handoff_sdc.tcl flow/settings.tcl $(HANDOFF_DB) $(HANDOFF_SPEFS) \
	  constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl $(HANDOFF_CORNER_LIBS) $(HANDOFF_SRAM_LIBS)

$(HANDOFF_OUT)/hsc.sdc: $(HANDOFF_OUT)/constraints.sha
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/constraints.log

# Aged-corner slack, one mode and corner in each session
# Setup at the slow corner, hold at the slow and the fast corner
HANDOFF_SLACK_RUNS := func:ss_100C_1v60:max+min shift:ss_100C_1v60:max+min func:ff_n40C_1v95:min shift:ff_n40C_1v95:min
HANDOFF_SLACK_PARTS :=
HANDOFF_SLACK_TEXTS :=

define handoff_slack
$(HANDOFF_OUT)/slack/$(1)_$(2).sha: FORCE $(HANDOFF_OPEN_DB) $(HANDOFF_OUT)/hsc_$(2).spef
	@$$(HANDOFF_STAMP) $$@ "$$(HANDOFF_OPEN_VERSION) $(3)" flow/handoff_slack.tcl flow/settings.tcl $(HANDOFF_OPEN_DB) \
	  $(HANDOFF_OUT)/hsc_$(2).spef constraints/$(1).sdc constraints/common.sdc /opt/signoff/sdc.tcl \
	  $(HANDOFF_GRADE)/sky130_fd_sc_hd__$(2).lib $(HANDOFF_SRAM_LIBS)

$(HANDOFF_OUT)/slack/$(1)_$(2).txt $(HANDOFF_OUT)/slack/$(1)_$(2).tsv &: $(HANDOFF_OUT)/slack/$(1)_$(2).sha
	$$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SIDES="$(subst +, ,$(3))" \
	  HANDOFF_PART=$(HANDOFF_OUT)/slack/$(1)_$(2).txt HANDOFF_FIGURES=$(HANDOFF_OUT)/slack/$(1)_$(2).tsv \
	  $$(HANDOFF_OPEN_RUN) flow/handoff_slack.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/slack_$(1)_$(2).log

HANDOFF_SLACK_PARTS += $(1),$(2),$(HANDOFF_OUT)/slack/$(1)_$(2).txt,$(HANDOFF_OUT)/slack/$(1)_$(2).tsv
HANDOFF_SLACK_TEXTS += $(HANDOFF_OUT)/slack/$(1)_$(2).txt

endef

$(foreach run,$(HANDOFF_SLACK_RUNS),$(eval $(call handoff_slack,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))))))

# Sign-off figures that the reports are compared with
$(HANDOFF_OUT)/signoff.sha: FORCE
	@$(HANDOFF_STAMP) $@ "signoff" $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SIGNOFF)/timing/*/*/sta.tsv \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef)

$(HANDOFF_OUT)/hsc_slack.txt: $(HANDOFF_SLACK_TEXTS) $(HANDOFF_OUT)/signoff.sha flow/handoff_report.py
	python3 flow/handoff_report.py --signoff $(HANDOFF_SIGNOFF) --layout $(HANDOFF_DEF) --output $@ \
	  slack $(HANDOFF_SLACK_PARTS)

# Setup slack of the same layout with the core clock at 13.333 ns, for a payload top that keeps it at 75 MHz
# The functional constraints are copied with the release's period line replaced. The copy stops unless that
# line is found exactly once, so that a changed period or a second setting cannot pass unreplaced. Both
# products read the same functional constraints, so the compact derivative's layout is timed at 75 MHz too.
HANDOFF_CORE_PERIOD := 11.111
HANDOFF_75MHZ_PERIOD := 13.333
HANDOFF_75MHZ := $(HANDOFF_OUT)/slack_75mhz
HANDOFF_75MHZ_SDC = test "$$(grep -cxF 'set core_period $(HANDOFF_CORE_PERIOD)' $(1))" -eq 1 \
	  || { echo "handoff: $(1) has no single line 'set core_period $(HANDOFF_CORE_PERIOD)' to replace"; exit 1; }; \
	sed 's/^set core_period $(subst .,\.,$(HANDOFF_CORE_PERIOD))$$/set core_period $(HANDOFF_75MHZ_PERIOD)/' $(1) > $(2).new; \
	grep -qxF 'set core_period $(HANDOFF_75MHZ_PERIOD)' $(2).new; \
	mv $(2).new $(2)

$(HANDOFF_75MHZ)/func.sdc: constraints/func.sdc
	mkdir -p $(@D)
	$(call HANDOFF_75MHZ_SDC,constraints/func.sdc,$@)
	diff constraints/func.sdc $@ || true

$(HANDOFF_75MHZ)/func_ss_100C_1v60.sha: FORCE $(HANDOFF_OPEN_DB) $(HANDOFF_OUT)/hsc_ss_100C_1v60.spef $(HANDOFF_75MHZ)/func.sdc
	@$(HANDOFF_STAMP) $@ "$(HANDOFF_OPEN_VERSION) max" flow/handoff_slack.tcl flow/settings.tcl $(HANDOFF_OPEN_DB) \
	  $(HANDOFF_OUT)/hsc_ss_100C_1v60.spef $(HANDOFF_75MHZ)/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl \
	  $(HANDOFF_GRADE)/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF_SRAM_LIBS)

$(HANDOFF_75MHZ)/func_ss_100C_1v60.txt $(HANDOFF_75MHZ)/func_ss_100C_1v60.tsv &: $(HANDOFF_75MHZ)/func_ss_100C_1v60.sha
	$(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_75MHZ)/func.sdc HANDOFF_CORNER=ss_100C_1v60 HANDOFF_SIDES=max \
	  HANDOFF_PART=$(HANDOFF_75MHZ)/func_ss_100C_1v60.txt HANDOFF_FIGURES=$(HANDOFF_75MHZ)/func_ss_100C_1v60.tsv \
	  $(HANDOFF_OPEN_RUN) flow/handoff_slack.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/slack_75mhz.log

# Take the report only where the timer held the core clock at the slower period
$(HANDOFF_OUT)/hsc_slack_75mhz.txt: $(HANDOFF_75MHZ)/func_ss_100C_1v60.txt $(HANDOFF_75MHZ)/func_ss_100C_1v60.tsv
	grep -q "^create_clock -name core_clk -period $(HANDOFF_75MHZ_PERIOD)0* " $(HANDOFF_75MHZ)/func_ss_100C_1v60.sdc \
	  || { echo "handoff: the timer did not hold core_clk at $(HANDOFF_75MHZ_PERIOD) ns"; exit 1; }
	{ echo "Setup slack at 75 MHz of the layout built for 90 MHz"; echo; \
	  echo "This is the layout in $(HANDOFF_DEF), built for the core clock at $(HANDOFF_CORE_PERIOD) ns (90 MHz),"; \
	  echo "timed here with the core clock at $(HANDOFF_75MHZ_PERIOD) ns (75 MHz) for a payload top that keeps that clock."; \
	  echo "Only the period line of the functional constraints is changed, and the bounds derived from the period follow it."; \
	  echo "Setup alone is timed, at the slow corner."; \
	  echo "Hold and the shift mode stand in the hand-off's slack report at $(HANDOFF_CORE_PERIOD) ns."; echo; \
	  awk -F '\t' '$$1 == "worst" && $$2 == "max" { printf "Worst %s slack: %.3f ns\n", $$3, $$4 }' \
	    $(HANDOFF_75MHZ)/func_ss_100C_1v60.tsv; \
	  echo; cat $(HANDOFF_75MHZ)/func_ss_100C_1v60.txt; } > $@.new
	grep -q '^Worst setup slack: ' $@.new
	mv $@.new $@
	grep '^Worst ' $@

# Clock layers of the routed database
# The check writes its report beside the target, which takes it only with a passing result
$(HANDOFF_OUT)/clock_layers.sha: FORCE
	@$(HANDOFF_STAMP) $@ "$(PNR_VERSION)" scripts/clock_layers.tcl flow/settings.tcl $(HANDOFF_DB)

$(HANDOFF_OUT)/hsc_clock_layers.txt: $(HANDOFF_OUT)/clock_layers.sha
	mkdir -p $(HANDOFF_OUT)/logs
	CLOCK_LAYERS_DB=$(HANDOFF_DB) CLOCK_LAYERS_REPORT=$@.result $(PNR_RUN) scripts/clock_layers.tcl 2>&1 \
	  | tee $(HANDOFF_OUT)/logs/clock_layers.log
	tail -1 $@.result | grep -q '^clock layers: PASS'
	mv $@.result $@

# Parasitics of the views against sign-off's, and the slow view's port slack against sign-off's
$(HANDOFF_OUT)/compare/view_ports.tsv: $(HANDOFF_OUT)/hsc.lef $(HANDOFF_OUT)/hsc_ss_100C_1v60.lib \
                                       $(HANDOFF_OUT)/slack/func_ss_100C_1v60.tsv flow/handoff_view_ports.tcl
	$(HANDOFF_ENV) HANDOFF_FIGURES=$(HANDOFF_OUT)/slack/func_ss_100C_1v60.tsv HANDOFF_VIEW_PORTS=$@ \
	  $(HANDOFF_OPEN_RUN) flow/handoff_view_ports.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/view_ports.log

HANDOFF_SPEF_PAIRS = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_OUT)/hsc_$(corner).spef,$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef)

$(HANDOFF_OUT)/hsc_parasitics.txt: $(HANDOFF_SPEFS) $(HANDOFF_OUT)/compare/view_ports.tsv $(HANDOFF_OUT)/signoff.sha \
                                   scripts/spef_compare.py flow/handoff_report.py
	python3 flow/handoff_report.py --signoff $(HANDOFF_SIGNOFF) --layout $(HANDOFF_DEF) \
	  --output $(HANDOFF_OUT)/compare/view_ports.txt views $(HANDOFF_OUT)/compare/view_ports.tsv
	python3 scripts/spef_compare.py --output $(HANDOFF_OUT)/compare/spef.txt $(HANDOFF_SPEF_PAIRS)
	{ echo "Parasitics of the views against the sign-off run in $(HANDOFF_SIGNOFF), total capacitance in fF"; echo; \
	  cat $(HANDOFF_OUT)/compare/spef.txt; echo; cat $(HANDOFF_OUT)/compare/view_ports.txt; } > $@

# Abstract and timing arcs against the release's
# Changed shapes and arc values are listed, since a new layout moves them. The comparison fails where a view
# cannot be read, or where a pin, port or arc is in one release's view only.
$(HANDOFF_OUT)/hsc_lef_compare.txt: $(HANDOFF_OUT)/hsc.lef $(HANDOFF_RELEASE_OK) scripts/lef_compare.py
	{ echo "Abstract against $(HANDOFF_RELEASE_NAME)'s (commit $(HANDOFF_RELEASE_COMMIT)), the first file is $(HANDOFF_RELEASE_NAME)'s"; echo; \
	  python3 scripts/lef_compare.py $(HANDOFF_RELEASE_LEF) $(HANDOFF_OUT)/hsc.lef; } 2>&1 | tee $@.new
	mv $@.new $@

# Die and pin places against the release's, a row for every signal pin
# The table fails where a pin is in one abstract only, stands on another edge, or where the order of the pins
# along an edge differs; a move along the edge, a new layer and a new die size are listed only.
$(HANDOFF_OUT)/hsc_pins_compare.txt: $(HANDOFF_OUT)/hsc.lef $(HANDOFF_RELEASE_OK) scripts/pin_places.py scripts/lef_compare.py
	{ echo "Die and pin places against $(HANDOFF_RELEASE_NAME)'s abstract (commit $(HANDOFF_RELEASE_COMMIT))"; echo; \
	  python3 scripts/pin_places.py --names "$(HANDOFF_RELEASE_NAME)" $(PRODUCT) \
	    $(HANDOFF_RELEASE_LEF) $(HANDOFF_OUT)/hsc.lef; } 2>&1 | tee $@.new
	mv $@.new $@
	grep '^pin places: PASS' $@

define handoff_arcs
$(HANDOFF_OUT)/compare/arcs_$(1).txt: $(HANDOFF_OUT)/hsc_$(1).lib $(HANDOFF_RELEASE_OK) scripts/liberty_compare.py
	mkdir -p $$(@D)
	python3 scripts/liberty_compare.py --pins '*' $(call HANDOFF_RELEASE_LIB,$(1)) $(HANDOFF_OUT)/hsc_$(1).lib 2>&1 | tee $$@.new
	mv $$@.new $$@

endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arcs,$(corner))))

$(HANDOFF_OUT)/hsc_arcs_compare.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/compare/arcs_$(corner).txt)
	{ echo "Timing arcs of every port against $(HANDOFF_RELEASE_NAME)'s (commit $(HANDOFF_RELEASE_COMMIT)), the first view is $(HANDOFF_RELEASE_NAME)'s"; \
	  echo "Each changed table is listed with its largest change (second view less first, in ns, capacitance in pF),"; \
	  echo "or with its two sizes where the timing model's index points differ"; echo; \
	  for corner in $(HANDOFF_CORNERS); do \
	    sed -n -e "s/^liberty compare: \([0-9]* of [0-9]* arc tables\)/$$corner: \1/p" \
	      -e "s/^liberty compare: \([0-9]* arc tables with\)/$$corner: \1/p" $(HANDOFF_OUT)/compare/arcs_$$corner.txt; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do echo; echo "Corner $$corner"; cat $(HANDOFF_OUT)/compare/arcs_$$corner.txt; done; \
	} > $@.new
	test "$$(grep -c '^[A-Za-z0-9_]*: [0-9]* of [0-9]* arc tables' $@.new)" -eq $(words $(HANDOFF_CORNERS))
	mv $@.new $@
	grep '^[A-Za-z0-9_]*: [0-9]* .*arc tables' $@

# Pin moves against release 1.5's compact abstract
# Every pin that moved along its edge is listed with its move. The table fails where a pin is in one abstract
# only, stands on another edge, or where the order of the pins along an edge differs.
HANDOFF_NEXT_NAME := release 1.5
HANDOFF_MOVE_CHECK = python3 scripts/pin_places.py --moves --names "$(HANDOFF_NEXT_NAME)" $(PRODUCT) $(RELEASE_1_5_LEF) $(1)

$(HANDOFF_OUT)/hsc_pins_compare_1.5.txt: $(HANDOFF_OUT)/hsc.lef $(RELEASE_1_5)/views.ok scripts/pin_places.py \
                                         scripts/lef_compare.py
	{ echo "Pin moves against $(HANDOFF_NEXT_NAME)'s compact abstract (commit $(RELEASE_1_5_COMMIT))"; echo; \
	  $(call HANDOFF_MOVE_CHECK,$(HANDOFF_OUT)/hsc.lef); } 2>&1 | tee $@.new
	mv $@.new $@
	grep '^pin moves: \|^pin places: PASS' $@

# Timing arcs of every port against another set of views at each corner
# $(1) corner, $(2) name stem of the comparison, $(3) the other view, $(4) the stamp that makes it
define handoff_other_arcs
$(HANDOFF_OUT)/compare/arcs_$(2)_$(1).txt: $(HANDOFF_OUT)/hsc_$(1).lib $(4) scripts/liberty_compare.py
	mkdir -p $$(@D)
	python3 scripts/liberty_compare.py --pins '*' $(3) $(HANDOFF_OUT)/hsc_$(1).lib 2>&1 | tee $$@.new
	mv $$@.new $$@

endef

# Summary of the comparisons of one stem at every corner, with the comparisons below it
# $(1) the summary's title line, $(2) name stem of the comparison
define HANDOFF_ARCS_SUMMARY
	{ echo "$(1)"; \
	  echo "Each changed table is listed with its largest change (second view less first, in ns, capacitance in pF),"; \
	  echo "or with its two sizes where the timing model's index points differ"; echo; \
	  for corner in $(HANDOFF_CORNERS); do \
	    sed -n -e "s/^liberty compare: \([0-9]* of [0-9]* arc tables\)/$$corner: \1/p" \
	      -e "s/^liberty compare: \([0-9]* arc tables with\)/$$corner: \1/p" \
	      -e "s/^liberty compare: \([0-9]* differences\|IDENTICAL\)$$/$$corner: \1/p" $(HANDOFF_OUT)/compare/arcs_$(2)_$$corner.txt; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do echo; echo "Corner $$corner"; cat $(HANDOFF_OUT)/compare/arcs_$(2)_$$corner.txt; done; \
	} > $@.new
	test "$$(grep -c '^[A-Za-z0-9_]*: [0-9]* of [0-9]* arc tables' $@.new)" -eq $(words $(HANDOFF_CORNERS))
	! grep -q '^liberty compare: FAIL' $@.new
	mv $@.new $@
	grep '^[A-Za-z0-9_]*: [0-9]* .*arc tables\|^[A-Za-z0-9_]*: [0-9]* differences\|^[A-Za-z0-9_]*: IDENTICAL' $@
endef

# Against release 1.5's compact views, read as against release 1.4's
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_other_arcs,$(corner),1.5,$(call RELEASE_1_5_LIB,$(corner)),$(RELEASE_1_5)/views.ok)))

$(HANDOFF_OUT)/hsc_arcs_compare_1.5.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/compare/arcs_1.5_$(corner).txt)
	$(call HANDOFF_ARCS_SUMMARY,Timing arcs of every port against $(HANDOFF_NEXT_NAME)'s compact views (commit $(RELEASE_1_5_COMMIT))$(comma) the first view is $(HANDOFF_NEXT_NAME)'s,1.5)

# Abstract and timing views of the start layout, the released layout that the change starts from
# The same rules write them from the product's flow into a folder of their own, in a make of its own
HANDOFF_START_OUT := build/handoff-start$(PRODUCT_TAG)
HANDOFF_START_LIB = $(HANDOFF_START_OUT)/hsc_$(1).lib

$(HANDOFF_START_OUT)/views.ok: FORCE
	$(MAKE) PRODUCT=$(PRODUCT) HANDOFF_DB=$(HANDOFF_START)/12_eco.odb HANDOFF_GDS=$(HANDOFF_START)/hsc.gds \
	  HANDOFF_OUT=$(HANDOFF_START_OUT) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
	  $(HANDOFF_START_OUT)/hsc.lef $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_START_LIB,$(corner)))
	touch $@

# Abstract and timing arcs of every port against the start layout's
# A metal-only change keeps the pins and the outline, so the abstract must not change; the arcs move with the
# rerouted nets and the clock tree's new sinks
$(HANDOFF_OUT)/hsc_lef_compare_start.txt: $(HANDOFF_OUT)/hsc.lef $(HANDOFF_START_OUT)/views.ok scripts/lef_compare.py
	{ echo "Abstract against the start layout's ($(HANDOFF_START)/12_eco.def), the first file is the start's"; echo; \
	  python3 scripts/lef_compare.py $(HANDOFF_START_OUT)/hsc.lef $(HANDOFF_OUT)/hsc.lef; } 2>&1 | tee $@.new
	mv $@.new $@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_other_arcs,$(corner),start,$(call HANDOFF_START_LIB,$(corner)),$(HANDOFF_START_OUT)/views.ok)))

$(HANDOFF_OUT)/hsc_arcs_compare_start.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/compare/arcs_start_$(corner).txt)
	$(call HANDOFF_ARCS_SUMMARY,Timing arcs of every port against the start layout's views$(comma) the first view is the start's,start)

# Read the views back as the top would, in sessions of another tool
HANDOFF_CHECK = for script in flow/handoff_check.tcl flow/handoff_check_netlist.tcl; do \
	  HANDOFF_VIEWS=$(1) $(HANDOFF_OPEN_RUN) $$script || echo "handoff check: FAIL, $$script exits with $$?"; \
	done

$(HANDOFF_OUT)/check.log: $(HANDOFF_VIEWS) flow/handoff_check.tcl flow/handoff_check_netlist.tcl
	$(call HANDOFF_CHECK,$(HANDOFF_OUT)) 2>&1 | tee $@.new
	! grep '^handoff check: FAIL' $@.new
	test "$$(grep -cx 'handoff check: PASS' $@.new)" -eq 2
	mv $@.new $@

handoff-check: $(HANDOFF_OUT)/check.log

# Run the check on a copy whose abstract lacks the pin apb_irq, and on a copy whose abstract is 10 um wider than
# the die of the settings, where it must fail
HANDOFF_FAULT := $(HANDOFF_OUT)/fault
handoff-check-fault: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	cp $(filter-out %.gds %.spef,$(HANDOFF_VIEWS)) $(HANDOFF_FAULT)
	sed -i '/^  PIN apb_irq$$/,/^  END apb_irq$$/d' $(HANDOFF_FAULT)/hsc.lef
	$(call HANDOFF_CHECK,$(HANDOFF_FAULT)) > $(HANDOFF_FAULT)/check.log 2>&1
	if grep -q '^handoff check: FAIL' $(HANDOFF_FAULT)/check.log; then \
	  grep '^handoff check: FAIL' $(HANDOFF_FAULT)/check.log; \
	  echo "handoff-check-fault: the check fails on the copy without apb_irq, as it must"; \
	else \
	  echo "handoff-check-fault: the check passes the copy without apb_irq, log in $(HANDOFF_FAULT)/check.log"; \
	  exit 1; \
	fi
	mkdir -p $(HANDOFF_FAULT)/outline
	cp $(HANDOFF_OUT)/hsc_*.lib $(HANDOFF_FAULT)/outline
	awk '$$1 == "SIZE" && $$3 == "BY" { $$2 += 10; sizes++ } { print } END { exit sizes != 1 }' $(HANDOFF_OUT)/hsc.lef \
	  > $(HANDOFF_FAULT)/outline/hsc.lef
	status=0; \
	HANDOFF_VIEWS=$(HANDOFF_FAULT)/outline $(HANDOFF_OPEN_RUN) flow/handoff_check.tcl > $(HANDOFF_FAULT)/outline/check.log 2>&1 \
	  || status=$$?; \
	if [ $$status -ne 0 ] && grep '^handoff check: FAIL the abstract is .* not the die of the settings' \
	    $(HANDOFF_FAULT)/outline/check.log; then \
	  echo "handoff-check-fault: the check fails on the copy 10 um wider than the die, as it must"; \
	else \
	  echo "handoff-check-fault: the check passes the copy 10 um wider than the die (exit $$status)"; exit 1; \
	fi

# Fault runs of the reports, each of which must fail
# The clock-layer report on a copy of the database with one trunk net rerouted on met2 and at single width,
# the parasitics comparison of the slow SPEF against sign-off's fast one, and the slack report with an empty
# part
HANDOFF_DAMAGE := $(HANDOFF_OUT)/damage
handoff-faults: handoff-check-fault handoff-compare-faults $(HANDOFF_REPORTS)
	rm -rf $(HANDOFF_DAMAGE)
	mkdir -p $(HANDOFF_DAMAGE)
	ln -s $(abspath $(HANDOFF_DB)) $(HANDOFF_DAMAGE)/12_eco.odb
	FLOW_OUT=$(HANDOFF_DAMAGE) DAMAGE=clock_layers $(PNR_RUN) scripts/damage.tcl > $(HANDOFF_DAMAGE)/damage.log 2>&1
	grep '^damage:' $(HANDOFF_DAMAGE)/damage.log
	status=0; \
	CLOCK_LAYERS_DB=$(HANDOFF_DAMAGE)/faults/clock_layers.odb CLOCK_LAYERS_REPORT=$(HANDOFF_DAMAGE)/clock_layers.txt \
	  $(PNR_RUN) scripts/clock_layers.tcl > $(HANDOFF_DAMAGE)/clock_layers.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && tail -1 $(HANDOFF_DAMAGE)/clock_layers.txt | grep '^clock layers: FAIL'; then \
	  echo "handoff-faults: the clock-layer report fails on the damaged copy, as it must"; \
	else \
	  echo "handoff-faults: the clock-layer report does not fail on the damaged copy (exit $$status)"; exit 1; \
	fi
	if python3 scripts/spef_compare.py ss_100C_1v60=$(HANDOFF_OUT)/hsc_ss_100C_1v60.spef,$(HANDOFF_SIGNOFF)/parasitics/ff_n40C_1v95.spef \
	    > $(HANDOFF_DAMAGE)/spef.log 2>&1; then \
	  echo "handoff-faults: the parasitics comparison passes the slow SPEF against the fast one"; exit 1; \
	fi
	grep '^spef compare: FAIL' $(HANDOFF_DAMAGE)/spef.log
	echo "handoff-faults: the parasitics comparison fails on the slow SPEF against the fast one, as it must"
	cp $(HANDOFF_OUT)/slack/func_ss_100C_1v60.tsv $(HANDOFF_DAMAGE)/func_ss_100C_1v60.tsv
	: > $(HANDOFF_DAMAGE)/func_ss_100C_1v60.txt
	if python3 flow/handoff_report.py --signoff $(HANDOFF_SIGNOFF) --layout $(HANDOFF_DEF) \
	    --output $(HANDOFF_DAMAGE)/slack.txt slack \
	    func,ss_100C_1v60,$(HANDOFF_DAMAGE)/func_ss_100C_1v60.txt,$(HANDOFF_DAMAGE)/func_ss_100C_1v60.tsv \
	    > $(HANDOFF_DAMAGE)/slack.log 2>&1; then \
	  echo "handoff-faults: the slack report takes an empty part"; exit 1; \
	fi
	cat $(HANDOFF_DAMAGE)/slack.log
	echo "handoff-faults: the slack report stops at an empty part, as it must"

# Fault runs of the comparisons with the release and of the 75 MHz constraints, each of which must fail
# The abstract without the pin apb_irq, the slow Liberty view without apb_irq's first arc and without the port
# apb_irq, the slow Liberty view cut short, and the functional constraints without the period line
HANDOFF_COMPARE_FAULT := $(HANDOFF_OUT)/compare_fault
HANDOFF_FAULT_LIB := $(HANDOFF_OUT)/hsc_ss_100C_1v60.lib
HANDOFF_DROP_GROUP = awk -v after='$(1)' -v start='$(2)' 'index($$0, after) { inside = 1 } \
	  inside && !done && index($$0, start) { skip = 1 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { skip = 0; done = 1 }; next } \
	  { print }'
HANDOFF_ARC_FAULT = status=0; \
	python3 scripts/liberty_compare.py $(call HANDOFF_RELEASE_LIB,ss_100C_1v60) $(HANDOFF_COMPARE_FAULT)/$(1).lib \
	  > $(HANDOFF_COMPARE_FAULT)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep '$(2)' $(HANDOFF_COMPARE_FAULT)/$(1).log; then \
	  tail -1 $(HANDOFF_COMPARE_FAULT)/$(1).log; \
	  echo "handoff-compare-faults: the arc comparison fails $(3), as it must"; \
	else \
	  echo "handoff-compare-faults: the arc comparison passes $(3) (exit $$status)"; exit 1; \
	fi

handoff-compare-faults: $(HANDOFF_OUT)/hsc.lef $(HANDOFF_FAULT_LIB) $(HANDOFF_RELEASE_OK) $(if $(HANDOFF_PIN_TABLE),handoff-pin-faults) \
                        $(if $(HANDOFF_NEXT_TABLES),handoff-move-faults)
	rm -rf $(HANDOFF_COMPARE_FAULT)
	mkdir -p $(HANDOFF_COMPARE_FAULT)
	sed '/^  PIN apb_irq$$/,/^  END apb_irq$$/d' $(HANDOFF_OUT)/hsc.lef > $(HANDOFF_COMPARE_FAULT)/hsc.lef
	! cmp -s $(HANDOFF_OUT)/hsc.lef $(HANDOFF_COMPARE_FAULT)/hsc.lef
	status=0; \
	python3 scripts/lef_compare.py $(HANDOFF_RELEASE_LEF) $(HANDOFF_COMPARE_FAULT)/hsc.lef > $(HANDOFF_COMPARE_FAULT)/lef.log 2>&1 \
	  || status=$$?; \
	if [ $$status -ne 0 ] && grep '^PIN apb_irq: only in the first file' $(HANDOFF_COMPARE_FAULT)/lef.log; then \
	  tail -1 $(HANDOFF_COMPARE_FAULT)/lef.log; \
	  echo "handoff-compare-faults: the abstract comparison fails without apb_irq, as it must"; \
	else \
	  echo "handoff-compare-faults: the abstract comparison passes without apb_irq (exit $$status)"; exit 1; \
	fi
	$(call HANDOFF_DROP_GROUP,pin("apb_irq"),timing()) $(HANDOFF_FAULT_LIB) > $(HANDOFF_COMPARE_FAULT)/arc.lib
	test "$$(grep -c 'timing()' $(HANDOFF_FAULT_LIB))" -eq "$$(( $$(grep -c 'timing()' $(HANDOFF_COMPARE_FAULT)/arc.lib) + 1 ))"
	$(call HANDOFF_ARC_FAULT,arc,^apb_irq .* only in first,without an arc of apb_irq)
	$(call HANDOFF_DROP_GROUP,pin("apb_irq"),pin("apb_irq")) $(HANDOFF_FAULT_LIB) > $(HANDOFF_COMPARE_FAULT)/port.lib
	! grep -q 'pin("apb_irq")' $(HANDOFF_COMPARE_FAULT)/port.lib
	$(call HANDOFF_ARC_FAULT,port,^apb_irq  *only in first,without the port apb_irq)
	head -n 3000 $(HANDOFF_FAULT_LIB) > $(HANDOFF_COMPARE_FAULT)/cut.lib
	$(call HANDOFF_ARC_FAULT,cut,liberty compare: .*ends inside a group,on a view cut short)
	grep -vxF 'set core_period $(HANDOFF_CORE_PERIOD)' constraints/func.sdc > $(HANDOFF_COMPARE_FAULT)/func.sdc
	if ( $(call HANDOFF_75MHZ_SDC,$(HANDOFF_COMPARE_FAULT)/func.sdc,$(HANDOFF_COMPARE_FAULT)/func_75mhz.sdc) ) \
	    > $(HANDOFF_COMPARE_FAULT)/sdc.log 2>&1; then \
	  echo "handoff-compare-faults: the 75 MHz constraints are made without a period line"; exit 1; \
	fi
	cat $(HANDOFF_COMPARE_FAULT)/sdc.log
	test ! -e $(HANDOFF_COMPARE_FAULT)/func_75mhz.sdc
	echo "handoff-compare-faults: the 75 MHz constraints stop on a file without the period line, as they must"

# Fault runs of the pin table, each of which must fail
# The abstract with the shapes of two pins of the west edge exchanged, which changes their order, with those of
# a pin of the west and a pin of the east edge exchanged, which moves each to the other's edge, and without the
# pin apb_irq
HANDOFF_PIN_FAULT := $(HANDOFF_OUT)/pin_fault
HANDOFF_SWAP_PINS = awk -v one='$(1)' -v two='$(2)' 'FNR == 1 { pass++ } \
	  /^  PIN / { pin = $$2 } \
	  /^  END / { pin = "" } \
	  pass == 1 && /^ *RECT / { if (pin == one) { first = $$0; ones++ } if (pin == two) { second = $$0; twos++ } } \
	  pass == 2 && /^ *RECT / && pin == one { print second; next } \
	  pass == 2 && /^ *RECT / && pin == two { print first; next } \
	  pass == 2 { print } \
	  END { if (ones != 1 || twos != 1) { print "handoff: " one " and " two " need one shape each" > "/dev/stderr"; exit 1 } }' $(3) $(3)
HANDOFF_PIN_CHECK = status=0; \
	python3 scripts/pin_places.py --names "$(HANDOFF_RELEASE_NAME)" $(PRODUCT) $(HANDOFF_RELEASE_LEF) \
	  $(HANDOFF_PIN_FAULT)/$(1).lef > $(HANDOFF_PIN_FAULT)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep '$(2)' $(HANDOFF_PIN_FAULT)/$(1).log; then \
	  tail -1 $(HANDOFF_PIN_FAULT)/$(1).log; \
	  echo "handoff-pin-faults: the pin table fails $(3), as it must"; \
	else \
	  echo "handoff-pin-faults: the pin table passes $(3) (exit $$status)"; exit 1; \
	fi

handoff-pin-faults: $(HANDOFF_OUT)/hsc.lef $(HANDOFF_RELEASE_OK) scripts/pin_places.py
	rm -rf $(HANDOFF_PIN_FAULT)
	mkdir -p $(HANDOFF_PIN_FAULT)
	$(call HANDOFF_SWAP_PINS,s_axis_tdata[0],s_axis_tdata[1],$(HANDOFF_OUT)/hsc.lef) > $(HANDOFF_PIN_FAULT)/order.lef
	! cmp -s $(HANDOFF_OUT)/hsc.lef $(HANDOFF_PIN_FAULT)/order.lef
	$(call HANDOFF_PIN_CHECK,order,^pin places: FAIL the order along the west edge,with two pins of the west edge exchanged)
	$(call HANDOFF_SWAP_PINS,s_axis_tdata[0],m_axis_tdata[0],$(HANDOFF_OUT)/hsc.lef) > $(HANDOFF_PIN_FAULT)/edge.lef
	! cmp -s $(HANDOFF_OUT)/hsc.lef $(HANDOFF_PIN_FAULT)/edge.lef
	$(call HANDOFF_PIN_CHECK,edge,^pin places: FAIL .* on the west edge in .* on the east edge in,with a west and an east pin exchanged)
	sed '/^  PIN apb_irq$$/,/^  END apb_irq$$/d' $(HANDOFF_OUT)/hsc.lef > $(HANDOFF_PIN_FAULT)/missing.lef
	! cmp -s $(HANDOFF_OUT)/hsc.lef $(HANDOFF_PIN_FAULT)/missing.lef
	$(call HANDOFF_PIN_CHECK,missing,^pin places: FAIL apb_irq is in .* abstract only,without apb_irq)

# Fault runs of the comparisons with release 1.5's compact views
# The pin-move table must fail on the abstract with apb_irq mirrored from the south to the north edge, and must
# list s_axis_tdata[10], the northmost pin of the west edge, as moved by 5 um where it stands 5 um further north.
# The arc comparison must fail on the slow Liberty view without the port apb_irq.
HANDOFF_MOVE_FAULT := $(HANDOFF_OUT)/move_fault
HANDOFF_MOVE_PIN = awk -v CONVFMT=%.3f -v OFMT=%.3f -v pin='$(1)' -v shift='$(2)' -v mirror='$(3)' \
	  '$$1 == "SIZE" && $$3 == "BY" { height = $$4 } \
	  /^  PIN / { name = $$2 } \
	  /^  END / { name = "" } \
	  name == pin && $$1 == "RECT" { if (mirror) { low = height - $$5; $$5 = height - $$3; $$3 = low } \
	    $$3 += shift; $$5 += shift; shapes++ } \
	  { print } \
	  END { if (!shapes || !height) { print "handoff: no size or no shape of " pin > "/dev/stderr"; exit 1 } }' $(4)

handoff-move-faults: $(HANDOFF_OUT)/hsc.lef $(HANDOFF_FAULT_LIB) $(RELEASE_1_5)/views.ok scripts/pin_places.py \
                     scripts/liberty_compare.py
	rm -rf $(HANDOFF_MOVE_FAULT)
	mkdir -p $(HANDOFF_MOVE_FAULT)
	$(call HANDOFF_MOVE_PIN,apb_irq,0,1,$(HANDOFF_OUT)/hsc.lef) > $(HANDOFF_MOVE_FAULT)/edge.lef
	! cmp -s $(HANDOFF_OUT)/hsc.lef $(HANDOFF_MOVE_FAULT)/edge.lef
	status=0; \
	$(call HANDOFF_MOVE_CHECK,$(HANDOFF_MOVE_FAULT)/edge.lef) > $(HANDOFF_MOVE_FAULT)/edge.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep '^pin places: FAIL apb_irq stands on the south edge in .* on the north edge in' \
	    $(HANDOFF_MOVE_FAULT)/edge.log; then \
	  tail -1 $(HANDOFF_MOVE_FAULT)/edge.log; \
	  echo "handoff-move-faults: the pin-move table fails with apb_irq on the north edge, as it must"; \
	else \
	  echo "handoff-move-faults: the pin-move table passes with apb_irq on the north edge (exit $$status)"; exit 1; \
	fi
	$(call HANDOFF_MOVE_PIN,s_axis_tdata[10],5,,$(HANDOFF_OUT)/hsc.lef) > $(HANDOFF_MOVE_FAULT)/shift.lef
	! cmp -s $(HANDOFF_OUT)/hsc.lef $(HANDOFF_MOVE_FAULT)/shift.lef
	$(call HANDOFF_MOVE_CHECK,$(HANDOFF_MOVE_FAULT)/shift.lef) > $(HANDOFF_MOVE_FAULT)/shift.log 2>&1 \
	  || { echo "handoff-move-faults: the pin-move table fails on a move along the edge, log in $(HANDOFF_MOVE_FAULT)/shift.log"; exit 1; }
	grep -x 's_axis_tdata\[10\]  *west  *[0-9.]*  *[0-9.]*  *5\.000' $(HANDOFF_MOVE_FAULT)/shift.log
	grep -x 'pin moves: 1 of [0-9]* signal pins moved along their edge, the largest 5\.000 um (s_axis_tdata\[10\])' \
	  $(HANDOFF_MOVE_FAULT)/shift.log
	echo "handoff-move-faults: the pin-move table lists s_axis_tdata[10] as moved by 5 um, as it must"
	$(call HANDOFF_DROP_GROUP,pin("apb_irq"),pin("apb_irq")) $(HANDOFF_FAULT_LIB) > $(HANDOFF_MOVE_FAULT)/port.lib
	! grep -q 'pin("apb_irq")' $(HANDOFF_MOVE_FAULT)/port.lib
	status=0; \
	python3 scripts/liberty_compare.py $(call RELEASE_1_5_LIB,ss_100C_1v60) $(HANDOFF_MOVE_FAULT)/port.lib \
	  > $(HANDOFF_MOVE_FAULT)/port.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep '^apb_irq  *only in first' $(HANDOFF_MOVE_FAULT)/port.log; then \
	  tail -1 $(HANDOFF_MOVE_FAULT)/port.log; \
	  echo "handoff-move-faults: the arc comparison fails without the port apb_irq, as it must"; \
	else \
	  echo "handoff-move-faults: the arc comparison passes without the port apb_irq (exit $$status)"; exit 1; \
	fi
