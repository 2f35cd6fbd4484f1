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

<img src="runs/route_5.png" width="320" alt="routed block, run route-5">

The block is not signed off. The RTL is frozen at commit 0a48db9: from
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The second full pass (run route-5 and
sign-off runs signoff-2 and signoff-3, whose figures are in
`runs/signoff.csv`) takes the frozen RTL through a floorplan whose plan
channel carries the lanes' write data, with routability-driven placement
and clock gates that drive leaf-size groups. Global routing overflows by 873
and the detailed router leaves 135 violations, all at the plan SRAM's pin
edges; LVS is clean, the clock slew is within its limit, and two DRC rules
fail at the same place. Setup misses by 1.579 ns at ss, with slew and
capacitance misses behind it, since no repair, antenna repair or ECO has been
made after detailed routing. Every miss is listed in `signoff/pending`.

## Targets and results

Runs synth-4 to route-5 and sign-off run signoff-2 are on the frozen RTL.
Runs place-6 to route-4 and sign-off run signoff-1 were on the RTL of commit
ee250c1.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Couple gaps in the sustained workload | 0 | 0 | `signoff run --only design,bench,coverage,mutants` on the frozen RTL |
| Lost symbols in the workload | 0 | 0 | same |
| Latency from last symbol to first couple, uncontended | 12 cycles | 12 | same |
| Testbench runs | all pass | 10 of 10 | same |
| Line and branch coverage | 90% | 100% (753 of 753 lines) and 100% (265 of 265 branches), with three exclusions that give their reasons | same |
| Mutants caught, all modules | 26 of 30 | 25 of 30, one more proved equivalent (pass) | same |
| Mutants caught, control logic | 14 of 20 | 18 of 20 | same |
| Lane's claim never meets its completion (`make proof`) | proved | proved by k-induction | frozen RTL |
| Cells (synthesized) | 108,000 ceiling (1.5 times 72,000), about 36,000 planned | 35,671 | run synth-6 (event-path RTL, kit as installed) |
| Starting utilization | 45% | 17.39% (45% gives a core of 1,937.4 x 1,922.8 um, see the specification) | run place-8 |
| Aspect ratio | 1.25 | 1.219 (2648.22 x 2173.28 um) | run place-8 |
| Setup at ss_100C_1v60, placed, ideal clocks | -0.65 ns (trial bound) | -0.028 ns | run place-8 |
| Clock insertion and skew at ss, after the tree | 3.6 ns, 0.7 ns | 3.441 to 3.700 ns, 0.259 ns (placement parasitics) | run cts-6 |
| Clock slew at tt, after the tree | 150 ps | 142 ps, no pin over (placement parasitics) | run cts-6 |
| Clock insertion and skew at ss, routed | 3.6 ns, 0.7 ns | 3.229 to 3.984 ns, 0.756 ns (extracted); tt and ff pass | `scripts/check_clock_tree.py` on route-5 |
| Global-route overflow after the tree | 0 | 873 | run route-5 (6,851 in grt-4, 8,220 in route-4) |
| Detailed-route violations | 0 | 135 (64,133 in route-4) | run route-5 |
| Setup and hold, extracted, every corner and mode | 0 ns | setup -1.579 ns at ss (713 endpoints), hold met | signoff-2 |
| Slew, capacitance | Liberty and SDC limits | 3,082 slew and 407 capacitance pins over at ss | signoff-2 |
| Clock slew | 150 ps | pass at tt (270 ps in signoff-1) | signoff-2 |
| Antennas | none | 804 nets (no antenna repair) | signoff-2 |
| Slew at every driven SRAM input, ss | 0.15 ns | 0.099 ns, routed | `scripts/check_sram_slew.py` on route-5 |
| Function, equivalence, crossings, gate-level simulation, structure, IR drop, power | pass | pass | signoff-2 |
| DRC, LVS | clean | LVS clean; DRC: m4.1 width 70 and m4.2 spacing 15, at the plan SRAM's pin edges | signoff-2 |
| Floorplan and scan targets (own check) | pass | pass | `scripts/check_floorplan.py`, run place-8 |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass | `signoff run --early`, run place-8 |

Figures that rest on the SRAM Liberty are estimates, since the macro has a
typical view only. Run records are in `runs/` (the second full pass in
`runs/route_5.rst`, its worst paths in `runs/route_5_paths.txt`, the studies
behind it in `runs/congestion_1.rst`, the first full pass in
`runs/route_1.rst`), open items in `signoff/pending`.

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
| `make cts`, `make route` | clock tree with repair, global route with repair, detailed routing (`ROUTE_OVERFLOW_LIMIT`, 1,000 by default, lets a stated overflow through, `ROUTE_ITERATIONS`, 19 by default, is the detailed router's last pass, `ROUTE_ANTENNA_REPAIR=1` adds the antenna repair, which now stops with DRT-0352) |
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

The second full pass was made with `make place`, `make cts`, `make route
ROUTE_OVERFLOW_LIMIT=2000 ROUTE_ITERATIONS=19 ROUTE_ANTENNA_REPAIR=0
NUM_THREADS=14` and `make finish views`. The route stage's defaults now
let the same overflow through and stop at the same pass; only the thread
count differs from the default (see `runs/route_5.rst`).
