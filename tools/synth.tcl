# ==============================================================================
# synth.tcl -- gatesyn synthesis of readfield_oam
# ==============================================================================

# gatesyn tools/synth.tcl OUT_DIR SDC FILE..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform  /opt/orfs/flow/platforms/asap7

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT comes first, so it sets the units and gives the flops. SLVT is left out of
# synthesis and kept for timing repair in placement, where its share is counted.
set cell_libs {}
foreach vt {RVT LVT} {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
set macro_libs {}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs

# Plain flops must be DFFHQN, whose scan twin SDFH replaces them after the
# floorplan. DFFHQx4 and the low-active flops have no twin.
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *SDF* *DHL* *DLL* *ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_thread_count 8
set_flatten_separator /
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
# Register clock gates for groups of 8 bits or more that share an enable, in
# the side units and for the command field of the label scanner and the
# answer window of the merge, which load once a configuration packet or an
# answer. The main path, the port registers and the counter unit, which
# launches into the macros, keep free clocks. The gates' test enables are tied
# low here and joined to scan_mode when the scan flops are swapped in.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 \
    u_config u_probe_gen u_delay_unit u_result_store u_memories \
    u_label_scan/command_field u_merge/window

read_rtl -top readfield_oam {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results
report_checks -path_count 5
write_netlist -flat -paths $out_dir/readfield_oam.v
