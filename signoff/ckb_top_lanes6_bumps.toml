# Written by flow/top/bumps.py from the placed top's supply grid
# 50 um bump pitch a rail, 16 um pads
[power]
sources.VDD = [["M9", 14.83, 13.26], ["M9", 14.83, 17.26], ["M9", 14.83, 21.26], ["M9", 14.83, 25.26], ["M9", 9.83, 13.26], ["M9", 9.83, 17.26], ["M9", 9.83, 21.26], ["M9", 9.83, 25.26], ["M9", 4.83, 13.26], ["M9", 4.83, 17.26], ["M9", 4.83, 21.26], ["M9", 4.83, 25.26], ["M9", 14.83, 63.26], ["M9", 14.83, 67.26], ["M9", 14.83, 71.26], ["M9", 14.83, 75.26], ["M9", 9.83, 63.26], ["M9", 9.83, 67.26], ["M9", 9.83, 71.26], ["M9", 9.83, 75.26], ["M9", 4.83, 63.26], ["M9", 4.83, 67.26], ["M9", 4.83, 71.26], ["M9", 4.83, 75.26], ["M9", 14.83, 113.26], ["M9", 14.83, 117.26], ["M9", 14.83, 121.26], ["M9", 14.83, 125.26], ["M9", 9.83, 113.26], ["M9", 9.83, 117.26], ["M9", 9.83, 121.26], ["M9", 9.83, 125.26], ["M9", 4.83, 113.26], ["M9", 4.83, 117.26], ["M9", 4.83, 121.26], ["M9", 4.83, 125.26], ["M9", 14.83, 163.26], ["M9", 14.83, 167.26], ["M9", 14.83, 171.26], ["M9", 14.83, 175.26], ["M9", 9.83, 163.26], ["M9", 9.83, 167.26], ["M9", 9.83, 171.26], ["M9", 9.83, 175.26], ["M9", 4.83, 163.26], ["M9", 4.83, 167.26], ["M9", 4.83, 171.26], ["M9", 4.83, 175.26], ["M9", 14.83, 213.26], ["M9", 14.83, 217.26], ["M9", 14.83, 221.26], ["M9", 14.83, 225.26], ["M9", 9.83, 213.26], ["M9", 9.83, 217.26], ["M9", 9.83, 221.26], ["M9", 9.83, 225.26], ["M9", 4.83, 213.26], ["M9", 4.83, 217.26], ["M9", 4.83, 221.26], ["M9", 4.83, 225.26], ["M9", 64.83, 13.26], ["M9", 64.83, 17.26], ["M9", 64.83, 21.26], ["M9", 64.83, 25.26], ["M9", 59.83, 13.26], ["M9", 59.83, 17.26], ["M9", 59.83, 21.26], ["M9", 59.83, 25.26], ["M9", 54.83, 13.26], ["M9", 54.83, 17.26], ["M9", 54.83, 21.26], ["M9", 54.83, 25.26], ["M9", 64.83, 63.26], ["M9", 64.83, 67.26], ["M9", 64.83, 71.26], ["M9", 64.83, 75.26], ["M9", 59.83, 63.26], ["M9", 59.83, 67.26], ["M9", 59.83, 71.26], ["M9", 59.83, 75.26], ["M9", 54.83, 63.26], ["M9", 54.83, 67.26], ["M9", 54.83, 71.26], ["M9", 54.83, 75.26], ["M9", 64.83, 113.26], ["M9", 64.83, 117.26], ["M9", 64.83, 121.26], ["M9", 64.83, 125.26], ["M9", 59.83, 113.26], ["M9", 59.83, 117.26], ["M9", 59.83, 121.26], ["M9", 59.83, 125.26], ["M9", 54.83, 113.26], ["M9", 54.83, 117.26], ["M9", 54.83, 121.26], ["M9", 54.83, 125.26], ["M9", 64.83, 163.26], ["M9", 64.83, 167.26], ["M9", 64.83, 171.26], ["M9", 64.83, 175.26], ["M9", 59.83, 163.26], ["M9", 59.83, 167.26], ["M9", 59.83, 171.26], ["M9", 59.83, 175.26], ["M9", 54.83, 163.26], ["M9", 54.83, 167.26], ["M9", 54.83, 171.26], ["M9", 54.83, 175.26], ["M9", 64.83, 213.26], ["M9", 64.83, 217.26], ["M9", 64.83, 221.26], ["M9", 64.83, 225.26], ["M9", 59.83, 213.26], ["M9", 59.83, 217.26], ["M9", 59.83, 221.26], ["M9", 59.83, 225.26], ["M9", 54.83, 213.26], ["M9", 54.83, 217.26], ["M9", 54.83, 221.26], ["M9", 54.83, 225.26], ["M9", 114.83, 13.26], ["M9", 114.83, 17.26], ["M9", 114.83, 21.26], ["M9", 114.83, 25.26], ["M9", 109.83, 13.26], ["M9", 109.83, 17.26], ["M9", 109.83, 21.26], ["M9", 109.83, 25.26], ["M9", 104.83, 13.26], ["M9", 104.83, 17.26], ["M9", 104.83, 21.26], ["M9", 104.83, 25.26], ["M9", 114.83, 63.26], ["M9", 114.83, 67.26], ["M9", 114.83, 71.26], ["M9", 114.83, 75.26], ["M9", 109.83, 63.26], ["M9", 109.83, 67.26], ["M9", 109.83, 71.26], ["M9", 109.83, 75.26], ["M9", 104.83, 63.26], ["M9", 104.83, 67.26], ["M9", 104.83, 71.26], ["M9", 104.83, 75.26], ["M9", 114.83, 113.26], ["M9", 114.83, 117.26], ["M9", 114.83, 121.26], ["M9", 114.83, 125.26], ["M9", 109.83, 113.26], ["M9", 109.83, 117.26], ["M9", 109.83, 121.26], ["M9", 109.83, 125.26], ["M9", 104.83, 113.26], ["M9", 104.83, 117.26], ["M9", 104.83, 121.26], ["M9", 104.83, 125.26], ["M9", 114.83, 163.26], ["M9", 114.83, 167.26], ["M9", 114.83, 171.26], ["M9", 114.83, 175.26], ["M9", 109.83, 163.26], ["M9", 109.83, 167.26], ["M9", 109.83, 171.26], ["M9", 109.83, 175.26], ["M9", 104.83, 163.26], ["M9", 104.83, 167.26], ["M9", 104.83, 171.26], ["M9", 104.83, 175.26], ["M9", 114.83, 213.26], ["M9", 114.83, 217.26], ["M9", 114.83, 221.26], ["M9", 114.83, 225.26], ["M9", 109.83, 213.26], ["M9", 109.83, 217.26], ["M9", 109.83, 221.26], ["M9", 109.83, 225.26], ["M9", 104.83, 213.26], ["M9", 104.83, 217.26], ["M9", 104.83, 221.26], ["M9", 104.83, 225.26], ["M9", 164.83, 13.26], ["M9", 164.83, 17.26], ["M9", 164.83, 21.26], ["M9", 164.83, 25.26], ["M9", 159.83, 13.26], ["M9", 159.83, 17.26], ["M9", 159.83, 21.26], ["M9", 159.83, 25.26], ["M9", 154.83, 13.26], ["M9", 154.83, 17.26], ["M9", 154.83, 21.26], ["M9", 154.83, 25.26], ["M9", 164.83, 63.26], ["M9", 164.83, 67.26], ["M9", 164.83, 71.26], ["M9", 164.83, 75.26], ["M9", 159.83, 63.26], ["M9", 159.83, 67.26], ["M9", 159.83, 71.26], ["M9", 159.83, 75.26], ["M9", 154.83, 63.26], ["M9", 154.83, 67.26], ["M9", 154.83, 71.26], ["M9", 154.83, 75.26], ["M9", 164.83, 113.26], ["M9", 164.83, 117.26], ["M9", 164.83, 121.26], ["M9", 164.83, 125.26], ["M9", 159.83, 113.26], ["M9", 159.83, 117.26], ["M9", 159.83, 121.26], ["M9", 159.83, 125.26], ["M9", 154.83, 113.26], ["M9", 154.83, 117.26], ["M9", 154.83, 121.26], ["M9", 154.83, 125.26], ["M9", 164.83, 163.26], ["M9", 164.83, 167.26], ["M9", 164.83, 171.26], ["M9", 164.83, 175.26], ["M9", 159.83, 163.26], ["M9", 159.83, 167.26], ["M9", 159.83, 171.26], ["M9", 159.83, 175.26], ["M9", 154.83, 163.26], ["M9", 154.83, 167.26], ["M9", 154.83, 171.26], ["M9", 154.83, 175.26], ["M9", 164.83, 213.26], ["M9", 164.83, 217.26], ["M9", 164.83, 221.26], ["M9", 164.83, 225.26], ["M9", 159.83, 213.26], ["M9", 159.83, 217.26], ["M9", 159.83, 221.26], ["M9", 159.83, 225.26], ["M9", 154.83, 213.26], ["M9", 154.83, 217.26], ["M9", 154.83, 221.26], ["M9", 154.83, 225.26], ["M9", 214.83, 13.26], ["M9", 214.83, 17.26], ["M9", 214.83, 21.26], ["M9", 214.83, 25.26], ["M9", 209.83, 13.26], ["M9", 209.83, 17.26], ["M9", 209.83, 21.26], ["M9", 209.83, 25.26], ["M9", 204.83, 13.26], ["M9", 204.83, 17.26], ["M9", 204.83, 21.26], ["M9", 204.83, 25.26], ["M9", 214.83, 63.26], ["M9", 214.83, 67.26], ["M9", 214.83, 71.26], ["M9", 214.83, 75.26], ["M9", 209.83, 63.26], ["M9", 209.83, 67.26], ["M9", 209.83, 71.26], ["M9", 209.83, 75.26], ["M9", 204.83, 63.26], ["M9", 204.83, 67.26], ["M9", 204.83, 71.26], ["M9", 204.83, 75.26], ["M9", 214.83, 113.26], ["M9", 214.83, 117.26], ["M9", 214.83, 121.26], ["M9", 214.83, 125.26], ["M9", 209.83, 113.26], ["M9", 209.83, 117.26], ["M9", 209.83, 121.26], ["M9", 209.83, 125.26], ["M9", 204.83, 113.26], ["M9", 204.83, 117.26], ["M9", 204.83, 121.26], ["M9", 204.83, 125.26], ["M9", 214.83, 163.26], ["M9", 214.83, 167.26], ["M9", 214.83, 171.26], ["M9", 214.83, 175.26], ["M9", 209.83, 163.26], ["M9", 209.83, 167.26], ["M9", 209.83, 171.26], ["M9", 209.83, 175.26], ["M9", 204.83, 163.26], ["M9", 204.83, 167.26], ["M9", 204.83, 171.26], ["M9", 204.83, 175.26], ["M9", 214.83, 213.26], ["M9", 214.83, 217.26], ["M9", 214.83, 221.26], ["M9", 214.83, 225.26], ["M9", 209.83, 213.26], ["M9", 209.83, 217.26], ["M9", 209.83, 221.26], ["M9", 209.83, 225.26], ["M9", 204.83, 213.26], ["M9", 204.83, 217.26], ["M9", 204.83, 221.26], ["M9", 204.83, 225.26], ["M9", 264.83, 13.26], ["M9", 264.83, 17.26], ["M9", 264.83, 21.26], ["M9", 264.83, 25.26], ["M9", 259.83, 13.26], ["M9", 259.83, 17.26], ["M9", 259.83, 21.26], ["M9", 259.83, 25.26], ["M9", 254.83, 13.26], ["M9", 254.83, 17.26], ["M9", 254.83, 21.26], ["M9", 254.83, 25.26], ["M9", 264.83, 63.26], ["M9", 264.83, 67.26], ["M9", 264.83, 71.26], ["M9", 264.83, 75.26], ["M9", 259.83, 63.26], ["M9", 259.83, 67.26], ["M9", 259.83, 71.26], ["M9", 259.83, 75.26], ["M9", 254.83, 63.26], ["M9", 254.83, 67.26], ["M9", 254.83, 71.26], ["M9", 254.83, 75.26], ["M9", 264.83, 113.26], ["M9", 264.83, 117.26], ["M9", 264.83, 121.26], ["M9", 264.83, 125.26], ["M9", 259.83, 113.26], ["M9", 259.83, 117.26], ["M9", 259.83, 121.26], ["M9", 259.83, 125.26], ["M9", 254.83, 113.26], ["M9", 254.83, 117.26], ["M9", 254.83, 121.26], ["M9", 254.83, 125.26], ["M9", 264.83, 163.26], ["M9", 264.83, 167.26], ["M9", 264.83, 171.26], ["M9", 264.83, 175.26], ["M9", 259.83, 163.26], ["M9", 259.83, 167.26], ["M9", 259.83, 171.26], ["M9", 259.83, 175.26], ["M9", 254.83, 163.26], ["M9", 254.83, 167.26], ["M9", 254.83, 171.26], ["M9", 254.83, 175.26], ["M9", 264.83, 213.26], ["M9", 264.83, 217.26], ["M9", 264.83, 221.26], ["M9", 264.83, 225.26], ["M9", 259.83, 213.26], ["M9", 259.83, 217.26], ["M9", 259.83, 221.26], ["M9", 259.83, 225.26], ["M9", 254.83, 213.26], ["M9", 254.83, 217.26], ["M9", 254.83, 221.26], ["M9", 254.83, 225.26], ["M9", 314.83, 13.26], ["M9", 314.83, 17.26], ["M9", 314.83, 21.26], ["M9", 314.83, 25.26], ["M9", 309.83, 13.26], ["M9", 309.83, 17.26], ["M9", 309.83, 21.26], ["M9", 309.83, 25.26], ["M9", 304.83, 13.26], ["M9", 304.83, 17.26], ["M9", 304.83, 21.26], ["M9", 304.83, 25.26], ["M9", 314.83, 63.26], ["M9", 314.83, 67.26], ["M9", 314.83, 71.26], ["M9", 314.83, 75.26], ["M9", 309.83, 63.26], ["M9", 309.83, 67.26], ["M9", 309.83, 71.26], ["M9", 309.83, 75.26], ["M9", 304.83, 63.26], ["M9", 304.83, 67.26], ["M9", 304.83, 71.26], ["M9", 304.83, 75.26], ["M9", 314.83, 113.26], ["M9", 314.83, 117.26], ["M9", 314.83, 121.26], ["M9", 314.83, 125.26], ["M9", 309.83, 113.26], ["M9", 309.83, 117.26], ["M9", 309.83, 121.26], ["M9", 309.83, 125.26], ["M9", 304.83, 113.26], ["M9", 304.83, 117.26], ["M9", 304.83, 121.26], ["M9", 304.83, 125.26], ["M9", 314.83, 163.26], ["M9", 314.83, 167.26], ["M9", 314.83, 171.26], ["M9", 314.83, 175.26], ["M9", 309.83, 163.26], ["M9", 309.83, 167.26], ["M9", 309.83, 171.26], ["M9", 309.83, 175.26], ["M9", 304.83, 163.26], ["M9", 304.83, 167.26], ["M9", 304.83, 171.26], ["M9", 304.83, 175.26], ["M9", 314.83, 213.26], ["M9", 314.83, 217.26], ["M9", 314.83, 221.26], ["M9", 314.83, 225.26], ["M9", 309.83, 213.26], ["M9", 309.83, 217.26], ["M9", 309.83, 221.26], ["M9", 309.83, 225.26], ["M9", 304.83, 213.26], ["M9", 304.83, 217.26], ["M9", 304.83, 221.26], ["M9", 304.83, 225.26]]
sources.VSS = [["M9", 37.33, 38.26], ["M9", 37.33, 42.26], ["M9", 37.33, 46.26], ["M9", 37.33, 50.26], ["M9", 32.33, 38.26], ["M9", 32.33, 42.26], ["M9", 32.33, 46.26], ["M9", 32.33, 50.26], ["M9", 27.33, 38.26], ["M9", 27.33, 42.26], ["M9", 27.33, 46.26], ["M9", 27.33, 50.26], ["M9", 37.33, 88.26], ["M9", 37.33, 92.26], ["M9", 37.33, 96.26], ["M9", 37.33, 100.26], ["M9", 32.33, 88.26], ["M9", 32.33, 92.26], ["M9", 32.33, 96.26], ["M9", 32.33, 100.26], ["M9", 27.33, 88.26], ["M9", 27.33, 92.26], ["M9", 27.33, 96.26], ["M9", 27.33, 100.26], ["M9", 37.33, 138.26], ["M9", 37.33, 142.26], ["M9", 37.33, 146.26], ["M9", 37.33, 150.26], ["M9", 32.33, 138.26], ["M9", 32.33, 142.26], ["M9", 32.33, 146.26], ["M9", 32.33, 150.26], ["M9", 27.33, 138.26], ["M9", 27.33, 142.26], ["M9", 27.33, 146.26], ["M9", 27.33, 150.26], ["M9", 37.33, 188.26], ["M9", 37.33, 192.26], ["M9", 37.33, 196.26], ["M9", 37.33, 200.26], ["M9", 32.33, 188.26], ["M9", 32.33, 192.26], ["M9", 32.33, 196.26], ["M9", 32.33, 200.26], ["M9", 27.33, 188.26], ["M9", 27.33, 192.26], ["M9", 27.33, 196.26], ["M9", 27.33, 200.26], ["M9", 37.33, 238.26], ["M9", 37.33, 242.26], ["M9", 37.33, 246.26], ["M9", 37.33, 250.26], ["M9", 32.33, 238.26], ["M9", 32.33, 242.26], ["M9", 32.33, 246.26], ["M9", 32.33, 250.26], ["M9", 27.33, 238.26], ["M9", 27.33, 242.26], ["M9", 27.33, 246.26], ["M9", 27.33, 250.26], ["M9", 87.33, 38.26], ["M9", 87.33, 42.26], ["M9", 87.33, 46.26], ["M9", 87.33, 50.26], ["M9", 82.33, 38.26], ["M9", 82.33, 42.26], ["M9", 82.33, 46.26], ["M9", 82.33, 50.26], ["M9", 77.33, 38.26], ["M9", 77.33, 42.26], ["M9", 77.33, 46.26], ["M9", 77.33, 50.26], ["M9", 87.33, 88.26], ["M9", 87.33, 92.26], ["M9", 87.33, 96.26], ["M9", 87.33, 100.26], ["M9", 82.33, 88.26], ["M9", 82.33, 92.26], ["M9", 82.33, 96.26], ["M9", 82.33, 100.26], ["M9", 77.33, 88.26], ["M9", 77.33, 92.26], ["M9", 77.33, 96.26], ["M9", 77.33, 100.26], ["M9", 87.33, 138.26], ["M9", 87.33, 142.26], ["M9", 87.33, 146.26], ["M9", 87.33, 150.26], ["M9", 82.33, 138.26], ["M9", 82.33, 142.26], ["M9", 82.33, 146.26], ["M9", 82.33, 150.26], ["M9", 77.33, 138.26], ["M9", 77.33, 142.26], ["M9", 77.33, 146.26], ["M9", 77.33, 150.26], ["M9", 87.33, 188.26], ["M9", 87.33, 192.26], ["M9", 87.33, 196.26], ["M9", 87.33, 200.26], ["M9", 82.33, 188.26], ["M9", 82.33, 192.26], ["M9", 82.33, 196.26], ["M9", 82.33, 200.26], ["M9", 77.33, 188.26], ["M9", 77.33, 192.26], ["M9", 77.33, 196.26], ["M9", 77.33, 200.26], ["M9", 87.33, 238.26], ["M9", 87.33, 242.26], ["M9", 87.33, 246.26], ["M9", 87.33, 250.26], ["M9", 82.33, 238.26], ["M9", 82.33, 242.26], ["M9", 82.33, 246.26], ["M9", 82.33, 250.26], ["M9", 77.33, 238.26], ["M9", 77.33, 242.26], ["M9", 77.33, 246.26], ["M9", 77.33, 250.26], ["M9", 137.33, 38.26], ["M9", 137.33, 42.26], ["M9", 137.33, 46.26], ["M9", 137.33, 50.26], ["M9", 132.33, 38.26], ["M9", 132.33, 42.26], ["M9", 132.33, 46.26], ["M9", 132.33, 50.26], ["M9", 127.33, 38.26], ["M9", 127.33, 42.26], ["M9", 127.33, 46.26], ["M9", 127.33, 50.26], ["M9", 137.33, 88.26], ["M9", 137.33, 92.26], ["M9", 137.33, 96.26], ["M9", 137.33, 100.26], ["M9", 132.33, 88.26], ["M9", 132.33, 92.26], ["M9", 132.33, 96.26], ["M9", 132.33, 100.26], ["M9", 127.33, 88.26], ["M9", 127.33, 92.26], ["M9", 127.33, 96.26], ["M9", 127.33, 100.26], ["M9", 137.33, 138.26], ["M9", 137.33, 142.26], ["M9", 137.33, 146.26], ["M9", 137.33, 150.26], ["M9", 132.33, 138.26], ["M9", 132.33, 142.26], ["M9", 132.33, 146.26], ["M9", 132.33, 150.26], ["M9", 127.33, 138.26], ["M9", 127.33, 142.26], ["M9", 127.33, 146.26], ["M9", 127.33, 150.26], ["M9", 137.33, 188.26], ["M9", 137.33, 192.26], ["M9", 137.33, 196.26], ["M9", 137.33, 200.26], ["M9", 132.33, 188.26], ["M9", 132.33, 192.26], ["M9", 132.33, 196.26], ["M9", 132.33, 200.26], ["M9", 127.33, 188.26], ["M9", 127.33, 192.26], ["M9", 127.33, 196.26], ["M9", 127.33, 200.26], ["M9", 137.33, 238.26], ["M9", 137.33, 242.26], ["M9", 137.33, 246.26], ["M9", 137.33, 250.26], ["M9", 132.33, 238.26], ["M9", 132.33, 242.26], ["M9", 132.33, 246.26], ["M9", 132.33, 250.26], ["M9", 127.33, 238.26], ["M9", 127.33, 242.26], ["M9", 127.33, 246.26], ["M9", 127.33, 250.26], ["M9", 187.33, 38.26], ["M9", 187.33, 42.26], ["M9", 187.33, 46.26], ["M9", 187.33, 50.26], ["M9", 182.33, 38.26], ["M9", 182.33, 42.26], ["M9", 182.33, 46.26], ["M9", 182.33, 50.26], ["M9", 177.33, 38.26], ["M9", 177.33, 42.26], ["M9", 177.33, 46.26], ["M9", 177.33, 50.26], ["M9", 187.33, 88.26], ["M9", 187.33, 92.26], ["M9", 187.33, 96.26], ["M9", 187.33, 100.26], ["M9", 182.33, 88.26], ["M9", 182.33, 92.26], ["M9", 182.33, 96.26], ["M9", 182.33, 100.26], ["M9", 177.33, 88.26], ["M9", 177.33, 92.26], ["M9", 177.33, 96.26], ["M9", 177.33, 100.26], ["M9", 187.33, 138.26], ["M9", 187.33, 142.26], ["M9", 187.33, 146.26], ["M9", 187.33, 150.26], ["M9", 182.33, 138.26], ["M9", 182.33, 142.26], ["M9", 182.33, 146.26], ["M9", 182.33, 150.26], ["M9", 177.33, 138.26], ["M9", 177.33, 142.26], ["M9", 177.33, 146.26], ["M9", 177.33, 150.26], ["M9", 187.33, 188.26], ["M9", 187.33, 192.26], ["M9", 187.33, 196.26], ["M9", 187.33, 200.26], ["M9", 182.33, 188.26], ["M9", 182.33, 192.26], ["M9", 182.33, 196.26], ["M9", 182.33, 200.26], ["M9", 177.33, 188.26], ["M9", 177.33, 192.26], ["M9", 177.33, 196.26], ["M9", 177.33, 200.26], ["M9", 187.33, 238.26], ["M9", 187.33, 242.26], ["M9", 187.33, 246.26], ["M9", 187.33, 250.26], ["M9", 182.33, 238.26], ["M9", 182.33, 242.26], ["M9", 182.33, 246.26], ["M9", 182.33, 250.26], ["M9", 177.33, 238.26], ["M9", 177.33, 242.26], ["M9", 177.33, 246.26], ["M9", 177.33, 250.26], ["M9", 237.33, 38.26], ["M9", 237.33, 42.26], ["M9", 237.33, 46.26], ["M9", 237.33, 50.26], ["M9", 232.33, 38.26], ["M9", 232.33, 42.26], ["M9", 232.33, 46.26], ["M9", 232.33, 50.26], ["M9", 227.33, 38.26], ["M9", 227.33, 42.26], ["M9", 227.33, 46.26], ["M9", 227.33, 50.26], ["M9", 237.33, 88.26], ["M9", 237.33, 92.26], ["M9", 237.33, 96.26], ["M9", 237.33, 100.26], ["M9", 232.33, 88.26], ["M9", 232.33, 92.26], ["M9", 232.33, 96.26], ["M9", 232.33, 100.26], ["M9", 227.33, 88.26], ["M9", 227.33, 92.26], ["M9", 227.33, 96.26], ["M9", 227.33, 100.26], ["M9", 237.33, 138.26], ["M9", 237.33, 142.26], ["M9", 237.33, 146.26], ["M9", 237.33, 150.26], ["M9", 232.33, 138.26], ["M9", 232.33, 142.26], ["M9", 232.33, 146.26], ["M9", 232.33, 150.26], ["M9", 227.33, 138.26], ["M9", 227.33, 142.26], ["M9", 227.33, 146.26], ["M9", 227.33, 150.26], ["M9", 237.33, 188.26], ["M9", 237.33, 192.26], ["M9", 237.33, 196.26], ["M9", 237.33, 200.26], ["M9", 232.33, 188.26], ["M9", 232.33, 192.26], ["M9", 232.33, 196.26], ["M9", 232.33, 200.26], ["M9", 227.33, 188.26], ["M9", 227.33, 192.26], ["M9", 227.33, 196.26], ["M9", 227.33, 200.26], ["M9", 237.33, 238.26], ["M9", 237.33, 242.26], ["M9", 237.33, 246.26], ["M9", 237.33, 250.26], ["M9", 232.33, 238.26], ["M9", 232.33, 242.26], ["M9", 232.33, 246.26], ["M9", 232.33, 250.26], ["M9", 227.33, 238.26], ["M9", 227.33, 242.26], ["M9", 227.33, 246.26], ["M9", 227.33, 250.26], ["M9", 287.33, 38.26], ["M9", 287.33, 42.26], ["M9", 287.33, 46.26], ["M9", 287.33, 50.26], ["M9", 282.33, 38.26], ["M9", 282.33, 42.26], ["M9", 282.33, 46.26], ["M9", 282.33, 50.26], ["M9", 277.33, 38.26], ["M9", 277.33, 42.26], ["M9", 277.33, 46.26], ["M9", 277.33, 50.26], ["M9", 287.33, 88.26], ["M9", 287.33, 92.26], ["M9", 287.33, 96.26], ["M9", 287.33, 100.26], ["M9", 282.33, 88.26], ["M9", 282.33, 92.26], ["M9", 282.33, 96.26], ["M9", 282.33, 100.26], ["M9", 277.33, 88.26], ["M9", 277.33, 92.26], ["M9", 277.33, 96.26], ["M9", 277.33, 100.26], ["M9", 287.33, 138.26], ["M9", 287.33, 142.26], ["M9", 287.33, 146.26], ["M9", 287.33, 150.26], ["M9", 282.33, 138.26], ["M9", 282.33, 142.26], ["M9", 282.33, 146.26], ["M9", 282.33, 150.26], ["M9", 277.33, 138.26], ["M9", 277.33, 142.26], ["M9", 277.33, 146.26], ["M9", 277.33, 150.26], ["M9", 287.33, 188.26], ["M9", 287.33, 192.26], ["M9", 287.33, 196.26], ["M9", 287.33, 200.26], ["M9", 282.33, 188.26], ["M9", 282.33, 192.26], ["M9", 282.33, 196.26], ["M9", 282.33, 200.26], ["M9", 277.33, 188.26], ["M9", 277.33, 192.26], ["M9", 277.33, 196.26], ["M9", 277.33, 200.26], ["M9", 287.33, 238.26], ["M9", 287.33, 242.26], ["M9", 287.33, 246.26], ["M9", 287.33, 250.26], ["M9", 282.33, 238.26], ["M9", 282.33, 242.26], ["M9", 282.33, 246.26], ["M9", 282.33, 250.26], ["M9", 277.33, 238.26], ["M9", 277.33, 242.26], ["M9", 277.33, 246.26], ["M9", 277.33, 250.26], ["M9", 337.33, 38.26], ["M9", 337.33, 42.26], ["M9", 337.33, 46.26], ["M9", 337.33, 50.26], ["M9", 332.33, 38.26], ["M9", 332.33, 42.26], ["M9", 332.33, 46.26], ["M9", 332.33, 50.26], ["M9", 327.33, 38.26], ["M9", 327.33, 42.26], ["M9", 327.33, 46.26], ["M9", 327.33, 50.26], ["M9", 337.33, 88.26], ["M9", 337.33, 92.26], ["M9", 337.33, 96.26], ["M9", 337.33, 100.26], ["M9", 332.33, 88.26], ["M9", 332.33, 92.26], ["M9", 332.33, 96.26], ["M9", 332.33, 100.26], ["M9", 327.33, 88.26], ["M9", 327.33, 92.26], ["M9", 327.33, 96.26], ["M9", 327.33, 100.26], ["M9", 337.33, 138.26], ["M9", 337.33, 142.26], ["M9", 337.33, 146.26], ["M9", 337.33, 150.26], ["M9", 332.33, 138.26], ["M9", 332.33, 142.26], ["M9", 332.33, 146.26], ["M9", 332.33, 150.26], ["M9", 327.33, 138.26], ["M9", 327.33, 142.26], ["M9", 327.33, 146.26], ["M9", 327.33, 150.26], ["M9", 337.33, 188.26], ["M9", 337.33, 192.26], ["M9", 337.33, 196.26], ["M9", 337.33, 200.26], ["M9", 332.33, 188.26], ["M9", 332.33, 192.26], ["M9", 332.33, 196.26], ["M9", 332.33, 200.26], ["M9", 327.33, 188.26], ["M9", 327.33, 192.26], ["M9", 327.33, 196.26], ["M9", 327.33, 200.26], ["M9", 337.33, 238.26], ["M9", 337.33, 242.26], ["M9", 337.33, 246.26], ["M9", 337.33, 250.26], ["M9", 332.33, 238.26], ["M9", 332.33, 242.26], ["M9", 332.33, 246.26], ["M9", 332.33, 250.26], ["M9", 327.33, 238.26], ["M9", 327.33, 242.26], ["M9", 327.33, 246.26], ["M9", 327.33, 250.26]]
