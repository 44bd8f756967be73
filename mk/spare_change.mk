# Metal-only change on the spare cells

# Change folder and start database
# The start folder holds the released routed database (12_eco.odb and 12_eco.def) and its scan chains. A
# change of one product's layout has spares.tcl and start.sha256; a change of several has spares_PRODUCT.tcl
# and start_PRODUCT.sha256 for each product.
SPARE_CHANGE ?=
SPARE_NAME = $(notdir $(patsubst %/,%,$(SPARE_CHANGE)))
SPARE_START ?= build/flow$(PRODUCT_TAG)
SPARE_OUT = build/spare_change/$(SPARE_NAME)$(PRODUCT_TAG)
SPARE_TABLE = $(firstword $(wildcard $(SPARE_CHANGE)/spares_$(PRODUCT).tcl) $(SPARE_CHANGE)/spares.tcl)
SPARE_SHA = $(firstword $(wildcard $(SPARE_CHANGE)/start_$(PRODUCT).sha256) $(SPARE_CHANGE)/start.sha256)
SPARE_PREFIX ?= $(SPARE_NAME)
SPARE_MAPPED = $(SPARE_OUT)/delta/$(SPARE_NAME)_delta.v
SPARE_GATES := nand2_2 nor2_2 inv_2 mux2_2 a21oi_2 o21ai_2 buf_4

.PHONY: spare-change-delta spare-change-eco spare-change-gds spare-change-fault

# Stop a change target that has no complete change folder
ifneq ($(filter spare-change-%,$(MAKECMDGOALS)),)
ifeq ($(strip $(SPARE_CHANGE)),)
$(error spare change: give the change folder, as in make $(firstword $(filter spare-change-%,$(MAKECMDGOALS))) SPARE_CHANGE=eco/NAME)
endif
SPARE_FILES := $(SPARE_CHANGE)/delta.sv $(SPARE_TABLE) $(SPARE_SHA)
ifneq ($(filter-out $(wildcard $(SPARE_FILES)),$(SPARE_FILES)),)
$(error spare change: $(SPARE_CHANGE) has no $(filter-out $(wildcard $(SPARE_FILES)),$(SPARE_FILES)))
endif
endif

# Map the terms onto the spare groups' gate types, and stop on any other cell
# The module of delta.sv is named after the folder, NAME_delta
SPARE_GATE_CHECK := BEGIN { count = split(gates, list, " "); for (i = 1; i <= count; i++) allowed["sky130_fd_sc_hd__" list[i]] = 1 } \
  $$1 ~ /^sky130_fd_sc_hd__/ { cells++; if (!($$1 in allowed)) { print "spare change: " $$2 " is a " $$1 ", which no spare group holds"; other++ } } \
  END { print "spare change: " cells + 0 " mapped cells, " other + 0 " of other types"; exit (other > 0) }

$(SPARE_OUT)/delta/inputs.sha: FORCE build/grade/done
	@$(STAMP) $@ "$(SYNTH_VERSION) $(SPARE_GATES)" tools/synth_spares.tcl $(SPARE_CHANGE)/delta.sv \
	  build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib

$(SPARE_MAPPED): $(SPARE_OUT)/delta/inputs.sha
	@grep -q '^module $(SPARE_NAME)_delta\b' $(SPARE_CHANGE)/delta.sv || \
	  { echo "spare change: $(SPARE_CHANGE)/delta.sv has no module $(SPARE_NAME)_delta"; exit 1; }
	$(SYNTH_SPARES_RUN) $(@D) $(SPARE_CHANGE)/delta.sv $(SPARE_NAME)_delta 2>&1 | tee $(@D)/synth.log
	awk -v gates="$(SPARE_GATES)" '$(SPARE_GATE_CHECK)' $@ || { rm -f $@; exit 1; }

spare-change-delta: $(SPARE_MAPPED)

# Connect the mapped terms to the nearest free spares of the start, then check the antennas
# The stage reads the mapped terms, the connection table and the start's chains alone. The changed register
# inputs that the table must cover come from a synthesis of the change's patched RTL against the release's,
# which belongs with the change's own bench and sign-off, so no target here builds them.
SPARE_ECO_ENV = FLOW_OUT=$(SPARE_START) ECO_MAPPED=$(SPARE_MAPPED) ECO_TABLE=$(SPARE_TABLE) \
  ECO_PREFIX=$(SPARE_PREFIX)

$(SPARE_OUT)/eco.sha: FORCE $(SPARE_START)/12_eco.odb $(SPARE_MAPPED)
	@$(STAMP) $@ "$(PNR_VERSION) $(SPARE_PREFIX)" flow/spare_eco.tcl flow/eco_procs.tcl flow/antenna_check.tcl \
	  $(SPARE_TABLE) $(SPARE_SHA) $(FLOW_COMMON) $(SPARE_START)/12_eco.odb \
	  $(SPARE_START)/12_eco.def $(SPARE_START)/scan_chains.txt $(SPARE_MAPPED)

$(SPARE_OUT)/eco.odb: $(SPARE_OUT)/eco.sha
	mkdir -p $(SPARE_OUT)/logs $(SPARE_OUT)/reports
	@echo "spare change: the start must be the released routed DEF of $(SPARE_SHA), byte for byte"
	expected=$$(cut -d ' ' -f 1 $(SPARE_SHA)); \
	actual=$$(sha256sum < $(SPARE_START)/12_eco.def | cut -d ' ' -f 1); \
	echo "spare change: $(SPARE_START)/12_eco.def has SHA-256 $$actual"; \
	if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
	  echo "spare change: the start is not the released DEF, whose SHA-256 is $$expected"; exit 1; \
	fi
	ECO_OUT=$(SPARE_OUT) $(SPARE_ECO_ENV) $(PNR_RUN) flow/spare_eco.tcl 2>&1 | tee $(SPARE_OUT)/logs/eco.log
	rm -f $(SPARE_OUT)/reports/antenna_pins.txt
	ANTENNA_DEF=$(SPARE_OUT)/eco.def ANTENNA_REPORT=$(SPARE_OUT)/reports/antenna.rpt \
	  ANTENNA_PINS=$(SPARE_OUT)/reports/antenna_pins.txt $(CHECK_RUN) flow/antenna_check.tcl 2>&1 \
	  | tee $(SPARE_OUT)/logs/antenna_check.log
	@test -f $(SPARE_OUT)/reports/antenna_pins.txt || { echo "spare change: the antenna check wrote no pin list"; exit 1; }
	@if [ -s $(SPARE_OUT)/reports/antenna_pins.txt ]; then \
	  echo "spare change: antenna faults on the changed layout, in $(SPARE_OUT)/reports/antenna_pins.txt"; exit 1; \
	fi

spare-change-eco: $(SPARE_OUT)/eco.odb

# GDS of the changed layout
$(SPARE_OUT)/hsc.gds: $(SPARE_OUT)/eco.odb flow/gds.py
	$(GDS_RUN) flow/gds.py $(SPARE_OUT)/eco.def $@ 2>&1 | tee $(SPARE_OUT)/logs/gds.log

spare-change-gds: $(SPARE_OUT)/hsc.gds

# Run the stage again with one start cell moved by a site, where it must stop with its own error
# The cell is the first register of the start's first scan chain unless SPARE_FAULT_CELL names another
SPARE_FAULT_CELL ?=

spare-change-fault: $(SPARE_OUT)/eco.odb
	rm -rf $(SPARE_OUT)/fault
	mkdir -p $(SPARE_OUT)/fault/reports
	cell='$(SPARE_FAULT_CELL)'; \
	if [ -z "$$cell" ]; then cell=$$(awk '!/^#/ { print $$4; exit }' $(SPARE_START)/scan_chains.txt); fi; \
	if [ -z "$$cell" ]; then echo "spare-change-fault: no start cell to move"; exit 1; fi; \
	echo "spare-change-fault: moving $$cell"; \
	status=0; \
	ECO_OUT=$(SPARE_OUT)/fault $(SPARE_ECO_ENV) ECO_PLANT_MOVE="$$cell" $(PNR_RUN) flow/spare_eco.tcl \
	  > $(SPARE_OUT)/fault/eco.log 2>&1 || status=$$?; \
	grep '^eco: \(planted\|cell\)\|cells differ' $(SPARE_OUT)/fault/eco.log || true; \
	if [ $$status -ne 0 ] && grep -q 'cells differ from the start database' $(SPARE_OUT)/fault/eco.log; then \
	  echo "spare-change-fault: PASS, the stage stopped on the planted move"; \
	else \
	  echo "spare-change-fault: FAIL, the stage did not stop on the planted move (exit $$status)"; exit 1; \
	fi
