# Gimbal-FRM

Gimbal-FRM is a four-port per-flow TCP rate meter for the congestion-telemetry stage of a DPU. Each of four 400GbE ports sends a 128-bit descriptor stream, and the block keeps 1,024 flow records per port with the smoothed rate, sequence high-water mark, last arrival, retransmit count and smoothed RTT. It raises loss, rate-crossing and RTT-excursion events onto one 64-bit record stream, totals bytes and losses per tenant, and answers configuration packets that arrive in-band on port 0. It runs at 1.19 GHz (0.840 ns) in ASAP7 and is built as two levels: the slice `frm_slice`, hardened once and placed four times, and the top `gimbal_frm` with its own SRAMs, TAP, MBIST and scan.

![The top of run T25: four slices in a row, the six memories upright along the north edge, the top's own cells in blue in the north band, the channels and the south band, with signal routing on M1 to M7 and no supply mesh](runs/pictures/gimbal_frm_t25.png)

**Release 1.1** is commit c0051bf. Its results are those of one `make signoff` and then `make handoff` from an empty build folder on that commit, and `signoff run --release` at both levels on the same commit (runs S11 and T25, record "S11 and T25: the release 1.1 rebuild"). The commits after it up to 4ceafc6 add only records and documents, and release 1.1 is built from its own commit. **Release 1.0** is commit 311defd, built by the flow of commit 169351a (runs S09 and T23, record "S09 and T23: the release rebuild"); it stays buildable from its commit. **RTL freeze: commit b7728ca.**

Since release 1.0:

* Each slice's `scan_en` pin has a driver of its own beside it, placed by a sixth ECO round at the top. The slices' pins saw 44 to 171 ps of transition at SS on T23 and see 15 to 23 ps on T25.
* The slice boundary contract (the Gimbal-FRM specification, section Slice boundary) gives every group of slice inputs, `clk` included, an edge range at each corner. The slice's mode views are written at its ends, and `make slice-boundary`, part of `make signoff`, fails the final top on any slice pin outside it.
* Every timing view of both levels has a min view beside it with the early clock-to-output, and the integration notes, section Timing views, name the file that chip timing reads for setup and the one it reads for hold in each mode and corner.
* `make view-check-top` checks the min views too. The capture views' `scan_en` setup, 18.1 ps short of flat timing in release 1.0, now lies 4.9 ps above it at SS and 2.1 ps at FF, every sampled early clock-to-output lies at or below flat timing and within 25 ps of it, and `view_check_top` has left `signoff/pending`.

On main since release 1.1, not yet released:

* Each descriptor takes every field of the configuration registers once, at the slice's address stage, and carries it down the pipeline, so that a register write racing traffic gives it either the old or the new value of every field. The bench's `config_race` run races each of these writes against one flow per port on every edge around it.
* The TAP writes the instruction on the falling `tck` edge in Update-IR and the MBIST start register on the falling edge in Update-DR, as IEEE 1149.1 asks. The bench's `tap_update` run counts the ports' close and reopen from that edge at two `tck` periods.
* The top's sign-off sources feed each bump only on the M9 straps of its net that lie wholly under its pad, where 112 of release 1.1's 336 VDD points lay outside their pads. On those points alone (224 on VDD) T32's routed base dropped 2.14% on VDD against the top's 2.0%, at a clock buffer at the end of rows that ran 10.6 um past their last VDD stack beside event memory 1. The M8 and M9 mesh now has nine pairs to a bump pitch, so that every pad covers three straps of its own net (336 points on each net), and `flow/gimbal_frm/row_end_straps.tcl` adds an M7 strap wherever rows end more than 5.4 um past their net's last stack (14 straps). On T32's base with both, VDD read 1.53% and VSS 1.88% (record "T32: IR drop at the pads and at the rows' ends"); no routed top with them has been signed off yet. The integration notes describe the mesh as built, and `make power-sources-check` holds the sources to it.
* The interface and the specification state edge counts after asynchronous events, the TAP's update edges, which drops a `DROPSN` read counts, the edges of a port's error register and a tenant unit's response FIFO, and when port 0 closes for tenant responses.
* The slice was laid out again with the new pipeline (run S14, record "S13, S14 and T30: configuration writes, the TAP's update edge and the feeds"). Its whole `signoff` run ends SIGNOFF PASS, with setup +27.2 ps at SS, hold +10.0 ps at FF and 13,552 cells at synthesis, and `runs/signoff.csv` holds its figures. Its ECO round now routes again in a new openroad run when the detailed route stops on a pin without an access point, as the top's rounds do. No top with these changes has yet reached a sign-off run; T32, on the tree of T30, reached its third ECO round (below).
* The flow runs at 14 threads at both levels (`NUM_CORES` in the Makefile), where release 1.1 ran at 8.
* The top's global-route stage repairs setup alone; hold is repaired after the tree and in the first ECO round, on the extracted layout (`flow/gimbal_frm/route_layers.tcl`). On T30's tree the global route then leaves 3,367 hold buffers, 6.7% of the cell area, where the stage's own hold repair had left 5,496 (10.4%), and the base's detailed route ends clean after 31 iterations, where it had held its last violations under the M7 straps of the south band for over an hour (runs T31 and T32, record "S15, T31 to T33: the release 1.2 rebuild stopped, and the south band").
* With hold left to the ECO rounds, T32's first round routed to hold misses at sign-off of up to 14.0 ps at FF. The second round now repairs hold as well as setup and slew, and the third setup as well as slew, on the extracted parasitics of the round before. On T32 the second round inserted 245 hold buffers, and after the third every sign-off timing check passed, with setup +5.3 ps and hold +4.2 ps (`signoff run --only slack`; record "T32: the ECO rounds and the top's hold"). Each round also takes up, before it routes, the nets that stopped the round before it at a pin without an access point: `u_reset.close_history[1]/SE` stopped each of T32's first three rounds.
* A whole `signoff run` on T32's fifth ECO round passed 26 checks, among them slack, DRC and LVS, and failed `electrical` on slew: 7 pins over 0.32 ns at SS, the worst `u_link3.mbist_fail[1]$_DFF_P_/D` at 0.430 ns, each behind a long routed wire across a slice that no driver size mends (record "T32: the ECO rounds and the top's hold"). A top net crosses a slice only on M7, which runs north-south, so these nets run round the slices through the bands. The fourth ECO round now puts a repeater at the middle of each such net's routed path, off the macros, and moves the loads past it behind it (`flow/gimbal_frm/slew_drivers.tcl`). A round with it on T32's fifth put 6 repeaters and routed clean, and sign-off's `electrical` then passed with the worst slew at 0.318 ns at SS, and `slack` with setup +5.3 ps and hold +4.2 ps.
* T32's sixth round failed our slice boundary check at every corner: 13 slice pins over the contract's upper ends (the worst `u_slice3/desc_data[120]` at 323.9 ps at SS against 320) and the clock pins of two slices under its floor (30.7 ps at SS against 45, from the tree's BUFx12 beside the pin). The slew step now also holds every slice pin to the contract, by size or by a repeater, and runs again in the sixth round after the slice drivers; the sixth round repairs hold, and a seventh round repairs hold alone on the sixth's parasitics. The contract's clock floor is 10% under the current tree's sharpest edge: 25, 20 and 15 ps at SS, TT and FF (the Gimbal-FRM specification, section Slice boundary). On T32, rounds run by hand in that way gave a top that passes the slice boundary check at every corner and sign-off's `electrical` and `slack` (setup +5.4 ps, hold +3.9 ps); the record is "T32: slew repeaters, the slice boundary and flat timing".
* Our flat timing of both levels then failed on T32: hold at FF across the slice boundary by 4.6 ps, because the slice's flow views take an ideal clock and the late clock-to-output alone, and port setup by 14.6 ps, because read flat the slices' registers moved the mean clock arrival from which the ports are timed. The ECO rounds now repair hold with a hold uncertainty at each slice's `clk` pin that grows with the edge the routed top gives it, and an early derate on the slices' arcs (`flow/gimbal_frm/slice_hold_margins.tcl`); flat timing takes the ports' register from the top's own registers, as the top's own timing does. A hold round with the margins on T32 put 127 hold buffers, and flat timing then passed in every mode and corner (setup +5.1 ps, hold +4.9 ps), as did the slice boundary check and sign-off's `electrical` and `slack` (same record). A whole `signoff run` on that round passed 27 checks and failed the listed die-area goal, `ir`, which cannot run on T32's old mesh with the new sources, and `record`, for the trial's name.
* Release 1.2 is not built. Rebuilds of 96f5c20, 91884ca, 1692ec7, 7725c0d and 5af7cf6 were stopped before the top's sign-off. The rebuild of 712b535, from a fresh clone into an empty build folder at 14 threads, finished the slice (run S16), whose `signoff run --release` ends SIGNOFF PASS with S14's figures. The top (run T34) reached its first ECO round, whose detailed route held its last 2 violations through its stubborn-tile iterations at about 14.5 minutes each, and was stopped there. The one marker that the top's base route held through all its iterations, as T31's and T33's did, is a via from the top M2 track of the rowless strip under a slice, whose M3 landing lies 13 nm from the slice's M3 obstruction; an M3 keep-out over those strips, added after global route (run T34b, `flow/gimbal_frm/slice_edge_keepout.tcl`, not in the flow), routed worse (record "S16 and T34: the release 1.2 rebuild of 712b535, to the first ECO round"). T32's rounds were run by hand, each by the stock flow's `run` target with the ECO scripts of commit 1692ec7, 7725c0d or 5af7cf6 and the settings that their records give, which are those of the rounds' make rules; the short shell wrapper that ran them, and T33's trial blockage script, are not in the tree.
* The top's flow, its constraints and the slice boundary contract are otherwise those of release 1.1. The changes towards fewer hold buffers that followed it (runs S12 and T26 to T29, record "S12, T26 to T29: the top's hold buffers at their causes") reached no sign-off and stay buildable from commit f619cd9.

The design is not signed off.

* The slice `frm_slice` is signed off. Its whole `signoff` run ends SIGNOFF PASS (S11), and so does its `signoff run --release`.
* The top `gimbal_frm` passes every check of `signoff` except its outline goal, so its run ends SIGNOFF OPEN with that goal as the only open item (T25), and its `signoff run --release` ends SIGNOFF FAIL on it. Its die is 62,494.1 um2 against at most 49,400 um2.
* The top misses its own utilization target: 16.8% at placement, 18.8% after the tree and 19.9% routed, against 50% (review R11). Our floorplan check fails on it.
* The floorplan cannot reach either figure. Four slices in a row fix the die's width, and at 2:1 its height, and even abutted slices would leave the top's cells at 22.1%. The derivation is in the Gimbal-FRM specification, section Floorplan, and both items are listed in `signoff/pending` as missed after three attempts.
* The views are models. Every slice instance reads one slice view, written at the contract's ends, so the late clock-to-output of `scan_out` lies up to 11.3 ps above flat timing; the top was built and is signed off on the slice's flow views, which keep a driving cell on every input and an ideal clock, and our flat timing of both levels covers what they leave out. The integration notes list every difference.

The documents are in `doc/`: the Gimbal-FRM specification, the interface description with every port and register, the design review table, the integration notes and the test-access note. Every run behind a figure below has a record in `runs/`, which also holds the table of runs.

## Targets against measured results

Figures name their run (records in `runs/`). S11 and T25 are the release 1.1 rebuild: `make signoff` from an empty build folder on commit c0051bf, with 8 flow threads. S11's figures equal those of S09, release 1.0's slice. T25 is T23's top with the sixth ECO round, which placed the four slice drivers and one repair buffer: setup at SS moved from +2.6 to +2.5 ps and the routed cells from 27,380 to 27,385, and every other figure below is T23's. Bench, coverage and mutant figures are those of the whole sign-off runs, and CI repeats them.

| Target | Required | Slice `frm_slice` | Top `gimbal_frm` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (S11; `--release` passes too) | **SIGNOFF OPEN** (T25): the outline goal only; `--release` fails on it |
| Clock | 0.840 ns (1.19 GHz), setup met at SS in every mode | +24.0 ps, all four modes (S11) | +2.5 ps at SS in `func` and `bist`, +405.8 ps in `shift` and `capture` (T25); flat across both levels +7.2 ps |
| Hold | met at SS and FF | +9.6 ps at FF (S11) | +1.2 ps at FF (T25); flat +0.9 ps, across a slice's edge |
| Uncertainty, derates | 25 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | sign-off `sdc` passes (S11) | sign-off `sdc` passes (T25) |
| Port budgets | 380 ps descriptors, 460 ps records, 40% test ports | `sdc` passes; port registers 23.8 ps from the mean arrival at SS against 42 (S11) | `sdc` passes; port registers 23.0 ps from the mean at SS against 42 (T25) |
| Throughput | 595 Mpps per port | 595.24 Mpps, slowest port (S11) | 595.24 Mpps (T25) |
| Latency | at most 13 cycles, descriptor to record | 12 cycles (S11) | 12 cycles (T25) |
| Utilization | 52% slice, 50% top | 52.6% at placement, 57.4% routed (S11) | **16.8%** at placement, 18.8% after the tree, 19.9% routed (T25), a miss |
| Outline | the utilization's outline; top about 2:1 | 79.974 x 120.15 um, 9,608.9 um2 against at most 9,660 (S11) | 354.456 x 176.31 um, 2.01:1, **62,494.1 um2** against at most 49,400, a miss (T25) |
| Channels between slices | at most 12 um | | 9.02, 9.02, 8.97 um (T25) |
| SLVT | at most 25% of cells | 21.6% routed (S11) | 9.7% routed (T25) |
| Hold buffers | under 10% of cell area | 2.7% routed (S11) | 9.6% routed, 4,888 buffers (T25) |
| Static IR drop | 3% at 1.25 x peak: 0.4% slice, 2.0% top at peak | 0.395% on the traffic run, the peak (S11) | 1.94% (VSS) and 1.53% (VDD) on the traffic run at 114.8 mW with the slices' runs; traffic is the peak, against 113.7 mW for MBIST (T25) |
| Macro power | 3.0, 1.8, 1.6 mW per 256x128, 256x64, 128x64 | 3.35 to 3.38 mW per bank from Liberty, nothing added (S11) | 6.53 mW per event memory (128x64) and 3.35 mW per tenant memory (256x64) from Liberty, nothing added (T25) |
| Scan | 40 chains, within 5%, lockups at clock-tree crossings | 10 of 249 to 250 flops (S11) | 40 of 345 to 347 flops with the slices' chains, flushed on the final netlists; 626 lockup latches, no clock change without one (T25) |
| MBIST | March C- at speed on all 22 macros, pass/fail and first failing address | bench passes (S11) | bench and gate simulation pass (T25) |
| Cells | corrected to about 13,000 per slice (planned 27,000), top about 18,000 | 13,151 at synthesis, 14,559 routed (S11) | 20,220 at synthesis, 27,385 routed (T25) |
| Macros | 22 | 4 per slice (S11) | 6 of its own and 16 in the slices (T25) |
| Mutants | 85% of 30 drawn, 70% of 20 in control | 29 of 30, 20 of 20 (S11) | 27 of 30, 20 of 20; the three left change no output (see below) (T25) |
| Coverage | 90% of lines and branches | 100% and 98.6% (S11) | 99.8% and 99.1% (T25) |
| DRC, LVS | no marker beyond a stock block's | both pass (S11) | both pass, and the router left no marker (T25) |

Open items are listed in `signoff/pending`, one row each with its figure and reason. The bench's MBIST abort run enters MBIST for one cycle and for two (``scan_mode`` low with the start set), each in both phases of steady streams on all four ports. It checks that no record from before the entry reaches ``rec_data`` and that the tenant totals read zero afterwards. The top's three surviving mutants change no output. Bit 28 of the forwarding window's period select is never 1, because the decay register is clamped to 26. The MBIST control's `armed` flag is read in no state where the mutant changes it, since the mutant only keeps it set in the first CLEAR cycle. `make proof-armed` proves by k-induction that the control and this mutant give the same outputs after reset, and `make proof-armed-fails` shows the same proof failing on a mutant that does change them. Without its reset, the merge's event ready can differ only while the top is in reset. Whatever the merge then takes from a slice is lost, because its capture registers are still reset, and since commit 0052269 the top's reset lasts until the slices are in reset themselves.

## Building and checking

The project needs these tools on `PATH`: the sign-off command `signoff` (1.6d; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11. The ASAP7 platform of OpenROAD-flow-scripts provides the cells and the fakeram views; nothing of it is copied here.

The test command, which `.ci/run` calls, is

    make ci

It checks that the committed bench vectors are what the model writes, runs `signoff` on both levels for the lock, the design description, the bench, coverage and mutants, places the slice and runs `signoff --early` on it, measures the slice floorplan and scan chains, flushes the slice's chains, runs the four-state check, and synthesises the top for its own `--early` run. Each of our own checks is also run once on a bad input, where it must fail.

| Target | What it does |
|---|---|
| `make cases` | writes the bench vectors in `tests/cases/` from the reference model |
| `make test` | `signoff` on both levels: lock, design, bench, coverage, mutants |
| `make slice-place`, `make slice`, `make slice-views` | slice to placement, to GDS, and its views for the top |
| `make slice-eco` | the scripted ECO stage on the routed slice, which `make slice-views` runs first |
| `make top-place`, `make top` | top to placement and to GDS on the slice's views, with the scripted ECO rounds on the routed base (`TOP_ECO=0` stops at the base) |
| `make top-power-sources` | writes the bump feed points that the top's sign-off configuration includes |
| `make power-peak` | sign-off's power check on the traffic and the MBIST run of each level, and the level's workload against the higher |
| `make signoff` | every level from a clean build to GDS, then `signoff` and our own checks |
| `make handoff` | GDS, LEF, Liberty by mode and corner, netlists, SPEF, SDC by mode, pin and chain order in `build/handoff/` |
| `make view-check-top` | each of the top's functional and capture views and their min views against flat timing of the same layout at a sample of ports, at SS and FF |
| `make slice-boundary` | the transition at every input pin of each slice in the final top, by pin group, against the slice boundary contract at SS, TT and FF |
| `make hold-buffers-top` | the top's hold buffers by the endpoints they serve, at FF |
| `make proof-armed` | the k-induction proof that the top's surviving mutant of the MBIST control changes no output |

Our own checks cover what `signoff` leaves to the project, and each is seen to fail on a bad input: `make floorplan-slice` and `floorplan-top` (utilization by the specification's definitions, channels, SLVT, hold buffers, pin sides, macro orientation, routing layers, chain lengths and lockup latches), `make scan-flush-slice` and `scan-flush-top` (shift through every chain), `make scan-paths` and `scan-paths-top` (every scan_in reaches only SI pins and every SE pin hangs on scan_en, the proof behind the functional modes' false paths on SI pins), `make xcheck` (four-state simulation in Icarus, no control output unknown after reset), `make flat-timing` and `clock-levels` (both levels timed flat, clock insertion by level), `make macro-power` (each macro against the requirement's figure) `make power-peak` (each level's power workload against the higher of its two runs), `make handoff-chains` (every chain traced through both final databases), `make slice-boundary` (the transition at every slice pin of the final top against the slice boundary contract, at SS, TT and FF), `make power-sources-check` (every bump's pad over at least two whole straps of its own net on M8 and M9, and every committed feed point inside its bump's pad on such a strap), `make view-check-top` and `make hold-buffers-top`. No item of `signoff` itself is listed as a fault of the tool.

In `shift`, where `scan_en` is held at 1, OpenSTA passes no clock edge through a clock gate, so our flat timing and any view written in that mode leave the flops behind clock gates untimed. The `capture` mode leaves `scan_en` free and times the same shift paths at the same 10 ns, so the flat timing's `capture` rows and the capture views stand in for shift. `signoff` times shift itself.

To rebuild release 1.1, run `make signoff` from a clean checkout of commit c0051bf and then `make handoff`. On this machine (15 cores, 8 flow threads) `make signoff` took 4 hours 52 minutes: 46 minutes for the slice and its views, an hour for the top's routed base, 2 hours 22 minutes for its six ECO rounds and 33 minutes for sign-off and our own checks. `make handoff` then took 15 minutes. `make signoff` ends with our own checks, and `floorplan-top` fails there on the top's utilization, as listed. Release 1.0 is rebuilt the same way from commit 311defd; its `make signoff` took 4 hours 34 minutes, with five ECO rounds.

`build/` holds every result and is never committed. A build folder kept from an earlier checkout is judged by content: each time the Makefile is read, `scripts/content_dates.py` gives each committed file whose content the folder's record holds the date recorded with it, so that only the stages behind a changed file are redone.
