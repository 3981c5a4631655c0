# Parasitics of the routed rossland_esr for the ECO round, extracted in a
# session of their own, since extraction drops the router's patches from
# the wires in memory
source $::env(FLOW_DIR)/setup.tcl
use_threads 1
load_stage $::env(ECO_FROM)
step "extract"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/$::env(ECO_FROM).spef
