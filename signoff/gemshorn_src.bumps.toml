# Supply feed points of the bumps, written by scripts/bump_sources.py
# for a die of 892.000 x 119.000 um, one point at each pad centre

[power]
sources.VDD = [["M9", 21.000, 9.500], ["M9", 121.000, 9.500], ["M9", 221.000, 9.500], ["M9", 321.000, 9.500], ["M9", 421.000, 9.500], ["M9", 521.000, 9.500], ["M9", 621.000, 9.500], ["M9", 721.000, 9.500], ["M9", 821.000, 9.500], ["M9", 71.000, 59.500], ["M9", 171.000, 59.500], ["M9", 271.000, 59.500], ["M9", 371.000, 59.500], ["M9", 471.000, 59.500], ["M9", 571.000, 59.500], ["M9", 671.000, 59.500], ["M9", 771.000, 59.500], ["M9", 871.000, 59.500], ["M9", 21.000, 109.500], ["M9", 121.000, 109.500], ["M9", 221.000, 109.500], ["M9", 321.000, 109.500], ["M9", 421.000, 109.500], ["M9", 521.000, 109.500], ["M9", 621.000, 109.500], ["M9", 721.000, 109.500], ["M9", 821.000, 109.500]]
sources.VSS = [["M9", 71.000, 9.500], ["M9", 171.000, 9.500], ["M9", 271.000, 9.500], ["M9", 371.000, 9.500], ["M9", 471.000, 9.500], ["M9", 571.000, 9.500], ["M9", 671.000, 9.500], ["M9", 771.000, 9.500], ["M9", 871.000, 9.500], ["M9", 21.000, 59.500], ["M9", 121.000, 59.500], ["M9", 221.000, 59.500], ["M9", 321.000, 59.500], ["M9", 421.000, 59.500], ["M9", 521.000, 59.500], ["M9", 621.000, 59.500], ["M9", 721.000, 59.500], ["M9", 821.000, 59.500], ["M9", 71.000, 109.500], ["M9", 171.000, 109.500], ["M9", 271.000, 109.500], ["M9", 371.000, 109.500], ["M9", 471.000, 109.500], ["M9", 571.000, 109.500], ["M9", 671.000, 109.500], ["M9", 771.000, 109.500], ["M9", 871.000, 109.500]]
