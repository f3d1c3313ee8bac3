# Positioning reference processor

The positioning reference processor (`prp`) is the block of a V2X sidelink
modem that measures two-way ranges to up to eight peers in each positioning
occasion. It captures front-end I/Q on the sample clock, replays the
occasion on the 120 MHz core clock through four correlator partitions
(`prp_corr`, one Doppler hypothesis each), finds the first path in the delay
profiles and reports a range over a 32-bit host link. The design is in IHP
SG13G2: one partition with two SRAMs, hardened once and placed four times
under a top with five SRAMs.

![Routed partition prp_corr](runs/prp_corr_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) (with floorplan, clocking
and the derived sizes and margins) and [doc/interface.rst](doc/interface.rst)
(ports, packets, registers, resets). The review findings and what covers
them are in [doc/design_review.rst](doc/design_review.rst), and every run
that decided something is recorded in [runs/](runs/table.rst).

## Status

**Release 1.1 (41f35a1) is the last signed-off release. Release 1.2 is
being made.** Release 1.2 takes back power and area that closure spent
([runs/recovery-1.2.rst](runs/recovery-1.2.rst)): the top's leaf balance is
one sized delay per group of early loads (127 balance cells where release
1.1 had 1,248), and the partition's minimum port budgets are derived from
that clock structure, which took its hold cells from 762 to 408. Over the
processor, standard-cell area fell by 47,024 um2 and hold cells by 1,313,
with every level still meeting timing. Its first clean run at 86d705a
signed off the partition and failed the top on one SRAM output at 64.39 fF
against 64 fF; every other check and every own script passed
([runs/release-1.2.rst](runs/release-1.2.rst)). A second clean run at 7111c1e,
with a 10% capacitance margin on SRAM outputs, reached the top's routed ECO
with the same single buffer, since the flow reads that net under 57.6 fF
and sign-off's slow corner takes 1.12 times the extracted capacitance; the
margin alone did not reach the pin, since with both corners loaded
`report_check_types -violators` leaves it out. At 8b5a9fd the routed ECO
reads each SRAM output's load from `report_net` at the slow corner; a
development rerun of the top's routed stages on the first run's build
then passed sign-off's `electrical`, `slack` and `clocks` checks. Release
1.2 needs one clean run from empty at the current commit. The table below
is from release 1.1 at 41f35a1.

The top has wake gates over its core and host clocks (RTL b6a14e9, with its
reason in [runs/prp-idle-power.rst](runs/prp-idle-power.rst)); its idle
power is 13.4% of full load on the routed top, and the whole processor's
6.2%.

![Routed top prp](runs/prp_routed.png)

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| pass cycles | at most 2,200 | 2,086 (top bench), 2,078 (partition bench) | release 1.1, sign-off `bench` |
| occasion cycles, eight peers, 64 lags | at most 60,000 | 51,463 | release 1.0, top bench `+test=workload` |
| lags per partition | 24 to 40, nearest 16,000 placed cells | 24 (17,593 synthesized, 20,211 final cells) | release 1.1; `runs/prp_corr-place-lags24.rst` |
| planned sizes | about 16,000 and 13,000 cells | partition 17,572 synthesized, 18,698 placed; top 15,620 and 17,319; whole processor 85,908 and 92,111 | [doc/plan.rst](doc/plan.rst) "Sizing" |
| partition sign-off | `SIGNOFF PASS` | PASS: setup +0.027 ns, hold +0.061 ns, 21.89 mW | release 1.1 (41f35a1) |
| top sign-off | `SIGNOFF PASS` | PASS: setup +0.143 ns, hold +0.047 ns, 105.63 mW | release 1.1 (41f35a1) |
| clk_core insertion | 5.1 ns, 2.7 ns within a partition | top flat 3.284 to 3.820 ns (slow); partition 1.753 to 2.342 ns | release 1.1, `scripts/check_clocks.tcl` |
| skew per domain, both modes | 0.7 ns | partition 0.589; top core flat 0.536, sample 0.495, host 0.269, scan flat 0.555 ns (slow) | release 1.1, `scripts/check_clocks.tcl` |
| hold-buffer area | under 10% a level | partition 4.20%, top 1.62% | release 1.1, `scripts/check_hold_buffers.tcl` |
| hold closure by class | met in both modes | met in every class at both levels | release 1.1, [runs/hold-closure.rst](runs/hold-closure.rst) |
| standard-cell idle power | at most 15% of full load | top 13.4%, partition 5.5%, whole processor 6.2% | release 1.1, `scripts/idle_power` (strict) |
| static IR drop | 1.25% a level | top 0.20%, partition 0.10% | release 1.1, sign-off `ir` |
| DRC, LVS, antenna | clean | clean at both levels | release 1.1, sign-off |
| outline and channels | 3:2, channels at most 40 um | 3,008.64 x 2,007.18 um (6.039 mm2), channels 39.36 um | release 1.1, `scripts/check_outline.tcl` |
| utilization | partition 52%, top 50% (-2/+6) | partition 53.5%, top 51.9% (placed) | release 1.1 build, `make check-floorplan-*` |
| mutants and coverage | sign-off bars | pass at both levels at the default draw (top 26 of 30) | release 1.1, sign-off |
| scan shift through every chain | every chain | partition 4 of 4, top 24 of 24 | release 1.1, `scripts/scan_shift_sim` |
| four-state reset | no unknown control output | pass at both levels | release 1.1, `scripts/four_state_sim` |
| flat timing across the hierarchy | met | met in both modes at both corners | release 1.1, `scripts/flat_timing.tcl` |
| hand-off views | build from the Makefile | both levels; top models within 0.0114 ns of its routed timing | release 1.1, `make handoff` |

### RTL

The RTL was frozen at 0bc22cf and changed once since, at b6a14e9, to add
the wake gates that the idle-power analysis called for; the change of the
clocking plan was reviewed before the RTL took it (third review in
[doc/design_review.rst](doc/design_review.rst)). The outline is the one
fixed at the freeze.

### Closed

- Specification, reference model, RTL of every unit at full size, the
  clocking plan with wake gates, and the review table with three reviews.
- Both testbenches, written from the specification, with wake tests from
  sleep and in mid-traffic; mutants and coverage pass at both levels at the
  default draw.
- Constraints of both levels in both modes, each exception with its reason.
- Both levels through the whole flow to GDS from an empty build, with
  `SIGNOFF PASS` at both levels in release 1.1 and every own check passing.
- Idle power at every level within 15%, measured by a check that fails on
  any register without activity.
- Hand-off views of both levels from `make handoff`, and integration notes
  in [doc/integration.rst](doc/integration.rst).
- CI (`.ci/run`, which runs `make test`) passed in a fresh clone with an
  empty HOME at da78a86, the commit of the release 1.1 sign-off record (10.5
  minutes); the commits after it change only records and documents.

### Open

- Release 1.2 is not signed off yet: its first clean run (86d705a) failed
  the top's electrical check on one capture SRAM output, the second
  (7111c1e) did not change that net and was stopped, and the fix at 8b5a9fd
  has passed only a partial sign-off on a development rerun; it needs its
  clean run (about 2 h 50 min at `-j2`).
- `doc/integration.rst` still gives release 1.1's figures and the 9651207
  build's pin and reset tables; they move to release 1.2 with its run.
- With both corners loaded, OpenSTA's `report_check_types -violators` left
  out a slow-corner capacitance miss; the flow's own repair of standard-cell
  outputs relies on the same check, and sign-off found no such miss there.
- The top's SRAM input hold class took 262 hold cells (129 in release 1.1),
  because an SRAM clock pin takes its leaf's balance delay while its
  writers sit on other leaves.
- Release 1.1 came from two `make signoff` runs on one build (0155cef from
  empty, then 41f35a1 on the same build for the top's setup round), not
  from a single run at one commit.
- The top's idle share is 14.6% in release 1.2's first build (limit 15%),
  against 12.6% in release 1.1, because full load fell from 16.1 to
  13.3 mW; idle power itself fell. The core free branch (0.79 mW) is the
  largest idle line.
- Mutants at `--seed 3` at the top reach 22 of 30 (bar 26) on the RTL of
  b6a14e9; every survivor is listed in
  [runs/function-mutants.rst](runs/function-mutants.rst).
- The bench checks the gates' closed state only through its effects at the
  ports (wake-up latency, transmit stamp); a probe inside the design is
  refused by sign-off's bench rules, so a host gate left open shows only in
  the idle-power figure.
- The flow's own drop analysis at the top is skipped; sign-off's grid and IR
  checks judge the top.
- `doc/integration.rst` gives its clock, drop, power, hold and model
  and scan-chain figures from release 1.1, but its pin and reset tables
  still from the 9651207 build; `make integration-tables` now generates the
  pin tables from a build, for release 1.2.

## Tools

The project needs the installed OpenROAD-flow-scripts with Yosys and
OpenROAD, the IHP SG13G2 kit, Verilator, Icarus Verilog, KLayout, Python 3,
and the machine's `signoff` command, which is the sign-off. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: model tests, generated cases, bench, mutants and coverage at both levels, the partition through global placement with its gate and early check, the floorplan and scan tests, and the top's early check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place-prp_corr`, `make final-prp_corr`, `make final-prp` | the flow by stage and level (see `flow/flow.mk`) |
| `make checks CHECK_STAGE=6_final` | the project's own checks on the routed databases (see `scripts/checks.mk`) |
| `make scan-sim SCAN_STAGE=6_final` | scan shift through every chain on each level's final netlist |
| `make exception-proof` | proof of the exceptions inside one clock (see `scripts/proof.mk`) |
| `make signoff` | rebuilds both levels to GDS, runs both sign-off runs with `--record` and every own check, and fails if any failed |
| `make handoff` | GDS, LEF, Liberty models, netlists, SPEF, SDC and a manifest of both levels into `build/handoff/` (see `scripts/handoff.mk`) |
| `make hold-closure` | hold by class of endpoint on sign-off's export of each level (see `scripts/hold.mk`) |

The test command that CI runs is `make test`.
