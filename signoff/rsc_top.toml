include = "signoff/rsc_top.limits.toml"
design = "designs/rsc_top.json"

[files]
synth = "build/rsc_top/synth/1_synth.v"
odb = "build/rsc_top/final/final.odb"
gds = "build/rsc_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsc_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rsc_slice"
lef = "build/rsc_slice/views/rsc_slice.lef"
gds = "build/rsc_slice/final/final.gds"
lib = { slow = "build/rsc_slice/views/rsc_slice_slow.lib", typical = "build/rsc_slice/views/rsc_slice_typical.lib", fast = "build/rsc_slice/views/rsc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Budgets the locked file gives for the functional mode, held in the shift
# mode as well, and the scan ports' budgets in both modes.
[[timing.port]]
name = "pd*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "cd*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.30]
