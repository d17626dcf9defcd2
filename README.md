# Phenakite-TGM: terrain goodness map builder

`tgm` turns each stereo frame's range points into a 32 by 32 hazard map
around the rover. Points arrive one per cycle at 116 MHz and are binned into
20 cm cells whose moments are accumulated in four two-port SRAMs. After the
frame a sweep fits a least-squares plane to every 5 by 5 cell patch, scores
tilt, roughness and step, and merges the score into the previous map shifted
by the rover's motion. The finished map ping-pongs between two single-port
SRAMs and is read by the path planner over its own valid/ready port. Software
sets thresholds and motion over APB on a second, asynchronous clock.

The block is one flat level in IHP SG13G2 with six SRAM macros, taken from
RTL to GDS with OpenROAD-flow-scripts and the team's own floorplan, grid,
scan and clock scripts.

![engineering model, placement density](runs/layout.png)

The engineering model from sign-off run 3, drawn by `make layout-picture`:
the accumulator banks in the north corners with their bank channels between
the two words, the map macros on the south edge, and the standard cells
shaded by placement density. Wiring and the supply grid are left out.

## Status

Six steppings are delivered. Release 1.0 has the engineering model (`em`),
the routed base closed on the sign-off extraction, and the flight stepping
(`flight`), an ECO of at most 3% of its cells that raises the hold
uncertainty to 60 ps and cuts the data-net transition limit to 0.8 ns.
Revision 1.1 adds the configuration-taken interrupt and reads 0x5447_4D02
from `ID`. It is a functional ECO on the routed `em` of release 1.0
(`em_rev11`), and its flight stepping (`flight_rev11`) is the same flight ECO
on that. The release 1.0 RTL stays frozen, and revision 1.1 is a patch in
`eco/` applied to a copy of it. Revision 1.2 has revision 1.1's function,
interface and `ID` and recovers power in the clock: 44 more clock gates on
the idle register groups (a patch on revision 1.1's copy, block
specification, Revision 1.2) and a new implementation from synthesis with
release 1.0's floorplan, pins, macros, grid and scan and a clock tree of its
own (`em_rev12`, and `flight_rev12`, the same flight ECO on it). Its target
is at most 30.0 mW on the sustained workload, against 39.08 mW for revision
1.1.

**Releases 1.0, 1.1 and 1.2 are signed off; release 1.2 on its corrected
constraints by single-stepping runs in the development build (below).** Sign-off run 6
(`runs/signoff_run_6.rst`) built the six steppings and their hand-off views
with `make signoff SIGNOFF_FLAGS=--release` on a clean clone, with the
locked limits beside it, an empty home folder and the pinned eight threads:
a first call at commit 6d5bf5d, and a second at 3f945c5 that redid the
hand-off views after revision 1.2's joined SDC had missed its 1 ps check
(revision 1.2 now hands off one SDC for each mode and corner). It gave
SIGNOFF PASS with `--release` for `tgm`,
`tgm-flight`, `tgm-rev11`, `tgm-rev11-flight`, `tgm-rev12` and
`tgm-rev12-flight`, every figure equal to its row of `runs/signoff.csv`,
and every own check and hand-off check passed on all six. Revision 1.2
draws 24.90 mW on both steppings, under its 30.0 mW goal. The run kept the
base flows of its first attempt (same inputs) and rebuilt every ECO stage
with the changed ECO round script; every database equals the first
attempt's, and those of releases 1.0 and 1.1 a rebuild of sign-off run 5's
commit, where `make signoff` with `--record` runs signed them off
(`runs/signoff_run_5.rst`). A release run leaves the kit's extra DRC rules
out; they passed in the `--record` runs on the same databases (run 5 for
releases 1.0 and 1.1, the first attempt's hand runs for revision 1.2).

Revision 1.2's constraints were corrected after run 6, and its two
steppings were changed on the routed database to meet them
(`runs/rev12_hold_resets.rst`). Its own SDC files
(`constraints/tgm_rev12_func.sdc`, `tgm_rev12_shift.sdc` and their flight
versions) time hold between `clk_apb` and `clk_core` in the `shift` mode,
where both are the shift clock and a capture may pulse both, and bound the
reset paths that the interface description's edge counts rest on to 2 ns
before the clock edge, and never ahead of it, with the clock latency kept.
On run 6's `em_rev12` they found 69 hold misses into `clk_core` in `shift`
(-0.576 ns slow) and a removal miss at each reset synchronizer (-1.604 ns).
Two closure rounds (`eco/rev12_hold.mk`) put in 120 and 6 delay cells, and
`flight_rev12` is the unchanged flight ECO on the result. In the
development build, `signoff run` with `--record` gave SIGNOFF PASS for
`tgm-rev12` (29 passed, commit db63bb5) and `tgm-rev12-flight` (30 passed,
commit 65d5515), which wrote their rows of `runs/signoff.csv`. `make
SIGNOFF_FLAGS=--release` on the two steppings' pass targets (commits
65d5515 and 019e3cb) then gave SIGNOFF PASS with `--release` for
`tgm-rev12` (30 passed) and `tgm-rev12-flight` (31 passed), passed the own
checks of both, and wrote their hand-off views, which passed every
read-back (abstract against revision 1.1's, supply netlist, timing models
within 10 ps, written SDC within 1 ps in both modes at three corners). The
same calls redid revision 1.1's release runs (`tgm-rev11` 31 passed,
`tgm-rev11-flight` 31 passed) and hand-off views, whose timing-model script
had changed; all passed. A clean clone with an empty build folder rebuilt both
databases byte for byte; a `make signoff` from an empty build folder has
not been run on them.

Releases 1.0 and 1.1 keep their constraint files and databases as signed
off. Their `shift` constraints drop hold on the crossings, so hold between
the two clocks is not checked in that mode, and a capture on those
steppings must pulse one clock only (integration notes, Scan). Their reset
pins are bounded to one period of their clock with the latency left out,
so their sign-off does not hold them to the interface description's reset
edge counts.

Release 1.3 is in development and not signed off. Its base
(`em_rev12_spare`) is a new implementation of revision 1.2 from synthesis
with a revision field built from tie cells and 41 spare clusters (966
cells), so that a late change can be made in the metal layers alone
(block specification, Release 1.3 base). Revision 1.3 adds the
points-dropped interrupt (`IRQ_STATUS[2]`) and reads 0x5447_4D03 from `ID`
(interface description, Revision 1.3). It is to be a metal-only ECO on the
routed base (`em_rev13`), with the unchanged flight ECO on that
(`flight_rev13`). The RTL, model and bench patches of revision 1.3 pass
the bench, coverage and mutants, and the base is routed and closed in the
development build; its first implementation misses the base's setup target
of +0.5 ns (`runs/spare_base_1.rst`, and Open items).

## Targets and results

Figures from sign-off run 5 (`runs/signoff_run_5.rst`), all four steppings
at commit 113ff7a; sign-off run 6 rebuilt the same databases and gave the
same figures. Setup is at the slow corner (1.08 V, 125 C) and hold at the
fast corner.

| target | required | em | flight | em_rev11 | flight_rev11 |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (also `--release`) | PASS (also `--release`) | PASS (also `--release`) | PASS (also `--release`) |
| core clock | 8.62 ns, setup slack >= 0, 0.26 ns uncertainty | +1.050 ns | +1.098 ns | +1.049 ns | +1.098 ns |
| hold, slow and fast | >= 0 with 40 ps (em) or 60 ps (flight) | +0.031 ns | +0.032 ns | +0.031 ns | +0.032 ns |
| APB clock | 20 ns | met | met | met | met |
| scan shift, both clocks at 40 ns, `scan_en` timed | >= 0 | met, no hold check between the clocks | met, same | met, same | met, same |
| data-net transition | 1.2 ns (em), 0.8 ns (flight), and the SRAM pins' 0.595 ns | none over | none over | none over | none over |
| capacitance, fanout | Liberty limits, 8 | none over | none over | none over | none over |
| cells changed | <= 3% (flight against its em) | - | 31 of 38,164 (0.08%) | 39 against em (0.10%), 2 new flip-flops on existing clock nets | 31 against em_rev11 (0.08%), 70 against em (0.18%) |
| hold buffers | < 8% of cell area | 1.90% | 1.90% | 1.90% | 1.90% |
| utilisation, aspect | about 54%, about 1.6 | 54.1%, 1.599 | 54.1%, 1.599 | 54.1%, 1.599 | 54.1%, 1.599 |
| die area | 2.81 to 2.91 mm2 | 2.859 mm2 | 2.859 mm2 | 2.859 mm2 | 2.859 mm2 |
| port budgets, point / map / APB / scan | 3.45 / 4.3 / 9 / 3.45 ns, 12 ns in shift | in the SDC, no miss | no miss | no miss | no miss |
| written SDC against the block's timing | within 1 ps, every port, three corners | 0.15 ps | 0.30 ps | 0.13 ps | 0.31 ps |
| pins, routing layers | pin-order file; signals Metal1 to Metal5, nothing on TopMetal2 | as required | unchanged | unchanged | unchanged |
| static IR drop | <= 3% per rail | 0.042% (assumed chip straps) | 0.042% | 0.042% | 0.042% |
| decoupling | | 2,998 decap cells, about 100 pF | unchanged | unchanged | unchanged |
| intake throughput, sweep time | >= 1 point per cycle, <= 1.06 x 1,024 x 24 cycles | 1.0, ratio 1.046 | same RTL | 1.0, ratio 1.046 | same RTL as em_rev11 |
| synthesized cells | <= 62,000 (about 31,000 planned) | 29,928 | 29,928 | 29,958 | 29,958 |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.3% / 98.8%; 30 and 20 | same bench | 99.3% / 98.8%; 30 and 20 (revision 1.1 bench) | same bench |
| own checks (four-state, final, clock-pin slew, scan shift) | pass | pass | pass, and the flight SDC check | pass, chain 7 at 237 | pass, and the flight SDC check |
| hand-off read-back (abstract, supply netlist, timing models, SDC) | pass | pass | pass | pass | pass |
| power, typical corner, sustained workload | no limit for releases 1.0 and 1.1 | 39.07 mW | 39.07 mW | 39.08 mW | 39.08 mW |

Revision 1.2 with its corrected constraints, from the `--record` sign-off
runs in the development build; the `--release` runs gave the same figures
(`runs/rev12_hold_resets.rst`):

| target | required | em_rev12 | flight_rev12 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (`--record`, also `--release`) | PASS (`--record`, also `--release`) |
| power, typical corner, sustained workload | <= 30.0 mW | 24.90 mW | 24.90 mW |
| setup slack, slow corner | >= 0 | +0.093 ns (the `rst_core_n` fall path; core loop +0.312 ns) | +0.094 ns |
| hold slack, fast corner | >= 0 with 40 ps (em) or 60 ps (flight) | +0.022 ns (shift), +0.047 ns (func) | +0.002 ns (shift), +0.033 ns (func) |
| reset paths of the interface description | within 2 ns before the clock edge, never ahead of it | met | met |
| clock-pin slew, flip-flops | <= 150 ps | 131 ps | 131 ps (tree unchanged) |
| cells changed | <= 3% (flight against its em) | run 6's database and 126 delay cells | 27 of 35,800 (0.08%), clock tree unchanged |
| utilisation | about 54% | 53.7% | 53.7% |
| synthesized cells | <= 62,000 (about 31,000 planned) | 26,534 | 26,534 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.3% / 98.7%; 30 and 19 of 20 | same bench |
| own checks (four-state, final, clock-pin slew, scan shift) | pass | pass | pass, and the flight SDC check |
| hand-off read-back, abstract against revision 1.1 | pass | pass |

The bench at two and three solver units (`make macs-bench`), on copies of
the working RTL whose `tgm` takes `SOLVER_MACS` = 2 or 3 as its default,
through the same sign-off bench check (`--only lock,design,bench`), in the
development build at the commit that last changed the bench. The workload
run reads the unit count back from `INFO`.

| `SOLVER_MACS` | runs passed | open runs (`signoff/pending`) | sweep cycles | sweep goal (1.06 x 1,024 x interval) |
|---|---|---|---|---|
| 1 (`make bench`) | 12 of 12 | none | 25,697 | 27,136 |
| 2 | 10 of 12 | `registers` and `random,seed=2` (checks blind) | 16,463 | 17,367 |
| 3 | 11 of 12 | `registers` (check blind) | 14,412 | 15,196 |

With the two-unit schedule at three units
(`tests/cases/solver_start_two_at_three.patch`) no run of the three-unit
bench passes, and `make macs-bench-case` requires that failure.

SRAM timing and power come from the kit's Liberty views, so the macro path
and power figures are estimates. The IR-drop figure assumes chip TopMetal2
straps every 200 um per net (`scripts/power_sources.tcl`).

## Open items

`signoff/pending` lists the release 1.3 base's setup goal and three runs of
the bench at two and three solver units. These misses and limits stand:

- At two and three solver units the bench's IRQ_STATUS read rounds of
  `registers` meet no map-done set at the edge that ends a setup phase, and
  at two units `random,seed=2` times no map response, so these checks fail
  as blind (`signoff/pending`). The bench's rounds are timed for one unit,
  and the locked bench cannot change.

- Revision 1.2's databases changed after sign-off run 6 for its corrected
  constraints. Their sign-off runs (`--record`, then `--release`), own
  checks and hand-off views were run on single steppings in the
  development build. A clean clone with an empty build folder rebuilt both
  databases and every round before them byte for byte
  (`runs/rev12_hold_resets.rst`), but a `make signoff` from an empty build
  folder was not run on them.
- The two hold rounds of revision 1.2 leave slew repair out
  (`eco/rev12_hold_edit.tcl`): with their hold buffers routed
  incrementally, the global router gave untouched nets routes that miss a
  pin, and `repair_design` stopped on them (RSZ-0074). Sign-off finds no
  slew miss, but the rounds no longer keep the 35% slew margin on the new
  nets.
- `flight_rev12` meets hold between the clocks in the `shift` mode by 2 ps
  at the fast corner, and the `rst_core_n` fall to the register side meets
  its 2 ns by 0.09 ns at the slow corner, through a delay cell that the flow
  put on the core reset net.
- Releases 1.0 and 1.1 have no hold check between the clocks in the
  `shift` mode, and their reset bounds do not hold them to the interface
  description's edge counts (Status).
- The release 1.3 configurations read the revision 1.2 constraints, but the
  base's closure rounds do not yet repair the shift-mode crossings and the
  reset removal, so its sign-off would fail them until the same two rounds
  are added.

- The flight stepping's 60 ps and 0.8 ns cannot be stated in its sign-off
  configuration, because an included file cannot override the locked 1.2 ns
  and a clock entry with 60 ps did not bind. They stand in the flight SDCs,
  which the sign-off command reads, and `eco/check_flight_sdc.tcl` holds the
  SDCs to them.
- The map-port latency check knows at the ports only whether a merge that
  reads the finished map can be running. A needless one-cycle wait during
  such a merge still passes. A monitor bound to the map macros was refused
  by the sign-off command as reaching inside the design (design review R7).
- The register-side comparison with the reference model (`make
  regs-model`, `rev11-regs-model`, `rev12-regs-model`) runs three seeds and
  compares `STATUS[1:0]` and `apb_pready` at every `clk_apb` edge, but where
  the interface description leaves a synchronizer edge free it accepts
  either outcome (about 4,000 edges a seed), and it takes the edges of a
  transfer's take and of the status image's arrival from signals inside
  `u_regs`. In release 1.0 only two maps raise `apb_irq`, so a one-edge lag
  of the interrupt would be seen around those two only.
- The core-reset window checks (design review V8, V9) rest on a stated
  freedom of one edge for a fall less than 2 ns before the first
  `clk_apb` edge, which the bench derives from the description's aperture
  figures. A motion sent twice after an APB reset is caught by the older
  reset sweep, not by the V11 check.
- 2,998 decap cells (about 100 pF, an estimate) sit where the static drop
  is highest, in the logic between the banks, and none in the bank channels
  or at the SRAM supply pins (block specification, Decoupling).
- The power records (`runs/power_analysis.rst`, `runs/power_rev12.rst`)
  leave glitch power out.
- Revision 1.2: one control mutant of 20 survives on its RTL (revision 1.1:
  none), a lost reset of `u_window.cell_valid`. The register takes
  `sweep_read_data_valid`, which is reset, at every edge while the reset is
  held, so no test through the ports can see it, and the mutant proof did
  not settle it in its time. The locked bench cannot change, and no other
  bench of ours reaches a start with the clock stopped in reset.
- Release 1.0's mutant run catches 29 of 30 of the full draw, in the CI
  rehearsal of 06edc63 (`make ci-signoff`) and in the same run at d5f1ccf:
  mutant 20, bit 40 of the solver's `residual` stuck at 0
  (`rtl/tgm_solver.sv`, Tilt and residual), survives. `value_e` reads only
  the sign and bits 33 to 0 of `residual`, so no input can reach that bit,
  and the mutant proof did not settle it. The targets table gives 30 for
  release 1.0; where that run's draw differed was not traced.
- Revision 1.2's equivalence proof (`make rev12-equiv`) holds `scan_en` at
  0, and its accumulator unit proof assumes two facts of the units around
  it (no point while the grid is cleared after reset, no sweep read in a
  point's cycle or the next) without proving them. Shift is covered by the
  scan shift simulation instead.
- Revision 1.2 gives up timing margin for its gates: setup slack at
  sign-off is +0.312 ns at the slow corner (revision 1.1: +1.049 ns). On the
  sign-off extraction of the development build the accumulate loop kept
  +0.24 ns, bounded by a branch into a forwarding word whose gated clock
  arrives 0.48 ns early.
- The revision 1.2 rows of `runs/signoff.csv` come from the `--record`
  runs by hand in the first attempt at sign-off run 6, on the databases
  that run 6 built again byte for byte. Run 6's own sign-off runs were
  release runs, which read the record and do not run the kit's extra DRC
  rules.
- The first flight round adds 24 slew buffers on nets within its 10% slew
  margin of 0.8 ns, though nothing fails at its start; a hold margin of 0
  there would have saved only its 2 hold buffers (a trial in
  `runs/signoff_run_6.rst`). Release 1.0's flight scripts stay as they are.

- Release 1.3 is not signed off. Its base misses its own setup target:
  +0.154 ns at sign-off against +0.5 ns (`signoff/pending`), in a first
  implementation of three closure rounds (`runs/spare_base_1.rst`). The
  gated read and forwarding words' clocks arrive 0.2 to 0.4 ns before their
  launch clocks on the extraction, and the tree's balance step, which reads
  the placement estimate, saw them the other way. The closure rounds
  balance the leaves on the extraction, and the read path from the banks'
  `A_DOUT` then limits the base. Sign-off run 7 (all nine steppings from
  one `make signoff`) has not been run.
- The base's sign-off run by hand failed `grid` on 34 supply pins of the
  balance buffers, which were held before the round joined them to the
  grid. The edit was fixed (74dc45c), and the same database with those
  cells joined by hand passes `grid`; the fixed flow has not been rebuilt.
- Revision 1.3's metal-only stage (`make em-rev13`) has run once in the
  development build, on the base before its grid fix: 35 spare cells and
  five spare flip-flops took the change, 230 nets were rerouted, and the
  stage found no DRC or antenna violation. Its sign-off, the logic check
  against the revision 1.3 synthesis, `flight_rev13` and the hand-off views
  were not run. Its logic check (`--only logic`) passes size, structure,
  equiv, frozen and rtl, and fails crossings: `signoff/tgm_rev13.toml` does
  not yet name `spare_regs_core_0_flop_1`, the spare flip-flop that carries
  `status_hold_dropped`. The status-hold exception of the SDCs
  (`u_regs/u_core/status_hold_*`) misses that flip-flop too, so its path
  to `apb_irq` would fail setup at sign-off (-3.13 ns slow) until the
  constraints name it, guarded for the steppings that lack it.
- The spare clock gates take `scan_en` on their enable as well as their
  test enable, where the plan tied the enable low: the timer turns an
  ICG's clock arc off on a constant enable whatever its test enable. The
  spare flip-flops and gates are not held `dont_touch`, because the tree
  builder (ODB-0370) and hold repair (RSZ-3009) stop on held sinks;
  `make spare-check` holds them to the placed base instead.
- Revision 1.3's bench patch adds its tests to existing runs, and the bench
  takes 87 s in all against the command's advice of 40 s (the base's is
  77 s). Mutant draws confined to the register blocks left survivors in
  logic that revision 1.2 already had (motion saturation, some resets and
  gate enables); none was proved equivalent, and none has a test yet.
- CI takes 70 minutes (was 45 to 48), because it adds the revision 1.3
  bench, coverage and mutants, its register-side comparison and planted
  fault, and the base's equivalence proof. The bench at two and three
  solver units and its planted fault add about three minutes.

## Run records

| record | what it holds |
|---|---|
| `runs/runs.rst` | the table of runs: stage reached, slack, overflow, DRC, area |
| `runs/rev12_hold_resets.rst` | revision 1.2's corrected constraints: shift-mode hold between the clocks and reset timing, the misses on run 6's database, the two hold rounds and their sign-off |
| `runs/spare_base_1.rst` | the release 1.3 base's first implementation: spare cells, placement and tree against revision 1.2, the tree's repair margin, the leaf balance on the extraction, closure rounds and the sign-off run by hand |
| `runs/signoff_run_6.rst` | the sign-off of releases 1.0, 1.1 and 1.2 (six steppings) from one `make signoff`, the first attempt's resizer fault and its fix, databases against run 5's rebuild, and the flight hold margin trial |
| `runs/signoff_run_5.rst` | the sign-off of releases 1.0 and 1.1 from one `make signoff`, and the reuse of a kept build folder |
| `runs/power_analysis.rst` | power of `em_rev11` on the sustained workload, by unit, class, phase, clock gating, clock tree, sizing and SRAM access, with ranked recoveries |
| `runs/power_rev12.rst` | revision 1.2: power estimates before routing, leaf buffer trials, margins, and the routed power beside revision 1.1's |
| `runs/eco_rev11.rst` | the revision 1.1 ECO |
| `runs/signoff_run_4.rst`, `runs/signoff_run_3.rst`, `runs/signoff_run_1.rst` | earlier sign-off runs |
| `runs/eco_flight_dev.rst`, `runs/handoff_dev.rst` | the flight ECO and the hand-off views as they were developed |
| `runs/place_trial_1.rst`, `runs/route_trial_*.rst`, `runs/sizing.rst` | floorplan, placement and routing trials |

## RTL freeze

The RTL is frozen at commit a4c3608 ("Solver tables made portable to
Icarus"). Later RTL changes need a reason from a report, a review or a
failing test. The outline follows from the cell area measured in route
trial 1 on the frozen function (the last change was proven equivalent):
561,358 um2 of standard cells placed and 591,211 um2 routed. With 600,000
um2 of cells and 902,805 um2 of macros at 54% and 1.6 to 1, the core is
2,110.08 by 1,319.22 um (`FLOORPLAN_CELL_AREA` in `flow/config.mk`).

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `model/` | bit-exact reference model (Python) |
| `rtl/` | SystemVerilog, one module per file, top `tgm` |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | scenario vectors from the model, and the bad inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes, base and flight: `tgm_*.sdc` for releases 1.0 and 1.1, `tgm_rev12_*.sdc` for revision 1.2 and release 1.3 |
| `flow/` | ORFS configuration and the team's hooks |
| `eco/` | ECO rounds on the routed database (closure, flight stepping, revision 1.1 edit), the change count, the revision 1.1 patches of the RTL, model and bench, and revision 1.2's RTL patch, flow configuration and post-tree hook |
| `scripts/` | own checks, measurement scripts and the hand-off views |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the tools installed on this machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), Python 3.11 and the IHP SG13G2 kit in
`$PDK_ROOT`. The reference model uses only the Python standard library.

## Use

| command | what it does |
|---|---|
| `make test` | the CI set: scenario files against the model, sign-off of lock, design, bench, coverage and mutants for release 1.0 and revisions 1.1 and 1.2, the bench at two and three solver units and its planted fault, the register side of all three against the reference model and its planted faults, the revision 1.2 equivalence proof and its planted faults, the flow through global placement, the floorplan check and its bad inputs, early sign-off on the placed database |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make macs-bench`, `make macs-bench-case` | the same bench at two and three solver units on copies in `build/macs/`, and the planted schedule fault that it must fail |
| `make regs-model`, `make rev11-regs-model`, `make regs-model-cases` | the register side of release 1.0 and revision 1.1 against the reference model at every `clk_apb` edge, and the planted model fault that it must reject |
| `make place` | synthesis, floorplan, scan swap and stitch, placement |
| `make gds` | the base flow to a routed GDS |
| `make em` | two ECO rounds on the base against the sign-off extraction: the engineering model |
| `make flight` | two ECO rounds on `em` under the flight constraints, the change count and the flight SDC check |
| `make checks CHECK_VARIANT=em` | the own checks on one stepping |
| `make rev11-src`, `make rev11-bench` | the revision 1.1 copy of RTL, model and bench in `build/rev11/`, and its bench, coverage and mutants |
| `make rev11-synth` | synthesis of the revision 1.1 RTL, which its ECO netlist is proved against |
| `make em-rev11`, `make flight-rev11` | the revision 1.1 ECO on `em`, and the flight ECO on that with its change count and flight SDC check |
| `make rev11-checks REV11_STEPPING=em_rev11` | the own checks on a revision 1.1 stepping, and its change count against `em` |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of all six steppings in `build/handoff/`, read back and compared, and revision 1.2's abstract against revision 1.1's |
| `make handoff-check-cases`, `make check-eco-cases` | the bad inputs of the hand-off and ECO checks, on a built stepping |
| `make layout-picture FLOW_VARIANT=em` | the layout picture and a bank-channel view |
| `make power-analysis`, `make power-phases` | power of `em_rev11` by unit, class, clock gating, clock tree, sizing and SRAM access, and by phase of the frame (`runs/power_analysis.rst`) |
| `make signoff-rev11` | revision 1.1 of both steppings on `em`, with their sign-off runs (`--record`), own checks and hand-off views |
| `make rev12-src`, `make rev12-bench`, `make rev12-regs-model` | the revision 1.2 copy in `build/rev12/`, its bench, coverage and mutants, and its register side against the model |
| `make rev12-equiv`, `make rev12-equiv-cases` | revision 1.2 proved equal to revision 1.1 with every clock gate read as a load enable, unit proofs of the words that gain a load, and two planted faults |
| `make rev12-flow`, `make em-rev12`, `make flight-rev12`, `make rev12-checks REV12_STEPPING=em_rev12` | the revision 1.2 flow from synthesis, its closure rounds (three as in run 6, then the shift-mode and reset hold rounds) and flight ECO, and its own checks |
| `make rev12-margins`, `make power-estimate`, `make rev12-tree-trial TRIAL_LEAF=...` | loop, read-path, write-data hold and gate-enable slack, and power on the workload, of a placed or clock-tree database; a tree trial with another leaf buffer |
| `make signoff-rev12` | revision 1.2 of both steppings with their sign-off runs, own checks and hand-off views |
| `make signoff` | everything from the RTL: the six steppings, their sign-off runs (`--record`), own checks and hand-off views |
| `make signoff SIGNOFF_FLAGS=--release` | the same with release sign-off runs, which read `runs/signoff.csv` and leave it as it is |

Every stage of `make signoff` is keyed on the content of its inputs (hashes
in `build/keys/`), not on file dates. A build folder kept from an earlier
checkout is reused as it stands, and a changed input redoes its stage and
every stage after it. Three steps run at a time (`SIGNOFF_JOBS`). Record
sign-off runs take turns in a fixed order, so `runs/signoff.csv` is written
the same way each time; release runs, which only read it, start as soon as
their stepping is built. The flags are part of each run's key, so a later
call that builds on the runs (`make handoff-check-cases`, say) takes the
same `SIGNOFF_FLAGS`, or it runs them again. A stepping's own checks and
hand-off views follow its sign-off run. A step leaves a `.pass` file only when it passed, so a second
call redoes only what failed or changed.

`build/` holds every result and is never committed. CI runs `.ci/run`, which
calls `make test`.
