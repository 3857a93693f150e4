# RXLL build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/rxll
# Runs repeat exactly only at a fixed thread count; run21 and later runs were made at 10.
NUM_CORES ?= 10
SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CHECKED ?= $(BUILD)/gplaced.odb

# The platform rewrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

STAGE = BUILD=$(CURDIR)/$(BUILD) ORFS="$(ORFS)" bash scripts/flow_stage.sh

.PHONY: all synth floorplan gplace place cts route eco final views update-views ci-flow check-flow congestion signoff test clean model xcheck scan measure own-checks classes picture hold-gap worst-paths

all: final

# Flow stages, each rerun when the content of its inputs changes
synth:
	@mkdir -p $(BUILD)
	@$(STAGE) synth

floorplan: synth
	@$(STAGE) floorplan

gplace: floorplan
	@$(STAGE) gplace

place: gplace
	@$(STAGE) place

cts: place
	@$(STAGE) cts

route: cts
	@$(STAGE) route

# Timing ECO on the routed database, which keeps it as it is when timing is met
eco: route
	@$(STAGE) eco

final: eco
	@$(STAGE) final

# CI flow: synthesis through global placement, with its checks
ci-flow: gplace

check-flow: ci-flow
	CHECK_ODB=$$(readlink -f $(CHECKED)) CHECK_MODE=func $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_func
	CHECK_ODB=$$(readlink -f $(CHECKED)) CHECK_MODE=shift $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_shift
	CHECK_ODB=$$(readlink -f $(CHECKED)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placement.tcl RUN_LOG_NAME_STEM=check_placement
	CHECK_ODB=$$(readlink -f $(CHECKED)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

# Congestion of the placed design and its picture
congestion: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion
	python3 scripts/layout_image.py $(BUILD)/reports/asap7/rxll/base/3_place_boxes.tsv \
		$(BUILD)/reports/asap7/rxll/base/3_place.guide $(BUILD)/place.png

test:
	signoff run signoff/rxll.toml --only $(SIGNOFF_ONLY)
	$(MAKE) check-flow
	signoff run signoff/rxll.toml --early $(CHECKED)

# Hand-off views, each corner's timing model in a session of its own
# Every view is written before the checks, and the checks all run before the target fails.
VIEWS = $(BUILD)/views
STA ?= sta
views: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow RXLL_VIEWS=$(CURDIR)/$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast RXLL_VIEWS=$(CURDIR)/$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_func CORNERS='slow fast' RXLL_MODE=func RXLL_VIEWS=$(CURDIR)/$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_shift CORNERS='slow fast' RXLL_MODE=shift RXLL_VIEWS=$(CURDIR)/$(VIEWS)
	PIN_ODB=$$(readlink -f $(BUILD)/final.odb) PIN_CSV=$(CURDIR)/$(VIEWS)/rxll_pins.csv \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/pin_order.tcl RUN_LOG_NAME_STEM=views_pins
	cp $(BUILD)/final.gds $(VIEWS)/rxll.gds
	@ls -l $(VIEWS)
	status=0; \
	python3 scripts/check_views.py --fast $(VIEWS)/rxll_fast.lib --slow $(VIEWS)/rxll_slow.lib || status=1; \
	for mode in func shift; do \
	  CHECK_SDC=$(VIEWS)/rxll_$$mode.sdc CHECK_NETLIST=$(VIEWS)/rxll.v PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(STA) -no_splash -threads $(NUM_CORES) -exit scripts/check_sdc.tcl || status=1; \
	done; \
	exit $$status

# Committed text views, renewed from the last make views
COMMITTED_VIEWS = rxll.lef rxll_slow.lib rxll_fast.lib rxll_func.sdc rxll_shift.sdc rxll_pins.csv
update-views:
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# Sign-off, then the checks that signoff does not make
# The views come first, since sign-off compares the committed ones with them. The own checks run
# whatever the verdict, and the target fails if any step failed. SIGNOFF_ARGS passes --record or
# --release to the sign-off run.
SIGNOFF_ARGS ?=
signoff: final
	status=0; $(MAKE) views || status=1; \
	signoff run signoff/rxll.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; exit $$status

own-checks: xcheck scan measure classes

# Placed cells and hold buffers by class, at the tree step, after global route and in the final database
CLASS_STAGES = 4_cts 5_1_grt 6_final
classes: final
	@rm -f $(BUILD)/classes_*.csv
	@for stage in $(CLASS_STAGES); do \
	  CLASS_ODB=$(CURDIR)/$(BUILD)/results/asap7/rxll/base/$$stage.odb CLASS_STAGE=$$stage \
	    CLASS_OUT=$(CURDIR)/$(BUILD)/classes_$$stage.csv openroad -no_init -exit scripts/cell_classes.tcl || exit 1; \
	done
	@head -1 $(BUILD)/classes_4_cts.csv > $(BUILD)/classes.csv
	@for stage in $(CLASS_STAGES); do tail -n +2 $(BUILD)/classes_$$stage.csv; done >> $(BUILD)/classes.csv
	@echo "classes: $(BUILD)/classes.csv"

# Tree-step hold estimate against the routed database that the ECO reads
# It reads the results as they are and builds nothing, so it can run on another build's folder.
hold-gap:
	bash scripts/hold_gap/run.sh $(BUILD)/results/asap7/rxll/base $(BUILD)/hold_gap

# Murphi models of the replay rules, outside CI
include model/murphi/model.mk

xcheck:
	$(MAKE) -C tests/xcheck xcheck

scan: final
	bash tests/scan/run.sh $(BUILD)/final.odb

measure: final
	python3 scripts/measure/measure.py --odb $(BUILD)/final.odb

# The ten worst setup paths at SS (func) and hold paths at FF (func and shift) of the final
# netlist, on the views' extraction, one corner a session, for the run records
WORST = $(BUILD)/worst
worst-paths: views
	@mkdir -p $(WORST)
	for run in "SS func slow" "FF func fast" "FF shift fast"; do set -- $$run; \
	  WORST_NETLIST=$(VIEWS)/rxll.v WORST_SDC=$(VIEWS)/rxll_$$2.sdc WORST_SPEF=$(VIEWS)/rxll_$$3.spef \
	  WORST_CORNER=$$1 WORST_COUNT=10 WORST_OUT=$(WORST)/$$2_$$1.csv PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(STA) -no_splash -threads $(NUM_CORES) -exit scripts/worst_ten.tcl || exit 1; \
	done
	cat $(WORST)/func_SS.csv; tail -n +2 $(WORST)/func_FF.csv; tail -n +2 $(WORST)/shift_FF.csv

# Placement picture coloured by unit
picture: final
	openroad -python -exit scripts/unit_picture.py $(BUILD)/final.odb $(BUILD)/units.png

clean:
	rm -rf $(BUILD)
