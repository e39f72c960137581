# Supply bumps of pws_engine, written by scripts/bump_sources.py from the
# top's DEF (make bumps). Bump rows lie 49 um apart from y = 24 um. In each
# row the bumps of a net stand 43.2 um apart, on its M9 strap nearest that
# place, VDD and VSS alternating, and the next row is shifted by 21.6 um.
# Each bump is a 16 um pad, fed at five points over 16 um of the strap
# under it.
[power]
sources.VDD = [
  ["M9", 8.68, 16.0], ["M9", 8.68, 20.0], ["M9", 8.68, 24.0], ["M9", 8.68, 28.0], ["M9", 8.68, 32.0],
  ["M9", 51.88, 16.0], ["M9", 51.88, 20.0], ["M9", 51.88, 24.0], ["M9", 51.88, 28.0], ["M9", 51.88, 32.0],
  ["M9", 95.08, 16.0], ["M9", 95.08, 20.0], ["M9", 95.08, 24.0], ["M9", 95.08, 28.0], ["M9", 95.08, 32.0],
  ["M9", 138.28, 16.0], ["M9", 138.28, 20.0], ["M9", 138.28, 24.0], ["M9", 138.28, 28.0], ["M9", 138.28, 32.0],
  ["M9", 181.48, 16.0], ["M9", 181.48, 20.0], ["M9", 181.48, 24.0], ["M9", 181.48, 28.0], ["M9", 181.48, 32.0],
  ["M9", 224.68, 16.0], ["M9", 224.68, 20.0], ["M9", 224.68, 24.0], ["M9", 224.68, 28.0], ["M9", 224.68, 32.0],
  ["M9", 267.88, 16.0], ["M9", 267.88, 20.0], ["M9", 267.88, 24.0], ["M9", 267.88, 28.0], ["M9", 267.88, 32.0],
  ["M9", 311.08, 16.0], ["M9", 311.08, 20.0], ["M9", 311.08, 24.0], ["M9", 311.08, 28.0], ["M9", 311.08, 32.0],
  ["M9", 354.28, 16.0], ["M9", 354.28, 20.0], ["M9", 354.28, 24.0], ["M9", 354.28, 28.0], ["M9", 354.28, 32.0],
  ["M9", 397.48, 16.0], ["M9", 397.48, 20.0], ["M9", 397.48, 24.0], ["M9", 397.48, 28.0], ["M9", 397.48, 32.0],
  ["M9", 440.68, 16.0], ["M9", 440.68, 20.0], ["M9", 440.68, 24.0], ["M9", 440.68, 28.0], ["M9", 440.68, 32.0],
  ["M9", 483.88, 16.0], ["M9", 483.88, 20.0], ["M9", 483.88, 24.0], ["M9", 483.88, 28.0], ["M9", 483.88, 32.0],
  ["M9", 527.08, 16.0], ["M9", 527.08, 20.0], ["M9", 527.08, 24.0], ["M9", 527.08, 28.0], ["M9", 527.08, 32.0],
  ["M9", 570.28, 16.0], ["M9", 570.28, 20.0], ["M9", 570.28, 24.0], ["M9", 570.28, 28.0], ["M9", 570.28, 32.0],
  ["M9", 613.48, 16.0], ["M9", 613.48, 20.0], ["M9", 613.48, 24.0], ["M9", 613.48, 28.0], ["M9", 613.48, 32.0],
  ["M9", 656.68, 16.0], ["M9", 656.68, 20.0], ["M9", 656.68, 24.0], ["M9", 656.68, 28.0], ["M9", 656.68, 32.0],
  ["M9", 699.88, 16.0], ["M9", 699.88, 20.0], ["M9", 699.88, 24.0], ["M9", 699.88, 28.0], ["M9", 699.88, 32.0],
  ["M9", 30.28, 65.0], ["M9", 30.28, 69.0], ["M9", 30.28, 73.0], ["M9", 30.28, 77.0], ["M9", 30.28, 81.0],
  ["M9", 73.48, 65.0], ["M9", 73.48, 69.0], ["M9", 73.48, 73.0], ["M9", 73.48, 77.0], ["M9", 73.48, 81.0],
  ["M9", 116.68, 65.0], ["M9", 116.68, 69.0], ["M9", 116.68, 73.0], ["M9", 116.68, 77.0], ["M9", 116.68, 81.0],
  ["M9", 159.88, 65.0], ["M9", 159.88, 69.0], ["M9", 159.88, 73.0], ["M9", 159.88, 77.0], ["M9", 159.88, 81.0],
  ["M9", 203.08, 65.0], ["M9", 203.08, 69.0], ["M9", 203.08, 73.0], ["M9", 203.08, 77.0], ["M9", 203.08, 81.0],
  ["M9", 246.28, 65.0], ["M9", 246.28, 69.0], ["M9", 246.28, 73.0], ["M9", 246.28, 77.0], ["M9", 246.28, 81.0],
  ["M9", 289.48, 65.0], ["M9", 289.48, 69.0], ["M9", 289.48, 73.0], ["M9", 289.48, 77.0], ["M9", 289.48, 81.0],
  ["M9", 332.68, 65.0], ["M9", 332.68, 69.0], ["M9", 332.68, 73.0], ["M9", 332.68, 77.0], ["M9", 332.68, 81.0],
  ["M9", 375.88, 65.0], ["M9", 375.88, 69.0], ["M9", 375.88, 73.0], ["M9", 375.88, 77.0], ["M9", 375.88, 81.0],
  ["M9", 419.08, 65.0], ["M9", 419.08, 69.0], ["M9", 419.08, 73.0], ["M9", 419.08, 77.0], ["M9", 419.08, 81.0],
  ["M9", 462.28, 65.0], ["M9", 462.28, 69.0], ["M9", 462.28, 73.0], ["M9", 462.28, 77.0], ["M9", 462.28, 81.0],
  ["M9", 505.48, 65.0], ["M9", 505.48, 69.0], ["M9", 505.48, 73.0], ["M9", 505.48, 77.0], ["M9", 505.48, 81.0],
  ["M9", 548.68, 65.0], ["M9", 548.68, 69.0], ["M9", 548.68, 73.0], ["M9", 548.68, 77.0], ["M9", 548.68, 81.0],
  ["M9", 591.88, 65.0], ["M9", 591.88, 69.0], ["M9", 591.88, 73.0], ["M9", 591.88, 77.0], ["M9", 591.88, 81.0],
  ["M9", 635.08, 65.0], ["M9", 635.08, 69.0], ["M9", 635.08, 73.0], ["M9", 635.08, 77.0], ["M9", 635.08, 81.0],
  ["M9", 678.28, 65.0], ["M9", 678.28, 69.0], ["M9", 678.28, 73.0], ["M9", 678.28, 77.0], ["M9", 678.28, 81.0],
  ["M9", 8.68, 114.0], ["M9", 8.68, 118.0], ["M9", 8.68, 122.0], ["M9", 8.68, 126.0], ["M9", 8.68, 130.0],
  ["M9", 51.88, 114.0], ["M9", 51.88, 118.0], ["M9", 51.88, 122.0], ["M9", 51.88, 126.0], ["M9", 51.88, 130.0],
  ["M9", 95.08, 114.0], ["M9", 95.08, 118.0], ["M9", 95.08, 122.0], ["M9", 95.08, 126.0], ["M9", 95.08, 130.0],
  ["M9", 138.28, 114.0], ["M9", 138.28, 118.0], ["M9", 138.28, 122.0], ["M9", 138.28, 126.0], ["M9", 138.28, 130.0],
  ["M9", 181.48, 114.0], ["M9", 181.48, 118.0], ["M9", 181.48, 122.0], ["M9", 181.48, 126.0], ["M9", 181.48, 130.0],
  ["M9", 224.68, 114.0], ["M9", 224.68, 118.0], ["M9", 224.68, 122.0], ["M9", 224.68, 126.0], ["M9", 224.68, 130.0],
  ["M9", 267.88, 114.0], ["M9", 267.88, 118.0], ["M9", 267.88, 122.0], ["M9", 267.88, 126.0], ["M9", 267.88, 130.0],
  ["M9", 311.08, 114.0], ["M9", 311.08, 118.0], ["M9", 311.08, 122.0], ["M9", 311.08, 126.0], ["M9", 311.08, 130.0],
  ["M9", 354.28, 114.0], ["M9", 354.28, 118.0], ["M9", 354.28, 122.0], ["M9", 354.28, 126.0], ["M9", 354.28, 130.0],
  ["M9", 397.48, 114.0], ["M9", 397.48, 118.0], ["M9", 397.48, 122.0], ["M9", 397.48, 126.0], ["M9", 397.48, 130.0],
  ["M9", 440.68, 114.0], ["M9", 440.68, 118.0], ["M9", 440.68, 122.0], ["M9", 440.68, 126.0], ["M9", 440.68, 130.0],
  ["M9", 483.88, 114.0], ["M9", 483.88, 118.0], ["M9", 483.88, 122.0], ["M9", 483.88, 126.0], ["M9", 483.88, 130.0],
  ["M9", 527.08, 114.0], ["M9", 527.08, 118.0], ["M9", 527.08, 122.0], ["M9", 527.08, 126.0], ["M9", 527.08, 130.0],
  ["M9", 570.28, 114.0], ["M9", 570.28, 118.0], ["M9", 570.28, 122.0], ["M9", 570.28, 126.0], ["M9", 570.28, 130.0],
  ["M9", 613.48, 114.0], ["M9", 613.48, 118.0], ["M9", 613.48, 122.0], ["M9", 613.48, 126.0], ["M9", 613.48, 130.0],
  ["M9", 656.68, 114.0], ["M9", 656.68, 118.0], ["M9", 656.68, 122.0], ["M9", 656.68, 126.0], ["M9", 656.68, 130.0],
  ["M9", 699.88, 114.0], ["M9", 699.88, 118.0], ["M9", 699.88, 122.0], ["M9", 699.88, 126.0], ["M9", 699.88, 130.0],
  ["M9", 30.28, 163.0], ["M9", 30.28, 167.0], ["M9", 30.28, 171.0], ["M9", 30.28, 175.0], ["M9", 30.28, 179.0],
  ["M9", 73.48, 163.0], ["M9", 73.48, 167.0], ["M9", 73.48, 171.0], ["M9", 73.48, 175.0], ["M9", 73.48, 179.0],
  ["M9", 116.68, 163.0], ["M9", 116.68, 167.0], ["M9", 116.68, 171.0], ["M9", 116.68, 175.0], ["M9", 116.68, 179.0],
  ["M9", 159.88, 163.0], ["M9", 159.88, 167.0], ["M9", 159.88, 171.0], ["M9", 159.88, 175.0], ["M9", 159.88, 179.0],
  ["M9", 203.08, 163.0], ["M9", 203.08, 167.0], ["M9", 203.08, 171.0], ["M9", 203.08, 175.0], ["M9", 203.08, 179.0],
  ["M9", 246.28, 163.0], ["M9", 246.28, 167.0], ["M9", 246.28, 171.0], ["M9", 246.28, 175.0], ["M9", 246.28, 179.0],
  ["M9", 289.48, 163.0], ["M9", 289.48, 167.0], ["M9", 289.48, 171.0], ["M9", 289.48, 175.0], ["M9", 289.48, 179.0],
  ["M9", 332.68, 163.0], ["M9", 332.68, 167.0], ["M9", 332.68, 171.0], ["M9", 332.68, 175.0], ["M9", 332.68, 179.0],
  ["M9", 375.88, 163.0], ["M9", 375.88, 167.0], ["M9", 375.88, 171.0], ["M9", 375.88, 175.0], ["M9", 375.88, 179.0],
  ["M9", 419.08, 163.0], ["M9", 419.08, 167.0], ["M9", 419.08, 171.0], ["M9", 419.08, 175.0], ["M9", 419.08, 179.0],
  ["M9", 462.28, 163.0], ["M9", 462.28, 167.0], ["M9", 462.28, 171.0], ["M9", 462.28, 175.0], ["M9", 462.28, 179.0],
  ["M9", 505.48, 163.0], ["M9", 505.48, 167.0], ["M9", 505.48, 171.0], ["M9", 505.48, 175.0], ["M9", 505.48, 179.0],
  ["M9", 548.68, 163.0], ["M9", 548.68, 167.0], ["M9", 548.68, 171.0], ["M9", 548.68, 175.0], ["M9", 548.68, 179.0],
  ["M9", 591.88, 163.0], ["M9", 591.88, 167.0], ["M9", 591.88, 171.0], ["M9", 591.88, 175.0], ["M9", 591.88, 179.0],
  ["M9", 635.08, 163.0], ["M9", 635.08, 167.0], ["M9", 635.08, 171.0], ["M9", 635.08, 175.0], ["M9", 635.08, 179.0],
  ["M9", 678.28, 163.0], ["M9", 678.28, 167.0], ["M9", 678.28, 171.0], ["M9", 678.28, 175.0], ["M9", 678.28, 179.0],
  ["M9", 8.68, 212.0], ["M9", 8.68, 216.0], ["M9", 8.68, 220.0], ["M9", 8.68, 224.0], ["M9", 8.68, 228.0],
  ["M9", 51.88, 212.0], ["M9", 51.88, 216.0], ["M9", 51.88, 220.0], ["M9", 51.88, 224.0], ["M9", 51.88, 228.0],
  ["M9", 95.08, 212.0], ["M9", 95.08, 216.0], ["M9", 95.08, 220.0], ["M9", 95.08, 224.0], ["M9", 95.08, 228.0],
  ["M9", 138.28, 212.0], ["M9", 138.28, 216.0], ["M9", 138.28, 220.0], ["M9", 138.28, 224.0], ["M9", 138.28, 228.0],
  ["M9", 181.48, 212.0], ["M9", 181.48, 216.0], ["M9", 181.48, 220.0], ["M9", 181.48, 224.0], ["M9", 181.48, 228.0],
  ["M9", 224.68, 212.0], ["M9", 224.68, 216.0], ["M9", 224.68, 220.0], ["M9", 224.68, 224.0], ["M9", 224.68, 228.0],
  ["M9", 267.88, 212.0], ["M9", 267.88, 216.0], ["M9", 267.88, 220.0], ["M9", 267.88, 224.0], ["M9", 267.88, 228.0],
  ["M9", 311.08, 212.0], ["M9", 311.08, 216.0], ["M9", 311.08, 220.0], ["M9", 311.08, 224.0], ["M9", 311.08, 228.0],
  ["M9", 354.28, 212.0], ["M9", 354.28, 216.0], ["M9", 354.28, 220.0], ["M9", 354.28, 224.0], ["M9", 354.28, 228.0],
  ["M9", 397.48, 212.0], ["M9", 397.48, 216.0], ["M9", 397.48, 220.0], ["M9", 397.48, 224.0], ["M9", 397.48, 228.0],
  ["M9", 440.68, 212.0], ["M9", 440.68, 216.0], ["M9", 440.68, 220.0], ["M9", 440.68, 224.0], ["M9", 440.68, 228.0],
  ["M9", 483.88, 212.0], ["M9", 483.88, 216.0], ["M9", 483.88, 220.0], ["M9", 483.88, 224.0], ["M9", 483.88, 228.0],
  ["M9", 527.08, 212.0], ["M9", 527.08, 216.0], ["M9", 527.08, 220.0], ["M9", 527.08, 224.0], ["M9", 527.08, 228.0],
  ["M9", 570.28, 212.0], ["M9", 570.28, 216.0], ["M9", 570.28, 220.0], ["M9", 570.28, 224.0], ["M9", 570.28, 228.0],
  ["M9", 613.48, 212.0], ["M9", 613.48, 216.0], ["M9", 613.48, 220.0], ["M9", 613.48, 224.0], ["M9", 613.48, 228.0],
  ["M9", 656.68, 212.0], ["M9", 656.68, 216.0], ["M9", 656.68, 220.0], ["M9", 656.68, 224.0], ["M9", 656.68, 228.0],
  ["M9", 699.88, 212.0], ["M9", 699.88, 216.0], ["M9", 699.88, 220.0], ["M9", 699.88, 224.0], ["M9", 699.88, 228.0],
  ["M9", 30.28, 261.0], ["M9", 30.28, 265.0], ["M9", 30.28, 269.0], ["M9", 30.28, 273.0], ["M9", 30.28, 277.0],
  ["M9", 73.48, 261.0], ["M9", 73.48, 265.0], ["M9", 73.48, 269.0], ["M9", 73.48, 273.0], ["M9", 73.48, 277.0],
  ["M9", 116.68, 261.0], ["M9", 116.68, 265.0], ["M9", 116.68, 269.0], ["M9", 116.68, 273.0], ["M9", 116.68, 277.0],
  ["M9", 159.88, 261.0], ["M9", 159.88, 265.0], ["M9", 159.88, 269.0], ["M9", 159.88, 273.0], ["M9", 159.88, 277.0],
  ["M9", 203.08, 261.0], ["M9", 203.08, 265.0], ["M9", 203.08, 269.0], ["M9", 203.08, 273.0], ["M9", 203.08, 277.0],
  ["M9", 246.28, 261.0], ["M9", 246.28, 265.0], ["M9", 246.28, 269.0], ["M9", 246.28, 273.0], ["M9", 246.28, 277.0],
  ["M9", 289.48, 261.0], ["M9", 289.48, 265.0], ["M9", 289.48, 269.0], ["M9", 289.48, 273.0], ["M9", 289.48, 277.0],
  ["M9", 332.68, 261.0], ["M9", 332.68, 265.0], ["M9", 332.68, 269.0], ["M9", 332.68, 273.0], ["M9", 332.68, 277.0],
  ["M9", 375.88, 261.0], ["M9", 375.88, 265.0], ["M9", 375.88, 269.0], ["M9", 375.88, 273.0], ["M9", 375.88, 277.0],
  ["M9", 419.08, 261.0], ["M9", 419.08, 265.0], ["M9", 419.08, 269.0], ["M9", 419.08, 273.0], ["M9", 419.08, 277.0],
  ["M9", 462.28, 261.0], ["M9", 462.28, 265.0], ["M9", 462.28, 269.0], ["M9", 462.28, 273.0], ["M9", 462.28, 277.0],
  ["M9", 505.48, 261.0], ["M9", 505.48, 265.0], ["M9", 505.48, 269.0], ["M9", 505.48, 273.0], ["M9", 505.48, 277.0],
  ["M9", 548.68, 261.0], ["M9", 548.68, 265.0], ["M9", 548.68, 269.0], ["M9", 548.68, 273.0], ["M9", 548.68, 277.0],
  ["M9", 591.88, 261.0], ["M9", 591.88, 265.0], ["M9", 591.88, 269.0], ["M9", 591.88, 273.0], ["M9", 591.88, 277.0],
  ["M9", 635.08, 261.0], ["M9", 635.08, 265.0], ["M9", 635.08, 269.0], ["M9", 635.08, 273.0], ["M9", 635.08, 277.0],
  ["M9", 678.28, 261.0], ["M9", 678.28, 265.0], ["M9", 678.28, 269.0], ["M9", 678.28, 273.0], ["M9", 678.28, 277.0],
  ["M9", 8.68, 310.0], ["M9", 8.68, 314.0], ["M9", 8.68, 318.0], ["M9", 8.68, 322.0], ["M9", 8.68, 326.0],
  ["M9", 51.88, 310.0], ["M9", 51.88, 314.0], ["M9", 51.88, 318.0], ["M9", 51.88, 322.0], ["M9", 51.88, 326.0],
  ["M9", 95.08, 310.0], ["M9", 95.08, 314.0], ["M9", 95.08, 318.0], ["M9", 95.08, 322.0], ["M9", 95.08, 326.0],
  ["M9", 138.28, 310.0], ["M9", 138.28, 314.0], ["M9", 138.28, 318.0], ["M9", 138.28, 322.0], ["M9", 138.28, 326.0],
  ["M9", 181.48, 310.0], ["M9", 181.48, 314.0], ["M9", 181.48, 318.0], ["M9", 181.48, 322.0], ["M9", 181.48, 326.0],
  ["M9", 224.68, 310.0], ["M9", 224.68, 314.0], ["M9", 224.68, 318.0], ["M9", 224.68, 322.0], ["M9", 224.68, 326.0],
  ["M9", 267.88, 310.0], ["M9", 267.88, 314.0], ["M9", 267.88, 318.0], ["M9", 267.88, 322.0], ["M9", 267.88, 326.0],
  ["M9", 311.08, 310.0], ["M9", 311.08, 314.0], ["M9", 311.08, 318.0], ["M9", 311.08, 322.0], ["M9", 311.08, 326.0],
  ["M9", 354.28, 310.0], ["M9", 354.28, 314.0], ["M9", 354.28, 318.0], ["M9", 354.28, 322.0], ["M9", 354.28, 326.0],
  ["M9", 397.48, 310.0], ["M9", 397.48, 314.0], ["M9", 397.48, 318.0], ["M9", 397.48, 322.0], ["M9", 397.48, 326.0],
  ["M9", 440.68, 310.0], ["M9", 440.68, 314.0], ["M9", 440.68, 318.0], ["M9", 440.68, 322.0], ["M9", 440.68, 326.0],
  ["M9", 483.88, 310.0], ["M9", 483.88, 314.0], ["M9", 483.88, 318.0], ["M9", 483.88, 322.0], ["M9", 483.88, 326.0],
  ["M9", 527.08, 310.0], ["M9", 527.08, 314.0], ["M9", 527.08, 318.0], ["M9", 527.08, 322.0], ["M9", 527.08, 326.0],
  ["M9", 570.28, 310.0], ["M9", 570.28, 314.0], ["M9", 570.28, 318.0], ["M9", 570.28, 322.0], ["M9", 570.28, 326.0],
  ["M9", 613.48, 310.0], ["M9", 613.48, 314.0], ["M9", 613.48, 318.0], ["M9", 613.48, 322.0], ["M9", 613.48, 326.0],
  ["M9", 656.68, 310.0], ["M9", 656.68, 314.0], ["M9", 656.68, 318.0], ["M9", 656.68, 322.0], ["M9", 656.68, 326.0],
  ["M9", 699.88, 310.0], ["M9", 699.88, 314.0], ["M9", 699.88, 318.0], ["M9", 699.88, 322.0], ["M9", 699.88, 326.0],
]
sources.VSS = [
  ["M9", 26.68, 16.0], ["M9", 26.68, 20.0], ["M9", 26.68, 24.0], ["M9", 26.68, 28.0], ["M9", 26.68, 32.0],
  ["M9", 69.88, 16.0], ["M9", 69.88, 20.0], ["M9", 69.88, 24.0], ["M9", 69.88, 28.0], ["M9", 69.88, 32.0],
  ["M9", 113.08, 16.0], ["M9", 113.08, 20.0], ["M9", 113.08, 24.0], ["M9", 113.08, 28.0], ["M9", 113.08, 32.0],
  ["M9", 156.28, 16.0], ["M9", 156.28, 20.0], ["M9", 156.28, 24.0], ["M9", 156.28, 28.0], ["M9", 156.28, 32.0],
  ["M9", 199.48, 16.0], ["M9", 199.48, 20.0], ["M9", 199.48, 24.0], ["M9", 199.48, 28.0], ["M9", 199.48, 32.0],
  ["M9", 242.68, 16.0], ["M9", 242.68, 20.0], ["M9", 242.68, 24.0], ["M9", 242.68, 28.0], ["M9", 242.68, 32.0],
  ["M9", 285.88, 16.0], ["M9", 285.88, 20.0], ["M9", 285.88, 24.0], ["M9", 285.88, 28.0], ["M9", 285.88, 32.0],
  ["M9", 329.08, 16.0], ["M9", 329.08, 20.0], ["M9", 329.08, 24.0], ["M9", 329.08, 28.0], ["M9", 329.08, 32.0],
  ["M9", 372.28, 16.0], ["M9", 372.28, 20.0], ["M9", 372.28, 24.0], ["M9", 372.28, 28.0], ["M9", 372.28, 32.0],
  ["M9", 415.48, 16.0], ["M9", 415.48, 20.0], ["M9", 415.48, 24.0], ["M9", 415.48, 28.0], ["M9", 415.48, 32.0],
  ["M9", 458.68, 16.0], ["M9", 458.68, 20.0], ["M9", 458.68, 24.0], ["M9", 458.68, 28.0], ["M9", 458.68, 32.0],
  ["M9", 501.88, 16.0], ["M9", 501.88, 20.0], ["M9", 501.88, 24.0], ["M9", 501.88, 28.0], ["M9", 501.88, 32.0],
  ["M9", 545.08, 16.0], ["M9", 545.08, 20.0], ["M9", 545.08, 24.0], ["M9", 545.08, 28.0], ["M9", 545.08, 32.0],
  ["M9", 588.28, 16.0], ["M9", 588.28, 20.0], ["M9", 588.28, 24.0], ["M9", 588.28, 28.0], ["M9", 588.28, 32.0],
  ["M9", 631.48, 16.0], ["M9", 631.48, 20.0], ["M9", 631.48, 24.0], ["M9", 631.48, 28.0], ["M9", 631.48, 32.0],
  ["M9", 674.68, 16.0], ["M9", 674.68, 20.0], ["M9", 674.68, 24.0], ["M9", 674.68, 28.0], ["M9", 674.68, 32.0],
  ["M9", 5.08, 65.0], ["M9", 5.08, 69.0], ["M9", 5.08, 73.0], ["M9", 5.08, 77.0], ["M9", 5.08, 81.0],
  ["M9", 48.28, 65.0], ["M9", 48.28, 69.0], ["M9", 48.28, 73.0], ["M9", 48.28, 77.0], ["M9", 48.28, 81.0],
  ["M9", 91.48, 65.0], ["M9", 91.48, 69.0], ["M9", 91.48, 73.0], ["M9", 91.48, 77.0], ["M9", 91.48, 81.0],
  ["M9", 134.68, 65.0], ["M9", 134.68, 69.0], ["M9", 134.68, 73.0], ["M9", 134.68, 77.0], ["M9", 134.68, 81.0],
  ["M9", 177.88, 65.0], ["M9", 177.88, 69.0], ["M9", 177.88, 73.0], ["M9", 177.88, 77.0], ["M9", 177.88, 81.0],
  ["M9", 221.08, 65.0], ["M9", 221.08, 69.0], ["M9", 221.08, 73.0], ["M9", 221.08, 77.0], ["M9", 221.08, 81.0],
  ["M9", 264.28, 65.0], ["M9", 264.28, 69.0], ["M9", 264.28, 73.0], ["M9", 264.28, 77.0], ["M9", 264.28, 81.0],
  ["M9", 307.48, 65.0], ["M9", 307.48, 69.0], ["M9", 307.48, 73.0], ["M9", 307.48, 77.0], ["M9", 307.48, 81.0],
  ["M9", 350.68, 65.0], ["M9", 350.68, 69.0], ["M9", 350.68, 73.0], ["M9", 350.68, 77.0], ["M9", 350.68, 81.0],
  ["M9", 393.88, 65.0], ["M9", 393.88, 69.0], ["M9", 393.88, 73.0], ["M9", 393.88, 77.0], ["M9", 393.88, 81.0],
  ["M9", 437.08, 65.0], ["M9", 437.08, 69.0], ["M9", 437.08, 73.0], ["M9", 437.08, 77.0], ["M9", 437.08, 81.0],
  ["M9", 480.28, 65.0], ["M9", 480.28, 69.0], ["M9", 480.28, 73.0], ["M9", 480.28, 77.0], ["M9", 480.28, 81.0],
  ["M9", 523.48, 65.0], ["M9", 523.48, 69.0], ["M9", 523.48, 73.0], ["M9", 523.48, 77.0], ["M9", 523.48, 81.0],
  ["M9", 566.68, 65.0], ["M9", 566.68, 69.0], ["M9", 566.68, 73.0], ["M9", 566.68, 77.0], ["M9", 566.68, 81.0],
  ["M9", 609.88, 65.0], ["M9", 609.88, 69.0], ["M9", 609.88, 73.0], ["M9", 609.88, 77.0], ["M9", 609.88, 81.0],
  ["M9", 653.08, 65.0], ["M9", 653.08, 69.0], ["M9", 653.08, 73.0], ["M9", 653.08, 77.0], ["M9", 653.08, 81.0],
  ["M9", 696.28, 65.0], ["M9", 696.28, 69.0], ["M9", 696.28, 73.0], ["M9", 696.28, 77.0], ["M9", 696.28, 81.0],
  ["M9", 26.68, 114.0], ["M9", 26.68, 118.0], ["M9", 26.68, 122.0], ["M9", 26.68, 126.0], ["M9", 26.68, 130.0],
  ["M9", 69.88, 114.0], ["M9", 69.88, 118.0], ["M9", 69.88, 122.0], ["M9", 69.88, 126.0], ["M9", 69.88, 130.0],
  ["M9", 113.08, 114.0], ["M9", 113.08, 118.0], ["M9", 113.08, 122.0], ["M9", 113.08, 126.0], ["M9", 113.08, 130.0],
  ["M9", 156.28, 114.0], ["M9", 156.28, 118.0], ["M9", 156.28, 122.0], ["M9", 156.28, 126.0], ["M9", 156.28, 130.0],
  ["M9", 199.48, 114.0], ["M9", 199.48, 118.0], ["M9", 199.48, 122.0], ["M9", 199.48, 126.0], ["M9", 199.48, 130.0],
  ["M9", 242.68, 114.0], ["M9", 242.68, 118.0], ["M9", 242.68, 122.0], ["M9", 242.68, 126.0], ["M9", 242.68, 130.0],
  ["M9", 285.88, 114.0], ["M9", 285.88, 118.0], ["M9", 285.88, 122.0], ["M9", 285.88, 126.0], ["M9", 285.88, 130.0],
  ["M9", 329.08, 114.0], ["M9", 329.08, 118.0], ["M9", 329.08, 122.0], ["M9", 329.08, 126.0], ["M9", 329.08, 130.0],
  ["M9", 372.28, 114.0], ["M9", 372.28, 118.0], ["M9", 372.28, 122.0], ["M9", 372.28, 126.0], ["M9", 372.28, 130.0],
  ["M9", 415.48, 114.0], ["M9", 415.48, 118.0], ["M9", 415.48, 122.0], ["M9", 415.48, 126.0], ["M9", 415.48, 130.0],
  ["M9", 458.68, 114.0], ["M9", 458.68, 118.0], ["M9", 458.68, 122.0], ["M9", 458.68, 126.0], ["M9", 458.68, 130.0],
  ["M9", 501.88, 114.0], ["M9", 501.88, 118.0], ["M9", 501.88, 122.0], ["M9", 501.88, 126.0], ["M9", 501.88, 130.0],
  ["M9", 545.08, 114.0], ["M9", 545.08, 118.0], ["M9", 545.08, 122.0], ["M9", 545.08, 126.0], ["M9", 545.08, 130.0],
  ["M9", 588.28, 114.0], ["M9", 588.28, 118.0], ["M9", 588.28, 122.0], ["M9", 588.28, 126.0], ["M9", 588.28, 130.0],
  ["M9", 631.48, 114.0], ["M9", 631.48, 118.0], ["M9", 631.48, 122.0], ["M9", 631.48, 126.0], ["M9", 631.48, 130.0],
  ["M9", 674.68, 114.0], ["M9", 674.68, 118.0], ["M9", 674.68, 122.0], ["M9", 674.68, 126.0], ["M9", 674.68, 130.0],
  ["M9", 5.08, 163.0], ["M9", 5.08, 167.0], ["M9", 5.08, 171.0], ["M9", 5.08, 175.0], ["M9", 5.08, 179.0],
  ["M9", 48.28, 163.0], ["M9", 48.28, 167.0], ["M9", 48.28, 171.0], ["M9", 48.28, 175.0], ["M9", 48.28, 179.0],
  ["M9", 91.48, 163.0], ["M9", 91.48, 167.0], ["M9", 91.48, 171.0], ["M9", 91.48, 175.0], ["M9", 91.48, 179.0],
  ["M9", 134.68, 163.0], ["M9", 134.68, 167.0], ["M9", 134.68, 171.0], ["M9", 134.68, 175.0], ["M9", 134.68, 179.0],
  ["M9", 177.88, 163.0], ["M9", 177.88, 167.0], ["M9", 177.88, 171.0], ["M9", 177.88, 175.0], ["M9", 177.88, 179.0],
  ["M9", 221.08, 163.0], ["M9", 221.08, 167.0], ["M9", 221.08, 171.0], ["M9", 221.08, 175.0], ["M9", 221.08, 179.0],
  ["M9", 264.28, 163.0], ["M9", 264.28, 167.0], ["M9", 264.28, 171.0], ["M9", 264.28, 175.0], ["M9", 264.28, 179.0],
  ["M9", 307.48, 163.0], ["M9", 307.48, 167.0], ["M9", 307.48, 171.0], ["M9", 307.48, 175.0], ["M9", 307.48, 179.0],
  ["M9", 350.68, 163.0], ["M9", 350.68, 167.0], ["M9", 350.68, 171.0], ["M9", 350.68, 175.0], ["M9", 350.68, 179.0],
  ["M9", 393.88, 163.0], ["M9", 393.88, 167.0], ["M9", 393.88, 171.0], ["M9", 393.88, 175.0], ["M9", 393.88, 179.0],
  ["M9", 437.08, 163.0], ["M9", 437.08, 167.0], ["M9", 437.08, 171.0], ["M9", 437.08, 175.0], ["M9", 437.08, 179.0],
  ["M9", 480.28, 163.0], ["M9", 480.28, 167.0], ["M9", 480.28, 171.0], ["M9", 480.28, 175.0], ["M9", 480.28, 179.0],
  ["M9", 523.48, 163.0], ["M9", 523.48, 167.0], ["M9", 523.48, 171.0], ["M9", 523.48, 175.0], ["M9", 523.48, 179.0],
  ["M9", 566.68, 163.0], ["M9", 566.68, 167.0], ["M9", 566.68, 171.0], ["M9", 566.68, 175.0], ["M9", 566.68, 179.0],
  ["M9", 609.88, 163.0], ["M9", 609.88, 167.0], ["M9", 609.88, 171.0], ["M9", 609.88, 175.0], ["M9", 609.88, 179.0],
  ["M9", 653.08, 163.0], ["M9", 653.08, 167.0], ["M9", 653.08, 171.0], ["M9", 653.08, 175.0], ["M9", 653.08, 179.0],
  ["M9", 696.28, 163.0], ["M9", 696.28, 167.0], ["M9", 696.28, 171.0], ["M9", 696.28, 175.0], ["M9", 696.28, 179.0],
  ["M9", 26.68, 212.0], ["M9", 26.68, 216.0], ["M9", 26.68, 220.0], ["M9", 26.68, 224.0], ["M9", 26.68, 228.0],
  ["M9", 69.88, 212.0], ["M9", 69.88, 216.0], ["M9", 69.88, 220.0], ["M9", 69.88, 224.0], ["M9", 69.88, 228.0],
  ["M9", 113.08, 212.0], ["M9", 113.08, 216.0], ["M9", 113.08, 220.0], ["M9", 113.08, 224.0], ["M9", 113.08, 228.0],
  ["M9", 156.28, 212.0], ["M9", 156.28, 216.0], ["M9", 156.28, 220.0], ["M9", 156.28, 224.0], ["M9", 156.28, 228.0],
  ["M9", 199.48, 212.0], ["M9", 199.48, 216.0], ["M9", 199.48, 220.0], ["M9", 199.48, 224.0], ["M9", 199.48, 228.0],
  ["M9", 242.68, 212.0], ["M9", 242.68, 216.0], ["M9", 242.68, 220.0], ["M9", 242.68, 224.0], ["M9", 242.68, 228.0],
  ["M9", 285.88, 212.0], ["M9", 285.88, 216.0], ["M9", 285.88, 220.0], ["M9", 285.88, 224.0], ["M9", 285.88, 228.0],
  ["M9", 329.08, 212.0], ["M9", 329.08, 216.0], ["M9", 329.08, 220.0], ["M9", 329.08, 224.0], ["M9", 329.08, 228.0],
  ["M9", 372.28, 212.0], ["M9", 372.28, 216.0], ["M9", 372.28, 220.0], ["M9", 372.28, 224.0], ["M9", 372.28, 228.0],
  ["M9", 415.48, 212.0], ["M9", 415.48, 216.0], ["M9", 415.48, 220.0], ["M9", 415.48, 224.0], ["M9", 415.48, 228.0],
  ["M9", 458.68, 212.0], ["M9", 458.68, 216.0], ["M9", 458.68, 220.0], ["M9", 458.68, 224.0], ["M9", 458.68, 228.0],
  ["M9", 501.88, 212.0], ["M9", 501.88, 216.0], ["M9", 501.88, 220.0], ["M9", 501.88, 224.0], ["M9", 501.88, 228.0],
  ["M9", 545.08, 212.0], ["M9", 545.08, 216.0], ["M9", 545.08, 220.0], ["M9", 545.08, 224.0], ["M9", 545.08, 228.0],
  ["M9", 588.28, 212.0], ["M9", 588.28, 216.0], ["M9", 588.28, 220.0], ["M9", 588.28, 224.0], ["M9", 588.28, 228.0],
  ["M9", 631.48, 212.0], ["M9", 631.48, 216.0], ["M9", 631.48, 220.0], ["M9", 631.48, 224.0], ["M9", 631.48, 228.0],
  ["M9", 674.68, 212.0], ["M9", 674.68, 216.0], ["M9", 674.68, 220.0], ["M9", 674.68, 224.0], ["M9", 674.68, 228.0],
  ["M9", 5.08, 261.0], ["M9", 5.08, 265.0], ["M9", 5.08, 269.0], ["M9", 5.08, 273.0], ["M9", 5.08, 277.0],
  ["M9", 48.28, 261.0], ["M9", 48.28, 265.0], ["M9", 48.28, 269.0], ["M9", 48.28, 273.0], ["M9", 48.28, 277.0],
  ["M9", 91.48, 261.0], ["M9", 91.48, 265.0], ["M9", 91.48, 269.0], ["M9", 91.48, 273.0], ["M9", 91.48, 277.0],
  ["M9", 134.68, 261.0], ["M9", 134.68, 265.0], ["M9", 134.68, 269.0], ["M9", 134.68, 273.0], ["M9", 134.68, 277.0],
  ["M9", 177.88, 261.0], ["M9", 177.88, 265.0], ["M9", 177.88, 269.0], ["M9", 177.88, 273.0], ["M9", 177.88, 277.0],
  ["M9", 221.08, 261.0], ["M9", 221.08, 265.0], ["M9", 221.08, 269.0], ["M9", 221.08, 273.0], ["M9", 221.08, 277.0],
  ["M9", 264.28, 261.0], ["M9", 264.28, 265.0], ["M9", 264.28, 269.0], ["M9", 264.28, 273.0], ["M9", 264.28, 277.0],
  ["M9", 307.48, 261.0], ["M9", 307.48, 265.0], ["M9", 307.48, 269.0], ["M9", 307.48, 273.0], ["M9", 307.48, 277.0],
  ["M9", 350.68, 261.0], ["M9", 350.68, 265.0], ["M9", 350.68, 269.0], ["M9", 350.68, 273.0], ["M9", 350.68, 277.0],
  ["M9", 393.88, 261.0], ["M9", 393.88, 265.0], ["M9", 393.88, 269.0], ["M9", 393.88, 273.0], ["M9", 393.88, 277.0],
  ["M9", 437.08, 261.0], ["M9", 437.08, 265.0], ["M9", 437.08, 269.0], ["M9", 437.08, 273.0], ["M9", 437.08, 277.0],
  ["M9", 480.28, 261.0], ["M9", 480.28, 265.0], ["M9", 480.28, 269.0], ["M9", 480.28, 273.0], ["M9", 480.28, 277.0],
  ["M9", 523.48, 261.0], ["M9", 523.48, 265.0], ["M9", 523.48, 269.0], ["M9", 523.48, 273.0], ["M9", 523.48, 277.0],
  ["M9", 566.68, 261.0], ["M9", 566.68, 265.0], ["M9", 566.68, 269.0], ["M9", 566.68, 273.0], ["M9", 566.68, 277.0],
  ["M9", 609.88, 261.0], ["M9", 609.88, 265.0], ["M9", 609.88, 269.0], ["M9", 609.88, 273.0], ["M9", 609.88, 277.0],
  ["M9", 653.08, 261.0], ["M9", 653.08, 265.0], ["M9", 653.08, 269.0], ["M9", 653.08, 273.0], ["M9", 653.08, 277.0],
  ["M9", 696.28, 261.0], ["M9", 696.28, 265.0], ["M9", 696.28, 269.0], ["M9", 696.28, 273.0], ["M9", 696.28, 277.0],
  ["M9", 26.68, 310.0], ["M9", 26.68, 314.0], ["M9", 26.68, 318.0], ["M9", 26.68, 322.0], ["M9", 26.68, 326.0],
  ["M9", 69.88, 310.0], ["M9", 69.88, 314.0], ["M9", 69.88, 318.0], ["M9", 69.88, 322.0], ["M9", 69.88, 326.0],
  ["M9", 113.08, 310.0], ["M9", 113.08, 314.0], ["M9", 113.08, 318.0], ["M9", 113.08, 322.0], ["M9", 113.08, 326.0],
  ["M9", 156.28, 310.0], ["M9", 156.28, 314.0], ["M9", 156.28, 318.0], ["M9", 156.28, 322.0], ["M9", 156.28, 326.0],
  ["M9", 199.48, 310.0], ["M9", 199.48, 314.0], ["M9", 199.48, 318.0], ["M9", 199.48, 322.0], ["M9", 199.48, 326.0],
  ["M9", 242.68, 310.0], ["M9", 242.68, 314.0], ["M9", 242.68, 318.0], ["M9", 242.68, 322.0], ["M9", 242.68, 326.0],
  ["M9", 285.88, 310.0], ["M9", 285.88, 314.0], ["M9", 285.88, 318.0], ["M9", 285.88, 322.0], ["M9", 285.88, 326.0],
  ["M9", 329.08, 310.0], ["M9", 329.08, 314.0], ["M9", 329.08, 318.0], ["M9", 329.08, 322.0], ["M9", 329.08, 326.0],
  ["M9", 372.28, 310.0], ["M9", 372.28, 314.0], ["M9", 372.28, 318.0], ["M9", 372.28, 322.0], ["M9", 372.28, 326.0],
  ["M9", 415.48, 310.0], ["M9", 415.48, 314.0], ["M9", 415.48, 318.0], ["M9", 415.48, 322.0], ["M9", 415.48, 326.0],
  ["M9", 458.68, 310.0], ["M9", 458.68, 314.0], ["M9", 458.68, 318.0], ["M9", 458.68, 322.0], ["M9", 458.68, 326.0],
  ["M9", 501.88, 310.0], ["M9", 501.88, 314.0], ["M9", 501.88, 318.0], ["M9", 501.88, 322.0], ["M9", 501.88, 326.0],
  ["M9", 545.08, 310.0], ["M9", 545.08, 314.0], ["M9", 545.08, 318.0], ["M9", 545.08, 322.0], ["M9", 545.08, 326.0],
  ["M9", 588.28, 310.0], ["M9", 588.28, 314.0], ["M9", 588.28, 318.0], ["M9", 588.28, 322.0], ["M9", 588.28, 326.0],
  ["M9", 631.48, 310.0], ["M9", 631.48, 314.0], ["M9", 631.48, 318.0], ["M9", 631.48, 322.0], ["M9", 631.48, 326.0],
  ["M9", 674.68, 310.0], ["M9", 674.68, 314.0], ["M9", 674.68, 318.0], ["M9", 674.68, 322.0], ["M9", 674.68, 326.0],
]
