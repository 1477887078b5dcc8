# ----------------------------------------------------------------------
# gate_swapped.tcl    Changes one gate of the final netlist
# ----------------------------------------------------------------------

# deliberate test bug: the first AND gate of the final netlist becomes an
# OR gate of the same drive and Vt.

source [file join [file dirname [info script]] def_edit.tcl]

set gate [first_match $results/6_final.v {^ AND2x2_ASAP7_75t_L (_\d+_) \(}]

replace_once $results/6_final.v \
    "^ AND2x2_ASAP7_75t_L $gate \\(" \
    " OR2x2_ASAP7_75t_L $gate ("
