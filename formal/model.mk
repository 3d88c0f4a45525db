# Protocol models, run with rumur outside CI (doc/models.rst)

MODEL_DIR := build/model
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# One run per line: name, model, constants changed for the run (- for none),
# and the expected outcome, either pass or the property that must fail.
BUBBLE_SIZES := GROUP_COUNT=3,ROB_SIZE=5,TILE_COUNT=2,PIXEL_COUNT=1,NEWER_MAX=10,WAIT_LIMIT=8,WAIT_BOUND=16
define MODEL_TABLE
miss_protocol formal/miss_protocol.m - pass
slice_pipeline formal/slice_pipeline.m - pass
slice_pipeline_bubble formal/slice_pipeline.m $(BUBBLE_SIZES) pass
slice_pipeline_bitmap formal/slice_pipeline.m OWNER_MASKS=false quad touching only completed pixels flagged as a hazard
slice_pipeline_no_miss_bypass formal/slice_pipeline.m PROBE_MISS_BYPASS=false probe hit a way that holds another tile
slice_pipeline_no_lock_bypass formal/slice_pipeline.m PROBE_LOCK_BYPASS=false victim way is in use
slice_pipeline_no_bubble formal/slice_pipeline.m $(BUBBLE_SIZES),BUBBLE_REQUESTS=false starved
slice_pipeline_early_pick formal/slice_pipeline.m PICK_AFTER_ISSUE=false late pick cannot issue
miss_protocol_no_victim_check formal/miss_protocol.m VICTIM_CHECK=false fill overtook a writeback of its tile
endef
export MODEL_TABLE

.PHONY: model

# Runs go one after another so that the thread count stays at MODEL_THREADS.
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@printf '%s\n' "$$MODEL_TABLE" | { passed=0; failed=0; \
	while read -r name source setting expect; do \
	  model=$(MODEL_DIR)/$$name.m; \
	  cp $$source $$model; \
	  missing=; \
	  for pair in $$(echo "$$setting" | tr ',' ' '); do \
	    [ "$$pair" = "-" ] && continue; \
	    constant=$${pair%%=*}; value=$${pair#*=}; \
	    grep -q "^  $$constant: " $$model || missing="$$missing $$constant"; \
	    sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $$model; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "model $$name: FAIL, no constant$$missing in $$source"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! rumur --threads $(MODEL_THREADS) $$model --output $(MODEL_DIR)/$$name.c > $(MODEL_DIR)/$$name.rumur.log 2>&1 \
	     || ! $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread > $(MODEL_DIR)/$$name.cc.log 2>&1; then \
	    echo "model $$name: FAIL, verifier did not build (see $(MODEL_DIR)/$$name.rumur.log)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 < /dev/null; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$$name.log | tail -1); \
	  error=$$(grep -A2 'error trace for the error' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 124 ]; then \
	    result="FAIL, timed out after $(MODEL_TIMEOUT) s"; \
	  elif [ "$$expect" = "pass" ]; then \
	    if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then result=pass; \
	    else result="FAIL, $${error:-$$(grep -m1 'not hit' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//')}"; fi; \
	  else \
	    if [ $$rc -ne 0 ] && printf '%s\n' "$$error" | grep -qF "$$expect"; then result="pass, fails as expected: $$expect"; \
	    else result="FAIL, expected to fail on: $$expect"; fi; \
	  fi; \
	  echo "model $$name: $$result ($${states:-?} states, $$seconds s)"; \
	  case "$$result" in pass*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]; }
