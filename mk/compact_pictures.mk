# Pictures of the compact derivative's layout

COMPACT_FLOW := build/flow-compact

.PHONY: compact-pictures

# Global route congestion of the whole die, and the routed layout
compact-pictures:
	mkdir -p $(COMPACT_FLOW)/logs doc/images
	PRODUCT=hsc_compact FLOW_OUT=$(COMPACT_FLOW) CHECK_STAGE=8_global_route MAP_DATA=$(COMPACT_FLOW)/reports/congestion_map.txt \
	  $(PNR_RUN) scripts/congestion_map.tcl 2>&1 | tee $(COMPACT_FLOW)/logs/congestion_map.log
	python3 scripts/congestion_map.py $(COMPACT_FLOW)/reports/congestion_map.txt \
	  $(COMPACT_FLOW)/reports/congestion_repaired.rpt doc/images/hsc_compact_congestion.png
	PICTURE_ROUTING=1 PICTURE_WIDTH=600 PICTURE_DEF=$(COMPACT_FLOW)/12_eco.def \
	  PICTURE_IMAGE=$(CURDIR)/doc/images/hsc_compact_routed.png $(PICTURE_RUN) flow/picture.tcl
