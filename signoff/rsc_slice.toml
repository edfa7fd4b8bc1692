include = "signoff/rsc_slice.limits.toml"
design = "designs/rsc_slice.json"

[files]
synth = "build/rsc_slice/synth/1_synth.v"
odb = "build/rsc_slice/final/final.odb"
gds = "build/rsc_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsc_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
