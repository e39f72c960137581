# Supply bumps of pws_engine, written by scripts/bump_sources.py from the
# top's DEF (make bumps). Bump rows lie 49 um apart from y = 24 um; in each
# row the bumps stand on every other M9 strap, VDD and VSS alternating, and
# the next row is shifted by one strap pair. Each bump is a 16 um pad, fed
# at three points along the strap under it.
[power]
sources.VDD = [
  ["M9", 8.28, 18.0], ["M9", 8.28, 24.0], ["M9", 8.28, 30.0], ["M9", 51.48, 18.0], ["M9", 51.48, 24.0], ["M9", 51.48, 30.0],
  ["M9", 94.68, 18.0], ["M9", 94.68, 24.0], ["M9", 94.68, 30.0], ["M9", 137.88, 18.0], ["M9", 137.88, 24.0], ["M9", 137.88, 30.0],
  ["M9", 181.08, 18.0], ["M9", 181.08, 24.0], ["M9", 181.08, 30.0], ["M9", 224.28, 18.0], ["M9", 224.28, 24.0], ["M9", 224.28, 30.0],
  ["M9", 267.48, 18.0], ["M9", 267.48, 24.0], ["M9", 267.48, 30.0], ["M9", 310.68, 18.0], ["M9", 310.68, 24.0], ["M9", 310.68, 30.0],
  ["M9", 353.88, 18.0], ["M9", 353.88, 24.0], ["M9", 353.88, 30.0], ["M9", 397.08, 18.0], ["M9", 397.08, 24.0], ["M9", 397.08, 30.0],
  ["M9", 440.28, 18.0], ["M9", 440.28, 24.0], ["M9", 440.28, 30.0], ["M9", 483.48, 18.0], ["M9", 483.48, 24.0], ["M9", 483.48, 30.0],
  ["M9", 526.68, 18.0], ["M9", 526.68, 24.0], ["M9", 526.68, 30.0], ["M9", 569.88, 18.0], ["M9", 569.88, 24.0], ["M9", 569.88, 30.0],
  ["M9", 613.08, 18.0], ["M9", 613.08, 24.0], ["M9", 613.08, 30.0], ["M9", 656.28, 18.0], ["M9", 656.28, 24.0], ["M9", 656.28, 30.0],
  ["M9", 699.48, 18.0], ["M9", 699.48, 24.0], ["M9", 699.48, 30.0], ["M9", 29.88, 67.0], ["M9", 29.88, 73.0], ["M9", 29.88, 79.0],
  ["M9", 73.08, 67.0], ["M9", 73.08, 73.0], ["M9", 73.08, 79.0], ["M9", 116.28, 67.0], ["M9", 116.28, 73.0], ["M9", 116.28, 79.0],
  ["M9", 159.48, 67.0], ["M9", 159.48, 73.0], ["M9", 159.48, 79.0], ["M9", 202.68, 67.0], ["M9", 202.68, 73.0], ["M9", 202.68, 79.0],
  ["M9", 245.88, 67.0], ["M9", 245.88, 73.0], ["M9", 245.88, 79.0], ["M9", 289.08, 67.0], ["M9", 289.08, 73.0], ["M9", 289.08, 79.0],
  ["M9", 332.28, 67.0], ["M9", 332.28, 73.0], ["M9", 332.28, 79.0], ["M9", 375.48, 67.0], ["M9", 375.48, 73.0], ["M9", 375.48, 79.0],
  ["M9", 418.68, 67.0], ["M9", 418.68, 73.0], ["M9", 418.68, 79.0], ["M9", 461.88, 67.0], ["M9", 461.88, 73.0], ["M9", 461.88, 79.0],
  ["M9", 505.08, 67.0], ["M9", 505.08, 73.0], ["M9", 505.08, 79.0], ["M9", 548.28, 67.0], ["M9", 548.28, 73.0], ["M9", 548.28, 79.0],
  ["M9", 591.48, 67.0], ["M9", 591.48, 73.0], ["M9", 591.48, 79.0], ["M9", 634.68, 67.0], ["M9", 634.68, 73.0], ["M9", 634.68, 79.0],
  ["M9", 677.88, 67.0], ["M9", 677.88, 73.0], ["M9", 677.88, 79.0], ["M9", 8.28, 116.0], ["M9", 8.28, 122.0], ["M9", 8.28, 128.0],
  ["M9", 51.48, 116.0], ["M9", 51.48, 122.0], ["M9", 51.48, 128.0], ["M9", 94.68, 116.0], ["M9", 94.68, 122.0], ["M9", 94.68, 128.0],
  ["M9", 137.88, 116.0], ["M9", 137.88, 122.0], ["M9", 137.88, 128.0], ["M9", 181.08, 116.0], ["M9", 181.08, 122.0], ["M9", 181.08, 128.0],
  ["M9", 224.28, 116.0], ["M9", 224.28, 122.0], ["M9", 224.28, 128.0], ["M9", 267.48, 116.0], ["M9", 267.48, 122.0], ["M9", 267.48, 128.0],
  ["M9", 310.68, 116.0], ["M9", 310.68, 122.0], ["M9", 310.68, 128.0], ["M9", 353.88, 116.0], ["M9", 353.88, 122.0], ["M9", 353.88, 128.0],
  ["M9", 397.08, 116.0], ["M9", 397.08, 122.0], ["M9", 397.08, 128.0], ["M9", 440.28, 116.0], ["M9", 440.28, 122.0], ["M9", 440.28, 128.0],
  ["M9", 483.48, 116.0], ["M9", 483.48, 122.0], ["M9", 483.48, 128.0], ["M9", 526.68, 116.0], ["M9", 526.68, 122.0], ["M9", 526.68, 128.0],
  ["M9", 569.88, 116.0], ["M9", 569.88, 122.0], ["M9", 569.88, 128.0], ["M9", 613.08, 116.0], ["M9", 613.08, 122.0], ["M9", 613.08, 128.0],
  ["M9", 656.28, 116.0], ["M9", 656.28, 122.0], ["M9", 656.28, 128.0], ["M9", 699.48, 116.0], ["M9", 699.48, 122.0], ["M9", 699.48, 128.0],
  ["M9", 29.88, 165.0], ["M9", 29.88, 171.0], ["M9", 29.88, 177.0], ["M9", 73.08, 165.0], ["M9", 73.08, 171.0], ["M9", 73.08, 177.0],
  ["M9", 116.28, 165.0], ["M9", 116.28, 171.0], ["M9", 116.28, 177.0], ["M9", 159.48, 165.0], ["M9", 159.48, 171.0], ["M9", 159.48, 177.0],
  ["M9", 202.68, 165.0], ["M9", 202.68, 171.0], ["M9", 202.68, 177.0], ["M9", 245.88, 165.0], ["M9", 245.88, 171.0], ["M9", 245.88, 177.0],
  ["M9", 289.08, 165.0], ["M9", 289.08, 171.0], ["M9", 289.08, 177.0], ["M9", 332.28, 165.0], ["M9", 332.28, 171.0], ["M9", 332.28, 177.0],
  ["M9", 375.48, 165.0], ["M9", 375.48, 171.0], ["M9", 375.48, 177.0], ["M9", 418.68, 165.0], ["M9", 418.68, 171.0], ["M9", 418.68, 177.0],
  ["M9", 461.88, 165.0], ["M9", 461.88, 171.0], ["M9", 461.88, 177.0], ["M9", 505.08, 165.0], ["M9", 505.08, 171.0], ["M9", 505.08, 177.0],
  ["M9", 548.28, 165.0], ["M9", 548.28, 171.0], ["M9", 548.28, 177.0], ["M9", 591.48, 165.0], ["M9", 591.48, 171.0], ["M9", 591.48, 177.0],
  ["M9", 634.68, 165.0], ["M9", 634.68, 171.0], ["M9", 634.68, 177.0], ["M9", 677.88, 165.0], ["M9", 677.88, 171.0], ["M9", 677.88, 177.0],
  ["M9", 8.28, 214.0], ["M9", 8.28, 220.0], ["M9", 8.28, 226.0], ["M9", 51.48, 214.0], ["M9", 51.48, 220.0], ["M9", 51.48, 226.0],
  ["M9", 94.68, 214.0], ["M9", 94.68, 220.0], ["M9", 94.68, 226.0], ["M9", 137.88, 214.0], ["M9", 137.88, 220.0], ["M9", 137.88, 226.0],
  ["M9", 181.08, 214.0], ["M9", 181.08, 220.0], ["M9", 181.08, 226.0], ["M9", 224.28, 214.0], ["M9", 224.28, 220.0], ["M9", 224.28, 226.0],
  ["M9", 267.48, 214.0], ["M9", 267.48, 220.0], ["M9", 267.48, 226.0], ["M9", 310.68, 214.0], ["M9", 310.68, 220.0], ["M9", 310.68, 226.0],
  ["M9", 353.88, 214.0], ["M9", 353.88, 220.0], ["M9", 353.88, 226.0], ["M9", 397.08, 214.0], ["M9", 397.08, 220.0], ["M9", 397.08, 226.0],
  ["M9", 440.28, 214.0], ["M9", 440.28, 220.0], ["M9", 440.28, 226.0], ["M9", 483.48, 214.0], ["M9", 483.48, 220.0], ["M9", 483.48, 226.0],
  ["M9", 526.68, 214.0], ["M9", 526.68, 220.0], ["M9", 526.68, 226.0], ["M9", 569.88, 214.0], ["M9", 569.88, 220.0], ["M9", 569.88, 226.0],
  ["M9", 613.08, 214.0], ["M9", 613.08, 220.0], ["M9", 613.08, 226.0], ["M9", 656.28, 214.0], ["M9", 656.28, 220.0], ["M9", 656.28, 226.0],
  ["M9", 699.48, 214.0], ["M9", 699.48, 220.0], ["M9", 699.48, 226.0], ["M9", 29.88, 263.0], ["M9", 29.88, 269.0], ["M9", 29.88, 275.0],
  ["M9", 73.08, 263.0], ["M9", 73.08, 269.0], ["M9", 73.08, 275.0], ["M9", 116.28, 263.0], ["M9", 116.28, 269.0], ["M9", 116.28, 275.0],
  ["M9", 159.48, 263.0], ["M9", 159.48, 269.0], ["M9", 159.48, 275.0], ["M9", 202.68, 263.0], ["M9", 202.68, 269.0], ["M9", 202.68, 275.0],
  ["M9", 245.88, 263.0], ["M9", 245.88, 269.0], ["M9", 245.88, 275.0], ["M9", 289.08, 263.0], ["M9", 289.08, 269.0], ["M9", 289.08, 275.0],
  ["M9", 332.28, 263.0], ["M9", 332.28, 269.0], ["M9", 332.28, 275.0], ["M9", 375.48, 263.0], ["M9", 375.48, 269.0], ["M9", 375.48, 275.0],
  ["M9", 418.68, 263.0], ["M9", 418.68, 269.0], ["M9", 418.68, 275.0], ["M9", 461.88, 263.0], ["M9", 461.88, 269.0], ["M9", 461.88, 275.0],
  ["M9", 505.08, 263.0], ["M9", 505.08, 269.0], ["M9", 505.08, 275.0], ["M9", 548.28, 263.0], ["M9", 548.28, 269.0], ["M9", 548.28, 275.0],
  ["M9", 591.48, 263.0], ["M9", 591.48, 269.0], ["M9", 591.48, 275.0], ["M9", 634.68, 263.0], ["M9", 634.68, 269.0], ["M9", 634.68, 275.0],
  ["M9", 677.88, 263.0], ["M9", 677.88, 269.0], ["M9", 677.88, 275.0], ["M9", 8.28, 312.0], ["M9", 8.28, 318.0], ["M9", 8.28, 324.0],
  ["M9", 51.48, 312.0], ["M9", 51.48, 318.0], ["M9", 51.48, 324.0], ["M9", 94.68, 312.0], ["M9", 94.68, 318.0], ["M9", 94.68, 324.0],
  ["M9", 137.88, 312.0], ["M9", 137.88, 318.0], ["M9", 137.88, 324.0], ["M9", 181.08, 312.0], ["M9", 181.08, 318.0], ["M9", 181.08, 324.0],
  ["M9", 224.28, 312.0], ["M9", 224.28, 318.0], ["M9", 224.28, 324.0], ["M9", 267.48, 312.0], ["M9", 267.48, 318.0], ["M9", 267.48, 324.0],
  ["M9", 310.68, 312.0], ["M9", 310.68, 318.0], ["M9", 310.68, 324.0], ["M9", 353.88, 312.0], ["M9", 353.88, 318.0], ["M9", 353.88, 324.0],
  ["M9", 397.08, 312.0], ["M9", 397.08, 318.0], ["M9", 397.08, 324.0], ["M9", 440.28, 312.0], ["M9", 440.28, 318.0], ["M9", 440.28, 324.0],
  ["M9", 483.48, 312.0], ["M9", 483.48, 318.0], ["M9", 483.48, 324.0], ["M9", 526.68, 312.0], ["M9", 526.68, 318.0], ["M9", 526.68, 324.0],
  ["M9", 569.88, 312.0], ["M9", 569.88, 318.0], ["M9", 569.88, 324.0], ["M9", 613.08, 312.0], ["M9", 613.08, 318.0], ["M9", 613.08, 324.0],
  ["M9", 656.28, 312.0], ["M9", 656.28, 318.0], ["M9", 656.28, 324.0], ["M9", 699.48, 312.0], ["M9", 699.48, 318.0], ["M9", 699.48, 324.0],
]
sources.VSS = [
  ["M9", 26.68, 18.0], ["M9", 26.68, 24.0], ["M9", 26.68, 30.0], ["M9", 69.88, 18.0], ["M9", 69.88, 24.0], ["M9", 69.88, 30.0],
  ["M9", 113.08, 18.0], ["M9", 113.08, 24.0], ["M9", 113.08, 30.0], ["M9", 156.28, 18.0], ["M9", 156.28, 24.0], ["M9", 156.28, 30.0],
  ["M9", 199.48, 18.0], ["M9", 199.48, 24.0], ["M9", 199.48, 30.0], ["M9", 242.68, 18.0], ["M9", 242.68, 24.0], ["M9", 242.68, 30.0],
  ["M9", 285.88, 18.0], ["M9", 285.88, 24.0], ["M9", 285.88, 30.0], ["M9", 329.08, 18.0], ["M9", 329.08, 24.0], ["M9", 329.08, 30.0],
  ["M9", 372.28, 18.0], ["M9", 372.28, 24.0], ["M9", 372.28, 30.0], ["M9", 415.48, 18.0], ["M9", 415.48, 24.0], ["M9", 415.48, 30.0],
  ["M9", 458.68, 18.0], ["M9", 458.68, 24.0], ["M9", 458.68, 30.0], ["M9", 501.88, 18.0], ["M9", 501.88, 24.0], ["M9", 501.88, 30.0],
  ["M9", 545.08, 18.0], ["M9", 545.08, 24.0], ["M9", 545.08, 30.0], ["M9", 588.28, 18.0], ["M9", 588.28, 24.0], ["M9", 588.28, 30.0],
  ["M9", 631.48, 18.0], ["M9", 631.48, 24.0], ["M9", 631.48, 30.0], ["M9", 674.68, 18.0], ["M9", 674.68, 24.0], ["M9", 674.68, 30.0],
  ["M9", 5.08, 67.0], ["M9", 5.08, 73.0], ["M9", 5.08, 79.0], ["M9", 48.28, 67.0], ["M9", 48.28, 73.0], ["M9", 48.28, 79.0],
  ["M9", 91.48, 67.0], ["M9", 91.48, 73.0], ["M9", 91.48, 79.0], ["M9", 134.68, 67.0], ["M9", 134.68, 73.0], ["M9", 134.68, 79.0],
  ["M9", 177.88, 67.0], ["M9", 177.88, 73.0], ["M9", 177.88, 79.0], ["M9", 221.08, 67.0], ["M9", 221.08, 73.0], ["M9", 221.08, 79.0],
  ["M9", 264.28, 67.0], ["M9", 264.28, 73.0], ["M9", 264.28, 79.0], ["M9", 307.48, 67.0], ["M9", 307.48, 73.0], ["M9", 307.48, 79.0],
  ["M9", 350.68, 67.0], ["M9", 350.68, 73.0], ["M9", 350.68, 79.0], ["M9", 393.88, 67.0], ["M9", 393.88, 73.0], ["M9", 393.88, 79.0],
  ["M9", 437.08, 67.0], ["M9", 437.08, 73.0], ["M9", 437.08, 79.0], ["M9", 480.28, 67.0], ["M9", 480.28, 73.0], ["M9", 480.28, 79.0],
  ["M9", 523.48, 67.0], ["M9", 523.48, 73.0], ["M9", 523.48, 79.0], ["M9", 566.68, 67.0], ["M9", 566.68, 73.0], ["M9", 566.68, 79.0],
  ["M9", 609.88, 67.0], ["M9", 609.88, 73.0], ["M9", 609.88, 79.0], ["M9", 653.08, 67.0], ["M9", 653.08, 73.0], ["M9", 653.08, 79.0],
  ["M9", 696.28, 67.0], ["M9", 696.28, 73.0], ["M9", 696.28, 79.0], ["M9", 26.68, 116.0], ["M9", 26.68, 122.0], ["M9", 26.68, 128.0],
  ["M9", 69.88, 116.0], ["M9", 69.88, 122.0], ["M9", 69.88, 128.0], ["M9", 113.08, 116.0], ["M9", 113.08, 122.0], ["M9", 113.08, 128.0],
  ["M9", 156.28, 116.0], ["M9", 156.28, 122.0], ["M9", 156.28, 128.0], ["M9", 199.48, 116.0], ["M9", 199.48, 122.0], ["M9", 199.48, 128.0],
  ["M9", 242.68, 116.0], ["M9", 242.68, 122.0], ["M9", 242.68, 128.0], ["M9", 285.88, 116.0], ["M9", 285.88, 122.0], ["M9", 285.88, 128.0],
  ["M9", 329.08, 116.0], ["M9", 329.08, 122.0], ["M9", 329.08, 128.0], ["M9", 372.28, 116.0], ["M9", 372.28, 122.0], ["M9", 372.28, 128.0],
  ["M9", 415.48, 116.0], ["M9", 415.48, 122.0], ["M9", 415.48, 128.0], ["M9", 458.68, 116.0], ["M9", 458.68, 122.0], ["M9", 458.68, 128.0],
  ["M9", 501.88, 116.0], ["M9", 501.88, 122.0], ["M9", 501.88, 128.0], ["M9", 545.08, 116.0], ["M9", 545.08, 122.0], ["M9", 545.08, 128.0],
  ["M9", 588.28, 116.0], ["M9", 588.28, 122.0], ["M9", 588.28, 128.0], ["M9", 631.48, 116.0], ["M9", 631.48, 122.0], ["M9", 631.48, 128.0],
  ["M9", 674.68, 116.0], ["M9", 674.68, 122.0], ["M9", 674.68, 128.0], ["M9", 5.08, 165.0], ["M9", 5.08, 171.0], ["M9", 5.08, 177.0],
  ["M9", 48.28, 165.0], ["M9", 48.28, 171.0], ["M9", 48.28, 177.0], ["M9", 91.48, 165.0], ["M9", 91.48, 171.0], ["M9", 91.48, 177.0],
  ["M9", 134.68, 165.0], ["M9", 134.68, 171.0], ["M9", 134.68, 177.0], ["M9", 177.88, 165.0], ["M9", 177.88, 171.0], ["M9", 177.88, 177.0],
  ["M9", 221.08, 165.0], ["M9", 221.08, 171.0], ["M9", 221.08, 177.0], ["M9", 264.28, 165.0], ["M9", 264.28, 171.0], ["M9", 264.28, 177.0],
  ["M9", 307.48, 165.0], ["M9", 307.48, 171.0], ["M9", 307.48, 177.0], ["M9", 350.68, 165.0], ["M9", 350.68, 171.0], ["M9", 350.68, 177.0],
  ["M9", 393.88, 165.0], ["M9", 393.88, 171.0], ["M9", 393.88, 177.0], ["M9", 437.08, 165.0], ["M9", 437.08, 171.0], ["M9", 437.08, 177.0],
  ["M9", 480.28, 165.0], ["M9", 480.28, 171.0], ["M9", 480.28, 177.0], ["M9", 523.48, 165.0], ["M9", 523.48, 171.0], ["M9", 523.48, 177.0],
  ["M9", 566.68, 165.0], ["M9", 566.68, 171.0], ["M9", 566.68, 177.0], ["M9", 609.88, 165.0], ["M9", 609.88, 171.0], ["M9", 609.88, 177.0],
  ["M9", 653.08, 165.0], ["M9", 653.08, 171.0], ["M9", 653.08, 177.0], ["M9", 696.28, 165.0], ["M9", 696.28, 171.0], ["M9", 696.28, 177.0],
  ["M9", 26.68, 214.0], ["M9", 26.68, 220.0], ["M9", 26.68, 226.0], ["M9", 69.88, 214.0], ["M9", 69.88, 220.0], ["M9", 69.88, 226.0],
  ["M9", 113.08, 214.0], ["M9", 113.08, 220.0], ["M9", 113.08, 226.0], ["M9", 156.28, 214.0], ["M9", 156.28, 220.0], ["M9", 156.28, 226.0],
  ["M9", 199.48, 214.0], ["M9", 199.48, 220.0], ["M9", 199.48, 226.0], ["M9", 242.68, 214.0], ["M9", 242.68, 220.0], ["M9", 242.68, 226.0],
  ["M9", 285.88, 214.0], ["M9", 285.88, 220.0], ["M9", 285.88, 226.0], ["M9", 329.08, 214.0], ["M9", 329.08, 220.0], ["M9", 329.08, 226.0],
  ["M9", 372.28, 214.0], ["M9", 372.28, 220.0], ["M9", 372.28, 226.0], ["M9", 415.48, 214.0], ["M9", 415.48, 220.0], ["M9", 415.48, 226.0],
  ["M9", 458.68, 214.0], ["M9", 458.68, 220.0], ["M9", 458.68, 226.0], ["M9", 501.88, 214.0], ["M9", 501.88, 220.0], ["M9", 501.88, 226.0],
  ["M9", 545.08, 214.0], ["M9", 545.08, 220.0], ["M9", 545.08, 226.0], ["M9", 588.28, 214.0], ["M9", 588.28, 220.0], ["M9", 588.28, 226.0],
  ["M9", 631.48, 214.0], ["M9", 631.48, 220.0], ["M9", 631.48, 226.0], ["M9", 674.68, 214.0], ["M9", 674.68, 220.0], ["M9", 674.68, 226.0],
  ["M9", 5.08, 263.0], ["M9", 5.08, 269.0], ["M9", 5.08, 275.0], ["M9", 48.28, 263.0], ["M9", 48.28, 269.0], ["M9", 48.28, 275.0],
  ["M9", 91.48, 263.0], ["M9", 91.48, 269.0], ["M9", 91.48, 275.0], ["M9", 134.68, 263.0], ["M9", 134.68, 269.0], ["M9", 134.68, 275.0],
  ["M9", 177.88, 263.0], ["M9", 177.88, 269.0], ["M9", 177.88, 275.0], ["M9", 221.08, 263.0], ["M9", 221.08, 269.0], ["M9", 221.08, 275.0],
  ["M9", 264.28, 263.0], ["M9", 264.28, 269.0], ["M9", 264.28, 275.0], ["M9", 307.48, 263.0], ["M9", 307.48, 269.0], ["M9", 307.48, 275.0],
  ["M9", 350.68, 263.0], ["M9", 350.68, 269.0], ["M9", 350.68, 275.0], ["M9", 393.88, 263.0], ["M9", 393.88, 269.0], ["M9", 393.88, 275.0],
  ["M9", 437.08, 263.0], ["M9", 437.08, 269.0], ["M9", 437.08, 275.0], ["M9", 480.28, 263.0], ["M9", 480.28, 269.0], ["M9", 480.28, 275.0],
  ["M9", 523.48, 263.0], ["M9", 523.48, 269.0], ["M9", 523.48, 275.0], ["M9", 566.68, 263.0], ["M9", 566.68, 269.0], ["M9", 566.68, 275.0],
  ["M9", 609.88, 263.0], ["M9", 609.88, 269.0], ["M9", 609.88, 275.0], ["M9", 653.08, 263.0], ["M9", 653.08, 269.0], ["M9", 653.08, 275.0],
  ["M9", 696.28, 263.0], ["M9", 696.28, 269.0], ["M9", 696.28, 275.0], ["M9", 26.68, 312.0], ["M9", 26.68, 318.0], ["M9", 26.68, 324.0],
  ["M9", 69.88, 312.0], ["M9", 69.88, 318.0], ["M9", 69.88, 324.0], ["M9", 113.08, 312.0], ["M9", 113.08, 318.0], ["M9", 113.08, 324.0],
  ["M9", 156.28, 312.0], ["M9", 156.28, 318.0], ["M9", 156.28, 324.0], ["M9", 199.48, 312.0], ["M9", 199.48, 318.0], ["M9", 199.48, 324.0],
  ["M9", 242.68, 312.0], ["M9", 242.68, 318.0], ["M9", 242.68, 324.0], ["M9", 285.88, 312.0], ["M9", 285.88, 318.0], ["M9", 285.88, 324.0],
  ["M9", 329.08, 312.0], ["M9", 329.08, 318.0], ["M9", 329.08, 324.0], ["M9", 372.28, 312.0], ["M9", 372.28, 318.0], ["M9", 372.28, 324.0],
  ["M9", 415.48, 312.0], ["M9", 415.48, 318.0], ["M9", 415.48, 324.0], ["M9", 458.68, 312.0], ["M9", 458.68, 318.0], ["M9", 458.68, 324.0],
  ["M9", 501.88, 312.0], ["M9", 501.88, 318.0], ["M9", 501.88, 324.0], ["M9", 545.08, 312.0], ["M9", 545.08, 318.0], ["M9", 545.08, 324.0],
  ["M9", 588.28, 312.0], ["M9", 588.28, 318.0], ["M9", 588.28, 324.0], ["M9", 631.48, 312.0], ["M9", 631.48, 318.0], ["M9", 631.48, 324.0],
  ["M9", 674.68, 312.0], ["M9", 674.68, 318.0], ["M9", 674.68, 324.0],
]
