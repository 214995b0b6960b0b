# ==============================================================================
# settings.tcl -- platform, libraries and settings by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

set platform     /opt/orfs/flow/platforms/asap7
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128}

# The slow corner is the one timed up to placement. SLVT is loaded for repair;
# its share of cells is held to the specification's limit by the floorplan
# check. From the clock tree on, the fast corner is added for hold. The macros
# have a typical view only, which serves both corners.
foreach {corner grade} {slow SS fast FF} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group [list SEQ_${vt}_${grade}_nldm_220123.lib INVBUF_${vt}_${grade}_nldm_220122.lib.gz \
                            SIMPLE_${vt}_${grade}_nldm_211120.lib.gz AO_${vt}_${grade}_nldm_211120.lib.gz \
                            OA_${vt}_${grade}_nldm_211120.lib.gz] {
            lappend files $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach master $macro_masters {
        lappend files $platform/lib/NLDM/$master.lib
    }
    dict set corner_liberty $corner $files
}
set liberty_files [dict get $corner_liberty slow]

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

set design       readfield_oam
set netlist      build/synth/readfield_oam.v
set sdc_file     constraints/readfield_oam.func.sdc
set results      build/flow
set thread_count 8
set mode_sdc_files [list func  constraints/readfield_oam.func.sdc \
                         shift constraints/readfield_oam.shift.sdc \
                         bist  constraints/readfield_oam.bist.sdc]
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site           asap7sc7p5t
set utilization    0.52
set frozen_core    {163.242 261.090}
set aspect         1.6
set row_height     0.270
set site_width     0.054
set north_band     72.0
set south_band     84.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set pin_channel    10.0
set edge_clearance 14.0
set macro_halo     1.0

# Pins face west in R0, so the west macro of every pair is mirrored.
set macro_orientations {
    *u_counter_bank_*[02468]/u_macro  MY
    *u_counter_bank_*[13579]/u_macro  R0
    *u_result/u_macro                 MY
    *u_session_0/u_macro              MY
    *u_session_1/u_macro              R0
    *u_template_0/u_macro             MY
    *u_template_1/u_macro             R0
}

# ------------------------------------------------------------------------------
# Taps, grid and layers
# ------------------------------------------------------------------------------

set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25
set signal_layers  M2-M7
set strap_pitch    24.0
set fabric_share   [expr {1.0 / 3}]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains    16
set scan_balance   0.05

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density  0.62
set place_seed     1
