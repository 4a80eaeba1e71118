# Coyote-TXS

Coyote-TXS is the NVMe/TCP initiator transmit scheduler of a storage NIC. It
schedules 256 queue pairs, each its own TCP connection, onto one 200 Gb/s
transmit port: it takes R2T, ACK and completion events from the TCP receive
engine and doorbells from the host, keeps each queue pair's window, credit and
R2T bursts, and sends the transmit engine one descriptor every four cycles.
The block `coyote_txs` is closed flat on ASAP7 at 800 MHz with eight
`fakeram_256x64` SRAMs.

![Routed layout of coyote_txs](doc/images/layout.png)

Routed layout of run r05 (commit 2ecec0b), supply wires hidden. The eight SRAMs
sit flush with the south edge as four mirrored pairs, with the event and
descriptor pins along that edge.

The RTL is frozen at commit fc0514a. Its netlist fixes the outline at a die of
270.918 x 137.700 um (37,305 um2, 1.97:1) at 53% starting utilization.

## Targets and measured results

The block is signed off: `make signoff` on commit 2ecec0b rebuilt the layout,
and the whole sign-off run with `--record` ended in SIGNOFF PASS (28 checks),
with the project's own checks passing on the same build (run r05). Nothing
stands in the pending list.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | WNS +80.8 ps (`func`), +960 ps (`shift`) | r05, 2ecec0b | met |
| Doorbell clock | 2.0 ns | met within the `func` WNS above | r05, 2ecec0b | met |
| Hold at FF, TT and SS | no negative slack | WNS +12.3 ps at FF | r05, 2ecec0b | met, repaired to leave room for flat timing at the chip |
| Uncertainty | 35 ps setup, 8 ps hold | in the SDC of both modes | r05, 2ecec0b | met |
| Port budgets | 560 ps events, 800 ps doorbells, 625 ps descriptors and `evt_credit` | every port path meets its budget | r05, 2ecec0b | met |
| Clock slew at typical, port skew | 60 ps, 62.5 ps | 27.0 ps, 18.8 ps | r05, 2ecec0b | met |
| Throughput | at most 4.0 cycles per descriptor | 4.00 (`workload` run) | r05, 2ecec0b | met in RTL simulation |
| Event-to-eligible latency | at most 6 cycles | 6 (`latency` run) | r05, 2ecec0b | met in RTL simulation |
| Testbench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs, 100% and 100%, 28 of 30 and 18 of 20 mutants, the 4 survivors proved to change no defined output | r05, 2ecec0b | met |
| Size | 100,000 cells planned (the synthesized count at RTL freeze, rounded up) | 89,271 cells at synthesis, 103,833 placed after routing | r05, 2ecec0b | met |
| SLVT share | at most 28% of cells | 2.5% | r05, 2ecec0b | met |
| Outline | die area 37,300 to 37,310 um2, 53% starting utilization | 37,305 um2, 53.07% | r05, 2ecec0b | met, fixed at RTL freeze |
| Signal routing M1 to M7, M8 and M9 power | | signals on M2 to M7, power pins on M9 | r05, 2ecec0b | met |
| Static IR drop at 3 mW per SRAM | at most 3% per rail | 1.45% (10.2 mV) on VDD, 0.86% on VSS, fed at the chip's Pad-strap crossings | r05, 2ecec0b | met, estimate (typical-only SRAM view) |
| No 256x128 SRAM in any netlist | none | none in 66 netlists | r05 own checks, 2ecec0b | met |
| Scan chains and reset | every chain shifts, no unknown control output | 8 of 8 chains, none unknown | r05 own checks, 2ecec0b | met |
| Hand-off views | every view reads back | 8 views and 18 files, no abstract pin under an obstruction | r07 own checks, a02b2a3 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r05, 2ecec0b | closed |

Figures on paths through the SRAMs, the power and the drop rest on the SRAMs'
typical-only view with a 10% derate and 3 mW assumed for each, so they are
estimates. The records of each run are in [runs/](runs/runs.rst).

Every target above is closed, at sign-off and in the project's own checks,
and nothing is open against the targets. Two points are left to the chip. The
power-up reset needs both resets low together for 4 `db_clk` cycles with no
margin in simulation, so the integration notes ask the chip for 8. The chip's
own supply drop, from its bumps to the Pad-layer grid that feeds the block, is
the chip's to analyse.

## Release

This README describes release 1.0, commit a02b2a3. On fresh
clones of that commit, `make signoff SIGNOFF_FLAGS=--release` rebuilt the
layout to the final DEF of run r05, gave SIGNOFF PASS with the release bars
and passed the project's own checks and the views' read-back in 70 minutes,
and CI passed with 7 of 7 steps in 567 s (run r07). Later commits change
only run records, documents and the mutant proofs, which neither CI nor `make
signoff` runs.

Release 1.0 was first cut at commit 98f06a6 (run r06), whose CI failed on
landing: CI's parallel steps raced on the stage signatures and one of them
resynthesized under the equivalence check. Run r07 records the cause, the fix
and two fixes to the hand-off views that came with the new cut.

## Test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks beside the flow through placement, then, side by side, the floorplan
and scan check with its fault runs, the check for 256x128 SRAMs in every
netlist, the equivalence proof of the placed netlist against the RTL, and an
early sign-off run on the placed DEF. Each step logs into `build/ci`, and the
run ends with a line `N passed, N failed`. The last CI run, on a fresh clone
of the release commit a02b2a3, passed 7 of 7 steps in 567 s (run r07). Before
the steps ran side by side, CI took about 35 minutes on this machine, and 874 s
on the CI machine of the last landing that passed.

`make` builds the layout to GDS. `make signoff` rebuilds it and runs the whole
sign-off (with `SIGNOFF_FLAGS=--record` it rewrites `runs/signoff.csv`, with
`--release` it applies the release bars), builds and reads back the views, and
runs the project's own checks (floorplan check on the final DEF, netlist
search, scan shift and four-state reset simulations of the final netlist, and
their fault runs). `make bench` runs the testbench in the simulator, `make
model` runs the protocol models, and `make mutant-proofs` proves the surviving
mutants equal to the RTL (all three outside CI).

## Hand-off views

`make views` writes the views from the final database into
`build/coyote_txs/views`: the GDS with the SRAMs as empty cells, the LEF
abstract, Liberty views of the `func` mode at SS, TT and FF and of the `shift`
mode at SS and FF, the netlist without physical cells, the SPEF for the
maximum and minimum RC corners, the SDC of each mode as signed off and as the
timer resolved it on the layout at SS and FF, and the pin order. It
then reads the abstract, each Liberty view and the netlist back into the
timer, prints their pins, arcs and worst slacks, and fails on any view that it
can't read. `make view-faults` shows the read-back failing on broken views.
The [integration notes](doc/integration.rst) say what each view is for.

## What the project needs

- The installed `signoff` command, which is the project's sign-off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/](tools/README.rst), with their versions and the step each one runs.
- OpenROAD, OpenSTA, Yosys with ABC, and KLayout for the checks, views,
  pictures, proofs and the GDS merge, the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`, ImageMagick for the pictures, and
  Debian's rumur for the protocol models.

## Documents

- [Specification](doc/specification.rst), with the pipeline, floorplan,
  power grid and clocking
- [Interface](doc/interface.rst), every port, format and register
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
