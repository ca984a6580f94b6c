include = "signoff/rdh.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rdh/1_synth.v"
odb = "build/rdh/6_final.odb"
gds = "build/rdh/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rdh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdh_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"

[power]
workload = "test=workload"
mode = "func"

# The scan ports carry no functional traffic, so in func they keep the shift
# budget of 40% of their clock's period, as the specification sets for scan.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
