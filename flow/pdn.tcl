# ----------------------------------------------------------------------
# pdn.tcl    Supply grid of ccal on M8 and M9
# ----------------------------------------------------------------------

# ======================================================================
# Supply nets
# ======================================================================

source [file join [file dirname [info script]] geometry.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# Signals keep M1 to M7: below M8 there are only the followpin rails and
# the via stacks from each rail up to the vertical M9 straps. M8 runs
# parallel to the rails, and a full-width M8 strap would cut off every
# rail of the other net beneath it, so M8 is used only in the core ring,
# where it ties the M9 straps together.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The ring keeps 1.4 um from the core, so the stacks on the outer rails
# keep their spacing to it.
add_pdn_ring -grid core -layers {M8 M9} -widths {1.2 1.2} -spacings {1.0 1.0} -core_offsets {1.4 1.4}

# VDD and VSS pairs every 10.8 um, so both nets cross every 16.72 um
# SRAM and every row piece, with one pair centred on the coupler channel.
set core     [[ord::get_db_block] getCoreArea]
set pitch    10.8
set centre   [expr {([microns [$core xMax]] - [microns [$core xMin]]) / 2}]
set offset   [expr {fmod($centre - 2.1, $pitch)}]

add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $pitch -offset $offset \
    -extend_to_core_ring

# Cut pitches keep the stacked vias within the kit's spacing rules on V6
# and V8, which the default arrays break. A stack under a 1.6 um strap
# would leave M5 and M7 pads as wide as the strap, over the kit's width
# limits of 480 and 640 nm there, so the arrays are held to four columns
# (pads of 366 and 374 nm, no multiple of the layers' minimum widths).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# SRAM grids
# ======================================================================

# Stacks from each SRAM's M4 supply pins straight up to the M9 straps
# that cross it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 2.0

add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
