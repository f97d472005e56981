# Murphi models of the ring controller and the lane pipeline

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_CC := gcc -O2 -mcx16
MODEL_TIME_LIMIT := 300

# name, source, constant overrides (NAME=value), expected outcome (pass or fail)
MODEL_RUNS ?= \
  ring:model/ring.m::pass \
  lane_collide:model/lane.m::pass \
  lane_wrap:model/lane.m:KEYS=1,OFFSET_MAX=2,INSERT_BUDGET=12:pass \
  ring_short_ring_reset:model/ring.m:MUTANT=1:fail \
  ring_busy_ignores_held:model/ring.m:MUTANT=2:fail \
  ring_short_core_reset:model/ring.m:MUTANT=3:fail \
  lane_no_loop_merge:model/lane.m:MUTANT=1,INSERT_BUDGET=5:fail \
  lane_no_same_cycle_forward:model/lane.m:MUTANT=2,INSERT_BUDGET=5:fail \
  lane_two_way_block_choice:model/lane.m:MUTANT=3,KEYS=1,OFFSET_MAX=2,INSERT_BUDGET=12:fail \
  lane_no_entry_forward:model/lane.m:MUTANT=4,INSERT_BUDGET=5:fail \
  lane_replace_newest:model/lane.m:MUTANT=5,INSERT_BUDGET=5:fail \
  lane_no_earlier_forward:model/lane.m:MUTANT=6,INSERT_BUDGET=5:fail

.PHONY: model

# A run passes when its expected outcome is seen: "No error found" for pass,
# a reported error for fail. A time-out, crash or unparsed log fails the target.
model:
	@mkdir -p $(MODEL_DIR)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; \
	  source=$${rest%%:*}; rest=$${rest#*:}; \
	  overrides=$${rest%%:*}; expect=$${rest#*:}; \
	  cp $$source $(MODEL_DIR)/$$name.m; \
	  for setting in $$(echo $$overrides | tr ',' ' '); do \
	    sed -i "s/^  $${setting%%=*}: .*;/  $${setting%%=*}: $${setting#*=};/" $(MODEL_DIR)/$$name.m; \
	  done; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || { status=1; continue; }; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || { status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$$name.log); \
	  if [ $$code -eq 124 ]; then outcome=timeout; \
	  elif grep -q 'No error found' $(MODEL_DIR)/$$name.log && [ $$code -eq 0 ]; then outcome=pass; \
	  elif grep -q 'error(s) found' $(MODEL_DIR)/$$name.log; then outcome=fail; \
	  else outcome=unknown; fi; \
	  error=$$(grep -m1 -A1 'error trace for the error' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^\t*//'); \
	  if [ "$$outcome" = "$$expect" ]; then verdict=ok; else verdict=MISS; status=1; fi; \
	  printf '%-28s %-4s expected %-4s got %-7s %10s states %5ss  %s\n' \
	    $$name $$verdict $$expect $$outcome "$$states" $$seconds "$$error"; \
	done; \
	exit $$status
