# Chiffchaff-CSC: synthesis, floorplan, scan and placement
include tools/tools.mk

TOP := chiffchaff
THREADS ?= 8
BUILD := build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/chiffchaff_func.sdc
SDC_SHIFT := constraints/chiffchaff_shift.sdc
CONSTRAINTS := $(SDC_FUNC) $(SDC_SHIFT) constraints/chiffchaff_common.tcl

# Kit views: slow-corner Liberty in three Vt flavours with the macros last, and LEF
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
LIB_SLOW := $(foreach vt,RVT LVT SLVT, \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram7_64x28.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

export LIB_SLOW LEF_FILES PLATFORM_DIR THREADS SDC_FUNC SDC_SHIFT
export FLOW_BUILD := $(BUILD)
export TMPDIR := /tmp

FLOW_COMMON := flow/load.tcl flow/settings/common.tcl $(CONSTRAINTS)
REPORTS := $(BUILD)/reports

.PHONY: equivalence-of timing-8000 failing-paths stream-rate area ci-source ci-placed signoff full-signoff steps check-final picture all synth floorplan place check-place equiv equivalence clean FORCE test model-test read-port-bench bench early ci model
.DELETE_ON_ERROR:

all: place check-place

# A stage reruns when the content of its inputs changes. Its stamp holds a hash of
# them and of the tool commands, and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each run is logged in its stage's folder and timed in $(BUILD)/runtimes.txt
define run
	@echo "== $(1)"
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/$(1)/$(1).log 2>&1; then tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtimes.txt
endef

# Synthesis
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS),$(SYNTH_RUN) $(LIB_SLOW))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(call run,synth,SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN))
	@$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log

# Cells, area, flops, inverters and wide AND-OR cells of each unit, from a synthesis
# that keeps the units apart
area:
	$(call run,area,SYNTH_DIR=$(BUILD)/area SYNTH_HIERARCHY=1 RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN))
	@python3 scripts/area_table.py $(BUILD)/area/cells_by_module.rpt | tee $(BUILD)/area/units.txt

# Layout stages, each from the checkpoint of the one before
define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $(3) $(FLOW_COMMON),$$(PNR_RUN) $$(LIB_SLOW) $$(LEF_FILES))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	$$(call run,$(1),NETLIST=$(BUILD)/synth/$(TOP).v $$(PNR_RUN) flow/$(1).tcl)
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v,flow/settings/floorplan.tcl flow/settings/scan_pins.tcl))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/floorplan.odb,flow/settings/pdn.tcl))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pdn/pdn.odb,flow/settings/scan.tcl))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap/scan_swap.odb,flow/settings/place.tcl))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place/global_place.odb,flow/settings/scan.tcl))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch/scan_stitch.odb,flow/settings/place.tcl))

# The floorplan target includes the power grid
floorplan: $(BUILD)/pdn/pdn.odb

# Reports and checks of the placed design. Each leaves a status, and place fails
# after all have run if any of them failed.
PLACED := $(BUILD)/detail_place/detail_place.odb
CHECKS := timing_func timing_shift congestion place_checks

define placed_check
$(REPORTS)/$(1).sha256: $(PLACED) FORCE
	$$(call stamp,$(PLACED) flow/$(2).tcl $(3) $(FLOW_COMMON),$$(PNR_RUN) $(4))

$(REPORTS)/$(1).status: $(REPORTS)/$(1).sha256
	@echo "== $(1)"
	@if $(4) $$(PNR_RUN) flow/$(2).tcl > $(REPORTS)/$(1).log 2>&1; then echo pass > $$@; else echo fail > $$@; fi
	@grep -E "^$(5)" $(REPORTS)/$(1).log || tail -n 5 $(REPORTS)/$(1).log
endef

$(eval $(call placed_check,timing_func,report_timing,,MODE=func,timing))
$(eval $(call placed_check,timing_shift,report_timing,,MODE=shift,timing))
$(eval $(call placed_check,congestion,congestion,flow/settings/place.tcl,,congestion))
$(eval $(call placed_check,place_checks,place_checks,,,place checks))

place: $(foreach check,$(CHECKS),$(REPORTS)/$(check).status)
	@failed=$$(grep -L '^pass$$' $^); \
	if [ -n "$$failed" ]; then echo "failed: $$failed"; exit 1; fi

# Placement against the floorplan and scan targets, and the routed layout against the same
check-place: $(PLACED)
	python3 scripts/check_placement.py --def $(BUILD)/detail_place/$(TOP).def --settings flow/settings

check-final: $(BUILD)/final/$(TOP).def
	python3 scripts/check_placement.py --def $(BUILD)/final/$(TOP).def --placed-def $(BUILD)/detail_place/$(TOP).def \
		--settings flow/settings

# Clock tree to GDS
# From the clock tree on, each stage works at both corners, with the fast-corner views
# of the same cells and the macros' one view at each.
LIB_FAST := $(subst _SS_,_FF_,$(LIB_SLOW))
KLAYOUT ?= klayout
export LIB_FAST KLAYOUT
TREE_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/settings/cts.tcl flow/settings/route.tcl

define tree_stage
$(BUILD)/$(1)/inputs.sha256: $(3) FORCE
	$$(call stamp,$(3) flow/$(2).tcl $(4) $(TREE_COMMON),$$(PNR_RUN) $$(LIB_SLOW) $$(LIB_FAST) $$(LEF_FILES))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	$$(call run,$(1),STAGE=$(1) $$(PNR_RUN) flow/$(2).tcl)
endef

$(eval $(call tree_stage,cts,cts,$(PLACED),flow/settings/floorplan.tcl flow/settings/place.tcl))
$(eval $(call tree_stage,global_route,global_route,$(BUILD)/cts/cts.odb))
$(eval $(call tree_stage,detail_route,detail_route,$(BUILD)/global_route/global_route.odb))
$(eval $(call tree_stage,eco_setup,eco,$(BUILD)/detail_route/detail_route.odb))
$(eval $(call tree_stage,eco,eco,$(BUILD)/eco_setup/eco_setup.odb))
$(eval $(call tree_stage,final,finish,$(BUILD)/eco/eco.odb,flow/merge_gds.py))

FINAL_VIEWS := $(addprefix $(BUILD)/final/$(TOP).,def gds v)
$(FINAL_VIEWS): $(BUILD)/final/final.odb
	@test -f $@

# Timing of each stage in each mode at each corner, with the mode's own constraints.
# The summary of the last stage fails on any negative slack.
TREE_STAGES := cts global_route detail_route eco_setup eco final
MODES := func shift
CORNERS := slow fast

define stage_timing
$(BUILD)/$(1)/timing.txt: $(BUILD)/$(1)/$(1).odb flow/stage_timing.tcl
	@echo "== timing of $(1)"
	@for mode in $(MODES); do for corner in $(CORNERS); do \
		STAGE=$(1) MODE=$$$$mode CORNER=$$$$corner $$(PNR_RUN) flow/stage_timing.tcl > $(BUILD)/$(1)/timing_$$$${mode}_$$$$corner.log 2>&1 \
			|| { tail -n 20 $(BUILD)/$(1)/timing_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	@cat $(BUILD)/$(1)/reports/timing_*.txt | tee $$@
endef
$(foreach stage,$(TREE_STAGES),$(eval $(call stage_timing,$(stage))))

cts: $(BUILD)/cts/timing.txt
global-route: $(BUILD)/global_route/timing.txt
detail-route: $(BUILD)/detail_route/timing.txt
eco: $(BUILD)/eco/timing.txt

layout: $(FINAL_VIEWS) $(foreach stage,$(TREE_STAGES),$(BUILD)/$(stage)/timing.txt)
	@if grep -E "WNS +-" $(BUILD)/final/timing.txt; then echo "final timing: negative slack"; exit 1; fi

# The final layout timed at the DDR5-8000 grade, with a copy of the func constraints whose
# clock period, and so its crossing bounds, is 1000 ps. Shift mode reads its own file.
GRADE_8000 := $(BUILD)/grade_8000
timing-8000: $(BUILD)/final/final.odb
	@mkdir -p $(GRADE_8000)/final $(GRADE_8000)/constraints
	@grep -qx 'set clock_period 909' $(SDC_FUNC) || { echo "timing-8000: no 909-ps period in $(SDC_FUNC)"; exit 1; }
	sed 's/^set clock_period 909$$/set clock_period 1000/' $(SDC_FUNC) > $(GRADE_8000)/constraints/chiffchaff_func.sdc
	cp constraints/chiffchaff_common.tcl $(GRADE_8000)/constraints/
	ln -sfn $(abspath $(BUILD)/final/final.odb) $(GRADE_8000)/final/final.odb
	@for mode in $(MODES); do for corner in $(CORNERS); do \
		STAGE=final MODE=$$mode CORNER=$$corner FLOW_BUILD=$(GRADE_8000) SDC_FUNC=$(GRADE_8000)/constraints/chiffchaff_func.sdc \
			$(PNR_RUN) flow/stage_timing.tcl > $(GRADE_8000)/timing_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(GRADE_8000)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(GRADE_8000)/final/reports/timing_*.txt

# Late paths that miss at a stage (PATHS_STAGE), in each mode at each corner, and the
# table of them by unit and path class
PATHS_STAGE ?= final
failing-paths: $(BUILD)/$(PATHS_STAGE)/$(PATHS_STAGE).odb
	@for mode in $(MODES); do for corner in $(CORNERS); do \
		STAGE=$(PATHS_STAGE) MODE=$$mode CORNER=$$corner TIMING_HOOK=tools/failing_paths.tcl $(PNR_RUN) flow/stage_timing.tcl \
			> $(BUILD)/$(PATHS_STAGE)/failing_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(BUILD)/$(PATHS_STAGE)/failing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/path_classes.py $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/$(PATHS_STAGE)/reports/failing_$(mode)_$(corner).tsv))

# Clock trees and capture figures of the routed design, or of CLOCK_STAGE, at both corners
CLOCK_STAGE ?= final
clock-check: $(BUILD)/$(CLOCK_STAGE)/$(CLOCK_STAGE).odb
	@mkdir -p $(REPORTS)
	@for corner in $(CORNERS); do \
		STAGE=$(CLOCK_STAGE) CORNER=$$corner $(PNR_RUN) flow/clock_report.tcl > $(REPORTS)/clock_report_$(CLOCK_STAGE)_$$corner.log 2>&1 \
			|| { tail -n 20 $(REPORTS)/clock_report_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_clocks.py $(foreach corner,$(CORNERS),$(REPORTS)/clocks_$(CLOCK_STAGE)_$(corner).tsv)

# Equivalence of the placed netlist with the RTL
equiv: $(PLACED)
	$(call run,equiv,$(MAKE) --no-print-directory equivalence)

equivalence:
	$(call equivalence,$(BUILD)/detail_place/$(TOP).v,$(BUILD)/equiv)

equivalence-of:
	$(call equivalence,$(EQUIV_NETLIST),$(EQUIV_DIR))

clean:
	rm -rf $(BUILD)

FORCE:

# Reference model and its vectors
model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Read port alone at ELASTIC_DEPTH 4 and 7
READ_PORT_BENCH := build/tests/read_port_tb
read-port-bench:
	@mkdir -p $(READ_PORT_BENCH)
	verilator --binary --timing -j 4 --top-module read_port_tb --Mdir $(READ_PORT_BENCH) -o read_port_tb \
		tb/read_port_tb.sv rtl/csc_read_port.sv rtl/csc_sync.sv rtl/csc_reset_sync.sv rtl/csc_clock_gate.sv \
		tb/models/ICGx1_ASAP7_75t_R.sv > $(READ_PORT_BENCH)/build.log 2>&1 || { tail -n 30 $(READ_PORT_BENCH)/build.log; exit 1; }
	for seed in 1 2 3; do $(READ_PORT_BENCH)/read_port_tb +seed=$$seed > $(READ_PORT_BENCH)/run$$seed.log 2>&1; \
		grep -E '^(FIGURE|BENCH)' $(READ_PORT_BENCH)/run$$seed.log; \
		grep -qx 'BENCH PASS' $(READ_PORT_BENCH)/run$$seed.log && ! grep -q 'BENCH FAIL' $(READ_PORT_BENCH)/run$$seed.log || exit 1; done

test: model-test read-port-bench

# Streaming-miss rates at 50, 55 and 60 cycles of read latency and 1.1 GHz, from a copy of the
# testbench with windows at 55 cycles added
STREAM_RATE := build/stream_rate
stream-rate:
	@python3 scripts/stream_rate.py --out $(STREAM_RATE) --period-ns 0.909 \
		--simulate '$(call bench_simulation,$(STREAM_RATE)/sources.f,tb,chiffchaff_tb)'

# Sign-off of the sources and the top-level testbench
SIGNOFF_CONFIG := signoff/chiffchaff.toml
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

# Constraints and taps of the placed design
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/detail_place/$(TOP).def -j $(THREADS) --out build/signoff/early

# Protocol models, outside CI
model:
	bash model/run_models.sh

# Everything that a landing must pass, step by step, with a count at the end. The sources'
# checks and the placed design's run side by side, since neither reads the other's results.
# The routed steps run in make signoff.
CI_SOURCE_STEPS := test bench
CI_PLACED_STEPS := place check-place equiv early
ci:
	@$(MAKE) --no-print-directory -j 2 ci-source ci-placed

ci-source:
	@$(MAKE) --no-print-directory steps STEPS="$(CI_SOURCE_STEPS)"

ci-placed:
	@$(MAKE) --no-print-directory steps STEPS="$(CI_PLACED_STEPS)"

# The whole level from the sources to GDS, our checks and the sign-off run
SIGNOFF_STEPS := layout clock-check check-final scan-shift reset-x views check-views full-signoff
signoff:
	@$(MAKE) --no-print-directory steps STEPS="$(SIGNOFF_STEPS)"

full-signoff: $(FINAL_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j 6 --record --out build/signoff/$(TOP)

steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
		echo "== make $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "make $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Layout picture for the README (OpenROAD's image, reduced by ImageMagick)
PICTURE_DEF ?= $(BUILD)/detail_place/$(TOP).def
picture:
	@mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=build/picture/full.png \
		openroad -exit -no_splash flow/picture.tcl > build/picture/picture.log 2>&1
	convert build/picture/full.png -resize 640x -colors 32 runs/placed.png

include flow/views.mk

include tests/netlist/netlist.mk
