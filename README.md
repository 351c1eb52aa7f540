# Tislit-SRX

Tislit-SRX is the four-port SLVS-EC sensor receiver of a camera image processor. It takes four image sensors of up
to eight lanes each at 4.608 Gb/s, aligns and decodes every lane (8b/10b), deskews and remaps the lanes of each
port, corrects each port's stream with a singly extended Reed-Solomon code over GF(2^8) (t = 2, codewords of up to
256 symbols), checks the packet header and CRC, and merges the four ports onto one 256-bit AXI4-Stream to the ISP.
It is built in ASAP7 at a 1.125 GHz core clock as a port partition `srx_port`, hardened once and placed four times,
under the top `tislit_srx`.

![tislit_srx route_7 after detailed routing, M2 to M7: the four partitions along the south edge, the band above](runs/tislit_srx_route_7.png)

The block is **not signed off**. The top cannot give SIGNOFF PASS while `signoff`'s own IR figure for the top
stays wrong; every other check of its latest layout passes (see Open).

- `srx_port` route_6: **SIGNOFF PASS**, 28 checks, in `make signoff` from a clean clone of 23c7696
  (`runs/srx_port_route_6.rst`): setup +12.3 ps, hold +11.2 ps, and every partition target script passes,
  among them its share of the core insertion in shift (238.5 ps against 241.5 ps). It has one gate at the core
  clock multiplexer more than route_5, and its ECO stage mends one scan input's setup step by faster threshold
  voltages.
- `srx_port` route_5: **SIGNOFF PASS**, 29 checks, in the `make signoff` run of route_7 (make at 1a3dad1). Every
  top figure here still rests on it; it misses its share of the core insertion in shift by 20.4 ps.
- `tislit_srx` (route_7, flow at 91f218e, final stage and sign-off by `make signoff` at 1a3dad1): **SIGNOFF
  FAIL** in that run, 27 checks passed, with `slack` and `record` failed only on the project's stale records of
  route_6 (a pending row under which nothing failed any more, and the recorded hold figure) and `ir` open.
  With the row removed and `runs/signoff.csv` written from the run, a whole `signoff` run on the same build
  gives **SIGNOFF OPEN**, 29 checks passed and `ir` open (`runs/tislit_srx_route_7.rst`). Setup, hold at every
  corner in both modes (+5.1 ps at FF), slew and capacitance, DRC, LVS, routing, equivalence, the gate-level
  benches, crossings, mutants and `record` pass.
- route_6 of the top (`make signoff` at 6919387) gave SIGNOFF FAIL on slew and shift hold at the lockup
  latches, whose cause 91f218e fixed (`runs/tislit_srx_route_6.rst`).

Release 1.0 is one `make signoff` run from a clean clone of **af36baa**, recorded in **920fbb7**, tagged `v1.0`
(`runs/release_1_0.rst`): both levels SIGNOFF FAIL there. route_7 of the top kept route_6's stages up to the
func hold stage, was routed by `make` at 91f218e, and got its final stage, sign-off runs and target scripts from
`make signoff` at 1a3dad1. The last run from a clean checkout, `make signoff` at 23c7696
(`runs/release_run_23c7696.rst`), rebuilt and signed off the partition, and stopped in the top's global route
stage on a router fault (GRT-0183), which c556a4e cures by taking the clock tree's root rules off before
routing. route_8, the top on partition route_6 from `make signoff` at c556a4e on that build, gives **SIGNOFF
FAIL** on `routing` alone (27 passed, `ir` open): one M5 short left against the partition's abstract at
`u_port3`'s `lane1_clk` pin. Its flat timing misses hold at FF in shift by 6.5 ps, which `signoff` on the views
does not see (`runs/tislit_srx_route_8.rst`). route_7 stays the top's best layout.
The RTL is frozen at 5dc8398 with one later change, the lockup latches at the partition boundaries
(`runs/rtl_freeze.rst`).

## Targets and results

Targets are those of the Statement of work: Tislit-SRX, section 4 (SS, 0.63 V, 100 C with OCV). Every figure names
the run that made it. The partition's figures come from route_5 (`runs/srx_port_route_5.rst`), measured by
release 1.0 (`make signoff` at af36baa, `runs/release_1_0.rst`), by its `signoff` run at 99cd7a9 and by the
`make signoff` run of route_7; the top's come from route_7 of the top (flow at 91f218e, `make signoff` at
1a3dad1, `runs/tislit_srx_route_7.rst`).

| target | limit | measured | run |
|---|---|---|---|
| decoder rate, `srx_port` (`decode_gbps`) | 4.5 GB/s or more | 8.84 GB/s (7.857 symbols per cycle at P = 8) | partition sign-off bench |
| payload delivered, four ports at line rate (`delivered_pct`) | 100% | 100% | top route_7, sign-off bench |
| sync detect to first aligned row | 7 core cycles or fewer | 6 cycles at N = 8, 4, 2 and 1 (`make deskew-latency`) | release 1.0 |
| Gray pointer bus delay and spread | 889 ps, 300 ps | 250.5 ps and 87.5 ps at SS, 123.7 ps and 43.9 ps at FF, func and shift, spread counted from the launch clock's source (`make gray-buses`) | release 1.0, extracted |
| core clock insertion and skew, through the hierarchy | 600 ps, 100 ps | 506.9 ps and 142.2 ps (func, the clk_reg divider left out), 535.8 ps and 287.1 ps (shift, where the divider is a scan flop and sets the earliest arrival; 147.0 ps without it): skew misses (`make clocks-tislit_srx`). Partition share 229.8 ps (func) and 261.9 ps (shift, miss) against 241.5 ps on route_5; 229.0 ps and 238.5 ps on route_6 | top route_7; partition share route_5 (release 1.0 and route_7's run) and route_6 (`make signoff` at eaf494c) |
| lane clock insertion and skew | 350 ps, 80 ps | 154.4 ps and 36.4 ps (func), 113.7 ps and 32.2 ps (shift), through the hierarchy | top route_7 |
| SLVT share | 35% or less | partition 20.1%, top 13.7% | release 1.0 and route_7; top route_7 |
| starting utilization, partition | 52% | 51.44% (the core is rounded to the row and site grid) | release 1.0 |
| top channels | 12 um or less | 11.66 um | top route_7 |
| M6 reservation, a third of the tracks | 33.3% free or more | 54.4% free | release 1.0 |
| static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.77% (sign-off); top 2.73% (VDD) and 3.93% (VSS) in `signoff`, which draws each partition's power on one column (a fault of the command, see Open); 0.898% and 1.070% with the project's script, which draws it along the partitions' pins and feeds the top at the stated bumps (`make ir-drop-tislit_srx`) | partition sign-off; top route_7 |
| setup and hold, extracted | 0 | partition setup +16.9 ps, hold +11.3 ps; top: no setup miss at any corner, hold +34.3 ps (SS), +16.3 ps (TT) and +5.1 ps (FF) in both modes | partition sign-off; top route_7 |
| slew and capacitance | 320 ps | both levels pass (route_6 of the top had 2 pins over at SS, 325.0 ps at worst) | partition sign-off; top route_7 |
| routing and DRC | 0 | no router violation at either level; `routing`, `lvs` and `drc` pass at both levels (no marker beyond the stock ones) | partition sign-off; top route_7 |
| flat timing, func and shift | 0 | no setup miss at SS in either mode; hold +34.3 ps at SS and +5.2 ps at FF in both modes (`make flat-timing`) | top route_7 |
| cells, `srx_port` | 24,000 estimated | 50,607 synthesized, 51,666 placed | partition sign-off |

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
- Partition route_5 and route_6: SIGNOFF PASS, route_6 in one `make signoff` from a clean checkout (23c7696).
- Top route_7 (flow at 91f218e, `make signoff` at 1a3dad1): setup (no miss), hold at SS, TT and FF in both
  modes, slew and capacitance, flat timing at every corner and mode, `rtl`, `equiv`, `gatesim`, `structure`,
  `crossings`, `bench`, `coverage`, `mutants`, `routing`, `lvs`, `drc`, `levels` and `clocks` pass, and the
  scan shift runs pass. The global routes repair setup 30 ps above the margin with the lockup latches held
  out, and the ECO stage repairs the last misses by other threshold voltages, each mode at one corner alone,
  with the sign-off SDC (`runs/tislit_srx_route_7.rst`).
- Project target scripts (`mk/targets.mk`) and the hand-off views (`make handoff`, its checks passing on release
  1.0, route_6 and route_7; their bad inputs in `runs/handoff_checks.rst`). `make signoff` runs from a clean
  checkout to the end in 5 h 47 min (`runs/release_1_0.rst`).

Open (the IR, core skew and flat hold items are in `signoff/pending`):
- Top IR drop in `signoff`: 2.73% and 3.93%, a fault of the command, which draws each partition's power at the
  middle of each of its supply pin shapes and so puts 111 mA on one column of the top's grid. Tried again at
  1.6d on route_5, route_6 and route_7 with the same figures. The project's script, which draws it along the
  pins, passes (0.898% and 1.070% on route_7). This row alone keeps the top from SIGNOFF PASS.
- Core skew through the hierarchy, 142.2 ps (func) and 287.1 ps (shift) against 100 ps on route_7; best
  136.4 ps (func) in release 1.0. Three attempts are listed in `signoff/pending`. What remains is the spread of
  the top's own clusters (about 145 ps in both modes) and, in shift, the `clk_reg` divider, which the tree
  clocks from the trunk node for the register clock's sake and which is an ordinary scan flop in shift.
- The top on partition route_6, and so one run from a clean checkout that builds both levels of the current
  flow to the end. route_7's figures rest on route_5, whose core insertion in shift is 20.4 ps over its share.
  route_8, the top on route_6, leaves one M5 short at `u_port3/lane1_clk`, where the top's wire runs 35 nm into
  the abstract's obstruction over the pin's end (the same net in the merged layout). The top's ECO stage does
  not route, so it cannot yet mend it.
- Flat hold at FF in shift on route_8, -6.5 ps at top registers fed from the partitions (in `signoff/pending`).
- A partition view with `scan_clk` arcs is not built, so the top times the steps from the partitions into its
  lockup latches in shift from the partitions' lane clock pins with no latency inside them (pessimistic; flat
  timing reads the true figure).
- Since c556a4e the top's clock root nets route at the default spacing, because with the tree builder's
  double-spacing rules on them the global router stopped (GRT-0183). Crosstalk is analysed neither by the flow
  nor by `signoff`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3.
The ASAP7 kit is used where the flow installs it; no kit file is copied into the repository.

## Use

The test command, which CI runs:

    make -j4 test

It runs the partition flow through global placement with scan stitched (which stops on an unconstrained
endpoint, an SDC query that matches nothing, an illegal macro or a loose supply pin), `signoff run --early` on
both levels and the floorplan check, which also traces the scan chains, in a make of its own (`-j2`). Beside it,
a second make (`-j3`) runs the mutant checks of each level (the top's on 6 cores, the partition's on three),
every sign-off run from random start values over four seeds (`make random-starts`, one job a level), coverage,
`signoff run --only lock,design,bench`, the four-state reset run and the unit benches. `make test` fails when
either make fails. The partition's chain is the longest part, about 25 minutes, most of it in its timing-driven
global placement on one core. `.ci/run` on a clean clone of ac82f6e, with an empty HOME, beside the
partition's detailed route at 6 threads, passed in 23 min 22 s (21 min 48 s on 514ca2e beside a top
global-route run at 8 threads), against the 20-minute aim.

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
