# Tislit-SRX

Tislit-SRX is the four-port SLVS-EC sensor receiver of a camera image processor. It takes four image sensors of up
to eight lanes each at 4.608 Gb/s, aligns and decodes every lane (8b/10b), deskews and remaps the lanes of each
port, corrects each port's stream with a singly extended Reed-Solomon code over GF(2^8) (t = 2, codewords of up to
256 symbols), checks the packet header and CRC, and merges the four ports onto one 256-bit AXI4-Stream to the ISP.
It is built in ASAP7 at a 1.125 GHz core clock as a port partition `srx_port`, hardened once and placed four times,
under the top `tislit_srx`.

![tislit_srx of release 1.0 after detailed routing, M2 to M7: the four partitions along the south edge, the band above](runs/tislit_srx_release_1_0.png)

The block is **not signed off**. Release 1.0 is one `make signoff` run from a clean clone of **af36baa**, and
its figures are recorded in the commit after it, **920fbb7**, tagged `v1.0` (`runs/release_1_0.rst`). Neither level gives
SIGNOFF PASS:

- `srx_port`: SIGNOFF FAIL, 27 checks passed and `record` failed, because `runs/signoff.csv` listed two figures
  that `signoff` measures but does not record (the file is now written from the recorded ones). The partition
  is route_5 once more, byte for byte.
- `tislit_srx`: SIGNOFF FAIL, 24 checks passed; failed `slack` (setup -26.9 ps at SS in func on the merger's
  select registers, hold -0.1 ps and -0.5 ps at FF), `levels` (the partition's FAIL) and `record`; open
  `electrical` (16 slew pins at SS, worst 346.2 ps) and `ir` (a fault of the command). DRC, LVS, routing,
  equivalence, the gate-level benches, crossings and mutants pass.

This is the first routed top with two rows under the partitions for the lane port buffers and a buffer tree
for the scan enable. The flow's later changes, judged at global route and not in the release, repair slew on
the global routes to a margin that covers the extracted slews, and the shift hold of the partitions' core
outputs that flat timing reads (`runs/tislit_srx_gr_slew.rst`). The RTL is frozen at 5dc8398 with one later
change, the lockup latches at the partition boundaries (`runs/rtl_freeze.rst`).

## Targets and results

Targets are those of the Statement of work: Tislit-SRX, section 4 (SS, 0.63 V, 100 C with OCV). Every figure names
the run that made it: release 1.0 (`make signoff` at af36baa, `runs/release_1_0.rst`) for both levels unless
the row says otherwise; the partition of release 1.0 is route_5 (`runs/srx_port_route_5.rst`).

| target | limit | measured | run |
|---|---|---|---|
| decoder rate, `srx_port` (`decode_gbps`) | 4.5 GB/s or more | 8.84 GB/s (7.857 symbols per cycle at P = 8) | route_5 sign-off bench |
| payload delivered, four ports at line rate (`delivered_pct`) | 100% | 100% | release 1.0, top sign-off bench |
| sync detect to first aligned row | 7 core cycles or fewer | 6 cycles at N = 8, 4, 2 and 1 (`make deskew-latency`) | release 1.0 |
| Gray pointer bus delay and spread | 889 ps, 300 ps | 250.5 ps and 87.5 ps at SS, 123.7 ps and 43.9 ps at FF, func and shift, spread counted from the launch clock's source (`make gray-buses`) | release 1.0, extracted |
| core clock insertion and skew, through the hierarchy | 600 ps, 100 ps | 497.9 ps and 136.4 ps (func, the clk_reg divider left out), 526.7 ps and 279.3 ps (shift): skew misses (`make clocks-tislit_srx`). Partition share 229.8 ps (func) and 261.9 ps (shift, miss) against 241.5 ps | release 1.0 |
| lane clock insertion and skew | 350 ps, 80 ps | 154.4 ps and 36.4 ps (func), 113.7 ps and 32.2 ps (shift), through the hierarchy | release 1.0 |
| SLVT share | 35% or less | partition 20.1%, top 13.4% | release 1.0 |
| starting utilization, partition | 52% | 51.44% (the core is rounded to the row and site grid) | release 1.0 |
| top channels | 12 um or less | 11.66 um | release 1.0 |
| M6 reservation, a third of the tracks | 33.3% free or more | 54.4% free | release 1.0 |
| static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.77% (sign-off), 0.746% (script); top 2.73% (VDD) and 3.93% (VSS) in `signoff`, which draws each partition's power on one column (a fault of the command, see Open); 0.862% and 1.043% with the project's script, which draws it along the partitions' pins and feeds the top at the stated bumps (`make ir-drop-tislit_srx`) | release 1.0 |
| setup and hold, extracted | 0 | partition setup +16.9 ps, hold +11.3 ps; top setup -26.9 ps at SS in func (24 endpoints in the merger), hold -0.1 ps (func) and -0.5 ps (shift) at FF, every other setup and hold item passing | release 1.0 |
| routing and DRC | 0 | no router violation at either level; `routing`, `lvs` and `drc` pass at both levels (no marker beyond the stock ones) | release 1.0 |
| flat timing, func and shift | 0 | setup -26.8 ps (func) and 0.0 ps (shift); hold +26.5 ps (func) and -5.1 ps (shift) at SS, -0.1 ps (func) and -10.3 ps (shift, into the top's `captured_*` registers) at FF (`make flat-timing`) | release 1.0 |
| cells, `srx_port` | 24,000 estimated | 50,607 synthesized, 51,666 placed | release 1.0 |

The partition came out at twice its estimate: the decoder alone is about 15,300 cells against 6,200, and the
eight lane front ends about 11,200 against 8,800. `SYMBOLS_PER_CYCLE` stays at 8, because P = 4 would give exactly
the minimum decoder rate with no room for the 0.95 efficiency bar, and P = 16 needs a second codeword buffer. The
specification's size table gives the measured figures. Power figures rest on the typical-only register file
models and are estimates.

## Closed and open

Closed:
- RTL of both levels at full size, frozen at 5dc8398 with the RTL lockup latches added since, the three memory
  wrappers and own macro models.
- Python reference model (`model/`) and the vectors it generates (`tests/cases/`).
- Both sign-off benches start from a real reset and pass from random start values over four seeds
  (`make random-starts`); coverage (100% at the partition, above 99% at the top) and the mutant checks pass,
  and all of them run in `make -j4 test`.
- Four-state reset run in Icarus on both levels (`make fourstate`).
- Constraints of both levels in `func` and `shift`. `signoff run --early` gives SIGNOFF PARTIAL on both levels.
- Partition route_5, rebuilt byte for byte by release 1.0: every sign-off check passes at its level but
  `record` (above).
- Top of release 1.0: `rtl`, `equiv` (the lockup latches are in the RTL and the top's synthesis keeps
  register names), `gatesim` on the final netlist, `structure`, `crossings`, `bench`, `coverage`, `mutants`,
  `parasitics`, `corners`, `routing`, `lvs` and `drc` pass.
- Project target scripts (`mk/targets.mk`) and the hand-off views (`make handoff`, its checks passing on release
  1.0; their bad inputs in `runs/handoff_checks.rst`). `make signoff` runs from a clean checkout to the end in 5 h 47 min
  (`runs/release_1_0.rst`).

Open (each is in `signoff/pending` or in the release record):
- Top timing in release 1.0: setup -26.9 ps at SS in func into the merger's select registers, hold -0.1 ps and
  -0.5 ps at FF, and in flat timing -26.8 ps of setup and -10.3 ps of hold at FF in shift into the top's
  `captured_*` registers, which the partition views read as passing (their clock credit in shift). The flow's
  shift hold stage now repairs those paths without the credit (judged at global route).
- Top slews: 16 pins over 320 ps at SS (worst 346.2 ps in the merger) and one at FF in release 1.0. The
  global-route repair now aims at 60% of the limit and splits nets of more than 48 loads, since route_4's
  extracted slews came out up to 1.58 times its estimate (judged at global route, not yet routed).
- Core skew through the hierarchy, 136.4 ps (func) and 279.3 ps (shift) against 100 ps. Three attempts are
  listed in `signoff/pending`; what remains is the spread of the top's own clusters and OCV on about 440 ps of
  latency.
- Top IR drop in `signoff`: 2.73% and 3.93%, a fault of the command, which draws each partition's power at the
  middle of each of its supply pin shapes and so puts 111 mA on one column of the top's grid. Tried again at
  1.6d on route_4 with the same figures. The project's script, which draws it along the pins, passes.
- The top's ECO stage swaps threshold voltages only, and applies them to the routed database in a session
  with no router. Its session reads the flow's SDC, whose flow-only paths lead its repair.
- The partition's core insertion in shift is 20.4 ps over its share.
- `record` at both levels in release 1.0, from the figure list of `runs/signoff.csv`, since corrected.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3.
The ASAP7 kit is used where the flow installs it; no kit file is copied into the repository.

## Use

The test command, which CI runs:

    make -j4 test

It runs the partition flow through global placement with scan stitched (which stops on an unconstrained
endpoint, an SDC query that matches nothing, an illegal macro or a loose supply pin), `signoff run --early` on
both levels, the floorplan check, which also traces the scan chains, and beside them the mutant checks of each
level, every sign-off run from random start values over four seeds (`make random-starts`), coverage,
`signoff run --only lock,design,bench`, the four-state reset run and the unit benches. The simulations use three
cores each (`VERIF_CORES`). `.ci/run` on a clean clone of b2dee53, with an empty HOME and
nothing else running, took 40 min 27 s against the 20-minute aim; the top's mutant check alone takes about
20 minutes at three cores.

Other targets: `make final-srx_port` (the partition to GDS and its views), `make targets-srx_port`,
`make scan-shift-srx_port`, `make place-tislit_srx` and the top's later stages (`mk/tislit_srx.mk`, with
`PORT_VIEWS` naming the partition's views), `make targets-tislit_srx`, `make pdn-trial-tislit_srx` (the top's
grid script run again on its placed database, with its IR drop), `make signoff`. Stages are keyed on the
content of their inputs, so a stage is redone only when an input changes. `make signoff` runs its steps in
three phases (`scripts/signoff_all.sh`): the partition's layout, then the top's layout beside the partition's
sign-off run and target scripts, then the top's sign-off run beside its target scripts, the scan shift runs and
the hand-off views. Its summary is `build/release/summary.txt`.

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
