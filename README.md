# Gimbal-FRM

Gimbal-FRM is a four-port per-flow TCP rate meter for the congestion-telemetry stage of a DPU. Each of four 400GbE ports sends a 128-bit descriptor stream, and the block keeps 1,024 flow records per port with the smoothed rate, sequence high-water mark, last arrival, retransmit count and smoothed RTT. It raises loss, rate-crossing and RTT-excursion events onto one 64-bit record stream, totals bytes and losses per tenant, and answers configuration packets that arrive in-band on port 0. It runs at 1.19 GHz (0.840 ns) in ASAP7 and is built as two levels: the slice `frm_slice`, hardened once and placed four times, and the top `gimbal_frm` with its own SRAMs, TAP, MBIST and scan.

![The top of run T22: four slices in a row, the six memories upright along the north edge, the top's own cells in blue in the north band, the channels and the south band, with signal routing on M1 to M7 and no supply mesh](runs/pictures/gimbal_frm_t22.png)

Both levels are signed off. The slice `frm_slice` passes its whole `signoff` run (SIGNOFF PASS, run S05 on commit 7389ceb, repeated as S07 from an empty build folder on commit ba55270, and as S08 on commit 07e91b6, whose bench reads the decoder RTL of 98dfc7b). The top `gimbal_frm` passes its whole run on run T22 (commit de73964): SIGNOFF PASS with 29 checks, setup +2.6 ps at SS and hold +1.2 ps at FF, on its routed base and five scripted ECO rounds (record "T15 to T22"). One target of the top stays open in `signoff/pending`, because our own measure misses it and sign-off does not judge it: its own utilization (19.9% routed against 50%, review R11). **RTL freeze: commit 98dfc7b.** After it, an RTL change needs a reason from a report, a review or a failing test. The documents are in `doc/`: the Gimbal-FRM specification, the interface description with every port and register, the design review table, the integration notes and the test-access note. Every run behind a figure below has a record in `runs/`, which also holds the table of runs.

## Targets against measured results

Figures name their run (records in `runs/`). S07 is the slice's layout, built by commit ba55270 from an empty build folder, and the same to the figure as S05's (commit 7389ceb). S08 is the slice's whole sign-off run on that layout at commit 07e91b6. T22 is the top's current layout: the flow of 1cea7ad on the RTL of 98dfc7b to its routed base (T15b), then ECO rounds of 07e91b6, 79a8c78, 39899ce, b8386c5 and de73964 (T15, T17, T18, T19, T22), with the whole sign-off run at de73964. The top's placement and tree are T15's. Bench, coverage and mutant figures are those of the whole sign-off runs, and CI repeats them.

| Target | Required | Slice `frm_slice` | Top `gimbal_frm` |
|---|---|---|---|
| Clock | 0.840 ns (1.19 GHz), setup met at SS in every mode | +24.0 ps, all four modes (S08) | +2.6 ps at SS in `func` and `bist`, +405.8 ps in `shift` and `capture` (T22); flat across both levels +7.2 ps |
| Hold | met at SS and FF | +9.6 ps at FF (S08) | +1.2 ps at FF (T22); flat +0.9 ps, across a slice's edge |
| Uncertainty, derates | 25 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | sign-off `sdc` passes (S08) | sign-off `sdc` passes (T22) |
| Port budgets | 380 ps descriptors, 460 ps records, 40% test ports | `sdc` passes; port registers 23.8 ps from the mean arrival at SS against 42 (S08) | `sdc` passes; port registers 23.0 ps from the mean at SS against 42, none of 900 over (T22) |
| Throughput | 595 Mpps per port | 595.24 Mpps, slowest port (S08) | 595.24 Mpps (T22) |
| Latency | at most 13 cycles, descriptor to record | 12 cycles (S08) | 12 cycles (T22) |
| Utilization | 52% slice, 50% top | 52.6% at placement, 57.4% routed (S07) | 16.8% at placement, 18.8% after the tree, 19.9% routed (T22), a miss |
| Channels between slices | at most 12 um | | 9.02, 9.02, 8.97 um (T22) |
| Outline | top about 2:1 | 79.974 x 120.15 um (S07) | 354.456 x 176.31 um, 2.01:1 (T22) |
| SLVT | at most 25% of cells | 21.6% routed (S07) | 9.7% routed (T22) |
| Hold buffers | under 10% of cell area | 2.7% routed (S07) | 6.7% after the tree, 9.0% on the routed base, 10.4% after four ECO rounds (T19), 9.6% after the fifth took 448 out (T22) |
| Static IR drop | 3% at 1.25 x peak: 0.4% slice, 2.0% top at peak | 0.395% on the traffic run, the peak: 18.8 mW against 16.6 mW for the MBIST run (S08) | 1.94% (VSS) and 1.53% (VDD) on the traffic run at 114.8 mW with the slices' runs; traffic is the peak, against 113.7 mW for MBIST (T22) |
| Macro power | 3.0, 1.8, 1.6 mW per 256x128, 256x64, 128x64 | 3.35 to 3.38 mW per bank from Liberty, nothing added (S08) | 6.53 mW per event memory (128x64) and 3.35 mW per tenant memory (256x64) from Liberty, nothing added (T22) |
| Scan | 40 chains, within 5%, lockups at clock-tree crossings | 10 of 249 to 250 flops, flushed on the final netlist (S07) | 40 of 345 to 347 cells, flushed on the final netlist with the slices' chains; no clock change without a lockup latch (T22) |
| MBIST | March C- at speed on all 22 macros, pass/fail and first failing address | bench passes (S08) | bench and gate simulation pass (T22) |
| Cells | corrected to about 13,000 per slice (planned 27,000), top about 18,000 | 13,151 at synthesis, 14,559 routed (S07) | 20,220 at synthesis, 27,380 routed (T22) |
| Macros | 22 | 4 per slice (S08) | 6 of its own and 16 in the slices (T22) |
| Mutants | 85% of 30 drawn, 70% of 20 in control | 29 of 30, 20 of 20 (S08) | 27 of 30, 20 of 20; the three left change no output (see below) (T22) |
| Coverage | 90% of lines and branches | 100% and 98.6% (S08) | 99.8% and 99.1% (T22) |
| DRC, LVS | no marker beyond a stock block's | both pass (S08) | both pass, and the router left no marker (T22) |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (S08, 07e91b6) | **SIGNOFF PASS** (T22, de73964) |

Open items are listed in `signoff/pending`, one row each with its figure and reason. The bench's MBIST abort run enters MBIST for one cycle and for two (``scan_mode`` low with the start set), each in both phases of steady streams on all four ports. It checks that no record from before the entry reaches ``rec_data`` and that the tenant totals read zero afterwards. The top's three surviving mutants change no output. Bit 28 of the forwarding window's period select is never 1, because the decay register is clamped to 26. The MBIST control's `armed` flag is read in no state where the mutant changes it (a k-induction proof of this was run outside the repository and is not kept). Without its reset, the merge's event ready can differ only while the top is in reset. Whatever the merge then takes from a slice is lost, because its capture registers are still reset, and since commit 0052269 the top's reset lasts until the slices are in reset themselves.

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
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, pin and chain order in `build/handoff/` |

Our own checks cover what `signoff` leaves to the project, and each is seen to fail on a bad input: `make floorplan-slice` and `floorplan-top` (utilization by the specification's definitions, channels, SLVT, hold buffers, pin sides, macro orientation, routing layers, chain lengths and lockup latches), `make scan-flush-slice` and `scan-flush-top` (shift through every chain), `make scan-paths` and `scan-paths-top` (every scan_in reaches only SI pins and every SE pin hangs on scan_en, the proof behind the functional modes' false paths on SI pins), `make xcheck` (four-state simulation in Icarus, no control output unknown after reset), `make flat-timing` and `clock-levels` (both levels timed flat, clock insertion by level), `make macro-power` (each macro against the requirement's figure) and `make power-peak` (each level's power workload against the higher of its two runs). No item of `signoff` itself is listed as a fault of the tool.

`build/` holds every result and is never committed. A build folder kept from an earlier checkout is judged by content: each time the Makefile is read, `scripts/content_dates.py` gives each committed file whose content the folder's record holds the date recorded with it, so that only the stages behind a changed file are redone.
