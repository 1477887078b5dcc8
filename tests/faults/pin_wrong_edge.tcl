# ----------------------------------------------------------------------
# pin_wrong_edge.tcl    Moves one status pin to the south edge
# ----------------------------------------------------------------------

# deliberate test bug: the sts_irq pin, planned on the north edge, sits
# on the south edge of the final layout.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once $results/6_final.def \
    {^(    - sts_irq \+ NET sts_irq .*\n.*\n.*\n        \+ FIXED \( \d+ )\d+( \) N ;)$} \
    {\135\2}
