# Duvetyn-KRG

Duvetyn-KRG regenerates the seeded half of FHE key-switching keys on the fly.
A job names a key seed, a limb and a prime. One SHAKE128 core absorbs them,
computes one Keccak-f[1600] round a cycle, and a rejection sampler keeps the
32-bit words that fall below the prime once masked to its width. The kept
coefficients leave in beats of four on a multiply-accumulate link, each paired
with the matching beat of the key's stored half, which arrives from the NoC.
The block is four identical hardened partitions of four cores each under a top
level, built for ASAP7 at 1.5 GHz.

![Top level after routing: four partitions in a column, the SRAMs in the north strip, M9 power pairs under the bump columns](runs/top_final.png)

The design is **not signed off**. Both levels are routed at full size with no
router violations and have GDS. The partition gave SIGNOFF PASS in a whole run
of the sign-off command. The top's whole run gives SIGNOFF FAIL: setup,
shift-mode hold, port skew, clock slew at two pins, IR drop at one SRAM, DRC
(M9 strap width, and M4 at the partitions' register file pins, which the
partition's own sampled run did not reach) and LVS (a tie net shared by two
partition pins). Each miss stands in `signoff/pending` with its figure and
cause, and the table below gives it.

**RTL freeze**: the RTL is frozen at commit `c84ca01` (2026-12-26). Later
changes to `rtl/` need a reason from a report, a review finding or a failing
test, named in the commit and recorded in `runs/`
(*Duvetyn-KRG specification*, RTL freeze).

## Targets

Partition figures come from the sign-off command's whole run on the partition
(partition run 8, record `runs/partition_09_signoff.rst`, layout unchanged
since); top figures from its whole run on the top (top run 35, record
`runs/top_10_signoff.rst`, RTL, constraints and layout scripts of commit
`6f6f814`, which later commits leave unchanged); bench figures from the same
top run.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty (666.67 ps) | slack >= 0 | +21.8 ps | -78.4 ps (478 endpoints); outputs -31.5 ps |
| Hold, every corner and mode | slack >= 0 | +8.1 ps | met in func; -14.1 ps in shift at FF (132 NoC inputs) |
| Port registers near the mean clock arrival (5% of the period) | <= 33.3 ps | 23 ps | 39.9 ps on core_clk at SS; met at TT and FF |
| Clock-pin slew at TT | <= 60 ps | 42.6 ps | 64.0 ps at 2 pins |
| Static IR drop at the workload | partition 0.6%, top 1.8% | 0.558% | 2.04% (job queue SRAM only) |
| Router violations | 0 | 0 | 0 |
| DRC (sampled windows) | 0 | 0 (partition run 8's sample) | 400: M9 strap width, M4 at the register file pins |
| LVS | clean | pass | 4 shorts (partition tie net on two pins) |
| Cells after synthesis | planned 140,000 and 60,000 (1.5x allowed) | 79,197 | 20,210 |
| SLVT share (placed) | <= 28% of cells | 4.4% | 4.0% |
| Starting utilization | 58% | 58% (63% final) | |
| Candidates per 1,000 cycles (workload) | >= 28,000 | 7,000 (four cores) | 28,000 |
| Coefficients per 1,000 cycles (workload) | recorded | 3,521 | 13,973 |
| Job to first beat | <= 44 cycles | | 41 |
| Power at the workload (TT) | estimate 250 mW for the block | 126.6 mW | 34.1 mW of its own; 540 mW in all |
| Coverage (lines, branches) | >= 90% | 99.7%, 98.6% | 99.6%, 99.0% |
| Mutants caught (all, control) | >= 85%, 70% | 93%, 90% | 90%, 95% |
| Own checks on the final netlists | pass | equivalence, scan shift (8 of 8 chains) pass | equivalence and scan shift (36 of 36 chains) pass on top run 35; flat timing fails (`runs/checks_03_flat_timing.rst`) |

Every figure names the run that made it; the table of runs is
`runs/runs.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbenches of both levels, macro models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `murphi/` | Protocol models of the ordering rules (`make model`) |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | Floorplan, power grid, pins, scan, clock and placement scripts (OpenROAD commands, ORFS variables) |
| `tools/` | Everything that names the synthesis, layout and simulation tools, with their versions |
| `signoff/` | Sign-off configuration of each level, the specification's locked limits, pending items |
| `scripts/` | Own checks: floorplan and scan targets, SLVT share, bench runners |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Python 3 with pytest, the machine's synthesis, layout and
simulation tools (see `tools/README.rst`), and the installed sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, tests the reference model, runs both levels' testbenches,
coverage and mutants through `signoff run --only lock,design,bench`, `--only
coverage` and `--only mutants`, takes both levels at full size through detailed routing (the top
also through its routed ECO stage), runs `signoff run --early` on each placed
DEF, holds the placed layouts to their floorplan, scan and SLVT targets, proves
each level's final netlist equal to its RTL, and judges the routed layouts with
`signoff run --only routing,slack`, where the open items of `signoff/pending`
stay open rather than failing.

Other targets: `make model` (protocol models, outside CI), `make unit`,
`make layout`, `make scan-sim` and `make flat-timing` (own checks on the final
netlists), `make signoff` (every level from a clean checkout to GDS, every
check of the sign-off command, then the own checks).

Where the sign-off command reads the specification's locked limits beside
the checkout and finds none, its `lock` check prints N/A; it compares them in
the project's own checkout.

The sign-off command `signoff` is the project's sign-off and is used as
installed. Its checks are not repeated here. The project's own scripts cover
what it does not: the scan shift simulation through every chain, the
four-state reset simulation (`scripts/run_bench.sh -f`), flat timing across the
levels, the floorplan and SLVT checks, and equivalence of each final netlist
with the RTL.
