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
