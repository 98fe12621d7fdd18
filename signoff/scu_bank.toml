include = ["signoff/scu_bank.limits.toml", "signoff/scu_bank.sources.toml"]
design = "designs/scu_bank.json"

[files]
synth = "build/scu_bank/synth.v"
odb = "build/scu_bank/final.odb"
gds = "build/scu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the two chains are stitched after placement"

# partition port budgets, from the spine timing of the top (the plan, section Budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0
