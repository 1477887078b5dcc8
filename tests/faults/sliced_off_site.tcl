# ----------------------------------------------------------------------
# sliced_off_site.tcl    Moves one sliced register off its site
# ----------------------------------------------------------------------

# deliberate test bug: the first lane's operand_a[0] register sits one
# placement site east of its scripted site in the placed DEF.

source [file join [file dirname [info script]] def_edit.tcl]

set pattern {^(    - gen_lane\\\[0\\\]\.u_lane\.operand_a\\\[0\\\]\$_DFF_P_ \S+ \+ FIXED \( )(\d+)( \d+ \) \S+ ;)$}
set x [first_match $build/placed.def $pattern 2]
replace_once $build/placed.def $pattern "\\1[expr {[lindex $x 1] + 54}]\\3"
