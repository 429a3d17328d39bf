SYNTH = gatesyn tools/synth.tcl
PNR = FLOW_BUILD=$(BUILD) THREADS=$(THREADS) laypnr -exit
PICTURE = QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) THREADS=$(THREADS) openroad -no_init -exit
COUNT = gatesyn counts

# synth_run OUT, SDC, SOURCES
synth_run = $(SYNTH) $(1) $(2) $(THREADS) $(3)

# pnr_run SCRIPT, LOG
pnr_run = $(PNR) $(1) > $(2) 2>&1

# picture_run DEF, PNG, LOG
picture_run = IMAGE_DEF=$(1) IMAGE_PNG=$(2) $(PICTURE) flow/image.tcl > $(3) 2>&1

include tools/eqcheck.mk
include tools/sim.mk
include tools/backend_tools.mk
include tools/handoff_tools.mk
