source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 12_eco
set_thread_count $::env(FLOW_THREADS)

# VIA RESISTANCE
# The kit's technology LEF gives the cut layers no resistance, so the
# platform's figure for each cut, in ohms, is set on the database before
# extraction.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit's rules hold one model, so each corner's file is that extraction
# under the corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
file mkdir $::env(SPEF_DIR)
foreach corner $::env(SPEF_CORNERS) {
  write_spef $::env(SPEF_DIR)/${design}_$corner.spef
}
puts "parasitics of $design: [join $::env(SPEF_CORNERS) {, }] in $::env(SPEF_DIR)"
