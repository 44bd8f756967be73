# Release 1.3: CTRL.HALT_ON_ERROR and the ID 0x48534303 as a metal-only change on release 1.2's spare cells

HALT := build/halt_on_error
HALT_SRC := $(HALT)/src
HALT_ECO := eco/halt_on_error
HALT_PATCHES := $(HALT_ECO)/rtl.patch $(HALT_ECO)/bench.patch
HALT_TB := tb/hsc_tb_pkg.sv tb/hsc_tb.sv
HALT_UNIT_TB := $(wildcard tb/unit/*.sv)

.PHONY: halt-src halt-synth halt-cones

# Patched copy of the RTL and the benches
# The copy keeps the project's layout, so that the patches apply with the paths that they name
$(HALT_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ "patched sources" $(HALT_PATCHES) $(RTL_LIST) $(RTL_FILES) $(HALT_TB) $(HALT_UNIT_TB)

$(HALT_SRC)/done: $(HALT_SRC)/inputs.sha
	@echo "halt: applying $(HALT_PATCHES) to a copy of rtl/ and tb/ in $(HALT_SRC)"
	rm -rf $(HALT_SRC)/rtl $(HALT_SRC)/tb
	mkdir -p $(HALT_SRC)/tb/unit
	cp -r rtl $(HALT_SRC)/rtl
	cp $(HALT_TB) $(HALT_SRC)/tb/
	cp $(HALT_UNIT_TB) $(HALT_SRC)/tb/unit/
	for patch in $(HALT_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(HALT_SRC) < $$patch || exit 1; \
	done
	sed 's#^rtl/#$(HALT_SRC)/rtl/#' $(RTL_LIST) > $(HALT_SRC)/files.f
	touch $@

halt-src: $(HALT_SRC)/done

# Synthesis of the patched copy with the release's settings
$(HALT)/synth/inputs.sha: FORCE $(HALT_SRC)/done build/grade/done
	@$(STAMP) $@ "$(SYNTH_VERSION)" $(SYNTH_SCRIPT) $(HALT_SRC)/files.f $(HALT_SRC)/rtl/*.sv $(SYNTH_CONSTRAINTS) build/grade/*.lib

$(HALT)/synth/hsc.v: $(HALT)/synth/inputs.sha
	$(SYNTH_RUN) $(HALT)/synth $(HALT_SRC)/files.f netlist 2>&1 | tee $(HALT)/synth/synth.log

halt-synth: $(HALT)/synth/hsc.v

# Changed registers of the patched netlist against release 1.2's
# The change touches only the register file, so its registers are proved by the solver; the rest are
# compared over random patterns. The list of changed register inputs is what the spare mapping must cover.
HALT_UNITS := u_regs.
HALT_LIBERTY := build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib \
  build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  build/grade/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

$(HALT)/cones.sha: FORCE $(HALT)/synth/hsc.v build/synth/hsc.v build/flow/12_eco.odb
	@$(STAMP) $@ "$(HALT_UNITS)" scripts/eco_cones.py build/synth/hsc.v $(HALT)/synth/hsc.v build/flow/12_eco.v \
	  $(HALT_LIBERTY)

$(HALT)/cones.tcl: $(HALT)/cones.sha
	python3 scripts/eco_cones.py build/synth/hsc.v $(HALT)/synth/hsc.v build/flow/12_eco.v $@ $(HALT_UNITS) \
	  $(HALT_LIBERTY) 2>&1 | tee $(HALT)/cones.log

halt-cones: $(HALT)/cones.tcl

# The change as new terms on release 1.2's register inputs, mapped onto the spare groups' gate types alone
$(HALT)/delta/inputs.sha: FORCE build/grade/done
	@$(STAMP) $@ "$(SYNTH_VERSION)" tools/synth_spares.tcl $(HALT_ECO)/delta.sv build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib

$(HALT)/delta/halt_on_error_delta.v: $(HALT)/delta/inputs.sha
	$(SYNTH_SPARES_RUN) $(HALT)/delta $(HALT_ECO)/delta.sv halt_on_error_delta 2>&1 | tee $(HALT)/delta/synth.log
	@if grep -v -E '^\s*sky130_fd_sc_hd__(nand2_2|nor2_2|inv_2|mux2_2|a21oi_2|o21ai_2|buf_4) ' $@ | grep -q 'sky130_fd_sc_hd__'; then \
	  echo "halt: the mapped change holds a cell that the spare groups do not have"; rm -f $@; exit 1; fi

.PHONY: halt-delta
halt-delta: $(HALT)/delta/halt_on_error_delta.v

# Metal-only change on release 1.2's routed database, with the open antenna check and the GDS
$(HALT)/eco.sha: FORCE build/flow/12_eco.odb $(HALT)/delta/halt_on_error_delta.v $(HALT)/cones.tcl
	@$(STAMP) $@ "$(PNR_VERSION)" flow/spare_eco.tcl $(HALT_ECO)/spares.tcl $(FLOW_COMMON) build/flow/12_eco.odb \
	  build/flow/12_eco.def build/flow/scan_chains.txt $(HALT)/delta/halt_on_error_delta.v $(HALT_ECO)/start.sha256

$(HALT)/eco.odb: $(HALT)/eco.sha
	mkdir -p $(HALT)/logs $(HALT)/reports
	@echo "halt: the start must be release 1.2's routed database, byte for byte"
	sha256sum -c $(HALT_ECO)/start.sha256
	ECO_OUT=$(HALT) ECO_MAPPED=$(HALT)/delta/halt_on_error_delta.v ECO_TABLE=$(HALT_ECO)/spares.tcl ECO_PREFIX=halt \
	  $(PNR_RUN) flow/spare_eco.tcl 2>&1 | tee $(HALT)/logs/eco.log
	ANTENNA_DEF=$(HALT)/eco.def ANTENNA_REPORT=$(HALT)/reports/antenna.rpt \
	  ANTENNA_PINS=$(HALT)/reports/antenna_pins.txt $(CHECK_RUN) flow/antenna_check.tcl 2>&1 | tee $(HALT)/logs/antenna_check.log
	if [ -s $(HALT)/reports/antenna_pins.txt ]; then echo "halt: antenna faults on the changed layout"; exit 1; fi

$(HALT)/hsc.gds: $(HALT)/eco.odb flow/gds.py
	$(GDS_RUN) flow/gds.py $(HALT)/eco.def $@ 2>&1 | tee $(HALT)/logs/gds.log

.PHONY: halt-eco halt-gds
halt-eco: $(HALT)/eco.odb
halt-gds: $(HALT)/hsc.gds

# Own checks of the changed layout: insertion and skew, clock layers, SRAM capture hold, utilization and the
# spare groups
HALT_LAYOUT_CHECKS := clock_tree clock_layers capture_hold utilization
.PHONY: halt-layout-checks halt-project-checks halt-checks halt-signoff

halt-layout-checks: $(HALT)/eco.odb
	mkdir -p $(HALT)/logs
	status=0; \
	for check in $(HALT_LAYOUT_CHECKS); do \
	  FLOW_OUT=$(HALT) CHECK_STAGE=eco $(PNR_RUN) scripts/$$check.tcl 2>&1 | tee $(HALT)/logs/$$check.log || status=1; \
	done; \
	FLOW_OUT=$(HALT) CHECK_STAGE=eco SPARES_USED=$(HALT)/reports/spares_used.txt $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(HALT)/logs/check_floorplan.log || status=1; \
	exit $$status

# Own checks of the patched RTL and netlist: four-state reset, scan shift with chain 7 one register longer,
# SDC targets
halt-project-checks: $(HALT_SRC)/done $(HALT)/eco.odb
	$(MAKE) -k check-reset check-scan check-sdc CHECKS_BUILD=$(HALT)/checks \
	  RESET_RTL_LIST=$(HALT_SRC)/files.f RESET_TB_PACKAGE=$(HALT_SRC)/tb/hsc_tb_pkg.sv \
	  SCAN_NETLIST=$(HALT)/eco.v SCAN_CHAINS=$(HALT)/scan_chains.txt SDC_NETLIST=$(HALT)/synth/hsc.v

halt-checks: halt-layout-checks halt-project-checks

# Whole sign-off of the changed design
halt-signoff: $(HALT)/hsc.gds $(HALT_SRC)/done $(HALT)/synth/hsc.v
	mkdir -p $(HALT)/logs
	signoff run signoff/hsc_halt_on_error.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(HALT)/logs/signoff.log

# The stage on a planted move of one start cell, where it must stop with its own error
.PHONY: halt-eco-fault
halt-eco-fault: $(HALT)/eco.odb
	mkdir -p $(HALT)/fault/reports
	status=0; \
	ECO_OUT=$(HALT)/fault ECO_MAPPED=$(HALT)/delta/halt_on_error_delta.v ECO_TABLE=$(HALT_ECO)/spares.tcl ECO_PREFIX=halt \
	  ECO_PLANT_MOVE='u_regs.write$$_DFF_PP0_' $(PNR_RUN) flow/spare_eco.tcl > $(HALT)/fault/eco.log 2>&1 || status=$$?; \
	grep '^eco: \(planted\|cell\)\|cells differ' $(HALT)/fault/eco.log; \
	if [ $$status -ne 0 ] && grep -q 'cells differ from the start database' $(HALT)/fault/eco.log; then \
	  echo "halt-eco-fault: PASS, the stage stopped on the planted move"; \
	else \
	  echo "halt-eco-fault: FAIL, the stage did not stop on the planted move"; exit 1; \
	fi

# The floorplan check with an unused spare listed as used, where it must fail on that spare's tied inputs
.PHONY: halt-floorplan-fault
halt-floorplan-fault: $(HALT)/eco.odb
	mkdir -p $(HALT)/fault
	{ cat $(HALT)/reports/spares_used.txt; echo "planted sky130_fd_sc_hd__nor2_2 spare_7_nor2_1 0 0"; } \
	  > $(HALT)/fault/spares_used.txt
	status=0; \
	FLOW_OUT=$(HALT) CHECK_STAGE=eco SPARES_USED=$(HALT)/fault/spares_used.txt $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(HALT)/fault/check_floorplan.log 2>&1 || status=$$?; \
	grep '^check: FAIL' $(HALT)/fault/check_floorplan.log || true; \
	if [ $$status -ne 0 ] && grep -q '^check: FAIL spare spare_7_nor2_1 is in use with A still tied' $(HALT)/fault/check_floorplan.log; then \
	  echo "halt-floorplan-fault: PASS, the check fails on the planted used spare"; \
	else \
	  echo "halt-floorplan-fault: FAIL, the check does not fail on the planted used spare"; exit 1; \
	fi

# Picture of the changed corner of the register file, with the used spares in highlight
HALT_PICTURE_AREA := 540 0 840 330
.PHONY: halt-picture
halt-picture: $(HALT)/eco.odb flow/picture.tcl
	mkdir -p doc/images
	PICTURE_AREA="$(HALT_PICTURE_AREA)" PICTURE_WIDTH=800 \
	  PICTURE_HIGHLIGHT="$$(awk 'NR > 1 { print $$3 }' $(HALT)/reports/spares_used.txt | tr '\n' ' ')" \
	  PICTURE_DEF=$(HALT)/eco.def PICTURE_IMAGE=$(CURDIR)/doc/images/hsc_halt_on_error_change.png $(PICTURE_RUN) flow/picture.tcl
