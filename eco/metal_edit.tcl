# ----------------------------------------------------------------------
# metal_edit.tcl    Edit list applied to the released layout
# ----------------------------------------------------------------------

read_db $::env(METAL_BASE_DB)

set block  [ord::get_db_block]
set output $::env(METAL_OUT)
file mkdir $output

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}

# ======================================================================
# Layout before the edits
# ======================================================================

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
    lsort $pins
}

proc spare {name} {
    regexp {^u_spare\\\[[0-9]+\\\]\.} $name
}

set cells {}
foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }

set pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [net_pins $net]
}

# Every pin of a cell outside the spares, with its net, so that the
# check below sees any change to them
set held_pins {}
foreach inst [$block getInsts] {
    if {[spare [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        dict set held_pins [list [$inst getName] [[$iterm getMTerm] getName]] \
            [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}

# ======================================================================
# Edit list
# ======================================================================

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

# Spare cells carry dont_touch from the floorplan, which forbids any
# change to their pins: the mark is lifted for each edit and put back.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$net eq "NULL"} { $iterm disconnect } else { $iterm connect $net }
    $inst setDoNotTouch $kept
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $name" }
    if {[$iterm getSigType] in {POWER GROUND}} { error "$name $pin is a supply pin" }
    return $iterm
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    if {[$net isSpecial]} { error "net $name is a supply net" }
    return $net
}

# Each entry as it stands in its file, with the file and line
set entries {}
foreach file $::env(METAL_EDITS) {
    set channel [open $file r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        regsub {#.*$} $line {} line
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} continue
        lappend entries [list "[file tail $file]:$number" $words]
    }
    close $channel
}
if {![llength $entries]} { error "metal edit: the edit list is empty" }

# An input of a cell outside the islands may move to a new net, as the
# changed cone's input where the old cone still serves; it must not be
# left open.
set moved {}
set rewired {}
set created {}
set used {}
set counts {net 0 connect 0 disconnect 0}
foreach entry $entries {
    lassign $entry where words
    set words [lassign $words verb]
    if {[catch {
        switch -- $verb {
            net {
                if {[llength $words] != 1} { error "net takes a name" }
                lassign $words name
                if {[$block findNet $name] ne "NULL"} { error "net $name exists" }
                odb::dbNet_create $block $name
                lappend created $name
            }
            connect {
                if {[llength $words] != 3} { error "connect takes an instance, a pin and a net" }
                lassign $words name pin net_name
                set iterm [find_iterm $name $pin]
                set net [find_net $net_name]
                if {![spare $name] && ![dict exists $moved "$name $pin"]} {
                    error "$name is no spare cell, and only spare cells gain connections"
                }
                if {[$iterm getNet] ne "NULL"} {
                    error "$name $pin is on net [[$iterm getNet] getName]: disconnect it first"
                }
                rewire $iterm $net
                if {[spare $name]} {
                    dict set used $name [regsub {^u_([a-z]+)(_[0-9]+)?$} [lindex [split $name .] end] {\1}]
                } else {
                    dict unset moved "$name $pin"
                    dict set rewired "$name $pin" $net_name
                }
            }
            disconnect {
                if {[llength $words] != 2} { error "disconnect takes an instance and a pin" }
                lassign $words name pin
                set iterm [find_iterm $name $pin]
                if {[$iterm getNet] eq "NULL"} { error "$name $pin is on no net" }
                if {![spare $name] && ![$iterm isOutputSignal]} {
                    dict set moved "$name $pin" $where
                }
                rewire $iterm NULL
            }
            default { error "unknown entry $verb" }
        }
        dict incr counts $verb
    } message]} {
        fault "$where: $message"
    }
}

# ======================================================================
# Checks
# ======================================================================

# No entry can move or resize a cell, so the failing-input targets plant
# such a fault here, after the edits and before the checks read the
# database.
if {[info exists ::env(METAL_EDIT_FAULT)]} { source $::env(METAL_EDIT_FAULT) }

dict for {key where} $moved {
    fault "$where: $key is an input of a cell outside the spares, left open"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        fault "instance $name added"
    } elseif {[dict get $cells $name] ne [cell_state $inst]} {
        fault "instance $name changed from [dict get $cells $name] to [cell_state $inst]"
    }
}
if {[dict size $cells] != [llength [$block getInsts]]} {
    fault "[expr {[dict size $cells] - [llength [$block getInsts]]}] instances removed"
}

dict for {key before} $held_pins {
    lassign $key name pin
    set net [[[$block findInst $name] findITerm $pin] getNet]
    set after [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$after eq $before} continue
    if {[dict exists $rewired $key] && [dict get $rewired $key] eq $after} continue
    if {$after ne "" || ![[[$block findInst $name] findITerm $pin] isOutputSignal]} {
        fault "$name $pin of a cell outside the spares moved from net '$before' to '$after'"
    }
}

# Nets whose pins changed, and new ones. A net that the edits leave
# without pins is removed. Each other touched net has exactly one
# driver, a cell output or an input port.
set touched {}
set removed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend removed $name
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} { fault "net $name has $drivers drivers and $loads loads" }
    dict set touched $name $net
}

if {[llength $faults]} {
    puts "metal edit: [llength $faults] faults, nothing written"
    exit 1
}

# ======================================================================
# Wires of the touched nets
# ======================================================================

foreach name $removed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set listing [open $output/touched.txt w]
puts $listing "# net pins_before pins_after state"
foreach name [lsort [concat [dict keys $touched] $removed]] {
    set before [expr {[dict exists $pins $name] ? [llength [dict get $pins $name]] : 0}]
    if {$name in $removed} {
        set after 0
        set state removed
    } else {
        set after [llength [net_pins [dict get $touched $name]]]
        set state [expr {$name in $created ? "new" : "changed"}]
    }
    puts $listing [format "%s %d %d %s" $name $before $after $state]
}
close $listing

puts [format "metal edit: %d entries (%d net, %d connect, %d disconnect), %d nets to route, %d removed" \
    [llength $entries] [dict get $counts net] [dict get $counts connect] [dict get $counts disconnect] \
    [dict size $touched] [llength $removed]]

set kinds {}
dict for {name kind} $used { dict incr kinds $kind }
puts "metal edit: spares used: [join [lmap {kind count} [lsort -stride 2 $kinds] {list $kind $count}] {, }]"

write_db $output/edited.odb
write_def $output/edited.def
