# lachute implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# Each level is built on a fixed number of threads, since the placer and the
# routers give other results on another count: the slice on 4 (its signed-off
# build), the top on 12.
SLICE_CORES := 4
TOP_CORES := 12
PYTHON ?= python3
SIGNOFF ?= signoff

SLICE := build/lachute_slice
TOP := build/lachute
SLICE_RESULTS := $(SLICE)/results/asap7/lachute_slice/base
TOP_RESULTS := $(TOP)/results/asap7/lachute/base
SLICE_REPORTS := $(SLICE)/reports/asap7/lachute_slice/base
TOP_REPORTS := $(TOP)/reports/asap7/lachute/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# add DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# orfs LEVEL TARGETS...
# Each flow session runs on one job, so that a parallel make of the levels
# never runs two steps of one level at once.
# route stages that stop on DRT-1231 or on routing violations
# An ECO route that meets a pin without access point, or that ends with
# routing violations, appends the nets concerned to the stage's list
# (eco_lib.tcl) and stops; the stage's next run removes
# the wires of every listed net before it routes. A stage runs again while
# its list grows, three times more at most: in run 024 the slew pass stopped
# on a second pin once the first was cleared. Arguments: the command, the
# list, the stage's name for the log.
route_retry = rm -f $(2); listed=0; for attempt in 1 2 3 4; do \
	  if $(1); then listed=done; break; fi; \
	  now=$$(cat $(2) 2>/dev/null | wc -l); \
	  if [ $$attempt = 4 ] || [ $$now -le $$listed ]; then exit 1; fi; \
	  listed=$$now; echo "eco: $(3) stopped on DRT-1231 or routing violations ($$now nets listed), running it again"; \
	done

orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(if $(filter lachute_slice,$(1)),$(SLICE_CORES),$(TOP_CORES)) 'DONT_USE_CELLS=$(DONT_USE)' $(2)

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)
# The slice sources every library file but the clock balancing, which only
# the top's post-tree script uses, so the clock balancing is an input of the
# top's tree stage and not of its floorplan.
SLICE_FLOW_LIBRARY := $(filter-out flow/lib/clock_balance.tcl,$(FLOW_LIBRARY))
# Only the RTL files are stage inputs, so a change to a bench setting in the
# JSON files does not rebuild a level.
SLICE_RTL := $(call design_files,designs/lachute_slice.json)
TOP_RTL := $(call design_files,design.json)
SLICE_SDC := $(wildcard constraints/lachute_slice.*.sdc)
TOP_SDC := $(wildcard constraints/lachute.*.sdc)

.PHONY: all synth-slice floorplan-slice place-slice cts-slice abstract-slice \
	synth-top floorplan-top place-top cts-top early early-slice early-top early-ci \
	ci-flow check-floorplan check-floorplan-damaged images clean-slice clean-top FORCE

all: place-slice place-top

# stage input stamps
# Each stamp holds a digest of its stage's inputs and of the stamp before it,
# so a stage reruns when content upstream changes.
$(SLICE)/stamps/synth.hash: FORCE
	@scripts/stamp.sh $@ $(SLICE_RTL) $(SLICE_SDC) flow/lachute_slice/config.mk flow/lachute_slice/setup.tcl

$(SLICE)/stamps/floorplan.hash: $(SLICE)/stamps/synth.hash FORCE
	@scripts/stamp.sh $@ $< $(SLICE_FLOW_LIBRARY) $(wildcard flow/lachute_slice/*)

$(SLICE)/stamps/place.hash: $(SLICE)/stamps/floorplan.hash FORCE
	@scripts/stamp.sh $@ $<

$(SLICE)/stamps/abstract.hash: $(SLICE)/stamps/place.hash FORCE
	@scripts/stamp.sh $@ $< flow/lib/abstract.tcl

$(SLICE)/stamps/cts.hash: $(SLICE)/stamps/place.hash FORCE
	@scripts/stamp.sh $@ $< flow/lib/post_clock.tcl

$(SLICE)/stamps/route.hash: $(SLICE)/stamps/cts.hash FORCE
	@scripts/stamp.sh $@ $<

$(SLICE)/stamps/final.hash: $(SLICE)/stamps/route.hash FORCE
	@scripts/stamp.sh $@ $<

$(SLICE)/stamps/views.hash: $(SLICE)/stamps/final.hash FORCE
	@scripts/stamp.sh $@ $< flow/lachute_slice/views.tcl

$(TOP)/stamps/synth.hash: FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) flow/lachute/config.mk flow/lachute/setup.tcl flow/lachute/synth.tcl

# The top's floorplan and placement scripts, named one by one so that the
# ECO scripts beside them do not restart the build. The post-tree scripts are
# inputs of the tree stage and the global-route scripts of that stage.
TOP_FLOW_FILES := $(addprefix flow/lachute/,clock.tcl config.mk floorplan.tcl pdn.tcl \
	scan.tcl scan_chains.tcl scan_ports.tcl setup.tcl spares.tcl synth.tcl)

$(TOP)/stamps/floorplan.hash: $(TOP)/stamps/synth.hash $(SLICE)/views.done FORCE
	@scripts/stamp.sh $@ $< $(SLICE)/views/lachute_slice.lef $(SLICE)/views/lachute_slice_slow.lib \
		$(SLICE)/views/lachute_slice_fast.lib $(SLICE_FLOW_LIBRARY) $(TOP_FLOW_FILES)

$(TOP)/stamps/place.hash: $(TOP)/stamps/floorplan.hash FORCE
	@scripts/stamp.sh $@ $<

$(TOP)/stamps/cts.hash: $(TOP)/stamps/place.hash FORCE
	@scripts/stamp.sh $@ $< flow/lib/post_clock.tcl flow/lib/clock_balance.tcl flow/lachute/post_clock.tcl \
		flow/lachute/clock_leaves.tcl

# slice
synth-slice: $(SLICE)/synth.done
floorplan-slice: $(SLICE)/floorplan.done
place-slice: $(SLICE)/place.done
abstract-slice: $(SLICE)/abstract.done

$(SLICE)/synth.done: $(SLICE)/stamps/synth.hash
	$(call orfs,lachute_slice,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE)/1_synth.v
	$(PYTHON) scripts/cell_count.py $(SLICE_REPORTS)/synth_stat.txt | tee $(SLICE)/synth_cells.txt
	touch $@

$(SLICE)/floorplan.done: $(SLICE)/stamps/floorplan.hash $(SLICE)/synth.done
	$(call orfs,lachute_slice,do-floorplan)
	touch $@

$(SLICE)/place.done: $(SLICE)/stamps/place.hash $(SLICE)/floorplan.done
	$(call orfs,lachute_slice,do-place)
	$(call orfs,lachute_slice,run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl \
		REPORT_STAGE=3_place RUN_LOG_NAME_STEM=timing_3_place)
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE)/placed.odb
	touch $@

cts-slice: $(SLICE)/cts.done

$(SLICE)/cts.done: $(SLICE)/stamps/cts.hash $(SLICE)/place.done
	$(call orfs,lachute_slice,do-cts)
	$(call orfs,lachute_slice,run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl \
		REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=timing_4_cts)
	touch $@

.PHONY: route-slice final-slice views-slice
route-slice: $(SLICE)/route.done
final-slice: $(SLICE)/final.done
views-slice: $(SLICE)/views.done

# Detailed routing starts only when global routing has no overflow, which
# stops the flow's global route step, and setup at the slow corner is no
# worse than this floor.
ROUTE_SETUP_FLOOR_PS := -30

$(SLICE)/route.done: $(SLICE)/stamps/route.hash $(SLICE)/cts.done
	$(call orfs,lachute_slice,do-5_1_grt)
	$(call orfs,lachute_slice,run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl \
		REPORT_STAGE=5_1_grt RUN_LOG_NAME_STEM=timing_5_1_grt)
	awk -v floor=$(ROUTE_SETUP_FLOOR_PS) '$$1 == "setup_wns_ps" && $$2 < floor { \
		print "route: setup WNS " $$2 " ps after global route is below " floor " ps"; exit 1 }' \
		$(SLICE_REPORTS)/timing_5_1_grt.summary
	$(call orfs,lachute_slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

$(SLICE)/final.done: $(SLICE)/stamps/final.hash $(SLICE)/route.done
	$(call orfs,lachute_slice,do-finish)
	$(call orfs,lachute_slice,do-gds)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE)/6_final.odb
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/6_final.gds
	touch $@

# Routed views go to their own folder, so the top can keep reading the
# placed views in abstract/ until it moves over.
$(SLICE)/views.done: $(SLICE)/stamps/views.hash $(SLICE)/final.done
	for corner in slow typical fast; do \
		$(call orfs,lachute_slice,run RUN_SCRIPT=$(CURDIR)/flow/lachute_slice/views.tcl CORNERS=$$corner \
			VIEWS_DIR=$(CURDIR)/$(SLICE)/views RUN_LOG_NAME_STEM=views_$$corner) || exit 1; \
	done
	cp $(SLICE_RESULTS)/6_final.v $(SLICE)/views/lachute_slice.v
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE)/views/lachute_slice.sdc
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE)/views/lachute_slice.spef
	cp $(SLICE)/6_final.gds $(SLICE)/views/lachute_slice.gds
	touch $@

# Views are written in one session a corner, because a session with both
# corners gives the fast view the slow clock-to-output.
$(SLICE)/abstract.done: $(SLICE)/stamps/abstract.hash $(SLICE)/place.done
	for corner in slow typical fast; do \
		$(call orfs,lachute_slice,run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl CORNERS=$$corner \
			ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(CURDIR)/$(SLICE)/abstract \
			RUN_LOG_NAME_STEM=abstract_$$corner) || exit 1; \
	done
	touch $@

# top
synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
place-top: $(TOP)/place.done

$(TOP)/synth.done: $(TOP)/stamps/synth.hash
	$(call orfs,lachute,do-yosys-canonicalize do-yosys)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v
	$(PYTHON) scripts/cell_count.py $(TOP_REPORTS)/synth_stat.txt | tee $(TOP)/synth_cells.txt
	touch $@

# The top's database needs the slice views, so it is linked here.
$(TOP)/floorplan.done: $(TOP)/stamps/floorplan.hash $(TOP)/synth.done
	$(call orfs,lachute,do-1_synth do-floorplan)
	touch $@

$(TOP)/place.done: $(TOP)/stamps/place.hash $(TOP)/floorplan.done
	$(call orfs,lachute,do-place)
	$(call orfs,lachute,run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl \
		REPORT_STAGE=3_place RUN_LOG_NAME_STEM=timing_3_place)
	cp $(TOP_RESULTS)/3_place.odb $(TOP)/placed.odb
	touch $@

cts-top: $(TOP)/cts.done

$(TOP)/cts.done: $(TOP)/stamps/cts.hash $(TOP)/place.done
	$(call orfs,lachute,do-cts)
	$(call orfs,lachute,run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl \
		REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=timing_4_cts)
	touch $@

# checks
# ci-flow fails on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an open supply in either mode, then holds the
# placed slice to the floorplan and scan targets. It reads the legalised
# database, because global placement leaves cells over the banks.
ci-flow: $(SLICE)/place.done
	for mode in func shift; do \
		$(call orfs,lachute_slice,run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl \
			CHECK_STAGE=3_place CHECK_MODE=$$mode RUN_LOG_NAME_STEM=check_flow_$$mode) || exit 1; \
	done
	openroad -no_init -exit -python scripts/check_floorplan.py --level lachute_slice --odb $(SLICE)/placed.odb

check-floorplan: $(SLICE)/place.done
	openroad -no_init -exit -python scripts/check_floorplan.py --level lachute_slice --odb $(SLICE)/placed.odb
	if [ -f $(TOP)/placed.odb ]; then \
		openroad -no_init -exit -python scripts/check_floorplan.py --level lachute --odb $(TOP)/placed.odb; fi

# The check must fail on a damaged copy of the placed slice.
check-floorplan-damaged: $(SLICE)/place.done
	if openroad -no_init -exit -python scripts/check_floorplan.py --level lachute_slice \
		--odb $(SLICE)/placed.odb --damage; then \
		echo "check_floorplan passed a damaged slice"; exit 1; fi
	@echo "check_floorplan failed on the damaged slice, as it must"

early: early-slice early-top

# The top is not placed in CI, so its early run reads the synthesised netlist.
early-ci: $(SLICE)/place.done $(SLICE)/abstract.done $(TOP)/synth.done
	$(SIGNOFF) run signoff/lachute_slice.toml --early $(SLICE)/placed.odb
	$(SIGNOFF) run signoff/lachute.toml --early $(TOP)/1_synth.v -D slice_views=abstract

early-slice: $(SLICE)/place.done
	$(SIGNOFF) run signoff/lachute_slice.toml --early $(SLICE)/placed.odb

early-top: $(TOP)/synth.done
	if [ -f $(TOP)/placed.odb ]; then \
		$(SIGNOFF) run signoff/lachute.toml --early $(TOP)/placed.odb; \
	else \
		$(SIGNOFF) run signoff/lachute.toml --early $(TOP)/1_synth.v; fi

images:
	scripts/layout_image.sh lachute_slice $(SLICE)/placed.odb doc/images/lachute_slice_placed.png
	if [ -f $(SLICE)/6_final.odb ]; then \
		scripts/layout_image.sh lachute_slice $(SLICE)/6_final.odb doc/images/lachute_slice_routed.png; fi
	scripts/layout_image.sh lachute $(TOP)/placed.odb doc/images/lachute_placed.png
	if [ -f $(TOP)/6_final.odb ]; then \
		scripts/layout_image.sh lachute $(TOP)/6_final.odb doc/images/lachute_routed.png; fi
	if [ -f build/lachute_eco/6_final.odb ]; then \
		scripts/layout_image.sh lachute build/lachute_eco/6_final.odb doc/images/lachute_eco_routed.png; fi

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

FORCE:

include $(wildcard mk/*.mk)
