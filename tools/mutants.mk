# mutant proofs with the team's synthesis and equivalence tools

# synthesis of a mutant's copy, as $(call synthesize,...), where a memory model read as RTL in
# place of its macro is built from up to SYNTH_MEMORY_BITS register bits
# $(call synthesize_mutant,TOP,OUT_DIR,RTL_FILES,SDC,BLACKBOXES,MACRO_LIBS)
synthesize_mutant = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(6)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_KEEP_CELLS='$(SYNTH_KEEP_CELLS)' \
	SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' SYNTH_THREADS='$(THREADS)' SYNTH_DERATE='$(SYNTH_DERATE)' \
	SYNTH_MEMORY_BITS='$(SYNTH_MEMORY_BITS)' $(SYNTH) tools/mutant_synth.tcl

# job of a mutant's netlist against the RTL, comparing the outputs alone with registers free to
# differ: from RESETS (NAME=VALUE) held for CYCLES ticks, or from any power-up of the netlist
# where RESETS is empty; CONSTANTS are held throughout
# $(call equivalence_outputs_job,TOP,CLOCKS,WORK,NETLIST,HINTS,LIBS,CONSTANTS,RESETS,CYCLES,WALL_SECONDS)
equivalence_outputs_job = $(PYTHON) tools/equiv_job.py job --top $(1) $(addprefix --clock ,$(2)) --work $(3) \
	--netlist $(4) --hints $(5) $(addprefix --lib ,$(6)) $(addprefix --constant ,$(7)) $(addprefix --reset ,$(8)) \
	--reset-cycles $(9) --threads $(THREADS) --wall $(10)

# one line for a mutant's run: proved, differs, unproved (no answer in the budget) or failed;
# differs and failed end with an error
# $(call equivalence_mutant_verdict,NAME,LEVEL,WORK)
equivalence_mutant_verdict = $(PYTHON) tools/equiv_job.py mutant $(1) $(2) $(3)
