# Simulator commands of the reset and scan checks

CHECK_SIMULATOR = poppy sim --threads 4 --build-threads 4

# Four-state run of the RTL from an unknown start: $(1) RTL file list
reset_check_command = $(CHECK_SIMULATOR) -f tb/sim_cells.f -f $(1) $(RESET_TB_PACKAGE) tb/reset_check_tb.sv \
  --top reset_check_tb

# Shift run of a netlist with the kit's functional cell models and no specify blocks: $(1) netlist, $(2) file of
# chain lengths
scan_check_command = $(CHECK_SIMULATOR) -nospecify -f tb/sim_cells.f $(1) tb/scan_check_tb.sv --top scan_check_tb \
  -f $(2)
