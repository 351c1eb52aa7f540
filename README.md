# Tislit-SRX

Tislit-SRX is the four-port SLVS-EC sensor receiver of a camera image processor. It takes four image sensors of up
to eight lanes each at 4.608 Gb/s, aligns and decodes every lane (8b/10b), deskews and remaps the lanes of each
port, corrects each port's stream with a singly extended Reed-Solomon code over GF(2^8) (t = 2, codewords of up to
256 symbols), checks the packet header and CRC, and merges the four ports onto one 256-bit AXI4-Stream to the ISP.
It is built in ASAP7 at a 1.125 GHz core clock as a port partition `srx_port`, hardened once and placed four times,
under the top `tislit_srx`.

![srx_port after detailed placement](runs/srx_port_placed.png)

The block is **not signed off**. The partition is placed, clock-tree built and globally routed; the top is
synthesized only. What is open is listed below and, item by item, in `signoff/pending`.

## Targets and results

Targets are those of the Statement of work: Tislit-SRX, section 4 (SS, 0.63 V, 100 C with OCV). Every figure names
the run that made it; run records are in `runs/`.

| target | limit | measured | run (commit) |
|---|---|---|---|
| decoder rate, `srx_port` (`decode_gbps`) | 4.5 GB/s or more | 8.84 GB/s (7.857 symbols per cycle at P = 8, efficiency 0.98) | `srx_port` bench `test=saturate` (4adbc23) |
| payload delivered, four ports at line rate (`delivered_pct`) | 100% | 100.00% | `tislit_srx` bench `test=workload` (4adbc23) |
| sync detect to first aligned row | 7 core cycles or fewer | 6 cycles at N = 8, 4, 2, 1 (unit bench); the project script is not built | `tb/unit/run_srx_port_core.sh` |
| core clock insertion, through the hierarchy | 600 ps or less | partition only: 215.1 ps mean from the pin (budget 230 ps); top not built | `cts_2` (4adbc23) |
| core clock skew, through the hierarchy | 100 ps or less | partition only: 37.9 ps over registers | `cts_1b` (ed8b9a2) |
| lane clock insertion and skew | 350 ps, 80 ps | 162.4 ps, 22.2 ps (worst lane) | `cts_1b` (ed8b9a2) |
| Gray pointer bus spread and delay | 300 ps, 889 ps | not measured: script not built; every crossing meets its 889 ps bound at placement | `first_place` (ee25813) |
| SLVT share | 35% or less | 28.1% of cells after synthesis (not a sign-off figure) | `first_place` (ee25813) |
| starting utilization, partition | 52% | 52% floorplan target, 52.3% after the clock tree | `cts_1b` (ed8b9a2) |
| top channels | 12 um or less | not measured: the top is not floorplanned | |
| static IR drop | 3% (0.8% partition, 2.2% top) | not measured | |
| partition setup at SS, detailed placement, ideal clocks | WNS -44 ps or better | -2.0 ps (TNS -11.1 ps), no scan flops yet | `place_2` (4adbc23) |
| partition setup at SS, global route | 0 | -56.0 ps (TNS -2,305 ps), behind two enables of about 300 loads each | `cts_2` (4adbc23) |
| cells, `srx_port` | 24,000 estimated, 48,000 limit | 48,182 placed | `place_2` (4adbc23) |

The partition came out at twice its estimate: the decoder alone is about 15,300 cells against 6,200, and the
eight lane front ends about 11,200 against 8,800. `SYMBOLS_PER_CYCLE` stays at 8, because P = 4 would give exactly
the minimum decoder rate with no room for the 0.95 efficiency bar, and P = 16 needs a second codeword buffer. The
specification's size table gives the measured figures.

## Closed and open

Closed:
- RTL of both levels at full size, with the three memory wrappers and own macro models.
- Python reference model (`model/`) and the vectors it generates (`tests/cases/`).
- Both sign-off benches pass every run, and the mutant checks of both levels pass (`srx_port` 29 of 30 and 17 of
  20 at 275381a, `tislit_srx` 27 of 30 and 17 of 20 at a395238 with the RTL of 4adbc23).
- Constraints of both levels in `func` and `shift`; `signoff run --early` gives SIGNOFF PARTIAL on both levels.
- Partition floorplan, power grid, placement, clock tree and global route as scripted stages.

Open (each is in `signoff/pending` or the specification's list of what is not built):
- Setup at global route: -56.0 ps at 4adbc23 (`cts_2`). The reset tree and the correction queue's read
  multiplexer are gone from the failing paths; the load enable of the transport register and the shift enable of
  the correction queue, about 300 flops each, still need registered copies per group of bits. The static
  `scan_mode` net also needs a buffer tree (771 ps of slew against 320 ps).
- Scan insertion, detailed routing, GDS, views and every `signoff` check after placement, at both levels.
- The top floorplan and placement, which wait for the partition's views.
- The project scripts for the hierarchy clock figures, the Gray buses, the deskew latency, the SLVT share, scan
  shift and the four-state reset run.
- Coverage in CI (comes with RTL freeze, which is not declared).

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3.
The ASAP7 kit is used where the flow installs it; no kit file is copied into the repository.

## Use

The test command, which CI runs:

    make test

It runs `signoff run --only lock,design,bench` and the mutant check on both levels, the unit benches, the
partition flow through global placement (which stops on an unconstrained endpoint, an SDC query that matches
nothing, an illegal macro or a loose supply pin), `signoff run --early` on both levels, and the floorplan check.
A run from a fresh clone of commit 1bfe6d5 with an empty HOME passed in 32 minutes on 15 cores, over the
20-minute aim: global placement and the top's mutant check take most of it. The floorplan check reports the
keep-out cells and the scan chains as not checked, because CI stops before legalization and scan is not inserted.

Other targets: `make place-srx_port`, `make clock-tree-srx_port`, `make global-route-srx_port`, `make signoff`
(rebuilds every level from a clean checkout and runs the sign-off; it ends at global route today). Stages are
keyed on the content of their inputs, so a stage is redone only when an input changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/port`, `rtl/top` | SystemVerilog, one module per file |
| `models` | simulation models of the fakeregfile macros, from their LEF pins |
| `model`, `tests/cases` | Python reference model and the vectors it generates (`python3 model/gen_cases.py`) |
| `tb`, `tb/unit` | sign-off benches and unit benches |
| `constraints` | SDC per level and mode |
| `flow` | ORFS settings and the Tcl stages |
| `designs`, `signoff` | design descriptions and sign-off configurations (the `*.limits.toml` are the specification's and locked) |
| `doc` | specification, interface notes, design review, integration notes |
| `runs` | run table, run records and layout pictures |
| `scripts` | project checks |
