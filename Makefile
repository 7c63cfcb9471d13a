SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

THREADS ?= 8
BUILD := build/flow
LOGS := $(BUILD)/logs
PLATFORM := $(FLOW_HOME)/platforms/asap7

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SETTINGS := flow/settings.tcl flow/checks.tcl
NETLIST := $(BUILD)/synth/dbe_slice.v

LAYOUT_ENV = BUILD_DIR=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)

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
$(NETLIST): $(RTL) $(SDC) tools/synth.tcl flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_FILES="$(RTL)" $(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log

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

# RELEASE 1.0 START
# Release 2.0 must keep release 1.0's outline, pins and pin order, which the frozen check of the sign-off command
# compares with release 1.0's floorplan. Each release is built in a tree taken out of its release commit, by that
# tree's own Makefile. Variables given on the command line are not passed down to it.
RELEASE10_COMMIT := bf3f334
RELEASE10 := build/release10
RELEASE10_START := $(RELEASE10)/src/build/flow/floorplan.def

.PHONY: release10-start
release10-start: $(RELEASE10_START)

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

$(RELEASE10_START): MAKEOVERRIDES :=
$(RELEASE10_START): $(RELEASE10)/src/.extracted
	$(MAKE) -C $(RELEASE10)/src floorplan THREADS=$(THREADS)
	@test -s $@ || { echo "the release 1.0 floorplan wrote no $@"; exit 1; }
	touch $@

# The pin places of flow/pin_places.tcl, written again from the release 1.0 floorplan. The flow never runs this:
# the file is committed, and the frozen check compares the pins that it gives with the same floorplan.
.PHONY: freeze-pins
freeze-pins: $(RELEASE10_START)
	python3 scripts/freeze_pins.py $< flow/pin_places.tcl \
	  --source "the floorplan of release 1.0 (commit $(RELEASE10_COMMIT))"

# RELEASE 2.0 START
# Release 2.1 is a metal change on release 2.0's routed layout as release 2.0's own commit builds it. Before the
# change runs, that layout's DEF and GDS must equal the head's rebuild of release 2.0 and the digests recorded in
# runs/, so that the metal lands on the base layers that the chip has.
RELEASE20_COMMIT := a08ff75
RELEASE20 := build/release20
RELEASE20_BUILD := $(RELEASE20)/src/build/flow
RELEASE20_START := $(RELEASE20_BUILD)/final.gds
RELEASE20_DIGESTS := runs/release20_digests.txt

.PHONY: release20-start release20-digests
release20-start: $(RELEASE20_START)

$(RELEASE20_START): MAKEOVERRIDES :=
$(RELEASE20_START): $(RELEASE20)/src/.extracted
	$(MAKE) -C $(RELEASE20)/src gds THREADS=$(THREADS)
	@test -s $@ || { echo "the release 2.0 build wrote no $@"; exit 1; }

release20-digests: $(RELEASE20)/digests.txt

$(RELEASE20)/digests.txt: $(RELEASE20_START) $(BUILD)/final.gds $(RELEASE20_DIGESTS) scripts/build_digests.py
	python3 scripts/build_digests.py $(RELEASE20_DIGESTS) $(RELEASE20_BUILD) $(BUILD) --name "release 2.0" > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@ && cat $@

# RELEASE 2.1
# STATUS bit 12 in metal alone: spare gates of the 2.0 layout are rewired by eco/drop_status.tcl, the touched nets
# are routed in a scratch session that holds every other wire, and their routes are spliced into the edited DEF.
# The layout is then read back from that DEF and its new endpoints are timed on extracted wires.
ECO := build/eco
ECO_ENV = ECO_DIR=$(ECO) ECO_START=$(RELEASE20_BUILD)/final.odb THREADS=$(THREADS) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)
ECO_EDIT := $(addprefix $(ECO)/,edit.def touched_nets.txt spares_used.tsv dont_touch.txt)

.PHONY: eco
eco: $(ECO)/final.gds

$(ECO_EDIT) &: $(RELEASE20)/digests.txt $(STAGE) eco/drop_status.tcl
	@mkdir -p $(ECO)/logs
	$(ECO_ENV) $(LAYOUT_RUN) eco/drop_status.tcl 2>&1 | tee $(ECO)/logs/edit.log

$(ECO)/routed.def: $(ECO)/edit.def flow/settings.tcl flow/routing.tcl eco/route_held.tcl
	$(ECO_ENV) $(LAYOUT_RUN) eco/route_held.tcl 2>&1 | tee $(ECO)/logs/route.log

$(ECO)/spliced.def: $(ECO)/routed.def eco/splice_routes.py
	python3 eco/splice_routes.py $(RELEASE20_BUILD)/final.def $(ECO)/edit.def $< $(ECO)/touched_nets.txt $@ \
	  2>&1 | tee $(ECO)/logs/splice.log

$(ECO)/final.def $(ECO)/final.odb $(ECO)/final.v &: $(ECO)/spliced.def $(STAGE) eco/finish.tcl eco/timing.tcl
	$(ECO_ENV) $(LAYOUT_RUN) eco/finish.tcl 2>&1 | tee $(ECO)/logs/finish.log
	$(ECO_ENV) $(LAYOUT_RUN) eco/timing.tcl 2>&1 | tee $(ECO)/logs/timing.log

$(ECO)/final.gds: $(ECO)/final.def scripts/merge_gds.py flow/settings.tcl
	klayout -zz -r scripts/merge_gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$$(tclsh scripts/lefs.tcl)" -rd gds_files="$(GDS_LIBRARIES)" -rd def_file=$< \
	  -rd gds_out=$@ -rd allow_empty='fake(ram|regfile)_.*' 2>&1 | tee $(ECO)/logs/gds.log

# HAND-OFF VIEWS
# Every view and report is made from copies of the final layout in build/handoff, taken again whenever the flow's
# files are newer. No flow stage is a prerequisite here, so that a hand-off never starts the flow. Each corner's
# Liberty, timing and power run in sessions of their own, side by side under make -j.
HANDOFF := build/handoff
LAYOUT ?= $(BUILD)
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LOGS := $(HANDOFF)/logs
ACTIVITY := $(HANDOFF)/activity
CORNERS := SS TT FF
HANDOFF_DB := $(HANDOFF)/dbe_slice.odb
HANDOFF_ENV = THREADS=$(THREADS) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) HANDOFF_DIR=$(HANDOFF)
HANDOFF_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/ports.tcl $(LAYOUT_HOOKS)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/dbe_slice.,odb def v gds lef spef) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/dbe_slice_func_$(corner).lib $(HANDOFF)/dbe_slice_shift_$(corner).lib \
    $(HANDOFF)/dbe_slice_func_$(corner).sdc $(HANDOFF)/dbe_slice_shift_$(corner).sdc)
HANDOFF_REPORT_FILES := $(foreach corner,$(CORNERS),$(HANDOFF_REPORTS)/liberty_compare_$(corner).txt \
    $(HANDOFF_REPORTS)/sdc_check_$(corner).txt $(HANDOFF_REPORTS)/timing_func_$(corner).rpt \
    $(HANDOFF_REPORTS)/timing_shift_$(corner).rpt) \
  $(HANDOFF_REPORTS)/power.txt $(HANDOFF_REPORTS)/hold_buffers.txt $(HANDOFF_REPORTS)/spare_cells.tsv \
  $(HANDOFF_REPORTS)/spare_cells.txt

.PHONY: test-handoff FORCE
handoff: $(HANDOFF)/SHA256SUMS $(HANDOFF_REPORTS)/summary.txt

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
SDC_CHECK_ENV = THREADS=$(THREADS) CHECK_NETLIST=$(HANDOFF)/dbe_slice.v CHECK_SPEF=$(HANDOFF)/dbe_slice.spef
$(HANDOFF_REPORTS)/sdc_check_%.txt: $(HANDOFF)/dbe_slice_func_%.sdc $(HANDOFF)/dbe_slice_shift_%.sdc $(HANDOFF)/dbe_slice.v \
    $(HANDOFF)/dbe_slice.spef flow/settings.tcl flow/checks.tcl flow/sdc_check.tcl
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	$(SDC_CHECK_ENV) CORNER=$* CHECK_SDC="$(filter %.sdc,$^)" $(LAYOUT_RUN) flow/sdc_check.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/sdc_check_$*.log | grep '^sdc check' > $@

# The bench runs once on the final netlist, and its dumps serve the power of every corner
HANDOFF_BENCH ?= .
POWER_BENCH := $(HANDOFF_BENCH)/tb/dbe_slice_tb.sv $(wildcard $(HANDOFF_BENCH)/tests/cases/bench/*) \
  $(wildcard rtl/macros/*.v) scripts/power_trace.sv \
  scripts/cell_models.py scripts/idle_power.py
$(ACTIVITY)/workload.vcd $(ACTIVITY)/idle.vcd $(ACTIVITY)/scope.txt $(ACTIVITY)/windows.json &: $(HANDOFF)/dbe_slice.v \
    $(POWER_BENCH) scripts/power_activity.py
	@mkdir -p $(HANDOFF_LOGS)
	THREADS=$(THREADS) python3 scripts/power_activity.py $(HANDOFF)/dbe_slice.v $(ACTIVITY) \
	  --bench-root $(HANDOFF_BENCH) 2>&1 \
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

# VIEWS AGAINST RELEASE 1.1
# Release 2.0 must keep the abstract and the Liberty arcs of release 1.1, while its port timing may move. The
# comparison lists every arc's change at each corner, largest first, and fails only on pins, outline or arcs. It
# reads the views that make handoff built and never starts a build of either release.
RELEASE11_COMMIT := d2cdff1
RELEASE11 := build/release11
RELEASE11_VIEWS ?= $(RELEASE11)/handoff_eco

.PHONY: compare-views test-compare-views release11-views
compare-views:
	@test -e $(RELEASE11_VIEWS)/dbe_slice.lef || { echo "no views in $(RELEASE11_VIEWS): run make release11-views"; exit 1; }
	@mkdir -p $(HANDOFF_REPORTS)
	python3 scripts/compare_views.py $(RELEASE11_VIEWS) $(HANDOFF) --corners $(CORNERS) \
	  > $(HANDOFF_REPORTS)/compare_views.txt; status=$$?; \
	grep -v '^    ' $(HANDOFF_REPORTS)/compare_views.txt; exit $$status

# The comparison must fail on copies of the views with a pin moved, the outline grown or an arc removed, and pass
# one with an arc slower
test-compare-views:
	python3 tests/test_compare_views.py $(HANDOFF) build/test_views

# The release commit's own tree builds the 1.0 layout, its ECO and the views of both, in about an hour. The hand-off
# takes no flow stage as a prerequisite and the 1.1 hand-off compares its views with 1.0's, so the steps run in
# this order, one make each, even under make -j.
release11-views: MAKEOVERRIDES :=
release11-views: $(RELEASE11)/src/.extracted
	$(MAKE) -C $(RELEASE11)/src final gds eco THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE11)/src handoff THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE11)/src handoff-eco THREADS=$(THREADS)
	ln -sfn src/build/handoff_eco $(RELEASE11)/handoff_eco

# VIEWS OF RELEASE 2.1 AGAINST RELEASE 2.0
# Release 2.1 must keep release 2.0's abstract and Liberty arcs. Release 2.0's views are built by its own commit's
# tree from the same layout that the change starts from, in this checkout, and the comparison reads those.
HANDOFF_21 := build/handoff_21
RELEASE20_VIEWS := $(RELEASE20)/src/build/handoff

.PHONY: handoff-21 release20-views compare-views-21
handoff-21: eco-sources
	$(MAKE) handoff LAYOUT=$(ECO) HANDOFF=$(HANDOFF_21) HANDOFF_BENCH=$(ECO_SRC) SPARE_USED=$(abspath $(ECO)/spares_used.tsv)
	$(MAKE) compare-masks MASKS_OLD=$(RELEASE20_START) MASKS_NEW=$(ECO)/final.gds MASKS_REPORT=$(HANDOFF_21)/reports/masks.txt

# Release 2.1's database is read back from its DEF, and the extraction of the session tools gives a read-back wire
# more resistance than the same wire as the router wrote it. Release 2.0's DEF read back the same way gives views
# that differ from 2.1's by the change alone.
READBACK20 := build/readback20
HANDOFF_READBACK20 := build/handoff_20readback

.PHONY: readback20-views
readback20-views: $(RELEASE20_START) $(ECO)/dont_touch.txt
	@mkdir -p $(READBACK20)/logs $(READBACK20)/reports
	cp $(RELEASE20_BUILD)/final.def $(READBACK20)/spliced.def
	cp $(ECO)/dont_touch.txt $(RELEASE20_BUILD)/final.gds $(READBACK20)/
	ECO_DIR=$(READBACK20) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_RUN) eco/finish.tcl \
	  > $(READBACK20)/logs/finish.log 2>&1
	cmp $(READBACK20)/final.def $(RELEASE20_BUILD)/final.def
	$(MAKE) handoff LAYOUT=$(READBACK20) HANDOFF=$(HANDOFF_READBACK20)

release20-views: MAKEOVERRIDES :=
release20-views: $(RELEASE20_START)
	$(MAKE) -C $(RELEASE20)/src handoff THREADS=$(THREADS)

compare-views-21:
	@test -e $(RELEASE20_VIEWS)/dbe_slice.lef || { echo "no views in $(RELEASE20_VIEWS): run make release20-views"; exit 1; }
	@test -e $(HANDOFF_21)/dbe_slice.lef || { echo "no views in $(HANDOFF_21): run make handoff-21"; exit 1; }
	python3 scripts/compare_views.py $(RELEASE20_VIEWS) $(HANDOFF_21) --corners $(CORNERS) \
	  > $(HANDOFF_21)/reports/compare_views.txt; status=$$?; \
	grep -v '^    ' $(HANDOFF_21)/reports/compare_views.txt; exit $$status

# The same against release 2.0 read back from its DEF, which leaves the change's own effect on the views
.PHONY: compare-views-readback
compare-views-readback:
	@test -e $(HANDOFF_READBACK20)/dbe_slice.lef || { echo "no views in $(HANDOFF_READBACK20): run make readback20-views"; exit 1; }
	python3 scripts/compare_views.py $(HANDOFF_READBACK20) $(HANDOFF_21) --corners $(CORNERS) \
	  > $(HANDOFF_21)/reports/compare_views_readback.txt; status=$$?; \
	grep -v '^    ' $(HANDOFF_21)/reports/compare_views_readback.txt; exit $$status

# ENDPOINTS OF THE METAL CHANGE
# The worst paths and the endpoints that the change feeds, at each corner in a session of its own as the hand-off
# times them. Release 2.0 has no path into the spare flop, whose D is tied there, so its list leaves that out.
ENDPOINT_DB ?= $(HANDOFF_21)/dbe_slice.odb
ENDPOINT_REPORT ?= $(HANDOFF_21)/reports/endpoints.txt
ENDPOINTS ?= spare_c06_r02_flop/D {u_link.u_access.offset[3]$$_DFFE_PP_/SI} \
  {u_link.u_reply_fifo.storage[0][12]$$_DFFE_PP_/D} {u_link.u_reply_fifo.storage[1][12]$$_DFFE_PP_/D}

.PHONY: endpoint-timing
endpoint-timing:
	@mkdir -p $(dir $(ENDPOINT_REPORT))
	for corner in $(CORNERS); do \
	  CORNER=$$corner ENDPOINT_DB=$(ENDPOINT_DB) ENDPOINTS='$(ENDPOINTS)' THREADS=$(THREADS) SDC=$(SDC) \
	    SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_RUN) scripts/endpoint_timing.tcl \
	    > $(ENDPOINT_REPORT).$$corner.log 2>&1 || { tail -5 $(ENDPOINT_REPORT).$$corner.log; exit 1; }; \
	  grep '^endpoint timing' $(ENDPOINT_REPORT).$$corner.log; \
	done > $(ENDPOINT_REPORT)
	cat $(ENDPOINT_REPORT)

# MASKS AGAINST RELEASE 2.0
# Release 2.1 is a metal change on release 2.0's layout. The comparison XORs every layer of the two GDS files, lists
# the layers that differ and fails when a base layer or a layer above M5 does. It reads the two files and builds
# neither.
MASKS_OLD ?= build/release20/src/build/flow/final.gds
MASKS_NEW ?= build/eco/final.gds
MASKS_REPORT ?= build/handoff_21/reports/masks.txt
MASKS_HELD ?= V5 M6 V6 M7 V7 M8 V8 M9 V9
MASKS_THREADS ?= 4
MASKS_TEST_GDS ?= $(MASKS_OLD)

# The GDS writer numbers the DEF's placement blockages itself, since the kit's layer map has no number for them
MASKS_NAMES := 31/0=PLACEMENT_BLK

.PHONY: compare-masks test-compare-masks
compare-masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	$(PYTHON_EXE) scripts/compare_masks.py $(MASKS_OLD) $(MASKS_NEW) --held "$(MASKS_HELD)" \
	  --threads $(MASKS_THREADS) $(addprefix --name ,$(MASKS_NAMES)) > $(MASKS_REPORT); status=$$?; \
	grep '^masks' $(MASKS_REPORT); exit $$status

# The comparison must fail on copies of a GDS with a well shape added, a shape on a layer that the map lacks, a
# second top cell and half the file cut off, and on an M7 shape when M7 is held, and pass with M2 and M7 shapes
test-compare-masks:
	THREADS=$(MASKS_THREADS) $(PYTHON_EXE) tests/test_compare_masks.py $(MASKS_TEST_GDS) build/test_masks

# The check of the written constraints must fail on a copy that names a port the block lacks
test-handoff: $(foreach corner,$(CORNERS),$(HANDOFF)/dbe_slice_func_$(corner).sdc) $(HANDOFF)/dbe_slice.v \
    $(HANDOFF)/dbe_slice.spef
	THREADS=$(THREADS) LAYOUT_RUN="$(LAYOUT_RUN)" python3 tests/test_handoff_sdc.py $(HANDOFF) $(HANDOFF)/test_sdc

# SIGN-OFF
# Every check of the sign-off command on the routed design, built from the checkout as far as the GDS, then the
# project's own checks on the same layout; both run whatever the other gives. SIGNOFF_FLAGS takes --record or
# --release.
# Release 2.0 and the metal change of release 2.1 are judged one after the other by the command. The own checks of
# 2.0 run beside the command's run of 2.1, and those of 2.1 last.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.gds $(RELEASE10_START) $(ECO)/final.gds eco-sources eco-synth
	@mkdir -p $(CHECKS)
	status=0; \
	signoff run signoff/dbe_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	{ $(MAKE) own-checks > $(CHECKS)/own-checks.log 2>&1; echo $$? > $(CHECKS)/own-checks.status; } & \
	signoff run signoff/dbe_slice_21.toml $(SIGNOFF_FLAGS) || status=1; \
	wait; echo "own checks of release 2.0:"; cat $(CHECKS)/own-checks.log; \
	test "$$(cat $(CHECKS)/own-checks.status)" = 0 || status=1; \
	echo "own checks of release 2.1:"; $(MAKE) own-checks-eco || status=1; \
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
early: $(BUILD)/placed.def
	signoff run signoff/dbe_slice.toml --early $(BUILD)/placed.def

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
STAGE_DB = $(lastword $(wildcard $(addprefix $(CHECK_BUILD)/,placed.odb cts.odb route.odb final.odb)))
TREE_DB = $(or $(lastword $(wildcard $(addprefix $(CHECK_BUILD)/,cts.odb route.odb final.odb))),$(CHECK_BUILD)/cts.odb)
CHECK_RTL ?= rtl
CHECK_BENCH ?= .
OUTLINE_DEF ?= $(BUILD)/placed.def
CHECK_ENV = THREADS=$(CHECK_THREADS) LAYOUT_RUN="$(LAYOUT_RUN)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)"
OWN_CHECKS := scan-shift scan-chains scan-hops reset-check reset-check-netlist clock-report idle-power hold-buffers \
  spare-cells vt-mix outline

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

idle-power: layout-export
	$(CHECK_ENV) python3 scripts/idle_power.py $(STAGE_DB) $(CHECKS)/layout.v $(CHECKS)/idle_power \
	  --bench-root $(CHECK_BENCH) 2>&1 \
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

# The same checks on the release 2.1 layout, with the patched RTL and bench and the list of spares that the change
# used. Its outline and placement are release 2.0's, which the frozen check holds, so the floorplan is read from
# the 2.0 placement.
.PHONY: own-checks-eco
own-checks-eco: eco-sources
	$(MAKE) own-checks CHECK_BUILD=$(ECO) CHECKS=build/checks_eco CHECK_RTL=$(ECO_SRC)/rtl CHECK_BENCH=$(ECO_SRC) \
	  OUTLINE_DEF=$(RELEASE20_BUILD)/placed.def SPARE_USED=$(abspath $(ECO)/spares_used.tsv)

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

# The routed layout for the documents, drawn by the same script
doc/layout.png: $(BUILD)/final.def scripts/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

# The floorplan for the documents: macros named by role, their channels, faint cells and the pins by edge
doc/floorplan.png: $(BUILD)/placed.def scripts/floorplan_picture.py scripts/pin_report.py scripts/lefs.tcl
	$(PYTHON_EXE) scripts/floorplan_picture.py $< $@ 1000 $$(tclsh scripts/lefs.tcl)

# The wires of the release 2.1 metal change alone, over the cells between the two spare groups that it used
doc/change21.png: $(ECO)/final.def $(ECO)/touched_nets.txt scripts/change_picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_NETS=$(abspath $(ECO)/touched_nets.txt) PICTURE_AREA="95 36 190 64" \
	  PICTURE_WIDTH=1400 PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/change_picture.tcl

.PHONY: pictures
pictures: doc/layout.png doc/floorplan.png doc/change21.png

clean:
	rm -rf $(BUILD) $(HANDOFF)

# The bench must fail on each of the faults in tests/cases/flag_faults, planted in the logic of the overflow flag
.PHONY: test-flag-faults
test-flag-faults:
	THREADS=$(THREADS) python3 tests/test_flag_faults.py design.json . tests/cases/flag_faults build/flag_faults

# RELEASE 2.1 SOURCES
# Release 2.1 is the frozen rtl/, tb/ and model/ of release 2.0 with the patches in eco/, in build/eco/src. The
# sources are patched in a fresh copy, and only the files whose text changed are written into build/eco/src, so
# that the bench cases, which the patched model takes about a minute to write, are written again only when the
# model or a patch of it changes.
ECO_SRC := $(ECO)/src
ECO_PATCHED := $(ECO_SRC)/.patched
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_MODEL_PATCHES := $(shell grep -l '^+++ b/model/' $(ECO_PATCHES) /dev/null)
ECO_FROZEN := $(RTL) $(wildcard rtl/macros/*.v tb/*.sv tb/cells/*.v model/*.py)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_CASES := $(ECO_SRC)/tests/cases/bench/cases.svh
ECO_NETLIST := $(ECO)/synth/dbe_slice.v

.PHONY: eco-sources eco-synth eco-model-tests eco-function eco-bench-check eco-bench eco-drop-count \
  test-eco-bench
eco-sources: $(ECO_PATCHED) $(ECO_CASES)
eco-synth: $(ECO_NETLIST)

$(ECO_PATCHED): $(ECO_FROZEN) $(ECO_PATCHES)
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp --parents $(ECO_FROZEN) $(ECO_SRC).new
	cd $(ECO_SRC).new && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply $(addprefix $(CURDIR)/,$(ECO_PATCHES))
	rsync -rc --delete --exclude __pycache__ --exclude /tests/ --exclude /.patched $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	touch $@

$(ECO_CASES): $(wildcard model/*.py) $(ECO_MODEL_PATCHES) | $(ECO_PATCHED)
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py

# The patched RTL with the synthesis script of release 2.0, with the stages that the equivalence check reads
$(ECO_NETLIST): $(ECO_PATCHED) $(SDC) tools/synth.tcl flow/settings.tcl
	@mkdir -p $(@D) $(ECO)/logs
	SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL)" $(SYNTH_RUN) 2>&1 | tee $(ECO)/logs/synth.log

eco-model-tests: eco-sources
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

# The sign-off function checks on the release 2.1 sources
eco-function: eco-sources
	signoff run signoff/dbe_slice_21.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/eco_function

# The bench alone on the release 2.1 sources, for CI
eco-bench-check: eco-sources
	signoff run signoff/dbe_slice_21.toml --only design,bench -j $(THREADS) --out build/signoff/eco_bench

# The bench on release 2.1 as the sign-off bench check builds it, from a random start and in four states
eco-bench: eco-sources
	BENCH_ROOT=$(ECO_SRC) BUILD_DIR=$(CURDIR)/build/eco/bench THREADS=$(THREADS) bash tools/run_bench.sh

# The bench's run with the dropped count saturated, about 17 ms of simulated time, which the sign-off runs leave out
ECO_DROP_COUNT := $(ECO)/drop_count
eco-drop-count: eco-sources
	@mkdir -p $(ECO_DROP_COUNT)
	cd $(ECO_SRC) && verilator --binary --timing -j $(THREADS) -Wno-fatal -Itests/cases/bench \
	  --top-module dbe_slice_tb --Mdir $(CURDIR)/$(ECO_DROP_COUNT)/obj -o sim \
	  tb/cells/*.v rtl/macros/*.v rtl/*.sv tb/dbe_slice_tb.sv > $(CURDIR)/$(ECO_DROP_COUNT)/build.log 2>&1
	cd $(ECO_SRC) && $(CURDIR)/$(ECO_DROP_COUNT)/obj/sim +test=drop_count +period_ns=1.0 \
	  > $(CURDIR)/$(ECO_DROP_COUNT)/drop_count.log 2>&1; \
	grep -E 'ERROR|STATUS|dropped [1-9]|^BENCH' $(ECO_DROP_COUNT)/drop_count.log; \
	test "$$(grep -E '^BENCH ' $(ECO_DROP_COUNT)/drop_count.log)" = "BENCH PASS"

# The bench on release 2.1 must fail on each of the faults in tests/cases/drop_faults
test-eco-bench: eco-sources
	THREADS=$(THREADS) python3 tests/test_eco_bench.py eco/design.json $(ECO_SRC) tests/cases/drop_faults \
	  build/eco/faults

# CONTINUOUS INTEGRATION
# Model and unit tests, the sign-off function checks of release 2.0, the model tests and bench of release 2.1, the
# flow through placement with its checks, equivalence of the placed netlist, and the early sign-off of the placed
# layout
.PHONY: test unit-tests function
unit-tests:
	python3 -m pytest -q -p no:cacheprovider model
	bash tools/run_fft_unit.sh
	bash tools/run_correction_unit.sh
	bash tools/run_backend_unit.sh
	bash tools/run_control_unit.sh
	bash tools/run_link_unit.sh

function:
	signoff run signoff/dbe_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# The checks of the metal change that need no layout: the digests of a build, and the splice of new routes
.PHONY: test-metal-change
test-metal-change:
	python3 tests/test_build_digests.py
	python3 tests/test_splice_routes.py

test: unit-tests function eco-model-tests eco-bench-check test-metal-change place check-floorplan test-checks equivalence early
