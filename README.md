# Coyote-TXS

Coyote-TXS is the NVMe/TCP initiator transmit scheduler of a storage NIC. It
schedules 256 queue pairs, each its own TCP connection, onto one 200 Gb/s
transmit port: it takes R2T, ACK and completion events from the TCP receive
engine and doorbells from the host, keeps each queue pair's window, credit and
R2T bursts, and sends the transmit engine one descriptor every four cycles.
The block `coyote_txs` is closed flat on ASAP7 at 800 MHz with eight
`fakeram_256x64` SRAMs.

![Routed layout of coyote_txs](doc/images/layout.png)

Routed layout of run r10 (commit e372631), supply wires hidden. The eight
SRAMs sit flush with the south edge as four mirrored pairs, with the event and
descriptor pins along that edge.

This README describes release 1.1, which replaces release 1.0 in place: the
outline, pins, clocks, port budgets, SRAMs, supply feed and scan chains are
release 1.0's, and clock gates in the arbiter and the eligibility array lower
the standard cells' power. Release 1.1's RTL is frozen at commit 941da05.
Release 1.0's RTL was frozen at commit fc0514a, and its netlist fixed the
outline at a die of 270.918 x 137.700 um (37,305 um2, 1.97:1) at 53% starting
utilization.

## Targets and measured results

Release 1.1 is signed off at the release bars: on a fresh clone of commit
f03b23d, `make signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS and the
project's own checks passed on the same build (run r13). At a release only
the main bench counts in the mutant check, and with its ten directed runs it
catches 28 of the 30 mutants and 18 of the 20 in control logic. Nothing
stands in the pending list.

Runs r10 to r13 made the same final layout, byte for byte, with the same
sign-off figures, and the table names the run that made each figure first.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | WNS +86.9 ps (`func`), +941.9 ps (`shift`) | r10, e372631 | met |
| Doorbell clock | 2.0 ns | met within the `func` WNS above | r10, e372631 | met |
| Hold at FF, TT and SS | no negative slack, repaired to 12 ps at FF | WNS +12.0 ps at FF (11.99 ps; the flow's own timing reads +12.3 ps) | r10, e372631 | met |
| Uncertainty | 35 ps setup, 8 ps hold | in the SDC of both modes | r10, e372631 | met |
| Port budgets | 560 ps events, 800 ps doorbells, 625 ps descriptors and `evt_credit` | every port path meets its budget | r10, e372631 | met |
| Clock slew at typical, port skew | 60 ps, 62.5 ps | 23.9 ps, 24.8 ps | r10, e372631 | met |
| Standard-cell power on the workload at TT | at least 10% below release 1.0's 7.35 mW | 5.62 mW, 23.6% below (total 48.3 mW) | r10, e372631 | met, estimate (typical-only SRAM view) |
| Throughput | at most 4.0 cycles per descriptor | 4.00 (`workload` run) | r10, e372631 | met in RTL simulation |
| Event-to-eligible latency | at most 6 cycles | 6 (`latency` run) | r10, e372631 | met in RTL simulation |
| Testbench and coverage | every run passes within 40 s, 90% lines and branches | 12 of 12 entries (22 runs, the ten directed ones chained behind others) in 32.5 s of simulation at the release run (26.4 s in the function checks), 100% of 641 lines and 100% of 252 branches by the main bench | r13, f03b23d | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 by the main bench alone, at the release bars | r13, f03b23d | met |
| Function against release 1.0 | changed units proved equal at their ports | arbiter (17 s) and eligibility array (2,271 s) equal to release 1.0's | release proofs, a34efbb | met |
| Size | 100,000 cells planned | 74,380 cells at synthesis, 88,825 placed after routing | r10, e372631 | met |
| SLVT share | at most 28% of cells | 1.1% (988 of 88,825 cells) | r11 own checks, da0bd22 | met |
| Outline | die area 37,300 to 37,310 um2, die and core of release 1.0, start at or below 53% | 37,305 um2, release 1.0's die and core, start 49.67% | r10, e372631 | met |
| Signal routing M1 to M7, M8 and M9 power | | signals on M2 to M7, power pins on M9 | r10, e372631 | met |
| Static IR drop at 3 mW per SRAM | at most 3% per rail | 1.45% (10.2 mV) on VDD, 0.85% on VSS, fed at the chip's Pad-strap crossings | r10, e372631 | met, estimate (typical-only SRAM view) |
| No 256x128 SRAM in any netlist | none | none in 36 netlists of a fresh build (11 named up to the views, 25 extra) | r11 own checks, da0bd22 | met |
| Scan chains and reset | every chain shifts, no unknown control output | 8 of 8 chains shift, none unknown | r11 own checks, da0bd22 | met |
| Hand-off views | every view reads back, abstract equal to release 1.0's | 8 views and 18 files read back, abstract's size, origin and 489 pins equal to release 1.0's | r11 own checks, da0bd22 | met |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS with `--release`, 29 checks passed | r13, f03b23d | closed |

Figures on paths through the SRAMs, the power and the drop rest on the SRAMs'
typical-only view with a 10% derate and 3 mW assumed for each, so they are
estimates. The records of each run are in [runs/](runs/runs.rst).

Open items:

- The sign-off command's own proof of a surviving mutant runs on the whole
  block and stops after 20 s of processor time, so it leaves survivors 20 and
  22, which change no output, as survivors. The project's proofs decide both
  on the arbiter in 13 and 16 s (run r13). With 28 of 30 caught this binds nothing.
- The main bench's simulation time, 32.5 s at the release run beside CI and
  26.4 s alone (run r13), leaves 7.5 s of the sign-off command's 40 s on a
  loaded machine.
- The second step of the proof of control survivor 105 took 1,046 s of its
  1,800 s limit in run r13, so a slower machine could time it out, and `make
  mutant-proofs` then fails.
- The sign-off reads hold at FF as +12.0 ps (11.99 ps), where the flow repairs
  to 12 ps in its own timing and reads +12.3 ps.
- Left to the chip, as in release 1.0: the power-up reset needs both resets
  low together for 4 `db_clk` cycles with no margin in simulation, so the
  integration notes ask for 8, and the chip's own supply drop from its bumps
  to the Pad-layer grid is the chip's to analyse.

## Releases

Release 1.1 is commit f03b23d. It is a drop-in replacement of release 1.0:
nothing at the pins changed, and `make views` fails if the abstract's size,
origin or any pin differs from release 1.0's. What changed:

- The arbiter gates its request sample per group of 16 QPs, deciding from its
  own inputs in the same cycle, and its capture registers. An RTL assertion
  holds the sample to the masked requests of the cycle before.
- The eligibility array has clock gates per QP and per field under its 16
  group gates, and its write buses drive the flops with no hold terms. The
  command request is formed from the held fields.
- Each port's buffer is kept through the later timing repairs.
- The standard cells' power on the workload fell from 7.35 to 5.62 mW
  (runs r08 to r10), and the netlist from 89,271 to 74,380 cells.
- The integration notes give the new clock insertion delays and the port
  timing of the new Liberty views against release 1.0's.
- The main bench has ten more directed runs on the queue state, the request
  rules and the idle latency, which reach the new mutant draw. Against
  release 1.0's bench, `git diff a02b2a3 -- tb/txs_tb.sv` adds lines and
  changes only the dispatch that starts the new runs; nothing is removed.
  The extra bench that held these runs first is gone.

On a fresh clone of commit f03b23d, `make signoff SIGNOFF_FLAGS=--release`
rebuilt the layout to the final DEF of runs r10 and r11, byte for byte,
passed every check of the sign-off command (SIGNOFF PASS, 29 checks
passed, every recorded figure equal to `runs/signoff.csv`), and passed the views'
read-back, the abstract comparison and the project's own checks, in 52
minutes (run r13). CI passed 8 of 8 steps on another fresh clone with `HOME`
unset (run r13). Commits after f03b23d change only documents and run records.

Release 1.1 was first at commit da0bd22, which is signed off without the
release bars (run r12) and fails them on the mutant check alone (run r11).
Its RTL, constraints and layout scripts equal f03b23d's; the two differ in
the bench, the project's checks and their make targets.

Release 1.0 is commit a02b2a3. The lock now holds the specification's limits
and the reference model, and no longer the testbench, which has grown since.
In a checkout of a02b2a3, `signoff lock` compares those two files, which equal
release 1.0's, and passes. To rebuild it, check out that commit in a fresh
clone beside this one, link `build/` to an empty folder and run `make signoff
SIGNOFF_FLAGS=--release`, which rebuilt it in 70 minutes with SIGNOFF PASS in
run r07, with release 1.0's own bench.

## Test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks beside the flow through placement, then, side by side, the floorplan
and scan check with its fault runs, the check for 256x128 SRAMs in every
netlist, the equivalence proof of the placed netlist against the RTL followed
by the bench's planted-fault runs, and an early sign-off run on the placed
DEF. Each step logs into `build/ci`, and the
run ends with a line `N passed, N failed`. The last CI
run, on a fresh clone of commit f03b23d with `HOME` unset, passed 8 of 8
steps in 648 s beside a release run that shared the machine (run r13); the
function step, with the mutant check, was the longest.

`make` builds the layout to GDS. `make signoff` rebuilds it and runs the whole
sign-off (with `SIGNOFF_FLAGS=--record` it rewrites `runs/signoff.csv`, with
`--release` it applies the release bars), builds and reads back the views,
compares the abstract with release 1.0's, and runs the project's own checks
(floorplan check on the final DEF, netlist search, scan shift and four-state
reset simulations of the final netlist, and their fault runs). Outside CI,
`make bench` runs the testbench in the simulator, `make bench-faults` the
bench's directed runs on their planted RTL faults (also in CI), `make model`
the protocol models, `make
mutant-proofs` the proofs of the surviving mutants, `make release-proofs` the
proofs of the changed units against release 1.0, and `make power-split` the
split of the last sign-off run's power by unit and group.

## Hand-off views

`make views` writes the views from the final database into
`build/coyote_txs/views`: the GDS with the SRAMs as empty cells, the LEF
abstract, Liberty views of the `func` mode at SS, TT and FF and of the `shift`
mode at SS and FF, the netlist without physical cells, the SPEF for the
maximum and minimum RC corners, the SDC of each mode as signed off and as the
timer resolved it on the layout at SS and FF, and the pin order. It then reads
the abstract, each Liberty view and the netlist back into the timer, prints
their pins, arcs and worst slacks, fails on any view that it can't read, and
fails when the abstract's size, origin or pins differ from release 1.0's.
`make view-faults` shows these checks failing on broken views. The
[integration notes](doc/integration.rst) say what each view is for and what
changed for the chip in release 1.1.

## What the project needs

- The installed `signoff` command, which is the project's sign-off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/](tools/README.rst), with their versions and the step each one runs.
- OpenROAD, OpenSTA, Yosys with ABC, and KLayout for the checks, views,
  pictures, proofs and the GDS merge, the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`, ImageMagick for the pictures, and
  Debian's rumur for the protocol models.

## Documents

- [Specification](doc/specification.rst), with the pipeline, clock gating,
  floorplan, power grid and clocking
- [Interface](doc/interface.rst), every port, format and register
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
