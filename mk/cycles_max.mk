# TILE_CYCLES_MAX after an APB reset alone: a metal-only change on the spare cells of both products' layouts

CYCLES := build/cycles_max
CYCLES_SRC := $(CYCLES)/src
CYCLES_ECO := eco/cycles_max
CYCLES_PATCHES := $(CYCLES_ECO)/rtl.patch $(CYCLES_ECO)/bench.patch
CYCLES_TB := tb/hsc_tb_pkg.sv tb/hsc_tb.sv

.PHONY: cycles-src cycles-synth cycles-cones

# Patched copy of the RTL and the top-level bench
# The copy keeps the project's layout, so that the patches apply with the paths that they name
$(CYCLES_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ "patched sources" $(CYCLES_PATCHES) $(RTL_LIST) $(RTL_FILES) $(CYCLES_TB)

$(CYCLES_SRC)/done: $(CYCLES_SRC)/inputs.sha
	@echo "cycles: applying $(CYCLES_PATCHES) to a copy of rtl/ and tb/ in $(CYCLES_SRC)"
	rm -rf $(CYCLES_SRC)/rtl $(CYCLES_SRC)/tb
	mkdir -p $(CYCLES_SRC)/tb
	cp -r rtl $(CYCLES_SRC)/rtl
	cp $(CYCLES_TB) $(CYCLES_SRC)/tb/
	for patch in $(CYCLES_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(CYCLES_SRC) < $$patch || exit 1; \
	done
	sed 's#^rtl/#$(CYCLES_SRC)/rtl/#' $(RTL_LIST) > $(CYCLES_SRC)/files.f
	touch $@

cycles-src: $(CYCLES_SRC)/done

# Synthesis of the patched copy with the release's settings
$(CYCLES)/synth/inputs.sha: FORCE $(CYCLES_SRC)/done build/grade/done
	@$(STAMP) $@ "$(SYNTH_VERSION)" $(SYNTH_SCRIPT) $(CYCLES_SRC)/files.f $(CYCLES_SRC)/rtl/*.sv $(SYNTH_CONSTRAINTS) \
	  build/grade/*.lib

$(CYCLES)/synth/hsc.v: $(CYCLES)/synth/inputs.sha
	$(SYNTH_RUN) $(CYCLES)/synth $(CYCLES_SRC)/files.f netlist 2>&1 | tee $(CYCLES)/synth/synth.log

cycles-synth: $(CYCLES)/synth/hsc.v

# Changed registers of the patched netlist against the release's
# The change touches only the register file, so its registers are proved by the solver; the rest are compared
# over random patterns. The list of changed register inputs is what the spare mapping must cover.
CYCLES_UNITS := u_regs.
CYCLES_LIBERTY := build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib \
  build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  build/grade/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

$(CYCLES)/cones.sha: FORCE $(CYCLES)/synth/hsc.v build/synth/hsc.v build/flow/12_eco.odb
	@$(STAMP) $@ "$(CYCLES_UNITS)" scripts/eco_cones.py build/synth/hsc.v $(CYCLES)/synth/hsc.v build/flow/12_eco.v \
	  $(CYCLES_LIBERTY)

$(CYCLES)/cones.tcl: $(CYCLES)/cones.sha
	python3 scripts/eco_cones.py build/synth/hsc.v $(CYCLES)/synth/hsc.v build/flow/12_eco.v $@ $(CYCLES_UNITS) \
	  $(CYCLES_LIBERTY) 2>&1 | tee $(CYCLES)/cones.log

cycles-cones: $(CYCLES)/cones.tcl

# Patched bench on the patched RTL, every run
CYCLES_BENCH = BENCH_RTL_LIST=$(CYCLES_SRC)/files.f \
  BENCH_SOURCES="$(CYCLES_SRC)/tb/hsc_tb_pkg.sv $(CYCLES_SRC)/tb/hsc_tb.sv"

.PHONY: cycles-bench cycles-bench-fault

cycles-bench: $(CYCLES_SRC)/done
	$(MAKE) bench BENCH_BUILD=$(CYCLES)/bench $(CYCLES_BENCH)

# The patched bench on the released RTL, where the apb_reset run must fail on TILE_CYCLES_MAX
cycles-bench-fault: $(CYCLES_SRC)/done
	status=0; \
	$(MAKE) bench-apb_reset BENCH_BUILD=$(CYCLES)/bench-fault \
	  BENCH_SOURCES="$(CYCLES_SRC)/tb/hsc_tb_pkg.sv $(CYCLES_SRC)/tb/hsc_tb.sv" > $(CYCLES)/bench-fault.log 2>&1 || status=$$?; \
	grep '^bench\|^MISMATCH' $(CYCLES)/bench-fault.log $(CYCLES)/bench-fault/apb_reset.log | head -n 8 || true; \
	if [ $$status -ne 0 ] && grep -q '^MISMATCH .*TILE_CYCLES_MAX reads 0 after tile' $(CYCLES)/bench-fault/apb_reset.log; then \
	  echo "cycles-bench-fault: PASS, the apb_reset run fails on the released RTL"; \
	else \
	  echo "cycles-bench-fault: FAIL, the apb_reset run does not fail on TILE_CYCLES_MAX on the released RTL"; exit 1; \
	fi

# Metal-only change on the product's released routed database (PRODUCT selects it), with its GDS
CYCLES_OUT = build/spare_change/cycles_max$(PRODUCT_TAG)
CYCLES_SPARE = SPARE_CHANGE=$(CYCLES_ECO) SPARE_PREFIX=cycles

.PHONY: cycles-eco cycles-eco-fault cycles-layout-checks cycles-project-checks cycles-checks cycles-floorplan-fault \
  cycles-signoff

cycles-eco: build/grade/done
	$(MAKE) spare-change-gds $(CYCLES_SPARE)

cycles-eco-fault: build/grade/done
	$(MAKE) spare-change-fault $(CYCLES_SPARE)

# Own checks of the changed layout: insertion and skew, clock layers, SRAM capture hold, utilization, the
# floorplan and scan check with the used spares, then the four-state reset check on the patched RTL, the scan
# shift of every chain and the SDC targets
CYCLES_LAYOUT_CHECKS := clock_tree clock_layers capture_hold utilization

cycles-layout-checks: cycles-eco
	mkdir -p $(CYCLES_OUT)/logs
	status=0; \
	for check in $(CYCLES_LAYOUT_CHECKS); do \
	  FLOW_OUT=$(CYCLES_OUT) CHECK_STAGE=eco $(PNR_RUN) scripts/$$check.tcl 2>&1 | tee $(CYCLES_OUT)/logs/$$check.log || status=1; \
	done; \
	FLOW_OUT=$(CYCLES_OUT) CHECK_STAGE=eco SPARES_USED=$(CYCLES_OUT)/reports/spares_used.txt $(PNR_RUN) \
	  scripts/check_floorplan.tcl 2>&1 | tee $(CYCLES_OUT)/logs/check_floorplan.log || status=1; \
	exit $$status

cycles-project-checks: $(CYCLES_SRC)/done $(CYCLES)/synth/hsc.v cycles-eco
	$(MAKE) -k check-reset check-scan check-sdc CHECKS_BUILD=$(CYCLES_OUT)/checks \
	  RESET_RTL_LIST=$(CYCLES_SRC)/files.f RESET_TB_PACKAGE=$(CYCLES_SRC)/tb/hsc_tb_pkg.sv \
	  SCAN_NETLIST=$(CYCLES_OUT)/eco.v SCAN_CHAINS=$(CYCLES_OUT)/scan_chains.txt SDC_NETLIST=$(CYCLES)/synth/hsc.v

cycles-checks: cycles-layout-checks cycles-project-checks

# The floorplan check with the change's spare flops left out of the used list, where it must fail on the chains
# that the change lengthened
cycles-floorplan-fault: cycles-eco
	mkdir -p $(CYCLES_OUT)/fault
	grep -v '^register ' $(CYCLES_OUT)/reports/spares_used.txt > $(CYCLES_OUT)/fault/spares_used.txt
	status=0; \
	FLOW_OUT=$(CYCLES_OUT) CHECK_STAGE=eco SPARES_USED=$(CYCLES_OUT)/fault/spares_used.txt $(PNR_RUN) \
	  scripts/check_floorplan.tcl > $(CYCLES_OUT)/fault/check_floorplan.log 2>&1 || status=$$?; \
	grep '^check: FAIL' $(CYCLES_OUT)/fault/check_floorplan.log | head -n 5 || true; \
	if [ $$status -ne 0 ] && grep -q "^check: FAIL the core clock's chains differ by" $(CYCLES_OUT)/fault/check_floorplan.log; then \
	  echo "cycles-floorplan-fault: PASS, the check fails on the chains with the spare flops counted"; \
	else \
	  echo "cycles-floorplan-fault: FAIL, the check does not fail on the chain spread"; exit 1; \
	fi

# Whole sign-off of the changed layout
cycles-signoff: cycles-eco $(CYCLES_SRC)/done $(CYCLES)/synth/hsc.v
	mkdir -p $(CYCLES_OUT)/logs
	signoff run signoff/$(PRODUCT)_cycles_max.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(CYCLES_OUT)/logs/signoff.log

# Sign-off of the changed layout and its own checks, as make signoff runs them for each product
.PHONY: cycles-signoff-product
cycles-signoff-product: cycles-eco $(CYCLES_SRC)/done $(CYCLES)/synth/hsc.v
	mkdir -p $(CYCLES_OUT)/logs
	status=0; \
	echo "signoff: $(PRODUCT) with the change, log in $(CYCLES_OUT)/logs/signoff.log"; \
	$(MAKE) cycles-signoff > /dev/null 2>&1 || status=1; \
	grep -v '^        pass' $(CYCLES_OUT)/logs/signoff.log; \
	$(MAKE) -k cycles-checks || status=1; \
	exit $$status

# Picture of the changed part of the register file, with the used spares in highlight
CYCLES_PICTURE_AREA_hsc := 560 180 860 680
CYCLES_PICTURE_AREA_hsc_compact := 560 0 960 280

.PHONY: cycles-picture
cycles-picture: cycles-eco flow/picture.tcl
	mkdir -p doc/images
	PICTURE_AREA="$(CYCLES_PICTURE_AREA_$(PRODUCT))" PICTURE_WIDTH=800 \
	  PICTURE_HIGHLIGHT="$$(awk 'NR > 1 { print $$3 }' $(CYCLES_OUT)/reports/spares_used.txt | tr '\n' ' ')" \
	  PICTURE_DEF=$(CYCLES_OUT)/eco.def PICTURE_IMAGE=$(CURDIR)/doc/images/$(PRODUCT)_cycles_max_change.png \
	  $(PICTURE_RUN) flow/picture.tcl
