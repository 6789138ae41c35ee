========================
Gimbal-FRM design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each fault below was
shown with a failing case and fixed in the plan, and no requirement was eased.
R1 to R15 come from the first review. S1 to S3 come from a second pass over
the plan. P1 to P4 are faults of the plan that the runs and the bench of the
top showed, with the changes they made. Bench runs are named by their plusargs. The status names the commit of
the bench or the run in ``runs/`` that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - An operation in the forwarding window carries no arrival time, so the
       next packet of the flow sees the whole timestamp as elapsed time.
     - high
     - Every window entry carries the last-arrival time its record will hold,
       resolved at the operation's read-data stage.
     - ``+test=hazard``: data, operation, data on one flow at distances 1
       and 2, for read, write and clear
     - bench passes (e8e9409)
   * - R2
     - Latency read from records that queued behind other ports' events.
     - high
     - ``record_latency_cycles`` counts only records that met no other
       record, and the workload includes such records on every port in both
       phases.
     - ``+test=workload`` figure, and an assertion that every isolated record
       meets 13 cycles
     - bench passes, 12 cycles (e8e9409)
   * - R3
     - Two updates of one tenant two cycles apart both read the old total.
     - medium
     - Forwarding register in each tenant unit over its read-to-write
       distance.
     - ``+test=hazard``: one tenant back to back on every port
     - bench passes (e8e9409)
   * - R4
     - A tenant operation reaches one of four partial totals with no way to
       say which.
     - medium
     - The operation names a port and reads or clears that port's partial,
       and the response names the port.
     - ``+test=config``: reads and clears of one tenant with traffic on two
       ports
     - bench passes (e8e9409)
   * - R5
     - Tenant SRAMs start undefined and keep old counts across ``rst_n``.
     - medium
     - The clear sweep zeroes the tenant SRAMs too and resets the queue
       pointers, with the ports closed.
     - ``+test=reset`` followed by tenant reads, gate simulation from random
       starts
     - bench passes (e8e9409); gate simulation of the synthesised slice passes (run S02)
   * - R6
     - Descriptors accepted while the reset is still on its way, and a port
       reopening before its slice leaves reset.
     - high
     - Ready is closed by the synchronised reset one cycle before the logic
       behind it enters reset (changed by S2), and reopens only after the
       slice is out of reset and the sweep has ended.
     - ``+test=reset``: ``rst_n`` in mid-traffic, a descriptor offered in
       every cycle of the reset and in the first cycle after it
     - bench passes (e8e9409)
   * - R7
     - MBIST started with records queued lets traffic write the macros, and
       a reset leaves start high and restarts March later.
     - high
     - Start taken only on a rising edge after it was seen low. Ports close,
       clk logic is held in reset and work in flight is discarded. March,
       then sweep, then ports reopen. Start falling, ``trst_n`` or ``rst_n``
       aborts into the sweep with status not done.
     - ``+test=mbist``: start with ``rec_ready`` low and the queue partly
       full, ``rst_n`` alone and ``trst_n`` alone during a run, traffic
       after each
     - bench passes (e8e9409)
   * - R8
     - Kind 1 on port 2 reaches the slice and is executed as an operation.
     - medium
     - Intakes forward kind 0 only, port 0 routes kind 1 to the decoder,
       other kinds are dropped, counted and reported. Operations travel with
       ``desc_op``, which no port can set.
     - ``+test=config``: kind 1 on ports 1 to 3, kinds 2 and 3 on every port
     - bench passes (e8e9409)
   * - R9
     - With ``scan_en`` held at 1 OpenSTA times nothing behind a clock gate,
       so shift hold is never repaired there.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free, and only the
       sign-off ``shift`` and ``capture`` modes hold them.
     - sign-off timing in ``shift`` and ``capture`` at FF on the first
       scan-stitched placement of each level
     - slice: hold in shift +8.0 ps at FF (run S02); top not yet run
   * - R10
     - 27,000 cells need 6,750 um2 at 52%, and an 81 x 148 um slice packs its
       logic band at about 65%.
     - high
     - Slice about 84 x 154 um with a 66 um logic band, top about
       357 x 178 um, both re-derived from the first synthesis.
     - utilization script at each slice placement
     - slice 52.8% at placement (run S01)
   * - R11
     - The top's own region at a 2:1 outline is too large for 50%.
     - high
     - None that meets it. The region is kept as small as the macros allow,
       and the measured figure is reported with its arithmetic as a miss if
       short. Reading 50% as a ceiling was not taken.
     - utilization script at the top's placement, README targets table
     - top 39.9% at placement, a miss (run T01)
   * - R12
     - With one source point per bump the top's drop reads about 5.9%, and
       about 2.9% with the points spread over each pad, against 2.4% at
       peak for both levels.
     - high
     - 2.4% at peak split as 2.0% top and 0.4% slice, sources spread over
       each bump's pad, M8 and M9 sized for it. Still a watched risk.
     - sign-off IR at both levels on the peak-load run
     - slice 0.395% against 0.4% on its peak run, the traffic run (run S05);
       top not yet run
   * - R13
     - A locked macro power was added to Liberty's own and counted twice.
     - medium
     - No macro power locked. Our own script compares each macro's peak-run
       power with the requirement's figure and adds only a shortfall.
     - first sign-off run with power
     - slice: Liberty gives each bank 3.35 to 3.38 mW, nothing added (run
       S05); top not yet run
   * - R14
     - The locked cell count let a slice three times the estimate pass.
     - medium
     - 36,000 for the slice and 24,000 for the top, so the ceiling is twice
       each estimate.
     - sign-off size at both levels
     - slice 13,151 cells (run S05); top 20,418 at synthesis (run T05), no
       whole run yet
   * - R15
     - Broadcast and status buses run up to 300 um, and a ready pin placed by
       direction goes round the slice.
     - medium
     - Pins placed by interface with ready beside its data, long buses
       retimed in the top, slice budgets from measured wire delays.
     - placed timing at both levels, flat timing across levels
     - slice sign-off timing met (run S05); top met after its tree in the
       flow (run T05); flat timing not yet run
   * - S1
     - The rate did not depend on packet spacing inside one decay period,
       because each packet's elapsed time lost its fraction of a period.
     - high
     - Count the period boundaries crossed, (ts >> k) - (last >> k). No
       decay or gain at zero, gain and one halving per further period
       otherwise.
     - ``+test=config``: flows at 100 ns and 200 ns spacing, the faster
       reading twice the slower within 10%; ``+test=hazard``: flows across
       the timestamp wrap
     - bench passes (e8e9409)
   * - S2
     - Ready forced low asynchronously by ``rst_n`` could change inside the
       parser's setup window and upset a parser that was not being reset.
     - high
     - Ready is a register closed by the synchronised reset at a clk edge,
       and the logic behind it enters reset a cycle later. Transfers
       accepted before are discarded.
     - ``+test=reset`` with ``rst_n`` falling at several points in the
       cycle, clock-domain crossing check with ready launched only by
       ``clk``
     - bench passes (e8e9409)
   * - S3
     - Tenant responses start in the top with no back-pressure, so with the
       queue full the tenant unit had to drop them.
     - high
     - Two-entry response FIFO per tenant unit. The decoder reserves an
       entry before injecting, and port 0 stays closed while none is free.
     - ``+test=backpressure``: queue filled from ports 1 and 2, 20 tenant
       reads for port 3, every one answered after ``rec_ready`` rises
     - bench passes (e8e9409)
   * - P1
     - The top's memories turned 90 degrees give the detailed router no
       access point for their first read-data pin (DRT-0073), so the north
       band of about 20 um cannot be routed.
     - high
     - Memories upright, north band 47.4 um, 26 um alley for the record
       pins. The top's own utilization falls further below 50% (R11).
     - top global and detailed route
     - found in run T02; the top is not routed yet
   * - P2
     - The global router blocks M7 over the slices wherever they obstruct
       M6, so every north-south net goes through a 5 um channel.
     - high
     - The global router gets M8 with no capacity, which keeps M7 open;
       signals return to M2 to M7 before detailed routing. Channels 7 um, and
       9 um since run T06 (P3).
     - top global route
     - first global route without overflow (runs T04, T05); 21 left after
       repair at the edges of channel 0-1 (run T05); none with 9 um channels
       (run T06)
   * - P3
     - On the slice that passes sign-off, the top's south band of 16 rows asks
       for more horizontal M4 and M6 tracks under slice 0 and channel 0-1
       than it has, and the global route ends with 317 overflows. With that
       fixed, the repair's buffers leave 21 overflows at the edges of channel
       0-1 at 7 um.
     - high
     - South band of 24 rows (6.48 um) and channels of 9 um; the die grows to
       354.456 x 176.31 um, 2.01:1.
     - top global route, before and after repair
     - no overflow before or after repair (run T06)
   * - P4
     - With the start set, ``scan_mode`` low for one cycle makes an MBIST
       entry of one cycle. The slices' ``rst_n`` passes two link registers,
       so the top left reset two cycles before the slices. The merge then
       took a slice record from before the entry and ``rec_data`` showed
       it, and after entries of one or two cycles a tenant unit added a
       tenant update from before the entry once its sweep had ended.
     - high
     - The top's reset lasts two cycles longer than the close, so every top
       unit is still in reset at the slices' first reset edge, for an entry
       of any length. The slice is unchanged.
     - ``+test=mbist_abort``: entries of one and two cycles in both phases
       of streams on all four ports, tenant totals read after each
     - failed before the fix (aeeaf37); bench passes (0052269)
