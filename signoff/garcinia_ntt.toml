# Sign-off of the flat engine
include = "signoff/garcinia_ntt.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/garcinia_ntt.v"
def = "build/layout/9_eco.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Feed points under the bumps, printed by flow/bump_sources.py from the final DEF
[power]
sources.VDD = [["M9", 10.360, 4.818], ["M9", 10.360, 10.151], ["M9", 10.360, 15.484], ["M9", 10.360, 54.818], ["M9", 10.360, 60.151], ["M9", 10.360, 65.484], ["M9", 10.360, 104.818], ["M9", 10.360, 110.151], ["M9", 10.360, 115.484], ["M9", 10.360, 154.818], ["M9", 10.360, 160.151], ["M9", 10.360, 165.484], ["M9", 50.360, 4.818], ["M9", 50.360, 10.151], ["M9", 50.360, 15.484], ["M9", 50.360, 54.818], ["M9", 50.360, 60.151], ["M9", 50.360, 65.484], ["M9", 50.360, 104.818], ["M9", 50.360, 110.151], ["M9", 50.360, 115.484], ["M9", 50.360, 154.818], ["M9", 50.360, 160.151], ["M9", 50.360, 165.484], ["M9", 110.360, 4.818], ["M9", 110.360, 10.151], ["M9", 110.360, 15.484], ["M9", 110.360, 54.818], ["M9", 110.360, 60.151], ["M9", 110.360, 65.484], ["M9", 110.360, 104.818], ["M9", 110.360, 110.151], ["M9", 110.360, 115.484], ["M9", 110.360, 154.818], ["M9", 110.360, 160.151], ["M9", 110.360, 165.484], ["M9", 150.360, 4.818], ["M9", 150.360, 10.151], ["M9", 150.360, 15.484], ["M9", 150.360, 54.818], ["M9", 150.360, 60.151], ["M9", 150.360, 65.484], ["M9", 150.360, 104.818], ["M9", 150.360, 110.151], ["M9", 150.360, 115.484], ["M9", 150.360, 154.818], ["M9", 150.360, 160.151], ["M9", 150.360, 165.484], ["M9", 210.360, 4.818], ["M9", 210.360, 10.151], ["M9", 210.360, 15.484], ["M9", 210.360, 54.818], ["M9", 210.360, 60.151], ["M9", 210.360, 65.484], ["M9", 210.360, 104.818], ["M9", 210.360, 110.151], ["M9", 210.360, 115.484], ["M9", 210.360, 154.818], ["M9", 210.360, 160.151], ["M9", 210.360, 165.484], ["M9", 250.360, 4.818], ["M9", 250.360, 10.151], ["M9", 250.360, 15.484], ["M9", 250.360, 54.818], ["M9", 250.360, 60.151], ["M9", 250.360, 65.484], ["M9", 250.360, 104.818], ["M9", 250.360, 110.151], ["M9", 250.360, 115.484], ["M9", 250.360, 154.818], ["M9", 250.360, 160.151], ["M9", 250.360, 165.484]]
sources.VSS = [["M9", 27.160, 29.818], ["M9", 27.160, 35.151], ["M9", 27.160, 40.484], ["M9", 27.160, 79.818], ["M9", 27.160, 85.151], ["M9", 27.160, 90.484], ["M9", 27.160, 129.818], ["M9", 27.160, 135.151], ["M9", 27.160, 140.484], ["M9", 27.160, 179.818], ["M9", 27.160, 185.151], ["M9", 27.160, 190.484], ["M9", 87.160, 29.818], ["M9", 87.160, 35.151], ["M9", 87.160, 40.484], ["M9", 87.160, 79.818], ["M9", 87.160, 85.151], ["M9", 87.160, 90.484], ["M9", 87.160, 129.818], ["M9", 87.160, 135.151], ["M9", 87.160, 140.484], ["M9", 87.160, 179.818], ["M9", 87.160, 185.151], ["M9", 87.160, 190.484], ["M9", 127.160, 29.818], ["M9", 127.160, 35.151], ["M9", 127.160, 40.484], ["M9", 127.160, 79.818], ["M9", 127.160, 85.151], ["M9", 127.160, 90.484], ["M9", 127.160, 129.818], ["M9", 127.160, 135.151], ["M9", 127.160, 140.484], ["M9", 127.160, 179.818], ["M9", 127.160, 185.151], ["M9", 127.160, 190.484], ["M9", 187.160, 29.818], ["M9", 187.160, 35.151], ["M9", 187.160, 40.484], ["M9", 187.160, 79.818], ["M9", 187.160, 85.151], ["M9", 187.160, 90.484], ["M9", 187.160, 129.818], ["M9", 187.160, 135.151], ["M9", 187.160, 140.484], ["M9", 187.160, 179.818], ["M9", 187.160, 185.151], ["M9", 187.160, 190.484], ["M9", 227.160, 29.818], ["M9", 227.160, 35.151], ["M9", 227.160, 40.484], ["M9", 227.160, 79.818], ["M9", 227.160, 85.151], ["M9", 227.160, 90.484], ["M9", 227.160, 129.818], ["M9", 227.160, 135.151], ["M9", 227.160, 140.484], ["M9", 227.160, 179.818], ["M9", 227.160, 185.151], ["M9", 227.160, 190.484]]
