========================
Gimbal-FRM specification
========================

Gimbal-FRM meters TCP flows for the congestion-telemetry stage of a DPU. Four
400GbE ports each deliver a stream of 128-bit descriptors, one per packet, and
the block keeps one record per flow with the smoothed rate, the sequence
high-water mark, the last arrival time, the retransmit count and the smoothed
RTT with its variance. Inferred loss, a rate crossing a threshold and an RTT
excursion leave the block as 64-bit event records on one record stream. The
block also totals bytes and losses per tenant and answers configuration
packets that arrive in-band on port 0.

Traffic runs on ``clk`` at 1.19 GHz (0.840 ns). This is twice the minimum-size
packet rate of a 400GbE port, which therefore delivers one descriptor every
two cycles at most. The block is built in ASAP7 as two levels. The slice
``frm_slice`` serves one port and is hardened once and placed four times
(``u_slice0`` to ``u_slice3``, port 0 westmost). The top ``gimbal_frm`` holds
the port registers, the configuration decoder, the tenant totals, the event
merge and queue, the record output, the TAP with the MBIST controller and the
reset logic. Sizes, field positions and codes are those of the package
``frm_pkg``. The ports, registers, ordering, latency and throughput that a
testbench checks are given in the Gimbal-FRM interface description.

Normal operation
================

A descriptor transferred on port N goes to slice N. The slice reads the flow's
record from one of its ``FLOW_BANKS`` SRAM banks, computes the new record,
writes it back and raises at most one event. It also passes the descriptor's
tenant, length and loss flag to the top's tenant unit N, which adds them to
port N's partial total for that tenant. The top merges the events of all
sources into one queue, which drains one record per cycle onto ``rec_data``.

* Flow indices belong to a port. Flow 40 on port 0 and flow 40 on port 2 are
  separate records.
* A slice holds ``FLOWS`` = 256 x ``FLOW_BANKS`` flows (1,024 with the planned
  four banks, 2 to 8 banks accepted). Flow f lives in bank f / 256 at address
  f mod 256.
* An all-zero record means that the flow has seen no packet. A cleared bank is
  therefore a valid start, and no valid bit is kept.
* Tenant totals are kept per port. A tenant's total is the sum of its four
  partial totals, and a tenant operation names the port whose partial it reads
  or clears.

Formats
=======

Descriptor
----------

================  ===========  =====================================================
Bits              Field        Meaning
================  ===========  =====================================================
127:126           kind         0 data, 1 configuration (port 0 only), 2 and 3 illegal
125:114           flow         flow index within the port
113:106           tenant       0 to 255
105:90            length       bytes
89:58             sequence     TCP sequence number of the first byte
57:26             timestamp    arrival time in ns, wraps every 2^32 ns (4.29 s)
25:10             RTT sample   parser's unit, 0 when the packet carries no sample
9:0               reserved     sent as zero, ignored by the block
================  ===========  =====================================================

The block does not scale the RTT sample. Its unit is the parser's choice, and
``srtt`` and ``rttvar`` come back in the same unit.

Flow record
-----------

The record is four 32-bit words, which configuration operations address by
number.

======  ========  ============  ==============================================
Word    Bits      Field         Meaning
======  ========  ============  ==============================================
3       127:104   ``rate``      smoothed rate R, 24 bits (see Rate)
3       103:96    ``retx``      retransmit count, saturates at 255
2       95:64     ``hwm``       high-water mark, next expected sequence number
1       63:32     ``last``      timestamp of the last arrival, ns
0       31:16     ``srtt``      smoothed RTT, RTT sample units
0       15:0      ``rttvar``    RTT variance, RTT sample units
======  ========  ============  ==============================================

Event records
-------------

Every record on ``rec_data`` carries its kind in bits 63:60 and the port in
bits 59:58. Kinds 0 and 4 to 15 are never sent. Data in a response is
zero-extended to 48 bits from the width of the value returned.

=====================  =======  ================================================
Kind                   Bits     Field
=====================  =======  ================================================
``EVT_FLOW`` (1)       57:46    flow index
\                      45       loss (``E_LOSS``)
\                      44       RTT excursion (``E_RTT``)
\                      43       rate crossed ``rate_high`` upwards (``E_RATE_UP``)
\                      42       rate crossed ``rate_low`` downwards
                                (``E_RATE_DOWN``)
\                      41:18    new rate R'
\                      17:2     new ``srtt``
\                      1:0      zero
``EVT_ERROR`` (2)      57:46    flow field of the dropped descriptor
\                      45:44    cause, ``CAUSE_FLOW_RANGE`` (0) or
                                ``CAUSE_KIND`` (1)
\                      43:16    zero
\                      15:0     count after the drop (see Port intake, Events)
``EVT_RESPONSE`` (3)   57:50    request's tag
\                      49:48    status
\                      47:0     data
=====================  =======  ================================================

==========  ==================  ========================================
Status      Name                Meaning
==========  ==================  ========================================
0           ``STATUS_OK``       done
1           ``STATUS_OPCODE``   opcode 7 to 15
2           ``STATUS_RANGE``    flow index at or above ``FLOWS``
3           ``STATUS_ADDRESS``  register address not in the map
==========  ==================  ========================================

Tenant update and total
-----------------------

Each slice sends one 36-bit tenant update (``tnt_data``) per in-range data
descriptor and per tenant operation. The tenant unit keeps one 64-bit total
per tenant.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
7:0      tenant      SRAM address in tenant unit N
23:8     length      bytes to add (the descriptor's length, not scaled)
24       loss        the descriptor's inferred loss, whatever ``loss_enable``
25       op          1 for a tenant operation, 0 for traffic
26       clear       with op, clear instead of read
27       word        with op and a read, 0 bytes, 1 losses
35:28    tag         with op, the request's tag
=======  ==========  ==========================================================

A total holds bytes in bits 39:0 and losses in bits 63:40. Both saturate at
their all-ones value.

Port intake
===========

Each port ends in a register at the top's south band. ``descN_ready`` is
itself a register, and the port paces its transfers to one every two cycles.
Port N sends kind 0 to slice N. Port 0 sends kind 1 to the configuration
decoder. Any other kind, and kind 1 on ports 1 to 3, is dropped without
reaching a slice:

* the port's 32-bit saturating drop counter (``DROPS0`` to ``DROPS3``)
  increments,
* the port raises an ``EVT_ERROR`` record with cause ``CAUSE_KIND``, the
  descriptor's flow field and the low 16 bits of the counter's new value,
* the port closes while that error record waits in its one-entry error
  register.

Injected operations carry ``desc_op`` into the slice, a sideband bit that no
port can set. A slice cannot mistake a port's descriptor for an operation.

Slice pipeline
==============

The slice runs a fixed two-phase schedule that is common to all its banks.
Reads happen on odd edges and writes on even edges, counted from the release
of reset. The four slices and the four tenant units take the phase from the
top's reset pipeline and share it. One descriptor every two cycles then needs
one read and one write, whichever bank it hits, and throughput does not depend
on ``FLOW_BANKS``.

The stages below count from the descriptor's transfer at the top's port on
edge 0.

====  ====================  =====================================================
Edge  Stage                 Work
====  ====================  =====================================================
0     top port register     accept, pace, configuration decode (port 0), injection
1     slice intake          skid buffer, wait for the read phase (one cycle at most)
2     address               bank select and address registered beside the banks
3     SRAM read             the macro samples the address
4     read data             128-bit register, flow-index compares, shift amount
5     U1                    forwarding mux, decay and gain shifts, 3:2 compress,
                            sequence compare, RTT difference
6     U2                    carry-propagate add and saturation, high-water mark,
                            retransmit count, loss, ``srtt`` and ``rttvar``
7     write and event       write register, event conditions
8     slice event output    event FIFO head at the slice's north pins, the macro
                            samples the write
9     top merge             up to two records per cycle into the queue
10    record output         queue bypass when empty, output skid register
11    record transfer       ``rec_valid`` and ``rec_ready`` both high
1     port error register   error record of an illegal kind, which leaves the
                            stream at the port register
11    tenant response FIFO  response of a tenant operation, after the tenant
                            unit's read and update
====  ====================  =====================================================

In the last two rows an illegal kind counts from its own transfer, and a
tenant operation from the edge at which it enters its port's register. A
descriptor or operation transferred on an edge of the wrong phase waits one
cycle in the intake, which adds one cycle to every later edge of the table and
to its latency. The slice event FIFO holds eight entries. The intake stops
accepting when the free entries fall below the events that the descriptors
already in the slice could still raise. A slice then always has room for its
events. A slice whose traffic raises no events keeps accepting while the queue
is full.

At the address stage each descriptor takes a copy of the ``DECAY`` fields,
which every later stage, the period masks included, reads. Every other
register is read at one stage only: ``RTT`` in U1, and ``CTRL``, ``RATE_HI``
and ``RATE_LO`` at the event stage, which compares both the old and the new
rate with the thresholds. A register write racing a descriptor therefore
gives it one value of each register.

Forwarding window
-----------------

A read on edge 3 is written back on edge 8, so the next two descriptors of a
slice read their bank before that write. The window therefore holds two
entries, the U2 result and the write register, and the newest entry with the
same flow index wins over the older one and over the read data. The selects
come from flow-index compares at the read-data stage. A descriptor one read
slot behind takes the U2 result, two slots behind takes the write register,
and three or more slots behind reads the bank after the write.

Each entry carries the last-arrival time that its record will hold. For a
descriptor this is its timestamp, known at intake. For an operation it is word
1 as the operation reads, forwards or writes it, resolved at the operation's
read-data stage. The next descriptor computes its decay shift from that value,
and an operation in the window cannot give it a wrong elapsed time. The
elapsed time of a forwarded entry is measured with the consuming descriptor's
own ``period_shift``.
Configuration operations on flow records pass through the same pipeline and
the same window and are ordered with traffic.

Rate loop
---------

A descriptor's U1 takes the U2 result of the previous descriptor of the same
flow. The loop from the U2 register through the forwarding mux, the shifts and
the compressor into U1, and from U1 through the adder and the saturation back
into U2, must therefore close in two cycles. The three-input sum of the
decayed rate, minus its gain shift, plus the scaled length is built as one 3:2
carry-save stage followed by one carry-propagate adder, not as two cascaded
adders. Watanabe, Hashimoto and Sato ("A Case for Exploiting Complex
Arithmetic Circuits towards Performance Yield Enhancement") describe
collapsing two dependent additions into one unit (section 4) and report that
two cascaded carry-propagate adders cost their processor more than a fifth of
its clock frequency, pointing to a three-input adder built from carry-save
adders as the way to keep the clock (section 6). Our loop has that shape, with
one full-adder level ahead of the single 25-bit adder.

The loop is kept short in three ways:

* The shift amount and the zero-period flag come from the elapsed periods,
  which depend only on timestamps. They are computed at the read-data stage, a
  stage ahead of the loop.
* The gain term is taken straight from the forwarded rate, as G = R >> (m + g)
  with m the decay shift. Both barrel shifters then work in parallel rather
  than one after the other.
* The subtraction enters the compressor as the inverted gain term, and its
  carry-in of 1 takes the free least significant bit of the carry vector.

Update rules
============

In the rules below r is the record as the stream order sees it (read data or a
window entry), d is the descriptor, and k, g, s are ``period_shift``,
``gain_shift`` and ``len_shift``. All quantities are unsigned unless marked.

Rate
----

::

   R  = r.rate
   n  = ((d.ts >> k) - (r.last >> k)) mod 2^(32-k)  decay periods crossed
   if n == 0:  D = R,                 G = 0
   else:       D = R >> min(n - 1, 31),  G = D >> g
   R' = min(D - G + (d.len << s), 2^24 - 1)
   last' = d.ts

Decay periods are 2^k ns long and start at multiples of 2^k on the timestamp
scale, not at the flow's previous packet. A descriptor counts the period
boundaries crossed since the flow's last arrival. Over a run of packets of one
flow these counts add up to the boundaries crossed between the first and the
last packet, because each count starts where the previous one ended. No
fraction of a period is dropped at any packet, however closely the packets
follow each other.

Packets inside one period add their length with no decay. The first packet
after a boundary weights the history by (1 - 2^-g) once, and every further
period without a packet halves it. With m packets of L bytes in each period, R
settles at 2^(g+s) x m x L, so R is proportional to the bytes per period. With
k = 10, g = 4 and s = 0, a flow sending 1,000 bytes every 100 ns settles near
163,840 and a flow sending every 200 ns near 81,920.

The count is taken modulo the number of periods in the 32-bit timestamp range,
so a flow keeps its history across the timestamp wrap. A timestamp earlier than
the stored last arrival still gives a large n and clears the history.
``period_shift`` is held to 0 to 26 for the same count (see the ``DECAY``
register).

Sequence and loss
-----------------

::

   E = (d.seq + d.len) mod 2^32
   if r == 0:                 hwm' = E                      new flow, no loss
   else, with diff = d.seq - r.hwm as a signed 32-bit value:
     diff == 0                hwm' = E                      in order
     diff >  0                hwm' = E,  loss = 1           gap
     diff <  0                hwm' = r.hwm,  retx' = min(r.retx + 1, 255)

Only a gap sets the loss flag, and only a retransmit changes ``retx``.

RTT
---

::

   sample == 0:               srtt' = srtt,  rttvar' = rttvar
   r.srtt == 0:               srtt' = sample,  rttvar' = sample >> 1
   otherwise, with err = sample - srtt as a signed 17-bit value:
                              srtt'   = srtt + (err >>> 3)
                              rttvar' = min(rttvar - (rttvar >> 2) + (|err| >> 2), 65535)

Here >>> is an arithmetic shift, and a negative error rounds towards minus
infinity. An RTT excursion is a sample above the old estimate by more than the
scaled old variance, compared at full width:

::

   rtt = (sample != 0) and (r.srtt != 0) and (sample > r.srtt + (r.rttvar << rtt_var_shift))

Events
------

A rate crossing compares the old rate R (as read or forwarded) with R':

::

   up   = (R <= rate_high) and (R' > rate_high)
   down = (R >= rate_low)  and (R' < rate_low)

A descriptor raises an ``EVT_FLOW`` record when (loss and ``loss_enable``) or
(rtt and ``rtt_enable``) or ((up or down) and ``rate_enable``) holds. Each
flag in the record is its condition and its enable. A descriptor raises one
event at most. At the reset values of the registers no flow event is raised.

A data descriptor whose flow index is at or above ``FLOWS`` is dropped before
any bank access. The slice's 16-bit saturating range counter increments, and
the slice raises an ``EVT_ERROR`` record with cause ``CAUSE_FLOW_RANGE``, the
descriptor's flow field and the counter's new value. The dropped descriptor
sends no tenant update.

The record stream carries one record per cycle, while the four ports deliver
up to two descriptors per cycle. Full throughput therefore holds as long as
events average less than one per cycle over the block, that is fewer than one
event per two descriptors at full rate. The workload run keeps to this rule.
Its event fraction (about one descriptor in N raising an event) is a parameter
of that run and is reported with its figures. Bursts above the average are
absorbed by the slice FIFOs and the queue.

Configuration packets
=====================

A configuration packet is a kind-1 descriptor on port 0. The flow index and
tenant sit where a data descriptor has them, and the other fields are as
below. Bits not listed are ignored.

========  ==========  ======================================================
Bits      Field       Meaning
========  ==========  ======================================================
105:102   opcode      operation, table below
101:100   port        port whose flow or tenant is addressed, echoed in the
                      response
99:92     tag         echoed in the response
91:84     address     register address
83:82     word        flow record word, or, for a tenant read, bit 82
                      selects the total field (0 bytes, 1 losses) and bit 83
                      is ignored
31:0      data        value to write
========  ==========  ======================================================

=======  ======================  ===============================  =======================================
Opcode   Operation               Effect                           Response data (status OK)
=======  ======================  ===============================  =======================================
0        ``OP_REG_READ``         none                             register value
1        ``OP_REG_WRITE``        register takes data              register value after the write
2        ``OP_FLOW_READ``        none, record written back        the word as the stream order sees it
3        ``OP_FLOW_WRITE``       the word takes data              the word's previous value
4        ``OP_FLOW_CLEAR``       record becomes zero              0
5        ``OP_TENANT_READ``      none                             bytes (40 bits) or losses (24 bits)
6        ``OP_TENANT_CLEAR``     bytes and losses become zero     0
7 to 15  none                    none                             ``STATUS_OPCODE``, data 0
=======  ======================  ===============================  =======================================

Every response is an ``EVT_RESPONSE`` record with the packet's port field and
tag. A register access to an address outside the map answers
``STATUS_ADDRESS`` with data 0. A write to a read-only register changes
nothing and returns the register's value. A flow operation with a flow index
at or above ``FLOWS`` touches no record, raises no error event and answers
``STATUS_RANGE`` with data 0. The tenant field covers all 256 entries, and a
tenant operation always answers ``STATUS_OK``. Flow operations raise no flow
event and send no tenant update.

The decoder answers register accesses and illegal opcodes itself, two cycles
after it takes the packet. In the first it takes the drop counter word that
the packet's address selects into a register of its own, since the four
ports' counters lie across the die; the answer is formed from the registers
in the second. Flow and tenant operations are injected into the stream of
the port they name, with ``desc_op`` set:

* For port 0 the operation takes the place of the packet itself, so it keeps
  its place in port 0's stream.
* For ports 1 to 3 it takes that port's next slot, and that port's ready stays
  low for the slot.
* Port 0 accepts nothing while an injection is pending.
* A tenant operation is injected only after an entry has been reserved in that
  tenant unit's response FIFO, and port 0's ready stays low while none is
  free. Every accepted request is then answered, even with the queue full.

A flow operation's response leaves through the slice's event FIFO. A tenant
operation passes through the slice in stream order without any bank access or
event and leaves on ``tnt_`` with ``op`` set, and the tenant unit answers it.
A register write reaches the slices' ``cfg_params`` through pipeline registers
within a few cycles.

Tenant totals
=============

Tenant unit N keeps port N's partial totals in one 256x64 SRAM
(``u_tenant_ramN``) on the slices' two-phase schedule. It takes at most one
update every two cycles, since ``tnt_`` has no ready. A forwarding register
spans its read-to-write distance, so back-to-back updates of one tenant add
up. A traffic update adds the length to bytes and the loss flag to losses. A
tenant operation sees the updates of port N ahead of it in the stream and none
behind it. Responses wait in a small FIFO per unit, whose entries the decoder
reserves before injecting.

Merge, queue and record output
==============================

The merge takes records from 13 sources: the four slices' event FIFOs, the
four ports' error registers, the four tenant response FIFOs and the decoder.
It writes up to two records per cycle into the queue, serving waiting sources
round robin. The queue holds 256 entries interleaved over two 128x64 1R1W
SRAMs (``u_event_ram0`` even entries, ``u_event_ram1`` odd entries), and two
writes and one read fit in a cycle. An empty queue is bypassed. Records leave
through a two-entry skid buffer at the north pins, so ``rec_ready`` only
reaches flip-flop enables.

A full queue stops the merge, a waiting source then holds its record, and a
slice whose FIFO cannot cover its descriptors in flight closes its port. A
port with an undelivered error event closes until the error register empties.
No record is dropped.

Resets
======

``rst_n`` alone
---------------

``rst_n`` is asynchronous at the pin and is sampled by a plain two-flop
synchroniser (``frm_sync``). No flip-flop in the clk domain has an
asynchronous reset or set. The synchronised reset first closes the four
``descN_ready`` registers at the next clk edge. The rest of the clk logic (the
reset pipeline, the port registers and the slices' ``rst_n``) enters reset at
least one cycle later. Ready therefore changes only from a clk edge, and no
port accepts a transfer while the logic behind it is in reset. Transfers
accepted before the ports closed are discarded by the reset, as is all other
work in flight and the queued records. ``rst_n`` must stay low for at least
eight clk cycles with ``clk`` running.

The slices' ``rst_n`` passes two link registers, so the slices enter and leave
reset two cycles after the top's own logic. The top's reset therefore lasts
two cycles longer than the close that starts it. Every top unit that takes slice
outputs (the event merge, the tenant units and the port registers) is then
still in reset at the slices' first reset edge, and none of them takes an
event, a tenant update or a ready from before the reset, however short the
close was.

After release the queue pointers reset and a clear sweep writes zero to all
addresses of all flow banks and tenant SRAMs in parallel (256 cycles). The
ports stay closed until the sweep has ended and the slices are out of reset,
and then all four reopen together. Registers return to their reset values and
the range and drop counters to zero. ``rst_n`` leaves the TAP alone, aborts a
running MBIST run into the sweep and clears the MBIST results.

``trst_n`` alone
----------------

``trst_n`` resets the TAP asynchronously to Test-Logic-Reset, with the
instruction register at ``IDCODE`` and the MBIST start register at 0. Traffic
is untouched unless MBIST was running, in which case the falling start aborts
the run.

MBIST
=====

The TAP's start register crosses into the clk domain through ``frm_sync``,
gated by ``scan_mode`` low. A run begins on a rising edge of the synchronised
start, and only once the synchronised start has been seen low since the clk
domain left reset. A start left high across an ``rst_n`` therefore does not
restart March.

Entry follows the ``rst_n`` order. The ports close at the next edge, and one
cycle later all functional clk logic is held in synchronous reset. Work in
flight and queued records are discarded, and registers return to their reset
values. The top holds the slices' ``rst_n`` low and raises ``mbist_start``.
This holds for an entry of any length. A start that reaches the clk domain
for one cycle only, as when ``scan_mode`` is low for one cycle with the start
set, enters and aborts at once, and its reset still lasts three cycles in the
top and reaches the slices as described under Resets.

All engines then run March C- at speed and in parallel: one in each slice for
its banks, one in the top for the tenant SRAMs and one for the event SRAMs.
The elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0,
with the all-zero word as 0 and the all-ones word as 1, one operation per
cycle. A 256-word macro takes 2,560 cycles and a 128-word event SRAM 1,280.
Each macro gets a sticky fail flag and the address of its first failing read
(zero if none). When March has finished on every macro, ``done`` rises, the
clk logic leaves reset, the clear sweep runs and the ports reopen. ``done``
and the results hold after start falls, until the next run starts or ``rst_n``
clears them.

A run is aborted into the sweep by start falling during the run, by ``trst_n``
alone or by ``rst_n`` alone. The status then reads not done.

The slice's engine is idle and clear while ``mbist_start`` is low, and holds
its results while it stays high. It is not reset by the slice's ``rst_n``,
which the top holds low during the run and releases afterwards, starting the
slice's clear sweep.

TAP
===

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and
four instructions: ``IDCODE``, ``BYPASS``, ``MBIST_CTRL`` and
``MBIST_STATUS``. The block owns no pads and has no boundary-scan register or
``EXTEST``, which belong to the chip. ``done`` crosses back from clk to tck
through ``frm_sync``, and ``MBIST_STATUS`` captures the results only when the
synchronised ``done`` is 1. The tck-domain state is not on a scan chain,
because it must hold during scan. The codes, register lengths and status
layout are in the interface description, section TAP.

Scan
====

The block has 40 chains. Each slice stitches 10 chains over its own
flip-flops, and the top cuts its flip-flops into 40 segments. Segment i goes
ahead of chain i mod 10 of slice i div 10, through a lockup latch at the slice
boundary. The latch is open while ``clk`` is low and holds the last top bit
across the slice's capture edge, because the slice's clock tree is built
inside the slice and its insertion delay differs from the top's. Each chain is
then one top segment and one slice chain, and ``scan_out`` leaves from the
slice chain's last flip-flop without another latch.

* Chain lengths are a tenth of the slice's flip-flops plus a fortieth of the
  top's, so they differ by two flip-flops at most. Any chain of 40 or more
  flip-flops then meets the rule that no chain is more than 5% longer than the
  shortest. The counts come from the first scan-stitched netlist.
* Chains are ordered by placement at each level, slice chains inside the slice
  and top segments along the path from the west strip to their slice.
* The ASAP7 scan flip-flops have only a QN output, so chains invert.
* Clock gates use ``frm_clock_gate`` with the test enable on ``scan_en``.
* With no asynchronous flip-flop left in the clk domain, the reset
  synchroniser needs no scan bypass and its flip-flops sit on the chains.
* Shift and capture run at 100 MHz on the ``clk`` pin. ``shift`` holds
  ``scan_mode`` and ``scan_en`` at 1, and ``capture`` holds ``scan_mode`` at 1
  and times ``scan_en`` as an input.

The flow's SDC leaves ``scan_en`` and ``scan_mode`` free, because OpenSTA
passes no clock edge through an ASAP7 ICG whose SE is held at 1, and shift
paths behind clock gates would then get no hold repair. Only the sign-off mode
constraints hold them.

Floorplan
=========

The plan's first sizes assumed 27,000 cells in a slice and 18,000 in the top.
Synthesis gave 13,021 and 20,378, so the sizes below are derived from the
measured cell area. No bank count brings the slice near the estimate (10,715,
12,170 and 15,010 generic cells for 2, 4 and 8 banks), and only four banks give
the block its 22 macros, so ``FLOW_BANKS`` stays at 4 and the planned size of a
slice is corrected to about 13,500 cells (about 15,100 as placed, taps
included).

Slice
-----

The four 256x128 banks (16.72 x 84 um each, pins on the west edge) stand
upright across the north in two facing pairs. The west bank of each pair is
mirrored, and both face a pin channel of 6 um. The read-data pins lie on the
lower 37 um of each bank, nearest the logic, which fills a band in the south
and the two pin channels.

* ``desc_`` pins (ready included) sit on the south edge, with ``clk`` and
  ``rst_n`` in the middle. ``evt_`` and ``tnt_`` sit on the north edge over
  the west and east bank pairs. ``cfg_``, ``mbist_`` and ``scan_`` sit on the
  west edge beside the logic band, because the top's west strip is their
  source for every copy.
* One third of the M6 tracks over the slice is blocked in horizontal stripes
  for the top's buses, 5.12 um in every 15.36 um. The slice's M6 straps use
  the other two thirds and are its supply pins.
* The slice routes M2 to M6.

Utilization is measured by our own script as standard-cell area (taps
included, fill and decap excluded) over core area less macro footprints.

================================================  ==============
Quantity                                          Slice
================================================  ==============
core width, 4 x 16.72 + 2 x 6.007                 78.894 um
placed cells and taps (run S01)                   1,994 um2
area needed at 52%                                3,834 um2
four banks, 4 x 16.72 x 84                        5,618 um2
core area needed                                  9,452 um2
core height chosen, 441 rows                      119.07 um
die, with a 0.54 um margin                        79.974 x 120.15 um
utilization at placement (run S01)                52.8%
================================================  ==============

The logic band under the banks is about 35 um tall. Repair and hold buffers
after the clock tree add about 5 points of utilization (run S02).

Top
---

The four slices stand in a row above a south band that holds each port's
register under its slice, with channels of 9 um between them. A west strip
holds clock and reset entry, the TAP, the MBIST control and the scan ports. A
north band holds the six top memories upright, with the merge, queue control
and record output at the north centre, where the record pins are: tenant SRAM
N at the outer end of slice N, and the two event SRAMs on either side of a
26 um alley over the channel between slices 1 and 2, which carries the record
pins. The top routes M2 to M7.

The memories were first turned 90 degrees to keep the north band near 20 um.
In every such orientation the router finds no access point for their first
read-data pin, because a supply strip of the macro lies 24 nm from it (run
T02), so they stand upright and the band is 47.4 um tall. 5 um channels
overflowed on M4 and M5 beside the slices' west-edge pins, and 7 um channels
left overflow at the edges of channel 0-1 once repair had added its buffers
(run T05), so they are 9 um (run T06). The south band has 24 rows (6.48 um):
at 16 rows its horizontal M4 and M6 tracks under slice 0 and channel 0-1
overflowed (run T03).

================================================  ==================
Quantity (run T06)                                Top
================================================  ==================
core width, 5.4 + 4 x 79.974 + 3 x 9              352.296 um
core height, 6.48 + 120.15 + 47.4, to the row     174.15 um
die, with a 1.08 um margin                        354.456 x 176.31 um
outline                                           2.01:1
slices, 4 x 79.974 x 120.15                       38,436 um2
memories, 4 x 16.72 x 42 + 2 x 8.36 x 33.6        3,371 um2
top's own cells and taps after the tree           3,728 um2
top's own utilization                             19.1%
================================================  ==================

Outline goals
-------------

The outline of each level is the one its utilization target gives, and it
stands as a goal on the die area in each level's limits. Both figures come
from the placed cells and taps that our floorplan script measures.

==========================================  ==================  ==================
Quantity                                    Slice               Top
==========================================  ==================  ==================
placed cells and taps (slice S07, top T22)  1,987 um2           3,285 um2
area needed at the target (52%, 50%)        3,821 um2           6,570 um2
macros and slices beside the cells          5,618 um2           41,806 um2
core area needed                            9,439 um2           48,376 um2
core, width fixed by the banks, or at 2:1   78.894 x 119.64 um  311.05 x 155.53 um
die, with a margin of 0.54 um or 1.08 um    79.974 x 120.72 um  313.21 x 157.69 um
die area, derived                           9,655 um2           49,389 um2
die area goal in the limits                 9,660 um2           49,400 um2
die area built (slice S07, top T22)         9,608.9 um2         62,494.1 um2
==========================================  ==================  ==================

The top's macro area is the four slices (4 x 79.974 x 120.15 = 38,436 um2)
and its six memories (3,371 um2). Both derived figures lie within 0.1% of
the goals. The slice meets its goal. The top misses it by 26%, and a 2:1 die
of 49,400 um2 is 314 um wide, which is narrower than the four slices alone
(319.9 um).

Smallest own region at 2:1
--------------------------

The top's own region is its core less the slices and memories (41,806 um2).
Its cells need 6,570 um2 of it at 50%. With the slices in a row, the row's
width sets the core's width, and the die's 2:1 aspect or the stack of bands
sets its height, whichever is taller. Each term below is a measured size.

* Slice width 79.974 um, as its banks fix it (4 x 16.72 um and two 6 um pin
  channels, with the margin).
* Channels of 9 um between slices. 5 um and 7 um overflowed (runs T05 and
  T06).
* A south band of 24 rows (6.48 um). 16 rows overflowed (run T03).
* A north band of 47.4 um, because the memories stand upright. Turned, they
  have no access point for their first read-data pin (run T02).
* A west strip of 5.4 um for clock and reset entry, the TAP, the MBIST
  control and the scan ports.

=========================================  ============  ============  ==========  ===========
Floorplan                                  Core width    Core height   Own region  Utilization
=========================================  ============  ============  ==========  ===========
built, run T22                             352.3 um      174.15 um     19,546 um2  16.8%
tenant memories in end strips              392.3 um      195.1 um      34,718 um2  9.5%
abutted slices, bands as built             325.3 um      174.15 um     14,844 um2  22.1%
abutted slices, no strip or south band     319.9 um      162.15 um     10,065 um2  32.6%
=========================================  ============  ============  ==========  ===========

* End strips hold two tenant memories each (16.72 um and a pin gap of about
  3 um). They widen the row by about 40 um, and the north band then holds
  only the event memories (33.6 um and the 5.4 um gap). At 2:1 the wider row
  raises the core to 195.1 um, so the own region grows. Kept at the stack's
  height of 165.6 um instead, it is 23,158 um2 (14.2%) at 2.35:1, still
  larger than as built.
* Abutted slices drop the three channels. The stack of bands then sets the
  height, and the die reads 1.86:1. The slices' ``cfg_``, ``mbist_`` and
  ``scan_`` pins sit on their west edges, which would face the next slice,
  so they must move to the north or south edge, and the slice must be laid
  out and signed off again. The top's buses and the tree's trunks to the
  south band, which use the channels today, would cross the slices on M7
  and the third of M6 that each slice leaves, where run T09 found tree wires
  routed twice as long as estimated. It reaches 22.1%.
* Even without the west strip and the south band, with the memories' 42 um
  as the only band, the four slices in a row leave 10,065 um2 and reach
  32.6%.

The 50% target therefore cannot be met with the slices in a row, whatever
the channels, bands and memories do (review finding R11). It is listed as
missed after three attempts: the memories turned (run T02), narrower
channels and south band (runs T03, T05 and T06), and end strips (by the
derivation above). The best figure is 16.8% at placement on run T22 (18.8%
after the tree, 19.9% routed), and what limits it is the row of slices,
whose width fixes the die at 2:1. We do not pad the logic, change the
outline's aspect or rebuild the top for this figure.

Power grid and IR drop
======================

Bumps sit on a 50 um grid over the whole block, VDD and VSS alternating. The
top grid runs M1 and M2 followpins, M7 straps, and a full M8 and M9 mesh,
nine VDD and VSS pairs to a bump pitch, so that each pad lies over three
straps of its own net. Where a row ends more than 5.4 um past its net's last
M7 strap, beside a memory or at the core's edge, the top adds one M7 strap of
that net near the row's end. A mesh of one pair under each bump
row and column read 7.4% of drop at the event memories (run T08), because a
single 1.6 um strap carried each bump's current 25 um and more. The sign-off
power sources are points spread over each bump's pad footprint on the M9
straps of its net that lie wholly under the pad, because one point per bump
reads about twice the drop. The slice grid runs followpins and M5 and M6 straps, with its supply
pins on M6, where the top's M7 straps land.

The limit is 3% static drop at 1.25 times peak load, which is 2.4% at peak
load for a linear grid. The drops of the two levels add, and the 2.4% is
shared as 2.0% at the top and 0.4% in the slice. The slice's share is small
because its current travels only from the M6 pins above it down through short
M5 and M6 straps. The top carries the current of the whole block sideways from
bumps 50 um apart through M9, M8 and M7, and the banks in each slice draw
about 1.7 W/mm2 over their band (4 x 3.0 mW over 84 x 84 um). The top's share
stays a watched risk until the first sign-off IR run.

Peak load is the higher of the full-rate minimum-size traffic run and the
concurrent MBIST run. For IR the macros are taken at 3.0 mW per 256x128, 1.8
mW per 256x64 and 1.6 mW per 128x64 (estimates), 58.4 mW in all. The fakeram
Liberty already charges about 3.2 mW for the clock pin at 1.19 GHz, and our
own script compares each macro's power in the peak run with these figures and
adds the difference only where Liberty gives less.

Clocks and timing
=================

``clk`` (0.840 ns) enters at the west strip. The top's clock tree balances to
each slice's ``clk`` pin using the slice's insertion delay from its abstract,
and our own script measures skew and insertion delay across the levels.
``tck`` (20 ns) is asynchronous to ``clk`` and enters at the west strip.
Its only crossings are the MBIST start and ``done``, each through
``frm_sync``.

The stock tree builder left the port registers behind one clock gate spread
over 86 ps, and reached the south band's ungated registers only by branches
around the slices (run T08). After the tree, each clock gate's tree and the
ungated registers under each slice are therefore built again as a fishbone,
one trunk buffer and one leaf buffer for each twelve registers. Each clock
gate is then moved up the tree or delayed until its registers sit within
12 ps of the ungated registers' mean, and the port register step brings every
port register within 25 ps of the mean arrival. The TAP's status shift
register stands beside the status that it captures, so ``tck``'s leaves
spread over the die. Every group of ``tck`` loads that stands more than 30 um
from the rest of its net gets a buffer of its own.

The tree builder's estimate of a wire that crosses a slice is short, because
a top net crosses a slice only on M7 and on the third of M6 that the slice
leaves: on run T09 a tree wire of 118 um between channel 1-2 and the south
band was routed as 241 um, and the port registers under slices 2 and 3 sat up
to 67 ps after the mean arrival on the extracted layout. Two steps follow the
routes. The repair runs once more on the final global route, and the ECO
stage on the routed top takes delay buffers out of the chains above late port
registers, timed on the extracted layout, before its own repair.

* Uncertainty is 25 ps for setup and 8 ps for hold, with a 5% derate early and
  late on cells and nets. The fakeram views are typical only and carry a 10%
  derate.
* All modes close at SS (0.63 V, 100 C), and hold also closes at FF. The modes
  are ``func``, ``bist`` (at speed), and ``shift`` and ``capture`` with
  ``clk`` at 10 ns on its pin.
* LVT is the main threshold voltage. SLVT stays at or below 25% of cells and
  hold buffers below 10% of cell area, both measured by our own script.
* Shift hold at FF across lockup latches and slice boundaries is checked from
  the first scan-stitched placement.

Each top port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF (8 fF on
the records). The budgets leave the following for the block's path between its
register and the pin:

========================================  ===========  ======================
Ports                                     External     Internal, setup
========================================  ===========  ======================
``descN_data``, ``descN_valid``, ready    380 ps       840 - 380 - 25 = 435 ps
``rec_data``, ``rec_valid``, ready        460 ps       840 - 460 - 25 = 355 ps
TAP ports                                 8 ns         40% of 20 ns
scan and other ports in scan modes        4 ns         40% of 10 ns
========================================  ===========  ======================

Every slice input goes straight to a flip-flop and every output comes straight
from one, and each boundary crossing is one register-to-register path. Most
are short, from the south band into a slice and from a slice into the north
band. The ``cfg_``, ``mbist_`` and scan buses run up to about 300 um from the
west strip, and the top retimes them with pipeline registers where the wire
needs it. The slice's port budgets start at half the period on each side of
the boundary and are then derived from the top's measured wire delays.

Slice boundary
--------------

The slice's views hold each input check as one number, taken at the edge that
the view is written with, and one view serves all four slices. The top and the
slice therefore share a contract on the transition at every slice input, by
group and corner. The top keeps every edge within it at all four slices, and
the slice's mode views are written at its edges, setup at the slowest and hold
at the fastest. The clock is part of the contract, so the views also carry the
insertion delay of a real ``clk`` edge.

===========  ==========================================  ==========  ==========  ==========
Group        Slice inputs                                SS, ps      TT, ps      FF, ps
===========  ==========================================  ==========  ==========  ==========
clock        ``clk``                                     25 to 105   20 to 95    15 to 95
reset        ``rst_n``                                   8 to 305    5 to 265    4 to 245
descriptor   ``desc_valid``, ``desc_op``, ``desc_data``  8 to 320    5 to 230    4 to 165
config       ``cfg_params``, ``cfg_port``                8 to 260    5 to 215    4 to 195
event        ``evt_ready``                               8 to 210    5 to 145    4 to 120
MBIST        ``mbist_start``                             8 to 280    5 to 220    4 to 195
scan mode    ``scan_mode``                               8 to 315    5 to 240    4 to 205
scan enable  ``scan_en``                                 8 to 30     5 to 20     4 to 15
scan in      ``scan_in``                                 8 to 245    5 to 175    4 to 145
===========  ==========================================  ==========  ==========  ==========

* Each upper end is the slowest edge of its group on any slice of run T24,
  plus 10%, in steps of 5 ps and never above the kit's limit of 320 ps. Most
  of the slow edges are long wires from the west strip and the port registers'
  outputs to the far end of a slice's pins.
* The lower end is a floor under every edge that the top gives, except on
  ``clk``. The slice's clock latency moves by about 0.2 ps for each ps of
  ``clk`` edge (201.3 ps at SS with an ideal edge, 213.9 ps at 45 ps), so the
  clock's lower end stays 10% under the sharpest edge of the top's tree,
  rounded down to 5 ps, and the views' early latency stays near the flat
  figure. The sharpest edges, on run T32's sixth ECO round, are 29.2 ps at
  SS, 24.0 ps at TT and 21.8 ps at FF, each from a ``BUFx12_ASAP7_75t_L``
  beside the pin, the tree's only buffer.
* The top's fourth and sixth ECO rounds hold the other pins to the contract.
  The rounds load SS and FF only, and on run T32's sixth round no slice
  pin's slew at TT came to more than 0.964 of its slew at SS, nor at FF to
  more than 0.952. So each pin is held at SS to the least of its group's
  upper end at SS, at TT over 0.97 and at FF over 0.96, less the flow's slew
  margin of 10%. A pin over that gets a larger driver, or a repeater at the
  middle of its net's routed path where no size serves.
* ``scan_en`` reached the slices at the ends of the south band's buffer chain,
  at 44 to 171 ps at SS on run T23. The top's sixth ECO round drives each
  slice's ``scan_en`` pin from its own ``BUFx4_ASAP7_75t_L`` beside the pin,
  which gives 15 to 23 ps at SS on run T24, and the contract holds it to
  30 ps.
* ``cfg_port`` is tied at each slice and never switches, so no edge applies.

Sign-off wants a driving cell on every input, so the slice's own sign-off
times its inputs behind a ``BUFx2_ASAP7_75t_R``. The flow's views of the
slice, on which the top was built and is signed off, are written the same way
with an ideal clock. The hand-off's views are written at the contract, and our
own check holds the final top to it at every corner. Flat timing of both
levels reads the real edges and covers what the views leave out.

* The flow's views take the slice's clock as ideal and hold only the late
  clock-to-output. A slice behind a slow ``clk`` edge therefore captures its
  inputs later than its view says, and its outputs change earlier: on run
  T32 flat timing read hold at FF 24.2 ps under the views into ``u_slice2``,
  behind a 90.5 ps edge, and 7.8 ps under them out of ``u_slice0``. The top's
  ECO rounds repair hold with 8 ps of hold uncertainty at each slice's
  ``clk`` pin plus 0.28 ps for each ps of the edge that the routed top gives
  it, and an early derate of 0.90 on the slices' own arcs. The sign-off
  modes keep the uncertainty and derates of section Clocks and timing.
* Flat timing times the top's ports from the register nearest the mean
  clock arrival of the top's own registers, as the top's own timing does,
  where each slice is a macro; read flat, the slices' registers would move
  that mean.
