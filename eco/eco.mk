# release 1.2: the weight stage rounds to nearest, as an ECO on release 1.1's databases
# the ECO's results live in $(ECO) laid out as a build of their own, so that the project's own
# steps run on them through a second make with BUILD pointing there. Release 1.1's databases
# that the ECO starts from are held there, so that the second make never lays them out anew
ECO := $(ECO_DIR)
ECO_ENGINE_RTL = $(addprefix $(ECO_SRC)/,$(ENGINE_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_HELD := $(addprefix $(ECO)/,bp_engine/pnr/route.odb bp_engine/pnr/place.odb sawfly_bp/pnr/eco.odb sawfly_bp/pnr/place.odb)
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) ENGINE_RTL='$(ECO_ENGINE_RTL)' TOP_RTL='$(ECO_TOP_RTL)' \
	bp_engine_DESIGN=$(ECO_SRC)/designs/bp_engine.json sawfly_bp_DESIGN=$(ECO_SRC)/design.json \
	$(addprefix -o ,$(ECO_HELD))

# cells that the rounding changes, found by structure in release 1.1's engine
$(ECO)/bp_engine/cells.txt: $(BUILD)/bp_engine/pnr/final.odb eco/weight_cells.py signoff/bp_engine_eco.toml
	@mkdir -p $(@D)
	$(PYTHON) eco/weight_cells.py $(BUILD)/bp_engine/pnr/final.v $@ --config signoff/bp_engine_eco.toml

# the engine's patch on its routed database, saved as the route stage of the ECO's build
$(ECO)/bp_engine/pnr/route.sha: FORCE | $(ECO)/bp_engine/cells.txt
	$(call hash_stamp,$(BUILD)/bp_engine/pnr/final.odb $(ECO)/bp_engine/cells.txt eco/bp_engine.tcl \
		flow/lib/setup.tcl flow/lib/fill.tcl constraints/bp_engine.func.sdc tools/tools.mk,eco)

$(ECO)/bp_engine/pnr/route.odb: $(ECO)/bp_engine/pnr/route.sha
	@echo "layout: bp_engine ECO on release 1.1's final database, log in $(@D)/route.log"
	@$(call layout_environment,bp_engine) PNR_DIR=$(@D) RESULTS_DIR=$(@D) ECO_START=$(BUILD)/bp_engine/pnr/final.odb \
		ECO_CELLS=$(ECO)/bp_engine/cells.txt $(call place_and_route,eco/bp_engine.tcl,$(@D)/route.log) > /dev/null

# release 1.1's inputs of the ECO's build: the top's last routed database and its route log,
# both levels' scan chains, and the macro set
ECO_COPIES := sawfly_bp/pnr/eco.odb sawfly_bp/pnr/route.log sawfly_bp/pnr/reports/scan_chains.json \
	bp_engine/pnr/reports/scan_chains.json
$(addprefix $(ECO)/,$(ECO_COPIES)): $(ECO)/%: $(BUILD)/%
	@mkdir -p $(@D)
	cp $< $@
$(BUILD)/sawfly_bp/pnr/route.log: $(BUILD)/sawfly_bp/pnr/route.odb ;

$(ECO)/macros: | $(MACRO_DIR)/macros.mk
	@mkdir -p $(ECO)
	ln -sfn ../macros $@

# both levels of release 1.2: the patched RTL synthesized (the reference of equivalence), the
# engine's final stage and views from the ECO's database, and the top's final stage from release
# 1.1's routed top with the engine's new views and layout
.PHONY: eco eco-bp_engine
eco-bp_engine: $(ECO)/bp_engine/pnr/route.odb $(addprefix $(ECO)/,$(ECO_COPIES)) $(ECO)/macros eco-source
	@$(ECO_MAKE) bp_engine-final bp_engine-abstract synth-bp_engine

eco: eco-bp_engine
	@$(ECO_MAKE) synth-sawfly_bp sawfly_bp-final

# sign-off of both levels of release 1.2, the engine first; the top's frozen check and the
# comparisons below read release 1.1's final top, which the ECO itself does not need
.PHONY: signoff-bp_engine_eco signoff-sawfly_bp_eco
signoff-bp_engine_eco: eco-bp_engine
	signoff run signoff/bp_engine_eco.toml
signoff-sawfly_bp_eco: eco $(BUILD)/sawfly_bp/pnr/final.odb | signoff-bp_engine_eco
	signoff run signoff/sawfly_bp_eco.toml

# the project's own steps on release 1.2's results
ECO_STEPS := handoff handoff-test equiv scan-shift-bp_engine scan-shift-sawfly_bp xcheck flat-timing
.PHONY: $(addprefix eco-,$(ECO_STEPS))
$(addprefix eco-,$(ECO_STEPS)): eco-%: eco
	@$(ECO_MAKE) $*

# hand-off views that differ from release 1.1's, by name
.PHONY: eco-handoff-changes
eco-handoff-changes: handoff eco-handoff
	@cd $(ECO)/handoff && for file in $$(find . -type f -not -path './test/*' -not -name manifest.txt -not -name changes.txt | sort); do \
		if cmp -s $$file $(abspath $(HANDOFF))/$$file; then echo "same     $${file#./}"; else echo "changed  $${file#./}"; fi; done \
		| tee $(abspath $(ECO))/handoff/changes.txt

# release 1.1's engine against release 1.2's RTL must differ, and only at the registers of the
# weight stage's product, which the rounding constant reaches
ECO_RELEASE_ENGINE ?=
ECO_RELEASE_WORK = $(call equiv_work,bp_engine,release_1_1)
.PHONY: equiv-bp_engine-release eco-equiv-release
equiv-bp_engine-release:
	@test -f '$(ECO_RELEASE_ENGINE)' || { echo "equivalence: release 1.1's engine '$(ECO_RELEASE_ENGINE)' is missing"; exit 1; }
	@$(call equiv_fresh,bp_engine,release_1_1)
	@NETLIST_DATABASE=$(ECO_RELEASE_ENGINE) NETLIST_OUT=$(ECO_RELEASE_WORK)/layout.v \
		$(call place_and_route,flow/lib/netlist.tcl,$(ECO_RELEASE_WORK)/netlist.log) > /dev/null
	$(call equiv_run,bp_engine,release_1_1,$(ECO_RELEASE_WORK)/layout.v,$(bp_engine_SCAN_OUTPUTS),$(bp_engine_SCAN_HOLD))
	@$(call equivalence_verdict,$(ECO_RELEASE_WORK)) --expect-difference

eco-equiv-release: eco
	@$(ECO_MAKE) equiv-bp_engine-release-paired ECO_RELEASE_ENGINE=$(abspath $(BUILD)/bp_engine/pnr/final.odb)

# the same against release 1.2's engine, register by register: only the weight stage's product
# registers in columns 11 to 14 may differ, which with the proof of release 1.2's engine against its
# RTL shows that release 1.1 differs from release 1.2's RTL there alone
ECO_PAIRED_WORK = $(call equiv_work,bp_engine,release_1_1_paired)
ECO_CHANGED_REGISTERS := $(foreach bit,11 12 13,g_weight[*].u_weight.partial_first[$(bit)]) \
	$(foreach bit,12 13 14,g_weight[*].u_weight.partial_second[$(bit)])
.PHONY: equiv-bp_engine-release-paired
equiv-bp_engine-release-paired: equiv-bp_engine-release
	@test -f $(BUILD)/bp_engine/pnr/final.odb || { echo "equivalence: $(BUILD)/bp_engine/pnr/final.odb is missing"; exit 1; }
	@$(call equiv_fresh,bp_engine,release_1_1_paired)
	@NETLIST_DATABASE=$(realpath $(BUILD)/bp_engine/pnr/final.odb) NETLIST_OUT=$(ECO_PAIRED_WORK)/golden.v \
		$(call place_and_route,flow/lib/netlist.tcl,$(ECO_PAIRED_WORK)/netlist.log) > /dev/null
	@cp $(ECO_RELEASE_WORK)/in/reference.v.boxes $(ECO_PAIRED_WORK)/in/
	@echo "equivalence: release 1.1's engine against release 1.2's, logs in $(ECO_PAIRED_WORK)"
	@$(call equivalence_job,$(bp_engine_DESIGN),$(ECO_PAIRED_WORK),$(ECO_RELEASE_WORK)/layout.v,$(BUILD)/bp_engine/synth/stages,$(EQUIV_LIBS),,$(bp_engine_SCAN_OUTPUTS),$(bp_engine_SCAN_HOLD),$(EQUIV_WALL)) \
		--golden-netlist $(ECO_PAIRED_WORK)/golden.v
	@status=0; cd $(ECO_PAIRED_WORK) && timeout -k 60 $$(( $(EQUIV_WALL) + 120 )) $(call equivalence,job.yaml) \
		> run.log 2>&1 || status=$$?; echo $$status > $(ECO_PAIRED_WORK)/status
	@$(call equivalence_verdict,$(ECO_PAIRED_WORK)) --expect-difference $(foreach name,$(ECO_CHANGED_REGISTERS),--only-at '$(name)')

# release 1.2's flat timing within 1 ps of release 1.1's on every figure
.PHONY: eco-flat-compare eco-top-unchanged
eco-flat-compare: $(BUILD)/sawfly_bp/pnr/final.odb flat-timing eco-flat-timing
	$(PYTHON) eco/flat_compare.py $(FLAT_DIR)/summary.json $(ECO)/flat_timing/summary.json

# the top's layout, netlist and parasitics are release 1.1's, byte for byte; sign-off's frozen
# check can't take a start equal to the final layout, so it holds the top's netlist alone
ECO_TOP_FILES := final.def final.v sawfly_bp.slow.spef sawfly_bp.fast.spef
eco-top-unchanged: eco $(BUILD)/sawfly_bp/pnr/final.odb
	@for file in $(ECO_TOP_FILES); do cmp $(BUILD)/sawfly_bp/pnr/$$file $(ECO)/sawfly_bp/pnr/$$file \
		|| { echo "eco-top-unchanged: $$file differs from release 1.1's"; exit 1; }; done
	@echo "eco-top-unchanged: PASS, $(ECO_TOP_FILES) equal release 1.1's"
