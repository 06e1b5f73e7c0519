# Hand-off views of the routed block, for the Makefile
VIEWS := $(BUILD)/views
FINAL_DB := $(BUILD)/final/final.odb

VIEW_ABSTRACT := $(VIEWS)/$(TOP).lef
VIEW_LIBERTY := $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_PARASITICS := $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_CONSTRAINTS := $(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_COPIES := $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).gds
VIEW_PACKED := $(addsuffix .gz,$(VIEW_LIBERTY))
VIEW_FILES := $(VIEW_ABSTRACT) $(VIEW_LIBERTY) $(VIEW_PACKED) $(VIEW_PARASITICS) $(VIEW_CONSTRAINTS) $(VIEW_COPIES)

.PHONY: views check-views keep-views

views: $(VIEW_FILES)

$(VIEWS)/inputs.sha256: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/views.tcl flow/corners.tcl $(FLOW_COMMON),$(PNR_RUN) $(LIB_SLOW) $(LIB_FAST))

# One session for each view, logged and timed in the views folder
define view_session
$(2) &: $(VIEWS)/inputs.sha256 $(3)
	@echo "== views: $(1)"
	@mkdir -p $(VIEWS)/logs
	@start=$$$$(date +%s); \
	if ! $(4) $$(PNR_RUN) flow/views.tcl > $(VIEWS)/logs/$(1).log 2>&1; then tail -n 30 $(VIEWS)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(VIEWS)/runtimes.txt
endef

$(eval $(call view_session,abstract,$(VIEW_ABSTRACT),,VIEW=abstract))
$(foreach corner,$(CORNERS),$(eval $(call view_session,timing_$(corner),\
	$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef,,VIEW=timing CORNER=$(corner))))
$(foreach mode,$(MODES),$(eval $(call view_session,constraints_$(mode),\
	$(VIEWS)/$(TOP)_$(mode).sdc,$(VIEW_PARASITICS),VIEW=constraints MODE=$(mode))))

# Liberty is kept gzipped, without a name or time in the header, so that a rebuild compares equal
$(VIEW_PACKED): %.gz: %
	gzip -n -c $< > $@

# The committed views in views/ are copies of these, renewed after a layout that changes them
keep-views: $(VIEW_ABSTRACT) $(VIEW_PACKED)
	@mkdir -p views
	cp $^ views/

$(VIEW_COPIES): $(VIEWS)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

check-views: $(VIEW_FILES)
	python3 scripts/check_views.py --rtl rtl/$(TOP).sv --def $(BUILD)/final/$(TOP).def --lef $(VIEW_ABSTRACT) \
		--slow $(VIEWS)/$(TOP)_slow.lib --fast $(VIEWS)/$(TOP)_fast.lib --netlist $(VIEWS)/$(TOP).v \
		--others $(VIEW_PARASITICS) $(VIEW_CONSTRAINTS) $(VIEWS)/$(TOP).gds
