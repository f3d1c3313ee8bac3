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

**Partition signed off; top not signed off.** The partition `prp_corr`
has a `SIGNOFF PASS` from a whole `signoff run` in both modes, first with
the flow at 2f5af36 and again with the current flow at 9651207 (setup
+0.015 ns, hold +0.018 ns, 21.84 mW). The top `prp` has been routed to GDS and has had a whole sign-off
run in both modes (flow at 2f5af36, partition views of the same commit):
29 checks passed, DRC among them, and `SIGNOFF FAIL` came from
`electrical` alone, on 16 `scan_in` ports without an input buffer and four
outputs 4% over the capacitance limit at the slow corner. Both items now
stand in [signoff/pending](signoff/pending) (they were added after that run
began). Setup slack at the slow corner is +0.000 ns (1.6e-05), hold
+0.076 ns, power 108.8 mW. A first fix of the two items (c9f3822) also buffered 61 of the
partition's inputs a second time and cost them 0.1 ns of setup (-0.100 ns at
sign-off), so it was corrected and the rebuild of both levels was under way.
The RTL is frozen at 0bc22cf (see below).

![Routed top prp](runs/prp_routed.png)

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| pass cycles | at most 2,200 | 2,086 (top bench), 2,078 (partition bench) | 0bc22cf, `signoff --only bench` at both levels |
| occasion cycles, eight peers, 64 lags | at most 60,000 | 51,463 | 0bc22cf, top bench `+test=workload` |
| lags per partition | 24 to 40, nearest 16,000 placed cells | 24; 17,570 synthesized cells, 18,698 placed | 4b94967, `runs/prp_corr-place-lags24.rst` |
| partition sign-off | `SIGNOFF PASS` | PASS: setup +0.124 ns, hold +0.038 ns, power 21.84 mW (2f5af36); PASS: +0.015 ns, +0.018 ns, 21.84 mW (9651207) | `signoff run signoff/prp_corr.toml` |
| top sign-off | `SIGNOFF PASS` | FAIL on `electrical` only (pending); 29 checks pass, DRC, LVS, IR, grid and slack among them | 2f5af36, `signoff run signoff/prp.toml` |
| top setup and hold | met | +0.000 ns (slow), +0.076 ns (fast) | 2f5af36, top sign-off |
| clk_core insertion | 5.1 ns, 2.7 ns within a partition | top flat 3.204 to 3.874 ns (slow); partition 1.881 to 2.344 ns | 2f5af36, `make checks CHECK_STAGE=6_final` |
| clk_smp, clk_host insertion | 2.7 ns | 1.860 to 2.178 ns, 1.484 to 1.539 ns (slow) | 2f5af36 |
| skew per domain, both modes | 0.7 ns | core flat 0.670, partition 0.463, smp 0.318, host 0.055, scan flat 0.670 ns | 2f5af36 |
| hold-buffer area | under 10% a level | partition 4.64%, top 1.58% | 2f5af36, `scripts/check_hold_buffers.tcl` |
| standard-cell idle power | at most 15% of full load | partition 5.4%; top level alone 44.9% (pending) | 2f5af36, `scripts/idle_power` on the routed levels |
| static IR drop | 1.25% a level | pass at both levels | 2f5af36, sign-off `ir` |
| DRC, LVS, antenna | clean | clean at both levels (the top's DRC took 58 minutes) | 2f5af36, sign-off |
| utilization | 52% partition, 50% top | 53.3%, 51.9% | 2f5af36, `scripts/check_floorplan.tcl` |
| outline and channels | 3:2, channels at most 40 um | 3,008.64 x 2,007.18 um (6.039 mm2), channels 39.36 um | 2f5af36, `scripts/check_outline.tcl` |
| mutants and coverage | sign-off bars | pass at both levels at the default draw | 2f5af36, sign-off |
| scan shift through every chain | every chain | partition 4 of 4, top 24 of 24, on the final netlists | 2f5af36, `scripts/scan_shift_sim` |
| four-state reset | no unknown control output | pass at both levels (2,000 and 1,041 checks) | 0bc22cf RTL, `scripts/four_state_sim` |
| flat timing across the hierarchy | met | met in both modes at both corners (no failing end point) | 2f5af36 netlists and SPEF, `scripts/flat_timing.tcl` at c9f3822 and after |

Clock figures come from `scripts/check_clocks.tcl` on the extracted final
databases, with the partition's timing views at the top.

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

- Top `electrical`: 16 `scan_in` ports reach the partitions' pins without an
  input buffer, since placement buffers no port under case analysis, and
  four flop outputs are at 313 fF against the 300 fF limit at the slow
  corner. The ECO now buffers such inputs and repairs with a 15% margin;
  the partition's rebuild with it passed sign-off; the top's sign-off run on
its rebuild had not finished.
- The top's setup slack at sign-off is +0.000 ns at the slow corner, so any
  change at the top can tip it.
- Idle power of the top level alone is 44.9% of its full load (limit 15%).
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
