include = "signoff/umq_part.limits.toml"
design = "designs/umq_part.json"

[files]
synth = "build/umq_part/results/asap7/umq_part/base/1_2_yosys.v"
odb   = "build/umq_part/results/asap7/umq_part/base/6_final.odb"
gds   = "build/umq_part/results/asap7/umq_part/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/umq_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/umq_part_shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["model/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# Partition unit bench, on the ports
[[extra_bench]]
top      = "part_tb"
files    = ["tests/part/part_tb.sv"]
plusargs = ["+test=all +seed=1", "+test=refill +seed=16", "+test=refill +seed=21", "+test=change +seed=2"]

# Scan lockup latches at each change of clock branch in the chains

# Scan flops replace the plain ones at the floorplan and are stitched into
# chains by location after global placement, so the RTL's scan ports are
# wired only in the layout.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and lockup latches are inserted after synthesis by flow/scripts/scan_stitch.tcl"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, placed by flow/scripts/scan_stitch.tcl"

# Partition port budgets: half the period on each side of the boundary, as
# derived in the design specification (timing budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
