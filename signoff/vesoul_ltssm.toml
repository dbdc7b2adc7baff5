include = "signoff/vesoul_ltssm.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/vesoul_ltssm/1_synth.v"
odb = "build/vesoul_ltssm/6_final.odb"
gds = "build/vesoul_ltssm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the layout flow"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan_in is held in functional operation and reaches no timed pin there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]
