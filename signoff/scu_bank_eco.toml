include = ["signoff/scu_bank_eco.limits.toml", "signoff/scu_bank.sources.toml", "signoff/scu_bank_eco.except.toml"]
design = "designs/scu_bank.json"

[vars]
kit = "build/kit_update"

[files]
# the synthesized netlist with the kit update's replacements, so that the
# updated Liberty reads it (scripts/kit_swap_netlist.py)
synth = "build/scu_bank_eco/synth.v"
odb = "build/scu_bank_eco/final.odb"
gds = "build/scu_bank_eco/final.gds"

# the kit-update ECO starts from the signed-off partition
[frozen]
start = "build/scu_bank/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the kit-update ECO only swaps banned cells, resizes, buffers and reroutes; the partition's function, ports, pins and outline are those the top was built on. The registers and outputs under except (signoff/scu_bank_eco.except.toml, written by scripts/frozen_except.py) are those whose logic a split of a banned gate changes: the updated kit has no allowed cell of that function, and equiv and rtl prove the function"

# Updated views: banned cells removed, wire capacitance raised. The banned
# cells' own Liberty is read too, so that the start database's cells are
# known to the frozen check; make check-banned keeps them out of the result.
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"
extra_lib = ["$kit/banned/banned_SS.lib.gz"]
lib = [
  "$kit/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"
extra_lib = ["$kit/banned/banned_TT.lib.gz"]
lib = [
  "$kit/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"
extra_lib = ["$kit/banned/banned_FF.lib.gz"]
lib = [
  "$kit/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
]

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
