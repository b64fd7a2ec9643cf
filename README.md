# Mummichog-PIMC

Mummichog-PIMC is the uplink passive-intermodulation canceller of an 8T8R FDD
radio-unit SoC, built as one ASAP7 hard macro for 1.0625 GHz (941 ps) at the
SS corner. One instance serves one 40 MHz carrier (106 PRBs) for all eight
receive chains. It takes one resource element per cycle with three basis
regressors, subtracts the weighted regressors on a fixed six-cycle path, and
accumulates masked Gram and cross-correlation sums per PRB over symbols 0 to
12. After the last symbol-12 element, 106 regularized LDL^H solves and 848
back-substitutions produce the weights that the next slot uses. Masks and
pilot replicas arrive on a 64-bit descriptor stream, and configuration and
status are reached over a byte-serial register ring on its own 125 MHz clock.

![Routed design, signal and clock wiring without the supply grid](doc/images/pimc_routed.png)

The picture shows the routed layout of run r34 (variant `eco`, `make
picture-routed VARIANT=eco`), with the supply nets hidden. The three dark vertical strips
are the M7 channels reserved for the SoC, over the accumulator pairs at the
left and over the east weight bank. The four accumulator SRAMs stand in two
stacked pairs at the top left, the two weight banks rise from the south
edge, and the replica and mask SRAMs sit by the descriptor pins on the north
edge. The placement density of run r34's base is in
`doc/images/pimc_placed.png` (`make picture`) and the static drop of each
rail of r34 in `doc/images/ir_vdd.png` and `doc/images/ir_vss.png`
(`scripts/ir_map.tcl`, typical corner).

## Targets and results

The RTL is frozen at commit 42fb46b (see Status), and that RTL has no
signed-off layout yet. Run r35 laid it out from an empty build folder, and
the timing ECO's detailed route ended with 72 violations, so r35 has no
sign-off and no views (`runs/r35_lost_marks_kept.rst`). The layout, the
views in `views/` and the figures below are therefore those of the
previous freeze, dfe70d8, which lacks the lost-mark repair of 42fb46b.
Unless a row says otherwise, the figures come from run r34, variant `eco`: synthesis to GDS
from an empty build folder with the RTL of dfe70d8, then the timing ECO of
commit cc9ec90 (`make eco-views VARIANT=eco ECO_FROM=base`), whose views
are committed at 0e8d47d, then `RECORD=1 make signoff` on the same build
at commit 0e8d47d (`runs/r34_desc_reset_queue.rst`). r34's verdict is
SIGNOFF OPEN with 28 checks passed and all 15 own checks passing, and
`runs/signoff.csv` holds its figures. Run r33, the candidate of the RTL
of bfeb7d5, is described in `runs/r33_eco_gate_clones.rst`. Records are
in `runs/`. The SRAMs
have typical-only timing views, so every timing figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, 28 ps uncertainty, 5% derates | sign-off setup slack +17.4 ps, both modes, extracted (`u_pack.s2_right[0][3]` clone 1 to `u_pack.s3_word[14]`, the weight conversion's packing) | r34 |
| Hold at FF | met, 8 ps uncertainty | sign-off hold slack +16.7 ps (`u_apply.s1_basis_q[2]` to `u_ingress.s2_basis_q[2]`) | r34 |
| Throughput | one element per cycle | 1.0 elements per cycle | bench `workload` |
| Apply latency | constant, at most 8 cycles | 6 cycles | bench `workload` |
| Solve time | at most 30,000 cycles after the last symbol-12 element | 24,423 cycles in the bench; 24,576, 16,327, 16,328 and 16,332 at 1 to 4 lanes in the solve unit bench, against 29,989 from start to done | bench `workload`, `tests/solve/run.sh` |
| Size | about 50,000 cells, limit 100,000 | 70,637 synthesized, 82,208 routed (without fill and taps), `SOLVE_LANES` 1 | r34 |
| Outline | 1.3:1 tall, 53% starting utilization, die at most 56,500 um2 | 207.2 x 270.0 um die (55,943 um2), 52.59% of the starting netlist | r34 |
| Pin edges | `in_` west, `out_` east, `desc_` and `ring_` north | as specified (`check_floorplan.py`) | r34 |
| M7 reservation | one third of the M7 tracks | three channels of 1,059 of 3,173 tracks, none blocked in the layout or the LEF (`check_routed.py`) | r34 |
| SLVT share | at most 35% of cells | 13.04% (10,724 of 82,208) | r34 |
| Pipeline stages | shallowest stage of each pipeline at least half the period | apply 595.8 ps (s1, to the weight SRAM address), multiply-accumulate 749.9 ps (s3), conversion 736.4 ps (s2), reciprocal 484.0 ps (divisor), routed at SS | r34 |
| Datapath fanout | at most 32 loads after routing | largest 32, registers cloned by location and gate clones of the flow's repairs merged back in the ECO | r34 |
| Clock tree | built; port registers near the mean arrival | `clk` skew 60.8 ps at SS and 41.3 ps at FF, routed (`clocks` step of the sign-off script); the sign-off's port budget and skew checks pass | r34 |
| Clock slew | at most 0.32 ns | every clock pin within 0.32 ns at SS; the sign-off's clock check passes | r34 |
| Slew, every net | at most 0.32 ns | 0 pins over at every corner, worst 0.284 ns at SS | r34 |
| Static IR drop | at most 3% per rail | VDD 1.90% (13.3 mV), VSS 1.83% (12.8 mV) in the sign-off, fed at 20 bumps of 16 um per rail | r34 |
| Routing, DRC, LVS | clean | no router violation; DRC passes (114 of 567 windows drawn); LVS passes (SRAMs by their LEF pins) | r34 |
| Scan | full scan, separate chains per clock | 7 chains of 1,218 to 1,399 flops on `clk`, 1 of 211 on `clk_ring`; shift passes on the final netlist; `scan_out` held at 0 outside test mode | r34 |
| Mutants | 26 of 30, 14 of 20 in control | one survivor in each set (29 of 30, 19 of 20), the same two as in r13, which change no output (test plan) | r34 |
| Coverage | 90% of lines and branches | the sign-off's coverage group passes, lines 99.7% and branches 98.7% | r34 |
| Gate-level bench | every run on the synthesized and final netlists | passes | r34 |
| Equivalence | final netlist equals the RTL | final against synthesized netlist passes (`equiv`); RTL against final fails to match the cloned registers (`rtl`, listed as a tool limit; r20 found that it fails once a clone feeds the next state of a cloned register, r23 that listing the unmatched registers as retimed does not help); the lockstep run of the RTL against the final netlist passes with seeds 1 and 2, every output compared | r34, r20, r23 |
| Power | for the IR analysis | 53.3 mW | r34 |

Stage report of r34 at SS (excerpt of `stage_report_routed.rpt`, hand-off):

```
apply                s1          124    38   1034.0    595.8    231.3  u_apply.s1_slot$_DFF_P_/QN -> u_wgt_ram1.u_macro/addr_in[6]  [ends at an SRAM input]
conversion           s3           81    86   1275.0    829.0     17.4  u_solve_ctrl.u_pack.s2_right[0][3]$_DFFE_PP__clone1/QN -> u_solve_ctrl.u_pack.s3_word[14]$_DFFE_PP_/D
Shallowest register-to-register stage of each pipeline (at least 470.5 ps):
  apply                s1           595.8 ps  ok
  multiply-accumulate  s3           749.9 ps  ok
  conversion           s2           736.4 ps  ok
  reciprocal           divisor      484.0 ps  ok
```

## Status

The macro is not signed off, and release 1.0 is not made
(`doc/release_notes.rst`; `signoff run --release` on r34's build at commit b9e883f gave SIGNOFF
FAIL, 29 passed, failed rtl, the one open item, with `record` passed, 18 of
18 figures). The sign-off of run r34 gave
SIGNOFF OPEN with 28 checks passed:
lock, rebuilt, placement, size, structure, design, grid, crossings,
electrical, parasitics, slack, corners, LVS, coverage, bench, equiv, power,
clocks, constrained, exceptions, sdc, macros, IR, routing, gatesim,
mutants, DRC and goals. One is open:
- rtl (open, with a reason that starts with 'tool:'): the check cannot
  match the registers that cloning by location adds (763 registers of the
  final netlist and 1,180 of the RTL without a partner in r34, 760 and
  1,178 in r33; 749 and
  1,200 in r13, r18, r19 and r30), although the final netlist equals the
  synthesized one (`equiv`) and passes every bench run (`gatesim`). It was
  tried again with signoff 1.6d on runs r11 to r14, twice on r18, on r19,
  in r23, in r25, in r27, in r30, r32, r33 and r34 with the same result.
  Run r20 (`runs/r20_rtl_clones.rst`) judged r18's stage results and trial
  netlists with the check alone: it passes on the synthesized netlist,
  after the scan swap and after scan stitching, and fails as soon as a
  clone feeds the next state of a cloned register (one clone of each bit
  of the factor unit's program counter is enough). Keeping those loads on
  the original registers passes it, but leaves 27 registers over the
  fanout limit of 32, so the flow is unchanged. Run r23
  (`runs/r23_rtl_retimed.rst`) listed the 1,200 unmatched registers of the
  RTL under the check's `[[retimed]]` setting: 2,912 were then without a
  partner and the check failed as before, so the setting is not used. In its place the project's
  lockstep run (`tests/lockstep/run.sh`) drives the RTL and the final
  netlist alike and compares every output, `scan_out` included, in every
  cycle; on r34's final netlist it passed with seed 1 (638,831 core and
  75,143 ring cycles) and seed 2 (641,296 and 75,433), no difference.

All 15 own checks of `scripts/signoff.sh` pass on r34: floorplan, routed
layout, fanout, SLVT, stage report, clock report, scan shift, four-state
on the synthesized and on the final netlist, lockstep with two seeds, view
comparison, parasitic comparison and hand-off. The view comparison judges
every port, and its largest difference is 1.2 ps (`out_y_i[4]` late at
SS; 1.1 ps at FF). The top-level acceptance check of the abstract (`make
abstract-check`, 4 threads, beside the sign-off) passed on r34's
views: all 1,059 reserved M7 tracks free and routed straight across both
instances without a violation, and 24 port paths per corner of the two
instances timed with the late and early views, none negative, the least
55.0 ps (`runs/r10_abstract_check.rst`, `runs/r34_desc_reset_queue.rst`).

Run r34's released database is the timing ECO (`flow/eco.tcl`, `make
eco`) of commit cc9ec90 on the base flow's routed database. It first
merges back each gate that the flow's timing repairs cloned behind a
register, where the clone takes that register over 32 loads (three behind
the lane multiplier's `s1_b_im[15]` in r34, 35 loads; inputs that commute
are compared as sets, since the repair had swapped the pins of one
clone's twin). It then repairs transitions, puts an AND with `test_mode`
between each chain's last flop and the buffer at its `scan_out` pin, so
that `scan_out` is 0 outside test mode as the RTL ties it (run r27), puts
a buffer at the pin of the 21 outputs whose drivers stood over 20 um
inside, repairs setup and hold with margins of 25 ps and 15 ps without
gate cloning, and reroutes the changed nets and every clock net
(34 minutes of detailed route). A reroute of the changed nets alone does
not converge here (r21: 523 violations, every one a clock net's double
spacing). `make signoff` builds variant `base`, the ECO and its views
(`make eco-views`), and judges `eco`.

RTL freeze is declared at commit 42fb46b: the RTL (`rtl/`) and
`design.json` have not changed since, and later changes need a reason from
a report, a review or a failing test. Its change against the freeze of
dfe70d8 keeps the descriptor port's lost marks through a core reset alone
and clears them only when both domains are in reset, as at power-up, so
that words dropped after one core reset are not forgotten at the next.
The third phase of bench run reset_in_mask fails on the RTL of dfe70d8
(the `COMMIT` was taken and the slot solved, with the dropped word
decoded in the second reset or before it) and passes now
(`runs/r35_lost_marks_kept.rst`). The freeze of dfe70d8 had made the port
write the words that it has taken when a core reset falls (run r34), and
that of bfeb7d5 mended four faults of 5d80254 (`runs/r32_rtl_repairs.rst`).
The bench, the unit benches and the sign-off groups design, bench,
coverage and mutants pass on 42fb46b.

`make ci` in a fresh clone at commit 28cb176 failed in its lockstep step only, whose error-flag phase assumed that a core reset clears the lost marks; the phase was corrected at 2d23de1 and the lockstep run passes on r35's synthesized netlist, but `make ci` was not run again. `make ci` passed in a fresh clone with an empty home at commit 9020191
in 15 minutes at low priority beside r34's release run (at commit 2fb2a9b in 13
minutes beside the views of r33; at commit e296536
in 12 minutes beside a release run; at commit a1dfc5e in 11 minutes with
nothing else running; at commit 73ffb08, which holds the ECO stage, in
about 26 minutes beside the ECO's detailed route). Its eleven steps: lock (nothing to compare in the clone),
model tests, unit benches (the solve bench at one to four lanes), the
`design`, `bench`, `coverage` and `mutants` groups of the sign-off, the
flow through global placement with the floorplan and placed-design checks,
the lockstep run on the synthesized netlist (the error-flag phase
included), and `signoff run --early`.

Closed in run r34 (`runs/r34_desc_reset_queue.rst`):
- descriptor words taken by the port but not yet written when `rst_n`
  fell were lost with no mark, and a later `COMMIT` loaded the slot with
  an earlier slot's words; they are now written during the reset.

Closed in run r33 (`runs/r33_eco_gate_clones.rst`) and kept in r34:
- r32's miss of the datapath fanout limit (two registers at 33 loads after
  the global route's gate cloning), by merging such clones back in the
  ECO.

Closed in run r32 (`runs/r32_rtl_repairs.rst`) and kept since:
- the four RTL faults of 5d80254, laid out from an empty build folder.

Closed in run r30 (`runs/r30_scan_out_gate_eco.rst`):
- the four-state run's miss on the final netlist (run r27): `scan_out` is
  held at 0 outside test mode by an AND with `test_mode` ahead of each
  pin buffer, as trial run r29 had shown; at the pin itself (trial r28)
  the sign-off's `electrical` check failed on port buffering;
- `scan_out` is compared in the lockstep run, and the scan tracer steps
  only through a gate whose second input comes from `test_mode`;
- the ECO's run time: the changed nets and every clock net are rerouted
  (38 minutes of detailed route) in place of the whole block (1 h 14 min
  in r25), as trial run r26 had shown, at 1.0 ps less setup slack.

Closed in run r19 (`runs/r19_timing_eco.rst`):
- the thin setup and hold margins of r18 (+6.6 and +4.1 ps), now +37.7
  and +14.8 ps;
- the view comparison's miss at `out_tone[3]`, by the output buffers at
  the pins;
- a completed run of the timing ECO stage.

Closed in run r18 (`runs/r18_tree_in_flow.rst`):
- the static drop on VSS, 1.95% against 2.43% in r13 (1.95% in r19 and
  r30, 1.73% in r33, at 109.1, 73.4 um; 1.83% in r34, at 109.0, 96.1 um).
  In r18 to r30 the worst point lay
  in the gap between `u_acc_ram3` and `u_wgt_ram0`, and the cause of the
  fall was not traced.

Closed in run r14 (`runs/r14_derated_views.rst`):
- the derates and early delays of the Liberty views: their setup and hold
  arcs carry the macro's derates, and an early view per corner gives each
  output's shortest clock-to-output delay, where r13's views were up to
  33.9 ps optimistic in input setup and 47.7 ps in the early delay of
  `desc_ready`.

Closed in run r13 (`runs/r13_outline_run.rst`):
- the die area, 55,958 um2 against 56,905 in r12, by sizing the outline on
  the netlist that placement starts from; the synthesis buffers and dead
  cells that the floorplan step deletes (511 um2) had counted before, so
  the real start had been 51.8%.

Closed in run r12 and kept since: the apply s3 stage by the partial
product selection in s3; transitions at SS by a transition and load
margin of 20% in the base flow's `repair_design` after placement and after
global routing, and of 10% in the timing ECO's on the extracted
parasitics; the stage report's judgement of a stage
whose worst path starts at an SRAM read. Closed in run r11 and kept: routed
setup and hold with repair margins; the SRAM clock gates (`ICGx4`); the
datapath fanout by cloning; the static IR drop with 16 um bump pads and the
M8/M9 grid ECO; the stacked SRAM gap.

Open:
- the layout of the RTL freeze 42fb46b: run r35's timing ECO stopped in
  its detailed route on a pin without an access point (DRT-1231, the
  scan enable pin of `u_ldl.s4_entry_re[0][19]`, a flop that the ECO did
  not move), and its second route in the same session kept 72 violations
  through every pass; `flow/eco_reroute.tcl`, which frees the nets that
  the router's report names and routes again in a new session, is not
  part of the build and was run by hand at commit 28cb176 on that
  result: it stopped on DRT-1231 in its third pass at the same pin and
  at the scan input of `u_desc.read_pointer` clone 1; the cause of the
  missing access points was not found;
- until that layout is signed off, the views and the released candidate
  (r34, RTL dfe70d8) clear the lost marks at every core reset, so a
  second core reset before the rejected `COMMIT` lets that `COMMIT` load
  a slot that lacks the words dropped after the first (integration
  notes, Views);
- the rtl check's matching of cloned registers (tool limit, above);
- setup at SS is met by 17.4 ps in r34, half of r33's 34.9 ps, at the
  packing stage of the weight conversion (`u_pack.s2_right[0][3]` clone
  to `u_pack.s3_word[14]`); the path was not examined further;
- `clk` skew is 60.8 ps routed at SS in r34 (r33 and r32 68.7, r30 93.9, r18
  93.7, r13 94.9, r12 75.3, r11 55.3). The same tree scripts gave less
  skew on the netlist of the repaired RTL than on r18's, and the cause
  was not read from the paths. Four attempts on the tree are recorded
  (r13, r15, r16, r17, taken into the flow as r18);
- the flow's placement leaves some output buffers far from their pins
  (21 of them over 20 um inside in r34's base, one 128 um); the ECO
  mends this after routing;
- an ECO that reroutes only the changed nets does not converge here: run
  r21 (`runs/r21_eco_changed_nets.rst`) read its 523 router violations,
  all of them the clock nets' non-default rule (double spacing on M1 and
  M2) against rails and neighbours, on clock nets that keep their wires;
  the ECO therefore frees every clock net's wires as well (r26, r30, r32,
  r33, r34);
- the `scan_out` gate is made by the ECO, not by scan stitching; r34's
  base build kept the flow unchanged, and the gate's place in a later base
  build is `flow/scan_stitch.tcl`, where the pin buffers are made;
- the base flow's timing repairs after the tree and at the global route
  clone gates, which can take a register over 32 loads (two in r32, one
  at 35 in r34); the ECO merges such clones back, and a later base build
  could run those repairs without gate cloning instead;
- hold at FF is +16.7 ps in r34 but was +5.4 ps in r33 and r32 (+14.8 ps
  in r30): the ECO repairs hold with a 15 ps margin before it reroutes the
  clock nets, and the reroute took about 10 ps from the tightest endpoint
  in r33 and nothing in r34; no hold repair after the reroute was tried;
- the Liberty views are written with the functional constraints, where
  `scan_out` is now constant, so they give `scan_out` no arc, and no view
  is written in shift mode: the top times the scan ports in shift from the
  netlist, its SPEF and `pimc_shift.sdc` (integration notes, scan and test
  mode);
- the descriptor inputs carry two hold cells each (about 220 ps at SS),
  added by the tree step's hold repair behind the delayed macro branch of
  `clk`; the top's setup slack at these ports is 105.1 ps at SS (r34,
  137.6 ps in r33);
- the review findings S2 and S3 are settled by stating the behaviour in the
  interface document, and their recommended RTL fixes are open; S1 and S4
  are settled in the specification without an RTL change;
- the design is about two fifths over the planned 50,000 cells, mostly in
  the solver and the accumulation;
- the four-state run cannot take the RTL, because Icarus cannot
  compile two constructs of `rtl/pimc_ldl.sv`;
- the lockstep run compares the outputs once a cycle with zero delays,
  holds `scan_en` and `test_mode` at 0, and starts from reset, since the
  output registers without reset start apart in a two-state simulator; the
  sign-off runs it with two seeds;
- the views and the view comparison are both OpenSTA, so an error that
  both share is not seen;
- the bench does not see the last weight write at the ports, so it holds
  `SOLVE_CYCLES` after a late solve to a window of about 430 cycles, from
  the reads of the register before and after the value changed;
- `flow/eco.tcl` makes the `scan_out` gate and the output port buffer
  with seven lines of the same shape (the duplicate finder's one report
  on this change); they were not merged into one procedure, since any edit
  of the script runs the ECO again;
- payload words dropped after a core reset set the lost marks of both
  parities, because their parity is not known after the reset, so the
  next `COMMIT` of the other parity is refused as well, even after a
  whole load;
- the bench phase for words lost across two core resets (run
  reset_in_mask) places the second reset at two points only (200 ps, and
  two cycles and 200 ps, after the edge that takes the word), and the
  outputs of the slot that uses the earlier slot's weights before the
  resets are not compared;
- the bench tests of the solve end at the toggle and of `SOLVE_CYCLES`
  during a solve (run solve_end) are calibrated for one lane, the default
  build; the rule at two to four lanes is stated from the RTL's `done`
  timing (2, 3 and 7 cycles after the last weight write) and checked only
  through the solve unit bench's lengths; a build at another lane count
  fails these tests rather than skipping them;
- the ring read test (run reset_ring) tears no `SLOT_COUNT` read; a read
  of `STATUS` whose bit 31 and bits 9:0 change apart is not tested, since
  a core reset leaves bits 7:0 as they were;
- the weight conversion's four-step agreement with a floating-point solve
  is claimed for basis amplitudes of 400 to 2,000; below 400 the model
  reached 11.3 steps over the ranges of the earlier claim;
- the duplicate finder reports the set-up of the new bench tests as
  repeating that of the overrun run (tb/pimc_tb.sv, about 17 lines, and
  7 lines of declarations in the reset_in_mask run's second phase), and
  the lost and loaded marks in `rtl/pimc_desc.sv` as two always blocks of
  the same shape; both were left, since each is short and reads plainly;
  it also reports the declarations and plan set-up of the reset_in_mask
  run's third phase against its second (about 9 lines), and the opening
  of `flow/eco_reroute.tcl` (kit set-up and the check for its input
  files) against `scripts/rc_check.tcl` and `flow/views.tcl`;
- detailed routing still spends most of its first passes on end-of-line
  keep-out at M2 cell pins, a known weakness of the router's pin access on
  this library.

## Own checks

Each of these was seen to fail on a bad input.

| Check | What it holds | Bad input it failed on |
|---|---|---|
| `scripts/check_floorplan.py` | utilization, outline, keep-outs, pin sides, macro orientation, chains, routing layers, M7 channels on the placed design | pin sides swapped in a copy of `flow/config.mk` (`in_*` east, `out_*` west) |
| `scripts/check_routed.py` | M7 channels in the routed layout and its LEF abstract, no signal above M7, abstract pins and supplies, utilization and outline | an M7 wire and an M7 obstruction inside a channel, a supply pin without M9, a missing file |
| `scripts/check_fanout.py` | datapath registers drive at most 32 loads, counted through buffers and inverters | the design without cloning (325 registers above 32); r32's final database (two registers at 33, behind gates cloned by the global route's repair); r34's base final database (one register at 35) |
| `scripts/check_slvt.py` | SLVT share at most 35% | a bad input when the check was added (commit 27aed2a) |
| `scripts/stage_report.py` | worst path of every apply and solve stage at SS, SRAM inputs as stage ends and paths from SRAM outputs aside (such a stage is judged by its worst path from registers); each pipeline's shallowest stage at least half the period | `tests/cases/stage_table_short.txt` (a stage that only copies a register), a run without the required SPEF, a SPEF cut to 60% of its nets |
| `scripts/clock_report.tcl` | insertion delay and skew per clock and clock gate, transition of every clock net | a database without a clock tree |
| `scripts/view_compare.tcl` | the late and early Liberty views against the macro's own timing at every port and corner, with derates and without, within 5 ps, and the clock insertion delay | a view with one setup arc moved by 20 ps, a missing database, a truncated view, r13's first views (no derates, no early view); judged at every port, r18's views (`out_tone[3]`, -6.3 ps, before the ECO's port buffers) |
| `scripts/abstract_check.tcl` | two instances in a top outline: every reserved M7 track free in the abstract and routed straight across both, and the port paths of each instance timed with each corner's view | an abstract with an M7 obstruction inside channel 2, a missing view, a view without the `pimc` cell |
| `scripts/rc_check.tcl` | global-route parasitic estimate against the extraction on the longest nets and the worst endpoints (a report) | a missing SPEF |
| `tests/scan/run.py` | shift through every scan chain of the netlist, through buffers, inverters and one AND behind the last flop whose second input comes from `test_mode` through buffers alone | a bad input when the check was added (commit 27aed2a); r29's final netlist with the AND of chain 0 on `scan_en` (run r30: chain 0 broken, 1,377 mismatches) |
| `tests/xprop/run.sh` | no unknown control output (`out_valid`, `desc_ready`, `ring_out_valid`, `scan_out`) after reset (Icarus, four-state), on the synthesized netlist and, since run r27, on the final netlist | a bad input when the check was added (commit 27aed2a); r19's final netlist (`scan_out[3:0]` unknown, run r27) |
| `tests/lockstep/run.sh` | the RTL and a gate netlist driven alike (workload and load-limits cases, a solve of random elements, random traffic with resets of either domain, and the error flags `LATE_START`, `OVERRUN`, `SOLVE_MISSED`, `ORDER_ERROR` and `DESC_ERROR` raised and read over the ring, `OVERRUN` both by a run written in a solve and by the next slot), every output compared in every cycle (`scan_out` since run r30); stands in for the sign-off's rtl check | a netlist copy with one gate's function swapped (`--mutate`, `u_apply.corrected[3]` AO21 into OA21: `out_y_i` differs at core cycle 1,254); r26's final netlist, without the `scan_out` gate (run r30: `scan_out` 0xf1 against 0x0 at core cycle 16) |
| `tests/solve/run.sh` | the solve bench at one to four lanes, each slot's solves within 29,989 cycles | a bound of 20,000 cycles, five lanes (no completion), a corrupted case file |
| `scripts/power_sources.py` | generates the bump feed points under each 16 um pad; stops when a pad covers no strap of its rail | the grid before `flow/grid_eco.tcl` (10 pads without a strap), the synthesized database |
| `scripts/ir_map.tcl` | static drop per rail at the feed points, with the drop maps | a feed point on no M9 strap |

## Building and testing

The project needs these tools on the path: the `signoff` command (the
sign-off of this project; only its SIGNOFF PASS signs the macro off),
Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the lockstep run on the synthesized netlist, and `signoff run --early` |
| `make synth floorplan place` | synthesis, floorplan and global placement in `build/pimc/$(VARIANT)` |
| `make place-timing` | resize, detailed placement and placement timing repair, then the placed timing report |
| `make cts route finish` | clock tree (from the repaired placement, with clock gates of more than 300 registers split by location and the gate branches balanced and the port budgets read again), global and detailed routing, fill, final report and GDS |
| `make views` | hand-off views in `build/pimc/$(VARIANT)/views`: GDS, LEF abstract, Liberty at SS and at FF with an early view of each (one session a corner), netlist, SPEF, SDC of both modes; the LEF and the Liberty files are committed in `views/`, and the sign-off checks that they equal the rebuilt ones |
| `make signoff` | everything above from a clean build as variant `base`, the timing ECO on its routed database as variant `eco` and the views of `eco` (`make eco-views`), then `signoff run` on `eco` with every group in both modes beside the project's own checks on the result (`scripts/signoff.sh`; `RECORD=1` records the figures in `runs/signoff.csv`; `SIGNOFF_VARIANT=base` judges the flow's own result) |
| `make grt` | through global routing and its repair, to judge a placement before the detailed route |
| `make eco-views VARIANT=eco ECO_FROM=base` | the released database: variant `base` through its views, the timing ECO (`make eco-build`, which runs `make eco` again only when the content of the routed database, `flow/eco.tcl` or the recipe changed), and the views of `eco` |
| `make eco VARIANT=eco ECO_FROM=base` | the timing ECO on a routed variant (`flow/eco.tcl`): transitions repaired with the extracted parasitics, an AND with `test_mode` ahead of each `scan_out` pin buffer, a buffer at the pin of every output whose driver stands more than 20 um away, setup and hold repaired with 25 and 15 ps margins, the new and resized cells legalized, the changed nets and every clock net routed again, final report and GDS |
| `make stage-report-routed view-compare rc-check` | the routed stage report, the comparison of the Liberty views with the macro's timing, the parasitic comparison |
| `make clock-report CLOCK_DB=4_cts.odb` | insertion delay and skew of each clock, by clock gate |
| `make check-floorplan check-placed` | the floorplan, scan and constraint checks on the placed design |
| `make stage-report check-fanout check-slvt scan xprop` | the own checks on the furthest placed database |
| `make picture picture-routed` | the layout pictures |
| `python3 scripts/power_sources.py build/pimc/VARIANT/results/asap7/pimc/VARIANT/6_final.odb --out signoff/pimc.power.toml` | regenerates the bump feed points from the finished block |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's expected weights from the model |

`build/` may be a link to a cache folder; a clean checkout builds into a plain
folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, solve arithmetic, design review table, integration notes |
| `model/` | bit-exact Python model and its tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench, SRAM simulation models |
| `tests/` | unit benches, case generator and generated cases |
| `constraints/` | SDC per mode (`func`, `shift`) and the flow SDC |
| `flow/` | flow settings and hooks, floorplan generator |
| `scripts/` | the project's own checks, reports and generators, CI and sign-off drivers |
| `signoff/` | sign-off configuration, the specification's limits, bump feed points, pending list |
| `views/` | LEF abstract and Liberty views of the last closing run's database (r34), generated by `flow/views.tcl` |
| `runs/` | table of runs and a record of each run that decided something |
