# ----------------------------------------------------------------------
# chain_cut.tcl    Cuts one scan chain in the final netlist
# ----------------------------------------------------------------------

# deliberate test bug: the scan input of one accumulator register takes
# its own data net, so the chain through it is cut in two.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once $results/6_final.v \
    {^(    \.D\(_17695_\),\n    \.SE\([^)]*\),\n    \.SI\()_03532_(\)\);)$} \
    {\1_17695_\2}
