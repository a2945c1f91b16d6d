# release 1.2 sources, patched in a copy
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/weight_rounding.patch
ECO_COPIED := rtl model tb tests designs design.json
ECO_DESIGNS := designs/bp_engine.json design.json

.PHONY: eco-source eco-test

$(ECO_DIR)/source.sha: FORCE
	$(call hash_stamp,$(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*') $(ECO_PATCH) \
		eco/copy_design.py eco/source.mk,$(ECO_COPIED))

# a hunk that needs fuzz or an offset fails too, because the patch is written against release 1.1 exactly
$(ECO_SRC)/design.json: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -c --exclude=__pycache__ $(ECO_COPIED) | tar -x -C $(ECO_SRC)
	@echo "eco-source: applying $(ECO_PATCH)"
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)) \
		> $(ECO_DIR)/patch.log 2>&1 && ! grep -q '^Hunk' $(ECO_DIR)/patch.log \
		|| { cat $(ECO_DIR)/patch.log; echo "eco-source: $(ECO_PATCH) does not apply cleanly to release 1.1"; \
		rm -rf $(ECO_SRC); exit 1; }
	find $(ECO_SRC)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	$(PYTHON) $(ECO_SRC)/tests/cases/scenarios.py | tee $(ECO_DIR)/cases.log
	for design in $(ECO_DESIGNS); do $(PYTHON) eco/copy_design.py --copy $(ECO_SRC) $$design $(ECO_SRC)/$$design; done

eco-source: $(ECO_SRC)/design.json

# release 1.1's RTL runs with the copy's bench and cases, and must fail at least the workload on its results
ECO_RELEASE_1_1 := $(ECO_DIR)/release_1_1.json
ECO_BENCH := $(PYTHON) $(ECO_SRC)/tb/run_bench.py --jobs $(THREADS)

eco-test: $(ECO_SRC)/design.json
	@rm -rf $(ECO_DIR)/bench $(ECO_DIR)/bench_release_1_1
	@echo "eco-test: model tests"
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model 2>&1 | tee $(abspath $(ECO_DIR))/model_tests.log
	@echo "eco-test: bench on the patched RTL"
	$(ECO_BENCH) --design $(ECO_SRC)/design.json --out $(ECO_DIR)/bench | tee $(ECO_DIR)/bench.log
	@echo "eco-test: bench on release 1.1's RTL, which must fail"
	$(PYTHON) eco/copy_design.py --copy $(ECO_SRC) --keep rtl design.json $(ECO_RELEASE_1_1)
	$(ECO_BENCH) --design $(ECO_RELEASE_1_1) --out $(ECO_DIR)/bench_release_1_1 | tee $(ECO_DIR)/bench_release_1_1.log || true
	@echo "eco-test summary"
	@echo "  model tests:                $$(tail -1 $(ECO_DIR)/model_tests.log)"
	@echo "  bench on the patched RTL:   $$(tail -1 $(ECO_DIR)/bench.log)," \
		"$$(grep -o 'FIGURE updates_per_cycle [0-9.]*' $(ECO_DIR)/bench.log | cut -d' ' -f3) updates per cycle"
	@echo "  bench on release 1.1's RTL: $$(tail -1 $(ECO_DIR)/bench_release_1_1.log), failing" \
		"$$(awk '$$4 == "FAIL" { sub(/,cases=.*/, "", $$1); printf "%s ", $$1 }' $(ECO_DIR)/bench_release_1_1.log)"
	@awk '$$1 ~ /^test=workload,/ && $$4 == "FAIL" { found = 1 } END { exit !found }' $(ECO_DIR)/bench_release_1_1.log \
		&& grep -q '^mismatch: m_vox beat' $(ECO_DIR)/bench_release_1_1/test=workload,*.log \
		|| { echo "eco-test: FAIL, release 1.1's RTL does not fail the workload on its results"; exit 1; }
	@echo "eco-test: PASS"
