# Coyote-TXS

Coyote-TXS is the NVMe/TCP initiator transmit scheduler of a storage NIC. It
schedules 256 queue pairs, each its own TCP connection, onto one 200 Gb/s
transmit port: it takes R2T, ACK and completion events from the TCP receive
engine and doorbells from the host, keeps each queue pair's window, credit and
R2T bursts, and sends the transmit engine one descriptor every four cycles.
The block `coyote_txs` is closed flat on ASAP7 with eight `fakeram_256x64`
SRAMs in two speed grades: release 1.1's grade at 800 MHz, and since release
1.2 a grade at 1 GHz in the same outline with the same pins. Release 1.3 adds
a dropped-doorbell flag to both grades by a late change (ECO) on their routed
databases, and release 1.4 a compact derivative of the 800 MHz part, 20%
smaller, with spare cells. Release 1.5 mends four points of the function and
lays out the three levels that carry it afresh, and release 1.6 has a QP that
streams alone keep one descriptor in four cycles beside events, in the same
three levels, laid out afresh again.

![Routed layout of coyote_txs_eco](doc/images/layout_eco.png)

Routed layout of the 800 MHz level of release 1.6, `coyote_txs_eco`, run r50
(layout of commit 9c275fe), supply wires hidden. The eight SRAMs sit flush with the
south edge as four mirrored pairs, with the event and descriptor pins along
that edge.

Release 1.2 adds the 1 GHz grade beside the 800 MHz grade, which stays as
release 1.1 built it (section [Release 1.2](#release-12-the-1-ghz-grade)).
Release 1.1 replaces release 1.0 in place: the
outline, pins, clocks, port budgets, SRAMs, supply feed and scan chains are
release 1.0's, and clock gates in the arbiter and the eligibility array lower
the standard cells' power. Release 1.1's RTL is frozen at commit 941da05.
Release 1.0's RTL was frozen at commit fc0514a, and its netlist fixed the
outline at a die of 270.918 x 137.700 um (37,305 um2, 1.97:1) at 53% starting
utilization.

## Release 1.6: grants made up for one streaming QP

![Routed layout of coyote_txs_compact, release 1.6](doc/images/layout_compact_pacing.png)

Routed layout of the compact derivative of release 1.6, run r50 (settings of
commit 9c275fe), supply wires hidden.

In releases 1.1 to 1.5 a QP that streams alone loses the slot that an event
takes from one of its builds: with two of its builds in flight it is masked
until the older one's P3, and its raised request is then sampled and
resolved two cycles late. Events 5, 6, 7 or 9 cycles apart, each within the
budget of one in four cycles, lowered its rate to 5.0, 4.5, 4.2 and 4.5
cycles per descriptor, in both classes and with the events for that QP or
another. Release 1.6 has the arbiter offer the QP again in the cycle after
that P3 when the update leaves it requesting with its more bit set; any QP
that the groups resolve goes first, and the tokens and the three-cycle
minimum still pace every grant ([specification](doc/specification.rst),
sections Arbiter and grant pacing and Release 1.6; [interface](doc/interface.rst),
section Scheduling). One QP alone now keeps 4.00 cycles per descriptor at
every event spacing of 4 or more; two or more streaming QPs kept that rate
before and keep it now (run r50).

The change is `eco/rtl_pacing.patch`, applied to the changed copy after
release 1.5's patches, with the bench run `stream_beside_acks`
(`eco/tb_pacing.patch`), which fails on release 1.5's RTL and passes with the
change, and two planted faults. The three levels that carry release 1.5's
function carry it, each laid out afresh from the changed copy: no ECO was
tried, since the change adds flops and a clock gate in the arbiter's class
decision. Releases 1.1 to 1.5 and the frozen grades `coyote_txs` and
`coyote_txs_1ghz` do not carry it; main still rebuilds the frozen grades as
releases 1.1 and 1.2 (their clock tree and ECO stages ran again on the
changed scripts in run r51 and gave the same databases, final DEFs
b3df0475... and 89c0c935...).

Two flow changes came with the layouts (run r50):

- The 1 GHz level's first layout missed by 3.5 ps on reset paths into clock
  gate enables. Its planned reset tree had not been built, because repair had
  sized an inverter of the port's chain to a clock inverter, which the tree's
  walk took for a sink. The walk passes clock inverters where a level sets
  `reset_tree_through_clock_inverters` (the 1 GHz level of the changed copy),
  and the stage stops when the walk reaches no gate enable. Release 1.2's
  placement stops its walk the same way (97 of about 351 gate enables reached),
  and the frozen grade keeps it so that it rebuilds release 1.2.
- The compact derivative's clock tree takes leaf clusters of up to 30 sinks
  within 60 um, and its ECO gives setup slack beyond 20 ps to power
  (`repair_timing -recover_power`) in a first round, two of the three power
  trials of run r50.

The three levels are signed off at the release bars, one whole run at a
time, with each level's views and own checks beside the next run (run r51):
the 1 GHz level and the 800 MHz level on the layouts of commit 9c275fe, and
the compact derivative on those of commit cab69ac. The 800 MHz and 1 GHz levels end in SIGNOFF PASS with 30 checks each. The compact derivative ends in SIGNOFF PASS with 30 checks at its second release run: the first failed `record` alone, since its power round leaves setup at +43.2 ps against the +82.4 ps that release 1.5 recorded, and the slack figures were recorded anew in a run of their own. The
first release run of the 800 MHz level failed only `record`, on release
1.3's synthesized cells and wire length; each level's size, placement and
routing figures were recorded anew in a run of their own, and the 800 MHz
level was signed off again. Nothing stands in the pending list. The compact derivative now meets its power bars: 48.11 mW in all and 5.584 mW of standard cells, against 48.31 and 5.65 mW.

| Target | Specification | 800 MHz (`coyote_txs_eco`) | 1 GHz (`coyote_txs_1ghz_eco`) | compact (`coyote_txs_compact`) | Run, commit | Status |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars, each level's locked limits | SIGNOFF PASS with `--release`, 30 checks, record 17 of 17 (second run) | SIGNOFF PASS with `--release`, 30 checks, record 17 of 17 | SIGNOFF PASS with `--release`, 30 checks, record 18 of 18 (second run) | r51 | closed |
| One QP beside sparse events | 4.0 cycles per descriptor with events 5, 6, 7 and 9 cycles apart | `stream_beside_acks`: 16 of 16 cases at 99 or 100 descriptors in 400 cycles (release 1.5's RTL: 80 to 96, fails); 24 of 24 planted faults caught | the same bench, also at 1.0 ns | the same bench | r50, a040c4e | met |
| Setup at SS with 5% OCV, `func` and `shift` | no negative slack (1.25 ns; 1.00 ns at 1 GHz) | +67.9 ps, +979.0 ps | +3.9 ps, +667.3 ps | +43.2 ps, +964.0 ps | r51 | met |
| Hold at FF | no negative slack, repaired to 12 ps | +13.2 ps | +12.6 ps | +11.6 ps | r51 | met |
| Power on the workload at TT | grades recorded; compact at most 48.31 mW in all and 5.65 mW of standard cells (release 1.3) | 48.15 mW, standard cells 5.57 | 60.44 mW, standard cells 7.51 | 48.11 mW, standard cells 5.58 | r51 | recorded; compact met |
| Static drop, 3 mW for each SRAM (3.75 mW at 1 GHz) | at most 3% per rail | 1.46% | 1.80% | 1.56% | r51 | met, estimate |
| Clock slew at TT, port skew | 60 ps; 62.5 ps (50 ps at 1 GHz) | 23.9 ps, 20.5 ps | 25.0 ps, 22.0 ps | 25.2 ps, 19.5 ps | r51 | met |
| Throughput, latency | at most 4.0 cycles per descriptor, 6 cycles event to eligible | 4.00, 6 | 4.00, 6 (bench at 1.0 ns) | 4.00, 6 | r51 | met in RTL simulation |
| Bench, coverage, mutants | every entry passes, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 entries (28 runs), 100% of 678 lines and 267 branches, 28 of 30 and 18 of 20 | the same | the same | r51 | met; the runs took 47 to 67 s in all (open item 2) |
| Ports, pins, outline | held to release 1.1's (1 GHz: release 1.2's) final layout; abstract equal to release 1.0's | `frozen` 4 of 4; abstract's size, origin and 489 pins equal to release 1.0's; 8 views, 18 files read back | `frozen` 4 of 4; the same | `frozen` 2 of 2 (ports, pin order); views passed | r51 | met |
| Own checks | floorplan and scan check, no 256x128 SRAM, scan shift, four-state reset, SLVT share | 16 of 16 items (SLVT 0.6%), none in 51 netlists, 8 of 8 chains, no unknown output, 7 of 7 fault runs | 16 of 16 items (SLVT 10.2%), none in 47 netlists, 8 of 8 chains, no unknown output, 7 of 7 fault runs | 21 of 21 items after the check was mended (first run: spare flops item failed on `scan_en`'s inverter pairs), none in the netlists, 8 of 8 chains, no unknown output, 7 of 7 fault runs | r51 | met |
| Frozen grades | releases 1.1 and 1.2 rebuilt byte for byte | clock tree and ECO stages run again on the changed scripts; final DEF b3df0475... | the same; final DEF 89c0c935... | | r51 | met |
| CI | passes on a fresh clone with `HOME` unset, about 20 minutes | 19 of 20 steps on a fresh clone with `HOME` unset; `change-proofs` stopped at the eligibility array's new outputs. Mended at d4e14ca, where `make change-proofs` proves both units; no whole CI run after it | | | r52, cab69ac | **open** (open item 9) |

Open items of release 1.6:

1. The 1 GHz level's setup margin is +3.9 ps, on the grade's binding class,
   `rst_n` into clock gate enables, now through a planned reset tree.
   Release 1.2's open item on that path stands.
2. The bench's runs took 47 to 67 s in all in the release sign-offs,
   which ran beside other runs, against the 40 s that the design description
   gives; the sign-off notes that this slows its gate-level and mutant
   checks, and passes.
3. `stream_beside_acks` holds each case to 99 descriptors in 400 cycles.
   Spacings of 6 and 9 cycles give exactly 99, so a change that moves the
   cadence by a cycle more would fail at a true 4.0, and a loss of one
   descriptor in a window (about 4.04 cycles per descriptor) would pass. It
   covers ACKs at spacings 5, 6, 7 and 9 alone, with no R2T or
   configuration events and no backpressure. A probe (run r50) gave 4.00 at
   spacings 4, 8, 10, 11 and 13 as well.
4. The reference model fails, rather than decides, a write to an enabled
   QP's R2T word 1 whose outcome depends on the pipeline; no run makes one
   (carried from release 1.5).
5. Mutant survivors 20, 22, 94 and 107 of the new draw are release 1.5's 20, 22, 94 and 106. On the changed copy, release 1.1's proofs of all four passed again (run r51: 20 and 22 in 65 s, 94 in 262 s, 107 with its second step in 2,044 s, over `make mutant-proofs-changed`'s 1,800 s limit, so that target leaves no margin; the run used 3,000 s).
6. Noticed and left alone: the frozen 1 GHz grade's reset tree, as release
   1.2 built it, reaches 97 of its 351 or so gate enables, because its walk
   stops at a clock inverter; the rest keep the repairs' chains. Mending it
   would change release 1.2's database.
7. The compact derivative's spares are unused, and no metal-only fix has been
   made. Release 1.4's other open items on the derivative (feed alignment,
   channel width and densities) and the grades' carried items (typical-only
   SRAM view, one extraction, 4 `db_clk` reset cycles) stand.
8. No fresh-clone rebuild of the three levels was run for this release.
9. CI on a fresh clone of commit cab69ac with `HOME` unset passed 19 of 20
   steps (run r52): `change-proofs` stopped at the port compare, since the
   eligibility array now drives the arbiter's two offer outputs. The proof
   now leaves them out (commit d4e14ca), and `make change-proofs` proves both
   units and fails both fault patches; no whole CI run followed the mend.
10. The compact derivative's floorplan check first failed its spare flops
    item, because repair had buffered `scan_en` to ten spare flops through
    inverter pairs that the check did not follow. The check now follows
    inverters with their polarity (21 of 21 items), and a new fault run, an
    inverted spare enable, fails as it should (42 of 42 fault runs).

## Release 1.5: mended event order, data length and reads

![Routed layout of coyote_txs_1ghz_eco](doc/images/layout_1ghz_eco.png)

Routed layout of the 1 GHz level of release 1.6, `coyote_txs_1ghz_eco`, run
r50 (layout of commit 9c275fe), supply wires hidden.

This section gives release 1.5 as run r48 signed it off; release 1.6 lays
the same three levels out again, and its section above gives their present
figures.

Release 1.5 mends four points of the function that every earlier release
shows at its ports ([interface](doc/interface.rst), sections Global
registers, Scheduling, Configuration and R2T table):

1. `ERROR` bits 2 and 3 take effect in stream order: a clear or read of
   `ERROR` no longer clears or sees the flag of an unknown event or an R2T
   beyond the credits that follows it in the stream.
2. No H2CData PDU carries 0 bytes: a QP requests the R2T class only when its
   usable window holds `pdu_overhead + max(1, min(remaining, split_min))`.
3. A write that would leave an enabled QP's R2T entry valid with nothing
   remaining is rejected, like a contradictory write.
4. A configuration read that finds the descriptor FIFO full takes the next
   freed entry ahead of the granted build, and a build it went ahead of is
   owed the next slot, so neither reads nor builds can hold the other off.
   Before, such a read and the events behind it waited as long as builds
   kept the FIFO full (16,750 to 26,950 cycles in the bench's case).

The mend is `eco/rtl_mend.patch`, applied to the changed copy after release
1.3's patches. Every level with release 1.3's function carries it, each laid
out afresh from the changed copy: `coyote_txs_eco` and `coyote_txs_1ghz_eco`
with their grade's settings, outline, pins and pin order, and
`coyote_txs_compact` with release 1.4's. Releases 1.1 to 1.4 do not carry
it, and neither do the frozen grades `coyote_txs` and `coyote_txs_1ghz`,
which main still rebuilds byte for byte as releases 1.1 and 1.2 (run r47). An ECO on the routed databases was weighed and not taken: the read
rule reaches the issue decision that drives every SRAM's address, and
release 1.3's patch finder gave 1,129 cells and 4 registers (its goal was
1,000) and missed the request terms, so its proof failed (run r47;
[specification](doc/specification.rst), section Release 1.5). The late
change's scripts (`flow/eco_patch.py`, `flow/stages/change.tcl`,
`flow/change_map.py`) stay in the tree, outside the build and CI, and run at
commit 04eead3; releases 1.3 and 1.4 rebuild from their release commits
25c91d5 and 68e7705.

The three levels are signed off at the release bars, one at a time, on the
layouts of run r47 in the working tree at commit f109c3a, with each level's
views and own checks beside the sign-offs (run r48): SIGNOFF PASS at every
level with every recorded figure within 2% of `runs/signoff.csv`. The first
release run of the 1 GHz level failed only `record`, on a wire length of
release 1.3's layout; the wire lengths of both grades' levels were
recorded again and the level signed off again. Nothing stands in the pending list. One target
is missed, the compact derivative's power (open item 1). CI passed 20 of 20
steps on a fresh clone with `HOME` unset (run r49). No fresh-clone rebuild
of the three levels was run for this release.

| Target | Specification | 800 MHz (`coyote_txs_eco`) | 1 GHz (`coyote_txs_1ghz_eco`) | compact (`coyote_txs_compact`) | Run, commit | Status |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars, each level's locked limits | SIGNOFF PASS with `--release`, 30 checks, record 17 of 17 | SIGNOFF PASS with `--release`, 30 checks, record 17 of 17 (second run) | SIGNOFF PASS with `--release`, 30 checks, record 18 of 18 | r48, f109c3a | closed |
| The four mends | each mend's bench run fails without it and passes with it | `error_flag_order`, `empty_h2c_window`, `read_behind_builds`, `reads_beside_builds`: each fails on the changed copy without the mend and passes with it; 22 of 22 planted faults caught, 6 of them the mends' | the same bench | the same bench | r47, 89fa025 | met |
| Setup at SS with 5% OCV, `func` and `shift` | no negative slack (1.25 ns; 1.00 ns at 1 GHz) | +72.8 ps, +927.5 ps | +1.8 ps, +717.9 ps | +82.4 ps, +949.8 ps | r48 | met |
| Hold at FF | no negative slack, repaired to 12 ps | +11.8 ps (11.77 ps) | +12.7 ps | +12.6 ps | r48 | met |
| Power on the workload at TT | grades recorded; compact at most 48.31 mW in all and 5.65 mW of standard cells (release 1.3) | 48.47 mW, standard cells 5.78 (release 1.3: 48.31) | 60.23 mW, standard cells 7.29 (release 1.3: 60.54) | 48.39 mW, standard cells 5.90 | r48 | recorded; compact **missed** (open item 1) |
| Static drop, 3 mW for each SRAM (3.75 mW at 1 GHz) | at most 3% per rail | 1.46% | 1.82% | 1.57% | r48 | met, estimate |
| Clock slew at TT, port skew | 60 ps; 62.5 ps (50 ps at 1 GHz) | 25.0 ps, 32.3 ps | 24.4 ps, 27.0 ps | 26.6 ps, 21.0 ps | r48 | met |
| Throughput, latency | at most 4.0 cycles per descriptor, 6 cycles event to eligible | 4.00, 6 | 4.00, 6 (bench at 1.0 ns) | 4.00, 6 | r48 | met in RTL simulation |
| Bench, coverage, mutants | every entry passes, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 entries (27 runs), 100% of lines and branches, 28 of 30 and 18 of 20 | the same | the same | r48 | met; the runs took 46 to 58 s in all (open item 3) |
| Ports, pins, outline | held to release 1.1's (1 GHz: release 1.2's) final layout; abstract equal to release 1.0's | `frozen` 4 of 4; abstract's size, origin and 489 pins equal to release 1.0's; 8 views, 18 files read back | `frozen` 4 of 4; the same | `frozen` 2 of 2 (ports, pin order); 487 signal pins in release 1.0's edges, layers, directions and order, size and origin on the outline; 8 views, 18 files read back | r48 | met |
| Own checks | floorplan and scan check, no 256x128 SRAM, scan shift, four-state reset, SLVT share | 16 of 16 items (SLVT 1.2%), none in 38 netlists, 8 of 8 chains, no unknown output, 7 of 7 fault runs | 16 of 16 items (SLVT 9.4%), none in 36 netlists, 8 of 8 chains, no unknown output, 7 of 7 fault runs | 21 of 21 items (SLVT 1.8%, 136 spare groups, 45 spare flops, farthest cell 11.76 um), none in 36 netlists, 8 of 8 chains, no unknown output, 7 of 7 fault runs | r48 | met |
| Frozen grades | releases 1.1 and 1.2 rebuilt byte for byte | final DEF b3df0475... | final DEF 89c0c935... | | r47 | met |
| CI | passes on a fresh clone with `HOME` unset, about 20 minutes | 20 of 20 steps in 1,537 s, beside a whole sign-off | | | r49, 87a6b69 | met |

Open items of release 1.5:

1. (Met in release 1.6.) The compact derivative's power misses release 1.3's bars: 48.39 mW in
   all against 48.31 mW, and 5.90 mW of standard cells against 5.65 mW
   (release 1.4 read 48.21 and 5.688 mW). Against release 1.4's layout the
   clock tree above the leaves grew by 0.106 mW and the leaves by 0.037 mW,
   and the logic and repair by 0.070 mW on 5% more wire; the mend's own
   logic is a few dozen cells (run r47's split). No second layout was tried.
   What to try next: release 1.4's open item on the spare flops' clock
   leaves, and the tree builder's upper levels on this placement, judged by
   `make power-split` at the clock tree. The 800 MHz level's power, only
   recorded, rose from release 1.3's 48.31 to 48.47 mW.
2. The 1 GHz level's setup margin is +1.8 ps (release 1.2: +10.1 ps), on
   `rst_n` into an array group gate's enable, the grade's binding class. A
   first layout at an earlier state of the mend ended at -5.6 ps in the flow
   on the same class (run r47). A later layout can lose the margin; release
   1.2's open item on that path stands.
3. The bench's runs took 46 to 58 s in all in the release sign-offs, which ran
   beside other runs, against the 40 s that the design description gives;
   the sign-off notes that this slows its gate-level and mutant checks, and
   passes. A Verilator build of the changed bench at the default
   optimization, beside a whole sign-off, did not finish in 50 minutes; at
   `-O0` it took 3.
4. The reference model fails, rather than decides, a write to an enabled
   QP's R2T word 1 whose outcome depends on the pipeline (byte enables that
   leave the valid bit or part of the remaining length unwritten); no run
   makes one.
5. `runs/signoff.csv` keeps release 1.3's rows for `coyote_txs_eco` and
   `coyote_txs_1ghz_eco`, except the wire length, which `--only routing
   --record` renewed for each in run r48 after the first release run of the
   1 GHz level failed `record` on it (921,397 against 946,107 um). Every other
   figure of the new layouts lies within the record check's 2% (17 of 17 in
   run r48).
6. Mutant survivors 94 and 106 of the new draw are release 1.1's 94 and 105
   (a completion beside a QP-control update, a doorbell beside a disable of
   the same QP), in `txs_eligibility`, which the mend does not touch. On the
   mended copy, 94's proof passed again, and 106's first step passed while
   its second, on `txs_eligibility` alone, gave no answer within 1,800 s on
   the loaded machine (run r48; release 1.3 proved that step on the same
   unit in 715 s). Run again alone with a limit of 3,000 s, the
   proof passed, its second step in 1,508 s, so `make mutant-proofs-changed`
   leaves that step little margin under its 1,800 s. Survivors 20 and 22 are the arbiter's,
   decided by release 1.1's proofs.
7. (Mended in release 1.6.) Noticed and left alone: with a single streaming QP, events spaced 5, 6, 7
   or 9 cycles apart lower the rate to 4.99, 4.50, 4.20 and 4.50 cycles per
   descriptor, before and after the mend, so the specification's "one QP
   alone can stream one descriptor every four cycles" holds only with no
   events between the budget's; with two or more streaming QPs every spacing
   of 4 or more gives 4.00 (a probe simulation, not a bench run).
8. The compact derivative's spares are unused: the mend was laid out afresh,
   and no metal-only fix has been made. Release 1.4's other open items on
   the derivative (feed alignment, channel width and densities) and the
   grades' carried items (typical-only SRAM view, one extraction, 4 `db_clk`
   reset cycles) stand.

## Release 1.4: the compact derivative

![Routed layout of coyote_txs_compact](doc/images/layout_compact.png)

Routed layout of the compact derivative, run r43 (layout of commit 0192156),
supply wires hidden: 238.194 x 125.280 um, the eight SRAMs along the south
edge in the grades' order.

This section gives release 1.4's layout; release 1.5 lays the derivative out
again with the mends (section
[Release 1.5](#release-15-mended-event-order-data-length-and-reads)).
Release 1.4 adds `coyote_txs_compact`, a derivative of the 800 MHz part for a
chip that gives each instance a smaller slot: 29,841 um2, 20% below release
1.1's 37,305 um2, at a width over height of 1.901. It is laid out afresh from
the changed copy of the RTL, so it carries release 1.3's function (`ERROR`
bit 5), with the 800 MHz grade's clocks, modes, port budgets, uncertainty,
derates, SRAMs, supply feed, scan chains, clock gates and hold repair, every
pin on release 1.1's edge in release 1.1's order, and 136 spare groups with
45 spare scan flops for later metal-only fixes. Its settings are its own
(`flow/coyote_txs_compact/`, `signoff/coyote_txs_compact.toml`), so the
grades and their late changes rebuild byte for byte. The
[floorplan document](doc/floorplan_compact.rst) derives the outline, row,
channels, density, start bound, pins, grid and spares, and records the three
floorplan trials; the [specification](doc/specification.rst) (section
Release 1.4: compact derivative) describes the spares and a metal-only fix
with them, and the [integration notes](doc/integration.rst) what the chip
must change.

The derivative is signed off at the release bars: on a fresh clone of commit
68e7705, `make signoff SIGNOFF_GRADES=coyote_txs_compact SIGNOFF_FLAGS=--release`
rebuilt release 1.1's layout byte for byte as the pin reference and the
derivative to run r43's final DEF byte for byte (MD5 5e774732...), ended in
SIGNOFF PASS with every recorded figure equal to `runs/signoff.csv`, and
passed the project's own checks on the same build: 8 of 8 steps in 38
minutes (run r45). Nothing stands in the pending list. One target is missed:
the standard cells' power, 5.688 mW against release 1.3's 5.65 mW (open
item 1); the locked limits hold no power goal. CI passed 24 of 24 steps on
fresh clones with `HOME` unset in 585 s (run r44, commit 9dd82c4) and in
531 s on the release commit (run r46).

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars under the locked limits | SIGNOFF PASS with `--release`, 30 checks, record 18 of 18 | r45, 68e7705; r43 | closed |
| Die area, aspect | at most 29,844 um2; width over height 1.9 to 2.1 | 29,840.9 um2; 1.901 (238.194 x 125.280 um) | r43, 0192156 | met |
| Floorplan trials | inside the capped outline, to detailed routing only with no overflow and setup no worse than -20 ps after global routing | A, B, C: no overflow; +49.8, +46.9, +59.6 ps; 2,574, 2,508 and 195 gcell edges over capacity; C taken on | r42, 0192156 | met |
| Setup at SS with 5% OCV, `func` and `shift` | no negative slack | +95.5 ps, +973.2 ps | r43, 0192156 | met |
| Hold at FF | no negative slack, repaired to 12 ps | +11.7 ps (11.707 ps; the flow reads +12.1 ps) | r43, 0192156 | met |
| Power on the workload at TT, total | at most 48.31 mW (release 1.3, r38) | 48.21 mW, of which the SRAMs 42.52 (estimate) | r43, 0192156 | met |
| Power on the workload at TT, standard cells | at most 5.65 mW (release 1.3, r38) | 5.688 mW, 0.038 mW over | r43, 0192156 | **missed** (open item 1) |
| Static drop, 3 mW for each SRAM | at most 3% per rail | 1.58% (11.1 mV) on VDD, 0.90% on VSS | r43, 0192156 | met, estimate |
| SLVT share | at most 28% of cells | 2.0% (1,831 of 91,401 cells) | r43 own checks | met |
| Clock slew at TT | at most 60 ps | 24.8 ps; port skew 33.6 ps | r43, 0192156 | met |
| Start utilization | reported against the start bound of the floorplan document | 62.35% at the floorplan (bound 64%, grades 53%), 67.73% after the scan swap, 60.9% of the free area; routed 74% | r43, 0192156 | reported |
| Spare cells | about 1% of the standard-cell area, every cell within 20 um of a group, 40 to 60 spare flops in the chains | 137.4 um2, 0.91% of 15,099 um2; farthest cell 11.63 um; 45 flops, 4 to 9 in each `clk` chain | r43 own checks | met |
| Pins | names, edges and order equal to release 1.1's | 487 signal pins with release 1.0's (and 1.1's) names, directions, layers, edges and order; abstract's size and origin on the outline | r43 own checks; sign-off `frozen` | met |
| Latency, throughput | at most 6 cycles, 4.0 cycles per descriptor | 6, 4.00 | r43, 0192156 | met in RTL simulation |
| Own checks | floorplan and scan check, no 256x128 SRAM, scan shift, four-state reset, views read back | 21 of 21 items; none in 36 netlists; 8 of 8 chains; no unknown output; 8 views and 18 files read back | r43 own checks | met |
| Releases 1.1 to 1.3 | rebuilt byte for byte | final DEFs b3df0475..., 89c0c935..., eb0f095a..., 72bc6e56... | r43, 0192156; r45 (release 1.1 again) | met |
| CI | passes on a fresh clone with `HOME` unset, about 20 minutes | 24 of 24 steps in 585 s; 531 s on the release commit | r44, 9dd82c4; r46, 68e7705 | met |

Open items of release 1.4:

1. The standard cells' power, 5.688 mW, is 0.038 mW (0.7%) over release
   1.3's 5.65 mW; the total, 48.21 mW, is under its 48.31 mW. The logic and
   repair cost 0.16 mW less than release 1.1's on the shorter wires, and the
   clock tree 0.18 mW more. The tree builder puts flops and gates in separate
   leaves, so the 45 spare flops, spread on their lattice where the ungated
   `clk` net has few other flops, have 13 leaf buffers of their own, and the
   ungated net has 27 leaves of one to four flops against release 1.1's 5.
   The 13 spare-only leaves take 0.050 mW and the spare flops 0.045 mW, so
   the spares cost about twice the 1 uW a flop that the plan assumed;
   without those leaves the standard cells would read about 5.64 mW (run
   r43's record). What to try next: stand the
   spare flops where the ungated `clk` net already has flops, or behind a
   gate open only in `shift`, and hold each array field's flops together in
   placement, judging each by `make power-split` at the clock tree.
2. The supply feed keeps the grades' alignment of the chip's Pad-layer
   straps; the other seven alignments that the grades were analysed at were
   not tried on this outline (drop 1.58% at this one).
3. The trials varied the aspect and the placement density; the channel width
   follows from the row and the core and was not varied, and no density
   between 0.64 and 0.70 was tried.
4. No metal-only fix has been made with the spares; the specification gives
   the procedure, not a run of it.
5. Hold at FF reads +11.7 ps in the sign-off, where the flow repairs to
   12 ps and reads +12.1 ps.
6. CI run r44 ran in a clone with no locked limits beside it, so its lock
   checks printed N/A; runs r45 and r46 compared them and passed.
7. A lock check of an older release's commit compares only the locked limits
   now: the files of commit 68e7705 (release 1.4) equal them; 25c91d5
   (release 1.3) lacks `signoff/coyote_txs_compact.limits.toml`, e9af1d6
   (release 1.2) also both late changes' limits, and f03b23d (release 1.1)
   also the 1 GHz grade's (compared file by file, not by a lock run).
   Copying the lock's files into such a checkout lets its lock check pass.
8. Carried from the grades: the SRAMs' typical-only view (power, drop and
   paths through the SRAMs are estimates), one extraction for rcmax and
   rcmin, and the power-up reset of 4 `db_clk` cycles with no margin, for
   which the integration notes ask 8.

`make GRADE=coyote_txs_compact` builds the derivative to GDS,
`make GRADE=coyote_txs_compact views` its views with the pin-order compare,
`make GRADE=coyote_txs_compact check-floorplan` and `check-faults` its
floorplan check and fault runs, and `make GRADE=coyote_txs_compact
FLOOR_TRIAL=c route` a floorplan trial to global routing. `make signoff
SIGNOFF_GRADES=coyote_txs_compact` rebuilds and signs off that level alone
with its own checks (building release 1.1's layout first, whose ports and pin
order the sign-off holds it to); `make signoff` with no level takes all five
levels one after the other.

## Release 1.3: the dropped-doorbell flag, a late change on both grades

![Where the late change's cells stand, 1 GHz grade](doc/images/change_1ghz.png)

New cells of the late change on the 1 GHz grade (run r37's layout, commit
6dc3d7e): the patch in red, tap buffers at their drivers in blue, the new flop
in green, the SRAMs in grey; `make GRADE=coyote_txs_eco change-map` draws the
800 MHz grade's (`doc/images/change.png`).

This section gives release 1.3's ECO; release 1.5 lays both levels out
afresh with the mends. A doorbell for a disabled QP was dropped without a trace, so a driver that
rang a QP during its reuse lost the doorbell and hung that SQ. Release 1.3
sets bit 5 of `ERROR` for each doorbell that the core takes without setting its
QP's SQ tail (a disabled QP, or an enable or disable of the same QP in the
same cycle); it is sticky, cleared by a write of 1, and cleared by the core
reset alone. With bit 5 left out, every output in every cycle equals release
1.1's, and pins, clocks, modes, budgets, latency and throughput are unchanged
([interface](doc/interface.rst), section Global registers).

The change is made by ECO on each grade's signed-off database, so each grade
keeps its placement, clock tree and reset tree. Main keeps the frozen
design's RTL, bench, model, constraints and flow, and `make` still rebuilds
release 1.1's and 1.2's databases byte for byte. The RTL, model and bench
changes are patches in `eco/`, which `make eco-src` applies to a copy in
`build/eco/src`. Each grade's change is a level of its own, `coyote_txs_eco`
and `coyote_txs_1ghz_eco`, with the grade's locked limits, a `[frozen]` table
and its own goals (no cell moved or resized, at most 1,000 added). The ECO
(`flow/eco_patch.py`, `flow/stages/change.tcl`) checks the start's MD5, finds
the patch between the grade's netlist and the changed RTL's by simulating
both, copies the changed registers' cones back to register outputs, makes the
new flop a scan flop on `ERROR`'s clock and reset leaves, buffers taps at their
drivers, legalizes and repairs only the new cells, and routes only the
changed nets ([specification](doc/specification.rst), section Release 1.3).

Both late changes are signed off at the release bars: on a fresh clone of
commit 25c91d5, `make signoff SIGNOFF_GRADES="coyote_txs_eco
coyote_txs_1ghz_eco" SIGNOFF_FLAGS=--release` rebuilt both grades to
releases 1.1's and 1.2's final DEFs byte for byte, made both changes again to
the final DEFs of runs r38 and r37 byte for byte, ended in SIGNOFF PASS at
both levels with every recorded figure equal to `runs/signoff.csv`, and passed
the project's own checks on the same build: 20 of 20 steps in 78 minutes (run
r39). Nothing stands in the pending list. CI passed 20 of 20 steps on a fresh
clone with `HOME` unset in 658 s (run r40, commit 0da14cd) and in 559 s
(run r41, commit 9744ff9).

| Target | Specification | 800 MHz change (`coyote_txs_eco`) | 1 GHz change (`coyote_txs_1ghz_eco`) | Run, commit | Status |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars, the grades' limits | SIGNOFF PASS with `--release`, 30 checks | SIGNOFF PASS with `--release`, 30 checks | r39, 25c91d5; r38, r37 | closed |
| Setup at SS, `func` and `shift` | 1.25 ns and 1.00 ns | +85.4 ps, +940.8 ps (release 1.1: +86.9 ps) | +9.0 ps, +701.1 ps (release 1.2: +10.1 ps) | r38, r37, 6dc3d7e | met |
| Hold at FF | no negative slack; start's figure stands | +11.99 ps (release 1.1: +11.99) | +11.85 ps (release 1.2: +11.84) | r38, r37 | met |
| `[frozen]` | ports, pins, pin order, outline, placement, clock tree kept; each `except` with its reason | kept; 5 swept cells and the new flop (a new clock sink) excepted | the same | r38, r37 | met |
| ECO goals | 0 cells moved, 0 resized, at most 1,000 added | 0, 0, 494 added, 5 removed | 0, 0, 573 added, 5 removed | r38, r37 | met |
| Nets rerouted | recorded | 1,624 | 1,984 | r38, r37 | recorded; neighbours not held (open) |
| Path classes before and after | recorded | reset into gate enables +144.3 to +141.9 ps, flag +73.2 ps (flow) | reset into gate enables +7.0 to +6.7 ps, flag +15.2 ps (flow) | flow of 6dc3d7e; attempts in r33 | recorded |
| Equivalence | `equiv` against the changed RTL's netlist, `rtl` against the changed RTL | both pass | both pass | r38, r37 | met |
| Patch at netlist level | base netlist with the patch equal to the changed RTL's netlist | proved register by register in 10 s, fails on a tied flop | 6 s, fails on a tied flop | r40 (CI), 0da14cd | met |
| Changed units | proved equal to the frozen ones, `read_data[5]` included, new input at 0 | `txs_eligibility` 32 s, `txs_config` under 1 s, each fails on its fault patch | the same RTL | `make change-proofs`; r40 | met |
| Bench on the changed copy | every entry passes within 40 s, 4.00 cycles, 6 cycles | 12 of 12 in 20.7 s, 4.00, 6 | 12 of 12 in 17.2 s, 4.00, 6 | r38, r37 | met |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 by the main bench | 100% of 647 lines and 254 branches; 28 of 30, and 19 of 20 (18 of 20 in r39 and r40) | the same | r37 to r40 | met |
| Bench faults | the new run fails on a planted fault | 6 flag faults and the 10 earlier ones caught | the same bench | r40 (CI) | met |
| Starts | releases 1.1 and 1.2 rebuilt byte for byte | release 1.1's final DEF (MD5 b3df0475...), the change's equal to r38's (eb0f095a...) | release 1.2's (89c0c935...), the change's equal to r37's (72bc6e56...) | r39, 25c91d5 | met |
| Views | abstract equal to release 1.0's, every view reads back | 8 views, 18 files read back; size, origin and 489 pins equal to release 1.0's | the same | r39, 25c91d5 | met |
| Own checks | floorplan and scan check, no 256x128 SRAM, scan shift, four-state reset, SLVT share | 16 of 16 items (chain 3 of 2,769, SLVT 1.1%), none in 31 netlists, 8 of 8 chains, no unknown output | 16 of 16 (chain 0 of 2,769, SLVT 9.8%), none in 31 netlists, 8 of 8 chains, no unknown output | r39, 25c91d5 | met |
| Power on the workload, drop | recorded, drop at most 3% | 48.31 mW, 1.45% (estimates) | 60.54 mW, 1.80% (estimates) | r38, r37 | met |
| CI | passes on a fresh clone with `HOME` unset, about 20 minutes | 20 of 20 steps in 658 s | | r40, 0da14cd | met |

Open items of release 1.3:

- The change routes again only its own new nets and about 310 start nets
  whose pins changed, but the frozen check counts 1,624 and 1,984 nets
  rerouted, so the router also moved wires of other nets. They were not held
  as special wires, and the 1 GHz grade's binding path, `rst_n` into an array
  group gate's enable, lost 1.1 ps in sign-off (run r37). What to try next:
  hold the other nets' wiring in a scratch session from the DEF, and route the
  patch's nets alone.
- The largest clock slew at 800 MHz rose from 23.9 to 32.1 ps at TT, on the
  leaf that took the new flop (limit 60 ps).
- The changed bench took 17 to 22 s of simulation in the sign-offs and 26.9 s
  in CI run r41, beside both flows; the sign-off's limit is 40 s.
- The patch finder pairs nets by simulating both netlists on random values,
  which can pair two nets that differ only under a rare condition; the
  register-by-register proof of the patched netlist (`make check-patch`) and
  the sign-off's `equiv` and `rtl` checks are what close that gap.
- Mutant survivors of the new draw: 20 and 22 (arbiter, unchanged) are
  decided by the project's proofs of release 1.1. Control survivor 105 (a
  doorbell loading the tail of a QP disabled in the same cycle) was proved
  again on the changed `txs_eligibility` (`make mutant-proofs-changed`, 715 s);
  that proof's second step leaves the new output `doorbell_dropped` out, whose
  logic reads no tail register or tail write.
- A lock check of an older release's commit now also wants the late changes'
  limits: at e9af1d6 (release 1.2) it fails only on
  `signoff/coyote_txs_eco.limits.toml` and `signoff/coyote_txs_1ghz_eco.limits.toml`,
  and at f03b23d (release 1.1) on those and the 1 GHz grade's limits. Copying
  the lock's files into such a checkout lets its lock check pass.
- The grades' own release sign-offs stand as runs r13 and r31; release 1.3's
  run rebuilt both grades as the changes' starts, and signed off the late
  changes, not the grades again.

Release 1.3's ECO runs at its release commit 25c91d5 (and up to 04eead3),
where `make GRADE=coyote_txs_eco` builds the 800 MHz late change on the grade's
database. From release 1.5 the same make call lays the level out afresh
(section [Release 1.5](#release-15-mended-event-order-data-length-and-reads)).

## Release 1.2: the 1 GHz grade

![Routed layout of coyote_txs, 1 GHz grade](doc/images/layout_1ghz.png)

Routed layout of the 1 GHz grade, run r27 (commit 7844fe0), supply wires
hidden.

Release 1.2 adds `coyote_txs_1ghz`, a speed grade of the same block for a chip
that clocks its NIC pipeline at 1 GHz (250 million descriptors a second). It
is the same RTL (frozen at 941da05), bench and reference model, in release
1.0's outline with the same pins, pin order and abstract, closed at a 1.0 ns
core clock with its own constraints, layout settings, sign-off configuration
and hand-off views. The 800 MHz grade stays as release 1.1 built it: the RTL
did not change, and rebuilt from main its final DEF equals release 1.1's byte
for byte (MD5 b3df04757511d4cdfda0a1633e287b39, runs r23, r29 and r31).

The 1 GHz grade is signed off at the release bars: on a fresh clone of commit
e9af1d6, `make signoff SIGNOFF_GRADES=coyote_txs_1ghz SIGNOFF_FLAGS=--release`
rebuilt the grade to run r27's final DEF byte for byte (MD5
89c0c935d54899174995ffbeac62d4fe), ended in SIGNOFF PASS with every recorded
figure equal to `runs/signoff.csv`, and the project's own checks passed on the
same build (run r31). Nothing stands in the pending list. CI passed 12 of 12
steps on a fresh clone with `HOME` unset (run r32).

| Target | Specification | 1 GHz grade, measured | Run, commit | Status | 800 MHz grade (run r10) |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.00 ns | WNS +10.1 ps (`func`), +699.7 ps (`shift`) | r28, 2c1d9c6 | met | +86.9 ps at 1.25 ns |
| Doorbell clock | 2.0 ns, 800 ps in and out | met within the `func` WNS above | r28, 2c1d9c6 | met | met |
| Scan shift | 10 ns in `shift` | met, +699.7 ps at SS (the crossings' 1.0 ns bound binds) | r28, 2c1d9c6 | met | +941.9 ps |
| Hold at FF, TT and SS | no negative slack, repaired to 12 ps at FF | +11.8 ps at FF (11.84 ps; the flow reads +12.0 ps), +19.1 at TT, +32.0 at SS | r28, 2c1d9c6 | met | +12.0 ps |
| Uncertainty | 35 ps setup, 8 ps hold | in the SDC of both modes | r28, 2c1d9c6 | met | the same |
| Input delay of `evt_valid`, `evt_data`, `desc_ready`, `rst_n` | 560 ps | every path meets it; worst class at the final stage `desc_ready` +13.9 ps, `rst_n` into a gate's enable +7.0 ps | r27, r28 | met | the same budget |
| Output delay of `desc_valid`, `desc_data`, `evt_ready`, `evt_credit`, `elig_*` | 625 ps | every path meets it, output setup +98.0 ps at SS | r28, 2c1d9c6 | met | the same budget |
| Longest bound on a crossing | 1.00 ns | 1.0 ns in both modes | r28, 2c1d9c6 | met | 1.25 ns |
| Clock slew at TT, port skew | 60 ps, 50 ps | 24.4 ps, 25.0 ps | r28, 2c1d9c6 | met | 23.9 ps, 24.8 ps |
| Static IR drop, 3.75 mW for each SRAM | at most 3% per rail | 1.80% (12.6 mV) on VDD, 1.07% on VSS | r28, 2c1d9c6 | met, estimate (typical-only SRAM view) | 1.45% at 3 mW each |
| SLVT share | at most 28% of cells | 9.9% after routing (8,889 of 90,091 cells); 9.4% at placement | r31 own checks; r27 | met | 1.1% |
| Signal layers | M1 to M7, M8 and M9 power | signals on M2 to M7, power pins on M9 | r28, 2c1d9c6 | met | the same |
| Outline | die and core of release 1.0, abstract's size, origin and pins equal | 37,305 um2, release 1.0's die and core; abstract's size, origin and 489 pins equal to release 1.0's | r28; r31 own checks | met | the same |
| Throughput, latency | at most 4.0 cycles per descriptor, 6 cycles event to eligible | 4.00, 6 (bench at `+period_ns=1.0`) | r28, 2c1d9c6 | met in RTL simulation | 4.00, 6 |
| Cells | 100,000 planned, at most 150,000 synthesized | 74,863 at synthesis, 90,091 placed after routing | r28, 2c1d9c6 | met | 74,380, 88,825 |
| Testbench, coverage, mutants | every run passes within 40 s, 90% lines and branches, 26 of 30 and 14 of 20 by the main bench | 12 of 12 entries in 22.4 s, 100% of 641 lines and 252 branches, 28 of 30 and 18 of 20 | r28, 2c1d9c6 | met | the same draw |
| Power on the workload at TT | recorded | 60.5 mW, of which the SRAMs 53.0 (estimate) and the standard cells 7.48 | r28, 2c1d9c6 | recorded, estimate | 48.3 mW, 5.62 |
| Hand-off views | every view reads back | 8 views and 18 files read back | r31 own checks | met | the same |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS with `--release`, 29 checks passed; the whole run before it passed 28 | r31, e9af1d6; r28 | closed | closed (r13) |

How the grade was closed: the first layout at 1 GHz (r14) stopped at global
routing at -58 ps, the reset into the clock gates' enables failing at 312 of
352 gates. The fixes, each in its run record: a planned reset tree and SLVT
buffers (r15), constraints read on each stage's wires (r16), gates sized by
their sinks (r17), and the gates' lead on the reset given to synthesis (r26),
which closed it. Attempts that did not help are recorded too (r18 to r22,
r24).

Open items of the 1 GHz grade:

- The setup margin is 10.1 ps at SS, on `rst_n` into an array group gate's
  enable: the gates' clock pins lead their registers by about 185 ps, and the
  reset's class is the one that binds. What to try next, if a later layout
  loses the margin: bring the reset into the gates' enables through fewer
  cells in the RTL's own terms, which needs a proof against release 1.1 and
  a new 800 MHz layout.
- Hold at FF reads +11.84 ps in the sign-off, where the flow repairs to 12 ps.
- The flow's own drop analysis, on its default activity, reads 3.16% on VDD at
  SS on the final layout (run r27) and prints that it is over 3%; the
  sign-off's analysis on the workload reads 1.80%. The flow's figure does not
  stop it.
- The grade carries the 800 MHz grade's open items on the reset (4 `db_clk`
  cycles with no margin at power-up), the SPEF (one extraction for rcmax and
  rcmin), the typical-only SRAM view and the chip-level router run.

Each grade builds alone: `make GRADE=coyote_txs_1ghz` builds the 1 GHz grade
to GDS in `build/coyote_txs_1ghz/`, `make GRADE=coyote_txs_1ghz views` its
views, and `make signoff SIGNOFF_GRADES=coyote_txs_1ghz` rebuilds and signs
off that grade alone; `make` and `make signoff` with no grade take the
800 MHz grade and both grades.

## Targets and measured results of the 800 MHz grade (release 1.1)

Release 1.1 is signed off at the release bars: on a fresh clone of commit
f03b23d, `make signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS and the
project's own checks passed on the same build (run r13). At a release only
the main bench counts in the mutant check, and with its ten directed runs it
catches 28 of the 30 mutants and 18 of the 20 in control logic. Nothing
stands in the pending list.

Runs r10 to r13 made the same final layout, byte for byte, with the same
sign-off figures, and the table names the run that made each figure first.
Release 1.2's scripts rebuild that layout byte for byte (runs r23, r29 and
r31).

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

Release 1.6 is the commit that records the compact derivative's second release run of run r51, the last of those after d4e14ca
(section [Release 1.6](#release-16-grants-made-up-for-one-streaming-qp)). It
changes the arbiter in the three levels with release 1.5's function and lays
them out afresh; the frozen grades stay as releases 1.1 and 1.2 built them
(their clock tree and ECO stages ran again in run r51 and gave the same
databases). What changed besides the levels' own files:

- `eco/rtl_pacing.patch` and `eco/tb_pacing.patch`, applied after release
  1.5's patches, with the bench run `stream_beside_acks` and two planted
  faults.
- The reset tree walks through clock inverters where a level sets
  `reset_tree_through_clock_inverters`, and the clock tree stage stops when
  the walk reaches no clock gate enable.
- The ECO stage can give a first round to power (`eco_recover_power`,
  `eco_recover_margin`), which only the compact derivative sets; the
  derivative also takes wider leaf clusters, and its power trials are
  `FLOOR_TRIAL` settings that run to the final stage.
- The change proofs take several new ports of a unit.

Release 1.5 is commit 2174eaa; the commit after it changes only this README. It mends four points of the function
in the three levels with release 1.3's function and lays them out afresh
(section [Release 1.5](#release-15-mended-event-order-data-length-and-reads));
the frozen grades stay as releases 1.1 and 1.2 built them (final DEFs
rebuilt byte for byte in run r47). What changed besides the levels' own
files:

- `eco/rtl_mend.patch`, `eco/model_mend.patch` and `eco/tb_mend.patch`,
  applied after release 1.3's patches, with four bench runs and six planted
  faults of the mends.
- The late-change levels run their grade's stages on the changed copy; the
  Makefile loses release 1.3's ECO rules, whose scripts stay and run at
  04eead3. The views compare the abstract pin by pin unless a level has its
  own outline.
- CI runs both levels' early sign-off on their synthesized netlists, with no
  patch proof (20 steps).
- The interface, specification, integration notes, model-checking document
  and design review state the mended rules and ten points they left open.

Release 1.4 is commit 68e7705. It adds the compact derivative
`coyote_txs_compact` (section
[Release 1.4](#release-14-the-compact-derivative)) and leaves both grades and
both late changes as releases 1.1 to 1.3 built them (final DEFs rebuilt byte
for byte in run r43). What changed besides the level's own files:

- The placement stage makes spare groups where a level sets a spare grid,
  and the scan stitching puts each spare flop behind its nearest flop.
- The floorplan check reads a level's own targets (outline, aspect, start
  bound, spare groups, area, reach and flops) where the level has them, with
  fault runs for each.
- The views compare a derivative's pins with release 1.0's by edge and order
  on its own outline; the supply feed script takes another die height.
- Floorplan trials stop after global routing in folders of their own, with
  congestion maps, pictures and `make unit-regions`.
- CI adds the derivative's flow through placement, its floorplan check and
  faults, and its early run (24 steps); `make signoff` takes all five levels.

The commits after 68e7705 change only documents and run records.

Release 1.3 is commit 25c91d5. It adds the late-change levels
`coyote_txs_eco` and `coyote_txs_1ghz_eco` (section
[Release 1.3](#release-13-the-dropped-doorbell-flag-a-late-change-on-both-grades)) and
leaves both grades as releases 1.1 and 1.2 built them. What changed besides
the levels' own files:

- `make eco-src` and the patches in `eco/`; the functional patch finder and
  the ECO stage; `make check-patch`, `change-proofs` and `change-map`.
- The bench-fault script takes another design description, and the floorplan
  check and the views take a late change's pin order from its grade.
- CI runs the function checks on the changed copy and checks each patch at
  netlist level (20 steps), and `make signoff` goes on to the late changes.

Release 1.2 is commit e9af1d6. It adds the 1 GHz grade (section
[Release 1.2](#release-12-the-1-ghz-grade)) and leaves the 800 MHz grade as
release 1.1 built it. What changed besides the grade's own files:

- The layout stages run from shared scripts in `flow/stages/`, each grade with
  its own settings in `flow/GRADE/`; the 800 MHz grade's settings keep
  release 1.1's flow, and its rebuild gives release 1.1's final DEF byte for
  byte.
- Each stage reports its setup endpoints by path class (reset to gate enables
  and to registers, input and output ports, SRAM reads, arbiter, P2 to P3,
  others).
- The floorplan check follows scan chains through clock inverters, which
  repair used on one of the 1 GHz grade's chains.
- CI also runs the 1 GHz grade's design check, flow to placement, floorplan
  and scan check and early sign-off; `make signoff` rebuilds and signs off
  both grades.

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
of both grades, the reference model and the testbench as it has grown. A lock
check of an older release's commit compares those files with the commit's:
at f03b23d (release 1.1) it fails only because that commit has no
`signoff/coyote_txs_1ghz.limits.toml`, and at a02b2a3 also because its
testbench is release 1.0's; the limits of the 800 MHz grade and the reference
model equal theirs. Copying the lock's files into such a checkout before a
run lets its lock check pass. To rebuild it, check out that commit in a fresh
clone beside this one, link `build/` to an empty folder and run `make signoff
SIGNOFF_FLAGS=--release`, which rebuilt it in 70 minutes with SIGNOFF PASS in
run r07, with release 1.0's own bench.

## Test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks once, on the changed copy of the RTL, model and bench
(`GRADE=coyote_txs_eco`), and only the lock and design checks on the two
frozen grades, whose RTL, bench and model cannot change. Beside them it runs
the proofs of release 1.3's changed units, the bench's planted-fault runs on
the changed copy, the early sign-off of both levels laid out from the changed
copy on their synthesized netlists, and both frozen grades' flows through
placement. After each placement, side by side: the floorplan and scan check
(with its fault runs and the netlist search for 256x128 SRAMs at 800 MHz),
the equivalence proof of the placed netlist against the RTL at 800 MHz, and
an early sign-off run on the placed DEF. For the compact derivative it runs
the flow through placement, then its floorplan check with its fault runs, and
its early sign-off run on the placed DEF. Each step logs into `build/ci`, and
the run ends with a line `N passed, N failed` over 20 steps. The last CI run, on a fresh clone of commit
cab69ac with `HOME` unset, passed 19 of 20 steps in 1,987 s beside a whole
sign-off and layouts on the same machine (run r52): `change-proofs` failed on
the eligibility array's new outputs, which commit d4e14ca leaves out of the
proof, and no whole CI run followed. The run before it, on commit 87a6b69,
passed 20 of 20 in 1,537 s (run r49).

`make` builds the 800 MHz grade's layout to GDS, `make
GRADE=coyote_txs_1ghz` the 1 GHz grade's, `make GRADE=coyote_txs_eco` or
`GRADE=coyote_txs_1ghz_eco` a grade laid out from the changed copy, and `make
GRADE=coyote_txs_compact` the compact derivative. `make signoff` rebuilds the
five levels one after the other, and for each runs the whole
sign-off (with `SIGNOFF_FLAGS=--record` it rewrites `runs/signoff.csv`, with
`--release` it applies the release bars), builds and reads back the views,
compares the abstract with release 1.0's (for the derivative, its pins by
edge and order on its own outline), and runs the project's own checks
(floorplan check on the final DEF, netlist search, scan shift and four-state
reset simulations of the final netlist, and their fault runs). `SIGNOFF_GRADES` takes one
level or a list of them, such as `make signoff SIGNOFF_GRADES=coyote_txs_compact`.
Outside CI,
`make bench` runs the testbench in the simulator, `make bench-faults` the
bench's directed runs on their planted RTL faults (also in CI), `make model`
the protocol models, `make
mutant-proofs` the proofs of the surviving mutants, `make release-proofs` the
proofs of the changed units against release 1.0, `make change-proofs` the
proofs of release 1.3's changed units against the frozen ones, `make power-split` the
split of the last sign-off run's power by unit and group, and `make
unit-regions` where each unit's registers stand on the final layout.

## Hand-off views

`make views` writes the views from the final database into
`build/coyote_txs/views`, and `make GRADE=coyote_txs_1ghz views` the 1 GHz
grade's into `build/coyote_txs_1ghz/views`, and each other level's into its
own build folder, under the same file names: the GDS with the SRAMs as empty cells, the LEF
abstract, Liberty views of the `func` mode at SS, TT and FF and of the `shift`
mode at SS and FF, the netlist without physical cells, the SPEF for the
maximum and minimum RC corners, the SDC of each mode as signed off and as the
timer resolved it on the layout at SS and FF, and the pin order. It then reads
the abstract, each Liberty view and the netlist back into the timer, prints
their pins, arcs and worst slacks, fails on any view that it can't read, and
fails when the abstract's size, origin or pins differ from release 1.0's; for
the compact derivative, when a pin's name, direction, layer, edge or order
differs, or the abstract's size and origin differ from its own outline.
`make view-faults` shows these checks failing on broken views. The
[integration notes](doc/integration.rst) say what each view is for and what
changed for the chip in each release.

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
- [Floorplan of the compact derivative](doc/floorplan_compact.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
