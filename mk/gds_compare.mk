# GDS layer comparison between releases

GDS_BEFORE ?= build/flow/hsc.gds
GDS_AFTER ?=
GDS_LAYERS_TABLE ?= build/gdscompare/layers.txt
GDS_LAYERS_RUN := python3 scripts/gds_layers.py --threads 4 --top hsc

.PHONY: gds-layers gds-layers-fault

# List the layers that differ between GDS_BEFORE and GDS_AFTER, and fail where a base layer differs
gds-layers:
	@test -n "$(GDS_AFTER)" || { echo "gds-layers: set GDS_AFTER to the GDS to compare with $(GDS_BEFORE)"; exit 1; }
	mkdir -p $(dir $(GDS_LAYERS_TABLE))
	$(GDS_LAYERS_RUN) --table $(GDS_LAYERS_TABLE) $(GDS_BEFORE) $(GDS_AFTER) 2>&1 | tee $(GDS_LAYERS_TABLE:.txt=.log)

# Add one poly rectangle to a copy of GDS_BEFORE, on the west edge of the die outside the rows
# The comparison must fail on the copy and name poly alone. The copy is written anew, so every other layer
# must still compare equal.
GDS_FAULT := build/gdscompare/fault
GDS_FAULT_COPY := $(GDS_FAULT)/poly_added.gds
GDS_FAULT_PLANT := import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("hsc"); \
  box = db.DBox(2, 900, 4, 1020); assert box.inside(top.dbbox()), "the rectangle lies outside the die"; \
  top.shapes(layout.layer(66, 20)).insert(box); layout.write(sys.argv[2]); \
  print(f"gds-layers-fault: wrote {sys.argv[2]} with poly 66/20 {box} added")

gds-layers-fault:
	rm -rf $(GDS_FAULT)
	mkdir -p $(GDS_FAULT)
	python3 -c '$(GDS_FAULT_PLANT)' $(GDS_BEFORE) $(GDS_FAULT_COPY)
	status=0; \
	$(GDS_LAYERS_RUN) --table $(GDS_FAULT)/layers.txt $(GDS_BEFORE) $(GDS_FAULT_COPY) 2>&1 \
	  | tee $(GDS_FAULT)/layers.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -Fx 'gds layers: FAIL, base layers differ: poly.drawing 66/20' $(GDS_FAULT)/layers.log; then \
	  echo "gds-layers-fault: the comparison fails on the copy with a poly rectangle added, as it must"; \
	else \
	  echo "gds-layers-fault: the comparison does not fail on poly alone (exit $$status), log in $(GDS_FAULT)/layers.log"; \
	  exit 1; \
	fi
