# ---------------------------------------------------------------------------
# formal.mk : k-induction proofs of the update path
# ---------------------------------------------------------------------------

FORMAL_BUILD := build/formal
FORMAL_JOBS  := take_idle copy_flag slot_codes level_hold slot_bucket state_codes state_codes_p1 found_return action_address action_address_p1 copy_request node_address node_address_p1 request_gap

# Tasks that must end FAIL on the named property alone, as job:task:property.
# They show that a proved property fails once its input is out of range.
FORMAL_FAILS := request_gap:fast:request_rise_idle request_gap:nowait:request_rise_idle request_gap:nowait_prove:running_requested

# Further proofs that must end PASS, as job:task.
FORMAL_PROOFS := request_gap:resets_prove

# Bounded tasks that must end PASS, as job:task.
FORMAL_BOUNDED := request_gap:resets

# Each job runs twice. The prove task must end PASS. The negative task adds
# a false property named false_* and must end FAIL on such properties alone,
# which shows that the model reaches the states the proof is about. Any
# other end (UNKNOWN, TIMEOUT, ERROR) fails the target.
.PHONY: formal
formal:
	@mkdir -p $(FORMAL_BUILD)
	@failed=0; \
	for job in $(FORMAL_JOBS); do \
	  for task in prove negative; do \
	    work=$(abspath $(FORMAL_BUILD))/$${job}_$$task; \
	    start=$$(date +%s.%N); \
	    ( cd formal && sby -f -d $$work $$job.sby $$task ) > $(FORMAL_BUILD)/$${job}_$$task.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	    status=$${status:-ERROR}; \
	    if [ $$task = prove ]; then \
	      [ "$$status" = PASS ] || failed=$$((failed + 1)); \
	      line="$$(printf '%-17s  prove %-7s %5.1f s' $$job $$status $$seconds)"; \
	    else \
	      failures=$$(grep -o 'failed assertion .*' $$work/logfile.txt 2>/dev/null); \
	      failure=$$(echo "$$failures" | grep -m1 '\.false_'); \
	      others=$$(echo "$$failures" | grep -v '\.false_' | grep -c .); \
	      property=$$(echo "$$failure" | sed -n 's/.*\.\(false_[a-z0-9_]*\) at .*/\1/p'); \
	      step=$$(echo "$$failure" | sed -n 's/.* step \([0-9]*\)$$/\1/p'); \
	      if [ "$$status" = FAIL ] && [ -n "$$property" ] && [ $$others -eq 0 ]; then \
	        line="$$line$$(printf '   negative FAIL %5.1f s  %s at step %s' $$seconds $$property $$step)"; \
	      else \
	        failed=$$((failed + 1)); \
	        line="$$line$$(printf '   negative %s %5.1f s  expected FAIL on a false_ property alone' $$status $$seconds)"; \
	      fi; \
	    fi; \
	  done; \
	  echo "formal: $$line"; \
	done; \
	for entry in $(FORMAL_FAILS); do \
	  job=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; property=$${rest#*:}; \
	  work=$(abspath $(FORMAL_BUILD))/$${job}_$$task; \
	  start=$$(date +%s.%N); \
	  ( cd formal && sby -f -d $$work $$job.sby $$task ) > $(FORMAL_BUILD)/$${job}_$$task.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	  status=$${status:-ERROR}; \
	  failures=$$(grep -o 'failed assertion .*' $$work/logfile.txt 2>/dev/null); \
	  others=$$(echo "$$failures" | grep -v "\.$$property at " | grep -c .); \
	  step=$$(echo "$$failures" | grep -m1 "\.$$property at " | sed -n 's/.* step \([0-9]*\)$$/\1/p'); \
	  if [ "$$status" = FAIL ] && [ -n "$$step" ] && [ $$others -eq 0 ]; then \
	    echo "formal: $$(printf '%-17s  %-12s FAIL %5.1f s  %s at step %s' $$job $$task $$seconds $$property $$step)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "formal: $$(printf '%-17s  %-12s %s %5.1f s  expected FAIL on %s alone' $$job $$task $$status $$seconds $$property)"; \
	  fi; \
	done; \
	for entry in $(FORMAL_PROOFS) $(FORMAL_BOUNDED); do \
	  job=$${entry%%:*}; task=$${entry#*:}; \
	  work=$(abspath $(FORMAL_BUILD))/$${job}_$$task; \
	  start=$$(date +%s.%N); \
	  ( cd formal && sby -f -d $$work $$job.sby $$task ) > $(FORMAL_BUILD)/$${job}_$$task.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	  status=$${status:-ERROR}; \
	  depth=$$(sed -n 's/.*Checking assertions in step \([0-9]*\).*/\1/p' $$work/logfile.txt 2>/dev/null | tail -n 1); \
	  reach="to step $${depth:-none}"; \
	  grep -q 'successful proof by k-induction' $$work/logfile.txt 2>/dev/null && reach="by induction"; \
	  [ "$$status" = PASS ] || failed=$$((failed + 1)); \
	  echo "formal: $$(printf '%-17s  %-12s %s %5.1f s  %s' $$job $$task $$status $$seconds "$$reach")"; \
	done; \
	echo "formal: $$failed of $$(( 2 * $(words $(FORMAL_JOBS)) + $(words $(FORMAL_FAILS)) + $(words $(FORMAL_PROOFS)) + $(words $(FORMAL_BOUNDED)) )) runs failed, logs in $(FORMAL_BUILD)"; \
	[ $$failed -eq 0 ]
