# Revision llc_slice_rev: ECO on the routed base

ECO_BASE ?= $(FLOW_RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(dir $(ECO_BASE))6_final.sdc
ECO_BASE_SPEF ?= $(dir $(ECO_BASE))6_final.spef
ECO_WORK := $(CURDIR)/build/eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/llc_slice/rev
ECO_LOGS := $(ECO_WORK)/logs/asap7/llc_slice/rev
# Thread counts of the recorded revision (run r18e): 4 for the stages, 12 for detailed routing,
# which then holds most of a 48 GB machine.
ECO_THREADS ?= 4
ECO_ROUTE_THREADS ?= 12

# Every stage runs in the flow's environment, with the route stages' cell choices, as the
# flow variant rev of its own work folder.
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_SETTINGS) \
  WORK_HOME=$(ECO_WORK) \
  FLOW_VARIANT=rev \
  PROJECT_ROOT=$(CURDIR) \
  FLOW_RTL="$(addprefix $(CURDIR)/,$(FLOW_RTL))" \
  FLOW_SDC=$(FLOW_SDC) \
  DONT_USE_CELLS="$(ROUTE_DONT_USE)" \
  $(ROUTE_REPAIR)

.PHONY: rev rev-edge rev-place rev-repair rev-grt rev-route rev-round rev-gds rev-report rev-compare rev-compare-bad rev-signoff

rev: rev-gds rev-report rev-compare

# Each stage starts from the database of the one before and writes its own, so that a run
# starts again from the stage that changed.
$(ECO_RESULTS)/1_edge.odb: $(ECO_BASE) eco/edge.py
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_BASE) $(ECO_RESULTS)/0_base.odb
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/rev.sdc
	openroad -exit -no_splash -threads $(ECO_THREADS) -python eco/edge.py $(ECO_RESULTS)/0_base.odb $@ \
	  --rerouted $(ECO_RESULTS)/1_edge.nets 2>&1 | tee $(ECO_LOGS)/1_edge.log

$(ECO_RESULTS)/2_place.odb: $(ECO_RESULTS)/1_edge.odb eco/place.py
	openroad -exit -no_splash -threads $(ECO_THREADS) -python eco/place.py $< $@ \
	  --rerouted $(ECO_RESULTS)/2_place.nets 2>&1 | tee $(ECO_LOGS)/2_place.log

$(ECO_RESULTS)/3_repair.odb: $(ECO_RESULTS)/2_place.odb eco/repair.tcl eco/spef_keep.py
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) ECO_BASE_SPEF=$(ECO_BASE_SPEF) RUN_SCRIPT=$(CURDIR)/eco/repair.tcl \
	  RUN_LOG_NAME_STEM=3_repair run
	test -s $@

$(ECO_RESULTS)/4_grt.odb: $(ECO_RESULTS)/3_repair.odb eco/global_route.tcl
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=$(CURDIR)/eco/global_route.tcl RUN_LOG_NAME_STEM=4_grt run
	test -s $@

# Only one detailed route may run on the machine at a time. ECO_ROUTE_FRESH=1, the default,
# removes every signal wire and routes afresh from the guides; with 0 the base's wires are kept
# for every net that the ECO did not touch (eco/route.tcl). Run r18e tried the kept wires first:
# round 0 took longer than a whole route's and stopped with DRT-1231, so the revision is routed
# afresh.
ECO_ROUTE_FRESH ?= 1

$(ECO_RESULTS)/4_route.odb: $(ECO_RESULTS)/4_grt.odb eco/route.tcl eco/free_overlaps.py flow/route_kept.tcl
	free -g
	flock /var/cache/drt.lock $(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_THREADS) ECO_ROUTE_FRESH=$(ECO_ROUTE_FRESH) \
	  RUN_SCRIPT=$(CURDIR)/eco/route.tcl \
	  RUN_LOG_NAME_STEM=4_route run
	test -s $@

# A repair round on the routed revision's own extraction (flow/routed_repair.tcl), which routes
# the whole revision again from the guides. It is on by default from run r20e on: on run r19e's
# route it took setup at SS from -185.3 to -62.9 ps, hold at FF from -49.9 to -3.1 ps and slew
# misses at SS from 242 to 35 (signoff run --record), for a second detailed route of 1 h 37 min
# at 12 threads (peak 44.5 GB). ECO_ROUNDS=0 leaves it out.
ECO_ROUNDS ?= 1
ECO_ROUTED := $(if $(filter 1,$(ECO_ROUNDS)),5_route.odb,4_route.odb)

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/4_route.odb flow/routed_repair.tcl flow/extract.tcl eco/free_overlaps.py flow/route_kept.tcl
	free -g
	flock /var/cache/drt.lock $(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_THREADS) ROUND_ODB=4_route.odb ROUND_SDC=rev.sdc \
	  ROUND_OUT=5_route.odb ROUND_TAG=5_round RUN_SCRIPT=$(CURDIR)/flow/routed_repair.tcl \
	  RUN_LOG_NAME_STEM=5_round run
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/$(ECO_ROUTED) eco/fill.tcl
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) ECO_FILL_ODB=$(ECO_ROUTED) RUN_SCRIPT=$(CURDIR)/eco/fill.tcl \
	  RUN_LOG_NAME_STEM=5_fill run
	cp $(ECO_RESULTS)/rev.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/rev.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) do-6_report do-gds
	test -s $@

rev-edge: $(ECO_RESULTS)/1_edge.odb
rev-place: $(ECO_RESULTS)/2_place.odb
rev-repair: $(ECO_RESULTS)/3_repair.odb
rev-grt: $(ECO_RESULTS)/4_grt.odb
rev-route: $(ECO_RESULTS)/4_route.odb
rev-round: $(ECO_RESULTS)/5_route.odb
rev-gds: $(ECO_RESULTS)/6_final.gds

# Timing of the base and of the revision at both corners, each with its extracted parasitics
rev-report: rev-gds
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=timing_base \
	  REPORT_ODB=$(ECO_RESULTS)/0_base.odb REPORT_SPEF=$(ECO_BASE_SPEF) run
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=timing_rev \
	  REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_SPEF=$(ECO_RESULTS)/6_final.spef run

# Kept macros and pins, the east pins' order and shift, and the share of cells moved
rev-compare: rev-gds
	openroad -exit -no_splash -threads 1 -python scripts/compare_revisions.py $(ECO_BASE) $(ECO_RESULTS)/6_final.odb \
	  --floorplan $(dir $(ECO_BASE))2_floorplan.odb

# The bad case must fail on exactly what it damages: a copy of the revision with one macro
# moved, two east pins swapped and its northernmost rows (3% of the row area) removed.
rev-compare-bad: rev-gds
	openroad -exit -no_splash -threads 1 -python tests/cases/revision_bad.py $(ECO_RESULTS)/6_final.odb \
	  $(ECO_WORK)/revision_bad.odb
	status=0; openroad -exit -no_splash -threads 1 -python scripts/compare_revisions.py $(ECO_BASE) \
	  $(ECO_WORK)/revision_bad.odb --floorplan $(dir $(ECO_BASE))2_floorplan.odb > $(ECO_WORK)/revision_bad.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|compare_revisions:)' $(ECO_WORK)/revision_bad.log || true; missed=""; \
	  for name in "macros" "east pin order" "starting utilization"; do \
	    grep -q "^FAIL $$name:" $(ECO_WORK)/revision_bad.log || missed="$$missed, $$name"; \
	  done; \
	  if [ $$status -eq 1 ] && [ -z "$$missed" ]; then \
	    echo "rev-compare-bad: the check failed as expected"; \
	  else \
	    echo "rev-compare-bad: the check did not fail as expected (exit $$status$$missed)"; exit 1; \
	  fi

# Sign-off compares the committed views with the revision's own, so they are written first.
rev-signoff: rev-gds
	status=0; $(MAKE) --no-print-directory rev-views || status=1; \
	  signoff run signoff/llc_slice_rev.toml -j $(SIGNOFF_JOBS) --out build/signoff/llc_slice_rev || status=1; \
	  exit $$status

# Hand-off views of the revision, written and checked as the base's (flow/flow.mk). VIEWS_REV
# can name the results folder of another run, which is only read.
VIEWS_REV ?= $(ECO_RESULTS)

.PHONY: rev-views rev-check-views

rev-views: $(if $(filter $(ECO_RESULTS),$(VIEWS_REV)),rev-gds)
	$(call write-views,llc_slice_rev,$(VIEWS_REV),rev)

rev-check-views:
	$(call check-views,llc_slice_rev,$(VIEWS_REV),rev)
