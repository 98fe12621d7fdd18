# Quiberon-SCU

Quiberon-SCU is the class usage accounting engine of one forwarding pipeline of a core router ASIC. Each route lookup result adds one packet and its length in bytes to a source-class counter and a destination-class counter, in two matrices of 64 interfaces by 64 classes (8,192 counters of a 24-bit packet count and a 32-bit byte count with SEC-DED). The counters are held in 32 single-port SRAMs, four in each of eight hardened bank partitions (`scu_bank`) that sit in one row under the top (`scu`). Reads, read-clears, configuration writes and diagnostic writes arrive in-band on the lookup stream, and replies and wrap records leave on the export stream in the management clock. The design is built on ASAP7 for 1.1 GHz.

![Top-level layout of release 1.7: eight partitions with their SRAMs in one row, the cells of the north and south bands, and the partition clock trunk in red](runs/release_1_7.png)

The release runs are `make signoff` from a clean checkout. Release 1.7 (record 'Release 1.7 run') stands for commit `8ea17a2`. Its build stages ran from `08a2b86`, whose build inputs are the same, and its last steps were run again by hand in the same clone after a stop (record 'Release 1.7 run', section Stop and resumption). All four sign-off configurations gave SIGNOFF PASS. The partition (`scu_bank`): setup +49.1 ps at SS, hold +4.4 ps at FF, clock-pin slew 53.3 ps at TT, 0.51% of static drop. The top (`scu`): setup +90.4 ps, hold +6.7 ps, clock-pin slew 40.6 ps, 1.36% (VDD) and 1.82% (VSS) of static drop. The partition's kit-update ECO: setup +9.1 ps, hold +4.3 ps. The top's kit-update ECO: setup +48.9 ps, hold +6.7 ps, 1.41% and 1.90% of static drop. Every own check passes on the signed-off design (`make checks`) and on both ECOs (`make checks-eco`): flat setup +49.1 ps and hold +5.0 ps, flat skew 83.9 ps at SS and 60.0 ps at FF (limit 100 ps), and the trunk's mirror branches within 5.7 ps at SS on sign-off's SPEF (limit 10 ps). The top keeps the plan's 25 ps setup reserve through the kit update (41.5 ps spent); the partition's update spent 40.0 ps, more than its reserve, and its ECO still meets timing. Releases 1.6 (commit `29f51a1`), 1.4 (`a34106e`) and 1.3 (`49fd104`) are signed off at both levels, but not their kit-update ECOs (OPEN on frozen logic in 1.3 and 1.6; in 1.4 OPEN in the partition and FAIL on setup at the top); release 1.5 ended with its machine before its sign-offs.

`runs/signoff.csv` holds release 1.7's rows. The RTL is frozen at commit `972c759` (see the plan, section RTL freeze). The top's formatter and decoder were changed after freeze, at commit `5941248`, so that a run of `REPORT` writes holds no other record back and every record of an access after a `CLEAR` leaves after the clear-done record (record 'Record order after a REPORT run and a CLEAR'); release 1.7 is a new layout of the top with that RTL, by a full run and not by a patch of release 1.6, so no ECO script or patch was set aside for it. Open items are listed in `signoff/pending` (empty at `8ea17a2`), in the release records and in the plan, section Open items.

## Targets and results

Figures come from release 1.7 (commit `8ea17a2`) unless the row names release 1.6 (commit `29f51a1`), 1.4 (`a34106e`), 1.3 (`49fd104`), 1.2 (`2955007`), 1.1 (`3c0cd44`) or 1.0 (`77355bd`). Paths through the SRAM rest on its typical-only view, so their slack is an estimate. The own checks (flat timing, skew, SLVT, scan, reset, floorplan, trunk mirror) are `make checks` and `make checks-eco`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup | 909 ps at SS, 5% OCV, 27 ps setup uncertainty | `scu_bank` +49.1 ps, `scu` +90.4 ps, flat +49.1 ps (func SS) | release 1.7 and its flat check |
| Hold | 8 ps uncertainty, SS, TT and FF, `func` and `shift` | `scu_bank` +4.4 ps at FF, `scu` +6.7 ps at FF, flat +5.0 ps at FF | release 1.7 and its flat check |
| Management clock `mgmt_clk` | 2.0 ns, 60 ps setup uncertainty | met (sign-off slack) | release 1.7 |
| Port budgets | `lk_` 400 ps, `ex_` 1.0 ns, scan 3.0 ns | met at both levels (sign-off `sdc` and `constrained`) | release 1.7 |
| Setup reserve for the kit update | 25 ps at SS | `scu_bank` +49.1 ps, `scu` +90.4 ps; the kit-update ECOs cost the partition 40.0 ps (to +9.1 ps) and the top 41.5 ps (to +48.9 ps); in 1.6, 31.6 ps (to +13.1 ps) and 42.9 ps (to +44.8 ps); +32.4 ps at the top in 1.4, +3.4 ps in 1.3 (missed) | release 1.7, release 1.6, release 1.4, release 1.3 |
| Coalescing merge loop | at most 700 ps, also at depth 24 | 633.8 ps at depth 8 and 697.5 ps at depth 24, at placement | partition repair margin |
| Throughput | one lookup result per cycle | 100% (`bench_throughput_pct`) | top testbench, `+test=workload` |
| Core clock skew | at most 100 ps over the flat design | 83.9 ps at SS and 60.0 ps at FF over 64,828 flip-flops; 66.8 ps at SS in 1.6, 86.4 ps in 1.4, 101.6 ps in 1.2 (over) | `make check-clock-skew` of releases 1.7, 1.6, 1.4 and 1.2 |
| Clock trunk mirror branches | within 10 ps on the sign-off SPEF | every mirror pair within 5.7 ps at SS and 4.7 ps at FF, siblings and images across the root (15 pairs); 2.3 ps at SS in 1.6; halves 10.2 ps apart at SS in 1.4 (over), 13.2 ps in 1.3, 47.4 ps in 1.2 | `make check-trunk-mirror` on release 1.7's sign-off outputs, earlier releases in record 'Top trunk mirror branches' |
| Clock-pin slew | 60 ps at TT (sign-off, ASAP7) | `scu_bank` 53.3 ps, `scu` 40.6 ps | release 1.7 |
| Data slew | 320 ps | met at both levels (`scu` 254.3 ps at `place2692/A`, `scu_bank` 258.3 ps) | release 1.7 |
| SLVT share | at most 35% of cells at each level | 1.5% in `scu_bank` (436 of 28,295 cells), 0.0% in `scu` (1 of 21,187 cells) | release 1.7 `make check-slvt` |
| Starting utilization of a partition | 53% | 52.4% in the fixed outline | release 1.7 synthesis and `make check-floorplan` |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan` |
| Outline | 5:1 | 901.8 x 180.36 um, 162,648.6 um2; partition 100.656 x 132.84 um, 13,371.1 um2 | sign-off |
| Static IR drop | 1.0% in a partition, 2.0% at the top, 3% together | `scu_bank` 0.51%, `scu` 1.36% on VDD and 1.82% on VSS (1.28% in 1.6) | release 1.7, release 1.6 |
| Cells | estimate: about 22,000 per partition, 13,000 of the top, 190,000 in all | 28,296 placed per partition, 21,141 of the top's own, 213,816 at all levels (sign-off's count) | release 1.4 |
| Kit-update work list | banned after the update | 7,863 instances in `scu_bank` and 5,177 in `scu` (7,792 and 5,177 xp33 cells, 71 and 0 SLVT flip-flops, no SLVT latch or clock gate) | release 1.7 `make check-slvt` and the ECOs' logs |
| Kit-update ECO, partition | every target met, no banned cell | 7,863 replaced (7,440 swapped, 423 split), none left; setup -35.1 ps at SS before repair, +9.1 ps after; hold +4.3 ps at FF; clock-pin slew 52.3 ps; data slew 309.9 ps; IR 0.51%; SIGNOFF PASS; OPEN on frozen logic in 1.6 | release 1.7, release 1.6 |
| Kit-update ECO, top | every target met, no banned cell | 5,177 replaced (5,025 swapped, 152 split), none left; setup +41.8 ps at SS before repair, +48.9 ps after; hold +6.7 ps at FF; clock-pin slew 42.0 ps; data slew 277.4 ps; IR 1.41% and 1.90%; SIGNOFF PASS; OPEN on frozen logic and levels in 1.6; -1.5 ps (FAIL) in 1.4 | release 1.7, release 1.6, release 1.4 |
| Mutants | every survivor killed, proved equivalent or listed | `scu_bank` 27 of 30, `scu` 28 of 30; seven proved equivalent by SBY, four listed with reasons | mutant survivors |

The ECO configurations read the banned cells' own Liberty, written by the kit update, as `extra_lib`, and list under `[frozen] except` the registers, partition inputs and outputs whose logic the splits of banned gates change, written from each ECO's netlist by `scripts/frozen_except.py` (`make frozen-except`). In release 1.7 the frozen item of both ECOs' sign-offs passed with these, 2,326 changes allowed in the partition and 1,671 at the top (all registers), and `signoff/pending` is empty. `make check-banned` keeps banned cells out of both ECOs, since the extra Liberty would let sign-off's timing accept them, and `make check-eco-logic` checks every instance by name and master. The project's own checks of the routed design (flat timing at SS, TT and FF in both modes, skew, SLVT, scan shift, reset simulation, floorplan, trunk mirror) are run by `make checks`, and those of the ECO by `make checks-eco`. The SDC sets no slew limit on clock paths, so no clock-pin slew script of the project's own is run; sign-off measures clock-pin slew at TT.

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
| `make signoff` | both levels from a clean checkout to GDS, then the kit-update ECO of both, the whole sign-off of all four configurations with `--record` (each as soon as its design is built, partition before top) and the project's own checks on both, those of the signed-off design as soon as the top's sign-off ends; the steps of release 1.7 took about eight hours on this machine, of which the partition took 1 h 40 min to GDS and the top's post-route ECO 1 h 47 min. It runs outside CI |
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
