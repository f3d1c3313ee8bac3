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

**Release 1.1 in progress; figures below from release 1.0 where not
stated.** A clean `make -j2 signoff` at 0155cef
([runs/release-1.1.rst](runs/release-1.1.rst)) gave the partition
`SIGNOFF PASS` and the top `SIGNOFF FAIL` on one setup path (-0.032 ns,
`host_out_ready` to the host link), with clocks, electrical, DRC, LVS,
antenna, IR and the function checks passing and every own clock check
within 0.7 ns (flat core domain 0.536 ns). A top-only setup round on the
routed database (41f35a1) brought that path to +0.143 ns on the flow's own
extraction; the second `make signoff` on the same build is running at the
time of this commit. No row stands in `signoff/pending`.

The top now has wake gates over its core and host clocks (RTL b6a14e9, with
its reason in [runs/prp-idle-power.rst](runs/prp-idle-power.rst) and the
review in [doc/design_review.rst](doc/design_review.rst)). Its idle power
fell from 46.3% to 13.3% of full load on the routed top, and the whole
processor's is 6.1%.

![Routed top prp](runs/prp_routed.png)

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| pass cycles | at most 2,200 | 2,086 (top bench), 2,078 (partition bench) | release 1.0, sign-off `bench` |
| occasion cycles, eight peers, 64 lags | at most 60,000 | 51,463 | release 1.0, top bench `+test=workload` |
| lags per partition | 24 to 40, nearest 16,000 placed cells | 24 (17,593 synthesized, 20,221 final cells) | release 1.0; `runs/prp_corr-place-lags24.rst` |
| planned sizes | about 16,000 and 13,000 cells | partition 17,572 synthesized, 18,698 placed; top 15,620 and 17,319; whole processor 85,908 and 92,111 | [doc/plan.rst](doc/plan.rst) "Sizing" |
| partition sign-off | `SIGNOFF PASS` | PASS: setup +0.117 ns, hold +0.060 ns, 21.89 mW | release 1.0 |
| top sign-off | `SIGNOFF PASS` | FAIL: clocks, electrical, record (pending); setup +0.013 ns, hold +0.057 ns, 104.12 mW | release 1.0 |
| clk_core insertion | 5.1 ns, 2.7 ns within a partition | top flat 2.295 to 3.575 ns (slow); partition 1.896 to 2.342 ns | release 1.0, `make checks CHECK_STAGE=6_final` |
| skew per domain, both modes | 0.7 ns | partition 0.586 ns (pass); top core 1.279, host 1.393, smp 0.965, scan 1.795 ns (fail) | release 1.0, `scripts/check_clocks.tcl` |
| hold-buffer area | under 10% a level | partition 4.20%, top 2.75% | release 1.0, `scripts/check_hold_buffers.tcl` |
| hold closure by class | met in both modes | met in every class at both levels | release 1.0, [runs/hold-closure.rst](runs/hold-closure.rst) |
| standard-cell idle power | at most 15% of full load | top 13.3%, partition 5.5%, whole processor 6.1% | release 1.0, `scripts/idle_power` (strict) |
| static IR drop | 1.25% a level | top 0.17%, partition 0.10% | release 1.0, sign-off `ir` |
| DRC, LVS, antenna | clean | clean at both levels | release 1.0, sign-off |
| outline and channels | 3:2, channels at most 40 um | 3,008.64 x 2,007.18 um (6.039 mm2), channels 39.36 um | release 1.0, `scripts/check_outline.tcl` |
| mutants and coverage | sign-off bars | pass at both levels at the default draw (top 26 of 30) | release 1.0, sign-off |
| scan shift through every chain | every chain | partition 4 of 4, top 24 of 24 | release 1.0, `scripts/scan_shift_sim` |
| four-state reset | no unknown control output | pass at both levels (2,000 and 1,041 checks) | release 1.0, `scripts/four_state_sim` |
| flat timing across the hierarchy | met | met in both modes at both corners | release 1.0, `scripts/flat_timing.tcl` |
| hand-off views | build from the Makefile | both levels; top models within 0.016 ns of its routed timing | release 1.0, `make handoff` |

The utilization figures of the placed levels (53.3% and 51.9%) are from
the 9651207 build and were not measured again.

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
- The partition through the whole flow to GDS with two ECO rounds on its
  routed database, and `SIGNOFF PASS` from a clean build.
- The top through the whole flow to GDS, with DRC, LVS, antenna, IR, slack
  and the function checks passing.
- Idle power at every level within 15%, measured by a check that fails on
  any register without activity.
- Hand-off views of both levels from `make handoff`, and integration notes
  in [doc/integration.rst](doc/integration.rst).
- CI (`.ci/run`, which runs `make test`) passed in a fresh clone with an
  empty HOME at 50098fe (12 minutes) and at 748d3d8 (14 minutes).

### Open

- The top's three failed sign-off checks (see Status). The host domain's
  free registers hang on its root while the gated ones sit below the host
  wake gate, so the host tree needs a leaf balance of its own, and the core
  domain is 1.28 ns wide at the slow corner for the same reason; the leaf
  balance in 1449a81 converged in all three domains at the clock tree on
  the first build's placement (idle power there 14.2%). The scan_en slew
  and the port buffer come from the ECO leaving kept clock-cell pins on the
  port nets, fixed in 1449a81 and 2d5e41e. None of these fixes has been
  through a whole sign-off run. A development build with the balance and
  scan fixes passed sign-off's clocks check with scan_en within its slew
  limit; its flat core domain is 0.793 ns wide (0.093 ns over) and one
  capture SRAM output carries 68.55 fF against 64 fF
  ([runs/release-1.0.rst](runs/release-1.0.rst)).
- In `make signoff` of release 1.0 the exception proof failed on the
  rebuilt top, because it paired the sample reset synchronizer's stages
  through a scan feed that stitching had added; with the data feed taken
  first it passes on the same build
  ([runs/exception-proof.rst](runs/exception-proof.rst)), but not yet
  within a `make signoff`.
- Mutants at `--seed 3` at the top reach 22 of 30 (bar 26); every survivor
  is listed in [runs/function-mutants.rst](runs/function-mutants.rst).
- The bench checks the gates' closed state only through its effects at the
  ports (wake-up latency, transmit stamp); a probe inside the design is
  refused by sign-off's bench rules, so a host gate left open shows only in
  the idle-power figure.
- The flow's own drop analysis at the top is skipped; sign-off's grid and IR
  checks judge the top.
- `doc/integration.rst` gives most figures from the 9651207 build; the
  release figures above supersede them where they differ.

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
