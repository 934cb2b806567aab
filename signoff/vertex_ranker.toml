include = ["signoff/vertex_ranker.limits.toml", "signoff/vertex_ranker.$revision.toml"]
name = "vertex_ranker-$revision"
design = "designs/vertex_ranker-$revision.json"

# The constraint audits time every port of the level in one session and ran past
# the default hour on the ranker's 1,744 ports (run 13)
patience = 3

[vars]
revision = "base"

[files]
synth = "build/vertex_ranker-$revision/synth.v"
def = "build/vertex_ranker-$revision/6_final.def"
gds = "build/vertex_ranker-$revision/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

# Partition port budgets, from the split of each crossing between the driving
# partition (30%), the channel (20%) and the receiving partition (50%), with a
# 40 ps minimum delay so that each side pads its own hold
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.040, 0.390]
output_ns = [-0.040, 0.546]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.040, 2.500]
output_ns = [-0.040, 3.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[allow]]
what = "unread_input"
names = ["amb*_data[26]", "amb*_data[27]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "bits 27:26 of an ambiguous entry are spare and sent as 0; the ranker's registers use configuration bits 9:0 only"

[[mode]]
name = "func"
sdc = ["constraints/vertex_ranker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vertex_ranker.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
