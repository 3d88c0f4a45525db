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
	@$(call own_run,$(OWN_PYTHON) scripts/check_clock_gating.py --netlist $(OWN_TOP_NETLIST) --liberty $(OWN_LIBERTY),gating_top)

check-vt-mix:
	@$(call own_run,$(OWN_PYTHON) scripts/check_vt_mix.py --netlist $(OWN_SLICE_NETLIST),vt_slice)
	@$(call own_run,$(OWN_PYTHON) scripts/check_vt_mix.py --netlist $(OWN_TOP_NETLIST),vt_top)

xcheck:
	@$(call own_run,$(OWN_PYTHON) scripts/xcheck.py --name rtl,xcheck_rtl)
	@$(call own_run,$(OWN_PYTHON) scripts/xcheck.py --name slice_synth --slice-netlist $(OWN_SLICE_SYNTH),xcheck_slice_synth)

scan-shift-sim:
	@$(call own_run,$(OWN_PYTHON) scripts/scan_shift_sim.py --netlist $(OWN_SLICE_NETLIST) --liberty $(OWN_LIBERTY) \
	  --name zc_slice --chain-clocks $(OWN_SLICE_CHAIN_CLOCKS),scan_slice)

power-ratio:
	@$(call own_run,$(OWN_PYTHON) scripts/power_ratio.py --netlist $(OWN_SLICE_NETLIST) --spef $(OWN_SLICE_SPEF),power)

OWN_CHECKS := check-clock-gating check-vt-mix xcheck scan-shift-sim power-ratio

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
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/check_vt_mix.py --netlist tests/cases/vt_slvt_heavy.v,vt,FAIL vt/vt_slvt_heavy:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/xcheck.py --name selftest_unreset \
	  --slice-rtl tests/cases/xcheck_slice_unreset.sv,xcheck,XCHECK unknown ring_out_valid)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/scan_shift_sim.py --netlist tests/cases/scan_enable_open.v \
	  --liberty $(OWN_LIBERTY) --name selftest_enable_open,scan,FAIL scan/selftest_enable_open/chain0/shift:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/power_ratio.py --reports tests/cases/power_idle_high \
	  --workloads idle full,power,FAIL power/idle:)
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/check_vt_mix.py --netlist $(OWN_BUILD)/no_such_netlist.v,missing,cannot run)

.PHONY: check-clock-gating check-vt-mix xcheck scan-shift-sim power-ratio own-checks own-checks-selftest
