# ----------------------------------------------------------------------
# model_perturbed.tcl    Plants the bad-model faults in a real view
# ----------------------------------------------------------------------

# deliberate test bug: the slow functional model of the build gets the
# faults of the bad-model case (a setup and a clock-to-output moved, a
# scan input's checks dropped, a longer clock tree, an optimistic hold).

set model [lindex [concat $argv build/ccal] 0]/views/ccal_ss_func.lib
exec tclsh [file join [file dirname [info script]] .. cases model_bad perturb.tcl] $model $model.fault
file rename -force $model.fault $model
puts "deliberate test bug planted in $model"
