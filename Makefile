SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/meq.mk

# The flow, synthesis and checks read the platform from the environment.
export FLOW_HOME

# Release 1.0's RTL and bench stand as a tree of their own. rtl/ and tb/
# carry the newest function: release 1.1's with release 1.2's changes, and
# the bench of release 1.1.
REL10 := releases/1.0
RTL10 := $(sort $(wildcard $(REL10)/rtl/*.sv))
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/meq_func.sdc constraints/meq_shift.sdc
STAMPS := build/stamps
stamp = scripts/stamp.sh $@ $(1)

.PHONY: all synth floorplan place equiv sim sim-verilator lint early clean FORCE \
  scan-sim xprop slvt clock-tree bench-figures own-checks flow-logs route-logs ci signoff check-cases \
  route gds views check-views pictures signoff-layout signoff-timing scan-enable-report \
  eco-views eco-check-views eco-route-logs eco-sim eco-pictures eco-own-checks \
  eco-scan-sim eco-xprop eco-slvt eco-clock-tree eco-bench-figures eco-lef-pins eco-scan-enable-report eco-lane-cones doc-images

all: lint place equiv sim sim-verilator

FORCE:

# GENERATED RTL
rtl/meq_sine_table.sv $(REL10)/rtl/meq_sine_table.sv: scripts/gen_sine_table.py
	python3 scripts/gen_sine_table.py $@

# SYNTHESIS OF RELEASE 1.0
$(STAMPS)/synth.sum: FORCE
	@$(call stamp,$(RTL10) constraints/meq_func.sdc $(SYNTH_FILES))

build/synth/meq.v: $(STAMPS)/synth.sum
	mkdir -p build/synth
	$(call synthesize,build/synth,constraints/meq_func.sdc,$(RTL10))

synth: build/synth/meq.v

# LAYOUT THROUGH PLACEMENT
# Each stage reads the database of the one before it from build/layout.
define layout_stage
$(STAMPS)/$(1).sum: $(2) FORCE
	@$$(call stamp,$(2) flow/settings.tcl flow/$(1).tcl $(SDC) $(ROUTER_FILES))

build/layout/$(1).odb: $(STAMPS)/$(1).sum
	mkdir -p build/layout
	$$(LAYOUT_ENV_$(1)) $$(call route,flow/$(1).tcl,build/layout/$(1).log)
endef

# Release 1.0's signal pins. Every release's floorplan copies them, release
# 1.0's own included, because the pin placer's result follows the netlist
# and the top keeps the pins where release 1.0 has them. The table was
# written from release 1.0's signed-off final DEF and is committed.
PINS10 := flow/pins_release_1_0.tsv
LAYOUT_ENV_floorplan := MEQ_PIN_TABLE=$(PINS10)

$(eval $(call layout_stage,floorplan,build/synth/meq.v $(PINS10)))
$(eval $(call layout_stage,scan_swap,build/layout/floorplan.odb))
$(eval $(call layout_stage,pdn,build/layout/scan_swap.odb))
$(eval $(call layout_stage,slice_plan,build/layout/pdn.odb))
$(eval $(call layout_stage,global_place,build/layout/slice_plan.odb))
$(eval $(call layout_stage,scan_stitch,build/layout/global_place.odb))
$(eval $(call layout_stage,detail_place,build/layout/scan_stitch.odb))
$(eval $(call layout_stage,repair,build/layout/detail_place.odb))

floorplan: build/layout/floorplan.odb
place: build/layout/repair.odb

# CLOCK TREE, ROUTING AND ECO
$(eval $(call layout_stage,cts,build/layout/repair.odb))
$(eval $(call layout_stage,global_route,build/layout/cts.odb))
$(eval $(call layout_stage,detail_route,build/layout/global_route.odb))
$(eval $(call layout_stage,eco,build/layout/detail_route.odb))
$(eval $(call layout_stage,final,build/layout/eco.odb))

route: build/layout/final.odb

# The final stage writes these itself. The empty recipe keeps the netlist
# rule below, which leaves the fill cells in, from writing final.v again.
build/layout/final.def build/layout/final.v build/layout/final.spef build/layout/clock_tree.rpt: \
  build/layout/final.odb ;

build/layout/cts_scan_chains.tsv: build/layout/cts.odb

# HAND-OFF VIEWS
# The GDS merge runs in KLayout's Python. Each timing view is written in a
# session of its own, and the LEF with the slow one. Both timing views carry
# the functional mode. Each mode's constraints are written in a session of
# their own on the routed layout.
PYTHON_EXE ?= python3

build/layout/final.gds: build/layout/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py

build/layout/meq_%.lib: build/layout/final.odb build/layout/final.spef flow/abstract.tcl
	MEQ_CORNER=$* $(call route,flow/abstract.tcl,build/layout/abstract_$*.log)

build/layout/meq.lef: build/layout/meq_ss.lib

build/layout/meq_func.sdc build/layout/meq_shift.sdc: build/layout/meq_%.sdc: \
  build/layout/final.odb build/layout/final.spef flow/mode_sdc.tcl constraints/meq_%.sdc
	MEQ_MODE=$* $(call route,flow/mode_sdc.tcl,build/layout/mode_sdc_$*.log)

gds: build/layout/final.gds
views: build/layout/final.gds build/layout/meq.lef build/layout/meq_ss.lib build/layout/meq_ff.lib \
  build/layout/final.v build/layout/final.spef build/layout/meq_func.sdc build/layout/meq_shift.sdc

# VIEW READ-BACK
# The views are read together in a fresh session of the router, as the top
# reads them, and its report is held to the port plan and the port budgets.
check-views: views
	$(call route,scripts/check_views.tcl,build/layout/check_views.log)
	$(call check_logs,build/layout/check_views.log)
	python3 scripts/check_views.py --report build/layout/check_views.rpt

# SCAN ENABLE
# Both modes hold scan_en constant, so no check times it. Its arrival and
# transition at the enable pins are reported for the tester, one corner a
# session.
build/layout/scan_enable_%.rpt: build/layout/final.odb build/layout/final.spef scripts/report_scan_enable.tcl \
  constraints/meq_func.sdc flow/settings.tcl
	MEQ_CORNER=$* $(call route,scripts/report_scan_enable.tcl,build/layout/scan_enable_$*.log)

scan-enable-report: build/layout/scan_enable_ss.rpt build/layout/scan_enable_ff.rpt

# PICTURES
build/layout/global_route_congestion.png: build/layout/global_route.odb flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/congestion.tcl > build/layout/congestion.log 2>&1

build/layout/final.png: build/layout/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MEQ_STAGE=final openroad -exit -no_init flow/picture.tcl > build/layout/picture.log 2>&1

pictures: build/layout/global_route_congestion.png build/layout/final.png

# LAYOUT AND TIMING SIGN-OFF
# The two halves of the layout's sign-off, run one at a time.
signoff-layout: build/layout/final.gds
	signoff run signoff/meq.toml --only placement,macros,grid,routing,antenna --out build/signoff-layout

signoff-timing: build/layout/final.def
	signoff run signoff/meq.toml --only slack,electrical,clocks,corners,parasitics --out build/signoff-timing

build/layout/%.v: build/layout/%.odb scripts/write_netlist.tcl
	MEQ_STAGE=$* $(call route,scripts/write_netlist.tcl,build/layout/$*.netlist.log)

# EQUIVALENCE
# The last netlist of the flow is proved against the RTL. Give
# EQUIV_NETLIST=build/synth/meq.v to prove the synthesis netlist alone.
EQUIV_NETLIST ?= build/layout/repair.v

$(STAMPS)/equiv.sum: $(EQUIV_NETLIST) build/synth/meq.v FORCE
	@$(call stamp,$(EQUIV_NETLIST) $(RTL10) $(EQUIV_FILES))

build/equiv/equivalent: $(STAMPS)/equiv.sum
	$(call prove_equivalence,$(EQUIV_NETLIST),build/equiv,$(RTL10))
	touch $@

equiv: build/equiv/equivalent

# SIMULATION OF RELEASE 1.0
# Every run of the bench goes through the four-state simulator, and again
# through Verilator, which the sign-off bench uses. The tree's file list
# names its files from the tree's own root.
TESTS := workload host framing numerics phase reset_compute reset_host reset_both drop_saturation
BENCH := build/sim/meq_tb.f
BENCH10_FILES = $(REL10)/tb/meq_tb.f $(wildcard $(REL10)/tb/*.sv $(REL10)/tb/models/*.sv)

$(STAMPS)/bench.sum: FORCE
	@$(call stamp,$(RTL10) $(BENCH10_FILES))

$(BENCH): $(STAMPS)/bench.sum
	mkdir -p build/sim
	sed 's|^|$(REL10)/|' $(REL10)/tb/meq_tb.f > $@

build/sim/%.passed: $(BENCH)
	$(call simulate,$(BENCH),meq_tb,$*,build/sim/$*.log)
	grep -q "BENCH PASS" build/sim/$*.log
	touch $@

sim: $(TESTS:%=build/sim/%.passed)

build/verilator/meq_tb: $(BENCH)
	mkdir -p build/verilator
	$(call verilate,$(BENCH),meq_tb,build/verilator)

build/verilator/%.passed: build/verilator/meq_tb
	build/verilator/meq_tb +test=$* > build/verilator/$*.log 2>&1
	grep -q "BENCH PASS" build/verilator/$*.log
	touch $@

sim-verilator: $(TESTS:%=build/verilator/%.passed)

# LINT
lint:
	$(call lint,$(RTL10))
	$(call lint,$(RTL))
	$(call lint,$(FST_RTL))

# FLOW CHECKS
# The stage logs must show no constraint that matches nothing, no
# unconstrained endpoint and no unconnected supply.
STAGES := floorplan scan_swap pdn slice_plan global_place scan_stitch detail_place repair
ROUTE_STAGES := cts global_route detail_route eco final

flow-logs: build/layout/repair.odb
	$(call check_logs,$(STAGES:%=build/layout/%.log))

route-logs: build/layout/final.odb
	$(call check_logs,$(ROUTE_STAGES:%=build/layout/%.log))

# FAILING CASES
# Each own check must fail on its bad case under tests/cases. The target
# passes only when every one of them fails.
expect_fail = if $(1) > build/cases/$(2).log 2>&1; then echo "$(2): passed on its bad case"; exit 1; else echo "$(2): fails as it should"; fi

check-cases:
	mkdir -p build/cases
	@$(call expect_fail,python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/bad.def --settings tests/cases/check_floorplan/bad_settings.tcl --sites tests/cases/check_floorplan/bad_sites.tsv,floorplan)
	@$(call expect_fail,python3 scripts/check_slvt.py tests/cases/check_slvt/over_cap.def --macro fakeram7_256x32 --macro fakeram_256x128,slvt)
	@$(call expect_fail,python3 scripts/check_clock_tree.py tests/cases/check_clock_tree/late_tree.rpt,clock_tree)
	@$(call expect_fail,python3 scripts/check_bench_figures.py tests/cases/check_bench_figures/slow_output.log,bench_figures)
	@$(call expect_fail,$(call check_logs,tests/cases/check_logs/unmatched.log),flow_logs)
	@$(call expect_fail,python3 scripts/scan_shift_sim.py --netlist tests/cases/scan_shift_sim/broken_chains.v --chains tests/cases/scan_shift_sim/broken_chains.tsv $(addprefix --liberty ,$(CELL_LIBS)) --work build/cases/scan -- $(call simulator_command,build/cases/scan/files.f,meq_scan_tb),scan_shift)
	@$(call expect_fail,python3 scripts/check_views.py --report tests/cases/check_views/session.rpt --interface tests/cases/check_views/interface.rst,views)
	@$(call expect_fail,python3 scripts/check_views.py --report tests/cases/check_views/signoff_apart/session.rpt --interface tests/cases/check_views/interface.rst --signoff tests/cases/check_views/signoff_apart/report.json,views_signoff)
	@$(call expect_fail,python3 scripts/check_views.py --report tests/cases/check_views/corners_apart/check_views_ss.rpt --report tests/cases/check_views/corners_apart/check_views_ff.rpt --interface tests/cases/check_views/interface.rst --signoff tests/cases/check_views/corners_apart/report.json,views_corners)
	@$(call expect_fail,python3 scripts/compare_cones.py tests/cases/compare_cones/reference.v tests/cases/compare_cones/changed_gate.v 'u_lane.update*',cones)
	@$(call expect_fail,python3 scripts/compare_lef_pins.py tests/cases/compare_lef_pins/reference.lef tests/cases/compare_lef_pins/moved_pin.lef,lef_pins)
	@$(call expect_fail,python3 scripts/xprop_sim.py --design tests/cases/xprop_sim/design.json --work build/cases/xprop -- $(call simulator_command,build/cases/xprop/files.f,meq_xprop_tb),xprop)

# RELEASE 1.1 ECO
# Release 1.0's sources and scripts stay as they are. The stream mask reaches
# a patched copy of the RTL and bench, and an edit of 1.0's routed database
# before fill. Hold is then raised on sign-off's own parasitics.
ECO := build/eco
ECO_PATCH := eco/release_1_1.patch
ECO_RTL = $(RTL10:$(REL10)/%=$(ECO)/src/%)
ECO_FILES := eco/common.tcl tools/eco_hooks.tcl flow/settings.tcl $(SDC) $(ROUTER_FILES)

$(STAMPS)/eco_src.sum: FORCE
	@$(call stamp,$(RTL10) $(BENCH10_FILES) $(ECO_PATCH))

$(ECO)/src/patched: $(STAMPS)/eco_src.sum
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r $(REL10)/rtl $(REL10)/tb $(ECO)/src/
	patch -s -d $(ECO)/src -p1 < $(ECO_PATCH)
	sed 's|^|$(ECO)/src/|' $(ECO)/src/tb/meq_tb.f > $(ECO)/src/meq_tb.f
	touch $@

# The bench of release 1.1: every run of 1.0 and those of the patch. The
# patch's file list adds the checks inside the design (reset handshake order,
# combiner clock gates, weight macros), which sign-off's bench leaves out
# because it runs on netlists too. A failing run prints its first errors.
ECO_TESTS := $(TESTS) mask_streams mask_apply_reset reset_after_handshake

$(ECO)/sim/%.passed: $(ECO)/src/patched
	mkdir -p $(ECO)/sim
	$(call simulate,$(ECO)/src/meq_tb.f,meq_tb,$*,$(ECO)/sim/$*.log) || { grep -m 5 ERROR $(ECO)/sim/$*.log; exit 1; }
	grep -q "BENCH PASS" $(ECO)/sim/$*.log || { grep -m 5 ERROR $(ECO)/sim/$*.log; exit 1; }
	touch $@

$(ECO)/verilator/meq_tb: $(ECO)/src/patched
	mkdir -p $(ECO)/verilator
	$(call verilate,$(ECO)/src/meq_tb.f,meq_tb,$(ECO)/verilator)

$(ECO)/verilator/%.passed: $(ECO)/verilator/meq_tb
	$(ECO)/verilator/meq_tb +test=$* > $(ECO)/verilator/$*.log 2>&1 || { grep -m 5 ERROR $(ECO)/verilator/$*.log; exit 1; }
	grep -q "BENCH PASS" $(ECO)/verilator/$*.log || { grep -m 5 ERROR $(ECO)/verilator/$*.log; exit 1; }
	touch $@

eco-sim: $(ECO_TESTS:%=$(ECO)/sim/%.passed) $(ECO_TESTS:%=$(ECO)/verilator/%.passed)

# The release's synthesis is run again to record how it built its operators,
# and must give the release's netlist byte for byte. The patched RTL is then
# built like it, so that the unchanged logic keeps its structure and the
# equivalence proof against the ECO's layout stays within reach.
$(ECO)/release_synth/choices.txt: build/synth/meq.v $(SYNTH_ECO_FILES)
	mkdir -p $(ECO)/release_synth
	$(call synthesize_recorded,$@,$(ECO)/release_synth,constraints/meq_func.sdc,$(RTL10))
	cmp $(ECO)/release_synth/meq.v build/synth/meq.v

$(ECO)/synth/meq.v: $(ECO)/src/patched $(ECO)/release_synth/choices.txt constraints/meq_func.sdc
	mkdir -p $(ECO)/synth
	$(call synthesize_like,$(ECO)/release_synth/choices.txt,$(ECO)/synth,constraints/meq_func.sdc,$(ECO_RTL))

$(STAMPS)/eco_edit.sum: build/layout/eco.odb FORCE
	@$(call stamp,build/layout/eco.def build/layout/cts_scan_chains.tsv eco/edit.tcl $(ECO_FILES))

$(ECO)/layout/edit.odb: $(STAMPS)/eco_edit.sum
	mkdir -p $(ECO)/layout
	MEQ_LAYOUT_DIR=$(ECO)/layout $(call route,eco/edit.tcl,$(ECO)/layout/edit.log)

$(ECO)/layout/edit.def $(ECO)/layout/scan_chains.tsv: $(ECO)/layout/edit.odb ;

# Sign-off's extraction of the edited layout, which the hold stage reads.
$(STAMPS)/eco_rc.sum: $(ECO)/layout/edit.odb FORCE
	@$(call stamp,$(ECO)/layout/edit.def signoff/meq_eco.toml)

$(ECO)/rc/done: $(STAMPS)/eco_rc.sum
	signoff run signoff/meq_eco.toml -D layout=edit --only parasitics --out $(ECO)/rc
	touch $@

$(STAMPS)/eco_hold.sum: $(ECO)/rc/done FORCE
	@$(call stamp,$(ECO)/layout/edit.def $(ECO)/rc/parasitics/SS.spef $(ECO)/rc/parasitics/FF.spef \
	  eco/hold.tcl $(ECO_FILES))

$(ECO)/layout/eco.odb: $(STAMPS)/eco_hold.sum
	MEQ_LAYOUT_DIR=$(ECO)/layout $(call route,eco/hold.tcl,$(ECO)/layout/hold.log)

$(STAMPS)/eco_final.sum: $(ECO)/layout/eco.odb FORCE
	@$(call stamp,$(ECO)/layout/eco.def flow/final.tcl flow/settings.tcl $(ROUTER_FILES))

$(ECO)/layout/final.odb: $(STAMPS)/eco_final.sum
	MEQ_LAYOUT_DIR=$(ECO)/layout $(call route,flow/final.tcl,$(ECO)/layout/final.log)

$(ECO)/layout/final.def $(ECO)/layout/final.v $(ECO)/layout/final.spef $(ECO)/layout/clock_tree.rpt: \
  $(ECO)/layout/final.odb ;

$(ECO)/layout/final.gds: $(ECO)/layout/final.odb flow/gds.py
	MEQ_LAYOUT_DIR=$(ECO)/layout $(PYTHON_EXE) flow/gds.py

# Release 1.1's SPEF and timing views are made on sign-off's extraction of
# the final layout, so that the top reads the slack that sign-off reports.
# Release 1.0's views stay on the router's extraction, as released.
$(STAMPS)/eco_final_rc.sum: $(ECO)/layout/final.odb FORCE
	@$(call stamp,$(ECO)/layout/final.def signoff/meq_eco.toml)

$(ECO)/final_rc/done: $(STAMPS)/eco_final_rc.sum
	signoff run signoff/meq_eco.toml --only parasitics --out $(ECO)/final_rc
	touch $@

ECO_RC := $(ECO)/final_rc/parasitics

$(ECO)/layout/meq.spef: $(ECO)/final_rc/done
	cp $(ECO_RC)/SS.spef $@

$(ECO)/layout/meq_%.lib: $(ECO)/layout/final.odb $(ECO)/final_rc/done flow/abstract.tcl
	MEQ_LAYOUT_DIR=$(ECO)/layout MEQ_SIGNOFF_RC=$(ECO_RC) MEQ_CORNER=$* \
	  $(call route,flow/abstract.tcl,$(ECO)/layout/abstract_$*.log)

$(ECO)/layout/meq.lef: $(ECO)/layout/meq_ss.lib

$(ECO)/layout/meq_func.sdc $(ECO)/layout/meq_shift.sdc: $(ECO)/layout/meq_%.sdc: \
  $(ECO)/layout/final.odb $(ECO)/final_rc/done flow/mode_sdc.tcl constraints/meq_%.sdc
	MEQ_LAYOUT_DIR=$(ECO)/layout MEQ_SIGNOFF_RC=$(ECO_RC) MEQ_MODE=$* \
	  $(call route,flow/mode_sdc.tcl,$(ECO)/layout/mode_sdc_$*.log)

$(ECO)/layout/final.png: $(ECO)/layout/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MEQ_LAYOUT_DIR=$(ECO)/layout MEQ_STAGE=final openroad -exit -no_init flow/picture.tcl > $(ECO)/layout/picture.log 2>&1

eco-views: $(ECO)/layout/final.gds $(ECO)/layout/meq.lef $(ECO)/layout/meq_ss.lib $(ECO)/layout/meq_ff.lib \
  $(ECO)/layout/final.v $(ECO)/layout/meq.spef $(ECO)/layout/meq_func.sdc $(ECO)/layout/meq_shift.sdc

# Sign-off's slack of the final layout in every mode and corner, which the
# read-back of release 1.1 must give to within 1 ps. The whole sign-off run
# passes its own report instead.
$(STAMPS)/eco_slack.sum: $(ECO)/layout/final.odb FORCE
	@$(call stamp,$(ECO)/layout/final.def signoff/meq_eco.toml signoff/meq.limits.toml $(SDC))

$(ECO)/so-slack/report.json: $(STAMPS)/eco_slack.sum
	signoff run signoff/meq_eco.toml --only slack --out $(ECO)/so-slack

ECO_SIGNOFF_REPORT ?= $(ECO)/so-slack/report.json

eco-check-views: eco-views $(ECO_SIGNOFF_REPORT)
	MEQ_LAYOUT_DIR=$(ECO)/layout MEQ_SPEF_VIEW=meq.spef \
	  $(call route,scripts/check_views.tcl,$(ECO)/layout/check_views.log)
	$(call check_logs,$(ECO)/layout/check_views.log)
	python3 scripts/check_views.py --report $(ECO)/layout/check_views.rpt --signoff $(ECO_SIGNOFF_REPORT)

$(ECO)/layout/eco.png: $(ECO)/layout/final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen MEQ_LAYOUT_DIR=$(ECO)/layout openroad -exit -no_init eco/picture.tcl > $(ECO)/layout/eco_picture.log 2>&1

eco-pictures: $(ECO)/layout/final.png $(ECO)/layout/eco.png

# PICTURES FOR THE DOCUMENTS
# Scaled and cut to 32 colours with ImageMagick, so that the committed files
# stay small. Run by hand after a layout change, and commit the result.
doc-images: build/layout/final.png $(ECO)/layout/eco.png build/power/layout/final.png build/fast/layout/final.png
	convert build/layout/final.png -resize 900x -colors 32 doc/images/layout.png
	convert $(ECO)/layout/eco.png -resize 50% -colors 32 doc/images/eco.png
	convert $(PWR)/layout/final.png -resize 900x -colors 32 doc/images/layout_1_2.png
	convert $(FST)/layout/final.png -resize 900x -colors 32 doc/images/layout_1_3.png

# OWN CHECKS OF THE ECO
eco-scan-sim: $(ECO)/layout/final.v $(ECO)/layout/scan_chains.tsv
	python3 scripts/scan_shift_sim.py --netlist $(ECO)/layout/final.v --chains $(ECO)/layout/scan_chains.tsv \
	  $(addprefix --model ,$(wildcard $(ECO)/src/tb/models/fakeram*.sv)) $(addprefix --liberty ,$(CELL_LIBS)) \
	  --work $(ECO)/checks/scan -- $(call simulator_command,$(ECO)/checks/scan/files.f,meq_scan_tb)

eco-xprop: $(ECO)/src/patched
	python3 scripts/xprop_sim.py --design eco/design.json --work $(ECO)/checks/xprop -- \
	  $(call simulator_command,$(ECO)/checks/xprop/files.f,meq_xprop_tb)

eco-slvt: $(ECO)/layout/final.def
	python3 scripts/check_slvt.py $< --macro fakeram7_256x32 --macro fakeram_256x128

eco-clock-tree: $(ECO)/layout/clock_tree.rpt
	python3 scripts/check_clock_tree.py $<

eco-bench-figures: $(ECO)/sim/workload.passed
	python3 scripts/check_bench_figures.py $(ECO)/sim/workload.log

# The top keeps its floorplan, so the ECO's pins must equal release 1.0's.
eco-lef-pins: build/layout/meq.lef $(ECO)/layout/meq.lef
	python3 scripts/compare_lef_pins.py build/layout/meq.lef $(ECO)/layout/meq.lef

# The lanes are untouched by the ECO, so every lane register must keep release
# 1.0's fan-in cone, cell for cell (buffers and delay cells aside). Release
# 1.0's sign-off proved those cones against its synthesis.
eco-lane-cones: build/layout/final.v $(ECO)/layout/final.v
	python3 scripts/compare_cones.py build/layout/final.v $(ECO)/layout/final.v 'g_lane*'

eco-own-checks: eco-scan-sim eco-xprop eco-slvt eco-clock-tree eco-bench-figures eco-check-views eco-lef-pins \
  eco-lane-cones

$(ECO)/layout/scan_enable_%.rpt: $(ECO)/layout/final.odb $(ECO)/layout/final.spef scripts/report_scan_enable.tcl
	MEQ_LAYOUT_DIR=$(ECO)/layout MEQ_CORNER=$* $(call route,scripts/report_scan_enable.tcl,$(ECO)/layout/scan_enable_$*.log)

eco-scan-enable-report: $(ECO)/layout/scan_enable_ss.rpt $(ECO)/layout/scan_enable_ff.rpt

eco-route-logs: $(ECO)/layout/final.odb
	$(call check_logs,$(ECO)/layout/edit.log $(ECO)/layout/hold.log $(ECO)/layout/final.log)

# RELEASE 1.2
# Release 1.1's function, with release 1.2's power changes, laid out anew
# from its own synthesis at release 1.0's outline and pins. The flow is
# release 1.0's up to the repair on the router's extraction; then sign-off
# extracts the layout, and the last hold padding and setup check run on its
# files before fill.
PWR := build/power
PWR_ENV = MEQ_LAYOUT_DIR=$(PWR)/layout MEQ_NETLIST=$(PWR)/synth/meq.v MEQ_PIN_TABLE=$(PWR_PINS)

# Release 1.0's signal pins, as release 1.0's floorplan takes them.
# Sign-off's frozen check holds release 1.2's pins to release 1.0's final
# DEF. make pin-table writes the table again from that DEF.
PWR_PINS := $(PINS10)

pin-table: build/layout/final.def
	python3 scripts/pin_table.py build/layout/final.def > $(PWR_PINS)

$(STAMPS)/power_synth.sum: FORCE
	@$(call stamp,$(RTL) constraints/meq_func.sdc $(SYNTH_FILES))

$(PWR)/synth/meq.v: $(STAMPS)/power_synth.sum
	mkdir -p $(PWR)/synth
	$(call synthesize,$(PWR)/synth,constraints/meq_func.sdc,$(RTL))

# The power window's switching activity of the synthesized netlist, which
# the placement stage reads to report power, and the stage after detailed
# routing to give spare setup slack back as power.
PWR_ACTIVITY := $(PWR)/activity/window.saif
ACTIVITY_THREADS ?= 8

$(STAMPS)/power_activity.sum: $(PWR)/synth/meq.v FORCE
	@$(call stamp,$(PWR)/synth/meq.v scripts/window_activity.py scripts/cell_models.py signoff/window.toml \
	  tb/meq_model_pkg.sv tb/meq_tb.sv $(wildcard tb/models/fakeram*.sv))

$(PWR_ACTIVITY): $(STAMPS)/power_activity.sum
	rm -rf $(PWR)/activity
	python3 scripts/window_activity.py --netlist $(PWR)/synth/meq.v $(addprefix --liberty ,$(CELL_LIBS)) \
	  $(addprefix --model ,$(wildcard tb/models/fakeram*.sv)) --bench tb/meq_model_pkg.sv --bench tb/meq_tb.sv \
	  --work $(PWR)/activity --threads $(ACTIVITY_THREADS)

power-activity: $(PWR_ACTIVITY)

# Arguments: stage, database before it, activity file if the stage reads one.
define power_stage
$(STAMPS)/power_$(1).sum: $(2) $(3) FORCE
	@$$(call stamp,$(2) $(3) flow/settings.tcl flow/$(1).tcl $(SDC) $(ROUTER_FILES))

$(PWR)/layout/$(1).odb: $(STAMPS)/power_$(1).sum
	mkdir -p $(PWR)/layout
	$(PWR_ENV) $(if $(3),MEQ_ACTIVITY=$(3)) $$(call route,flow/$(1).tcl,$(PWR)/layout/$(1).log)
endef

$(eval $(call power_stage,floorplan,$(PWR)/synth/meq.v $(PWR_PINS)))
$(eval $(call power_stage,scan_swap,$(PWR)/layout/floorplan.odb))
$(eval $(call power_stage,pdn,$(PWR)/layout/scan_swap.odb))
$(eval $(call power_stage,slice_plan,$(PWR)/layout/pdn.odb))
$(eval $(call power_stage,global_place,$(PWR)/layout/slice_plan.odb))
$(eval $(call power_stage,scan_stitch,$(PWR)/layout/global_place.odb))
$(eval $(call power_stage,detail_place,$(PWR)/layout/scan_stitch.odb))
$(eval $(call power_stage,repair,$(PWR)/layout/detail_place.odb,$(PWR_ACTIVITY)))
$(eval $(call power_stage,cts,$(PWR)/layout/repair.odb))
$(eval $(call power_stage,global_route,$(PWR)/layout/cts.odb))
$(eval $(call power_stage,detail_route,$(PWR)/layout/global_route.odb))
$(eval $(call power_stage,eco,$(PWR)/layout/detail_route.odb,$(PWR_ACTIVITY)))
$(eval $(call power_stage,clock_balance,$(PWR)/layout/eco.odb))

power-place: $(PWR)/layout/repair.odb

$(PWR)/layout/repair.def: $(PWR)/layout/repair.odb ;
$(PWR)/layout/cts_scan_chains.tsv: $(PWR)/layout/cts.odb ;
$(PWR)/layout/eco.def: $(PWR)/layout/eco.odb ;
$(PWR)/layout/clock_balance.def: $(PWR)/layout/clock_balance.odb ;
$(PWR)/layout/hold.def: $(PWR)/layout/hold.odb ;

# Sign-off's extraction of the routed layout, on which the last hold
# padding and setup check run.
$(STAMPS)/power_rc.sum: $(PWR)/layout/clock_balance.odb FORCE
	@$(call stamp,$(PWR)/layout/clock_balance.def signoff/meq_power.toml)

$(PWR)/rc/done: $(STAMPS)/power_rc.sum
	signoff run signoff/meq_power.toml -D layout=clock_balance --only parasitics --out $(PWR)/rc
	touch $@

$(STAMPS)/power_hold.sum: $(PWR)/rc/done FORCE
	@$(call stamp,$(PWR)/layout/clock_balance.def $(PWR)/rc/parasitics/SS.spef $(PWR)/rc/parasitics/FF.spef \
	  flow/hold.tcl flow/settle.tcl flow/settle_check.tcl eco/common.tcl tools/eco_hooks.tcl flow/settings.tcl signoff/meq_power.toml \
	  $(SDC) $(ROUTER_FILES))

# Once the hold cells are routed, sign-off extracts the stage again and
# flow/settle_check.tcl times each mode and corner on that extraction in a
# session of its own, as sign-off does (OpenROAD, because the router picks
# other reference registers for the port budgets). flow/settle.tcl repairs
# and routes the ends under the floors, for at most three rounds, and the
# last round must find none. The final layout is checked the same way.
PWR_SETTLE_ROUNDS := 3

# Arguments: stage, folder of sign-off's extraction, layout folder, more
# settings of the environment. Leaves the ends under the floors in
# LAYOUT/STAGE_misses.txt.
define settle_check
	rm -f $(3)/$(1)_misses.txt; \
	for scene in func_ss func_ff shift_ss shift_ff; do \
	  $(4) MEQ_LAYOUT_DIR=$(3) MEQ_SETTLE_STAGE=$(1) MEQ_SIGNOFF_RC=$(2)/parasitics \
	    MEQ_SIGNOFF_LIBERTY=$(2)/liberty MEQ_MODE=$${scene%_*} MEQ_CORNER=$${scene#*_} \
	    MEQ_MISSES=$(3)/$(1)_$$scene.misses \
	    openroad -no_splash -no_init -threads 4 -exit flow/settle_check.tcl \
	    > $(3)/settle_check_$(1)_$$scene.log 2>&1 || exit 1; \
	  $(call check_logs,$(3)/settle_check_$(1)_$$scene.log) || exit 1; \
	  cat $(3)/$(1)_$$scene.misses >> $(3)/$(1)_misses.txt || exit 1; \
	done
endef

$(PWR)/layout/hold.odb: $(STAMPS)/power_hold.sum
	rm -f $(PWR)/layout/settle_*.log
	$(PWR_ENV) MEQ_SIGNOFF_RC=$(PWR)/rc/parasitics $(call route,flow/hold.tcl,$(PWR)/layout/hold.log)
	for round in $$(seq $(PWR_SETTLE_ROUNDS)); do \
	  signoff run signoff/meq_power.toml -D layout=hold --only parasitics --out $(PWR)/hold_rc || exit 1; \
	  $(call settle_check,hold,$(PWR)/hold_rc,$(PWR)/layout); \
	  if [ ! -s $(PWR)/layout/hold_misses.txt ]; then echo "hold stage settled in round $$round"; exit 0; fi; \
	  cat $(PWR)/layout/hold_misses.txt; \
	  [ $$round -lt $(PWR_SETTLE_ROUNDS) ] || { echo "hold stage not settled after $$round rounds"; exit 1; }; \
	  $(PWR_ENV) MEQ_SIGNOFF_RC=$(PWR)/hold_rc/parasitics MEQ_SETTLE_STAGE=hold \
	    MEQ_MISSES=$(PWR)/layout/hold_misses.txt $(call route,flow/settle.tcl,$(PWR)/layout/settle_$$round.log) || exit 1; \
	done

$(STAMPS)/power_final.sum: $(PWR)/layout/hold.odb FORCE
	@$(call stamp,$(PWR)/layout/hold.def flow/final.tcl flow/settings.tcl $(ROUTER_FILES))

$(PWR)/layout/final.odb: $(STAMPS)/power_final.sum
	$(PWR_ENV) MEQ_FINAL_FROM=hold $(call route,flow/final.tcl,$(PWR)/layout/final.log)

$(PWR)/layout/final.def $(PWR)/layout/final.v $(PWR)/layout/final.spef $(PWR)/layout/clock_tree.rpt: \
  $(PWR)/layout/final.odb ;

power-route: $(PWR)/layout/final.odb

$(PWR)/layout/final.gds: $(PWR)/layout/final.odb flow/gds.py
	MEQ_LAYOUT_DIR=$(PWR)/layout $(PYTHON_EXE) flow/gds.py

# Views on sign-off's extraction of the final layout, as for release 1.1.
$(STAMPS)/power_final_rc.sum: $(PWR)/layout/final.odb FORCE
	@$(call stamp,$(PWR)/layout/final.def signoff/meq_power.toml)

# The last setup and hold check of the final layout, on this extraction.
$(PWR)/final_rc/done: $(STAMPS)/power_final_rc.sum flow/settle_check.tcl
	signoff run signoff/meq_power.toml --only parasitics --out $(PWR)/final_rc
	$(call settle_check,final,$(PWR)/final_rc,$(PWR)/layout)
	if [ -s $(PWR)/layout/final_misses.txt ]; then cat $(PWR)/layout/final_misses.txt; exit 1; fi
	touch $@

PWR_RC := $(PWR)/final_rc/parasitics

$(PWR)/layout/meq.spef: $(PWR)/final_rc/done
	cp $(PWR_RC)/SS.spef $@

$(PWR)/layout/meq_%.lib: $(PWR)/layout/final.odb $(PWR)/final_rc/done flow/abstract.tcl
	MEQ_LAYOUT_DIR=$(PWR)/layout MEQ_SIGNOFF_RC=$(PWR_RC) MEQ_CORNER=$* \
	  $(call route,flow/abstract.tcl,$(PWR)/layout/abstract_$*.log)

$(PWR)/layout/meq.lef: $(PWR)/layout/meq_ss.lib

# One constraint view for each mode and corner, each written in a session
# of its corner alone, so that its port budgets count from the register that
# sign-off picks at that corner. OpenROAD writes them, because it times as
# sign-off does and the router picked other registers.
PWR_SDC_VIEWS := $(foreach mode,func shift,$(foreach corner,ss ff,$(PWR)/layout/meq_$(mode)_$(corner).sdc))

$(PWR_SDC_VIEWS): $(PWR)/layout/meq_%.sdc: $(PWR)/layout/final.def $(PWR)/final_rc/done flow/corner_sdc.tcl \
  flow/settings.tcl $(SDC)
	MEQ_LAYOUT_DIR=$(PWR)/layout MEQ_SIGNOFF_RC=$(PWR_RC) MEQ_SIGNOFF_LIBERTY=$(PWR)/final_rc/liberty \
	  MEQ_MODE=$(word 1,$(subst _, ,$*)) MEQ_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -no_splash -no_init -threads 4 -exit flow/corner_sdc.tcl > $(PWR)/layout/corner_sdc_$*.log 2>&1
	$(call check_logs,$(PWR)/layout/corner_sdc_$*.log)

power-views: $(PWR)/layout/final.gds $(PWR)/layout/meq.lef $(PWR)/layout/meq_ss.lib $(PWR)/layout/meq_ff.lib \
  $(PWR)/layout/final.v $(PWR)/layout/meq.spef $(PWR_SDC_VIEWS)

$(STAMPS)/power_slack.sum: $(PWR)/layout/final.odb FORCE
	@$(call stamp,$(PWR)/layout/final.def signoff/meq_power.toml signoff/meq.limits.toml $(SDC))

$(PWR)/so-slack/report.json: $(STAMPS)/power_slack.sum
	signoff run signoff/meq_power.toml --only slack --out $(PWR)/so-slack

PWR_SIGNOFF_REPORT ?= $(PWR)/so-slack/report.json

# Each corner is read back in a session of its own, as sign-off times it.
power-check-views: power-views $(PWR_SIGNOFF_REPORT)
	rm -f $(PWR)/layout/check_views_ss.rpt $(PWR)/layout/check_views_ff.rpt
	MEQ_LAYOUT_DIR=$(PWR)/layout MEQ_SPEF_VIEW=meq.spef MEQ_VIEW_CORNER=ss \
	  $(call route,scripts/check_views.tcl,$(PWR)/layout/check_views_ss.log)
	MEQ_LAYOUT_DIR=$(PWR)/layout MEQ_SPEF_VIEW=meq.spef MEQ_VIEW_CORNER=ff \
	  $(call route,scripts/check_views.tcl,$(PWR)/layout/check_views_ff.log)
	$(call check_logs,$(PWR)/layout/check_views_ss.log $(PWR)/layout/check_views_ff.log)
	python3 scripts/check_views.py --report $(PWR)/layout/check_views_ss.rpt --report $(PWR)/layout/check_views_ff.rpt \
	  --signoff $(PWR_SIGNOFF_REPORT)

# Each scan input's path to the first flop of its chain on sign-off's
# extraction: distance, wire, repeaters and slack in the functional mode.
power-scan-input-report: $(PWR)/final_rc/done scripts/report_scan_inputs.tcl
	MEQ_LAYOUT_DIR=$(PWR)/layout MEQ_SIGNOFF_RC=$(PWR_RC) MEQ_REPORT=$(PWR)/layout/scan_inputs.tsv \
	  $(call route,scripts/report_scan_inputs.tcl,$(PWR)/layout/scan_inputs.log)
	cat $(PWR)/layout/scan_inputs.tsv

eco-scan-input-report: $(ECO)/final_rc/done scripts/report_scan_inputs.tcl
	MEQ_LAYOUT_DIR=$(ECO)/layout MEQ_SIGNOFF_RC=$(ECO)/final_rc/parasitics MEQ_REPORT=$(ECO)/layout/scan_inputs.tsv \
	  $(call route,scripts/report_scan_inputs.tcl,$(ECO)/layout/scan_inputs.log)
	cat $(ECO)/layout/scan_inputs.tsv

$(PWR)/layout/final.png: $(PWR)/layout/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MEQ_LAYOUT_DIR=$(PWR)/layout MEQ_STAGE=final openroad -exit -no_init flow/picture.tcl > $(PWR)/layout/picture.log 2>&1

$(PWR)/layout/global_route_congestion.png: $(PWR)/layout/global_route.odb flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen MEQ_LAYOUT_DIR=$(PWR)/layout openroad -exit -no_init flow/congestion.tcl > $(PWR)/layout/congestion.log 2>&1

power-pictures: $(PWR)/layout/final.png $(PWR)/layout/global_route_congestion.png

power-route-logs: $(PWR)/layout/final.odb
	$(call check_logs,$(addprefix $(PWR)/layout/,$(STAGES:%=%.log) $(ROUTE_STAGES:%=%.log) clock_balance.log hold.log) \
	  $(wildcard $(PWR)/layout/settle_*.log))

# The bench of release 1.1, locked, with the checks inside the design that
# the make runs add (tb/meq_tb.f). A failing run prints its first errors.
PWR_TESTS := $(TESTS) mask_streams mask_apply_reset reset_after_handshake
PWR_BENCH := tb/meq_tb.f
PWR_BENCH_FILES = $(PWR_BENCH) $(wildcard tb/*.sv tb/models/*.sv)

$(STAMPS)/power_bench.sum: FORCE
	@$(call stamp,$(RTL) $(PWR_BENCH_FILES))

$(PWR)/sim/%.passed: $(STAMPS)/power_bench.sum
	mkdir -p $(PWR)/sim
	$(call simulate,$(PWR_BENCH),meq_tb,$*,$(PWR)/sim/$*.log) || { grep -m 5 ERROR $(PWR)/sim/$*.log; exit 1; }
	grep -q "BENCH PASS" $(PWR)/sim/$*.log || { grep -m 5 ERROR $(PWR)/sim/$*.log; exit 1; }
	touch $@

$(PWR)/verilator/meq_tb: $(STAMPS)/power_bench.sum
	mkdir -p $(PWR)/verilator
	$(call verilate,$(PWR_BENCH),meq_tb,$(PWR)/verilator)

$(PWR)/verilator/%.passed: $(PWR)/verilator/meq_tb
	$(PWR)/verilator/meq_tb +test=$* > $(PWR)/verilator/$*.log 2>&1 || { grep -m 5 ERROR $(PWR)/verilator/$*.log; exit 1; }
	grep -q "BENCH PASS" $(PWR)/verilator/$*.log || { grep -m 5 ERROR $(PWR)/verilator/$*.log; exit 1; }
	touch $@

power-sim: $(PWR_TESTS:%=$(PWR)/sim/%.passed) $(PWR_TESTS:%=$(PWR)/verilator/%.passed)

# POWER WINDOW
# The locked bench's workload run with a probe bound in from outside, which
# prints the times of the first output symbol and the last input bin. These
# are written by hand into signoff/window.toml, with this line beside them.
$(PWR)/window/meq_tb: $(STAMPS)/power_bench.sum scripts/power_window.sv
	mkdir -p $(PWR)/window
	grep -v '_check.sv$$' $(PWR_BENCH) > $(PWR)/window/files.f
	echo scripts/power_window.sv >> $(PWR)/window/files.f
	$(call verilate,$(PWR)/window/files.f,meq_tb,$(PWR)/window)

power-window: $(PWR)/window/meq_tb
	$(PWR)/window/meq_tb +test=workload > $(PWR)/window/workload.log 2>&1
	grep -q "BENCH PASS" $(PWR)/window/workload.log
	grep "^WINDOW" $(PWR)/window/workload.log

# EQUIVALENCE OF RELEASE 1.2
# The placed netlist against rtl/, as for release 1.0.
$(STAMPS)/power_equiv.sum: $(PWR)/layout/repair.v $(PWR)/synth/meq.v FORCE
	@$(call stamp,$(PWR)/layout/repair.v $(RTL) $(EQUIV_FILES))

$(PWR)/equiv/equivalent: $(STAMPS)/power_equiv.sum
	$(call prove_equivalence,$(PWR)/layout/repair.v,$(PWR)/equiv,$(RTL),$(PWR)/synth)
	touch $@

$(PWR)/layout/%.v: $(PWR)/layout/%.odb scripts/write_netlist.tcl
	MEQ_LAYOUT_DIR=$(PWR)/layout MEQ_STAGE=$* $(call route,scripts/write_netlist.tcl,$(PWR)/layout/$*.netlist.log)

power-equiv: $(PWR)/equiv/equivalent

# The early sign-off takes every core of the host unless EARLY_CORES bounds it.
EARLY_CORES ?=

power-early: $(PWR)/layout/repair.def
	signoff run signoff/meq_power.toml --early $(PWR)/layout/repair.def $(if $(EARLY_CORES),-j $(EARLY_CORES)) \
	  --out $(PWR)/signoff-early

# OWN CHECKS OF RELEASE 1.2
power-scan-sim: $(PWR)/layout/final.v $(PWR)/layout/cts_scan_chains.tsv
	python3 scripts/scan_shift_sim.py --netlist $(PWR)/layout/final.v --chains $(PWR)/layout/cts_scan_chains.tsv \
	  $(addprefix --model ,$(wildcard tb/models/fakeram*.sv)) $(addprefix --liberty ,$(CELL_LIBS)) \
	  --work $(PWR)/checks/scan -- $(call simulator_command,$(PWR)/checks/scan/files.f,meq_scan_tb)

power-xprop:
	python3 scripts/xprop_sim.py --design design.json --models 'tb/models/*.sv' --work $(PWR)/checks/xprop -- \
	  $(call simulator_command,$(PWR)/checks/xprop/files.f,meq_xprop_tb)

power-slvt: $(PWR)/layout/final.def
	python3 scripts/check_slvt.py $< --macro fakeram7_256x32 --macro fakeram_256x128

power-clock-tree: $(PWR)/layout/clock_tree.rpt
	python3 scripts/check_clock_tree.py $<

power-bench-figures: $(PWR)/sim/workload.passed
	python3 scripts/check_bench_figures.py $(PWR)/sim/workload.log

# The top keeps its floorplan, so release 1.2's pins must equal release 1.0's.
power-lef-pins: build/layout/meq.lef $(PWR)/layout/meq.lef
	python3 scripts/compare_lef_pins.py build/layout/meq.lef $(PWR)/layout/meq.lef

power-floorplan: $(PWR)/layout/final.def
	python3 scripts/check_floorplan.py --def $(PWR)/layout/final.def --sites $(PWR)/layout/slice_sites.tsv

power-flow-logs: $(PWR)/layout/repair.odb
	$(call check_logs,$(STAGES:%=$(PWR)/layout/%.log))

power-floorplan-placed: $(PWR)/layout/repair.def
	python3 scripts/check_floorplan.py --def $(PWR)/layout/repair.def --sites $(PWR)/layout/slice_sites.tsv

power-own-checks: power-scan-sim power-xprop power-slvt power-clock-tree power-bench-figures power-check-views \
  power-lef-pins power-floorplan

# RELEASE 1.3
# Release 1.1's function, cycle for cycle, as a speed grade: clk at 0.833 ns
# (constraints/meq_fast_func.sdc), laid out anew at release 1.0's outline and
# pins. Its sources are rtl/ with the files of releases/1.3/rtl in place of
# those of the same name, so that release 1.2's sources stay as they are. The
# flow is release 1.2's without the power recovery, and its last hold padding
# and setup check run on sign-off's extraction as release 1.2's do.
FST := build/fast
REL13 := releases/1.3
FST_NEW := $(sort $(wildcard $(REL13)/rtl/*.sv))
FST_RTL := $(filter-out $(addprefix rtl/,$(notdir $(FST_NEW))),$(RTL)) $(FST_NEW)
FST_SDC := constraints/meq_fast_func.sdc
FST_SDCS := $(FST_SDC) constraints/meq_shift.sdc
FST_ENV = MEQ_LAYOUT_DIR=$(FST)/layout MEQ_NETLIST=$(FST)/synth/meq.v MEQ_PIN_TABLE=$(PWR_PINS) MEQ_SDC=$(FST_SDC) \
  MEQ_RELEASE=1.3

$(STAMPS)/fast_synth.sum: FORCE
	@$(call stamp,$(FST_RTL) $(FST_SDC) $(SYNTH_FILES))

$(FST)/synth/meq.v: $(STAMPS)/fast_synth.sum
	mkdir -p $(FST)/synth
	$(call synthesize,$(FST)/synth,$(FST_SDC),$(FST_RTL))

fast-synth: $(FST)/synth/meq.v

# Arguments: stage, database before it.
define fast_stage
$(STAMPS)/fast_$(1).sum: $(2) FORCE
	@$$(call stamp,$(2) flow/settings.tcl flow/$(1).tcl $(FST_SDCS) $(ROUTER_FILES))

$(FST)/layout/$(1).odb: $(STAMPS)/fast_$(1).sum
	mkdir -p $(FST)/layout
	$(FST_ENV) $$(call route,flow/$(1).tcl,$(FST)/layout/$(1).log)
endef

$(eval $(call fast_stage,floorplan,$(FST)/synth/meq.v $(PWR_PINS)))
$(eval $(call fast_stage,scan_swap,$(FST)/layout/floorplan.odb))
$(eval $(call fast_stage,pdn,$(FST)/layout/scan_swap.odb))
$(eval $(call fast_stage,slice_plan,$(FST)/layout/pdn.odb))
$(eval $(call fast_stage,global_place,$(FST)/layout/slice_plan.odb))
$(eval $(call fast_stage,scan_stitch,$(FST)/layout/global_place.odb))
$(eval $(call fast_stage,detail_place,$(FST)/layout/scan_stitch.odb))
$(eval $(call fast_stage,repair,$(FST)/layout/detail_place.odb))
$(eval $(call fast_stage,cts,$(FST)/layout/repair.odb))
$(eval $(call fast_stage,global_route,$(FST)/layout/cts.odb))
$(eval $(call fast_stage,detail_route,$(FST)/layout/global_route.odb))
$(eval $(call fast_stage,eco,$(FST)/layout/detail_route.odb))
$(eval $(call fast_stage,clock_balance,$(FST)/layout/eco.odb))

fast-place: $(FST)/layout/repair.odb
fast-global-route: $(FST)/layout/global_route.odb

$(FST)/layout/repair.def: $(FST)/layout/repair.odb ;
$(FST)/layout/cts_scan_chains.tsv: $(FST)/layout/cts.odb ;
$(FST)/layout/eco.def: $(FST)/layout/eco.odb ;
$(FST)/layout/clock_balance.def: $(FST)/layout/clock_balance.odb ;
$(FST)/layout/hold.def: $(FST)/layout/hold.odb ;

# THE GAP
# Every endpoint's setup slack after the clock tree, with clocks propagated
# and placement's wire estimate, and at global route on the router's
# estimate of the routed wires, sorted by unit and kind of path
# (scripts/gap.py).
$(FST)/gap/%.tsv: $(FST)/layout/%.odb scripts/report_gap.tcl
	mkdir -p $(FST)/gap
	$(FST_ENV) MEQ_STAGE=$* MEQ_REPORT=$@ $(call route,scripts/report_gap.tcl,$(FST)/gap/$*.log)

fast-gap: $(FST)/gap/cts.tsv $(FST)/gap/global_route.tsv scripts/gap.py
	python3 scripts/gap.py --period 833 $(FST)/gap/cts.tsv $(FST)/gap/global_route.tsv

# Sign-off's extraction of the routed layout, on which the last hold
# padding and setup check run, as for release 1.2.
$(STAMPS)/fast_rc.sum: $(FST)/layout/clock_balance.odb FORCE
	@$(call stamp,$(FST)/layout/clock_balance.def signoff/meq_fast.toml)

$(FST)/rc/done: $(STAMPS)/fast_rc.sum
	signoff run signoff/meq_fast.toml -D layout=clock_balance --only parasitics --out $(FST)/rc
	touch $@

$(STAMPS)/fast_hold.sum: $(FST)/rc/done FORCE
	@$(call stamp,$(FST)/layout/clock_balance.def $(FST)/rc/parasitics/SS.spef $(FST)/rc/parasitics/FF.spef \
	  flow/hold.tcl flow/settle.tcl flow/settle_check.tcl eco/common.tcl tools/eco_hooks.tcl flow/settings.tcl \
	  signoff/meq_fast.toml $(FST_SDCS) $(ROUTER_FILES))

FST_CHECK_ENV := MEQ_SDC=$(FST_SDC)

$(FST)/layout/hold.odb: $(STAMPS)/fast_hold.sum
	rm -f $(FST)/layout/settle_*.log
	$(FST_ENV) MEQ_SIGNOFF_RC=$(FST)/rc/parasitics $(call route,flow/hold.tcl,$(FST)/layout/hold.log)
	for round in $$(seq $(PWR_SETTLE_ROUNDS)); do \
	  signoff run signoff/meq_fast.toml -D layout=hold --only parasitics --out $(FST)/hold_rc || exit 1; \
	  $(call settle_check,hold,$(FST)/hold_rc,$(FST)/layout,$(FST_CHECK_ENV)); \
	  if [ ! -s $(FST)/layout/hold_misses.txt ]; then echo "hold stage settled in round $$round"; exit 0; fi; \
	  cat $(FST)/layout/hold_misses.txt; \
	  [ $$round -lt $(PWR_SETTLE_ROUNDS) ] || { echo "hold stage not settled after $$round rounds"; exit 1; }; \
	  $(FST_ENV) MEQ_SIGNOFF_RC=$(FST)/hold_rc/parasitics MEQ_SETTLE_STAGE=hold \
	    MEQ_MISSES=$(FST)/layout/hold_misses.txt $(call route,flow/settle.tcl,$(FST)/layout/settle_$$round.log) || exit 1; \
	done

$(STAMPS)/fast_final.sum: $(FST)/layout/hold.odb FORCE
	@$(call stamp,$(FST)/layout/hold.def flow/final.tcl flow/settings.tcl $(ROUTER_FILES))

$(FST)/layout/final.odb: $(STAMPS)/fast_final.sum
	$(FST_ENV) MEQ_FINAL_FROM=hold $(call route,flow/final.tcl,$(FST)/layout/final.log)

$(FST)/layout/final.def $(FST)/layout/final.v $(FST)/layout/final.spef $(FST)/layout/clock_tree.rpt: \
  $(FST)/layout/final.odb ;

fast-route: $(FST)/layout/final.odb

$(FST)/layout/final.gds: $(FST)/layout/final.odb flow/gds.py
	MEQ_LAYOUT_DIR=$(FST)/layout $(PYTHON_EXE) flow/gds.py

$(STAMPS)/fast_final_rc.sum: $(FST)/layout/final.odb FORCE
	@$(call stamp,$(FST)/layout/final.def signoff/meq_fast.toml)

# The last setup and hold check of the final layout, on this extraction.
$(FST)/final_rc/done: $(STAMPS)/fast_final_rc.sum flow/settle_check.tcl
	signoff run signoff/meq_fast.toml --only parasitics --out $(FST)/final_rc
	$(call settle_check,final,$(FST)/final_rc,$(FST)/layout,$(FST_CHECK_ENV))
	if [ -s $(FST)/layout/final_misses.txt ]; then cat $(FST)/layout/final_misses.txt; exit 1; fi
	touch $@

FST_RC := $(FST)/final_rc/parasitics

$(FST)/layout/meq.spef: $(FST)/final_rc/done
	cp $(FST_RC)/SS.spef $@

$(FST)/layout/meq_%.lib: $(FST)/layout/final.odb $(FST)/final_rc/done flow/abstract.tcl
	$(FST_ENV) MEQ_SIGNOFF_RC=$(FST_RC) MEQ_CORNER=$* $(call route,flow/abstract.tcl,$(FST)/layout/abstract_$*.log)

$(FST)/layout/meq.lef: $(FST)/layout/meq_ss.lib

FST_SDC_VIEWS := $(foreach mode,func shift,$(foreach corner,ss ff,$(FST)/layout/meq_$(mode)_$(corner).sdc))

$(FST_SDC_VIEWS): $(FST)/layout/meq_%.sdc: $(FST)/layout/final.def $(FST)/final_rc/done flow/corner_sdc.tcl \
  flow/settings.tcl $(FST_SDCS)
	$(FST_ENV) MEQ_SIGNOFF_RC=$(FST_RC) MEQ_SIGNOFF_LIBERTY=$(FST)/final_rc/liberty \
	  MEQ_MODE=$(word 1,$(subst _, ,$*)) MEQ_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -no_splash -no_init -threads 4 -exit flow/corner_sdc.tcl > $(FST)/layout/corner_sdc_$*.log 2>&1
	$(call check_logs,$(FST)/layout/corner_sdc_$*.log)

fast-views: $(FST)/layout/final.gds $(FST)/layout/meq.lef $(FST)/layout/meq_ss.lib $(FST)/layout/meq_ff.lib \
  $(FST)/layout/final.v $(FST)/layout/meq.spef $(FST_SDC_VIEWS)

$(STAMPS)/fast_slack.sum: $(FST)/layout/final.odb FORCE
	@$(call stamp,$(FST)/layout/final.def signoff/meq_fast.toml signoff/meq_fast.limits.toml $(FST_SDCS))

$(FST)/so-slack/report.json: $(STAMPS)/fast_slack.sum
	signoff run signoff/meq_fast.toml --only slack --out $(FST)/so-slack

FST_SIGNOFF_REPORT ?= $(FST)/so-slack/report.json

fast-check-views: fast-views $(FST_SIGNOFF_REPORT)
	rm -f $(FST)/layout/check_views_ss.rpt $(FST)/layout/check_views_ff.rpt
	for corner in ss ff; do \
	  $(FST_ENV) MEQ_SPEF_VIEW=meq.spef MEQ_VIEW_CORNER=$$corner \
	    $(call route,scripts/check_views.tcl,$(FST)/layout/check_views_$$corner.log) || exit 1; \
	done
	$(call check_logs,$(FST)/layout/check_views_ss.log $(FST)/layout/check_views_ff.log)
	python3 scripts/check_views.py --report $(FST)/layout/check_views_ss.rpt --report $(FST)/layout/check_views_ff.rpt \
	  --limits signoff/meq_fast.limits.toml --signoff $(FST_SIGNOFF_REPORT)

fast-scan-input-report: $(FST)/final_rc/done scripts/report_scan_inputs.tcl
	$(FST_ENV) MEQ_SIGNOFF_RC=$(FST_RC) MEQ_REPORT=$(FST)/layout/scan_inputs.tsv \
	  $(call route,scripts/report_scan_inputs.tcl,$(FST)/layout/scan_inputs.log)
	cat $(FST)/layout/scan_inputs.tsv

$(FST)/layout/final.png: $(FST)/layout/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MEQ_LAYOUT_DIR=$(FST)/layout MEQ_STAGE=final openroad -exit -no_init flow/picture.tcl > $(FST)/layout/picture.log 2>&1

$(FST)/layout/global_route_congestion.png: $(FST)/layout/global_route.odb flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen MEQ_LAYOUT_DIR=$(FST)/layout openroad -exit -no_init flow/congestion.tcl > $(FST)/layout/congestion.log 2>&1

fast-pictures: $(FST)/layout/final.png $(FST)/layout/global_route_congestion.png

fast-flow-logs: $(FST)/layout/repair.odb
	$(call check_logs,$(STAGES:%=$(FST)/layout/%.log))

fast-route-logs: $(FST)/layout/final.odb
	$(call check_logs,$(addprefix $(FST)/layout/,$(STAGES:%=%.log) $(ROUTE_STAGES:%=%.log) clock_balance.log hold.log) \
	  $(wildcard $(FST)/layout/settle_*.log))

# The locked bench of release 1.1 at clk 0.833 ns, with the checks inside
# the design that the make runs add. The file list is release 1.2's with
# release 1.3's sources in place of those of the same name, and release
# 1.3's own checks at the end, after the model package that they import.
FST_PERIOD := +period_ns=0.833
FST_CHECKS := $(sort $(wildcard $(REL13)/tb/*_check.sv))

$(STAMPS)/fast_bench.sum: FORCE
	@$(call stamp,$(FST_RTL) $(PWR_BENCH_FILES) $(FST_CHECKS))

$(FST)/meq_tb.f: $(STAMPS)/fast_bench.sum
	mkdir -p $(FST)
	python3 scripts/file_list.py $(PWR_BENCH) $(FST_NEW) > $@
	printf '%s\n' $(FST_CHECKS) >> $@

$(FST)/sim/%.passed: $(FST)/meq_tb.f
	mkdir -p $(FST)/sim
	$(call simulate,$(FST)/meq_tb.f,meq_tb,$* $(FST_PERIOD),$(FST)/sim/$*.log) || { grep -m 5 ERROR $(FST)/sim/$*.log; exit 1; }
	grep -q "BENCH PASS" $(FST)/sim/$*.log || { grep -m 5 ERROR $(FST)/sim/$*.log; exit 1; }
	touch $@

$(FST)/verilator/meq_tb: $(FST)/meq_tb.f
	mkdir -p $(FST)/verilator
	$(call verilate,$(FST)/meq_tb.f,meq_tb,$(FST)/verilator)

$(FST)/verilator/%.passed: $(FST)/verilator/meq_tb
	$(FST)/verilator/meq_tb +test=$* $(FST_PERIOD) > $(FST)/verilator/$*.log 2>&1 || { grep -m 5 ERROR $(FST)/verilator/$*.log; exit 1; }
	grep -q "BENCH PASS" $(FST)/verilator/$*.log || { grep -m 5 ERROR $(FST)/verilator/$*.log; exit 1; }
	touch $@

fast-sim: $(PWR_TESTS:%=$(FST)/sim/%.passed) $(PWR_TESTS:%=$(FST)/verilator/%.passed)

# The power window at 0.833 ns, kept in signoff/window_fast.toml.
$(FST)/window/meq_tb: $(FST)/meq_tb.f scripts/power_window.sv
	mkdir -p $(FST)/window
	grep -v '_check.sv$$' $(FST)/meq_tb.f > $(FST)/window/files.f
	echo scripts/power_window.sv >> $(FST)/window/files.f
	$(call verilate,$(FST)/window/files.f,meq_tb,$(FST)/window)

fast-window: $(FST)/window/meq_tb
	$(FST)/window/meq_tb +test=workload $(FST_PERIOD) > $(FST)/window/workload.log 2>&1
	grep -q "BENCH PASS" $(FST)/window/workload.log
	grep "^WINDOW" $(FST)/window/workload.log

# EQUIVALENCE OF RELEASE 1.3
$(STAMPS)/fast_equiv.sum: $(FST)/layout/repair.v $(FST)/synth/meq.v FORCE
	@$(call stamp,$(FST)/layout/repair.v $(FST_RTL) $(EQUIV_FILES))

$(FST)/equiv/equivalent: $(STAMPS)/fast_equiv.sum
	$(call prove_equivalence,$(FST)/layout/repair.v,$(FST)/equiv,$(FST_RTL),$(FST)/synth)
	touch $@

$(FST)/layout/%.v: $(FST)/layout/%.odb scripts/write_netlist.tcl
	MEQ_LAYOUT_DIR=$(FST)/layout MEQ_STAGE=$* $(call route,scripts/write_netlist.tcl,$(FST)/layout/$*.netlist.log)

fast-equiv: $(FST)/equiv/equivalent

fast-early: $(FST)/layout/repair.def
	signoff run signoff/meq_fast.toml --early $(FST)/layout/repair.def $(if $(EARLY_CORES),-j $(EARLY_CORES)) \
	  --out $(FST)/signoff-early

# OWN CHECKS OF RELEASE 1.3
fast-scan-sim: $(FST)/layout/final.v $(FST)/layout/cts_scan_chains.tsv
	python3 scripts/scan_shift_sim.py --netlist $(FST)/layout/final.v --chains $(FST)/layout/cts_scan_chains.tsv \
	  $(addprefix --model ,$(wildcard tb/models/fakeram*.sv)) $(addprefix --liberty ,$(CELL_LIBS)) \
	  --work $(FST)/checks/scan -- $(call simulator_command,$(FST)/checks/scan/files.f,meq_scan_tb)

fast-xprop:
	python3 scripts/xprop_sim.py --design design_fast.json --models 'tb/models/*.sv' --work $(FST)/checks/xprop -- \
	  $(call simulator_command,$(FST)/checks/xprop/files.f,meq_xprop_tb)

fast-slvt: $(FST)/layout/final.def
	python3 scripts/check_slvt.py $< --macro fakeram7_256x32 --macro fakeram_256x128

fast-clock-tree: $(FST)/layout/clock_tree.rpt
	python3 scripts/check_clock_tree.py --clk-period 833 $<

fast-bench-figures: $(FST)/sim/workload.passed
	python3 scripts/check_bench_figures.py $(FST)/sim/workload.log

fast-lef-pins: build/layout/meq.lef $(FST)/layout/meq.lef
	python3 scripts/compare_lef_pins.py build/layout/meq.lef $(FST)/layout/meq.lef

fast-floorplan: $(FST)/layout/final.def
	python3 scripts/check_floorplan.py --def $(FST)/layout/final.def --sites $(FST)/layout/slice_sites.tsv

fast-floorplan-placed: $(FST)/layout/repair.def
	python3 scripts/check_floorplan.py --def $(FST)/layout/repair.def --sites $(FST)/layout/slice_sites.tsv

fast-own-checks: fast-scan-sim fast-xprop fast-slvt fast-clock-tree fast-bench-figures fast-check-views \
  fast-lef-pins fast-floorplan

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks on the final layout.
# Give SIGNOFF_FLAGS=--record to write the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Releases 1.0 to 1.3 are signed off one after the other. A failure of one
# does not stop the others, and the target fails if any did. The whole-run
# power of releases 1.2 and 1.3 is judged by their variant configurations.
signoff: views pictures route-logs $(ECO)/synth/meq.v eco-views eco-pictures eco-route-logs \
  power-views power-pictures power-route-logs fast-views fast-pictures fast-route-logs
	status=0; \
	signoff run signoff/meq.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks SCAN_NETLIST=build/layout/final.v SCAN_CHAINS=build/layout/cts_scan_chains.tsv \
	  FINAL_DEF=build/layout/final.def || status=1; \
	python3 scripts/check_floorplan.py --def build/layout/final.def || status=1; \
	signoff run signoff/meq_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-own-checks ECO_SIGNOFF_REPORT=build/signoff/meq_eco/report.json || status=1; \
	python3 scripts/check_floorplan.py --def $(ECO)/layout/final.def || status=1; \
	signoff run signoff/meq_power.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k power-own-checks PWR_SIGNOFF_REPORT=build/signoff/meq_power/report.json || status=1; \
	signoff run signoff/meq_power_whole.toml --only bench,size,placement,power,goals --out build/signoff/meq_power_whole || status=1; \
	signoff run signoff/meq_fast.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k fast-own-checks FST_SIGNOFF_REPORT=build/signoff/meq_fast/report.json || status=1; \
	signoff run signoff/meq_fast_whole.toml --only bench,size,placement,power --out build/signoff/meq_fast_whole || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# EARLY SIGN-OFF
# Constraints and taps on the placed layout, with ideal clocks.
early: build/layout/repair.def
	signoff run signoff/meq.toml --early build/layout/repair.def --out build/signoff-early

build/layout/repair.def: build/layout/repair.odb

# OWN CHECKS
# Targets that the sign-off command does not measure.
SCAN_NETLIST ?= build/layout/repair.v
SCAN_CHAINS ?= build/layout/scan_chains.tsv
FINAL_DEF ?= build/layout/repair.def

scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  $(addprefix --model ,$(wildcard $(REL10)/tb/models/fakeram*.sv)) $(addprefix --liberty ,$(CELL_LIBS)) \
	  --work build/checks/scan -- $(call simulator_command,build/checks/scan/files.f,meq_scan_tb)

xprop:
	python3 scripts/xprop_sim.py --design $(REL10)/design.json --models '$(REL10)/tb/models/*.sv' --work build/checks/xprop -- $(call simulator_command,build/checks/xprop/files.f,meq_xprop_tb)

slvt: $(FINAL_DEF)
	python3 scripts/check_slvt.py $< --macro fakeram7_256x32 --macro fakeram_256x128

clock-tree: build/layout/clock_tree.rpt
	python3 scripts/check_clock_tree.py $<

bench-figures: build/sim/workload.passed
	python3 scripts/check_bench_figures.py build/sim/workload.log

own-checks: scan-sim xprop slvt clock-tree bench-figures check-views

clean:
	rm -rf build/*
