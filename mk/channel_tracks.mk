# Routing tracks through the floorplan's channels

.PHONY: channel-tracks

# Measure the global route's demand in each channel against its tracks
# The target reads the routed database as it stands and does not rebuild it, so that a kept flow folder is
# measured as it was built; the report and log go to a folder of their own
CHANNEL_OUT ?= $(BUILD)/channels/$(notdir $(FLOW_OUT))/channel_tracks.txt
channel-tracks:
	mkdir -p $(dir $(CHANNEL_OUT))
	CHECK_STAGE=8_global_route CHANNEL_OUT=$(CHANNEL_OUT) $(PNR_RUN) scripts/channel_tracks.tcl 2>&1 \
	  | tee $(dir $(CHANNEL_OUT))channel_tracks.log
