# ----------------------------------------------------------------------
# tapcell.tcl    Row cutting and well taps of ccal
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# ======================================================================
# Rows out of the keep-out
# ======================================================================

# Rows that reach into the keep-out end at its west edge, so neither
# cells nor the followpin rails enter it. The row on top of it ends
# there too, because its lower rail would lie half inside.
lassign [keepout_box] west south east north
set shortened 0

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $north || [$box yMax] <= $south || [$box xMax] <= $west} continue

    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [expr {($west - $x) / $spacing}]

    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    }
    incr shortened
}

puts "Rows ended at the keep-out: $shortened"

# ======================================================================
# Taps and end caps
# ======================================================================

# A row piece narrower than one pair of M9 straps could miss one of the
# nets, so pieces under 6 um are dropped. The only pieces between 6 and
# 10.8 um lie in the coupler channel, whose pair is centred on it.
tapcell \
    -distance       25 \
    -row_min_width  6.0 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
