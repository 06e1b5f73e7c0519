# Synthesis, place and route, simulation and equivalence tools, for the Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIMULATOR ?= poppy
EQCHECK ?= eqcheck

# Synthesis runs tools/synth.tcl, and its log ends with the cell count and slack
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_SUMMARY = grep -E "^(cells|registers|area|worst slack) "

# Each layout stage is one script in a fresh session
PNR_RUN = $(PNR) -exit

# Equivalence of the netlist $(1) with the RTL, in the folder $(2). The reference keeps
# the RTL's words and leaves scan_out out, and so does a copy of the netlist, since the RTL
# ties it off. The checker refuses linked folders and inputs in its working folder, so it
# runs in the real folder with its inputs one below.
define equivalence
	@mkdir -p $(2)/in
	@$(SYNTH) ref --top $(TOP) --threads $(THREADS) $(foreach lib,$(LIB_SLOW),--lib $(lib)) --remove-port scan_out \
		-o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1
	@sed -e '/^module $(TOP)/,/;/s/\<scan_out, *//' -e 's/^ *output \[19:0\] scan_out;/  wire [19:0] scan_out;/' \
		$(1) > $(2)/in/netlist.v
	@rm -rf $(2)/in/stages && cp -r $(BUILD)/synth/stages $(2)/in/stages
	@sed -e 's|@LIBERTY@|$(foreach lib,$(LIB_SLOW),"$(lib)",)|; s|,]|]|' -e 's|@THREADS@|$(THREADS)|' \
		tools/eqcheck.yaml > $(2)/job.yaml
	@cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E "Verdict" run.log || tail -n 20 run.log; exit $$status
endef

# Netlist simulation from an unknown state, with the cell models and without their timing.
# $(1) sources, $(2) include folder, $(3) top module, $(4) log, $(5) plusargs. The source
# list and the exit status (non-zero on an error of the testbench) go beside the log.
SIM_THREADS ?= 4
define netlist_simulation
	@mkdir -p $(dir $(4))
	@printf '%s\n' $(1) > $(basename $(4)).f
	@start=$$(date +%s); \
	$(SIMULATOR) sim -f $(basename $(4)).f +incdir+$(2) --top $(3) -nospecify --threads $(SIM_THREADS) $(5) > $(4) 2>&1; \
	echo $$? > $(basename $(4)).status; \
	echo "$(3): $$(( $$(date +%s) - start )) s"
endef

# Top-level testbench on the RTL, with the time scale that the sign-off bench gives it.
# $(1) source list, $(2) include folder, $(3) top module; the plusargs follow.
bench_simulation = $(SIMULATOR) sim -f $(1) +incdir+$(2) --top $(3) --threads $(SIM_THREADS) --timescale 1ns/1ps
