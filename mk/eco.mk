# revised floorplan by ECO

.PHONY: eco-revision signoff-eco eco-touched eco-touched-damaged eco-clock-arrival \
	eco-clock-arrival-damaged eco-slices eco-slices-damaged eco-flat-timing eco-checks spares-eco

ECO := build/lachute_eco
ECO_RESULTS := $(ECO)/results/asap7/lachute/base
ECO_REPORTS := $(ECO)/reports/asap7/lachute/base

# base revision
# The ECO reads the base's final routed database and the views that went
# with it. Point these at another routed base to revise that one.
ECO_BASE_ODB ?= $(TOP)/6_final.odb
ECO_BASE_GDS ?= $(TOP)/6_final.gds
ECO_BASE_SYNTH ?= $(TOP)/1_synth.v
ECO_BASE_NETLIST ?= $(TOP_RESULTS)/6_final.v
ECO_BASE_SPEF ?= $(TOP_RESULTS)/6_final.spef
# the target that builds the base, made before the revision reads it
ECO_BASE_DONE ?= $(TOP)/final.done

# repeaters on the report nets
ECO_REPEATER := BUFx6f_ASAP7_75t_L
ECO_REPEATER_SPACING := 110
# setup margin of the repair from report_ready, in ps (eco_revision.tcl says
# why)
ECO_SETUP_MARGIN := 55
# largest fanout of a gate on report_ready's inner net before it is split
ECO_SPLIT_FANOUT := 32
# distance around each edit within which other wires are routed again, in um
ECO_REROUTE_MARGIN := 1.0
# The revision runs on the base's fixed thread count, since the routers give
# other results on another count.
ECO_CORES := $(TOP_CORES)

orfs_eco = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lachute/config.mk WORK_HOME=$(CURDIR)/$(ECO) \
	NUM_CORES=$(ECO_CORES) 'DONT_USE_CELLS=$(DONT_USE)' $(1)

$(ECO)/stamps/eco.hash: $(ECO_BASE_DONE) FORCE
	@scripts/stamp.sh $@ $(ECO_BASE_ODB) $(ECO_BASE_SYNTH) flow/lachute/eco_revision.tcl flow/lachute/eco_lib.tcl mk/eco.mk \
		constraints/lachute_eco.func.sdc constraints/lachute.func.sdc constraints/lachute.derate.sdc

eco-revision: $(ECO)/eco.done

# A route that stops on DRT-1231 lists the nets of the pins without access
# in ECO_UNREACHED, and the stage then runs again, removing their wires
# before the router reads the design, while the list grows (route_retry in
# the Makefile).
ECO_UNREACHED := $(ECO)/reports/asap7/lachute/base/eco_revision_drc_unreached.txt
eco_revision_run = $(call orfs_eco,run RUN_SCRIPT=$(CURDIR)/flow/lachute/eco_revision.tcl \
	RUN_LOG_NAME_STEM=eco_revision ECO_REPEATER=$(ECO_REPEATER) ECO_REPEATER_SPACING=$(ECO_REPEATER_SPACING) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_REROUTE_MARGIN=$(ECO_REROUTE_MARGIN) \
	ECO_SPLIT_FANOUT=$(ECO_SPLIT_FANOUT))

# The stage works on copies, so the base database stays as it was built and
# the frozen check reads it from the revision's own folder.
$(ECO)/eco.done: $(ECO)/stamps/eco.hash
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE_ODB) $(ECO)/base.odb
	cp $(ECO_BASE_ODB) $(ECO_RESULTS)/eco_base.odb
	cp $(ECO_BASE_SYNTH) $(ECO)/1_synth.v
	cp constraints/lachute_eco.func.sdc $(ECO_RESULTS)/eco_revision.sdc
	$(call route_retry,$(eco_revision_run),$(ECO_UNREACHED),the revision's route)
	$(call orfs_eco,do-gds)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO)/
	touch $@

# sign-off of the revision
signoff-eco: $(ECO)/eco.done
	$(SIGNOFF) run signoff/lachute_eco.toml
	$(MAKE) --no-print-directory eco-checks

eco-checks:
	status=0; \
	for target in eco-touched eco-clock-arrival eco-slices eco-flat-timing spares-eco scan-flush-eco; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# spare cells
# The revision keeps the base's spares, so its layout is checked against the
# base's table.
spares-eco:
	$(call spare_check,lachute,$(ECO)/6_final.odb)

# touched instances
eco_touched = $(OPENROAD_PYTHON) scripts/eco_touched.py --base $(ECO)/base.odb --eco $(ECO)/6_final.odb

eco-touched:
	$(eco_touched)

eco-touched-damaged:
	@$(call expect_failure,eco_touched_damaged.log,$(eco_touched) --damage)

# clock arrival at every sink
# Each corner reads the base first, then the revision against it.
ECO_ARRIVALS := $(ECO)/arrivals
ECO_SDC := constraints/lachute_eco.func.sdc

clock_arrival = FLOW_HOME=$(FLOW_HOME) ARRIVAL_CORNER=$(1) ARRIVAL_NETLIST=$(2) ARRIVAL_SPEF=$(3) \
	ARRIVAL_SDC=$(4) ARRIVAL_SLICE_LIB=$(SLICE)/views/lachute_slice_$(1).lib \
	ARRIVAL_OUT=$(ECO_ARRIVALS)/$(5)_$(1).tsv $(6) sta -no_init -exit scripts/eco_clock_arrival.tcl

base_arrival = $(call clock_arrival,$(1),$(ECO_BASE_NETLIST),$(ECO_BASE_SPEF),constraints/lachute.func.sdc,base)
eco_arrival = $(call clock_arrival,$(1),$(ECO_RESULTS)/6_final.v,$(ECO_RESULTS)/6_final.spef,$(ECO_SDC),eco,ARRIVAL_BASE=$(ECO_ARRIVALS)/base_$(1).tsv $(2))

eco-clock-arrival:
	mkdir -p $(ECO_ARRIVALS)
	status=0; \
	for corner in slow fast; do \
		($(call base_arrival,$$corner) && $(call eco_arrival,$$corner)) || status=1; \
	done; \
	exit $$status

eco-clock-arrival-damaged:
	mkdir -p $(ECO_ARRIVALS)
	$(call base_arrival,slow)
	@$(call expect_failure,eco_clock_arrival_damaged.log,$(call eco_arrival,slow,ARRIVAL_DAMAGE=1))

# slices of both revisions
# The slice master of each top database and the slice cell of each top GDS
# are compared, and the slice's abstract against the base's master.
ECO_SLICE_LEF ?= $(SLICE)/views/lachute_slice.lef

eco_slices = $(OPENROAD_PYTHON) scripts/eco_slices.py --lef $(ECO_SLICE_LEF) \
	--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--base-odb $(ECO_BASE_ODB) --eco-odb $(ECO)/6_final.odb --base-gds $(ECO_BASE_GDS) --eco-gds $(ECO)/6_final.gds

eco-slices:
	$(eco_slices)

eco-slices-damaged:
	@$(call expect_failure,eco_slices_damaged.log,$(eco_slices) --damage $(SCRIPTS_BUILD)/eco_slices_damaged)

# flat insertion delay and skew, as for the base
# The base keeps 10 ps of the 100 ps skew requirement for the revision, and
# the revision is held to the requirement itself (specification, Clocks).
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
		TOP_SPEF=$(ECO_RESULTS)/6_final.spef FLAT_SDC=constraints/lachute_eco.func.sdc FLAT_SKEW_LIMIT=100
