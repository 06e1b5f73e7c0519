# Synthesis of chiffchaff at the slow corner, from environment set by tools/tools.mk
set out $::env(SYNTH_DIR)

# Slow-corner cells in three flavours, then the macros
foreach lib $::env(LIB_SLOW) { read_liberty $lib }

# Barred cells
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) would stay unscanned,
# and scan flops come only from the scan step. The kit's weakest cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}

set_thread_count $::env(THREADS)

# Registers as written, so that each pairs with the RTL by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units kept apart, for a count of each (the layout takes the flat netlist)
if {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)} {
    set_keep_hierarchy -all
}

read_rtl -top chiffchaff {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Instantiated clock gates stay, also those held open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# The two terms of each reset synchronizer's scan bypass stay apart. Merged, the bypass
# became an OA222 whose consensus term joins the reset pin to the output even with
# test_mode at 0, which the crossing check reads as an unsynchronized reset.
set held_terms [get_nets -hierarchical *held_path]
set pin_terms [get_nets -hierarchical *pin_path]
if {[llength $held_terms] != 7 || ![llength $pin_terms]} { error "reset bypass terms to keep not found" }
set_dont_touch [concat $held_terms $pin_terms]

synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_cell_usage > $out/cells_by_module.rpt
write_register_record -stored $out/registers.tsv
report_checks -group_path_count 20 > $out/paths.rpt
write_netlist $out/chiffchaff.v
