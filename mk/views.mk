# hand-off views

.PHONY: views views-base views-eco

VIEWS := build/views
VIEWS_CORNERS := slow typical fast
VIEWS_SCRIPTS := flow/views/corner.tcl flow/views/sdc.tcl mk/views.mk scripts/views_insertion.tcl \
	scripts/corner_libraries.tcl

# inputs of each revision
# Each revision reads 6_final.odb and 6_final.gds from its input folder. Set
# VIEWS_INPUT_base, VIEWS_INPUT_eco or VIEWS_SLICE to write the views of
# another build.
VIEWS_INPUT_base ?= $(TOP)
VIEWS_INPUT_eco ?= build/lachute_eco
VIEWS_SLICE ?= $(SLICE)/views
VIEWS_INPUT_slice ?= $(SLICE)
VIEWS_SDC_base_func ?= constraints/lachute.func.sdc
VIEWS_SDC_base_shift ?= constraints/lachute.shift.sdc
VIEWS_SDC_eco_func ?= constraints/lachute_eco.func.sdc
VIEWS_SDC_eco_shift ?= constraints/lachute.shift.sdc
VIEWS_SDC_slice ?= constraints/lachute_slice.func.sdc

VIEWS_SLICE_FILES := $(addprefix $(VIEWS_SLICE)/lachute_slice,.lef .v .spef \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

views: views-base views-eco
views-base: $(VIEWS)/base/views.done
views-eco: $(VIEWS)/eco/views.done

$(TOP)/6_final.odb $(TOP)/6_final.gds: $(TOP)/final.done
$(SLICE)/6_final.odb: $(SLICE)/final.done
$(addprefix $(SLICE)/views/lachute_slice,.lef .v .spef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib)): \
	$(SLICE)/views.done

# views_session REVISION SCRIPT SETTINGS...
views_session = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lachute/config.mk WORK_HOME=$(abspath $(VIEWS)/$(1)/flow) \
	NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/views/$(2) \
	VIEWS_DIR=$(abspath $(VIEWS)/$(1)) VIEWS_INPUT=$(abspath $(VIEWS_INPUT_$(1))) \
	VIEWS_SLICE_DIR=$(abspath $(VIEWS_SLICE)) $(3)

# views_slice_session REVISION CORNER
views_slice_session = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lachute_slice/config.mk WORK_HOME=$(abspath $(VIEWS)/$(1)/flow_slice) \
	NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/views/corner.tcl \
	VIEWS_DIR=$(abspath $(VIEWS)/$(1)) VIEWS_INPUT=$(abspath $(VIEWS_INPUT_slice)) \
	VIEWS_SLICE_DIR=$(abspath $(VIEWS_SLICE)) VIEWS_CORNER=$(2) VIEWS_SDC=$(VIEWS_SDC_slice) \
	RUN_LOG_NAME_STEM=views_slice_$(2)

# views_insertion LEVEL CORNER MODEL SETTINGS...
# Writes the flat clock insertion of LEVEL at CORNER into MODEL.
views_insertion = FLOW_HOME=$(FLOW_HOME) MODELS_LEVEL=$(1) MODELS_CORNER=$(2) MODELS_LIBERTY="$(3)" \
	MODELS_SLICE_NETLIST=$(VIEWS_MODELS_SLICE_RESULTS)/6_final.v \
	MODELS_SLICE_SPEF=$(VIEWS_MODELS_SLICE_RESULTS)/6_final.spef $(4) \
	timeout 1800 sta -no_init -exit scripts/views_insertion.tcl

# write_views REVISION
# Each corner is written in a session of its own. The slice's models are
# written again from its routed database, while the top's sessions read the
# models that its flow was built with. The clock insertion of every model is
# then written from flat timing of its level at its corner (the top with the
# slices' netlists and parasitics). The constraints of each mode are written
# afterwards from the extracted corners.
define write_views
	rm -rf $(VIEWS)/$(1)
	mkdir -p $(VIEWS)/$(1)
	for corner in $(VIEWS_CORNERS); do \
		$(call views_slice_session,$(1),$$corner) || exit 1; \
		$(call views_insertion,lachute_slice,$$corner,$(VIEWS)/$(1)/lachute_slice_$$corner.lib, \
			MODELS_SDC=$(VIEWS_SDC_slice)) || exit 1; \
		$(call views_session,$(1),corner.tcl,VIEWS_CORNER=$$corner \
			VIEWS_SDC=$(VIEWS_SDC_$(1)_func) RUN_LOG_NAME_STEM=views_$$corner) || exit 1; \
		$(call views_insertion,lachute,$$corner,$(VIEWS)/$(1)/lachute_$$corner.lib, \
			MODELS_TOP_NETLIST=$(VIEWS_INPUT_$(1))/results/asap7/lachute/base/6_final.v \
			MODELS_TOP_SPEF=$(VIEWS_INPUT_$(1))/results/asap7/lachute/base/6_final.spef \
			MODELS_SDC="$(VIEWS_MODELS_SDC_$(1))") || exit 1; \
	done
	$(call views_session,$(1),sdc.tcl,VIEWS_MODE=func VIEWS_SDC=$(VIEWS_SDC_$(1)_func) \
		RUN_LOG_NAME_STEM=views_sdc_func)
	$(call views_session,$(1),sdc.tcl,VIEWS_MODE=shift VIEWS_SDC=$(VIEWS_SDC_$(1)_shift) \
		RUN_LOG_NAME_STEM=views_sdc_shift)
	cp $(VIEWS_INPUT_$(1))/6_final.gds $(VIEWS)/$(1)/lachute.gds
	cp $(filter-out %.spef %.lib,$(VIEWS_SLICE_FILES)) $(VIEWS)/$(1)/
	for corner in $(VIEWS_CORNERS); do \
		cp $(VIEWS_SLICE)/lachute_slice.spef $(VIEWS)/$(1)/lachute_slice_$$corner.spef || exit 1; \
	done
	cd $(VIEWS)/$(1) && ls -l *.gds *.lef *.lib *.v *.spef *.sdc
	touch $@
endef

$(VIEWS)/base/views.done: $(VIEWS_INPUT_base)/6_final.odb $(VIEWS_INPUT_base)/6_final.gds \
	$(VIEWS_SDC_base_func) $(VIEWS_SDC_base_shift) $(VIEWS_SLICE_FILES) $(VIEWS_SCRIPTS) \
	$(VIEWS_INPUT_slice)/6_final.odb $(VIEWS_SDC_slice)
	$(call write_views,base)

$(VIEWS)/eco/views.done: $(VIEWS_INPUT_eco)/6_final.odb $(VIEWS_INPUT_eco)/6_final.gds \
	$(VIEWS_SDC_eco_func) $(VIEWS_SDC_eco_shift) $(VIEWS_SLICE_FILES) $(VIEWS_SCRIPTS) \
	$(VIEWS_INPUT_slice)/6_final.odb $(VIEWS_SDC_slice)
	$(call write_views,eco)

# scan descriptions
# Each revision folder gets the chain description of its top and of the slice.
# They are written after the other views, because write_views empties the
# folder first.
VIEWS_SLICE_ODB ?= $(SLICE)/6_final.odb

.PHONY: scan-description scan-description-base scan-description-eco

# scan_description TOP_ODB SLICE_ODB FOLDER
scan_description = mkdir -p $(3) && \
	$(OPENROAD_PYTHON) scripts/scan_description.py --level lachute_slice --odb $(2) \
		--output $(3)/lachute_slice.scan && \
	$(OPENROAD_PYTHON) scripts/scan_description.py --level lachute --odb $(1) --slice-odb $(2) \
		--output $(3)/lachute.scan

views-base: $(VIEWS)/base/scan.done
views-eco: $(VIEWS)/eco/scan.done
scan-description: scan-description-base scan-description-eco
scan-description-base: $(VIEWS)/base/scan.done
scan-description-eco: $(VIEWS)/eco/scan.done

$(SLICE)/6_final.odb: $(SLICE)/final.done

$(VIEWS)/base/scan.done: $(VIEWS)/base/views.done $(VIEWS_INPUT_base)/6_final.odb $(VIEWS_SLICE_ODB) \
	scripts/scan_description.py
	$(call scan_description,$(VIEWS_INPUT_base)/6_final.odb,$(VIEWS_SLICE_ODB),$(VIEWS)/base)
	touch $@

$(VIEWS)/eco/scan.done: $(VIEWS)/eco/views.done $(VIEWS_INPUT_eco)/6_final.odb $(VIEWS_SLICE_ODB) \
	scripts/scan_description.py
	$(call scan_description,$(VIEWS_INPUT_eco)/6_final.odb,$(VIEWS_SLICE_ODB),$(VIEWS)/eco)
	touch $@

# model insertion against flat timing
# Each corner times the slice alone and both revisions flat, and compares
# the clock tree paths of every model with the figures. The models are
# measured on the same extraction, clock cells, port drivers and derates,
# so 0.5 ps covers the rounding of the latency report.
.PHONY: views-models views-models-damaged

VIEWS_MODELS_TOLERANCE ?= 0.5
VIEWS_MODELS_SLICE_RESULTS = $(VIEWS_INPUT_slice)/results/asap7/lachute_slice/base
VIEWS_MODELS_SDC_base = constraints/lachute.func.sdc constraints/lachute_slice.derate.sdc
VIEWS_MODELS_SDC_eco = $(VIEWS_SDC_eco_func) constraints/lachute_slice.derate.sdc

# views_models LEVEL CORNER MODELS SETTINGS...
views_models = FLOW_HOME=$(FLOW_HOME) MODELS_LEVEL=$(1) MODELS_CORNER=$(2) MODELS_LIBERTY="$(3)" \
	MODELS_TOLERANCE=$(VIEWS_MODELS_TOLERANCE) MODELS_SLICE_NETLIST=$(VIEWS_MODELS_SLICE_RESULTS)/6_final.v \
	MODELS_SLICE_SPEF=$(VIEWS_MODELS_SLICE_RESULTS)/6_final.spef $(4) \
	timeout 1800 sta -no_init -exit scripts/views_models.tcl

# views_models_top REVISION CORNER SETTINGS...
views_models_top = $(call views_models,lachute,$(2),$(VIEWS)/$(1)/lachute_$(2).lib, \
	MODELS_TOP_NETLIST=$(VIEWS_INPUT_$(1))/results/asap7/lachute/base/6_final.v \
	MODELS_TOP_SPEF=$(VIEWS_INPUT_$(1))/results/asap7/lachute/base/6_final.spef \
	MODELS_SDC="$(VIEWS_MODELS_SDC_$(1))" $(3))

# Every session runs before the target fails.
views-models:
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
		$(call views_models,lachute_slice,$$corner,$(VIEWS)/base/lachute_slice_$$corner.lib \
			$(VIEWS)/eco/lachute_slice_$$corner.lib,MODELS_SDC=$(VIEWS_SDC_slice)) || status=1; \
		$(call views_models_top,base,$$corner) || status=1; \
		$(call views_models_top,eco,$$corner) || status=1; \
	done; \
	exit $$status

views-models-damaged:
	@$(call expect_failure,views_models_damaged.log,$(call views_models_top,base,fast,MODELS_DAMAGE=swap))
	@grep -q "MISS .* min .* above max" $(SCRIPTS_BUILD)/views_models_damaged.log || \
		{ echo "views_models_damaged.log: the swapped figures were not caught"; exit 1; }

# stock timing of the views
# Each revision's views are read in a plain OpenSTA session for every mode and
# corner, as an integrator reads them. Every session runs before the target
# fails.
.PHONY: views-stock-timing views-stock-timing-damaged

STOCK_REVISIONS ?= base eco
STOCK_TIMEOUT ?= 1200
STOCK_WORK = $(SCRIPTS_BUILD)/views_stock_timing

stock_timing = FLOW_HOME=$(FLOW_HOME) STOCK_VIEWS=$(VIEWS)/$(1) STOCK_MODE=$(2) STOCK_CORNER=$(3) \
	STOCK_WORK=$(STOCK_WORK) $(4) timeout $(STOCK_TIMEOUT) sta -no_init -exit scripts/views_stock_timing.tcl

views-stock-timing:
	status=0; \
	for revision in $(STOCK_REVISIONS); do \
		for mode in func shift; do \
			for corner in slow typical fast; do \
				$(call stock_timing,$$revision,$$mode,$$corner) || \
					{ echo "views-stock-timing: $$revision $$mode $$corner did not pass"; status=1; }; \
			done; \
		done; \
	done; \
	exit $$status

# The damaged run puts back the port case analysis of the first shift
# constraints, and must then find the registers behind the clock gates.
views-stock-timing-damaged:
	@$(call expect_failure,views_stock_timing_damaged.log,$(call stock_timing,base,shift,slow,STOCK_DAMAGE=1))
	@grep -q "FAIL base shift slow: [1-9][0-9]* registers unclocked" $(SCRIPTS_BUILD)/views_stock_timing_damaged.log || \
		{ echo "views_stock_timing_damaged.log: the registers behind the clock gates were not found"; exit 1; }
