# Quiberon-SCU

Quiberon-SCU is the class usage accounting engine of one forwarding pipeline of a core router ASIC. Each route lookup result adds one packet and its length in bytes to a source-class counter and a destination-class counter, in two matrices of 64 interfaces by 64 classes (8,192 counters of a 24-bit packet count and a 32-bit byte count with SEC-DED). The counters are held in 32 single-port SRAMs, four in each of eight hardened bank partitions (`scu_bank`) that sit in one row under the top (`scu`). Reads, read-clears, configuration writes and diagnostic writes arrive in-band on the lookup stream, and replies and wrap records leave on the export stream in the management clock. The design is built on ASAP7 for 1.1 GHz.

![Top-level layout: eight partitions with their SRAMs in one row, the cells of the north and south bands, and the partition clock trunk in red](runs/scu_second_pass.png)

The block is not signed off. Both levels were built again on the kit as released and signed off whole (records 'Partition, second pass on the kit as released' and 'Top, second pass' in `runs/`). The partition fails only the routing check, on two M1 spacing faults, and the top fails three checks that stay open in `signoff/pending`: clock-pin slew on 141 pins, data slew on 5 pins, and the levels check, which waits for the partition. The misses are listed in `signoff/pending`. The RTL is frozen at commit `972c759` (see the plan, section RTL freeze). The kit-update ECO has its updated views, checks and sign-off configurations, but its stage has not been run.

## Targets and results

The partition's figures come from the flow of commit `c323396`, the top's from commit `c7f9860`, the partition's sign-off run from commit `5bb75ab` and the top's from commit `bc7c785` (records in `runs/`). Paths through the SRAM rest on its typical-only view, so their slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup | 909 ps at SS, 5% OCV, 27 ps setup uncertainty | `scu_bank` +49.1 ps, `scu` +37.7 ps, flat +37.7 ps | second passes, `make checks` |
| Hold | 8 ps uncertainty, SS, TT and FF, `func` and `shift` | `scu_bank` +4.2 ps at FF, `scu` +2.5 ps at FF, flat +2.5 ps at FF | second passes, `make checks` |
| Management clock `mgmt_clk` | 2.0 ns, 60 ps setup uncertainty | +406.8 ps at SS (read side of the crossing) | scu second pass |
| Port budgets | `lk_` 400 ps, `ex_` 1.0 ns, scan 3.0 ns | met at both levels (sign-off `sdc` and `clocks` port items) | second passes |
| Setup reserve for the kit update | 25 ps at SS | `scu_bank` +49.1 ps, `scu` +37.7 ps | second passes |
| Coalescing merge loop | at most 700 ps, also at depth 24 | 633.8 ps at depth 8 and 697.5 ps at depth 24, at placement | partition repair margin |
| Throughput | one lookup result per cycle | 100% (`bench_throughput_pct`) | top testbench, `+test=workload` |
| Core clock skew | at most 100 ps over the flat design | 162.9 ps at SS, 116.9 ps at FF, from the top's own registers (484.6 to 719.9 ps at SS); the eight partitions lie within 10 ps of each other (open) | `make checks` |
| Clock-pin slew | 60 ps at TT (sign-off, ASAP7) | `scu_bank` 56.8 ps, `scu` 199.8 ps at `g_merge[3].u_stage.out_valid_reg`, 141 of 5,619 pins over (open) | second passes |
| Data slew | 320 ps | `scu_bank` met, `scu` 5 pins over at SS, worst 366.8 ps on a dispatch output net (open; 71 before the post-route ECO stage) | second passes |
| SLVT share | at most 35% of cells at each level | 1.5% in `scu_bank`, 0.1% in `scu` | `make check-slvt` |
| Starting utilization of a partition | 53% | 52.4% in the fixed outline, 56.6% routed | scu_bank second pass |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan` |
| Outline | 5:1 | 901.8 x 180.36 um, 162,648.6 um2; partition 100.656 x 132.84 um, 13,371.1 um2 | second passes |
| Static IR drop | 1.0% in a partition, 2.0% at the top | `scu_bank` 0.51%, `scu` 1.60% on VDD, 1.93% on VSS (sum with the partition 2.44%) | second passes |
| Cells | estimate: about 22,000 per partition, 13,000 of the top, 190,000 in all | 28,296 placed per partition, 20,864 of the top's own, 247,232 in all (plan, section Measured size) | `make cell-breakdown` |
| Kit-update work list | banned after the update | `scu_bank` 7,792 xp33 cells and 71 SLVT flip-flops, `scu` 5,213 xp33 cells and 4 SLVT flip-flops, no SLVT latch or clock gate | `make check-slvt` |
| Mutants | every survivor killed, proved equivalent or listed | `scu_bank` 27 of 30, `scu` 28 of 30; seven proved equivalent by SBY, four listed with reasons | mutant survivors |
| Kit-update ECO | every target met, no banned cell | not run | |

Closed: setup and hold at both levels and flat, the partition's clock-pin slew, the top's IR drop (partition supply pins cut at the top's M8 crossings), and the top's data slew on all but 5 pins, flat timing, and the 25 ps setup reserve at both levels. Open: the partition's two M1 spacing faults, the flat clock skew, the top's clock-pin slew (141 pins) and data slew (5 pins), the levels check, and the kit-update ECO run. The project's own checks of the routed design (flat timing at SS, TT and FF in both modes, skew, SLVT, scan shift, reset simulation, floorplan) are run by `make checks`. The SDC sets no slew limit on clock paths, so no clock-pin slew script of the project's own is run; sign-off measures clock-pin slew at TT. No sign-off item is listed as a fault of the tool.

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
| `formal/` | SBY proofs that mutants of the clock gates and the pick register are equivalent |
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `runs/` | the table of runs, their records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SBY with Z3 (for `make formal` only), rumur (Debian package, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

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
| `make cell-breakdown` | placed cells of each level by kind |
| `make handoff`, `make handoff-eco` | the hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode, of the signed-off and of the ECO databases |
| `make kit-update`, `make kit-update-check`, `make check-banned` | the updated kit views, their per-layer check against the kit, and the banned-cell check (each with a `-bad` target) |
| `make scu_bank-eco`, `make scu-eco` | the post-route ECO stage (in the top's chain; a target of its own at the partition) |
| `make formal`, `make bench-long` | the mutant proofs, and the packet-saturation bench run (outside CI) |

`build/` holds every result. Each flow stage reruns only when the content of its inputs changes.
