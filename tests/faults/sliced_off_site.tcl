# ----------------------------------------------------------------------
# sliced_off_site.tcl    Moves one sliced register off its site
# ----------------------------------------------------------------------

# deliberate test bug: the first lane's operand_a[0] register sits one
# placement site east of its scripted site in the placed DEF.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once build/ccal/placed.def \
    {^(    - gen_lane\\\[0\\\]\.u_lane\.operand_a\\\[0\\\]\$_DFF_P_ \S+ \+ FIXED \( )30132( 108810 \) FS ;)$} \
    {\130186\2}
