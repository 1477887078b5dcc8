# ----------------------------------------------------------------------
# lef_keepout_obstruction.tcl    Obstructs M3 over the keep-out
# ----------------------------------------------------------------------

# deliberate test bug: the abstract gets an M3 obstruction of 20 x 20 um
# inside the southeast keep-out, which the chip's monitor must be free
# to route through.

source [file join [file dirname [info script]] def_edit.tcl]

replace_once $build/views/ccal.lef \
    {^(  OBS)$} \
    "\\1\n    LAYER M3 ;\n      RECT 175.000 10.000 190.000 30.000 ;"
