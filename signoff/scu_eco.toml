include = ["signoff/scu_eco.limits.toml", "signoff/scu.sources.toml", "signoff/scu_eco.except.toml"]
design = "designs/scu.json"
patience = 4

[vars]
kit = "build/kit_update"
views = "build/scu_bank_eco/views"

[files]
# the synthesized netlist with the kit update's replacements, so that the
# updated Liberty reads it (scripts/kit_swap_netlist.py)
synth = "build/scu_eco/synth.v"
odb = "build/scu_eco/final.odb"
gds = "build/scu_eco/final.gds"

# the kit-update ECO starts from the signed-off top
[frozen]
start = "build/scu/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the kit-update ECO only swaps banned cells, resizes, buffers and reroutes; the top's function, ports, pins and outline stay as signed off. The registers, partition inputs and outputs under except (signoff/scu_eco.except.toml, written by scripts/frozen_except.py) are those whose logic a split of a banned gate changes: the updated kit has no allowed cell of that function, and equiv and rtl prove the function"

# Updated views: banned cells removed, wire capacitance raised. The RVT
# buffer library is read for BUFx2_ASAP7_75t_R, the drive of the SDC's inputs.
# The banned cells' own Liberty is read too, so that the start database's
# cells are known to the frozen check; make check-banned keeps them out of
# the result.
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
  "$kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "$kit/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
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
  "$kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "$kit/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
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
  "$kit/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "$kit/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
]

[[mode]]
name = "func"
sdc = ["constraints/scu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the partition as its ECO left it, judged by that ECO's own sign-off run
[[macro]]
name = "scu_bank"
lef = "$views/scu_bank.lef"
gds = "build/scu_bank_eco/final.gds"
lib = { slow = "$views/scu_bank_SS.lib", typical = "$views/scu_bank_TT.lib", fast = "$views/scu_bank_FF.lib" }
report = "build/signoff/scu_bank_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the top's two chains are stitched after placement"

# the ignored byte of a flit (interface specification, section Counter command)
[[allow]]
what = "unread_input"
names = ["lk_data[32]", "lk_data[33]", "lk_data[34]", "lk_data[35]", "lk_data[36]", "lk_data[37]", "lk_data[38]", "lk_data[39]"]
reason = "bits 39 to 32 of a counter command are ignored by the specification, and no lookup result uses them"

# crossings between clk and mgmt_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_read.read_clear_reg", "u_crossing.u_read.read_gray[*]_reg", "u_crossing.u_read.read_request_reg", "u_crossing.u_write.write_gray[*]_reg", "u_crossing.u_write.write_halt_reg"]
reason = "Gray FIFO pointers and the four-phase flush handshake, each through a two-flop scu_sync in the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.capture_reg", "u_core_reset_sync.settled_reg"]
reason = "core reset, asserted asynchronously and released through scu_reset_sync in clk"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset_sync.capture_reg", "u_mgmt_reset_sync.settled_reg"]
reason = "management reset, asserted asynchronously and released through scu_reset_sync in mgmt_clk"

[[crossing]]
scheme = "reset"
from = ["u_mgmt_reset_sync.settled_reg"]
reason = "the management reset reaches the core side of the crossing only through a scu_sync in clk"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.g_entry[*].entry_flit[*]_reg"]
to = ["u_export.head_data[*]_reg", "u_export.offer_reg", "u_export.tail_data[*]_reg"]
reason = "FIFO words, read only after the synchronized write pointer has passed their entry"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "scan data, which the partitions' flops take only with scan_en high in shift mode; in func mode scan_en is held low"
