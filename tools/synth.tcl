set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF)
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# SETTINGS
# Registers keep their names, values and polarity, so that the register-matching
# checks and the scan stitch find every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs [expr {[info exists ::env(SYNTH_RESETS)] ? $::env(SYNTH_RESETS) : "rst_n"}]

# DESIGN
set includes {}
foreach dir $::env(SYNTH_INCLUDES) { lappend includes -include $dir }
read_rtl -top $::env(SYNTH_TOP) {*}$includes {*}$::env(SYNTH_SOURCES)
foreach dir $::env(SYNTH_SDC_DIRS) { lappend sdc_dirs -read_dir $dir }
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}] -stages $out/stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat $out/synth.v
