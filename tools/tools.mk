# team tools: synthesis gatesyn, layout laypnr, simulation poppy, equivalence eqcheck

THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# synthesis of one level
# $(call synthesize,TOP,OUT_DIR,RTL_FILES,SDC,BLACKBOXES,MACRO_LIBS)
# the settings that the Makefile owns (libraries, barred cells, kept cells) come through the environment
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(6)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_KEEP_CELLS='$(SYNTH_KEEP_CELLS)' \
	SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTH) tools/synth.tcl

# a layout stage: an OpenROAD script run by the layout tool
# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1)

# four-state simulation of a file list
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)

# equivalence of a netlist against the RTL, from a job file that also names
# its thread count (threads) and report (report_json)
# $(call equivalence,JOB)
equivalence = $(EQUIV) --config $(1)
