# ----------------------------------------------------------------------
# scan_chains.tcl    Scan stitching of ccal by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# ======================================================================
# First global placement
# ======================================================================

# Every port is placed with the floorplan, so the stock step leaves this
# placement out. The chains need the flops' places.
global_placement -density [place_density_with_lb_addon] \
    -pad_left  $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ======================================================================
# Flops and ports
# ======================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The clock gate above a flop, found up its clock net through buffers
# and inverters, or "ungated" where the net comes from the clk port
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return ungated }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    error "no clock gate or clk port above [$inst getName]"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst] [clock_gate $inst]]
    }
}

# The reset synchronizer's first stage samples rst_n, directly or
# through one buffer or inverter. It must not end a chain, where its
# value would reach a port.
proc samples_reset {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq "rst_n"} { return 1 } }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach bterm [[$input getNet] getBTerms] { if {[$bterm getName] eq "rst_n"} { return 1 } }
        }
    }
    return 0
}

set scan_en [port_net scan_en]
set chains  [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

# ======================================================================
# Chains by stripe
# ======================================================================

# Eight stripes of equal flop count from west to east, one chain each.
# A chain climbs the west half of its stripe and comes down the east
# half, two rows at a time and back and forth, so it starts and ends
# near its ports on the south edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set band  [expr {2 * [[placement_site] getHeight]}]

proc serpentine {flops band upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} { set keys [lreverse $keys] }
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

# In shift every clock gate is open, and a link between the subtrees of
# two gates sees their skew with little common clock path, so hold
# repair pads most such links with buffers. Within each half stripe the
# flops of one gate are therefore linked one after another, and the
# gates follow the serpentine in the order of their middle flops on it.
# The gates of the half's first and last flops go first and last, so
# that the chain still starts, turns and ends where the serpentine does.
proc by_gate {order} {
    set members {}
    set places  {}
    set index   0
    foreach flop $order {
        dict lappend members [lindex $flop 3] $flop
        dict lappend places  [lindex $flop 3] $index
        incr index
    }
    set first [lindex $order 0 3]
    set last  [lindex $order end 3]
    set gates {}
    dict for {gate indices} $places {
        set place [lindex $indices [expr {[llength $indices] / 2}]]
        if {$gate eq $last}  { set place $index }
        if {$gate eq $first} { set place -1 }
        lappend gates [list $gate $place]
    }
    set result {}
    foreach gate [lsort -integer -index 1 $gates] {
        lappend result {*}[dict get $members [lindex $gate 0]]
    }
    return $result
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count  [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $count - 1}]]
    incr start $count

    set half  [expr {[llength $stripe] / 2}]
    set order [concat \
        [by_gate [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1]] \
        [by_gate [serpentine [lrange $stripe $half end] $band 0]]]
    set gate_changes 0
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[lindex $previous 3] ne [lindex $next 3]} { incr gate_changes }
    }
    set order [lmap flop $order {lindex $flop 0}]

    if {[samples_reset [lindex $order end]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Stitch: scan_in, flop to flop through QN, scan_out
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low; the tie cell goes with its net.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied  [$bterm getNet]
    $bterm disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
    }
    $bterm connect $previous

    puts [format "Scan chain %d: %d flops, %d gate changes, %s to %s" $chain [llength $order] \
        $gate_changes [[lindex $order 0] getName] [[lindex $order end] getName]]
}
