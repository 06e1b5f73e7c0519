# Netlist simulations of scan shift and of a reset from X

NETLIST_BUILD := build/netlist
STITCH_LOG := $(BUILD)/scan_stitch/scan_stitch.log

# The kit models its cells in RVT only, so LVT and SLVT cells become wrappers around them
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CELL_ALIASES := $(NETLIST_BUILD)/cell_aliases.v
MACRO_MODELS := tb/models/fakeregfile_128x64.sv tb/models/fakeram7_64x28.sv
NETLIST_MODELS := $(CELL_MODELS) $(CELL_ALIASES) $(MACRO_MODELS)

# A run passes when the simulator exits with 0 and the testbench prints its pass line
define netlist_verdict
	@grep -v '^ *$$' $(1) | tail -n 40
	@test "$$(cat $(basename $(1)).status)" = 0 && grep -qx '$(2)' $(1)
endef

.PHONY: netlist-models scan-shift reset-x

netlist-models:
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(NETLIST_BUILD)
	@python3 scripts/cell_aliases.py $(CELL_MODELS) -o $(CELL_ALIASES) > /dev/null

# Scan shift
# Chains are traced in SCAN_NETLIST and simulated in SCAN_SIM_NETLIST. To see the check fail,
# simulate a copy in which chain 7 takes the input of chain 8:
#   sed 's/(.A(scan_in\[7\])/(.A(scan_in[8])/' build/flow/final/chiffchaff.v > build/netlist/rewired.v
#   make scan-shift SCAN_SIM_NETLIST=build/netlist/rewired.v
# Chain 7 then fails at every other compared edge. Tracing the copy (SCAN_NETLIST) fails too,
# because scan_in[7] no longer reaches a scan input.
SCAN_NETLIST ?= $(BUILD)/final/$(TOP).v
SCAN_SIM_NETLIST ?= $(SCAN_NETLIST)
SCAN_BUILD := $(NETLIST_BUILD)/scan_shift

scan-shift: netlist-models
	@for file in $(SCAN_NETLIST) $(SCAN_SIM_NETLIST) $(STITCH_LOG); do \
		test -f $$file || { echo "$$file is missing: run make layout"; exit 1; }; done
	@mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --settings flow/settings/scan.tcl \
		--stitch-log $(STITCH_LOG) --include $(SCAN_BUILD)/scan_chains.svh --report $(SCAN_BUILD)/scan_chains.tsv
	$(call netlist_simulation,$(NETLIST_MODELS) $(SCAN_SIM_NETLIST) tests/netlist/scan_shift_tb.sv,$(SCAN_BUILD),scan_shift_tb,$(SCAN_BUILD)/scan_shift.log)
	$(call netlist_verdict,$(SCAN_BUILD)/scan_shift.log,SCAN SHIFT PASS)

# Reset from X
# Runs on the final and the synthesized netlist. To see the check fail, release the core
# reset after one cycle (make reset-x RESET_X_ARGS=+core_reset_cycles=1): the control
# outputs are then unknown at the first edge after the release.
RESET_X_STAGES ?= final synth
RESET_X_ARGS ?=
RESET_X_BUILD := $(NETLIST_BUILD)/reset_x

reset-x: $(addprefix reset-x-,$(RESET_X_STAGES))

.PHONY: $(addprefix reset-x-,$(RESET_X_STAGES))
$(addprefix reset-x-,$(RESET_X_STAGES)): reset-x-%: netlist-models
	@test -f $(BUILD)/$*/$(TOP).v || { echo "$(BUILD)/$*/$(TOP).v is missing: run make layout"; exit 1; }
	@echo "== reset from X, $(BUILD)/$*/$(TOP).v"
	$(call netlist_simulation,$(NETLIST_MODELS) $(BUILD)/$*/$(TOP).v tests/netlist/reset_x_tb.sv,$(RESET_X_BUILD),reset_x_tb,$(RESET_X_BUILD)/$*/reset_x.log,$(RESET_X_ARGS))
	$(call netlist_verdict,$(RESET_X_BUILD)/$*/reset_x.log,RESET X PASS)
