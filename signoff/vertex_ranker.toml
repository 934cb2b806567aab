include = "signoff/vertex_ranker.limits.toml"
name = "vertex_ranker-$revision"
design = "designs/vertex_ranker-$revision.json"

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
