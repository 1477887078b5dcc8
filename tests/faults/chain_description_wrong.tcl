# ----------------------------------------------------------------------
# chain_description_wrong.tcl    Lengthens one chain in its description
# ----------------------------------------------------------------------

# deliberate test bug: the built chain description gives chain 5 one
# flop more than the final netlist holds.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once build/ccal/views/ccal_chains.txt \
    {^(chain 5\n  scan_in       scan_in\[5\]\n  scan_out      scan_out\[5\]\n  length        )1457$} \
    {\11458}
