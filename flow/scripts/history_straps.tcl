# Extra straps over the history macros

# Each macro draws 9 mW through the V4 cuts between its M4 supply rails and
# the core grid's M5 pairs. An M5 pair midway between each two of those
# pairs, joined down to the rails and up to M6, nearly doubles the cuts.
# The pairs go in here, after placement and the clock tree, and not in
# carrier_pdn.tcl: the placer's routing estimate reads the grid, and with
# the pairs in the floorplan the whole placement and the clock tree came
# out different. Almost no signal crosses the macros on M5.
define_pdn_grid -existing
define_pdn_grid -name history_straps -voltage_domains CORE -macro -cells $::env(HISTORY_RAM) \
    -halo "0 0"
add_pdn_stripe -grid history_straps -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 \
    -offset 2.16 -starts_with GROUND
add_pdn_connect -grid history_straps -layers {M4 M5}
add_pdn_connect -grid history_straps -layers {M5 M6}
pdngen
