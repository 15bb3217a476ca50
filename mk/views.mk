# hand-off views

.PHONY: views views-base views-eco

VIEWS := build/views
VIEWS_CORNERS := slow typical fast
VIEWS_SCRIPTS := flow/views/corner.tcl flow/views/sdc.tcl mk/views.mk

# inputs of each revision
# Each revision reads 6_final.odb and 6_final.gds from its input folder. Set
# VIEWS_INPUT_base, VIEWS_INPUT_eco or VIEWS_SLICE to write the views of
# another build.
VIEWS_INPUT_base ?= $(TOP)
VIEWS_INPUT_eco ?= build/lachute_eco
VIEWS_SLICE ?= $(SLICE)/views
VIEWS_SDC_base_func ?= constraints/lachute.func.sdc
VIEWS_SDC_base_shift ?= constraints/lachute.shift.sdc
VIEWS_SDC_eco_func ?= constraints/lachute_eco.func.sdc
VIEWS_SDC_eco_shift ?= constraints/lachute.shift.sdc

VIEWS_SLICE_FILES := $(addprefix $(VIEWS_SLICE)/lachute_slice,.lef .v .spef \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

views: views-base views-eco
views-base: $(VIEWS)/base/views.done
views-eco: $(VIEWS)/eco/views.done

$(TOP)/6_final.odb $(TOP)/6_final.gds: $(TOP)/final.done
$(addprefix $(SLICE)/views/lachute_slice,.lef .v .spef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib)): \
	$(SLICE)/views.done

# views_session REVISION SCRIPT SETTINGS...
views_session = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lachute/config.mk WORK_HOME=$(abspath $(VIEWS)/$(1)/flow) \
	NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/views/$(2) \
	VIEWS_DIR=$(abspath $(VIEWS)/$(1)) VIEWS_INPUT=$(abspath $(VIEWS_INPUT_$(1))) \
	VIEWS_SLICE_DIR=$(abspath $(VIEWS_SLICE)) $(3)

# write_views REVISION
# Each corner is written in a session of its own. The constraints of each mode
# are written afterwards from the extracted corners.
define write_views
	rm -rf $(VIEWS)/$(1)
	mkdir -p $(VIEWS)/$(1)
	for corner in $(VIEWS_CORNERS); do \
		$(call views_session,$(1),corner.tcl,VIEWS_CORNER=$$corner \
			VIEWS_SDC=$(VIEWS_SDC_$(1)_func) RUN_LOG_NAME_STEM=views_$$corner) || exit 1; \
	done
	$(call views_session,$(1),sdc.tcl,VIEWS_MODE=func VIEWS_SDC=$(VIEWS_SDC_$(1)_func) \
		RUN_LOG_NAME_STEM=views_sdc_func)
	$(call views_session,$(1),sdc.tcl,VIEWS_MODE=shift VIEWS_SDC=$(VIEWS_SDC_$(1)_shift) \
		RUN_LOG_NAME_STEM=views_sdc_shift)
	cp $(VIEWS_INPUT_$(1))/6_final.gds $(VIEWS)/$(1)/lachute.gds
	cp $(filter-out %.spef,$(VIEWS_SLICE_FILES)) $(VIEWS)/$(1)/
	for corner in $(VIEWS_CORNERS); do \
		cp $(VIEWS_SLICE)/lachute_slice.spef $(VIEWS)/$(1)/lachute_slice_$$corner.spef || exit 1; \
	done
	cd $(VIEWS)/$(1) && ls -l *.gds *.lef *.lib *.v *.spef *.sdc
	touch $@
endef

$(VIEWS)/base/views.done: $(VIEWS_INPUT_base)/6_final.odb $(VIEWS_INPUT_base)/6_final.gds \
	$(VIEWS_SDC_base_func) $(VIEWS_SDC_base_shift) $(VIEWS_SLICE_FILES) $(VIEWS_SCRIPTS)
	$(call write_views,base)

$(VIEWS)/eco/views.done: $(VIEWS_INPUT_eco)/6_final.odb $(VIEWS_INPUT_eco)/6_final.gds \
	$(VIEWS_SDC_eco_func) $(VIEWS_SDC_eco_shift) $(VIEWS_SLICE_FILES) $(VIEWS_SCRIPTS)
	$(call write_views,eco)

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
