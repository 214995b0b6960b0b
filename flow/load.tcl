# ==============================================================================
# load.tcl -- open a saved stage with libraries and constraints
# ==============================================================================

source flow/settings.tcl
source flow/gates.tcl

proc load_stage {stage} {
    foreach file $::liberty_files {
        read_liberty $file
    }
    read_db $::results/$stage.odb
    read_constraints $::sdc_file
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers
    set_dont_use $::dont_use
    set_thread_count $::thread_count
}

proc save_stage {stage} {
    write_db  $::results/$stage.odb
    write_def $::results/$stage.def
}
