include = ["signoff/siwa_pvf.limits.toml", "signoff/siwa_pvf.power.toml"]
name = "siwa_pvf-$revision"
design = "designs/siwa_pvf-$revision.json"

# The constraint audits time every port of the level in one session and ran past
# the default hour on the ranker's 1,744 ports (run 13)
patience = 3

[vars]
revision = "base"

[files]
synth = "build/siwa_pvf-$revision/synth.v"
def = "build/siwa_pvf-$revision/6_final.def"
gds = "build/siwa_pvf-$revision/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "sector_acc"
lef = "build/siwa_pvf-$revision/abstracts/sector_acc.lef"
gds = "build/sector_acc-$revision/6_final.gds"
lib = { slow = "build/siwa_pvf-$revision/abstracts/sector_acc.slow.lib", typical = "build/siwa_pvf-$revision/abstracts/sector_acc.typical.lib", fast = "build/siwa_pvf-$revision/abstracts/sector_acc.fast.lib" }

[[macro]]
name = "vertex_ranker"
lef = "build/siwa_pvf-$revision/abstracts/vertex_ranker.lef"
gds = "build/vertex_ranker-$revision/6_final.gds"
lib = { slow = "build/siwa_pvf-$revision/abstracts/vertex_ranker.slow.lib", typical = "build/siwa_pvf-$revision/abstracts/vertex_ranker.typical.lib", fast = "build/siwa_pvf-$revision/abstracts/vertex_ranker.fast.lib" }

[[allow]]
what = "unread_input"
names = ["trk0_data[16]", "trk0_data[17]", "trk0_data[18]", "trk0_data[19]", "trk0_data[20]", "trk0_data[21]", "trk0_data[22]", "trk0_data[23]", "trk0_data[24]", "trk0_data[25]", "trk0_data[26]", "trk0_data[27]", "trk0_data[28]", "trk0_data[29]", "trk0_data[30]", "trk0_data[31]", "trk0_data[32]", "trk0_data[33]", "trk0_data[34]", "trk0_data[35]", "trk0_data[36]", "trk0_data[37]", "trk0_data[38]", "trk0_data[39]", "trk0_data[40]", "trk0_data[41]", "trk0_data[42]", "trk0_data[43]", "trk0_data[44]", "trk0_data[45]", "trk0_data[46]", "trk0_data[47]", "trk0_data[48]", "trk0_data[49]", "trk0_data[50]", "trk0_data[51]", "trk0_data[52]", "trk0_data[53]", "trk0_data[54]", "trk0_data[55]", "trk0_data[56]", "trk1_data[8]", "trk1_data[9]", "trk1_data[10]", "trk1_data[11]", "trk1_data[12]", "trk1_data[13]", "trk1_data[14]", "trk1_data[15]", "trk1_data[16]", "trk1_data[17]", "trk1_data[18]", "trk1_data[19]", "trk1_data[20]", "trk1_data[21]", "trk1_data[22]", "trk1_data[23]", "trk1_data[24]", "trk1_data[25]", "trk1_data[26]", "trk1_data[27]", "trk1_data[28]", "trk1_data[29]", "trk1_data[30]", "trk1_data[31]", "trk1_data[32]", "trk1_data[33]", "trk1_data[34]", "trk1_data[35]", "trk1_data[36]", "trk1_data[37]", "trk1_data[38]", "trk1_data[39]", "trk1_data[40]", "trk1_data[41]", "trk1_data[42]", "trk1_data[43]", "trk1_data[44]", "trk1_data[45]", "trk1_data[46]", "trk1_data[47]", "trk1_data[48]", "trk1_data[49]", "trk1_data[50]", "trk1_data[51]", "trk1_data[52]", "trk1_data[53]", "trk1_data[54]", "trk1_data[55]", "trk1_data[56]", "trk2_data[8]", "trk2_data[9]", "trk2_data[10]", "trk2_data[11]", "trk2_data[12]", "trk2_data[13]", "trk2_data[14]", "trk2_data[15]", "trk2_data[16]", "trk2_data[17]", "trk2_data[18]", "trk2_data[19]", "trk2_data[20]", "trk2_data[21]", "trk2_data[22]", "trk2_data[23]", "trk2_data[24]", "trk2_data[25]", "trk2_data[26]", "trk2_data[27]", "trk2_data[28]", "trk2_data[29]", "trk2_data[30]", "trk2_data[31]", "trk2_data[32]", "trk2_data[33]", "trk2_data[34]", "trk2_data[35]", "trk2_data[36]", "trk2_data[37]", "trk2_data[38]", "trk2_data[39]", "trk2_data[40]", "trk2_data[41]", "trk2_data[42]", "trk2_data[43]", "trk2_data[44]", "trk2_data[45]", "trk2_data[46]", "trk2_data[47]", "trk2_data[48]", "trk2_data[49]", "trk2_data[50]", "trk2_data[51]", "trk2_data[52]", "trk2_data[53]", "trk2_data[54]", "trk2_data[55]", "trk2_data[56]", "trk3_data[8]", "trk3_data[9]", "trk3_data[10]", "trk3_data[11]", "trk3_data[12]", "trk3_data[13]", "trk3_data[14]", "trk3_data[15]", "trk3_data[16]", "trk3_data[17]", "trk3_data[18]", "trk3_data[19]", "trk3_data[20]", "trk3_data[21]", "trk3_data[22]", "trk3_data[23]", "trk3_data[24]", "trk3_data[25]", "trk3_data[26]", "trk3_data[27]", "trk3_data[28]", "trk3_data[29]", "trk3_data[30]", "trk3_data[31]", "trk3_data[32]", "trk3_data[33]", "trk3_data[34]", "trk3_data[35]", "trk3_data[36]", "trk3_data[37]", "trk3_data[38]", "trk3_data[39]", "trk3_data[40]", "trk3_data[41]", "trk3_data[42]", "trk3_data[43]", "trk3_data[44]", "trk3_data[45]", "trk3_data[46]", "trk3_data[47]", "trk3_data[48]", "trk3_data[49]", "trk3_data[50]", "trk3_data[51]", "trk3_data[52]", "trk3_data[53]", "trk3_data[54]", "trk3_data[55]", "trk3_data[56]"]
reason = "track words carry fields in bits 56:0 that the design does not use; stream 0 reads bits 15:0 for configuration data and every stream reads bits 7:0 for the event tag"

# Budgets of the ports that the specification leaves to the project: rst_n and bx0
# come from the same board logic as the tracks (300 ps), and scan_out is not
# sampled in functional mode (100 ps); every pin has 2.5 ns in shift mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[mode]]
name = "func"
sdc = ["constraints/siwa_pvf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siwa_pvf.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
