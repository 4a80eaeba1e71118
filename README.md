# Coyote-TXS

Coyote-TXS is the NVMe/TCP initiator transmit scheduler of a storage NIC. It
schedules 256 queue pairs, each its own TCP connection, onto one 200 Gb/s
transmit port: it takes R2T, ACK and completion events from the TCP receive
engine and doorbells from the host, keeps each queue pair's window, credit and
R2T bursts, and sends the transmit engine one descriptor every four cycles.
The block `coyote_txs` is closed flat on ASAP7 at 800 MHz with eight
`fakeram_256x64` SRAMs.

![Routed layout of coyote_txs](doc/images/layout.png)

Routed layout of run r03 (commit 053c743), supply wires hidden. The eight SRAMs
sit flush with the south edge as four mirrored pairs, with the event and
descriptor pins along that edge.

The RTL is frozen at commit fc0514a. Its netlist fixes the outline at a die of
270.918 x 137.700 um (37,305 um2, 1.97:1) at 53% starting utilization.

## Targets and measured results

The block is signed off: the whole sign-off run with `--record` on the routed
GDS of commit 053c743 ended in SIGNOFF PASS, with the project's own checks
passing on the same build (run r04). Nothing stands in the pending list.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | WNS +79.4 ps (`func`), +960 ps (`shift`) | r04, 053c743 | met |
| Doorbell clock | 2.0 ns | met within the `func` WNS above | r04, 053c743 | met |
| Hold at FF, TT and SS | no negative slack | WNS +6.7 ps at FF | r04, 053c743 | met, thin margin |
| Clock slew at typical, port skew | 60 ps, 62.5 ps | 24.9 ps, 18.7 ps | r04, 053c743 | met |
| Throughput | at most 4.0 cycles per descriptor | 4.00 (`workload` run) | r04, 053c743 | met in RTL simulation |
| Event-to-eligible latency | at most 6 cycles | 6 (`latency` run) | r04, 053c743 | met in RTL simulation |
| Testbench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs, 100% and 100%, 28 of 30 and 17 of 20 mutants | r04, 053c743 | met |
| Size | about 50,000 cells (ceiling 100,000) | 89,279 cells at synthesis, 101,892 after routing | r03, 053c743 | under the ceiling, far above the estimate |
| SLVT share | at most 28% of cells | 2.6% | r03, 053c743 | met |
| Starting utilization and outline | 53%, about 2:1 | 53.07%, die 270.918 x 137.700 um | r03, 053c743 | met, fixed at RTL freeze |
| Signal routing M1 to M7, M8 and M9 power | | signals on M2 to M7, power pins on M9 | r03, 053c743 | met |
| Static IR drop at 3 mW per SRAM | at most 3% per rail | 1.52% (10.7 mV) on the worst rail | r04, 053c743 | met |
| No 256x128 SRAM in any netlist | none | none in 61 netlists | r04 own checks, 053c743 | met |
| Scan chains and reset | every chain shifts, no unknown control output | 8 of 8 chains, none unknown | r04 own checks, 053c743 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r04, 053c743 | closed |

The records of each run are in [runs/](runs/runs.rst).

## Test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement, the floorplan and scan check with its
fault runs, the check for 256x128 SRAMs in every netlist, the equivalence
proof of the placed netlist against the RTL, and an early sign-off run on the
placed DEF. It ends with a line `N passed, N failed`.

`make` builds the layout to GDS, `make signoff` rebuilds it and runs the whole
sign-off with the project's own checks (scan shift and four-state reset
simulations of the final netlist, the floorplan check on the final DEF), `make
views` writes the hand-off views, `make bench` runs the testbench in the
simulator, and `make model` runs the protocol models (outside CI).

## What the project needs

- The installed `signoff` command, which is the project's sign-off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/](tools/README.rst), with their versions and the step each one runs.
- OpenROAD, Yosys and KLayout for the checks, pictures and the GDS merge, the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, ImageMagick for the
  picture, and Debian's rumur for the protocol models.

## Documents

- [Specification](doc/specification.rst), with the pipeline, floorplan and
  clocking
- [Interface](doc/interface.rst), every port, format and register
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
