# ----------------------------------------------------------------------
# keepout_cell.tcl    Places one logic cell in the keep-out
# ----------------------------------------------------------------------

# deliberate test bug: the first numbered gate of the final layout
# stands in the southeast keep-out, at (180, 20) um, inside the
# keep-out of either outline.

source [file join [file dirname [info script]] def_edit.tcl]

set gate [first_match $results/6_final.def {^    - (_\d+_) \S+ (?:\+ SOURCE \S+ )?\+ PLACED \(}]

replace_once $results/6_final.def \
    "^(    - $gate \\S+ (?:\\+ SOURCE \\S+ )?\\+ PLACED \\( )\\d+ \\d+( \\) \\S+ ;)\$" \
    {\1180000 20160\2}
