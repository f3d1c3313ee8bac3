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

**Release 1.3 (55443bd) is the last signed-off release.** One `make -j2
signoff` from an empty build in a fresh clone beside the locked limits, then
`make handoff` and `make integration-tables` on the same build, gave
`SIGNOFF PASS prp_corr: 29 passed` and `SIGNOFF PASS prp: 30 passed` (the
lock check passed at both levels), with every own script passing, in 174
minutes ([runs/release-1.3.rst](runs/release-1.3.rst)). The table below is
from that run. Releases 1.2 (3bbc799) and 1.1 (41f35a1) stay buildable from
their commits.

Release 1.4 is in preparation and has not had its clean run yet. Its
changes take the top's setup margin back at its cause
([runs/prp-rc-correlation.rst](runs/prp-rc-correlation.rst)). The
platform's wire values, which every estimate before routing used, give
Metal5 half the capacitance that the kit's extraction gives, so the top's
decode nets on Metal5 grew 2.1 to 2.3 times once routed. Every estimating
session of both levels now uses one set of wire values fitted to the kit's
extraction (`make wire-rc-fit`), and the routed ECO times what it changes
on global-route estimates instead of wire-load models, so that its rounds
land within 0.007 to 0.064 ns of the extraction after routing (0.571 ns off
in release 1.3). The top's last setup round repairs to 0.25 ns. The core
free gate keeps its place in its fence and each fence has a head delay of
its own (fifth review F2). On the development build (flow at 9eb4f5c with
the setup round's output hold margin of 9d44182), sign-off read the top at
setup +0.210 ns and hold +0.055 ns (release 1.3: +0.035 and +0.053) and the
partition at +0.363 and +0.066 ns (+0.240 and +0.062), and the
integration notes' tables are now all generated from one build.

![Routed top prp](runs/prp_routed.png)

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| pass cycles | at most 2,200 | 2,086 (top bench), 2,078 (partition bench) | release 1.3, sign-off `bench` |
| occasion cycles, eight peers, 64 lags | at most 60,000 | 51,463 | release 1.3, sign-off `bench` (top) |
| lags per partition | 24 to 40, nearest 16,000 placed cells | 24 (17,593 synthesized, 19,839 final cells) | release 1.3; `runs/prp_corr-place-lags24.rst` |
| planned sizes | about 16,000 and 13,000 cells | partition 17,572 synthesized, 18,698 placed; top 15,620 and 17,319; whole processor 85,908 and 92,111 | [doc/plan.rst](doc/plan.rst) "Sizing" |
| partition sign-off | `SIGNOFF PASS` | PASS: setup +0.240 ns, hold +0.062 ns, 21.69 mW | release 1.3 (55443bd) |
| top sign-off | `SIGNOFF PASS` | PASS: setup +0.035 ns, hold +0.053 ns, 101.76 mW | release 1.3 (55443bd) |
| clk_core insertion | 5.1 ns, 2.7 ns within a partition | top flat 3.074 to 3.684 ns (slow); partition 1.565 to 2.127 ns | release 1.3, `scripts/check_clocks.tcl` |
| skew per domain, both modes | 0.7 ns | partition 0.562; top core flat 0.609, sample 0.297, host 0.384, scan flat 0.625 ns (slow) | release 1.3, `scripts/check_clocks.tcl` |
| hold-buffer area | under 10% a level | partition 2.38%, top 2.13% | release 1.3, `scripts/check_hold_buffers.tcl` |
| hold closure by class | met in both modes | met in every class at both levels | release 1.3, [runs/hold-closure.rst](runs/hold-closure.rst) |
| standard-cell idle power | at most 15% of full load | top 11.2%, partition 5.1%, whole processor 5.5% | release 1.3, `scripts/idle_power` (strict) |
| static IR drop | 1.25% a level | top 0.30%, partition 0.10% | release 1.3, sign-off `ir` |
| DRC, LVS, antenna | clean | clean at both levels | release 1.3, sign-off |
| outline and channels | 3:2, channels at most 40 um | 3,008.64 x 2,007.18 um (6.039 mm2), channels 39.36 um | release 1.3, `scripts/check_outline.tcl` |
| utilization | partition 52%, top 50% (-2/+6) | partition 53.5%, top 51.9% (placed) | release 1.2 build, `make check-floorplan-*` run on it after its sign-off |
| mutants and coverage | sign-off bars | pass at both levels at the default draw | release 1.3, sign-off |
| scan shift through every chain | every chain | partition 4 of 4, top 24 of 24 | release 1.3, `scripts/scan_shift_sim` |
| four-state reset | no unknown control output | pass at both levels | release 1.3, `scripts/four_state_sim` |
| flat timing across the hierarchy | met | met in both modes at both corners | release 1.3, `scripts/flat_timing.tcl` |
| hand-off views | build from the Makefile | both levels; top models within 0.0064 ns of its routed timing | release 1.3, `make handoff` |

### RTL

The RTL was frozen at 0bc22cf and changed once since, at b6a14e9, to add
the wake gates that the idle-power analysis called for; the change of the
clocking plan was reviewed before the RTL took it (third review in
[doc/design_review.rst](doc/design_review.rst)). The outline is the one
fixed at the freeze.

### Closed

- Specification, reference model, RTL of every unit at full size, the
  clocking plan with wake gates, and the review table with four reviews.
- Both testbenches, written from the specification, with wake tests from
  sleep and in mid-traffic; mutants and coverage pass at both levels at the
  default draw.
- Constraints of both levels in both modes, each exception with its reason.
- Both levels through the whole flow to GDS from an empty build, with
  `SIGNOFF PASS` at both levels in release 1.3 from one run at one commit,
  the lock check included, and every own check passing.
- Leaf balance as one sized delay per group of early loads, and partition
  port budgets derived from it, with before-and-after figures of each level
  and the processor in [runs/recovery-1.2.rst](runs/recovery-1.2.rst).
- Idle power at every level within 15%, measured by a check that fails on
  any register without activity, and split by the plan's budget lines.
- The top's idle margin: 11.2% of full load in release 1.3 (14.6% in
  release 1.2), with the plan's idle budget derived again from what each
  line holds (1.52 mW, 11.6% at the release's full load).
- Every partition pin placed once, with a floorplan check seen failing on
  the old plan ([runs/prp_corr-pin-rows.rst](runs/prp_corr-pin-rows.rst));
  the routed ECO reads every corner's electrical misses from the full check
  report, with a test seen failing on the old reading
  ([runs/prp-eco-routed.rst](runs/prp-eco-routed.rst)).
- Hand-off views of both levels from `make handoff`, and integration notes
  in [doc/integration.rst](doc/integration.rst), whose build-figure tables
  `make integration-tables` generated from release 1.3's build.
- The correlation of the global-route estimate with the routed extraction
  on both levels' worst paths, and its cause (the platform's Metal5
  capacitance at half the extraction's, no corner factor), with one set
  of wire values fitted to the kit's extraction for every estimate
  (`flow/wire_rc.tcl`, `make wire-rc-fit`, tested by `make wire-rc-test`)
  ([runs/prp-rc-correlation.rst](runs/prp-rc-correlation.rst)).
- The routed ECO times what it changes on global-route estimates and logs
  each round's prediction beside the extraction; the top's setup on the
  development build is +0.210 ns at sign-off (target +0.15 ns).
- The core free gate keeps its place in its fence, and no balance cell
  drives both fences (fifth review F2); the sixth review's findings and
  their answers are in [doc/design_review.rst](doc/design_review.rst).
- CI (`.ci/run`, which runs `make test`) passed in a fresh clone with an
  empty HOME at 6e18aed, the commit of the release 1.3 record (665 s), and
  again at 0ec8a90 with the wire value test (about 650 s).

### Open

- Release 1.4 has not had its clean run: release 1.3 stays the last
  signed-off release until one `make signoff` from an empty build passes
  at the release commit.
- The corrected estimate still misses its aim of 0.1 ns against the routed
  extraction on the worst paths. On the development build the top's 200
  worst paths read 0.238 ns worse estimated than extracted at the median
  (from -0.545 to +0.521 ns), and the partition's 100 read 0.442 ns worse:
  coupling in the band makes the top's decode nets heavier than any
  average value, and the partition's Metal4 nets in its SRAM column
  lighter, and the job keeps one set of values for both levels. The top
  therefore keeps its setup margin in its last routed round.
- Two of the routed ECO's four development rounds missed the aim of
  0.03 ns between prediction and extraction (-0.054 and +0.064 ns). Each
  round routes again the 410 to 460 nets whose wires the router cannot
  read back, and estimates the short nets that it changes by whole routing
  cells ([runs/prp-rc-correlation.rst](runs/prp-rc-correlation.rst)).
- The configuration decode was not placed by query with a lasting result.
  It runs from the inbound words at x = 2,400 to 2,980 um to read-mux
  gates around the spine (x = 1,390 to 2,000 um). One development run
  (``exp3``) fenced its 489 gates beside the host link: global route read
  the top at -0.451 ns (-0.183 without the fence), the first routing at
  -0.783 (-0.160) and the routed ECO's input at -0.512 (-0.828), and the
  routed ECO then stopped on a crash of OpenROAD's `repair_timing`
  (signal 11) after its last pass, so the run gave no finished figure. The
  fence is not kept.
- The new routed ECO is not yet robust. Besides that crash, a run with
  small-cell fence delays (``f3``, not kept) stopped with RSZ-0074 in the
  repair, which now falls back to placement estimates (ed93a0a), and then
  crashed in detailed routing's pin access, which went away once the
  session ran no pin access of its own (0fc6c55). The development build,
  whose flow the release uses up to these two fixes, ran clean, and the
  fixed flow has been run only on that one round of ``f3``.
- The top's idle share rose from 11.2% to 11.3% of full load on the
  development build (1.512 of 13.392 mW), against the job's bar that it
  does not rise. Holding the free gate in its fence with a head delay for
  each fence costs 0.010 mW more than release 1.3's single delay (sixth
  review F3), and the two last trunk buffers to the partition pins stay
  `sg13g2_buf_16`. The partition fell to 4.9% and the processor to 5.3%.
- The reset links' request counts (10 registers, about 0.05 mW) could stop
  in idle only with an RTL change, which has not been made.
- The top's SRAM input hold class took 280 hold cells in release 1.3 (129
  in release 1.1; the 262 given before were release 1.2's):
  an SRAM's write inputs need about 0.3 ns of hold at the fast corner, and
  the window balance now clocks each SRAM in the same window as its
  writers, where release 1.1 clocked the worst one 0.174 ns early. An SRAM
  clock ahead of its writers could carry the class instead: two
  development runs of the top tried it and did not pay (34 cells fewer for
  0.034 ns of setup and the sample domain's skew at 0.62 ns; or a routed ECO
  crash), so the flow is unchanged
  ([runs/prp-sram-clock-advance.rst](runs/prp-sram-clock-advance.rst)).
- Mutants at `--seed 3` at the top reach 22 of 30 (bar 26) on the RTL of
  b6a14e9; every survivor is listed in
  [runs/function-mutants.rst](runs/function-mutants.rst).
- The bench checks the gates' closed state only through its effects at the
  ports (wake-up latency, transmit stamp); a probe inside the design is
  refused by sign-off's bench rules, so a host gate left open shows only in
  the idle-power figure.
- The flow's own drop analysis at the top is skipped; sign-off's grid and IR
  checks judge the top.
- Release 1.2's recovery record's "before" column is release 1.1's build as the same
  script read it before 3bbc799; that build is no longer at hand, so the
  column is read from the report that the script wrote then
  (`scripts/recovery_figures.py --before-report`), not from a build.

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
| `make integration-tables` | every table of `doc/integration.rst` that holds a build figure, written into `doc/tables/` from one build's routed databases and reports, each file naming the build's commit and sign-off verdicts; it fails on a missing report and runs after `make handoff`, and `INTEGRATION_RELEASE=NAME` names the release (see `scripts/handoff.mk`) |
| `make wire-rc-fit` | fits the wire values of every estimate (`flow/wire_rc_values.tcl`) to the kit's extraction of both levels' routed databases in `build/` (see `flow/flow.mk`); `make wire-rc-test` checks the fit on a known sample and on bad inputs |
| `make recovery-figures` | area, hold, clock, power and slack figures of a routed build, alone or against an earlier build or report (see `scripts/checks.mk`) |

The test command that CI runs is `make test`.
