PYTHON ?= python3
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# scan shift
# every chain of a routed level is filled and flushed in shift mode; nothing is built here, so a
# missing netlist or chain description fails
SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_CELLS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_FOUR_STATE = $(call simulate_netlist,{files},{top},{seed})
SCAN_SHIFT_TWO_STATE = $(call simulate_netlist_two_state,{files},{top},{seed},{work}/model)

bp_engine_SCAN_NETLISTS = $(BUILD)/bp_engine/pnr/final.v
bp_engine_SHIFT_HOLD := test_mode=1 scan_en=1 rst=0
bp_engine_SCAN_SIMULATOR = $(SCAN_SHIFT_FOUR_STATE)

# the top's clock multiplexers pass scan_clk to every register under test_mode; the resets are held
# inactive
sawfly_bp_SCAN_NETLISTS = $(BUILD)/bp_engine/pnr/final.v $(BUILD)/sawfly_bp/pnr/final.v
sawfly_bp_SHIFT_HOLD := test_mode=1 scan_en=1 rst_n=1 presetn=1
sawfly_bp_SCAN_SIMULATOR = $(SCAN_SHIFT_FOUR_STATE)

.PHONY: scan-shift-bp_engine scan-shift-sawfly_bp scan-shift-test scan-shift-settings
scan-shift-bp_engine scan-shift-sawfly_bp: scan-shift-%:
	$(PYTHON) checks/scan_shift.py --top $* --chains $(BUILD)/$*/pnr/reports/scan_chains.json \
		$(addprefix --netlist ,$($*_SCAN_NETLISTS)) --model tb/fakeram7_256x32.sv \
		--cell-models $(SCAN_SHIFT_CELLS) $(addprefix --hold ,$($*_SHIFT_HOLD)) \
		--simulator '$($*_SCAN_SIMULATOR)' --seed $(SCAN_SHIFT_SEED) --work $(SCAN_SHIFT)/$*

scan-shift-test:
	$(PYTHON) -m pytest -q checks/test_scan_shift.py

# the commands and models that the tests take
scan-shift-settings:
	@printf '%s\n' '$(SCAN_SHIFT_FOUR_STATE)' '$(SCAN_SHIFT_TWO_STATE)' '$(SCAN_SHIFT_CELLS)'
