# Proof of the replay entries each port can own, run by make prove-replay-span

SPAN_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SPAN_BUILD ?= build/span
SPAN_STEPS := step1 step2 step3 step4 step5 step6 step7
SPAN_JOBS := 4

# $(1): RTL folder, $(2): work folder, $(3): task. Each task gets its own work folder, so that tasks can
# run side by side. Only a PASS counts: a failed, undecided or timed-out task fails the target.
span_task = mkdir -p $(2) && cd $(2) && start=$$(date +%s) && \
	SPAN_ROOT=$(ROOT) SPAN_RTL=$(1) sby -f -d $(3) $(ROOT)/$(SPAN_DIR)/replay_span.sby $(3) > $(3).log 2>&1; \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(3).log | tail -n 1); \
	echo "$(3) $${result:-ERROR} $$(($$(date +%s) - start)) s"

.PHONY: prove-replay-span prove-replay-span-case

# Both revisions: the base from rtl/, the final one from the patched copy
SPAN_RUNS := $(foreach r,base final,$(foreach s,$(SPAN_STEPS),$(r)-$(s)))

$(SPAN_RUNS:%=$(SPAN_BUILD)/%.result): $(SPAN_BUILD)/%.result:
	@rev=$(word 1,$(subst -, ,$*)); step=$(word 2,$(subst -, ,$*)); \
	if [ $$rev = final ]; then rtl=$(FINAL_TREE)/rtl; else rtl=$(ROOT)/rtl; fi; \
	$(call span_task,$$rtl,$(SPAN_BUILD)/$$rev,$$step) > $@.new; mv $@.new $@; \
	echo "$$rev $$(cat $@)"

prove-replay-span: final-tree
	@rm -f $(SPAN_RUNS:%=$(SPAN_BUILD)/%.result)
	@$(MAKE) --no-print-directory -j $(SPAN_JOBS) $(SPAN_RUNS:%=$(SPAN_BUILD)/%.result)
	@failed=$$(cat $(SPAN_RUNS:%=$(SPAN_BUILD)/%.result) | grep -vc ' PASS '); \
	if [ $$failed -ne 0 ]; then echo "replay span proof: $$failed of $(words $(SPAN_RUNS)) steps did not pass"; exit 1; fi; \
	echo "replay span proof: all $(words $(SPAN_RUNS)) steps passed in both revisions"

# Bad input: ready that admits a twelfth entry. The property alone, from reset, must fail in a few cycles.
SPAN_CASE := $(SPAN_BUILD)/case

prove-replay-span-case: $(ROOT)/tests/cases/replay_owner_ready.patch
	@rm -rf $(SPAN_CASE) && mkdir -p $(SPAN_CASE) && cp -r $(ROOT)/rtl $(SPAN_CASE)/
	@patch -p1 -d $(SPAN_CASE) --batch < $< > /dev/null
	@$(call span_task,$(SPAN_CASE)/rtl,$(SPAN_CASE),case)
	@grep -q 'DONE (FAIL' $(SPAN_CASE)/case.log || \
		{ tail -n 5 $(SPAN_CASE)/case.log; echo "replay span property passed a scheduler whose ready admits a twelfth entry"; exit 1; }
	@grep -m 2 'Assert failed\|BMC failed\|counterexample' $(SPAN_CASE)/case.log
	@python3 $(ROOT)/$(SPAN_DIR)/span_trace.py $(SPAN_CASE)/case/engine_0/trace.vcd
	@echo "replay span property failed on the late ready, as it must"
