# Quiberon-SCU

Quiberon-SCU is the class usage accounting engine of one forwarding pipeline of a core router ASIC. Each route lookup result adds one packet and its length in bytes to a source-class counter and a destination-class counter, in two matrices of 64 interfaces by 64 classes (8,192 counters of a 24-bit packet count and a 32-bit byte count with SEC-DED). The counters are held in 32 single-port SRAMs, four in each of eight hardened bank partitions (`scu_bank`) that sit in one row under the top (`scu`). Reads, read-clears, configuration writes and diagnostic writes arrive in-band on the lookup stream, and replies and wrap records leave on the export stream in the management clock. The design is built on ASAP7 for 1.1 GHz.

![Top-level layout of release 1.3: eight partitions with their SRAMs in one row, the cells of the north and south bands, and the partition clock trunk in red](runs/release_1_3.png)

The release runs are `make signoff` from a clean checkout. Release 1.3 (record 'Release 1.3 run') stands for commit `49fd104`. Its partition (`scu_bank`) and its top (`scu`) both gave SIGNOFF PASS: setup +37.7 ps at SS, hold +4.0 ps at FF and 0.51% of static drop in the partition, and setup +3.4 ps, hold +9.5 ps, clock-pin slew 47.7 ps at TT and 1.82% of static drop at the top. Every own check of the signed-off design passes (`make checks`), flat skew included (80.7 ps at SS, 72.5 ps at FF, limit 100 ps). Its kit-update ECOs replaced all 7,863 banned instances of the partition and all 5,207 of the top, and both gave SIGNOFF OPEN on the items listed in `signoff/pending` as faults of the tool alone (frozen logic, and at the top the levels item that follows from it): setup +10.5 ps and +24.6 ps at SS, hold +5.9 ps and +10.1 ps at FF. Every own check of the ECO passes (`make checks-eco`), with flat skew 78.8 ps at SS. The run's `make signoff` reached the top ECO's sign-off in one working session, and its last two steps were run in the same checkout in the next. Release 1.2 (commit `2955007`, record 'Release 1.2 run') is signed off at both levels too, with flat skew 1.6 ps over its limit.

Two targets of the plan are missed in release 1.3. The top's setup (+3.4 ps) is under the 25 ps reserve for the kit update, which sign-off does not judge. Its worst path was given an 89 ps hold buffer by the post-route ECO for a few ps of hold at FF, and hold repair in the top's ECOs now keeps the setup margin (`17ea922`). The trunk's mirror halves lie 13.2 ps apart on the sign-off SPEF, against 10 ps, because all trunk runs shared one row of M6 tracks and the inner branch of each level ran beside its parent. The route stage now gives each trunk level a row of its own (`d71118a`), which brought every mirror pair within 1.0 ps on a trial route of release 1.3's global route (record 'Top trunk mirror branches'). The faster trunk needs delay ahead of it, which the post-route ECO now adds (`b026151`). A trial of release 1.3's top from its global route with the three changes read +46.9 ps of setup and +9.4 ps of hold at sign-off, flat skew 76.4 ps at SS, and every trunk pair within 2.4 ps on its sign-off SPEF (`make check-trunk-mirror` PASS), and every own check passed (record 'Top setup reserve'). Its kit-update ECO went from -0.9 to +11.1 ps of setup with every own check passing. The trial's sign-off is no SIGNOFF PASS, because the partition's report was copied into the trial after the run started and levels failed, and the changes, with the review fixes of `62fad6a`, have not yet been through a release run. Release 1.4 (commit `a34106e`, record 'Release 1.4 run') carries those changes and is under way. Its partition gave SIGNOFF PASS with setup +49.1 ps at SS, hold +4.4 ps at FF and clock-pin slew 53.3 ps. Its top's post-route ECO read +32.4 ps of setup at SS and +7.5 ps of hold at FF on the extracted wires, but on the same extraction the trunk's halves lie 10.2 ps apart at SS, because the ECO routed a spine net (`u_dispatch.out_dst_op[4]`) again beside the east run of the trunk root, and nothing yet keeps signal nets out of the trunk's rows. The top's sign-off had not finished when this was written. `runs/signoff.csv` holds release 1.4's partition rows and release 1.3's other rows. The RTL is frozen at commit `972c759` (see the plan, section RTL freeze). Open items are listed in `signoff/pending`, in the release records and in the plan, section Open items.

## Targets and results

Figures come from release 1.3 (commit `49fd104`) unless the row names release 1.2 (commit `2955007`), 1.1 (`3c0cd44`) or 1.0 (`77355bd`). Paths through the SRAM rest on its typical-only view, so their slack is an estimate. The own checks (flat timing, skew, SLVT, scan, reset, floorplan) are `make checks` and `make checks-eco`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup | 909 ps at SS, 5% OCV, 27 ps setup uncertainty | `scu_bank` +37.7 ps, `scu` +3.4 ps, flat +3.4 ps (func SS) | release 1.3 and its flat check |
| Hold | 8 ps uncertainty, SS, TT and FF, `func` and `shift` | `scu_bank` +4.0 ps at FF, `scu` +9.5 ps at FF, flat +4.0 ps at FF | release 1.3 and its flat check |
| Management clock `mgmt_clk` | 2.0 ns, 60 ps setup uncertainty | met (sign-off slack) | release 1.3 |
| Port budgets | `lk_` 400 ps, `ex_` 1.0 ns, scan 3.0 ns | met at both levels (sign-off `sdc` and `constrained`) | release 1.3 |
| Setup reserve for the kit update | 25 ps at SS | `scu_bank` +37.7 ps, `scu` +3.4 ps (missed; +35.0 ps in 1.2, +46.9 ps in the trial with hold margin) | release 1.3, release 1.2, record 'Top setup reserve' |
| Coalescing merge loop | at most 700 ps, also at depth 24 | 633.8 ps at depth 8 and 697.5 ps at depth 24, at placement | partition repair margin |
| Throughput | one lookup result per cycle | 100% (`bench_throughput_pct`) | top testbench, `+test=workload` |
| Core clock skew | at most 100 ps over the flat design | 80.7 ps at SS and 72.5 ps at FF over 64,827 flip-flops; 101.6 ps at SS in 1.2 (over) | release 1.3 and 1.2 `make check-clock-skew` |
| Clock trunk mirror branches | within 10 ps on the sign-off SPEF | halves 13.2 ps apart at SS, widest pair 15.1 ps (over); 47.4 ps in 1.2; 2.4 ps on the sign-off SPEF of the trial with the trunk levels apart | the check's script on release 1.3's top sign-off outputs, `make check-trunk-mirror` in 1.2, record 'Top trunk mirror branches' |
| Clock-pin slew | 60 ps at TT (sign-off, ASAP7) | `scu_bank` 54.3 ps, `scu` 47.7 ps | release 1.3 |
| Data slew | 320 ps | met at both levels (`scu` 272.1 ps at `clkbuf_bank_west/A`) | release 1.3 |
| SLVT share | at most 35% of cells at each level | 1.5% in `scu_bank` (436 of 28,295 cells), 0.1% in `scu` (23 of 21,263 cells) | release 1.3 `make check-slvt` |
| Starting utilization of a partition | 53% | 52.4% in the fixed outline | release 1.3 `make check-floorplan` |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan` |
| Outline | 5:1 | 901.8 x 180.36 um, 162,648.6 um2; partition 100.656 x 132.84 um, 13,371.1 um2 | sign-off |
| Static IR drop | 1.0% in a partition, 2.0% at the top | `scu_bank` 0.51%, `scu` 1.48% on VDD and 1.82% on VSS | release 1.3 |
| Cells | estimate: about 22,000 per partition, 13,000 of the top, 190,000 in all | 28,296 placed per partition, 21,279 of the top's own, 213,816 at all levels (1.2, sign-off's count) | release 1.2 |
| Kit-update work list | banned after the update | 7,863 instances in `scu_bank` and 5,207 in `scu` (7,792 and 5,204 xp33 cells, 71 and 3 SLVT flip-flops, no SLVT latch or clock gate) | release 1.3 `make check-slvt` |
| Kit-update ECO, partition | every target met, no banned cell | 7,863 replaced (7,440 swapped, 423 split), none left; setup -30.5 ps at SS before repair, +10.5 ps after; hold +5.9 ps at FF; clock-pin slew 48.5 ps; IR 0.51%; SIGNOFF OPEN on frozen logic alone (fault of the tool) | release 1.3 |
| Kit-update ECO, top | every target met, no banned cell | 5,207 replaced (5,016 swapped, 191 split), none left; setup -65.1 ps at SS before repair, +24.6 ps after; hold +10.1 ps; clock-pin slew 49.9 ps; data slew 289.5 ps; IR 1.87%; flat setup +10.5 ps, hold +6.8 ps, skew 78.8 ps; SIGNOFF OPEN on frozen logic and levels (fault of the tool) | release 1.3, `make checks-eco` |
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
