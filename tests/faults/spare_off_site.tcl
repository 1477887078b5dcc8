# ----------------------------------------------------------------------
# spare_off_site.tcl    Moves one spare cell off its site
# ----------------------------------------------------------------------

# deliberate test bug: the tie-low cell of the first spare island sits
# on the core's west edge in the final DEF, off its scripted site.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once $results/6_final.def \
    {^(    - u_spare\\\[0\\\]\.u_island\.u_tie_low \S+ \+ FIXED \( )\d+( \d+ \) \S+ ;)$} \
    {\15400\2}
