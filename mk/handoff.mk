# Hand-off views for the payload top

HANDOFF_OUT := build/handoff
HANDOFF_STAMP := flow/stamp.sh
HANDOFF_GRADE := build/grade
HANDOFF_CHECK_RUN := openroad -threads 4 -no_splash -exit

# Final routed database and GDS of the flow
HANDOFF_STAGE ?= 12_eco
HANDOFF_DB := build/flow/$(HANDOFF_STAGE).odb
HANDOFF_GDS ?= build/flow/hsc.gds

# Corners and the kit's extraction rules of each
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min
HANDOFF_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre

HANDOFF_SRAM_LIBS := $(HANDOFF_GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                     $(HANDOFF_GRADE)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
HANDOFF_CORNER_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_GRADE)/sky130_fd_sc_hd__$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/hsc_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/hsc_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_OUT)/hsc.gds $(HANDOFF_OUT)/hsc.lef $(HANDOFF_OUT)/hsc.v $(HANDOFF_OUT)/hsc.sdc \
                 $(HANDOFF_SPEFS) $(HANDOFF_LIBS)
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT)

.PHONY: handoff handoff-check handoff-check-fault

handoff: $(HANDOFF_VIEWS) $(HANDOFF_OUT)/check.log

# GDS as the flow wrote it
$(HANDOFF_OUT)/gds.sha: FORCE $(HANDOFF_GDS)
	@$(HANDOFF_STAMP) $@ "gds" $(HANDOFF_GDS)

$(HANDOFF_OUT)/hsc.gds: $(HANDOFF_OUT)/gds.sha
	cp $(HANDOFF_GDS) $@

# Abstract and netlist
$(HANDOFF_OUT)/abstract.sha: FORCE $(HANDOFF_DB)
	@$(HANDOFF_STAMP) $@ "$(PNR_VERSION)" flow/handoff.tcl $(HANDOFF_DB)

$(HANDOFF_OUT)/hsc.lef $(HANDOFF_OUT)/hsc.v &: $(HANDOFF_OUT)/abstract.sha
	mkdir -p $(HANDOFF_OUT)/logs
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/abstract.log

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
$(HANDOFF_OUT)/parasitics_$(1).sha: FORCE $(HANDOFF_DB)
	@$$(HANDOFF_STAMP) $$@ "$$(PNR_VERSION)" flow/handoff_parasitics.tcl $(HANDOFF_DB) $(call HANDOFF_RULES,$(1))

$(HANDOFF_OUT)/hsc_$(1).spef: $(HANDOFF_OUT)/parasitics_$(1).sha
	mkdir -p $(HANDOFF_OUT)/logs
	$$(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_RULES=$(call HANDOFF_RULES,$(1)) \
	  $$(PNR_RUN) flow/handoff_parasitics.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/parasitics_$(1).log

$(HANDOFF_OUT)/timing_$(1).sha: FORCE $(HANDOFF_OUT)/hsc_$(1).spef $(HANDOFF_OUT)/views.sdc build/grade/done
	@$$(HANDOFF_STAMP) $$@ "$$(PNR_VERSION)" flow/handoff_timing.tcl flow/settings.tcl $(HANDOFF_DB) \
	  $(HANDOFF_OUT)/hsc_$(1).spef $(HANDOFF_OUT)/views.sdc /opt/signoff/sdc.tcl \
	  $(HANDOFF_GRADE)/sky130_fd_sc_hd__$(1).lib $(HANDOFF_SRAM_LIBS)

$(HANDOFF_OUT)/hsc_$(1).lib: $(HANDOFF_OUT)/timing_$(1).sha
	$$(HANDOFF_ENV) HANDOFF_CORNER=$(1) $$(PNR_RUN) flow/handoff_timing.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/timing_$(1).log

endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Constraints for the top, with the port budgets placed on the built tree
$(HANDOFF_OUT)/constraints.sha: FORCE $(HANDOFF_SPEFS) build/grade/done
	@$(HANDOFF_STAMP) $@ "$(PNR_VERSION)" flow/handoff_sdc.tcl flow/settings.tcl $(HANDOFF_DB) $(HANDOFF_SPEFS) \
	  constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl $(HANDOFF_CORNER_LIBS) $(HANDOFF_SRAM_LIBS)

$(HANDOFF_OUT)/hsc.sdc: $(HANDOFF_OUT)/constraints.sha
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_OUT)/logs/constraints.log

# Read the views back as the top would, in sessions of another tool
HANDOFF_CHECK = for script in flow/handoff_check.tcl flow/handoff_check_netlist.tcl; do \
	  HANDOFF_VIEWS=$(1) $(HANDOFF_CHECK_RUN) $$script || echo "handoff check: FAIL, $$script exits with $$?"; \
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
