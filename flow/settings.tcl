# PATHS
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set work $::env(FLOW_DIR)
set design forestay_rbp
file mkdir $work/reports

set_thread_count $::env(THREADS)

# CLOCK
# The layout is closed at the core_clk period of the 1450 MHz grade, in ps; constraints/func.sdc
# reads it. The 1.35 GHz grade is signed off on the same layout at 740.7 ps, and a project check
# that times both grades names the other period in CHECK_CORE_CLK_PERIOD.
set ::env(CORE_CLK_PERIOD) 689.6
if {[info exists ::env(CHECK_CORE_CLK_PERIOD)]} { set ::env(CORE_CLK_PERIOD) $::env(CHECK_CORE_CLK_PERIOD) }

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $kit/lib/macros/fakeram_256x128.lib $kit/lib/macros/fakeregfile_64x64.lib]
set buffer_macro fakeram_256x128
set degree_macro fakeregfile_64x64

proc corner_libs {corner} {
    global kit macro_libs
    concat [lsort [glob $kit/lib/$corner/*.lib]] $macro_libs
}

# FLOORPLAN
# The outline was frozen with the RTL at 58% starting utilization. The die is 1.6:1, which took
# two rows off the north and south margins of the first outline (275.832 x 173.340 um).
set die_outline {0.0 0.0 275.832 172.260}
set core_outline {1.080 0.540 274.752 171.720}
set die_area_limit 47813.0     ;# um2
# A size estimate at another SORT_WINDOW replaces the three figures above from a file of its own
# (scripts/size_estimate.mk). The flow never sets ESTIMATE_OUTLINE.
if {[info exists ::env(ESTIMATE_OUTLINE)]} { source $::env(ESTIMATE_OUTLINE) }
set utilization_range {0.55 0.60}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set buffer_channel 16.0        ;# pin channel between the two macros of a pair
set buffer_lift 2.160          ;# routing channel under the buffer row, free of cells
set buffer_gap 0.216          ;# between pairs, for M4 spacing of the abutting blockages
set degree_channel 7.0
set degree_gap 0.0
set west_column 16.0           ;# input register column west of the macros
set macro_halo 1.0

# CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# Synthesis keeps scan flops out, but the layout may size the scan flops that replace its flops, so
# a flop that drives far gets a stronger output instead of a buffer tree. SDFHx4 is barred: in the
# sign-off power check of layout r12 its 3,210 copies drew 2.26 uW each against 0.93 uW for SDFHx1
# and 1.41 uW for SDFHx2, and within one unit 1.2 to 1.7 uW more than SDFHx1. Its clock pin loads
# 0.63 fF against 0.47 fF, and SDFHx2 and SDFHx3 load the clock as SDFHx1 does.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
# The kit's hold buffers are slow by design and serve hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Every Vt flavour needs fillers of its own implant.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_chains 16

# ROUTING LAYERS
set signal_layers M2-M7
set clock_trunk_layers M6-M7
set clock_leaf_layers M2-M5
set stream_layers M2-M5

# PLACEMENT
set place_density 0.52

# LOADING
proc read_libraries {corner} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

proc read_stage {stage} {
    global work
    read_db $work/$stage.odb
}

proc read_constraints {mode role} {
    global kit
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $role
    set ::env(SIGNOFF_CORNER) [dict get {slow SS typical TT fast FF} $role]
    read_sdc [file join $::env(PROJECT_ROOT) constraints $mode.sdc]
    source $kit/setRC.tcl
}

proc save_stage {stage {with_def 0}} {
    global work
    write_db $work/$stage.odb
    if {$with_def} { write_def $work/$stage.def }
}

# Fails the run when a report finds a fault that signoff/pending does not list.
proc pending_keys {} {
    set path [file join $::env(PROJECT_ROOT) signoff pending]
    set keys {}
    if {[file exists $path]} {
        set channel [open $path r]
        foreach line [split [read $channel] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            lappend keys [lindex $line 0]
        }
        close $channel
    }
    return $keys
}

proc require {key ok message} {
    if {$ok} return
    foreach pattern [pending_keys] {
        if {[string match $pattern $key]} {
            puts "pending: $key: $message"
            return
        }
    }
    puts "FLOW FAIL: $key: $message"
    exit 1
}

# Loads the slow and the fast libraries for the stages that time the clock tree; read_scenes
# then times each mode at each of the two corners with that corner's own derates.
set hold_margin 8
# Sign-off read +2.5 ps of setup at SS where repair had stopped at 0 in the flow's terms (so3).
set setup_margin 10
proc read_two_corners {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [lsort -unique [concat [corner_libs SS] [corner_libs FF]]] { read_liberty $lib }
}

proc repair_hold {} {
    global hold_cells hold_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
}

# Four scenes, as sign-off times them one at a time: modes func and shift at SS and at FF.
# Mode shift times core_clk and hclk as one scan clock, so the crossings between the two trees
# and the asynchronous reset need hold there, which mode func leaves out.
set scenes {func_slow func slow SS func_fast func fast FF shift_slow shift slow SS shift_fast shift fast FF}
proc read_scenes {} {
    global kit scenes
    set ::clock_tree_built 1
    foreach {scene mode role corner} $scenes {
        set_mode $scene
        define_scene $scene -mode $scene -liberty [corner_libs $corner]
    }
    foreach {scene mode role corner} $scenes {
        set ::env(SIGNOFF_MODE) $mode
        set ::env(SIGNOFF_ROLE) $role
        set ::env(SIGNOFF_CORNER) $corner
        read_sdc -mode $scene [file join $::env(PROJECT_ROOT) constraints $mode.sdc]
        # The flow's own timer gives the two port budgets on s_axis_tlast to s_axis_tready no
        # common-path credit, though both count from one reference register, so it reads the
        # clock derates twice: 55 ps at SS, which leaves that path a hold window above its setup
        # window. Its hold repair then padded the path and broke setup by 47 ps (run r05). Sign-off
        # times the path with the credit (output hold +43.5 ps and setup +31.5 ps at SS in run so1),
        # so the flow leaves hold on this one path to sign-off and still repairs its setup.
        set_mode $scene
        set_false_path -hold -from [get_ports s_axis_tlast] -to [get_ports s_axis_tready]
    }
    # Both modes hold scan_en and test_mode constant, so no scene saw the slew on their buffer
    # trees, and sign-off's SS slew check read up to 123 ps there (run r06). At SS in mode func the
    # two are left free, as at placement: repair then sizes those trees and times the scan paths.
    set_mode func_slow
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    source $kit/setRC.tcl
    set ::multi_mode 1
}

# NETS OF THE CLOCK NETWORK
proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
    }
    return $nets
}
