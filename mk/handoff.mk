# Hand-off views for the payload top

HANDOFF_OUT ?= build/handoff
HANDOFF_STAMP := flow/stamp.sh
HANDOFF_GRADE := build/grade
HANDOFF_OPEN_RUN := openroad -threads 4 -no_splash -exit
HANDOFF_OPEN_VERSION := $(shell openroad -version 2>/dev/null | head -1)

# Final routed database, its DEF and the GDS of the flow
# These are inputs only: no rule here rebuilds a flow stage, and a missing or changed file shows in the stamps
HANDOFF_STAGE ?= 12_eco
HANDOFF_DB ?= build/flow/$(HANDOFF_STAGE).odb
HANDOFF_DEF ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS ?= build/flow/hsc.gds

# Sign-off run of the same layout, whose figures the reports are compared with
HANDOFF_SIGNOFF ?= build/signoff/hsc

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
HANDOFF_REPORTS := $(HANDOFF_OUT)/hsc_slack.txt $(HANDOFF_OUT)/hsc_clock_layers.txt $(HANDOFF_OUT)/hsc_parasitics.txt
HANDOFF_OPEN_DB := $(HANDOFF_OUT)/open/hsc.odb
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_OUT=$(HANDOFF_OUT) \
              HANDOFF_OPEN_DB=$(HANDOFF_OPEN_DB)

.PHONY: handoff handoff-views handoff-check handoff-check-fault handoff-faults

# Views of the release in build/handoff
handoff: handoff-views

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_OUT)/check.log $(HANDOFF_REPORTS)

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

# Run the check on a copy whose abstract lacks the pin apb_irq, where it must fail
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

# Fault runs of the reports, each of which must fail
# The clock-layer report on a copy of the database with one trunk net rerouted on met2 and at single width,
# the parasitics comparison of the slow SPEF against sign-off's fast one, and the slack report with an empty
# part
HANDOFF_DAMAGE := $(HANDOFF_OUT)/damage
handoff-faults: handoff-check-fault $(HANDOFF_REPORTS)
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
