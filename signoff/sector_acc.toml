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
