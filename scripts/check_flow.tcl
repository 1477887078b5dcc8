# ----------------------------------------------------------------------
# check_flow.tcl    Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set faults   {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL  $text"
}

# ======================================================================
# Design
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $::env(CCAL_SRAM_MACROS) { read_lef $platform/lef/$sram.lef }

foreach vt {LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz     asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/$file
    }
}
foreach sram $::env(CCAL_SRAM_MACROS) { read_liberty $platform/lib/NLDM/$sram.lib }

read_db $::env(DESIGN_DB)

# ======================================================================
# Constraints match the design
# ======================================================================

# Every query of the SDC is watched: one that finds nothing is a line
# that constrains nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set result [::checked_COMMAND {*}$args]
        if {![llength $result] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $result
    }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
foreach query $unmatched { fault "SDC query matches nothing: $query" }

source $platform/setRC.tcl
estimate_parasitics -placement

# ======================================================================
# Every endpoint constrained
# ======================================================================

set report [file join [file dirname $::env(DESIGN_DB)] check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
set channel [open $report r]
set text [read $channel]
close $channel
if {[string trim $text] ne ""} {
    fault "constraints leave gaps (see $report):\n[string range $text 0 600]"
}

# ======================================================================
# Macros legal
# ======================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set macros {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fault "$name leaves the core" }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        fault "$name is off the placement grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} { fault "$name overlaps [$other getName]" }
    }
    lappend macros $inst
}
set expected $::env(CCAL_SRAM_COUNT)
if {[llength $macros] != $expected} { fault "expected $expected SRAM macros, found [llength $macros]" }

# ======================================================================
# Supply connected
# ======================================================================

# After global placement the cells are not yet in their rows, so a
# legalized copy in this session is checked.
detailed_placement

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fault "$net grid is not connected: $message" }
}

# ======================================================================
# Verdict
# ======================================================================

if {[llength $faults]} {
    puts "check_flow: [llength $faults] faults"
    exit 1
}
puts "check_flow: passed"
