# Written by flow/top/bumps.py from the placed top's supply grid
# 50 um bump pitch a rail, 16 um pads
[power]
sources.VDD = [["M9", 24.83, 48.14], ["M9", 24.83, 52.14], ["M9", 24.83, 56.14], ["M9", 24.83, 60.14], ["M9", 19.83, 48.14], ["M9", 19.83, 52.14], ["M9", 19.83, 56.14], ["M9", 19.83, 60.14], ["M9", 14.83, 48.14], ["M9", 14.83, 52.14], ["M9", 14.83, 56.14], ["M9", 14.83, 60.14], ["M9", 24.83, 98.14], ["M9", 24.83, 102.14], ["M9", 24.83, 106.14], ["M9", 24.83, 110.14], ["M9", 19.83, 98.14], ["M9", 19.83, 102.14], ["M9", 19.83, 106.14], ["M9", 19.83, 110.14], ["M9", 14.83, 98.14], ["M9", 14.83, 102.14], ["M9", 14.83, 106.14], ["M9", 14.83, 110.14], ["M9", 24.83, 148.14], ["M9", 24.83, 152.14], ["M9", 24.83, 156.14], ["M9", 24.83, 160.14], ["M9", 19.83, 148.14], ["M9", 19.83, 152.14], ["M9", 19.83, 156.14], ["M9", 19.83, 160.14], ["M9", 14.83, 148.14], ["M9", 14.83, 152.14], ["M9", 14.83, 156.14], ["M9", 14.83, 160.14], ["M9", 24.83, 198.14], ["M9", 24.83, 202.14], ["M9", 24.83, 206.14], ["M9", 24.83, 210.14], ["M9", 19.83, 198.14], ["M9", 19.83, 202.14], ["M9", 19.83, 206.14], ["M9", 19.83, 210.14], ["M9", 14.83, 198.14], ["M9", 14.83, 202.14], ["M9", 14.83, 206.14], ["M9", 14.83, 210.14], ["M9", 74.83, 48.14], ["M9", 74.83, 52.14], ["M9", 74.83, 56.14], ["M9", 74.83, 60.14], ["M9", 69.83, 48.14], ["M9", 69.83, 52.14], ["M9", 69.83, 56.14], ["M9", 69.83, 60.14], ["M9", 64.83, 48.14], ["M9", 64.83, 52.14], ["M9", 64.83, 56.14], ["M9", 64.83, 60.14], ["M9", 74.83, 98.14], ["M9", 74.83, 102.14], ["M9", 74.83, 106.14], ["M9", 74.83, 110.14], ["M9", 69.83, 98.14], ["M9", 69.83, 102.14], ["M9", 69.83, 106.14], ["M9", 69.83, 110.14], ["M9", 64.83, 98.14], ["M9", 64.83, 102.14], ["M9", 64.83, 106.14], ["M9", 64.83, 110.14], ["M9", 74.83, 148.14], ["M9", 74.83, 152.14], ["M9", 74.83, 156.14], ["M9", 74.83, 160.14], ["M9", 69.83, 148.14], ["M9", 69.83, 152.14], ["M9", 69.83, 156.14], ["M9", 69.83, 160.14], ["M9", 64.83, 148.14], ["M9", 64.83, 152.14], ["M9", 64.83, 156.14], ["M9", 64.83, 160.14], ["M9", 74.83, 198.14], ["M9", 74.83, 202.14], ["M9", 74.83, 206.14], ["M9", 74.83, 210.14], ["M9", 69.83, 198.14], ["M9", 69.83, 202.14], ["M9", 69.83, 206.14], ["M9", 69.83, 210.14], ["M9", 64.83, 198.14], ["M9", 64.83, 202.14], ["M9", 64.83, 206.14], ["M9", 64.83, 210.14], ["M9", 124.83, 48.14], ["M9", 124.83, 52.14], ["M9", 124.83, 56.14], ["M9", 124.83, 60.14], ["M9", 119.83, 48.14], ["M9", 119.83, 52.14], ["M9", 119.83, 56.14], ["M9", 119.83, 60.14], ["M9", 114.83, 48.14], ["M9", 114.83, 52.14], ["M9", 114.83, 56.14], ["M9", 114.83, 60.14], ["M9", 124.83, 98.14], ["M9", 124.83, 102.14], ["M9", 124.83, 106.14], ["M9", 124.83, 110.14], ["M9", 119.83, 98.14], ["M9", 119.83, 102.14], ["M9", 119.83, 106.14], ["M9", 119.83, 110.14], ["M9", 114.83, 98.14], ["M9", 114.83, 102.14], ["M9", 114.83, 106.14], ["M9", 114.83, 110.14], ["M9", 124.83, 148.14], ["M9", 124.83, 152.14], ["M9", 124.83, 156.14], ["M9", 124.83, 160.14], ["M9", 119.83, 148.14], ["M9", 119.83, 152.14], ["M9", 119.83, 156.14], ["M9", 119.83, 160.14], ["M9", 114.83, 148.14], ["M9", 114.83, 152.14], ["M9", 114.83, 156.14], ["M9", 114.83, 160.14], ["M9", 124.83, 198.14], ["M9", 124.83, 202.14], ["M9", 124.83, 206.14], ["M9", 124.83, 210.14], ["M9", 119.83, 198.14], ["M9", 119.83, 202.14], ["M9", 119.83, 206.14], ["M9", 119.83, 210.14], ["M9", 114.83, 198.14], ["M9", 114.83, 202.14], ["M9", 114.83, 206.14], ["M9", 114.83, 210.14], ["M9", 174.83, 48.14], ["M9", 174.83, 52.14], ["M9", 174.83, 56.14], ["M9", 174.83, 60.14], ["M9", 169.83, 48.14], ["M9", 169.83, 52.14], ["M9", 169.83, 56.14], ["M9", 169.83, 60.14], ["M9", 164.83, 48.14], ["M9", 164.83, 52.14], ["M9", 164.83, 56.14], ["M9", 164.83, 60.14], ["M9", 174.83, 98.14], ["M9", 174.83, 102.14], ["M9", 174.83, 106.14], ["M9", 174.83, 110.14], ["M9", 169.83, 98.14], ["M9", 169.83, 102.14], ["M9", 169.83, 106.14], ["M9", 169.83, 110.14], ["M9", 164.83, 98.14], ["M9", 164.83, 102.14], ["M9", 164.83, 106.14], ["M9", 164.83, 110.14], ["M9", 174.83, 148.14], ["M9", 174.83, 152.14], ["M9", 174.83, 156.14], ["M9", 174.83, 160.14], ["M9", 169.83, 148.14], ["M9", 169.83, 152.14], ["M9", 169.83, 156.14], ["M9", 169.83, 160.14], ["M9", 164.83, 148.14], ["M9", 164.83, 152.14], ["M9", 164.83, 156.14], ["M9", 164.83, 160.14], ["M9", 174.83, 198.14], ["M9", 174.83, 202.14], ["M9", 174.83, 206.14], ["M9", 174.83, 210.14], ["M9", 169.83, 198.14], ["M9", 169.83, 202.14], ["M9", 169.83, 206.14], ["M9", 169.83, 210.14], ["M9", 164.83, 198.14], ["M9", 164.83, 202.14], ["M9", 164.83, 206.14], ["M9", 164.83, 210.14], ["M9", 224.83, 48.14], ["M9", 224.83, 52.14], ["M9", 224.83, 56.14], ["M9", 224.83, 60.14], ["M9", 219.83, 48.14], ["M9", 219.83, 52.14], ["M9", 219.83, 56.14], ["M9", 219.83, 60.14], ["M9", 214.83, 48.14], ["M9", 214.83, 52.14], ["M9", 214.83, 56.14], ["M9", 214.83, 60.14], ["M9", 224.83, 98.14], ["M9", 224.83, 102.14], ["M9", 224.83, 106.14], ["M9", 224.83, 110.14], ["M9", 219.83, 98.14], ["M9", 219.83, 102.14], ["M9", 219.83, 106.14], ["M9", 219.83, 110.14], ["M9", 214.83, 98.14], ["M9", 214.83, 102.14], ["M9", 214.83, 106.14], ["M9", 214.83, 110.14], ["M9", 224.83, 148.14], ["M9", 224.83, 152.14], ["M9", 224.83, 156.14], ["M9", 224.83, 160.14], ["M9", 219.83, 148.14], ["M9", 219.83, 152.14], ["M9", 219.83, 156.14], ["M9", 219.83, 160.14], ["M9", 214.83, 148.14], ["M9", 214.83, 152.14], ["M9", 214.83, 156.14], ["M9", 214.83, 160.14], ["M9", 224.83, 198.14], ["M9", 224.83, 202.14], ["M9", 224.83, 206.14], ["M9", 224.83, 210.14], ["M9", 219.83, 198.14], ["M9", 219.83, 202.14], ["M9", 219.83, 206.14], ["M9", 219.83, 210.14], ["M9", 214.83, 198.14], ["M9", 214.83, 202.14], ["M9", 214.83, 206.14], ["M9", 214.83, 210.14], ["M9", 274.83, 48.14], ["M9", 274.83, 52.14], ["M9", 274.83, 56.14], ["M9", 274.83, 60.14], ["M9", 269.83, 48.14], ["M9", 269.83, 52.14], ["M9", 269.83, 56.14], ["M9", 269.83, 60.14], ["M9", 264.83, 48.14], ["M9", 264.83, 52.14], ["M9", 264.83, 56.14], ["M9", 264.83, 60.14], ["M9", 274.83, 98.14], ["M9", 274.83, 102.14], ["M9", 274.83, 106.14], ["M9", 274.83, 110.14], ["M9", 269.83, 98.14], ["M9", 269.83, 102.14], ["M9", 269.83, 106.14], ["M9", 269.83, 110.14], ["M9", 264.83, 98.14], ["M9", 264.83, 102.14], ["M9", 264.83, 106.14], ["M9", 264.83, 110.14], ["M9", 274.83, 148.14], ["M9", 274.83, 152.14], ["M9", 274.83, 156.14], ["M9", 274.83, 160.14], ["M9", 269.83, 148.14], ["M9", 269.83, 152.14], ["M9", 269.83, 156.14], ["M9", 269.83, 160.14], ["M9", 264.83, 148.14], ["M9", 264.83, 152.14], ["M9", 264.83, 156.14], ["M9", 264.83, 160.14], ["M9", 274.83, 198.14], ["M9", 274.83, 202.14], ["M9", 274.83, 206.14], ["M9", 274.83, 210.14], ["M9", 269.83, 198.14], ["M9", 269.83, 202.14], ["M9", 269.83, 206.14], ["M9", 269.83, 210.14], ["M9", 264.83, 198.14], ["M9", 264.83, 202.14], ["M9", 264.83, 206.14], ["M9", 264.83, 210.14], ["M9", 324.83, 48.14], ["M9", 324.83, 52.14], ["M9", 324.83, 56.14], ["M9", 324.83, 60.14], ["M9", 319.83, 48.14], ["M9", 319.83, 52.14], ["M9", 319.83, 56.14], ["M9", 319.83, 60.14], ["M9", 314.83, 48.14], ["M9", 314.83, 52.14], ["M9", 314.83, 56.14], ["M9", 314.83, 60.14], ["M9", 324.83, 98.14], ["M9", 324.83, 102.14], ["M9", 324.83, 106.14], ["M9", 324.83, 110.14], ["M9", 319.83, 98.14], ["M9", 319.83, 102.14], ["M9", 319.83, 106.14], ["M9", 319.83, 110.14], ["M9", 314.83, 98.14], ["M9", 314.83, 102.14], ["M9", 314.83, 106.14], ["M9", 314.83, 110.14], ["M9", 324.83, 148.14], ["M9", 324.83, 152.14], ["M9", 324.83, 156.14], ["M9", 324.83, 160.14], ["M9", 319.83, 148.14], ["M9", 319.83, 152.14], ["M9", 319.83, 156.14], ["M9", 319.83, 160.14], ["M9", 314.83, 148.14], ["M9", 314.83, 152.14], ["M9", 314.83, 156.14], ["M9", 314.83, 160.14], ["M9", 324.83, 198.14], ["M9", 324.83, 202.14], ["M9", 324.83, 206.14], ["M9", 324.83, 210.14], ["M9", 319.83, 198.14], ["M9", 319.83, 202.14], ["M9", 319.83, 206.14], ["M9", 319.83, 210.14], ["M9", 314.83, 198.14], ["M9", 314.83, 202.14], ["M9", 314.83, 206.14], ["M9", 314.83, 210.14], ["M9", 374.83, 48.14], ["M9", 374.83, 52.14], ["M9", 374.83, 56.14], ["M9", 374.83, 60.14], ["M9", 369.83, 48.14], ["M9", 369.83, 52.14], ["M9", 369.83, 56.14], ["M9", 369.83, 60.14], ["M9", 364.83, 48.14], ["M9", 364.83, 52.14], ["M9", 364.83, 56.14], ["M9", 364.83, 60.14], ["M9", 374.83, 98.14], ["M9", 374.83, 102.14], ["M9", 374.83, 106.14], ["M9", 374.83, 110.14], ["M9", 369.83, 98.14], ["M9", 369.83, 102.14], ["M9", 369.83, 106.14], ["M9", 369.83, 110.14], ["M9", 364.83, 98.14], ["M9", 364.83, 102.14], ["M9", 364.83, 106.14], ["M9", 364.83, 110.14], ["M9", 374.83, 148.14], ["M9", 374.83, 152.14], ["M9", 374.83, 156.14], ["M9", 374.83, 160.14], ["M9", 369.83, 148.14], ["M9", 369.83, 152.14], ["M9", 369.83, 156.14], ["M9", 369.83, 160.14], ["M9", 364.83, 148.14], ["M9", 364.83, 152.14], ["M9", 364.83, 156.14], ["M9", 364.83, 160.14], ["M9", 374.83, 198.14], ["M9", 374.83, 202.14], ["M9", 374.83, 206.14], ["M9", 374.83, 210.14], ["M9", 369.83, 198.14], ["M9", 369.83, 202.14], ["M9", 369.83, 206.14], ["M9", 369.83, 210.14], ["M9", 364.83, 198.14], ["M9", 364.83, 202.14], ["M9", 364.83, 206.14], ["M9", 364.83, 210.14], ["M9", 424.83, 48.14], ["M9", 424.83, 52.14], ["M9", 424.83, 56.14], ["M9", 424.83, 60.14], ["M9", 419.83, 48.14], ["M9", 419.83, 52.14], ["M9", 419.83, 56.14], ["M9", 419.83, 60.14], ["M9", 414.83, 48.14], ["M9", 414.83, 52.14], ["M9", 414.83, 56.14], ["M9", 414.83, 60.14], ["M9", 424.83, 98.14], ["M9", 424.83, 102.14], ["M9", 424.83, 106.14], ["M9", 424.83, 110.14], ["M9", 419.83, 98.14], ["M9", 419.83, 102.14], ["M9", 419.83, 106.14], ["M9", 419.83, 110.14], ["M9", 414.83, 98.14], ["M9", 414.83, 102.14], ["M9", 414.83, 106.14], ["M9", 414.83, 110.14], ["M9", 424.83, 148.14], ["M9", 424.83, 152.14], ["M9", 424.83, 156.14], ["M9", 424.83, 160.14], ["M9", 419.83, 148.14], ["M9", 419.83, 152.14], ["M9", 419.83, 156.14], ["M9", 419.83, 160.14], ["M9", 414.83, 148.14], ["M9", 414.83, 152.14], ["M9", 414.83, 156.14], ["M9", 414.83, 160.14], ["M9", 424.83, 198.14], ["M9", 424.83, 202.14], ["M9", 424.83, 206.14], ["M9", 424.83, 210.14], ["M9", 419.83, 198.14], ["M9", 419.83, 202.14], ["M9", 419.83, 206.14], ["M9", 419.83, 210.14], ["M9", 414.83, 198.14], ["M9", 414.83, 202.14], ["M9", 414.83, 206.14], ["M9", 414.83, 210.14]]
sources.VSS = [["M9", 47.33, 23.14], ["M9", 47.33, 27.14], ["M9", 47.33, 31.14], ["M9", 47.33, 35.14], ["M9", 42.33, 23.14], ["M9", 42.33, 27.14], ["M9", 42.33, 31.14], ["M9", 42.33, 35.14], ["M9", 37.33, 23.14], ["M9", 37.33, 27.14], ["M9", 37.33, 31.14], ["M9", 37.33, 35.14], ["M9", 47.33, 73.14], ["M9", 47.33, 77.14], ["M9", 47.33, 81.14], ["M9", 47.33, 85.14], ["M9", 42.33, 73.14], ["M9", 42.33, 77.14], ["M9", 42.33, 81.14], ["M9", 42.33, 85.14], ["M9", 37.33, 73.14], ["M9", 37.33, 77.14], ["M9", 37.33, 81.14], ["M9", 37.33, 85.14], ["M9", 47.33, 123.14], ["M9", 47.33, 127.14], ["M9", 47.33, 131.14], ["M9", 47.33, 135.14], ["M9", 42.33, 123.14], ["M9", 42.33, 127.14], ["M9", 42.33, 131.14], ["M9", 42.33, 135.14], ["M9", 37.33, 123.14], ["M9", 37.33, 127.14], ["M9", 37.33, 131.14], ["M9", 37.33, 135.14], ["M9", 47.33, 173.14], ["M9", 47.33, 177.14], ["M9", 47.33, 181.14], ["M9", 47.33, 185.14], ["M9", 42.33, 173.14], ["M9", 42.33, 177.14], ["M9", 42.33, 181.14], ["M9", 42.33, 185.14], ["M9", 37.33, 173.14], ["M9", 37.33, 177.14], ["M9", 37.33, 181.14], ["M9", 37.33, 185.14], ["M9", 97.33, 23.14], ["M9", 97.33, 27.14], ["M9", 97.33, 31.14], ["M9", 97.33, 35.14], ["M9", 92.33, 23.14], ["M9", 92.33, 27.14], ["M9", 92.33, 31.14], ["M9", 92.33, 35.14], ["M9", 87.33, 23.14], ["M9", 87.33, 27.14], ["M9", 87.33, 31.14], ["M9", 87.33, 35.14], ["M9", 97.33, 73.14], ["M9", 97.33, 77.14], ["M9", 97.33, 81.14], ["M9", 97.33, 85.14], ["M9", 92.33, 73.14], ["M9", 92.33, 77.14], ["M9", 92.33, 81.14], ["M9", 92.33, 85.14], ["M9", 87.33, 73.14], ["M9", 87.33, 77.14], ["M9", 87.33, 81.14], ["M9", 87.33, 85.14], ["M9", 97.33, 123.14], ["M9", 97.33, 127.14], ["M9", 97.33, 131.14], ["M9", 97.33, 135.14], ["M9", 92.33, 123.14], ["M9", 92.33, 127.14], ["M9", 92.33, 131.14], ["M9", 92.33, 135.14], ["M9", 87.33, 123.14], ["M9", 87.33, 127.14], ["M9", 87.33, 131.14], ["M9", 87.33, 135.14], ["M9", 97.33, 173.14], ["M9", 97.33, 177.14], ["M9", 97.33, 181.14], ["M9", 97.33, 185.14], ["M9", 92.33, 173.14], ["M9", 92.33, 177.14], ["M9", 92.33, 181.14], ["M9", 92.33, 185.14], ["M9", 87.33, 173.14], ["M9", 87.33, 177.14], ["M9", 87.33, 181.14], ["M9", 87.33, 185.14], ["M9", 147.33, 23.14], ["M9", 147.33, 27.14], ["M9", 147.33, 31.14], ["M9", 147.33, 35.14], ["M9", 142.33, 23.14], ["M9", 142.33, 27.14], ["M9", 142.33, 31.14], ["M9", 142.33, 35.14], ["M9", 137.33, 23.14], ["M9", 137.33, 27.14], ["M9", 137.33, 31.14], ["M9", 137.33, 35.14], ["M9", 147.33, 73.14], ["M9", 147.33, 77.14], ["M9", 147.33, 81.14], ["M9", 147.33, 85.14], ["M9", 142.33, 73.14], ["M9", 142.33, 77.14], ["M9", 142.33, 81.14], ["M9", 142.33, 85.14], ["M9", 137.33, 73.14], ["M9", 137.33, 77.14], ["M9", 137.33, 81.14], ["M9", 137.33, 85.14], ["M9", 147.33, 123.14], ["M9", 147.33, 127.14], ["M9", 147.33, 131.14], ["M9", 147.33, 135.14], ["M9", 142.33, 123.14], ["M9", 142.33, 127.14], ["M9", 142.33, 131.14], ["M9", 142.33, 135.14], ["M9", 137.33, 123.14], ["M9", 137.33, 127.14], ["M9", 137.33, 131.14], ["M9", 137.33, 135.14], ["M9", 147.33, 173.14], ["M9", 147.33, 177.14], ["M9", 147.33, 181.14], ["M9", 147.33, 185.14], ["M9", 142.33, 173.14], ["M9", 142.33, 177.14], ["M9", 142.33, 181.14], ["M9", 142.33, 185.14], ["M9", 137.33, 173.14], ["M9", 137.33, 177.14], ["M9", 137.33, 181.14], ["M9", 137.33, 185.14], ["M9", 197.33, 23.14], ["M9", 197.33, 27.14], ["M9", 197.33, 31.14], ["M9", 197.33, 35.14], ["M9", 192.33, 23.14], ["M9", 192.33, 27.14], ["M9", 192.33, 31.14], ["M9", 192.33, 35.14], ["M9", 187.33, 23.14], ["M9", 187.33, 27.14], ["M9", 187.33, 31.14], ["M9", 187.33, 35.14], ["M9", 197.33, 73.14], ["M9", 197.33, 77.14], ["M9", 197.33, 81.14], ["M9", 197.33, 85.14], ["M9", 192.33, 73.14], ["M9", 192.33, 77.14], ["M9", 192.33, 81.14], ["M9", 192.33, 85.14], ["M9", 187.33, 73.14], ["M9", 187.33, 77.14], ["M9", 187.33, 81.14], ["M9", 187.33, 85.14], ["M9", 197.33, 123.14], ["M9", 197.33, 127.14], ["M9", 197.33, 131.14], ["M9", 197.33, 135.14], ["M9", 192.33, 123.14], ["M9", 192.33, 127.14], ["M9", 192.33, 131.14], ["M9", 192.33, 135.14], ["M9", 187.33, 123.14], ["M9", 187.33, 127.14], ["M9", 187.33, 131.14], ["M9", 187.33, 135.14], ["M9", 197.33, 173.14], ["M9", 197.33, 177.14], ["M9", 197.33, 181.14], ["M9", 197.33, 185.14], ["M9", 192.33, 173.14], ["M9", 192.33, 177.14], ["M9", 192.33, 181.14], ["M9", 192.33, 185.14], ["M9", 187.33, 173.14], ["M9", 187.33, 177.14], ["M9", 187.33, 181.14], ["M9", 187.33, 185.14], ["M9", 247.33, 23.14], ["M9", 247.33, 27.14], ["M9", 247.33, 31.14], ["M9", 247.33, 35.14], ["M9", 242.33, 23.14], ["M9", 242.33, 27.14], ["M9", 242.33, 31.14], ["M9", 242.33, 35.14], ["M9", 237.33, 23.14], ["M9", 237.33, 27.14], ["M9", 237.33, 31.14], ["M9", 237.33, 35.14], ["M9", 247.33, 73.14], ["M9", 247.33, 77.14], ["M9", 247.33, 81.14], ["M9", 247.33, 85.14], ["M9", 242.33, 73.14], ["M9", 242.33, 77.14], ["M9", 242.33, 81.14], ["M9", 242.33, 85.14], ["M9", 237.33, 73.14], ["M9", 237.33, 77.14], ["M9", 237.33, 81.14], ["M9", 237.33, 85.14], ["M9", 247.33, 123.14], ["M9", 247.33, 127.14], ["M9", 247.33, 131.14], ["M9", 247.33, 135.14], ["M9", 242.33, 123.14], ["M9", 242.33, 127.14], ["M9", 242.33, 131.14], ["M9", 242.33, 135.14], ["M9", 237.33, 123.14], ["M9", 237.33, 127.14], ["M9", 237.33, 131.14], ["M9", 237.33, 135.14], ["M9", 247.33, 173.14], ["M9", 247.33, 177.14], ["M9", 247.33, 181.14], ["M9", 247.33, 185.14], ["M9", 242.33, 173.14], ["M9", 242.33, 177.14], ["M9", 242.33, 181.14], ["M9", 242.33, 185.14], ["M9", 237.33, 173.14], ["M9", 237.33, 177.14], ["M9", 237.33, 181.14], ["M9", 237.33, 185.14], ["M9", 297.33, 23.14], ["M9", 297.33, 27.14], ["M9", 297.33, 31.14], ["M9", 297.33, 35.14], ["M9", 292.33, 23.14], ["M9", 292.33, 27.14], ["M9", 292.33, 31.14], ["M9", 292.33, 35.14], ["M9", 287.33, 23.14], ["M9", 287.33, 27.14], ["M9", 287.33, 31.14], ["M9", 287.33, 35.14], ["M9", 297.33, 73.14], ["M9", 297.33, 77.14], ["M9", 297.33, 81.14], ["M9", 297.33, 85.14], ["M9", 292.33, 73.14], ["M9", 292.33, 77.14], ["M9", 292.33, 81.14], ["M9", 292.33, 85.14], ["M9", 287.33, 73.14], ["M9", 287.33, 77.14], ["M9", 287.33, 81.14], ["M9", 287.33, 85.14], ["M9", 297.33, 123.14], ["M9", 297.33, 127.14], ["M9", 297.33, 131.14], ["M9", 297.33, 135.14], ["M9", 292.33, 123.14], ["M9", 292.33, 127.14], ["M9", 292.33, 131.14], ["M9", 292.33, 135.14], ["M9", 287.33, 123.14], ["M9", 287.33, 127.14], ["M9", 287.33, 131.14], ["M9", 287.33, 135.14], ["M9", 297.33, 173.14], ["M9", 297.33, 177.14], ["M9", 297.33, 181.14], ["M9", 297.33, 185.14], ["M9", 292.33, 173.14], ["M9", 292.33, 177.14], ["M9", 292.33, 181.14], ["M9", 292.33, 185.14], ["M9", 287.33, 173.14], ["M9", 287.33, 177.14], ["M9", 287.33, 181.14], ["M9", 287.33, 185.14], ["M9", 347.33, 23.14], ["M9", 347.33, 27.14], ["M9", 347.33, 31.14], ["M9", 347.33, 35.14], ["M9", 342.33, 23.14], ["M9", 342.33, 27.14], ["M9", 342.33, 31.14], ["M9", 342.33, 35.14], ["M9", 337.33, 23.14], ["M9", 337.33, 27.14], ["M9", 337.33, 31.14], ["M9", 337.33, 35.14], ["M9", 347.33, 73.14], ["M9", 347.33, 77.14], ["M9", 347.33, 81.14], ["M9", 347.33, 85.14], ["M9", 342.33, 73.14], ["M9", 342.33, 77.14], ["M9", 342.33, 81.14], ["M9", 342.33, 85.14], ["M9", 337.33, 73.14], ["M9", 337.33, 77.14], ["M9", 337.33, 81.14], ["M9", 337.33, 85.14], ["M9", 347.33, 123.14], ["M9", 347.33, 127.14], ["M9", 347.33, 131.14], ["M9", 347.33, 135.14], ["M9", 342.33, 123.14], ["M9", 342.33, 127.14], ["M9", 342.33, 131.14], ["M9", 342.33, 135.14], ["M9", 337.33, 123.14], ["M9", 337.33, 127.14], ["M9", 337.33, 131.14], ["M9", 337.33, 135.14], ["M9", 347.33, 173.14], ["M9", 347.33, 177.14], ["M9", 347.33, 181.14], ["M9", 347.33, 185.14], ["M9", 342.33, 173.14], ["M9", 342.33, 177.14], ["M9", 342.33, 181.14], ["M9", 342.33, 185.14], ["M9", 337.33, 173.14], ["M9", 337.33, 177.14], ["M9", 337.33, 181.14], ["M9", 337.33, 185.14], ["M9", 397.33, 23.14], ["M9", 397.33, 27.14], ["M9", 397.33, 31.14], ["M9", 397.33, 35.14], ["M9", 392.33, 23.14], ["M9", 392.33, 27.14], ["M9", 392.33, 31.14], ["M9", 392.33, 35.14], ["M9", 387.33, 23.14], ["M9", 387.33, 27.14], ["M9", 387.33, 31.14], ["M9", 387.33, 35.14], ["M9", 397.33, 73.14], ["M9", 397.33, 77.14], ["M9", 397.33, 81.14], ["M9", 397.33, 85.14], ["M9", 392.33, 73.14], ["M9", 392.33, 77.14], ["M9", 392.33, 81.14], ["M9", 392.33, 85.14], ["M9", 387.33, 73.14], ["M9", 387.33, 77.14], ["M9", 387.33, 81.14], ["M9", 387.33, 85.14], ["M9", 397.33, 123.14], ["M9", 397.33, 127.14], ["M9", 397.33, 131.14], ["M9", 397.33, 135.14], ["M9", 392.33, 123.14], ["M9", 392.33, 127.14], ["M9", 392.33, 131.14], ["M9", 392.33, 135.14], ["M9", 387.33, 123.14], ["M9", 387.33, 127.14], ["M9", 387.33, 131.14], ["M9", 387.33, 135.14], ["M9", 397.33, 173.14], ["M9", 397.33, 177.14], ["M9", 397.33, 181.14], ["M9", 397.33, 185.14], ["M9", 392.33, 173.14], ["M9", 392.33, 177.14], ["M9", 392.33, 181.14], ["M9", 392.33, 185.14], ["M9", 387.33, 173.14], ["M9", 387.33, 177.14], ["M9", 387.33, 181.14], ["M9", 387.33, 185.14], ["M9", 447.33, 23.14], ["M9", 447.33, 27.14], ["M9", 447.33, 31.14], ["M9", 447.33, 35.14], ["M9", 442.33, 23.14], ["M9", 442.33, 27.14], ["M9", 442.33, 31.14], ["M9", 442.33, 35.14], ["M9", 437.33, 23.14], ["M9", 437.33, 27.14], ["M9", 437.33, 31.14], ["M9", 437.33, 35.14], ["M9", 447.33, 73.14], ["M9", 447.33, 77.14], ["M9", 447.33, 81.14], ["M9", 447.33, 85.14], ["M9", 442.33, 73.14], ["M9", 442.33, 77.14], ["M9", 442.33, 81.14], ["M9", 442.33, 85.14], ["M9", 437.33, 73.14], ["M9", 437.33, 77.14], ["M9", 437.33, 81.14], ["M9", 437.33, 85.14], ["M9", 447.33, 123.14], ["M9", 447.33, 127.14], ["M9", 447.33, 131.14], ["M9", 447.33, 135.14], ["M9", 442.33, 123.14], ["M9", 442.33, 127.14], ["M9", 442.33, 131.14], ["M9", 442.33, 135.14], ["M9", 437.33, 123.14], ["M9", 437.33, 127.14], ["M9", 437.33, 131.14], ["M9", 437.33, 135.14], ["M9", 447.33, 173.14], ["M9", 447.33, 177.14], ["M9", 447.33, 181.14], ["M9", 447.33, 185.14], ["M9", 442.33, 173.14], ["M9", 442.33, 177.14], ["M9", 442.33, 181.14], ["M9", 442.33, 185.14], ["M9", 437.33, 173.14], ["M9", 437.33, 177.14], ["M9", 437.33, 181.14], ["M9", 437.33, 185.14]]
