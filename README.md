# Tislit-SRX

Tislit-SRX is the four-port SLVS-EC sensor receiver of a camera image processor. It takes four image sensors of up
to eight lanes each at 4.608 Gb/s, aligns and decodes every lane (8b/10b), deskews and remaps the lanes of each
port, corrects each port's stream with a singly extended Reed-Solomon code over GF(2^8) (t = 2, codewords of up to
256 symbols), checks the packet header and CRC, and merges the four ports onto one 256-bit AXI4-Stream to the ISP.
It is built in ASAP7 at a 1.125 GHz core clock as a port partition `srx_port`, hardened once and placed four times,
under the top `tislit_srx`.

![tislit_srx route_6 after detailed routing, M2 to M7: the four partitions along the south edge, the band above](runs/tislit_srx_route_6.png)

The block is **not signed off**. The top cannot give SIGNOFF PASS while `signoff`'s own IR figure for the top
stays wrong, and its latest layout also misses on slew and shift hold at the lockup latches (see Open).

- `srx_port` (route_5): **SIGNOFF PASS**, 29 checks, in a `signoff` run on the build of 99cd7a9, and again
  (28 checks, `lock` not applicable outside the project's folder) in the `make signoff` run of route_6. Its
  layout is the one that release 1.0 rebuilt byte for byte from a clean checkout.
- `tislit_srx` (route_6, `make signoff` at 6919387): **SIGNOFF FAIL**, 26 checks passed, `electrical` failed
  on two lockup latch D pins behind port 3 (325.0 and 322.2 ps of slew at SS against 320 ps), and `ir` and
  `slack` open on their pending rows (hold -19.1 ps and -9.9 ps at FF in shift on the views into two lockup
  latches, with flat timing passing). The cause of both misses is found and fixed in the flow at 91f218e,
  judged at global route, and routed in the next build (route_7): its ECO stage reads hold +5.1 ps at FF in
both modes and no setup miss at SS, with no slew violator at SS, but its final stage and `signoff` run have
not been run (`runs/tislit_srx_route_6.rst`). DRC, LVS, routing, setup, func
  hold, equivalence, the gate-level benches, crossings, mutants and `record` pass.
- route_5 of the top (flow at 62c596b, built partly in a trial) gave SIGNOFF OPEN, with `ir` and `slack`
  (-2.0 ps in shift) open (`runs/tislit_srx_route_5.rst`).

Release 1.0 is one `make signoff` run from a clean clone of **af36baa**, recorded in **920fbb7**, tagged `v1.0`
(`runs/release_1_0.rst`): both levels SIGNOFF FAIL there. route_6 is `make signoff` from a clone of 6919387
whose `build/` held only the partition's route_5 stages; it rebuilt the top from synthesis in 3 h 31 min.
The RTL is frozen at 5dc8398 with one later change, the lockup latches at the partition boundaries
(`runs/rtl_freeze.rst`).

## Targets and results

Targets are those of the Statement of work: Tislit-SRX, section 4 (SS, 0.63 V, 100 C with OCV). Every figure names
the run that made it. The partition's figures come from route_5 (`runs/srx_port_route_5.rst`), measured by
release 1.0 (`make signoff` at af36baa, `runs/release_1_0.rst`) and by its `signoff` run at 99cd7a9; the top's
come from route_6 of the top (`make signoff` at 6919387, `runs/tislit_srx_route_6.rst`).

| target | limit | measured | run |
|---|---|---|---|
| decoder rate, `srx_port` (`decode_gbps`) | 4.5 GB/s or more | 8.84 GB/s (7.857 symbols per cycle at P = 8) | partition sign-off bench |
| payload delivered, four ports at line rate (`delivered_pct`) | 100% | 100% | top route_6, sign-off bench |
| sync detect to first aligned row | 7 core cycles or fewer | 6 cycles at N = 8, 4, 2 and 1 (`make deskew-latency`) | release 1.0 |
| Gray pointer bus delay and spread | 889 ps, 300 ps | 250.5 ps and 87.5 ps at SS, 123.7 ps and 43.9 ps at FF, func and shift, spread counted from the launch clock's source (`make gray-buses`) | release 1.0, extracted |
| core clock insertion and skew, through the hierarchy | 600 ps, 100 ps | 510.6 ps and 138.9 ps (func, the clk_reg divider left out), 539.6 ps and 285.1 ps (shift): skew misses (`make clocks-tislit_srx`). Partition share 229.8 ps (func) and 261.9 ps (shift, miss) against 241.5 ps | top route_6; partition share release 1.0 and route_6 |
| lane clock insertion and skew | 350 ps, 80 ps | 154.4 ps and 36.4 ps (func), 113.7 ps and 32.2 ps (shift), through the hierarchy | top route_6 |
| SLVT share | 35% or less | partition 20.1%, top 13.6% | release 1.0; top route_6 |
| starting utilization, partition | 52% | 51.44% (the core is rounded to the row and site grid) | release 1.0 |
| top channels | 12 um or less | 11.66 um | top route_6 |
| M6 reservation, a third of the tracks | 33.3% free or more | 54.4% free | release 1.0 |
| static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.77% (sign-off); top 2.73% (VDD) and 3.93% (VSS) in `signoff`, which draws each partition's power on one column (a fault of the command, see Open); 0.832% and 1.041% with the project's script, which draws it along the partitions' pins and feeds the top at the stated bumps (`make ir-drop-tislit_srx`) | partition sign-off; top route_6 |
| setup and hold, extracted | 0 | partition setup +16.9 ps, hold +11.3 ps; top: no setup miss at SS, hold +5.1 ps (func) and -19.1 ps (shift, 2 endpoints into lockup latches, on the views) at FF | partition sign-off; top route_6 |
| slew and capacitance | 320 ps | partition passes; top 2 pins over at SS, worst 325.0 ps (lockup latch D pins behind port 3; route_5 had none over, worst 274.8 ps) | partition sign-off; top route_6 |
| routing and DRC | 0 | no router violation at either level; `routing`, `lvs` and `drc` pass at both levels (no marker beyond the stock ones) | partition sign-off; top route_6 |
| flat timing, func and shift | 0 | no setup miss at SS in either mode; hold +34.2 ps at SS and +5.2 ps at FF in both modes (`make flat-timing`) | top route_6 |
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
- Partition route_5: SIGNOFF PASS.
- Top route_6 (`make signoff` at 6919387): setup (no miss), func hold, capacitance, flat timing at every corner
  and mode, `rtl`, `equiv`, `gatesim`, `structure`, `crossings`, `bench`, `coverage`, `mutants`, `routing`,
  `lvs`, `drc`, `levels` and `record` pass, and the scan shift runs pass. The global routes repair setup 30 ps
  above the margin and the ECO stage repairs the last hold misses by slower threshold voltages, each mode at FF
  alone, with the sign-off SDC (`runs/tislit_srx_route_6.rst`).
- Project target scripts (`mk/targets.mk`) and the hand-off views (`make handoff`, its checks passing on release
  1.0 and on route_6; their bad inputs in `runs/handoff_checks.rst`). `make signoff` runs from a clean checkout
  to the end in 5 h 47 min (`runs/release_1_0.rst`).

Open (each is in `signoff/pending`, except the slew miss):
- Top slew at SS on route_6: two lockup latch D pins behind port 3 at 325.0 and 322.2 ps (limit 320 ps). In
  func these latches borrow and read 0.0 ps, so the global-route setup repair took the repeaters off their
  long steps. 91f218e holds the latches out of that repair: route_7, routed with it, reads 71.6 and 76.3 ps
  there and no pin over the limit at SS in a session of our own, with no `signoff` run yet.
- Top hold at FF in shift on the views: -19.1 ps and -9.9 ps on the scan steps from `u_port1/scan_out[7]` and
  `u_port3/scan_out[7]` into the top's lockup latches (route_5: -2.0 ps and -0.9 ps on two other steps). The
  views have no arc from the partition's `scan_clk` pin, so in shift these steps start at its lane clock pins
  with no latency inside it, and flat timing passes. On route_6 the same global-route repair took 7 hold cells
  off the first step, and the second, a long wire, lost 62 ps of hold from the global routes to routing.
  91f218e holds the latches out of the repair and pads these steps 80 ps above the margin. route_7, routed with
  that flow, reads +5.1 ps at FF in shift in its ECO stage; it has no `signoff` run yet. A partition view with
  `scan_clk` arcs is not built.
- Core skew through the hierarchy, 138.9 ps (func) and 285.1 ps (shift) against 100 ps on route_6; best
  136.4 ps (func) in release 1.0. Three attempts are listed in `signoff/pending`; what remains is the spread of
  the top's own clusters and OCV on about 440 ps of latency, and in shift the scan path.
- Top IR drop in `signoff`: 2.73% and 3.93%, a fault of the command, which draws each partition's power at the
  middle of each of its supply pin shapes and so puts 111 mA on one column of the top's grid. Tried again at
  1.6d on route_5 and route_6 with the same figures. The project's script, which draws it along the pins,
  passes (0.832% and 1.041% on route_6).
- The partition's core insertion in shift is 20.4 ps over its share on route_5, because the core multiplexer's
  AND2 on `scan_clk` drove the wire to the tree's root buffer. The clock-tree stage now replaces it and the AO21
  behind it by one AO22, which reads 232.6 ps in shift at the tree's placement estimate
  (`runs/srx_port_cts_3.rst`); the partition has not been routed with it, so every later figure here comes from
  route_5.
- route_6 rebuilt the top by `make signoff` but kept the partition's route_5 stages, so no single run from a
  clean checkout has built both levels of the current flow; the next release run does.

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
global placement on one core. `.ci/run` on a clean clone of 514ca2e, with an empty HOME, at lower priority
beside a top global-route run at 8 threads, passed in 21 min 48 s (36 min 48 s on 1f5d59f beside the top's
detailed route at 14 threads), against the 20-minute aim.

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
