# Tislit-SRX

Tislit-SRX is the four-port SLVS-EC sensor receiver of a camera image processor. It takes four image sensors of up
to eight lanes each at 4.608 Gb/s, aligns and decodes every lane (8b/10b), deskews and remaps the lanes of each
port, corrects each port's stream with a singly extended Reed-Solomon code over GF(2^8) (t = 2, codewords of up to
256 symbols), checks the packet header and CRC, and merges the four ports onto one 256-bit AXI4-Stream to the ISP.
It is built in ASAP7 at a 1.125 GHz core clock as a port partition `srx_port`, hardened once and placed four times,
under the top `tislit_srx`.

![tislit_srx route_4 after detailed routing, M2 to M7: the four partitions along the south edge, the band above](runs/tislit_srx_route_4.png)

The block is **not signed off**. The partition's route_5 gives SIGNOFF PASS for `srx_port` in a whole `signoff`
run (28 checks, figures in `runs/signoff.csv`), and `make signoff` from a clean checkout rebuilds it to the same
DEF, netlist and LEF and the same sign-off figures (`runs/release_rehearsal.rst`, `runs/release_run_9a8f1d9.rst`).
Release 1.0 has not been made: the release run at 9a8f1d9 stopped at the top's ECO stage (see Open). The top
that run routed, with its ECO stage fixed and run again, is route_4 (`runs/tislit_srx_route_4.rst`): every
timing item of its `signoff` run passes in both modes and all corners, and it is open on electrical (14 slew
pins and the lane ports' buffers) and IR (a fault of the command); its verdict, SIGNOFF FAIL, also named
two stale records since brought in line. The core skew through the hierarchy is still over its target (table below, and item by item in `signoff/pending`).

Since route_3 the top's flow has gained a change for each open item but IR (`runs/tislit_srx_stage_trials.rst`):
port buffers, with the lane ports' buffers in two rows between the die edge and the partitions; a buffer tree
for the scan enable, which repair had strung on a chain of 70 buffers (5.9 ns); the reset synchronizer's own
clock branch; hold stages in shift and on the global routes; the design-wide slew limit and repeaters on long
nets. route_4 holds all of them but the first two (the strip rows and the scan enable tree), which a build from
synthesis took to global route with no overflow and no routed top has yet. The RTL is frozen at 5dc8398 with one later change, the lockup latches at the partition boundaries
(`runs/rtl_freeze.rst`).

## Targets and results

Targets are those of the Statement of work: Tislit-SRX, section 4 (SS, 0.63 V, 100 C with OCV). Every figure names
the run that made it: `runs/srx_port_route_5.rst` for the partition, `runs/tislit_srx_route_4.rst` and `runs/tislit_srx_route_3.rst` for the top.

| target | limit | measured | run |
|---|---|---|---|
| decoder rate, `srx_port` (`decode_gbps`) | 4.5 GB/s or more | 8.84 GB/s (7.857 symbols per cycle at P = 8) | route_5 sign-off bench |
| payload delivered, four ports at line rate (`delivered_pct`) | 100% | 100% | top sign-off bench on route_3 |
| sync detect to first aligned row | 7 core cycles or fewer | 6 cycles at N = 8, 4, 2 and 1 (`make deskew-latency`) | frozen RTL |
| Gray pointer bus delay and spread | 889 ps, 300 ps | 250.5 ps and 87.5 ps at SS, 123.7 ps and 43.9 ps at FF, func and shift, spread counted from the launch clock's source (`make gray-buses`) | route_5, extracted |
| core clock insertion and skew, through the hierarchy | 600 ps, 100 ps | 501.5 ps and 135.4 ps (func, the clk_reg divider left out), 530.5 ps and 271.0 ps (shift): skew misses (`make clocks-tislit_srx`). Partition share 229.8 ps (func) and 261.9 ps (shift, miss) against 241.5 ps | top route_4, route_5 |
| lane clock insertion and skew | 350 ps, 80 ps | 153.7 ps and 36.4 ps (func), 113.7 ps and 32.2 ps (shift), through the hierarchy | top route_4 |
| SLVT share | 35% or less | partition 20.1%, top 13.8% | route_5, top route_3 |
| starting utilization, partition | 52% | 51.44% (the core is rounded to the row and site grid) | route_5 |
| top channels | 12 um or less | 11.66 um | top route_3 |
| M6 reservation, a third of the tracks | 33.3% free or more | 54.4% free | route_5 |
| static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.77% (sign-off), 0.746% (script); top 2.74% (VDD) and 3.93% (VSS) in `signoff`, which draws each partition's power on one column (a fault of the command, see Open); 0.763% and 1.103% with the project's script, which draws it along the partitions' pins and feeds the top at the stated bumps (`make ir-drop-tislit_srx`) | route_5, top route_4 |
| setup and hold, extracted | 0 | partition setup +16.9 ps, hold +11.3 ps; top: every setup and hold item of `signoff` passes in func and shift at SS, TT and FF | route_5, top route_4 |
| routing and DRC | 0 | no router violation at either level; partition DRC passes (no marker beyond the stock ones); the top's `routing`, `lvs` and `drc` pass | route_5, top route_4 |
| flat timing, func and shift | 0 | setup passes in both modes; hold +30.1 ps (func) and +4.7 ps (shift) at SS, +3.1 ps (func) and -6.1 ps (shift, into the top's `captured_*` registers) at FF (`make flat-timing`) | top route_4 |
| cells, `srx_port` | 24,000 estimated | 50,607 synthesized, 51,666 placed | route_5 |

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
- Partition route_5: every sign-off check passes at its level.
- Top route_3: `rtl`, `equiv` (the lockup latches are in the RTL and the top's synthesis keeps register names)
  and `gatesim` on the final netlist pass, with `structure`, `crossings`, `bench`, `coverage`, `parasitics`,
  `corners` and the layout checks.
- Project target scripts (`mk/targets.mk`) and the hand-off views (`make handoff`, its checks passing on route_3
  and route_5, `runs/handoff_checks.rst`). The release flow (`make signoff`) ran from a clean checkout through
  the partition's steps (`runs/release_rehearsal.rst`).

Open (each is in `signoff/pending`):
- Top timing passes in `signoff` on route_4 (the shift hold into the lockup latches is padded by the shift
  hold stage, and hold is repaired again on the global routes). Flat timing reads -6.1 ps of hold at FF in
  shift into the top's `captured_*` registers, which the partition views read as passing.
- Top slews on route_4: 14 pins over 320 ps at SS (worst 368.6 ps in the merger), and 678 lane ports that meet
  a partition pin with no buffer. The flow now builds two rows under the partitions and buffers every lane port
  there, and builds a tree for the scan enable (both judged at global route, not yet routed).
- Core skew through the hierarchy, 135.4 ps (func) and 271.0 ps (shift) against 100 ps on route_4, from 251.1 ps
  on route_3 with the reset synchronizer's own branch. Two trials on the clusters gave no gain; what remains is
  the spread of the top's own clusters and OCV on about 440 ps of latency.
- Top IR drop: see the table. `signoff` draws each partition's power at the middle of each of its supply pin
  shapes, which puts 111 mA on one column of the top's grid; the project's script draws it along the pins.
- The top's ECO stage swaps threshold voltages only, and applies them to the routed database in a session
  with no router (its first form left 243 nets open). A detailed route on the routed top passes over the whole
  die for any change, so cells that an ECO would add (hold and slew buffers) are repaired before routing.
- The partition's core insertion in shift is 20.4 ps over its share.
- Release 1.0 has not been made. `make signoff` from a clean clone of 9a8f1d9 (`runs/release_run_9a8f1d9.rst`)
  rebuilt the partition to route_5's layout with SIGNOFF PASS and routed the top with no violation, and was
  stopped once the top's ECO stage had failed its own check: its repair had sized 3 cells and swapped the pins
  of 11 despite the threshold-voltage-only sequence (fixed in ed7a4e0). A whole run should take about
  5 h 45 min.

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
cores each (`VERIF_CORES`). The run before this layout, at e4a5232 and run one after the other, took 86 minutes
beside a 14-thread detailed route; the top's mutant check alone takes about 20 minutes at three cores.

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
