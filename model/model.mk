# PROTOCOL MODELS (Murphi, checked by rumur; run from the repository root)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_RUMUR_FLAGS := --deadlock-detection off --pack-state off --threads $(MODEL_THREADS)
MODELS := migration_messages lane_pipeline

# Each fault switch value and the failure that it must produce. Lane fault 3 reaches both
# copied-word checks, and the threads' order decides which fires first.
LANE_FAULTS := 1:undefined.field 2:edge.of.its.own.write 3:copied.word 4:edge.of.a.lane.write \
               5:wrong.profile 6:undefined.record.at.the.swap 7:differ.at.the.swap 8:edge.of.an.append \
               9:forwarded.occupancy.lacks.a.change
MESSAGE_FAULTS := 1:not.exact.at.the.swap 2:replay.enabled.outside 3:not.exact.at.the.swap \
                  4:clock.stops.with.a.copy

.PHONY: model model-faults

model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODELS); do \
	  rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c model/$$name.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v 'states explored\|liveness constraints proved' $(MODEL_BUILD)/$$name.log | tail -60; \
	    echo "model: $$name FAILED (see $(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model: $$name gave no verdict"; exit 1; }; \
	  echo "model: $$name passed, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^\s*//'), wall $$(( $$(date +%s) - start )) s"; \
	done

# Every fault must be caught, each with its own failure.
model-faults:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@set -e; for pair in $(LANE_FAULTS:%=lane_pipeline:%) $(MESSAGE_FAULTS:%=migration_messages:%); do \
	  name=$${pair%%:*}; rest=$${pair#*:}; fault=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr . ' '); \
	  variant=$(MODEL_BUILD)/faults/$${name}_$$fault; \
	  sed "s/^  FAULT : 0;/  FAULT : $$fault;/" model/$$name.m > $$variant.m; \
	  grep -q "^  FAULT : $$fault;" $$variant.m || { echo "model: no fault switch in $$name"; exit 1; }; \
	  rumur $(MODEL_RUMUR_FLAGS) --output $$variant.c $$variant.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "$$expect" $$variant.log; then \
	    echo "model: $$name fault $$fault was not caught as '$$expect' (exit $$status)"; exit 1; \
	  fi; \
	  echo "model: $$name fault $$fault caught: $$(grep -m1 -o "$$expect.*" $$variant.log)"; \
	done
