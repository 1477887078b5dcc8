# ----------------------------------------------------------------------
# sram_nets.tcl    Shared address and control nets of each store
# ----------------------------------------------------------------------

foreach file $::env(SRAM_NETS_LIBS) { read_liberty $file }
read_db $::env(SRAM_NETS_DB)
read_sdc $::env(SRAM_NETS_SDC)
set_propagated_clock [all_clocks]
if {![file readable $::env(SRAM_NETS_SPEF)]} { error "parasitics $::env(SRAM_NETS_SPEF) are missing" }
read_spef $::env(SRAM_NETS_SPEF)

# ======================================================================
# Stores on several macros
# ======================================================================

# Each pin that a store's slices share (address, enable, write) must be
# driven by nets that reach that store's slices alone, and meet setup.
set faults 0
set stores 0
foreach store {u_cap0 u_cap1 u_corr u_cpl0 u_cpl1 u_ws} {
    set slices [get_cells -quiet "${store}.u_macro*" -filter "ref_name =~ fakeram*"]
    if {[llength $slices] < 2} continue
    incr stores
    set pins {ce_in we_in}
    for {set bit 0} {$bit < 8} {incr bit} { lappend pins "addr_in\[$bit\]" }

    set worst 1e9
    set nets 0
    foreach pin $pins {
        foreach slice $slices {
            set macro_pin [get_pins "[get_full_name $slice]/$pin"]
            set worst [expr {min($worst, [get_property $macro_pin slack_max])}]
            set net [get_nets -of_objects $macro_pin]
            incr nets
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_full_name [get_cells -of_objects $load]]
                if {[string match "u_*.u_macro*" $cell] && ![string match "${store}.u_macro_*" $cell]} {
                    puts "FAIL  [get_full_name $net] reaches [get_full_name $load] beside $store"
                    incr faults
                }
            }
        }
    }
    puts [format "%-7s %d slices, %2d shared pins on %3d macro pins, worst setup %6.1f ps" \
        $store [llength $slices] [llength $pins] $nets $worst]
    if {$worst < 0} {
        puts "FAIL  $store: shared pins miss setup"
        incr faults
    }
}

if {!$stores} { error "no store on several macros" }
puts "sram_nets: $faults faults"
exit [expr {$faults ? 1 : 0}]
