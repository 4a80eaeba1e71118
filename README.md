# Coyote-TXS

Coyote-TXS is the NVMe/TCP initiator transmit scheduler of a storage NIC. It
schedules 256 queue pairs, each its own TCP connection, onto one 200 Gb/s
transmit port: it takes R2T, ACK and completion events from the TCP receive
engine and doorbells from the host, keeps each queue pair's window, credit and
R2T bursts, and sends the transmit engine one descriptor every four cycles.
The block `coyote_txs` is closed flat on ASAP7 at 800 MHz with eight
`fakeram_256x64` SRAMs.

![Placed layout of coyote_txs](doc/images/layout.png)

Placed layout of run r02 (commit e656f42), supply wires hidden. The eight SRAMs
sit flush with the south edge as four mirrored pairs, with the event and
descriptor pins along that edge.

## Targets and measured results

Sign-off is not reached yet: the block is placed, and routing and the whole
sign-off run are open.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 1.25 ns | WNS +30.4 ps after placement | r02, e656f42 | met at placement, sign-off open |
| Doorbell clock | 2.0 ns | WNS +776.9 ps after placement | r02, e656f42 | met at placement, sign-off open |
| Hold at FF | no negative slack | not repaired before the clock tree | r02, e656f42 | open |
| Testbench | every run ends in BENCH PASS | 11 of 12 runs pass; `backpressure` fails on the reference model's window for a doorbell against a waiting control read | bench, e656f42 | open |
| Throughput | at most 4.0 cycles per descriptor | 4.00 (`workload` run) | bench, e656f42 | met in RTL simulation |
| Event-to-eligible latency | at most 6 cycles | 6 (`latency` run) | bench, e656f42 | met in RTL simulation |
| Size | about 50,000 cells (ceiling 100,000) | 89,031 cells at synthesis | r02, e656f42 | under the ceiling, far above the estimate |
| SLVT share | at most 28% of cells | 2.1% | r02, e656f42 | met at placement |
| Starting utilization and outline | 53%, about 2:1 | 53.0%, core 266.60 x 133.38 um | r02, e656f42 | met |
| No 256x128 SRAM in any netlist | none | none | floorplan check, e656f42 | met |
| Signal routing M1 to M7, M8 and M9 power | | not routed yet | | open |
| Static IR drop | at most 3% per rail at 3 mW per SRAM | not run yet | | open |
| Sign-off | SIGNOFF PASS | function checks only | | open |

The records of each run are in [runs/](runs/runs.rst).

## Test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through placement, the floorplan and scan check with its fault runs, the check
for 256x128 SRAMs in every netlist, the equivalence proof of the placed netlist
against the RTL, and an early sign-off run on the placed DEF. It ends with a
line `N passed, N failed`.

`make place` builds the layout through placement, `make bench` runs the
testbench in the simulator, and `make model` runs the protocol models (outside
CI).

## What the project needs

- The installed `signoff` command, which is the project's sign-off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/](tools/README.rst), with their versions and the step each one runs.
- OpenROAD and KLayout for pictures and the GDS merge, the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's rumur for the models.

## Documents

- [Specification](doc/specification.rst), with the pipeline, floorplan and
  clocking
- [Interface](doc/interface.rst), every port, format and register
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
