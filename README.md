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

**Rebuild in progress; figures below are from the 9651207 build.** The top
now has wake gates over its core and host clocks (RTL change b6a14e9, with
the reason in [runs/prp-idle-power.rst](runs/prp-idle-power.rst) and the
review in [doc/design_review.rst](doc/design_review.rst)), its balancing
delay is built as chains below the gates, the flow times with the Liberty
that sign-off reads, and each routed level gets a second ECO round on
sign-off's extraction. At the clock tree the top's idle power fell from
46.2% to 13.5% of full load ([runs/prp-wake-gates.rst](runs/prp-wake-gates.rst)).
A `make signoff` from an empty build of commit e7ec9f0 started at
03:18 UTC and rebuilds both levels to GDS; its results are not in yet.

On the 9651207 build the partition `prp_corr` had a `SIGNOFF PASS` (setup
+0.015 ns, hold +0.018 ns, 21.84 mW) and the top `SIGNOFF OPEN` with two
host-link misses at the slow corner (319.5 fF against 300 fF, and 0.030 ns
short of setup), which the second ECO round removed on a copy of that
build ([runs/prp-eco-routed.rst](runs/prp-eco-routed.rst)).

![Routed top prp](runs/prp_routed.png)

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| pass cycles | at most 2,200 | 2,086 (top bench), 2,078 (partition bench) | 0bc22cf, `signoff --only bench` at both levels |
| occasion cycles, eight peers, 64 lags | at most 60,000 | 51,463 | 0bc22cf, top bench `+test=workload` |
| lags per partition | 24 to 40, nearest 16,000 placed cells | 24; 17,570 synthesized cells, 18,698 placed | 4b94967, `runs/prp_corr-place-lags24.rst` |
| partition sign-off | `SIGNOFF PASS` | PASS: setup +0.015 ns, hold +0.018 ns, 21.84 mW (9651207); PASS: +0.124 ns, +0.038 ns (2f5af36) | `signoff run signoff/prp_corr.toml` |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 28 checks pass; setup -0.030 ns on one path and one pin at 319.5 fF, both pending; hold +0.050 ns; 108.3 mW | 9651207, `signoff run signoff/prp.toml` |
| clk_core insertion | 5.1 ns, 2.7 ns within a partition | top flat 3.251 to 3.871 ns (slow); partition 1.912 to 2.331 ns | 9651207, `make checks CHECK_STAGE=6_final` |
| clk_smp, clk_host insertion | 2.7 ns | 1.863 to 2.182 ns, 1.481 to 1.540 ns (slow) | 9651207 |
| skew per domain, both modes | 0.7 ns | core flat 0.620, partition 0.419, smp 0.319, host 0.059, scan flat 0.620 ns | 9651207 |
| hold-buffer area | under 10% a level | partition 4.64%, top 1.60% | 9651207, `scripts/check_hold_buffers.tcl` |
| standard-cell idle power | at most 15% of full load | partition 5.4%; top level alone 46.3% (pending) | 9651207, `scripts/idle_power` on the routed levels |
| static IR drop | 1.25% a level | pass at both levels | sign-off `ir` |
| DRC, LVS, antenna | clean | clean at both levels | 9651207, sign-off |
| utilization | 52% partition, 50% top | 53.3%, 51.9% | `scripts/check_floorplan.tcl` |
| outline and channels | 3:2, channels at most 40 um | 3,008.64 x 2,007.18 um (6.039 mm2), channels 39.36 um | 9651207, `scripts/check_outline.tcl` |
| mutants and coverage | sign-off bars | pass at both levels at the default draw | 9651207, sign-off |
| scan shift through every chain | every chain | partition 4 of 4, top 24 of 24, on the final netlists | 9651207, `scripts/scan_shift_sim` |
| four-state reset | no unknown control output | pass at both levels (2,000 and 1,041 checks) | 0bc22cf RTL, `scripts/four_state_sim` |
| flat timing across the hierarchy | met | met in both modes at both corners (no failing end point) | 9651207, `scripts/flat_timing.tcl` |

Clock figures come from `scripts/check_clocks.tcl` on the extracted final
databases, with the partition's timing views at the top. Flat timing reads
the flow's nominal extraction, so it does not see the top's 0.030 ns setup
miss, which sign-off finds with 12% more capacitance at the slow corner.

### Top sign-off

The whole run on the 9651207 build (`signoff run signoff/prp.toml -j 12
--record`) ended `SIGNOFF OPEN prp (not signed off): 28 passed; open: slack,
electrical`. DRC (61 minutes), LVS, IR, grid, antenna, routing, crossings,
clocks, equivalence, gate-level simulation, coverage and mutants passed.
Hold is +0.050 ns, setup -0.030 ns on the one listed path, and the power
108.3 mW. The two open checks hold only the two misses in
`signoff/pending`.

### RTL freeze

The RTL is frozen at 0bc22cf, the last commit that changed `rtl/`. The runs
of the routed levels called for no RTL change: the one target they miss
that RTL could move, the top level's idle power, needs a change of the
clocking plan (see Open). The outline derived from the synthesized areas in
[doc/plan.rst](doc/plan.rst) is the final one: a die of 3,008.64 um by
2,007.18 um (6.039 mm2), partitions of 1,474.56 um by 721.98 um, a centre
channel of 39.36 um and a band of 540.54 um. Later RTL changes need a reason
from a report, a review or a failing test. Coverage runs in CI from the
freeze on.

### Closed

- Specification, reference model, RTL of every unit at full size, and the
  review table with the first and second reviews.
- Both testbenches, written from the specification: every run passes, and
  mutants and coverage pass at both levels at the default draw.
- Constraints of both levels in both modes, each exception with its reason;
  the exceptions that start and end on one clock are proved on the placed
  netlists ([runs/exception-proof.rst](runs/exception-proof.rst)).
- The partition through the whole flow to GDS, with a timing ECO on the
  routed database in both modes, and `SIGNOFF PASS`.
- The top through the whole flow to GDS on the partition's views, with its
  grid joined through the centre channel, and a whole sign-off run.
- The project's own checks on the routed levels: clocks, hold buffers,
  outline and channels, utilization, idle power, scan shift, four-state
  reset, and flat timing of both levels' final netlists with each
  partition's SPEF read by `read_spef -path`. The flat run's 9,743 drivers
  without parasitics are outputs with no load (unused `Q_N` pins and the
  clock tree's dummy loads). An earlier version read each SPEF once for
  each corner, lost the partitions' parasitics and reported hold misses at
  their SRAM inputs that sign-off does not see.

### Open

- Top sign-off misses, both in the host link at the slow corner and listed
  in `signoff/pending`: `in_word[3]_reg/Q` at 319.5 fF against 300 fF, and
  `out_words_q[483]` to `host_out_data[3]` 0.030 ns short of setup. The
  ECO repairs electrical rules and setup on its own estimates before the
  level is routed again, so the route can undo the last few picoseconds and
  femtofarads. The next step is a second ECO round on the routed top, which
  did not fit in this session.
- The sign-off run of the top at 2f5af36 (DRC, LVS, IR and slack clean,
  electrical failing on 16 unbuffered `scan_in` ports and four outputs at
  up to 313 fF) is recorded in
  [runs/prp-route-signoff.rst](runs/prp-route-signoff.rst); the rebuild
  fixed the port buffers.
- Idle power of the top level alone is 46.3% of its full load (limit 15%).
  Its ungated clock tree is 61% of its idle power, and its own logic does
  little at full load while the partitions work. The analysis in
  [runs/prp-idle-power.rst](runs/prp-idle-power.rst) finds that only a
  wake-up gate over the top's core sinks together with a host-side gate
  comes near 15%, which changes the clocking plan.
- At other mutant draws (`--seed 2`, `--seed 3`) the top falls short of the
  bar (25 and 21 of 30); the survivors and why no test from the
  specification reaches them are in
  [runs/function-mutants.rst](runs/function-mutants.rst).
- The flow's own drop analysis at the top stops on its connectivity check
  and is skipped there; sign-off's grid and IR checks judge the top.
- Weaknesses: `scripts/idle_power` accepts up to 5% of registers without
  activity (110 of 3,376 at the top); the shift-mode argument for the reset
  synchronizers' removal checks rests on the tester holding resets during
  shift.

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
| `make signoff` | rebuilds both levels and runs the whole sign-off, partition first |

The test command that CI runs is `make test`.
