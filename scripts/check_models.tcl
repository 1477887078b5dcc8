# ----------------------------------------------------------------------
# check_models.tcl    Timing model against the flat block at its ports
# ----------------------------------------------------------------------

set step      $::env(CHECK_STEP)
if {$step ni {flat model}} { error "CHECK_STEP is $step, not flat or model" }
set figures   $::env(CHECK_FIGURES)
set work      [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : [file dirname $figures]}]
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 5.0}]

# The router's timer takes up to 14.7 ps off a cell whose two inputs
# switch together, where sign-off's timer does not, so its models may ask
# more of the chip than the block needs. That much pessimism is allowed;
# optimism is held to the tolerance.
set pessimism [expr {[info exists ::env(CHECK_PESSIMISM)] ? $::env(CHECK_PESSIMISM) : 15.0}]

# Both sides are timed at one input slew and one load, which the model's
# tables hold, from the clock edge at the clk port.
set slew 20.0
set load 4.0

file mkdir $work

# ======================================================================
# Constraints of the mode
# ======================================================================

# The mode's own exceptions, case values, clock, derates and loads,
# without the port drivers and without the mean-arrival reference,
# which a model has no registers for. The bound on rst_n from the pin
# ignores the clock latency, which a model carries inside its checks,
# so rst_n is compared by the setup check of the synchronizer's first
# flop instead.
proc read_mode {sdc} {
    unset -nocomplain ::env(CCAL_SCAN_EN_FREE) ::clock_tree_built
    set channel [open $sdc r]
    set text    [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
    regsub -all -line {^\s*set_max_delay\M.*$} $text {} text
    set stripped [file join $::work [file tail $sdc]]
    set channel [open $stripped w]
    puts $channel $text
    close $channel
    read_sdc $stripped
    set_propagated_clock [all_clocks]
}

proc probe {} {
    set_clock_uncertainty 0 [all_clocks]
    set_input_delay  0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]
    set_input_transition $::slew [all_inputs]
    set_load $::load [all_outputs]
}

# ======================================================================
# Figures at the ports
# ======================================================================

# Setup and hold of each input and the late and early clock-to-output
# time of each output, in ps from the clock edge at clk.
# A search can return one path for each path group, such as a port's
# register checks and its exception, so the worst of them counts.
proc worst_slack {args} {
    set slacks [lmap path [find_timing_paths {*}$args] { get_property $path slack }]
    if {![llength $slacks]} { return "" }
    tcl::mathfunc::min {*}$slacks
}

proc port_figures {} {
    set period [get_property [get_clocks clk] period]
    set found {}
    foreach port [all_inputs -no_clocks] {
        set name  [get_full_name $port]
        set late  [worst_slack -from $port -path_delay max]
        set early [worst_slack -from $port -path_delay min]
        if {$late ne ""}  { dict set found $name setup [expr {$period - $late}] }
        if {$early ne ""} { dict set found $name hold  [expr {-$early}] }
    }
    foreach port [all_outputs] {
        set name  [get_full_name $port]
        set late  [worst_slack -to $port -path_delay max]
        set early [worst_slack -to $port -path_delay min]
        if {$late ne ""}  { dict set found $name out_max [expr {$period - $late}] }
        if {$early ne ""} { dict set found $name out_min $early }
    }
    return $found
}

# ======================================================================
# Flat block
# ======================================================================

if {$step eq "flat"} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach sram $::env(CCAL_SRAM_MACROS) { read_lef $platform/lef/$sram.lef }
    foreach file $::env(CHECK_LIBS) { read_liberty $file }
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)

    read_mode $::env(CHECK_SDC)
    probe

    set lines {}
    dict for {port values} [port_figures] {
        dict for {kind value} $values { lappend lines [format "%s\t%s\t%.2f" $port $kind $value] }
    }

    # Earliest and latest arrival of a rising edge at the register
    # clock pins. A model's clock tree delays are the chip's aim for
    # balancing, without derates.
    unset_timing_derate
    with_output_to_variable text { report_clock_latency -clock clk -digits 3 }
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
        error "no rising-edge latency in the clock report:\n$text"
    }
    lappend lines [format "clk\ttree_min\t%.2f" $early] [format "clk\ttree_max\t%.2f" $late]

    set channel [open $figures w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "Flat figures in $figures"
}

# ======================================================================
# Model in a wrapper
# ======================================================================

# A one-dimensional table of the model at one index value, linear
# between the two nearest points and beyond the ends.
proc interpolate {indices values at} {
    set last [expr {[llength $indices] - 1}]
    set upper 1
    while {$upper < $last && [lindex $indices $upper] < $at} { incr upper }
    set x0 [lindex $indices [expr {$upper - 1}]]
    set x1 [lindex $indices $upper]
    set y0 [lindex $values  [expr {$upper - 1}]]
    set y1 [lindex $values  $upper]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# The model's clock tree delay of a rising edge at the clk pin
proc tree_delay {text kind} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} { error "the model has no $kind with a cell_rise table" }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*?index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> indices]} { error "the model has no index for $template" }
    interpolate [split $indices ,] [split $values ,] $::slew
}

if {$step eq "model"} {
    set model $::env(CHECK_MODEL)
    set channel [open $model r]
    set text    [read $channel]
    close $channel

    # Ports of the model cell, buses by their bits
    set buses   {}
    set bits    {}
    set singles {}
    foreach {- pin direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
            dict set buses $base $direction
            dict lappend bits $base $bit
        } else {
            dict set singles $pin $direction
        }
    }
    if {![dict exists $singles clk]} { error "the model has no clk pin" }

    set declarations {}
    set connections  {}
    dict for {base direction} $buses {
        set range [dict get $bits $base]
        lappend declarations "$direction \[[tcl::mathfunc::max {*}$range]:[tcl::mathfunc::min {*}$range]\] $base;"
        lappend connections ".$base\($base\)"
    }
    dict for {pin direction} $singles {
        lappend declarations "$direction $pin;"
        lappend connections ".$pin\($pin\)"
    }
    set names [concat [dict keys $buses] [dict keys $singles]]

    set wrapper [file join $work wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module wrapper ([join $names {, }]);"
    foreach line $declarations { puts $channel "  $line" }
    puts $channel "  ccal u_ccal ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $::env(CHECK_ABSTRACT)
    read_liberty $model
    read_verilog $wrapper
    link_design wrapper

    # The mode's derates stay, as a chip's own apply to the model's delay
    # arcs, while its check arcs carry those of the block.
    read_mode $::env(CHECK_SDC)
    probe

    set model_figures [port_figures]
    dict set model_figures clk tree_min [tree_delay $text min_clock_tree_path]
    dict set model_figures clk tree_max [tree_delay $text max_clock_tree_path]

    # ==================================================================
    # Comparison
    # ==================================================================

    set flat {}
    set channel [open $figures r]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength [split $line "\t"]] != 3} { error "unparsed line in $figures: $line" }
        lassign [split $line "\t"] port kind value
        dict set flat $port $kind $value
    }
    close $channel
    if {![dict size $flat]} { error "no flat figures in $figures" }

    set faults  0
    set counted {}
    set table [open [file join $work comparison.tsv] w]
    puts $table "port\tfigure\tflat\tmodel\tdifference"
    set worst {}
    set ports [lsort -unique [concat [dict keys $flat] [dict keys $model_figures]]]
    foreach port $ports {
        set group [regsub {\[\d+\]$} $port {}]
        set group [regsub {^(s_axis|m_axis|sts|scan_in|scan_out)_?.*$} $group {\1}]
        foreach kind {setup hold out_max out_min tree_min tree_max} {
            set here  [dict exists $flat $port $kind]
            set there [dict exists $model_figures $port $kind]
            if {!$here && !$there} continue
            if {$here != $there} {
                incr faults
                puts "FAIL  $port $kind: [expr {$here ? "in the flat block only" : "in the model only"}]"
                continue
            }
            set a [dict get $flat $port $kind]
            set b [dict get $model_figures $port $kind]
            set difference [expr {$b - $a}]
            puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f" $port $kind $a $b $difference]
            switch $kind {
                setup - hold - out_max { set side [expr {$difference > 0 ? "pessimistic" : "optimistic"}] }
                out_min                { set side [expr {$difference < 0 ? "pessimistic" : "optimistic"}] }
                default                { set side "off" }
            }
            set allowed [expr {$side eq "pessimistic" ? $pessimism : $tolerance}]
            if {abs($difference) > $allowed} {
                incr faults
                puts [format "FAIL  %s %s: model %.2f ps, flat %.2f ps, %s" $port $kind $b $a $side]
            }
            set key [list $group $kind]
            if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
                dict set worst $key [list $difference $port $a $b]
            }
            dict incr counted $key
        }
    }
    close $table

    puts [format "%-10s %-9s %6s %10s %10s %8s  %s" group figure ports flat model "diff" "worst port"]
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] difference port a b
        puts [format "%-10s %-9s %6d %10.2f %10.2f %8.2f  %s" {*}$key [dict get $counted $key] $a $b $difference $port]
    }

    set name [file tail $model]
    if {$faults} {
        puts "MODEL FAIL  $name: $faults figures optimistic by more than $tolerance ps, pessimistic by more than $pessimism ps, or missing"
        exit 1
    }
    puts "MODEL PASS  $name: [tcl::mathop::+ {*}[dict values $counted]] figures within $tolerance ps, or pessimistic within $pessimism ps"
}
