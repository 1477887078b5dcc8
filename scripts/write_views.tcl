# ----------------------------------------------------------------------
# write_views.tcl    Timing view of one corner and mode, LEF abstract
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow geometry.tcl]

set corner  $::env(VIEW_CORNER)
set name    $::env(VIEW_NAME)
set mode    $::env(VIEW_MODE)
set folder  $::env(VIEWS_DIR)
set work    $::env(VIEW_WORK)
set results $::env(RESULTS_DIR)
set suffix  $::env(VIEW_SUFFIX)

file mkdir $folder $work

# ======================================================================
# Design at one corner
# ======================================================================

# One corner a session: with both loaded, the fast view would take the
# slow corner's clock-to-output times.
foreach file $::env(VIEW_LIBS) { read_liberty $file }
read_db $results/6_final.odb
read_spef $results/6_final.spef

# ======================================================================
# Constraints without driving cells
# ======================================================================

# The views hold scan_en as sign-off does, so the layout flow's free
# enable must not reach the constraints.
unset -nocomplain ::env(CCAL_SCAN_EN_FREE)

# A driving cell on the clock port would be counted into every arc of
# the view, so the constraints are read without set_driving_cell.
set channel [open $::env(VIEW_SDC) r]
set lines   [split [read $channel] "\n"]
close $channel

set drivers {}
set sdc [file join $work ccal_${name}_$mode.sdc]
set channel [open $sdc w]
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        lappend drivers $line
    } else {
        puts $channel $line
    }
}
close $channel

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The view carries the tree's own latency and no source latency.
set_clock_latency -source 0 [all_clocks]

# ======================================================================
# Timing view
# ======================================================================

if {$suffix eq ""} {
    write_timing_model -library_name ccal_${name}_$mode $folder/ccal_${name}_$mode.lib
}

# ======================================================================
# Constraints of the mode
# ======================================================================

# The hand-off constraints keep the drivers of the ports, with the port
# budgets resolved against the slow corner's clock tree. The driver's
# library is left unnamed, so that they read at either corner.
if {$corner eq "slow"} {
    foreach line $drivers { eval $line }
    set written [file join $work ccal_$mode$suffix.sdc]
    write_sdc -no_timestamp $written

    set channel [open $written r]
    set text    [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set channel [open $folder/ccal_$mode$suffix.sdc w]
    puts -nonewline $channel $text
    close $channel
}

# ======================================================================
# LEF abstract
# ======================================================================

if {$corner eq "slow" && $mode eq "func" && $suffix eq ""} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set keepout [keepout_box]
    lassign $keepout keep_west keep_south keep_east keep_north

    # The keep-out is cut out of the abstract only where the layout holds a
    # routing obstruction over it on every signal layer.
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $keep_west && [$box yMin] <= $keep_south
                && [$box xMax] >= $keep_east && [$box yMax] >= $keep_north} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $blocked} { error "the layout has no obstruction on $layer over the keep-out" }
    }

    set bloated [file join $work ccal_bloated.lef]
    write_abstract_lef -bloat_occupied_layers $bloated

    # Every obstruction below M8 loses the keep-out, as up to four pieces
    # around it. M8 and M9 keep theirs, so the chip's straps may cross.
    set units  [$tech getDbUnitsPerMicron]
    set lowest [[$tech findLayer M8] getNumber]
    set cut    [lmap value $keepout {expr {double($value) / $units}}]

    proc pieces {rect box} {
        lassign $rect x0 y0 x1 y1
        lassign $box  bx0 by0 bx1 by1
        if {$x0 >= $bx1 || $x1 <= $bx0 || $y0 >= $by1 || $y1 <= $by0} { return [list $rect] }
        set found {}
        if {$y0 < $by0} { lappend found [list $x0 $y0 $x1 $by0] }
        if {$y1 > $by1} { lappend found [list $x0 $by1 $x1 $y1] }
        set low  [expr {max($y0, $by0)}]
        set high [expr {min($y1, $by1)}]
        if {$x0 < $bx0} { lappend found [list $x0 $low $bx0 $high] }
        if {$x1 > $bx1} { lappend found [list $bx1 $low $x1 $high] }
        return $found
    }

    set channel [open $bloated r]
    set lines   [split [string trimright [read $channel] "\n"] "\n"]
    close $channel

    set obstructions 0
    set layer ""
    set output {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set obstructions 1 }
        if {$obstructions && [regexp {^\s*END\s*$} $line]} { set obstructions 0 }
        if {$obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend output $line
            continue
        }
        set known [expr {$layer ne "" && [$tech findLayer $layer] ne "NULL"}]
        if {$obstructions && $known && [[$tech findLayer $layer] getNumber] < $lowest
                && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach piece [pieces [list $x0 $y0 $x1 $y1] $cut] {
                lappend output "${indent}RECT  [join [lmap value $piece {format %.3f $value}] { }] ;"
            }
            continue
        }
        if {$obstructions && [regexp {^\s*(RECT|POLYGON)\M} $line] && !$known} {
            error "obstruction on unknown layer $layer"
        }
        if {$obstructions && [regexp {^\s*POLYGON\M} $line]} {
            error "obstruction polygon on $layer, which the keep-out cut does not handle"
        }
        lappend output $line
    }

    set channel [open $folder/ccal.lef w]
    puts $channel [join $output "\n"]
    close $channel

    puts [format "Abstract with the keep-out %.3f %.3f %.3f %.3f um free below M8" {*}$cut]
}
