# Quiberon-SCU

Quiberon-SCU is the class usage accounting engine of one forwarding pipeline of a core router ASIC. Each route lookup result adds one packet and its length in bytes to a source-class counter and a destination-class counter, in two matrices of 64 interfaces by 64 classes (8,192 counters of a 24-bit packet count and a 32-bit byte count with SEC-DED). The counters are held in 32 single-port SRAMs, four in each of eight hardened bank partitions (`scu_bank`) that sit in one row under the top (`scu`). Reads, read-clears, configuration writes and diagnostic writes arrive in-band on the lookup stream, and replies and wrap records leave on the export stream in the management clock. The design is built on ASAP7 for 1.1 GHz.

![Top-level placement](runs/scu_first_placement.png)

The block is not signed off. Both levels are placed at 909 ps. Clock trees, routing, the full sign-off runs and the kit-update ECO have not been run yet, and the RTL is not frozen.

## Targets and results

Figures come from the runs named in the last column, at commits `d34249c` to `f10db67` (records in `runs/`). Placement figures use ideal clocks and estimated parasitics, and paths through the SRAM rest on its typical-only view, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 909 ps at SS, 5% OCV, 27 ps setup uncertainty | `scu_bank` WNS +72.6 ps, `scu` WNS +113.0 ps | partition repair margin, top first placement |
| Hold at FF | 8 ps uncertainty | `scu_bank` +10.8 ps, `scu` +10.2 ps | partition repair margin, top first placement |
| Management clock `mgmt_clk` | 2.0 ns, 60 ps setup uncertainty | WNS +393 ps | top first placement |
| Port budgets | `lk_` 400 ps, `ex_` 1.0 ns, scan 3.0 ns | constraints accepted by `signoff --early` at both levels | CI |
| Setup reserve for the kit update | 25 ps at SS | +72.6 ps at placement, before the clock tree | partition repair margin |
| Coalescing merge loop | at most 700 ps, also at depth 24 | 633.8 ps at depth 8; 697.5 ps at depth 24 | partition repair margin |
| Throughput | one lookup result per cycle | 100% (`bench_throughput_pct`) | top testbench, `+test=workload` |
| SLVT share | at most 35% of cells at each level | 0.9% in `scu_bank`, 0.1% in `scu` | partition repair margin, top first placement |
| Starting utilization of a partition | 53% | 52.9% | first placement |
| Channels between partitions | at most 12 um | 10.368 um | top first placement |
| Outline | 5:1 | 901.8 x 180.36 um | top first placement |
| Cells | about 22,000 per partition, 13,000 of the top | 26,984 per partition at `COALESCE_DEPTH` 8, 16,138 of the top (open) | partition repair margin, top first placement |
| Core clock skew | at most 100 ps over the flat design | not yet measured (no clock tree) | |
| Static IR drop | 1.0% in a partition, 2.0% at the top | not yet measured | |
| Kit-update ECO | every target met, no banned cell | not yet started | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top testbench (`scu_tb`) and the partition testbench (`scu_bank_tb`) |
| `tests/cases/` | directed flit sequences with expected records, written by `tests/cases/make_cases.py` |
| `model/` | the Python reference model and the two Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the floorplan and scan checks of each level |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are locked |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the table of runs, their records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

## Commands

| Command | Action |
|---|---|
| `make ci` | the test command: sign-off checks of the RTL, benches and mutants at both levels, the partition flow through global placement and chain stitching, `signoff --early` at both levels, and the partition floorplan check |
| `make bench` | both testbenches through sign-off |
| `make model` | the two Murphi models (outside CI) |
| `make scu_bank-report` | the partition through detailed placement, with its timing report and picture |
| `make scu-report` | the top through detailed placement, on the partition's views |
| `make scu_bank-check`, `make scu-check` | the floorplan and scan checks of each level |

`build/` holds every result. Each flow stage reruns only when the content of its inputs changes.
