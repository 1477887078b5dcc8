# ----------------------------------------------------------------------
# cones.tcl    Setup margin of the control and status cones
# ----------------------------------------------------------------------

# Paths to and from the control, status and interrupt registers and the
# status ports keep CONE_MARGIN (ps) of setup, because a metal-only
# change on them cannot resize a cell. The repairs add the margin to
# these checks while they run and take it back before the constraints
# are written.

proc cone_objects {} {
    set registers {}
    foreach pattern $::env(CONE_REGISTERS) {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} { error "no register matches cone pattern $pattern" }
        lappend registers {*}$cells
    }
    set inputs  {}
    set outputs {}
    foreach pattern $::env(CONE_PORTS) {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} { error "no port matches cone pattern $pattern" }
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
    }
    list $registers $inputs $outputs
}

proc cone_paths {margin} {
    lassign [cone_objects] registers inputs outputs
    set options [list -path_delay max -group_path_count 2000 -endpoint_path_count 1]
    if {$margin ne ""} { lappend options -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] }
    concat [find_timing_paths -to [concat $registers $outputs] {*}$options] \
           [find_timing_paths -from [concat $registers $inputs] {*}$options]
}

proc cone_worst {} {
    set slack ""
    foreach path_end [cone_paths ""] {
        set value [get_property $path_end slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    if {$slack eq ""} { error "no timed path in the control and status cones" }
    return $slack
}

proc cone_margin_add {} {
    lassign [cone_objects] registers inputs outputs
    set_path_margin -setup -to   [concat $registers $outputs] $::env(CONE_MARGIN)
    set_path_margin -setup -from [concat $registers $inputs]  $::env(CONE_MARGIN)
}

proc cone_margin_remove {} {
    lassign [cone_objects] registers inputs outputs
    unset_path_exceptions -setup -to   [concat $registers $outputs]
    unset_path_exceptions -setup -from [concat $registers $inputs]
}
