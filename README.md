# rcs2_combiner

The rcs2_combiner is the return-link burst buffer and early-decode combiner of
a DVB-RCS2 hub demodulator. Eight carrier lanes scale each 6-bit LLR to 4 bits
by a per-burst noise scale and pack them into words. A time-slot plan in one
SRAM tells each burst its length, code rate and buffer. A write crossbar
stripes the words over eight soft-buffer SRAM banks, which form 16 burst
buffers. A launch scheduler hands completed bursts, oldest first, to two
decoder ports, which deliver one depunctured duo-binary couple a cycle. The
block is built on sky130hd (sky130A) with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 76.8 MHz, with APB at 25 MHz.

<img src="runs/route_8.png" width="320" alt="routed block, run route-8">

The block is not signed off. After the first full pass the RTL was changed
for wiring and latency (design review rows 14 to 22): claims, completions
and aborts reach the burst table on registered, arbitrated event paths, the
plan lookup returns buffer and enable ahead of the length figures, and the
length figures are computed once in the plan lookup. The design is now
synthesized on the kit as installed, so the cells that the kit update bans
stay in for the ECO to replace, and it maps to 35,671 cells (synth-6). The
RTL is not yet frozen again.

The 45% outline was tried in three arrangements with turned banks, after a
study showed that a turned macro's pins route clean once they sit on met3
tracks with met4 kept out between them (`runs/pin_access_1.rst`). None
routed: the best overflowed by 71,966 in the global-route estimate
(`runs/outline_1.rst`), so the die stays the two-column stack and the
outline goal is listed as a miss. On that floorplan the RTL of commit
0a48db9 routed
with no router violation and one antenna net left (route-7,
`runs/route_7.rst`), with setup 2.219 ns short at ss on the burst-table
path that the event paths remove. The event-path RTL then routed with 58
router violations, all on one clock net that an antenna round's reroute
took over bank 7, no antenna net, and setup 0.761 ns short at ss on the
flow's extraction (route-8, `runs/route_8.rst`), 1.227 ns short in the
sign-off command's timing check (signoff-4, five checks only). The post-route repair
stage (`make route-eco`) and the kit-update ECO level (`make eco`) are
written and were tried on route-5's database; neither has yet given a
closed database. The last full sign-off run, signoff-3, is on the earlier
route-5. Every miss is listed in `signoff/pending`.

## Targets and results

Runs synth-6, place-11, cts-8 and route-8 are on the event-path RTL. Runs
synth-4 to route-7 and sign-off runs signoff-2 and signoff-3 are on the RTL of commit
0a48db9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Couple gaps in the sustained workload | 0 | 0 | `signoff run --only lock,design,bench,coverage,mutants`, event-path RTL |
| Lost symbols in the workload | 0 | 0 | same |
| Latency from last symbol to first couple, uncontended | 12 cycles | 12 for bursts of 3 symbols and more; 19 and 26 (1 symbol), 11 and 16 (2 symbols) on a lone and a last-served lane | same; bench runs `lane7_latency` and `workload` |
| Testbench runs | all pass | 12 of 12 in the sign-off bench, 15 of 15 in `make bench` | same |
| Line and branch coverage | 90% | 100% (834 of 834 lines, 306 of 306 branches), with three exclusions that give their reasons | same |
| Mutants caught, all modules | 26 of 30 | 25 of 30, one more proved equivalent; the five survivors have no test that shows them (listed) | same |
| Mutants caught, control logic | 14 of 20 | 18 of 20 | same |
| Lane's claim never waits beside its own abort (`make proof`) | proved | proved by k-induction | event-path RTL |
| Cells (synthesized) | 108,000 ceiling (1.5 times 72,000), about 36,000 planned | 35,671 | run synth-6 |
| Die area (45% outline) | 3,811,000 um2 | 5,398,428 um2 (2484.00 x 2173.28 um); the 45% arrangements overflowed by 71,966 and more | place-11; runs A-x1 to C-x4 |
| Starting utilization | 45% | 16.57% | run place-11 |
| Aspect ratio | 1.25 | 1.143 | run place-11 |
| Setup at ss_100C_1v60, placed, ideal clocks | -0.65 ns (trial bound) | -0.037 ns | run place-11 |
| Clock insertion and skew at ss, after the tree | 3.6 ns, 0.7 ns | 3.419 to 3.667 ns, 0.248 ns (placement parasitics) | run cts-8 |
| Clock slew at tt, after the tree | 150 ps | 148 ps, no pin over (placement parasitics); 152.58 ps on one pin routed | run cts-8; signoff-4 on route-8 |
| Global-route overflow after the tree | 0 | 366 | run route-8 (340 in route-7, 873 in route-5) |
| Detailed-route violations | 0 | 58 in the router, 17 shorts and 2 supply shorts in sign-off, all on one clock net over bank 7 | route-8 and signoff-4 (0 in route-7, 135 in route-5) |
| Antennas | none | none | signoff-4 on route-8 (804 nets in signoff-2 on route-5) |
| Setup and hold, extracted, every corner and mode | 0 ns | setup -1.227 ns at ss (317 endpoints), hold -0.016 ns at ff (6 scan inputs) | signoff-4 on route-8 |
| Slew, capacitance | Liberty and SDC limits | 4,570 slew and 288 capacitance pins over at ss | signoff-4 on route-8 |
| Clock insertion and skew at ss, routed | 3.6 ns, 0.7 ns | 3.229 to 3.984 ns, 0.756 ns (extracted); tt and ff pass | `scripts/check_clock_tree.py` on route-5 |
| Slew at every driven SRAM input, ss | 0.15 ns | 0.099 ns, routed | `scripts/check_sram_slew.py` on route-5 |
| Function, equivalence, crossings, gate-level simulation, structure, IR drop, power, LVS | pass | pass | signoff-2 on route-5 |
| DRC | clean | m4.1 70 and m4.2 15, at the plan SRAM's turned faces, which route-7's floorplan mends (not yet run through DRC) | signoff-2 on route-5 |
| Kit-update ECO: banned cells left, changed instances | 0, 5% | 0 and 1.95% with 397 cells added, on route-5 with 74 banned cells planted; setup -19.856 ns at ss after the reroute | runs eco-1 and eco-2 |
| Floorplan and scan targets (own check) | pass | pass | `scripts/check_floorplan.py`, run place-11 |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass | `signoff run --early`, run place-11 |

Figures that rest on the SRAM Liberty are estimates, since the macro has a
typical view only. Run records are in `runs/` (this pass in
`runs/route_8.rst`, `runs/route_7.rst`, `runs/outline_1.rst`, `runs/pin_access_1.rst`,
`runs/route_eco_1.rst` and `runs/eco_1.rst`; the second full pass in
`runs/route_5.rst`), open items in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the SRAM behavioural model |
| `model/` | Python reference model |
| `tests/` | vectors (generated by `tests/cases/generate.py`) and model self-tests |
| `formal/` | Murphi models of the burst-buffer protocol |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `eco/` | the kit-update ECO level's scripts |
| `scripts/` | own checks, the banned-cell report and the layout picture |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, verification plan, design review, protocol check |
| `runs/` | run table, run records and pictures |

## Use

| Command | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth` | synthesis and a wire-free timing report |
| `make floorplan`, `make place` | floorplan with grid and placement regions, placement with scan stitching, SRAM input drivers and setup repair |
| `make cts`, `make route` | clock tree with repair, global route with repair and antenna repair, detailed routing with antenna rounds (`ROUTE_OVERFLOW_LIMIT`, 1,000 by default, lets a stated overflow through, `ROUTE_ITERATIONS`, 19 by default, is the detailed router's last pass, `ROUTE_ANTENNA_ROUNDS`, 3 by default, limits the antenna rounds after detailed routing) |
| `make route-eco` | post-route repair of slew, capacitance, setup and hold on the extracted routed database, with an incremental reroute of what it changed |
| `make eco` | the kit-update ECO level `rcs2_combiner_eco` on the routed database, with its GDS, views and counts |
| `make finish`, `make views` | fill, final database, GDS, and the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC) |
| `make checks` | own checks: clock insertion and skew with the SRAM pins, SRAM input slew, scan shift through every chain, reset with four-state simulation |
| `make check-floorplan` | own check of floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS and views, the sign-off command and the own checks |
| `make kit-update`, `make banned-report` | the kit update's view copies, and banned cells by cell in a database |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make proof` | the SymbiYosys proof on the lane (needs `sby` and z3) |
| `bash .ci/run` | what CI runs |

Stages are redone when the content of their inputs changes. The thread
count is fixed at 8 (`NUM_THREADS`) so that runs repeat exactly; a run at
another count says so.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog for the own scan and reset checks, KLayout's Python module
for the GDS and the layout picture, Python 3 with pytest, SymbiYosys with
z3 for the lane proof, and rumur for the protocol models. The kit is sky130A
in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

Runs route-7, place-11 and cts-8 were made with `make route` (and the
stages before it) at the fixed thread count. The second full pass, route-5,
was made at 14 threads (see `runs/route_5.rst`).
