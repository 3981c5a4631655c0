# Parasitics of the routed rossland_esr for the ECO round, extracted in a
# session of their own for each corner, since extraction drops the router's
# patches from the wires in memory
source $::env(FLOW_DIR)/setup.tcl
use_threads 1
load_stage $::env(ECO_FROM)
# Extract one corner as sign-off does: the slow corner with the kit's
# maximum RC rules, the fast corner with its minimum RC rules
set corner $::env(ECO_CORNER)
set rc [dict get {ss_100C_1v60 max ff_n40C_1v95 min} $corner]
step "extract $corner with $rc RC"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
file mkdir $build/eco
write_spef $build/eco/$::env(ECO_FROM)_$corner.spef
