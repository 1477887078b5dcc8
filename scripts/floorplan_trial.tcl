# ----------------------------------------------------------------------
# floorplan_trial.tcl    Figures of a floorplan arrangement at placement
# ----------------------------------------------------------------------

read_db $::env(TRIAL_DB)

set block [ord::get_db_block]
set units [$block getDefUnits]
set bin   [expr {round($::env(TRIAL_BIN) * $units)}]

proc microns {value} { expr {double($value) / $::units} }

# ======================================================================
# Cell density by bin
# ======================================================================

# Standard cells by area in square bins, as a share of the bin's rows
# (macros and the keep-out have none). The flat netlist names only its
# registers, so a lane bin is one where lane registers are over half of
# the registers.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows    [expr {int(ceil(double([$core dy]) / $bin))}]

proc bin_of {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set column [expr {min(($x - [$core xMin]) / $::bin, $::columns - 1)}]
    set row    [expr {min(($y - [$core yMin]) / $::bin, $::rows - 1)}]
    list $column $row
}

array set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set first [lindex [bin_of [$box xMin] [$box yMin]] 0]
    set last  [lindex [bin_of [expr {[$box xMax] - 1}] [$box yMin]] 0]
    for {set column $first} {$column <= $last} {incr column} {
        set west  [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
        set east  [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
        set key   [list $column [lindex [bin_of [$box xMin] [$box yMin]] 1]]
        set area  [expr {[microns [expr {$east - $west}]] * [microns [$box dy]]}]
        set free($key) [expr {[info exists free($key)] ? $free($key) + $area : $area}]
    }
}

array set used {}
array set registers {}
array set lane {}
set lane_registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box  [$inst getBBox]
    set key  [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
    if {![$master isSequential]} continue
    incr registers($key)
    if {[string match {gen_lane*} [$inst getName]]} {
        incr lane($key)
        incr lane_registers
    }
}

set peak 0.0
set lane_bins 0
set lane_sum 0.0
set lane_peak 0.0
set crowded 0
foreach key [array names used] {
    if {![info exists free($key)] || $free($key) < 0.25 * [microns $bin] * [microns $bin]} continue
    set density [expr {$used($key) / $free($key)}]
    set peak [expr {max($peak, $density)}]
    if {$density > 0.85} { incr crowded }
    if {[info exists lane($key)] && $lane($key) > 0.5 * $registers($key)} {
        incr lane_bins
        set lane_sum  [expr {$lane_sum + $density}]
        set lane_peak [expr {max($lane_peak, $density)}]
    }
}
puts [format "lane registers        %d, in %d bins where they are over half" $lane_registers $lane_bins]
puts [format "lane region density   mean %.3f, peak %.3f" [expr {$lane_bins ? $lane_sum / $lane_bins : 0}] $lane_peak]
puts [format "cell density          peak %.3f, %d bins over 0.85" $peak $crowded]

# ======================================================================
# Macro read wiring
# ======================================================================

# Nets driven by a macro's outputs: bounding box half-perimeter of each,
# summed and at its longest.
proc read_wiring {label wrappers} {
    set count 0
    set total 0.0
    set longest 0.0
    foreach wrapper $wrappers {
        foreach inst [[ord::get_db_block] getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {![[$inst getMaster] isBlock] || ![string match "${wrapper}?u_macro*" $name]
                || ![regexp {u_macro(_\d+)?$} $name]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set box [$net getTermBBox]
                set length [expr {[microns [$box dx]] + [microns [$box dy]]}]
                incr count
                set total [expr {$total + $length}]
                set longest [expr {max($longest, $length)}]
            }
        }
    }
    puts [format "%-21s %d nets, %.0f um, longest %.1f um" $label $count $total $longest]
}

read_wiring "coupler read wiring" {u_cpl0 u_cpl1}
read_wiring "workspace feedback" {u_ws}
read_wiring "correlation store" {u_corr}
