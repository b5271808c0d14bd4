=====================================
Coruh-CORR correlator: specification
=====================================

Coruh-CORR is the correlator of a four-channel SPAD lidar receiver in IHP SG13G2. The laser is keyed
on and off by a binary code that repeats without gaps, one chip per core cycle (7.5 ns, 1.125 m of
range). The TDC tags each photon with a 5-bit fraction of a chip. The top level adds the coarse chip
count, drops photons inside the near-range gate and queues them per channel. Each of four identical
partitions (corr_channel) correlates its photons against the code at 1,024 quarter-chip lags and keeps
the two strongest peaks of every integration window. A shared unit at the top refines each peak to
1/64 lag and sends it out as a 64-bit echo record.

This document is the specification. Ports, registers and protocols are in the interface
specification (Coruh-CORR interface specification). Where the two differ, the interface
specification holds for what is seen at the pins.

Time base
=========

The chip count ``C`` runs from 0 to ``L - 1`` and wraps, where ``L`` is ``CODE_LENGTH``
(260 to 32,767). Cycle *k* is the clock period that starts at rising edge *k*, and a signal
"sampled at edge *k*" is the value captured by the input register at that edge.

* ``C(k+1) = 0`` if ``strobe_code_start`` was sampled high at edge *k*, else
  ``C(k+1) = 0`` if ``C(k) >= L - 1``, else ``C(k+1) = C(k) + 1``.
* A code-start strobe sampled at edge *k* with ``C(k) != L - 1`` restarts the count off the wrap and
  adds one to ``CODE_RESTARTS``.

The count runs whether or not the correlator is running. The laser emits chip ``C`` of the code in
the cycle in which the count is ``C``. Because the comparison is ``>=``, a code
length written below the current count wraps at the next cycle.

The TDC presents a photon on ``valid[ch]`` and ``fractionN`` during the cycle after the hit, 0.5 to
2.4 ns after its clock pin. ``tdc_capture`` registers these outputs at the next edge together with
the chip count of that same cycle. A photon is therefore the pair (``c``, ``f``) with ``c = C(m+1)``
when the hit falls in cycle *m*, and its time is ``T = 32c + f`` in 1/32 chip. The constant offset
of one chip is absorbed by ``RANGE_OFFSET``.

Each channel of the TDC stamps the first rising edge of its hit line in a clock cycle, so a
channel gives at most one photon a cycle. A later hit on that channel in the same cycle is lost
inside the TDC. It adds nothing to the correlogram and appears in no counter, because
``PHOTONS_LOADED`` and the drop counters count photons, not hits. For example, hits at fractions 20
and 4 in one cycle give the one photon ``f = 4``. A hit in the next cycle is stamped however close
it follows, so fraction 31 in cycle *m* and fraction 0 in cycle *m + 1*, about 0.23 ns apart, give
two photons. With random hits at a rate *r* on one channel, a share of about ``r * 3.75 ns`` falls
in a cycle after an earlier hit and is lost (3.7% at 10 million hits a second). The pulse limits of
the hit lines are in the interface specification.

This rule is an assumption on the delivered macro. Its data sheet gives the size, the four channels
and the output timing above, and is silent on dead time and on several hits in one cycle. The rule
must be checked against the delivered TDC. If it has a dead time, the hits that fall in it are lost
in the same way and counted nowhere, and a pair such as 31 then 0 gives one photon.

Correlation
===========

The code bit ``s[k]`` of chip *k* is +1 for an on chip (bit 1) and -1 for an off chip (bit 0). Chip
indices are taken modulo ``L``, so the correlation is cyclic. For lag *j* (0 to 1023, a quarter chip
each) the photon was emitted at ``E = T - 8j - 16``, in chip ``k = E >> 5`` with phase ``p = E & 31``
(arithmetic shift, two's complement). The photon adds ::

    w = (32 - p) * s[k] + p * s[k+1]            (-32 to 32)

to accumulator *j*. This interpolates the code between chip centres, so that a point target gives a
symmetric peak on its true lag and background photons average to zero.

We sweep eight lags a cycle. In sweep cycle *i* (0 to 127), lane *l* (0 to 7) handles
``j = 8i + l``. Writing ``g = f - 8l - 16`` (-72 to 15) gives ``E = 32(c - 2i) + g``, so the lane
needs chips ``c - 2i + floor(g/32)`` and the next one, with ``floor(g/32)`` from -3 to 0. Over the
eight lanes a photon with ``f < 16`` needs chips ``c - 2i - 3`` to ``c - 2i``, and one with
``f >= 16`` chips ``c - 2i - 2`` to ``c - 2i + 1``: a 4-chip window that moves down two chips a
cycle. Over the 128 cycles one photon needs the 258 chips from ``B = c - 257 + f[4]`` upwards.

Code segment
------------

For each photon the code server delivers the 260-chip segment ``seg[n] = s[(B + n) mod L]``,
``n = 0 .. 259``, with ``B = (c - 257 + f[4]) mod L``. The partition keeps it in a slot register and
in sweep cycle *i* reads the window ``seg[254 - 2i + q]``, ``q = 0 .. 3``, which is chip
``c - 3 + f[4] - 2i + q``. Lane *l* then takes window bits ``idx`` and ``idx + 1`` with ::

    idx = floor(g/32) + 3 - f[4]          (0 to 2),    p = g & 31

so that ``w = (32 - p) * s(bit idx) + p * s(bit idx + 1)``. Chips ``seg[258]`` and ``seg[259]`` are
delivered but never used. Both ``idx`` and ``p`` depend only on ``f`` and the lane, so they are
fixed for the whole sweep.

Photon path
===========

Gate and tags
-------------

``photon_gate`` handles the captured photons of the four channels in parallel:

1. While no sweeps run, photons are discarded and not counted. This includes the 24 cycles after
   the last sweep in which ``STATUS.RUNNING`` still reads 1, so that a restart never loads photons
   of the abandoned window. Photons captured from the edge that starts the first sweep up to, not
   including, the edge that ends the last sweep are processed. A hit in cycle *m* is captured at
   edge *m + 2*.
2. A photon with ``c < NEAR_GATE`` is dropped and counted in ``NEAR_DROPS[ch]``.
3. Otherwise it is tagged with the low three bits of the open window number and written to its
   channel's queue. A photon that finds the queue full is dropped and counted in
   ``QUEUE_DROPS[ch]``.

A photon captured at the same edge that samples a window-close strobe belongs to the new window.

The tag has three bits, not two. With at most two closes a sweep, a queued photon is at most two
windows ahead of the window being loaded, and a stale one at most two behind; two bits could not
tell these apart.

Queues
------

``photon_queue`` holds 16 photons of one channel (chip count, fraction, tag). Let ``F`` be the
window whose batch is being loaded (see Windows) and ``d = (tag - F) mod 8``. The head is

* loaded when ``d = 0`` and the code server takes it,
* held while ``d`` is 1 to 3 (a later window; it waits for its window),
* dropped and counted in ``STALE_DROPS[ch]`` when ``d`` is 4 to 7, at one photon a cycle.

Stale heads are dropped by the queue itself, so a queue clears its stale photons within 16 cycles
of the start of a sweep, long before ``F`` can move again. While stopped, the queues are emptied.

Code server
-----------

The code sits in two single-port 256x64 RAMs, even 64-bit words (chips ``64w`` to ``64w + 63``)
in ``code_ram0`` at address ``w/2`` and odd words in ``code_ram1``. Bit *b* of word *w* is chip
``64w + b``.

The server takes photons from the four queues in round-robin order. A channel is eligible when its
head has ``d = 0`` and its next batch has a free slot (fewer than P photons), and a photon is only
started in sweep cycles 0 to ``127 - D`` (``D`` below). Each photon takes three cycles, reading one
word from each RAM a cycle: the six words from ``B >> 6`` upwards, which always hold the 260 chips.
The words are aligned by ``B & 63``.

A segment wraps when ``B + 259 >= L``. Its tail, chips ``B`` to ``L - 1``, comes from the RAMs as
above, and its head, chips 0 to ``B + 259 - L``, from a register copy of chips 0 to 259 that the
server keeps beside the RAMs. The copy is written together with the RAM whenever a register-port
write touches words 0 to 4, and it has no reset, like the RAM. With the copy every photon takes
three cycles, also for the shortest code.

The server sends two beats on the code bus, ``code_half = 0`` with ``seg[0..129]`` and
``code_half = 1`` with ``seg[130..259]`` (``code_chips[m] = seg[130 * code_half + m]``), each with
``code_slot``, ``code_fraction`` and the channel's ``code_valid``.

Alignment
~~~~~~~~~

The server has one aligner, a shifter that makes 130 chips a cycle, and each photon gets three
passes through it, one a cycle. The read data is registered at the RAM pins, put in chip order (an
odd ``B >> 6`` puts the odd word first) and kept for one more cycle, so the aligner sees four
consecutive words, 256 chips from chip ``64 * (B >> 6)``. With ``o = B & 63`` and, for a segment
that wraps, the tail length ``t = L - B`` (1 to 259), the passes are:

===== =============================== =============================== ===============================
pass  segment that does not wrap      wrapped, ``t >= 130``           wrapped, ``t < 130``
===== =============================== =============================== ===============================
0     beat 0 from the words, shift    the same                        the same
      ``o``
1     beat 1 from the words, shift    the same                        head into beat 0 from bit
      ``o + 2``                                                       ``t``, shift ``130 - t``
2     none                            head into beat 1 from bit       beat 1 all head, shift
                                      ``t - 130``, shift ``260 - t``  ``130 - t``
===== =============================== =============================== ===============================

A pass writes the beat register from its threshold bit upwards (bit 0 for a whole beat) and keeps
the bits below, so a beat with both tail and head gets two passes, the tail first. A head pass
shifts the copy placed at bit 130, or at bit 0 for a second beat of head alone, so every shift lies
between 0 and 130. A tail pass stays below bit 195 of its input and a head pass never takes a bit
below its threshold, which lets the aligner share its input bits between the words and the copy.

For example, with ``L = 300`` and ``B = 200`` the tail is ``t = 100`` chips. Pass 0 takes chips 200
to 329 from the words, with ``o = 8``, and its bits from chip 300 upwards are stale RAM bits. Pass 1
writes bits 100 to 129 of beat 0 with copy chips 0 to 29, and pass 2 fills beat 1 with copy chips 30
to 159.

A beat leaves the server in the cycle after the pass that completes it. A photon taken in cycle 0
has its words read in cycles 3 to 5 and its passes in cycles 6 to 8, and its beats leave in cycles
7 and 8 if the segment does not wrap, 7 and 9 if ``t >= 130``, and 8 and 9 if ``t < 130``. Half 0
always comes first, the two beats are at most two cycles apart, and the beats of two photons never
mix, because photons start at least three cycles apart.

``D`` is the number of cycles from a photon's first read to the cycle in which its second beat
leaves the server, plus one. The second beat leaves in cycle 9 at the latest, so ``D = 7``
(``LAST_START = 120``). The sweep control leaves the server in sweep cycle 6, one cycle before the
earliest beat of a photon taken in sweep cycle 0, and it passes the same register stages as the bus
on its way to the partitions. A photon started no later than cycle ``127 - D`` therefore lands both
beats in the loading bank before the banks swap, and no beat comes with ``sweep_start``.

Code-server budget and the size parameter
-----------------------------------------

The size parameter ``PHOTONS_PER_SWEEP`` (P) is the number of slots in each bank of a partition,
so a channel loads at most P photons a sweep. It is 5 at both levels. The requirements accept 4 to
12 after trial synthesis, and the trial synthesis put the partition nearest its estimate of 16,000
cells at P = 5 (run record "Trial synthesis", section Size parameter). Both levels must be built
with the same P, because the partition is hardened on its own with its default, and the top passes
its value only to the code server.

Four channels at P photons of three cycles start their last photon at cycle ``3(4P - 1)`` at the
earliest, and it must start by cycle ``127 - D``, so ``12P <= 130 - D``. With ``D = 7`` that holds
up to P = 10 (the last start at cycle 117), so P = 11 and 12 cannot be loaded. P = 4 is the lowest
size that the requirements accept. An elaboration assertion therefore holds ``PHOTONS_PER_SWEEP``
to 4 to 10 on both levels. This range is a known limit of the design, narrower than the 4 to 12
of the requirements. At P = 5 the load takes 60 cycles of 128, and the last start of a full
sweep comes at cycle 57.

The sustained rate is P photons per channel per sweep of 128 cycles, ``P / (128 * 7.5 ns)``, which
is 5.21 Mcounts/s per channel at P = 5. It holds for every code length, since wrapped segments cost
no extra cycles, because their head passes take the aligner's third cycle, which a segment that
does not wrap leaves idle. The shortest code, ``L = 260``, wraps every segment but the one at ``B = 0``,
with tails of 1 to 259 chips, so it runs all three pass plans and still loads P photons a sweep.
The queues drop stale heads at one a cycle, in parallel, so in the first sweep of
a window the first start can wait up to 16 cycles. At P = 5 the last start is then at cycle
16 + 57 = 73, well inside the limit of 120.

P = 8 is built as a derivative of its own, at 8.33 Mcounts/s (section Speed grade 8), and P = 10
remains reachable through the parameter at 10.4 Mcounts/s. At P = 8 the last start after 16 stale
drops is at cycle 109, still inside the limit. At P = 10 it would not be (the limit allows 3 stale
heads), so the rate of P = 10 holds only where a window change finds few stale photons.

Sweep and accumulation
======================

The sweep timer runs from reset, whether or not the correlator is running. Its sweep cycle is 0 in
the cycle that starts at the second rising edge of ``clk`` after ``rst_n`` goes high, and it counts
to 127 and wraps, so a testbench knows the sweep phase from the reset alone. The chip count is 0 in
that same cycle and counts from the third edge, and a code-start strobe sampled at the first or
second edge after ``rst_n`` goes high is ignored. A window-close strobe sampled at edge *k* falls in
the sweep that contains cycle *k*.

While running, ``sweep_control`` starts a sweep every 128 cycles and sends ``sweep_start`` with
``sweep_first``, ``sweep_last`` and ``sweep_bank`` to all four partitions, which sweep in
lockstep. A sweep with an empty batch still runs, so the timing never depends on traffic.

Batch slots
-----------

``batch_slots`` holds two banks of P slots. Each slot has 260 code bits, the fraction and a valid
bit. The code bus writes the loading bank. At ``sweep_start`` the loading bank becomes current and
the other bank is emptied and becomes the loading bank. The current bank shifts its code bits up by
two each cycle, so the window always stands at bits 254 to 257. While no sweep runs, the loading
bank is kept empty, so the first sweep after a start has an empty batch even if a batch was loaded
during the last sweep before the stop. Each half of a slot sits behind its
own clock gate, opened for a write to that half or while its bank shifts.

Lane weights and sums
---------------------

``lane_weights`` forms the weight of every valid slot for each of the eight lanes, and
``lane_sum`` adds them. The sum of P weights lies within ``+-32P`` (``+-160`` at P = 5). The lane
total is 10 bits wide, enough for ``+-320`` at P = 10.

Read-modify-write
-----------------

Accumulator RAM *s* (0 to 3) holds lane ``2s`` in bits 15:0 and lane ``2s+1`` in bits 31:16, at
address ``{bank, i}``. Port B reads and port A writes. The read data comes 5.4 ns after the clock at
the slow corner, so it is registered at the RAM pins with no logic in front of the flop. The add
and saturation take the next cycle, and the write data is registered again in front of port A, so
a word is written four cycles after it is read, well inside the 128 cycles before the next sweep
reads it. Accumulators are signed 16-bit values that saturate at -32,768 and 32,767. On the first
sweep of a window the read value is taken as zero, which clears the bank.

Windows
=======

Let ``W`` be the open window number (16 bits, 0 after reset). Each accepted window-close strobe
closes window ``W`` and opens ``W + 1``. Closes are accepted only while sweeps run, so a close
before the first sweep of a run is ignored and not counted. At most two are accepted in one sweep,
and further closes in that sweep are ignored and counted in ``CLOSES_IGNORED``.

Let ``F(n)`` be ``W`` at the start of sweep *n*. The batch loaded during sweep *n* belongs to window
``F(n)``, and sweep *n + 1* belongs to that window. So a close during sweep *n* makes sweep *n + 1*
the last sweep of the window it closed, and photons of the next window, which are already tagged,
wait in the queues until sweep *n + 1* starts. Then ``F`` moves on, the closed window's photons
still queued turn stale and are dropped, and the next window's photons are loaded.

A sweep is the first of its window when the sweep before it was a last sweep (or when the
correlator has just started), and it then clears its bank. Banks alternate per window:
the bank changes once for every window that has a sweep, so the closed correlogram stays in its
bank while the next window fills the other one, also when an empty window lies between them.
The first window with a sweep after reset uses bank 0, and a window that is abandoned and started
again keeps its bank. ``STATUS.LAST_BANK`` gives the bank of the last closed window that had a
sweep; it changes at the first accepted close of a sweep, together with ``WINDOW``.

Two closes in one sweep *n* close window ``X = F(n)`` and also ``X + 1``, which has no sweep of its
own. Window ``X + 1`` sends eight empty records with its own number right after the records of
``X``. Its photons are stale once ``F`` reaches ``X + 2`` and are dropped and counted.

A single-sweep window (a close in each of two consecutive sweeps) is both first and last.

Run control
-----------

Setting ``CONTROL.RUN`` starts the sweeps at the next sweep boundary. The first sweep belongs to window ``W``,
has an empty batch and clears its bank. Clearing ``RUN`` stops the sweeps at the end of the next
sweep that is not followed by a pending last sweep: a window whose close was already accepted
completes its last sweep and sends its records. Closes are not accepted once ``RUN`` is clear. The
open window is abandoned without records, and starting again restarts it from its first sweep.
``STATUS.RUNNING`` is 1 from the start of the first sweep until 24 cycles after the end of the last
one, by which time the partitions, which run a few register stages behind the top, have finished
that sweep and sent its peak records. "Running" in the interface specification means that
``CONTROL.RUN`` or ``STATUS.RUNNING`` is 1. Closes are accepted only while sweeps run. If ``RUN`` is
cleared with no last sweep pending, the sweep in progress is the last one.

Peak picking
============

``peak_pick`` works on the values ``v[0..1023]`` written during a last sweep, as they are written.
The neighbours of lag *j* are ``left(j) = v[j-1]`` and ``right(j) = v[j+1]``. Lag 0 takes
``left(0) = v[1]`` and lag 1023 takes ``right(1023) = v[1022]``, so both ends can still be local
maxima and their fit gives an offset of exactly zero.

The threshold ``T`` is the channel's signed ``PEAK_THRESHOLD`` and the minimum lag ``M`` is
``PEAK_MIN_LAG`` (0 to 1024, where 1024 keeps every lag out). Both are sampled by the partition at
the start of every sweep. ``M`` keeps near returns out of the ranks. The photon gate cannot do that
job: it tests the code phase, which says nothing about range, since the code repeats without gaps,
so a near reflector still builds its full peak. Note that dropping photons by code phase also
leaves a lag-dependent bias on the background, because the dropped chips are not balanced at
every lag (about 0.35 per background photon at one sigma for L = 1023 and ``NEAR_GATE`` = 100).
With a code that repeats without gaps, ``NEAR_GATE`` should be left at 0 and ``PEAK_MIN_LAG`` set
instead, four lags per chip of range to be ignored.

There are two kinds of candidate, each with a position *q* that the rank rule uses.

* A local maximum at lag *j*: ``v[j] < 32767``, ``v[j] >= left(j)``, ``v[j] > right(j)``,
  ``v[j] > T`` and ``j >= M``. Its position and lag are *j*, and it reports ``left(j)``, ``v[j]`` and
  ``right(j)``.
* A saturated run, a maximal run ``a .. b`` of values equal to 32767, with ``32767 > T`` and
  ``m >= M``, where ``m = floor((a + b) / 2)``. Its position is *b*, its lag *m*, its centre 32767,
  and it reports ``v[a-1]`` as left and ``v[b+1]`` as right. A missing one (``a = 0`` or
  ``b = 1023``) takes the other's value, and 32767 if both are missing. The record has the saturated
  flag set.

Candidates are ranked by value, larger first, and among equal values by position, lower first.
Rank 0 is the first candidate. Rank 1 is the first candidate whose position lies more than six lags
from that of rank 0. So a second maximum on the flank of the same target never takes rank 1, and
a separate target seven or more lags away does. Because a saturated run counts from its end, a
maximum on the rising flank more than six lags before the end of a long saturated run can still
take rank 1; its record then follows a saturated rank 0 of the same channel. As a further example,
candidates of 50 at lag 100, 60 at 105 and 70 at 110 give rank 0 at lag 110 and rank 1 at lag 100.

Example: a target between lags 300 and 301 gives 180 at 300 and 170 at 301, and a side lobe
gives a local maximum of 120 at 304. A second target gives 150 at 700. Rank 0 is lag 300, the lag 304
maximum lies four lags away and is skipped, and rank 1 is lag 700.

After the last sweep each partition sends exactly two peak records, rank 0 first, each flagged
found or empty. An empty record has lag 0 and zero values.

Refinement and range
====================

``peak_refine`` collects the eight peak records of a window (four channels, two ranks). For a found
record that is not saturated, with ``a = C - L`` and ``b = C - R`` (``a >= 0``, ``b > 0``), the
parabola through the three values has its vertex at
``d = (L - R) / (2 (L - 2C + R)) = (a - b) / (2 (a + b))``. We compute it to 6 fractional bits,
rounded towards zero::

    d64 = sign(a - b) * floor(32 * |a - b| / (a + b)),        clamped to -32 .. 32

and the signed fine lag ``64j + d64``. A saturated record gets ``64m`` with no fit. The range is ::

    range_mm = floor(fine_lag * 1125 / 256) + RANGE_OFFSET

in 26-bit two's complement, since one fine-lag step is 1.125 m / 256 = 1125/256 mm. For example,
``(L, C, R) = (100, 200, 150)`` at lag 40 gives ``a = 100``, ``b = 50``, ``d64 = floor(1600/150) =
10``, a fine lag of 2,570 and 11,293 mm before the offset.

The store is written straight from the partitions' peak ports, which leave each partition from
registers, and every entry has a gated clock of its own, so it needs no input register and no hold
multiplexers. Once a window is taken, its records are refined one after another on one datapath,
a new record every six cycles:

1. The entry is read and gives ``x = |a - b| = |R - L|`` and ``y = a + b = 2C - L - R``.
2. Five restoring radix-2 steps, one a cycle, give ``floor(32x / y)``. A found maximum has
   ``x <= y``, so five quotient bits are enough, and ``x = y`` (which means ``C = L``) is caught by
   a compare and gives 32.
3. The fine lag is formed and multiplied by 1125 in base 4, whose digits are 1, 0, 1, 2, 1, 1. The
   product starts at four times the fine lag, and four steps of ``p = 4p + digit * fine`` finish it.
4. The record is built, with ``RANGE_OFFSET`` added to ``floor(p / 256)``.

``RANGE_OFFSET`` is sampled once, when the window is taken, so all eight records of a window use
the same value even when a register write lands during the refinement.

The divider and the multiplier each hold a record for at most six cycles, so they work on two
records at once, and the last record of a window is pushed 55 cycles after the window is taken. In
the example above, ``x = 50`` and ``y = 150`` give the quotient bits 0, 1, 0, 1, 0 (10), and the
product runs 10,280, 43,690, 179,900, 722,170 and 2,891,250, which is 11,293 after the division by
256.

The records of an empty window that follows (the second of two closes in one sweep) carry no
values, so they skip the divider and the multiplier. They are built and pushed at one a cycle,
and the last is pushed 10 cycles after the last record of the window before it.

The store holds its window until the last record is pushed, 55 cycles after the take. With an
empty window after it, ``peak_refine`` is busy for 65 cycles from the take, and it is idle again in
the cycle in which the empty window's last record is pushed, 55 + 10 cycles after the take. The
next window's peak records come after its own last sweep, at least 128 cycles after the previous
ones, so they never meet a store in use. For the same reason the refinement never limits the rate
of windows, and the photon path and its rate goal (5.2 Mcounts/s at five photons a sweep) are
untouched by it.

Echo records
============

Each closed window gives exactly eight records, channel 0 rank 0 first, then channel 0 rank 1,
channel 1 rank 0 and so on. The format is in the interface specification. ``peak_refine`` takes a
window only when ``echo_out`` (16 records) has room for all eight, counting records of windows
already taken. Otherwise the whole window is dropped and counted in ``WINDOWS_DROPPED``, so a
stalled ``echo_ready`` never mixes or splits windows.

An empty window that follows is judged the same way, on its own, and later than the window before
it. Where that window was taken, the empty one is judged in the cycle after its last record
was pushed, when ``echo_out`` already counts all eight of them. Where it was dropped, the empty
one is judged in the next cycle. For example, with ``echo_ready`` low and the eight records of
window ``X - 1`` held, window ``X`` is taken and fills ``echo_out``. If ``echo_ready`` rises for
ten cycles during the 55 cycles of its refinement, the empty window ``X + 1`` finds ten free places
when it is judged and is sent; if it stays low, ``X + 1`` is dropped.

The depth of ``echo_out`` follows from this rule and cannot be smaller. With ``echo_ready`` held
low, the queue takes two whole windows and drops the third, and the backpressure run of the
testbench checks exactly that in ``WINDOWS_DROPPED`` and in the records. With eight places the
second window would already be dropped. The 16 places are the ``echo_data`` register and 15 stored
entries.

An entry holds only what changes from record to record within a window: the found and saturated
flags, the amplitude and the range, 44 of the 64 bits. Channel, rank and the last flag follow from
the record's place in its window, and a count of the records written and of those sent gives that
place, because records always arrive in whole windows and in order. The window number is kept once
a window, in one of two slots that the same counts select. Two slots are enough. A window is taken
only while at most eight records are held, and all of those belong to the last window taken,
since that one was pushed whole before the new one was taken and any record of an earlier window
would make nine. So the slot of the window taken before that one is free when a window's first
record is written. Each entry and each slot has a gated clock of its own, enabled by its write, and
only the ``echo_data`` register keeps a hold multiplexer, because ``echo_ready`` arrives too late in
the cycle for a clock gate.

Event counters
==============

The event counters of the interface specification are kept in ``config_regs``, fed by one-cycle
pulses from the units that see the events: ``CODE_RESTARTS`` from ``chip_counter``,
``CLOSES_IGNORED`` from ``sweep_control``, ``WINDOWS_DROPPED`` from ``peak_refine``,
``NEAR_DROPS`` and ``QUEUE_DROPS`` from ``photon_gate``, ``STALE_DROPS`` from the queues and
``PHOTONS_LOADED`` from the code server, which pulses for every photon that it takes. A counter adds
at most one a cycle.

``rst_n`` clears every counter, and a register write to a counter's own address clears that counter
alone. The clear is decoded from the plain register write that ``config_regs`` performs and its
address, with nothing else in the condition, so it comes in the cycle of that write whatever the
counter holds and whether or not the sweeps run. In that cycle the counter takes the event pulse of
the same cycle as its new value, 0 or 1, so no event is lost to a clear or counted on both sides of
it. The interface specification (sections Registers and Conflicts and order) gives the access and
the outcomes at the register port. With ECO 2 a read of a counter also clears it while
``CONTROL.READ_CLEARS`` is set (section ECO 2).

Latency
=======

The latency runs from the cycle in which the window-close strobe is on the west edge to the edge at
which the window's last record leaves on the east edge, with no photons queued and no backpressure.
A close sampled in the first cycle of a sweep waits longest for its last sweep. The table follows
such a close through the design:

============================================== ========
step                                           cycles
============================================== ========
strobe input register                          1
sweep in which the close falls                 128
last sweep at the top                          128
partitions behind the top                      7
accumulator, peak_pick and the peak port       11
take to the last record pushed                 55
last record through echo_out                   3
total                                          333 of 384
============================================== ========

The partitions sweep 7 cycles behind the top, because the sweep control leaves in sweep cycle 6 and
passes the repeater stage. Their doorway register is counted with the accumulator pipeline. The two
peak records of a channel reach the store in the last two of those 11 cycles, and the window is
judged in the cycle after. The refined records are pushed every six cycles and leave ``echo_out``
as they come, so only the last one adds its passage through ``echo_out``.

The worst case is the second of two closes sampled in sweep cycles 0 and 1. Its window ``X + 1``
has no sweep, and its eight empty records are built at one a cycle without the divider and the
multiplier. ``X + 1`` is judged in the cycle after the last push of ``X``, its records are built
in the next eight cycles and each is pushed a cycle after it is built, so the last one is pushed 10
cycles after that of ``X``. Counted from its own strobe, one cycle later than that of ``X``, it leaves
``333 - 1 + 10 = 342`` cycles after the strobe, 42 cycles inside the bound. A window whose records
are all empty because no peak was found is refined like any other and takes the 333 cycles of the
table.

The latency run of the testbench measures the single close and prints ``FIGURE
window_latency_cycles`` (333 at commit 7c7b116). Release 1.1's testbench does not time two closes
in one sweep. The testbench patch of ECO 1 (release 1.2) adds them, and its latency run gave
``FIGURE double_close_latency_cycles 342`` in the recording run of ECO 1 (commit cf27f72), as
derived above.

Clocks, resets and modes
========================

========== ======== ============== ==============================================
clock      port     period         domain
========== ======== ============== ==============================================
clk        clk      7.5 ns         everything but the register port front end,
                                   TDC clock pin included
reg_clk    reg_clk  20 ns, async   reg_port
========== ======== ============== ==============================================

In scan shift both clocks run at 40 ns. The two modes are func and shift. In shift ``scan_en`` is
1, every clock gate is forced open by it, and the synchronized resets are held inactive by it.

``rst_n`` resets the clk domain and ``reg_rst_n`` the reg_clk domain. Both assert asynchronously and
are released through ``reset_sync`` (two stages).

* ``rst_n`` must be held low for at least 4 clk cycles. It clears every clk-domain register:
  ``CONTROL.RUN = 0``, counters and window number 0, queues and ``echo_out`` empty, ``echo_valid``
  low, registers at their reset values. The accumulator and code RAMs, the server's copy of
  chips 0 to 259 and the code bits of the batch slots keep their contents (the slots' valid bits
  are cleared, so their old bits are never used). A write to a RAM or to the copy that ``rst_n``
  cuts either does not happen or writes its own word, and no other word changes, because only the
  enables are reset. The address, data and mask flops at the RAM pins and the code server's access
  registers have no reset.
* A register-port transfer is in flight from the ``reg_clk`` edge that samples ``reg_req`` high
  until ``reg_ack`` falls. A transfer in flight is held by the reg_clk side and performed after the
  core leaves reset, again if the core had already performed it, so a write may be performed twice.
  If ``reg_ack`` is still high as ``rst_n`` asserts, the port drops it at once and performs the
  transfer again. Once ``reg_ack`` has fallen the transfer is complete, and a later ``rst_n`` does
  not repeat it. A second write is harmless for every register but a counter, whose second clear
  also removes the events counted since the reset ended.
* ``rst_n`` also resets, through a reset synchronizer of its own in the reg_clk domain, the
  reg_clk side's acknowledge, so that ``reg_ack`` falls as soon as the core reset asserts and
  read data of a core in reset is never delivered.
* ``reg_rst_n`` must be held low for at least 4 reg_clk cycles, long enough for the core to see the
  request fall and drop its acknowledge. It clears the reg_clk side: ``reg_ack`` and ``reg_rdata``
  low. The core keeps running and keeps its registers. A transfer cut off by it may or may not have
  been performed.
* No port accepts a transfer while the logic behind it is in reset: ``reg_ack`` stays low while
  either domain is in reset, photons are not captured and ``echo_valid`` stays low while the core is.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop, with two exceptions that sit in no chain: the spare flops of
speed grade 8, and in release 1.4 the ``READ_CLEARS`` flop that ECO 2 takes from them. That flop
holds a working register, so ECO 2 does not meet full scan, and section ECO 2 gives what scan
can't test. The new base of release 1.5 has the flop in its RTL, and it is scanned like every
other working flop. The
partition has four chains and the top eight, each made of a top segment and two partition chains
(top chain *k* runs through chains ``2(k mod 2)`` and ``2(k mod 2) + 1`` of partition ``k / 2``).
No chain ends on a synchronizer's first stage. Clock gates are the kit's gate with a test enable
(``sg13g2_slgcp_1``) behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.

A scan shift leaves shifted data in every flop, ``CONTROL.RUN`` and the reg_clk side of the
register port included. The code server's copy of chips 0 to 259 is made of flops and sits in the
chains, while the code RAMs do not, so the ``CODE`` registers still read back the code after a
shift. Scan shift is left in this order:

1. ``scan_en`` goes low.
2. ``rst_n`` and ``reg_rst_n`` are asserted together, each for at least its minimum length, while
   ``reg_req`` is held low. ``rst_n`` clears ``RUN`` (and ECO 2's ``READ_CLEARS`` and release
   1.7's ``NO_CORE_RESET``), and ``reg_rst_n`` abandons any transfer that the shifted reg_clk side
   holds.
3. Every settings register and the code are written again. The code download must include the
   first nine ``CODE`` registers (0x1000 to 0x1008, chips 0 to 287), because only those writes
   rewrite the copy.
4. ``CONTROL.RUN`` is set last.

Each step matters. With a shifted ``RUN`` of 1 the code writes are refused as accesses while
running. After ``rst_n`` alone, a write that the shifted reg_clk side holds is performed with
shifted address and data (to 0x1234, code word 282, for example). Without the rewrite every segment
that wraps takes its head from the shifted copy, and no register shows it.

Hierarchy and port budgets
==========================

The partition is hardened once and placed four times as ``u_channel0`` to ``u_channel3``. Every
partition port is registered inside the partition at its doorway, and at the top the bus and the
sweep control pass one repeater register stage on their way west or east. We give each side of a
top-to-partition path half the period: 3.75 ns of input delay and 3.75 ns of output delay on every
partition port, counted from the mean clock arrival at the port registers.

The TDC capture path starts at the TDC clock pin. It has ``7.5 - 2.4 - 0.225`` = 4.875 ns for the
wire and the flop setup, and for hold ``0.5 - 0.05`` = 0.45 ns against clock skew. The TDC clock pin
and ``tdc_capture`` hang on one small subtree of their own, and their skew is held to 0.15 ns.

The register-port crossing uses ``sync_2ff`` on the request and the acknowledge. Address, write
data and read data are held by the four-phase protocol and bounded by a maximum delay of 7.5 ns,
so their skew stays within one core period.

Floorplan
=========

The floorplan follows the data flow. Its sizes are derived below from the synthesis at five
photons (run record "Trial synthesis") and the growth that the routed layouts at eight photons
showed.

A partition keeps two accumulator RAMs in its north corners, pins down, and two in its south
corners, mirrored with pins up. The lane logic of each RAM runs along its pin edge, and the slot
banks, lane adders and ``peak_pick`` fill the band between. The south pair leaves a doorway in the
middle of the south edge for the code bus, sweep control, peak port, clock, reset and scan, 256
pins on Metal2 and Metal4. Nothing crosses a RAM strip north to south inside a partition, since
only Metal5 runs over the RAMs.

Utilization is our own figure, measured by a project script: standard-cell area, tree and repair
buffers included and fill excluded, over the core area less the macro footprints and their 10 um
halos. It is not the sign-off ``utilisation_pct``, which counts the macros as used area. The
partition target is 52%.

Partition outline
-----------------

The core is two RAMs and the doorway wide, 2 x 702.83 + 250 = 1,656 um, which leaves 230 um between
the south RAMs' halos for the doorway, 214 um of it for the pins (0.84 um a pin, two layers taken
in turn). The synthesized netlist at five photons has 434,895 um2 of cells once every flop is a
scan flop, and the routed partition at eight photons (partition sign-off 3, commit 9a71199) grew
by 12% over its own synthesized figure with the tree, repair and port buffers. At 52% this needs
487,082 / 0.52 = 936,700 um2 of free area, and with the four RAMs and their halos (419,059 um2)
the core is 1,355,800 / 1,656 = 819 um tall. The die, with its margins of a row and four sites,
is 1,659.84 x 827.82 um. The routed partition has 488,012 um2 of cells, 12.2% over the
synthesized figure, and measures 52.2% (run record "Release 1.0", commit 2109335, whose
partition is that of the run record "Closure at five photons").

The width, and so the aspect, is chosen for the top. A narrower partition is taller, which leaves
less of the chip's height to the spine. At a 230 um doorway the spine would be 529 um and its
logic would fill 47% of it, against 43% at the doorway that was kept; at 350 um, the
width kept from eight photons, the spine would be 802 um and 27% full, and the die 12% larger. The
250 um doorway gives a spine of 573 um at 43%.

Top outline and spine
---------------------

Two partitions sit north of a horizontal spine, placed R0 with their doorways facing south, and
two sit south of it, placed MX with their doorways facing north. The central channel is 40 um. The
core is 2 x 1,659.84 + 40 = 3,359.7 um wide, the die with its margins of 42 sites 3,400.32 um, and
at 1.5:1 the die is 2,268.00 um tall (1.4993:1). Less the two partitions and the margins of five
rows, the spine is 573.4 um. Its free area, counted as the utilization measure counts it (the
spine less the TDC with its ring, the code RAMs and the 10 um halos along every block, plus the
channels less their halos), is 1,612,075 um2. The top's 604,019 um2 of cells with scan, grown by an
assumed 18%, fill 44% of it, and about 46% of what is left once the cell-free gaps
beside the code RAMs and the channels, which take only buffers, are set aside. The routed top
has 698,090 um2 of cells, 16% over the synthesized figure, and measures 43.3% (run record
"Release 1.0", commit 2109335). After the area recovery the routed top has 562,528 um2 of
cells and measures 34.9% on the same outline (run record "Area and wiring recovery in the spine",
commit a0f5fd0). The die-area goal of the top is this outline, 3,400.32 x 2,268.00
= 7,711,926 um2.

The spine holds the top logic in the order of the data flow: the TDC with its 10 um ring at the
west end against the west edge, ``tdc_capture`` just east of the ring, the queues, the code server
between ``code_ram0`` (pins down) and ``code_ram1`` (mirrored, pins up), and ``peak_refine`` and
``echo_out`` at the east end. The TDC's abstract obstructs Metal1 to Metal4 over the whole macro,
and Metal5 and TopMetal1 but for its pins and supply straps, so no top wire crosses the analog
block. Its abstract gives each input pin (``hit[3:0]`` and ``clk``) an antenna gate area of
0.1807 um2, which is that of the kit's smallest buffer (``sg13g2_buf_1``). The data sheet states
none, and we assume that the macro takes every input on at least one gate of that size, so the top's
antenna check judges the wires into the TDC, the SPAD lines from the west edge among them. A larger
real gate only lowers the ratios. The code RAMs are stacked so that the data pins of both line up bit
by bit across the strip between them, which holds the server's aligners. The pair ends at the west
edge of the central channel, so the mouths of both channels stay free for the register-port pins
(north end of the channel, 85 pins over the channel and 4 um beyond each side, since two layers
taken in turn need 0.48 um a pin) and the scan pins (south end, over the channel). Each RAM
keeps 30 um from its partitions, with no cells in that gap: the RAMs lie under the east 64 um of
the west doorways, and the nets of those pins run along the gap to the RAM's west end. The gaps are
30.2 and 32.4 um once the RAMs sit on the row grid, and the strip between the RAMs' halos is
254 um tall. Every top cell is placed with one site of padding on each
side. The placer swells cells where its own routes congest, judged against the layer
adjustments of the route stage, in which Metal3 is derated to 35% rather than 45% because the code
server's shifter wires run along the strip.

Each partition's reset pin is driven by its own copy of the gate after the reset synchronizer,
placed towards its doorway, since a leaf of the top's reset tree missed the port budget of the far
partitions. The top's own reset pins (3,232 at five photons) hang on a tree that the placement stage
builds from where they are, once the scan chains are stitched. The pins are clustered by location
into groups of at most 8, the kit's fanout limit, that lie within 600 um of the group's median
point, and a buffer at that point drives each group. The buffers are clustered in the same way,
level by level, until no two of them lie within 600 um, and those left hang on a trunk from the
gate, with a repeater every 600 um or less. The gate stays where placement puts it, near the middle
of the spine. A trunk from beside the synchronizer would be faster, but it would run a
second time along the strip between the code RAMs, since the synchronizer's own net already crosses
the spine to the partitions' copies. A 600 um run has 1.24 kOhm and 104 fF by the kit's wire
estimate, so its own delay stays under 0.07 ns. Every buffer off the trunk is the smallest that
drives its estimated load at 40 fF per unit of drive (``sg13g2_buf_2`` takes 80 fF with a 0.26 ns
edge at the slow corner). The trunk takes the largest buffer, because a long reset net on a small
driver can be pulsed by crosstalk. The repairs keep the tree as built. Left to them, the reset grew
into chains of some 30 buffers along the spine, and its worst recovery path, to ``tdc_capture`` at
the west end, spent 5.4 ns in buffers and wire at the slow corner (sign-off of release 1.0,
commit 2109335).

At eight photons the spine was 420 um and the strip between the RAMs' halos about 120 um, and
global routing ended with 4,121 tracks of overflow there (top sign-off 3, commit 9a71199). With the
outline above it ends with none at commit 6bc9c6d (run record "Closure at five photons", which
also gives how close the strip is to overflowing again).

Power
-----

The partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails, Metal5 straps (also
over the RAMs, which brings their Metal4 supply pins up) and TopMetal1 straps, with the supply pins
on TopMetal1. The top routes signals on Metal1 to TopMetal1, and its TopMetal2 straps carry VDD and
VSS across the die, fed at the west and east edges. ``VDD_TDC`` comes from its own TopMetal2 pin on
the west edge and is strapped over the TDC only, interleaved with VSS straps that continue east into
the digital VSS. The static drop limit of 3% on the core rail is shared as 2% at the top and 1% in
the partition, and the TDC supply has 2%.

Each ``VDD`` and ``VSS`` pin of the top is a 10 x 10 um TopMetal2 square over the end of its strap,
a port of its own, as each ``VDD_TDC`` pin is. Up to release 1.4 the grid generator also left a
2 um strip at every strap end, and the strips of a net formed one port, so every place held two
shapes. From release 1.5 the square stays and the strip is removed, so that a router or a
checker sees one shape at each place. The places, 117 of ``VDD``, 117 of ``VSS`` and 4 of
``VDD_TDC``, are release 1.3's.

Speed grade 8
=============

Speed grade 8 is release 1.2 at eight photons a sweep. It keeps release 1.2's function, ECO 1's
counter clears included, and changes only the size parameter, the partition's module name and the
two outlines, with the layout settings that these need. A channel then loads up to eight photons a
sweep, 8 / (128 x 7.5 ns) = 8.33 Mcounts/s. Release 1.2 itself does not change and still builds from
its own sources. The grade is built from a copy of them (``make p8-src``), to which ECO 1's patches
and then the grade's own patch (``grade8/rtl.patch``) are applied, and its layout runs release 1.2's
stage scripts with the settings in ``grade8/``.

The grade's figures in this section come from its flow build, the layout that ``make`` builds at
commit 9de8ccb (run record "Speed grade 8"), unless another run is named. They stand where the
signed-off figures of the grade's release run will go. Release 1.2's figures are those of its
records (run record "ECO 1" for the top, run record "Area and wiring recovery in the spine" for the
partition).

==================================== ========================= =========================================
figure                               release 1.2               speed grade 8, flow build (9de8ccb)
==================================== ========================= =========================================
photons a sweep (P)                  5                         8
sustained rate per channel           5.208 Mcounts/s           8.333 Mcounts/s, derived
partition module                     ``corr_channel``          ``corr_channel_p8``
partition, synthesized cells         16,861                    21,699, 6,625 of them registers
partition, cell area with scan       434,895 um2               572,753 um2
doorway                              250 um                    401.8 um
partition die                        1,659.84 x 827.82 um      1,811.52 x 929.88 um
partition utilization                52.2%                     52.0% at finish, spare cells included
spare groups                         none                      34 in the partition, 52 at the top
top, synthesized cells               18,132                    18,090, 5,462 of them registers
die                                  3,400.32 x 2,268.00 um    3,703.68 x 2,472.12 um
die area                             7,711,926 um2             9,155,942 um2 (18.7% more)
top utilization                      34.9% (release 1.1)       32.5% at finish
==================================== ========================= =========================================

The partition grows by 4,838 synthesized cells for three more slots, about 1,600 cells a slot. The
top keeps its 5,462 registers, and its synthesis differs from release 1.2's by a few dozen cells
(18,139 in the flow's synthesis report of ECO 1's copy, where the sign-off counts 18,132).

Names and elaboration checks
----------------------------

The grade's partition module is ``corr_channel_p8``. Its name carries the size, so a top links only
partitions of its own size: the release's top finds no ``corr_channel_p8``, and the grade's top no
``corr_channel``. The top keeps its module name ``coruh_corr`` and its ports. Its build folder and
sign-off configuration are named after the grade (``build/coruh_corr_p8``,
``signoff/coruh_corr_p8.toml``), and so are the partition's (``signoff/corr_channel_p8.toml``).

Both levels keep release 1.2's check that holds ``PHOTONS_PER_SWEEP`` to 4 to 10. The grade's patch
adds one check at each level: ``corr_channel_p8`` fails elaboration unless its P is 8, and
``coruh_corr`` fails unless its own P is 8. The top passes its P only to the code server, so these
two checks keep the levels at the same size.

Code server and window changes
------------------------------

Four channels of eight photons at three cycles take 96 of the 128 cycles of a sweep. The last photon
of a full sweep starts at cycle 3(4 x 8 - 1) = 93, inside ``LAST_START`` = 127 - D = 120 with
D = 7. In the first sweep of a window the queues first drop their stale heads, at most 16 each, at
one a cycle and in parallel, so the first start can wait 16 cycles and the last one then comes at
cycle 16 + 93 = 109, 11 cycles inside the limit. Wrapped segments take three cycles like any other,
so this holds at every code length, ``L = 260`` included. The sum of eight weights lies within
``+-256``, inside the 10-bit lane total.

Window latency
--------------

No step of the latency table (section Latency) depends on P. The partitions still sweep 7 cycles
behind the top, ``lane_sum`` adds eight weights in the same two registered stages as five (groups
of four slots, then the groups), and the refinement takes 55 cycles whatever the photon count. A
single close therefore takes 333 cycles and the second of two closes in one sweep 342, against the
bound of 384. The grade's testbench is ECO 1's at P = 8, and its latency run prints both figures
(``FIGURE window_latency_cycles`` and ``FIGURE double_close_latency_cycles``).

Spare cells
-----------

The grade carries spare cells at both levels, so that a later change of the logic can be made in
the metal and via layers alone. Release 1.2 has none. A group holds eight gates (``inv_2``,
``buf_2``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``a21oi_1`` and ``mux2_1``), one reset
flop (``dfrbp_1``) held in reset, three tie-low cells that drive every input and one tie-high cell
for a change that needs a 1. Its 13 cells stand side by side in one row with two free sites
between neighbours, 157.9 um2 of cells. The place stage puts the groups on a grid of 175 um
(``SPARE_PITCH``) ahead of the first placement and fixes them. Where every grid point has a group,
the nearest group is at most about 175 / sqrt(2) = 124 um from a cell. A grid point gets no group
where no row within a quarter pitch has room for one inside a single row segment and clear of every
blockage and region, so the reach is longer there: measured on release 1.3's routed layouts, the
nearest group is up to 157 um from a cell of the partition, up to 367 um from one of the top's
repeater regions and up to 973 um from one of the top's channels (run record "ECO 2").

============================ ============ ====== ===== ===== ========== ============
level                        grid points  groups gates flops tie cells  cell area
============================ ============ ====== ===== ===== ========== ============
``corr_channel_p8``          10 x 5       34     272   34    136        5,367 um2
``coruh_corr`` (grade)       21 x 14      52     416   52    208        8,208 um2
============================ ============ ====== ===== ===== ========== ============

The counts are those of each level's ``spare_cells.tsv`` in the flow build. In the partition, 30
groups lie in the band between the RAM pairs and four in the gaps between the RAMs of a pair, two
of them in the doorway. At the top every group lies in the spine. The spare flops sit in no scan
chain, so the chain lengths below are those without spares. The integration notes give the names,
the listing and how a change takes a spare into use.

Partition outline and doorway
-----------------------------

The partition's outline is derived as in section Partition outline, from the grade's synthesis,
the growth of 12% that the routed partitions showed and the spare cells, which count in the
utilization like any other cell. One group in every 175 um square takes 157.9 / 175^2 = 0.52% of
the area, and the floorplan keeps that share of the free area for the spares, so the other cells
are held to 52 - 0.52 = 51.48%. That is a little more than the spares need, because the grid
points over the RAMs get no group: the 34 groups have 5,367 um2 of cells, 0.43% of the free
area.

============================================================ =============
step                                                         area
============================================================ =============
cells with every flop a scan flop (floorplan log)            572,753 um2
grown by 12% for the tree, repair and port buffers           641,483 um2
free area at 51.48%, which leaves 0.52% to the spares        1,245,972 um2
four RAMs with their halos                                   419,059 um2
core                                                         1,665,031 um2
============================================================ =============

At release 1.2's width of 1,656 um this core would be 1,005 um tall, in 266 rows, and the partition
die 1,013.04 um tall. A 1.5:1 die 3,400.32 um wide is 2,266.88 um tall, which leaves
2,266.88 - 37.80 - 2 x 1,013.04 = 203 um for the spine. That is less than the two code RAMs stacked
without halos, gaps or strip (2 x 118.78 = 237.6 um). Keeping the spine instead makes the die
2,638.44 um tall, only 1.29:1. The spine of 420 um already overflowed at eight photons (section Top
outline and spine), so the grade keeps release 1.2's spine of 573.4 um, with its 254 um strip
between the code RAMs' halos, and widens the partitions instead.

The width then follows from the aspect. The top adds 40 um between the partition pairs and margins
of 20.16 um (west and east) and 18.9 um (south and north), and each partition has margins of
3.84 um and 7.56 um of its own. A core of w x h = A therefore gives a die of 2w + 88.0 by
2h + 52.92 + s, with the spine s, which has the aspect a where ::

    2 w^2 - (a (52.92 + s) - 88.0) w - 2 a A = 0

With a = 1.5, s = 573.4 um and A = 1,665,031 um2 the middle coefficient is 851.48 um and
w = 1,807.5 um, so the doorway is 1,807.5 - 2 x 702.83 = 401.8 um and the core 921.2 um tall
(floorplan log). The sites and rows round the core to 1,807.68 x 922.32 um (3,766 sites, 244 rows),
and the margins give a die of 1,811.52 x 929.88 um. At finish the partition has 646,447 um2 of cells
over 1,243,971 um2 free, 52.0%. Of those cells 5,367 um2 are spares, and the others grew by 11.9%
over the synthesis.

The east RAMs sit on the site grid, so the south RAMs stand 401.65 um apart (x 704.75 to
1,106.40 um), 381.65 um between their halos. The 256 doorway pins keep their order from west to east
(code bus, sweep control, configuration, peak port, clock, reset and scan) and stand in a row of
release 1.2's length, 217.9 um from the doorway's west end (``CHANNEL_PIN_SPAN``), held 6 um off
the west RAM's halo: x = 720.8 to 938.6 um, 0.85 um a pin on Metal2 and Metal4 in turn. The code
bus takes the west end, 141 pins from x = 720.96 to 840.48 um, and the last pin (``scan_out[3]``)
stands at 938.88 um. The east 157.8 um of the doorway has no pins. Every pin keeps its release 1.2
layer and, in the abstracts of both builds, its release 1.2 place: 236 of the 256 exactly and the
other 20 one track (0.48 um) further west.

The first flow build (commit 693331b) spread the pins over the whole doorway instead, 1.43 um a
pin. The pins then moved east with the doorway's width: the east partitions' reset pin stood 290 um
further east in the chip than in release 1.2, the west partitions' peak port 107 to 143 um, and the
west doorways' last 45 pins lay over the code RAMs, so their nets ran along the gap beside a RAM to
its west end. With the row of release 1.2's length none of this remains. At the top a west
partition's pins stand where release 1.2's do, and an east partition's stand 151.68 um further
east, by which the west partition is wider, so they keep their distance from the central channel.

Die and spine
-------------

The partitions are placed as in release 1.2, two north of the spine (R0, doorways facing south) and
two south of it (MX, doorways facing north). The core is 2 x 1,811.52 + 40 um wide, 7,632 sites or
3,663.36 um, and the die with its margins of 42 sites is 3,703.68 um. The spine is set to 573.4 um
rather than derived from the aspect, and the rows round the core up to 644 rows, so the die is
2,472.12 um tall. It is 1.4982:1 with the long side west to east, and 3,703.68 x 2,472.12 =
9,155,942 um2, which is the grade's die-area goal. The grade's locked limits hold it as the outline
of its RTL freeze (commit 20a7d85). The east pair sits on the site grid at x = 1,871.52 um, so the
central channel is 39.84 um. The partitions lie at y = 18.90 to 948.78 um and 1,523.34 to
2,453.22 um, which leaves 574.56 um between them, as in release 1.2, because the core is a whole
number of rows.

The spine holds the top logic in the order of the data flow, as in release 1.2. The places below
are from the flow build's final DEF, for the logic the 10th to 90th percentile of the unit's
named cells where no range is set by the floorplan.

============================ ======================================= ==========================================
block                        place                                   reason
============================ ======================================= ==========================================
TDC with its 10 um ring      (30.16, 1,153.45) um, ring x 20.16 to   SPAD lines come from the west edge and
                             360.16 um, y 1,143.45 to 1,323.45 um    cross the ring on Metal5 to the hit pins
``tdc_capture``              region x 360.16 to 400.16 um, flops at  captures the TDC outputs at the next edge,
                             x 360 to 383 um                         its clock within 0.15 ns of the TDC pin
photon queues                x 125 to 1,231 um                       between the capture and the code server
code RAMs and code server    RAMs x 1,046.88 to 1,831.36 um,         both RAMs' data pins line up across the
                             ``code_ram1`` (MX) at y 979.02 um,      strip, and the pair ends at the central
                             ``code_ram0`` (R0) at y 1,372.14 um,    channel, so the bus reaches both pairs of
                             server in the 254.3 um strip and east   doorways
                             of it (x 1,417 to 2,345 um)
corridor                     soft placement blockage x 1,831.68 to   the register-port and scan nets cross the
                             1,871.52 um, y 948.78 to 1,523.34 um    spine here, past the code bus that leaves
                                                                     the strip eastwards
west bus repeater            region x 641.0 to 996.7 um, cells at    over the west doorways, which it feeds
``u_bus_west``               x 777 to 979 um (median 924 um)
east bus repeater            region x 2,492.4 to 2,848.1 um, cells   over the east doorways, which it feeds
``u_bus_east``               at x 2,563 to 2,800 um (median 2,663)
register port and bridge     x 1,940 to 2,307 um, in the north half  beside the register-port pins, just east
                             of the spine                            of the corridor at the north mouth
``peak_refine``,             x 3,069 to 3,589 um                     the records leave on the east edge
``echo_out``
============================ ======================================= ==========================================

The corridor continues the central channel's soft blockages across the spine, between the two
channel mouths (``TOP_CORRIDOR``). Here the 85 register-port nets come down the north channel to
the register port, and the scan nets from the south pins cross it to the doorways, while the code
server's bus and those of its cells that the strip cannot hold leave the strip eastwards, towards
the east repeater, the settings registers and the sweep control. With logic placed in the corridor
the crossing overflowed by 7 tracks at one of five placer seeds (x 1,807 to 1,880 um, y 1,159 to
1,303 um), and the kept layout without the corridor by 17 tracks at one of ten seeds (run record
"Speed grade 8"). Like the channels, the corridor takes only buffers.

Each code-bus repeater is held in a placement region over the doorways that it feeds
(``TOP_REPEATER_REGIONS``): the span of its doorway pins widened by 100 um on either side, 10 um
inside the spine's edges and clear of the code RAMs' halos. The bus leaves the server in the strip,
passes the repeater's register stage and enters the doorways. Left free, ``u_bus_west`` sat east
of the code RAMs (median x 2,004 um), pulled there by the settings that it takes from
``config_regs`` (median x 2,471 um) and by the sweep control, so the 140-bit west bus ran from the
server east to the repeater and back west along the whole strip to doorway pins at x 741 to
959 um, and the strip overflowed by one track at ``code_ram1``'s pin edge at one of five seeds.
Release 1.2's routed top has its west repeater east of the RAMs too (median x 1,813 um). Held over
its doorways, the repeater leaves the long run to the settings and sweep-control nets, which are
fewer. ``u_bus_east`` sat over its
doorways already, and its region holds it there.

Clock, reset and strobes enter on the west edge above the ring (y = 1,333.5 to 1,503.2 um), and the
echo port leaves on the east edge of the spine (y = 968.9 to 1,503.2 um). The 85 register-port pins
stand at the north end of the central channel and 4 um beyond each side (x = 1,827.8 to
1,875.4 um), and the 17 scan pins at its south end (x = 1,835.5 to 1,867.7 um). The code RAMs keep
gaps of 30.24 and 32.42 um to their partitions and a strip of 254.3 um between their halos, the
figures of release 1.2. No doorway pin lies over a RAM: the west doorways' pins end at x = 959.0 um,
87.8 um short of the RAMs' west end. The die is 303.4 um wider than release 1.2's, and the extra
width lies west of the code RAMs (151.2 um) and east of the channel (151.7 um). The top measures
32.5% at finish (580,038 um2 of cells, spares included, over 1,784,356 um2 free), against 34.9% in
release 1.1.

Budgets across the longer runs
------------------------------

Each side of a top-to-partition path keeps half the period, 3.75 ns. The partition side is timed in
the partition's own layout, whose constraints put every port at half the period. On the top side
the code bus runs from the repeaters, which now stand over their doorways, so its wires into the
partitions are shorter than in release 1.2, whose west repeater fed the west doorways from east of
the code RAMs. The run from the server to the west repeater grows instead, and it is a path inside
the top with the whole period. The east doorways stand at the same distance from the channel as
before, 721 um to ``code_valid``. The register-port pins stand a partition and the die's margin
from the spine, 948.78 um instead of 846.72 um, and their nets run down the central channel to the
register port beside its mouth.

The estimates below use the kit's wire estimate (600 um of wire has 1.24 kOhm and 104 fF and adds
under 0.07 ns), with about 0.2 ns at the slow corner for each stage of one buffer and up to 600 um
of wire. They stand until the grade's port-budget check and flat timing give the figures. The
layouts of both levels meet every path at the slow corner at finish, the top with +1.020 ns and the
partition with +1.055 ns, and in their sign-off with +1.013 and +1.012 ns.

=================================== ========== ============================ ===============================
path                                budget     release 1.2                  speed grade 8
=================================== ========== ============================ ===============================
code bus into channels 0 and 2,     3.75 ns    +1.266 ns (the worst top     repeater over the doorway,
top side                                       side)                        so at least +1.266 ns (estimate)
code bus into channels 1 and 3,     3.75 ns    at least +1.266 ns           the same distance as before
top side
code bus, server to west repeater   7.5 ns     the repeater beside the      about 1,000 um (median x 1,934
                                               server (median x 1,813 um)   to 924 um), inside the top's
                                                                            +1.020 ns (finish)
peak port of channels 0 and 2,      3.75 ns    at least +1.266 ns           about 480 um and one buffer
top side                                                                    stage more, so at least +1.0 ns
                                                                            (estimate)
doorway, partition side             3.75 ns    +1.938 ns (the worst         the partition's layout meets
                                               partition side)              every path with +1.055 ns
                                                                            (finish, slow corner)
``reg_rst_n`` to its synchronizer   7.5 ns     no figure recorded           about 1,000 to 1,400 um, two or
(maximum delay)                                                             three stages, about 0.6 ns
                                                                            (estimate)
register-port crossing              7.5 ns     no figure recorded           inside the spine, not longer
(maximum delay)
register-port pins to the port      10 ns      no figure recorded           about 1,000 to 1,400 um, two or
                                                                            three stages, about 0.6 ns
                                                                            (estimate)
=================================== ========== ============================ ===============================

Release 1.2's margins are those of the port-budget check in the recording run of ECO 1 (commit
cf27f72). The crossing's paths run from the port's registers to the bridge's, both just east of
the corridor, so the longer channel lies only on the pin paths and on ``reg_rst_n``. The peak port
is written into ``peak_refine``'s store straight from the partitions' output registers, and its run
from the west doorways grows by about 480 um, since ``peak_refine`` moves east with the die (the
median of its cells from x 2,665 to 3,142 um, release 1.2's routed top against the flow build).

Scan chains
-----------

The chains are built as in section Scan and clock gating. A partition has four chains of 1,656,
1,656, 1,656 and 1,657 flops (6,625 in all, placement log), and the top's own segments are those of
release 1.2 (671 flops on ``clk`` in chains 0 to 6 and 672 in chain 7, and in chain 0 the lockup
latch and the 93 flops on ``reg_clk``), since the top's registers did not change.

===== ====================== ================== ======
chain partition chains       top flops          length
===== ====================== ================== ======
0     u_channel0 0 and 1     671, latch, 93     4,076
1     u_channel0 2 and 3     671                3,984
2     u_channel1 0 and 1     671                3,983
3     u_channel1 2 and 3     671                3,984
4     u_channel2 0 and 1     671                3,983
5     u_channel2 2 and 3     671                3,984
6     u_channel3 0 and 1     671                3,983
7     u_channel3 2 and 3     672                3,985
===== ====================== ================== ======

The eight chains hold 31,962 flops. Loading the longest takes 4,076 shift cycles at 25 MHz,
163.0 us (130.8 us in release 1.2), and a partition on its own takes 1,657 cycles, 66.3 us.

Power and static drop
---------------------

The estimates below stand until the grade's sign-off runs measure them. A partition at eight
photons drew 28.1 mW in the workload at the typical corner in partition sign-off 3 (commit 9a71199,
21,695 cells against the grade's 21,699, the same figure as sign-offs 1 and 2), against 25.5 mW
at five photons. The top's own instances drew 40.4 mW at five photons (release 1.0, commit 2109335)
and 41.0 mW at eight (top sign-off 3, commit 9a71199), so the busier code server costs about
0.6 mW. Release 1.2's top draws 22.6 mW of its own (124.6 mW less four partitions of 25.5 mW), and
the grade adds that 0.6 mW and about 0.5 mW for a clock tree and bus that span a die 9% wider.

The partition's grid keeps its strap pitch, and its power density falls from 18.6 to 16.7 mW/mm2,
so its drop stays near release 1.2's 0.030%. The partition at eight photons measured 0.03% in
partition sign-off 1, on a die of 1,759.68 x 971.46 um. The top's TopMetal2 straps run west to
east and are fed at both ends, so their drop grows with the power density (136 mW over 9.16 mm2
against 124.6 mW over 7.71 mm2, 0.919 times) and with the square of their length (1.186 times),
which gives 1.091 times release 1.2's drop. The TDC, its straps and its pins do not change.

=================================== ================= ===================== =================== ========
figure                              release 1.2       speed grade 8 (est.)  measured, 9de8ccb   limit
=================================== ================= ===================== =================== ========
partition power, workload, typical  25.5 mW           28 mW                 28.23 mW
top's own instances                 22.6 mW           24 mW                 23.3 mW
block (four partitions and top)     124.6 mW          136 mW                136.2 mW
``VDD`` drop in a partition         0.025%            0.03%                 0.041%              1%
``VSS`` drop in a partition         0.030%            0.03%                 0.027%              1%
``VDD`` drop at the top             0.109%            0.12%                 0.111%              2%
``VSS`` drop at the top             0.104%            0.11%                 0.119%              2%
``VDD_TDC`` drop at 9.6 mW          0.050%            0.050%                not measured        2%
=================================== ================= ===================== =================== ========

The measured figures come from the sign-off of both levels of the flow build (run record "Speed
grade 8"), whose verdicts are not yet a pass because the grade has no recorded figures. The block
counts each partition at its own 28.23 mW, so the top's own instances draw 136.2 - 4 x 28.23 =
23.3 mW. The sign-off gives no figure for ``VDD_TDC``, since the TDC's view carries no power, and
the project's own check of that rail has not run on the grade.

Power window
~~~~~~~~~~~~

The sign-off's power figure is the average of the workload run, and most of that run loads the code
with the correlator stopped. The supply current and the drop in operation are set by the photon
stream, so the study configurations of release 1.3 (``signoff/coruh_corr_p8_stream.toml`` and
``signoff/corr_channel_p8_stream.toml``) and the power-recovery spin set the sign-off's power window
from the first sweep to the edge that takes the last echo record.

The testbench drives ``clk`` with its first rising edge at 3.75 ns and one every 7.5 ns. It
releases ``reg_rst_n`` 7 ns after the eighth ``reg_clk`` edge, which is at 161.2 ns with the
workload run's ``reg_clk`` phase of 4.2 ns (seed 1), and ``rst_n`` 0.5 ns after the next ``clk``
edge, at 161.75 ns. Bench cycle 0 starts at the second rising edge after that, so cycle *c* starts
at 176.25 + 7.5 *c* ns. The AT lines of the workload program fix the code start, the RUN write and
the closes, and the register accesses and the bench's own waits set the rest:

=============================================================== ================== ==============
phase                                                           bench cycles       time (ns)
=============================================================== ================== ==============
reset, ``rst_n`` low                                            before 0           0 to 161.75
configuration, six register writes                              0 to 178
code load, the first 310 of 1,024 CODE words                    179 to 10,072
code start strobe (AT)                                          13,598
code load, the other 714 words                                  13,611 to 36,432
stopped until the RUN write                                     36,433 to 44,423
``CONTROL.RUN`` written (AT)                                    44,424
first sweep, ``STATUS.RUNNING`` rises                           44,544             334,256.25
closes of four windows of 9, 11, 8 and 8 sweeps (AT)            45,704, 47,109,
                                                                48,137, 49,158
last record of each window                                      46,028, 47,436,
                                                                48,460, 49,484
last echo record                                                49,484             371,306.25
drop counters read (AT), drain                                  49,664 on
rate measurement, 12 photons offered a channel and sweep        51,072 to 56,447
end of the run                                                  57,402             430,695.2
=============================================================== ================== ==============

The code load rows give the cycles in which the first and the last word of each part reach the
code RAMs. The first sweep starts at the sweep boundary after the RUN write, 348 x 128 = 44,544.
The last close is asked in cycle 49,158 and sampled in cycle 7 of sweep 384, so its records leave
333 - 7 = 326 cycles later (section Latency), the last at the edge that starts cycle 49,484. The
window is therefore ``from_ns = 334256.25`` and ``to_ns = 371306.25``, 37,050 ns or 4,940 cycles
(38.6 sweeps), and it holds the program's four windows and all 32 of its records.

The workload run never clears ``CONTROL.RUN``. The sweeps run from cycle 44,544 to the end, 22.4% of
its 57,426 clock cycles, and the rate measurement after the program is a second stream without
closes or records. Reset, configuration and code load take the other 77.6%. The cycles above come
from the project's own count in the simulator, and the sign-off's activity run ends at the same
430,695.2 ns (run record "Power split of speed grade 8").

The stopped power is reported over the code load, from the start of the run to the first sweep,
``from_ns = 0`` and ``to_ns = 334256.25`` (``signoff/*_p8lp_load.toml``, and ``*_p8_load.toml`` for
release 1.3). The window starts at 0 ns, not at bench cycle 0, so that it holds the reset as the
whole run does, and it ends at the edge where the stream window begins, so the two never share a
cycle. It takes in the wait before the RUN write and the 120 cycles from that write to the first
sweep, in which the correlator is still stopped because ``STATUS.RUNNING`` rises only with the
first sweep. The 176 ns of reset hardly count: release 1.3's partition reads 20.299 mW from 0 ns
and 20.300 mW from 176.25 ns.

Global route at several placer seeds
------------------------------------

``make p8-seeds`` runs placement, clock tree and global route of the partition at placer seeds 1
to 3 and of the top at seeds 1 to 5, each from the level's power grid, and fails on any track over
the derated capacity. Seed 1 is the flow's own. The partition places every cell with one site of
padding on each side (``PLACE_PADDING``). Without it the placer packed ``peak_pick``'s comparators
into one spot east of the doorway (x 1,397 to 1,440 um, y 446 to 490 um), and their short vertical
wires took a track of Metal4 over the capacity at one seed (1, 0 and 0 tracks at commit 09d5149).
The padding spreads them, and neither routability-driven placement nor a lower placement density
did (run record "Speed grade 8").

========== ============ ========================= =======================================
level      seeds        tracks over, flow build   setup at global route, slow corner
========== ============ ========================= =======================================
partition  1 to 3       0, 0, 0                   +1.101, +1.181, +1.051 ns
top        1 to 5       0, 0, 0, 0, 0             +0.959, +0.965, +1.037, +1.199, +0.804 ns
========== ============ ========================= =======================================

``make p8lp-seeds`` does the same for the spin's levels. With one site, the router's tightest
area still reached 98% (release 1.6) and 93% (release 1.7) of what detailed routing can fill at
placer seeds 1 to 9, and a Metal4 edge among ``peak_pick``'s nets went one track over at seed 5 of
release 1.6 and seed 2 of release 1.7. Release 1.7's partition therefore places
``peak_pick``'s registers and the logic in front of them, back to other registers, RAMs and ports,
with two sites of padding a side (``PLACE_CONE`` and ``PLACE_CONE_PADDING``), and every other cell
with one (run record "Placer seeds of release 1.7").

What stays
----------

Everything else is release 1.2's and is specified in the sections above and in the interface
specification:

* the ports, their edges and their input and output delays, and the partition's ports,
* the clocks (``clk`` at 7.5 ns, ``reg_clk`` at 20 ns, both at 40 ns in scan shift), the modes func
  and shift, and the resets with their minimum lengths,
* the registers and their addresses, ECO 1's counter clears included,
* the TDC, its 10 um ring, its place at the west end and its own supply ``VDD_TDC``,
* the routing and grid layers of both levels and the shares of the static drop limit,
* the partition's utilization target of 52%, the code RAMs beside the central channel with the
  254 um strip, and the port budgets of half the period a side.

ECO 2
=====

ECO 2 adds counter reads that clear to release 1.3. While ``CONTROL.READ_CLEARS`` is set, a read of
an event counter returns its count and clears it in the same core cycle. Software that reads every
counter once a frame then counts each event in exactly one frame, as long as no 16-bit counter stops
at 65,535 within a frame, and the events between a read and the next clear no longer fall outside
every frame (design review, case B7). The interface specification (sections Registers and Conflicts
and order) gives what is seen at the register port. The change is made on release 1.3's routed top
in its metal and via layers alone, with spare cells that the top already holds. The partition does
not change, and no cell of the top is added, moved, removed or resized.

The RTL change is ``eco2/rtl.patch``, which ``make eco2-src`` applies to a copy of the grade's
sources, and the ECO's netlist must be equivalent to that copy. In ``config_regs`` the counters'
clears take ``counter_clear`` in place of ``plain_write``, and ``counter_clear`` is a plain write
or, while ``read_clears`` is set, a plain read. In the cycle of a clearing read the read data
register takes the count, and the counter takes the event pulse of that cycle, 0 or 1, as it does
for a write clear. ``read_clears`` is reset by ``rst_n``, loaded from ``acc_wdata[1]`` by every
``CONTROL`` write together with ``run``, and read back as bit 1 of ``CONTROL``.

The read term rests on two properties of the access path, which ECO 2 leaves as they are.
``acc_valid`` is a pulse of one cycle for every access, reads included, so a clearing read clears
its counter once. The read data register takes the register value at the same clock edge at which
the clearing read clears the counter, so the read returns the count of its own cycle and the
counter starts again from that cycle's event.

The write strobe of release 1.3
-------------------------------

The design of the change comes from a trace of release 1.3's routed netlist
(``build/coruh_corr_p8/final.v``). Synthesis built one write strobe for every register of
``config_regs``. A nor3 forms ``plain_write``, which is ``acc_valid`` and ``acc_write`` with address
bits 15 to 8 low and the access not refused, and a buffer spreads it to five gates that decode the
low address bits further. The counter clears share these gates with the writes of the other
registers (``RANGE_OFFSET``, ``CODE_LENGTH``, ``NEAR_GATE``, ``PEAK_MIN_LAG``, ``PEAK_THRESHOLD``,
``RUN`` and ``ACCESS_ERROR``). The strobe itself therefore can't be widened, since a read would then
write those registers too. A read term at each counter's own clear would take about 46 gates spread
over ``config_regs``, much of it where the spine holds no spare group (design review, case E2).

The change builds a second strobe for the counters alone::

    counter_clear = plain_write or (READ_CLEARS and acc_valid and not acc_write
                                    and address bits 15 to 8 low)

A nor2 of ``acc_write`` and the net that is 1 when address bits 15 to 8 are not all low gives a read
at a register address, and an and2 of ``acc_valid`` and ``READ_CLEARS`` qualifies it. An a21oi of
the two and ``plain_write`` gives the inverted strobe, and an inverter the strobe. Each of the four
decode gates that mix counter and register loads (a nor2, a nand2, an and2 and a nand2) gets a copy
that takes the new strobe, or its inverse, where the original takes the old one. The copy takes over
the counter loads, which are the gates further on that lead only to counters and stay as they are,
and the original keeps the register loads. Two of the mixed gates drive far counter loads through a
buffer that also serves register loads (the windows-dropped and closes-ignored clears about 580 um
east, and a near-drops clear about 440 um east). Their copies get a copied buffer as well, so that
the new strobe's gates drive only short wires. One more counter load, an or2 on the inverted old strobe,
moves to the inverted new strobe. A read at a register address is never refused, because a refusal
needs a ``CODE`` or ``CORRELOGRAM`` address or a ``CODE_LENGTH`` write, so the read term needs no
input from the refusal.

The READ_CLEARS flop
--------------------

``READ_CLEARS`` is a spare flop, ``sg13g2_dfrbp_1``, with a mux2 in front of its ``D`` that holds
it or loads ``acc_wdata[1]`` under the ``CONTROL`` write enable that the run flop uses. Its
``RESET_B`` is wired to a branch of the core reset tree, the tree that resets the run flop, that
drives four buffers of the tree, five with the flop. Its ``CLK`` goes to a leaf of the core clock
with seven sinks, eight with the flop, the kit's fanout limit. The leaf must be open whenever
``CONTROL`` is written, so it must hang behind no clock gate. The ECO script walks from the leaf to
the root and fails on a clock gate. It reports the hold slack at the fast corner of the leaf's
other sinks, whose clock arrival the new sink moves, and the recovery and removal slack at the
other loads of the reset branch, whose reset arrival the new load moves.

Bit 1 of the read value for addresses 0 to 3 comes from an a221oi of ``access_error`` and bit 1 of
``code_length``. The gate gives the bit inverted, so it is 1 at address 1, where release 1.3 reads
0. A mux2 behind it selects the flop's inverted output there instead, under the decode of address
bits 1 and 0 = 01 that the ``RUN`` readback uses. The a221oi is followed in the netlist by the gates
that select group 0 of the read value (address bits 15 to 2 all 0), and the mux2 stands before them,
so it changes bit 1 at address 1 alone and not at 0x0005, 0x0009 or any other address whose low bits
are 01. The equivalence check of the ECO's netlist with the patched RTL proves it (the sign-off
check equiv, 6 of 6 items on the ECO's first layout, run record "ECO 2"). That check matches the
spare flop to ``config_regs.read_clears`` of the RTL from its function (the cone that drives its
``D``), not by name, since the flop keeps its spare's name.

``rst_n`` clears the flop with ``RUN``, so a transfer that ``rst_n`` holds over (section Clocks,
resets and modes) is performed with ``READ_CLEARS`` at 0, and a counter read held over the reset
clears nothing.

Scan
----

The spare is a plain flop with no scan input, it sits in no chain, and scan neither loads nor
observes it. This is a point of full scan that ECO 2 does not meet, an exception that the design
review records (case E3). The chains and their lengths stay those of release 1.3. The scan shift
simulation of ``make eco2-checks`` shifts 256 bits through each of the eight chains of the ECO's
layout (3,983 to 4,076 flops) and gets them out as shifted in (run record "ECO 2").

In shift the flop's clock runs, its reset is held inactive like every synchronized reset, and the
access registers that decode a ``CONTROL`` write shift through the chains, so ``READ_CLEARS`` can
take any value. Leaving scan shift needs no new step. The ``rst_n`` of step 2 of the exit
(section Scan and clock gating) returns it to 0, and software sets it again with the ``CONTROL``
write of step 4.

Pattern generation must model the flop as a non-scan cell whose value is unknown after shift and 0
after ``rst_n``. A captured read at a counter address then clears the counter or not, so the
counter's captured value is unknown as well, and bit 1 of a captured ``CONTROL`` read is unknown.
Patterns of one capture cycle can't test the faults below, because each needs the flop's value known
or observed.

=========================================== ======================================================
cell                                        faults that scan can't test
=========================================== ======================================================
``READ_CLEARS`` flop                        every pin
mux2 that loads or holds the flop           every pin, since it drives the flop's ``D`` alone
nor2 of the read term                       every pin, since its output reaches the strobe only
                                            through the a21oi's ``A1`` with ``A2`` at 1
and2 of the read term                       both inputs, and the output stuck at 0
a21oi of the strobe                         ``A1`` stuck at 0 and at 1, ``A2`` stuck at 0
readback mux2                               the input from the flop, and the select stuck at 0
                                            and at 1
=========================================== ======================================================

The a21oi's ``B1`` input, the inverter and the copies of the decode gates stay testable through
writes, the and2's output stuck at 1 through a cycle without an access, and the readback mux2's
other input and output through reads of addresses 0, 2 and 3.

Cells and place
---------------

=================== ===== ==================================================================
cell                count use
=================== ===== ==================================================================
``sg13g2_nor2_1``   2     read at a register address; copy of a decode gate
``sg13g2_and2_1``   2     ``acc_valid`` and ``READ_CLEARS``; copy of a decode gate
``sg13g2_a21oi_1``  1     inverted new strobe
``sg13g2_inv_2``    1     new strobe ``counter_clear``
``sg13g2_nand2_1``  2     copies of two decode gates
``sg13g2_buf_2``    2     copies of two buffers of the decode
``sg13g2_mux2_1``   2     load or hold of ``READ_CLEARS``; bit 1 of the read value at address 1
``sg13g2_dfrbp_1``  1     ``READ_CLEARS``
=================== ===== ==================================================================

That is 12 gates and one flop, from the groups ``spare_x12_y07``, ``spare_x13_y07`` and
``spare_x13_y06``, whose lower left corners stand at about (2,173, 1,319), (2,348, 1,319) and
(2,348, 1,145) um. Each copy takes the spare nearest the gate it copies, and each other gate the
spare nearest the existing cells it joins. The strobe's gates stand at about
(2,349, 1,349) um (the nor3 and its buffer) and (2,410, 1,320) um (the decode gates). East of these
two groups the spine has none up to x 2,871 um, because the east bus repeater's region keeps
columns 14 and 15 free (page "Spare groups, speed grade 8"). The generated page "ECO 2 cells" lists
every cell that the ECO takes into use with its nets, the clock leaf and the reset branch among
them.

Masks
-----

Only the metal and via layers of the ECO's wires change: Metal1 to Metal5 and Via1 to Via4, and
TopVia1 and TopMetal1 where the router uses them. The base layers (every layer below Metal1, that
is the wells, active, poly, the implants and contact) stay, and so do TopVia2 and TopMetal2. The
frozen check of the ECO's sign-off holds the base layers and every placed cell, fill included, and
the mask comparison of the ECO's GDS with release 1.3's gives the layers that actually change.

Timing
------

The new strobe puts about four gate delays and up to about 400 um of wire on the counters' clear
paths, up to about 0.8 ns at about 0.2 ns a stage with its wire at the slow corner (section Budgets
across the longer runs). In the top's sign-off of release 1.3 the worst path into a counter flop
had +1.362 ns (a carry path of ``PHOTONS_LOADED[3]``), so the estimate left at least about +0.5 ns,
which does not show the ECO's setup goal of +0.863 ns met. The ECO's run settles it (run record
"ECO 2"). With the copied buffers of the far loads the worst path through the new nets keeps
+1.471 ns of setup at the slow corner and +0.185 ns of hold at the fast corner on the router's
extraction, and the ECO's sign-off reads +1.013 ns of setup and +0.088 ns of hold, release 1.3's
worst paths, which the ECO does not touch.

Power recovery
==============

The power split of release 1.3 (run record "Power split of speed grade 8") shows where the grade's
power goes. Over the photon stream (section Power window) the block draws 351.3 mW, 2.6 times the
136.25 mW of the whole workload run, and the 16 accumulator RAMs take 129.1 mW of it, because every
sweep reads and writes each of them in every cycle. In the code load, with the correlator stopped,
the block still draws 103.5 mW: 20.3 mW in each partition and 22.3 mW at the top, nearly all of it
clock tree and register clock power, since no data moves. The second step of the power-recovery
spin (release 1.6) must bring the stream power to 90% of release 1.3's, 316.2 mW, a saving of at
least 35.1 mW in the stream window.

The candidates below are estimated from the split. A unit's saving is its clock-driven power there
(its figure in the code load, where only the clock moves) times the share of cycles in which it has
no work, and a gate at the root of a unit's subtree also stops its leaf buffers, about 2.3 uW a
register in a partition and 3.4 uW at the top. The memories are counted from their accesses and the
kit's access energies, because the sign-off's memory figure falls well below that wherever an
enable is low for part of the time (0.25 of it over the whole run). A saving that shows only
through that is no saving, so release 1.6 judges the memories by their accesses too.

============================================== ====================================== ======== ==========
change                                         cause in the split                     stream   whole run
============================================== ====================================== ======== ==========
1. partition clock gate, open while            each partition's tree and register     0        63
``RUNNING`` or ``readback_enable`` is set      clocks in the code load, 20.3 mW a
                                               partition with no work
2. ``peak_pick`` enabled by its own work       ``peak_pick`` clocked in every cycle,  25       28 (6.5 with
(a last sweep, the peak transfer, a readback)  9.0 mW a partition in the stream,               change 1)
                                               7.0 mW in the code load
3. top units enabled by their own work         1,888 ungated registers in             7        10
(``code_server``, ``config_regs``, the bus     ``code_server``, ``config_regs``, the
repeaters, ``peak_refine``, ``echo_out``)      repeaters, ``peak_refine`` and
                                               ``echo_out``, 10.8 mW in the code load
4. no accumulator access in a middle sweep     7 of the stream's 30 middle sweeps     23       7
whose batch is empty                           and 25 of the run's 92 have an empty
                                               batch and still read and write all
                                               16 RAMs
5. gates of changes 2 and 3 at the roots of    leaf buffers of the gated units,       12       16 (8 with
their units' subtrees                          clock tree 11.3 mW a partition and              change 1)
                                               7.9 mW at the top in the stream
6. hold repair on the sign-off's parasitics    hold buffers, 0.37 mW a partition in   1.5      0.3
(release 1.5)                                  the stream
============================================== ====================================== ======== ==========

Savings are in mW of the block. Changes 2 and 3 and their leaves (change 5) are for the stream, and
change 4 adds the memories: about 67 mW together, nearly twice the 35.1 mW that the goal asks.
Change 2 is counted like every other unit, from ``peak_pick``'s 7.0 mW a partition in the code load
over the nine tenths of the stream that lie outside a last sweep and its peak transfer. Its 9.0 mW
in the stream would give 32 mW, but part of that is data that moves in the last sweeps. The
clock-driven register power that these estimates start from may also be about half a second count
of the clock pin's default power group by the timer (run record "Power split of speed grade 8"),
which would put the margin nearer 1.5 times than 2, still enough with changes 4 and 5. Change 1
is the one for the stopped correlator, 15.7 mW a partition over the whole run. The gates of
changes 2 and 3 also stop in the code load, so with change 1 in place their whole-run saving is
only that of the running part. The stream's 23 mW of change 4 would read as about 42 mW in the
sign-off's memory figure, and the larger number is not claimed.

Where the gates must open
-------------------------

Two hazards bound the gating, and each gate follows its own unit's work, not ``CONTROL.RUN``:

====== ======================================================== =================================================
row    failing case                                             fix
====== ======================================================== =================================================
P2     A partition clock that follows ``RUN`` stops before the   The partition's gate opens while ``RUNNING`` or
       pending last sweep when ``RUN`` is cleared with a close   ``readback_enable`` is set, through a doorway
       pending, so that window's peak records never come. One    register on the free-running clock.
       that follows ``RUNNING`` alone serves no correlogram
       read while stopped, and ``config_regs`` returns a stale
       ``peak_center`` after its fixed 12-cycle wait.
P3     The 1,024 ``CODE`` writes pass through ``code_server``    Each unit is enabled by its own work. The sweep
       with ``RUN`` at 0, so a server gated on the run state     timer and the chip counter stay ungated.
       never acknowledges. With ``echo_ready`` low across a
       stop, the last window's records leave only when
       ``echo_ready`` rises while stopped.
====== ======================================================== =================================================

The sweep timer keeps the sweep boundaries fixed whatever the traffic, and the chip counter keeps
the code phase of every photon, so neither may stop. The partition has no ``RUNNING`` pin, so its
gate follows its own copy of that state, kept at its doorway (change 1 in What the changes touch).

Gate enables
------------

A gate that follows only the work a unit already holds misses the strobe that brings the work,
and one that opens a cycle late loses it. For example, ``echo_out`` holds no record in the cycle of
``rec_push``, so a gate on its held records would block the very edge that stores the record. The
review of the gating plan worked such cases (design review, section New base of speed grade 8,
rows P6 to P10), and every gate of release 1.6 follows these rules:

1. A gate's enable is the OR, in the same cycle, of the unit's held state and every strobe that
   brings it work (``window_done``, ``peak_valid``, ``rec_push``, ``acc_valid``, each counter's
   event and clear). The kit's latch clock gate takes such an enable within its cycle, so the edge
   at the end of the strobe's cycle reaches the unit.
2. The gate stays open for one edge past the unit's last work, so that its one-cycle outputs fall
   back to 0. A gate that closed at the edge that should clear a pulse would leave it at 1, and
   ``WINDOWS_DROPPED`` would then count in every cycle. Holding a strobe for a cycle instead is no
   cure, because a clearing read would then lose the event of the cycle before the read.
3. No cycle is added anywhere. The window latency stays at 333 cycles, and 342 for two closes in
   one sweep, and the counters keep the cycles of the interface specification.
4. The relay registers that carry the sweep control, the settings and the readback request stay on
   the free-running clock: the ``sweep_delay`` line and the ``slot_count`` clear in
   ``code_server``, and the ``code_valid``, sweep, settings and readback registers of the bus
   repeaters. Only the server's photon path and the repeaters' bus data are gated, on the bus's
   ``code_valid``. The first sweep after a ``RUN`` write shows why. No photon is queued in its
   cycle 0, so a server gated on queued photons never takes ``sweep_start`` into its
   ``sweep_delay`` line, and ``code_valid`` is high only in sweep cycles 7 to 127 and 0 to 1, so a
   repeater gated on it is closed in cycle 6, when the sweep control passes. No partition would
   ever sweep.
5. The enable of ``code_server`` covers its inputs' work (``head_valid``, the ``CODE`` request and
   its pending flag) and also its own pipeline and output pulses (``stage_valid``, the pass and
   access stages, ``code_valid``, ``photon_loaded`` and the ``CODE`` acknowledge). The server pops
   a queue in the cycle in which it takes the photon, so it must be open in that cycle, and it
   stays open until its last beat and pulse have fallen.
6. The enable of ``peak_pick`` is the OR of a last sweep's blocks still in its pipeline
   (``block_valid`` and its copies through ``peak_detect`` and the selection stage) and a record
   still pending. A single flag set by ``sweep_last`` and cleared when the transfer ends does not
   work. With closes in consecutive sweeps it is cleared 9 cycles into the second window's last
   sweep, and that window then sends no records.
7. ``config_regs`` keeps ``access_error`` and the ``readback_word`` select on the ungated side,
   with the access state machine and the read mux. A refused access is neither a register write nor
   a counter event, so no gated enable would see it.
8. The skip of an empty middle sweep is a flag that travels with each read request through the
   read-modify-write pipeline to that request's write. A sweep's last four writes fall in cycles 0 to
   3 of the next sweep, so a flag held for the sweep would drop or damage lags 992 to 1,023 wherever
   an empty sweep follows a full one or the other way round.
9. Every gate is also open while its reset is asserted. The registers behind it reset
   asynchronously in any case, but a simulation that starts with the reset already low sees no edge
   on it and resets a register only at a clock edge. The core reset's gate in ``reset_sync`` is
   the kit's OR cell, so that the reset tree keeps one non-inverting gate although the enables take
   the reset as data.

What the changes touch
----------------------

.. list-table::
   :header-rows: 1

   * - change
     - timing
     - latency and code server
     - scan and reset release
     - register reads while stopped
   * - 1
     - One gate's delay more in the partition's clock insertion, which its timing views carry and
       its doorway paths must absorb within their half-period budgets. The partition has no
       ``RUNNING`` pin, and its outline and pins are frozen, so the root gate is held open by the
       partition's own doorway state. The doorway registers of ``sweep_start``, ``code_valid`` and
       ``readback_enable``, which stay on the free-running clock, each restart a counter that holds
       the gate open for a fixed tail of 160 cycles. The last sweep's last register changes 138
       cycles after its ``sweep_start`` leaves the doorway (128 sweep cycles, 4 in the
       read-modify-write pipeline, 4 in ``peak_pick`` and 2 records). The enable is the OR of those three registers and a counter that has not run
       out, which is the partition's copy of ``RUNNING`` or ``readback_enable``. Both are paths
       within one cycle into the gate.
     - None. The first ``sweep_start`` opens the gate in the cycle in which it leaves the doorway
       register, and every later one restarts the tail, so the gate stays open while sweeps run and
       closes only after the last sweep's records have left.
     - The gate's test enable is ``scan_en``, so the chains shift through it. The partition's flops
       reset asynchronously, the gate is open while the reset is asserted (Gate enables, rule 9),
       and the doorway registers and the counter reset to 0, so the gate is closed when the reset
       ends.
     - A correlogram read opens the gate through the doorway register of ``readback_enable``. That
       register is already counted in the 12-cycle wait of ``config_regs``, and the gate adds no
       cycle to it. The testbench's registers run reads the correlogram while stopped.
   * - 2
     - The enable is the OR of the last sweep's blocks still in the pipeline and a pending record
       (Gate enables, rule 6), a path within one cycle into the gate.
     - None. The first block of a last sweep opens the gate in its own cycle.
     - As change 1.
     - None. The readback word goes from the accumulator's read register through ``channel_ctrl``
       to the peak port and never passes ``peak_pick``, so its gate needs no ``readback_enable``.
   * - 3
     - Each enable is the same-cycle OR of the unit's held state and the strobes that bring it
       work (Gate enables): a queued photon, a ``CODE`` request and the server's own pipeline, the
       bus's ``code_valid``, ``window_done`` and ``peak_valid`` with a held window, ``rec_push``
       with a held record, ``acc_valid``, and a counter's event or clear. The relay registers
       stay on the free-running clock.
     - None. No cycle is added, so the window latency stays at 333 and 342 cycles. The code
       server's last start at eight photons comes at cycle 109 after 16 stale drops, 11 cycles
       inside ``LAST_START`` (120), and the gates spend none of those cycles.
     - As change 1. ``code_server`` opens on a ``CODE`` write with ``RUN`` at 0, and ``echo_out``
       on a held record whatever ``RUN`` is (row P3).
     - The access state machine, the read mux, ``access_error`` and the ``readback_word`` select of
       ``config_regs`` stay ungated, and gated settings and counters hold their values.
   * - 4
     - The skip is decided from the batch count, known when the sweep starts, and registered into
       each read request, whose flag travels with it to that request's write (Gate enables, rule
       8).
     - None. The sweep keeps its 128 cycles, a first sweep still clears its bank and a last sweep
       still feeds ``peak_pick``.
     - None.
     - None. Correlogram reads come outside sweeps.
   * - 5
     - New insertion delays and skew, balanced by the tree builder. The hold margin is release
       1.5's.
     - None.
     - None.
     - None.
   * - 6
     - Hold margin from the spread between the flow's and the sign-off's extraction (section
       Names that the limits use).
     - None.
     - None.
     - None.
