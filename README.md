# Gimbal-FRM

Gimbal-FRM is a four-port per-flow TCP rate meter for the congestion-telemetry stage of a DPU. Each of four 400GbE ports sends a 128-bit descriptor stream, and the block keeps 1,024 flow records per port with the smoothed rate, sequence high-water mark, last arrival, retransmit count and smoothed RTT. It raises loss, rate-crossing and RTT-excursion events onto one 64-bit record stream, totals bytes and losses per tenant, and answers configuration packets that arrive in-band on port 0. It runs at 1.19 GHz (0.840 ns) in ASAP7 and is built as two levels: the slice `frm_slice`, hardened once and placed four times, and the top `gimbal_frm` with its own SRAMs, TAP, MBIST and scan.

![The top after run T13's ECO stage: four slices in a row, the six memories upright along the north edge, the top's cells in the north band, the channels and the south band, under the M8 and M9 supply mesh](runs/pictures/gimbal_frm_t13.png)

The design is **not signed off**. The slice `frm_slice` passes its whole `signoff` run (SIGNOFF PASS, run S05 on commit 7389ceb, again as run S06 on the view GDS that the top merges, and again as run S07, rebuilt from an empty build folder on commit ba55270 with the same figures). The top `gimbal_frm` goes from synthesis to GDS on the current flow, and run T11 rebuilt it from an empty build folder. Its routed base repeats T10's to the figure: the whole sign-off run passes 26 checks, among them gate simulation, both equivalence checks, crossings, the grid, the macros, power, IR (1.73%), routing, LVS and DRC, and leaves setup (-125.2 ps), hold (-24.1 ps), port skew, clock-pin slew and slew open. The ECO stage that `make top` runs on it keeps the wires of cells that its repair swaps to another Vt, splits long clock nets, gives memory clock pins that slow a leaf net's registers a buffer of their own, and gives the nets it routes again the base's own guides, bridged to pins that moved, where T11's incremental global route had laid some of them ten times longer. On run T13's ECO layout the whole sign-off run passes 25 checks, among them clocks, routing (no marker), IR (1.81%), DRC and LVS. Setup misses by 239.8 ps on a net that kept the incremental route's guides, hold by 1.8 ps at an event memory's input, and slew on 32 signal pins (record "T12 to T14"). Since then the decoder takes its drop counter word into a register a cycle before it answers (98dfc7b), and the top was built again on it (T15), with up to three ECO rounds: on run T18's layout the whole sign-off run passes 27 checks, setup (+3.1 ps at SS) and hold (+1.2 ps at FF) among them, and leaves slew open on 2 pins (record "T15 to T18"); the figures in the table below from T13 and earlier are superseded where that record gives newer ones. **RTL freeze: commit 98dfc7b.** After it, an RTL change needs a reason from a report, a review or a failing test. The documents are in `doc/`: the Gimbal-FRM specification, the interface description with every port and register, the design review table, the integration notes and the test-access note. Every run behind a figure below has a record in `runs/`, which also holds the table of runs.

## Targets against measured results

Figures name their run (records in `runs/`) and the commit that the run built. S05 is commit 7389ceb; S06 is commit b066b4b on S05's layout; T08 ran the flow of d33aa5b on the RTL of 053915c to its routed database (T08 base), and the ECO stage of 74e26ce on that database; T09 ran the flow of e5d4791 on the same RTL to its routed database (T09 base), without an ECO stage; T10 ran the flow of 2339fbe on the same RTL from T09's tree to its routed database (T10 base), and the ECO stage of the same commit on that database (T10). S07 is commit ba55270 from an empty build folder. T11 ran the flow of ba55270 on the same RTL from an empty build folder to its routed database (T11 base, the same as T10 base to the figure), and the ECO stage of 092e13b on that database (T11). T12, T13 and T14 ran the ECO stages of 3cae174, 66a7ec3 and 46dbf66 on T11's routed base; T13 is the current result, and T14's change was taken back. Bench, coverage and mutant figures of the top come from `signoff run --only bench,coverage,mutants` on commit 0052269; CI repeats them.

| Target | Required | Slice `frm_slice` | Top `gimbal_frm` |
|---|---|---|---|
| Clock | 0.840 ns (1.19 GHz), setup met at SS in every mode | +24.0 ps, all four modes (S05) | -39.5 ps at SS in sign-off, in the decoder (T08); -125.2 ps on T10's routed base and on T11's, in the decoder (T09 base: -534.5 ps); -1,353 ps after T11's ECO stage, on a decoder net that its incremental route laid as 497 um; -239.8 ps after T13's, which keeps the base's guides, on a net that kept 441.2 um of the incremental route's guides |
| Hold | met at SS and FF | +9.6 ps at FF (S05) | -112.3 ps at FF in sign-off, slice 0's MBIST address into its link, behind a clock branch that the ECO's route lengthened (T08); -24.1 ps on T10's and T11's routed base, the same path (T09 base: -51.8 ps); -0.9 ps on 2 endpoints after T11's ECO stage; -1.8 ps on 3 endpoints after T13's, at event memory 0's inputs; flat across a slice's edge +6.3 ps (T13; T11: -10.2 ps) |
| Uncertainty, derates | 25 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | sign-off `sdc` passes (S05) | sign-off `sdc` passes (T08) |
| Port budgets | 380 ps descriptors, 460 ps records, 40% test ports | `sdc` passes; port registers 23.8 ps from the mean arrival against 42 (S05) | `sdc` passes; port registers 44.2 ps from the mean at SS against 42, 49 of 900 over (T08); -21.6 to +29.2 ps in the flow after the tree and 69.3 ps on the extracted layout of T10's base, whose tree is T09's; 32.9 ps, none over, after T10's ECO stage took delay buffers out of the clock chains (partial sign-off run, T10); `clocks` passes in the whole sign-off run after T11's and T13's ECO stages, clock-pin slew included |
| Throughput | 595 Mpps per port | 595.24 Mpps, slowest port (S05) | same bench |
| Latency | at most 13 cycles, descriptor to record | 12 cycles (S05) | same bench |
| Utilization | 52% slice, 50% top | 52.6% at placement, 57.4% routed (S05) | 19.1% after the tree, a miss (T09) |
| Channels between slices | at most 12 um | | 9.02, 9.02, 8.97 um (T08) |
| Outline | top about 2:1 | 79.974 x 120.15 um (S05) | 354.456 x 176.31 um, 2.01:1 (T08) |
| SLVT | at most 25% of cells | 21.6% (S05) | 9.3% after the tree (T09) |
| Hold buffers | under 10% of cell area | 2.7% (S05) | 7.5% after the tree (T09) |
| Static IR drop | 3% at 1.25 x peak: 0.4% slice, 2.0% top at peak | 0.395% on the traffic run, the peak: 18.8 mW against 16.6 mW for the MBIST run (S05) | 1.73% (VSS) and 1.72% (VDD) on the traffic run at 114.9 mW with the slices' runs (T10 and T11 base; T09 base: 1.74% and 1.73%); 2.48% on VSS after T11's ECO stage, at the feed buffer that it placed beside an event memory's clock pins; 1.81% (VSS) and 1.73% (VDD) after T13's, with the feed halfway to its leaf driver; T08 read 7.4% with one strap pair under each bump row and column; traffic is the peak, 114.9 mW against 113.7 mW for MBIST (T09 base) |
| Macro power | 3.0, 1.8, 1.6 mW per 256x128, 256x64, 128x64 | 3.35 to 3.38 mW per bank from Liberty, nothing added (S05) | 6.53 mW per event memory (128x64) and 3.35 mW per tenant memory (256x64) from Liberty, nothing added (T09 base, and T13) |
| Scan | 40 chains, within 5%, lockups at clock-tree crossings | 10 of 249 to 250 flops, flushed on the final netlist (S05) | 40 of 344 to 346 flops, flushed on the final netlist; no clock change without a lockup latch after the tree (T08) |
| MBIST | March C- at speed on all 22 macros, pass/fail and first failing address | bench passes (S05) | same bench |
| Cells | corrected to about 13,000 per slice (planned 27,000), top about 18,000 | 13,151 at synthesis, 14,559 placed (S05) | 20,241 at synthesis, 25,846 after the tree (T09) |
| Macros | 22 | 4 per slice (S05) | 6 of its own and 16 in the slices (T05) |
| Mutants | 85% of 30 drawn, 70% of 20 in control | 29 of 30, 20 of 20 (S05) | 27 of 30, 20 of 20; the three left change no output (see below) |
| Coverage | 90% of lines and branches | 100% and 98.6% (S05) | 99.8% and 99.1% |
| DRC, LVS | no marker beyond a stock block's | both pass (S05) | both pass (T10 and T11 base, and after T11's and T13's ECO stages); the router left no marker, and `routing` passes (T10 and T11 base); 3 M3 markers at slice 0's south edge after T11's ECO stage, 1 after T12's, none after T13's, and 5 after T14's |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (S05, 7389ceb) | not signed off. T11 base: 26 checks pass, and slack, clocks, electrical and record are open. After T13's ECO stage: 25 pass; slack, electrical and record are open, and IR and routing fail only on their pending rows, which are removed |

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
| `make top-place`, `make top` | top to placement and to GDS on the slice's views, with the scripted ECO stage on the routed base (`TOP_ECO=0` stops at the base) |
| `make top-power-sources` | writes the bump feed points that the top's sign-off configuration includes |
| `make power-peak` | sign-off's power check on the traffic and the MBIST run of each level, and the level's workload against the higher |
| `make signoff` | every level from a clean build to GDS, then `signoff` and our own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, pin and chain order in `build/handoff/` |

Our own checks cover what `signoff` leaves to the project, and each is seen to fail on a bad input: `make floorplan-slice` and `floorplan-top` (utilization by the specification's definitions, channels, SLVT, hold buffers, pin sides, macro orientation, routing layers, chain lengths and lockup latches), `make scan-flush-slice` and `scan-flush-top` (shift through every chain), `make scan-paths` and `scan-paths-top` (every scan_in reaches only SI pins and every SE pin hangs on scan_en, the proof behind the functional modes' false paths on SI pins), `make xcheck` (four-state simulation in Icarus, no control output unknown after reset), `make flat-timing` and `clock-levels` (both levels timed flat, clock insertion by level), `make macro-power` (each macro against the requirement's figure) and `make power-peak` (each level's power workload against the higher of its two runs). No item of `signoff` itself is listed as a fault of the tool.

`build/` holds every result and is never committed. A build folder kept from an earlier checkout is judged by content: each time the Makefile is read, `scripts/content_dates.py` gives each committed file whose content the folder's record holds the date recorded with it, so that only the stages behind a changed file are redone.
