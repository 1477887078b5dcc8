# ----------------------------------------------------------------------
# gate_swapped.tcl    Changes one gate of the final netlist
# ----------------------------------------------------------------------

# deliberate test bug: the AND gate _48190_ of the final netlist becomes
# an OR gate of the same drive and Vt.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once $results/6_final.v \
    {^ AND2x2_ASAP7_75t_L _48190_ \(} \
    { OR2x2_ASAP7_75t_L _48190_ (}
