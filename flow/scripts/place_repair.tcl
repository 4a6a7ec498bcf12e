# Barred cells for the repair after placement

# This repair alone may take SLVT cells, where the logic needs their speed.
# The tree's and the global route's repairs, barred from them, swap back to
# LVT every SLVT cell that timing lets go: the partition came out at 23%
# SLVT and +9 ps this way, at 33% with SLVT free everywhere, and at -67 ps
# with SLVT barred everywhere.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [lmap cell [get_lib_cells *_ASAP7_75t_SL] {
    if {[string match *x*p*_ASAP7* [get_name $cell]]} continue
    set cell
}]
