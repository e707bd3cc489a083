# Written by flow/top/bumps.py from the placed top's supply grid
# 50 um bump pitch a rail, 16 um pads
[power]
sources.VDD = [["M9", 18.58, 45.98], ["M9", 18.58, 49.98], ["M9", 18.58, 53.98], ["M9", 18.58, 57.98], ["M9", 8.58, 45.98], ["M9", 8.58, 49.98], ["M9", 8.58, 53.98], ["M9", 8.58, 57.98], ["M9", 18.58, 95.98], ["M9", 18.58, 99.98], ["M9", 18.58, 103.98], ["M9", 18.58, 107.98], ["M9", 8.58, 95.98], ["M9", 8.58, 99.98], ["M9", 8.58, 103.98], ["M9", 8.58, 107.98], ["M9", 18.58, 145.98], ["M9", 18.58, 149.98], ["M9", 18.58, 153.98], ["M9", 18.58, 157.98], ["M9", 8.58, 145.98], ["M9", 8.58, 149.98], ["M9", 8.58, 153.98], ["M9", 8.58, 157.98], ["M9", 18.58, 195.98], ["M9", 18.58, 199.98], ["M9", 18.58, 203.98], ["M9", 18.58, 207.98], ["M9", 8.58, 195.98], ["M9", 8.58, 199.98], ["M9", 8.58, 203.98], ["M9", 8.58, 207.98], ["M9", 68.58, 45.98], ["M9", 68.58, 49.98], ["M9", 68.58, 53.98], ["M9", 68.58, 57.98], ["M9", 58.58, 45.98], ["M9", 58.58, 49.98], ["M9", 58.58, 53.98], ["M9", 58.58, 57.98], ["M9", 68.58, 95.98], ["M9", 68.58, 99.98], ["M9", 68.58, 103.98], ["M9", 68.58, 107.98], ["M9", 58.58, 95.98], ["M9", 58.58, 99.98], ["M9", 58.58, 103.98], ["M9", 58.58, 107.98], ["M9", 68.58, 145.98], ["M9", 68.58, 149.98], ["M9", 68.58, 153.98], ["M9", 68.58, 157.98], ["M9", 58.58, 145.98], ["M9", 58.58, 149.98], ["M9", 58.58, 153.98], ["M9", 58.58, 157.98], ["M9", 68.58, 195.98], ["M9", 68.58, 199.98], ["M9", 68.58, 203.98], ["M9", 68.58, 207.98], ["M9", 58.58, 195.98], ["M9", 58.58, 199.98], ["M9", 58.58, 203.98], ["M9", 58.58, 207.98], ["M9", 118.58, 45.98], ["M9", 118.58, 49.98], ["M9", 118.58, 53.98], ["M9", 118.58, 57.98], ["M9", 108.58, 45.98], ["M9", 108.58, 49.98], ["M9", 108.58, 53.98], ["M9", 108.58, 57.98], ["M9", 118.58, 95.98], ["M9", 118.58, 99.98], ["M9", 118.58, 103.98], ["M9", 118.58, 107.98], ["M9", 108.58, 95.98], ["M9", 108.58, 99.98], ["M9", 108.58, 103.98], ["M9", 108.58, 107.98], ["M9", 118.58, 145.98], ["M9", 118.58, 149.98], ["M9", 118.58, 153.98], ["M9", 118.58, 157.98], ["M9", 108.58, 145.98], ["M9", 108.58, 149.98], ["M9", 108.58, 153.98], ["M9", 108.58, 157.98], ["M9", 118.58, 195.98], ["M9", 118.58, 199.98], ["M9", 118.58, 203.98], ["M9", 118.58, 207.98], ["M9", 108.58, 195.98], ["M9", 108.58, 199.98], ["M9", 108.58, 203.98], ["M9", 108.58, 207.98], ["M9", 168.58, 45.98], ["M9", 168.58, 49.98], ["M9", 168.58, 53.98], ["M9", 168.58, 57.98], ["M9", 158.58, 45.98], ["M9", 158.58, 49.98], ["M9", 158.58, 53.98], ["M9", 158.58, 57.98], ["M9", 168.58, 95.98], ["M9", 168.58, 99.98], ["M9", 168.58, 103.98], ["M9", 168.58, 107.98], ["M9", 158.58, 95.98], ["M9", 158.58, 99.98], ["M9", 158.58, 103.98], ["M9", 158.58, 107.98], ["M9", 168.58, 145.98], ["M9", 168.58, 149.98], ["M9", 168.58, 153.98], ["M9", 168.58, 157.98], ["M9", 158.58, 145.98], ["M9", 158.58, 149.98], ["M9", 158.58, 153.98], ["M9", 158.58, 157.98], ["M9", 168.58, 195.98], ["M9", 168.58, 199.98], ["M9", 168.58, 203.98], ["M9", 168.58, 207.98], ["M9", 158.58, 195.98], ["M9", 158.58, 199.98], ["M9", 158.58, 203.98], ["M9", 158.58, 207.98], ["M9", 218.58, 45.98], ["M9", 218.58, 49.98], ["M9", 218.58, 53.98], ["M9", 218.58, 57.98], ["M9", 208.58, 45.98], ["M9", 208.58, 49.98], ["M9", 208.58, 53.98], ["M9", 208.58, 57.98], ["M9", 218.58, 95.98], ["M9", 218.58, 99.98], ["M9", 218.58, 103.98], ["M9", 218.58, 107.98], ["M9", 208.58, 95.98], ["M9", 208.58, 99.98], ["M9", 208.58, 103.98], ["M9", 208.58, 107.98], ["M9", 218.58, 145.98], ["M9", 218.58, 149.98], ["M9", 218.58, 153.98], ["M9", 218.58, 157.98], ["M9", 208.58, 145.98], ["M9", 208.58, 149.98], ["M9", 208.58, 153.98], ["M9", 208.58, 157.98], ["M9", 218.58, 195.98], ["M9", 218.58, 199.98], ["M9", 218.58, 203.98], ["M9", 218.58, 207.98], ["M9", 208.58, 195.98], ["M9", 208.58, 199.98], ["M9", 208.58, 203.98], ["M9", 208.58, 207.98], ["M9", 268.58, 45.98], ["M9", 268.58, 49.98], ["M9", 268.58, 53.98], ["M9", 268.58, 57.98], ["M9", 258.58, 45.98], ["M9", 258.58, 49.98], ["M9", 258.58, 53.98], ["M9", 258.58, 57.98], ["M9", 268.58, 95.98], ["M9", 268.58, 99.98], ["M9", 268.58, 103.98], ["M9", 268.58, 107.98], ["M9", 258.58, 95.98], ["M9", 258.58, 99.98], ["M9", 258.58, 103.98], ["M9", 258.58, 107.98], ["M9", 268.58, 145.98], ["M9", 268.58, 149.98], ["M9", 268.58, 153.98], ["M9", 268.58, 157.98], ["M9", 258.58, 145.98], ["M9", 258.58, 149.98], ["M9", 258.58, 153.98], ["M9", 258.58, 157.98], ["M9", 268.58, 195.98], ["M9", 268.58, 199.98], ["M9", 268.58, 203.98], ["M9", 268.58, 207.98], ["M9", 258.58, 195.98], ["M9", 258.58, 199.98], ["M9", 258.58, 203.98], ["M9", 258.58, 207.98], ["M9", 318.58, 45.98], ["M9", 318.58, 49.98], ["M9", 318.58, 53.98], ["M9", 318.58, 57.98], ["M9", 308.58, 45.98], ["M9", 308.58, 49.98], ["M9", 308.58, 53.98], ["M9", 308.58, 57.98], ["M9", 318.58, 95.98], ["M9", 318.58, 99.98], ["M9", 318.58, 103.98], ["M9", 318.58, 107.98], ["M9", 308.58, 95.98], ["M9", 308.58, 99.98], ["M9", 308.58, 103.98], ["M9", 308.58, 107.98], ["M9", 318.58, 145.98], ["M9", 318.58, 149.98], ["M9", 318.58, 153.98], ["M9", 318.58, 157.98], ["M9", 308.58, 145.98], ["M9", 308.58, 149.98], ["M9", 308.58, 153.98], ["M9", 308.58, 157.98], ["M9", 318.58, 195.98], ["M9", 318.58, 199.98], ["M9", 318.58, 203.98], ["M9", 318.58, 207.98], ["M9", 308.58, 195.98], ["M9", 308.58, 199.98], ["M9", 308.58, 203.98], ["M9", 308.58, 207.98], ["M9", 368.58, 45.98], ["M9", 368.58, 49.98], ["M9", 368.58, 53.98], ["M9", 368.58, 57.98], ["M9", 358.58, 45.98], ["M9", 358.58, 49.98], ["M9", 358.58, 53.98], ["M9", 358.58, 57.98], ["M9", 368.58, 95.98], ["M9", 368.58, 99.98], ["M9", 368.58, 103.98], ["M9", 368.58, 107.98], ["M9", 358.58, 95.98], ["M9", 358.58, 99.98], ["M9", 358.58, 103.98], ["M9", 358.58, 107.98], ["M9", 368.58, 145.98], ["M9", 368.58, 149.98], ["M9", 368.58, 153.98], ["M9", 368.58, 157.98], ["M9", 358.58, 145.98], ["M9", 358.58, 149.98], ["M9", 358.58, 153.98], ["M9", 358.58, 157.98], ["M9", 368.58, 195.98], ["M9", 368.58, 199.98], ["M9", 368.58, 203.98], ["M9", 368.58, 207.98], ["M9", 358.58, 195.98], ["M9", 358.58, 199.98], ["M9", 358.58, 203.98], ["M9", 358.58, 207.98], ["M9", 418.58, 45.98], ["M9", 418.58, 49.98], ["M9", 418.58, 53.98], ["M9", 418.58, 57.98], ["M9", 408.58, 45.98], ["M9", 408.58, 49.98], ["M9", 408.58, 53.98], ["M9", 408.58, 57.98], ["M9", 418.58, 95.98], ["M9", 418.58, 99.98], ["M9", 418.58, 103.98], ["M9", 418.58, 107.98], ["M9", 408.58, 95.98], ["M9", 408.58, 99.98], ["M9", 408.58, 103.98], ["M9", 408.58, 107.98], ["M9", 418.58, 145.98], ["M9", 418.58, 149.98], ["M9", 418.58, 153.98], ["M9", 418.58, 157.98], ["M9", 408.58, 145.98], ["M9", 408.58, 149.98], ["M9", 408.58, 153.98], ["M9", 408.58, 157.98], ["M9", 418.58, 195.98], ["M9", 418.58, 199.98], ["M9", 418.58, 203.98], ["M9", 418.58, 207.98], ["M9", 408.58, 195.98], ["M9", 408.58, 199.98], ["M9", 408.58, 203.98], ["M9", 408.58, 207.98]]
sources.VSS = [["M9", 43.58, 20.98], ["M9", 43.58, 24.98], ["M9", 43.58, 28.98], ["M9", 43.58, 32.98], ["M9", 33.58, 20.98], ["M9", 33.58, 24.98], ["M9", 33.58, 28.98], ["M9", 33.58, 32.98], ["M9", 43.58, 70.98], ["M9", 43.58, 74.98], ["M9", 43.58, 78.98], ["M9", 43.58, 82.98], ["M9", 33.58, 70.98], ["M9", 33.58, 74.98], ["M9", 33.58, 78.98], ["M9", 33.58, 82.98], ["M9", 43.58, 120.98], ["M9", 43.58, 124.98], ["M9", 43.58, 128.98], ["M9", 43.58, 132.98], ["M9", 33.58, 120.98], ["M9", 33.58, 124.98], ["M9", 33.58, 128.98], ["M9", 33.58, 132.98], ["M9", 43.58, 170.98], ["M9", 43.58, 174.98], ["M9", 43.58, 178.98], ["M9", 43.58, 182.98], ["M9", 33.58, 170.98], ["M9", 33.58, 174.98], ["M9", 33.58, 178.98], ["M9", 33.58, 182.98], ["M9", 93.58, 20.98], ["M9", 93.58, 24.98], ["M9", 93.58, 28.98], ["M9", 93.58, 32.98], ["M9", 83.58, 20.98], ["M9", 83.58, 24.98], ["M9", 83.58, 28.98], ["M9", 83.58, 32.98], ["M9", 93.58, 70.98], ["M9", 93.58, 74.98], ["M9", 93.58, 78.98], ["M9", 93.58, 82.98], ["M9", 83.58, 70.98], ["M9", 83.58, 74.98], ["M9", 83.58, 78.98], ["M9", 83.58, 82.98], ["M9", 93.58, 120.98], ["M9", 93.58, 124.98], ["M9", 93.58, 128.98], ["M9", 93.58, 132.98], ["M9", 83.58, 120.98], ["M9", 83.58, 124.98], ["M9", 83.58, 128.98], ["M9", 83.58, 132.98], ["M9", 93.58, 170.98], ["M9", 93.58, 174.98], ["M9", 93.58, 178.98], ["M9", 93.58, 182.98], ["M9", 83.58, 170.98], ["M9", 83.58, 174.98], ["M9", 83.58, 178.98], ["M9", 83.58, 182.98], ["M9", 143.58, 20.98], ["M9", 143.58, 24.98], ["M9", 143.58, 28.98], ["M9", 143.58, 32.98], ["M9", 133.58, 20.98], ["M9", 133.58, 24.98], ["M9", 133.58, 28.98], ["M9", 133.58, 32.98], ["M9", 143.58, 70.98], ["M9", 143.58, 74.98], ["M9", 143.58, 78.98], ["M9", 143.58, 82.98], ["M9", 133.58, 70.98], ["M9", 133.58, 74.98], ["M9", 133.58, 78.98], ["M9", 133.58, 82.98], ["M9", 143.58, 120.98], ["M9", 143.58, 124.98], ["M9", 143.58, 128.98], ["M9", 143.58, 132.98], ["M9", 133.58, 120.98], ["M9", 133.58, 124.98], ["M9", 133.58, 128.98], ["M9", 133.58, 132.98], ["M9", 143.58, 170.98], ["M9", 143.58, 174.98], ["M9", 143.58, 178.98], ["M9", 143.58, 182.98], ["M9", 133.58, 170.98], ["M9", 133.58, 174.98], ["M9", 133.58, 178.98], ["M9", 133.58, 182.98], ["M9", 193.58, 20.98], ["M9", 193.58, 24.98], ["M9", 193.58, 28.98], ["M9", 193.58, 32.98], ["M9", 183.58, 20.98], ["M9", 183.58, 24.98], ["M9", 183.58, 28.98], ["M9", 183.58, 32.98], ["M9", 193.58, 70.98], ["M9", 193.58, 74.98], ["M9", 193.58, 78.98], ["M9", 193.58, 82.98], ["M9", 183.58, 70.98], ["M9", 183.58, 74.98], ["M9", 183.58, 78.98], ["M9", 183.58, 82.98], ["M9", 193.58, 120.98], ["M9", 193.58, 124.98], ["M9", 193.58, 128.98], ["M9", 193.58, 132.98], ["M9", 183.58, 120.98], ["M9", 183.58, 124.98], ["M9", 183.58, 128.98], ["M9", 183.58, 132.98], ["M9", 193.58, 170.98], ["M9", 193.58, 174.98], ["M9", 193.58, 178.98], ["M9", 193.58, 182.98], ["M9", 183.58, 170.98], ["M9", 183.58, 174.98], ["M9", 183.58, 178.98], ["M9", 183.58, 182.98], ["M9", 243.58, 20.98], ["M9", 243.58, 24.98], ["M9", 243.58, 28.98], ["M9", 243.58, 32.98], ["M9", 233.58, 20.98], ["M9", 233.58, 24.98], ["M9", 233.58, 28.98], ["M9", 233.58, 32.98], ["M9", 243.58, 70.98], ["M9", 243.58, 74.98], ["M9", 243.58, 78.98], ["M9", 243.58, 82.98], ["M9", 233.58, 70.98], ["M9", 233.58, 74.98], ["M9", 233.58, 78.98], ["M9", 233.58, 82.98], ["M9", 243.58, 120.98], ["M9", 243.58, 124.98], ["M9", 243.58, 128.98], ["M9", 243.58, 132.98], ["M9", 233.58, 120.98], ["M9", 233.58, 124.98], ["M9", 233.58, 128.98], ["M9", 233.58, 132.98], ["M9", 243.58, 170.98], ["M9", 243.58, 174.98], ["M9", 243.58, 178.98], ["M9", 243.58, 182.98], ["M9", 233.58, 170.98], ["M9", 233.58, 174.98], ["M9", 233.58, 178.98], ["M9", 233.58, 182.98], ["M9", 293.58, 20.98], ["M9", 293.58, 24.98], ["M9", 293.58, 28.98], ["M9", 293.58, 32.98], ["M9", 283.58, 20.98], ["M9", 283.58, 24.98], ["M9", 283.58, 28.98], ["M9", 283.58, 32.98], ["M9", 293.58, 70.98], ["M9", 293.58, 74.98], ["M9", 293.58, 78.98], ["M9", 293.58, 82.98], ["M9", 283.58, 70.98], ["M9", 283.58, 74.98], ["M9", 283.58, 78.98], ["M9", 283.58, 82.98], ["M9", 293.58, 120.98], ["M9", 293.58, 124.98], ["M9", 293.58, 128.98], ["M9", 293.58, 132.98], ["M9", 283.58, 120.98], ["M9", 283.58, 124.98], ["M9", 283.58, 128.98], ["M9", 283.58, 132.98], ["M9", 293.58, 170.98], ["M9", 293.58, 174.98], ["M9", 293.58, 178.98], ["M9", 293.58, 182.98], ["M9", 283.58, 170.98], ["M9", 283.58, 174.98], ["M9", 283.58, 178.98], ["M9", 283.58, 182.98], ["M9", 343.58, 20.98], ["M9", 343.58, 24.98], ["M9", 343.58, 28.98], ["M9", 343.58, 32.98], ["M9", 333.58, 20.98], ["M9", 333.58, 24.98], ["M9", 333.58, 28.98], ["M9", 333.58, 32.98], ["M9", 343.58, 70.98], ["M9", 343.58, 74.98], ["M9", 343.58, 78.98], ["M9", 343.58, 82.98], ["M9", 333.58, 70.98], ["M9", 333.58, 74.98], ["M9", 333.58, 78.98], ["M9", 333.58, 82.98], ["M9", 343.58, 120.98], ["M9", 343.58, 124.98], ["M9", 343.58, 128.98], ["M9", 343.58, 132.98], ["M9", 333.58, 120.98], ["M9", 333.58, 124.98], ["M9", 333.58, 128.98], ["M9", 333.58, 132.98], ["M9", 343.58, 170.98], ["M9", 343.58, 174.98], ["M9", 343.58, 178.98], ["M9", 343.58, 182.98], ["M9", 333.58, 170.98], ["M9", 333.58, 174.98], ["M9", 333.58, 178.98], ["M9", 333.58, 182.98], ["M9", 393.58, 20.98], ["M9", 393.58, 24.98], ["M9", 393.58, 28.98], ["M9", 393.58, 32.98], ["M9", 383.58, 20.98], ["M9", 383.58, 24.98], ["M9", 383.58, 28.98], ["M9", 383.58, 32.98], ["M9", 393.58, 70.98], ["M9", 393.58, 74.98], ["M9", 393.58, 78.98], ["M9", 393.58, 82.98], ["M9", 383.58, 70.98], ["M9", 383.58, 74.98], ["M9", 383.58, 78.98], ["M9", 383.58, 82.98], ["M9", 393.58, 120.98], ["M9", 393.58, 124.98], ["M9", 393.58, 128.98], ["M9", 393.58, 132.98], ["M9", 383.58, 120.98], ["M9", 383.58, 124.98], ["M9", 383.58, 128.98], ["M9", 383.58, 132.98], ["M9", 393.58, 170.98], ["M9", 393.58, 174.98], ["M9", 393.58, 178.98], ["M9", 393.58, 182.98], ["M9", 383.58, 170.98], ["M9", 383.58, 174.98], ["M9", 383.58, 178.98], ["M9", 383.58, 182.98], ["M9", 443.58, 20.98], ["M9", 443.58, 24.98], ["M9", 443.58, 28.98], ["M9", 443.58, 32.98], ["M9", 433.58, 20.98], ["M9", 433.58, 24.98], ["M9", 433.58, 28.98], ["M9", 433.58, 32.98], ["M9", 443.58, 70.98], ["M9", 443.58, 74.98], ["M9", 443.58, 78.98], ["M9", 443.58, 82.98], ["M9", 433.58, 70.98], ["M9", 433.58, 74.98], ["M9", 433.58, 78.98], ["M9", 433.58, 82.98], ["M9", 443.58, 120.98], ["M9", 443.58, 124.98], ["M9", 443.58, 128.98], ["M9", 443.58, 132.98], ["M9", 433.58, 120.98], ["M9", 433.58, 124.98], ["M9", 433.58, 128.98], ["M9", 433.58, 132.98], ["M9", 443.58, 170.98], ["M9", 443.58, 174.98], ["M9", 443.58, 178.98], ["M9", 443.58, 182.98], ["M9", 433.58, 170.98], ["M9", 433.58, 174.98], ["M9", 433.58, 178.98], ["M9", 433.58, 182.98]]
