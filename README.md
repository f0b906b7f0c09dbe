# Duvetyn-KRG

Duvetyn-KRG regenerates the seeded half of FHE key-switching keys on the fly.
A job names a key seed, a limb and a prime. One SHAKE128 core absorbs them,
computes one Keccak-f[1600] round a cycle, and a rejection sampler keeps the
32-bit words that fall below the prime once masked to its width. The kept
coefficients leave in beats of four on a multiply-accumulate link, each paired
with the matching beat of the key's stored half, which arrives from the NoC.
The block is four identical hardened partitions of four cores each under a top
level, built for ASAP7 at 1.5 GHz.

![Top level after routing (top run 58): four partitions in a column, the west strip with the clock entry, the SRAMs in the north strip, M9 straps across the die](runs/top_final.png)

Both levels are **signed off**. The partition's whole run of the sign-off
command gave SIGNOFF PASS (partition run 11, commit `da83f39`, and run 12 on
the same layout after its abstract's supply pins were cut at the top's via
stacks), and so did its run with the release bars (`runs/release_01.rst`).
The top's whole run gave SIGNOFF PASS with 31 checks (top run 58, commit
`31a3c3d`), with the four partitions as hardened blocks that draw their own
run's power (`runs/top_14_signoff.rst`). `signoff/pending` is empty. Both
levels also passed the release bars (`signoff run --release`) in one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `c2db74e`,
with every planted fault caught and every own check passing
(`runs/release_03.rst`, release notes in `doc/release.rst`).

**RTL**: the RTL was frozen at commit `c84ca01` and changed once since, at
`4a4df08`, for setup misses that layout could not fix: a register stage per
partition row for the dispatch bus, ready bits and squeeze counts, seed table
write registers beside the SRAM and `noc_ready` from flops of its own
(*Duvetyn-KRG specification*, RTL freeze; design review R27 to R29). After
release 1.0 the ID register got a metal-programmable revision field (now
0x4B524702) and each lane's `beat_ready` a register of its own (top run 59,
`runs/top_15_revision.rst`). The figures below are still release 1.0's.

## Targets

Partition figures come from its whole sign-off runs (partition runs 11 and
12, one layout, `runs/partition_10_signoff.rst`); top figures from its whole
sign-off run (top run 58, `runs/top_14_signoff.rst`, layout of commit
`2e42024`) and the own clock report of the same layout; bench figures from
the same top run.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty (666.67 ps) | slack >= 0 | +25.2 ps | +2.2 ps |
| Hold, every corner and mode (8 ps uncertainty) | slack >= 0 | +6.9 ps | +7.7 ps |
| Port registers near the mean clock arrival (5% of the period) | <= 33.3 ps | 23.0 ps | 23.1 ps (SS, the worst corner) |
| Clock-pin slew, every corner | <= 60 ps | 43.8 ps at TT | 52.5 ps at SS, 34.7 ps at TT |
| Static IR drop at the workload, partitions' current included at the top | partition 0.6%, top 1.8% | 0.51% | 1.53% VDD, 1.49% VSS |
| Both levels' drops added at 1.25 times the workload (`make ir-combine`) | <= 3% | | 1.91% VDD, 1.86% VSS (`runs/power_03_ir125.rst`) |
| Router violations | 0 | 0 | 0 |
| DRC (sampled windows) | 0 | 0 | 0 (303 of 1,512 windows) |
| LVS | clean | pass | pass |
| Outline | partition <= 27,000 um2, top <= 150,000 um2 | 26,934 um2 | 149,921 um2 |
| Cells after synthesis | planned 140,000 and 60,000 (1.5x allowed) | 79,195 | 23,439 |
| SLVT share (placed, `scripts/slvt_share.py`) | <= 28% of cells | 6.3% | 2.1% |
| Candidates per 1,000 cycles (workload) | >= 28,000 | 7,000 (four cores) | 28,000 |
| Job to first beat | <= 44 cycles | | 42 |
| Power at the workload (TT) | estimate 250 mW for the block | 126.5 mW | 540.1 mW for the block |
| Coverage (lines, branches) | >= 90% | 99.7%, 98.6% | 99.6%, 99.0% |
| Mutants caught (all, control) | >= 85%, 70% | 93%, 90% | 90%, 95% (survivors in `tb/README.rst`) |
| Own checks on the final netlists | pass | equivalence, scan shift (8 chains) pass | equivalence, scan shift (36 chains) and flat timing on sign-off's netlists and parasitics (worst setup +1.6 ps, hold +6.9 ps) pass |

Every figure names the run that made it; the table of runs is
`runs/runs.csv` and the sign-off figures are in `runs/signoff.csv`.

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
Verilator, Python 3 with pytest, Yosys with read_slang and SymbiYosys
with Yices (the ready proof), the machine's synthesis, layout and
simulation tools (see `tools/README.rst`), and the installed sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, tests the reference model, proves the top's output stage
equal to release 1.0's from reset on (`make ready-proof`, see
`tb/README.rst`), runs both levels' testbenches,
coverage and mutants through `signoff run --only lock,design,bench`, `--only
coverage` and `--only mutants`, takes both levels at full size through detailed routing (the top
also through its routed ECO stage), runs `signoff run --early` on each placed
DEF, holds the placed layouts to their floorplan, scan and SLVT targets, proves
each level's final netlist equal to its RTL, and judges the routed layouts with
`signoff run --only routing,slack`, where the open items of `signoff/pending`
stay open rather than failing.

Hand-off views for chip integration come from `make handoff` (listed in
*Duvetyn-KRG integration notes*, Hand-off views; release notes in
`doc/release.rst`). The views that the chip reads are committed under
`views/` by `make handoff-views`, and sign-off holds them equal to the ones
just built.

Other targets: `make model` (protocol models, outside CI), `make unit`,
`make layout`, `make scan-sim` and `make flat-timing` (own checks on the final
netlists), `make spare-check` (the spare cells of both final layouts, with
`make spare-table` and `make spare-images` for the integration notes and
`runs/`), `make signoff` (every level from a clean checkout to GDS, every
check of the sign-off command, then the own checks). `make signoff` runs the
top's ir check alone ahead of its whole run and copies both levels' drop
tables under `build/ir` (`make ir-tables`), where `make ir-combine` and the
top's planted fault for it read them.

Where the sign-off command reads the specification's locked limits beside
the checkout and finds none, its `lock` check prints N/A; it compares them in
the project's own checkout.

The sign-off command `signoff` is the project's sign-off and is used as
installed. Its checks are not repeated here. The project's own scripts cover
what it does not: the scan shift simulation through every chain, the
four-state reset simulation (`scripts/run_bench.sh -f`), flat timing across the
levels, the floorplan, SLVT and spare checks, equivalence of each final netlist
with the RTL, the package strap plan check and the IR combination of both
levels' drops. Each of these is shown failing on a planted fault in the
level's sign-off configuration (`[[fault]]`).
