# 20 x 3 bumps of 16 um at 50 um pitch
[power]
sources.VDD = [["M9", 13.885, 13.855], ["M9", 7.635, 13.855], ["M9", 13.885, 113.855], ["M9", 7.635, 113.855], ["M9", 63.885, 63.855], ["M9", 57.635, 63.855], ["M9", 113.885, 13.855], ["M9", 107.635, 13.855], ["M9", 113.885, 113.855], ["M9", 107.635, 113.855], ["M9", 163.885, 63.855], ["M9", 157.635, 63.855], ["M9", 213.885, 13.855], ["M9", 207.635, 13.855], ["M9", 213.885, 113.855], ["M9", 207.635, 113.855], ["M9", 263.885, 63.855], ["M9", 257.635, 63.855], ["M9", 313.885, 13.855], ["M9", 307.635, 13.855], ["M9", 313.885, 113.855], ["M9", 307.635, 113.855], ["M9", 363.885, 63.855], ["M9", 357.635, 63.855], ["M9", 413.885, 13.855], ["M9", 407.635, 13.855], ["M9", 413.885, 113.855], ["M9", 407.635, 113.855], ["M9", 463.885, 63.855], ["M9", 457.635, 63.855], ["M9", 513.885, 13.855], ["M9", 507.635, 13.855], ["M9", 513.885, 113.855], ["M9", 507.635, 113.855], ["M9", 563.885, 63.855], ["M9", 557.635, 63.855], ["M9", 613.885, 13.855], ["M9", 607.635, 13.855], ["M9", 613.885, 113.855], ["M9", 607.635, 113.855], ["M9", 663.885, 63.855], ["M9", 657.635, 63.855], ["M9", 713.885, 13.855], ["M9", 707.635, 13.855], ["M9", 713.885, 113.855], ["M9", 707.635, 113.855], ["M9", 763.885, 63.855], ["M9", 757.635, 63.855], ["M9", 813.885, 13.855], ["M9", 807.635, 13.855], ["M9", 813.885, 113.855], ["M9", 807.635, 113.855], ["M9", 863.885, 63.855], ["M9", 857.635, 63.855], ["M9", 913.885, 13.855], ["M9", 907.635, 13.855], ["M9", 913.885, 113.855], ["M9", 907.635, 113.855], ["M9", 963.885, 63.855], ["M9", 957.635, 63.855]]
sources.VSS = [["M9", 17.010, 63.855], ["M9", 10.760, 63.855], ["M9", 67.010, 13.855], ["M9", 60.760, 13.855], ["M9", 67.010, 113.855], ["M9", 60.760, 113.855], ["M9", 117.010, 63.855], ["M9", 110.760, 63.855], ["M9", 167.010, 13.855], ["M9", 160.760, 13.855], ["M9", 167.010, 113.855], ["M9", 160.760, 113.855], ["M9", 217.010, 63.855], ["M9", 210.760, 63.855], ["M9", 267.010, 13.855], ["M9", 260.760, 13.855], ["M9", 267.010, 113.855], ["M9", 260.760, 113.855], ["M9", 317.010, 63.855], ["M9", 310.760, 63.855], ["M9", 367.010, 13.855], ["M9", 360.760, 13.855], ["M9", 367.010, 113.855], ["M9", 360.760, 113.855], ["M9", 417.010, 63.855], ["M9", 410.760, 63.855], ["M9", 467.010, 13.855], ["M9", 460.760, 13.855], ["M9", 467.010, 113.855], ["M9", 460.760, 113.855], ["M9", 517.010, 63.855], ["M9", 510.760, 63.855], ["M9", 567.010, 13.855], ["M9", 560.760, 13.855], ["M9", 567.010, 113.855], ["M9", 560.760, 113.855], ["M9", 617.010, 63.855], ["M9", 610.760, 63.855], ["M9", 667.010, 13.855], ["M9", 660.760, 13.855], ["M9", 667.010, 113.855], ["M9", 660.760, 113.855], ["M9", 717.010, 63.855], ["M9", 710.760, 63.855], ["M9", 767.010, 13.855], ["M9", 760.760, 13.855], ["M9", 767.010, 113.855], ["M9", 760.760, 113.855], ["M9", 817.010, 63.855], ["M9", 810.760, 63.855], ["M9", 867.010, 13.855], ["M9", 860.760, 13.855], ["M9", 867.010, 113.855], ["M9", 860.760, 113.855], ["M9", 917.010, 63.855], ["M9", 910.760, 63.855], ["M9", 967.010, 13.855], ["M9", 960.760, 13.855], ["M9", 967.010, 113.855], ["M9", 960.760, 113.855]]
