source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 12_eco

# ABSTRACT
# Every layer in use is blocked over the whole die. The supply pins are cut
# free afterwards, outside this session.
file mkdir [file dirname $::env(ABSTRACT_FILE)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
