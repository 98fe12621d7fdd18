# Quiberon-SCU

Quiberon-SCU is the class usage accounting engine of one forwarding pipeline of a core router ASIC. Each route lookup result adds one packet and its length in bytes to a source-class counter and a destination-class counter, in two matrices of 64 interfaces by 64 classes (8,192 counters of a 24-bit packet count and a 32-bit byte count with SEC-DED). The counters are held in 32 single-port SRAMs, four in each of eight hardened bank partitions (`scu_bank`) that sit in one row under the top (`scu`). Reads, read-clears, configuration writes and diagnostic writes arrive in-band on the lookup stream, and replies and wrap records leave on the export stream in the management clock. The design is built on ASAP7 for 1.1 GHz.

![Top-level layout of release 1.6: eight partitions with their SRAMs in one row, the cells of the north and south bands, and the partition clock trunk in red](runs/release_1_6.png)

The release runs are `make signoff` from a clean checkout. Release 1.6 (record 'Release 1.6 run') stands for commit `29f51a1`. Its partition (`scu_bank`) and its top (`scu`) both gave SIGNOFF PASS: setup +44.7 ps at SS, hold +2.7 ps at FF, clock-pin slew 53.1 ps at TT and 0.51% of static drop in the partition, and setup +87.7 ps, hold +7.9 ps, clock-pin slew 41.4 ps and 1.37% (VDD) and 1.28% (VSS) of static drop at the top. Every own check of the signed-off design passes (`make checks`): flat setup +44.7 ps and hold +1.6 ps, flat skew 66.8 ps at SS and 49.5 ps at FF (limit 100 ps), and the trunk's mirror branches within 2.3 ps at SS on sign-off's SPEF (limit 10 ps), the first release to meet that target. Both levels hold the plan's 25 ps setup reserve for the kit update. The partition's kit-update ECO replaced all 7,863 banned instances and the top's all 5,211; each gave SIGNOFF OPEN on sign-off's frozen-logic item alone, then listed in `signoff/pending` as a fault of the tool and since judged with the banned cells' Liberty (see below) (at the top also on levels, which follows from the partition ECO's OPEN), with setup +13.1 ps in the partition and +44.8 ps at the top. The run spanned two working sessions; its unfinished steps were run again by hand in the same checkout, in a different grouping, and the top's sign-off once more because of that grouping (record 'Release 1.6 run', section Stop and resumption). Releases 1.4 (commit `a34106e`) and 1.3 (`49fd104`) are signed off at both levels too; release 1.4's top kit-update ECO failed setup by 1.5 ps, and release 1.5 ended with its machine before its sign-offs.

`runs/signoff.csv` holds release 1.6's rows. The RTL is frozen at commit `972c759` (see the plan, section RTL freeze). The top's formatter and decoder were changed after release 1.6, at commit `5941248`, so that a run of `REPORT` writes holds no other record back and every record of an access after a `CLEAR` leaves after the clear-done record (record 'Record order after a REPORT run and a CLEAR'); no layout of that RTL has been signed off yet. Open items are listed in `signoff/pending`, in the release records and in the plan, section Open items.

## Targets and results

Figures come from release 1.6 (commit `29f51a1`) unless the row names release 1.4 (commit `a34106e`), 1.3 (`49fd104`), 1.2 (`2955007`), 1.1 (`3c0cd44`) or 1.0 (`77355bd`). Paths through the SRAM rest on its typical-only view, so their slack is an estimate. The own checks (flat timing, skew, SLVT, scan, reset, floorplan, trunk mirror) are `make checks` and `make checks-eco`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup | 909 ps at SS, 5% OCV, 27 ps setup uncertainty | `scu_bank` +44.7 ps, `scu` +87.7 ps, flat +44.7 ps (func SS) | release 1.6 and its flat check |
| Hold | 8 ps uncertainty, SS, TT and FF, `func` and `shift` | `scu_bank` +2.7 ps at FF, `scu` +7.9 ps at FF, flat +1.6 ps at FF | release 1.6 and its flat check |
| Management clock `mgmt_clk` | 2.0 ns, 60 ps setup uncertainty | met (sign-off slack) | release 1.6 |
| Port budgets | `lk_` 400 ps, `ex_` 1.0 ns, scan 3.0 ns | met at both levels (sign-off `sdc` and `constrained`) | release 1.6 |
| Setup reserve for the kit update | 25 ps at SS | `scu_bank` +44.7 ps, `scu` +87.7 ps; the kit-update ECOs cost the partition 31.6 ps (to +13.1 ps) and the top 42.9 ps (to +44.8 ps); +32.4 ps at the top in 1.4, +3.4 ps in 1.3 (missed) | release 1.6, release 1.4, release 1.3 |
| Coalescing merge loop | at most 700 ps, also at depth 24 | 633.8 ps at depth 8 and 697.5 ps at depth 24, at placement | partition repair margin |
| Throughput | one lookup result per cycle | 100% (`bench_throughput_pct`) | top testbench, `+test=workload` |
| Core clock skew | at most 100 ps over the flat design | 66.8 ps at SS and 49.5 ps at FF over 64,827 flip-flops; 86.4 ps at SS in 1.4, 101.6 ps in 1.2 (over) | `make check-clock-skew` of releases 1.6, 1.4 and 1.2 |
| Clock trunk mirror branches | within 10 ps on the sign-off SPEF | every mirror pair within 2.3 ps at SS and 2.2 ps at FF, siblings and images across the root (15 pairs); halves 10.2 ps apart at SS in 1.4 (over), 13.2 ps in 1.3, 47.4 ps in 1.2 | `make check-trunk-mirror` on release 1.6's sign-off outputs, earlier releases in record 'Top trunk mirror branches' |
| Clock-pin slew | 60 ps at TT (sign-off, ASAP7) | `scu_bank` 53.1 ps, `scu` 41.4 ps | release 1.6 |
| Data slew | 320 ps | met at both levels (`scu` 255.0 ps at `place2323/A`, `scu_bank` 268.2 ps) | release 1.6 |
| SLVT share | at most 35% of cells at each level | 1.5% in `scu_bank` (436 of 28,295 cells), 0.1% in `scu` (24 of 21,158 cells) | release 1.6 `make check-slvt` |
| Starting utilization of a partition | 53% | 52.4% in the fixed outline | release 1.6 synthesis and `make check-floorplan` |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan` |
| Outline | 5:1 | 901.8 x 180.36 um, 162,648.6 um2; partition 100.656 x 132.84 um, 13,371.1 um2 | sign-off |
| Static IR drop | 1.0% in a partition, 2.0% at the top, 3% together | `scu_bank` 0.51%, `scu` 1.37% on VDD and 1.28% on VSS | release 1.6 |
| Cells | estimate: about 22,000 per partition, 13,000 of the top, 190,000 in all | 28,296 placed per partition, 21,141 of the top's own, 213,816 at all levels (sign-off's count) | release 1.4 |
| Kit-update work list | banned after the update | 7,863 instances in `scu_bank` and 5,211 in `scu` (7,792 and 5,206 xp33 cells, 71 and 5 SLVT flip-flops, no SLVT latch or clock gate) | release 1.6 `make check-slvt` and the ECOs' logs |
| Kit-update ECO, partition | every target met, no banned cell | 7,863 replaced (7,440 swapped, 423 split), none left; setup -36.2 ps at SS before repair, +13.1 ps after; hold +5.4 ps at FF; clock-pin slew 56.0 ps; IR 0.51%; SIGNOFF OPEN on frozen logic alone, judged without the banned cells' Liberty (see below) | release 1.6 |
| Kit-update ECO, top | every target met, no banned cell | 5,211 replaced (5,020 swapped, 191 split), none left; setup +44.9 ps at SS before repair, +44.8 ps after; hold +10.1 ps at FF; clock-pin slew 41.9 ps; data slew 288.9 ps; IR 1.42% and 1.30%; SIGNOFF OPEN on frozen logic and levels alone, judged without the banned cells' Liberty (see below); -1.5 ps (FAIL) in 1.4 | release 1.6, release 1.4 |
| Mutants | every survivor killed, proved equivalent or listed | `scu_bank` 27 of 30, `scu` 28 of 30; seven proved equivalent by SBY, four listed with reasons | mutant survivors |

Up to release 1.6 sign-off's frozen check read the ECOs' start databases with the updated Liberty alone, which lacks the banned cells, so every swapped cell counted as removed (15,187 changes in the partition, 10,758 at the top). The ECO configurations now read the banned cells' own Liberty, written by the kit update, as `extra_lib`, and list under `[frozen] except` the registers, partition inputs and outputs whose logic the splits of banned gates change, written from each ECO's netlist by `scripts/frozen_except.py` (`make frozen-except`). On release 1.7's partition ECO, `signoff run --only frozen` then passed with 2,326 changes allowed and none left (record 'Record order after a REPORT run and a CLEAR' gives the RTL change that release 1.7 carries). On the top's ECO of release 1.7 (its first session's database) the same item passed with 1,671 changes allowed, all registers, and `signoff/pending` is empty. `make check-banned` keeps banned cells out of both ECOs, since the extra Liberty would let sign-off's timing accept them, and `make check-eco-logic` checks every instance by name and master. The project's own checks of the routed design (flat timing at SS, TT and FF in both modes, skew, SLVT, scan shift, reset simulation, floorplan, trunk mirror) are run by `make checks`, and those of the ECO by `make checks-eco`. The SDC sets no slew limit on clock paths, so no clock-pin slew script of the project's own is run; sign-off measures clock-pin slew at TT.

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
| `make checks` | the own checks on the sign-off outputs: flat timing and clock skew of the whole hierarchy in `sta`, SLVT share, scan shift through every chain, the four-state reset simulation, the floorplan checks and the trunk mirror check |
| `make checks-bad` | each own check on a deliberately broken input, where it must fail |
| `make cell-breakdown` | placed cells of each level by kind |
| `make check-trunk-mirror` | clock arrival at each buffer of the top's partition trunk, on the top's netlist with the partition views, at SS and FF; mirror branches must lie within 10 ps: siblings below each buffer, and each buffer of the west half against its image in the east half; pin buffers below trim buffers are reported apart. Part of `make checks` since release 1.6, with `make check-trunk-mirror-bad` in `make checks-bad` |
| `make handoff`, `make handoff-eco` | the hand-off views of each level into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF (one corner a session, without driving cells), netlist, SPEF per corner and SDC per mode, of the signed-off and of the ECO databases; run on the release build |
| `make kit-update`, `make kit-update-check`, `make check-banned` | the updated kit views, their per-layer check against the kit, and the banned-cell check (each with a `-bad` target) |
| `make scu_bank-eco`, `make scu-eco` | the post-route ECO stage, in each level's chain |
| `make kit-eco` | the kit-update ECO of both levels into `build/scu_bank_eco` and `build/scu_eco`, with the partition ECO's views |
| `make frozen-except` | the `[frozen] except` lists of both ECOs, written from their final netlists by `scripts/frozen_except.py`; run before each ECO sign-off by `make signoff`, with `make frozen-except-bad` in `make checks-eco-bad` |
| `make checks-eco`, `make checks-eco-bad` | the own checks on the ECO: flat timing and skew on the updated Liberty, SLVT, banned cells, SRAMs and partitions in place, and the stand-in for frozen logic |
| `make formal`, `make bench-long` | the mutant proofs, and the packet-saturation bench run (outside CI) |

`build/` holds every result. Each flow stage reruns only when the content of its inputs changes.
