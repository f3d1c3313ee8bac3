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
(`LAGS = 24`). The partition has been routed to GDS and had a whole sign-off
run: `SIGNOFF FAIL` on four items (three hold misses at the fast corner and
one port buffer), which stand in [signoff/pending](signoff/pending); every
other check passed, DRC and LVS included. The top has been placed and given
its clock tree, but its global route overflows below one partition's pin
row, so it has no GDS and no sign-off run. The RTL is not frozen yet.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| pass cycles | at most 2,200 | 2,086 (top bench), 2,078 (partition bench) | 0bc22cf, `signoff --only bench` at both levels |
| occasion cycles, eight peers, 64 lags | at most 60,000 | 51,463 | 0bc22cf, top bench `+test=workload` |
| lags per partition | 24 to 40, nearest 16,000 placed cells | 24, 18,698 placed cells (20,065 routed) | 4b94967, `runs/prp_corr-place-lags24.rst` |
| partition setup, slow corner, 5% OCV | met | +0.310 ns | c83110f, partition sign-off |
| partition hold, fast corner, both modes | met | -0.008 ns (func, into an SRAM), -0.258 ns (shift, scan_out) | c83110f, partition sign-off |
| top setup and hold after the tree | met | met in both modes at both corners (flow, placement parasitics) | c83110f, `runs/prp-cts-balance.rst` |
| clk_core insertion | 5.1 ns, 2.7 ns within a partition | top flat 3.545 to 4.059 ns; partition 1.908 to 2.349 ns | c83110f, `scripts/check_clocks.tcl` |
| clk_smp, clk_host insertion | 2.7 ns | at most 2.34 ns, at most 1.69 ns | c83110f |
| skew per domain | 0.7 ns | core 0.514 (flat), partition 0.442, smp 0.15, host 0.14, scan (shift) 0.514 ns | c83110f |
| hold-buffer area | under 10% a level | partition 3.83%, top 1.55% | c83110f, `scripts/check_hold_buffers.tcl` |
| standard-cell idle power | at most 15% of full load | partition 5.2%; top level alone 50.0%; whole processor 9.5% | 4caa873, `scripts/idle_power` at the tree |
| static IR drop | 1.25% a level | partition 0.10%; top not measured | c83110f, partition sign-off |
| DRC and LVS | clean | partition clean; top not run | c83110f, partition sign-off |
| utilization | 52% partition, 50% top | 53.3%, 51.7% | 4b94967, `scripts/check_floorplan.tcl` |
| outline and channels | 3:2, channels at most 40 um | 3,008.64 x 2,007.18 um, channels 39.36 um | 4b94967 |
| mutants and coverage | signoff bars | pass at both levels (default draw) | bf8b4d7, `signoff --only mutants,coverage` |
| scan shift through every chain | every chain | partition 4 of 4, top 24 of 24 | cc401ac, `scripts/scan_shift_sim` |
| four-state reset | no unknown control output | pass at both levels | 75e7e3c, `scripts/four_state_sim` |

Figures of the top come from the flow's sessions with placement parasitics
on the partition's timing views, and are estimates until the top is routed.

### Closed

- Specification, reference model, RTL of every unit at full size, and the
  review table with the first and second reviews.
- Both testbenches, written from the specification: every run passes, and
  mutants and coverage pass at both levels.
- Constraints of both levels in both modes, with `signoff --early` passing
  at both levels.
- The flow at both levels through placement and the clock tree on the
  designed floorplan, with scan stitched by location, the floorplan check
  and the scan shift simulation passing.
- The partition routed to GDS with its abstract and three timing views.

### Open

- The partition's four sign-off items in `signoff/pending`. Fixes for the
  port buffer and the `scan_in` hold are in the flow and wait for the next
  run; the shift-mode output hold on `scan_out` and the SRAM input hold need
  their own fixes.
- The top's global route overflows (143 edges) in one square below
  `u_corr1`'s pin row, on the readout data, `pass_done` and `busy`. The next
  step is to spread the partition's readout pins. Until then the top has no
  GDS and no sign-off run.
- Idle power of the top level alone is 50% of its full load: its always-on
  host link, time base and clock unit are most of its idle power, and its
  own logic does little at full load. The whole processor is at 9.5%.
- At other mutant draws (`--seed 2`, `--seed 3`) the top falls one to five
  mutants short of the bar; the survivors are listed in
  [runs/function-mutants.rst](runs/function-mutants.rst) with the reason
  each is left.
- The hold false paths of the crossing bounds also apply inside `clk_scan`
  in shift mode, where the early check asks for a proof. The argument is
  that a scan flop takes its scan input while `scan_en` is 1, which the
  scan shift simulation exercises; no formal proof has been run.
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
