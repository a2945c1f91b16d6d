# flat timing of the routed top with every engine's routed netlist and parasitics,
# setup at the slow corner and hold at the fast one, one corner a session
FLAT_DIR := $(BUILD)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SCRIPT := flow/sawfly_bp/flat_timing.tcl
FLAT_TOP_NETLIST ?= $(BUILD)/sawfly_bp/pnr/final.v
FLAT_ENGINE_NETLIST ?= $(BUILD)/bp_engine/pnr/final.v
flat_top_spef = $(BUILD)/sawfly_bp/pnr/sawfly_bp.$(1).spef
flat_engine_spef = $(BUILD)/bp_engine/pnr/bp_engine.$(1).spef
FLAT_LEVEL_METRICS := bp_engine $(BUILD)/bp_engine/pnr/reports/final_metrics.json \
	sawfly_bp $(BUILD)/sawfly_bp/pnr/reports/final_metrics.json

# nets of the parasitics that may differ from the netlist (patterns), and how many
# drivers may lack parasitics beyond those with no load; each is still reported
FLAT_KNOWN_NETS ?=
FLAT_UNANNOTATED_LIMIT ?= 0

# violating or unconstrained endpoints fail a mode and corner unless this list has
# the row flat_timing_MODE_CORNER, whose reason gives the figures that miss
FLAT_PENDING ?= signoff/pending

# $(call flat_run,MODE,CORNER,TOP_NETLIST,TOP_SPEF,ENGINE_NETLIST,ENGINE_SPEF,OUT_DIR[,SETTINGS])
flat_run = $(call layout_environment,sawfly_bp) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_BLOCK_NETLIST=$(5) FLAT_BLOCK_SPEF=$(6) \
	FLAT_DIR=$(7) FLAT_LEVEL_METRICS='$(FLAT_LEVEL_METRICS)' FLAT_KNOWN_NETS='$(FLAT_KNOWN_NETS)' \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_PENDING=$(FLAT_PENDING) $(8) \
	$(call place_and_route,$(FLAT_SCRIPT),$(7)/$(1)_$(2).log) > /dev/null

# every mode and corner runs, and the target fails after them if any failed
.PHONY: flat-timing flat-timing-test
flat-timing: | $(MACRO_DIR)/macros.mk
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.json
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		echo "flat timing: $$mode $$corner, report in $(FLAT_DIR)/$${mode}_$${corner}.rpt"; \
		if ! $(call flat_run,$${mode},$${corner},$(FLAT_TOP_NETLIST),$(call flat_top_spef,$${corner}),$(FLAT_ENGINE_NETLIST),$(call flat_engine_spef,$${corner}),$(FLAT_DIR)); \
		then grep -h '^\(FAULT\|FAIL\):' $(FLAT_DIR)/$${mode}_$${corner}.rpt || tail -5 $(FLAT_DIR)/$${mode}_$${corner}.log; \
			failed=$$((failed + 1)); \
		else grep -h '^PENDING:' $(FLAT_DIR)/$${mode}_$${corner}.rpt || true; fi; done; done; \
		echo "flat timing: summary in $(FLAT_DIR)/summary.json"; test $$failed -eq 0

# bad inputs that must each fail: no top parasitics, an engine netlist without
# the engine, constraints on a clock port that does not exist, constraints
# whose port budgets do not count from the mean arrival, and pending rows that
# are missing or garbled. Then timing that misses must fail, at a core clock
# cut by 100 ps and with one output's delay removed, unless a row of the run's
# mode and corner gives the run's figure; a wrong figure or another mode and
# corner must not help
FLAT_TEST := $(FLAT_DIR)/test
flat_func_slow = mkdir -p $(1) && $(call flat_run,func,slow,$(FLAT_TOP_NETLIST),$(call flat_top_spef,slow),$(FLAT_ENGINE_NETLIST),$(call flat_engine_spef,slow),$(1),$(2))
flat_worst = $$($(PYTHON) -c 'import json, sys; print("%.1f" % (json.load(open(sys.argv[1]))["worst_slack_ps"] + $(2)))' $(1))
flat-timing-test: | $(MACRO_DIR)/macros.mk
	rm -rf $(FLAT_TEST)
	mkdir -p $(FLAT_TEST)/bare $(FLAT_TEST)/unlinked $(FLAT_TEST)/constraints
	@echo "flat timing: top without its parasitics, which must fail"
	@if $(call flat_run,func,slow,$(FLAT_TOP_NETLIST),$(FLAT_TEST)/none.spef,$(FLAT_ENGINE_NETLIST),$(call flat_engine_spef,slow),$(FLAT_TEST)/bare); \
		then echo "flat timing passed a top without parasitics"; exit 1; fi
	grep '^FAULT: .* drivers without parasitics' $(FLAT_TEST)/bare/func_slow.rpt
	@echo "flat timing: engine netlist without the engine, which must fail"
	echo 'module unrelated (); endmodule' > $(FLAT_TEST)/unrelated.v
	@if $(call flat_run,func,slow,$(FLAT_TOP_NETLIST),$(call flat_top_spef,slow),$(FLAT_TEST)/unrelated.v,$(call flat_engine_spef,slow),$(FLAT_TEST)/unlinked); \
		then echo "flat timing passed an unlinked engine"; exit 1; fi
	grep '^FAULT: sawfly_bp does not link' $(FLAT_TEST)/unlinked/func_slow.rpt
	@echo "flat timing: constraints on a missing clock port, which must fail"
	sed 's/get_ports clk\]/get_ports no_such_clk]/' constraints/sawfly_bp.func.sdc > $(FLAT_TEST)/broken.sdc
	! cmp -s $(FLAT_TEST)/broken.sdc constraints/sawfly_bp.func.sdc
	@if $(call flat_run,func,slow,$(FLAT_TOP_NETLIST),$(call flat_top_spef,slow),$(FLAT_ENGINE_NETLIST),$(call flat_engine_spef,slow),$(FLAT_TEST)/constraints,FLAT_SDC=$(FLAT_TEST)/broken.sdc); \
		then echo "flat timing passed constraints that do not read"; exit 1; fi
	grep '^FAULT: .* does not read' $(FLAT_TEST)/constraints/func_slow.rpt
	@echo "flat timing: constraints whose port budgets name no mean arrival, which must fail"
	mkdir -p $(FLAT_TEST)/budgets
	sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' constraints/sawfly_bp.func.sdc > $(FLAT_TEST)/fixed.sdc
	! grep -q at_mean_arrival $(FLAT_TEST)/fixed.sdc
	@if $(call flat_run,func,slow,$(FLAT_TOP_NETLIST),$(call flat_top_spef,slow),$(FLAT_ENGINE_NETLIST),$(call flat_engine_spef,slow),$(FLAT_TEST)/budgets,FLAT_SDC=$(FLAT_TEST)/fixed.sdc); \
		then echo "flat timing passed port budgets that do not follow the mean arrival"; exit 1; fi
	grep '^FAULT: .* calls no at_mean_arrival' $(FLAT_TEST)/budgets/func_slow.rpt
	@echo "flat timing: no pending rows, which must fail"
	@if $(call flat_func_slow,$(FLAT_TEST)/unlisted,FLAT_PENDING=$(FLAT_TEST)/none.pending); \
		then echo "flat timing passed without its pending rows"; exit 1; fi
	grep '^FAULT: pending rows .* is missing' $(FLAT_TEST)/unlisted/func_slow.rpt
	@echo "flat timing: a pending row without its reason, which must fail"
	grep -v '^flat_timing_' $(FLAT_PENDING) > $(FLAT_TEST)/base.pending
	{ cat $(FLAT_TEST)/base.pending; echo 'flat_timing_func_slow'; } > $(FLAT_TEST)/garbled.pending
	@if $(call flat_func_slow,$(FLAT_TEST)/garbled,FLAT_PENDING=$(FLAT_TEST)/garbled.pending); \
		then echo "flat timing passed a garbled pending row"; exit 1; fi
	grep '^FAULT: .* is not a key, two spaces and a reason' $(FLAT_TEST)/garbled/func_slow.rpt
	@echo "flat timing: setup at a core clock cut by 100 ps, which must fail"
	sed 's/-name core_clk -period 714 /-name core_clk -period 614 /' constraints/sawfly_bp.func.sdc > $(FLAT_TEST)/tight.sdc
	! cmp -s $(FLAT_TEST)/tight.sdc constraints/sawfly_bp.func.sdc
	@if $(call flat_func_slow,$(FLAT_TEST)/tight,FLAT_SDC=$(FLAT_TEST)/tight.sdc FLAT_PENDING=$(FLAT_TEST)/base.pending); \
		then echo "flat timing passed setup at the cut clock"; exit 1; fi
	! grep '^FAULT' $(FLAT_TEST)/tight/func_slow.rpt
	grep '^FAIL: setup misses on .* has no row flat_timing_func_slow' $(FLAT_TEST)/tight/func_slow.rpt
	@figure=$(call flat_worst,$(FLAT_TEST)/tight/func_slow.json,0); wrong=$(call flat_worst,$(FLAT_TEST)/tight/func_slow.json,-1); \
		echo "flat timing: the cut clock gives $$figure ps, so the wrong row gives $$wrong ps"; \
		{ cat $(FLAT_TEST)/base.pending; echo "flat_timing_func_slow  setup misses by $$figure ps at the cut clock"; } > $(FLAT_TEST)/listed.pending; \
		{ cat $(FLAT_TEST)/base.pending; echo "flat_timing_func_slow  setup misses by $$wrong ps at the cut clock"; } > $(FLAT_TEST)/wrong.pending; \
		{ cat $(FLAT_TEST)/base.pending; echo "flat_timing_shift_slow  setup misses by $$figure ps at the cut clock"; \
			echo "flat_timing_func_fast  setup misses by $$figure ps at the cut clock"; } > $(FLAT_TEST)/elsewhere.pending
	@echo "flat timing: the cut clock with a row giving its figure, which must pass"
	@$(call flat_func_slow,$(FLAT_TEST)/listed,FLAT_SDC=$(FLAT_TEST)/tight.sdc FLAT_PENDING=$(FLAT_TEST)/listed.pending)
	grep '^PENDING: setup misses on .* listed as flat_timing_func_slow' $(FLAT_TEST)/listed/func_slow.rpt
	@echo "flat timing: the cut clock with a row giving another figure, which must fail"
	@if $(call flat_func_slow,$(FLAT_TEST)/wrong,FLAT_SDC=$(FLAT_TEST)/tight.sdc FLAT_PENDING=$(FLAT_TEST)/wrong.pending); \
		then echo "flat timing passed a row with a wrong figure"; exit 1; fi
	grep '^FAIL: setup misses on .* the row flat_timing_func_slow of .* does not give' $(FLAT_TEST)/wrong/func_slow.rpt
	@echo "flat timing: the cut clock with rows of other modes and corners, which must fail"
	@if $(call flat_func_slow,$(FLAT_TEST)/elsewhere,FLAT_SDC=$(FLAT_TEST)/tight.sdc FLAT_PENDING=$(FLAT_TEST)/elsewhere.pending); \
		then echo "flat timing passed rows of other modes and corners"; exit 1; fi
	grep '^FAIL: setup misses on .* has no row flat_timing_func_slow' $(FLAT_TEST)/elsewhere/func_slow.rpt
	@echo "flat timing: an output without its delay, which must fail"
	sed '/^set_output_delay .*get_ports s_sino_tready\]/d' constraints/sawfly_bp.func.sdc > $(FLAT_TEST)/open.sdc
	! grep -q s_sino_tready $(FLAT_TEST)/open.sdc
	@if $(call flat_func_slow,$(FLAT_TEST)/open,FLAT_SDC=$(FLAT_TEST)/open.sdc FLAT_PENDING=$(FLAT_TEST)/base.pending); \
		then echo "flat timing passed an unconstrained endpoint"; exit 1; fi
	! grep '^FAULT' $(FLAT_TEST)/open/func_slow.rpt
	grep '^FAIL: 1 unconstrained endpoint, such as s_sino_tready, .* has no row flat_timing_func_slow' $(FLAT_TEST)/open/func_slow.rpt
	@echo "flat timing: the output without its delay and a row giving the count, which must pass"
	{ cat $(FLAT_TEST)/base.pending; echo "flat_timing_func_slow  1 unconstrained endpoint, s_sino_tready without its output delay"; } > $(FLAT_TEST)/open.pending
	@$(call flat_func_slow,$(FLAT_TEST)/open_listed,FLAT_SDC=$(FLAT_TEST)/open.sdc FLAT_PENDING=$(FLAT_TEST)/open.pending)
	grep '^PENDING: 1 unconstrained endpoint' $(FLAT_TEST)/open_listed/func_slow.rpt
	rm -rf $(FLAT_TEST)
	@echo "flat-timing-test: PASS"
