# Ossipee-ZC top: synthesis with the slice as a black box, then the layout stages to GDS
#
# Each stage writes its database, DEF and netlist to build/zc_top and runs
# again when the content of one of its inputs changes (flow/lib/inputs.tcl).

TOP_BUILD := build/zc_top
TOP_THREADS ?= 4
TOP_CPUS ?= 8-11
TOP_PIN = taskset -c $(TOP_CPUS)
TOP_SLICE_LEF ?= build/zc_slice/zc_slice.lef
# The slice's abstract and views are prerequisites of the stages that read
# them, so a changed slice is rebuilt before the top's inputs are compared.
TOP_SLICE_LIB := $(wildcard build/zc_slice/zc_slice_SS.lib)
TOP_SLICE_LIBS := $(wildcard build/zc_slice/zc_slice_SS.lib build/zc_slice/zc_slice_FF.lib)
TOP_ENV = FLOW_BLOCK=zc_top FLOW_BUILD=$(TOP_BUILD) TOP_SLICE_LEF=$(TOP_SLICE_LEF)
TOP_VIEW = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_THREADS)

TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/zc_top.json"))["files"]))')
TOP_LIB_SCRIPTS := flow/lib/setup.tcl flow/lib/platform.tcl flow/lib/scan.tcl flow/lib/report.tcl
TOP_SDC := constraints/zc_top.sdc

$(TOP_BUILD)/synth.v $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_4_repair.odb $(TOP_BUILD)/5_1_groute.odb: \
	SYNTH_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/synth.v $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_4_repair.odb $(TOP_BUILD)/5_1_groute.odb: \
	PNR_THREADS = $(TOP_THREADS)

# Synthesis
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.inputs: FORCE
	tclsh flow/lib/inputs.tcl $@ $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk flow/lib/platform.tcl

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	$(TOP_PIN) env SYNTH_TOP=zc_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=zc_slice SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_ASYNC_CELL=DFFASRHQNx1_ASAP7_75t_L SYNTH_ASYNC_OWNERS="u_rst_sync u_ring_rst_sync" \
	  SYNTH_OUT=$(TOP_BUILD) $(SYNTH_CMD) > $(TOP_BUILD)/synth.log 2>&1

# Floorplan, pins, power grid and the registers placed by their pins
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb

$(TOP_BUILD)/2_1_floorplan.inputs: $(TOP_BUILD)/synth.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) FORCE
	tclsh flow/lib/inputs.tcl $@ $< $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SDC) $(TOP_LIB_SCRIPTS) \
	  flow/zc_top/setup.tcl flow/zc_top/floorplan.tcl flow/zc_top/pdn.tcl

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/2_1_floorplan.inputs
	$(TOP_PIN) env $(TOP_ENV) $(PNR_CMD) flow/zc_top/floorplan.tcl > $(TOP_BUILD)/2_1_floorplan.log 2>&1

# Placement and placed timing
top-place: $(TOP_BUILD)/3_4_repair.odb

$(TOP_BUILD)/3_place.inputs: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_SLICE_LIB) FORCE
	tclsh flow/lib/inputs.tcl $@ $< $(TOP_SLICE_LIB) $(TOP_SDC) $(TOP_LIB_SCRIPTS) \
	  flow/zc_top/setup.tcl flow/zc_top/place.tcl flow/zc_top/repeaters.tcl

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.inputs
	$(TOP_PIN) env $(TOP_ENV) $(PNR_CMD) flow/zc_top/place.tcl > $(TOP_BUILD)/3_place.log 2>&1

# Second setup round on the placement, in a session of its own
$(TOP_BUILD)/3_4_repair.inputs: $(TOP_BUILD)/3_place.odb $(TOP_SLICE_LIB) FORCE
	tclsh flow/lib/inputs.tcl $@ $< $(TOP_SLICE_LIB) $(TOP_SDC) $(TOP_LIB_SCRIPTS) \
	  flow/zc_top/setup.tcl flow/zc_top/place_repair.tcl

$(TOP_BUILD)/3_4_repair.odb: $(TOP_BUILD)/3_4_repair.inputs
	$(TOP_PIN) env $(TOP_ENV) $(PNR_CMD) flow/zc_top/place_repair.tcl > $(TOP_BUILD)/3_4_repair.log 2>&1

# Global route of the tree stage: overflow, the spine's demand and cells,
# timing and clock arrivals, and pictures
top-groute: $(TOP_BUILD)/5_1_groute.odb

$(TOP_BUILD)/5_1_groute.inputs: $(TOP_BUILD)/4_cts.odb $(TOP_SLICE_LIBS) FORCE
	tclsh flow/lib/inputs.tcl $@ $< $(TOP_SLICE_LIBS) $(TOP_SDC) $(TOP_LIB_SCRIPTS) \
	  flow/zc_top/setup.tcl flow/zc_top/groute.tcl flow/zc_top/clock_report.tcl flow/zc_top/spine.tcl \
	  flow/zc_top/images.tcl

$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/5_1_groute.inputs
	$(TOP_PIN) env $(TOP_ENV) $(PNR_CMD) flow/zc_top/groute.tcl > $(TOP_BUILD)/5_1_groute.log 2>&1
	$(TOP_PIN) env $(TOP_ENV) $(TOP_VIEW) -exit flow/zc_top/images.tcl > $(TOP_BUILD)/images.log 2>&1

# Clock trees, routing, the ECO round and the final database, on the layout
# tool's default thread count (tools/tools.mk), pinned to TOP_CPUS
TOP_STAGE_SCRIPTS := $(TOP_LIB_SCRIPTS) flow/zc_top/setup.tcl $(TOP_SDC) tools/route_hooks.tcl

define top_stage
$(TOP_BUILD)/$(1).inputs: $(TOP_BUILD)/$(3).odb $(TOP_SLICE_LIBS) FORCE
	tclsh flow/lib/inputs.tcl $$@ $(TOP_BUILD)/$(3).odb $(2) $(4) $(TOP_STAGE_SCRIPTS) $(TOP_SLICE_LIBS)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).inputs
	rm -f $$@
	$(TOP_PIN) env $(TOP_ENV) $(PNR_CMD) $(2) > $(TOP_BUILD)/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,4_cts,flow/zc_top/clock.tcl,3_4_repair))
$(eval $(call top_stage,5_route,flow/zc_top/route.tcl,4_cts))
$(eval $(call top_stage,6_eco,flow/zc_top/eco.tcl,5_route,tools/eco_hooks.tcl))
$(eval $(call top_stage,6_fix,flow/zc_top/fix.tcl,6_eco,tools/eco_hooks.tcl tools/fix_hooks.tcl))
$(eval $(call top_stage,6_mend,flow/zc_top/mend.tcl,6_fix,tools/eco_hooks.tcl tools/fix_hooks.tcl))
# The ECO round routes the router's detoured nets again and repairs on the
# extracted wires, the fix stage routes the nets of its last markers again,
# and the mend stage moves sinks of long or slow clock leaves to nearer
# leaves of the same tree. TOP_ECO=0 leaves all three out, and the final
# database is then the routed one. The ECO round was left out while the spine
# overflowed, since it then raised the router's violations (206,308 to 233,811
# on the fifth pass).
TOP_ECO ?= 1
TOP_FINAL_FROM := $(if $(filter 0,$(TOP_ECO)),5_route,6_mend)
TOP_ENV += FLOW_FINAL_FROM=$(TOP_FINAL_FROM)
$(eval $(call top_stage,final,flow/zc_top/final.tcl,$(TOP_FINAL_FROM)))

top-clock: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/6_eco.odb
top-fix: $(TOP_BUILD)/6_fix.odb
top-mend: $(TOP_BUILD)/6_mend.odb
top-final: $(TOP_BUILD)/final.odb

# The empty recipe makes make look at these files' dates again once the
# final stage has run, so that the GDS follows a new final DEF.
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/zc_top.spef: $(TOP_BUILD)/final.odb ;

# GDS: the routed DEF with the kit's cells and the slice's own GDS
TOP_SLICE_GDS ?= build/zc_slice/final.gds
TOP_GDS_VIEWS = $(shell echo 'source flow/lib/platform.tcl; \
  puts "--lyt $$platform_layer_map --lef [platform_lefs] $(TOP_SLICE_LEF) --gds [platform_gds] $(TOP_SLICE_GDS) --empty $$platform_macros"' | FLOW_HOME=$(FLOW_HOME) tclsh)

top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_SLICE_GDS) flow/lib/gds.py flow/lib/platform.tcl
	rm -f $@
	$(TOP_PIN) $(PYTHON_EXE) flow/lib/gds.py --def $< $(TOP_GDS_VIEWS) --out $@ > $(TOP_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	tail -1 $(TOP_BUILD)/gds.log

# Picture of the routed top for runs/: the M4 and M5 wiring of the spine and channels
# (give it the TOP_ECO of the build, since it asks for the final DEF)
top-picture: runs/zc_top_routed.png

runs/zc_top_routed.png: $(TOP_BUILD)/final.def $(TOP_SLICE_LEF) flow/lib/picture.tcl
	FLOW_BUILD=$(TOP_BUILD) FLOW_STAGE=final FLOW_PICTURE=$@ FLOW_PICTURE_LAYERS="M4 M5" \
	  FLOW_PICTURE_NETS=1 FLOW_PICTURE_WIDTH=300 FLOW_PICTURE_LEFS=$(TOP_SLICE_LEF) \
	  $(TOP_PIN) env $(VIEW_CMD) flow/lib/picture.tcl > $(TOP_BUILD)/picture_final.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 300000 || { echo "top: $@ is over 300 kB"; rm -f $@; exit 1; }

FORCE:

.PHONY: top-picture top-synth top-floorplan top-place top-groute top-clock top-route top-eco top-fix top-final top-gds FORCE
