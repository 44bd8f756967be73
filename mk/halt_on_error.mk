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
