FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(dir $(FLOW_MAKEFILE))/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_THREADS ?= 8
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# LIBRARIES
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
CELL_LIBS  := $(ASAP7_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
MEMORIES   := fakeram_256x64 fakeram_256x128

SLOW_CELL_LIBS := $(filter-out %_FAKE.lib,$(foreach vt,$(VT_FLAVOURS),$(sort $(wildcard $(CELL_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))
FAST_CELL_LIBS := $(filter-out %_FAKE.lib,$(foreach vt,$(VT_FLAVOURS),$(sort $(wildcard $(CELL_LIBS)/asap7sc7p5t_*_$(vt)_FF_nldm_211120.lib* $(CELL_LIBS)/asap7sc7p5t_*_$(vt)_FF_nldm_22012*.lib*))))
TYPICAL_CELL_LIBS := $(filter-out %_FAKE.lib,$(foreach vt,$(VT_FLAVOURS),$(sort $(wildcard $(CELL_LIBS)/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*))))
MEMORY_LIBS    := $(foreach memory,$(MEMORIES),$(CELL_LIBS)/$(memory).lib)
MEMORY_LEFS    := $(foreach memory,$(MEMORIES),$(ASAP7_DIR)/lef/$(memory).lef)
CELL_LEFS      := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and the scan swap expects DFFHQN everywhere.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

export SYNTH_LIBS      = $(SLOW_CELL_LIBS) $(MEMORY_LIBS)
export SYNTH_LEFS      = $(CELL_LEFS) $(MEMORY_LEFS)
export SYNTH_DONT_USE  = $(DONT_USE)
export SYNTH_RC_TCL    = $(ASAP7_DIR)/setRC.tcl
export SYNTH_TIE_HIGH  = TIEHIx1_ASAP7_75t_L H
export SYNTH_TIE_LOW   = TIELOx1_ASAP7_75t_L L
export SYNTH_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SYNTH_THREADS   = $(FLOW_THREADS)

# $(call content_stamp,STAMP,INPUTS,SETTINGS): STAMP is rewritten only when
# the content of INPUTS or the SETTINGS text changes, so that a rule that
# depends on it ignores dates
define content_stamp
	@mkdir -p $(dir $(1)); sum=$$( (cat $(2); echo '$(3)') | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(1) 2>/dev/null)" != "$$sum" ]; then echo $$sum > $(1); fi
endef

# $(call refresh,RESULTS,STAGE,INPUTS): a stage is redone, with everything
# after it, when the content of its inputs changes. The results that are
# kept are dated anew a second apart in their own order, so that the stock
# flow's date rules redo nothing after a fresh checkout. Touched in a row,
# files share a date; ties go by name, which is the stages' order, since
# sorting them newest first by name had put later stages before earlier
# ones.
define refresh
	@mkdir -p $(1); sum=$$(cat $(3) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1)/$(2).odb ] && [ "$$(cat $(1)/$(2).inputs 2>/dev/null)" != "$$sum" ]; then \
	  echo "inputs of $(2) changed: redo from $(2)"; rm -f $(1)/$(2).odb; \
	fi; \
	echo $$sum > $(1)/$(2).inputs; \
	results=$$(find $(1) -maxdepth 1 -type f \( -name '*.odb' -o -name '*.sdc' -o -name '*.v' -o -name '*.tcl' \
	  -o -name '*.def' -o -name '*.spef' -o -name '*.gds' \) -printf '%T@ %p\n' | sort -k1,1n -k2,2 | cut -d' ' -f2); \
	date=$$(( $$(date +%s) - $$(echo "$$results" | wc -l) )); \
	for result in $$results; do date=$$((date + 1)); touch -c -d @$$date $$result; done
endef

.PHONY: FORCE
FORCE:

# GENERIC RULES
%.def: %.odb
	DEF_SOURCE=$< DEF_TARGET=$@ $(PNR_RUN) $(FLOW_SCRIPTS)/write_def.tcl > $@.log 2>&1 || (tail $@.log; exit 1)

%.eq.v: %.odb
	NETLIST_SOURCE=$< NETLIST_TARGET=$@ NETLIST_DROP_PORTS='scan_out*' \
	  $(PNR_RUN) $(FLOW_SCRIPTS)/write_netlist.tcl > $@.log 2>&1 || (tail $@.log; exit 1)

# $(call check_floorplan,DEF,TARGETS,CONFIG)
define check_floorplan
	CHECK_DEF=$(1) CHECK_LEFS="$(CELL_LEFS) $(MEMORY_LEFS)" CHECK_TARGETS=$(2) CHECK_CONFIG=$(3) \
	  $(PNR_RUN) $(PROJECT_DIR)/scripts/check_floorplan.tcl
endef

# $(call report_paths,ODB,SDC,LIBS,END_PINS)
define report_paths
	REPORT_ODB=$(1) REPORT_SDC=$(2) REPORT_LIBS="$(3)" REPORT_ENDS='$(4)' PLATFORM_DIR=$(ASAP7_DIR) \
	  $(PNR_RUN) $(FLOW_SCRIPTS)/report_paths.tcl
endef

# $(call layout_image,DEF,LEFS,MICRONS_PER_PIXEL,PNG): a picture drawn by
# openroad, which reads the DEF that the router wrote
define layout_image
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_LEFS="$(2)" IMAGE_RESOLUTION=$(3) IMAGE_TARGET=$(4) \
	  openroad -no_init -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/layout_image.tcl > $(4).log 2>&1 \
	  || (tail $(4).log; exit 1)
endef

include $(PROJECT_DIR)/flow/slice.mk
include $(PROJECT_DIR)/flow/engine.mk
include $(PROJECT_DIR)/flow/checks.mk
