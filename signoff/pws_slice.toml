include = ["signoff/pws_slice.limits.toml", "signoff/pws_slice.common.toml"]
design = "designs/pws_slice.json"

[files]
synth = "build/pws_slice/results/asap7/pws_slice/base/1_2_yosys.v"
def = "build/pws_slice/results/asap7/pws_slice/base/6_final.def"
gds = "build/pws_slice/results/asap7/pws_slice/base/6_final.gds"
