# ----------------------------------------------------------------------
# cts_prepare.tcl    Clock wires, SRAM clock pins and gates before the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# Clock wires are routed on M4 to M7, and M5 stands for them far better
# than the platform's estimate.
set_wire_rc -clock -layer M5

# ======================================================================
# SRAM clock pins off the clock
# ======================================================================

# The tree builder would give the SRAMs a tree of their own, which comes
# out earlier than the registers' tree. Their clock pins are taken off
# here and put on the register tree once it is built.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} continue
    $pin disconnect
    puts "SRAM clock off the tree: [$inst getName]"
}

# ======================================================================
# Gates of the critical families side by side
# ======================================================================

# Where the outline asks for it, the clock gates of each critical path
# family's launch and capture registers stand together at their sinks'
# centroid, one group a lane, and after the tree they hang on one leaf
# buffer (flow/cts_repair.tcl). Groups of more than four are left to the
# tree builder. Launch and capture then share the tree
# down to that buffer, so the derates of the unshared tree leave the
# families' skew. The detailed placement after the tree makes the gates
# legal.
set families {
    {u_cg_operand u_cg_mul}
    {u_cg_prod gen_acc?*?.u_cg_acc}
    {u_recip.u_cg_operand u_recip.u_cg_part}
    {u_correlator.u_cg_s1 u_correlator.u_cg_s2 u_correlator.u_cg_s3 u_correlator.u_cg_first}
}

proc gate_sinks {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getInst
    }
}

set ::shared_gate_groups {}

if {$::env(CCAL_SHARED_GATES)} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [list [string map {\\ {}} [$inst getName]] $inst]
        }
    }

    foreach family $families {
        set groups {}
        foreach entry $gates {
            lassign $entry name inst
            set lane ""
            regexp {^gen_lane\[(\d+)\]\.u_lane\.(.*)$} $name -> lane name
            foreach pattern $family {
                if {[string match "$pattern.u_icg" $name]} { dict lappend groups $lane $inst }
            }
        }
        if {![dict size $groups]} { error "no clock gates of the family $family" }

        dict for {lane members} $groups {
            if {[llength $members] < 2} { error "the family $family has one gate in lane '$lane'" }

            # A lane's products and accumulators have thirteen gates over
            # the lane's width; together they took a tree level more.
            if {[llength $members] > 4} continue

            # Centroid of every sink of the group
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach gate $members {
                foreach sink [gate_sinks $gate] {
                    lassign [$sink getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            set x [snap_x [expr {round($sum_x / $count)}]]
            set y [snap_y [expr {round($sum_y / $count)}]]
            puts [format "Clock gates side by side: %2d at %7.2f %7.2f, %s%s" [llength $members] \
                [microns $x] [microns $y] [lindex $family 0] [expr {$lane eq "" ? "" : " of lane $lane"}]]
            foreach gate $members {
                $gate setLocation $x $y
                incr x [[$gate getMaster] getWidth]
            }
            lappend ::shared_gate_groups [lmap gate $members {$gate getName}]
        }
    }
}
