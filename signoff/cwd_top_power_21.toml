# written by flow/top_bumps.py from the routed DEF of releases 2.0 and 2.1, which share their die: the M9 strap points under each bump's pad
[power]
sources.VDD = [["M9", 14.0, 21.71], ["M9", 14.0, 27.71], ["M9", 14.0, 33.71], ["M9", 6.0, 21.71], ["M9", 6.0, 27.71], ["M9", 6.0, 33.71], ["M9", 62.0, 21.71], ["M9", 62.0, 27.71], ["M9", 62.0, 33.71], ["M9", 54.0, 21.71], ["M9", 54.0, 27.71], ["M9", 54.0, 33.71], ["M9", 110.0, 21.71], ["M9", 110.0, 27.71], ["M9", 110.0, 33.71], ["M9", 166.0, 21.71], ["M9", 166.0, 27.71], ["M9", 166.0, 33.71], ["M9", 158.0, 21.71], ["M9", 158.0, 27.71], ["M9", 158.0, 33.71], ["M9", 214.0, 21.71], ["M9", 214.0, 27.71], ["M9", 214.0, 33.71], ["M9", 206.0, 21.71], ["M9", 206.0, 27.71], ["M9", 206.0, 33.71], ["M9", 262.0, 21.71], ["M9", 262.0, 27.71], ["M9", 262.0, 33.71], ["M9", 254.0, 21.71], ["M9", 254.0, 27.71], ["M9", 254.0, 33.71], ["M9", 310.0, 21.71], ["M9", 310.0, 27.71], ["M9", 310.0, 33.71], ["M9", 366.0, 21.71], ["M9", 366.0, 27.71], ["M9", 366.0, 33.71], ["M9", 358.0, 21.71], ["M9", 358.0, 27.71], ["M9", 358.0, 33.71], ["M9", 414.0, 21.71], ["M9", 414.0, 27.71], ["M9", 414.0, 33.71], ["M9", 406.0, 21.71], ["M9", 406.0, 27.71], ["M9", 406.0, 33.71], ["M9", 462.0, 21.71], ["M9", 462.0, 27.71], ["M9", 462.0, 33.71], ["M9", 454.0, 21.71], ["M9", 454.0, 27.71], ["M9", 454.0, 33.71], ["M9", 510.0, 21.71], ["M9", 510.0, 27.71], ["M9", 510.0, 33.71], ["M9", 566.0, 21.71], ["M9", 566.0, 27.71], ["M9", 566.0, 33.71], ["M9", 558.0, 21.71], ["M9", 558.0, 27.71], ["M9", 558.0, 33.71], ["M9", 614.0, 21.71], ["M9", 614.0, 27.71], ["M9", 614.0, 33.71], ["M9", 606.0, 21.71], ["M9", 606.0, 27.71], ["M9", 606.0, 33.71], ["M9", 662.0, 21.71], ["M9", 662.0, 27.71], ["M9", 662.0, 33.71], ["M9", 654.0, 21.71], ["M9", 654.0, 27.71], ["M9", 654.0, 33.71], ["M9", 710.0, 21.71], ["M9", 710.0, 27.71], ["M9", 710.0, 33.71], ["M9", 14.0, 71.71], ["M9", 14.0, 77.71], ["M9", 14.0, 83.71], ["M9", 6.0, 71.71], ["M9", 6.0, 77.71], ["M9", 6.0, 83.71], ["M9", 62.0, 71.71], ["M9", 62.0, 77.71], ["M9", 62.0, 83.71], ["M9", 54.0, 71.71], ["M9", 54.0, 77.71], ["M9", 54.0, 83.71], ["M9", 110.0, 71.71], ["M9", 110.0, 77.71], ["M9", 110.0, 83.71], ["M9", 166.0, 71.71], ["M9", 166.0, 77.71], ["M9", 166.0, 83.71], ["M9", 158.0, 71.71], ["M9", 158.0, 77.71], ["M9", 158.0, 83.71], ["M9", 214.0, 71.71], ["M9", 214.0, 77.71], ["M9", 214.0, 83.71], ["M9", 206.0, 71.71], ["M9", 206.0, 77.71], ["M9", 206.0, 83.71], ["M9", 262.0, 71.71], ["M9", 262.0, 77.71], ["M9", 262.0, 83.71], ["M9", 254.0, 71.71], ["M9", 254.0, 77.71], ["M9", 254.0, 83.71], ["M9", 310.0, 71.71], ["M9", 310.0, 77.71], ["M9", 310.0, 83.71], ["M9", 366.0, 71.71], ["M9", 366.0, 77.71], ["M9", 366.0, 83.71], ["M9", 358.0, 71.71], ["M9", 358.0, 77.71], ["M9", 358.0, 83.71], ["M9", 414.0, 71.71], ["M9", 414.0, 77.71], ["M9", 414.0, 83.71], ["M9", 406.0, 71.71], ["M9", 406.0, 77.71], ["M9", 406.0, 83.71], ["M9", 462.0, 71.71], ["M9", 462.0, 77.71], ["M9", 462.0, 83.71], ["M9", 454.0, 71.71], ["M9", 454.0, 77.71], ["M9", 454.0, 83.71], ["M9", 510.0, 71.71], ["M9", 510.0, 77.71], ["M9", 510.0, 83.71], ["M9", 566.0, 71.71], ["M9", 566.0, 77.71], ["M9", 566.0, 83.71], ["M9", 558.0, 71.71], ["M9", 558.0, 77.71], ["M9", 558.0, 83.71], ["M9", 614.0, 71.71], ["M9", 614.0, 77.71], ["M9", 614.0, 83.71], ["M9", 606.0, 71.71], ["M9", 606.0, 77.71], ["M9", 606.0, 83.71], ["M9", 662.0, 71.71], ["M9", 662.0, 77.71], ["M9", 662.0, 83.71], ["M9", 654.0, 71.71], ["M9", 654.0, 77.71], ["M9", 654.0, 83.71], ["M9", 710.0, 71.71], ["M9", 710.0, 77.71], ["M9", 710.0, 83.71], ["M9", 14.0, 121.71], ["M9", 14.0, 127.71], ["M9", 14.0, 133.71], ["M9", 6.0, 121.71], ["M9", 6.0, 127.71], ["M9", 6.0, 133.71], ["M9", 62.0, 121.71], ["M9", 62.0, 127.71], ["M9", 62.0, 133.71], ["M9", 54.0, 121.71], ["M9", 54.0, 127.71], ["M9", 54.0, 133.71], ["M9", 110.0, 121.71], ["M9", 110.0, 127.71], ["M9", 110.0, 133.71], ["M9", 166.0, 121.71], ["M9", 166.0, 127.71], ["M9", 166.0, 133.71], ["M9", 158.0, 121.71], ["M9", 158.0, 127.71], ["M9", 158.0, 133.71], ["M9", 214.0, 121.71], ["M9", 214.0, 127.71], ["M9", 214.0, 133.71], ["M9", 206.0, 121.71], ["M9", 206.0, 127.71], ["M9", 206.0, 133.71], ["M9", 262.0, 121.71], ["M9", 262.0, 127.71], ["M9", 262.0, 133.71], ["M9", 254.0, 121.71], ["M9", 254.0, 127.71], ["M9", 254.0, 133.71], ["M9", 310.0, 121.71], ["M9", 310.0, 127.71], ["M9", 310.0, 133.71], ["M9", 366.0, 121.71], ["M9", 366.0, 127.71], ["M9", 366.0, 133.71], ["M9", 358.0, 121.71], ["M9", 358.0, 127.71], ["M9", 358.0, 133.71], ["M9", 414.0, 121.71], ["M9", 414.0, 127.71], ["M9", 414.0, 133.71], ["M9", 406.0, 121.71], ["M9", 406.0, 127.71], ["M9", 406.0, 133.71], ["M9", 462.0, 121.71], ["M9", 462.0, 127.71], ["M9", 462.0, 133.71], ["M9", 454.0, 121.71], ["M9", 454.0, 127.71], ["M9", 454.0, 133.71], ["M9", 510.0, 121.71], ["M9", 510.0, 127.71], ["M9", 510.0, 133.71], ["M9", 566.0, 121.71], ["M9", 566.0, 127.71], ["M9", 566.0, 133.71], ["M9", 558.0, 121.71], ["M9", 558.0, 127.71], ["M9", 558.0, 133.71], ["M9", 614.0, 121.71], ["M9", 614.0, 127.71], ["M9", 614.0, 133.71], ["M9", 606.0, 121.71], ["M9", 606.0, 127.71], ["M9", 606.0, 133.71], ["M9", 662.0, 121.71], ["M9", 662.0, 127.71], ["M9", 662.0, 133.71], ["M9", 654.0, 121.71], ["M9", 654.0, 127.71], ["M9", 654.0, 133.71], ["M9", 710.0, 121.71], ["M9", 710.0, 127.71], ["M9", 710.0, 133.71], ["M9", 14.0, 171.71], ["M9", 14.0, 177.71], ["M9", 14.0, 183.71], ["M9", 6.0, 171.71], ["M9", 6.0, 177.71], ["M9", 6.0, 183.71], ["M9", 62.0, 171.71], ["M9", 62.0, 177.71], ["M9", 62.0, 183.71], ["M9", 54.0, 171.71], ["M9", 54.0, 177.71], ["M9", 54.0, 183.71], ["M9", 110.0, 171.71], ["M9", 110.0, 177.71], ["M9", 110.0, 183.71], ["M9", 166.0, 171.71], ["M9", 166.0, 177.71], ["M9", 166.0, 183.71], ["M9", 158.0, 171.71], ["M9", 158.0, 177.71], ["M9", 158.0, 183.71], ["M9", 214.0, 171.71], ["M9", 214.0, 177.71], ["M9", 214.0, 183.71], ["M9", 206.0, 171.71], ["M9", 206.0, 177.71], ["M9", 206.0, 183.71], ["M9", 262.0, 171.71], ["M9", 262.0, 177.71], ["M9", 262.0, 183.71], ["M9", 254.0, 171.71], ["M9", 254.0, 177.71], ["M9", 254.0, 183.71], ["M9", 310.0, 171.71], ["M9", 310.0, 177.71], ["M9", 310.0, 183.71], ["M9", 366.0, 171.71], ["M9", 366.0, 177.71], ["M9", 366.0, 183.71], ["M9", 358.0, 171.71], ["M9", 358.0, 177.71], ["M9", 358.0, 183.71], ["M9", 414.0, 171.71], ["M9", 414.0, 177.71], ["M9", 414.0, 183.71], ["M9", 406.0, 171.71], ["M9", 406.0, 177.71], ["M9", 406.0, 183.71], ["M9", 462.0, 171.71], ["M9", 462.0, 177.71], ["M9", 462.0, 183.71], ["M9", 454.0, 171.71], ["M9", 454.0, 177.71], ["M9", 454.0, 183.71], ["M9", 510.0, 171.71], ["M9", 510.0, 177.71], ["M9", 510.0, 183.71], ["M9", 566.0, 171.71], ["M9", 566.0, 177.71], ["M9", 566.0, 183.71], ["M9", 558.0, 171.71], ["M9", 558.0, 177.71], ["M9", 558.0, 183.71], ["M9", 614.0, 171.71], ["M9", 614.0, 177.71], ["M9", 614.0, 183.71], ["M9", 606.0, 171.71], ["M9", 606.0, 177.71], ["M9", 606.0, 183.71], ["M9", 662.0, 171.71], ["M9", 662.0, 177.71], ["M9", 662.0, 183.71], ["M9", 654.0, 171.71], ["M9", 654.0, 177.71], ["M9", 654.0, 183.71], ["M9", 710.0, 171.71], ["M9", 710.0, 177.71], ["M9", 710.0, 183.71], ["M9", 14.0, 221.71], ["M9", 14.0, 227.71], ["M9", 14.0, 233.71], ["M9", 6.0, 221.71], ["M9", 6.0, 227.71], ["M9", 6.0, 233.71], ["M9", 62.0, 221.71], ["M9", 62.0, 227.71], ["M9", 62.0, 233.71], ["M9", 54.0, 221.71], ["M9", 54.0, 227.71], ["M9", 54.0, 233.71], ["M9", 110.0, 221.71], ["M9", 110.0, 227.71], ["M9", 110.0, 233.71], ["M9", 166.0, 221.71], ["M9", 166.0, 227.71], ["M9", 166.0, 233.71], ["M9", 158.0, 221.71], ["M9", 158.0, 227.71], ["M9", 158.0, 233.71], ["M9", 214.0, 221.71], ["M9", 214.0, 227.71], ["M9", 214.0, 233.71], ["M9", 206.0, 221.71], ["M9", 206.0, 227.71], ["M9", 206.0, 233.71], ["M9", 262.0, 221.71], ["M9", 262.0, 227.71], ["M9", 262.0, 233.71], ["M9", 254.0, 221.71], ["M9", 254.0, 227.71], ["M9", 254.0, 233.71], ["M9", 310.0, 221.71], ["M9", 310.0, 227.71], ["M9", 310.0, 233.71], ["M9", 366.0, 221.71], ["M9", 366.0, 227.71], ["M9", 366.0, 233.71], ["M9", 358.0, 221.71], ["M9", 358.0, 227.71], ["M9", 358.0, 233.71], ["M9", 414.0, 221.71], ["M9", 414.0, 227.71], ["M9", 414.0, 233.71], ["M9", 406.0, 221.71], ["M9", 406.0, 227.71], ["M9", 406.0, 233.71], ["M9", 462.0, 221.71], ["M9", 462.0, 227.71], ["M9", 462.0, 233.71], ["M9", 454.0, 221.71], ["M9", 454.0, 227.71], ["M9", 454.0, 233.71], ["M9", 510.0, 221.71], ["M9", 510.0, 227.71], ["M9", 510.0, 233.71], ["M9", 566.0, 221.71], ["M9", 566.0, 227.71], ["M9", 566.0, 233.71], ["M9", 558.0, 221.71], ["M9", 558.0, 227.71], ["M9", 558.0, 233.71], ["M9", 614.0, 221.71], ["M9", 614.0, 227.71], ["M9", 614.0, 233.71], ["M9", 606.0, 221.71], ["M9", 606.0, 227.71], ["M9", 606.0, 233.71], ["M9", 662.0, 221.71], ["M9", 662.0, 227.71], ["M9", 662.0, 233.71], ["M9", 654.0, 221.71], ["M9", 654.0, 227.71], ["M9", 654.0, 233.71], ["M9", 710.0, 221.71], ["M9", 710.0, 227.71], ["M9", 710.0, 233.71]]
sources.VSS = [["M9", 42.0, 46.71], ["M9", 42.0, 52.71], ["M9", 42.0, 58.71], ["M9", 34.0, 46.71], ["M9", 34.0, 52.71], ["M9", 34.0, 58.71], ["M9", 90.0, 46.71], ["M9", 90.0, 52.71], ["M9", 90.0, 58.71], ["M9", 82.0, 46.71], ["M9", 82.0, 52.71], ["M9", 82.0, 58.71], ["M9", 138.0, 46.71], ["M9", 138.0, 52.71], ["M9", 138.0, 58.71], ["M9", 130.0, 46.71], ["M9", 130.0, 52.71], ["M9", 130.0, 58.71], ["M9", 186.0, 46.71], ["M9", 186.0, 52.71], ["M9", 186.0, 58.71], ["M9", 242.0, 46.71], ["M9", 242.0, 52.71], ["M9", 242.0, 58.71], ["M9", 234.0, 46.71], ["M9", 234.0, 52.71], ["M9", 234.0, 58.71], ["M9", 290.0, 46.71], ["M9", 290.0, 52.71], ["M9", 290.0, 58.71], ["M9", 282.0, 46.71], ["M9", 282.0, 52.71], ["M9", 282.0, 58.71], ["M9", 338.0, 46.71], ["M9", 338.0, 52.71], ["M9", 338.0, 58.71], ["M9", 330.0, 46.71], ["M9", 330.0, 52.71], ["M9", 330.0, 58.71], ["M9", 386.0, 46.71], ["M9", 386.0, 52.71], ["M9", 386.0, 58.71], ["M9", 442.0, 46.71], ["M9", 442.0, 52.71], ["M9", 442.0, 58.71], ["M9", 434.0, 46.71], ["M9", 434.0, 52.71], ["M9", 434.0, 58.71], ["M9", 490.0, 46.71], ["M9", 490.0, 52.71], ["M9", 490.0, 58.71], ["M9", 482.0, 46.71], ["M9", 482.0, 52.71], ["M9", 482.0, 58.71], ["M9", 538.0, 46.71], ["M9", 538.0, 52.71], ["M9", 538.0, 58.71], ["M9", 530.0, 46.71], ["M9", 530.0, 52.71], ["M9", 530.0, 58.71], ["M9", 586.0, 46.71], ["M9", 586.0, 52.71], ["M9", 586.0, 58.71], ["M9", 642.0, 46.71], ["M9", 642.0, 52.71], ["M9", 642.0, 58.71], ["M9", 634.0, 46.71], ["M9", 634.0, 52.71], ["M9", 634.0, 58.71], ["M9", 690.0, 46.71], ["M9", 690.0, 52.71], ["M9", 690.0, 58.71], ["M9", 682.0, 46.71], ["M9", 682.0, 52.71], ["M9", 682.0, 58.71], ["M9", 42.0, 96.71], ["M9", 42.0, 102.71], ["M9", 42.0, 108.71], ["M9", 34.0, 96.71], ["M9", 34.0, 102.71], ["M9", 34.0, 108.71], ["M9", 90.0, 96.71], ["M9", 90.0, 102.71], ["M9", 90.0, 108.71], ["M9", 82.0, 96.71], ["M9", 82.0, 102.71], ["M9", 82.0, 108.71], ["M9", 138.0, 96.71], ["M9", 138.0, 102.71], ["M9", 138.0, 108.71], ["M9", 130.0, 96.71], ["M9", 130.0, 102.71], ["M9", 130.0, 108.71], ["M9", 186.0, 96.71], ["M9", 186.0, 102.71], ["M9", 186.0, 108.71], ["M9", 242.0, 96.71], ["M9", 242.0, 102.71], ["M9", 242.0, 108.71], ["M9", 234.0, 96.71], ["M9", 234.0, 102.71], ["M9", 234.0, 108.71], ["M9", 290.0, 96.71], ["M9", 290.0, 102.71], ["M9", 290.0, 108.71], ["M9", 282.0, 96.71], ["M9", 282.0, 102.71], ["M9", 282.0, 108.71], ["M9", 338.0, 96.71], ["M9", 338.0, 102.71], ["M9", 338.0, 108.71], ["M9", 330.0, 96.71], ["M9", 330.0, 102.71], ["M9", 330.0, 108.71], ["M9", 386.0, 96.71], ["M9", 386.0, 102.71], ["M9", 386.0, 108.71], ["M9", 442.0, 96.71], ["M9", 442.0, 102.71], ["M9", 442.0, 108.71], ["M9", 434.0, 96.71], ["M9", 434.0, 102.71], ["M9", 434.0, 108.71], ["M9", 490.0, 96.71], ["M9", 490.0, 102.71], ["M9", 490.0, 108.71], ["M9", 482.0, 96.71], ["M9", 482.0, 102.71], ["M9", 482.0, 108.71], ["M9", 538.0, 96.71], ["M9", 538.0, 102.71], ["M9", 538.0, 108.71], ["M9", 530.0, 96.71], ["M9", 530.0, 102.71], ["M9", 530.0, 108.71], ["M9", 586.0, 96.71], ["M9", 586.0, 102.71], ["M9", 586.0, 108.71], ["M9", 642.0, 96.71], ["M9", 642.0, 102.71], ["M9", 642.0, 108.71], ["M9", 634.0, 96.71], ["M9", 634.0, 102.71], ["M9", 634.0, 108.71], ["M9", 690.0, 96.71], ["M9", 690.0, 102.71], ["M9", 690.0, 108.71], ["M9", 682.0, 96.71], ["M9", 682.0, 102.71], ["M9", 682.0, 108.71], ["M9", 42.0, 146.71], ["M9", 42.0, 152.71], ["M9", 42.0, 158.71], ["M9", 34.0, 146.71], ["M9", 34.0, 152.71], ["M9", 34.0, 158.71], ["M9", 90.0, 146.71], ["M9", 90.0, 152.71], ["M9", 90.0, 158.71], ["M9", 82.0, 146.71], ["M9", 82.0, 152.71], ["M9", 82.0, 158.71], ["M9", 138.0, 146.71], ["M9", 138.0, 152.71], ["M9", 138.0, 158.71], ["M9", 130.0, 146.71], ["M9", 130.0, 152.71], ["M9", 130.0, 158.71], ["M9", 186.0, 146.71], ["M9", 186.0, 152.71], ["M9", 186.0, 158.71], ["M9", 242.0, 146.71], ["M9", 242.0, 152.71], ["M9", 242.0, 158.71], ["M9", 234.0, 146.71], ["M9", 234.0, 152.71], ["M9", 234.0, 158.71], ["M9", 290.0, 146.71], ["M9", 290.0, 152.71], ["M9", 290.0, 158.71], ["M9", 282.0, 146.71], ["M9", 282.0, 152.71], ["M9", 282.0, 158.71], ["M9", 338.0, 146.71], ["M9", 338.0, 152.71], ["M9", 338.0, 158.71], ["M9", 330.0, 146.71], ["M9", 330.0, 152.71], ["M9", 330.0, 158.71], ["M9", 386.0, 146.71], ["M9", 386.0, 152.71], ["M9", 386.0, 158.71], ["M9", 442.0, 146.71], ["M9", 442.0, 152.71], ["M9", 442.0, 158.71], ["M9", 434.0, 146.71], ["M9", 434.0, 152.71], ["M9", 434.0, 158.71], ["M9", 490.0, 146.71], ["M9", 490.0, 152.71], ["M9", 490.0, 158.71], ["M9", 482.0, 146.71], ["M9", 482.0, 152.71], ["M9", 482.0, 158.71], ["M9", 538.0, 146.71], ["M9", 538.0, 152.71], ["M9", 538.0, 158.71], ["M9", 530.0, 146.71], ["M9", 530.0, 152.71], ["M9", 530.0, 158.71], ["M9", 586.0, 146.71], ["M9", 586.0, 152.71], ["M9", 586.0, 158.71], ["M9", 642.0, 146.71], ["M9", 642.0, 152.71], ["M9", 642.0, 158.71], ["M9", 634.0, 146.71], ["M9", 634.0, 152.71], ["M9", 634.0, 158.71], ["M9", 690.0, 146.71], ["M9", 690.0, 152.71], ["M9", 690.0, 158.71], ["M9", 682.0, 146.71], ["M9", 682.0, 152.71], ["M9", 682.0, 158.71], ["M9", 42.0, 196.71], ["M9", 42.0, 202.71], ["M9", 42.0, 208.71], ["M9", 34.0, 196.71], ["M9", 34.0, 202.71], ["M9", 34.0, 208.71], ["M9", 90.0, 196.71], ["M9", 90.0, 202.71], ["M9", 90.0, 208.71], ["M9", 82.0, 196.71], ["M9", 82.0, 202.71], ["M9", 82.0, 208.71], ["M9", 138.0, 196.71], ["M9", 138.0, 202.71], ["M9", 138.0, 208.71], ["M9", 130.0, 196.71], ["M9", 130.0, 202.71], ["M9", 130.0, 208.71], ["M9", 186.0, 196.71], ["M9", 186.0, 202.71], ["M9", 186.0, 208.71], ["M9", 242.0, 196.71], ["M9", 242.0, 202.71], ["M9", 242.0, 208.71], ["M9", 234.0, 196.71], ["M9", 234.0, 202.71], ["M9", 234.0, 208.71], ["M9", 290.0, 196.71], ["M9", 290.0, 202.71], ["M9", 290.0, 208.71], ["M9", 282.0, 196.71], ["M9", 282.0, 202.71], ["M9", 282.0, 208.71], ["M9", 338.0, 196.71], ["M9", 338.0, 202.71], ["M9", 338.0, 208.71], ["M9", 330.0, 196.71], ["M9", 330.0, 202.71], ["M9", 330.0, 208.71], ["M9", 386.0, 196.71], ["M9", 386.0, 202.71], ["M9", 386.0, 208.71], ["M9", 442.0, 196.71], ["M9", 442.0, 202.71], ["M9", 442.0, 208.71], ["M9", 434.0, 196.71], ["M9", 434.0, 202.71], ["M9", 434.0, 208.71], ["M9", 490.0, 196.71], ["M9", 490.0, 202.71], ["M9", 490.0, 208.71], ["M9", 482.0, 196.71], ["M9", 482.0, 202.71], ["M9", 482.0, 208.71], ["M9", 538.0, 196.71], ["M9", 538.0, 202.71], ["M9", 538.0, 208.71], ["M9", 530.0, 196.71], ["M9", 530.0, 202.71], ["M9", 530.0, 208.71], ["M9", 586.0, 196.71], ["M9", 586.0, 202.71], ["M9", 586.0, 208.71], ["M9", 642.0, 196.71], ["M9", 642.0, 202.71], ["M9", 642.0, 208.71], ["M9", 634.0, 196.71], ["M9", 634.0, 202.71], ["M9", 634.0, 208.71], ["M9", 690.0, 196.71], ["M9", 690.0, 202.71], ["M9", 690.0, 208.71], ["M9", 682.0, 196.71], ["M9", 682.0, 202.71], ["M9", 682.0, 208.71]]
