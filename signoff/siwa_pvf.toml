include = "signoff/siwa_pvf.limits.toml"
name = "siwa_pvf-$revision"
design = "designs/siwa_pvf-$revision.json"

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
lef = "build/sector_acc-$revision/abstract/sector_acc.lef"
gds = "build/sector_acc-$revision/6_final.gds"
lib = { slow = "build/sector_acc-$revision/abstract/sector_acc_slow.lib", typical = "build/sector_acc-$revision/abstract/sector_acc_typical.lib", fast = "build/sector_acc-$revision/abstract/sector_acc_fast.lib" }

[[macro]]
name = "vertex_ranker"
lef = "build/vertex_ranker-$revision/abstract/vertex_ranker.lef"
gds = "build/vertex_ranker-$revision/6_final.gds"
lib = { slow = "build/vertex_ranker-$revision/abstract/vertex_ranker_slow.lib", typical = "build/vertex_ranker-$revision/abstract/vertex_ranker_typical.lib", fast = "build/vertex_ranker-$revision/abstract/vertex_ranker_fast.lib" }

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
