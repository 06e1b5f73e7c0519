# Release 1.3: the status read's traffic counters, as a functional ECO on release 1.2's
# routed layout. Release 1.2's sources and flow build the start database in $(BUILD); the
# patches below change a copy of the sources, and the ECO's layout lives in $(TRAFFIC_FLOW).
# The Makefile includes this file at release 1.3's commit 4ae695f, where it runs. The
# sources now hold the counters, so nothing includes it any more, and its sign-off
# configuration and limits, in signoff/ at that commit, are kept in eco/traffic.
TRAFFIC := build/traffic
TRAFFIC_SOURCES := $(TRAFFIC)/src
TRAFFIC_FLOW := $(TRAFFIC)/flow
TRAFFIC_PATCHES := eco/traffic/rtl.patch eco/traffic/model.patch eco/traffic/tb.patch
TRAFFIC_RTL := $(patsubst rtl/%,$(TRAFFIC_SOURCES)/rtl/%,$(RTL_FILES))
TRAFFIC_CONFIG := signoff/chiffchaff_traffic.toml
TRAFFIC_COPIED := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.sv model/*.py model/*.m model/*.sh)) tests/cases/rs_vectors.txt

.PHONY: traffic-figures traffic-stream-rate traffic-picture traffic-equiv traffic-sources traffic-synth base-check base-record traffic-eco traffic-layout traffic-checks \
	traffic-bench traffic-model-test traffic-keep-views traffic-signoff traffic-full-signoff

# Patched copy of the sources
$(TRAFFIC_SOURCES)/inputs.sha256: FORCE
	$(call stamp,$(TRAFFIC_COPIED) $(TRAFFIC_PATCHES),patch -p1)

$(TRAFFIC_SOURCES)/applied: $(TRAFFIC_SOURCES)/inputs.sha256
	@echo "== patched sources"
	@rm -rf $(addprefix $(TRAFFIC_SOURCES)/,rtl tb model tests)
	@for file in $(TRAFFIC_COPIED); do mkdir -p $(TRAFFIC_SOURCES)/$$(dirname $$file); cp $$file $(TRAFFIC_SOURCES)/$$file; done
	@for patch in $(TRAFFIC_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(TRAFFIC_SOURCES) < $$patch || exit 1; done
	@touch $@

traffic-sources: $(TRAFFIC_SOURCES)/applied

traffic-model-test: traffic-sources
	cd $(TRAFFIC_SOURCES) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Synthesis of the patched copy, with the flow's settings
traffic-synth: traffic-sources
	@$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth BUILD=$(TRAFFIC_FLOW) RTL_FILES="$(TRAFFIC_RTL)"

# Release 1.2's layout as the start: its DEF, size and slacks must equal those recorded
# from run route-10 in eco/traffic/base.txt (make base-record writes them)
BASE_RECORD = { echo "def_sha256 $$(sha256sum $(BUILD)/final/$(TOP).def | cut -d' ' -f1)"; \
	grep -E "^(COMPONENTS|PINS|NETS|SPECIALNETS) " $(BUILD)/final/$(TOP).def; cat $(BUILD)/final/timing.txt; }

base-check: layout
	@mkdir -p $(TRAFFIC)
	@$(BASE_RECORD) > $(TRAFFIC)/base.txt
	@grep -v '^#' eco/traffic/base.txt | diff - $(TRAFFIC)/base.txt \
		|| { echo "base-check: the start layout differs from release 1.2's (run route-10)"; exit 1; }
	@echo "base-check: the start layout equals release 1.2's (run route-10)"

base-record: layout
	@{ echo "# Release 1.2's routed layout (run route-10), the start of the traffic ECO; written by make base-record"; \
		$(BASE_RECORD); } > eco/traffic/base.txt

# The ECO stage on the start database
TRAFFIC_PATCH := $(TRAFFIC_FLOW)/eco/patch.tcl
TRAFFIC_ECO := $(TRAFFIC_FLOW)/eco/eco.odb

$(TRAFFIC_PATCH): $(TRAFFIC_FLOW)/synth/$(TOP).v $(BUILD)/final/$(TOP).v scripts/eco_cones.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --liberty $(LIB_SLOW) --base $(BUILD)/final/$(TOP).v --new $(TRAFFIC_FLOW)/synth/$(TOP).v \
		--prefix eco_traffic_ --tcl $@ --report $(TRAFFIC_FLOW)/eco/cones.txt

$(TRAFFIC_FLOW)/eco/inputs.sha256: $(TRAFFIC_PATCH) FORCE
	$(call stamp,$(BUILD)/final/final.odb $(BUILD)/final/$(TOP).spef $(TRAFFIC_PATCH) flow/functional_eco.tcl \
		flow/settings/eco.tcl flow/settings/scan.tcl $(TREE_COMMON),$(PNR_RUN) $(LIB_SLOW) $(LIB_FAST) $(LEF_FILES))

$(TRAFFIC_ECO): $(TRAFFIC_FLOW)/eco/inputs.sha256
	@echo "== functional eco"
	@start=$$(date +%s); \
	if ! FLOW_BUILD=$(TRAFFIC_FLOW) ECO_START=$(BUILD)/final/final.odb ECO_START_SPEF=$(BUILD)/final/$(TOP).spef \
		ECO_PATCH=$(TRAFFIC_PATCH) $(PNR_RUN) flow/functional_eco.tcl > $(TRAFFIC_FLOW)/eco/eco.log 2>&1; then \
		tail -n 30 $(TRAFFIC_FLOW)/eco/eco.log; exit 1; fi; \
	echo "functional_eco $$(( $$(date +%s) - start )) s" >> $(TRAFFIC_FLOW)/runtimes.txt
	@grep -E "^eco: " $(TRAFFIC_FLOW)/eco/eco.log

traffic-eco: base-check traffic-synth
	@$(MAKE) --no-print-directory $(TRAFFIC_ECO)

# Fill, GDS and timing of the ECO's layout, by the flow's own final stage. The sub-make
# works in the ECO's folder, where it has no rules for the stages before the ECO.
TRAFFIC_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 BUILD=$(TRAFFIC_FLOW) NETLIST_BUILD=$(TRAFFIC)/netlist VIEWS=$(TRAFFIC_FLOW)/views

traffic-layout: traffic-eco
	@mkdir -p $(TRAFFIC_FLOW)/detail_place
	@ln -sfn $(abspath $(BUILD)/detail_place/$(TOP).def) $(TRAFFIC_FLOW)/detail_place/$(TOP).def
	@$(TRAFFIC_MAKE) $(TRAFFIC_FLOW)/final/final.odb $(TRAFFIC_FLOW)/eco/timing.txt $(TRAFFIC_FLOW)/final/timing.txt
	@if grep -E "WNS +-" $(TRAFFIC_FLOW)/final/timing.txt; then echo "final timing: negative slack"; exit 1; fi

# The block's own checks on the ECO's netlist, database and chains
TRAFFIC_CHECKS := scan-shift reset-x check-final clock-check timing-8000 views check-views
traffic-checks:
	@$(TRAFFIC_MAKE) steps STEPS="$(TRAFFIC_CHECKS)"

# Hand-off views of release 1.3, kept apart from release 1.2's
TRAFFIC_VIEWS := eco/traffic/views
traffic-keep-views:
	@$(TRAFFIC_MAKE) views
	@mkdir -p $(TRAFFIC_VIEWS)
	rm -f $(TRAFFIC_VIEWS)/$(TOP)*
	cp $(TRAFFIC_FLOW)/views/$(TOP).lef $(TRAFFIC_FLOW)/views/$(TOP)_*.lib.gz $(TRAFFIC_VIEWS)/

# Sign-off of the patched sources and bench, as CI runs it
traffic-bench: traffic-sources
	signoff run $(TRAFFIC_CONFIG) --only lock,design,bench -j 4 --out build/signoff/traffic_bench

traffic-full-signoff:
	signoff run $(TRAFFIC_CONFIG) -j 6 --record --out build/signoff/$(TOP)_traffic

TRAFFIC_SIGNOFF_STEPS := traffic-layout traffic-checks traffic-full-signoff
traffic-signoff:
	@$(MAKE) --no-print-directory steps STEPS="$(TRAFFIC_SIGNOFF_STEPS)"

# Equivalence of the ECO's routed netlist with the patched RTL
traffic-equiv:
	@$(MAKE) --no-print-directory ECO_SUBMAKE=1 BUILD=$(TRAFFIC_FLOW) RTL_FILES="$(TRAFFIC_RTL)" equivalence-of \
		EQUIV_NETLIST=$(TRAFFIC_FLOW)/final/$(TOP).v EQUIV_DIR=$(TRAFFIC)/equiv

# The README's picture: the ECO's layout with the cells that it added ringed
traffic-picture:
	@mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TRAFFIC_FLOW)/final/$(TOP).def PICTURE_PNG=build/picture/traffic.png \
		openroad -exit -no_splash flow/eco_picture.tcl > build/picture/traffic.log 2>&1
	awk -F'\t' '$$1 == "cell added" { print $$2 }' $(TRAFFIC_FLOW)/eco/changes.tsv > build/picture/traffic_added.txt
	python3 scripts/picture_marks.py --def $(TRAFFIC_FLOW)/final/$(TOP).def --names build/picture/traffic_added.txt \
		--image build/picture/traffic.png --out build/picture/traffic_marked.png
	convert build/picture/traffic_marked.png -resize 640x -colors 32 runs/eco_traffic.png

# Streaming-miss rates of the patched sources, as make stream-rate measures release 1.2's
traffic-stream-rate: traffic-sources
	@python3 scripts/stream_rate.py --out $(TRAFFIC)/stream_rate --period-ns 0.909 --design eco/traffic/design.json \
		--testbench $(TRAFFIC_SOURCES)/tb/chiffchaff_tb.sv \
		--simulate '$(call bench_simulation,$(TRAFFIC)/stream_rate/sources.f,$(TRAFFIC_SOURCES)/tb,chiffchaff_tb)'

# Figures of the ECO's layout for the integration notes, with power and drop from its sign-off run
traffic-figures:
	@$(TRAFFIC_MAKE) figures SIGNOFF_RUN=$(or $(TRAFFIC_SIGNOFF_RUN),build/signoff/$(TOP)_traffic)
