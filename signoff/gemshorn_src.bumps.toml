# 20 x 3 bumps of 16 um at 50 um pitch
[power]
sources.VDD = [["M9", 13.885, 6.855], ["M9", 13.885, 8.855], ["M9", 13.885, 10.855], ["M9", 13.885, 12.855], ["M9", 13.885, 14.855], ["M9", 13.885, 16.855], ["M9", 13.885, 18.855], ["M9", 13.885, 20.855], ["M9", 7.635, 6.855], ["M9", 7.635, 8.855], ["M9", 7.635, 10.855], ["M9", 7.635, 12.855], ["M9", 7.635, 14.855], ["M9", 7.635, 16.855], ["M9", 7.635, 18.855], ["M9", 7.635, 20.855], ["M9", 13.885, 106.855], ["M9", 13.885, 108.855], ["M9", 13.885, 110.855], ["M9", 13.885, 112.855], ["M9", 13.885, 114.855], ["M9", 13.885, 116.855], ["M9", 13.885, 118.855], ["M9", 13.885, 120.855], ["M9", 7.635, 106.855], ["M9", 7.635, 108.855], ["M9", 7.635, 110.855], ["M9", 7.635, 112.855], ["M9", 7.635, 114.855], ["M9", 7.635, 116.855], ["M9", 7.635, 118.855], ["M9", 7.635, 120.855], ["M9", 63.885, 56.655], ["M9", 63.885, 58.255], ["M9", 63.885, 59.855], ["M9", 63.885, 61.455], ["M9", 63.885, 63.055], ["M9", 63.885, 64.655], ["M9", 63.885, 66.255], ["M9", 63.885, 67.855], ["M9", 63.885, 69.455], ["M9", 63.885, 71.055], ["M9", 57.635, 56.655], ["M9", 57.635, 58.255], ["M9", 57.635, 59.855], ["M9", 57.635, 61.455], ["M9", 57.635, 63.055], ["M9", 57.635, 64.655], ["M9", 57.635, 66.255], ["M9", 57.635, 67.855], ["M9", 57.635, 69.455], ["M9", 57.635, 71.055], ["M9", 113.885, 6.655], ["M9", 113.885, 8.255], ["M9", 113.885, 9.855], ["M9", 113.885, 11.455], ["M9", 113.885, 13.055], ["M9", 113.885, 14.655], ["M9", 113.885, 16.255], ["M9", 113.885, 17.855], ["M9", 113.885, 19.455], ["M9", 113.885, 21.055], ["M9", 107.635, 6.655], ["M9", 107.635, 8.255], ["M9", 107.635, 9.855], ["M9", 107.635, 11.455], ["M9", 107.635, 13.055], ["M9", 107.635, 14.655], ["M9", 107.635, 16.255], ["M9", 107.635, 17.855], ["M9", 107.635, 19.455], ["M9", 107.635, 21.055], ["M9", 113.885, 106.655], ["M9", 113.885, 108.255], ["M9", 113.885, 109.855], ["M9", 113.885, 111.455], ["M9", 113.885, 113.055], ["M9", 113.885, 114.655], ["M9", 113.885, 116.255], ["M9", 113.885, 117.855], ["M9", 113.885, 119.455], ["M9", 113.885, 121.055], ["M9", 107.635, 106.655], ["M9", 107.635, 108.255], ["M9", 107.635, 109.855], ["M9", 107.635, 111.455], ["M9", 107.635, 113.055], ["M9", 107.635, 114.655], ["M9", 107.635, 116.255], ["M9", 107.635, 117.855], ["M9", 107.635, 119.455], ["M9", 107.635, 121.055], ["M9", 163.885, 56.655], ["M9", 163.885, 58.255], ["M9", 163.885, 59.855], ["M9", 163.885, 61.455], ["M9", 163.885, 63.055], ["M9", 163.885, 64.655], ["M9", 163.885, 66.255], ["M9", 163.885, 67.855], ["M9", 163.885, 69.455], ["M9", 163.885, 71.055], ["M9", 157.635, 56.655], ["M9", 157.635, 58.255], ["M9", 157.635, 59.855], ["M9", 157.635, 61.455], ["M9", 157.635, 63.055], ["M9", 157.635, 64.655], ["M9", 157.635, 66.255], ["M9", 157.635, 67.855], ["M9", 157.635, 69.455], ["M9", 157.635, 71.055], ["M9", 213.885, 6.655], ["M9", 213.885, 8.255], ["M9", 213.885, 9.855], ["M9", 213.885, 11.455], ["M9", 213.885, 13.055], ["M9", 213.885, 14.655], ["M9", 213.885, 16.255], ["M9", 213.885, 17.855], ["M9", 213.885, 19.455], ["M9", 213.885, 21.055], ["M9", 207.635, 6.655], ["M9", 207.635, 8.255], ["M9", 207.635, 9.855], ["M9", 207.635, 11.455], ["M9", 207.635, 13.055], ["M9", 207.635, 14.655], ["M9", 207.635, 16.255], ["M9", 207.635, 17.855], ["M9", 207.635, 19.455], ["M9", 207.635, 21.055], ["M9", 213.885, 106.655], ["M9", 213.885, 108.255], ["M9", 213.885, 109.855], ["M9", 213.885, 111.455], ["M9", 213.885, 113.055], ["M9", 213.885, 114.655], ["M9", 213.885, 116.255], ["M9", 213.885, 117.855], ["M9", 213.885, 119.455], ["M9", 213.885, 121.055], ["M9", 207.635, 106.655], ["M9", 207.635, 108.255], ["M9", 207.635, 109.855], ["M9", 207.635, 111.455], ["M9", 207.635, 113.055], ["M9", 207.635, 114.655], ["M9", 207.635, 116.255], ["M9", 207.635, 117.855], ["M9", 207.635, 119.455], ["M9", 207.635, 121.055], ["M9", 263.885, 56.655], ["M9", 263.885, 58.255], ["M9", 263.885, 59.855], ["M9", 263.885, 61.455], ["M9", 263.885, 63.055], ["M9", 263.885, 64.655], ["M9", 263.885, 66.255], ["M9", 263.885, 67.855], ["M9", 263.885, 69.455], ["M9", 263.885, 71.055], ["M9", 257.635, 56.655], ["M9", 257.635, 58.255], ["M9", 257.635, 59.855], ["M9", 257.635, 61.455], ["M9", 257.635, 63.055], ["M9", 257.635, 64.655], ["M9", 257.635, 66.255], ["M9", 257.635, 67.855], ["M9", 257.635, 69.455], ["M9", 257.635, 71.055], ["M9", 313.885, 6.655], ["M9", 313.885, 8.255], ["M9", 313.885, 9.855], ["M9", 313.885, 11.455], ["M9", 313.885, 13.055], ["M9", 313.885, 14.655], ["M9", 313.885, 16.255], ["M9", 313.885, 17.855], ["M9", 313.885, 19.455], ["M9", 313.885, 21.055], ["M9", 307.635, 6.655], ["M9", 307.635, 8.255], ["M9", 307.635, 9.855], ["M9", 307.635, 11.455], ["M9", 307.635, 13.055], ["M9", 307.635, 14.655], ["M9", 307.635, 16.255], ["M9", 307.635, 17.855], ["M9", 307.635, 19.455], ["M9", 307.635, 21.055], ["M9", 313.885, 106.655], ["M9", 313.885, 108.255], ["M9", 313.885, 109.855], ["M9", 313.885, 111.455], ["M9", 313.885, 113.055], ["M9", 313.885, 114.655], ["M9", 313.885, 116.255], ["M9", 313.885, 117.855], ["M9", 313.885, 119.455], ["M9", 313.885, 121.055], ["M9", 307.635, 106.655], ["M9", 307.635, 108.255], ["M9", 307.635, 109.855], ["M9", 307.635, 111.455], ["M9", 307.635, 113.055], ["M9", 307.635, 114.655], ["M9", 307.635, 116.255], ["M9", 307.635, 117.855], ["M9", 307.635, 119.455], ["M9", 307.635, 121.055], ["M9", 363.885, 56.655], ["M9", 363.885, 58.255], ["M9", 363.885, 59.855], ["M9", 363.885, 61.455], ["M9", 363.885, 63.055], ["M9", 363.885, 64.655], ["M9", 363.885, 66.255], ["M9", 363.885, 67.855], ["M9", 363.885, 69.455], ["M9", 363.885, 71.055], ["M9", 357.635, 56.655], ["M9", 357.635, 58.255], ["M9", 357.635, 59.855], ["M9", 357.635, 61.455], ["M9", 357.635, 63.055], ["M9", 357.635, 64.655], ["M9", 357.635, 66.255], ["M9", 357.635, 67.855], ["M9", 357.635, 69.455], ["M9", 357.635, 71.055], ["M9", 413.885, 6.655], ["M9", 413.885, 8.255], ["M9", 413.885, 9.855], ["M9", 413.885, 11.455], ["M9", 413.885, 13.055], ["M9", 413.885, 14.655], ["M9", 413.885, 16.255], ["M9", 413.885, 17.855], ["M9", 413.885, 19.455], ["M9", 413.885, 21.055], ["M9", 407.635, 6.655], ["M9", 407.635, 8.255], ["M9", 407.635, 9.855], ["M9", 407.635, 11.455], ["M9", 407.635, 13.055], ["M9", 407.635, 14.655], ["M9", 407.635, 16.255], ["M9", 407.635, 17.855], ["M9", 407.635, 19.455], ["M9", 407.635, 21.055], ["M9", 413.885, 106.655], ["M9", 413.885, 108.255], ["M9", 413.885, 109.855], ["M9", 413.885, 111.455], ["M9", 413.885, 113.055], ["M9", 413.885, 114.655], ["M9", 413.885, 116.255], ["M9", 413.885, 117.855], ["M9", 413.885, 119.455], ["M9", 413.885, 121.055], ["M9", 407.635, 106.655], ["M9", 407.635, 108.255], ["M9", 407.635, 109.855], ["M9", 407.635, 111.455], ["M9", 407.635, 113.055], ["M9", 407.635, 114.655], ["M9", 407.635, 116.255], ["M9", 407.635, 117.855], ["M9", 407.635, 119.455], ["M9", 407.635, 121.055], ["M9", 463.885, 56.655], ["M9", 463.885, 58.255], ["M9", 463.885, 59.855], ["M9", 463.885, 61.455], ["M9", 463.885, 63.055], ["M9", 463.885, 64.655], ["M9", 463.885, 66.255], ["M9", 463.885, 67.855], ["M9", 463.885, 69.455], ["M9", 463.885, 71.055], ["M9", 457.635, 56.655], ["M9", 457.635, 58.255], ["M9", 457.635, 59.855], ["M9", 457.635, 61.455], ["M9", 457.635, 63.055], ["M9", 457.635, 64.655], ["M9", 457.635, 66.255], ["M9", 457.635, 67.855], ["M9", 457.635, 69.455], ["M9", 457.635, 71.055], ["M9", 513.885, 6.655], ["M9", 513.885, 8.255], ["M9", 513.885, 9.855], ["M9", 513.885, 11.455], ["M9", 513.885, 13.055], ["M9", 513.885, 14.655], ["M9", 513.885, 16.255], ["M9", 513.885, 17.855], ["M9", 513.885, 19.455], ["M9", 513.885, 21.055], ["M9", 507.635, 6.655], ["M9", 507.635, 8.255], ["M9", 507.635, 9.855], ["M9", 507.635, 11.455], ["M9", 507.635, 13.055], ["M9", 507.635, 14.655], ["M9", 507.635, 16.255], ["M9", 507.635, 17.855], ["M9", 507.635, 19.455], ["M9", 507.635, 21.055], ["M9", 513.885, 106.655], ["M9", 513.885, 108.255], ["M9", 513.885, 109.855], ["M9", 513.885, 111.455], ["M9", 513.885, 113.055], ["M9", 513.885, 114.655], ["M9", 513.885, 116.255], ["M9", 513.885, 117.855], ["M9", 513.885, 119.455], ["M9", 513.885, 121.055], ["M9", 507.635, 106.655], ["M9", 507.635, 108.255], ["M9", 507.635, 109.855], ["M9", 507.635, 111.455], ["M9", 507.635, 113.055], ["M9", 507.635, 114.655], ["M9", 507.635, 116.255], ["M9", 507.635, 117.855], ["M9", 507.635, 119.455], ["M9", 507.635, 121.055], ["M9", 563.885, 56.655], ["M9", 563.885, 58.255], ["M9", 563.885, 59.855], ["M9", 563.885, 61.455], ["M9", 563.885, 63.055], ["M9", 563.885, 64.655], ["M9", 563.885, 66.255], ["M9", 563.885, 67.855], ["M9", 563.885, 69.455], ["M9", 563.885, 71.055], ["M9", 557.635, 56.655], ["M9", 557.635, 58.255], ["M9", 557.635, 59.855], ["M9", 557.635, 61.455], ["M9", 557.635, 63.055], ["M9", 557.635, 64.655], ["M9", 557.635, 66.255], ["M9", 557.635, 67.855], ["M9", 557.635, 69.455], ["M9", 557.635, 71.055], ["M9", 613.885, 6.655], ["M9", 613.885, 8.255], ["M9", 613.885, 9.855], ["M9", 613.885, 11.455], ["M9", 613.885, 13.055], ["M9", 613.885, 14.655], ["M9", 613.885, 16.255], ["M9", 613.885, 17.855], ["M9", 613.885, 19.455], ["M9", 613.885, 21.055], ["M9", 607.635, 6.655], ["M9", 607.635, 8.255], ["M9", 607.635, 9.855], ["M9", 607.635, 11.455], ["M9", 607.635, 13.055], ["M9", 607.635, 14.655], ["M9", 607.635, 16.255], ["M9", 607.635, 17.855], ["M9", 607.635, 19.455], ["M9", 607.635, 21.055], ["M9", 613.885, 106.655], ["M9", 613.885, 108.255], ["M9", 613.885, 109.855], ["M9", 613.885, 111.455], ["M9", 613.885, 113.055], ["M9", 613.885, 114.655], ["M9", 613.885, 116.255], ["M9", 613.885, 117.855], ["M9", 613.885, 119.455], ["M9", 613.885, 121.055], ["M9", 607.635, 106.655], ["M9", 607.635, 108.255], ["M9", 607.635, 109.855], ["M9", 607.635, 111.455], ["M9", 607.635, 113.055], ["M9", 607.635, 114.655], ["M9", 607.635, 116.255], ["M9", 607.635, 117.855], ["M9", 607.635, 119.455], ["M9", 607.635, 121.055], ["M9", 663.885, 56.655], ["M9", 663.885, 58.255], ["M9", 663.885, 59.855], ["M9", 663.885, 61.455], ["M9", 663.885, 63.055], ["M9", 663.885, 64.655], ["M9", 663.885, 66.255], ["M9", 663.885, 67.855], ["M9", 663.885, 69.455], ["M9", 663.885, 71.055], ["M9", 657.635, 56.655], ["M9", 657.635, 58.255], ["M9", 657.635, 59.855], ["M9", 657.635, 61.455], ["M9", 657.635, 63.055], ["M9", 657.635, 64.655], ["M9", 657.635, 66.255], ["M9", 657.635, 67.855], ["M9", 657.635, 69.455], ["M9", 657.635, 71.055], ["M9", 713.885, 6.655], ["M9", 713.885, 8.255], ["M9", 713.885, 9.855], ["M9", 713.885, 11.455], ["M9", 713.885, 13.055], ["M9", 713.885, 14.655], ["M9", 713.885, 16.255], ["M9", 713.885, 17.855], ["M9", 713.885, 19.455], ["M9", 713.885, 21.055], ["M9", 707.635, 6.655], ["M9", 707.635, 8.255], ["M9", 707.635, 9.855], ["M9", 707.635, 11.455], ["M9", 707.635, 13.055], ["M9", 707.635, 14.655], ["M9", 707.635, 16.255], ["M9", 707.635, 17.855], ["M9", 707.635, 19.455], ["M9", 707.635, 21.055], ["M9", 713.885, 106.655], ["M9", 713.885, 108.255], ["M9", 713.885, 109.855], ["M9", 713.885, 111.455], ["M9", 713.885, 113.055], ["M9", 713.885, 114.655], ["M9", 713.885, 116.255], ["M9", 713.885, 117.855], ["M9", 713.885, 119.455], ["M9", 713.885, 121.055], ["M9", 707.635, 106.655], ["M9", 707.635, 108.255], ["M9", 707.635, 109.855], ["M9", 707.635, 111.455], ["M9", 707.635, 113.055], ["M9", 707.635, 114.655], ["M9", 707.635, 116.255], ["M9", 707.635, 117.855], ["M9", 707.635, 119.455], ["M9", 707.635, 121.055], ["M9", 763.885, 56.655], ["M9", 763.885, 58.255], ["M9", 763.885, 59.855], ["M9", 763.885, 61.455], ["M9", 763.885, 63.055], ["M9", 763.885, 64.655], ["M9", 763.885, 66.255], ["M9", 763.885, 67.855], ["M9", 763.885, 69.455], ["M9", 763.885, 71.055], ["M9", 757.635, 56.655], ["M9", 757.635, 58.255], ["M9", 757.635, 59.855], ["M9", 757.635, 61.455], ["M9", 757.635, 63.055], ["M9", 757.635, 64.655], ["M9", 757.635, 66.255], ["M9", 757.635, 67.855], ["M9", 757.635, 69.455], ["M9", 757.635, 71.055], ["M9", 813.885, 6.655], ["M9", 813.885, 8.255], ["M9", 813.885, 9.855], ["M9", 813.885, 11.455], ["M9", 813.885, 13.055], ["M9", 813.885, 14.655], ["M9", 813.885, 16.255], ["M9", 813.885, 17.855], ["M9", 813.885, 19.455], ["M9", 813.885, 21.055], ["M9", 807.635, 6.655], ["M9", 807.635, 8.255], ["M9", 807.635, 9.855], ["M9", 807.635, 11.455], ["M9", 807.635, 13.055], ["M9", 807.635, 14.655], ["M9", 807.635, 16.255], ["M9", 807.635, 17.855], ["M9", 807.635, 19.455], ["M9", 807.635, 21.055], ["M9", 813.885, 106.655], ["M9", 813.885, 108.255], ["M9", 813.885, 109.855], ["M9", 813.885, 111.455], ["M9", 813.885, 113.055], ["M9", 813.885, 114.655], ["M9", 813.885, 116.255], ["M9", 813.885, 117.855], ["M9", 813.885, 119.455], ["M9", 813.885, 121.055], ["M9", 807.635, 106.655], ["M9", 807.635, 108.255], ["M9", 807.635, 109.855], ["M9", 807.635, 111.455], ["M9", 807.635, 113.055], ["M9", 807.635, 114.655], ["M9", 807.635, 116.255], ["M9", 807.635, 117.855], ["M9", 807.635, 119.455], ["M9", 807.635, 121.055], ["M9", 863.885, 56.655], ["M9", 863.885, 58.255], ["M9", 863.885, 59.855], ["M9", 863.885, 61.455], ["M9", 863.885, 63.055], ["M9", 863.885, 64.655], ["M9", 863.885, 66.255], ["M9", 863.885, 67.855], ["M9", 863.885, 69.455], ["M9", 863.885, 71.055], ["M9", 857.635, 56.655], ["M9", 857.635, 58.255], ["M9", 857.635, 59.855], ["M9", 857.635, 61.455], ["M9", 857.635, 63.055], ["M9", 857.635, 64.655], ["M9", 857.635, 66.255], ["M9", 857.635, 67.855], ["M9", 857.635, 69.455], ["M9", 857.635, 71.055], ["M9", 913.885, 6.655], ["M9", 913.885, 8.255], ["M9", 913.885, 9.855], ["M9", 913.885, 11.455], ["M9", 913.885, 13.055], ["M9", 913.885, 14.655], ["M9", 913.885, 16.255], ["M9", 913.885, 17.855], ["M9", 913.885, 19.455], ["M9", 913.885, 21.055], ["M9", 907.635, 6.655], ["M9", 907.635, 8.255], ["M9", 907.635, 9.855], ["M9", 907.635, 11.455], ["M9", 907.635, 13.055], ["M9", 907.635, 14.655], ["M9", 907.635, 16.255], ["M9", 907.635, 17.855], ["M9", 907.635, 19.455], ["M9", 907.635, 21.055], ["M9", 913.885, 106.655], ["M9", 913.885, 108.255], ["M9", 913.885, 109.855], ["M9", 913.885, 111.455], ["M9", 913.885, 113.055], ["M9", 913.885, 114.655], ["M9", 913.885, 116.255], ["M9", 913.885, 117.855], ["M9", 913.885, 119.455], ["M9", 913.885, 121.055], ["M9", 907.635, 106.655], ["M9", 907.635, 108.255], ["M9", 907.635, 109.855], ["M9", 907.635, 111.455], ["M9", 907.635, 113.055], ["M9", 907.635, 114.655], ["M9", 907.635, 116.255], ["M9", 907.635, 117.855], ["M9", 907.635, 119.455], ["M9", 907.635, 121.055], ["M9", 963.885, 56.855], ["M9", 963.885, 58.855], ["M9", 963.885, 60.855], ["M9", 963.885, 62.855], ["M9", 963.885, 64.855], ["M9", 963.885, 66.855], ["M9", 963.885, 68.855], ["M9", 963.885, 70.855], ["M9", 957.635, 56.855], ["M9", 957.635, 58.855], ["M9", 957.635, 60.855], ["M9", 957.635, 62.855], ["M9", 957.635, 64.855], ["M9", 957.635, 66.855], ["M9", 957.635, 68.855], ["M9", 957.635, 70.855]]
sources.VSS = [["M9", 17.010, 56.855], ["M9", 17.010, 58.855], ["M9", 17.010, 60.855], ["M9", 17.010, 62.855], ["M9", 17.010, 64.855], ["M9", 17.010, 66.855], ["M9", 17.010, 68.855], ["M9", 17.010, 70.855], ["M9", 10.760, 56.855], ["M9", 10.760, 58.855], ["M9", 10.760, 60.855], ["M9", 10.760, 62.855], ["M9", 10.760, 64.855], ["M9", 10.760, 66.855], ["M9", 10.760, 68.855], ["M9", 10.760, 70.855], ["M9", 67.010, 6.655], ["M9", 67.010, 8.255], ["M9", 67.010, 9.855], ["M9", 67.010, 11.455], ["M9", 67.010, 13.055], ["M9", 67.010, 14.655], ["M9", 67.010, 16.255], ["M9", 67.010, 17.855], ["M9", 67.010, 19.455], ["M9", 67.010, 21.055], ["M9", 60.760, 6.655], ["M9", 60.760, 8.255], ["M9", 60.760, 9.855], ["M9", 60.760, 11.455], ["M9", 60.760, 13.055], ["M9", 60.760, 14.655], ["M9", 60.760, 16.255], ["M9", 60.760, 17.855], ["M9", 60.760, 19.455], ["M9", 60.760, 21.055], ["M9", 67.010, 106.655], ["M9", 67.010, 108.255], ["M9", 67.010, 109.855], ["M9", 67.010, 111.455], ["M9", 67.010, 113.055], ["M9", 67.010, 114.655], ["M9", 67.010, 116.255], ["M9", 67.010, 117.855], ["M9", 67.010, 119.455], ["M9", 67.010, 121.055], ["M9", 60.760, 106.655], ["M9", 60.760, 108.255], ["M9", 60.760, 109.855], ["M9", 60.760, 111.455], ["M9", 60.760, 113.055], ["M9", 60.760, 114.655], ["M9", 60.760, 116.255], ["M9", 60.760, 117.855], ["M9", 60.760, 119.455], ["M9", 60.760, 121.055], ["M9", 117.010, 56.655], ["M9", 117.010, 58.255], ["M9", 117.010, 59.855], ["M9", 117.010, 61.455], ["M9", 117.010, 63.055], ["M9", 117.010, 64.655], ["M9", 117.010, 66.255], ["M9", 117.010, 67.855], ["M9", 117.010, 69.455], ["M9", 117.010, 71.055], ["M9", 110.760, 56.655], ["M9", 110.760, 58.255], ["M9", 110.760, 59.855], ["M9", 110.760, 61.455], ["M9", 110.760, 63.055], ["M9", 110.760, 64.655], ["M9", 110.760, 66.255], ["M9", 110.760, 67.855], ["M9", 110.760, 69.455], ["M9", 110.760, 71.055], ["M9", 167.010, 6.655], ["M9", 167.010, 8.255], ["M9", 167.010, 9.855], ["M9", 167.010, 11.455], ["M9", 167.010, 13.055], ["M9", 167.010, 14.655], ["M9", 167.010, 16.255], ["M9", 167.010, 17.855], ["M9", 167.010, 19.455], ["M9", 167.010, 21.055], ["M9", 160.760, 6.655], ["M9", 160.760, 8.255], ["M9", 160.760, 9.855], ["M9", 160.760, 11.455], ["M9", 160.760, 13.055], ["M9", 160.760, 14.655], ["M9", 160.760, 16.255], ["M9", 160.760, 17.855], ["M9", 160.760, 19.455], ["M9", 160.760, 21.055], ["M9", 167.010, 106.655], ["M9", 167.010, 108.255], ["M9", 167.010, 109.855], ["M9", 167.010, 111.455], ["M9", 167.010, 113.055], ["M9", 167.010, 114.655], ["M9", 167.010, 116.255], ["M9", 167.010, 117.855], ["M9", 167.010, 119.455], ["M9", 167.010, 121.055], ["M9", 160.760, 106.655], ["M9", 160.760, 108.255], ["M9", 160.760, 109.855], ["M9", 160.760, 111.455], ["M9", 160.760, 113.055], ["M9", 160.760, 114.655], ["M9", 160.760, 116.255], ["M9", 160.760, 117.855], ["M9", 160.760, 119.455], ["M9", 160.760, 121.055], ["M9", 217.010, 56.655], ["M9", 217.010, 58.255], ["M9", 217.010, 59.855], ["M9", 217.010, 61.455], ["M9", 217.010, 63.055], ["M9", 217.010, 64.655], ["M9", 217.010, 66.255], ["M9", 217.010, 67.855], ["M9", 217.010, 69.455], ["M9", 217.010, 71.055], ["M9", 210.760, 56.655], ["M9", 210.760, 58.255], ["M9", 210.760, 59.855], ["M9", 210.760, 61.455], ["M9", 210.760, 63.055], ["M9", 210.760, 64.655], ["M9", 210.760, 66.255], ["M9", 210.760, 67.855], ["M9", 210.760, 69.455], ["M9", 210.760, 71.055], ["M9", 267.010, 6.655], ["M9", 267.010, 8.255], ["M9", 267.010, 9.855], ["M9", 267.010, 11.455], ["M9", 267.010, 13.055], ["M9", 267.010, 14.655], ["M9", 267.010, 16.255], ["M9", 267.010, 17.855], ["M9", 267.010, 19.455], ["M9", 267.010, 21.055], ["M9", 260.760, 6.655], ["M9", 260.760, 8.255], ["M9", 260.760, 9.855], ["M9", 260.760, 11.455], ["M9", 260.760, 13.055], ["M9", 260.760, 14.655], ["M9", 260.760, 16.255], ["M9", 260.760, 17.855], ["M9", 260.760, 19.455], ["M9", 260.760, 21.055], ["M9", 267.010, 106.655], ["M9", 267.010, 108.255], ["M9", 267.010, 109.855], ["M9", 267.010, 111.455], ["M9", 267.010, 113.055], ["M9", 267.010, 114.655], ["M9", 267.010, 116.255], ["M9", 267.010, 117.855], ["M9", 267.010, 119.455], ["M9", 267.010, 121.055], ["M9", 260.760, 106.655], ["M9", 260.760, 108.255], ["M9", 260.760, 109.855], ["M9", 260.760, 111.455], ["M9", 260.760, 113.055], ["M9", 260.760, 114.655], ["M9", 260.760, 116.255], ["M9", 260.760, 117.855], ["M9", 260.760, 119.455], ["M9", 260.760, 121.055], ["M9", 317.010, 56.655], ["M9", 317.010, 58.255], ["M9", 317.010, 59.855], ["M9", 317.010, 61.455], ["M9", 317.010, 63.055], ["M9", 317.010, 64.655], ["M9", 317.010, 66.255], ["M9", 317.010, 67.855], ["M9", 317.010, 69.455], ["M9", 317.010, 71.055], ["M9", 310.760, 56.655], ["M9", 310.760, 58.255], ["M9", 310.760, 59.855], ["M9", 310.760, 61.455], ["M9", 310.760, 63.055], ["M9", 310.760, 64.655], ["M9", 310.760, 66.255], ["M9", 310.760, 67.855], ["M9", 310.760, 69.455], ["M9", 310.760, 71.055], ["M9", 367.010, 6.655], ["M9", 367.010, 8.255], ["M9", 367.010, 9.855], ["M9", 367.010, 11.455], ["M9", 367.010, 13.055], ["M9", 367.010, 14.655], ["M9", 367.010, 16.255], ["M9", 367.010, 17.855], ["M9", 367.010, 19.455], ["M9", 367.010, 21.055], ["M9", 360.760, 6.655], ["M9", 360.760, 8.255], ["M9", 360.760, 9.855], ["M9", 360.760, 11.455], ["M9", 360.760, 13.055], ["M9", 360.760, 14.655], ["M9", 360.760, 16.255], ["M9", 360.760, 17.855], ["M9", 360.760, 19.455], ["M9", 360.760, 21.055], ["M9", 367.010, 106.655], ["M9", 367.010, 108.255], ["M9", 367.010, 109.855], ["M9", 367.010, 111.455], ["M9", 367.010, 113.055], ["M9", 367.010, 114.655], ["M9", 367.010, 116.255], ["M9", 367.010, 117.855], ["M9", 367.010, 119.455], ["M9", 367.010, 121.055], ["M9", 360.760, 106.655], ["M9", 360.760, 108.255], ["M9", 360.760, 109.855], ["M9", 360.760, 111.455], ["M9", 360.760, 113.055], ["M9", 360.760, 114.655], ["M9", 360.760, 116.255], ["M9", 360.760, 117.855], ["M9", 360.760, 119.455], ["M9", 360.760, 121.055], ["M9", 417.010, 56.655], ["M9", 417.010, 58.255], ["M9", 417.010, 59.855], ["M9", 417.010, 61.455], ["M9", 417.010, 63.055], ["M9", 417.010, 64.655], ["M9", 417.010, 66.255], ["M9", 417.010, 67.855], ["M9", 417.010, 69.455], ["M9", 417.010, 71.055], ["M9", 410.760, 56.655], ["M9", 410.760, 58.255], ["M9", 410.760, 59.855], ["M9", 410.760, 61.455], ["M9", 410.760, 63.055], ["M9", 410.760, 64.655], ["M9", 410.760, 66.255], ["M9", 410.760, 67.855], ["M9", 410.760, 69.455], ["M9", 410.760, 71.055], ["M9", 467.010, 6.655], ["M9", 467.010, 8.255], ["M9", 467.010, 9.855], ["M9", 467.010, 11.455], ["M9", 467.010, 13.055], ["M9", 467.010, 14.655], ["M9", 467.010, 16.255], ["M9", 467.010, 17.855], ["M9", 467.010, 19.455], ["M9", 467.010, 21.055], ["M9", 460.760, 6.655], ["M9", 460.760, 8.255], ["M9", 460.760, 9.855], ["M9", 460.760, 11.455], ["M9", 460.760, 13.055], ["M9", 460.760, 14.655], ["M9", 460.760, 16.255], ["M9", 460.760, 17.855], ["M9", 460.760, 19.455], ["M9", 460.760, 21.055], ["M9", 467.010, 106.655], ["M9", 467.010, 108.255], ["M9", 467.010, 109.855], ["M9", 467.010, 111.455], ["M9", 467.010, 113.055], ["M9", 467.010, 114.655], ["M9", 467.010, 116.255], ["M9", 467.010, 117.855], ["M9", 467.010, 119.455], ["M9", 467.010, 121.055], ["M9", 460.760, 106.655], ["M9", 460.760, 108.255], ["M9", 460.760, 109.855], ["M9", 460.760, 111.455], ["M9", 460.760, 113.055], ["M9", 460.760, 114.655], ["M9", 460.760, 116.255], ["M9", 460.760, 117.855], ["M9", 460.760, 119.455], ["M9", 460.760, 121.055], ["M9", 517.010, 56.655], ["M9", 517.010, 58.255], ["M9", 517.010, 59.855], ["M9", 517.010, 61.455], ["M9", 517.010, 63.055], ["M9", 517.010, 64.655], ["M9", 517.010, 66.255], ["M9", 517.010, 67.855], ["M9", 517.010, 69.455], ["M9", 517.010, 71.055], ["M9", 510.760, 56.655], ["M9", 510.760, 58.255], ["M9", 510.760, 59.855], ["M9", 510.760, 61.455], ["M9", 510.760, 63.055], ["M9", 510.760, 64.655], ["M9", 510.760, 66.255], ["M9", 510.760, 67.855], ["M9", 510.760, 69.455], ["M9", 510.760, 71.055], ["M9", 567.010, 6.655], ["M9", 567.010, 8.255], ["M9", 567.010, 9.855], ["M9", 567.010, 11.455], ["M9", 567.010, 13.055], ["M9", 567.010, 14.655], ["M9", 567.010, 16.255], ["M9", 567.010, 17.855], ["M9", 567.010, 19.455], ["M9", 567.010, 21.055], ["M9", 560.760, 6.655], ["M9", 560.760, 8.255], ["M9", 560.760, 9.855], ["M9", 560.760, 11.455], ["M9", 560.760, 13.055], ["M9", 560.760, 14.655], ["M9", 560.760, 16.255], ["M9", 560.760, 17.855], ["M9", 560.760, 19.455], ["M9", 560.760, 21.055], ["M9", 567.010, 106.655], ["M9", 567.010, 108.255], ["M9", 567.010, 109.855], ["M9", 567.010, 111.455], ["M9", 567.010, 113.055], ["M9", 567.010, 114.655], ["M9", 567.010, 116.255], ["M9", 567.010, 117.855], ["M9", 567.010, 119.455], ["M9", 567.010, 121.055], ["M9", 560.760, 106.655], ["M9", 560.760, 108.255], ["M9", 560.760, 109.855], ["M9", 560.760, 111.455], ["M9", 560.760, 113.055], ["M9", 560.760, 114.655], ["M9", 560.760, 116.255], ["M9", 560.760, 117.855], ["M9", 560.760, 119.455], ["M9", 560.760, 121.055], ["M9", 617.010, 56.655], ["M9", 617.010, 58.255], ["M9", 617.010, 59.855], ["M9", 617.010, 61.455], ["M9", 617.010, 63.055], ["M9", 617.010, 64.655], ["M9", 617.010, 66.255], ["M9", 617.010, 67.855], ["M9", 617.010, 69.455], ["M9", 617.010, 71.055], ["M9", 610.760, 56.655], ["M9", 610.760, 58.255], ["M9", 610.760, 59.855], ["M9", 610.760, 61.455], ["M9", 610.760, 63.055], ["M9", 610.760, 64.655], ["M9", 610.760, 66.255], ["M9", 610.760, 67.855], ["M9", 610.760, 69.455], ["M9", 610.760, 71.055], ["M9", 667.010, 6.655], ["M9", 667.010, 8.255], ["M9", 667.010, 9.855], ["M9", 667.010, 11.455], ["M9", 667.010, 13.055], ["M9", 667.010, 14.655], ["M9", 667.010, 16.255], ["M9", 667.010, 17.855], ["M9", 667.010, 19.455], ["M9", 667.010, 21.055], ["M9", 660.760, 6.655], ["M9", 660.760, 8.255], ["M9", 660.760, 9.855], ["M9", 660.760, 11.455], ["M9", 660.760, 13.055], ["M9", 660.760, 14.655], ["M9", 660.760, 16.255], ["M9", 660.760, 17.855], ["M9", 660.760, 19.455], ["M9", 660.760, 21.055], ["M9", 667.010, 106.655], ["M9", 667.010, 108.255], ["M9", 667.010, 109.855], ["M9", 667.010, 111.455], ["M9", 667.010, 113.055], ["M9", 667.010, 114.655], ["M9", 667.010, 116.255], ["M9", 667.010, 117.855], ["M9", 667.010, 119.455], ["M9", 667.010, 121.055], ["M9", 660.760, 106.655], ["M9", 660.760, 108.255], ["M9", 660.760, 109.855], ["M9", 660.760, 111.455], ["M9", 660.760, 113.055], ["M9", 660.760, 114.655], ["M9", 660.760, 116.255], ["M9", 660.760, 117.855], ["M9", 660.760, 119.455], ["M9", 660.760, 121.055], ["M9", 717.010, 56.655], ["M9", 717.010, 58.255], ["M9", 717.010, 59.855], ["M9", 717.010, 61.455], ["M9", 717.010, 63.055], ["M9", 717.010, 64.655], ["M9", 717.010, 66.255], ["M9", 717.010, 67.855], ["M9", 717.010, 69.455], ["M9", 717.010, 71.055], ["M9", 710.760, 56.655], ["M9", 710.760, 58.255], ["M9", 710.760, 59.855], ["M9", 710.760, 61.455], ["M9", 710.760, 63.055], ["M9", 710.760, 64.655], ["M9", 710.760, 66.255], ["M9", 710.760, 67.855], ["M9", 710.760, 69.455], ["M9", 710.760, 71.055], ["M9", 767.010, 6.655], ["M9", 767.010, 8.255], ["M9", 767.010, 9.855], ["M9", 767.010, 11.455], ["M9", 767.010, 13.055], ["M9", 767.010, 14.655], ["M9", 767.010, 16.255], ["M9", 767.010, 17.855], ["M9", 767.010, 19.455], ["M9", 767.010, 21.055], ["M9", 760.760, 6.655], ["M9", 760.760, 8.255], ["M9", 760.760, 9.855], ["M9", 760.760, 11.455], ["M9", 760.760, 13.055], ["M9", 760.760, 14.655], ["M9", 760.760, 16.255], ["M9", 760.760, 17.855], ["M9", 760.760, 19.455], ["M9", 760.760, 21.055], ["M9", 767.010, 106.655], ["M9", 767.010, 108.255], ["M9", 767.010, 109.855], ["M9", 767.010, 111.455], ["M9", 767.010, 113.055], ["M9", 767.010, 114.655], ["M9", 767.010, 116.255], ["M9", 767.010, 117.855], ["M9", 767.010, 119.455], ["M9", 767.010, 121.055], ["M9", 760.760, 106.655], ["M9", 760.760, 108.255], ["M9", 760.760, 109.855], ["M9", 760.760, 111.455], ["M9", 760.760, 113.055], ["M9", 760.760, 114.655], ["M9", 760.760, 116.255], ["M9", 760.760, 117.855], ["M9", 760.760, 119.455], ["M9", 760.760, 121.055], ["M9", 817.010, 56.655], ["M9", 817.010, 58.255], ["M9", 817.010, 59.855], ["M9", 817.010, 61.455], ["M9", 817.010, 63.055], ["M9", 817.010, 64.655], ["M9", 817.010, 66.255], ["M9", 817.010, 67.855], ["M9", 817.010, 69.455], ["M9", 817.010, 71.055], ["M9", 810.760, 56.655], ["M9", 810.760, 58.255], ["M9", 810.760, 59.855], ["M9", 810.760, 61.455], ["M9", 810.760, 63.055], ["M9", 810.760, 64.655], ["M9", 810.760, 66.255], ["M9", 810.760, 67.855], ["M9", 810.760, 69.455], ["M9", 810.760, 71.055], ["M9", 867.010, 6.655], ["M9", 867.010, 8.255], ["M9", 867.010, 9.855], ["M9", 867.010, 11.455], ["M9", 867.010, 13.055], ["M9", 867.010, 14.655], ["M9", 867.010, 16.255], ["M9", 867.010, 17.855], ["M9", 867.010, 19.455], ["M9", 867.010, 21.055], ["M9", 860.760, 6.655], ["M9", 860.760, 8.255], ["M9", 860.760, 9.855], ["M9", 860.760, 11.455], ["M9", 860.760, 13.055], ["M9", 860.760, 14.655], ["M9", 860.760, 16.255], ["M9", 860.760, 17.855], ["M9", 860.760, 19.455], ["M9", 860.760, 21.055], ["M9", 867.010, 106.655], ["M9", 867.010, 108.255], ["M9", 867.010, 109.855], ["M9", 867.010, 111.455], ["M9", 867.010, 113.055], ["M9", 867.010, 114.655], ["M9", 867.010, 116.255], ["M9", 867.010, 117.855], ["M9", 867.010, 119.455], ["M9", 867.010, 121.055], ["M9", 860.760, 106.655], ["M9", 860.760, 108.255], ["M9", 860.760, 109.855], ["M9", 860.760, 111.455], ["M9", 860.760, 113.055], ["M9", 860.760, 114.655], ["M9", 860.760, 116.255], ["M9", 860.760, 117.855], ["M9", 860.760, 119.455], ["M9", 860.760, 121.055], ["M9", 917.010, 56.655], ["M9", 917.010, 58.255], ["M9", 917.010, 59.855], ["M9", 917.010, 61.455], ["M9", 917.010, 63.055], ["M9", 917.010, 64.655], ["M9", 917.010, 66.255], ["M9", 917.010, 67.855], ["M9", 917.010, 69.455], ["M9", 917.010, 71.055], ["M9", 910.760, 56.655], ["M9", 910.760, 58.255], ["M9", 910.760, 59.855], ["M9", 910.760, 61.455], ["M9", 910.760, 63.055], ["M9", 910.760, 64.655], ["M9", 910.760, 66.255], ["M9", 910.760, 67.855], ["M9", 910.760, 69.455], ["M9", 910.760, 71.055], ["M9", 967.010, 6.855], ["M9", 967.010, 8.855], ["M9", 967.010, 10.855], ["M9", 967.010, 12.855], ["M9", 967.010, 14.855], ["M9", 967.010, 16.855], ["M9", 967.010, 18.855], ["M9", 967.010, 20.855], ["M9", 960.760, 6.855], ["M9", 960.760, 8.855], ["M9", 960.760, 10.855], ["M9", 960.760, 12.855], ["M9", 960.760, 14.855], ["M9", 960.760, 16.855], ["M9", 960.760, 18.855], ["M9", 960.760, 20.855], ["M9", 967.010, 106.855], ["M9", 967.010, 108.855], ["M9", 967.010, 110.855], ["M9", 967.010, 112.855], ["M9", 967.010, 114.855], ["M9", 967.010, 116.855], ["M9", 967.010, 118.855], ["M9", 967.010, 120.855], ["M9", 960.760, 106.855], ["M9", 960.760, 108.855], ["M9", 960.760, 110.855], ["M9", 960.760, 112.855], ["M9", 960.760, 114.855], ["M9", 960.760, 116.855], ["M9", 960.760, 118.855], ["M9", 960.760, 120.855]]
