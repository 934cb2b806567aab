include = ["signoff/siwa_pvf.limits.toml", "signoff/siwa_pvf.power.toml"]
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
lef = "build/siwa_pvf-$revision/abstracts/sector_acc.lef"
gds = "build/sector_acc-$revision/6_final.gds"
lib = { slow = "build/siwa_pvf-$revision/abstracts/sector_acc.slow.lib", typical = "build/siwa_pvf-$revision/abstracts/sector_acc.typical.lib", fast = "build/siwa_pvf-$revision/abstracts/sector_acc.fast.lib" }

[[macro]]
name = "vertex_ranker"
lef = "build/siwa_pvf-$revision/abstracts/vertex_ranker.lef"
gds = "build/vertex_ranker-$revision/6_final.gds"
lib = { slow = "build/siwa_pvf-$revision/abstracts/vertex_ranker.slow.lib", typical = "build/siwa_pvf-$revision/abstracts/vertex_ranker.typical.lib", fast = "build/siwa_pvf-$revision/abstracts/vertex_ranker.fast.lib" }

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
