# 19 x 3 bumps of 16 um at 50 um pitch
[power]
sources.VDD = [["M9", 33.269, 13.180], ["M9", 27.019, 13.180], ["M9", 33.269, 113.180], ["M9", 27.019, 113.180], ["M9", 83.269, 63.180], ["M9", 77.019, 63.180], ["M9", 133.269, 13.180], ["M9", 127.019, 13.180], ["M9", 133.269, 113.180], ["M9", 127.019, 113.180], ["M9", 183.269, 63.180], ["M9", 177.019, 63.180], ["M9", 233.269, 13.180], ["M9", 227.019, 13.180], ["M9", 233.269, 113.180], ["M9", 227.019, 113.180], ["M9", 283.269, 63.180], ["M9", 277.019, 63.180], ["M9", 333.269, 13.180], ["M9", 327.019, 13.180], ["M9", 333.269, 113.180], ["M9", 327.019, 113.180], ["M9", 383.269, 63.180], ["M9", 377.019, 63.180], ["M9", 433.269, 13.180], ["M9", 427.019, 13.180], ["M9", 433.269, 113.180], ["M9", 427.019, 113.180], ["M9", 483.269, 63.180], ["M9", 477.019, 63.180], ["M9", 533.269, 13.180], ["M9", 527.019, 13.180], ["M9", 533.269, 113.180], ["M9", 527.019, 113.180], ["M9", 583.269, 63.180], ["M9", 577.019, 63.180], ["M9", 633.269, 13.180], ["M9", 627.019, 13.180], ["M9", 633.269, 113.180], ["M9", 627.019, 113.180], ["M9", 683.269, 63.180], ["M9", 677.019, 63.180], ["M9", 733.269, 13.180], ["M9", 727.019, 13.180], ["M9", 733.269, 113.180], ["M9", 727.019, 113.180], ["M9", 783.269, 63.180], ["M9", 777.019, 63.180], ["M9", 833.269, 13.180], ["M9", 827.019, 13.180], ["M9", 833.269, 113.180], ["M9", 827.019, 113.180], ["M9", 883.269, 63.180], ["M9", 877.019, 63.180], ["M9", 933.269, 13.180], ["M9", 927.019, 13.180], ["M9", 933.269, 113.180], ["M9", 927.019, 113.180]]
sources.VSS = [["M9", 36.394, 63.180], ["M9", 30.144, 63.180], ["M9", 86.394, 13.180], ["M9", 80.144, 13.180], ["M9", 86.394, 113.180], ["M9", 80.144, 113.180], ["M9", 136.394, 63.180], ["M9", 130.144, 63.180], ["M9", 186.394, 13.180], ["M9", 180.144, 13.180], ["M9", 186.394, 113.180], ["M9", 180.144, 113.180], ["M9", 236.394, 63.180], ["M9", 230.144, 63.180], ["M9", 286.394, 13.180], ["M9", 280.144, 13.180], ["M9", 286.394, 113.180], ["M9", 280.144, 113.180], ["M9", 336.394, 63.180], ["M9", 330.144, 63.180], ["M9", 386.394, 13.180], ["M9", 380.144, 13.180], ["M9", 386.394, 113.180], ["M9", 380.144, 113.180], ["M9", 436.394, 63.180], ["M9", 430.144, 63.180], ["M9", 486.394, 13.180], ["M9", 480.144, 13.180], ["M9", 486.394, 113.180], ["M9", 480.144, 113.180], ["M9", 536.394, 63.180], ["M9", 530.144, 63.180], ["M9", 586.394, 13.180], ["M9", 580.144, 13.180], ["M9", 586.394, 113.180], ["M9", 580.144, 113.180], ["M9", 636.394, 63.180], ["M9", 630.144, 63.180], ["M9", 686.394, 13.180], ["M9", 680.144, 13.180], ["M9", 686.394, 113.180], ["M9", 680.144, 113.180], ["M9", 736.394, 63.180], ["M9", 730.144, 63.180], ["M9", 786.394, 13.180], ["M9", 780.144, 13.180], ["M9", 786.394, 113.180], ["M9", 780.144, 113.180], ["M9", 836.394, 63.180], ["M9", 830.144, 63.180], ["M9", 886.394, 13.180], ["M9", 880.144, 13.180], ["M9", 886.394, 113.180], ["M9", 880.144, 113.180], ["M9", 936.394, 63.180], ["M9", 930.144, 63.180]]
