# cases outside the locked set
# each is written from the reference model into $(BUILD)/cases and run in the locked bench through +cases
CASES_DIR := $(BUILD)/cases

# a mutant of checks/cases/mutants is applied to a copy of the sources, whose bench is built clean
# there, and must fail its case with a mismatch whose first words match MISMATCH (an extended regular
# expression, m_vox by default, so at a result)
# $(call case_mutant,CASE,MUTANT,PLUSARGS,OUT_DIR[,MISMATCH])
define case_mutant
	@work=$(4)/mutants/$(2); rm -rf $$work; mkdir -p $$work/source; \
		cp -r rtl tb design.json $$work/source/; \
		patch -s -p1 -d $$work/source < checks/cases/mutants/$(2).patch || { echo "$(2): the patch does not apply"; exit 1; }; \
		if (cd $$work/source && $(PYTHON) tb/run_bench.py --jobs $(THREADS) --out $(abspath $(4))/mutants/$(2)/bench \
			"$(3)") > $$work/run.log 2>&1; then \
			echo "$(2): missed"; exit 1; fi; \
		log=$$work/bench/test=$(1),cases=$(notdir $(CASES_DIR)).log; \
		if test -x $$work/bench/obj/bench && grep -qx 'BENCH FAIL' $$log && grep -qE '^mismatch: ($(or $(5),m_vox)) ' $$log; then \
			echo "$(2): caught, $$(grep -c '^mismatch: ' $$log) mismatches, first: $$(grep -m1 -E '^mismatch: ($(or $(5),m_vox)) ' $$log | cut -d, -f1 | cut -d' ' -f2-)"; \
		else \
			echo "$(2): the run failed without a mismatch matching '$(or $(5),m_vox)', see $$work/run.log"; exit 1; \
		fi
endef

# a case of one bench run, written by checks/cases/SCRIPT.py
# $(call one_case,TARGET,SCRIPT,RUN,OUT_DIR)
define one_case
.PHONY: $(1)-case $(1)-test $(1)-test-mutant
$(1)-case:
	$$(PYTHON) checks/cases/$(2).py $$(CASES_DIR)

$(1)-test: $(1)-case
	$$(PYTHON) tb/run_bench.py --jobs $$(THREADS) --out $(4)/bench "$(3)"
	@echo "$(1)-test: PASS"
endef

# sinogram gaps
SINO_GAPS := $(BUILD)/sino_gaps
SINO_GAPS_RUN = +test=sino_gaps +cases=$(abspath $(CASES_DIR))
$(eval $(call one_case,sino-gaps,sino_gaps,$(SINO_GAPS_RUN),$(SINO_GAPS)))

# the prefix registers shifting only while a beat waits at the head pass every locked case
sino-gaps-test-mutant: sino-gaps-case
	$(call case_mutant,sino_gaps,prefix_head_only,$(SINO_GAPS_RUN),$(SINO_GAPS))
	@$(MAKE) --no-print-directory sino-gaps-test

# weight steps, one case for each engine
WEIGHT_STEPS := $(BUILD)/weight_steps
weight_steps_run = +test=weight_steps_$(1) +cases=$(abspath $(CASES_DIR))

.PHONY: weight-steps-case weight-steps-test weight-steps-test-mutant
weight-steps-case:
	$(PYTHON) checks/cases/weight_steps.py $(CASES_DIR)

weight-steps-test: weight-steps-case
	$(PYTHON) tb/run_bench.py --jobs $(THREADS) --out $(WEIGHT_STEPS)/bench \
		$(foreach engine,0 1 2 3 4 5 6 7,"$(call weight_steps_run,$(engine))")
	@echo "weight-steps-test: PASS"

# the arbiter's weight gate blind to bit 4 of the held weight keeps the old weight where a new one
# clears that bit alone, which no locked case gives; the patch sits in engine 0, as sign-off places it
weight-steps-test-mutant: weight-steps-test
	$(call case_mutant,weight_steps_0,weight_compare,$(call weight_steps_run,0),$(WEIGHT_STEPS))

# accesses set up in the stretched APB reset, each in the first cycle after presetn rises
APB_RESET := $(BUILD)/apb_reset
APB_RESET_RUN = +test=apb_reset_access +cases=$(abspath $(CASES_DIR))
$(eval $(call one_case,apb-reset,apb_reset_access,$(APB_RESET_RUN),$(APB_RESET)))

# read data and pslverr cleared in every reset cycle and loaded only in a setup cycle out of reset pass
# every locked case. The mutant must fail the bench's read data or pslverr check, not only its check of
# the setup edge.
APB_RESULT := apb (read [0-9]+ of [0-9a-f]+ at|access [0-9]+ \( *(read|write) [0-9a-f]+\) pslverr)
apb-reset-test-mutant: apb-reset-test
	$(call case_mutant,apb_reset_access,setup_only_read,$(APB_RESET_RUN),$(APB_RESET),$(APB_RESULT))

# boundaries that cross the far end of every engine's row, whose last samples are loud
ROW_END := $(BUILD)/row_end
ROW_END_RUN = +test=row_end +cases=$(abspath $(CASES_DIR))
$(eval $(call one_case,row-end,row_end,$(ROW_END_RUN),$(ROW_END)))

# group_high loaded only while no group completes keeps a stale clamp flag for every group that
# completes in its first cycle, and no locked case takes engine 4 beyond the end of its row. The
# patch sits in engine 4, as sign-off places it.
row-end-test-mutant: row-end-test
	$(call case_mutant,row_end,high_complete,$(ROW_END_RUN),$(ROW_END))
