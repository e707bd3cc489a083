# Written by flow/top/bumps.py from the placed top's supply grid
# 50 um bump pitch a rail, 16 um pads
[power]
sources.VDD = [["M9", 18.58, 48.14], ["M9", 18.58, 52.14], ["M9", 18.58, 56.14], ["M9", 18.58, 60.14], ["M9", 18.58, 98.14], ["M9", 18.58, 102.14], ["M9", 18.58, 106.14], ["M9", 18.58, 110.14], ["M9", 18.58, 148.14], ["M9", 18.58, 152.14], ["M9", 18.58, 156.14], ["M9", 18.58, 160.14], ["M9", 18.58, 198.14], ["M9", 18.58, 202.14], ["M9", 18.58, 206.14], ["M9", 18.58, 210.14], ["M9", 68.58, 48.14], ["M9", 68.58, 52.14], ["M9", 68.58, 56.14], ["M9", 68.58, 60.14], ["M9", 68.58, 98.14], ["M9", 68.58, 102.14], ["M9", 68.58, 106.14], ["M9", 68.58, 110.14], ["M9", 68.58, 148.14], ["M9", 68.58, 152.14], ["M9", 68.58, 156.14], ["M9", 68.58, 160.14], ["M9", 68.58, 198.14], ["M9", 68.58, 202.14], ["M9", 68.58, 206.14], ["M9", 68.58, 210.14], ["M9", 118.58, 48.14], ["M9", 118.58, 52.14], ["M9", 118.58, 56.14], ["M9", 118.58, 60.14], ["M9", 118.58, 98.14], ["M9", 118.58, 102.14], ["M9", 118.58, 106.14], ["M9", 118.58, 110.14], ["M9", 118.58, 148.14], ["M9", 118.58, 152.14], ["M9", 118.58, 156.14], ["M9", 118.58, 160.14], ["M9", 118.58, 198.14], ["M9", 118.58, 202.14], ["M9", 118.58, 206.14], ["M9", 118.58, 210.14], ["M9", 168.58, 48.14], ["M9", 168.58, 52.14], ["M9", 168.58, 56.14], ["M9", 168.58, 60.14], ["M9", 168.58, 98.14], ["M9", 168.58, 102.14], ["M9", 168.58, 106.14], ["M9", 168.58, 110.14], ["M9", 168.58, 148.14], ["M9", 168.58, 152.14], ["M9", 168.58, 156.14], ["M9", 168.58, 160.14], ["M9", 168.58, 198.14], ["M9", 168.58, 202.14], ["M9", 168.58, 206.14], ["M9", 168.58, 210.14], ["M9", 218.58, 48.14], ["M9", 218.58, 52.14], ["M9", 218.58, 56.14], ["M9", 218.58, 60.14], ["M9", 218.58, 98.14], ["M9", 218.58, 102.14], ["M9", 218.58, 106.14], ["M9", 218.58, 110.14], ["M9", 218.58, 148.14], ["M9", 218.58, 152.14], ["M9", 218.58, 156.14], ["M9", 218.58, 160.14], ["M9", 218.58, 198.14], ["M9", 218.58, 202.14], ["M9", 218.58, 206.14], ["M9", 218.58, 210.14], ["M9", 268.58, 48.14], ["M9", 268.58, 52.14], ["M9", 268.58, 56.14], ["M9", 268.58, 60.14], ["M9", 268.58, 98.14], ["M9", 268.58, 102.14], ["M9", 268.58, 106.14], ["M9", 268.58, 110.14], ["M9", 268.58, 148.14], ["M9", 268.58, 152.14], ["M9", 268.58, 156.14], ["M9", 268.58, 160.14], ["M9", 268.58, 198.14], ["M9", 268.58, 202.14], ["M9", 268.58, 206.14], ["M9", 268.58, 210.14], ["M9", 318.58, 48.14], ["M9", 318.58, 52.14], ["M9", 318.58, 56.14], ["M9", 318.58, 60.14], ["M9", 318.58, 98.14], ["M9", 318.58, 102.14], ["M9", 318.58, 106.14], ["M9", 318.58, 110.14], ["M9", 318.58, 148.14], ["M9", 318.58, 152.14], ["M9", 318.58, 156.14], ["M9", 318.58, 160.14], ["M9", 318.58, 198.14], ["M9", 318.58, 202.14], ["M9", 318.58, 206.14], ["M9", 318.58, 210.14], ["M9", 368.58, 48.14], ["M9", 368.58, 52.14], ["M9", 368.58, 56.14], ["M9", 368.58, 60.14], ["M9", 368.58, 98.14], ["M9", 368.58, 102.14], ["M9", 368.58, 106.14], ["M9", 368.58, 110.14], ["M9", 368.58, 148.14], ["M9", 368.58, 152.14], ["M9", 368.58, 156.14], ["M9", 368.58, 160.14], ["M9", 368.58, 198.14], ["M9", 368.58, 202.14], ["M9", 368.58, 206.14], ["M9", 368.58, 210.14], ["M9", 418.58, 48.14], ["M9", 418.58, 52.14], ["M9", 418.58, 56.14], ["M9", 418.58, 60.14], ["M9", 418.58, 98.14], ["M9", 418.58, 102.14], ["M9", 418.58, 106.14], ["M9", 418.58, 110.14], ["M9", 418.58, 148.14], ["M9", 418.58, 152.14], ["M9", 418.58, 156.14], ["M9", 418.58, 160.14], ["M9", 418.58, 198.14], ["M9", 418.58, 202.14], ["M9", 418.58, 206.14], ["M9", 418.58, 210.14]]
sources.VSS = [["M9", 43.58, 23.14], ["M9", 43.58, 27.14], ["M9", 43.58, 31.14], ["M9", 43.58, 35.14], ["M9", 43.58, 73.14], ["M9", 43.58, 77.14], ["M9", 43.58, 81.14], ["M9", 43.58, 85.14], ["M9", 43.58, 123.14], ["M9", 43.58, 127.14], ["M9", 43.58, 131.14], ["M9", 43.58, 135.14], ["M9", 43.58, 173.14], ["M9", 43.58, 177.14], ["M9", 43.58, 181.14], ["M9", 43.58, 185.14], ["M9", 93.58, 23.14], ["M9", 93.58, 27.14], ["M9", 93.58, 31.14], ["M9", 93.58, 35.14], ["M9", 93.58, 73.14], ["M9", 93.58, 77.14], ["M9", 93.58, 81.14], ["M9", 93.58, 85.14], ["M9", 93.58, 123.14], ["M9", 93.58, 127.14], ["M9", 93.58, 131.14], ["M9", 93.58, 135.14], ["M9", 93.58, 173.14], ["M9", 93.58, 177.14], ["M9", 93.58, 181.14], ["M9", 93.58, 185.14], ["M9", 143.58, 23.14], ["M9", 143.58, 27.14], ["M9", 143.58, 31.14], ["M9", 143.58, 35.14], ["M9", 143.58, 73.14], ["M9", 143.58, 77.14], ["M9", 143.58, 81.14], ["M9", 143.58, 85.14], ["M9", 143.58, 123.14], ["M9", 143.58, 127.14], ["M9", 143.58, 131.14], ["M9", 143.58, 135.14], ["M9", 143.58, 173.14], ["M9", 143.58, 177.14], ["M9", 143.58, 181.14], ["M9", 143.58, 185.14], ["M9", 193.58, 23.14], ["M9", 193.58, 27.14], ["M9", 193.58, 31.14], ["M9", 193.58, 35.14], ["M9", 193.58, 73.14], ["M9", 193.58, 77.14], ["M9", 193.58, 81.14], ["M9", 193.58, 85.14], ["M9", 193.58, 123.14], ["M9", 193.58, 127.14], ["M9", 193.58, 131.14], ["M9", 193.58, 135.14], ["M9", 193.58, 173.14], ["M9", 193.58, 177.14], ["M9", 193.58, 181.14], ["M9", 193.58, 185.14], ["M9", 243.58, 23.14], ["M9", 243.58, 27.14], ["M9", 243.58, 31.14], ["M9", 243.58, 35.14], ["M9", 243.58, 73.14], ["M9", 243.58, 77.14], ["M9", 243.58, 81.14], ["M9", 243.58, 85.14], ["M9", 243.58, 123.14], ["M9", 243.58, 127.14], ["M9", 243.58, 131.14], ["M9", 243.58, 135.14], ["M9", 243.58, 173.14], ["M9", 243.58, 177.14], ["M9", 243.58, 181.14], ["M9", 243.58, 185.14], ["M9", 293.58, 23.14], ["M9", 293.58, 27.14], ["M9", 293.58, 31.14], ["M9", 293.58, 35.14], ["M9", 293.58, 73.14], ["M9", 293.58, 77.14], ["M9", 293.58, 81.14], ["M9", 293.58, 85.14], ["M9", 293.58, 123.14], ["M9", 293.58, 127.14], ["M9", 293.58, 131.14], ["M9", 293.58, 135.14], ["M9", 293.58, 173.14], ["M9", 293.58, 177.14], ["M9", 293.58, 181.14], ["M9", 293.58, 185.14], ["M9", 343.58, 23.14], ["M9", 343.58, 27.14], ["M9", 343.58, 31.14], ["M9", 343.58, 35.14], ["M9", 343.58, 73.14], ["M9", 343.58, 77.14], ["M9", 343.58, 81.14], ["M9", 343.58, 85.14], ["M9", 343.58, 123.14], ["M9", 343.58, 127.14], ["M9", 343.58, 131.14], ["M9", 343.58, 135.14], ["M9", 343.58, 173.14], ["M9", 343.58, 177.14], ["M9", 343.58, 181.14], ["M9", 343.58, 185.14], ["M9", 393.58, 23.14], ["M9", 393.58, 27.14], ["M9", 393.58, 31.14], ["M9", 393.58, 35.14], ["M9", 393.58, 73.14], ["M9", 393.58, 77.14], ["M9", 393.58, 81.14], ["M9", 393.58, 85.14], ["M9", 393.58, 123.14], ["M9", 393.58, 127.14], ["M9", 393.58, 131.14], ["M9", 393.58, 135.14], ["M9", 393.58, 173.14], ["M9", 393.58, 177.14], ["M9", 393.58, 181.14], ["M9", 393.58, 185.14], ["M9", 443.58, 23.14], ["M9", 443.58, 27.14], ["M9", 443.58, 31.14], ["M9", 443.58, 35.14], ["M9", 443.58, 73.14], ["M9", 443.58, 77.14], ["M9", 443.58, 81.14], ["M9", 443.58, 85.14], ["M9", 443.58, 123.14], ["M9", 443.58, 127.14], ["M9", 443.58, 131.14], ["M9", 443.58, 135.14], ["M9", 443.58, 173.14], ["M9", 443.58, 177.14], ["M9", 443.58, 181.14], ["M9", 443.58, 185.14]]
