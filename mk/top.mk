# top routing and hand-off

.PHONY: grt-top route-top eco-top final-top

TOP_FINAL := $(TOP)/6_final.odb

$(TOP)/stamps/grt.hash: $(TOP)/stamps/cts.hash FORCE
	@scripts/stamp.sh $@ $< flow/lachute/post_clock.tcl flow/lib/clock_balance.tcl \
		flow/lachute/grt_layers.tcl flow/lachute/grt_repair.tcl

$(TOP)/stamps/route.hash: $(TOP)/stamps/grt.hash FORCE
	@scripts/stamp.sh $@ $<

$(TOP)/stamps/route_eco.hash: $(TOP)/stamps/route.hash FORCE
	@scripts/stamp.sh $@ $< flow/lachute/route_eco.tcl flow/lachute/eco_lib.tcl \
		flow/lachute/clock_trim.tcl flow/lib/clock_balance.tcl flow/lib/clock.tcl flow/lib/scan.tcl

$(TOP)/stamps/eco.hash: $(TOP)/stamps/route_eco.hash FORCE
	@scripts/stamp.sh $@ $< flow/lachute/route_slew.tcl flow/lachute/eco_lib.tcl

$(TOP)/stamps/clock_eco.hash: $(TOP)/stamps/eco.hash FORCE
	@scripts/stamp.sh $@ $< flow/lachute/clock_eco.tcl

$(TOP)/stamps/final.hash: $(TOP)/stamps/clock_eco.hash FORCE
	@scripts/stamp.sh $@ $<

grt-top: $(TOP)/grt.done
route-top: $(TOP)/route.done
eco-top: $(TOP)/eco.done
final-top: $(TOP)/final.done

# Global routing repairs with the routed estimates and must end without
# overflow before the detailed router starts.
$(TOP)/grt.done: $(TOP)/stamps/grt.hash $(TOP)/cts.done
	$(call orfs,lachute,do-5_1_grt)
	$(call orfs,lachute,run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl \
		REPORT_STAGE=5_1_grt RUN_LOG_NAME_STEM=timing_5_1_grt)
	touch $@

$(TOP)/route.done: $(TOP)/stamps/route.hash $(TOP)/grt.done
	$(call orfs,lachute,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/routed_base.odb
	touch $@

# The last setup and hold misses are mended on the routed database. The ECO
# reads a copy of it, so that it can run again, and writes 5_route.odb, kept
# as route_eco.odb so that the passes after it can run again alone. Then
# passes size up the drivers of nets that the ECO's own route left near the
# slew limit, and the cells of paths under the setup margin, on the
# extraction of the route before them, and write 5_route.odb, which the
# final stage reads.
# A slew pass whose route stops on DRT-1231 runs again while its list of
# unreached nets grows (route_retry in the Makefile), as the revision does.
# A pass that leaves pins over 95% of the slew limit (route_slew_over.txt),
# a negative worst setup slack at SS or hold slack at FF, or slice clock
# pins more than SLICE_PIN_SPREAD apart (route_slew_timing.txt), on its own
# extraction is followed by another on
# its result, while the last pass resized or added cells, three passes at
# most; the first reads the timing ECO's extraction, each later one its
# predecessor's. Pass N logs to route_slew.log, route_slew_2.log and
# route_slew_3.log. The stage fails if the last pass's extraction leaves a
# pin over the slew limit itself (route_slew_unmet.txt).
SLEW_UNREACHED := $(TOP_REPORTS)/route_slew_drc_unreached.txt
SLEW_OVER := $(TOP_REPORTS)/route_slew_over.txt
SLEW_UNMET := $(TOP_REPORTS)/route_slew_unmet.txt
SLEW_TIMING := $(TOP_REPORTS)/route_slew_timing.txt
SLEW_CHANGED := $(TOP_REPORTS)/route_slew_changed.txt
# slice clock pins' spread over SS and FF, in ps, under which a pass that
# meets the rest ends the passes (flat timing allows 10 ps)
SLICE_PIN_SPREAD := 6.0
slew_run = $(call orfs,lachute,run RUN_SCRIPT=$(CURDIR)/flow/lachute/route_slew.tcl \
	SLEW_INPUT=$$input RUN_LOG_NAME_STEM=route_slew$$suffix)

$(TOP)/route_eco.done: $(TOP)/stamps/route_eco.hash $(TOP)/route.done
	$(call orfs,lachute,run RUN_SCRIPT=$(CURDIR)/flow/lachute/route_eco.tcl ECO_INPUT=routed_base \
		ECO_EXTRACT_ONLY=1 RUN_LOG_NAME_STEM=route_eco_extract)
	$(call orfs,lachute,run RUN_SCRIPT=$(CURDIR)/flow/lachute/route_eco.tcl ECO_INPUT=routed_base \
		RUN_LOG_NAME_STEM=route_eco)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/route_eco.odb
	touch $@

$(TOP)/eco.done: $(TOP)/stamps/eco.hash $(TOP)/route_eco.done
	cp $(TOP_RESULTS)/route_eco.odb $(TOP_RESULTS)/5_route.odb
	rm -f $(SLEW_OVER) $(SLEW_UNMET) $(SLEW_TIMING) $(SLEW_CHANGED)
	for pass in 1 2 3; do \
	  if [ $$pass = 1 ]; then input=route_eco; suffix=; else input=route_slew; suffix=_$$pass; fi; \
	  $(call route_retry,$(slew_run),$(SLEW_UNREACHED),the slew pass's route); \
	  for file in $(SLEW_OVER) $(SLEW_UNMET) $(SLEW_TIMING) $(SLEW_CHANGED); do \
	    test -f $$file || { echo "eco: slew pass $$pass wrote no $$file"; exit 1; }; \
	  done; \
	  over=$$(grep -c . $(SLEW_OVER) || true); changed=$$(cat $(SLEW_CHANGED)); \
	  read setup hold spread < $(SLEW_TIMING); \
	  echo "eco: pass $$pass changed $$changed cells and left $$over pins over 95% of the slew limit," \
	    "setup $$setup ps at SS, hold $$hold ps at FF, slice clock pins $$spread ps apart"; \
	  if [ $$changed = 0 ]; then break; fi; \
	  if [ $$over = 0 ] && awk -v s=$$setup -v h=$$hold -v p=$$spread \
	    'BEGIN { exit !(s >= 0 && h >= 0 && p <= $(SLICE_PIN_SPREAD)) }'; then break; fi; \
	done; \
	if grep -q . $(SLEW_UNMET); then \
	  echo "eco: the last pass's extraction leaves pins over the slew limit:"; cat $(SLEW_UNMET); exit 1; \
	fi
	touch $@

# The clock ECO swaps the threshold voltage of named cells on the passes'
# database (flow/lachute/clock_eco.tcl says which and why) and writes it
# back as 5_route.odb; it needs no route.
$(TOP)/clock_eco.done: $(TOP)/stamps/clock_eco.hash $(TOP)/eco.done
	$(call orfs,lachute,run RUN_SCRIPT=$(CURDIR)/flow/lachute/clock_eco.tcl RUN_LOG_NAME_STEM=clock_eco)
	touch $@

$(TOP)/final.done: $(TOP)/stamps/final.hash $(TOP)/clock_eco.done
	$(call orfs,lachute,do-finish do-gds)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP)/
	touch $@

# whole sign-off
# Builds both levels to GDS and the revised floorplan on the base, runs the
# sign-off command on each configuration in its default folder (the top's
# levels check reads the slice's run there) and the project's own checks.
# With `make -j3 signoff` the slice's run goes beside the top's build, and
# the project's checks beside the top's run. Each run's exit status
# is kept in build/signoff-status, so that one miss does not stop the
# others, and the target fails at the end if any failed.
# The revision's detailed route and the top's sign-off run each take about
# 26 GB, so under `make signoff` the revision waits for the top's run.
SIGNOFF_STATUS := build/signoff-status
.PHONY: signoff signoff-slice-run signoff-top-run signoff-eco-run signoff-checks

signoff-slice-run: views-slice
	mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/lachute_slice.toml -j 4; echo $$? > $(SIGNOFF_STATUS)/lachute_slice

signoff-top-run: final-top signoff-slice-run
	$(SIGNOFF) run signoff/lachute.toml -j 6; echo $$? > $(SIGNOFF_STATUS)/lachute

signoff-checks: final-top views-slice
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory vt-share slice-utilisation flat-timing scan-flush reset-xcheck spares; \
		echo $$? > $(SIGNOFF_STATUS)/checks

signoff-eco-run: $(ECO)/eco.done signoff-slice-run
	$(SIGNOFF) run signoff/lachute_eco.toml -j 6; echo $$? > $(SIGNOFF_STATUS)/lachute_eco
	$(MAKE) --no-print-directory eco-checks; echo $$? > $(SIGNOFF_STATUS)/eco-checks

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(ECO)/eco.done: | signoff-top-run
endif

signoff: signoff-slice-run signoff-top-run signoff-checks signoff-eco-run
	@status=0; \
	for run in lachute_slice lachute checks lachute_eco eco-checks; do \
		result=$$(cat $(SIGNOFF_STATUS)/$$run 2>/dev/null || echo missing); \
		echo "signoff: $$run exit status $$result"; \
		[ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status
