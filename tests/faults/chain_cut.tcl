# ----------------------------------------------------------------------
# chain_cut.tcl    Cuts one scan chain in the final netlist
# ----------------------------------------------------------------------

# deliberate test bug: the scan input of the first scan flop whose data
# comes from a numbered net takes that data net, so the chain through it
# is cut in two.

source [file join [file dirname [info script]] def_edit.tcl]

set pins {\.D\((_\d+_)\),\n    \.SE\([^)]*\),\n    \.SI\((_\d+_)\)\);}
lassign [first_match $results/6_final.v $pins 2] data scan

replace_once $results/6_final.v \
    "^(    \\.D\\($data\\),\\n    \\.SE\\(\[^)\]*\\),\\n    \\.SI\\()${scan}(\\)\\);)\$" \
    "\\1$data\\2"
