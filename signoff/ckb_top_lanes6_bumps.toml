# Written by flow/top/bumps.py from the placed top's supply grid
# 50 um bump pitch a rail, 16 um pads
[power]
sources.VDD = [["M9", 14.83, 12.18], ["M9", 14.83, 16.18], ["M9", 14.83, 20.18], ["M9", 14.83, 24.18], ["M9", 9.83, 12.18], ["M9", 9.83, 16.18], ["M9", 9.83, 20.18], ["M9", 9.83, 24.18], ["M9", 4.83, 12.18], ["M9", 4.83, 16.18], ["M9", 4.83, 20.18], ["M9", 4.83, 24.18], ["M9", 14.83, 62.18], ["M9", 14.83, 66.18], ["M9", 14.83, 70.18], ["M9", 14.83, 74.18], ["M9", 9.83, 62.18], ["M9", 9.83, 66.18], ["M9", 9.83, 70.18], ["M9", 9.83, 74.18], ["M9", 4.83, 62.18], ["M9", 4.83, 66.18], ["M9", 4.83, 70.18], ["M9", 4.83, 74.18], ["M9", 14.83, 112.18], ["M9", 14.83, 116.18], ["M9", 14.83, 120.18], ["M9", 14.83, 124.18], ["M9", 9.83, 112.18], ["M9", 9.83, 116.18], ["M9", 9.83, 120.18], ["M9", 9.83, 124.18], ["M9", 4.83, 112.18], ["M9", 4.83, 116.18], ["M9", 4.83, 120.18], ["M9", 4.83, 124.18], ["M9", 14.83, 162.18], ["M9", 14.83, 166.18], ["M9", 14.83, 170.18], ["M9", 14.83, 174.18], ["M9", 9.83, 162.18], ["M9", 9.83, 166.18], ["M9", 9.83, 170.18], ["M9", 9.83, 174.18], ["M9", 4.83, 162.18], ["M9", 4.83, 166.18], ["M9", 4.83, 170.18], ["M9", 4.83, 174.18], ["M9", 14.83, 212.18], ["M9", 14.83, 216.18], ["M9", 14.83, 220.18], ["M9", 14.83, 224.18], ["M9", 9.83, 212.18], ["M9", 9.83, 216.18], ["M9", 9.83, 220.18], ["M9", 9.83, 224.18], ["M9", 4.83, 212.18], ["M9", 4.83, 216.18], ["M9", 4.83, 220.18], ["M9", 4.83, 224.18], ["M9", 64.83, 12.18], ["M9", 64.83, 16.18], ["M9", 64.83, 20.18], ["M9", 64.83, 24.18], ["M9", 59.83, 12.18], ["M9", 59.83, 16.18], ["M9", 59.83, 20.18], ["M9", 59.83, 24.18], ["M9", 54.83, 12.18], ["M9", 54.83, 16.18], ["M9", 54.83, 20.18], ["M9", 54.83, 24.18], ["M9", 64.83, 62.18], ["M9", 64.83, 66.18], ["M9", 64.83, 70.18], ["M9", 64.83, 74.18], ["M9", 59.83, 62.18], ["M9", 59.83, 66.18], ["M9", 59.83, 70.18], ["M9", 59.83, 74.18], ["M9", 54.83, 62.18], ["M9", 54.83, 66.18], ["M9", 54.83, 70.18], ["M9", 54.83, 74.18], ["M9", 64.83, 112.18], ["M9", 64.83, 116.18], ["M9", 64.83, 120.18], ["M9", 64.83, 124.18], ["M9", 59.83, 112.18], ["M9", 59.83, 116.18], ["M9", 59.83, 120.18], ["M9", 59.83, 124.18], ["M9", 54.83, 112.18], ["M9", 54.83, 116.18], ["M9", 54.83, 120.18], ["M9", 54.83, 124.18], ["M9", 64.83, 162.18], ["M9", 64.83, 166.18], ["M9", 64.83, 170.18], ["M9", 64.83, 174.18], ["M9", 59.83, 162.18], ["M9", 59.83, 166.18], ["M9", 59.83, 170.18], ["M9", 59.83, 174.18], ["M9", 54.83, 162.18], ["M9", 54.83, 166.18], ["M9", 54.83, 170.18], ["M9", 54.83, 174.18], ["M9", 64.83, 212.18], ["M9", 64.83, 216.18], ["M9", 64.83, 220.18], ["M9", 64.83, 224.18], ["M9", 59.83, 212.18], ["M9", 59.83, 216.18], ["M9", 59.83, 220.18], ["M9", 59.83, 224.18], ["M9", 54.83, 212.18], ["M9", 54.83, 216.18], ["M9", 54.83, 220.18], ["M9", 54.83, 224.18], ["M9", 114.83, 12.18], ["M9", 114.83, 16.18], ["M9", 114.83, 20.18], ["M9", 114.83, 24.18], ["M9", 109.83, 12.18], ["M9", 109.83, 16.18], ["M9", 109.83, 20.18], ["M9", 109.83, 24.18], ["M9", 104.83, 12.18], ["M9", 104.83, 16.18], ["M9", 104.83, 20.18], ["M9", 104.83, 24.18], ["M9", 114.83, 62.18], ["M9", 114.83, 66.18], ["M9", 114.83, 70.18], ["M9", 114.83, 74.18], ["M9", 109.83, 62.18], ["M9", 109.83, 66.18], ["M9", 109.83, 70.18], ["M9", 109.83, 74.18], ["M9", 104.83, 62.18], ["M9", 104.83, 66.18], ["M9", 104.83, 70.18], ["M9", 104.83, 74.18], ["M9", 114.83, 112.18], ["M9", 114.83, 116.18], ["M9", 114.83, 120.18], ["M9", 114.83, 124.18], ["M9", 109.83, 112.18], ["M9", 109.83, 116.18], ["M9", 109.83, 120.18], ["M9", 109.83, 124.18], ["M9", 104.83, 112.18], ["M9", 104.83, 116.18], ["M9", 104.83, 120.18], ["M9", 104.83, 124.18], ["M9", 114.83, 162.18], ["M9", 114.83, 166.18], ["M9", 114.83, 170.18], ["M9", 114.83, 174.18], ["M9", 109.83, 162.18], ["M9", 109.83, 166.18], ["M9", 109.83, 170.18], ["M9", 109.83, 174.18], ["M9", 104.83, 162.18], ["M9", 104.83, 166.18], ["M9", 104.83, 170.18], ["M9", 104.83, 174.18], ["M9", 114.83, 212.18], ["M9", 114.83, 216.18], ["M9", 114.83, 220.18], ["M9", 114.83, 224.18], ["M9", 109.83, 212.18], ["M9", 109.83, 216.18], ["M9", 109.83, 220.18], ["M9", 109.83, 224.18], ["M9", 104.83, 212.18], ["M9", 104.83, 216.18], ["M9", 104.83, 220.18], ["M9", 104.83, 224.18], ["M9", 164.83, 12.18], ["M9", 164.83, 16.18], ["M9", 164.83, 20.18], ["M9", 164.83, 24.18], ["M9", 159.83, 12.18], ["M9", 159.83, 16.18], ["M9", 159.83, 20.18], ["M9", 159.83, 24.18], ["M9", 154.83, 12.18], ["M9", 154.83, 16.18], ["M9", 154.83, 20.18], ["M9", 154.83, 24.18], ["M9", 164.83, 62.18], ["M9", 164.83, 66.18], ["M9", 164.83, 70.18], ["M9", 164.83, 74.18], ["M9", 159.83, 62.18], ["M9", 159.83, 66.18], ["M9", 159.83, 70.18], ["M9", 159.83, 74.18], ["M9", 154.83, 62.18], ["M9", 154.83, 66.18], ["M9", 154.83, 70.18], ["M9", 154.83, 74.18], ["M9", 164.83, 112.18], ["M9", 164.83, 116.18], ["M9", 164.83, 120.18], ["M9", 164.83, 124.18], ["M9", 159.83, 112.18], ["M9", 159.83, 116.18], ["M9", 159.83, 120.18], ["M9", 159.83, 124.18], ["M9", 154.83, 112.18], ["M9", 154.83, 116.18], ["M9", 154.83, 120.18], ["M9", 154.83, 124.18], ["M9", 164.83, 162.18], ["M9", 164.83, 166.18], ["M9", 164.83, 170.18], ["M9", 164.83, 174.18], ["M9", 159.83, 162.18], ["M9", 159.83, 166.18], ["M9", 159.83, 170.18], ["M9", 159.83, 174.18], ["M9", 154.83, 162.18], ["M9", 154.83, 166.18], ["M9", 154.83, 170.18], ["M9", 154.83, 174.18], ["M9", 164.83, 212.18], ["M9", 164.83, 216.18], ["M9", 164.83, 220.18], ["M9", 164.83, 224.18], ["M9", 159.83, 212.18], ["M9", 159.83, 216.18], ["M9", 159.83, 220.18], ["M9", 159.83, 224.18], ["M9", 154.83, 212.18], ["M9", 154.83, 216.18], ["M9", 154.83, 220.18], ["M9", 154.83, 224.18], ["M9", 214.83, 12.18], ["M9", 214.83, 16.18], ["M9", 214.83, 20.18], ["M9", 214.83, 24.18], ["M9", 209.83, 12.18], ["M9", 209.83, 16.18], ["M9", 209.83, 20.18], ["M9", 209.83, 24.18], ["M9", 204.83, 12.18], ["M9", 204.83, 16.18], ["M9", 204.83, 20.18], ["M9", 204.83, 24.18], ["M9", 214.83, 62.18], ["M9", 214.83, 66.18], ["M9", 214.83, 70.18], ["M9", 214.83, 74.18], ["M9", 209.83, 62.18], ["M9", 209.83, 66.18], ["M9", 209.83, 70.18], ["M9", 209.83, 74.18], ["M9", 204.83, 62.18], ["M9", 204.83, 66.18], ["M9", 204.83, 70.18], ["M9", 204.83, 74.18], ["M9", 214.83, 112.18], ["M9", 214.83, 116.18], ["M9", 214.83, 120.18], ["M9", 214.83, 124.18], ["M9", 209.83, 112.18], ["M9", 209.83, 116.18], ["M9", 209.83, 120.18], ["M9", 209.83, 124.18], ["M9", 204.83, 112.18], ["M9", 204.83, 116.18], ["M9", 204.83, 120.18], ["M9", 204.83, 124.18], ["M9", 214.83, 162.18], ["M9", 214.83, 166.18], ["M9", 214.83, 170.18], ["M9", 214.83, 174.18], ["M9", 209.83, 162.18], ["M9", 209.83, 166.18], ["M9", 209.83, 170.18], ["M9", 209.83, 174.18], ["M9", 204.83, 162.18], ["M9", 204.83, 166.18], ["M9", 204.83, 170.18], ["M9", 204.83, 174.18], ["M9", 214.83, 212.18], ["M9", 214.83, 216.18], ["M9", 214.83, 220.18], ["M9", 214.83, 224.18], ["M9", 209.83, 212.18], ["M9", 209.83, 216.18], ["M9", 209.83, 220.18], ["M9", 209.83, 224.18], ["M9", 204.83, 212.18], ["M9", 204.83, 216.18], ["M9", 204.83, 220.18], ["M9", 204.83, 224.18], ["M9", 264.83, 12.18], ["M9", 264.83, 16.18], ["M9", 264.83, 20.18], ["M9", 264.83, 24.18], ["M9", 259.83, 12.18], ["M9", 259.83, 16.18], ["M9", 259.83, 20.18], ["M9", 259.83, 24.18], ["M9", 254.83, 12.18], ["M9", 254.83, 16.18], ["M9", 254.83, 20.18], ["M9", 254.83, 24.18], ["M9", 264.83, 62.18], ["M9", 264.83, 66.18], ["M9", 264.83, 70.18], ["M9", 264.83, 74.18], ["M9", 259.83, 62.18], ["M9", 259.83, 66.18], ["M9", 259.83, 70.18], ["M9", 259.83, 74.18], ["M9", 254.83, 62.18], ["M9", 254.83, 66.18], ["M9", 254.83, 70.18], ["M9", 254.83, 74.18], ["M9", 264.83, 112.18], ["M9", 264.83, 116.18], ["M9", 264.83, 120.18], ["M9", 264.83, 124.18], ["M9", 259.83, 112.18], ["M9", 259.83, 116.18], ["M9", 259.83, 120.18], ["M9", 259.83, 124.18], ["M9", 254.83, 112.18], ["M9", 254.83, 116.18], ["M9", 254.83, 120.18], ["M9", 254.83, 124.18], ["M9", 264.83, 162.18], ["M9", 264.83, 166.18], ["M9", 264.83, 170.18], ["M9", 264.83, 174.18], ["M9", 259.83, 162.18], ["M9", 259.83, 166.18], ["M9", 259.83, 170.18], ["M9", 259.83, 174.18], ["M9", 254.83, 162.18], ["M9", 254.83, 166.18], ["M9", 254.83, 170.18], ["M9", 254.83, 174.18], ["M9", 264.83, 212.18], ["M9", 264.83, 216.18], ["M9", 264.83, 220.18], ["M9", 264.83, 224.18], ["M9", 259.83, 212.18], ["M9", 259.83, 216.18], ["M9", 259.83, 220.18], ["M9", 259.83, 224.18], ["M9", 254.83, 212.18], ["M9", 254.83, 216.18], ["M9", 254.83, 220.18], ["M9", 254.83, 224.18], ["M9", 314.83, 12.18], ["M9", 314.83, 16.18], ["M9", 314.83, 20.18], ["M9", 314.83, 24.18], ["M9", 309.83, 12.18], ["M9", 309.83, 16.18], ["M9", 309.83, 20.18], ["M9", 309.83, 24.18], ["M9", 304.83, 12.18], ["M9", 304.83, 16.18], ["M9", 304.83, 20.18], ["M9", 304.83, 24.18], ["M9", 314.83, 62.18], ["M9", 314.83, 66.18], ["M9", 314.83, 70.18], ["M9", 314.83, 74.18], ["M9", 309.83, 62.18], ["M9", 309.83, 66.18], ["M9", 309.83, 70.18], ["M9", 309.83, 74.18], ["M9", 304.83, 62.18], ["M9", 304.83, 66.18], ["M9", 304.83, 70.18], ["M9", 304.83, 74.18], ["M9", 314.83, 112.18], ["M9", 314.83, 116.18], ["M9", 314.83, 120.18], ["M9", 314.83, 124.18], ["M9", 309.83, 112.18], ["M9", 309.83, 116.18], ["M9", 309.83, 120.18], ["M9", 309.83, 124.18], ["M9", 304.83, 112.18], ["M9", 304.83, 116.18], ["M9", 304.83, 120.18], ["M9", 304.83, 124.18], ["M9", 314.83, 162.18], ["M9", 314.83, 166.18], ["M9", 314.83, 170.18], ["M9", 314.83, 174.18], ["M9", 309.83, 162.18], ["M9", 309.83, 166.18], ["M9", 309.83, 170.18], ["M9", 309.83, 174.18], ["M9", 304.83, 162.18], ["M9", 304.83, 166.18], ["M9", 304.83, 170.18], ["M9", 304.83, 174.18], ["M9", 314.83, 212.18], ["M9", 314.83, 216.18], ["M9", 314.83, 220.18], ["M9", 314.83, 224.18], ["M9", 309.83, 212.18], ["M9", 309.83, 216.18], ["M9", 309.83, 220.18], ["M9", 309.83, 224.18], ["M9", 304.83, 212.18], ["M9", 304.83, 216.18], ["M9", 304.83, 220.18], ["M9", 304.83, 224.18]]
sources.VSS = [["M9", 37.33, 37.18], ["M9", 37.33, 41.18], ["M9", 37.33, 45.18], ["M9", 37.33, 49.18], ["M9", 32.33, 37.18], ["M9", 32.33, 41.18], ["M9", 32.33, 45.18], ["M9", 32.33, 49.18], ["M9", 27.33, 37.18], ["M9", 27.33, 41.18], ["M9", 27.33, 45.18], ["M9", 27.33, 49.18], ["M9", 37.33, 87.18], ["M9", 37.33, 91.18], ["M9", 37.33, 95.18], ["M9", 37.33, 99.18], ["M9", 32.33, 87.18], ["M9", 32.33, 91.18], ["M9", 32.33, 95.18], ["M9", 32.33, 99.18], ["M9", 27.33, 87.18], ["M9", 27.33, 91.18], ["M9", 27.33, 95.18], ["M9", 27.33, 99.18], ["M9", 37.33, 137.18], ["M9", 37.33, 141.18], ["M9", 37.33, 145.18], ["M9", 37.33, 149.18], ["M9", 32.33, 137.18], ["M9", 32.33, 141.18], ["M9", 32.33, 145.18], ["M9", 32.33, 149.18], ["M9", 27.33, 137.18], ["M9", 27.33, 141.18], ["M9", 27.33, 145.18], ["M9", 27.33, 149.18], ["M9", 37.33, 187.18], ["M9", 37.33, 191.18], ["M9", 37.33, 195.18], ["M9", 37.33, 199.18], ["M9", 32.33, 187.18], ["M9", 32.33, 191.18], ["M9", 32.33, 195.18], ["M9", 32.33, 199.18], ["M9", 27.33, 187.18], ["M9", 27.33, 191.18], ["M9", 27.33, 195.18], ["M9", 27.33, 199.18], ["M9", 37.33, 237.18], ["M9", 37.33, 241.18], ["M9", 37.33, 245.18], ["M9", 37.33, 249.18], ["M9", 32.33, 237.18], ["M9", 32.33, 241.18], ["M9", 32.33, 245.18], ["M9", 32.33, 249.18], ["M9", 27.33, 237.18], ["M9", 27.33, 241.18], ["M9", 27.33, 245.18], ["M9", 27.33, 249.18], ["M9", 87.33, 37.18], ["M9", 87.33, 41.18], ["M9", 87.33, 45.18], ["M9", 87.33, 49.18], ["M9", 82.33, 37.18], ["M9", 82.33, 41.18], ["M9", 82.33, 45.18], ["M9", 82.33, 49.18], ["M9", 77.33, 37.18], ["M9", 77.33, 41.18], ["M9", 77.33, 45.18], ["M9", 77.33, 49.18], ["M9", 87.33, 87.18], ["M9", 87.33, 91.18], ["M9", 87.33, 95.18], ["M9", 87.33, 99.18], ["M9", 82.33, 87.18], ["M9", 82.33, 91.18], ["M9", 82.33, 95.18], ["M9", 82.33, 99.18], ["M9", 77.33, 87.18], ["M9", 77.33, 91.18], ["M9", 77.33, 95.18], ["M9", 77.33, 99.18], ["M9", 87.33, 137.18], ["M9", 87.33, 141.18], ["M9", 87.33, 145.18], ["M9", 87.33, 149.18], ["M9", 82.33, 137.18], ["M9", 82.33, 141.18], ["M9", 82.33, 145.18], ["M9", 82.33, 149.18], ["M9", 77.33, 137.18], ["M9", 77.33, 141.18], ["M9", 77.33, 145.18], ["M9", 77.33, 149.18], ["M9", 87.33, 187.18], ["M9", 87.33, 191.18], ["M9", 87.33, 195.18], ["M9", 87.33, 199.18], ["M9", 82.33, 187.18], ["M9", 82.33, 191.18], ["M9", 82.33, 195.18], ["M9", 82.33, 199.18], ["M9", 77.33, 187.18], ["M9", 77.33, 191.18], ["M9", 77.33, 195.18], ["M9", 77.33, 199.18], ["M9", 87.33, 237.18], ["M9", 87.33, 241.18], ["M9", 87.33, 245.18], ["M9", 87.33, 249.18], ["M9", 82.33, 237.18], ["M9", 82.33, 241.18], ["M9", 82.33, 245.18], ["M9", 82.33, 249.18], ["M9", 77.33, 237.18], ["M9", 77.33, 241.18], ["M9", 77.33, 245.18], ["M9", 77.33, 249.18], ["M9", 137.33, 37.18], ["M9", 137.33, 41.18], ["M9", 137.33, 45.18], ["M9", 137.33, 49.18], ["M9", 132.33, 37.18], ["M9", 132.33, 41.18], ["M9", 132.33, 45.18], ["M9", 132.33, 49.18], ["M9", 127.33, 37.18], ["M9", 127.33, 41.18], ["M9", 127.33, 45.18], ["M9", 127.33, 49.18], ["M9", 137.33, 87.18], ["M9", 137.33, 91.18], ["M9", 137.33, 95.18], ["M9", 137.33, 99.18], ["M9", 132.33, 87.18], ["M9", 132.33, 91.18], ["M9", 132.33, 95.18], ["M9", 132.33, 99.18], ["M9", 127.33, 87.18], ["M9", 127.33, 91.18], ["M9", 127.33, 95.18], ["M9", 127.33, 99.18], ["M9", 137.33, 137.18], ["M9", 137.33, 141.18], ["M9", 137.33, 145.18], ["M9", 137.33, 149.18], ["M9", 132.33, 137.18], ["M9", 132.33, 141.18], ["M9", 132.33, 145.18], ["M9", 132.33, 149.18], ["M9", 127.33, 137.18], ["M9", 127.33, 141.18], ["M9", 127.33, 145.18], ["M9", 127.33, 149.18], ["M9", 137.33, 187.18], ["M9", 137.33, 191.18], ["M9", 137.33, 195.18], ["M9", 137.33, 199.18], ["M9", 132.33, 187.18], ["M9", 132.33, 191.18], ["M9", 132.33, 195.18], ["M9", 132.33, 199.18], ["M9", 127.33, 187.18], ["M9", 127.33, 191.18], ["M9", 127.33, 195.18], ["M9", 127.33, 199.18], ["M9", 137.33, 237.18], ["M9", 137.33, 241.18], ["M9", 137.33, 245.18], ["M9", 137.33, 249.18], ["M9", 132.33, 237.18], ["M9", 132.33, 241.18], ["M9", 132.33, 245.18], ["M9", 132.33, 249.18], ["M9", 127.33, 237.18], ["M9", 127.33, 241.18], ["M9", 127.33, 245.18], ["M9", 127.33, 249.18], ["M9", 187.33, 37.18], ["M9", 187.33, 41.18], ["M9", 187.33, 45.18], ["M9", 187.33, 49.18], ["M9", 182.33, 37.18], ["M9", 182.33, 41.18], ["M9", 182.33, 45.18], ["M9", 182.33, 49.18], ["M9", 177.33, 37.18], ["M9", 177.33, 41.18], ["M9", 177.33, 45.18], ["M9", 177.33, 49.18], ["M9", 187.33, 87.18], ["M9", 187.33, 91.18], ["M9", 187.33, 95.18], ["M9", 187.33, 99.18], ["M9", 182.33, 87.18], ["M9", 182.33, 91.18], ["M9", 182.33, 95.18], ["M9", 182.33, 99.18], ["M9", 177.33, 87.18], ["M9", 177.33, 91.18], ["M9", 177.33, 95.18], ["M9", 177.33, 99.18], ["M9", 187.33, 137.18], ["M9", 187.33, 141.18], ["M9", 187.33, 145.18], ["M9", 187.33, 149.18], ["M9", 182.33, 137.18], ["M9", 182.33, 141.18], ["M9", 182.33, 145.18], ["M9", 182.33, 149.18], ["M9", 177.33, 137.18], ["M9", 177.33, 141.18], ["M9", 177.33, 145.18], ["M9", 177.33, 149.18], ["M9", 187.33, 187.18], ["M9", 187.33, 191.18], ["M9", 187.33, 195.18], ["M9", 187.33, 199.18], ["M9", 182.33, 187.18], ["M9", 182.33, 191.18], ["M9", 182.33, 195.18], ["M9", 182.33, 199.18], ["M9", 177.33, 187.18], ["M9", 177.33, 191.18], ["M9", 177.33, 195.18], ["M9", 177.33, 199.18], ["M9", 187.33, 237.18], ["M9", 187.33, 241.18], ["M9", 187.33, 245.18], ["M9", 187.33, 249.18], ["M9", 182.33, 237.18], ["M9", 182.33, 241.18], ["M9", 182.33, 245.18], ["M9", 182.33, 249.18], ["M9", 177.33, 237.18], ["M9", 177.33, 241.18], ["M9", 177.33, 245.18], ["M9", 177.33, 249.18], ["M9", 237.33, 37.18], ["M9", 237.33, 41.18], ["M9", 237.33, 45.18], ["M9", 237.33, 49.18], ["M9", 232.33, 37.18], ["M9", 232.33, 41.18], ["M9", 232.33, 45.18], ["M9", 232.33, 49.18], ["M9", 227.33, 37.18], ["M9", 227.33, 41.18], ["M9", 227.33, 45.18], ["M9", 227.33, 49.18], ["M9", 237.33, 87.18], ["M9", 237.33, 91.18], ["M9", 237.33, 95.18], ["M9", 237.33, 99.18], ["M9", 232.33, 87.18], ["M9", 232.33, 91.18], ["M9", 232.33, 95.18], ["M9", 232.33, 99.18], ["M9", 227.33, 87.18], ["M9", 227.33, 91.18], ["M9", 227.33, 95.18], ["M9", 227.33, 99.18], ["M9", 237.33, 137.18], ["M9", 237.33, 141.18], ["M9", 237.33, 145.18], ["M9", 237.33, 149.18], ["M9", 232.33, 137.18], ["M9", 232.33, 141.18], ["M9", 232.33, 145.18], ["M9", 232.33, 149.18], ["M9", 227.33, 137.18], ["M9", 227.33, 141.18], ["M9", 227.33, 145.18], ["M9", 227.33, 149.18], ["M9", 237.33, 187.18], ["M9", 237.33, 191.18], ["M9", 237.33, 195.18], ["M9", 237.33, 199.18], ["M9", 232.33, 187.18], ["M9", 232.33, 191.18], ["M9", 232.33, 195.18], ["M9", 232.33, 199.18], ["M9", 227.33, 187.18], ["M9", 227.33, 191.18], ["M9", 227.33, 195.18], ["M9", 227.33, 199.18], ["M9", 237.33, 237.18], ["M9", 237.33, 241.18], ["M9", 237.33, 245.18], ["M9", 237.33, 249.18], ["M9", 232.33, 237.18], ["M9", 232.33, 241.18], ["M9", 232.33, 245.18], ["M9", 232.33, 249.18], ["M9", 227.33, 237.18], ["M9", 227.33, 241.18], ["M9", 227.33, 245.18], ["M9", 227.33, 249.18], ["M9", 287.33, 37.18], ["M9", 287.33, 41.18], ["M9", 287.33, 45.18], ["M9", 287.33, 49.18], ["M9", 282.33, 37.18], ["M9", 282.33, 41.18], ["M9", 282.33, 45.18], ["M9", 282.33, 49.18], ["M9", 277.33, 37.18], ["M9", 277.33, 41.18], ["M9", 277.33, 45.18], ["M9", 277.33, 49.18], ["M9", 287.33, 87.18], ["M9", 287.33, 91.18], ["M9", 287.33, 95.18], ["M9", 287.33, 99.18], ["M9", 282.33, 87.18], ["M9", 282.33, 91.18], ["M9", 282.33, 95.18], ["M9", 282.33, 99.18], ["M9", 277.33, 87.18], ["M9", 277.33, 91.18], ["M9", 277.33, 95.18], ["M9", 277.33, 99.18], ["M9", 287.33, 137.18], ["M9", 287.33, 141.18], ["M9", 287.33, 145.18], ["M9", 287.33, 149.18], ["M9", 282.33, 137.18], ["M9", 282.33, 141.18], ["M9", 282.33, 145.18], ["M9", 282.33, 149.18], ["M9", 277.33, 137.18], ["M9", 277.33, 141.18], ["M9", 277.33, 145.18], ["M9", 277.33, 149.18], ["M9", 287.33, 187.18], ["M9", 287.33, 191.18], ["M9", 287.33, 195.18], ["M9", 287.33, 199.18], ["M9", 282.33, 187.18], ["M9", 282.33, 191.18], ["M9", 282.33, 195.18], ["M9", 282.33, 199.18], ["M9", 277.33, 187.18], ["M9", 277.33, 191.18], ["M9", 277.33, 195.18], ["M9", 277.33, 199.18], ["M9", 287.33, 237.18], ["M9", 287.33, 241.18], ["M9", 287.33, 245.18], ["M9", 287.33, 249.18], ["M9", 282.33, 237.18], ["M9", 282.33, 241.18], ["M9", 282.33, 245.18], ["M9", 282.33, 249.18], ["M9", 277.33, 237.18], ["M9", 277.33, 241.18], ["M9", 277.33, 245.18], ["M9", 277.33, 249.18], ["M9", 337.33, 37.18], ["M9", 337.33, 41.18], ["M9", 337.33, 45.18], ["M9", 337.33, 49.18], ["M9", 332.33, 37.18], ["M9", 332.33, 41.18], ["M9", 332.33, 45.18], ["M9", 332.33, 49.18], ["M9", 327.33, 37.18], ["M9", 327.33, 41.18], ["M9", 327.33, 45.18], ["M9", 327.33, 49.18], ["M9", 337.33, 87.18], ["M9", 337.33, 91.18], ["M9", 337.33, 95.18], ["M9", 337.33, 99.18], ["M9", 332.33, 87.18], ["M9", 332.33, 91.18], ["M9", 332.33, 95.18], ["M9", 332.33, 99.18], ["M9", 327.33, 87.18], ["M9", 327.33, 91.18], ["M9", 327.33, 95.18], ["M9", 327.33, 99.18], ["M9", 337.33, 137.18], ["M9", 337.33, 141.18], ["M9", 337.33, 145.18], ["M9", 337.33, 149.18], ["M9", 332.33, 137.18], ["M9", 332.33, 141.18], ["M9", 332.33, 145.18], ["M9", 332.33, 149.18], ["M9", 327.33, 137.18], ["M9", 327.33, 141.18], ["M9", 327.33, 145.18], ["M9", 327.33, 149.18], ["M9", 337.33, 187.18], ["M9", 337.33, 191.18], ["M9", 337.33, 195.18], ["M9", 337.33, 199.18], ["M9", 332.33, 187.18], ["M9", 332.33, 191.18], ["M9", 332.33, 195.18], ["M9", 332.33, 199.18], ["M9", 327.33, 187.18], ["M9", 327.33, 191.18], ["M9", 327.33, 195.18], ["M9", 327.33, 199.18], ["M9", 337.33, 237.18], ["M9", 337.33, 241.18], ["M9", 337.33, 245.18], ["M9", 337.33, 249.18], ["M9", 332.33, 237.18], ["M9", 332.33, 241.18], ["M9", 332.33, 245.18], ["M9", 332.33, 249.18], ["M9", 327.33, 237.18], ["M9", 327.33, 241.18], ["M9", 327.33, 245.18], ["M9", 327.33, 249.18]]
