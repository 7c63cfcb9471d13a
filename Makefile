SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

THREADS ?= 8
BUILD ?= build/flow
LOGS := $(BUILD)/logs
PLATFORM := $(FLOW_HOME)/platforms/asap7

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SETTINGS := flow/settings.tcl flow/checks.tcl
NETLIST := $(BUILD)/synth/dbe_slice.v

# One layout serves both speed grades, so it is built with the 1.1 GHz grade's periods, which bound every path at
# least as tightly as the standard grade's. An empty GRADE_SDC builds with the standard grade's alone.
GRADE_SDC ?= constraints/grade_1100.sdc

# SPEED GRADES
# Each grade's sign-off configuration, the file that sets its periods ahead of the functional constraints, and the
# bench's core_clk period in ns
GRADES := dbe_slice dbe_slice_1100
dbe_slice_GRADE_SDC :=
dbe_slice_PERIOD := 1.0
dbe_slice_1100_GRADE_SDC := constraints/grade_1100.sdc
dbe_slice_1100_PERIOD := 0.909
LAYOUT_ENV = BUILD_DIR=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
  GRADE_SDC=$(GRADE_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.PHONY: synth floorplan gplace place cts groute route fill final gds handoff signoff equivalence early check-floorplan test-checks picture clean

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
gplace: $(BUILD)/gplace.odb
place: $(BUILD)/placed.def
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
fill: $(BUILD)/fill.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# SYNTHESIS
$(NETLIST): $(RTL) $(SDC) $(GRADE_SDC) tools/synth.tcl flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_FILES="$(RTL)" GRADE_SDC=$(GRADE_SDC) $(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log

# FLOORPLAN
# Outline, macros, pins, taps, power grid, clock roots and scan flops
$(BUILD)/floorplan.odb: $(NETLIST) $(SDC) $(SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                        flow/pin_places.tcl flow/pdn.tcl flow/clock_roots.tcl flow/scan.tcl \
                        flow/spares.tcl
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# PLACEMENT
$(BUILD)/gplace.odb: $(BUILD)/floorplan.odb $(SDC) $(SETTINGS) flow/gplace.tcl flow/scan.tcl flow/spares.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/gplace.tcl 2>&1 | tee $(LOGS)/gplace.log

$(BUILD)/placed.def: $(BUILD)/gplace.odb $(SDC) $(SETTINGS) flow/place.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# CLOCK TREE
# Trees, SRAM clock pins and scan_clk legs, then repair of setup at SS and hold at FF in both modes
$(BUILD)/cts.odb: $(BUILD)/placed.def $(SDC) $(SHIFT_SDC) $(SETTINGS) $(LAYOUT_HOOKS) flow/cts.tcl flow/clocks.tcl \
                  flow/reports.tcl flow/scan.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# ROUTING
STAGE := $(SDC) $(SHIFT_SDC) $(SETTINGS) $(LAYOUT_HOOKS) flow/session.tcl flow/reports.tcl

$(BUILD)/groute.odb: $(BUILD)/cts.odb $(STAGE) flow/groute.tcl flow/routing.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/groute.tcl 2>&1 | tee $(LOGS)/groute.log

$(BUILD)/route.odb: $(BUILD)/groute.odb $(STAGE) flow/route.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

$(BUILD)/fill.odb: $(BUILD)/route.odb $(STAGE) flow/fill.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/fill.tcl 2>&1 | tee $(LOGS)/fill.log

# ECO
# Repair of the last misses on extracted wires; writes the final database, DEF and netlist
$(BUILD)/final.def: $(BUILD)/fill.odb $(STAGE) flow/eco.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

# GDS
# The final DEF with the kit's cell layouts and the platform's layer map. The SRAMs have no drawn layout and keep
# the pins of their abstracts.
GDS_LIBRARIES := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py flow/settings.tcl
	klayout -zz -r scripts/merge_gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$$(tclsh scripts/lefs.tcl)" -rd gds_files="$(GDS_LIBRARIES)" -rd def_file=$< \
	  -rd gds_out=$@ -rd allow_empty='fake(ram|regfile)_.*' 2>&1 | tee $(LOGS)/gds.log

# RELEASE 3.0 START
# Release 4.0 is a derivative in a smaller outline. Its pins keep release 3.0's edges, layers and order along each
# edge, which the frozen check of the sign-off command compares with release 3.0's floorplan. Each release is built
# in a tree taken out of its release commit, by that tree's own Makefile. Variables given on the command line are
# not passed down to it.
RELEASE30_COMMIT := e410be4
RELEASE30 := build/release30
RELEASE30_START := $(RELEASE30)/src/build/flow/floorplan.def

.PHONY: release30-start
release30-start: $(RELEASE30_START)

# The commit, written again only when it changes, and kept, since make would take it for an intermediate file
.PRECIOUS: build/release%/commit
build/release%/commit: FORCE
	@mkdir -p $(@D)
	@echo $(RELEASE$*_COMMIT) | cmp -s - $@ || echo $(RELEASE$*_COMMIT) > $@

# The archive gives every file the commit's time, so the tree is marked by a stamp of its own
build/release%/src/.extracted: build/release%/commit
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(RELEASE$*_COMMIT) | tar -x -C $(@D)
	touch $@

$(RELEASE30_START): MAKEOVERRIDES :=
$(RELEASE30_START): $(RELEASE30)/src/.extracted
	$(MAKE) -C $(RELEASE30)/src floorplan THREADS=$(THREADS)
	@test -s $@ || { echo "the release 3.0 floorplan wrote no $@"; exit 1; }
	touch $@

# RELEASE 4.0 START
# Release 5.0 is a base-layer revision of release 4.0 in its outline, with its pins and pin order, which the frozen
# check compares with release 4.0's floorplan built from its release commit
RELEASE40_COMMIT := 356486f
RELEASE40 := build/release40
RELEASE40_START := $(RELEASE40)/src/build/flow/floorplan.def

.PHONY: release40-start
release40-start: $(RELEASE40_START)

$(RELEASE40_START): MAKEOVERRIDES :=
$(RELEASE40_START): $(RELEASE40)/src/.extracted
	$(MAKE) -C $(RELEASE40)/src floorplan THREADS=$(THREADS)
	@test -s $@ || { echo "the release 4.0 floorplan wrote no $@"; exit 1; }
	touch $@

# The pin places of flow/pin_places.tcl, written again from the release 3.0 floorplan for this outline. Each edge's
# pins move as one group: west and east keep their distance from the middle of the edge, and the south pins end
# west of the south row, whose keep-out starts at 98.954 um, by the floorplan's clearance of 2 um. The flow never
# runs this: the file is committed, and the floorplan stops if a south pin reaches the row.
.PHONY: move-pins
move-pins: $(RELEASE30_START)
	python3 scripts/move_pins.py $< flow/pin_places.tcl --die $$(tclsh scripts/die_size.tcl) --south-end 96.954 \
	  --source "the floorplan of release 3.0 (commit $(RELEASE30_COMMIT))"

# HAND-OFF VIEWS
# Every view and report is made from copies of the final layout in the grade's folder under build/handoff, taken
# again whenever the flow's files are newer. No flow stage is a prerequisite here, so that a hand-off never starts
# the flow. Each corner's Liberty, timing and power run in sessions of their own, side by side under make -j. The
# abstract, netlist and parasitics are the same at both grades, while the Liberty, the standalone constraints, timing
# and power follow the grade's periods.
HANDOFF_GRADE ?= dbe_slice_1100
HANDOFF ?= build/handoff/$(HANDOFF_GRADE)
LAYOUT ?= $(BUILD)
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LOGS := $(HANDOFF)/logs
ACTIVITY := $(HANDOFF)/activity
CORNERS := SS TT FF
HANDOFF_DB := $(HANDOFF)/dbe_slice.odb
HANDOFF_ENV = THREADS=$(THREADS) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) HANDOFF_DIR=$(HANDOFF) \
  GRADE_SDC=$($(HANDOFF_GRADE)_GRADE_SDC)
HANDOFF_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/ports.tcl $(LAYOUT_HOOKS)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/dbe_slice.,odb def v gds lef spef) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/dbe_slice_func_$(corner).lib $(HANDOFF)/dbe_slice_shift_$(corner).lib \
    $(HANDOFF)/dbe_slice_func_$(corner).sdc $(HANDOFF)/dbe_slice_shift_$(corner).sdc)
HANDOFF_REPORT_FILES := $(foreach corner,$(CORNERS),$(HANDOFF_REPORTS)/liberty_compare_$(corner).txt \
    $(HANDOFF_REPORTS)/sdc_check_$(corner).txt $(HANDOFF_REPORTS)/timing_func_$(corner).rpt \
    $(HANDOFF_REPORTS)/timing_shift_$(corner).rpt) \
  $(HANDOFF_REPORTS)/power.txt $(HANDOFF_REPORTS)/hold_buffers.txt $(HANDOFF_REPORTS)/spare_cells.tsv \
  $(HANDOFF_REPORTS)/spare_cells.txt

.PHONY: test-handoff grade-handoff $(addprefix handoff-,$(GRADES)) FORCE
handoff: $(addprefix handoff-,$(GRADES))

$(addprefix handoff-,$(GRADES)): handoff-%:
	$(MAKE) grade-handoff HANDOFF_GRADE=$* HANDOFF=build/handoff/$*

grade-handoff: $(HANDOFF)/SHA256SUMS $(HANDOFF_REPORTS)/summary.txt

$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)) > SHA256SUMS

$(HANDOFF_REPORTS)/summary.txt: $(HANDOFF_REPORT_FILES) scripts/handoff_summary.py
	python3 scripts/handoff_summary.py $(HANDOFF_REPORTS) $@ --corners $(CORNERS)

# The final database, DEF, netlist and GDS, copied with their times so that an unchanged layout is not copied again
$(addprefix $(HANDOFF)/dbe_slice.,odb def v gds): $(HANDOFF)/dbe_slice.%: FORCE
	@mkdir -p $(@D)
	@test -e $(LAYOUT)/final.$* || { echo "no $(LAYOUT)/final.$*: the layout is not built"; exit 1; }
	cp -p -u $(LAYOUT)/final.$* $@

FORCE:

# Abstract, and the parasitics of the platform's one set of extraction rules, which serve every corner
$(HANDOFF)/dbe_slice.lef $(HANDOFF)/dbe_slice.spef &: $(HANDOFF_DB) $(HANDOFF_SCRIPTS) flow/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views.log

# Liberty of both modes, from constraints without port drivers, compared with the block's own port timing
$(HANDOFF)/dbe_slice_func_%.lib $(HANDOFF)/dbe_slice_shift_%.lib $(HANDOFF_REPORTS)/liberty_compare_%.txt: $(HANDOFF_DB) \
    $(SDC) $(SHIFT_SDC) $(HANDOFF_SCRIPTS) flow/liberty.tcl scripts/liberty_compare.py
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) CORNER=$* $(LAYOUT_RUN) flow/liberty.tcl 2>&1 | tee $(HANDOFF_LOGS)/liberty_$*.log
	python3 scripts/liberty_compare.py $* $(HANDOFF_REPORTS)/liberty_block_$*.tsv $(HANDOFF_REPORTS)/liberty_compare_$*.txt \
	  --view func $(HANDOFF)/dbe_slice_func_$*.lib --view shift $(HANDOFF)/dbe_slice_shift_$*.lib --sdc $(SDC)

# Timing of both modes, and the constraints of each mode written to stand alone
$(HANDOFF_REPORTS)/timing_func_%.rpt $(HANDOFF_REPORTS)/timing_shift_%.rpt $(HANDOFF)/dbe_slice_func_%.sdc \
    $(HANDOFF)/dbe_slice_shift_%.sdc: $(HANDOFF_DB) $(SDC) $(SHIFT_SDC) $(HANDOFF_SCRIPTS) flow/timing.tcl
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) CORNER=$* $(LAYOUT_RUN) flow/timing.tcl 2>&1 | tee $(HANDOFF_LOGS)/timing_$*.log

# The written constraints in a fresh session with the hand-off netlist and parasitics
SDC_CHECK_ENV = THREADS=$(THREADS) CHECK_NETLIST=$(HANDOFF)/dbe_slice.v CHECK_SPEF=$(HANDOFF)/dbe_slice.spef \
  GRADE_SDC=$($(HANDOFF_GRADE)_GRADE_SDC)
$(HANDOFF_REPORTS)/sdc_check_%.txt: $(HANDOFF)/dbe_slice_func_%.sdc $(HANDOFF)/dbe_slice_shift_%.sdc $(HANDOFF)/dbe_slice.v \
    $(HANDOFF)/dbe_slice.spef flow/settings.tcl flow/checks.tcl flow/sdc_check.tcl
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	$(SDC_CHECK_ENV) CORNER=$* CHECK_SDC="$(filter %.sdc,$^)" $(LAYOUT_RUN) flow/sdc_check.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/sdc_check_$*.log | grep '^sdc check' > $@

# The bench runs once on the final netlist, and its dumps serve the power of every corner
HANDOFF_BENCH ?= .
POWER_BENCH := $(HANDOFF_BENCH)/tb/dbe_slice_tb.sv $(wildcard $(HANDOFF_BENCH)/tests/cases/bench/*) \
  $(wildcard $(HANDOFF_BENCH)/tests/cases/latency/*) \
  $(wildcard rtl/macros/*.v) scripts/power_trace.sv \
  scripts/cell_models.py scripts/idle_power.py
$(ACTIVITY)/workload.vcd $(ACTIVITY)/idle.vcd $(ACTIVITY)/scope.txt $(ACTIVITY)/windows.json &: $(HANDOFF)/dbe_slice.v \
    $(POWER_BENCH) scripts/power_activity.py
	@mkdir -p $(HANDOFF_LOGS)
	THREADS=$(THREADS) python3 scripts/power_activity.py $(HANDOFF)/dbe_slice.v $(ACTIVITY) \
	  --bench-root $(HANDOFF_BENCH) --period $($(HANDOFF_GRADE)_PERIOD) 2>&1 \
	  | tee $(HANDOFF_LOGS)/activity.log

$(HANDOFF_REPORTS)/power_workload_%.json $(HANDOFF_REPORTS)/power_idle_%.json: $(HANDOFF_DB) $(ACTIVITY)/workload.vcd \
    $(ACTIVITY)/idle.vcd $(ACTIVITY)/scope.txt $(SDC) $(HANDOFF_SCRIPTS) flow/power.tcl
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) ACTIVITY_DIR=$(ACTIVITY) CORNER=$* $(LAYOUT_RUN) flow/power.tcl 2>&1 | tee $(HANDOFF_LOGS)/power_$*.log

$(HANDOFF_REPORTS)/power.txt: $(foreach corner,$(CORNERS),$(HANDOFF_REPORTS)/power_workload_$(corner).json \
    $(HANDOFF_REPORTS)/power_idle_$(corner).json) $(ACTIVITY)/windows.json scripts/power_table.py
	python3 scripts/power_table.py $(HANDOFF_REPORTS) $(ACTIVITY) $@ --corners $(CORNERS)

# Hold buffers by cause, from the hold buffer check on the copy; its verdict is kept in the report either way
$(HANDOFF_REPORTS)/hold_buffers.txt: $(HANDOFF_DB) scripts/hold_buffers.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	THREADS=$(THREADS) HOLD_DB=$(HANDOFF_DB) HOLD_LIST=$(HANDOFF_REPORTS)/hold_buffers.tsv \
	  $(LAYOUT_RUN) scripts/hold_buffers.tcl > $(HANDOFF_LOGS)/hold_buffers.log 2>&1 || true
	grep '^hold buffers' $(HANDOFF_LOGS)/hold_buffers.log > $@
	@grep -qE '^hold buffers: .*: (PASS|FAIL)$$' $@ || { echo "the hold buffer check gave no verdict"; rm -f $@; exit 1; }

# The list of spare cells that a metal change works from, and the check's summary; its verdict is kept either way.
# After a metal change, SPARE_USED names the list of the spares that it used and SPARE_START the list before it.
SPARE_USED ?=
SPARE_START ?=
SPARE_ENV = $(if $(SPARE_USED),SPARE_USED=$(SPARE_USED)) $(if $(SPARE_START),SPARE_START=$(SPARE_START))
$(HANDOFF_REPORTS)/spare_cells.tsv $(HANDOFF_REPORTS)/spare_cells.txt &: $(HANDOFF_DB) scripts/spare_cells.tcl \
    flow/settings.tcl $(wildcard $(SPARE_USED) $(SPARE_START))
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	THREADS=$(THREADS) SPARE_DB=$(HANDOFF_DB) SPARE_LIST=$(HANDOFF_REPORTS)/spare_cells.tsv $(SPARE_ENV) \
	  $(LAYOUT_RUN) scripts/spare_cells.tcl > $(HANDOFF_LOGS)/spare_cells.log 2>&1 || true
	grep '^spare cells' $(HANDOFF_LOGS)/spare_cells.log > $(HANDOFF_REPORTS)/spare_cells.txt
	@grep -qE '^spare cells: .*: (PASS|FAIL)$$' $(HANDOFF_REPORTS)/spare_cells.txt && \
	  test -s $(HANDOFF_REPORTS)/spare_cells.tsv || \
	  { echo "the spare cell check gave no verdict or list"; rm -f $(HANDOFF_REPORTS)/spare_cells.*; exit 1; }

# ONE-BRANCH HOLD PAIRS
# The flop pairs of the one-branch hold buffers of a layout, with their clock leaves and arrivals at FF and SS, read
# again on an earlier release's layout, whose own hold buffer list gives the causes there. Neither layout is changed.
ONE_BRANCH_DB ?= $(HANDOFF_DB)
ONE_BRANCH_LIST ?= $(HANDOFF_REPORTS)/hold_buffers.tsv
ONE_BRANCH_SPEF ?= $(HANDOFF)/dbe_slice.spef
ONE_BRANCH_BEFORE_DB ?=
ONE_BRANCH_BEFORE_LIST ?=
ONE_BRANCH_BEFORE_SPEF ?=
ONE_BRANCH_SOURCE ?= $(ONE_BRANCH_DB) and $(ONE_BRANCH_BEFORE_DB)
ONE_BRANCH := build/one_branch
PAIRS_ENV = THREADS=$(THREADS) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  PAIRS_HOLD_LIST=$(ONE_BRANCH_LIST)

.PHONY: one-branch-pairs
one-branch-pairs:
	@test -n "$(ONE_BRANCH_BEFORE_DB)" -a -n "$(ONE_BRANCH_BEFORE_LIST)" || \
	  { echo "one-branch pairs: ONE_BRANCH_BEFORE_DB and ONE_BRANCH_BEFORE_LIST name no earlier layout: FAIL"; exit 1; }
	@mkdir -p $(ONE_BRANCH)
	$(PAIRS_ENV) PAIRS_DB=$(ONE_BRANCH_DB) PAIRS_SPEF=$(ONE_BRANCH_SPEF) PAIRS_OUT=$(ONE_BRANCH)/pairs.tsv \
	  $(LAYOUT_RUN) scripts/one_branch_pairs.tcl 2>&1 | tee $(ONE_BRANCH)/pairs.log | grep '^one-branch pairs'
	$(PAIRS_ENV) PAIRS_DB=$(ONE_BRANCH_BEFORE_DB) PAIRS_SPEF=$(ONE_BRANCH_BEFORE_SPEF) \
	  PAIRS_OUT=$(ONE_BRANCH)/pairs_before.tsv \
	  $(LAYOUT_RUN) scripts/one_branch_pairs.tcl 2>&1 | tee $(ONE_BRANCH)/pairs_before.log | grep '^one-branch pairs'
	python3 scripts/one_branch_pairs.py $(ONE_BRANCH)/pairs.tsv $(ONE_BRANCH)/pairs_before.tsv \
	  $(ONE_BRANCH_BEFORE_LIST) $(ONE_BRANCH)/one_branch_pairs.tsv \
	  --source "$(ONE_BRANCH_SOURCE)" | tee $(ONE_BRANCH)/summary.txt

# VIEWS AGAINST RELEASE 4.0
# Release 5.0 is a base-layer revision of release 4.0 and keeps its abstract: pin names, directions, layers, places
# and the outline. Release 4.0's views of both grades are built by its release commit's own tree. The comparison
# lists every arc's change at each corner, largest first, marks and counts those of more than 10 ps, and fails only
# on pins or arcs. It reads the views that make handoff built and never starts a build of either release. Release
# 4.0 was compared with release 3.0 as a derivative (--derivative), whose pins moved in order.
.PHONY: compare-views compare-grades test-compare-views release30-views release40-views
compare-views:
	@for grade in $(GRADES); do \
	  test -e $(RELEASE40)/src/build/handoff/$$grade/dbe_slice.lef || \
	    { echo "no views in $(RELEASE40)/src/build/handoff/$$grade: run make release40-views"; exit 1; }; \
	  test -e build/handoff/$$grade/dbe_slice.lef || \
	    { echo "no views in build/handoff/$$grade: run make handoff"; exit 1; }; \
	done
	@status=0; \
	for grade in $(GRADES); do \
	  python3 scripts/compare_views.py $(RELEASE40)/src/build/handoff/$$grade build/handoff/$$grade \
	    --corners $(CORNERS) > build/handoff/compare_views_40_$$grade.txt || status=1; \
	  grep -v '^    ' build/handoff/compare_views_40_$$grade.txt; \
	done; \
	exit $$status

# The views of the two grades, which must share the abstract and arcs
compare-grades:
	python3 scripts/compare_views.py build/handoff/dbe_slice build/handoff/dbe_slice_1100 --corners $(CORNERS) \
	  > build/handoff/compare_grades.txt; status=$$?; \
	grep -v '^    ' build/handoff/compare_grades.txt; exit $$status

# The comparison must fail on copies of the views with a pin moved, the outline grown or an arc removed, and pass
# one with arcs slower. With --derivative it must pass a copy in release 4.0's outline with every pin moved in order,
# and fail one with two pins swapped, a pin on another edge or layer, an arc removed or a pin that cannot be read.
test-compare-views:
	python3 tests/test_compare_views.py $(HANDOFF) build/test_views

# Release 3.0's layout and the views of both grades, in the release tree's build/handoff
release30-views: MAKEOVERRIDES :=
release30-views: $(RELEASE30)/src/.extracted
	$(MAKE) -C $(RELEASE30)/src gds THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE30)/src handoff THREADS=$(THREADS)

# Release 4.0's layout and the views of both grades, in the release tree's build/handoff
release40-views: MAKEOVERRIDES :=
release40-views: $(RELEASE40)/src/.extracted
	$(MAKE) -C $(RELEASE40)/src gds THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE40)/src handoff THREADS=$(THREADS)

# Release 5.0's layout and the views of both grades, built by its layout commit's own tree in build/release50. Release
# 5.1 keeps release 5.0's outline and pins with repaired RTL, so its views are compared with these.
RELEASE50_COMMIT := 74ec1e3
RELEASE50 := build/release50
.PHONY: release50-views compare-views-50
release50-views: MAKEOVERRIDES :=
release50-views: $(RELEASE50)/src/.extracted
	$(MAKE) -C $(RELEASE50)/src gds THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE50)/src handoff THREADS=$(THREADS)

compare-views-50:
	@for grade in $(GRADES); do \
	  test -e $(RELEASE50)/src/build/handoff/$$grade/dbe_slice.lef || \
	    { echo "no views in $(RELEASE50)/src/build/handoff/$$grade: run make release50-views"; exit 1; }; \
	  test -e build/handoff/$$grade/dbe_slice.lef || \
	    { echo "no views in build/handoff/$$grade: run make handoff"; exit 1; }; \
	done
	@status=0; \
	for grade in $(GRADES); do \
	  python3 scripts/compare_views.py $(RELEASE50)/src/build/handoff/$$grade build/handoff/$$grade \
	    --corners $(CORNERS) > build/handoff/compare_views_50_$$grade.txt || status=1; \
	  grep -v '^    ' build/handoff/compare_views_50_$$grade.txt; \
	done; \
	exit $$status

# Release 5.1's layout and the views of both grades, built by its layout commit's own tree in build/release51. Release
# 5.2 keeps release 5.1's outline and pins with repaired RTL, so its views are compared with these.
RELEASE51_COMMIT := 8326d43
RELEASE51 := build/release51
.PHONY: release51-views compare-views-51
release51-views: MAKEOVERRIDES :=
release51-views: $(RELEASE51)/src/.extracted
	$(MAKE) -C $(RELEASE51)/src gds THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE51)/src handoff THREADS=$(THREADS)

compare-views-51:
	@for grade in $(GRADES); do \
	  test -e $(RELEASE51)/src/build/handoff/$$grade/dbe_slice.lef || \
	    { echo "no views in $(RELEASE51)/src/build/handoff/$$grade: run make release51-views"; exit 1; }; \
	  test -e build/handoff/$$grade/dbe_slice.lef || \
	    { echo "no views in build/handoff/$$grade: run make handoff"; exit 1; }; \
	done
	@status=0; \
	for grade in $(GRADES); do \
	  python3 scripts/compare_views.py $(RELEASE51)/src/build/handoff/$$grade build/handoff/$$grade \
	    --corners $(CORNERS) > build/handoff/compare_views_51_$$grade.txt || status=1; \
	  grep -v '^    ' build/handoff/compare_views_51_$$grade.txt; \
	done; \
	exit $$status

# Release 2.1's commit and tree, still used for the picture of its metal change
RELEASE21_COMMIT := 58d7bd9
RELEASE21 := build/release21

# The check of the written constraints must fail on a copy that names a port the block lacks
test-handoff: $(foreach corner,$(CORNERS),$(HANDOFF)/dbe_slice_func_$(corner).sdc) $(HANDOFF)/dbe_slice.v \
    $(HANDOFF)/dbe_slice.spef
	THREADS=$(THREADS) LAYOUT_RUN="$(LAYOUT_RUN)" python3 tests/test_handoff_sdc.py $(HANDOFF) $(HANDOFF)/test_sdc

# SIGN-OFF
# Every check of the sign-off command on the routed design, built from the checkout as far as the GDS, then the
# project's own checks on the same layout; each runs whatever the others give. SIGNOFF_FLAGS takes --record or
# --release. One die is binned at both speed grades, so the one layout is judged under the limits of each grade, each
# run in a folder of its own, with the own checks beside them. The two runs go one after the other, because two side
# by side ran out of the machine's 47 GB and were stopped by the kernel.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8
signoff: $(BUILD)/final.gds $(RELEASE40_START)
	@mkdir -p $(CHECKS) build/signoff
	status=0; \
	{ $(MAKE) own-checks > $(CHECKS)/own-checks.log 2>&1; echo $$? > $(CHECKS)/own-checks.status; } & \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/$$grade \
	    2>&1 | tee build/signoff/$$grade.log || status=1; \
	done; \
	wait; echo "own checks:"; cat $(CHECKS)/own-checks.log; \
	test "$$(cat $(CHECKS)/own-checks.status)" = 0 || status=1; \
	exit $$status

# EQUIVALENCE
# The placed netlist against the RTL in functional mode, scan outputs included, since the layout holds them low
# there as the RTL does. The check refuses paths through a symbolic link, so it runs in the real folder.
EQUIV := $(BUILD)/equivalence
equivalence: $(BUILD)/placed.def
	rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	$(EQUIV_REFERENCE) $(addprefix --lib ,$(shell tclsh scripts/libraries.tcl)) \
	  -o $(EQUIV)/in/reference.v $(RTL) 2>&1 | tee $(LOGS)/equivalence_reference.log
	cp $(BUILD)/placed.v $(EQUIV)/in/placed.v
	cp -r $(BUILD)/synth/stages $(EQUIV)/in/stages
	$(EQUIV_JOB) $(THREADS) > $(EQUIV)/job.yaml
	cd $$(realpath $(EQUIV)) && $(EQUIV_RUN) job.yaml 2>&1 | tee $(abspath $(LOGS))/equivalence.log

# CHECKS
# The constraints of both grades, on the one placed layout, side by side. Each run writes a folder of its own.
early: $(BUILD)/placed.def
	@mkdir -p $(LOGS)
	status=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml --early $(BUILD)/placed.def > $(LOGS)/early_$$grade.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(addprefix $(LOGS)/early_,$(addsuffix .log,$(GRADES))); \
	exit $$status

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py $(BUILD)/placed.def flow/settings.tcl

# The checks of the flow and of the floorplan must each find the faults put into copies of the placed layout
test-checks: $(BUILD)/placed.def
	python3 tests/test_check_floorplan.py $(BUILD)/placed.def
	BUILD_DIR=$(BUILD) $(LAYOUT_RUN) tests/flow_checks.tcl 2>&1 | tee $(LOGS)/flow_checks.log

# OWN CHECKS
# The specification's targets that the sign-off command does not measure, each judged by a short script that
# ends on one verdict line. The layout checks read the latest stage that exists, the tree checks the clock tree
# stage or a later one. They never name a stage as a prerequisite, so that a check cannot start the flow.
CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_BUILD ?= $(BUILD)
STAGE_DB = $(lastword $(wildcard $(addprefix $(CHECK_BUILD)/,placed.odb cts.odb groute.odb route.odb final.odb)))
TREE_DB = $(or $(lastword $(wildcard $(addprefix $(CHECK_BUILD)/,cts.odb groute.odb route.odb final.odb))),\
  $(CHECK_BUILD)/cts.odb)
CHECK_RTL ?= rtl
CHECK_BENCH ?= .
OUTLINE_DEF ?= $(BUILD)/placed.def
CHECK_ENV = THREADS=$(CHECK_THREADS) LAYOUT_RUN="$(LAYOUT_RUN)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)"
OWN_CHECKS := scan-shift scan-chains scan-hops reset-check reset-check-netlist clock-report \
  $(addprefix idle-power-,$(GRADES)) hold-buffers spare-cells vt-mix outline

.PHONY: own-checks test-own-checks layout-export $(OWN_CHECKS)

# The DEF and netlist of the latest stage, written again whenever its database is newer
layout-export:
	@mkdir -p $(CHECKS)
	@if [ -z "$(STAGE_DB)" ]; then echo "no database in $(CHECK_BUILD)"; exit 1; fi
	@if [ ! $(CHECKS)/layout.v -nt $(STAGE_DB) ] || [ ! $(CHECKS)/layout.def -nt $(STAGE_DB) ]; then \
	  echo "writing the DEF and netlist of $(STAGE_DB)"; \
	  LAYOUT_DB=$(STAGE_DB) LAYOUT_DEF=$(CHECKS)/layout.def LAYOUT_NETLIST=$(CHECKS)/layout.v \
	    $(LAYOUT_RUN) scripts/export_layout.tcl > $(CHECKS)/export.log 2>&1; fi

scan-shift: layout-export
	$(CHECK_ENV) python3 scripts/scan_shift.py $(CHECKS)/layout.v $(CHECKS)/scan_shift 2>&1 | tee $(CHECKS)/$@.log

# The chains are stitched again after the clock tree, so their rules are read on the latest stage as well
scan-chains: layout-export
	python3 scripts/check_floorplan.py --chains-only $(CHECKS)/layout.def flow/settings.tcl 2>&1 | tee $(CHECKS)/$@.log

# Hops by clock class, with the hold buffers that the hold buffer check gives the scan chain cause. The limits are
# half of release 1.0's 2,211 buffers on scan hops, and release 1.0's 4,940 hold buffers in all, which the count
# must stay under. The hold buffer check's own verdict on area is left to hold-buffers.
HOPS := $(CHECKS)/scan_hops
scan-hops:
	@mkdir -p $(HOPS)
	$(CHECK_ENV) HOPS_MODE=shift HOPS_DB=$(TREE_DB) HOPS_LIST=$(HOPS)/hops_shift.tsv \
	  $(LAYOUT_RUN) scripts/scan_hops.tcl 2>&1 | tee $(HOPS)/scan_hops.log
	$(CHECK_ENV) HOLD_DB=$(TREE_DB) HOLD_LIST=$(HOPS)/hold_buffers.tsv \
	  $(LAYOUT_RUN) scripts/hold_buffers.tcl > $(HOPS)/hold_buffers.log 2>&1 || true
	@grep -qE '^hold buffers: .*: (PASS|FAIL)$$' $(HOPS)/hold_buffers.log \
	  || { echo "scan hop buffers: the hold buffer check stopped without a verdict: FAIL"; exit 1; }
	python3 scripts/hop_classes.py $(HOPS)/hops_shift.tsv $(HOPS)/hold_buffers.tsv \
	  --hop-buffer-limit 1100 --all-buffer-limit 4940 2>&1 | tee $(CHECKS)/scan_hops.txt

reset-check:
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) python3 scripts/reset_check.py $(CHECKS)/reset --rtl $(CHECK_RTL) 2>&1 | tee $(CHECKS)/$@.log

reset-check-netlist: layout-export
	$(CHECK_ENV) python3 scripts/reset_check.py $(CHECKS)/reset --rtl $(CHECK_RTL) --netlist $(CHECKS)/layout.v 2>&1 \
	  | tee $(CHECKS)/$@.log

clock-report:
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) python3 scripts/clock_report.py $(TREE_DB) $(CHECKS)/clock 2>&1 | tee $(CHECKS)/$@.log

# Idle power is the one own figure that follows the period: the bench runs at the grade's core period and power is
# taken under the grade's constraints
.PHONY: $(addprefix idle-power-,$(GRADES))
.PHONY: idle-power
idle-power: idle-power-dbe_slice

$(addprefix idle-power-,$(GRADES)): idle-power-%: layout-export
	$(CHECK_ENV) GRADE_SDC=$($*_GRADE_SDC) python3 scripts/idle_power.py $(STAGE_DB) $(CHECKS)/layout.v \
	  $(CHECKS)/idle_power_$* --bench-root $(CHECK_BENCH) --period $($*_PERIOD) 2>&1 \
	  | tee $(CHECKS)/$@.log

hold-buffers:
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) HOLD_DB=$(TREE_DB) HOLD_LIST=$(CHECKS)/hold_buffers.tsv \
	  $(LAYOUT_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS)/$@.log

spare-cells:
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) SPARE_DB=$(TREE_DB) SPARE_LIST=$(CHECKS)/spare_cells.tsv \
	  $(LAYOUT_RUN) scripts/spare_cells.tcl 2>&1 | tee $(CHECKS)/$@.log

vt-mix: layout-export
	python3 scripts/vt_mix.py $(CHECKS)/layout.def 2>&1 | tee $(CHECKS)/$@.log

# The outline is fixed at the floorplan, so it is read with the floorplan's other rules from the placed DEF
outline:
	@mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py $(OUTLINE_DEF) flow/settings.tcl 2>&1 | tee $(CHECKS)/$@.log

# Every check runs, whatever the others give, and the verdict lines are gathered at the end
own-checks:
	@mkdir -p $(CHECKS); status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.make.log 2>&1 || status=1; \
	  grep -E ': (PASS|FAIL)$$' $(CHECKS)/$$check.make.log | tail -n 1 | grep . || echo "$$check: no verdict: FAIL"; \
	done; \
	exit $$status

# Each own check must fail on the bad input that its test gives it
test-own-checks: layout-export
	python3 tests/test_vt_mix.py $(CHECKS)/layout.def
	python3 tests/test_scan_chains.py
	python3 tests/test_hop_classes.py
	$(CHECK_ENV) python3 tests/test_scan_shift.py $(CHECKS)/layout.v $(CHECKS)/test_scan_shift
	$(CHECK_ENV) python3 tests/test_reset_check.py $(CHECKS)/test_reset
	$(CHECK_ENV) python3 tests/test_clock_report.py $(TREE_DB) $(BUILD)/placed.odb $(CHECKS)/test_clock
	$(CHECK_ENV) python3 tests/test_hold_buffers.py $(TREE_DB) $(CHECKS)/test_hold
	$(CHECK_ENV) python3 tests/test_spare_cells.py $(TREE_DB) $(CHECKS)/test_spare
	$(CHECK_ENV) python3 tests/test_idle_power.py $(STAGE_DB) $(CHECKS)/layout.v $(CHECKS)/test_idle_power

picture: $(BUILD)/placed.def
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(BUILD)/placed.png) PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

# The congestion map at global route: guide demand over free tracks per gcell, horizontal and vertical layers
$(BUILD)/congestion.png: $(BUILD)/groute.odb scripts/write_guides.tcl scripts/congestion_picture.py scripts/lefs.tcl
	GUIDES_DB=$< GUIDES_DEF=$(BUILD)/groute.def GUIDES_FILE=$(BUILD)/groute.guide \
	  $(LAYOUT_RUN) scripts/write_guides.tcl > $(LOGS)/guides.log 2>&1
	python3 scripts/congestion_picture.py $(BUILD)/groute.def $(BUILD)/groute.guide $@ --width 700 \
	  --router-log $(LOGS)/groute.log $$(tclsh scripts/lefs.tcl) | tee $(LOGS)/congestion.log

.PHONY: congestion
congestion: $(BUILD)/congestion.png

# The routed layout for the documents, drawn by the same script
doc/layout.png: $(BUILD)/final.def scripts/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

# The floorplan for the documents: macros named by role, their channels, faint cells and the pins by edge
doc/floorplan.png: $(BUILD)/placed.def scripts/floorplan_picture.py scripts/pin_report.py scripts/lefs.tcl
	$(PYTHON_EXE) scripts/floorplan_picture.py $< $@ 1000 $$(tclsh scripts/lefs.tcl)

# The wires of the release 2.1 metal change, drawn by the release commit's own tree after it has built release 2.0
# and the change. That tree takes release 2.0 out of this repository, so it is given the repository to read.
doc/change21.png: MAKEOVERRIDES :=
doc/change21.png: $(RELEASE21)/src/.extracted
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE21)/src doc/change21.png THREADS=$(THREADS)
	cp $(RELEASE21)/src/doc/change21.png $@

.PHONY: pictures
pictures: doc/layout.png doc/floorplan.png

clean:
	rm -rf $(BUILD) build/handoff

# BENCH LATENCIES
# The design's latencies that the bench aims at stand in an include of their own, written from rtl/. The committed
# include must be the one that rtl/ gives, and the generator must refuse RTL that it cannot read.
.PHONY: bench-latency test-bench-latency
bench-latency:
	python3 scripts/bench_latency.py

test-bench-latency:
	python3 scripts/bench_latency.py --check
	python3 tests/test_bench_latency.py

# PLANTED FAULTS
# The bench must fail on each of the faults in tests/cases/flag_faults, planted in the logic of the overflow flag,
# and in tests/cases/drop_faults, planted in that of the dropped flag, at the core period of each speed grade
PERIODS := 1.0 0.909
FAULT_PERIODS := $(addprefix --period ,$(PERIODS))
.PHONY: test-flag-faults test-drop-faults test-gate-faults test-macro-gates test-memory-faults drop-count
test-flag-faults:
	THREADS=$(THREADS) python3 tests/test_flag_faults.py design.json . tests/cases/flag_faults build/flag_faults \
	  $(FAULT_PERIODS)

test-drop-faults:
	THREADS=$(THREADS) python3 tests/test_flag_faults.py design.json . tests/cases/drop_faults build/drop_faults \
	  $(FAULT_PERIODS)

# Mutants 21 and 28 of the sign-off draw, in tests/cases/gate_faults, keep IF-B's write branch clocked in idle, which
# the bench cannot see at the ports. A probe bound into a bench build counts the branch's edges in the idle window,
# where the sources as they are must show none on either branch and pass the bench.
test-gate-faults:
	THREADS=$(THREADS) python3 tests/test_gate_faults.py design.json . tests/cases/gate_faults build/gate_faults \
	  $(FAULT_PERIODS)

# A probe bound into a bench build counts each gated macro pin's edges and accesses and each clock gate's edges and
# enable cycles in the workload run, which must be equal. Accesses and enable cycles must also equal the clean counts
# in tests/cases/macro_gates/accesses_PERIOD.tsv (the driver's --write-reference), and every fault in that folder
# must fail, mutants 7, 19, 20 and 90 of the sign-off draws among them.
test-macro-gates:
	THREADS=$(THREADS) python3 tests/test_macro_gates.py . tests/cases/macro_gates build/macro_gates $(FAULT_PERIODS)

# The memory wrappers' unit test must fail on each fault in tests/cases/memory: request registers loaded on the
# request, read data loaded on the request, and a macro clock gate held shut
test-memory-faults:
	THREADS=$(THREADS) python3 tests/test_memory_faults.py

# DROPPED COUNT SATURATED
# The bench's run with 65,535 drops, outside the sign-off runs, at both speed grades side by side (about 8 minutes)
DROP_COUNT := build/drop_count
BENCH_SOURCES = $(sort $(wildcard tb/cells/*.v)) $(sort $(wildcard rtl/macros/*.v)) $(RTL) tb/dbe_slice_tb.sv
drop-count:
	@mkdir -p $(DROP_COUNT)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Itests/cases/bench -Itests/cases/latency \
	  --top-module dbe_slice_tb --Mdir $(DROP_COUNT)/obj -o sim $(BENCH_SOURCES) > $(DROP_COUNT)/build.log 2>&1 \
	  || { tail -20 $(DROP_COUNT)/build.log; echo "drop count: the bench does not build: FAIL"; exit 1; }
	@for period in $(PERIODS); do \
	  $(DROP_COUNT)/obj/sim +test=drop_count +period_ns=$$period > $(DROP_COUNT)/drop_count_$$period.log 2>&1 & \
	done; wait; status=0; \
	for period in $(PERIODS); do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(DROP_COUNT)/drop_count_$$period.log | tr '\n' ' '); \
	  echo "drop count at $$period ns: $${verdict:-no verdict}"; \
	  test "$$verdict" = "BENCH PASS " || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "drop count: PASS"; else echo "drop count: FAIL"; fi; exit $$status

# CONTINUOUS INTEGRATION
# Model and unit tests, the interface cases, the bench's latency include, the sign-off function checks of the
# standard grade and the bench of the 1.1 GHz grade, the flow through placement with its checks, equivalence of the
# placed netlist, and the early sign-off of the placed layout
.PHONY: test unit-tests function function-1100
unit-tests:
	python3 -m pytest -q -p no:cacheprovider model
	python3 -m pytest -q -p no:cacheprovider tests/test_register_activity.py
	tclsh tests/test_grade_constraints.tcl
	bash tools/run_fft_unit.sh
	bash tools/run_correction_unit.sh
	bash tools/run_backend_unit.sh
	bash tools/run_memory_unit.sh
	bash tools/run_control_unit.sh
	bash tools/run_link_unit.sh

# INTERFACE CASES
# Directed runs at the ports of the slice, outside the locked bench, each aimed at one rule of the interface note
.PHONY: interface-cases
interface-cases:
	BUILD_DIR=$(CURDIR)/build/interface/streams THREADS=$(THREADS) bash tools/run_interface_streams.sh
	BUILD_DIR=$(CURDIR)/build/interface/link THREADS=$(THREADS) bash tools/run_interface_link.sh

function:
	signoff run signoff/dbe_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

function-1100:
	signoff run signoff/dbe_slice_1100.toml --only design,bench --out build/signoff/function_1100

test: unit-tests interface-cases test-bench-latency function function-1100 place check-floorplan test-checks equivalence early
