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

**Not signed off at the head.** The head's flow equals 22e1f8f's:
371d741 is reverted at 70b7740, and the later commits change only a
comment, documents, run records and pictures. Since
f390013 every antenna repair after detailed routing, at both levels, ends
with a pass that keeps each pin at 90% of its limit or less by
`check_antennas` (`flow/pin_diodes.tcl`), a margin that holds four times
the largest gap seen between that count and the kit's count on the GDS
([runs/prp-antenna-margin.rst](runs/prp-antenna-margin.rst)). With it the
GDS antenna check (`scripts/antenna_gds`) passes on both levels, but the
top has not reached `SIGNOFF PASS`, in three attempts at its routed setup
stage:

- **f390013, the release run**: one `make -j2 signoff` from an empty build
  in a fresh clone beside the locked limits, then `make handoff` and
  `make integration-tables` on the same build. `SIGNOFF PASS prp_corr: 29
  passed` (setup +0.225 ns, hold +0.065 ns); `SIGNOFF FAIL prp: 26 passed;
  failed: routing, lvs, parasitics, slack`. The top's setup round, which
  repaired on placement estimates after `RSZ-0074`, predicted +0.256 ns
  and left -0.179 ns (from +0.043 ns at its input), and its routing left
  one net open (`u_config/net5829`), which fails the other three checks;
  the flat timing, the top's hold closure, `make handoff` and `make
  integration-tables` stop on it too. Every other own check passed, the
  GDS antenna check of both levels among them (0 markers).
- **22e1f8f**: a setup round that leaves setup worse than its input is
  dropped and the stage passes its input on. The top rebuilt from its
  setup stage on a copy of the release run's build: `SIGNOFF FAIL prp: 29
  passed; failed: electrical`. Setup is met (+0.043 ns, hold +0.049 ns),
  routing, LVS and DRC are clean, and one pin breaks the slew limit in
  both modes, `u_ref_ram1/u_macro/A_DIN[7]` at 0.6002 ns against
  0.5952 ns, a miss that the routed ECO's shift round left and the dropped
  round had mended. Every own check of `make signoff` passed on it (the
  GDS antenna check at both levels, 0 markers; flat timing; hold closure;
  scan shift), and so did `make handoff` (the top's models within
  0.020 ns of its routed timing) and `make integration-tables`.
- **371d741** (reverted at 70b7740): an electrical-only round in place of
  the dropped one mended that slew in functional mode, but its routing
  took setup to -0.139 ns by the flow's extraction, and shift mode still
  counted one slew miss; its sign-off was not run.

What limits the top: each round of the routed ECO routes again the 469
to 511 nets whose wires the router cannot read back, and the edited
cells' neighbours, which moves the configuration decode's paths in ways
that the repair's estimate does not see (0.18 ns of setup lost in the
round of 371d741, which changed two nets); and the routed ECO's shift
round repairs hold only, so an electrical miss that it leaves waits for a
functional round.

So no layout that carries the antenna margin is signed off, and release
1.4.1 stays the last release signed off. The table below gives the release
run at f390013 where a row names it, and release 1.4.1's figures
elsewhere; the routed pictures are from the build of 22e1f8f.

**Release 1.4.1 (9c404bd) is signed off**, but its top GDS breaks the
antenna rule on two nets by the stricter count (`prof_rd_addr`, 246 on
Metal4 against 200, [runs/prp-antenna-gds.rst](runs/prp-antenna-gds.rst)). One `make -j2 signoff` from an
empty build in a fresh clone beside the locked limits, then `make handoff`
and `make integration-tables` on the same build, gave `SIGNOFF PASS
prp_corr: 29 passed` and `SIGNOFF PASS prp: 30 passed` (the lock check
passed at both levels), with every own script passing, the top's four-state
simulation among them, in 135 minutes
([runs/release-1.4.1.rst](runs/release-1.4.1.rst)). Its design is release
1.4's: the RTL of 23a4349, which writes two statements of release 1.4's
top RTL (0ed2ec4) in a form that Icarus reads, with the same logic. Its
final databases equal release 1.4's byte for byte and every figure is the
same ([runs/recovery-1.4.1-figures.rst](runs/recovery-1.4.1-figures.rst)).
The integration notes' tables in [doc/tables/](doc/tables/) and the table
rows that name release 1.4.1 are from its build.

Release 1.4.1 carries, against release 1.3, the wire values fitted to the
kit's extraction and the routed ECO on global-route estimates
([runs/prp-rc-correlation.rst](runs/prp-rc-correlation.rst)), the free
gate held in its fence (fifth review F2), and the repairs of four faults
in the top's RTL ([runs/prp-rtl-repairs.rst](runs/prp-rtl-repairs.rst));
its figures against release 1.3 are those of release 1.4 in
[runs/recovery-1.4-figures.rst](runs/recovery-1.4-figures.rst). Release
1.4's own run (0ed2ec4, [runs/release-1.4.rst](runs/release-1.4.rst))
passed sign-off but not the top's four-state simulation, which could not
read its RTL, so it is not signed off. Releases 1.3 (55443bd), 1.2
(3bbc799) and 1.1 (41f35a1) were signed off and stay buildable from their
commits.

The layout of both levels is made by the flow alone: the routed ECO
(`flow/eco_routed.tcl`) is a scripted stage that runs in every build, and
no hand ECO or metal patch has been made on any layout, so the tree holds
no ECO or metal-change script outside the flow.

![Routed top prp](runs/prp_routed.png)

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| pass cycles | at most 2,200 | 2,086 (top bench), 2,078 (partition bench) | release 1.4.1, sign-off `bench` |
| occasion cycles, eight peers, 64 lags | at most 60,000 | 51,463 | release 1.4.1, sign-off `bench` (top) |
| lags per partition | 24 to 40, nearest 16,000 placed cells | 24 (17,593 synthesized, 19,847 final cells) | release 1.4.1; `runs/prp_corr-place-lags24.rst` |
| planned sizes | about 16,000 and 13,000 cells | partition 17,572 synthesized, 18,698 placed; top 15,620 and 17,319; whole processor 85,908 and 92,111 | [doc/plan.rst](doc/plan.rst) "Sizing" |
| partition sign-off | `SIGNOFF PASS` | PASS: setup +0.225 ns, hold +0.065 ns, 21.62 mW (release 1.4.1: +0.363, +0.066, 21.60) | f390013 release run, sign-off |
| top sign-off | `SIGNOFF PASS` | **not met**: FAIL at f390013 (setup -0.179 ns, one open net; hold +0.049 ns, 102.39 mW); FAIL at the 22e1f8f rebuild on one slew miss (0.6002 against 0.5952 ns; setup +0.043 ns, hold +0.049 ns) (release 1.4.1: PASS, +0.077, +0.059, 102.33) | f390013 release run and 22e1f8f top rebuild, sign-off |
| clk_core insertion | 5.1 ns, 2.7 ns within a partition | top flat 3.517 to 3.827 ns (slow); partition 1.567 to 1.739 ns | f390013 release run, `scripts/check_clocks.tcl` |
| skew per domain, both modes | 0.7 ns | partition 0.172; top core flat 0.310, sample 0.338, host 0.308, scan flat 0.464 ns (slow) | f390013 release run, `scripts/check_clocks.tcl` |
| hold-buffer area | under 10% a level | partition 2.44%, top 1.90% | f390013 release run, `scripts/check_hold_buffers.tcl` |
| hold closure by class | met in both modes | partition met; top not judged at f390013 (the check stops on the open net); release 1.4.1 met in every class at both levels | f390013 release run and release 1.4.1, `make hold-closure` ([runs/hold-closure.rst](runs/hold-closure.rst) holds release 1.3's record) |
| standard-cell idle power | at most 15% of full load | top 11.11%, partition 4.89%, whole processor 5.36% | f390013 release run, `scripts/idle_power` (strict) |
| static IR drop | 1.25% a level | top 0.14%, partition 0.10% | f390013 release run, sign-off `ir` |
| DRC, LVS, antenna | clean | DRC and antenna clean at both levels; LVS clean in the partition, one open net at the top | f390013 release run, sign-off |
| antenna on the GDS, macros' metal included, a driver or diode counted from the layer that joins it | 200 on every net | clean at both levels (0 markers); the top of 22e1f8f clean too | f390013 release run and 22e1f8f top rebuild, `scripts/antenna_gds` |
| outline and channels | 3:2, channels at most 40 um | 3,008.64 x 2,007.18 um (6.039 mm2), channels 39.36 um | f390013 release run, `scripts/check_outline.tcl` |
| utilization | partition 52%, top 50% (-2/+6) | partition 53.5%, top 52.9% (placed) | release 1.4.1 build, `make check-floorplan-prp_corr check-floorplan-prp` run on it after its sign-off |
| mutants and coverage | sign-off bars | pass at both levels at the default draw | f390013 release run, sign-off |
| scan shift through every chain | every chain | partition 4 of 4, top 24 of 24 | f390013 release run, `scripts/scan_shift_sim` |
| four-state reset | no unknown control output | partition pass (2,000 checks), top pass (1,041 checks), no unknown | f390013 release run, `scripts/four_state_sim` |
| flat timing across the hierarchy | met | **not met** at f390013: fails in both modes at both corners on the open net; release 1.4.1 met | f390013 release run and release 1.4.1, `scripts/flat_timing.tcl` |
| hand-off views | build from the Makefile | f390013: the top's model stops on the open net; release 1.4.1: both levels, top models within 0.0171 ns of its routed timing | f390013 release run and release 1.4.1, `make handoff` |

### RTL

The RTL was frozen at 0bc22cf and changed at b6a14e9, to add the wake
gates that the idle-power analysis called for; the change of the clocking
plan was reviewed before the RTL took it (third review in
[doc/design_review.rst](doc/design_review.rst)). It changed again at
77cd030, 364c69f and 23a4349 (the last without a change of logic), in the
top's own units only, to mend four faults
against [doc/interface.rst](doc/interface.rst): no inbound packet waits for
a capture any more, so a CANCEL or READ behind an armed occasion always
acts whatever TIMEOUT holds; LOST reports keep their place ahead of any
later REGISTER or RANGE report; a READ of TIME waits out the sample hold
of a sample reset; and the replay's broadcast assertions hold off for five
core edges after a core reset. Each has a bench test that fails on the RTL
before the mend ([runs/prp-rtl-repairs.rst](runs/prp-rtl-repairs.rst)).
The partition's RTL did not change. The top is laid out anew for the
repairs. The
outline is the one fixed at the freeze.

### Closed

- Specification, reference model, RTL of every unit at full size, the
  clocking plan with wake gates, and the review table with four reviews.
- Both testbenches, written from the specification, with wake tests from
  sleep and in mid-traffic; mutants and coverage pass at both levels at the
  default draw.
- Constraints of both levels in both modes, each exception with its reason.
- Both levels through the whole flow to GDS from an empty build, with
  `SIGNOFF PASS` at both levels from one run at one commit, the lock
  check included, and every own check passing: release 1.4.1 (9c404bd),
  with the repaired top RTL, as releases 1.3, 1.2 and 1.1 before it.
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
  `make integration-tables` generated from release 1.4.1's build.
- The correlation of the global-route estimate with the routed extraction
  on both levels' worst paths, and its cause (the platform's Metal5
  capacitance at half the extraction's, no corner factor), with one set
  of wire values fitted to the kit's extraction for every estimate
  (`flow/wire_rc.tcl`, `make wire-rc-fit`, tested by `make wire-rc-test`)
  ([runs/prp-rc-correlation.rst](runs/prp-rc-correlation.rst)).
- The routed ECO times what it changes on global-route estimates and logs
  each round's prediction beside the extraction, and falls back to
  placement estimates when the repair stops with RSZ-0074: in release 1.4.1
  the top's two functional rounds and its setup round took that fallback
  and every round routed clean.
- The core free gate keeps its place in its fence, and no balance cell
  drives both fences (fifth review F2); the sixth review's findings and
  their answers are in [doc/design_review.rst](doc/design_review.rst).
- Four faults of the top's RTL against the interface specification
  mended, each with a bench test that fails on the RTL before the mend: a
  packet that waited for a capture and blocked the CANCEL behind it, a
  REGISTER report between the LOST reports of one burst, a READ of TIME
  against a mixed Gray time base at a sample reset (`make probe-test`,
  outside sign-off's bench), and the broadcast assertions after a short
  core reset ([runs/prp-rtl-repairs.rst](runs/prp-rtl-repairs.rst)).
- The interface specification and integration notes corrected where they
  promised more than the design does (the sample hold after a core reset,
  the clock gates' quiet count, the four-state check, an ARM's wait for a
  queued LOST report) and completed where verification had to guess.
- The top's idle share did not rise: 11.15% of full load in release 1.4.1
  against 11.19% in release 1.3 (but see the open item on idle power).
- An antenna diode beside every input port of both levels, beside each
  cell that such a port drives and beside every macro input, kept on its
  pin's net through every later repair, and a check of each level's GDS
  that counts a driver or diode only from the metal that joins it, with
  the SRAMs' and partitions' own metal (`scripts/antenna_gds`, tested on
  small cases by `make antenna-gds-test`, one of which the kit's own deck
  passes) ([runs/prp-antenna-gds.rst](runs/prp-antenna-gds.rst)).
- A margin of 10% after every antenna repair on detailed routes, at both
  levels (f390013): the GDS check, which failed on the top of b617321
  (`cap_rd_addr[1]`, 203.2), passes at both levels on the release run at
  f390013 and on the top of 22e1f8f, 0 markers each, and `check_antennas`
  reads at most 174.95 on the final databases
  ([runs/prp-antenna-margin.rst](runs/prp-antenna-margin.rst)).
- CI (`.ci/run`, which runs `make test`) passed in a fresh clone with an
  empty HOME at 29beba5 (845 s, beside the runs above); later commits
  change only documents, run records and pictures.

### Open

- **The top is not signed off with the antenna margin** (Status above),
  after three attempts at its routed setup stage. Best figure: the top of
  22e1f8f, `SIGNOFF FAIL prp: 29 passed; failed: electrical`, one pin
  0.005 ns over the slew limit (`u_ref_ram1/u_macro/A_DIN[7]`) with setup
  +0.043 ns. What limits it: the routed ECO's
  rounds route again the 469 to 511 nets whose wires the router cannot
  read back and the edited cells' neighbours, which moves the configuration
  decode's paths in ways that the repair's estimate does not see, and the
  routed ECO's shift round repairs hold only.
- No release run from an empty build in a fresh clone has been made with
  the head's flow (22e1f8f); the release run at f390013 failed at the top,
  and its `make handoff` and `make integration-tables` stopped on the open
  net. Release 1.4.1 stays the last release signed off, and its top GDS
  breaks the stricter antenna count on two nets.
- The routed ECO looks for routing violations after its routing but not
  for open nets: the top's setup round at f390013 left `u_config/net5829`
  open, and only sign-off, the flat timing, the hold closure and the
  hand-off found it.
- The diodes of SRAM and partition inputs stand at the first row outside the
  macro's 20 um halo (22.15 um from the pin at the median, 27.33 um at
  most at the top), not beside the pin, since the halo holds no rows, and
  the top's 29 pins at the ends of the centre channel have theirs about
  755 um away at the band's edge. The GDS check passes these nets on the
  release run at f390013, but a new route could join a diode above the
  layer that the pin's gate needs, and the margin after detailed routing
  cannot see an SRAM's own gates, whose metal its LEF leaves out (148.9 by
  the GDS count on b617321, where `check_antennas` read 31.5).
- The routed ECO's repair stops with `RSZ-0074` in the top's setup round
  and goes on with placement estimates (`FLW-0976`), whose prediction was
  0.435 ns above the extraction after routing at f390013 (+0.256 against
  -0.179 ns).

- The top's idle power rose from 1.468 to 1.562 mW (plan budget 1.52 mW),
  and three budget lines are over: the partitions' clock feed with a head
  delay for each fence (0.220 against 0.18 mW), the core free branch (0.517
  against 0.51) and the delay, balance and logic line (0.259 against 0.25).
  The share held only because full load rose too (13.12 to 14.01 mW).
  Holding the free gate in its fence with a head delay for each fence
  (sixth review F3) and the two `sg13g2_buf_16` trunk buffers to the
  partition pins carry most of the feed line.
- The top's sign-off setup is +0.077 ns in release 1.4.1, below the 0.15 ns
  that its last routed round aims at: that round predicted +0.242 ns and
  the extraction gave +0.077 ns (error -0.165 ns), on the configuration
  decode into `u_config/cap_cfg_data`. With the antenna margin the routed
  ECO leaves +0.043 ns by the flow's extraction before the setup round.
- Weaknesses found while mending the top's RTL and not covered by a test:
  a RANGE report is ordered against LOST reports by the cycle in which the
  report unit first sees it, which can lag its event by up to two cycles
  while the report unit's clock is stopped, so a loss in that gap can leave
  ahead of it; no test places a RANGE report before a loss and checks that
  it leaves first; in the timeout run the check that a cancel before the
  capture leaves nothing armed holds now only because the 129-word load
  behind it takes longer than the cancel. The epoch, which counts the
  core's sample holds, could in silicon count one extra at the end of a
  core-initiated handshake if the falling acknowledge and the rising
  request resolve a cycle apart in their synchronizers; RTL simulation
  cannot show it.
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
- The routed ECO's crash in `repair_timing` (signal 11) in ``exp3`` has no
  fix. Its two other faults have one each: the fallback to placement
  estimates after RSZ-0074 (ed93a0a), which release 1.4 took in three of
  the top's rounds, and no pin access run of its own (0fc6c55), after
  which the pin-access crash of ``f3`` has not come back.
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
- Release 1.4's recovery figures read their "before" column from
  release 1.3's report ([runs/recovery-1.3-figures.rst](runs/recovery-1.3-figures.rst)),
  since release 1.3's build is no longer at hand.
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
| `make test` | the CI set: model tests, generated cases, the wire value, probe and GDS antenna tests, bench, mutants and coverage at both levels, the partition through global placement with its gate and early check, the floorplan and scan tests, and the top's early check |
| `make probe-test` | the top bench's runs that force signals inside the design, which sign-off's bench rules exclude (a READ of TIME against a mixed Gray time base at a sample reset), built with Verilator outside sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place-prp_corr`, `make final-prp_corr`, `make final-prp` | the flow by stage and level (see `flow/flow.mk`) |
| `make checks CHECK_STAGE=6_final` | the project's own checks on the routed databases (see `scripts/checks.mk`) |
| `make antenna-gds-LEVEL` | the antenna check of a level's GDS with its macros' metal (`scripts/antenna_gds`, part of `make checks` at `6_final`); `make antenna-gds-test` runs it on small cases that it must fail and pass |
| `make scan-sim SCAN_STAGE=6_final` | scan shift through every chain on each level's final netlist |
| `make exception-proof` | proof of the exceptions inside one clock (see `scripts/proof.mk`) |
| `make signoff` | rebuilds both levels to GDS, runs both sign-off runs with `--record` and every own check, and fails if any failed |
| `make handoff` | GDS, LEF, Liberty models, netlists, SPEF, SDC and a manifest of both levels into `build/handoff/` (see `scripts/handoff.mk`) |
| `make hold-closure` | hold by class of endpoint on sign-off's export of each level (see `scripts/hold.mk`) |
| `make integration-tables` | every table of `doc/integration.rst` that holds a build figure, written into `doc/tables/` from one build's routed databases and reports, each file naming the build's commit and sign-off verdicts; it fails on a missing report and runs after `make handoff`, and `INTEGRATION_RELEASE=NAME` names the release (see `scripts/handoff.mk`) |
| `make wire-rc-fit` | fits the wire values of every estimate (`flow/wire_rc_values.tcl`) to the kit's extraction of both levels' routed databases in `build/` (see `flow/flow.mk`); `make wire-rc-test` checks the fit on a known sample and on bad inputs |
| `make recovery-figures` | area, hold, clock, power and slack figures of a routed build, alone or against an earlier build or report (see `scripts/checks.mk`) |

The test command that CI runs is `make test`.
