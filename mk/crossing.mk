# reset order across the clock domains, with synchronizer jitter
# The bench is built with tb/models/lbc_sync.sv in place of the RTL
# synchronizer, and +sync_jitter sets the chance that a first stage takes a
# change one edge late. Test mode is left out, because its crossings run on
# one clock and its ALIGN passes a one-cycle pulse through them.
CROSSING_OUT := build/crossing
CROSSING_RUN = CELL_MODELS="$(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)" tests/cases/crossing_run.sh
CROSSING_JITTER := +sync_jitter=50
CROSSING_RANDOM = +verilator+rand+reset+2 +verilator+seed+$(1)
CROSSING_BAD := $(CROSSING_OUT)/short_toggles

.PHONY: crossing-test crossing-test-bad

crossing-test:
	$(CROSSING_RUN) $(RTL_LIST) $(CROSSING_OUT)/design \
	  "+test=crossing +seed=1 $(CROSSING_JITTER)" \
	  "+test=crossing +seed=2 $(CROSSING_JITTER) $(call CROSSING_RANDOM,2)" \
	  "+test=resets +seed=1 $(CROSSING_JITTER)" \
	  "+test=resets +seed=2 $(CROSSING_JITTER) $(call CROSSING_RANDOM,2)" \
	  "+test=resets +seed=3 $(CROSSING_JITTER) $(call CROSSING_RANDOM,3)" \
	  "+test=cancel_edge +seed=1 $(CROSSING_JITTER)" \
	  "+test=cancel_edge +seed=4 $(CROSSING_JITTER)" \
	  "+test=cancel_edge +seed=2 $(CROSSING_JITTER) +period_ns=0.909 +rx_period_ns=1.818 +hclk_period_ns=4.0"

# The copy misses the minimum of 6 wait states by itself, so the target counts
# the other failed checks. There must be some with the jitter and none without.
crossing-test-bad:
	@tests/cases/crossing_short_toggles.sh $(CROSSING_BAD)
	@$(CROSSING_RUN) $(CROSSING_BAD)/files.f $(CROSSING_BAD)/run \
	  "+test=crossing +seed=1 +keep_going" "+test=crossing +seed=1 +keep_going $(CROSSING_JITTER)"; status=$$?; \
	if [ $$status -ne 1 ]; then echo "crossing-test-bad: FAIL, the runs on the copy gave no verdict"; exit 1; fi; \
	for log in $(CROSSING_BAD)/run/test=crossing*.log; do \
	  count=$$(grep -h '^BENCH FAIL at\|^also failed at' "$$log" | grep -vc 'wait states, at least 6 expected'); \
	  echo "crossing-test-bad: $$count failed checks besides wait states in $$log"; \
	  case "$$log" in \
	    *sync_jitter*) moved=$$count ;; \
	    *) still=$$count ;; \
	  esac; \
	done; \
	if [ "$${still:-1}" -ne 0 ]; then echo "crossing-test-bad: FAIL, the copy fails without jitter"; exit 1; fi; \
	if [ "$${moved:-0}" -eq 0 ]; then echo "crossing-test-bad: FAIL, the jitter does not expose the two-stage toggles"; exit 1; fi; \
	echo "crossing-test-bad: PASS, the copy with two-stage toggles fails the reset order only with jitter"
