# Equivalence of the slice's last CI netlist with its RTL: gatesyn writes the
# reference and eqcheck proves the placed netlist against it.

SLICE_EQ_DIR := build/signoff-work/equivalence
SLICE_EQ_NETLIST ?= build/zc_slice/3_place.v
SLICE_EQ_STAGES ?= build/zc_slice/stages
SLICE_EQ_HINTS ?= build/zc_slice/hints
SLICE_EQ_THREADS ?= 2
SLICE_EQ_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/zc_slice.json"))["files"]))')
SLICE_EQ_LIBS = $(shell echo 'source flow/lib/platform.tcl; puts [platform_libs SS]' | FLOW_HOME=$(FLOW_HOME) tclsh)

# eqcheck refuses inputs in its working folder and paths through a link
# (build/ may be one), so it runs in the real folder with the inputs in in/.
slice-equivalence:
	test -f $(SLICE_EQ_NETLIST)
	rm -rf $(SLICE_EQ_DIR)
	mkdir -p $(SLICE_EQ_DIR)/in
	@echo "gatesyn ref: $(SLICE_EQ_DIR)/in/reference.v"
	@gatesyn ref --top zc_slice $(addprefix --lib ,$(SLICE_EQ_LIBS)) --remove-port scan_out \
	  --findings $(SLICE_EQ_DIR)/in/reference_findings.txt -o $(SLICE_EQ_DIR)/in/reference.v \
	  $(SLICE_EQ_RTL) > $(SLICE_EQ_DIR)/reference.log 2>&1 || { tail -20 $(SLICE_EQ_DIR)/reference.log; exit 1; }
	tclsh tools/drop_port.tcl scan_out $(SLICE_EQ_NETLIST) $(SLICE_EQ_DIR)/in/netlist.v
	cp -r $(SLICE_EQ_STAGES) $(SLICE_EQ_DIR)/in/stages
	cp -r $(SLICE_EQ_HINTS) $(SLICE_EQ_DIR)/in/hints
	@sed -e "s|@LIBERTY@|$$(echo $(SLICE_EQ_LIBS) | sed 's/ /, /g')|" -e "s|@THREADS@|$(SLICE_EQ_THREADS)|" \
	  tools/slice_equivalence.yaml > $(SLICE_EQ_DIR)/job.yaml
	@echo "eqcheck: $(SLICE_EQ_DIR)/job.yaml"
	@cd "$$(realpath $(SLICE_EQ_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { grep -E "diagnosis|Verdict|error" eqcheck.out | tail -8 | cut -c1-600; exit 1; }
	@grep Verdict $(SLICE_EQ_DIR)/eqcheck.out | cut -c1-600

.PHONY: slice-equivalence
