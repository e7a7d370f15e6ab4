# MODEL CHECKING

MODEL_SOURCES ?= $(CURDIR)/formal
MODEL_BUILD ?= $(CURDIR)/build/model
MODEL_NAMES := treelet_messages treelet_pipeline
MODEL_TIMEOUT := 300

.PHONY: model

# Each model is translated, compiled and run on its own, so both results are
# printed even when the first one fails. A time-out counts as a failure.
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: FAIL, rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if ! rumur --threads 4 --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCES)/$$name.m > $$log 2>&1 || \
	     ! cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c >> $$log 2>&1; then \
	    echo "$$name: FAIL, does not build (see $$log)"; failed=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name --colour off > $$log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "$$name: pass, $$states states in $$seconds s"; \
	  elif [ $$rc -eq 124 ]; then \
	    echo "$$name: UNDECIDED, stopped after $(MODEL_TIMEOUT) s (see $$log)"; failed=1; \
	  else \
	    reason=$$(awk '/error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit } \
	                   /liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit }' $$log); \
	    echo "$$name: FAIL, $${reason:-verifier exit code $$rc} (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
