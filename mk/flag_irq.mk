# Release 1.1: the flagged-tile interrupt as a functional change on the routed release 1.0 database

FLAG_IRQ := build/flag_irq
FLAG_IRQ_SRC := $(FLAG_IRQ)/src
FLAG_IRQ_PATCHES := eco/flag_irq/rtl.patch eco/flag_irq/bench.patch
FLAG_IRQ_TB := tb/hsc_tb_pkg.sv tb/hsc_tb.sv tb/unit/apb_regs_tb.sv

.PHONY: flag-irq-src flag-irq-synth flag-irq-patch flag-irq-gds

# Patched copy of the RTL and the benches
# The copy keeps the project's layout, so that the patch applies with the paths that it names
$(FLAG_IRQ_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ "patched sources" $(FLAG_IRQ_PATCHES) $(RTL_LIST) $(RTL_FILES) $(FLAG_IRQ_TB)

$(FLAG_IRQ_SRC)/done: $(FLAG_IRQ_SRC)/inputs.sha
	@echo "flag-irq: applying $(FLAG_IRQ_PATCHES) to a copy of rtl/ and tb/ in $(FLAG_IRQ_SRC)"
	rm -rf $(FLAG_IRQ_SRC)/rtl $(FLAG_IRQ_SRC)/tb
	mkdir -p $(FLAG_IRQ_SRC)
	cp --parents -r rtl $(FLAG_IRQ_TB) $(FLAG_IRQ_SRC)/
	for patch in $(FLAG_IRQ_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(FLAG_IRQ_SRC) < $$patch || exit 1; \
	done
	sed 's#^rtl/#$(FLAG_IRQ_SRC)/rtl/#' $(RTL_LIST) > $(FLAG_IRQ_SRC)/files.f
	touch $@

flag-irq-src: $(FLAG_IRQ_SRC)/done

# Synthesis of the patched copy with the release's settings
$(FLAG_IRQ)/synth/inputs.sha: FORCE $(FLAG_IRQ_SRC)/done build/grade/done
	@$(STAMP) $@ "$(SYNTH_VERSION)" $(SYNTH_SCRIPT) $(FLAG_IRQ_SRC)/files.f $(FLAG_IRQ_SRC)/rtl/*.sv $(SYNTH_CONSTRAINTS) $(GRADE)/*.lib

$(FLAG_IRQ)/synth/hsc.v: $(FLAG_IRQ)/synth/inputs.sha
	$(SYNTH_RUN) $(FLAG_IRQ)/synth $(FLAG_IRQ_SRC)/files.f netlist 2>&1 | tee $(FLAG_IRQ)/synth/synth.log

flag-irq-synth: $(FLAG_IRQ)/synth/hsc.v

# Cones of the changed registers
# The patch touches only the register file, so its registers are proved by the solver; the rest are
# compared over random patterns
FLAG_IRQ_UNITS := u_regs.
FLAG_IRQ_LIBERTY := build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib \
  build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  build/grade/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

$(FLAG_IRQ)/cones.sha: FORCE $(FLAG_IRQ)/synth/hsc.v build/synth/hsc.v build/flow/12_eco.odb
	@$(STAMP) $@ "$(FLAG_IRQ_UNITS)" scripts/eco_cones.py build/synth/hsc.v $(FLAG_IRQ)/synth/hsc.v build/flow/12_eco.v \
	  $(FLAG_IRQ_LIBERTY)

$(FLAG_IRQ)/cones.tcl: $(FLAG_IRQ)/cones.sha
	python3 scripts/eco_cones.py build/synth/hsc.v $(FLAG_IRQ)/synth/hsc.v build/flow/12_eco.v $@ $(FLAG_IRQ_UNITS) \
	  $(FLAG_IRQ_LIBERTY) \
	  2>&1 | tee $(FLAG_IRQ)/cones.log

# Functional patch of the routed release 1.0 database, with its antenna check and GDS
$(FLAG_IRQ)/patch.sha: FORCE build/flow/12_eco.odb $(FLAG_IRQ)/cones.tcl
	@$(STAMP) $@ "$(PNR_VERSION)" flow/patch.tcl $(FLOW_COMMON) build/flow/12_eco.odb build/flow/scan_chains.txt \
	  $(FLAG_IRQ)/cones.tcl eco/flag_irq/start.sha256

$(FLAG_IRQ)/patch.odb: $(FLAG_IRQ)/patch.sha
	mkdir -p $(FLAG_IRQ)/logs $(FLAG_IRQ)/reports
	@echo "flag-irq: the start must be the routed database of release 1.0, byte for byte"
	sha256sum -c eco/flag_irq/start.sha256
	sha256sum build/flow/12_eco.def | tee $(FLAG_IRQ)/reports/start_def.sha256
	FLOW_OUT=build/flow PATCH_OUT=$(FLAG_IRQ) PATCH_CONES=$(FLAG_IRQ)/cones.tcl PATCH_PREFIX=flag_irq \
	  $(PNR_RUN) flow/patch.tcl 2>&1 | tee $(FLAG_IRQ)/logs/patch.log
	ANTENNA_DEF=$(FLAG_IRQ)/patch.def ANTENNA_REPORT=$(FLAG_IRQ)/reports/antenna.rpt \
	  ANTENNA_PINS=$(FLAG_IRQ)/reports/antenna_pins.txt $(CHECK_RUN) flow/antenna_check.tcl 2>&1 | tee $(FLAG_IRQ)/logs/antenna_check.log
	if [ -s $(FLAG_IRQ)/reports/antenna_pins.txt ]; then echo "flag-irq: antenna faults on the patched layout"; exit 1; fi

$(FLAG_IRQ)/hsc.gds: $(FLAG_IRQ)/patch.odb flow/gds.py
	$(GDS_RUN) flow/gds.py $(FLAG_IRQ)/patch.def $@ 2>&1 | tee $(FLAG_IRQ)/logs/gds.log

flag-irq-patch: $(FLAG_IRQ)/patch.odb
flag-irq-gds: $(FLAG_IRQ)/hsc.gds

# Own checks of the patched layout: insertion and skew, clock layers, SRAM capture hold and utilization
FLAG_IRQ_LAYOUT_CHECKS := clock_tree clock_layers capture_hold utilization
.PHONY: flag-irq-layout-checks flag-irq-project-checks flag-irq-checks flag-irq-signoff

flag-irq-layout-checks: $(FLAG_IRQ)/patch.odb
	mkdir -p $(FLAG_IRQ)/logs
	status=0; \
	for check in $(FLAG_IRQ_LAYOUT_CHECKS); do \
	  FLOW_OUT=$(FLAG_IRQ) CHECK_STAGE=patch $(PNR_RUN) scripts/$$check.tcl 2>&1 | tee $(FLAG_IRQ)/logs/$$check.log || status=1; \
	done; \
	exit $$status

# Own checks of the patched RTL and netlist: four-state reset, scan shift with chain 7's new length, SDC targets
flag-irq-project-checks: $(FLAG_IRQ_SRC)/done $(FLAG_IRQ)/patch.odb
	$(MAKE) -k check-reset check-scan check-sdc CHECKS_BUILD=$(FLAG_IRQ)/checks \
	  RESET_RTL_LIST=$(FLAG_IRQ_SRC)/files.f RESET_TB_PACKAGE=$(FLAG_IRQ_SRC)/tb/hsc_tb_pkg.sv \
	  SCAN_NETLIST=$(FLAG_IRQ)/patch.v SCAN_CHAINS=$(FLAG_IRQ)/scan_chains.txt SDC_NETLIST=$(FLAG_IRQ)/synth/hsc.v

flag-irq-checks: flag-irq-layout-checks flag-irq-project-checks

# Whole sign-off of the patched design, alone and in make signoff
FLAG_IRQ_SIGNOFF = signoff run signoff/hsc_flag_irq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(FLAG_IRQ)/logs/signoff.log

flag-irq-signoff: $(FLAG_IRQ)/hsc.gds $(FLAG_IRQ_SRC)/done
	$(FLAG_IRQ_SIGNOFF)

# Register file unit bench of the patched copy
FLAG_IRQ_UNIT_SOURCES := $(addprefix $(FLAG_IRQ_SRC)/rtl/,hsc_pkg.sv sync_bit.sv reset_sync.sv cdc_handshake.sv clock_gate.sv apb_regs.sv) \
  $(FLAG_IRQ_SRC)/tb/hsc_tb_pkg.sv $(FLAG_IRQ_SRC)/tb/unit/apb_regs_tb.sv
.PHONY: flag-irq-unit

flag-irq-unit: $(FLAG_IRQ_SRC)/done
	rm -rf $(FLAG_IRQ)/unit
	mkdir -p $(FLAG_IRQ)/unit
	$(MAKE) unit-apb-regs MISC_BUILD=$(FLAG_IRQ)/unit APB_REGS_BENCH_SOURCES="$(FLAG_IRQ_UNIT_SOURCES)"

# Picture of the patched corner of the register file, with the cones, the input buffer and the new registers
# in highlight
FLAG_IRQ_PICTURE_AREA := 660 0 1060 140
FLAG_IRQ_PICTURE_CELLS := flag_irq_cell* flag_irq_input* u_regs.irq_*2* u_regs.write_data*2*
.PHONY: flag-irq-picture

flag-irq-picture: $(FLAG_IRQ)/patch.odb flow/picture.tcl
	mkdir -p doc/images
	PICTURE_AREA="$(FLAG_IRQ_PICTURE_AREA)" PICTURE_HIGHLIGHT="$(FLAG_IRQ_PICTURE_CELLS)" PICTURE_WIDTH=800 \
	  PICTURE_DEF=$(FLAG_IRQ)/patch.def PICTURE_IMAGE=$(CURDIR)/doc/images/hsc_flag_irq_patch.png $(PICTURE_RUN) flow/picture.tcl
