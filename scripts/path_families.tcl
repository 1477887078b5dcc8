# ----------------------------------------------------------------------
# path_families.tcl    Clock skew and slack of the critical path families
# ----------------------------------------------------------------------

set corner $::env(FAMILY_CORNER)
set delay  [expr {$corner eq "SS" ? "max" : "min"}]

foreach file $::env(FAMILY_LIBS) {
    if {[regexp {_(SS|TT|FF)_} [file tail $file] -> tag] && $tag ne $corner} {
        error "Liberty file [file tail $file] is of $tag, not $corner"
    }
    read_liberty $file
}
read_db $::env(FAMILY_DB)

set ::clock_tree_built 1
read_sdc $::env(FAMILY_SDC)
set_propagated_clock [all_clocks]

# A floorplan trial is judged on the tree-built placement, with wires
# estimated from it; every other run reads an extraction.
if {$::env(FAMILY_SPEF) eq "placement"} {
    source [file join [file dirname [info script]] .. flow layer_rc.tcl]
    estimate_parasitics -placement
} else {
    if {![file readable $::env(FAMILY_SPEF)]} { error "parasitics $::env(FAMILY_SPEF) are missing" }
    read_spef $::env(FAMILY_SPEF)
}

# ======================================================================
# Families
# ======================================================================

# name, launch registers, capture registers
set families {
    lane_operand_to_multiplier  {*u_lane.operand_a* *u_lane.operand_b*}  {*u_lane.mul_rr* *u_lane.mul_ii* *u_lane.mul_ri* *u_lane.mul_ir*}
    lane_products_to_accumulator {*u_lane.prod_* *u_lane.sum_*}          {*u_lane.gen_acc*}
    recip_multiplier_to_parts   {*u_recip.mul_*}                        {*u_recip.part_*}
    correlator_stage_1_to_2     {*u_correlator.s1_*}                    {*u_correlator.s2_*}
    correlator_stage_2_to_3     {*u_correlator.s2_*}                    {*u_correlator.s3_*}
    correlator_stage_3_to_first {*u_correlator.s3_*}                    {*u_correlator.first_*}
}

proc clock_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $pin]} { lappend pins $pin }
        }
    }
    return $pins
}

# The shared part of the launch and capture clock paths is credited
# back by the timer (clock reconvergence pessimism); the credit is read
# from the path's report.
proc shared_credit {path_end} {
    sta::redirect_string_begin
    sta::report_path_end $path_end
    set text [sta::redirect_string_end]
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        return $credit
    }
    return 0.0
}

puts [format "%-30s %-6s %8s %9s %9s %8s %8s" family check slack launch capture skew shared]
foreach {name from to} $families {
    set launch  [clock_pins $from]
    set capture [clock_pins $to]
    if {![llength $launch] || ![llength $capture]} {
        puts "FAIL  $name: no registers found"
        continue
    }
    set path_end [lindex [find_timing_paths -path_delay $delay -from $launch -to [get_cells -of_objects $capture] \
                              -group_path_count 1] 0]
    if {$path_end eq ""} {
        puts "FAIL  $name: no path"
        continue
    }
    set slack    [get_property $path_end slack]
    set late     [expr {$delay eq "max"}]
    set source   [get_pins -of_objects [get_cells -of_objects [get_property $path_end startpoint]] -filter "is_register_clock"]
    set target   [get_pins -of_objects [get_cells -of_objects [get_property $path_end endpoint]] -filter "is_register_clock"]
    set arrive_l [get_property $source [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    set arrive_c [get_property $target [expr {$late ? "arrival_min_rise" : "arrival_max_rise"}]]
    puts [format "%-30s %-6s %8.1f %9.1f %9.1f %8.1f %8.1f" $name [expr {$late ? "setup" : "hold"}] \
        $slack $arrive_l $arrive_c [expr {$arrive_c - $arrive_l}] [shared_credit $path_end]]
}
