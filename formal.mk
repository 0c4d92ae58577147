# ---------------------------------------------------------------------------
# formal.mk : k-induction proofs of the update path
# ---------------------------------------------------------------------------

FORMAL_BUILD := build/formal
FORMAL_JOBS  := take_idle copy_flag slot_codes level_hold slot_bucket state_codes state_codes_p1 found_return action_address action_address_p1 copy_request node_address node_address_p1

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
	echo "formal: $$failed of $$(( 2 * $(words $(FORMAL_JOBS)) )) runs failed, logs in $(FORMAL_BUILD)"; \
	[ $$failed -eq 0 ]
