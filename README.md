# Duvetyn-KRG

Duvetyn-KRG regenerates the seeded half of FHE key-switching keys on the fly.
A job names a key seed, a limb and a prime. One SHAKE128 core absorbs them,
computes one Keccak-f[1600] round a cycle, and a rejection sampler keeps the
32-bit words that fall below the prime once masked to its width. The kept
coefficients leave in beats of four on a multiply-accumulate link, each paired
with the matching beat of the key's stored half, which arrives from the NoC.
The block is four identical hardened partitions of four cores each under a top
level, built for ASAP7 at 1.5 GHz.

![Top level after routing (top run 62): four partitions in a column, the west strip with the clock entry, the SRAMs in the north strip, M9 straps across the die](runs/top_final.png)

This is release 1.2 of the block (`doc/release.rst`) as it stands at commit
`7aec8ab`, whose later commits change only documents and run records:
release 1.1 (commit `bd06279`, signed off) with one
metal-only fix of the top. STATUS[3] now reads 1 while the job queue is
full, and the ID reads 0x4B524712 (metal revision 1). The fix is a scripted
ECO on release 1.1's final database (`make eco-final`, `flow/eco.mk`),
made with two spares and a tie of the cluster beside the read data
register, and the RTL, bench and model changes are patches in
`eco/queue_status` that make applies to a copy under `build/`. `rtl/` stays
release 1.1's, and `tb/` gains only tests of release 1.1's function, so make
rebuilds release 1.1's database (its base digest in `views/base` proves
it).

Each of the three sign-off configurations passed a whole run with
`--record` in the project's build: partition run 15, top run 63 (release
1.1's layout, judged with this release's bench) and ECO run 1, the fixed
top in `signoff/krg_top_queue_status.toml`, whose frozen check held it to
release 1.1's final database with no cell added, removed, resized or moved
and ten nets rerouted (`runs/eco_01_queue_status.rst`), and each passed
again with the release bars (`--release`) in the same build. Every own
check passed on the fixed top. **Release 1.2 is not signed off yet**: the
clean-checkout release run, `make signoff SIGNOFF_FLAGS=--release`, which
now takes the fix as well, has not been run for it. Release 1.1 is signed
off (`runs/release_05.rst`), and release 1.0 is commit `3baf501`.

**RTL**: the RTL was frozen at commit `c84ca01` and changed twice since: at
`4a4df08`, for setup misses that layout could not fix (row stages, seed table
write registers, `noc_ready`'s own flops; design review R27 to R29), and
after release 1.0 for the revision field (ID 0x4B524702 in release 1.1) and
`beat_ready`'s own registers (`runs/top_15_revision.rst`, design review R35
and R37). `make ready-proof` proves the new output stage equal to release
1.0's on every output. Release 1.2 changes the RTL only through
`eco/queue_status/rtl.patch`.

**Open**: release 1.2's clean-checkout release run. DRC is sampled (a share
of the windows each run; the fix's windows were all checked, twice), LVS
traces metal to pins without device extraction because the kit has no LVS
deck, and the memories' power and timing are the figures taken as given, so
the drop and power figures are estimates. The top's setup margin is small
(+3.0 ps), and so is flat timing's (+1.0 ps setup, +9.5 ps hold). The fix
took one of the three hold buffers off `job_ready`'s path, whose hold at FF
fell from +86.9 to +77.2 ps (design review R44).

## Targets

Figures of the partition come from its whole sign-off run 15, those of the
top and the bench from its whole run 63 (the same figures as run 62), and
those of its own checks from checks run 6, all on the layouts that commit
`bd06279` rebuilds. The fixed top's figures come from ECO run 1 and its own
checks (`runs/eco_01_queue_status.rst`).

| Target | Specification | Partition | Top | Fixed top (release 1.2) |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty (`core_clk` 666.67 ps) | slack >= 0 | +21.2 ps | +2.9 ps | +3.0 ps |
| Hold, every corner and mode (8 ps uncertainty) | slack >= 0 | +7.3 ps | +10.7 ps | +10.7 ps |
| `axi_clk` at 750 MHz (1,333 ps), timed with `core_clk` in the func mode at SS, TT and FF | slack >= 0 | | within the setup and hold figures above | within the setup and hold figures above |
| Scan shift at 100 MHz (`scan_clk` 10 ns), timed in the shift mode at SS, TT and FF | slack >= 0 | +5.5 ns setup | +5.2 ns setup | +5.2 ns setup |
| Port registers near the mean clock arrival (5% of the period) | <= 33.3 ps | 22.2 ps | 30.7 ps (`core_clk` at FF, the worst corner) | 30.7 ps |
| Clock-pin slew at TT, as sign-off's clocks check judges it | <= 60 ps | 44.1 ps | 38.8 ps | 38.8 ps |
| Static IR drop at the workload, partitions' current included at the top | partition 0.6%, top 1.8% | 0.48% | 1.53% VDD, 1.49% VSS | 1.53% VDD, 1.49% VSS |
| Both levels' drops added at 1.25 times the workload (`make ir-combine`) | <= 3% | | 1.91% VDD, 1.87% VSS (`runs/checks_06_release11.rst`) | 1.91% VDD, 1.87% VSS (ECO run 1) |
| Router violations | 0 | 0 | 0 | 0 |
| DRC (sampled windows) | 0 | 0 (59 of 294 windows) | 0 (303 of 1,512 windows) | 0 (303 of 1,512 windows; the fix's 13 windows on two draws) |
| LVS | clean | pass | pass | pass |
| Outline | partition <= 27,000 um2, top <= 150,000 um2 | 26,934 um2, 201 x 134 um (3:2) | 149,921 um2 | 149,921 um2 |
| Partition core at 58% starting utilization; placed utilization (`scripts/check_floorplan.py`) | 3:2, 58% | 60.4% placed | |  |
| Channels between partitions | <= 10 um | | 10 um (144 um row pitch, 134 um partitions) | 10 um |
| Routing layers | partition M2 to M6, top to M7, power on M8 and M9 | M2 to M6 | M2 to M7, straps on M8 and M9 | M2 to M7, the fix on M2 to M6 |
| Cells after synthesis (planned 70,000 a partition, 30,000 for the top) | sign-off's size check: at most 1.5 times the locked 140,000 and 60,000 | 79,195 | 23,486 (23,480 as sign-off counts them) | 23,447 (the patched RTL's synthesis) |
| Cells as placed (`scripts/slvt_share.py`), spares included | | 88,387 | 40,186 | 40,186, none added |
| Block, four partitions and the top (planned 310,000) | | | 340,266 after synthesis, 393,734 as placed, 10 macros | as the top |
| Spare cells (`make spare-check`) | about 1% of the cells, every register within 25 um (partition) or 40 um (top) | 871 in 67 clusters, 18.0 um | 403 in 31 clusters, 26.6 um | 403, of which the fix uses an AOI22, an INV and a TIEHI of cluster c002 |
| SLVT share (placed, `scripts/slvt_share.py`) | <= 28% of cells | 6.3% | 1.9% | 1.9% |
| Candidates per 1,000 cycles (workload) | >= 28,000 | 7,000 (four cores) | 28,000 | 28,000 |
| Coefficients per 1,000 cycles at the lowest-acceptance prime | recorded (the MAC array needs about 14,000) | | 13,980 | 13,980 |
| Job to first beat | <= 44 cycles | | 42 | 42 |
| Power at the workload (TT) | estimate 250 mW for the block | 126.1 mW | 538.6 mW for the block | 538.6 mW for the block |
| Coverage (lines, branches) | >= 90% | 99.7%, 98.6% | 99.6%, 99.0% | 99.6%, 99.0% |
| Mutants caught (all, control) | >= 85%, 70% | 93%, 90% | 90%, 95% (survivors in `tb/README.rst`) | 90%, 95% |
| Own checks on the final netlists | pass | equivalence, scan shift (8 chains) pass | equivalence, scan shift (36 chains), the IR combination and flat timing on sign-off's netlists and parasitics pass (flat setup +1.0 ps, hold +9.5 ps in shift mode at FF; `runs/checks_06_release11.rst`) | equivalence with the patched RTL, scan shift (36 chains), flat timing (+1.0 ps setup, +9.5 ps hold), the IR combination, the revision field at 0x12 and the spare check with the fix's plan pass |
| Frozen against release 1.1's final DEF (`[frozen]`, goals) | no cell added, removed, resized or moved; at most the fix's 10 nets rerouted | | | 0, 0, 0, 0 cells; 10 nets |

Every figure names the run that made it; the table of runs is
`runs/runs.csv` and the sign-off figures are in `runs/signoff.csv`. The
planned 310,000 cells were an estimate made before the RTL. The block as
built is larger, with `CORES` at 4, the only value that meets the
throughput (*Duvetyn-KRG specification*, Levels and sizes).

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
| `scripts/` | Own checks: floorplan and scan targets, SLVT share, spare cells, revision field, base digest, bench runners |
| `tests/` | Unit benches, the ready proof (`tests/formal/`), planted faults, bench cases |
| `views/` | Committed hand-off views and base-layer digests, held equal by sign-off |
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
`tb/README.rst`) and the core's state clock gate free of a reset term
(`make core-gate-proof`), runs both levels' testbenches,
coverage and mutants through `signoff run --only lock,design,bench`, `--only
coverage` and `--only mutants`, runs the top's bench four-state from
unknown state (`make fourstate`), takes both levels at full size through detailed routing (the top
also through its routed ECO stage), runs `signoff run --early` on each placed
DEF, holds the placed layouts to their floorplan, scan and SLVT targets, proves
each level's final netlist equal to its RTL, and judges the routed layouts with
`signoff run --only routing,slack`, where the open items of `signoff/pending`
stay open rather than failing. For release 1.2's fix it then applies the
patches, runs the patched bench and its coverage, makes the fix on the
final top through routing, proves its netlist equal to the patched RTL and
runs the fixed top's frozen, routing and slack checks (`make eco-ci`).

Hand-off views for chip integration come from `make handoff` (listed in
*Duvetyn-KRG integration notes*, Hand-off views; release notes in
`doc/release.rst`). The views that the chip reads are committed under
`views/` by `make handoff-views`, and sign-off holds them equal to the ones
just built.

Release 1.2's fix (`flow/eco.mk`): `make eco-source` (the patched copy),
`make eco-cone` (the sizing), `make eco-final` (the fix through GDS),
`make eco-paths` (the fix's paths), `make eco-handoff-views` (its views),
`make eco-checks` (its own checks), `make eco-image` and `make
eco-drc-windows` (for its run record). `make signoff` runs the fixed top's
configuration after the two levels, with its own checks.

Other targets: `make model` (protocol models, outside CI), `make unit`,
`make layout`, `make scan-sim` and `make flat-timing` (own checks on the final
netlists), `make revision-check` (the revision field's tie pairs in the top's
final layout), `make spare-check` (the spare cells of both final layouts, with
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
four-state reset simulation (`make fourstate`), flat timing across the
levels, the floorplan, SLVT, spare and revision field checks, the proof that
the output stage behaves as release 1.0's, equivalence of each final netlist
with the RTL, the package strap plan check and the IR combination of both
levels' drops. Each of these is shown failing on a planted fault in the
level's sign-off configuration (`[[fault]]`).
