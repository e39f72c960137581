# ----------------------------------------------------------------------------
# ECO 1 (RELEASE 1.3)
# Release 1.2 is rebuilt from the frozen files, and the change of eco/eco1.patch
# is then made on each level's routed database by a script, as the variant
# eco1 of the flow. The patched RTL and bench stand in a copy under the build
# folder; the patched RTL is synthesized only as the reference for equivalence.
ECO            := eco1
ECO_BUILD      ?= $(PROJECT_DIR)/build/$(ECO)
ECO_PATCH      := $(PROJECT_DIR)/eco/$(ECO).patch
ECO_SOURCE      = $(ECO_BUILD)/source
ECO_SLICE_RESULTS  = $(SLICE_BUILD)/results/asap7/pws_slice/$(ECO)
ECO_SLICE_REPORTS  = $(SLICE_BUILD)/reports/asap7/pws_slice/$(ECO)
ECO_ENGINE_RESULTS = $(ENGINE_BUILD)/results/asap7/pws_engine/$(ECO)
ECO_ENGINE_REPORTS = $(ENGINE_BUILD)/reports/asap7/pws_engine/$(ECO)
ECO_SLICE_VIEWS    = $(ECO_BUILD)/pws_slice/views

# PATCHED COPY
$(ECO_BUILD)/source.inputs: FORCE
	$(call content_stamp,$@,$(ECO_PATCH) $(wildcard $(RTL_DIR)/*.sv) $(sort $(wildcard $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/*.f $(PROJECT_DIR)/tb/models/*.sv)),)

$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(RTL_DIR) $(PROJECT_DIR)/tb $(ECO_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# REFERENCE SYNTHESIS OF THE PATCHED RTL
# The frozen synthesis recipe of each level, on the patched copy. The top's
# reads the ECO'd slice's views, whose pins are the frozen ones.
ECO_SLICE_REFERENCE  = $(ECO_BUILD)/pws_slice/results/asap7/pws_slice/base/1_2_yosys.v
ECO_ENGINE_REFERENCE = $(ECO_BUILD)/pws_engine/results/asap7/pws_engine/base/1_2_yosys.v

.PHONY: eco-slice-reference eco-engine-reference
eco-slice-reference: eco-source
	$(MAKE) -f $(FLOW_MAKEFILE) slice-synth RTL_DIR=$(ECO_SOURCE)/rtl SLICE_BUILD=$(ECO_BUILD)/pws_slice

eco-engine-reference: eco-source
	$(MAKE) -f $(FLOW_MAKEFILE) engine-synth RTL_DIR=$(ECO_SOURCE)/rtl ENGINE_BUILD=$(ECO_BUILD)/pws_engine \
	  SLICE_VIEWS=$(ECO_SLICE_VIEWS)

# ECO OF THE ROUTED DATABASES
# The cut points are found in the frozen netlist by register names and by
# function (scripts/eco_points.py), then the edit script adds the gates,
# places them in free sites and routes the nets that they touch. The flow's
# final report and GDS merge then run on the result as the variant eco1.
ECO_THREADS ?= $(FLOW_THREADS)

# $(call eco_edit,LEVEL,START,RESULTS,REPORTS,LIBS,LEFS,SCRIPT)
define eco_edit
	mkdir -p $(3) $(4)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/eco_points.py --level $(1) --netlist $(2).v \
	  --libs $(5) --output $(3)/eco_points.tcl > $(4)/eco_points.log 2>&1 || (tail -20 $(4)/eco_points.log; exit 1)
	FLOW_SCRIPTS_DIR=$(FLOW_SCRIPTS) ECO_START=$(2).odb ECO_POINTS=$(3)/eco_points.tcl ECO_TARGET=$(3)/6_1_fill.odb ECO_REPORT=$(4)/eco_cells.txt \
	  ECO_LIBS="$(5)" ECO_SDC=$(2).sdc PLATFORM_DIR=$(ASAP7_DIR) \
	  $(PNR_EXE) -no_init -threads $(ECO_THREADS) -exit $(FLOW_SCRIPTS)/$(7) > $(4)/eco_edit.log 2>&1 \
	  || (grep -E "ERROR|ECO ERROR" $(4)/eco_edit.log | head; tail -20 $(4)/eco_edit.log; exit 1)
	cp $(2).sdc $(3)/6_1_fill.sdc
	cp $(2).sdc $(3)/6_final.sdc
endef

# The start databases are release 1.2's, which the sign-off chain rebuilds
# first (Makefile); the edits only check that they are there.
.PHONY: eco-slice eco-engine
eco-slice:
	@test -f $(SLICE_RESULTS)/6_final.odb || { echo "no routed slice to start from"; exit 1; }
	$(call eco_edit,pws_slice,$(SLICE_RESULTS)/6_final,$(ECO_SLICE_RESULTS),$(ECO_SLICE_REPORTS),\
	  $(SLOW_CELL_LIBS) $(MEMORY_LIBS),,eco_slice.tcl)
	$(SLICE_FLOW) FLOW_VARIANT=$(ECO) do-6_report do-gds

# The top's edit and final report read the ECO'd slice's views.
eco-engine: SLICE_VIEWS = $(ECO_SLICE_VIEWS)
eco-engine: SLICE_GDS = $(ECO_SLICE_RESULTS)/6_final.gds
eco-engine:
	@test -f $(ENGINE_RESULTS)/6_final.odb || { echo "no routed top to start from"; exit 1; }
	@test -f $(SLICE_SLOW_LIB) || { echo "no views of the ECO'd slice"; exit 1; }
	$(call eco_edit,pws_engine,$(ENGINE_RESULTS)/6_final,$(ECO_ENGINE_RESULTS),$(ECO_ENGINE_REPORTS),\
	  $(SLOW_CELL_LIBS) $(SLICE_SLOW_LIB),,eco_engine.tcl)
	$(ENGINE_FLOW) FLOW_VARIANT=$(ECO) do-6_report do-gds

# The edit must stop on a cut point that the database lacks.
.PHONY: eco-fails
eco-fails:
	@test -f $(ECO_SLICE_RESULTS)/eco_points.tcl || { echo "run eco-slice first"; exit 1; }
	@mkdir -p $(ECO_BUILD)/fails
	sed -E 's/\{_[0-9]+_ 0\}/{no_such_net 0}/' $(ECO_SLICE_RESULTS)/eco_points.tcl > $(ECO_BUILD)/fails/eco_points.tcl
	@grep -q no_such_net $(ECO_BUILD)/fails/eco_points.tcl
	@FLOW_SCRIPTS_DIR=$(FLOW_SCRIPTS) ECO_START=$(SLICE_RESULTS)/6_final.odb ECO_POINTS=$(ECO_BUILD)/fails/eco_points.tcl \
	  ECO_TARGET=$(ECO_BUILD)/fails/6_1_fill.odb ECO_REPORT=$(ECO_BUILD)/fails/eco_cells.txt \
	  ECO_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" ECO_SDC=$(SLICE_RESULTS)/6_final.sdc PLATFORM_DIR=$(ASAP7_DIR) \
	  $(PNR_EXE) -no_init -threads 2 -exit $(FLOW_SCRIPTS)/eco_slice.tcl > $(ECO_BUILD)/fails/eco_edit.log 2>&1; status=$$?; \
	grep -h "^ECO ERROR" $(ECO_BUILD)/fails/eco_edit.log; \
	if [ $$status -eq 0 ] || ! grep -q "^ECO ERROR: no net no_such_net" $(ECO_BUILD)/fails/eco_edit.log \
	   || [ -f $(ECO_BUILD)/fails/6_1_fill.odb ]; then \
	  echo "the edit did not stop on a missing net"; exit 1; fi; \
	echo "the edit stops on a missing net, as it must"

# Views of the ECO'd slice for the top, from its sign-off extraction.
.PHONY: eco-slice-abstract
eco-slice-abstract:
	$(MAKE) -f $(FLOW_MAKEFILE) slice-abstract SLICE_RESULTS=$(ECO_SLICE_RESULTS) SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
	  SLICE_VIEW_EXTRACTION=$(PROJECT_DIR)/build/signoff/pws_slice-$(ECO)/parasitics

# PICTURES
# Each ECO'd level's placement, with the ECO's cells (eco_g_* and the added
# write data registers) marked.
ECO_MARKS = 'eco_g_*' '*request_wdata*'

.PHONY: eco-slice-image eco-engine-image
eco-slice-image:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/eco_image.py --def $(ECO_SLICE_RESULTS)/6_final.def \
	  --lefs $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) $(MEMORY_LEFS) --mark $(ECO_MARKS) --margin 0.6 \
	  --pixels 800 --output $(ECO_SLICE_REPORTS)/pws_slice-$(ECO).png 2>&1 | grep -v "^Warning"

eco-engine-image:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/eco_image.py --def $(ECO_ENGINE_RESULTS)/6_final.def \
	  --lefs $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) $(ECO_SLICE_VIEWS)/pws_slice.lef --mark $(ECO_MARKS) \
	  --margin 1.5 --pixels 1400 --output $(ECO_ENGINE_REPORTS)/pws_engine-$(ECO).png 2>&1 | grep -v "^Warning"
