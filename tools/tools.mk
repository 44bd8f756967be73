# Tool commands

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_SPARES_RUN = $(SYNTH) tools/synth_spares.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

PNR := laypnr
PNR_RUN = $(PNR) -threads 4 -no_splash -exit
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)

EQUIV := eqcheck

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit
