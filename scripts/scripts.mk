# The project's own checks beside sign-off
#
# Each target prints its items and fails when a check fails or cannot run.
# own-checks runs them all and counts the failures; own-checks-selftest runs
# each on its bad input in tests/cases, where it must fail.

-include tools/own_checks.mk

OWN_BUILD := build/checks
OWN_SLICE_NETLIST ?= build/zc_slice/final.v
OWN_SLICE_SYNTH ?= build/zc_slice/synth.v
OWN_SLICE_SPEF ?= build/zc_slice/zc_slice.spef
OWN_TOP_NETLIST ?= build/zc_top/final.v
OWN_SLICE_CHAIN_CLOCKS := clk clk clk ring_clk
OWN_LIBERTY = $(shell echo 'source flow/lib/platform.tcl; puts [platform_libs TT]' | FLOW_HOME=$(FLOW_HOME) tclsh)
OWN_PYTHON ?= python3

# prints a check's log and keeps its exit status
own_run = mkdir -p $(OWN_BUILD); $(1) > $(OWN_BUILD)/$(2).log 2>&1; status=$$?; cat $(OWN_BUILD)/$(2).log; exit $$status

check-clock-gating:
	@$(call own_run,$(OWN_PYTHON) scripts/check_clock_gating.py --netlist $(OWN_SLICE_NETLIST) --liberty $(OWN_LIBERTY),gating_slice)
	@$(call own_run,$(OWN_PYTHON) scripts/check_clock_gating.py --netlist $(OWN_TOP_NETLIST) --liberty $(OWN_LIBERTY) \
	  --block-netlist $(OWN_SLICE_NETLIST),gating_top)

check-vt-mix:
	@$(call own_run,$(OWN_PYTHON) scripts/check_vt_mix.py --netlist $(OWN_SLICE_NETLIST),vt_slice)
	@$(call own_run,$(OWN_PYTHON) scripts/check_vt_mix.py --netlist $(OWN_TOP_NETLIST),vt_top)

xcheck:
	@$(call own_run,$(OWN_PYTHON) scripts/xcheck.py --name rtl,xcheck_rtl)
	@$(call own_run,$(OWN_PYTHON) scripts/xcheck.py --name slice_synth --slice-netlist $(OWN_SLICE_SYNTH),xcheck_slice_synth)

scan-shift-sim:
	@$(call own_run,$(OWN_PYTHON) scripts/scan_shift_sim.py --netlist $(OWN_SLICE_NETLIST) --liberty $(OWN_LIBERTY) \
	  --name zc_slice --chain-clocks $(OWN_SLICE_CHAIN_CLOCKS),scan_slice)

# The top's chains run through the slices, so the top's netlist is shifted
# flattened with the slice's netlist
OWN_TOP_CHAIN_CLOCKS := $(foreach slice,0 1 2 3 4 5 6 7,clk clk clk ring_clk) clk clk clk clk clk clk clk ring_clk

OWN_TOP_FLATTEN = read_liberty -lib $(OWN_LIBERTY); read_verilog $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST); hierarchy -top zc_top; flatten; write_verilog -noattr $(OWN_BUILD)/zc_top_flat.v

scan-shift-top:
	@mkdir -p $(OWN_BUILD)
	@yosys -q -p '$(OWN_TOP_FLATTEN)' > $(OWN_BUILD)/scan_top_flatten.log 2>&1 \
	  || { tail -5 $(OWN_BUILD)/scan_top_flatten.log; echo 'SCAN SHIFT SIM FAIL: cannot run: the netlists did not flatten'; exit 1; }
	@$(call own_run,$(OWN_PYTHON) scripts/scan_shift_sim.py --netlist $(OWN_BUILD)/zc_top_flat.v --top zc_top \
	  --liberty $(OWN_LIBERTY) --name zc_top --chain-clocks $(OWN_TOP_CHAIN_CLOCKS),scan_top)

# Power of the slice alone (the first slice in the top's bench, the top as
# RTL), and of the whole design (the top's netlist with all eight slices)
OWN_TOP_SPEF ?= build/zc_top/zc_top.spef
POWER_WORKLOADS ?= idle quarter full peak
POWER_PARALLEL ?= 2

power-ratio:
	@$(call own_run,$(OWN_PYTHON) scripts/power_ratio.py --slice-netlist $(OWN_SLICE_NETLIST) --slice-spef $(OWN_SLICE_SPEF) \
	  --workloads $(POWER_WORKLOADS) --parallel $(POWER_PARALLEL),power)

power-ratio-design:
	@$(call own_run,$(OWN_PYTHON) scripts/power_ratio.py --slice-netlist $(OWN_SLICE_NETLIST) --slice-spef $(OWN_SLICE_SPEF) \
	  --top-netlist $(OWN_TOP_NETLIST) --top-spef $(OWN_TOP_SPEF) --build $(OWN_BUILD)/power_design \
	  --workloads $(POWER_WORKLOADS) --parallel $(POWER_PARALLEL),power_design)

# Static IR drop of both levels in the idle, quarter-rate and peak workloads,
# from the cell powers of power-ratio-design, in the layout tool on the final
# databases (an estimate), and a drop map of each level at peak
# (build/checks/ir/LEVEL_peak_drop.png)
IR_WORKLOADS ?= idle quarter peak
IR_CMD = taskset -c $(IR_CPUS) env $(PNR_CMD)
IR_CPUS ?= 12-14
IR_SOURCES ?= build/zc_top/reports/power_sources.toml

ir-drop: PNR_THREADS = 3
ir-drop:
	@$(call own_run,$(OWN_PYTHON) scripts/ir_drop.py --power $(OWN_BUILD)/power_design --command "$(IR_CMD)" \
	  --sources $(IR_SOURCES) --workloads $(IR_WORKLOADS) --build $(OWN_BUILD)/ir,ir)

# The same on the peak workload with every cell drawing twenty times its power must fail.
ir-drop-selftest: PNR_THREADS = 3
ir-drop-selftest:
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/ir_drop.py --power $(OWN_BUILD)/power_design --command "$(IR_CMD)" \
	  --sources $(IR_SOURCES) --workloads peak --power-scale 20 --name selftest_scaled \
	  --build $(OWN_BUILD)/ir_selftest,ir,FAIL ir/selftest_scaled/zc_slice/VDD:)

# The top's wiring beside the spine at global route: nets that cross into the
# slices' bands on M6 by their span, and the spine's vertical tracks in use by
# kind of net (a report, not a check; runs, Top, eighth pass)
CENSUS_STAGE ?= 5_1_groute

spine-census:
	@$(call own_run,$(OWN_PYTHON) scripts/spine_census.py --guide build/zc_top/$(CENSUS_STAGE).guide \
	  --def build/zc_top/$(CENSUS_STAGE).def --slice-lef build/zc_slice/zc_slice.lef,spine_census)

# Shift timing of each level in the timer as it stands, from the level's
# shift constraints: every scan flop's scan input timed for setup and hold,
# no endpoint unconstrained, and the worst slack at each corner. The top is
# timed with the slice's Liberty views, as sign-off and integration time it.
SHIFT_CORNERS ?= SS TT FF
SHIFT_PARALLEL ?= 2
SHIFT_SLICE_LIBS = $(foreach corner,$(SHIFT_CORNERS),$(corner)=build/zc_slice/zc_slice_$(corner).lib)

shift-timing:
	@$(call own_run,$(OWN_PYTHON) scripts/shift_timing.py --name zc_slice --netlist $(OWN_SLICE_NETLIST) --top zc_slice \
	  --spef $(OWN_SLICE_SPEF) --sdc constraints/zc_slice_shift.sdc --corners $(SHIFT_CORNERS) --parallel $(SHIFT_PARALLEL),shift_slice)
	@$(call own_run,$(OWN_PYTHON) scripts/shift_timing.py --name zc_top --netlist $(OWN_TOP_NETLIST) --top zc_top \
	  --spef $(OWN_TOP_SPEF) --sdc constraints/zc_top_shift.sdc --block-lib $(SHIFT_SLICE_LIBS) \
	  --corners $(SHIFT_CORNERS) --parallel $(SHIFT_PARALLEL),shift_top)

OWN_CHECKS := check-clock-gating check-vt-mix xcheck scan-shift-sim scan-shift-top power-ratio power-ratio-design ir-drop \
	shift-timing

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# Each check on its bad input must fail, and for the right reason.
own_expect_fail = if $(1) > $(OWN_BUILD)/selftest_$(2).log 2>&1; then \
	  echo "selftest: $(2) passed its bad input"; exit 1; fi; \
	grep -q '$(3)' $(OWN_BUILD)/selftest_$(2).log || { echo "selftest: $(2) failed without '$(3)'"; \
	  tail -5 $(OWN_BUILD)/selftest_$(2).log; exit 1; }; \
	echo "selftest: $(2) failed as it should"

own-checks-selftest:
	@mkdir -p $(OWN_BUILD)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/check_clock_gating.py --netlist tests/cases/gating_ungated.v \
	  --liberty $(OWN_LIBERTY),gating,FAIL gating/gating_ungated:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/check_clock_gating.py --netlist tests/cases/gating_design_top.v \
	  --block-netlist tests/cases/gating_ungated.v --liberty $(OWN_LIBERTY),gating_design,FAIL gating/gating_design_top/design:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/check_vt_mix.py --netlist tests/cases/vt_slvt_heavy.v,vt,FAIL vt/vt_slvt_heavy:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/xcheck.py --name selftest_unreset \
	  --slice-rtl tests/cases/xcheck_slice_unreset.sv,xcheck,XCHECK unknown ring_out_valid)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/scan_shift_sim.py --netlist tests/cases/scan_enable_open.v \
	  --liberty $(OWN_LIBERTY) --name selftest_enable_open,scan,FAIL scan/selftest_enable_open/chain0/shift:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/power_ratio.py --reports tests/cases/power_idle_high \
	  --workloads idle full,power,FAIL power/zc_slice/idle:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/power_ratio.py --reports tests/cases/power_design_quarter_high \
	  --design zc_top --workloads quarter full,power_design,FAIL power/zc_top/quarter:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/check_vt_mix.py --netlist $(OWN_BUILD)/no_such_netlist.v,missing,cannot run)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/spine_census.py --guide tests/cases/spine_census_bad.guide \
	  --def $(OWN_BUILD)/no_such.def --slice-lef $(OWN_BUILD)/no_such.lef,census,SPINE CENSUS FAIL: unparsed guide line)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/shift_timing.py --name selftest_gated_chain --netlist tests/cases/shift_gated_chain.v \
	  --top shift_gated_chain --sdc tests/cases/shift_gated_chain.sdc --corners SS,shift,FAIL shift/selftest_gated_chain/SS/scan_hops/setup:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/shift_timing.py --name selftest_missing --netlist tests/cases/shift_gated_chain.v \
	  --top shift_gated_chain --sdc $(OWN_BUILD)/no_such_shift.sdc --corners SS,shift_missing,cannot run: no file)

.PHONY: check-clock-gating check-vt-mix xcheck scan-shift-sim power-ratio power-ratio-design ir-drop ir-drop-selftest spine-census \
	shift-timing own-checks own-checks-selftest

# Checks across the hierarchy: BIST on the netlists, flat timing and clock skew
#
# Their figures and logs go to build/checks2. The netlists and parasitics are
# variables, so that each check can run on what the flow has built so far.

HIER_BUILD := build/checks2

# prints a check's log and keeps its exit status
hier_run = mkdir -p $(HIER_BUILD); $(1) > $(HIER_BUILD)/$(2).log 2>&1; status=$$?; cat $(HIER_BUILD)/$(2).log; exit $$status

BIST_TOP_NETLIST ?= $(OWN_TOP_NETLIST)
BIST_SLICE_NETLIST ?= $(OWN_SLICE_NETLIST)

bist-sim:
	@$(call hier_run,$(OWN_PYTHON) scripts/bist_sim.py --name netlists --top-netlist $(BIST_TOP_NETLIST) \
	  --slice-netlist $(BIST_SLICE_NETLIST) --build $(HIER_BUILD)/bist,bist)

# ASAP7 has one set of extraction rules, so one parasitics file serves both
# corners at each level. FLAT_FINAL=0 times a top without its parasitics
# (leave FLAT_TOP_SPEF empty) and, unless FLAT_TOP_TREE=1, without its clock
# tree, and the log says so.
FLAT_TOP_NETLIST ?= $(OWN_TOP_NETLIST)
FLAT_TOP_SPEF ?= build/zc_top/zc_top.spef
FLAT_SLICE_NETLIST ?= $(OWN_SLICE_NETLIST)
FLAT_SLICE_SPEF ?= $(OWN_SLICE_SPEF)
FLAT_FINAL ?= 1
FLAT_TOP_TREE ?= $(FLAT_FINAL)

flat-timing:
	@$(call hier_run,$(OWN_PYTHON) scripts/flat_timing.py --name $(if $(filter 1,$(FLAT_FINAL)),final,trial) \
	  --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
	  --slice-spef SS=$(FLAT_SLICE_SPEF) FF=$(FLAT_SLICE_SPEF) \
	  $(if $(FLAT_TOP_SPEF),--top-spef SS=$(FLAT_TOP_SPEF) FF=$(FLAT_TOP_SPEF)) \
	  $(if $(filter 1,$(FLAT_FINAL)),--final) $(if $(filter 1,$(FLAT_TOP_TREE)),--top-tree) \
	  --build $(HIER_BUILD)/flat,flat_timing)

# The top half reads the routed top's netlist and parasitics once the flow
# has written them, and before that the top after clock tree synthesis as a
# placed DEF. The release run's own checks read the placed tree by the old
# default, 253.0 ps at SS against 113.3 ps routed. SKEW_SLICE_ONLY=1 judges
# the slice's own spread alone.
SKEW_SLICE_NETLIST ?= $(OWN_SLICE_NETLIST)
SKEW_SLICE_SPEF ?= $(OWN_SLICE_SPEF)
SKEW_SLICE_LEF ?= build/zc_slice/zc_slice.lef
SKEW_SLICE_LIB_SS ?= build/zc_slice/zc_slice_SS.lib
SKEW_SLICE_LIB_FF ?= build/zc_slice/zc_slice_FF.lib
SKEW_TOP_DEF ?= build/zc_top/4_cts.def
SKEW_TOP_SPEF ?= $(wildcard build/zc_top/zc_top.spef)
SKEW_TOP_NETLIST ?= $(if $(SKEW_TOP_SPEF),build/zc_top/final.v,build/zc_top/4_cts.v)
SKEW_SLICE_ONLY ?= 0

clock-skew:
	@$(call hier_run,$(OWN_PYTHON) scripts/clock_skew.py --name $(if $(filter 1,$(SKEW_SLICE_ONLY)),slice,hierarchy) \
	  --slice-netlist $(SKEW_SLICE_NETLIST) --slice-spef SS=$(SKEW_SLICE_SPEF) FF=$(SKEW_SLICE_SPEF) \
	  $(if $(filter 1,$(SKEW_SLICE_ONLY)),--slice-only, \
	    $(if $(SKEW_TOP_SPEF),--top-netlist $(SKEW_TOP_NETLIST) --top-spef SS=$(SKEW_TOP_SPEF) FF=$(SKEW_TOP_SPEF), \
	      --top-def $(SKEW_TOP_DEF) --slice-lef $(SKEW_SLICE_LEF)) \
	    --slice-lib SS=$(SKEW_SLICE_LIB_SS) FF=$(SKEW_SLICE_LIB_FF)) \
	  --build $(HIER_BUILD)/skew,clock_skew)

OWN_CHECKS += bist-sim flat-timing clock-skew

# Each check on its bad input must fail, and for the right reason. The BIST
# case runs on the RTL, where a run takes seconds.
hier_expect_fail = if $(1) > $(HIER_BUILD)/selftest_$(2).log 2>&1; then \
	  echo "selftest: $(2) passed its bad input"; exit 1; fi; \
	grep -q '$(3)' $(HIER_BUILD)/selftest_$(2).log || { echo "selftest: $(2) failed without '$(3)'"; \
	  tail -5 $(HIER_BUILD)/selftest_$(2).log; exit 1; }; \
	echo "selftest: $(2) failed as it should"

HIER_FLAT_CASE = --top flat_slow_edge_top --slice flat_slow_edge_slice --top-netlist tests/cases/flat_slow_edge_top.v \
	--slice-netlist tests/cases/flat_slow_edge_slice.v --slice-spef SS=tests/cases/flat_slow_edge_slice.spef \
	--top-sdc tests/cases/flat_slow_edge_top.sdc --slice-sdc tests/cases/flat_slow_edge_slice.sdc --runs SS:setup
HIER_SKEW_CASE = --slice skew_late_branch --slice-netlist tests/cases/skew_late_branch.v \
	--slice-spef SS=tests/cases/skew_late_branch.spef --slice-sdc tests/cases/skew_late_branch.sdc --corners SS --slice-only
HIER_SKEW_RING_CASE = --slice skew_ring_early_slice --slice-spef SS=tests/cases/skew_ring_early_slice.spef \
	--slice-sdc tests/cases/skew_ring_early_slice.sdc --slice-lib SS=tests/cases/skew_ring_early_slice_SS.lib \
	--top skew_ring_early_top --top-netlist tests/cases/skew_ring_early_top.v \
	--top-spef SS=tests/cases/skew_ring_early_top.spef --top-sdc tests/cases/skew_ring_early_top.sdc --corners SS

# A slice's ring_clk pin ahead of every clk sink is no sink of clk, so that
# case must pass, with ring_clk reported on its own line.
hier_expect_pass = if ! $(1) > $(HIER_BUILD)/selftest_$(2).log 2>&1; then \
	  echo "selftest: $(2) failed"; tail -5 $(HIER_BUILD)/selftest_$(2).log; exit 1; fi; \
	grep -q '$(3)' $(HIER_BUILD)/selftest_$(2).log && grep -q '$(4)' $(HIER_BUILD)/selftest_$(2).log || \
	  { echo "selftest: $(2) passed without '$(3)' and '$(4)'"; exit 1; }; \
	echo "selftest: $(2) passed as it should"

hierarchy-checks-selftest:
	@mkdir -p $(HIER_BUILD)
	@$(call hier_expect_fail,$(OWN_PYTHON) scripts/bist_sim.py --name selftest_stuck_model --build $(HIER_BUILD)/bist \
	  --sram-models sim/fakeregfile_128x64.sv tests/cases/bist_sram_stuck_64x64.sv,bist,FAIL bist/selftest_stuck_model/clean:)
	@$(call hier_expect_fail,$(OWN_PYTHON) scripts/flat_timing.py --name selftest_slow_edge --build $(HIER_BUILD)/flat \
	  $(HIER_FLAT_CASE),flat_timing,FAIL flat/selftest_slow_edge/SS/setup/edge:)
	@$(call hier_expect_fail,$(OWN_PYTHON) scripts/flat_timing.py --name selftest_port_reference --build $(HIER_BUILD)/flat \
	  $(filter-out --top-sdc tests/cases/flat_slow_edge_top.sdc,$(HIER_FLAT_CASE)) --top-sdc tests/cases/flat_port_no_register_top.sdc \
	  --top-tree,flat_port_reference,cannot run: no register of the top)
	@$(call hier_expect_fail,$(OWN_PYTHON) scripts/clock_skew.py --name selftest_late_branch --build $(HIER_BUILD)/skew \
	  $(HIER_SKEW_CASE),clock_skew,FAIL skew/selftest_late_branch/SS/slice:)
	@$(call hier_expect_pass,$(OWN_PYTHON) scripts/clock_skew.py --name selftest_ring_early --build $(HIER_BUILD)/skew \
	  $(HIER_SKEW_RING_CASE) --slice-netlist tests/cases/skew_ring_early_slice.v,skew_ring_early,pass skew/selftest_ring_early/SS:,ring_clk .no skew limit)
	@$(call hier_expect_fail,$(OWN_PYTHON) scripts/clock_skew.py --name selftest_ring_early_late --build $(HIER_BUILD)/skew \
	  $(HIER_SKEW_RING_CASE) --slice-netlist tests/cases/skew_ring_early_slice_late.v,skew_ring_early_late,FAIL skew/selftest_ring_early_late/SS:)
	@$(call hier_expect_fail,$(OWN_PYTHON) scripts/flat_timing.py --name selftest_final --build $(HIER_BUILD)/flat \
	  $(HIER_FLAT_CASE) --final --top-tree,flat_final,cannot run: the final mode needs the top)
	@$(call hier_expect_fail,$(OWN_PYTHON) scripts/clock_skew.py --name selftest_no_top --build $(HIER_BUILD)/skew \
	  $(filter-out --slice-only,$(HIER_SKEW_CASE)) --top-def $(HIER_BUILD)/no_such_top.def --slice-lef $(SKEW_SLICE_LEF) \
	  --slice-lib SS=$(SKEW_SLICE_LIB_SS),skew_no_top,cannot run: no file)
	@$(call hier_expect_fail,$(OWN_PYTHON) scripts/bist_sim.py --name selftest_missing --build $(HIER_BUILD)/bist \
	  --top-netlist $(HIER_BUILD)/no_such_netlist.v,bist_missing,cannot run: no file)

own-checks-selftest: hierarchy-checks-selftest

.PHONY: bist-sim flat-timing clock-skew hierarchy-checks-selftest
