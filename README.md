# Positioning reference processor

The positioning reference processor (`prp`) is the block of a V2X sidelink
modem that measures two-way ranges to up to eight peers in each positioning
occasion. It captures front-end I/Q on the sample clock, replays the
occasion on the 120 MHz core clock through four correlator partitions
(`prp_corr`, one Doppler hypothesis each), finds the first path in the delay
profiles and reports a range over a 32-bit host link. The design is in IHP
SG13G2: one partition of about 16,000 cells and two SRAMs, hardened once and
placed four times under a top of about 13,000 cells and five SRAMs.

The specification is [doc/plan.rst](doc/plan.rst) (with floorplan and
clocking) and [doc/interface.rst](doc/interface.rst) (ports, packets,
registers, resets). The review findings and their cover are in
[doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The RTL, testbench and flow are being brought up; the table
below is filled as runs finish.

| Target | Limit | Measured | Run |
|---|---|---|---|
| pass cycles | at most 2,200 | not measured yet | |
| occasion cycles (eight peers, 64 lags) | at most 60,000 | not measured yet | |

## Tools

The project needs the installed OpenROAD-flow-scripts with Yosys and
OpenROAD, the IHP SG13G2 kit, Verilator, Icarus Verilog, KLayout, Python 3,
and the machine's `signoff` command, which is the sign-off. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: model tests, generated cases, bench at both levels, early constraint checks, the partition through global placement and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | rebuilds both levels and runs the whole sign-off, partition first |

The test command that CI runs is `make test`.
