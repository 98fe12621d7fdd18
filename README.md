# Quiberon-SCU

Quiberon-SCU is the class usage accounting engine of one forwarding pipeline of a core router ASIC. Each route lookup result adds one packet and its length in bytes to a source-class counter and a destination-class counter, in two matrices of 64 interfaces by 64 classes (8,192 counters of a 24-bit packet count and a 32-bit byte count with SEC-DED). The counters are held in 32 single-port SRAMs, four in each of eight hardened bank partitions (`scu_bank`) that sit in one row under the top (`scu`). Reads, read-clears, configuration writes and diagnostic writes arrive in-band on the lookup stream, and replies and wrap records leave on the export stream in the management clock. The design is built on ASAP7 for 1.1 GHz.

![Top-level layout: eight partitions with their SRAMs in one row, the cells of the north and south bands, and the partition clock trunk in red](runs/scu_third_pass.png)

The partition (`scu_bank`) is signed off: its whole sign-off run gives SIGNOFF PASS (record 'Partition, spacing faults mended after routing', sign-off at commit `0c5287a`). The top (`scu`) is not: its third pass (record 'Top, third pass') meets setup, hold, clock-pin slew, routing, LVS and the flat timing and skew checks, and fails on static IR drop on VSS (2.21% against 2.0%) and one clock input over the data slew limit. The kit-update ECO has run on the partition, whose ECO sign-off fails only on hold at two SRAM inputs (-2.6 ps at FF), and not yet on the top (record 'Kit-update ECO'). The RTL is frozen at commit `972c759` (see the plan, section RTL freeze). Open items are listed in `signoff/pending` and in the plan, section Open items. `make signoff` has not yet been run from a clean checkout with these flows.

## Targets and results

The partition's figures come from its sign-off run at commit `0c5287a` (flow of `ed62ddf`), the top's from its flow at commit `55e531a` and its sign-off run at `f11c2e3`, the flat checks from `make checks` on those two runs, and the partition ECO's from its run E (commit `6276ed0`, record 'Kit-update ECO'). Paths through the SRAM rest on its typical-only view, so their slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup | 909 ps at SS, 5% OCV, 27 ps setup uncertainty | `scu_bank` +49.1 ps, `scu` +45.8 ps, flat +45.8 ps | sign-off, `make checks` |
| Hold | 8 ps uncertainty, SS, TT and FF, `func` and `shift` | `scu_bank` +4.4 ps at FF, `scu` +3.6 ps at FF, flat +3.6 ps at FF | sign-off, `make checks` |
| Management clock `mgmt_clk` | 2.0 ns, 60 ps setup uncertainty | met (sign-off slack) | top third pass |
| Port budgets | `lk_` 400 ps, `ex_` 1.0 ns, scan 3.0 ns | met at both levels (sign-off `sdc` and `clocks` port items) | sign-off |
| Setup reserve for the kit update | 25 ps at SS | `scu_bank` +49.1 ps, `scu` +45.8 ps | sign-off |
| Coalescing merge loop | at most 700 ps, also at depth 24 | 633.8 ps at depth 8 and 697.5 ps at depth 24, at placement | partition repair margin |
| Throughput | one lookup result per cycle | 100% (`bench_throughput_pct`) | top testbench, `+test=workload` |
| Core clock skew | at most 100 ps over the flat design | 71.2 ps at SS, 72.6 ps at FF over 64,827 flip-flops | `make checks` |
| Clock-pin slew | 60 ps at TT (sign-off, ASAP7) | `scu_bank` 56.8 ps, `scu` met (sign-off clocks, 16 of 16) | sign-off |
| Data slew | 320 ps | `scu_bank` met, `scu` 1 pin over at SS, `clkbuf_split_8/A` at 327.2 ps (open) | sign-off |
| SLVT share | at most 35% of cells at each level | 1.5% in `scu_bank`, 0.1% in `scu` | `make check-slvt` |
| Starting utilization of a partition | 53% | 52.4% in the fixed outline, 56.6% routed | scu_bank second pass |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan` |
| Outline | 5:1 | 901.8 x 180.36 um, 162,648.6 um2; partition 100.656 x 132.84 um, 13,371.1 um2 | sign-off |
| Static IR drop | 1.0% in a partition, 2.0% at the top | `scu_bank` 0.51%, `scu` 2.21% on VSS (open, worst at a tree buffer in the centre channel) | sign-off |
| Cells | estimate: about 22,000 per partition, 13,000 of the top, 190,000 in all | 28,296 placed per partition, 20,864 of the top's own, 247,232 in all at the second pass (plan, section Measured size) | `make cell-breakdown` |
| Kit-update work list | banned after the update | `scu_bank` 7,792 xp33 cells and 71 SLVT flip-flops, `scu` 5,207 xp33 cells and 3 SLVT flip-flops, no SLVT latch or clock gate | `make check-slvt` |
| Kit-update ECO, partition | every target met, no banned cell | 7,863 banned instances replaced (7,440 swapped, 423 split), none left; setup -35.2 ps at SS on the updated capacitance before repair, +7.5 ps after; hold -2.6 ps at FF on two SRAM inputs (open; repair to 5 ps gave -0.1 ps on a copy) | kit-update ECO |
| Kit-update ECO, top | every target met, no banned cell | not run | |
| Mutants | every survivor killed, proved equivalent or listed | `scu_bank` 27 of 30, `scu` 28 of 30; seven proved equivalent by SBY, four listed with reasons | mutant survivors |

Closed in this pass: the partition's two M1 spacing faults (the partition is signed off), the flat clock skew, the top's clock-pin slew, and the top's data slew on all but one pin. Open: the top's IR drop on VSS and one clock input's data slew, the partition ECO's hold at FF, the top's kit-update ECO, the sign-off of both ECOs, and one `make signoff` from a clean checkout. Sign-off's frozen check cannot judge the kit-update ECO, because it reads the start database's banned cells with the updated Liberty, so every swapped cell counts as removed. That item is listed in `signoff/pending` as a fault of the tool, and `make check-eco-logic` stands in for it. The project's own checks of the routed design (flat timing at SS, TT and FF in both modes, skew, SLVT, scan shift, reset simulation, floorplan) are run by `make checks`. The SDC sets no slew limit on clock paths, so no clock-pin slew script of the project's own is run; sign-off measures clock-pin slew at TT.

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
| `make signoff` | both levels from a clean checkout to GDS, then the kit-update ECO of both, the whole sign-off of all four configurations (partition before top) and the project's own checks on both; it takes hours and runs outside CI |
| `make checks` | the own checks on the sign-off outputs: flat timing and clock skew of the whole hierarchy in `sta`, SLVT share, scan shift through every chain, the four-state reset simulation and the floorplan checks |
| `make checks-bad` | each own check on a deliberately broken input, where it must fail |
| `make cell-breakdown` | placed cells of each level by kind |
| `make handoff`, `make handoff-eco` | the hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode, of the signed-off and of the ECO databases |
| `make kit-update`, `make kit-update-check`, `make check-banned` | the updated kit views, their per-layer check against the kit, and the banned-cell check (each with a `-bad` target) |
| `make scu_bank-eco`, `make scu-eco` | the post-route ECO stage, in each level's chain |
| `make kit-eco` | the kit-update ECO of both levels into `build/scu_bank_eco` and `build/scu_eco`, with the partition ECO's views |
| `make checks-eco`, `make checks-eco-bad` | the own checks on the ECO: flat timing and skew on the updated Liberty, SLVT, banned cells, SRAMs and partitions in place, and the stand-in for frozen logic |
| `make formal`, `make bench-long` | the mutant proofs, and the packet-saturation bench run (outside CI) |

`build/` holds every result. Each flow stage reruns only when the content of its inputs changes.
