# ----------------------------------------------------------------------
# sram_trees.tcl    A buffer tree of its own for each store
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# A store on several macros shares its address, enable and write pins
# over slices that stand up to 150 um apart, and the capture pair shares
# its address and write nets with the other store as the RTL drives
# them. Each such pin of the store gets a buffer of its own at the
# centre of the store's pins, so that the repair that follows builds
# each store's tree apart and the trees balance within the store.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$master eq "NULL"} { error "no BUFx4_ASAP7_75t_L" }

set pins {ce_in we_in}
for {set bit 0} {$bit < 8} {incr bit} { lappend pins "addr_in\[$bit\]" }

set added 0
foreach wrapper {u_cap0 u_cap1 u_corr u_cpl0 u_cpl1} {
    set slices [sram_macros $wrapper]
    if {[llength $slices] < 2} continue

    foreach pin $pins {
        # The store's pins by the net that reaches them: a repair may
        # have split the net into a tree already.
        set by_net [dict create]
        foreach slice $slices {
            set iterm [$slice findITerm $pin]
            dict lappend by_net [$iterm getNet] $iterm
        }

        dict for {net own} $by_net {
            set others 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [lsearch -exact $own $iterm] < 0} { incr others }
            }
            if {!$others} continue

            set sum_x 0
            set sum_y 0
            foreach iterm $own {
                set box [$iterm getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set name   [string map {[ _ ] {}} "${wrapper}_${pin}_$added"]
            set buffer [odb::dbInst_create $block $master "sram_tree_buffer_$name"]
            set branch [odb::dbNet_create $block "sram_tree_net_$name"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            foreach iterm $own {
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation [snap_x [expr {$sum_x / [llength $own]}]] [snap_y [expr {$sum_y / [llength $own]}]]
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
}
global_connect

puts "Store trees: $added buffers on pins that a store shared with other loads"
