# ----------------------------------------------------------------------
# keepout_wire.tcl    Adds one M3 wire in the keep-out
# ----------------------------------------------------------------------

# deliberate test bug: the net sts_irq gets a 5 um M3 segment at x = 190
# um inside the southeast keep-out.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once $results/6_final.def \
    {^(    - sts_irq \( PIN sts_irq \).*\n      \+ ROUTED [^\n]*)$} \
    "\\1\n      NEW M3 ( 190017 15000 ) ( * 20000 )"
