include = "signoff/sgw_slice.limits.toml"
design = "designs/sgw_slice.json"

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/slice/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The kit's model of the register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[mutants.keep]]
module = "sgw_clock_gate"
reason = "the latch and AND gate form a clock path; simulated as written so that gated registers keep their order against the free clock"

# PORT BUDGETS
# The slice's own budgets come from the plan's pipeline, as derived in flow/slice/func.sdc. Every port is
# registered at the slice edge, spine ports get 600 ps outside the slice and window ports 450 ps.
[[timing.port]]
name = ["win_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
