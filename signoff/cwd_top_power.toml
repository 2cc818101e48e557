# written by flow/top_bumps.py from build/cwd_top/layout/final.def: the M9 strap points under each bump's pad
[power]
sources.VDD = [["M9", 38.0, 20.63], ["M9", 38.0, 26.63], ["M9", 38.0, 32.63], ["M9", 30.0, 20.63], ["M9", 30.0, 26.63], ["M9", 30.0, 32.63], ["M9", 86.0, 20.63], ["M9", 86.0, 26.63], ["M9", 86.0, 32.63], ["M9", 78.0, 20.63], ["M9", 78.0, 26.63], ["M9", 78.0, 32.63], ["M9", 134.0, 20.63], ["M9", 134.0, 26.63], ["M9", 134.0, 32.63], ["M9", 126.0, 20.63], ["M9", 126.0, 26.63], ["M9", 126.0, 32.63], ["M9", 182.0, 20.63], ["M9", 182.0, 26.63], ["M9", 182.0, 32.63], ["M9", 238.0, 20.63], ["M9", 238.0, 26.63], ["M9", 238.0, 32.63], ["M9", 230.0, 20.63], ["M9", 230.0, 26.63], ["M9", 230.0, 32.63], ["M9", 286.0, 20.63], ["M9", 286.0, 26.63], ["M9", 286.0, 32.63], ["M9", 278.0, 20.63], ["M9", 278.0, 26.63], ["M9", 278.0, 32.63], ["M9", 334.0, 20.63], ["M9", 334.0, 26.63], ["M9", 334.0, 32.63], ["M9", 326.0, 20.63], ["M9", 326.0, 26.63], ["M9", 326.0, 32.63], ["M9", 382.0, 20.63], ["M9", 382.0, 26.63], ["M9", 382.0, 32.63], ["M9", 438.0, 20.63], ["M9", 438.0, 26.63], ["M9", 438.0, 32.63], ["M9", 430.0, 20.63], ["M9", 430.0, 26.63], ["M9", 430.0, 32.63], ["M9", 486.0, 20.63], ["M9", 486.0, 26.63], ["M9", 486.0, 32.63], ["M9", 478.0, 20.63], ["M9", 478.0, 26.63], ["M9", 478.0, 32.63], ["M9", 534.0, 20.63], ["M9", 534.0, 26.63], ["M9", 534.0, 32.63], ["M9", 526.0, 20.63], ["M9", 526.0, 26.63], ["M9", 526.0, 32.63], ["M9", 582.0, 20.63], ["M9", 582.0, 26.63], ["M9", 582.0, 32.63], ["M9", 638.0, 20.63], ["M9", 638.0, 26.63], ["M9", 638.0, 32.63], ["M9", 630.0, 20.63], ["M9", 630.0, 26.63], ["M9", 630.0, 32.63], ["M9", 686.0, 20.63], ["M9", 686.0, 26.63], ["M9", 686.0, 32.63], ["M9", 678.0, 20.63], ["M9", 678.0, 26.63], ["M9", 678.0, 32.63], ["M9", 38.0, 70.63], ["M9", 38.0, 76.63], ["M9", 38.0, 82.63], ["M9", 30.0, 70.63], ["M9", 30.0, 76.63], ["M9", 30.0, 82.63], ["M9", 86.0, 70.63], ["M9", 86.0, 76.63], ["M9", 86.0, 82.63], ["M9", 78.0, 70.63], ["M9", 78.0, 76.63], ["M9", 78.0, 82.63], ["M9", 134.0, 70.63], ["M9", 134.0, 76.63], ["M9", 134.0, 82.63], ["M9", 126.0, 70.63], ["M9", 126.0, 76.63], ["M9", 126.0, 82.63], ["M9", 182.0, 70.63], ["M9", 182.0, 76.63], ["M9", 182.0, 82.63], ["M9", 238.0, 70.63], ["M9", 238.0, 76.63], ["M9", 238.0, 82.63], ["M9", 230.0, 70.63], ["M9", 230.0, 76.63], ["M9", 230.0, 82.63], ["M9", 286.0, 70.63], ["M9", 286.0, 76.63], ["M9", 286.0, 82.63], ["M9", 278.0, 70.63], ["M9", 278.0, 76.63], ["M9", 278.0, 82.63], ["M9", 334.0, 70.63], ["M9", 334.0, 76.63], ["M9", 334.0, 82.63], ["M9", 326.0, 70.63], ["M9", 326.0, 76.63], ["M9", 326.0, 82.63], ["M9", 382.0, 70.63], ["M9", 382.0, 76.63], ["M9", 382.0, 82.63], ["M9", 438.0, 70.63], ["M9", 438.0, 76.63], ["M9", 438.0, 82.63], ["M9", 430.0, 70.63], ["M9", 430.0, 76.63], ["M9", 430.0, 82.63], ["M9", 486.0, 70.63], ["M9", 486.0, 76.63], ["M9", 486.0, 82.63], ["M9", 478.0, 70.63], ["M9", 478.0, 76.63], ["M9", 478.0, 82.63], ["M9", 534.0, 70.63], ["M9", 534.0, 76.63], ["M9", 534.0, 82.63], ["M9", 526.0, 70.63], ["M9", 526.0, 76.63], ["M9", 526.0, 82.63], ["M9", 582.0, 70.63], ["M9", 582.0, 76.63], ["M9", 582.0, 82.63], ["M9", 638.0, 70.63], ["M9", 638.0, 76.63], ["M9", 638.0, 82.63], ["M9", 630.0, 70.63], ["M9", 630.0, 76.63], ["M9", 630.0, 82.63], ["M9", 686.0, 70.63], ["M9", 686.0, 76.63], ["M9", 686.0, 82.63], ["M9", 678.0, 70.63], ["M9", 678.0, 76.63], ["M9", 678.0, 82.63], ["M9", 38.0, 120.63], ["M9", 38.0, 126.63], ["M9", 38.0, 132.63], ["M9", 30.0, 120.63], ["M9", 30.0, 126.63], ["M9", 30.0, 132.63], ["M9", 86.0, 120.63], ["M9", 86.0, 126.63], ["M9", 86.0, 132.63], ["M9", 78.0, 120.63], ["M9", 78.0, 126.63], ["M9", 78.0, 132.63], ["M9", 134.0, 120.63], ["M9", 134.0, 126.63], ["M9", 134.0, 132.63], ["M9", 126.0, 120.63], ["M9", 126.0, 126.63], ["M9", 126.0, 132.63], ["M9", 182.0, 120.63], ["M9", 182.0, 126.63], ["M9", 182.0, 132.63], ["M9", 238.0, 120.63], ["M9", 238.0, 126.63], ["M9", 238.0, 132.63], ["M9", 230.0, 120.63], ["M9", 230.0, 126.63], ["M9", 230.0, 132.63], ["M9", 286.0, 120.63], ["M9", 286.0, 126.63], ["M9", 286.0, 132.63], ["M9", 278.0, 120.63], ["M9", 278.0, 126.63], ["M9", 278.0, 132.63], ["M9", 334.0, 120.63], ["M9", 334.0, 126.63], ["M9", 334.0, 132.63], ["M9", 326.0, 120.63], ["M9", 326.0, 126.63], ["M9", 326.0, 132.63], ["M9", 382.0, 120.63], ["M9", 382.0, 126.63], ["M9", 382.0, 132.63], ["M9", 438.0, 120.63], ["M9", 438.0, 126.63], ["M9", 438.0, 132.63], ["M9", 430.0, 120.63], ["M9", 430.0, 126.63], ["M9", 430.0, 132.63], ["M9", 486.0, 120.63], ["M9", 486.0, 126.63], ["M9", 486.0, 132.63], ["M9", 478.0, 120.63], ["M9", 478.0, 126.63], ["M9", 478.0, 132.63], ["M9", 534.0, 120.63], ["M9", 534.0, 126.63], ["M9", 534.0, 132.63], ["M9", 526.0, 120.63], ["M9", 526.0, 126.63], ["M9", 526.0, 132.63], ["M9", 582.0, 120.63], ["M9", 582.0, 126.63], ["M9", 582.0, 132.63], ["M9", 638.0, 120.63], ["M9", 638.0, 126.63], ["M9", 638.0, 132.63], ["M9", 630.0, 120.63], ["M9", 630.0, 126.63], ["M9", 630.0, 132.63], ["M9", 686.0, 120.63], ["M9", 686.0, 126.63], ["M9", 686.0, 132.63], ["M9", 678.0, 120.63], ["M9", 678.0, 126.63], ["M9", 678.0, 132.63], ["M9", 38.0, 170.63], ["M9", 38.0, 176.63], ["M9", 38.0, 182.63], ["M9", 30.0, 170.63], ["M9", 30.0, 176.63], ["M9", 30.0, 182.63], ["M9", 86.0, 170.63], ["M9", 86.0, 176.63], ["M9", 86.0, 182.63], ["M9", 78.0, 170.63], ["M9", 78.0, 176.63], ["M9", 78.0, 182.63], ["M9", 134.0, 170.63], ["M9", 134.0, 176.63], ["M9", 134.0, 182.63], ["M9", 126.0, 170.63], ["M9", 126.0, 176.63], ["M9", 126.0, 182.63], ["M9", 182.0, 170.63], ["M9", 182.0, 176.63], ["M9", 182.0, 182.63], ["M9", 238.0, 170.63], ["M9", 238.0, 176.63], ["M9", 238.0, 182.63], ["M9", 230.0, 170.63], ["M9", 230.0, 176.63], ["M9", 230.0, 182.63], ["M9", 286.0, 170.63], ["M9", 286.0, 176.63], ["M9", 286.0, 182.63], ["M9", 278.0, 170.63], ["M9", 278.0, 176.63], ["M9", 278.0, 182.63], ["M9", 334.0, 170.63], ["M9", 334.0, 176.63], ["M9", 334.0, 182.63], ["M9", 326.0, 170.63], ["M9", 326.0, 176.63], ["M9", 326.0, 182.63], ["M9", 382.0, 170.63], ["M9", 382.0, 176.63], ["M9", 382.0, 182.63], ["M9", 438.0, 170.63], ["M9", 438.0, 176.63], ["M9", 438.0, 182.63], ["M9", 430.0, 170.63], ["M9", 430.0, 176.63], ["M9", 430.0, 182.63], ["M9", 486.0, 170.63], ["M9", 486.0, 176.63], ["M9", 486.0, 182.63], ["M9", 478.0, 170.63], ["M9", 478.0, 176.63], ["M9", 478.0, 182.63], ["M9", 534.0, 170.63], ["M9", 534.0, 176.63], ["M9", 534.0, 182.63], ["M9", 526.0, 170.63], ["M9", 526.0, 176.63], ["M9", 526.0, 182.63], ["M9", 582.0, 170.63], ["M9", 582.0, 176.63], ["M9", 582.0, 182.63], ["M9", 638.0, 170.63], ["M9", 638.0, 176.63], ["M9", 638.0, 182.63], ["M9", 630.0, 170.63], ["M9", 630.0, 176.63], ["M9", 630.0, 182.63], ["M9", 686.0, 170.63], ["M9", 686.0, 176.63], ["M9", 686.0, 182.63], ["M9", 678.0, 170.63], ["M9", 678.0, 176.63], ["M9", 678.0, 182.63], ["M9", 38.0, 220.63], ["M9", 38.0, 226.63], ["M9", 38.0, 232.63], ["M9", 30.0, 220.63], ["M9", 30.0, 226.63], ["M9", 30.0, 232.63], ["M9", 86.0, 220.63], ["M9", 86.0, 226.63], ["M9", 86.0, 232.63], ["M9", 78.0, 220.63], ["M9", 78.0, 226.63], ["M9", 78.0, 232.63], ["M9", 134.0, 220.63], ["M9", 134.0, 226.63], ["M9", 134.0, 232.63], ["M9", 126.0, 220.63], ["M9", 126.0, 226.63], ["M9", 126.0, 232.63], ["M9", 182.0, 220.63], ["M9", 182.0, 226.63], ["M9", 182.0, 232.63], ["M9", 238.0, 220.63], ["M9", 238.0, 226.63], ["M9", 238.0, 232.63], ["M9", 230.0, 220.63], ["M9", 230.0, 226.63], ["M9", 230.0, 232.63], ["M9", 286.0, 220.63], ["M9", 286.0, 226.63], ["M9", 286.0, 232.63], ["M9", 278.0, 220.63], ["M9", 278.0, 226.63], ["M9", 278.0, 232.63], ["M9", 334.0, 220.63], ["M9", 334.0, 226.63], ["M9", 334.0, 232.63], ["M9", 326.0, 220.63], ["M9", 326.0, 226.63], ["M9", 326.0, 232.63], ["M9", 382.0, 220.63], ["M9", 382.0, 226.63], ["M9", 382.0, 232.63], ["M9", 438.0, 220.63], ["M9", 438.0, 226.63], ["M9", 438.0, 232.63], ["M9", 430.0, 220.63], ["M9", 430.0, 226.63], ["M9", 430.0, 232.63], ["M9", 486.0, 220.63], ["M9", 486.0, 226.63], ["M9", 486.0, 232.63], ["M9", 478.0, 220.63], ["M9", 478.0, 226.63], ["M9", 478.0, 232.63], ["M9", 534.0, 220.63], ["M9", 534.0, 226.63], ["M9", 534.0, 232.63], ["M9", 526.0, 220.63], ["M9", 526.0, 226.63], ["M9", 526.0, 232.63], ["M9", 582.0, 220.63], ["M9", 582.0, 226.63], ["M9", 582.0, 232.63], ["M9", 638.0, 220.63], ["M9", 638.0, 226.63], ["M9", 638.0, 232.63], ["M9", 630.0, 220.63], ["M9", 630.0, 226.63], ["M9", 630.0, 232.63], ["M9", 686.0, 220.63], ["M9", 686.0, 226.63], ["M9", 686.0, 232.63], ["M9", 678.0, 220.63], ["M9", 678.0, 226.63], ["M9", 678.0, 232.63]]
sources.VSS = [["M9", 58.0, 45.63], ["M9", 58.0, 51.63], ["M9", 58.0, 57.63], ["M9", 114.0, 45.63], ["M9", 114.0, 51.63], ["M9", 114.0, 57.63], ["M9", 106.0, 45.63], ["M9", 106.0, 51.63], ["M9", 106.0, 57.63], ["M9", 162.0, 45.63], ["M9", 162.0, 51.63], ["M9", 162.0, 57.63], ["M9", 154.0, 45.63], ["M9", 154.0, 51.63], ["M9", 154.0, 57.63], ["M9", 210.0, 45.63], ["M9", 210.0, 51.63], ["M9", 210.0, 57.63], ["M9", 202.0, 45.63], ["M9", 202.0, 51.63], ["M9", 202.0, 57.63], ["M9", 258.0, 45.63], ["M9", 258.0, 51.63], ["M9", 258.0, 57.63], ["M9", 314.0, 45.63], ["M9", 314.0, 51.63], ["M9", 314.0, 57.63], ["M9", 306.0, 45.63], ["M9", 306.0, 51.63], ["M9", 306.0, 57.63], ["M9", 362.0, 45.63], ["M9", 362.0, 51.63], ["M9", 362.0, 57.63], ["M9", 354.0, 45.63], ["M9", 354.0, 51.63], ["M9", 354.0, 57.63], ["M9", 410.0, 45.63], ["M9", 410.0, 51.63], ["M9", 410.0, 57.63], ["M9", 402.0, 45.63], ["M9", 402.0, 51.63], ["M9", 402.0, 57.63], ["M9", 458.0, 45.63], ["M9", 458.0, 51.63], ["M9", 458.0, 57.63], ["M9", 514.0, 45.63], ["M9", 514.0, 51.63], ["M9", 514.0, 57.63], ["M9", 506.0, 45.63], ["M9", 506.0, 51.63], ["M9", 506.0, 57.63], ["M9", 562.0, 45.63], ["M9", 562.0, 51.63], ["M9", 562.0, 57.63], ["M9", 554.0, 45.63], ["M9", 554.0, 51.63], ["M9", 554.0, 57.63], ["M9", 610.0, 45.63], ["M9", 610.0, 51.63], ["M9", 610.0, 57.63], ["M9", 602.0, 45.63], ["M9", 602.0, 51.63], ["M9", 602.0, 57.63], ["M9", 658.0, 45.63], ["M9", 658.0, 51.63], ["M9", 658.0, 57.63], ["M9", 58.0, 95.63], ["M9", 58.0, 101.63], ["M9", 58.0, 107.63], ["M9", 114.0, 95.63], ["M9", 114.0, 101.63], ["M9", 114.0, 107.63], ["M9", 106.0, 95.63], ["M9", 106.0, 101.63], ["M9", 106.0, 107.63], ["M9", 162.0, 95.63], ["M9", 162.0, 101.63], ["M9", 162.0, 107.63], ["M9", 154.0, 95.63], ["M9", 154.0, 101.63], ["M9", 154.0, 107.63], ["M9", 210.0, 95.63], ["M9", 210.0, 101.63], ["M9", 210.0, 107.63], ["M9", 202.0, 95.63], ["M9", 202.0, 101.63], ["M9", 202.0, 107.63], ["M9", 258.0, 95.63], ["M9", 258.0, 101.63], ["M9", 258.0, 107.63], ["M9", 314.0, 95.63], ["M9", 314.0, 101.63], ["M9", 314.0, 107.63], ["M9", 306.0, 95.63], ["M9", 306.0, 101.63], ["M9", 306.0, 107.63], ["M9", 362.0, 95.63], ["M9", 362.0, 101.63], ["M9", 362.0, 107.63], ["M9", 354.0, 95.63], ["M9", 354.0, 101.63], ["M9", 354.0, 107.63], ["M9", 410.0, 95.63], ["M9", 410.0, 101.63], ["M9", 410.0, 107.63], ["M9", 402.0, 95.63], ["M9", 402.0, 101.63], ["M9", 402.0, 107.63], ["M9", 458.0, 95.63], ["M9", 458.0, 101.63], ["M9", 458.0, 107.63], ["M9", 514.0, 95.63], ["M9", 514.0, 101.63], ["M9", 514.0, 107.63], ["M9", 506.0, 95.63], ["M9", 506.0, 101.63], ["M9", 506.0, 107.63], ["M9", 562.0, 95.63], ["M9", 562.0, 101.63], ["M9", 562.0, 107.63], ["M9", 554.0, 95.63], ["M9", 554.0, 101.63], ["M9", 554.0, 107.63], ["M9", 610.0, 95.63], ["M9", 610.0, 101.63], ["M9", 610.0, 107.63], ["M9", 602.0, 95.63], ["M9", 602.0, 101.63], ["M9", 602.0, 107.63], ["M9", 658.0, 95.63], ["M9", 658.0, 101.63], ["M9", 658.0, 107.63], ["M9", 58.0, 145.63], ["M9", 58.0, 151.63], ["M9", 58.0, 157.63], ["M9", 114.0, 145.63], ["M9", 114.0, 151.63], ["M9", 114.0, 157.63], ["M9", 106.0, 145.63], ["M9", 106.0, 151.63], ["M9", 106.0, 157.63], ["M9", 162.0, 145.63], ["M9", 162.0, 151.63], ["M9", 162.0, 157.63], ["M9", 154.0, 145.63], ["M9", 154.0, 151.63], ["M9", 154.0, 157.63], ["M9", 210.0, 145.63], ["M9", 210.0, 151.63], ["M9", 210.0, 157.63], ["M9", 202.0, 145.63], ["M9", 202.0, 151.63], ["M9", 202.0, 157.63], ["M9", 258.0, 145.63], ["M9", 258.0, 151.63], ["M9", 258.0, 157.63], ["M9", 314.0, 145.63], ["M9", 314.0, 151.63], ["M9", 314.0, 157.63], ["M9", 306.0, 145.63], ["M9", 306.0, 151.63], ["M9", 306.0, 157.63], ["M9", 362.0, 145.63], ["M9", 362.0, 151.63], ["M9", 362.0, 157.63], ["M9", 354.0, 145.63], ["M9", 354.0, 151.63], ["M9", 354.0, 157.63], ["M9", 410.0, 145.63], ["M9", 410.0, 151.63], ["M9", 410.0, 157.63], ["M9", 402.0, 145.63], ["M9", 402.0, 151.63], ["M9", 402.0, 157.63], ["M9", 458.0, 145.63], ["M9", 458.0, 151.63], ["M9", 458.0, 157.63], ["M9", 514.0, 145.63], ["M9", 514.0, 151.63], ["M9", 514.0, 157.63], ["M9", 506.0, 145.63], ["M9", 506.0, 151.63], ["M9", 506.0, 157.63], ["M9", 562.0, 145.63], ["M9", 562.0, 151.63], ["M9", 562.0, 157.63], ["M9", 554.0, 145.63], ["M9", 554.0, 151.63], ["M9", 554.0, 157.63], ["M9", 610.0, 145.63], ["M9", 610.0, 151.63], ["M9", 610.0, 157.63], ["M9", 602.0, 145.63], ["M9", 602.0, 151.63], ["M9", 602.0, 157.63], ["M9", 658.0, 145.63], ["M9", 658.0, 151.63], ["M9", 658.0, 157.63], ["M9", 58.0, 195.63], ["M9", 58.0, 201.63], ["M9", 58.0, 207.63], ["M9", 114.0, 195.63], ["M9", 114.0, 201.63], ["M9", 114.0, 207.63], ["M9", 106.0, 195.63], ["M9", 106.0, 201.63], ["M9", 106.0, 207.63], ["M9", 162.0, 195.63], ["M9", 162.0, 201.63], ["M9", 162.0, 207.63], ["M9", 154.0, 195.63], ["M9", 154.0, 201.63], ["M9", 154.0, 207.63], ["M9", 210.0, 195.63], ["M9", 210.0, 201.63], ["M9", 210.0, 207.63], ["M9", 202.0, 195.63], ["M9", 202.0, 201.63], ["M9", 202.0, 207.63], ["M9", 258.0, 195.63], ["M9", 258.0, 201.63], ["M9", 258.0, 207.63], ["M9", 314.0, 195.63], ["M9", 314.0, 201.63], ["M9", 314.0, 207.63], ["M9", 306.0, 195.63], ["M9", 306.0, 201.63], ["M9", 306.0, 207.63], ["M9", 362.0, 195.63], ["M9", 362.0, 201.63], ["M9", 362.0, 207.63], ["M9", 354.0, 195.63], ["M9", 354.0, 201.63], ["M9", 354.0, 207.63], ["M9", 410.0, 195.63], ["M9", 410.0, 201.63], ["M9", 410.0, 207.63], ["M9", 402.0, 195.63], ["M9", 402.0, 201.63], ["M9", 402.0, 207.63], ["M9", 458.0, 195.63], ["M9", 458.0, 201.63], ["M9", 458.0, 207.63], ["M9", 514.0, 195.63], ["M9", 514.0, 201.63], ["M9", 514.0, 207.63], ["M9", 506.0, 195.63], ["M9", 506.0, 201.63], ["M9", 506.0, 207.63], ["M9", 562.0, 195.63], ["M9", 562.0, 201.63], ["M9", 562.0, 207.63], ["M9", 554.0, 195.63], ["M9", 554.0, 201.63], ["M9", 554.0, 207.63], ["M9", 610.0, 195.63], ["M9", 610.0, 201.63], ["M9", 610.0, 207.63], ["M9", 602.0, 195.63], ["M9", 602.0, 201.63], ["M9", 602.0, 207.63], ["M9", 658.0, 195.63], ["M9", 658.0, 201.63], ["M9", 658.0, 207.63]]
