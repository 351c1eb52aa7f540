# Tislit-SRX

Tislit-SRX is the four-port SLVS-EC sensor receiver of a camera image processor. It takes four image sensors of up
to eight lanes each at 4.608 Gb/s, aligns and decodes every lane (8b/10b), deskews and remaps the lanes of each
port, corrects each port's stream with a singly extended Reed-Solomon code over GF(2^8) (t = 2, codewords of up to
256 symbols), checks the packet header and CRC, and merges the four ports onto one 256-bit AXI4-Stream to the ISP.
It is built in ASAP7 at a 1.125 GHz core clock as a port partition `srx_port`, hardened once and placed four times,
under the top `tislit_srx`.

![srx_port route_9 with its clock leaf split, M2 to M9](runs/srx_port_route_9.png)

![tislit_srx route_12 after detailed routing, M2 to M7: the four partitions along the south edge, the band above](runs/tislit_srx_route_12.png)

The block is **not signed off**: the partition signs off and the top does not. Both levels are laid out on the
RTL of 851dba9, which mends seven faults found at the ports (the decoder's rate at short codewords, the health
monitor's threshold timing, K bytes in data positions, deskew restarts after a lane reset or a deskew error, a
false overflow on a lane reset, and the pass-over after a deskew error, which took the next sync code after a
damaged sync word on a leading lane or a false sync word from one bit error on a late lane), and the
constraints time the lane clocks at 4,339.4 ps with every half-cycle lane path at a 45% high time (design
review S10 to S18). Both came from one `make signoff` in a clean clone (`runs/tislit_srx_route_12.rst`),
started at 0e812d6 on an empty build folder and continued at 606c514, which mends the top's global route stage;
the sign-off runs of both levels were made again at e8cc06f on that build.

- `srx_port` route_9 (`runs/srx_port_route_9.rst`): **SIGNOFF PASS**, 28 checks, after the partition ECO's
  clock leaf split (b24b334, 8618bca). Setup +27.7 ps, hold +12.5 ps (shift, FF). Every partition target script
  passes on it.
- `tislit_srx` route_12 (`runs/tislit_srx_route_12.rst`), on route_9's final views: **SIGNOFF OPEN**, 28 checks passed, `ir` open
  on its pending row, a fault of the command (below). Setup
  and hold are met at every corner in both modes with the ECO's own threshold-voltage swaps, no pin is over the
  slew limit, and routing, LVS and DRC are clean. The top's target scripts miss core skew through the hierarchy
  and flat hold at FF in `shift` by 3.9 ps; both are listed below and in `signoff/pending`.
- Route_10's named swap list is kept as `flow/tislit_srx/route_10_eco_swaps.txt`, outside the build: it ran at
  968ed91 (as `flow/tislit_srx/eco_swaps.txt`) on route_10, the last top built on the RTL of bbeb99c, and since
  11d563e a list is given to the top's ECO stage only with `ECO_NAMED_SWAPS=` on make's command line.

## Targets and results

Targets are those of the Statement of work: Tislit-SRX, section 4 (SS, 0.63 V, 100 C with OCV). Every figure names
the run that made it. Partition figures come from route_9 with its clock leaf split (`runs/srx_port_route_9.rst`;
its `signoff` run and the partition target scripts gave the same figures in a clone at 8618bca and in the build
of `runs/tislit_srx_route_12.rst`). Top figures come from route_12 on the same RTL (`make signoff` at 606c514,
sign-off again at e8cc06f, `runs/tislit_srx_route_12.rst`).

| target | limit | measured | run |
|---|---|---|---|
| decoder rate, `srx_port` (`decode_gbps`) | 4.5 GB/s or more | 8.84 GB/s (7.857 symbols per cycle at P = 8, n = 256); 5.07 GB/s at the shortest codewords (n = 9), which eight lanes at +200 ppm load to 73% | partition sign-off bench; decoder unit bench at every n |
| payload delivered, four ports at line rate (`delivered_pct`) | 100% | 100% | top route_12, sign-off bench |
| sync detect to first aligned row | 7 core cycles or fewer | 6 cycles at N = 8, 4, 2 and 1 (`make deskew-latency`) | RTL of 851dba9, `make targets-srx_port` at 8618bca |
| Gray pointer bus delay and spread | 889 ps, 300 ps | 318.7 ps and 96.2 ps at SS, 156.1 ps and 48.2 ps at FF, func and shift (`make gray-buses`) | partition route_9 |
| core clock insertion and skew, through the hierarchy | 600 ps, 100 ps | 501.9 ps and 133.6 ps (func), 530.7 ps and 285.9 ps (shift): skew misses (`make clocks-tislit_srx`) | top route_12 |
| lane clock insertion and skew, through the hierarchy | 350 ps, 80 ps | 163.7 ps and 51.9 ps (func), 122.1 ps and 47.6 ps (shift) | top route_12 |
| SLVT share, top | 35% or less | 11.2% | top route_12 |
| top channels | 12 um or less | 11.66 um | top route_12 |
| static IR drop, top | 2.2% | 2.77% (VDD) and 3.42% (VSS) in `signoff`, which draws each partition's power on one column (a fault of the command, see Open); 0.930% (VDD) and 1.333% (VSS) with the project's script, which draws it along the partitions' pins and feeds the top at the stated bumps (`make ir-drop-tislit_srx`) | top route_12 |
| setup and hold, extracted, top | 0 | no miss at any corner in either mode (`slack` passes, 45 of 45): setup 0.0 ps, hold +5.3 ps at FF, with the ECO's own swaps | top route_12 |
| routing, LVS, DRC and slew, top | 0 | no router violation; `routing`, `lvs`, `drc` and `electrical` pass, worst slew 0.2581 ns at SS (limit 0.32 ns) | top route_12 |
| flat timing, func and shift | 0 | no setup miss in either mode; hold at SS +16.4 ps (func) and +11.7 ps (shift), at FF +4.7 ps (func); hold at FF in shift -3.9 ps at five top registers behind `m_axis_tready` misses (`make flat-timing`) | top route_12 |
| SLVT share, partition | 35% or less | 22.6% | partition route_9 |
| starting utilization, partition | 52% | 52.00% (the core is rounded to the row and site grid) | partition route_9 |
| M6 reservation, a third of the tracks | 33.3% free or more | 52.3% free | partition route_9 |
| core insertion, partition share | 241.5 ps | 226.2 ps (func), 234.1 ps (shift), skew 53.2 ps and 53.9 ps (`make clocks-srx_port`) | partition route_9 |
| lane clock insertion and skew, partition | 350 ps, 80 ps | 162.9 ps and 51.9 ps (func), 122.1 ps and 47.6 ps (shift) | partition route_9 |
| static IR drop, partition | 0.8% | 0.77% (`signoff`), 0.659% and 0.687% with the project's script | partition route_9 |
| setup and hold, extracted, partition | 0 | setup +27.7 ps; hold +12.6 ps (func, FF), +12.5 ps (shift, FF), +32.9 ps (func, SS), +19.3 ps (shift, SS) | partition route_9 |
| slew, capacitance, routing, DRC, LVS, partition | 0 | all pass, no router violation; clock slew at TT 53.7 ps (limit 60 ps) | partition route_9 |
| cells, `srx_port` | 24,000 estimated | 51,529 synthesized, 52,815 placed | partition route_9 |

The partition came out at twice its estimate: the decoder alone is about 15,300 cells against 6,200, and the
eight lane front ends about 11,200 against 8,800. `SYMBOLS_PER_CYCLE` stays at 8, because P = 4 would give exactly
the minimum decoder rate with no room for the 0.95 efficiency bar, and P = 16 needs a second codeword buffer. The
specification's size table gives the measured figures. Power figures rest on the typical-only register file
models and are estimates.

## Closed and open

Closed:
- RTL of both levels at full size, frozen at 5dc8398 with the later changes listed with their reasons in
  `runs/rtl_freeze.rst`, the three memory wrappers and own macro models.
- Python reference model (`model/`) and the vectors it generates (`tests/cases/`).
- Both sign-off benches start from a real reset and pass from random start values over four seeds
  (`make random-starts`); coverage (100% at the partition, above 99% at the top) and the mutant checks pass,
  and all of them run in `make -j4 test`. The decoder unit bench measures the decoder's rate at every codeword
  length from 8 to 256.
- Four-state reset run in Icarus on both levels (`make fourstate`).
- Constraints of both levels in `func` and `shift`. `signoff run --early` gives SIGNOFF PARTIAL on both levels.
- Partition route_9 on the RTL of 851dba9: SIGNOFF PASS and every partition target script, after the ECO's
  clock leaf split, in two builds. The partition ECO's repairs and flavour swaps (`srx_port_eco.tcl`,
  `srx_port_eco_setup.tcl`, `srx_port_eco_hold.tcl`) stay in the flow.
- Top route_12 on the same RTL and route_9's final views: no router violation or short, setup and hold met at
  every corner in both modes without named swaps, no slew or capacitance miss, and `routing`, `lvs`, `drc`,
  `bench`, `gatesim`, `equiv`, `mutants` and `record` pass. Of the sign-off checks only `ir` is open, on the
  command's fault below. The scan shift runs and the hand-off views pass on it.
- Release 1.0, on the RTL before the mends, is tagged `v1.0` (`runs/release_1_0.rst`).
- Project target scripts (`mk/targets.mk`) and the hand-off views (`make handoff`, their bad inputs in
  `runs/handoff_checks.rst`).

Open (the items with a row in `signoff/pending` are marked so):
- Top IR drop in `signoff`, a fault of the command (`signoff/pending`, tried again on route_12): it draws each
  partition's power at the middle of each of its supply pin shapes and so puts about 111 mA on one column of the
  top's grid, and reads 2.77% (VDD) and 3.42% (VSS). The project's script, which draws it along the pins,
  passes with 0.930% and 1.333%, both higher than route_10's 0.765% and 1.243% for a cause not yet looked for.
- Core skew through the hierarchy, 133.6 ps (func) and 285.9 ps (shift) on route_12, against 100 ps; that is the
  best figure in func so far (`signoff/pending`, three attempts). What remains is the spread of the top's own
  clusters and, in shift, the `clk_reg` divider, which is an ordinary scan flop in that mode.
- Flat hold at FF in shift on route_12: -3.9 ps at five top registers behind `m_axis_tready`
  (`signoff/pending`). In shift every input's delay follows `scan_clk`'s mean register arrival, which flat
  timing takes 9.7 ps earlier than the top's own session. A trial that gave the ECO's shift session that
  allowance left -1.4 ps, since the cells next to those registers are RVT already, and was not kept. The misses
  of route_10 at registers fed from the partitions are gone.
- The global-route hold stage's 25 ps margin inserted 7,457 hold buffers on route_12 (7,470 on route_10) where
  15 ps inserted 130 on route_9 of the top. Their cost in area, power and setup was not studied beyond these
  runs' figures.
- The top's global route stage avoids GRT-0183 (a heap underflow in the router's 3D maze search, on
  resistance-aware routes) by repairing slew on plain routes and routing again for the setup repair; the
  router's fault itself is not mended. On route_12 the stage's two databases (global route and the new slew
  stage) come from trial runs of the committed scripts at the level's 8 threads, put into the build. Both
  stages run again through make in a copy of that build gave logs equal to the trials' in every figure, and the
  hold stage after them the same 7,457 buffers and an equal log, though the databases differ in a few thousand
  bytes. A `make signoff` from an empty build folder at 606c514 or later has not been run.
- A partition view with `scan_clk` arcs is not built, so the top times the steps from the partitions in shift
  through the functional arcs.
- The partition ECO rewires every scan enable net (133) whenever it changes a cell, to get past DRT-1231 on
  untouched SE pins; the cause in the router was not found.
- The top's mutant check passes with 8 survivors on the RTL of 851dba9 (26 of 30, 16 of 20 in control logic, on
  route_12's sign-off run):
  23 and 28 act only in scan mode, which the top bench does not enter, and 11, 18, 94, 97, 102 and 110 are in
  partition logic that the top bench does not reach. 11 and 110, in the deskew unit, each fail the partition
  bench's `syncloss` run when put in by hand; the partition's own mutant check passes, 28 of 30 and 18 of 20.
- The top's clock root nets route at the default spacing. Crosstalk is analysed neither by the flow nor by
  `signoff`.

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
either make fails. The partition's chain is the longest part, most of it in its timing-driven global placement
on one core. `.ci/run` on a clean clone of 446017e, with an empty HOME, passed in 8 min 48 s on an otherwise idle
machine, against the 20-minute aim (14 min 36 s at 8618bca beside a partition sign-off run).

Other targets: `make final-srx_port` (the partition to GDS and its views), `make targets-srx_port`,
`make scan-shift-srx_port`, `make place-tislit_srx` and the top's later stages (`mk/tislit_srx.mk`, with
`PORT_VIEWS` naming the partition's views), `make targets-tislit_srx`, `make pdn-trial-tislit_srx` (the top's
grid script run again on its placed database, with its IR drop), `make signoff`. Stages are keyed on the
content of their inputs, so a stage is redone only when an input changes. Each level's stages run on 6
(partition) or 8 (top) threads and the detailed routes on 14, pinned so that a release build repeats its
layout. `make signoff` runs its steps in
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
