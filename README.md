# Quiberon-SCU

Quiberon-SCU is the class usage accounting engine of one forwarding pipeline of a core router ASIC. Each route lookup result adds one packet and its length in bytes to a source-class counter and a destination-class counter, in two matrices of 64 interfaces by 64 classes (8,192 counters of a 24-bit packet count and a 32-bit byte count with SEC-DED). The counters are held in 32 single-port SRAMs, four in each of eight hardened bank partitions (`scu_bank`) that sit in one row under the top (`scu`). Reads, read-clears, configuration writes and diagnostic writes arrive in-band on the lookup stream, and replies and wrap records leave on the export stream in the management clock. The design is built on ASAP7 for 1.1 GHz.

![Top-level layout of release 1.2: eight partitions with their SRAMs in one row, the cells of the north and south bands, and the partition clock trunk in red](runs/release_1_2.png)

The release runs are `make signoff` from a clean checkout. Release 1.2 (record 'Release 1.2 run') stands for commit `2955007`. Its partition (`scu_bank`) and its top (`scu`) both gave SIGNOFF PASS, the top for the first time, with 28 checks passed: setup +35.0 ps at SS, hold +4.2 ps at FF, clock-pin slew 43.4 ps at TT and 1.47% of static drop at the top, and setup +42.8 ps, hold +1.6 ps and 0.51% in the partition. The partition's kit-update ECO (`scu_bank_eco`) replaced all 7,863 banned instances and gave SIGNOFF OPEN on frozen logic alone, the item listed as a fault of the tool (setup +9.9 ps at SS, hold +7.5 ps at FF). The top's kit-update ECO (`scu_eco`) stopped in that run when the detailed router crashed (`vector<bool>::_M_fill_insert`). It was run again on release 1.2's signed-off databases with the fixes of commits `ee90cfb` to `49fd104` (record 'Release 1.2 run', section Top kit-update ECO, run again): it replaced all 5,207 banned instances and gave SIGNOFF OPEN on frozen logic and levels alone, both following from the tool's fault, with setup +25.5 ps at SS, hold +9.3 ps, clock-pin slew 40.1 ps and 1.58% of static drop. Its own checks (`make checks-eco`) all pass, with flat skew 77.0 ps at SS. The project's own checks on the signed-off design pass flat timing (setup +35.0 ps, hold +2.2 ps), SLVT share and scan shift. Flat clock skew misses by 1.6 ps at SS (101.6 ps, 75.1 ps at FF). Its cause was found on the sign-off data: a trim buffer placed ahead of a leaf driver made the feed net above it lose its wire, and the rerouted net put that leaf 51.9 ps after every other register. Trim buffers now stand behind the driver that they delay (`d6ed294`, record 'Top clock trims behind their driver'). After release 1.2 started, the route stage was given guides that hold the partition clock trunk on M6 (`fa83f2a`). On release 1.2's global route, that brought the trunk's mirror halves from 51.8 ps apart to 4.2 ps at SS (record 'Top trunk mirror branches'), but it has not been through the ECO or sign-off. Release 1.3, `make signoff` from a clean clone at `49fd104` with both fixes, was started and runs longer than a working day (record 'Release 1.3 run'). Its partition and its top both gave SIGNOFF PASS, and every own check of its signed-off design passes, flat skew included (80.7 ps at SS, 72.5 ps at FF). Its top's setup is +3.4 ps, under the plan's 25 ps reserve, and the trunk's halves lie 13.2 ps apart. Its kit-update ECOs had not finished when this README was written. The RTL is frozen at commit `972c759` (see the plan, section RTL freeze). Open items are listed in `signoff/pending`, in the release records and in the plan, section Open items.

## Targets and results

Figures come from release 1.2 (commit `2955007`) where the row says 1.2, from the top's kit-update ECO run again on release 1.2's databases (commit `49fd104`) where it says 1.2 ECO, from release 1.1 (commit `3c0cd44`) where it says 1.1, and from release 1.0 (commit `77355bd`) where it says 1.0, which holds the last figures of the top's kit-update ECO. Paths through the SRAM rest on its typical-only view, so their slack is an estimate. The own checks (flat timing, skew, SLVT, scan, reset) are `make checks` and `make checks-eco`. In release 1.2 `make checks` was started by hand on the signed-off design, because the run's make ended at the top's kit-update ECO, and `make checks-eco` ran after the ECO was run again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup | 909 ps at SS, 5% OCV, 27 ps setup uncertainty | `scu_bank` +42.8 ps, `scu` +35.0 ps, flat +35.0 ps (func SS) (1.2) | release 1.2 and its flat check |
| Hold | 8 ps uncertainty, SS, TT and FF, `func` and `shift` | `scu_bank` +1.6 ps at FF, `scu` +4.2 ps at FF, flat +2.2 ps at FF (1.2); `scu` -21.4 ps at FF in 1.1 | release 1.2 and its flat check, release 1.1 |
| Management clock `mgmt_clk` | 2.0 ns, 60 ps setup uncertainty | met (sign-off slack) | release 1.2 |
| Port budgets | `lk_` 400 ps, `ex_` 1.0 ns, scan 3.0 ns | met at both levels (sign-off `sdc` and `constrained`) | release 1.2 |
| Setup reserve for the kit update | 25 ps at SS | `scu_bank` +42.8 ps, `scu` +35.0 ps (1.2) | release 1.2 |
| Coalescing merge loop | at most 700 ps, also at depth 24 | 633.8 ps at depth 8 and 697.5 ps at depth 24, at placement | partition repair margin |
| Throughput | one lookup result per cycle | 100% (`bench_throughput_pct`) | top testbench, `+test=workload` |
| Core clock skew | at most 100 ps over the flat design | 101.6 ps at SS (over by 1.6 ps) and 75.1 ps at FF over 64,827 flip-flops (1.2); 77.0 ps at SS and 64.6 ps at FF (1.2 ECO); 80.7 ps at SS and 72.5 ps at FF on release 1.3's top sign-off outputs (script run by hand); 88.2 ps at SS and 64.6 ps at FF (1.1); 105.0 ps at SS (1.0, over) | release 1.2 and release 1.1 `make check-clock-skew`, release 1.0 `make checks` |
| Clock trunk mirror branches | within 10 ps on the sign-off SPEF | halves 47.4 ps apart at SS (1.2, over; 32.6 ps in 1.1); with the trunk on M6, halves 13.2 ps apart and widest pair 15.1 ps on release 1.3's top sign-off SPEF (over) | `make check-trunk-mirror` on releases 1.2 and 1.1, its script on release 1.3's top sign-off outputs, record 'Top trunk mirror branches' |
| Clock-pin slew | 60 ps at TT (sign-off, ASAP7) | `scu_bank` 53.8 ps, `scu` 43.4 ps (1.2); `scu_bank` 63.2 ps on 10 pins in 1.0 | release 1.2, release 1.0 |
| Data slew | 320 ps | met at both levels (1.2); `scu` one pin over in 1.1 (329.4 ps at SS) | release 1.2, release 1.1 |
| SLVT share | at most 35% of cells at each level | 1.5% in `scu_bank` (436 of 28,295 cells), 0.1% in `scu` (17 of 21,278 cells) (1.2) | release 1.2 `make check-slvt` |
| Starting utilization of a partition | 53% | 52.4% in the fixed outline, 56.6% routed | release 1.2 |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan` |
| Outline | 5:1 | 901.8 x 180.36 um, 162,648.6 um2; partition 100.656 x 132.84 um, 13,371.1 um2 | sign-off |
| Static IR drop | 1.0% in a partition, 2.0% at the top | `scu_bank` 0.51%, `scu` 1.47% (1.2); `scu` 2.012% on VSS at a stacked clock buffer in 1.1 | release 1.2, release 1.1 |
| Cells | estimate: about 22,000 per partition, 13,000 of the top, 190,000 in all | 28,296 placed per partition, 21,279 of the top's own, 213,816 at all levels (1.2, sign-off's count) | release 1.2 |
| Kit-update work list | banned after the update | 7,863 instances in `scu_bank` and 5,207 in `scu` (7,792 and 5,205 xp33 cells, 71 and 2 SLVT flip-flops, no SLVT latch or clock gate) | release 1.2 `make check-slvt` |
| Kit-update ECO, partition | every target met, no banned cell | 7,863 replaced (7,440 swapped, 423 split), none left; setup -31.2 ps at SS before repair, +9.9 ps after; hold +7.5 ps at FF; clock-pin slew 51.7 ps; IR 0.51%; SIGNOFF OPEN on frozen logic alone (fault of the tool) (1.2) | release 1.2 |
| Kit-update ECO, top | every target met, no banned cell | 5,207 replaced (5,016 swapped, 191 split), none left; setup -0.4 ps at SS before repair, +25.5 ps after; hold +9.3 ps; clock-pin slew 40.1 ps; data slew 281.9 ps; IR 1.58%; flat setup +9.9 ps, hold +7.5 ps, skew 77.0 ps; SIGNOFF OPEN on frozen logic and levels (fault of the tool) (1.2 ECO). In release 1.2's own run it stopped on a router crash | 1.2 ECO, `make checks-eco` |
| Mutants | every survivor killed, proved equivalent or listed | `scu_bank` 27 of 30, `scu` 28 of 30; seven proved equivalent by SBY, four listed with reasons | mutant survivors |

Sign-off's frozen check cannot judge the kit-update ECO, because it reads the start database's banned cells with the updated Liberty, so every swapped cell counts as removed; it was tried again with signoff 1.6d and read the same. That item is listed in `signoff/pending` as a fault of the tool, and `make check-eco-logic` stands in for it. The project's own checks of the routed design (flat timing at SS, TT and FF in both modes, skew, SLVT, scan shift, reset simulation, floorplan) are run by `make checks`, and those of the ECO by `make checks-eco`. The SDC sets no slew limit on clock paths, so no clock-pin slew script of the project's own is run; sign-off measures clock-pin slew at TT.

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
| `make signoff` | both levels from a clean checkout to GDS, then the kit-update ECO of both, the whole sign-off of all four configurations with `--record` (each as soon as its design is built, partition before top) and the project's own checks on both, those of the signed-off design as soon as the top's sign-off ends; release 1.2 reached the end of the top's sign-off in six and a half hours, and the whole run needs about nine. It runs outside CI |
| `make checks` | the own checks on the sign-off outputs: flat timing and clock skew of the whole hierarchy in `sta`, SLVT share, scan shift through every chain, the four-state reset simulation and the floorplan checks |
| `make checks-bad` | each own check on a deliberately broken input, where it must fail |
| `make cell-breakdown` | placed cells of each level by kind |
| `make check-trunk-mirror` | clock arrival at each buffer of the top's partition trunk, on the top's netlist with the partition views, at SS and FF; mirror branches of the halves and pairs must lie within 10 ps, and pin buffers below trim buffers are reported apart (not part of `make checks`) |
| `make handoff`, `make handoff-eco` | the hand-off views of each level into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF (one corner a session, without driving cells), netlist, SPEF per corner and SDC per mode, of the signed-off and of the ECO databases; run on the release build |
| `make kit-update`, `make kit-update-check`, `make check-banned` | the updated kit views, their per-layer check against the kit, and the banned-cell check (each with a `-bad` target) |
| `make scu_bank-eco`, `make scu-eco` | the post-route ECO stage, in each level's chain |
| `make kit-eco` | the kit-update ECO of both levels into `build/scu_bank_eco` and `build/scu_eco`, with the partition ECO's views |
| `make checks-eco`, `make checks-eco-bad` | the own checks on the ECO: flat timing and skew on the updated Liberty, SLVT, banned cells, SRAMs and partitions in place, and the stand-in for frozen logic |
| `make formal`, `make bench-long` | the mutant proofs, and the packet-saturation bench run (outside CI) |

`build/` holds every result. Each flow stage reruns only when the content of its inputs changes.
