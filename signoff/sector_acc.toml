include = "signoff/sector_acc.limits.toml"
name = "sector_acc-$revision"
design = "designs/sector_acc-$revision.json"

[vars]
revision = "base"

[files]
synth = "build/sector_acc-$revision/synth.v"
def = "build/sector_acc-$revision/6_final.def"
gds = "build/sector_acc-$revision/6_final.gds"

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
names = ["cfg_data[14]", "cfg_data[15]", "trk_data[10]", "trk_data[11]", "trk_data[12]"]
reason = "the accumulator's registers use configuration bits 13:0, and the bin takes z0 bits 12:3 only"

[[mode]]
name = "func"
sdc = ["constraints/sector_acc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sector_acc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
