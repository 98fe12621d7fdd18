# Quiberon-SCU

Quiberon-SCU is the class usage accounting engine of one forwarding pipeline of a core router ASIC. Each route lookup result adds one packet and its length in bytes to a source-class counter and a destination-class counter, in two matrices of 64 interfaces by 64 classes (8,192 counters of a 24-bit packet count and a 32-bit byte count with SEC-DED). The counters are held in 32 single-port SRAMs, four in each of eight hardened bank partitions (`scu_bank`) that sit in one row under the top (`scu`). Reads, read-clears, configuration writes and diagnostic writes arrive in-band on the lookup stream, and replies and wrap records leave on the export stream in the management clock. The design is built on ASAP7 for 1.1 GHz.

![Top-level layout](runs/scu_route.png)

The block is not signed off. Both levels have been taken from the RTL to GDS and through the whole sign-off once, and the misses are listed in `signoff/pending`. The RTL is frozen at commit `972c759` (see the plan, section RTL freeze). The kit-update ECO has not been started.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). The partition figures are from commit `3014ab2` and the top's from commit `49f1d46`. Paths through the SRAM rest on its typical-only view, so their slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup | 909 ps at SS, 5% OCV, 27 ps setup uncertainty | `scu_bank` +40.0 ps, `scu` +12.1 ps | scu_bank route, scu route |
| Hold | 8 ps uncertainty, SS and FF | `scu_bank` +3.3 ps, `scu` -29.9 ps at FF on 32 partition inputs (open) | scu_bank route, scu route |
| Management clock `mgmt_clk` | 2.0 ns, 60 ps setup uncertainty | +366.5 ps at SS | scu route |
| Port budgets | `lk_` 400 ps, `ex_` 1.0 ns, scan 3.0 ns | met at both levels (sign-off `sdc` and `clocks` port items) | scu route |
| Setup reserve for the kit update | 25 ps at SS | `scu_bank` +40.0 ps, `scu` +12.1 ps (open) | scu_bank route, scu route |
| Coalescing merge loop | at most 700 ps, also at depth 24 | 633.8 ps at depth 8 and 697.5 ps at depth 24, at placement | partition repair margin |
| Throughput | one lookup result per cycle | 100% (`bench_throughput_pct`) | top testbench, `+test=workload` |
| Core clock skew | at most 100 ps over the flat design | 172.8 ps at SS, 141.4 ps at FF (open) | flat check on the scu route |
| Clock-pin slew | 60 ps at TT (sign-off, ASAP7) | `scu_bank` 71.7 ps on 26 pins (open), `scu` 193.6 ps on 131 pins (open) | scu_bank route, scu route |
| SLVT share | at most 35% of cells at each level | 1.0% in `scu_bank`, 3.5% in `scu` | SLVT check on both levels |
| Starting utilization of a partition | 53% | 52.9% at the floorplan, 57.1% routed | scu_bank route |
| Channels between partitions | at most 12 um | 10.368 um | scu route |
| Outline | 5:1 | 901.8 x 180.36 um, 162,648.6 um2 | scu route |
| Static IR drop | 1.0% in a partition, 2.0% at the top | `scu_bank` 0.51%, `scu` 5.03% on VDD, 5.93% on VSS (open) | scu_bank route, scu route |
| Cells | about 22,000 per partition, 13,000 of the top | 28,798 placed per partition at `COALESCE_DEPTH` 8, 20,561 standard cells of the top without taps and fill (open) | scu_bank route, scu route |
| Kit-update ECO | every target met, no banned cell | not yet started | |

Closed at the partition: every sign-off check but the clock-pin slew (26 pins behind trim buffers) and the record of figures. Open at the top: hold at the partition inputs, clock-pin slew, data slew on 71 pins, IR drop, the flat skew and flat timing, and the levels check, which needs a passing partition run. The project's own checks of the routed design (flat timing, skew, SLVT, scan shift, reset simulation, floorplan) are run by `make checks`; their results on these runs are in the scu route record. The SDC sets no slew limit on clock paths, so no clock-pin slew script of the project's own is run; sign-off measures clock-pin slew at TT. No sign-off item is listed as a fault of the tool.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top testbench (`scu_tb`) and the partition testbench (`scu_bank_tb`) |
| `tests/cases/` | directed flit sequences with expected records, written by `tests/cases/make_cases.py` |
| `model/` | the Python reference model and the two Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the floorplan and scan checks, the own sign-off checks and the generators of the IR feed points |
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
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each level (partition first) and the project's own checks; it takes hours and runs outside CI |
| `make checks` | the own checks on the sign-off outputs: flat timing and clock skew of the whole hierarchy in `sta`, SLVT share, scan shift through every chain, the four-state reset simulation and the floorplan checks |
| `make checks-bad` | each own check on a deliberately broken input, where it must fail |

`build/` holds every result. Each flow stage reruns only when the content of its inputs changes.
