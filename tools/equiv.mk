# Equivalence of the stitched netlist with the RTL

# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(GRADE)/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(GRADE)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

.PHONY: equiv

equiv: $(FLOW_OUT)/5_stitch.odb $(SYNTH_OUT)/hsc.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the RTL reference without the scan outputs"
	$(SYNTH) ref --top hsc $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	@echo "equiv: copying the stitched netlist with the scan outputs made inner wires"
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\n\s*scan_out,//; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
	  $(FLOW_OUT)/5_stitch.v > $(EQUIV_DIR)/in/hsc.v
	grep -q 'wire \[7:0\] scan_out;' $(EQUIV_DIR)/in/hsc.v
	cp $(EQUIV_LIBS) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_OUT)/stages $(EQUIV_DIR)/in/stages
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving the netlist equal to the RTL"
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml
