# Tool commands for synthesis, place and route, and pictures

export FLOW_HOME ?= /opt/orfs/flow

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# synthesis: gatesyn runs tools/synth.tcl; SYNTH_* variables name the block
SYNTH_EFFORT ?= high
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
SYNTH_CMD = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) gatesyn tools/synth.tcl

# place and route: laypnr runs a flow script with OpenROAD's commands
PNR_CMD = FLOW_THREADS=$(PNR_THREADS) laypnr -threads $(PNR_THREADS) -no_splash -exit

# timing and pictures in OpenROAD, from DEF (it can't read laypnr's database)
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 2 -gui
