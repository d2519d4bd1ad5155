# Outline

# The L's bounding box is twice as wide as it is tall, and the notch takes the north-east third of the width
# and half the height. The height is fixed at RTL freeze: it fills the L to 47% with the frozen RTL's
# synthesised netlist (21,102 um2 of cells and macros, as the floorplan stage reports it; an L of height
# sqrt(3 * 21102 / (5 * 0.47)) = 164.13 um), rounded up to whole rows of 0.27 um: 608 rows, 164.16 um. The
# outline is then 328.32 um by 164.16 um, a bounding box of 53,897.0 um2, and never grows.
set die_height [expr {[info exists ::env(DIE_HEIGHT)] ? $::env(DIE_HEIGHT) : 164.16}]
set die_width [expr {2 * $die_height}]

# Put the notch's inner edge on the 0.24 um grid that the M5 and M8 tracks share
set notch_x [expr {ceil($die_width * 2.0 / 3.0 / 0.24 - 1e-6) * 0.24}]
set notch_y [expr {$die_height / 2.0}]

# Area of the L, for utilisation
set outline_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]

# Core inset from the die on every side, four rows
set core_margin 1.08

# Inside corner, held to half density so that the crossbar's buses have tracks to turn in
set corner_box [list [expr {$notch_x - 15.0}] [expr {$notch_y - 20.0}] [expr {$notch_x + 15.0}] $notch_y]
set corner_density 50
