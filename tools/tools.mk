# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# SYNTHESIS
# The leakiest Vt twin of a cell counts this much larger, which keeps the
# SLVT share under its cap.
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_EFFORT     ?= medium

# Values that the language leaves open (reads past the end of an array, say)
# are fixed as the design is read. With the default, synthesis picks them
# for area, the reference keeps them as x, and the netlist no longer proves
# equal to the RTL.
SYNTH_UNDEFINED  ?= fixed

# $(call synthesize,TOP,NETLIST,REPORTS,STAGES); the rest comes from SYNTH_* in the environment
define synthesize
	rm -rf $(4) && mkdir -p $(3) $(4)
	SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_REPORTS=$(3) SYNTH_STAGES=$(4) \
	SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_UNDEFINED=$(SYNTH_UNDEFINED) \
	$(SYNTH_EXE) $(TOOLS_DIR)synth.tcl > $(3)/synth.log 2>&1 || (tail -30 $(3)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(3)/synth.log || true
endef

# PLACE AND ROUTE
# The layout runs the stock flow's stages and the project's hooks.
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
PNR_RUN = $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit

# EQUIVALENCE
# Two proofs chain the placed netlist to the RTL. The first proves the
# synthesized netlist against the RTL, written as a flat reference, with
# registers free to merge or move and the synthesis stages as hints. The
# second proves the placed netlist against the synthesized one register by
# register, with scan off (scan_en = 0) and the scan outputs, which the RTL
# ties low, taken off both. Glitch checks on clocks and resets are off in
# the second, because repair buffers the synchronous reset input and
# timing, not logic, rules it out. eqcheck refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs
# one level below. Only exit 0 is a proof.
EQUIV_WALL_S ?= 1800

comma := ,
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# $(call run_equivalence,FOLDER)
define run_equivalence
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -v "search is at work" eqcheck.log | tail -3; \
	  if [ $$status -ne 0 ]; then echo "equivalence check in $(1) ended with $$status (only 0 is a proof)"; exit 1; fi
endef

# $(call prove_rtl,TOP,FOLDER,NETLIST,STAGES,RTL,LIBS,CLOCKS)
define prove_rtl
	rm -rf $(2) && mkdir -p $(2)/reference $(2)/candidate
	cp $(3) $(2)/candidate/netlist.v
	cp -r $(4) $(2)/reference/stages
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) \
	  --findings $(2)/reference/findings.txt -o $(2)/reference/reference.v $(5) > $(2)/reference.log 2>&1 \
	  || (tail -20 $(2)/reference.log; exit 1)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['reference/reference.v', 'reference/reference.v.boxes']" \
	  "  - ['candidate/netlist.v', 'reference/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call yaml_list,$(6))" \
	  "mode: settled" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call yaml_list,$(7))" \
	  "constants: {scan_en: 0}" \
	  "hints: ['reference/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" > $(2)/job.yaml
	$(call run_equivalence,$(2))
endef

# $(call prove_layout,TOP,FOLDER,GOLDEN,CANDIDATE,LIBS,CLOCKS)
define prove_layout
	rm -rf $(2) && mkdir -p $(2)/golden $(2)/candidate
	cp $(3) $(2)/golden/netlist.v
	cp $(4) $(2)/candidate/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['golden/netlist.v']" \
	  "  - ['candidate/netlist.v']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call yaml_list,$(5))" \
	  "registers: paired" \
	  "clock: $(call yaml_list,$(6))" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" > $(2)/job.yaml
	$(call run_equivalence,$(2))
endef
