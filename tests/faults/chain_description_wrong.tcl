# ----------------------------------------------------------------------
# chain_description_wrong.tcl    Lengthens one chain in its description
# ----------------------------------------------------------------------

# deliberate test bug: the built chain description gives chain 2, of
# 1468 flops, one flop more than the final netlist holds.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once $build/views/ccal_chains.txt \
    {^(chain 2\n  scan_in       scan_in\[2\]\n  scan_out      scan_out\[2\]\n  length        )1468$} \
    {\11469}
