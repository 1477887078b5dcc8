# ----------------------------------------------------------------------
# keepout_cell.tcl    Places one logic cell in the keep-out
# ----------------------------------------------------------------------

# deliberate test bug: the gate _48190_ of the final layout stands in
# the southeast keep-out, at (195, 20) um.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once $results/6_final.def \
    {^(    - _48190_ \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )\d+ \d+( \) \S+ ;)$} \
    {\1195000 20160\2}
