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

**Not signed off.** The RTL, the reference model, both testbenches, the
constraints of both levels and modes and the flow to GDS exist at full size
(`LAGS = 24`). The partition has been routed to GDS and had one whole
sign-off run, which failed on the items listed below. The top has been taken
through its clock tree on the partition's views. The RTL is not frozen yet.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| pass cycles | at most 2,200 | 2,086 (top bench), 2,078 (partition bench) | 0bc22cf, `signoff --only bench` at both levels |
| occasion cycles, eight peers, 64 lags | at most 60,000 | 51,463 | 0bc22cf, top bench `+test=workload` |
| lags per partition | 24 to 40, nearest 16,000 placed cells | 24, 18,698 placed cells | 4b94967, `runs/prp_corr-place-lags24.rst` |
| setup, slow corner, 5% OCV | met | partition routed +0.473 ns; top after the tree +0.025 ns | e09ac16, 67f0dfe |
| hold, all corners, both modes | met | partition routed -0.146 ns (fast, input ports); top after the tree +0.051 ns | e09ac16, 67f0dfe |
| clk_core insertion | 5.1 ns, 2.7 ns within a partition | top flat 3.653 to 4.179 ns; partition 1.890 to 2.450 ns | 67f0dfe, e09ac16, `scripts/check_clocks.tcl` |
| clk_smp, clk_host insertion | 2.7 ns | 2.198 to 2.340 ns, 1.550 to 1.690 ns | 67f0dfe |
| skew per domain | 0.7 ns | core 0.526, smp 0.143, host 0.140, scan (shift) 0.526 ns | 67f0dfe |
| hold-buffer area | under 10% a level | partition 2.52%, top 1.2% | e09ac16, 67f0dfe |
| standard-cell idle power | at most 15% of full load | partition 5.2%; top level alone 50.0%; whole processor 9.5% | 4caa873, `scripts/idle_power` at the tree |
| static IR drop | 1.25% a level | not measured: the power check stopped on the functional-mode `scan_out` fault, now fixed | e09ac16 |
| utilization | 52% partition, 50% top | 53.3%, 51.7% | 4b94967, `scripts/check_floorplan.tcl` |
| outline and channels | 3:2, channels at most 40 um | 3,008.64 x 2,007.18 um, channels 39.36 um | 4b94967 |
| mutants and coverage | signoff bars | pass at both levels (default draw) | bf8b4d7, `signoff --only mutants,coverage` |
| scan shift through every chain | every chain | partition 4 of 4, top 24 of 24 | cc401ac, `scripts/scan_shift_sim` |
| four-state reset | no unknown control output | pass at both levels | 75e7e3c, `scripts/four_state_sim` |

Figures from the top's tree rest on timing views of the partition's tree,
not of the routed partition, and are estimates.

### Closed

- Specification, reference model, RTL of every unit at full size, and the
  review table with the first and second reviews.
- Both testbenches, written from the specification: every run passes, and
  mutants and coverage pass at both levels.
- Constraints of both levels in both modes, with `signoff --early` passing
  at the partition.
- The flow at both levels through placement on the designed floorplan, with
  scan stitched by location and the floorplan check passing.

### Open

- Whole sign-off of the partition: slew on the scan enable, fanout of one
  clock buffer, input hold at the fast corner, shift-mode removal and the
  gate-level bench on `scan_out` failed in the first run; fixes are in the
  flow and wait for the next run.
- The top has not been routed, and has had no whole sign-off run.
- Idle power of the top level alone is 50% of its full load: its always-on
  host link, time base and clock unit are most of its idle power, and its
  own logic does little at full load. The whole processor is at 9.5%.
- At other mutant draws (`--seed 2`, `--seed 3`) the top falls one to five
  mutants short of the bar; the survivors are listed in
  [runs/function-mutants.rst](runs/function-mutants.rst) with the reason
  each is left.
- RTL freeze is not declared.

## Tools

The project needs the installed OpenROAD-flow-scripts with Yosys and
OpenROAD, the IHP SG13G2 kit, Verilator, Icarus Verilog, KLayout, Python 3,
and the machine's `signoff` command, which is the sign-off. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: model tests, generated cases, bench and mutants at both levels, the partition through global placement with its gate and early check, the floorplan and scan tests, and the top's early check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place-prp_corr`, `make final-prp_corr`, `make final-prp` | the flow by stage and level (see `flow/flow.mk`) |
| `make checks` | the project's own checks on the built databases (see `scripts/checks.mk`) |
| `make signoff` | rebuilds both levels and runs the whole sign-off, partition first |

The test command that CI runs is `make test`.
