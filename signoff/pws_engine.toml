include = "signoff/pws_engine.limits.toml"
design = "designs/pws_engine.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/pws_engine/results/asap7/pws_engine/base/1_2_yosys.v"
def = "build/pws_engine/results/asap7/pws_engine/base/6_final.def"
gds = "build/pws_engine/results/asap7/pws_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pws_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pws_engine.sdc"]

# scan ports, which only the layout connects
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "pws_slice"
lef = "build/pws_slice/views/pws_slice.lef"
gds = "build/pws_slice/results/asap7/pws_slice/base/6_final.gds"
lib = { slow = "build/pws_slice/views/pws_slice_slow.lib", typical = "build/pws_slice/views/pws_slice_typical.lib", fast = "build/pws_slice/views/pws_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain and used as a synchronous reset"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "u_slice_*/scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the slices' scan inputs, which the RTL ties low, join the top's chains there"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each core scan chain leaves the top's tree for a slice's gated tree"

# Supply bumps
# Bump rows lie 49 um apart from y = 24 um. In each row the bumps stand on
# every other M9 strap, VDD and VSS alternating, and the next row is
# shifted by one strap pair. Each bump is a 16 um pad, fed at three points
# along the strap under it.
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
  ["M9", 699.48, 18.0], ["M9", 699.48, 24.0], ["M9", 699.48, 30.0], ["M9", 742.68, 18.0], ["M9", 742.68, 24.0], ["M9", 742.68, 30.0],
  ["M9", 785.88, 18.0], ["M9", 785.88, 24.0], ["M9", 785.88, 30.0],
  ["M9", 29.88, 67.0], ["M9", 29.88, 73.0], ["M9", 29.88, 79.0], ["M9", 73.08, 67.0], ["M9", 73.08, 73.0], ["M9", 73.08, 79.0],
  ["M9", 116.28, 67.0], ["M9", 116.28, 73.0], ["M9", 116.28, 79.0], ["M9", 159.48, 67.0], ["M9", 159.48, 73.0], ["M9", 159.48, 79.0],
  ["M9", 202.68, 67.0], ["M9", 202.68, 73.0], ["M9", 202.68, 79.0], ["M9", 245.88, 67.0], ["M9", 245.88, 73.0], ["M9", 245.88, 79.0],
  ["M9", 289.08, 67.0], ["M9", 289.08, 73.0], ["M9", 289.08, 79.0], ["M9", 332.28, 67.0], ["M9", 332.28, 73.0], ["M9", 332.28, 79.0],
  ["M9", 375.48, 67.0], ["M9", 375.48, 73.0], ["M9", 375.48, 79.0], ["M9", 418.68, 67.0], ["M9", 418.68, 73.0], ["M9", 418.68, 79.0],
  ["M9", 461.88, 67.0], ["M9", 461.88, 73.0], ["M9", 461.88, 79.0], ["M9", 505.08, 67.0], ["M9", 505.08, 73.0], ["M9", 505.08, 79.0],
  ["M9", 548.28, 67.0], ["M9", 548.28, 73.0], ["M9", 548.28, 79.0], ["M9", 591.48, 67.0], ["M9", 591.48, 73.0], ["M9", 591.48, 79.0],
  ["M9", 634.68, 67.0], ["M9", 634.68, 73.0], ["M9", 634.68, 79.0], ["M9", 677.88, 67.0], ["M9", 677.88, 73.0], ["M9", 677.88, 79.0],
  ["M9", 721.08, 67.0], ["M9", 721.08, 73.0], ["M9", 721.08, 79.0], ["M9", 764.28, 67.0], ["M9", 764.28, 73.0], ["M9", 764.28, 79.0],
  ["M9", 8.28, 116.0], ["M9", 8.28, 122.0], ["M9", 8.28, 128.0], ["M9", 51.48, 116.0], ["M9", 51.48, 122.0], ["M9", 51.48, 128.0],
  ["M9", 94.68, 116.0], ["M9", 94.68, 122.0], ["M9", 94.68, 128.0], ["M9", 137.88, 116.0], ["M9", 137.88, 122.0], ["M9", 137.88, 128.0],
  ["M9", 181.08, 116.0], ["M9", 181.08, 122.0], ["M9", 181.08, 128.0], ["M9", 224.28, 116.0], ["M9", 224.28, 122.0], ["M9", 224.28, 128.0],
  ["M9", 267.48, 116.0], ["M9", 267.48, 122.0], ["M9", 267.48, 128.0], ["M9", 310.68, 116.0], ["M9", 310.68, 122.0], ["M9", 310.68, 128.0],
  ["M9", 353.88, 116.0], ["M9", 353.88, 122.0], ["M9", 353.88, 128.0], ["M9", 397.08, 116.0], ["M9", 397.08, 122.0], ["M9", 397.08, 128.0],
  ["M9", 440.28, 116.0], ["M9", 440.28, 122.0], ["M9", 440.28, 128.0], ["M9", 483.48, 116.0], ["M9", 483.48, 122.0], ["M9", 483.48, 128.0],
  ["M9", 526.68, 116.0], ["M9", 526.68, 122.0], ["M9", 526.68, 128.0], ["M9", 569.88, 116.0], ["M9", 569.88, 122.0], ["M9", 569.88, 128.0],
  ["M9", 613.08, 116.0], ["M9", 613.08, 122.0], ["M9", 613.08, 128.0], ["M9", 656.28, 116.0], ["M9", 656.28, 122.0], ["M9", 656.28, 128.0],
  ["M9", 699.48, 116.0], ["M9", 699.48, 122.0], ["M9", 699.48, 128.0], ["M9", 742.68, 116.0], ["M9", 742.68, 122.0], ["M9", 742.68, 128.0],
  ["M9", 785.88, 116.0], ["M9", 785.88, 122.0], ["M9", 785.88, 128.0],
  ["M9", 29.88, 165.0], ["M9", 29.88, 171.0], ["M9", 29.88, 177.0], ["M9", 73.08, 165.0], ["M9", 73.08, 171.0], ["M9", 73.08, 177.0],
  ["M9", 116.28, 165.0], ["M9", 116.28, 171.0], ["M9", 116.28, 177.0], ["M9", 159.48, 165.0], ["M9", 159.48, 171.0], ["M9", 159.48, 177.0],
  ["M9", 202.68, 165.0], ["M9", 202.68, 171.0], ["M9", 202.68, 177.0], ["M9", 245.88, 165.0], ["M9", 245.88, 171.0], ["M9", 245.88, 177.0],
  ["M9", 289.08, 165.0], ["M9", 289.08, 171.0], ["M9", 289.08, 177.0], ["M9", 332.28, 165.0], ["M9", 332.28, 171.0], ["M9", 332.28, 177.0],
  ["M9", 375.48, 165.0], ["M9", 375.48, 171.0], ["M9", 375.48, 177.0], ["M9", 418.68, 165.0], ["M9", 418.68, 171.0], ["M9", 418.68, 177.0],
  ["M9", 461.88, 165.0], ["M9", 461.88, 171.0], ["M9", 461.88, 177.0], ["M9", 505.08, 165.0], ["M9", 505.08, 171.0], ["M9", 505.08, 177.0],
  ["M9", 548.28, 165.0], ["M9", 548.28, 171.0], ["M9", 548.28, 177.0], ["M9", 591.48, 165.0], ["M9", 591.48, 171.0], ["M9", 591.48, 177.0],
  ["M9", 634.68, 165.0], ["M9", 634.68, 171.0], ["M9", 634.68, 177.0], ["M9", 677.88, 165.0], ["M9", 677.88, 171.0], ["M9", 677.88, 177.0],
  ["M9", 721.08, 165.0], ["M9", 721.08, 171.0], ["M9", 721.08, 177.0], ["M9", 764.28, 165.0], ["M9", 764.28, 171.0], ["M9", 764.28, 177.0],
  ["M9", 8.28, 214.0], ["M9", 8.28, 220.0], ["M9", 8.28, 226.0], ["M9", 51.48, 214.0], ["M9", 51.48, 220.0], ["M9", 51.48, 226.0],
  ["M9", 94.68, 214.0], ["M9", 94.68, 220.0], ["M9", 94.68, 226.0], ["M9", 137.88, 214.0], ["M9", 137.88, 220.0], ["M9", 137.88, 226.0],
  ["M9", 181.08, 214.0], ["M9", 181.08, 220.0], ["M9", 181.08, 226.0], ["M9", 224.28, 214.0], ["M9", 224.28, 220.0], ["M9", 224.28, 226.0],
  ["M9", 267.48, 214.0], ["M9", 267.48, 220.0], ["M9", 267.48, 226.0], ["M9", 310.68, 214.0], ["M9", 310.68, 220.0], ["M9", 310.68, 226.0],
  ["M9", 353.88, 214.0], ["M9", 353.88, 220.0], ["M9", 353.88, 226.0], ["M9", 397.08, 214.0], ["M9", 397.08, 220.0], ["M9", 397.08, 226.0],
  ["M9", 440.28, 214.0], ["M9", 440.28, 220.0], ["M9", 440.28, 226.0], ["M9", 483.48, 214.0], ["M9", 483.48, 220.0], ["M9", 483.48, 226.0],
  ["M9", 526.68, 214.0], ["M9", 526.68, 220.0], ["M9", 526.68, 226.0], ["M9", 569.88, 214.0], ["M9", 569.88, 220.0], ["M9", 569.88, 226.0],
  ["M9", 613.08, 214.0], ["M9", 613.08, 220.0], ["M9", 613.08, 226.0], ["M9", 656.28, 214.0], ["M9", 656.28, 220.0], ["M9", 656.28, 226.0],
  ["M9", 699.48, 214.0], ["M9", 699.48, 220.0], ["M9", 699.48, 226.0], ["M9", 742.68, 214.0], ["M9", 742.68, 220.0], ["M9", 742.68, 226.0],
  ["M9", 785.88, 214.0], ["M9", 785.88, 220.0], ["M9", 785.88, 226.0],
  ["M9", 29.88, 263.0], ["M9", 29.88, 269.0], ["M9", 29.88, 275.0], ["M9", 73.08, 263.0], ["M9", 73.08, 269.0], ["M9", 73.08, 275.0],
  ["M9", 116.28, 263.0], ["M9", 116.28, 269.0], ["M9", 116.28, 275.0], ["M9", 159.48, 263.0], ["M9", 159.48, 269.0], ["M9", 159.48, 275.0],
  ["M9", 202.68, 263.0], ["M9", 202.68, 269.0], ["M9", 202.68, 275.0], ["M9", 245.88, 263.0], ["M9", 245.88, 269.0], ["M9", 245.88, 275.0],
  ["M9", 289.08, 263.0], ["M9", 289.08, 269.0], ["M9", 289.08, 275.0], ["M9", 332.28, 263.0], ["M9", 332.28, 269.0], ["M9", 332.28, 275.0],
  ["M9", 375.48, 263.0], ["M9", 375.48, 269.0], ["M9", 375.48, 275.0], ["M9", 418.68, 263.0], ["M9", 418.68, 269.0], ["M9", 418.68, 275.0],
  ["M9", 461.88, 263.0], ["M9", 461.88, 269.0], ["M9", 461.88, 275.0], ["M9", 505.08, 263.0], ["M9", 505.08, 269.0], ["M9", 505.08, 275.0],
  ["M9", 548.28, 263.0], ["M9", 548.28, 269.0], ["M9", 548.28, 275.0], ["M9", 591.48, 263.0], ["M9", 591.48, 269.0], ["M9", 591.48, 275.0],
  ["M9", 634.68, 263.0], ["M9", 634.68, 269.0], ["M9", 634.68, 275.0], ["M9", 677.88, 263.0], ["M9", 677.88, 269.0], ["M9", 677.88, 275.0],
  ["M9", 721.08, 263.0], ["M9", 721.08, 269.0], ["M9", 721.08, 275.0], ["M9", 764.28, 263.0], ["M9", 764.28, 269.0], ["M9", 764.28, 275.0],
  ["M9", 8.28, 312.0], ["M9", 8.28, 318.0], ["M9", 8.28, 324.0], ["M9", 51.48, 312.0], ["M9", 51.48, 318.0], ["M9", 51.48, 324.0],
  ["M9", 94.68, 312.0], ["M9", 94.68, 318.0], ["M9", 94.68, 324.0], ["M9", 137.88, 312.0], ["M9", 137.88, 318.0], ["M9", 137.88, 324.0],
  ["M9", 181.08, 312.0], ["M9", 181.08, 318.0], ["M9", 181.08, 324.0], ["M9", 224.28, 312.0], ["M9", 224.28, 318.0], ["M9", 224.28, 324.0],
  ["M9", 267.48, 312.0], ["M9", 267.48, 318.0], ["M9", 267.48, 324.0], ["M9", 310.68, 312.0], ["M9", 310.68, 318.0], ["M9", 310.68, 324.0],
  ["M9", 353.88, 312.0], ["M9", 353.88, 318.0], ["M9", 353.88, 324.0], ["M9", 397.08, 312.0], ["M9", 397.08, 318.0], ["M9", 397.08, 324.0],
  ["M9", 440.28, 312.0], ["M9", 440.28, 318.0], ["M9", 440.28, 324.0], ["M9", 483.48, 312.0], ["M9", 483.48, 318.0], ["M9", 483.48, 324.0],
  ["M9", 526.68, 312.0], ["M9", 526.68, 318.0], ["M9", 526.68, 324.0], ["M9", 569.88, 312.0], ["M9", 569.88, 318.0], ["M9", 569.88, 324.0],
  ["M9", 613.08, 312.0], ["M9", 613.08, 318.0], ["M9", 613.08, 324.0], ["M9", 656.28, 312.0], ["M9", 656.28, 318.0], ["M9", 656.28, 324.0],
  ["M9", 699.48, 312.0], ["M9", 699.48, 318.0], ["M9", 699.48, 324.0], ["M9", 742.68, 312.0], ["M9", 742.68, 318.0], ["M9", 742.68, 324.0],
  ["M9", 785.88, 312.0], ["M9", 785.88, 318.0], ["M9", 785.88, 324.0],
  ["M9", 29.88, 361.0], ["M9", 29.88, 367.0], ["M9", 29.88, 373.0], ["M9", 73.08, 361.0], ["M9", 73.08, 367.0], ["M9", 73.08, 373.0],
  ["M9", 116.28, 361.0], ["M9", 116.28, 367.0], ["M9", 116.28, 373.0], ["M9", 159.48, 361.0], ["M9", 159.48, 367.0], ["M9", 159.48, 373.0],
  ["M9", 202.68, 361.0], ["M9", 202.68, 367.0], ["M9", 202.68, 373.0], ["M9", 245.88, 361.0], ["M9", 245.88, 367.0], ["M9", 245.88, 373.0],
  ["M9", 289.08, 361.0], ["M9", 289.08, 367.0], ["M9", 289.08, 373.0], ["M9", 332.28, 361.0], ["M9", 332.28, 367.0], ["M9", 332.28, 373.0],
  ["M9", 375.48, 361.0], ["M9", 375.48, 367.0], ["M9", 375.48, 373.0], ["M9", 418.68, 361.0], ["M9", 418.68, 367.0], ["M9", 418.68, 373.0],
  ["M9", 461.88, 361.0], ["M9", 461.88, 367.0], ["M9", 461.88, 373.0], ["M9", 505.08, 361.0], ["M9", 505.08, 367.0], ["M9", 505.08, 373.0],
  ["M9", 548.28, 361.0], ["M9", 548.28, 367.0], ["M9", 548.28, 373.0], ["M9", 591.48, 361.0], ["M9", 591.48, 367.0], ["M9", 591.48, 373.0],
  ["M9", 634.68, 361.0], ["M9", 634.68, 367.0], ["M9", 634.68, 373.0], ["M9", 677.88, 361.0], ["M9", 677.88, 367.0], ["M9", 677.88, 373.0],
  ["M9", 721.08, 361.0], ["M9", 721.08, 367.0], ["M9", 721.08, 373.0], ["M9", 764.28, 361.0], ["M9", 764.28, 367.0], ["M9", 764.28, 373.0],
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
  ["M9", 717.88, 18.0], ["M9", 717.88, 24.0], ["M9", 717.88, 30.0], ["M9", 761.08, 18.0], ["M9", 761.08, 24.0], ["M9", 761.08, 30.0],
  ["M9", 5.08, 67.0], ["M9", 5.08, 73.0], ["M9", 5.08, 79.0], ["M9", 48.28, 67.0], ["M9", 48.28, 73.0], ["M9", 48.28, 79.0],
  ["M9", 91.48, 67.0], ["M9", 91.48, 73.0], ["M9", 91.48, 79.0], ["M9", 134.68, 67.0], ["M9", 134.68, 73.0], ["M9", 134.68, 79.0],
  ["M9", 177.88, 67.0], ["M9", 177.88, 73.0], ["M9", 177.88, 79.0], ["M9", 221.08, 67.0], ["M9", 221.08, 73.0], ["M9", 221.08, 79.0],
  ["M9", 264.28, 67.0], ["M9", 264.28, 73.0], ["M9", 264.28, 79.0], ["M9", 307.48, 67.0], ["M9", 307.48, 73.0], ["M9", 307.48, 79.0],
  ["M9", 350.68, 67.0], ["M9", 350.68, 73.0], ["M9", 350.68, 79.0], ["M9", 393.88, 67.0], ["M9", 393.88, 73.0], ["M9", 393.88, 79.0],
  ["M9", 437.08, 67.0], ["M9", 437.08, 73.0], ["M9", 437.08, 79.0], ["M9", 480.28, 67.0], ["M9", 480.28, 73.0], ["M9", 480.28, 79.0],
  ["M9", 523.48, 67.0], ["M9", 523.48, 73.0], ["M9", 523.48, 79.0], ["M9", 566.68, 67.0], ["M9", 566.68, 73.0], ["M9", 566.68, 79.0],
  ["M9", 609.88, 67.0], ["M9", 609.88, 73.0], ["M9", 609.88, 79.0], ["M9", 653.08, 67.0], ["M9", 653.08, 73.0], ["M9", 653.08, 79.0],
  ["M9", 696.28, 67.0], ["M9", 696.28, 73.0], ["M9", 696.28, 79.0], ["M9", 739.48, 67.0], ["M9", 739.48, 73.0], ["M9", 739.48, 79.0],
  ["M9", 782.68, 67.0], ["M9", 782.68, 73.0], ["M9", 782.68, 79.0],
  ["M9", 26.68, 116.0], ["M9", 26.68, 122.0], ["M9", 26.68, 128.0], ["M9", 69.88, 116.0], ["M9", 69.88, 122.0], ["M9", 69.88, 128.0],
  ["M9", 113.08, 116.0], ["M9", 113.08, 122.0], ["M9", 113.08, 128.0], ["M9", 156.28, 116.0], ["M9", 156.28, 122.0], ["M9", 156.28, 128.0],
  ["M9", 199.48, 116.0], ["M9", 199.48, 122.0], ["M9", 199.48, 128.0], ["M9", 242.68, 116.0], ["M9", 242.68, 122.0], ["M9", 242.68, 128.0],
  ["M9", 285.88, 116.0], ["M9", 285.88, 122.0], ["M9", 285.88, 128.0], ["M9", 329.08, 116.0], ["M9", 329.08, 122.0], ["M9", 329.08, 128.0],
  ["M9", 372.28, 116.0], ["M9", 372.28, 122.0], ["M9", 372.28, 128.0], ["M9", 415.48, 116.0], ["M9", 415.48, 122.0], ["M9", 415.48, 128.0],
  ["M9", 458.68, 116.0], ["M9", 458.68, 122.0], ["M9", 458.68, 128.0], ["M9", 501.88, 116.0], ["M9", 501.88, 122.0], ["M9", 501.88, 128.0],
  ["M9", 545.08, 116.0], ["M9", 545.08, 122.0], ["M9", 545.08, 128.0], ["M9", 588.28, 116.0], ["M9", 588.28, 122.0], ["M9", 588.28, 128.0],
  ["M9", 631.48, 116.0], ["M9", 631.48, 122.0], ["M9", 631.48, 128.0], ["M9", 674.68, 116.0], ["M9", 674.68, 122.0], ["M9", 674.68, 128.0],
  ["M9", 717.88, 116.0], ["M9", 717.88, 122.0], ["M9", 717.88, 128.0], ["M9", 761.08, 116.0], ["M9", 761.08, 122.0], ["M9", 761.08, 128.0],
  ["M9", 5.08, 165.0], ["M9", 5.08, 171.0], ["M9", 5.08, 177.0], ["M9", 48.28, 165.0], ["M9", 48.28, 171.0], ["M9", 48.28, 177.0],
  ["M9", 91.48, 165.0], ["M9", 91.48, 171.0], ["M9", 91.48, 177.0], ["M9", 134.68, 165.0], ["M9", 134.68, 171.0], ["M9", 134.68, 177.0],
  ["M9", 177.88, 165.0], ["M9", 177.88, 171.0], ["M9", 177.88, 177.0], ["M9", 221.08, 165.0], ["M9", 221.08, 171.0], ["M9", 221.08, 177.0],
  ["M9", 264.28, 165.0], ["M9", 264.28, 171.0], ["M9", 264.28, 177.0], ["M9", 307.48, 165.0], ["M9", 307.48, 171.0], ["M9", 307.48, 177.0],
  ["M9", 350.68, 165.0], ["M9", 350.68, 171.0], ["M9", 350.68, 177.0], ["M9", 393.88, 165.0], ["M9", 393.88, 171.0], ["M9", 393.88, 177.0],
  ["M9", 437.08, 165.0], ["M9", 437.08, 171.0], ["M9", 437.08, 177.0], ["M9", 480.28, 165.0], ["M9", 480.28, 171.0], ["M9", 480.28, 177.0],
  ["M9", 523.48, 165.0], ["M9", 523.48, 171.0], ["M9", 523.48, 177.0], ["M9", 566.68, 165.0], ["M9", 566.68, 171.0], ["M9", 566.68, 177.0],
  ["M9", 609.88, 165.0], ["M9", 609.88, 171.0], ["M9", 609.88, 177.0], ["M9", 653.08, 165.0], ["M9", 653.08, 171.0], ["M9", 653.08, 177.0],
  ["M9", 696.28, 165.0], ["M9", 696.28, 171.0], ["M9", 696.28, 177.0], ["M9", 739.48, 165.0], ["M9", 739.48, 171.0], ["M9", 739.48, 177.0],
  ["M9", 782.68, 165.0], ["M9", 782.68, 171.0], ["M9", 782.68, 177.0],
  ["M9", 26.68, 214.0], ["M9", 26.68, 220.0], ["M9", 26.68, 226.0], ["M9", 69.88, 214.0], ["M9", 69.88, 220.0], ["M9", 69.88, 226.0],
  ["M9", 113.08, 214.0], ["M9", 113.08, 220.0], ["M9", 113.08, 226.0], ["M9", 156.28, 214.0], ["M9", 156.28, 220.0], ["M9", 156.28, 226.0],
  ["M9", 199.48, 214.0], ["M9", 199.48, 220.0], ["M9", 199.48, 226.0], ["M9", 242.68, 214.0], ["M9", 242.68, 220.0], ["M9", 242.68, 226.0],
  ["M9", 285.88, 214.0], ["M9", 285.88, 220.0], ["M9", 285.88, 226.0], ["M9", 329.08, 214.0], ["M9", 329.08, 220.0], ["M9", 329.08, 226.0],
  ["M9", 372.28, 214.0], ["M9", 372.28, 220.0], ["M9", 372.28, 226.0], ["M9", 415.48, 214.0], ["M9", 415.48, 220.0], ["M9", 415.48, 226.0],
  ["M9", 458.68, 214.0], ["M9", 458.68, 220.0], ["M9", 458.68, 226.0], ["M9", 501.88, 214.0], ["M9", 501.88, 220.0], ["M9", 501.88, 226.0],
  ["M9", 545.08, 214.0], ["M9", 545.08, 220.0], ["M9", 545.08, 226.0], ["M9", 588.28, 214.0], ["M9", 588.28, 220.0], ["M9", 588.28, 226.0],
  ["M9", 631.48, 214.0], ["M9", 631.48, 220.0], ["M9", 631.48, 226.0], ["M9", 674.68, 214.0], ["M9", 674.68, 220.0], ["M9", 674.68, 226.0],
  ["M9", 717.88, 214.0], ["M9", 717.88, 220.0], ["M9", 717.88, 226.0], ["M9", 761.08, 214.0], ["M9", 761.08, 220.0], ["M9", 761.08, 226.0],
  ["M9", 5.08, 263.0], ["M9", 5.08, 269.0], ["M9", 5.08, 275.0], ["M9", 48.28, 263.0], ["M9", 48.28, 269.0], ["M9", 48.28, 275.0],
  ["M9", 91.48, 263.0], ["M9", 91.48, 269.0], ["M9", 91.48, 275.0], ["M9", 134.68, 263.0], ["M9", 134.68, 269.0], ["M9", 134.68, 275.0],
  ["M9", 177.88, 263.0], ["M9", 177.88, 269.0], ["M9", 177.88, 275.0], ["M9", 221.08, 263.0], ["M9", 221.08, 269.0], ["M9", 221.08, 275.0],
  ["M9", 264.28, 263.0], ["M9", 264.28, 269.0], ["M9", 264.28, 275.0], ["M9", 307.48, 263.0], ["M9", 307.48, 269.0], ["M9", 307.48, 275.0],
  ["M9", 350.68, 263.0], ["M9", 350.68, 269.0], ["M9", 350.68, 275.0], ["M9", 393.88, 263.0], ["M9", 393.88, 269.0], ["M9", 393.88, 275.0],
  ["M9", 437.08, 263.0], ["M9", 437.08, 269.0], ["M9", 437.08, 275.0], ["M9", 480.28, 263.0], ["M9", 480.28, 269.0], ["M9", 480.28, 275.0],
  ["M9", 523.48, 263.0], ["M9", 523.48, 269.0], ["M9", 523.48, 275.0], ["M9", 566.68, 263.0], ["M9", 566.68, 269.0], ["M9", 566.68, 275.0],
  ["M9", 609.88, 263.0], ["M9", 609.88, 269.0], ["M9", 609.88, 275.0], ["M9", 653.08, 263.0], ["M9", 653.08, 269.0], ["M9", 653.08, 275.0],
  ["M9", 696.28, 263.0], ["M9", 696.28, 269.0], ["M9", 696.28, 275.0], ["M9", 739.48, 263.0], ["M9", 739.48, 269.0], ["M9", 739.48, 275.0],
  ["M9", 782.68, 263.0], ["M9", 782.68, 269.0], ["M9", 782.68, 275.0],
  ["M9", 26.68, 312.0], ["M9", 26.68, 318.0], ["M9", 26.68, 324.0], ["M9", 69.88, 312.0], ["M9", 69.88, 318.0], ["M9", 69.88, 324.0],
  ["M9", 113.08, 312.0], ["M9", 113.08, 318.0], ["M9", 113.08, 324.0], ["M9", 156.28, 312.0], ["M9", 156.28, 318.0], ["M9", 156.28, 324.0],
  ["M9", 199.48, 312.0], ["M9", 199.48, 318.0], ["M9", 199.48, 324.0], ["M9", 242.68, 312.0], ["M9", 242.68, 318.0], ["M9", 242.68, 324.0],
  ["M9", 285.88, 312.0], ["M9", 285.88, 318.0], ["M9", 285.88, 324.0], ["M9", 329.08, 312.0], ["M9", 329.08, 318.0], ["M9", 329.08, 324.0],
  ["M9", 372.28, 312.0], ["M9", 372.28, 318.0], ["M9", 372.28, 324.0], ["M9", 415.48, 312.0], ["M9", 415.48, 318.0], ["M9", 415.48, 324.0],
  ["M9", 458.68, 312.0], ["M9", 458.68, 318.0], ["M9", 458.68, 324.0], ["M9", 501.88, 312.0], ["M9", 501.88, 318.0], ["M9", 501.88, 324.0],
  ["M9", 545.08, 312.0], ["M9", 545.08, 318.0], ["M9", 545.08, 324.0], ["M9", 588.28, 312.0], ["M9", 588.28, 318.0], ["M9", 588.28, 324.0],
  ["M9", 631.48, 312.0], ["M9", 631.48, 318.0], ["M9", 631.48, 324.0], ["M9", 674.68, 312.0], ["M9", 674.68, 318.0], ["M9", 674.68, 324.0],
  ["M9", 717.88, 312.0], ["M9", 717.88, 318.0], ["M9", 717.88, 324.0], ["M9", 761.08, 312.0], ["M9", 761.08, 318.0], ["M9", 761.08, 324.0],
  ["M9", 5.08, 361.0], ["M9", 5.08, 367.0], ["M9", 5.08, 373.0], ["M9", 48.28, 361.0], ["M9", 48.28, 367.0], ["M9", 48.28, 373.0],
  ["M9", 91.48, 361.0], ["M9", 91.48, 367.0], ["M9", 91.48, 373.0], ["M9", 134.68, 361.0], ["M9", 134.68, 367.0], ["M9", 134.68, 373.0],
  ["M9", 177.88, 361.0], ["M9", 177.88, 367.0], ["M9", 177.88, 373.0], ["M9", 221.08, 361.0], ["M9", 221.08, 367.0], ["M9", 221.08, 373.0],
  ["M9", 264.28, 361.0], ["M9", 264.28, 367.0], ["M9", 264.28, 373.0], ["M9", 307.48, 361.0], ["M9", 307.48, 367.0], ["M9", 307.48, 373.0],
  ["M9", 350.68, 361.0], ["M9", 350.68, 367.0], ["M9", 350.68, 373.0], ["M9", 393.88, 361.0], ["M9", 393.88, 367.0], ["M9", 393.88, 373.0],
  ["M9", 437.08, 361.0], ["M9", 437.08, 367.0], ["M9", 437.08, 373.0], ["M9", 480.28, 361.0], ["M9", 480.28, 367.0], ["M9", 480.28, 373.0],
  ["M9", 523.48, 361.0], ["M9", 523.48, 367.0], ["M9", 523.48, 373.0], ["M9", 566.68, 361.0], ["M9", 566.68, 367.0], ["M9", 566.68, 373.0],
  ["M9", 609.88, 361.0], ["M9", 609.88, 367.0], ["M9", 609.88, 373.0], ["M9", 653.08, 361.0], ["M9", 653.08, 367.0], ["M9", 653.08, 373.0],
  ["M9", 696.28, 361.0], ["M9", 696.28, 367.0], ["M9", 696.28, 373.0], ["M9", 739.48, 361.0], ["M9", 739.48, 367.0], ["M9", 739.48, 373.0],
  ["M9", 782.68, 361.0], ["M9", 782.68, 367.0], ["M9", 782.68, 373.0],
]

[[coverage.exclude]]
module = "eng_axi"
text = ["default: begin"]
reason = "the state register is only ever loaded with the five named states, so the default arm of the state case is unreachable"

[[coverage.exclude]]
module = "slice_atomic"
text = ["next_value = add_forward ? result_value : stored_value;"]
reason = "this arm serves arms and refetches, and the intake forwards only updates and refill data, so its forwarded half is unreachable"
