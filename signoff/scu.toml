include = ["signoff/scu.limits.toml", "signoff/scu.sources.toml"]
design = "designs/scu.json"
patience = 4

[vars]
views = "build/scu_bank/views"

[files]
synth = "build/scu/synth.v"
odb = "build/scu/final.odb"
gds = "build/scu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "scu_bank"
lef = "$views/scu_bank.lef"
gds = "build/scu_bank/final.gds"
lib = { slow = "$views/scu_bank_SS.lib", typical = "$views/scu_bank_TT.lib", fast = "$views/scu_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the top's two chains are stitched after placement"
